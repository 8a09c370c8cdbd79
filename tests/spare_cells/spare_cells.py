import collections
import math
import re
import sys

from openroad import Design, Tech

odb_path, chains_path = sys.argv[1:3]
# Spares that a metal change took, from its report (second column), are held to their new nets instead
used = {}
if len(sys.argv) > 3:
    for line in open(sys.argv[3]).read().splitlines()[1:]:
        words = line.split()
        used[words[1]] = words[4]
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/settings.tcl")
design.readDb(odb_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
failures = []


def setting(name):
    return design.evalTclString(f"set ::{name}")


def check(condition, message):
    if not condition:
        failures.append(message)


def kind_of(master):
    return re.fullmatch(r"sg13g2_([a-z0-9]+?)(_[0-9]+)?", master).group(1)


grid = int(setting("spare_grid"))
clearance = float(setting("spare_clearance"))
row_width = float(setting("spare_row_width"))
fanout = int(setting("spare_tie_fanout"))
tie_master, tie_pin = setting("spare_tie").split()
words = setting("spare_cells").split()
group_cells = {master: int(count) for master, count in zip(words[::2], words[1::2])}
kinds = {kind_of(master): master for master in list(group_cells) + [tie_master]}

# PLANNED GROUPS
# Grid points off the SRAMs, their halos and the clearance, snapped to the sites, in database units
core = block.getCoreArea()
site = block.getRows()[0].getSite()
margin = round(clearance * dbu)
keepouts = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box, halo = inst.getBBox(), inst.getHalo()
        keepouts.append((box.xMin() - halo.xMin() - margin, box.yMin() - halo.yMin() - margin,
                         box.xMax() + halo.xMax() + margin, box.yMax() + halo.yMax() + margin))
srams = len(setting("sram_north").split()) + len(setting("sram_south").split())
check(len(keepouts) == srams, f"{len(keepouts)} macros found, the floorplan has {srams} SRAMs")
planned = {}
for row in range(grid):
    for column in range(grid):
        x = core.xMin() + (column + 0.5) * core.dx() / grid
        y = core.yMin() + (row + 0.5) * core.dy() / grid
        if not any(x1 < x < x2 and y1 < y < y2 for x1, y1, x2, y2 in keepouts):
            planned[f"spare_r{row}_c{column}"] = (
                core.xMin() + int((x - core.xMin()) / site.getWidth()) * site.getWidth(),
                core.yMin() + int((y - core.yMin()) / site.getHeight()) * site.getHeight())

# SPARES BY GROUP
spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
groups = collections.defaultdict(list)
for inst in spares:
    found = re.fullmatch(r"(spare_r\d+_c\d+)_([a-z0-9]+)_\d+", inst.getName())
    master = inst.getMaster().getName()
    if not found or found.group(2) not in kinds or kinds[found.group(2)] != master:
        failures.append(f"{inst.getName()} ({master}) is not named spare_rROW_cCOLUMN_KIND_INDEX for its cell")
        continue
    groups[found.group(1)].append(inst)
check(sorted(groups) == sorted(planned),
      f"groups {sorted(set(groups) - set(planned))} not planned, {sorted(set(planned) - set(groups))} missing")

inputs_per_group = sum(count * sum(1 for m in block.getDataBase().findMaster(master).getMTerms()
                                   if m.getIoType() == "INPUT" and m.getSigType() not in ("POWER", "GROUND"))
                       for master, count in group_cells.items())
expected = collections.Counter(group_cells)
expected[tie_master] = math.ceil(inputs_per_group / fanout)
for name, insts in sorted(groups.items()):
    found = collections.Counter(inst.getMaster().getName() for inst in insts)
    check(found == expected, f"{name} holds {dict(found)}, planned {dict(expected)}")

# CONNECTIONS
# Every supply pin on a supply net of its kind, every input on a tie net of its own group, at most the fanout
# limit a tie; every output open
for inst in spares:
    name = inst.getName()
    group = name.rsplit("_", 2)[0]
    is_tie = inst.getMaster().getName() == tie_master
    # A used spare may keep an input on its own group's tie where its function needs it low (an a21oi_1 as
    # a NAND2, an xor2_1 or mux2_1 as a hold delay), but takes at least one input from the design.
    if name in used:
        joined = 0
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            net = iterm.getNet()
            if mterm.getSigType() in ("POWER", "GROUND"):
                check(net is not None and net.getSigType() == mterm.getSigType() and net.isSpecial(),
                      f"{name}/{mterm.getName()} is not on a {mterm.getSigType()} supply net")
            elif mterm.getIoType() == "OUTPUT" and mterm.getName() != "Q_N":
                check(net is not None and any(i.isInputSignal() for i in net.getITerms()),
                      f"used {name}/{mterm.getName()} drives nothing")
            elif mterm.getIoType() == "INPUT":
                tied = net is not None and net.getName().startswith(group + "_tie_")
                check(net is not None, f"used {name}/{mterm.getName()} is floating")
                check(tied or net is None or not net.getName().startswith("spare_"),
                      f"used {name}/{mterm.getName()} is on another group's tie {net.getName() if net else ''}")
                joined += net is not None and not tied
        check(joined > 0, f"used {name} takes no input from the design")
        continue
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            net = iterm.getNet()
            if net is None:
                failures.append(f"{name}/{mterm.getName()} is unconnected")
            else:
                check(net.getSigType() == mterm.getSigType() and net.isSpecial(),
                      f"{name}/{mterm.getName()} is on {net.getName()}, not on a {mterm.getSigType()} supply net")
            continue
        net = iterm.getNet()
        if mterm.getIoType() == "OUTPUT" and is_tie:
            check(net is not None, f"{name}/{mterm.getName()} drives no net")
            if net is None:
                continue
            loads = [i for i in net.getITerms() if i.getInst() != inst]
            check(len(loads) <= fanout, f"{name} holds {len(loads)} inputs, more than {fanout}")
            check(not net.getBTerms() and all(i.getInst().getName().startswith(group + "_") and i.isInputSignal()
                                              for i in loads),
                  f"{name}/{mterm.getName()} reaches more than its own group's inputs")
        elif mterm.getIoType() == "OUTPUT":
            check(net is None, f"{name}/{mterm.getName()} is connected to {net.getName() if net else ''}")
        elif net is None:
            failures.append(f"{name}/{mterm.getName()} is floating")
        else:
            drivers = [i for i in net.getITerms() if i.isOutputSignal()]
            check(len(drivers) == 1 and drivers[0].getInst().getMaster().getName() == tie_master
                  and drivers[0].getInst().getName().startswith(group + "_") and not net.getBTerms(),
                  f"{name}/{mterm.getName()} is on {net.getName()}, not on a tie of {group}")

# DONT_TOUCH
# On the gates, the ties and their nets, and not on the flop, which the tree builder would stop on
for inst in spares:
    flop = any(m.getSigType() == "CLOCK" for m in inst.getMaster().getMTerms())
    check(inst.isDoNotTouch() != flop,
          f"{inst.getName()} is {'' if inst.isDoNotTouch() else 'not '}dont_touch")
    if inst.getMaster().getName() == tie_master:
        net = inst.findITerm(tie_pin).getNet()
        check(net is None or net.isDoNotTouch(), f"{net.getName() if net else ''} is not dont_touch")

# SCAN CHAINS
# No spare is a scan flop or stands in a chain
with open(chains_path) as chains:
    in_chains = {line.strip().replace("\\", "") for line in chains}
for inst in spares:
    check(inst.findITerm("SCD") is None, f"{inst.getName()} is a scan flop")
    check(inst.getName() not in in_chains, f"{inst.getName()} is in a scan chain")

# PLACES
# FIRM in the group's rows, which start at its point, and off every SRAM and its halo
for name, insts in sorted(groups.items()):
    if name not in planned:
        continue
    x, y = planned[name]
    for inst in insts:
        box = inst.getBBox()
        check(inst.getPlacementStatus() == "FIRM", f"{inst.getName()} is {inst.getPlacementStatus()}, not FIRM")
        check(x <= box.xMin() and box.xMax() <= x + row_width * dbu and y <= box.yMin() and box.yMax() <= y + margin,
              f"{inst.getName()} at ({box.xMin() / dbu:.2f}, {box.yMin() / dbu:.2f}) is off its group's rows")
        check(not any(k[0] + margin < box.xMax() and box.xMin() < k[2] - margin and k[1] + margin < box.yMax()
                      and box.yMin() < k[3] - margin for k in keepouts), f"{inst.getName()} is on an SRAM or its halo")

# AREA
# Against the standard cells without fill
core_cells = [inst for inst in block.getInsts()
              if inst.getMaster().isCore() and inst.getMaster().getType() != "CORE_SPACER"]
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in spares) / dbu ** 2
total = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in core_cells) / dbu ** 2
print(f"spare_cells: {len(groups)} groups, {len(spares)} cells, {area:.1f} um2, "
      f"{100 * area / total:.2f}% of {total / 1e6:.3f} mm2 of standard cells")
check(all(name in {inst.getName() for inst in spares} for name in used), "a used spare is missing")
for name in sorted(used):
    print(f"spare_cells: used {name} as {used[name]}")
if used:
    print(f"spare_cells: {len(used)} used, {len(spares) - len(used)} free")

for failure in failures:
    print(f"spare_cells: {failure}")
print(f"{0 if failures else 1} passed, {1 if failures else 0} failed")
sys.exit(1 if failures else 0)
