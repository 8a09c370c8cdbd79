# Toubkal-DDC

Toubkal-DDC is an STM-4 VCAT differential delay compensator. It takes up to twelve VC-3 members of high-order
virtual concatenation groups from a byte-wide telecom bus at 77.76 MHz, stores their payload in one 64 Mbit x16
SDR SDRAM, and sends every group back out aligned at its slowest member and in sequence order, with up to 64 ms
of differential delay. It is one flat chip with its pad ring in IHP SG13G2: a 100 MHz core clock, seven
1024x32 SRAMs, about 44,000 logic cells and 86 pads.

![Final layout](runs/toubkal_layout.png)

Documents: [specification](doc/specification.rst), [interface](doc/interface.rst), [pinout](doc/pinout.rst), [integration
notes](doc/integration.rst), [hand-off views](doc/handoff.rst), [releases](doc/releases.rst), [design review](doc/design_review.rst), [runs](runs/README.rst).

## Status

| Release | Build | Verdict |
|---|---|---|
| 1.0 | the clean build of commit a04bbf2 ([Clean build](runs/clean_build.rst), sign-off figures in runs/signoff_1_0.csv) | SIGNOFF OPEN on two pending rows, the sd_dq pad capacitance and sign-off's top_layer tool row. Not signed off. |
| 1.1 | `make signoff THREADS=8 SIGNOFF_JOBS=12` from an empty build folder in a clean checkout of commit 36ed651 ([Release 1.1 build](runs/release_1_1.rst), sign-off figures in runs/signoff_1_1.csv) | SIGNOFF OPEN with 27 checks passed and the same two rows open. The sd_dq pad pins read 10.36 to 10.39 pF against 10 pF, and top_layer counts the 68 ports on their bond pads on TopMetal2. Not signed off. Two 1.1 aims are missed, the clock network at 11.88 mW against 11.5 mW and a chain of three delay cells on the worst clk path at global route. |
| 1.2 | `make signoff THREADS=8 SIGNOFF_JOBS=7` from an empty build folder in a clean checkout: the base (the 1.1 RTL built by the flow of f346c9e, byte-equal to the repeatability builds) and its sign-off, then `make signoff-eco` at ee5d57c in the same folder for the metal change ([Release 1.2 metal change](runs/release_1_2.rst), figures in runs/signoff_1_2.csv) | Base: SIGNOFF OPEN on three rows, the two of 1.1 and a clock pin slew of 151.85 ps at typical against 150 ps. Change: SIGNOFF OPEN, 26 checks passed, frozen, slack, DRC, LVS and equivalence with the patched RTL among them; open on the same three rows and on two of its goals, setup +0.063 ns against +0.073 and 341 nets rerouted against 337. Not signed off. |
| 1.3 | `make signoff THREADS=8 SIGNOFF_JOBS=7` from an empty build folder in a clean checkout of 09ff384, the first release build ([Release 1.3 build](runs/release_1_3.rst), sign-off figures in runs/signoff_1_3.csv) | Not signed off. One scan link missed hold (-0.348 ns at slow in every mode), which the ECO's repair round could not mend with one delay cell; e773fce mends it with a chain of delay cells, and its build from an empty folder (final database byte-equal to a second build's) ended SIGNOFF OPEN with 25 checks passed, hold +0.044 ns. Open in it besides the two standing rows: a scan chain head on an early clock branch (port skew 2.007 ns against 1.5 in scan mode) and the setup goal (+0.117 ns in scan mode against +0.15). |
| 1.4 | fourth layout: `make finish THREADS=8` from an empty build folder in a clean checkout of 9244717, then `make signoff THREADS=8 SIGNOFF_JOBS=12` in the same folder at c41b238, which built the finish stage again ([Release 1.4 fourth layout](runs/release_1_4_fourth_layout.rst), sign-off figures in runs/signoff.csv) | Not signed off. Its second whole sign-off run (after the hold goal's row was taken out) ended SIGNOFF OPEN with 27 checks passed, on the two standing rows; the first, in make signoff, ended SIGNOFF FAIL on that row alone. The layout mends three faults of the third layout's GDS that sign-off did not show (design review H1 to H3): the core ring's TopMetal2 space (3 um against TM2.bR's 5 um), antenna ratios at two SRAM address inputs (235.6 and 232.8 against 200 with the macros' metal and gates counted) and two Metal2 fill shapes 0.09 um apart (M2Fil.b). Sign-off now runs the kit's extra rules, and `make antenna-gds` judges antenna ratios on the GDS: both pass. rtl, which failed on the third layout, proves every point; the hold goal is met (+0.048 ns). Setup +0.456 ns (func and mbist, sd_dqm[1]), scan +0.535 ns; worst clock pin 111.43 ps; power 220.26 mW. The third layout (ec427bc, [Release 1.4 third layout](runs/release_1_4_third_layout.rst), runs/signoff_1_4_third.csv) ended SIGNOFF FAIL on rtl and the hold goal, the second (b8dbf9d, [Release 1.4 second layout](runs/release_1_4_second_layout.rst), runs/signoff_1_4_second.csv) on the hold goal alone, and the first (2dc0429 and 1dbcacf, [Release 1.4 build](runs/release_1_4.rst), runs/signoff_1_4.csv) on rtl and scan-mode setup. |

Release 1.4 rebuilds every layer from RTL that mends five faults of 1.3: a member whose SQ changes while its
group runs, a member enabled into a running group, the frame-15 H4 SQ of a stopping slot, the core reset at the
line output registers and the sd_dq drivers in scan shift (design review F6, F8, G1 to G3). REVISION reads
0x0003. Its second layout mends the two sign-off failures of the first: synthesis keeps
each memory at its declared word width, so that every register keeps the RTL's name and the
check of the final netlist against the RTL proves every point, and the hold repairs keep the
scan mode's bound on the line inputs (design review G4 and G5). Its third layout runs the line receiver's
framer on the ungated line clock, so that a member enabled from idle is read on its own bytes from its next bus
byte (design review G6), with the line input registers on clock branches of their own (G7). Its fourth layout keeps that RTL and mends three faults of the third layout's GDS that sign-off did not show: the core ring's TopMetal2 space, antenna ratios at the SRAM pins and the spacing of Metal2 fill (H1 to H3). Release 1.3 rebuilt every layer with the 1.2 change in its RTL and design review E5 fixed. Release 1.2 is a metal-only change on the base, which is the 1.1 RTL built by this release's flow. That flow
repeats exactly ([Base repeatability](runs/base_repeatability.rst)). The change adds ALARM.DELAY_WARN and REVISION
with spare cells ([Release 1.2 metal change](runs/release_1_2.rst)). Release 1.1's own build could not be rebuilt exactly, because its tree stage
depended on heap addresses. Commit f346c9e fixed that. Release 1.2 is rebuilt from its commit: `git checkout ee5d57c && make signoff THREADS=8 SIGNOFF_JOBS=7` builds its base and its metal change and signs off both. The open items and caveats of every release are in
[releases](doc/releases.rst).

## Targets and results

"Release" is the release 1.4 fourth layout and its sign-off (record [Release 1.4 fourth layout](runs/release_1_4_fourth_layout.rst), runs/signoff.csv).
Earlier releases' figures are in [releases](doc/releases.rst) and the records of runs/. Slow is 1.08 V, 125 C with 5% OCV, and
fast is 1.32 V, -40 C.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Write and read burst pair, capacity run | at most 22 cycles | 21.7 cycles | release (bench, goals) | closed |
| Workload power window at full rate | 22.05 cycles a pair | 22.11 cycles a pair over the window (steady counts 22.04 to 22.16) | release (bench) | closed |
| Differential delay of a group | 64 ms (24,192 bursts) without alarm, payload checked | `make bench-delay64` passes at 24,192 bursts past the region wrap, in 146 s ([64 ms differential delay](runs/delay64.rst)) | by hand at each release, 52aba8d | closed |
| Bench on RTL, twelve runs | all pass | 16 of 16 items; the runs took 150 s (120 s in the second run) against sign-off's 40 s guideline | release | closed, slow |
| Own benches (core reset at the line output, sd_dq in shift, egress FIFO under line resets, scheduler) | all pass | pass | `make ci` | closed |
| Coverage | 90% lines and branches | 98.7% lines, 97.6% branches | release | closed |
| Mutants | 85% of all, 70% in control | 28 of 30 (93.3%), 19 of 20 (95%); survivors 14, 19 and 101 (101 killed by `make unit-egress-line-reset`) | release | closed |
| Bench on the synthesised and final netlists | all pass | 24 of 24 items | release (gatesim) | closed |
| Start utilization | 52% | 54.8% at global placement (1.074 mm2 of cells, 55,958 cells) | release, `openroad -python -exit tests/check_floorplan.py` on 4_1_global_place.odb | closed |
| Die | at most 6,964,321 um2 | 2,639 um square | release (goals) | closed |
| Setup, every mode | 0 ns | func and mbist +0.456 ns (sd_dqm[1] output); scan +0.535 ns (lin_data[7] to the D pin of its line input register under the 10 ns bound) | release | closed |
| Hold, every mode and corner | 0 ns | +0.048 ns fast, +0.078 typical, +0.104 slow, the same in every mode | release | closed |
| Hold goal (project's margin) | +0.04 ns | +0.048 ns (u_core.u_scheduler.data_in[11] to the scan pin of data_in[12], fast) | release (goals) | closed |
| Scan tester's window on the line inputs at slow | contains 4.15 ns | 3.97 to 4.68 ns (1.55 to 6.95 ns at fast) | release, `make scan-window` | closed |
| SDRAM output setup at slow (aim) | +0.35 ns | +0.456 ns (sd_dqm[1]) | release | closed |
| SDRAM pad register offsets | 3.0 to 4.5 ns slow | 3.34 to 3.52 ns slow, the sd_dq enable register 3.00 ns on its own branch (clock ECO's estimate) | release database, flow report | closed |
| Line output register offset | about 3.9 ns slow after routing | 3.86 to 3.93 ns slow (clock ECO's estimate) | release database, flow report | closed |
| Line input register offset | the mean of lin_clk's other registers (2.45 ns slow after routing) | 2.57 to 2.64 ns slow (clock ECO's estimate; the ECO only adds delay) | release database, flow report | closed |
| Port skew | 1.5 ns | 0.040 ns lin_clk (func, slow), 0.530 ns clk in scan mode | release (clocks) | closed |
| Global route overflow, detailed route markers | none | 0 and 0, also after the ECO | release | closed |
| Antenna ratio | none over | none | release (antenna) | closed |
| Antenna ratio on the GDS, the SRAMs' metal and gates counted (own check) | none over 200 | none (1,285 diodes at the SRAM pins) | release, `make antenna-gds` | closed |
| Slew, capacitance | within limits | sd_dq pad pins 10.36 to 10.39 pF against 10 pF | release | open (limit item) |
| Static IR drop at the workload's power | 1.6% per rail | 0.288% VDD, 0.201% VSS at 220.26 mW | release (ir) | closed |
| Static IR drop at 1.25 x workload power | 2% per rail | 0.360% | release, `make power-checks` | closed |
| Idle standard-cell power | 15% of full load | 10.2% (3.054 of 29.838 mW) | release, `make power-checks` | closed |
| Current density at 1.25 x workload current | 70% of the DC limit | 18.9% | release, `make power-checks` | closed |
| Clock network power at the workload (aim) | at most 11.88 mW | 12.594 mW | release, `make power-groups` | missed (pending row) |
| Spare cells | about 1% of the cells | 66 groups, 1,056 cells, 1.09% | release, `make spare-cells` | closed |
| Final netlist against the RTL (rtl) | pass | 6 of 6 items: 50 outputs, 9,511 register next states, 9,473 clocks and resets, 1,106 SRAM inputs proved | release | closed |
| LVS | pass | 23 of 23 items | release | closed |
| DRC | pass | 3 of 3 items: the kit's main deck, its extra rules and the density deck, no marker | release | closed |
| Core ring space on TopMetal2 (TM2.bR) | 5 um beside a line over 5 um wide on a run over 50 um | 5.0 um | release, `make tm2-space` | closed |
| Crossings | pass | 12 of 12 items | release | closed |
| Scan shift through every chain (own check) | pass, sd_dq undriven | 8 chains, 2,325 bits, sd_dq undriven in 1,462 shift cycles | release, `make scan-shift` | closed |
| Top signal layer (own check for top_layer) | Metal5 | 65,010 routed signal nets, none above Metal5 outside the pads | release, `make top-layer` | closed (sign-off's item is a tool row) |
| Hand-off views (own check) | every view built and read back | every view built and read back | release, `make views` | closed |
| Whole sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks pass; open on routing and electrical (the two standing rows). The run in make signoff before the hold goal's pending row went out: SIGNOFF FAIL on that row alone | release, runs/signoff.csv | open |

## Known issues

Faults that break the kit's rules or the project's limits though sign-off does not show them, by the name
the check gives them. None of the three found on the third layout of release 1.4 stands on the fourth
(design review H1 to H3):

| Item | Fourth layout | Run |
|---|---|---|
| toubkal:drc:rule/TM2.bR, 5.0 um beside a TopMetal2 line over 5.0 um wide on a run over 50.0 um | met: the core ring's sides stand 5.0 um apart (3.0 um on the third layout) | `make tm2-space`, in make signoff |
| Antenna ratio on the GDS with the SRAMs' metal and gates, a diode counted only from the metal that joins it | met: no ratio over 200 (235.6 and 232.8 on the third layout's flow) | `make antenna-gds`, in make signoff |
| M2Fil.b, 0.42 um between Metal2 fill shapes (the kit's extra rules) | met (0.09 um on the third layout) | sign-off's drc, which now runs the extra rules |

What stays weak: the kit's TM2.bR, as its main deck runs it in sign-off and by hand, marked nothing on the
third layout's ring at 3.0 um, so sign-off's drc cannot show a fault of that kind; `make tm2-space` (the
same space read on TopMetal2 without shielding) stands in for it in make signoff. The third layout's rtl
failure (16 outputs and 131 register next states not proved equal to the RTL) was not diagnosed; the
fourth layout proves every point, but the cause may come back on another build.

## 1.1 to 1.4

| Figure | 1.1 | 1.2 | 1.3, first release build (09ff384) | 1.4, first layout | 1.4, second layout (b8dbf9d) | 1.4, third layout (ec427bc) | 1.4, fourth layout (c41b238) |
|---|---|---|---|---|---|---|---|
| Setup, worst at slow | +0.154 ns | base +0.093, change +0.063 ns | +0.117 ns (scan, tester input); func and mbist +0.39 ns or more | -0.296 ns (scan, D pin of a chain head); func and mbist +0.532 ns | +0.327 ns (func and mbist, sd_dq[0] enable); scan +0.370 ns | +0.431 ns (func and mbist, sd_dq[0] enable); scan +0.533 ns | +0.456 ns (func and mbist, sd_dqm[1]); scan +0.535 ns |
| Hold, worst | +0.043 ns | base +0.051, change +0.053 ns | -0.348 ns at slow, one scan link (mended in e773fce) | +0.040 ns (func, fast) | +0.036 ns (fast, every mode) | +0.026 ns (fast, every mode) | +0.048 ns (fast, every mode) |
| Worst clock pin at typical | under 150 ps | 151.85 ps base, 152.72 ps change | no pin over 140 ps | 137.30 ps | 139.28 ps | 133.57 ps | 111.43 ps |
| Registers out of scan | 0 | 8 (the change's flops) | 0 (8 chains, 2,313 bits; spares excepted) | 0 (8 chains, 2,325 bits; spares excepted) | 0 (8 chains, 2,325 bits; spares excepted) | 0 (8 chains, 2,325 bits; spares excepted) | 0 (8 chains, 2,325 bits; spares excepted) |
| Spares | 66 groups, 1,056 cells, unused | 183 used, 873 free | 66 groups, 1,056 cells, unused, 22 with room for wires | 66 groups, 1,056 cells, unused | 66 groups, 1,056 cells, unused | 66 groups, 1,056 cells, unused | 66 groups, 1,056 cells, unused |
| SDRAM outputs at slow | +0.497 ns | not read | +0.310 ns (sd_dq output enable) | +0.532 ns (sd_dq output enable) | +0.327 ns (sd_dq output enable) | +0.431 ns (sd_dq output enable) | +0.456 ns (sd_dqm[1]) |
| Verdict | SIGNOFF OPEN, two rows | base OPEN on three rows, change on three rows and two goals | not signed off (above) | SIGNOFF FAIL: rtl, scan setup, a stale pending row | SIGNOFF FAIL: the hold goal (+0.036 against +0.04), now a pending row | SIGNOFF FAIL: rtl (not diagnosed); the hold goal (+0.026) open on its pending row | SIGNOFF FAIL on a stale pending row (goals); SIGNOFF OPEN with 27 checks passed, on the two standing rows |

Power, idle share, IR and EM of 1.3 come from its sign-off run, which had not ended when this table was
written; [Release 1.3 build](runs/release_1_3.rst) has what was read. Those of the 1.4 fourth layout are in the targets above, the third layout's in [Release 1.4 third layout](runs/release_1_4_third_layout.rst), the second layout's in [Release 1.4 second layout](runs/release_1_4_second_layout.rst) and the first layout's in [Release 1.4 build](runs/release_1_4.rst).

## 1.1 against 1.2

The 1.2 column gives the release build: the base's sign-off and the metal change's (record
[Release 1.2 metal change](runs/release_1_2.rst)).

| Figure | 1.1 ([Release 1.1 build](runs/release_1_1.rst)) | 1.2 | Run of the 1.2 figure |
|---|---|---|---|
| Spares used, by kind | none (66 groups, 1,056 cells in place) | 183 of 1,056 in 37 groups: 45 inv_2, 31 nand2_2, 27 nor2_2, 11 a21oi_1, 26 mux2_1, 26 xor2_1, 9 buf_2, 8 dfrbp_1 | release build, `make spare-cells` |
| Nets rerouted | every signal net in the ECO, then 10 in its repair round | 337 touched by the change and 5 held nets routed again for room (341 by sign-off); every other net keeps the base's wires | release build, sign-off (frozen) |
| Setup, worst at slow | +0.154 ns (clock gating check, design review C19) | base +0.093 ns, change +0.063 ns (goal +0.073, missed) | release build, sign-off |
| Hold, worst at fast | +0.043 ns (sd_addr_core[7]) | base +0.051 ns, change +0.053 ns | release build, sign-off |
| New register paths at sign-off's parasitics | no new paths | setup +2.273 ns at slow, hold +0.036 ns at fast | `make eco-timing` |
| Total power at the workload | 207.91 mW | base 207.90 mW, change 208.00 mW | release build, sign-off |
| Idle share of standard-cell power | 8.5% | base 8.5% (2.437 of 28.515 mW), change 8.5% (2.437 of 28.551 mW) | `make power-checks` |
| IR drop at 1.25 x | 0.358% | base 0.358%, change 0.359% | `make power-checks` |
| EM, current density at 1.25 x | 14.4% of the DC limit | base 14.4%, change 14.5% | `make power-checks` |
| Verdict | SIGNOFF OPEN (two pending rows, 27 checks passed) | base SIGNOFF OPEN on three rows (26 checks passed); change SIGNOFF OPEN on the same rows and two goals (26 checks passed) | release build, sign-off |

## Tools

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off: every check of the function, logic, timing, layout and decks, against `signoff/toubkal.toml` and the locked limits it includes. Only `SIGNOFF PASS` is signed off. |
| Yosys (with read_slang) | synthesis |
| OpenROAD | floorplan, grid, placement, clock tree, routing, ECO, views |
| KLayout | GDS, seal ring, fill, pictures, antenna ratios on the GDS (the kit's antenna deck, made stricter at run time) |
| Verilator, Icarus Verilog | bench and four-state check |
| rumur | the scheduler's Murphi models (`make model`, outside CI, Debian package) |
| Python 3 | reference model, floorplan and pinout scripts |
| `patch` (GNU patch) | applies eco/*.patch to the copy of a metal change |

## Use

```
make ci              # what CI runs: bench, coverage, mutants, flow to global placement, early sign-off, four-state, unit benches, antenna-gds-bad, tm2-space-bad
make place           # synthesis, floorplan, grid and placement into build/toubkal/
make finish          # clock tree, routing, fill, seal ring and GDS
make views           # hand-off views of the final database into build/toubkal/views (views-bad must fail)
make signoff         # from a clean build to the GDS, the views, sign-off and our own checks
make model           # Murphi models of the scheduler (about 5 minutes)
make bench           # the twelve bench runs with Verilator, outside signoff
make bench-justify   # output pointer justification by drift alone (700 frames)
make bench-delay64   # a group at the 64 ms limit past the region wrap (724 frames)
make unit-core-reset-line  # core reset at the line output: the egress head moves only at lin_clk edges
make unit-scan-pads  # sd_dq pads undriven in scan shift, on the RTL
make unit-egress-line-reset  # the egress FIFO's write half under 200 line resets
make timing-table    # setup and hold by clock, register and port paths apart, into runs/
make scan-window     # the line inputs' setup and hold in the scan and func modes, and the tester's window, into runs/
make port-slack PORT_ODB=... CORNER=slow DELAY=max SPEF=...  # worst slack to each output port
make pinout          # doc/pinout.rst from the final database, held to the planned pad sides
make top-layer       # no signal wire above Metal5 outside the pads (stands in for top_layer)
make antenna-gds     # antenna ratios on the final GDS with the SRAMs' metal and gates counted (over half an hour)
make antenna-gds-bad # that check must fail on an inverter with an 83 um2 plate on its input (in make ci)
make tm2-space       # TopMetal2 space beside lines over 5 um wide on the final GDS (stands in for TM2.bR)
make tm2-space-bad   # that check must fail on two 10 um lines 3 um apart (in make ci)
make spare-cells     # the spare cell groups on the final database (spare-cells-bad must fail)
make layout-pictures # runs/toubkal_placement.png and runs/toubkal_congestion.png
make power-groups    # power by group from sign-off's table; fails a clock network over 11.88 mW
make repeat-check REPEAT_FIRST=... REPEAT_SECOND=...  # two databases compared section by section
```

The metal change of release 1.2 (flow/metal_eco.py, flow/metal_eco_*.tcl, flow/eco_fill.py, mk/eco.mk, mk/eco_gds.mk)
stays in the tree, outside the build and CI. It runs at ee5d57c, where eco/ holds its patches and
signoff/ its configuration; no later layout needs it.

```
make eco-source      # a metal change: copy of RTL, testbench and model with eco/*.patch applied
make eco-synth       # synthesis of the patched copy
make eco-bench       # the bench runs on the patched copy
make eco-finish      # the change of flow/metal_eco.py on the final database into build/eco/toubkal
make eco-gds         # GDS of the metal change, with the fill cleared round its new wires
make eco-timing      # setup and hold of every new register path at three corners
```

CI (`.ci/run`, empty HOME) passed on a clean clone of f2e3898, the release 1.4 fourth layout's flow and checks with its first
records, in 29 min 33 s beside the layout's second sign-off run, and on ced5c85 in 27 min 56 s (earlier: e6e8bc6 in 20 min 12 s, b78bb17 in 19 min 30 s, 9ae9e13 in 18 min 39 s, b8dbf9d in 17 min 52 s, 1dbcacf in 19 min 14 s, 09ff384 in 18 min 44 s, 0825c03 in 15 min, ee5d57c in 17 min 41 s). Later commits change records only.

Runs repeat exactly at a fixed `THREADS` (default 6, and 8 in the records of runs/). `build/` may be a link to a
folder outside the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, with `toubkal_chip` at the top |
| tb/, model/ | self-checking bench, SDRAM model, reference model and its vectors, Murphi models of the scheduler |
| eco/ | a metal change's patches to the RTL, reference model and testbench (none in releases 1.3 and 1.4; release 1.2's are at ee5d57c) |
| flow/ | synthesis, floorplan, grid, placement, clock tree, routing, ECO and view scripts, constraints by mode |
| signoff/ | sign-off configuration and the locked limits |
| tests/ | project checks: floorplan, top signal layer, antenna ratios and TopMetal2 space on the GDS, four-state, scan shift, unit benches (scheduler, core reset at the line output, sd_dq in shift, egress FIFO under line resets), cases |
| doc/ | specification, interface, pinout, integration notes, hand-off views, releases, design review, unit notes |
| runs/ | the table of runs and a record of each run that decided something |
