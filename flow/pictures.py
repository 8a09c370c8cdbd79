import argparse
import collections
import re

import odb
from klayout import db as kdb
from klayout import lay
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("picture", choices=["placement", "congestion", "eco"])
parser.add_argument("--nets", help="eco: the metal change's list of rerouted nets")
parser.add_argument("--spares", help="eco: the metal change's list of spares used")
parser.add_argument("--odb", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--run", default="final run", help="the run that wrote the database, for the caption")
parser.add_argument("--size", type=int, default=680, help="height in pixels")
args = parser.parse_args()

tech = Tech()
design = Design(tech)


# A Tcl error comes back from evalTclString as the result, so every command is caught and checked
def tcl(command):
    if design.evalTclString(f"catch {{{command}}} picture_message") != "0":
        raise SystemExit(f"pictures: FAIL: {command}: {design.evalTclString('set picture_message')}")


tcl("source flow/kit.tcl")


# UNITS
# Synthesis flattens the core, so only flops, wrapper cells and a few gates keep a hierarchical name. The
# rest (yosys names such as _12345_) take the unit that most of their named neighbours and nets belong to.
UNITS = [
    ("receiver", "receiver, ingress FIFO", 0x1f77b4),
    ("packer", "burst packer", 0xff7f0e),
    ("scheduler", "scheduler, SDRAM control", 0x2ca02c),
    ("alignment", "alignment, delay monitor", 0xd62728),
    ("reorder", "reorder buffers, fetch", 0x9467bd),
    ("output", "output stage", 0x8c564b),
    ("registers", "SPI registers", 0xe377c2),
    ("mbist", "memory BIST", 0x17becf),
    ("top", "core top level, test muxes", 0x5c5c00),
    ("unattributed", "no named neighbour", 0x000000),
    ("buffers", "clock tree, buffers, diodes", 0xb4b4b4),
]
CORE_UNITS = {
    "u_receiver": "receiver", "u_ingress_fifo": "receiver", "u_packer": "packer", "u_scheduler": "scheduler",
    "u_alignment": "alignment", "u_reorder": "reorder", "u_registers": "registers", "u_mbist": "mbist",
}
OUTPUT_STAGE = ("u_sequencer", "u_generator", "u_slot_map", "u_egress_fifo", "u_output_enable_sync", "egress_",
                "output_enable", "line_output_enable")
BUFFERS = re.compile(r"^(clkbuf|clkload|clknet|place|hold|fanout|rebuffer|split|wire|input|output|ANTENNA|antenna)")


def unit_of(name):
    parts = name.split(".")
    if parts[0] != "u_core" or len(parts) < 3:
        return None
    if ".bist_" in name:
        return "mbist"
    unit = CORE_UNITS.get(parts[1], "top")
    if unit == "reorder" and parts[2].startswith(OUTPUT_STAGE):
        return "output"
    return unit


def classify(block):
    """Unit of every standard cell, by name first and then by its nets."""
    units = {}
    open_cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() not in ("CORE", "CORE_ANTENNACELL"):
            continue
        name = inst.getName()
        if BUFFERS.match(name) or master.getType() == "CORE_ANTENNACELL":
            units[inst.getId()] = "buffers"
            open_cells.append(inst)
        elif name.startswith("_"):
            open_cells.append(inst)
        else:
            units[inst.getId()] = unit_of(name) or "top"

    # Nets of more than 40 pins (resets, enables, scan) say nothing about where a gate belongs
    net_cells = {}
    net_unit = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("CLOCK", "POWER", "GROUND") or net.getITermCount() > 40:
            continue
        net_cells[net.getId()] = [iterm.getInst().getId() for iterm in net.getITerms()]
        net_unit[net.getId()] = unit_of(net.getName())

    # Buffers vote as the logic they drive, so a repair buffer does not cut a cone in two
    inferred = {}
    neighbours = {}
    for inst in open_cells:
        nets = [iterm.getNet().getId() for iterm in inst.getITerms()
                if iterm.getNet() is not None and iterm.getNet().getId() in net_cells]
        neighbours[inst.getId()] = nets
    for _ in range(30):
        updates = {}
        for inst in open_cells:
            key = inst.getId()
            if key in inferred:
                continue
            votes = collections.Counter()
            for net in neighbours[key]:
                if net_unit[net]:
                    votes[net_unit[net]] += 2
                for other in net_cells[net]:
                    unit = inferred.get(other) or units.get(other)
                    if unit and unit != "buffers":
                        votes[unit] += 1
            if votes:
                updates[key] = votes.most_common(1)[0][0]
        if not updates:
            break
        inferred.update(updates)
    for inst in open_cells:
        if inst.getId() not in units:
            units[inst.getId()] = inferred.get(inst.getId(), "unattributed")
    return units, len(open_cells) - sum(1 for inst in open_cells if units[inst.getId()] == "buffers")


# DRAWING
# The picture is drawn as a KLayout layout in microns, one layer per colour, and saved through a layout view
class Picture:
    def __init__(self, block):
        self.block = block
        self.scale = 1.0 / block.getDbUnitsPerMicron()
        self.layout = kdb.Layout()
        self.layout.dbu = 0.01
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame=None, pattern=0, width=1, transparent=False):
        number = len(self.styles)
        index = self.layout.layer(number, 0)
        self.styles.append((number, fill, fill if frame is None else frame, pattern, width, transparent))
        return index

    def box(self, layer, rect, um=False):
        scale = 1.0 if um else self.scale
        x0, y0, x1, y1 = rect if um else (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
        self.top.shapes(layer).insert(kdb.DBox(x0 * scale, y0 * scale, x1 * scale, y1 * scale))

    def text(self, layer, string, x, y, size, halign=0, valign=1):
        text = kdb.DText(string, kdb.DTrans(kdb.DVector(x, y)), size, 0)
        text.halign = halign
        text.valign = valign
        self.top.shapes(layer).insert(text)

    def save(self, png, height):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "0")
        view.set_config("text-color", "#000000")
        view.set_config("bitmap-oversampling", "1")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, pattern, line_width, transparent in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = line_width
            properties.transparent = transparent
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        frame = self.top.dbbox().enlarged(20, 20)
        view.zoom_box(frame)
        view.save_image(png, round(height * frame.width() / frame.height()), height)


