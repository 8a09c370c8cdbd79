"""Sums sign-off's per-instance power table (power/instances.tsv) by group. The clock network is the list
of flow/clock_cells.tcl, the walk from the clock pads; dummy loads (clkload*) count with it. A row that
fits no column stops the script. With --max-clock-mw, a clock network above that power fails."""
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("table")
parser.add_argument("clock_list")
parser.add_argument("--max-clock-mw", type=float)
arguments = parser.parse_args()
table, clock_list = arguments.table, arguments.clock_list
clock = {line.split("\t")[0].replace("\\", "") for line in open(clock_list) if line.strip()}
if not clock:
    sys.exit(f"power_groups: no clock cell in {clock_list}")
groups = {}
CLOCK_GROUP = "clock network (buffers and delay cells from the clock pads)"


def add(group, watts):
    count, total = groups.get(group, (0, 0.0))
    groups[group] = (count + 1, total + watts)


rows = 0
for row in csv.DictReader(open(table), delimiter="\t"):
    name, cell, watts = row["instance"].replace("\\", ""), row["cell"], float(row["total_w"])
    rows += 1
    if cell.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        add("pads", watts)
    elif cell.startswith("RM_IHP"):
        add("SRAMs", watts)
    elif name.startswith("spare_"):
        add("spare cells", watts)
    elif name in clock or name.startswith("clkload"):
        add(CLOCK_GROUP, watts)
    elif "lgcp" in cell:
        add("clock gates", watts)
    elif "sdfrbp" in cell or "dfrbp" in cell or "dllrq" in cell:
        add("flip-flops and latches", watts)
    elif cell.startswith("sg13g2_dlygate"):
        add("delay cells off the clock", watts)
    elif cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        add("fill, decap and diodes", watts)
    else:
        add("other logic", watts)
if not rows:
    sys.exit(f"power_groups: no row in {table}")
total = sum(w for _, w in groups.values())
for group, (count, watts) in sorted(groups.items(), key=lambda item: -item[1][1]):
    print(f"{group:62s} {count:7d} {watts * 1e3:9.3f} mW")
print(f"{'total':62s} {rows:7d} {total * 1e3:9.3f} mW")

if arguments.max_clock_mw is not None:
    clock_mw = groups.get(CLOCK_GROUP, (0, 0.0))[1] * 1e3
    if clock_mw == 0.0:
        sys.exit("power_groups: FAIL, no clock network cell in the power table")
    verdict = "pass" if clock_mw <= arguments.max_clock_mw else "FAIL"
    print(f"power_groups: clock network {clock_mw:.3f} mW against {arguments.max_clock_mw:.3f} mW: {verdict}")
    if verdict != "pass":
        sys.exit(1)
