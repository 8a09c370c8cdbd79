"""Density fill of the streamed layout, as shapes in the top cell on the filler datatype (22)."""
import argparse
import multiprocessing
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--frame", type=float, required=True, help="band of the die edge left empty, um")
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=200.0, help="tile edge of the metal fill, um")
parser.add_argument("--target", type=float, default=40.0, help="metal density of a core tile with fill, %%")
parser.add_argument("--layers", default="Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2,Activ",
                    help="layers to fill (Activ includes GatPoly)")
options = parser.parse_args()
selected = options.layers.split(",")

layout = db.Layout()
layout.read(options.gds)
top = layout.cell(options.top)
unit = 1 / layout.dbu
grid = round(0.005 * unit)             # drawing grid
minimum = round(1.0 * unit)           # MFil.a1


def um(value):
    return int(round(value * unit))


def free_of(layers, space, frame):
    """The frame less the given layers' shapes grown by space, computed in tiles"""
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
    tiles.threads = options.threads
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
# Every fill shape is 1 to 5 um a side (MFil.a1, MFil.a2), 0.42 um from the layer's shapes and from other
# fill (MFil.c, MFil.b) and 1 um from TRANS (MFil.d). Open ground takes squares on a grid (bulk). Between
# the routed wires, where a bulk square seldom fits, the free channels themselves become the fill: each is
# cut every 5.42 um along the routing direction and kept where it is 1 um wide. The fill of a core tile is
# then thinned to the target density, because the pad ring's own metal already holds about half of the
# 60% that Mn.k allows globally. Pads take bulk squares only.
fill_space = 0.42
trans_space = 1.0
metals = {
    # name: (layer, routing direction, bulk square, bulk pitch)
    "Metal1": (8, "x", 4.5, 5.4),
    "Metal2": (10, "y", 4.5, 5.4),
    "Metal3": (30, "x", 4.0, 5.6),
    "Metal4": (50, "y", 4.0, 5.6),
    "Metal5": (67, "x", 4.0, 5.6),
}
border = 20.0                           # context round a tile, beyond every step's reach
target = options.target / 100
cut_pitch = 5.0 + fill_space
frame_box = frame.bbox()


def layer_region(layer, datatype, window, skip_srams):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec_touching(index, window)
    if skip_srams:
        shapes.unselect_cells("RM_IHPSG13*")
    return db.Region(shapes)


def opened(region, half):
    return region.sized(-half).sized(half)


def grid_lines(window, axis, pitch, width):
    """Lines of the given width every pitch across window, perpendicular to axis, on the frame's grid"""
    lines = db.Region()
    if axis == "x":
        first = (window.left - frame_box.left) // pitch
        last = (window.right - frame_box.left) // pitch + 1
        for index in range(first, last + 1):
            start = frame_box.left + index * pitch
            lines.insert(db.Box(start, window.bottom, start + width, window.top))
    else:
        first = (window.bottom - frame_box.bottom) // pitch
        last = (window.top - frame_box.bottom) // pitch + 1
        for index in range(first, last + 1):
            start = frame_box.bottom + index * pitch
            lines.insert(db.Box(window.left, start, window.right, start + width))
    return lines


def bulk_squares(window, size, pitch):
    squares = db.Region()
    first_x = (window.left - frame_box.left) // pitch
    last_x = (window.right - frame_box.left) // pitch
    first_y = (window.bottom - frame_box.bottom) // pitch
    last_y = (window.top - frame_box.bottom) // pitch
    for index_x in range(first_x, last_x + 1):
        left = frame_box.left + index_x * pitch
        for index_y in range(first_y, last_y + 1):
            bottom = frame_box.bottom + index_y * pitch
            squares.insert(db.Box(left, bottom, left + size, bottom + size))
    return squares


def spread(point):
    """A fraction in [0, 1) that a point's coordinates scatter evenly"""
    value = (point.x * 73856093 ^ point.y * 19349663) & 0xFFFFFFFF
    value = (value * 2654435761) & 0xFFFFFFFF
    return value / 2 ** 32