def draw_frame(picture, block):
    """Die and pad ring"""
    picture.box(picture.layer(0xffffff, 0x404040, pattern=1), block.getDieArea())
    pads = picture.layer(0xd9c9a3, 0x8c7a50)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isPad() or master.getType() == "COVER":
            picture.box(pads, inst.getBBox())


def draw_srams(picture, srams, fill=0xf2f2f2, pattern=0):
    outline = picture.layer(fill, 0x000000, pattern=pattern, width=2)
    names = picture.layer(0xffffff)
    for inst in srams:
        box = inst.getBBox()
        picture.box(outline, box)
        label = inst.getName().split(".")[-2].removeprefix("u_").replace("_", " ")
        picture.text(names, label, (box.xMin() + box.xMax()) / 2 * picture.scale,
                     (box.yMin() + box.yMax()) / 2 * picture.scale, 1, halign=1, valign=1)


def legend_entries(picture, x, y, entries, title, caption):
    """Coloured squares with labels, top down from (x, y)"""
    texts = picture.layer(0xffffff)
    picture.text(texts, title, x, y, 1, valign=1)
    y -= 100
    for label, color in entries:
        picture.box(picture.layer(color), (x, y - 25, x + 50, y + 25), um=True)
        picture.text(texts, label, x + 80, y, 1, valign=1)
        y -= 80
    y -= 40
    for line in caption:
        picture.text(texts, line, x, y, 1, valign=1)
        y -= 65
    # Text does not count in the extent of the layout, so a blank box holds the strip open. The labels'
    # text runs about 38 um a character at this size.
    longest = max([len(title)] + [len(label) + 2 for label, _ in entries] + [len(line) for line in caption])
    picture.box(picture.layer(0xffffff, 0xffffff, pattern=1), (x, y, x + 120 + 38 * longest, y + 1), um=True)


