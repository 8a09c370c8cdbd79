# Toubkal-DDC

Toubkal-DDC is an STM-4 VCAT differential delay compensator. It takes up to twelve VC-3
members of high-order virtual concatenation groups from a byte-wide telecom bus at
77.76 MHz, stores their payload in one 64 Mbit x16 SDR SDRAM, and sends every group back
out aligned at its slowest member and in sequence order, with up to 64 ms of
differential delay. It is one flat chip with its pad ring in IHP SG13G2: a 100 MHz core
clock, seven 1024x32 SRAMs, about 40,000 logic cells and 86 pads.

![Final layout](runs/toubkal_layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the pad order in
[doc/pinout.rst](doc/pinout.rst) and the board-level notes in
[doc/integration.rst](doc/integration.rst).

## Status

**Not signed off.** The whole chip has been taken from the frozen RTL to a filled GDS with
its seal ring, and `signoff run signoff/toubkal.toml` has been run whole on it (record
runs/signoff_pass.rst, verdict SIGNOFF FAIL). What fails is listed below and in
signoff/pending. Figures below name the run that made them.

### RTL freeze

The RTL is frozen as it stands since commit 3d4eae4 (REQ_DEPTH 4). Later RTL changes need a
reason from a report, a review or a failing test. The figures at freeze, from `make place`
on the current scripts and `tests/check_floorplan.py` on build/toubkal/4_place.odb:

| Figure | Value |
|---|---|
| Logic cells after synthesis | 40,088 (0.763 mm2), ABC buffers and ties left out |
| Cells after placement, scan flops, buffers and taps included | 50,640 |
| Standard-cell area after placement | 0.987 mm2 |
| Macro area (seven RM_IHPSG13_1P_1024x32_c2_bm_bist) | 0.981 mm2 |
| Core area at 52% utilization | 3.785 mm2 (1,945 um square); the floorplan's 1,937 um core gives 52.5% |
| Die that the pad ring needs | 2,510 um; the die is 2,639 um, set by the utilization |

The first RTL change after the freeze is the sd_dq output enable. The first whole sign-off
pass missed output hold at the fast corner by -0.164 ns on 16 of 47 sd_dq outputs: the pad's
enable arc (0.93 ns) is much quicker than the sd_clk pad (1.90 ns), so releasing the bus at
the edge that takes the last write beat cut that beat's hold at the SDRAM. The scheduler now
keeps the enable high one cycle past the last beat, which still releases the bus a whole
cycle before the earliest read data, and the enable's hold is timed against the edge that
takes the beat (a multicycle exception in the interface constraints, which the testbench
must back with an assertion). The specification derives the margins (Clock tree and port
registers).

The second RTL change after the freeze is output pointer justification (design review S1).
With the fixed pointer of the freeze, a group whose members run a few ppm off lin_clk either
empties its reorder slices and sends zero bytes, or leaves its surplus in the SDRAM until it
overruns the read guard and loses payload. Each group now carries its own AU-3 pointer on
its member slots and justifies it from its fill, which the alignment monitor's status scan
gives (positive at 7 bursts or less, negative at 64 or more), with NDF at a stop, a join, a
leave and a resume after filler, and an output MFI counter per group. The output sequencer
takes every decision, the egress entry grows from 14 to 17 bits, and the change adds 273
flip-flops. `make synth` on the working tree with the change counts 42,060 logic cells
(0.795 mm2), ABC buffers and ties left out as above, against 40,017 (0.762 mm2) for the same
tree with the six changed RTL files at their committed version: 2,043 cells and 0.033 mm2
more. `make place` of commit 17c5ae0 (build folder of its own, THREADS=4) and
`tests/check_floorplan.py` on its 4_place.odb: 52,849 cells, 1.025 mm2 of standard cells and
53.5% of the unchanged core (0.987 mm2 and 52.5% at the freeze). The die stays at 2,639 um.

## Targets and results

Figures name the run that made them; runs/README.rst has the table of flow runs. Slow
corner is 1.08 V, 125 C with 5% OCV; fast is 1.32 V, -40 C.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Write and read burst pair, capacity run | at most 22 cycles | 21.70 cycles at REQ_DEPTH 4 and 8 | whole `signoff run` of this pass; runs/req_depth.rst |
| Bench on RTL, twelve runs | all pass | 16 of 16 items pass; the runs take 127 s against a 40 s guideline | whole `signoff run`, runs/signoff_pass.rst |
| Coverage | 90% lines and branches | 98.7% lines, 97.4% branches | `make ci` on a clean clone of commit 0519a2d; the whole `signoff run` passes it too |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 95.0%; the two survivors are equivalent under the specification | same; tests/cases/bench_plan.rst |
| Bench on the synthesised and final netlists, MBIST on the final netlist | all pass | 24 of 24 items, the `mbist` run on the final netlist among them | same |
| Start utilization | 52% | 52.1% at global placement, 52.5% after placement | `make place`; runs/die_size.rst |
| Setup, slow corner, register paths | 0 ns | met in every mode at every corner; +0.30 ns on clk register paths by the ECO's own extraction | whole `signoff run`; runs/signoff_pass.rst |
| Setup, sd_dq inputs | 0 ns | -17.86 ns slow: the locked limits drive sd_dq with sg13g2_buf_4 into the 10 pF board load | same; signoff/pending |
| Hold, every mode and corner | 0 ns | -0.020 ns on one scan path at fast; sd_dq output hold -0.164 ns at fast from the output enable | same; signoff/pending |
| SDRAM pad register offset | 3.0 to 4.5 ns slow, 1.2 to 4.2 ns fast | 3.22 to 3.61 ns slow, 1.45 to 1.61 ns fast (53 registers) | `make offsets OFFSET_STAGE=7_final`, runs/signoff_pass.rst |
| Line output register offset | at least 1.5 ns fast | 1.524 to 1.544 ns fast, 3.44 to 3.48 ns slow | same |
| Port register groups balanced | 300 ps | 391 ps (SDRAM, over), 41 ps (line output), 14 ps (line input), slow | same |
| Global route overflow, detailed route markers | none | 0 and 0, at routing and after the ECO | runs/signoff_pass.rst |
| Static IR drop at 1.25 x workload power | 2% per rail | 0.321% (signoff's 0.257% VDD and 0.224% VSS at the workload's power) | whole `signoff run`, `make power-ir` |
| Idle standard-cell power | 15% of full load | 7.6% (2.688 against 35.140 mW) | `make power-idle` on the final database; runs/power.rst |
| Current density at 1.25 x workload current | 70% of the DC limit | 18.6% at worst (Metal1 rail) | `make power-em` with the whole run's currents; runs/power.rst |
| LVS | pass | 23 of 23 items | whole `signoff run` |
| DRC | pass | final GDS: TV2.a 25 and TV2.b 20 at one north pad join (the grid script is mended since), MFil.h windows 7, 6, 2 and 2 on Metal2 to Metal5 | whole `signoff run`; runs/signoff_pass.rst |
| Whole sign-off in every mode at every corner | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass; antenna, crossings (entry added after, passes), electrical, slack and drc fail; routing open on a limit item | runs/signoff_pass.rst, runs/signoff.csv |

## Open items

- The locked limits put a sg13g2_buf_4 driver and the 10 pF board load on the bidirectional
  sd_dq, which gives a 12.9 ns edge at its inputs (-17.9 ns setup at slow in every mode) and
  10.4 pF on the pad's input pin. These stand in signoff/pending as limit misstatements.
- Sign-off's routing item top_layer counts the 68 chip ports, which the kit draws on their
  bond pads on TopMetal2, against the Metal5 top signal layer. It stands in signoff/pending
  as a fault of the tool, and our own check `make top-layer` (tests/top_layer/) takes its
  place in `make signoff`: no routed or special wire of a signal net may lie above Metal5
  outside the pads, and a database without any routed signal net fails. On the final
  database of the first whole sign-off pass it found 57,786 routed signal nets and no
  shape above Metal5. `make top-layer-bad` adds one TopMetal1 wire by OpenDB, once as a
  routed wire and once as a special wire, and the check fails on both copies.
- `make views` fails on the final database of the first whole sign-off pass, because
  OpenROAD's write_timing_model leaves bidirectional ports out and the Liberty views carry
  no arc for the 16 sd_dq ports. Models written with the bus taken as outputs put sd_dq[0]
  58 ps early to 179 ps late against the database, so they are not merged in. Nor do the
  views carry the forwarded clocks (clk to sd_clk, lin_clk to lout_clk), since the reader
  drops the arcs that the tool writes from these outputs to themselves (STA-1212). Each model
  holds only the late delay of each arc. Early arrivals at the outputs are 52 to 81 ps later
  in the fast model than in the database, so hold at the board is optimistic by that much.
- sd_dq output hold at the fast corner misses by 0.164 ns: the enable arc of the sd_dq pad
  is 1 ns quicker than the sd_clk pad, so the command window does not cover the output
  enable. The RTL now holds the enable one cycle past the last write beat, with a hold
  multicycle exception on the enable. The bench assertion that the exception rests on is not
  written yet, and sign-off timing has not been rerun on the change.
- After the ECO: one scan path misses hold by 0.020 ns at fast, 13 SRAM BIST inputs are
  25 ps over the slew limit at slow (the new antenna diodes' load), and 11 nets break the
  antenna ratio (worst 240.6). The ECO's incremental routing stops on this design
  (DRT-1231), so each ECO round is a full reroute of about 50 minutes.
- The SDRAM pad register group spreads 391 ps at slow after the ECO, against 300 ps.
- DRC on the final GDS: TopVia2 width and spacing at one pad strap join on the north edge
  (TV2.a 25, TV2.b 20; the grid script no longer makes the second via array, not yet
  rebuilt), and 800 um windows over the core under the 25% metal density of MFil.h on
  Metal2 to Metal5 (7, 6, 2 and 2 windows).
- Output pointer justification (design review S1) is in the RTL, but placement, routing and
  sign-off have not been rerun on it.
- The bench's twelve runs take about 127 s in sign-off, over the 40 s guideline, because a
  member needs 2.2 ms of line time before its first multiframe is stored.
- The strict antenna deck that the sign-off tool's closing notes describe was not run on
  the GDS.

## Tools

The project needs the installed tools below; nothing else is fetched.

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off: every check of the function, logic, timing, layout and decks, against `signoff/toubkal.toml` and the locked limits it includes. Only `SIGNOFF PASS` is signed off. |
| Yosys (with read_slang) | synthesis |
| OpenROAD | floorplan, grid, placement, clock tree, routing, ECO, views |
| KLayout | GDS, seal ring, fill, pictures |
| Verilator, Icarus Verilog | bench and four-state check |
| rumur | the scheduler's Murphi models (`make model`, outside CI; Debian package) |
| Python 3 | reference model, floorplan and pinout scripts |

## Use

```
make ci            # what CI runs: bench, coverage and mutants through signoff, the flow through
                   # global placement with its checks, the early sign-off run, the four-state check
make place         # synthesis, floorplan, grid and placement into build/toubkal/
make finish        # clock tree, routing, fill, seal ring and GDS
make views         # hand-off views of the final database into build/toubkal/views
make signoff       # the whole chain from a clean build, then the views, signoff run signoff/toubkal.toml
                   # and the project's own checks
make model         # Murphi models of the scheduler (about 5 minutes)
make bench         # the twelve bench runs with Verilator, outside signoff
```

`build/` may be a link to a folder outside the checkout. Runs repeat exactly at a fixed
thread count, set by `THREADS` (default 6); the flow stages of the records in runs/ ran at
`THREADS=8`.

## Hand-off views

`make views` writes the views below from the final database; they are built, never
committed. Each Liberty is written by write_timing_model in an OpenROAD session with its
corner alone and that corner's RC parasitics. It is then read back with the LEF in a fresh
session, under the functional constraints, and the late arrival at seven outputs and the
setup slack from three line inputs must lie within 20 ps of the database's timing at that
corner. A view that is missing, or fails to read back or to match, fails the target. The
SDC of each mode is read on the final netlist view and written back as one file.

| File | View |
|---|---|
| toubkal_chip.gds | the GDS with seal ring and fill that sign-off reads (a copy of 7_final.gds) |
| toubkal_chip.lef | abstract of the chip, its pins on the bond pads |
| toubkal_chip_synth.v, toubkal_chip_scan.v | netlists after synthesis, and after scan stitching at global placement |
| toubkal_chip.v, toubkal_chip_physical.v | final netlist, without and with fill, decap, diodes, pad fillers and bond pads |
| toubkal_chip_slow_1p08V_125C.lib, _typ_1p20V_25C.lib, _fast_1p32V_m40C.lib | timing models, no derate |
| toubkal_chip_max.spef, _nom.spef, _min.spef | parasitics, nominal extraction with capacitance at 1.12, 1 and 0.88 |
| toubkal_chip_func.sdc, _scan.sdc, _mbist.sdc | constraints of each mode |

On the final database of the first whole sign-off pass, every compared late arc agreed
within 0.001 ns at all three corners, and sd_dq[0] had no arc (see the open items).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `toubkal_chip` is the top |
| tb/, model/reference.py | self-checking bench, SDRAM model, reference model and its vectors |
| model/ | Murphi models of the scheduler |
| flow/ | synthesis, floorplan, grid, placement, clock tree, routing, ECO and view scripts, constraints by mode |
| signoff/ | sign-off configuration and the locked limits |
| tests/ | project checks: floorplan, top signal layer, four-state, scan shift, scheduler unit bench, cases |
| doc/ | specification, interface, pinout, integration notes, design review, unit notes |
| runs/ | the table of runs and a record of each run that decided something |