def metal_tile(job):
    """Fill shapes of one layer whose centre lies in one tile, as coordinate tuples"""
    name, left, bottom, right, top_edge = job
    layer, direction, bulk_size, bulk_pitch = metals[name]
    window = db.Box(left, bottom, right, top_edge)
    context = window.enlarged(um(border), um(border))
    # The SRAMs carry their own Metal1 to Metal4 and take no fill there; Metal5 runs over them
    skip_srams = layer != 67
    space = um(fill_space)
    half = um(0.5)

    # Ground free for fill
    free = frame & db.Region(context)
    if skip_srams:
        free -= srams.sized(space, space, 4)
    if free.is_empty():
        return name, []
    drawn = db.Region()
    for datatype in (0, 2, 22):
        drawn += layer_region(layer, datatype, context, skip_srams)
    # Square corners, so that the Euclidean space of MFil.c holds at every corner
    blocked = drawn.sized(space, space, 4)
    blocked += layer_region(26, 0, context, skip_srams).sized(um(trans_space), um(trans_space), 4)
    for other in ((layer, 23), (layer, 24), (160, 0)):
        blocked += layer_region(other[0], other[1], context, skip_srams)
    free = opened(free - blocked, half)

    # Bulk squares on open ground
    bulk = bulk_squares(context, um(bulk_size), um(bulk_pitch)).inside(free)
    rest = opened(free - bulk.sized(space, space, 4), half)

    # Channels along the routing direction
    # Ground over 5 um across the routing direction is cut across as well; elsewhere a channel keeps its
    # full width, which is what lifts a routed window to the MFil.h minimum.
    reach = um(2.5) + 1
    across = "y" if direction == "x" else "x"
    if direction == "x":
        wide = rest.sized(0, -reach, 2).sized(0, reach, 2)
    else:
        wide = rest.sized(-reach, 0, 2).sized(reach, 0, 2)
    cuts = grid_lines(context, direction, um(cut_pitch), space)
    cuts += grid_lines(context, across, um(cut_pitch), space) & wide
    pieces = opened(rest - cuts, half)

    # Pieces over 5 um, where a channel steps round a wide patch, go through the full grid once more
    large = pieces.with_bbox_max(um(5.0) + 1, None, False)
    if not large.is_empty():
        full = grid_lines(context, "x", um(cut_pitch), space) + grid_lines(context, "y", um(cut_pitch), space)
        pieces = (pieces - large) + opened(large - full, half)

    # Necks and gaps
    # Opening leaves the union of 1 um squares, which may meet in a neck or at a corner, and a channel that
    # narrows for a short length leaves two pieces closer than MFil.b. Each width or space marker is cut
    # out with 0.42 um round it and the pieces are opened again; what still fails is dropped.
    def markers(region):
        found = db.Region()
        for pair in region.width_check(um(1.0)).each():
            found.insert(pair.bbox().enlarged(1, 1))
        for pair in region.space_check(space).each():
            found.insert(pair.bbox().enlarged(1, 1))
        return found

    for _ in range(4):
        found = markers(pieces)
        if found.is_empty():
            break
        pieces = opened(pieces - found.sized(space, space, 4), half)
    pieces -= pieces.interacting(markers(pieces))
    pieces -= pieces.interacting(pads)
    pieces -= pieces.with_bbox_max(um(5.0) + 1, None, False)

    # Pieces that this tile owns
    # Taken merged: opening and joining leave overlapping polygons in a region (the pieces of one patch
    # after its necks are opened, grown back over each other), which the checks above read as one shape.
    # Taken one by one, the thinning below could keep two and drop the third that joined them.
    def owned(region):
        inside = []
        for polygon in region.each_merged():
            centre = polygon.bbox().center()
            if left <= centre.x < right and bottom <= centre.y < top_edge:
                inside.append(polygon)
        return inside

    candidates = owned(pieces + bulk.not_interacting(pads))

    # Thinning to the target
    # Pieces are dropped by a hash of their centre, so that the thinning is even across the tile.
    core = db.Region(window) - pads
    if skip_srams:
        core -= srams
    supply = sum(polygon.area() for polygon in candidates)
    need = target * core.area() - (core & drawn).area()
    if supply > need:
        keep = max(0.0, need / supply)
        candidates = [polygon for polygon in candidates if spread(polygon.bbox().center()) < keep]
    owned_shapes = candidates + owned(bulk.interacting(pads))

    # Every vertex on the kit's 5 nm drawing grid (Offgrid rules): a box shrinks onto the grid and is
    # dropped if that takes it under the 1 um minimum width, and a polygon with a vertex off the grid
    # is dropped.
    shapes = []
    for polygon in owned_shapes:
        box = polygon.bbox()
        # A piece round a via or pin keeps its hole through a cut to the hull
        polygon = polygon.resolved_holes()
        if polygon.is_box():
            snapped = (-(-box.left // grid) * grid, -(-box.bottom // grid) * grid,
                       box.right // grid * grid, box.top // grid * grid)
            if snapped[2] - snapped[0] >= minimum and snapped[3] - snapped[1] >= minimum:
                shapes.append(snapped)
        else:
            points = [coordinate for point in polygon.each_point_hull() for coordinate in (point.x, point.y)]
            if all(coordinate % grid == 0 for coordinate in points):
                shapes.append(tuple(points))
    return name, shapes


jobs = []
tile = um(options.tile)
for name in metals:
    if name not in selected:
        continue
    for left in range(frame_box.left, frame_box.right, tile):
        for bottom in range(frame_box.bottom, frame_box.top, tile):
            right = min(left + tile, frame_box.right)
            jobs.append((name, left, bottom, right, min(bottom + tile, frame_box.top)))

# Workers are forked after the layout is read, so each sees it without reading it again
start = time.time()
counts = {}
with multiprocessing.get_context("fork").Pool(options.threads) as pool:
    for name, shapes in pool.imap_unordered(metal_tile, jobs, chunksize=1):
        destination = top.shapes(layout.layer(metals[name][0], 22))
        for shape in shapes:
            if len(shape) == 4:
                destination.insert(db.Box(*shape))
            else:
                points = [db.Point(shape[i], shape[i + 1]) for i in range(0, len(shape), 2)]
                destination.insert(db.Polygon(points))
        counts[name] = counts.get(name, 0) + len(shapes)
for name, count in counts.items():
    print(f"fill: {name} {count} shapes", flush=True)
print(f"fill: metals {len(jobs)} tiles, {time.time() - start:.0f} s", flush=True)

# TOP METALS
# 10 by 5 um boxes, 4.9 um from the layer's shapes (TM1Fil.c, TM2Fil.c ask 3 um)
for name, layer, width, height in [("TopMetal1", 126, 5.0, 10.0), ("TopMetal2", 134, 10.0, 5.0)]:
    if name not in selected:
        continue
    start = time.time()
    region = free_of([(layer, 0), (layer, 2), (layer, 23), (160, 0)], 4.9, frame) - pads
    count = place(region, [(layer, db.Box(0, 0, um(width), um(height)))], width + 3.0, height + 3.0)
    print(f"fill: {name} {count} boxes, {time.time() - start:.0f} s", flush=True)

# ACTIV AND GATPOLY
# Outside every cell outline, 1.5 um from it (AFil.d, GFil.e), and 1.1 um from drawn Activ, GatPoly, Cont,
# NWell and TRANS: dummy devices on a 5.8 um grid, each a 5 um GatPoly square (GFil.a) over a 4.64 um Activ
# square, which it passes by 0.18 um on every side (GFil.j), 0.8 um from the next (GFil.c). The cells give
# little GatPoly, so the fill carries most of the 15% that GFil.g asks. Each device sits in the middle of
# its 5.8 um step box, 0.4 um inside it, so that the box clearances add to the same 1.5 and 1.1 um, and
# devices in two separate free areas stand 0.8 um apart at least. The grid's origin is set for each free
# area on its own: with one origin for the die, the 1.1 build's layout took 13,395 devices and read a
# global Activ density of 34.95% against the 35% of AFil.g; with an origin for each area, 15,901.
if "Activ" in selected:
    start = time.time()
    ground = frame - outlines.sized(um(1.1))
    region = free_of([(1, 0), (5, 0), (6, 0), (31, 0), (26, 0), (1, 23), (5, 23)], 0.7, ground)
    pattern = layout.create_cell("fill_pattern")
    pattern.shapes(layout.layer(5, 22)).insert(db.Box(um(0.4), um(0.4), um(5.4), um(5.4)))
    pattern.shapes(layout.layer(1, 22)).insert(db.Box(um(0.58), um(0.58), um(5.22), um(5.22)))
    holder = layout.create_cell("fill_holder")
    holder.fill_region(region, pattern.cell_index(), db.Box(0, 0, um(5.8), um(5.8)), db.Vector(um(5.8), 0),
                       db.Vector(0, um(5.8)), None, None, db.Vector(0, 0), None)
    holder.flatten(True)
    count = 0
    for layer in (1, 5):
        target = layout.layer(layer, 22)
        for shape in holder.shapes(target).each():
            box = shape.bbox()
            # An origin set for an area comes from its corners; a device off the drawing grid stops the fill
            if any(value % grid for value in (box.left, box.bottom, box.right, box.top)):
                raise SystemExit(f"fill: a dummy device at {box} is off the {grid * layout.dbu} um grid")
            count += layer == 5
        top.shapes(target).insert(holder.shapes(target))
    layout.delete_cell(holder.cell_index())
    print(f"fill: Activ and GatPoly {count} dummy devices, {time.time() - start:.0f} s", flush=True)

layout.write(options.out)
print(f"fill: wrote {options.out}")
