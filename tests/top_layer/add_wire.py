import sys

import odb
from openroad import Design, Tech

# A copy of a routed database with one signal wire on TopMetal1 in the middle of the die, either as a
# routed wire on a new net or as a special wire of an existing signal net
source, kind, target = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
layer = block.getTech().findLayer("TopMetal1")
die = block.getDieArea()
x = (die.xMin() + die.xMax()) // 2
y = (die.yMin() + die.yMax()) // 2
length = 20 * block.getDbUnitsPerMicron()
width = layer.getWidth()

if kind == "wire":
    net = odb.dbNet_create(block, "top_layer_probe")
    net.setSigType("SIGNAL")
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x + length, y)
    encoder.end()
elif kind == "special":
    net = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getWire() is not None)
    swire = odb.dbSWire_create(net, "ROUTED")
    odb.dbSBox_create(swire, layer, x, y - width // 2, x + length, y + width // 2, "NONE")
else:
    sys.exit(f"add_wire: unknown kind {kind}")

print(f"add_wire: {kind} on TopMetal1 added to net {net.getName()}")
design.writeDb(target)
