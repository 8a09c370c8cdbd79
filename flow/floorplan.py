import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)


def tcl(command):
    # A Tcl error ends the stage
    return design.evalTclString(f"if {{[catch {{{command}}} message]}} {{ puts \"ERROR: $message\"; exit 1 }} else {{ set message }}")


tcl("source flow/kit.tcl")


def setting(name):
    return tcl(f"set ::{name}")


def number(name):
    return float(setting(name))


def words(name):
    return setting(name).split()


tcl(f"set_thread_count {setting('threads')}")
result_dir = setting("result_dir")
tcl("read_kit slow")
design.readVerilog(f"{result_dir}/1_synth.v")
design.link(setting("top"))
tcl(f"set_dont_use {{{setting('dont_use')}}}")
block = design.getBlock()


def um(value):
    return design.micronToDBU(value)


def find_instance(name):
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"floorplan: no instance {name}")
    return inst


# DIE AND CORE
die_size = number("die_size")
ring_depth = number("sealring_offset") + number("bondpad_size") + number("pad_length")
core_low = ring_depth + number("core_margin")
core_high = die_size - core_low
tcl(f"initialize_floorplan -site {setting('site')} -die_area {{0 0 {die_size} {die_size}}}"
    f" -core_area {{{core_low} {core_low} {core_high} {core_high}}}")
core = block.getCoreArea()
core_low = core.xMin() / um(1)
core_high = core.xMax() / um(1)
core_bottom = core.yMin() / um(1)
core_top = core.yMax() / um(1)
print(f"die {die_size:.1f} um square, core {core_high - core_low:.1f} x {core_top - core_bottom:.1f} um")

# Tracks on the cells' grid, 0.48 um across and 0.42 um up, as the platform's own tracks miss it
for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
    tcl(f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
tcl("make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28")
tcl("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")

# ABC BUFFERS
# Synthesis leaves about one buffer for each gate. Repair after placement sizes the nets again.
tcl("remove_buffers")
pads = [i for i in block.getInsts() if i.getMaster().isPad()]
macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
logic = [i for i in block.getInsts() if i.getMaster().isCore()]
logic_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in logic) / um(1) ** 2
summary = f"logic cells {len(logic)} ({logic_area / 1e6:.3f} mm2), macros {len(macros)}, pads {len(pads)}"
print(summary)
with open(f"{result_dir}/reports/floorplan_cells.txt", "w") as report:
    report.write(summary + "\n")

# CLOCK GATE TEST ENABLES
# test_mode opens every gate, the wrappers' and those from synthesis alike: no SCE may be tied or open.
test_mode_net = find_instance("u_pad_test_mode").findITerm("p2c").getNet()
gate_masters = set(words("clock_gate_masters"))
gates = [i for i in logic if i.getMaster().getName() in gate_masters]
untested = [i.getName() for i in gates if i.findITerm("SCE").getNet() != test_mode_net]
print(f"clock gates {len(gates)}, SCE on {test_mode_net.getName()}: {len(gates) - len(untested)}")
if untested:
    sys.exit(f"floorplan: clock gates without test_mode on SCE: {untested[:10]} ({len(untested)})")

# RESET BYPASS
# Registers drive the resets of others (synchronizers, soft resets). In test mode each such reset comes
# from the rst_n pad through a mux, so that shifting the chains never resets a register on the way.
reset_net = find_instance("u_pad_rst_n").findITerm("p2c").getNet()
mux_master = tech.getDB().findMaster(setting("test_mux"))
tie_masters = {words("tie_high")[0], words("tie_low")[0]}
reset_nets = {}
for inst in logic:
    iterm = inst.findITerm("RESET_B")
    if iterm is None:
        continue
    net = iterm.getNet()
    if net is None or net == reset_net:
        continue
    driver = next((t for t in net.getITerms() if t.isOutputSignal()), None)
    if driver is not None and driver.getInst().getMaster().getName() in tie_masters:
        continue
    reset_nets.setdefault(net.getName(), []).append(iterm)
for index, (name, iterms) in enumerate(sorted(reset_nets.items())):
    net = block.findNet(name)
    bypassed = odb.dbNet_create(block, f"test_reset_{index}")
    mux = odb.dbInst_create(block, mux_master, f"test_reset_mux_{index}")
    mux.findITerm("A0").connect(net)
    mux.findITerm("A1").connect(reset_net)
    mux.findITerm("S").connect(test_mode_net)
    mux.findITerm("X").connect(bypassed)
    for iterm in iterms:
        iterm.disconnect()
        iterm.connect(bypassed)
    print(f"reset bypass {index}: {name}, {len(iterms)} registers")

# SDRAM DATA ENABLES
# Synthesis merges the 16 sd_dq enables into one register and one scan_en gate. That gate then drove
# the 16 pads along the east side, and repair strung buffers behind it: -0.157 ns to sd_dq[8] at global
# route. Each pad gets a copy of the gate, which placement puts beside it, so the buffer tree sits
# between the register and the gates.
enable_pads = sorted((i for i in pads if re.fullmatch(r"u_pad_sd_dq_\d+", i.getName())),
                     key=lambda i: int(i.getName().rsplit("_", 1)[1]))
