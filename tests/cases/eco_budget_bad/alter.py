"""Write a copy of a routed pianette database with every fifteenth standard cell moved one site."""

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.read_db(odb.dbDatabase.create(), source)
block = db.getChip().getBlock()
cells = sorted(
    inst.getName() for inst in block.getInsts()
    if inst.getMaster().getType().startswith("CORE") and inst.getMaster().getType() != "CORE_SPACER"
)
site = block.getRows()[0].getSite().getWidth()
for name in cells[::15]:
    inst = block.findInst(name)
    x, y = inst.getLocation()
    inst.setLocation(x + site, y)
print(f"eco_budget_bad: {len(cells[::15])} of {len(cells)} standard cells moved one site")
odb.write_db(db, target)
