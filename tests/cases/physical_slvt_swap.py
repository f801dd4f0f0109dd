import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# Every logic cell takes its SLVT twin, which puts the level far over the
# SLVT share that the physical check allows. The flow marks some cells
# dont_touch (spare cells, the ECO's delay cells), and ODB refuses to swap
# those (ODB-0368, an abort); this copy of the database is only a bad input,
# so the mark is cleared first.
swapped = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    match = re.match(r"^(?!FILLER|DECAP|TAPCELL)(\w+_ASAP7_75t_)(L|R)$", name)
    if not match:
        continue
    twin = db.findMaster(match.group(1) + "SL")
    if twin is None:
        continue
    inst.setDoNotTouch(False)
    if inst.swapMaster(twin):
        swapped += 1

odb.write_db(db, sys.argv[2])
print(f"{swapped} cells swapped to SLVT")
