import collections
import sys
import tomllib

import odb
from openroad import Design, Tech

# The specification's top signal layer, as the limits hold it
with open("signoff/toubkal.limits.toml", "rb") as limits:
    TOP_LAYER = tomllib.load(limits)["routing"]["top_layer"]

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
top_level = block.getTech().findLayer(TOP_LAYER).getRoutingLevel()

# PADS AND BOND PADS
# The port pins and the bond pads' own shapes lie on the top metals by the kit's design.
pad_boxes = []
for inst in block.getInsts():
    if inst.getMaster().isPad() or inst.getMaster().getType() == "COVER":
        box = inst.getBBox()
        pad_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def corners(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def in_pad(rect):
    return any(pad[0] <= rect[0] and pad[1] <= rect[1] and rect[2] <= pad[2] and rect[3] <= pad[3]
               for pad in pad_boxes)


def shape_layer(shape):
    if shape.isVia():
        via = shape.getTechVia() or shape.getVia()
        return via.getTopLayer()
    return shape.getTechLayer()


# SIGNAL WIRING BY LAYER
# Routed wires and special wires of every net that is not a supply; a via counts on its upper layer
shapes_by_layer = collections.Counter()
above = []
in_pads = 0
routed_nets = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    shapes = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                layer = (sbox.getTechVia() or sbox.getBlockVia()).getTopLayer()
            else:
                layer = sbox.getTechLayer()
            shapes.append((layer, corners(sbox)))
    wire = net.getWire()
    if wire is not None:
        routed_nets += 1
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shapes.append((shape_layer(path_shape.shape), corners(path_shape.shape)))
    for layer, rect in shapes:
        shapes_by_layer[layer.getName()] += 1
        if layer.getRoutingLevel() > top_level:
            if in_pad(rect):
                in_pads += 1
            else:
                above.append((net.getName(), layer.getName(), rect))

# VERDICT
# A database without routed signal nets fails, since it shows nothing of the routing.
for name in sorted(shapes_by_layer, key=lambda name: block.getTech().findLayer(name).getRoutingLevel()):
    print(f"top_layer: {name}: {shapes_by_layer[name]} signal shapes")
print(f"top_layer: {routed_nets} routed signal nets, {len(above)} signal shapes above {TOP_LAYER} outside the "
      f"{len(pad_boxes)} pad and bond pad cells, {in_pads} inside them")
for net, layer, rect in above[:20]:
    print(f"top_layer: net {net} on {layer} at {rect} (database units)")
if routed_nets == 0:
    print("top_layer: FAIL: no routed signal net")
    sys.exit(1)
if above:
    print("top_layer: FAIL")
    sys.exit(1)
print("top_layer: PASS")
