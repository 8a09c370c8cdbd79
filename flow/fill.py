"""Density fill of the streamed layout, as shapes in the top cell on the filler datatype (22).

Metal and TopMetal fill stands off the layer's own shapes, Activ and GatPoly fill off every cell, macro and
pad. Nothing is filled in the seal ring's band, and Metal1 to Metal4 stay clear of the SRAMs. Spacings
follow the kit's fill rules (AFil, GFil, MFil, TM1Fil, TM2Fil)."""
import argparse
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--frame", type=float, required=True, help="band of the die edge left empty, um")
parser.add_argument("--out", required=True)
options = parser.parse_args()

layout = db.Layout()
layout.read(options.gds)
top = layout.cell(options.top)
unit = 1 / layout.dbu


def um(value):
    return int(round(value * unit))


def free_of(layers, space, frame):
    """The frame less the given layers' shapes grown by space, computed in tiles on 8 threads"""
    free = db.Region()
    tiles = db.TilingProcessor()
    names = []
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            name = f"layer_{layer}_{datatype}"
            tiles.input(name, top.begin_shapes_rec(index))
            names.append(name)
    tiles.var("frame", frame)
    tiles.output("free", free)
    tiles.tile_size(400.0, 400.0)
    tiles.tile_border(2 * space + 1.0, 2 * space + 1.0)
    tiles.dbu = layout.dbu
    tiles.threads = 8
    shapes = " + ".join(names) if names else "Region.new"
    tiles.queue(f"_output(free, (frame & _tile) - ({shapes}).sized({um(space)}))")
    tiles.execute("fill keep-out")
    return free


# Placement of every cell, macro and pad: outlines from the cells' bounding boxes
outlines = db.Region()
pads = db.Region()
srams = db.Region()
for instance in top.each_inst():
    cell = instance.cell
    box = instance.bbox()
    if cell.name.startswith("VIA") or cell.name.startswith("via"):
        continue
    outlines.insert(box)
    if cell.name.startswith("sg13g2_IOPad") or cell.name.startswith("sg13g2_Corner") or \
            cell.name.startswith("sg13g2_Filler") or cell.name.startswith("bondpad"):
        pads.insert(box)
    elif cell.name.startswith("RM_IHPSG13"):
        srams.insert(box)
outlines.merge()
pads.merge()
srams.merge()

die = top.bbox()
frame = db.Region(die.enlarged(-um(options.frame), -um(options.frame)))
print(f"fill: die {die.width() * layout.dbu:.1f} um, {outlines.count()} outlines")


def place(region, shapes, step_x, step_y):
    """A pattern of (layer, box) shapes on a grid of step_x by step_y, wherever its step box fits inside
    region. The patterns go in as instances in a scratch cell, flattened there and moved into the top cell
    as plain shapes on the filler datatype."""
    pattern = layout.create_cell("fill_pattern")
    for layer, box in shapes:
        pattern.shapes(layout.layer(layer, 22)).insert(box)
    holder = layout.create_cell("fill_holder")
    holder.fill_region(region, pattern.cell_index(), db.Box(0, 0, um(step_x), um(step_y)), db.Point(0, 0))
    # Flattening prunes the pattern cell
    holder.flatten(True)
    count = holder.shapes(layout.layer(shapes[0][0], 22)).size()
    for layer in sorted({layer for layer, _ in shapes}):
        target = layout.layer(layer, 22)
        top.shapes(target).insert(holder.shapes(target))
    layout.delete_cell(holder.cell_index())
    return count


# METALS
# Boxes 1.0 um from the layer's shapes (MFil.c asks 0.42) and from NoMetFiller, TRANS and the layer's
# nofill marks. Metal1 and Metal2, which the cells and pins fill least, take 4.5 um boxes 0.9 um apart; the
# upper layers 4 um boxes 1.6 um apart, to stay under the 60% global limit. Pads take metal fill too.
metals = {"Metal1": (8, 4.5, 5.4), "Metal2": (10, 4.5, 5.4), "Metal3": (30, 4.0, 5.6), "Metal4": (50, 4.0, 5.6),
          "Metal5": (67, 4.0, 5.6)}
for name, (layer, size, step) in metals.items():
    start = time.time()
    region = free_of([(layer, 0), (layer, 2), (layer, 23), (160, 0), (26, 0)], 1.0, frame)
    if layer != 67:
        region -= srams
    count = place(region, [(layer, db.Box(0, 0, um(size), um(size)))], step, step)
    # Between the routed wires of the core the large boxes rarely fit, and 800 um windows there fell to
    # 11% against the 25% of MFil.h. 1 um squares 0.5 um from the wires and the first boxes follow.
    region = free_of([(layer, 0), (layer, 2), (layer, 22), (layer, 23), (160, 0), (26, 0)], 0.5, frame)
    if layer != 67:
        region -= srams
    count += place(region, [(layer, db.Box(0, 0, um(1.0), um(1.0)))], 1.6, 1.6)
    print(f"fill: {name} {count} boxes, {time.time() - start:.0f} s", flush=True)

# TOP METALS
# 10 by 5 um boxes, 4.9 um from the layer's shapes (TM1Fil.c, TM2Fil.c ask 3 um)
for name, layer, width, height in [("TopMetal1", 126, 5.0, 10.0), ("TopMetal2", 134, 10.0, 5.0)]:
    start = time.time()
    region = free_of([(layer, 0), (layer, 2), (layer, 23), (160, 0)], 4.9, frame) - pads
    count = place(region, [(layer, db.Box(0, 0, um(width), um(height)))], width + 3.0, height + 3.0)
    print(f"fill: {name} {count} boxes, {time.time() - start:.0f} s", flush=True)

# ACTIV AND GATPOLY
# Outside every cell outline, 1.5 um from it (AFil.d, GFil.e), and 1.1 um from drawn Activ, GatPoly, Cont,
# NWell and TRANS: dummy devices on a 5.8 um grid, each a 5 um GatPoly square (GFil.a) over a 4.64 um Activ
# square, which it passes by 0.18 um on every side (GFil.j), 0.8 um from the next (GFil.c). The cells give
# little GatPoly, so the fill carries most of the 15% that GFil.g asks.
start = time.time()
ground = frame - outlines.sized(um(1.5))
region = free_of([(1, 0), (5, 0), (6, 0), (31, 0), (26, 0), (1, 23), (5, 23)], 1.1, ground)
shapes = [(5, db.Box(0, 0, um(5.0), um(5.0))),
          (1, db.Box(um(0.18), um(0.18), um(4.82), um(4.82)))]
count = place(region, shapes, 5.8, 5.8)
print(f"fill: Activ and GatPoly {count} dummy devices, {time.time() - start:.0f} s", flush=True)

layout.write(options.out)
print(f"fill: wrote {options.out}")
