import argparse
import json
import sys

import klayout.db as db

# A stand-in for an ECO's streamed layout: the base's streamed layout with new wires on Metal2, Metal3
# and Metal4, each across base fill, and one Metal3 wire taken out. The check then finds no fill of a wire's
# layer within the fill space of it, and the fill of every other layer as in the base.
parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=["make", "check"])
parser.add_argument("--top", default="toubkal_chip")
parser.add_argument("--streamed", help="make: the base's streamed layout")
parser.add_argument("--final", required=True, help="the base's layout with fill")
parser.add_argument("--gds", required=True, help="make: the case written, check: the layout checked")
parser.add_argument("--wires", required=True)
options = parser.parse_args()

metals = {"Metal2": (10, "y"), "Metal3": (30, "x"), "Metal4": (50, "y")}
places = [(0.5, 0.5), (0.31, 0.64), (0.72, 0.27)]
fill_space = 420                        # MFil.c, nm
metal_layers = {8, 10, 30, 50, 67}

final = db.Layout()
final.read(options.final)
final_top = final.cell(options.top)

if options.mode == "make":
    layout = db.Layout()
    layout.read(options.streamed)
    top = layout.cell(options.top)
    die = top.bbox()

    # One routed Metal3 wire near the die centre taken out
    centre = die.center()
    routed = [shape for shape in top.shapes(layout.layer(30, 0)).each_overlapping(die.enlarged(-1000000, -1000000))
              if shape.is_path() and max(shape.bbox().width(), shape.bbox().height()) > 5000]
    gone = min(routed, key=lambda shape: shape.bbox().center().sq_distance(centre))
    print(f"wire_case: Metal3 wire {gone.path} removed")
    top.shapes(layout.layer(30, 0)).erase(gone)

    wires = []
    for name, (layer, direction) in metals.items():
        index = final.find_layer(layer, 22)
        for fraction_x, fraction_y in places:
            point = db.Point(die.left + int(fraction_x * die.width()), die.bottom + int(fraction_y * die.height()))
            near = list(final_top.shapes(index).each_overlapping(db.Box(point, point).enlarged(30000, 30000)))
            if not near:
                sys.exit(f"wire_case: no {name} fill near {point}")
            nearest = min(near, key=lambda shape: shape.bbox().center().sq_distance(point)).bbox().center()
            x = nearest.x // 5 * 5
            y = nearest.y // 5 * 5
            if direction == "x":
                wire = db.Box(x - 30000, y - 100, x + 30000, y + 100)
            else:
                wire = db.Box(x - 100, y - 30000, x + 100, y + 30000)
            top.shapes(layout.layer(layer, 0)).insert(wire)
            wires.append([name, layer, wire.left, wire.bottom, wire.right, wire.top])
            print(f"wire_case: {name} wire {wire}")

    layout.write(options.gds)
    json.dump(wires, open(options.wires, "w"))
    sys.exit(0)

layout = db.Layout()
layout.read(options.gds)
top = layout.cell(options.top)
errors = 0
for name, layer, *box in json.load(open(options.wires)):
    zone = db.Region(db.Box(*box)).sized(fill_space, fill_space, 4)
    index = layout.find_layer(layer, 22)
    close = db.Region(top.shapes(index)).overlapping(zone)
    print(f"wire_case: {name} wire {db.Box(*box)}, {close.count()} fill shapes within {fill_space} nm")
    errors += close.count()

# Fill of every layer other than Metal1 to Metal5 as in the base
for index in final.layer_indexes():
    info = final.get_info(index)
    if info.datatype == 22 and info.layer not in metal_layers:
        other = layout.find_layer(info.layer, 22)
        ours = db.Region(top.shapes(other)) if other is not None else db.Region()
        difference = (db.Region(final_top.shapes(index)) ^ ours).count()
        print(f"wire_case: layer {info.layer}/22, {difference} shapes differ from the base")
        errors += difference
sys.exit(1 if errors else 0)
