"""Shift random bits through every scan chain of a chip netlist in Verilator and check each scan output, and that
no sd_dq pad drives while scan_en is 1.

Standard cells are modelled from their Liberty by Yosys, pads and SRAMs by the kit's Verilog, and the
clock gates by clock_gates.v. --break-chain N ties one scan input of chain N low in a copy of the netlist,
to see the check fail.
"""
import argparse
import os
import pathlib
import re
import subprocess
import sys

here = pathlib.Path(__file__).resolve().parent
kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
sram = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="chain report of the scan stitching")
parser.add_argument("--work", required=True)
parser.add_argument("--break-chain", type=int, default=None)
options = parser.parse_args()
work = pathlib.Path(options.work)
work.mkdir(parents=True, exist_ok=True)

# CHAINS
lengths = {}
members = {}
current = None
for line in pathlib.Path(options.chains).read_text().splitlines():
    fields = line.split()
    if len(fields) == 5 and fields[0].isdigit():
        lengths[int(fields[0])] = int(fields[2])
    elif len(fields) == 2 and fields[0] == "chain":
        current = int(fields[1])
        members[current] = []
    elif len(fields) == 1 and current is not None:
        members[current].append(fields[0])
if sorted(lengths) != list(range(8)) or any(len(members[c]) != lengths[c] for c in lengths):
    sys.exit("scan_shift: chain report unreadable or inconsistent")

# NETLIST
netlist = pathlib.Path(options.netlist).read_text()
if options.break_chain is not None:
    # The middle flop of the chain takes 0 in place of its predecessor's Q
    victim = members[options.break_chain][lengths[options.break_chain] // 2]
    # Database names escape brackets; the netlist writes an escaped identifier
    plain = victim.replace("\\[", "[").replace("\\]", "]")
    escaped = re.escape(plain if re.fullmatch(r"[A-Za-z_][\w$]*", plain) else "\\" + plain)
    pattern = re.compile(r"(\S+\s+" + escaped + r"\s*\((?:[^;]*?))\.SCD\(([^)]*)\)", re.S)
    netlist, count = pattern.subn(lambda m: m.group(1) + ".SCD(1'b0)", netlist, count=1)
    if count != 1:
        sys.exit(f"scan_shift: could not break chain at {victim}")
    print(f"scan_shift: chain {options.break_chain} broken at {victim}")
chip = work / "chip.v"
chip.write_text(netlist)

# CELL MODELS
cells = work / "cells.v"
liberty = kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; delete sg13g2_slgcp_1 sg13g2_lgcp_1; "
                f"write_verilog -noattr {cells}"], check=True)
defined = set(re.findall(r"^\s*module\s+(\w+)", cells.read_text(), re.M))
defined |= {"sg13g2_slgcp_1", "sg13g2_lgcp_1", sram}
io_models = kit / "sg13g2_io" / "verilog" / "sg13g2_io.v"
defined |= set(re.findall(r"^\s*module\s+(\w+)", io_models.read_text(), re.M))

# Physical cells without a model (fill, antenna diodes) get an empty module with their pins as inputs
stubs = []
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
instantiated = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", netlist, re.M)) - keywords - {"toubkal_chip"}
for master in sorted(instantiated - defined):
    body = re.search(r"^\s*" + master + r"\s+\S+\s*\((.*?)\);", netlist, re.M | re.S).group(1)
    pins = re.findall(r"\.(\w+)\s*\(", body)
    stubs.append(f"module {master} ({', '.join(pins)});\n" +
                 "".join(f"  input {pin};\n" for pin in pins) + "endmodule\n")
stub_file = work / "stubs.v"
stub_file.write_text("\n".join(stubs))

# BUILD AND RUN
sram_models = [kit / "sg13g2_sram" / "verilog" / f"{sram}.v",
               kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
sources = [str(here / "scan_shift_tb.sv"), str(chip), str(cells), str(stub_file), str(here / "clock_gates.v"),
           str(io_models)] + [str(m) for m in sram_models]
build = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb", "-Wno-fatal",
         "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN", "-Wno-ASSIGNIN", "--x-initial", "unique", "--x-assign", "unique",
         "--timescale", "1ns/1ps", "-O1", "--Mdir", str(work / "obj")] + sources
with open(work / "verilator.log", "w") as log:
    if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        sys.exit(f"scan_shift: Verilator failed, see {work / 'verilator.log'}")
run = [str(work / "obj" / "Vscan_shift_tb"), "+verilator+rand+reset+2"] + \
      [f"+length{chain}={lengths[chain]}" for chain in range(8)]
result = subprocess.run(run, capture_output=True, text=True)
print(result.stdout, end="")
print(result.stderr, end="", file=sys.stderr)
# Verilator's own report lines ("- ...") may follow the verdict
lines = [line for line in result.stdout.strip().splitlines() if not line.startswith("- ")]
sys.exit(0 if lines and lines[-1].startswith("SCAN SHIFT PASS") else 1)
