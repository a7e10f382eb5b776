"""Global-route guide length against routed length, net by net (run 032).

Usage: openroad -python -no_init -exit runs/032-guide-length.py ROUTE.guide ROUTED.odb

A guide's length is each guide box's long side less one global-route cell
(7.2 um), summed over the routing layers (Metal1 left out); the routed
length is the sum of the wire segments' centre lines, as in
runs/028-detours.py.
"""

import collections
import sys

import odb
from openroad import Design, Tech

GCELL_UM = 7.2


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
    guides = collections.defaultdict(float)
    name = None
    with open(sys.argv[1]) as guide_file:
        for line in guide_file:
            parts = line.split()
            if len(parts) == 1 and parts[0] not in "()":
                name = parts[0]
            elif len(parts) == 5 and parts[4] != "Metal1":
                x0, y0, x1, y1 = (int(v) / 1000 for v in parts[:4])
                guides[name] += max(x1 - x0, y1 - y0) - GCELL_UM
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[2])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    rows = []
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None or net.getName() not in guides:
            continue
        rows.append((routed_length(net, dbu), guides[net.getName()], net.getName()))
    if not rows:
        print("guide-length: FAIL no net has both guides and wires")
        return 1
    print(f"nets {len(rows)}: routed {sum(r[0] for r in rows) / 1000:.0f} mm,"
          f" guides {sum(r[1] for r in rows) / 1000:.0f} mm")
    for least in (0, 200, 500, 1000):
        chosen = [r for r in rows if r[1] >= least]
        ratio = sum(r[0] for r in chosen) / max(1.0, sum(r[1] for r in chosen))
        print(f"guides of {least} um or more: {len(chosen)} nets, routed / guide {ratio:.3f}")
    print("nets routed more than 300 um beyond their guides:", sum(1 for r in rows if r[0] - r[1] > 300))
    return 0


sys.exit(main())
