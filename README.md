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

**Not signed off.** The latest whole `signoff run signoff/toubkal.toml` ran on the closure
trial build: the RTL of commit 2930d64 (the sd_dq output-enable change, before pointer
justification) through the flow of commit d2e2a58, routed, filled and sealed. Its verdict
is SIGNOFF FAIL (record runs/closure_trial.rst, runs/signoff.csv). Hold, the output
enable, the SDRAM pad register spread, TV2, MFil.h and crossings are closed there; new
fill off the drawing grid, two setup paths from hold buffers, a scan-mode bound on the
line inputs, three SRAM input slews and 9 antenna nets are open, each with a fix in the
flow since except the scan-mode bound. HEAD adds output pointer justification, which has
passed the bench, coverage and mutants but not the layout: the closure rebuild of HEAD, a
`make signoff` from a clean checkout, is the next step. Every figure names its run.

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
takes the beat (a multicycle exception in the interface constraints, backed by a bench
assertion in every run that fails on the old RTL). The specification derives the margins (Clock tree and port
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

Figures name the run that made them; runs/README.rst has the table of flow runs. "Trial"
is the whole `signoff run` of the closure trial build (RTL of 2930d64, flow of d2e2a58,
record runs/closure_trial.rst); "first pass" is that of commit 4148ae8 (record
runs/signoff_pass.rst). Slow corner is 1.08 V, 125 C with 5% OCV; fast is 1.32 V, -40 C.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Write and read burst pair, capacity run | at most 22 cycles | 21.70 cycles | trial (bench) | closed |
| Bench on RTL, twelve runs | all pass | 16 of 16 items; 127 s at 2930d64, 202 s at HEAD (pointer justification), against a 40 s guideline | trial; `make bench` at 509785c | closed, slow |
| Coverage | 90% lines and branches | 98.7% lines, 97.5% branches | `signoff --only ...,coverage,mutants` at 509785c's bench | closed |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 19 of 20 at HEAD's bench; survivors argued in tests/cases/bench_plan.rst | same | closed |
| Bench on the synthesised and final netlists | all pass | 24 of 24 items | trial | closed for 2930d64 |
| Output pointer justification (design review S1) | as specified | pointer run: 10 positive and 45 negative justifications, every byte checked; `make bench-justify`: 123 and 26 | `make bench`, `bench-justify` at 509785c | RTL closed, layout not run |
| Start utilization | 52% | 52.4% after placement (trial); 53.5% with pointer justification | trial; `make place` at 17c5ae0 | closed |
| Die | at most 6,964,321 um2 | 2,639 um square | trial (goals) | closed |
| Setup, every mode, register paths | 0 ns | -0.219 ns on 2 paths at slow (func, mbist); scan -1.398 ns on 2 line inputs against the 10 ns bound | trial | open |
| sd_dq read capture (design review R3) | 0 ns | setup +0.520 / +1.784 ns, hold +2.672 / +2.563 ns (slow / fast, first pass's database) | runs/sd_dq_read_capture.rst | closed |
| Hold, every mode and corner | 0 ns | pass; sd_dq output hold pass (was -0.164 ns) | trial | closed |
| SDRAM pad register offsets | 3.0 to 4.5 ns slow, 1.2 to 4.2 ns fast, within 300 ps | 3.422 to 3.574 ns slow (152 ps), 1.513 to 1.572 ns fast (59 ps) | trial database, runs/port_offsets.rst | closed |
| Line output register offset | at least 1.5 ns fast | 1.528 to 1.542 ns fast | same | closed |
| Global route overflow, detailed route markers | none | 0 and 0 at routing and after the ECO | trial, runs/README.rst | closed |
| Antenna ratio | none over | 9 nets, cumulative ratios 213.4 to 406.2 against 200 | trial | open |
| Slew, capacitance | within limits | 3 SRAM inputs up to 0.6425 against 0.595 ns; sd_dq pad pins 10.39 pF against their tables' 10 pF (limit item) | trial | open |
| Static IR drop at 1.25 x workload power | 2% per rail | 0.320% at 1.25 times (0.256% VDD, 0.234% VSS at the workload's 202.0 mW) | trial (ir), `make power-checks` | closed |
| Idle standard-cell power | 15% of full load | 7.7% (2.743 of 35.651 mW) | `make power-checks` on the trial database | closed |
| Current density at 1.25 x workload current | 70% of the DC limit | 18.2% at worst (Metal1 rail) | `make power-checks` with the trial run's currents | closed |
| LVS | pass | 23 of 23 items | trial | closed |
| DRC | pass | TV2 and MFil.h pass; metal fill off the 5 nm grid on Metal1 to Metal5 (14 to 11,056 markers), mended in flow/fill.py since | trial | open |
| Crossings | pass | 10 of 10 items | trial | closed |
| Scan shift through every chain (own check) | pass | 8 chains, 2,277 bits checked on the final netlist | `make scan-shift` on the trial database | closed |
| Top signal layer (own check for sign-off's top_layer) | Metal5 | 61,352 routed signal nets, none above Metal5 | `make top-layer` on the trial database | closed; sign-off's item is a tool row |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; drc and slack fail; antenna, electrical and routing open on pending rows | trial, runs/signoff.csv | open |

## Open items

- signoff/pending holds every item that the trial's whole run failed, with its figure and
  cause. Those marked "not yet rebuilt" have their fix in the flow since the trial: the
  tree stage's hold repair keeps 0.3 ns of setup slack, the ECO keeps 15% of each slew limit
  free, global-route antenna repair works at a 75% margin, and the fill stays on the 5 nm
  grid.
- The scan-mode bound on the line inputs (-1.398 ns at slow) is open without a fix: the
  tester's 5 ns change, the pad's 2.29 ns with a 2.0 ns edge and the hold buffers of the
  line inputs' functional hold exceed the 10 ns bound between clk and lin_clk, and an
  earlier tester change would break the scan inputs' hold at slow (1.07 ns of margin).
- The sd_dq pad pins read 10.36 to 10.39 pF: the locked 10 pF board load plus the
  bidirectional pad's own 0.37 pF passes the 10 pF where the kit's InOut pad tables end, and
  the SDC may not set less than 10 pF. This is a limit item in signoff/pending.
- Sign-off's routing item top_layer counts the 68 chip ports, which the kit draws on their
  bond pads on TopMetal2, against the Metal5 top signal layer: a 'tool:' row in
  signoff/pending. Our own check `make top-layer` (tests/top_layer/) stands in and runs in
  `make signoff`: no routed or special wire of a signal net above Metal5 outside the pads,
  and a database without routed signal nets fails; `make top-layer-bad` shows it failing on
  a copy with one TopMetal1 wire, routed or special.
- `make views` fails: the Liberty views carry no arc for the 16 sd_dq ports, because
  OpenROAD's write_timing_model leaves bidirectional ports out, and none for the forwarded
  clocks, whose arcs from an output to itself the reader drops (STA-1212). Each model holds
  the late delay of each arc only, so early arrivals at the outputs are 52 to 81 ps later
  in the fast model than in the database (first pass's database).
- The layout has not been built from HEAD's RTL (pointer justification): its bench, coverage
  and mutants pass, and placement reads 53.5% of the unchanged core.
- Two mutants in the new output logic survive and are argued unobservable, not proved (the
  generator's resume flag after a line reset, the sequencer's ready flag on a flush). The
  line-reset justification hold (design review S7) cannot be reached from the ports, and the
  output MFI across a group restart (S9) is not covered.
- The bench takes 202 s at HEAD against signoff's 40 s guideline: positive justifications
  by drift alone need about 155 frames at the legal input rate.
- The ECO routes every signal net again (about 50 minutes): a second detailed route in a
  new session on a routed database stayed at about 2,800 markers for three iterations, and
  the antenna round in the routing session is off until proven.
- The kit's extra DRC rules are left out of whole runs (signoff/toubkal.toml, decks): they
  marked nothing on the first pass and take over two hours on one core.
- CI (`.ci/run`) on a clean clone of commit 04c268a with an empty HOME passed in 29 min 37 s
  (21.6 minutes on the first pass), over the 20 minutes aimed at: the mutant check alone
  took 1,211 s with the longer bench. Its early run at global placement passed sdc,
  constrained and exceptions with HEAD's RTL (53.1% utilization at global placement).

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
make bench-justify # output pointer justification by drift alone (700 frames), outside signoff's runs
make timing-table  # setup and hold by clock, register and port paths apart, into runs/
make pinout        # doc/pinout.rst from the final database, held to the planned pad sides
make top-layer     # no signal wire above Metal5 outside the pads (stands in for signoff's top_layer)
make layout-pictures  # runs/toubkal_placement.png and runs/toubkal_congestion.png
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

On the closure trial's final database, 27 of the 30 compared figures agreed within 5 fs at
the three corners, and sd_dq[0] had no arc at any of them, so `make views` fails (see the
open items).

## Release

Release 1.0 is not made: it needs a `make signoff` from a clean checkout with the verdict
SIGNOFF PASS, and then `signoff run signoff/toubkal.toml --release`.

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
