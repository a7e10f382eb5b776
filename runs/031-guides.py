"""Edited nets' global-route guides against their pin boxes and routed
lengths, for the run 031 record.

Usage: openroad -python -no_init -exit runs/031-guides.py GRT.odb [ROUTED.odb]

GRT.odb is a round's global-route database (round_N.grt.odb), ROUTED.odb
the same round after detailed routing; without it, only the guides are
measured. It also counts the edited nets whose guides enter the 50 um squares
round the four macro corners that eco/open_round.tcl keeps the round's
global route out of. The edited nets are the signal nets
without wires in GRT.odb. For each with two or more instance pins it takes
the half-perimeter of the pins' box, the guide length (the 7.2 um global-route
cells its guides cover, times 7.2 um) and the routed length in ROUTED.odb,
and prints how many nets are routed more than 300 um beyond their pin box,
how many of those were already guided so, the medians of guide over pin box
and routed over guide for them, and the twelve largest.
"""
import statistics
import sys

import odb

CELL = 7200


def block_of(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: 031-guides.py GRT.odb [ROUTED.odb]")
    grt = block_of(sys.argv[1])
    routed = block_of(sys.argv[2]) if len(sys.argv) == 3 else None
    corners = []
    for name, side in (("u_label.u_table.u_macro", "west"), ("u_label.u_table.u_macro", "east"),
                       ("u_accum.u_sums.u_macro", "west"), ("u_tracker.g_memory\\[0\\].u_sram.u_macro", "west")):
        inst = grt.findInst(name)
        if inst is None:
            sys.exit("031-guides: no macro " + name)
        box = inst.getBBox()
        x = box.xMin() if side == "west" else box.xMax()
        corners.append((x - 25000, box.yMax() - 25000, x + 25000, box.yMax() + 25000))
    in_corners = 0
    rows = []
    for net in grt.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is not None:
            continue
        length = None
        if routed is not None:
            other = routed.findNet(net.getName())
            if other is None or other.getWire() is None:
                continue
            length = other.getWire().getLength() / 1000
        xs, ys = [], []
        for term in net.getITerms():
            ok, x, y = term.getAvgXY()
            if ok:
                xs.append(x)
                ys.append(y)
        if len(xs) < 2:
            continue
        hpwl = (max(xs) - min(xs) + max(ys) - min(ys)) / 1000
        cells = set()
        entered = False
        for guide in net.getGuides():
            box = guide.getBox()
            for x0, y0, x1, y1 in corners:
                if box.xMax() > x0 and box.xMin() < x1 and box.yMax() > y0 and box.yMin() < y1:
                    entered = True
            for i in range(box.xMin() // CELL, (box.xMax() - 1) // CELL + 1):
                for j in range(box.yMin() // CELL, (box.yMax() - 1) // CELL + 1):
                    cells.add((i, j))
        guide_length = len(cells) * CELL / 1000
        in_corners += entered
        rows.append((net.getName(), hpwl, guide_length, length))
    if not rows:
        sys.exit("031-guides: no edited net found")
    long_rows = [r for r in rows if r[1] >= 200]
    guided_far = [r for r in rows if r[2] - r[1] > 300]
    print("edited nets %d; guided more than 300 um beyond their pin box: %d; guide length %.0f um against "
          "pin boxes %.0f um; nets of 200 um or more: %d, guide / pin box median %.2f"
          % (len(rows), len(guided_far), sum(r[2] for r in rows), sum(r[1] for r in rows), len(long_rows),
             statistics.median(r[2] / r[1] for r in long_rows) if long_rows else 0))
    print("edited nets guided into the four corner squares: %d" % in_corners)
    if routed is None:
        for row in sorted(guided_far, key=lambda r: r[1] - r[2])[:12]:
            print("%-32s pin box %6.0f  guide %6.0f um" % row[:3])
        return
    far = [r for r in rows if r[3] - r[1] > 300]
    guided = [r for r in far if r[2] - r[1] > 300]
    print("edited nets %d; routed more than 300 um beyond their pin box: %d; guided so: %d"
          % (len(rows), len(far), len(guided)))
    if far:
        print("for those: guide / pin box median %.2f, routed / guide median %.2f"
              % (statistics.median(r[2] / max(r[1], 1) for r in far),
                 statistics.median(r[3] / max(r[2], 1) for r in far)))
    for row in sorted(far, key=lambda r: r[1] - r[3])[:12]:
        print("%-32s pin box %6.0f  guide %6.0f  routed %6.0f um" % row)


main()
