"""Write a copy of a placed pianette database with one grid bank turned to R0."""

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.read_db(odb.dbDatabase.create(), source)
block = db.getChip().getBlock()
banks = sorted(
    inst.getName() for inst in block.getInsts()
    if inst.getMaster().getName() == "RM_IHPSG13_1P_256x64_c2_bm_bist"
    and inst.getName().startswith("u_neighbor.")
)
bank = block.findInst(banks[0])
box = bank.getBBox()
bank.setPlacementStatus("PLACED")
bank.setOrient("R0")
bank.setLocation(box.xMin(), box.yMin())
bank.setPlacementStatus("FIRM")
print(f"altered {bank.getName()}: now {bank.getOrient()}")
odb.write_db(db, target)
