"""Writes a copy of a routed database with one signal net's wiring replaced by a wire on M8, for the floorplan check's negative test.

openroad -python -exit tests/routed_m8_wire.py ROUTED.odb OUT.odb
"""

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
layer = database.getTech().findLayer("M8")
net = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getWire() is not None)

odb.dbWire.destroy(net.getWire())
wire = odb.dbWire.create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(layer, "ROUTED")
encoder.addPoint(100000, 40000)
encoder.addPoint(110000, 40000)
encoder.end()
odb.write_db(database, sys.argv[2])
print(f"{net.getName()} has a wire on M8 in {sys.argv[2]}")
