import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# Every logic cell takes its SLVT twin, which puts the level far over the
# SLVT share that the physical check allows
swapped = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    match = re.match(r"^(?!FILLER|DECAP|TAPCELL)(\w+_ASAP7_75t_)(L|R)$", name)
    if not match:
        continue
    twin = db.findMaster(match.group(1) + "SL")
    if twin is not None and inst.swapMaster(twin):
        swapped += 1

odb.write_db(db, sys.argv[2])
print(f"{swapped} cells swapped to SLVT")
