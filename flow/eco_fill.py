import argparse
import ast
import multiprocessing
import pathlib
import sys
import time
import types

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--base-streamed", required=True, help="the base's streamed layout, without fill")
parser.add_argument("--base-final", required=True, help="the base's layout with fill")
parser.add_argument("--gds", required=True, help="the ECO's streamed layout")
parser.add_argument("--top", required=True)
parser.add_argument("--frame", type=float, required=True, help="band of the die edge left empty, um")
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--window", type=float, default=50.0, help="edge of a refill window, um")
options = parser.parse_args()
start = time.time()

# FILL RULES
# fill.py is a script, so its statements ahead of the tile list (the layout read, outlines, frame, rules
# and the tile function) run here as a module on the ECO's streamed layout. The refill then uses its
# rules and code unchanged, and the base's fill is never computed again.
fill_path = pathlib.Path(__file__).with_name("fill.py")
statements = []
for node in ast.parse(fill_path.read_text()).body:
    if isinstance(node, ast.Assign) and any(getattr(target, "id", None) == "jobs" for target in node.targets):
        break
    statements.append(node)
else:
    sys.exit(f"eco_fill: no tile list in {fill_path}")
fill = types.ModuleType("fill")
sys.modules["fill"] = fill
command_line = sys.argv
sys.argv = [str(fill_path), "--gds", options.gds, "--top", options.top, "--frame", repr(options.frame),
            "--out", options.out, "--threads", str(options.threads)]
exec(compile(ast.Module(body=statements, type_ignores=[]), str(fill_path), "exec"), fill.__dict__)
sys.argv = command_line
for name in ("layout", "top", "metals", "fill_space", "frame_box", "pads", "srams", "layer_region", "metal_tile"):
    if not hasattr(fill, name):
        sys.exit(f"eco_fill: fill.py defines no {name} ahead of its tile list")
layout = fill.layout
top = fill.top


def read(path):
    other = db.Layout()
    other.read(path)
    cell = other.cell(options.top)
    if cell is None:
        sys.exit(f"eco_fill: no cell {options.top} in {path}")
    return other, cell


base_layout, base = read(options.base_streamed)
final_layout, final = read(options.base_final)
if final_layout.dbu != layout.dbu or base_layout.dbu != layout.dbu:
    sys.exit("eco_fill: the three layouts differ in database unit")
print(f"eco_fill: read the layouts, {time.time() - start:.0f} s", flush=True)


def drawing(cell, layer):
    region = db.Region()
    for datatype in (0, 2):
        index = cell.layout().find_layer(layer, datatype)
        if index is not None:
            region += db.Region(cell.begin_shapes_rec(index))
    return region


def placements(cell):
    return sorted((instance.cell.name, str(instance.dcplx_trans), instance.size())
                  for instance in cell.each_inst() if not instance.cell.name.upper().startswith("VIA"))


# BASE LAYERS AND TOP METALS
# Fill other than Metal1 to Metal5 is copied, which holds only while the ECO keeps every cell in place and
# leaves TopMetal1 and TopMetal2 as they are.
for cell in (base, top):
    for index in cell.layout().layer_indexes():
        if cell.layout().get_info(index).datatype == 22 and not cell.shapes(index).is_empty():
            sys.exit("eco_fill: a streamed layout holds shapes on the filler datatype")
if placements(base) != placements(top):
    sys.exit("eco_fill: the ECO's cells differ from the base's in master or placement")
for name, layer in (("TopMetal1", 126), ("TopMetal2", 134)):
    difference = drawing(base, layer) ^ drawing(top, layer)
    if not difference.is_empty():
        sys.exit(f"eco_fill: the ECO changes {name} ({difference.count()} shapes), whose fill is copied")

# CHANGED WIRING
# The XOR of each metal against the base, flattened, in tiles


def changed_wiring(layer):
    changed = db.Region()
    tiles = db.TilingProcessor()
    sides = {}
    for side, cell in (("base", base), ("eco", top)):
        names = []
        for datatype in (0, 2):
            index = cell.layout().find_layer(layer, datatype)
            if index is not None:
                names.append(f"{side}_{datatype}")
                tiles.input(names[-1], cell.begin_shapes_rec(index))
        sides[side] = " + ".join(names) if names else "Region.new"
    tiles.output("changed", changed)
    tiles.tile_size(200.0, 200.0)
    tiles.dbu = layout.dbu
    tiles.threads = options.threads
    tiles.queue(f"_output(changed, (({sides['base']}) ^ ({sides['eco']})) & _tile)")
    tiles.execute("changed wiring")
    changed.merge()
    return changed


space = fill.um(fill.fill_space)
window_edge = fill.um(options.window)
frame_box = fill.frame_box


def window_of(box):
    """The refill window that holds a shape's centre, as fill.py gives a shape to its tile"""
    centre = box.center()
    return (centre.x - frame_box.left) // window_edge, (centre.y - frame_box.bottom) // window_edge


def window_box(key):
    left = frame_box.left + key[0] * window_edge
    bottom = frame_box.bottom + key[1] * window_edge
    return db.Box(left, bottom, min(left + window_edge, frame_box.right), min(bottom + window_edge, frame_box.top))


