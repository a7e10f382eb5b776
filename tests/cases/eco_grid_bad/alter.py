"""Write a copy of a routed pianette database with one Metal5 VDD strap 0.1 um narrower."""

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.read_db(odb.dbDatabase.create(), source)
net = db.getChip().getBlock().findNet("VDD")
straps = [
    (swire, box)
    for swire in net.getSWires()
    for box in swire.getWires()
    if not box.isVia() and box.getTechLayer().getName() == "Metal5"
]
if not straps:
    sys.exit("eco_grid_bad: no Metal5 strap on VDD")
swire, box = max(straps, key=lambda strap: max(strap[1].getDX(), strap[1].getDY()))
layer = box.getTechLayer()
step = db.getChip().getBlock().getDbUnitsPerMicron() // 10
x_min, y_min, x_max, y_max = box.xMin(), box.yMin(), box.xMax(), box.yMax()
if x_max - x_min < y_max - y_min:
    narrowed = (x_min + step, y_min, x_max, y_max)
else:
    narrowed = (x_min, y_min + step, x_max, y_max)
odb.dbSBox_destroy(box)
odb.dbSBox_create(swire, layer, *narrowed, "STRIPE")
print(f"eco_grid_bad: VDD Metal5 strap at {narrowed} made 0.1 um narrower")
odb.write_db(db, target)
