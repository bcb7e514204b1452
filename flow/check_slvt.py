"""SLVT share of the standard cells in a database, against the limit of 28% of cells.

Usage: openroad -python -exit flow/check_slvt.py DATABASE [LIMIT_PCT]
Fill, tap and decap cells count as no cell.
"""

import sys

import odb

limit = float(sys.argv[2]) if len(sys.argv) > 2 else 28.0
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

flavours = {"L": 0, "R": 0, "SL": 0}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() != "CORE":
        continue
    name = master.getName()
    if name.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    flavour = name.rsplit("_", 1)[-1]
    if flavour not in flavours:
        sys.exit(f"MISS  {name} has no threshold flavour that the check knows")
    flavours[flavour] += 1

cells = sum(flavours.values())
if cells == 0:
    sys.exit("MISS  no standard cell in the database")
share = 100.0 * flavours["SL"] / cells
print(f"cells {cells}  LVT {flavours['L']}  RVT {flavours['R']}  SLVT {flavours['SL']}")
print(f"FIGURE slvt_pct {share:.2f}")
if share > limit:
    print(f"MISS  SLVT is {share:.2f}% of cells, over {limit}%")
    sys.exit(1)
print(f"PASS  SLVT is {share:.2f}% of cells, within {limit}%")
