"""Cell count, area, utilization and threshold-voltage mix of a stage database.

openroad -python -exit flow/cell_report.py DATABASE
"""

import collections
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
scale = block.getDbUnitsPerMicron()

flavours = collections.Counter()
kinds = collections.Counter()
cells = 0
cell_area = 0.0
macro_area = 0.0
tap_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / scale ** 2
    name = master.getName()
    if master.isBlock():
        macro_area += area
    elif name.startswith("TAPCELL"):
        tap_area += area
        kinds["taps"] += 1
    else:
        cells += 1
        cell_area += area
        flavours[name.rsplit("_", 1)[1]] += 1
        if name.startswith(("BUF", "HB")):
            kinds["buffers"] += 1
        if name.startswith("SDFH"):
            kinds["scan flops"] += 1

core = block.getCoreArea()
core_area = core.dx() * core.dy() / scale ** 2
utilization = 100 * (cell_area + macro_area + tap_area) / core_area
print(f"cells {cells}, cell area {cell_area:.0f} um2, macros {macro_area:.0f} um2, utilization {utilization:.1f}%")
print("threshold voltage " + ", ".join(f"{flavour} {count} ({100 * count / cells:.1f}%)" for flavour, count in sorted(flavours.items())))
print(", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
