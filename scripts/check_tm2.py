#!/usr/bin/env python3
"""TopMetal2 wide-line spacing (the kit's TM2.bR) on a GDS.

Usage: check_tm2.py GDS [TOPCELL]
Exit 0 when no pair of TopMetal2 lines, one of them wider than 5 um, runs side
by side for more than 50 um closer than 5 um. Exit 1 on a violation, 2 when the
file cannot be read.
"""

import sys

import klayout.db as db

TOPMETAL2 = [(134, 0), (134, 2)]
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    if len(sys.argv) < 2:
        print("usage: check_tm2.py GDS [TOPCELL]")
        return 2

    layout = db.Layout()
    try:
        layout.read(sys.argv[1])
    except RuntimeError as error:
        print(f"TM2 FAIL cannot read {sys.argv[1]}: {error}")
        return 2

    if len(sys.argv) > 2:
        top = layout.cell(sys.argv[2])
    else:
        top = layout.top_cell()
    if top is None:
        print("TM2 FAIL no top cell")
        return 2

    dbu = layout.dbu
    metal = db.Region()
    for layer, datatype in TOPMETAL2:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal += db.Region(top.begin_shapes_rec(index))
    metal.merge()
    print(f"TopMetal2 in {top.name}: {metal.count()} shapes, "
          f"{metal.area() * dbu * dbu:.1f} um2")

    # wide parts survive an undersize by half the width limit
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half)
    print(f"TopMetal2 wider than {WIDE_UM} um: {wide.count()} shapes")

    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu))
    pairs = metal.space_check(space, False, db.Metrics.Projection, None, run)
    violations = []
    for pair in pairs.each():
        probe = db.Region()
        probe.insert(pair.first.bbox().enlarged(1, 1))
        probe.insert(pair.second.bbox().enlarged(1, 1))
        if not (probe & wide).is_empty():
            violations.append(pair)

    for pair in violations[:20]:
        box = pair.bbox()
        print(f"  TM2.bR at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
              f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f}), "
              f"space {pair.distance() * dbu:.2f} um")
    if violations:
        print(f"TM2 FAIL {len(violations)} wide-line spacing violations")
        return 1
    print("TM2 PASS no wide-line spacing violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