enable_nets = {i.findITerm("c2p_en").getNet() for i in enable_pads}
if len(enable_pads) != 16 or len(enable_nets) != 1 or None in enable_nets:
    sys.exit(f"floorplan: expected one enable net on 16 sd_dq pads, found {len(enable_nets)} on {len(enable_pads)}")
enable_net = enable_nets.pop()
enable_gate = next(t for t in enable_net.getITerms() if t.isOutputSignal()).getInst()
gate_inputs = [(t.getMTerm().getName(), t.getNet()) for t in enable_gate.getITerms()
               if t.isInputSignal() and t.getNet() is not None]
for pad in enable_pads[1:]:
    index = pad.getName().rsplit("_", 1)[1]
    copy = odb.dbInst_create(block, enable_gate.getMaster(), f"sd_dq_drive_{index}")
    for pin, net in gate_inputs:
        copy.findITerm(pin).connect(net)
    net = odb.dbNet_create(block, f"sd_dq_drive_{index}")
    copy.findITerm(next(t.getMTerm().getName() for t in enable_gate.getITerms() if t.isOutputSignal())).connect(net)
    pad.findITerm("c2p_en").disconnect()
    pad.findITerm("c2p_en").connect(net)
print(f"sd_dq enables: {enable_gate.getName()} ({enable_gate.getMaster().getName()}) copied for 15 pads")

# One tie cell for each load, so that a tied SRAM bus gets no long net
for cell, pin in [words("tie_high"), words("tie_low")]:
    tcl(f"repair_tie_fanout -separation 5 [get_lib_pins */{cell}/{pin}]")

# PAD RING
# Supply nets of the ring join by abutment
for net, pin, kind in [("VDD", "vdd", "-power"), ("VSS", "vss", "-ground"),
                       ("IOVDD", "iovdd", "-power"), ("IOVSS", "iovss", "-ground")]:
    tcl(f"add_global_connection -net {net} -pin_pattern {{^{pin}$}} {kind}")
tcl("global_connect")

tcl(f"make_fake_io_site -name IOSite -width 1 -height {number('pad_length')}")
tcl(f"make_fake_io_site -name IOCornerSite -width {number('pad_length')} -height {number('pad_length')}")
tcl(f"make_io_sites -horizontal_site IOSite -vertical_site IOSite"
    f" -corner_site IOCornerSite -offset {number('sealring_offset') + number('bondpad_size')}")

pad_width = number("pad_width")
supply_gap = number("supply_gap")
supply_masters = set(words("supply_pad_masters"))
side_start = ring_depth
side_length = die_size - 2 * ring_depth


def is_supply(name):
    return find_instance(name).getMaster().getName() in supply_masters


def full_side(names):
    # Pads spread evenly from corner to corner, with at least a filler gap wherever a supply pad meets
    # another pad. Gaps are whole microns, so that the I/O fillers close them.
    gaps = [supply_gap if is_supply(name) or is_supply(names[index - 1]) else 0.0
            for index, name in enumerate(names) if index > 0]
    used = len(names) * pad_width + sum(gaps)
    if used > side_length + 1e-6:
        sys.exit(f"floorplan: pads overrun the side by {used - side_length:.1f} um")
    spread = float(int((side_length - used) / len(gaps)))
    places = [side_start]
    for index, gap in enumerate(gaps):
        places.append(places[-1] + pad_width + gap + spread)
    return places


def west_side(names):
    # Supply pads go to the corners, beside the SRAM rows. The line input pads sit together in the
    # middle band, between the rows, at the signal pitch.
    signal = [n for n in names if not is_supply(n)]
    first = names.index(signal[0])
    last = names.index(signal[-1])
    if names[first:last + 1] != signal:
        sys.exit("floorplan: west signal pads must be contiguous")
    pitch = pad_width + number("west_signal_gap")
    middle = die_size / 2
    places = {}
    start = middle - (len(signal) * pitch - number("west_signal_gap")) / 2
    for index, name in enumerate(signal):
        places[name] = start + index * pitch
    for index, name in enumerate(names[:first]):
        places[name] = side_start + index * (pad_width + supply_gap)
    for index, name in enumerate(reversed(names[last + 1:])):
        places[name] = side_start + side_length - pad_width - index * (pad_width + supply_gap)
    return [places[n] for n in names]


rows = {"north": "IO_NORTH", "east": "IO_EAST", "south": "IO_SOUTH", "west": "IO_WEST"}
for side, row in rows.items():
    names = words(f"pads_{side}")
    places = west_side(names) if side == "west" else full_side(names)
    for name, place in zip(names, places):
        tcl(f"place_pad -row {row} -location {place} {name}")

