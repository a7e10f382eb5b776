"""Instances an ECO round has touched, against the routed base database.

Usage: openroad -python -no_init -exit eco/touched.py BASE_ODB ROUND_ODB [--share 0.05] [--json FILE]

Exit status 1 when the touched instances exceed the share of the base count,
or when either database cannot be read or holds no standard cell.
"""

import argparse
import json
import sys

import odb

# Fill is placed again after every round, so it is no instance that timing
# touches. The kit's decap cells share the class, and the flow places none.
FILL_TYPE = "CORE_SPACER"


def standard_cells(path):
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    cells = {}
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.getType().startswith("CORE"):
            continue
        if master.getType() == FILL_TYPE:
            continue
        x, y = inst.getLocation()
        cells[inst.getName()] = (master.getName(), x, y, inst.getOrient())
    if not cells:
        raise RuntimeError(f"{path} holds no standard cell")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("round")
    parser.add_argument("--share", type=float, default=0.05)
    parser.add_argument("--json")
    args = parser.parse_args()

    try:
        base = standard_cells(args.base)
        after = standard_cells(args.round)
    except Exception as error:
        print(f"Touched: FAIL {error}")
        return 1

    added = sorted(set(after) - set(base))
    removed = sorted(set(base) - set(after))
    resized = []
    moved = []
    for name in set(base) & set(after):
        master, x, y, orient = base[name]
        new_master, new_x, new_y, new_orient = after[name]
        if new_master != master:
            resized.append(name)
        elif (new_x, new_y, new_orient) != (x, y, orient):
            moved.append(name)

    total = len(added) + len(removed) + len(resized) + len(moved)
    budget = args.share * len(base)
    figures = {
        "base_cells": len(base),
        "cells_added": len(added),
        "cells_removed": len(removed),
        "cells_resized": len(resized),
        "cells_moved": len(moved),
        "touched": total,
        "budget": budget,
        "budget_used": total / budget,
    }
    print(f"Touched: base {len(base)} standard cells without fill, budget {budget:.0f} ({args.share:.0%})")
    print(f"Touched: added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
    print(f"Touched: total {total}, {total / len(base):.2%} of the base, {total / budget:.1%} of the budget")
    if args.json:
        figures["names"] = {"added": added, "removed": removed, "resized": sorted(resized), "moved": sorted(moved)}
        with open(args.json, "w") as out:
            json.dump(figures, out, indent=1)
    if total > budget:
        print(f"Touched: FAIL {total} instances exceed the budget of {budget:.0f}")
        return 1
    print("Touched: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