# METAL CHANGE
# The ECO's final database: cells in grey, the spares that the change took and the wires of the nets that it
# routed again on top
if args.picture == "eco":
    tcl("read_db " + args.odb)
    block = design.getBlock()
    picture = Picture(block)
    draw_frame(picture, block)
    cells = picture.layer(0xdddddd)
    for inst in block.getInsts():
        if inst.getMaster().isCore():
            picture.box(cells, inst.getBBox())
    draw_srams(picture, [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"])
    kinds = {"new": ("new nets", 0xd62728), "gained a pin": ("base nets with a new pin", 0x1f77b4),
             "lost a pin": ("base nets with a pin taken off", 0x2ca02c),
             "in the way": ("held nets routed again for room", 0xff7f0e)}
    wires = {key: picture.layer(color, color, width=2) for key, (_, color) in kinds.items()}
    counts = collections.Counter()
    for line in open(args.nets):
        name, why = line.split(" ", 1)
        why = why.strip()
        net = block.findNet(name)
        counts[why] += 1
        if net is None or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if not shape.shape.isVia():
                    picture.box(wires[why], shape.shape.getBox())
    used = picture.layer(0x000000, 0x000000, width=3)
    spare_count = 0
    for line in open(args.spares).read().splitlines()[1:]:
        inst = block.findInst(line.split()[1])
        box = inst.getBBox()
        dbu = block.getDbUnitsPerMicron()
        grow = 6 * dbu
        picture.box(used, odb.Rect(box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow))
        spare_count += 1
    entries = [(f"{label} ({counts[key]})", color) for key, (label, color) in kinds.items()]
    entries.append((f"spare cells used ({spare_count})", 0x000000))
    legend_entries(picture, block.getDieArea().xMax() / block.getDbUnitsPerMicron() + 100,
                   block.getDieArea().yMax() / block.getDbUnitsPerMicron() - 40, entries, "Release 1.2 metal change",
                   [f"{args.run}, {args.odb.split('/')[-1]}", "wires of every net routed again"])
    picture.save(args.png, args.size)
    print(f"pictures: {args.png}")
    raise SystemExit(0)

# The route stage's session for the congestion, so that global routing is timing-driven as there
if args.picture == "congestion":
    tcl("load_stage " + args.odb + " slow")
    tcl("set_propagated_clock [all_clocks]")
else:
    tcl("read_db " + args.odb)
block = design.getBlock()
srams = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
legend_x = block.getDieArea().xMax() / block.getDbUnitsPerMicron() + 100
top_y = block.getDieArea().yMax() / block.getDbUnitsPerMicron() - 40


# PLACEMENT BY UNIT
if args.picture == "placement":
    units, synthesized = classify(block)
    counts = collections.Counter(units.values())
    picture = Picture(block)
    draw_frame(picture, block)
    layers = {key: picture.layer(color) for key, _, color in UNITS}
    for inst in block.getInsts():
        unit = units.get(inst.getId())
        if unit:
            picture.box(layers[unit], inst.getBBox())
    draw_srams(picture, srams)

    # Straps over everything, hatched so that the cells show through
    straps = {"TopMetal1": picture.layer(0x6fa8dc, 0x9fc5e8, pattern=5, transparent=True),
              "TopMetal2": picture.layer(0xe06666, 0xea9999, pattern=5, transparent=True)}
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and layer.getName() in straps:
                    picture.box(straps[layer.getName()], shape)

    entries = [(f"{label} ({counts[key]:,})", color) for key, label, color in UNITS if counts[key]]
    entries += [("TopMetal1 straps", 0x6fa8dc), ("TopMetal2 straps", 0xe06666)]
    legend_entries(picture, legend_x, top_y, entries, "Standard cells by unit",
                   [f"{args.run}, {args.odb.split('/')[-1]}",
                    f"{synthesized:,} synthesized cells", "take their neighbours' unit"])
    picture.save(args.png, args.size)
    for key, label, _ in UNITS:
        print(f"pictures: {label}: {counts[key]} cells")
    print(f"pictures: {args.png}")


# GLOBAL-ROUTE CONGESTION
# The gcell grid in the database holds capacity and usage per layer, where usage also counts the tracks
# that blockages and the layer adjustments take. A first global route with every signal net set special
# routes nothing and leaves only that part, so the difference of the two routes is the nets' demand.
if args.picture == "congestion":
    tcl("foreach {layer adjustment} $route_layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }")
    tcl("set_routing_layers -signal $routing_layers -clock $clock_layers")
    layers = [block.getDb().getTech().findLayer(name) for name in ("Metal2", "Metal3", "Metal4", "Metal5")]

    def grid_values():
        grid = block.getGCellGrid()
        columns, rows = len(grid.getGridX()), len(grid.getGridY())
        return {(layer.getName(), column, row): (grid.getCapacity(layer, column, row),
                                                 grid.getUsage(layer, column, row))
                for layer in layers for column in range(columns) for row in range(rows)}

    signal_nets = [net for net in block.getNets() if not net.isSpecial()]
    for net in signal_nets:
        net.setSpecial()
    tcl("global_route -allow_congestion")
    blocked = grid_values()
    for net in signal_nets:
        net.clearSpecial()
    tcl("global_route -congestion_iterations 100 -allow_congestion")
    routed = grid_values()

    grid = block.getGCellGrid()
    xs, ys = grid.getGridX(), grid.getGridY()
    core = block.getCoreArea()
    totals = collections.defaultdict(lambda: [0, 0])
    ratios = {}
    for column in range(len(xs) - 1):
        for row in range(len(ys) - 1):
            if xs[column] < core.xMin() or xs[column + 1] > core.xMax() or \
               ys[row] < core.yMin() or ys[row + 1] > core.yMax():
                continue
            demand = capacity = 0
            for layer in layers:
                key = (layer.getName(), column, row)
                free = blocked[key][0] - blocked[key][1]
                used = routed[key][1] - blocked[key][1]
                demand += used
                capacity += max(free, 0)
                totals[layer.getName()][0] += used
                totals[layer.getName()][1] += max(free, 0)
            if capacity > 0:
                ratios[(column, row)] = demand / capacity

    # Ten steps to 100 percent and one above it
    steps = [0xf0f3fa, 0xd4e4f2, 0xa9cce3, 0x7fb3d5, 0x5499c7, 0x2e86c1, 0xf9e79f, 0xf5b041, 0xe67e22,
             0xcb4335, 0x78281f]
    picture = Picture(block)
    draw_frame(picture, block)
    heat = [picture.layer(color) for color in steps]
    for (column, row), ratio in ratios.items():
        step = min(int(ratio * 10), 10)
        picture.box(heat[step], odb.Rect(xs[column], ys[row], xs[column + 1], ys[row + 1]))
    draw_srams(picture, srams, fill=0xffffff, pattern=1)

    labels = [f"{10 * step} to {10 * step + 10}%" for step in range(10)] + ["above 100%"]
    lines = [f"{args.run}, {args.odb.split('/')[-1]}", "route stage's global route",
             "demand over free tracks", "of Metal2 to Metal5 together", "", "in the core:"]
    lines += [f"{name} {int(used):,} of {int(free):,}" for name, (used, free) in totals.items()]
    legend_entries(picture, legend_x, top_y, list(reversed(list(zip(labels, steps)))), "Usage per gcell", lines)
    picture.save(args.png, args.size)
    worst = max(ratios.values())
    for layer in layers:
        keys = [key for key in routed if key[0] == layer.getName()]
        demand = sum(routed[key][1] - blocked[key][1] for key in keys)
        free = sum(blocked[key][0] - blocked[key][1] for key in keys)
        print(f"pictures: {layer.getName()} over the die: demand {int(demand)} of {int(free)} free tracks")
    for name, (used, free) in totals.items():
        print(f"pictures: {name}: demand {int(used)} of {int(free)} free tracks ({100 * used / free:.1f}%)")
    print(f"pictures: {len(ratios)} gcells in the core, worst {100 * worst:.0f}%, "
          f"{sum(1 for ratio in ratios.values() if ratio > 0.9)} above 90%, "
          f"{sum(1 for ratio in ratios.values() if ratio > 1.0)} above 100%")
    print(f"pictures: {args.png}")