tcl(f"place_corners {setting('corner_master')}")
for row in rows.values():
    tcl(f"place_io_fill -row {row} {setting('io_fillers')}")
tcl("connect_by_abutment")
tcl(f"place_bondpad -bond {setting('bondpad_master')} u_pad_* -offset {{5.0 -{number('bondpad_size')}}}")
tcl("remove_io_rows")

# place_bondpad puts each chip port, supplies too, on its bond pad
unplaced = [b.getName() for b in block.getBTerms() if not b.getBPins() or
            any(p.getPlacementStatus() == "NONE" for p in b.getBPins())]
if unplaced:
    sys.exit(f"floorplan: ports without a bond pad: {unplaced}")

# SRAMS
sram_master = setting("sram_master")
sram_width = sram_height = None
srams = {}
planned = words("sram_north") + words("sram_south")
path = re.compile(r"[./](" + "|".join(planned) + r")[./]u_macro$")
for inst in macros:
    if inst.getMaster().getName() != sram_master:
        sys.exit(f"floorplan: unexpected macro {inst.getName()} ({inst.getMaster().getName()})")
    match = path.search(inst.getName())
    if not match:
        sys.exit(f"floorplan: SRAM {inst.getName()} has no place in the plan")
    srams[match.group(1)] = inst
    sram_width = inst.getMaster().getWidth() / um(1)
    sram_height = inst.getMaster().getHeight() / um(1)
if sorted(srams) != sorted(planned):
    sys.exit(f"floorplan: SRAMs found {sorted(srams)}, planned {sorted(planned)}")

channel = number("sram_edge_channel")
middle_gap = number("sram_north_middle_gap")
south_gap = number("sram_south_gap")
middle = die_size / 2


def place_sram(name, x, y, orientation):
    inst = srams[name]
    grid = tech.getDB().getTech().getManufacturingGrid()
    x_dbu = round(um(x) / grid) * grid
    y_dbu = round(um(y) / grid) * grid
    inst.setOrient(orientation)
    inst.setLocation(x_dbu, y_dbu)
    inst.setPlacementStatus("FIRM")
    print(f"{name:12s} {inst.getName()} at ({x:.2f}, {y:.2f}) {orientation}")


# North row: pins face south (R0 has them on the bottom edge), pairs flush with the core's sides
north = words("sram_north")
north_y = core_top - channel - sram_height
half = len(north) // 2
for index, name in enumerate(north[:half]):
    x = core_low + index * (middle - middle_gap / 2 - core_low - sram_width) / max(half - 1, 1)
    place_sram(name, x, north_y, "R0")
for index, name in enumerate(north[half:]):
    x = middle + middle_gap / 2 + index * (core_high - middle - middle_gap / 2 - sram_width) / max(half - 1, 1)
    place_sram(name, x, north_y, "R0")

# South row from the west: pins face north (MX puts them on the top edge)
south_y = core_bottom + channel
for index, name in enumerate(words("sram_south")):
    place_sram(name, core_low + index * (sram_width + south_gap), south_y, "MX")

# KEEP-OUTS
# A halo round each SRAM, in which rows are cut
halo = number("sram_halo")
for inst in srams.values():
    odb.dbBox_create(inst, um(halo), um(halo), um(halo), um(halo))
tcl(f"cut_rows -halo_width_x {halo} -halo_width_y {halo} -row_min_width {number('row_min_width')}")


def blockage(x1, y1, x2, y2, soft=False):
    shape = odb.dbBlockage_create(block, um(x1), um(y1), um(x2), um(y2))
    if soft:
        shape.setSoft()
    return shape


# Edge channels carry the pad wiring. Global placement leaves them empty, and repair may still put
# buffers for the pad nets there.
blockage(core_low, north_y + sram_height, core_high, core_top, soft=True)
blockage(core_low, core_bottom, core_low + len(words("sram_south")) * (sram_width + south_gap), south_y, soft=True)

# Gaps between SRAMs of one row are too narrow for logic
for row in [words("sram_north"), words("sram_south")]:
    boxes = sorted((srams[name].getBBox() for name in row), key=lambda box: box.xMin())
    for left, right in zip(boxes, boxes[1:]):
        blockage(left.xMax() / um(1), left.yMin() / um(1), right.xMin() / um(1), left.yMax() / um(1))

# Wire models and layers for the stages that follow
tcl("source $platform_dir/setRC.tcl")
tcl(f"set_routing_layers -signal {setting('routing_layers')} -clock {setting('clock_layers')}")

# SCAN FLOPS
# Swapped before the power grid, since scan_replace fails on a database with one.
tcl("scan_replace")
scan_flops = {}
for inst in block.getInsts():
    if inst.findITerm("SCD") is not None:
        scan_flops[inst.getMaster().getName()] = scan_flops.get(inst.getMaster().getName(), 0) + 1
print(f"scan flops: {scan_flops}")

tcl("global_connect")
tcl("save_stage 2_floorplan")
