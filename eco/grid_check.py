"""Supply grid of an ECO database against the routed base database.

Usage: openroad -python -no_init -exit eco/grid_check.py BASE_ODB ECO_ODB

Every special wire and via of the supply nets must be unchanged. Metal5
carries signals as well as the grid, so sign-off's layer comparison cannot
hold it, and this check does. Exit status 1 on any difference, and when a
database cannot be read or has no supply wiring.
"""

import collections
import sys

import odb


def grid_shapes(path):
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    shapes = {}
    for net in db.getChip().getBlock().getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        found = collections.Counter()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = via.getName()
                else:
                    layer = box.getTechLayer().getName()
                found[(layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(), box.getWireShapeType())] += 1
        shapes[net.getName()] = found
    if not any(shapes.values()):
        raise RuntimeError(f"{path} has no supply wiring")
    return shapes


def main():
    if len(sys.argv) != 3:
        print("Grid: FAIL usage: grid_check.py BASE_ODB ECO_ODB")
        return 1
    try:
        base = grid_shapes(sys.argv[1])
        eco = grid_shapes(sys.argv[2])
    except Exception as error:
        print(f"Grid: FAIL {error}")
        return 1

    failures = 0
    for net in sorted(set(base) | set(eco)):
        if net not in eco or net not in base:
            print(f"Grid: FAIL supply net {net} is only in the {'base' if net in base else 'ECO'} database")
            failures += 1
            continue
        lost = base[net] - eco[net]
        extra = eco[net] - base[net]
        per_layer = collections.Counter()
        for shape, count in list(lost.items()) + list(extra.items()):
            per_layer[shape[0]] += count
        for layer, count in sorted(per_layer.items()):
            print(f"Grid: FAIL {net} on {layer}: {count} shapes differ")
            failures += 1
        for shape in sorted(lost)[:3]:
            print(f"Grid:   lost {net} {shape}")
        for shape in sorted(extra)[:3]:
            print(f"Grid:   new  {net} {shape}")
        layers = collections.Counter(shape[0] for shape in base[net].elements())
        summary = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
        print(f"Grid: {net} {sum(base[net].values())} special shapes ({summary})")
    if failures:
        return 1
    print("Grid: PASS supply wiring unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
