"""Feed points of the bump array on the M9 straps, printed as the [power] sources of signoff/ssf.toml.

Usage: openroad -python -exit flow/bump_sources.py build/flow/results/asap7/ssf/VARIANT/6_final.odb
"""

import sys

import odb

PITCH = 50.0
FIRST_X = 25.0
ROW_OFFSET = 25.0
PAD = 20.0
POINTS_ALONG = 5

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
core = block.getCoreArea()
middle = (core.yMin() + core.yMax()) / 2 / scale
rows = [middle - ROW_OFFSET, middle + ROW_OFFSET]


def straps(net_name):
    found = set()
    for wire in block.findNet(net_name).getSWires():
        for box in wire.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() == "M9":
                found.add((box.xMin() + box.xMax()) / 2 / scale)
    return sorted(found)


# Bumps alternate VDD and VSS along each row and between the two rows
sources = {"VDD": [], "VSS": []}
columns = int((block.getDieArea().xMax() / scale - FIRST_X) // PITCH) + 1
rails = {net: straps(net) for net in sources}
for row, y in enumerate(rows):
    for column in range(columns):
        x = FIRST_X + PITCH * column
        net = "VDD" if (row + column) % 2 == 0 else "VSS"
        under = [strap for strap in rails[net] if abs(strap - x) <= PAD / 2]
        if not under:
            sys.exit(f"no {net} strap under the bump at {x} {y}")
        step = PAD / POINTS_ALONG
        points = []
        for strap in under:
            for point in range(POINTS_ALONG):
                points.append((round(strap, 3), round(y - PAD / 2 + step * (point + 0.5), 3)))
        sources[net].append(points)

for net, bumps in sources.items():
    print(f"sources.{net} = [")
    for points in bumps:
        print("  " + ", ".join(f'["M9", {x}, {y}]' for x, y in points) + ",")
    print("]")