# REMOVAL
# A base fill shape that overlaps the changed wiring grown by the fill space, with square corners as in
# fill.py, is erased. The rest of the base's metal fill stays, and the refill treats it as drawn.
removed = {}
windows = {}
for name, (layer, *_) in fill.metals.items():
    step = time.time()
    changed = changed_wiring(layer)
    index = final_layout.find_layer(layer, 22)
    if index is None:
        sys.exit(f"eco_fill: the base's final layout has no {name} fill")
    destination = top.shapes(layout.layer(layer, 22))
    destination.insert(final.shapes(index))
    base_fill = db.Region(final.shapes(index))
    base_fill.merged_semantics = False
    conflicts = list(base_fill.overlapping(changed.sized(space, space, 4)).each())
    for polygon in conflicts:
        matches = [shape for shape in destination.each_overlapping(polygon.bbox()) if shape.polygon == polygon]
        if len(matches) != 1:
            sys.exit(f"eco_fill: {name} fill shape {polygon} found {len(matches)} times")
        destination.erase(matches[0])
    removed[name] = {}
    for polygon in conflicts:
        removed[name].setdefault(window_of(polygon.bbox()), []).append(polygon)
    windows[name] = sorted(removed[name])
    print(f"eco_fill: {name} changed wiring {changed.count()} shapes {changed.area() * layout.dbu ** 2:.1f} um2, "
          f"{len(conflicts)} of {base_fill.count()} fill shapes removed, {time.time() - step:.0f} s", flush=True)

# REFILL
# fill.py's tile function on each window, with the kept fill in place. Windows on one grid see the same
# layout, so a shape near a window edge comes out alike on both sides, as between fill.py's tiles.


def density(region, core):
    return (region & core).area() / core.area() if core.area() else None


def shape_of(coordinates):
    """A fill shape from fill.py's coordinate tuple"""
    if len(coordinates) == 4:
        return db.Box(*coordinates)
    return db.Polygon([db.Point(coordinates[i], coordinates[i + 1]) for i in range(0, len(coordinates), 2)])


def refill(job):
    # fill.py divides by the free area of its candidates, which a small window over a new wire can lack
    # while its drawn metal already passes the target: such a window gets no fill again.
    try:
        name, shapes = fill.metal_tile(job)
    except ZeroDivisionError:
        name, shapes = job[0], []
    layer = fill.metals[name][0]
    window = db.Box(*job[1:])
    skip_srams = layer != 67
    core = db.Region(window) - fill.pads
    if skip_srams:
        core -= fill.srams
    drawn = db.Region()
    for datatype in (0, 2, 22):
        drawn += fill.layer_region(layer, datatype, window, skip_srams)
    new_fill = db.Region()
    for shape in shapes:
        new_fill.insert(shape_of(shape))
    lost = db.Region()
    for polygon in removed[name][window_of(window)]:
        lost.insert(polygon)
    return name, window, shapes, density(drawn + lost, core), density(drawn + new_fill, core)


jobs = []
for name in fill.metals:
    for key in windows[name]:
        box = window_box(key)
        jobs.append((name, box.left, box.bottom, box.right, box.top))

step = time.time()
added = {name: 0 for name in fill.metals}
densities = {name: [] for name in fill.metals}
with multiprocessing.get_context("fork").Pool(options.threads) as pool:
    # In job order, so that the output is the same from run to run
    for name, window, shapes, before, after in pool.imap(refill, jobs, chunksize=1):
        destination = top.shapes(layout.layer(fill.metals[name][0], 22))
        for shape in shapes:
            destination.insert(shape_of(shape))
        added[name] += len(shapes)
        lost = len(removed[name][window_of(window)])
        share = "" if before is None else f", density {100 * before:.1f}% to {100 * after:.1f}%"
        if before is not None:
            densities[name].append((before, after))
        print(f"eco_fill: {name} window {window.left * layout.dbu:.1f} {window.bottom * layout.dbu:.1f} "
              f"{window.right * layout.dbu:.1f} {window.top * layout.dbu:.1f} removed {lost} added {len(shapes)}"
              f"{share}", flush=True)
print(f"eco_fill: refilled {len(jobs)} windows of {options.window:.0f} um, {time.time() - step:.0f} s", flush=True)

# OTHER FILL
# TopMetal1, TopMetal2, Activ, GatPoly and anything else on the filler datatype, as in the base
metal_layers = {layer for layer, *_ in fill.metals.values()}
for index in final_layout.layer_indexes():
    info = final_layout.get_info(index)
    if info.datatype == 22 and info.layer not in metal_layers and not final.shapes(index).is_empty():
        top.shapes(layout.layer(info.layer, 22)).insert(final.shapes(index))
        print(f"eco_fill: layer {info.layer}/22 {final.shapes(index).size()} shapes copied", flush=True)

# SUMMARY
for name in fill.metals:
    count = sum(len(polygons) for polygons in removed[name].values())
    line = f"eco_fill: {name} removed {count} added {added[name]} in {len(windows[name])} windows"
    if densities[name]:
        before = sum(pair[0] for pair in densities[name]) / len(densities[name])
        after = sum(pair[1] for pair in densities[name]) / len(densities[name])
        lowest = min(pair[1] for pair in densities[name])
        line += f", window density {100 * before:.1f}% before, {100 * after:.1f}% after"
        line += f", lowest {100 * lowest:.1f}%"
    print(line, flush=True)

layout.write(options.out)
print(f"eco_fill: wrote {options.out}, {time.time() - start:.0f} s")
