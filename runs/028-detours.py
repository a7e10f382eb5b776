"""Routed length against pin bounding box, for the run 028 record.

Usage: openroad -python -no_init -exit runs/028-detours.py ROUTED.odb

Prints the routed length and half-perimeter of the pins' bounding box over
all signal nets, the nets whose routed length exceeds the half-perimeter by
more than 300 um, split into those that cross an SRAM (pins above and below
one macro, within its x span) and the rest, and the twelve nets with the
largest excess. Lengths are the sum of the wire segments' centre lines.
"""

import sys

import odb
from openroad import Design, Tech

EXCESS_UM = 300.0


def routed_length(net, dbu):
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    total, last = 0, None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return total / dbu
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                  odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if last is not None:
                total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = (point[0], point[1])


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    if not macros:
        print("detours: FAIL no macro in the database")
        return 1
    routed_all = hpwl_all = 0.0
    rows = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        points = []
        for term in net.getITerms():
            ok, x, y = term.getAvgXY()
            if ok:
                points.append((x / dbu, y / dbu))
        for term in net.getBTerms():
            for pin in term.getBPins():
                box = pin.getBBox()
                points.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
        if len(points) < 2:
            continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        hpwl = max(xs) - min(xs) + max(ys) - min(ys)
        length = routed_length(net, dbu)
        routed_all += length
        hpwl_all += hpwl
        if length - hpwl <= EXCESS_UM:
            continue
        crosses = False
        for x0, y0, x1, y1 in macros:
            inside = [p for p in points if x0 <= p[0] <= x1]
            if any(p[1] <= y0 for p in inside) and any(p[1] >= y1 for p in inside):
                crosses = True
        rows.append((length - hpwl, length, hpwl, crosses, net.getName()))
    if not rows and routed_all == 0:
        print("detours: FAIL no routed signal net")
        return 1
    print(f"routed {routed_all / 1e3:.0f} mm, pin boxes {hpwl_all / 1e3:.0f} mm")
    for label, flag in (("crossing an SRAM", True), ("elsewhere", False)):
        chosen = [r for r in rows if r[3] == flag]
        print(f"over {EXCESS_UM:.0f} um beyond the pin box, {label}: {len(chosen)} nets, "
              f"{sum(r[0] for r in chosen) / 1e3:.0f} mm in excess")
    print("largest excess (routed, pin box, um):")
    for excess, length, hpwl, crosses, name in sorted(rows, reverse=True)[:12]:
        print(f"  {length:7.0f} {hpwl:7.0f}  {'SRAM' if crosses else '    '}  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
