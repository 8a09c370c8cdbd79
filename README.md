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

**Release 1.1, not signed off.** Release 1.1 is the release build: the whole chip built by `make
signoff THREADS=8 SIGNOFF_JOBS=12` from an empty build folder in a clean checkout of commit 36ed651
(record runs/release_1_1.rst, sign-off figures in runs/signoff.csv). Its verdict is SIGNOFF OPEN: 27
checks passed, and only SIGNOFF PASS is signed off. Two items stay open on their pending rows, the same
two as in release 1.0:

| Open item | Figure | What stands in |
|---|---|---|
| sd_dq pad pin capacitance (electrical) | 10.36 to 10.39 pF against 10 pF on the 16 sd_dq pad pins | Nothing on chip. The specification's 10 pF board load and the pad's own input of about 0.37 pF pass the 10 pF where every delay table of the kit's bidirectional pads (4, 16 and 30 mA) ends, and two pads a bit would need 16 more pad sites than the ring has. doc/integration.rst advises a board load under 9.6 pF. |
| top_layer (routing), a tool row | 68 nets above Metal5, each a chip port on its bond pad on TopMetal2 | `make top-layer`: 58,890 routed signal nets, none above Metal5 outside the pad cells (release 1.1 build) |

Slack passes every mode and corner (setup +0.154 ns, hold +0.043 ns), as do the clocks (clock pin
slew at typical included), antenna, LVS, DRC's decks, gatesim, crossings, power and IR drop. The
project's own checks in the same `make signoff` all passed. The top_layer tool row was tried again
with signoff 1.6d on this build, with the same 68 port nets.

Release 1.1 (clock tree from the registers up, port registers beside their pads, spare cells, mending
on the ECO's rerouted wires) meets its aims but one: the clock network takes 11.88 mW against the
11.5 mW aimed at (Release, 1.0 against 1.1). Release 1.0 is the clean build of commit a04bbf2 (record
runs/clean_build.rst, sign-off figures in runs/signoff_1_0.csv), verdict SIGNOFF OPEN on the same two
rows. Earlier whole builds of the 1.1 flow were not released: the last two, the clean build of 83abbad,
missed sd_dq[14] output setup by 2 ps, and the clean build of a855611 stopped in its ECO (records
second_build_1_1 and release_1_1).

## Targets and results

Figures name the run that made them; runs/README.rst has the table of flow runs. "Release" is the
release 1.1 build, `make signoff THREADS=8 SIGNOFF_JOBS=12` in a clean checkout of commit 36ed651 from an
empty build folder (record runs/release_1_1.rst, sign-off figures in runs/signoff.csv). Release 1.0's
figures for the same targets are in runs/clean_build.rst and runs/signoff_1_0.csv, and the main ones
against 1.1 under Release. Slow corner is 1.08 V, 125 C with 5% OCV; fast is 1.32 V, -40 C.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Write and read burst pair, capacity run | at most 22 cycles | 21.7 cycles | release (bench, goals) | closed |
| Bench on RTL, twelve runs | all pass | 16 of 16 items; the runs took 84 s against signoff's 40 s guideline | release | closed, slow |
| Coverage | 90% lines and branches | 98.7% lines, 97.5% branches | release | closed |
| Mutants | 85% of all, 70% in control | 28 of 30 (93.3%), 19 of 20 (95%); survivors argued in tests/cases/bench_plan.rst | release | closed |
| Bench on the synthesised and final netlists | all pass | 24 of 24 items | release (gatesim) | closed |
| Output pointer justification (design review S1) | as specified | pointer run passes in bench and gatesim; `make bench-justify` (drift alone) last run at 509785c: 123 and 26 | release (bench, gatesim) | closed |
| Start utilization | 52% | 53.2% at global placement | release, floorplan check | closed |
| Die | at most 6,964,321 um2 | 2,639 um square | release (goals) | closed |
| Setup, every mode | 0 ns | +0.154 ns slow (a clock gating check, design review C19), SDRAM outputs +0.497 ns; scan +0.258 slow | release | closed |
| Hold, every mode and corner | 0 ns | +0.043 ns fast (sd_addr_core[7]), +0.079 typical, +0.102 slow | release | closed |
| SDRAM output setup at slow (1.1 aim) | +0.35 ns | +0.497 ns at worst (sd_dq[14]) | release | closed |
| sd_dq read capture (design review R3) | 0 ns | inside sign-off's slack, which passed; our own read of the window was not run on the 1.1 build (1.0: setup +0.374 / +1.752 ns, hold +2.776 / +2.572 ns) | release (slack) | closed |
| SDRAM pad register offsets | 3.0 to 4.5 ns slow, 1.2 to 4.2 ns fast, within 300 ps | 3.400 to 3.668 ns slow (268 ps), 1.410 to 1.495 ns fast (85 ps) | release database, own timing with sign-off's parasitics | closed |
| Line output register offset | at least 1.5 ns fast | 1.630 to 1.649 ns fast (4.038 to 4.080 slow) | release database, own timing | closed |
| Clock pin slew at typical | 150 ps | no pin over | release (clocks) | closed |
| Global route overflow, detailed route markers | none | 0 and 0 at routing, after the ECO's reroute and after its repair round | release | closed |
| Antenna ratio | none over | none | release | closed |
| Slew, capacitance | within limits | no slew miss; sd_dq pad pins 10.36 to 10.39 pF against their tables' 10 pF (limit item) | release | open (limit item) |
| Static IR drop at the workload's power | 1.6% per rail | 0.287% VDD, 0.188% VSS at 207.9 mW | release (ir) | closed |
| Static IR drop at 1.25 x workload power | 2% per rail | 0.358% | release, `make power-checks` | closed |
| Idle standard-cell power | 15% of full load | 8.5% (2.435 of 28.512 mW) | release, `make power-checks` | closed |
| Current density at 1.25 x workload current | 70% of the DC limit | 14.4% at worst (a Metal1 rail) | release, `make power-checks` | closed |
| Clock network power at the workload (1.1 aim) | at most 11.5 mW | 11.88 mW (59.7% of 1.0's 19.90 read the same way) | release, `make power-groups` | missed |
| Delay cells in the final netlist (1.1 aim) | at most half of 1.0's 6,507 | 1,944 | release | closed |
| Spare cells (1.1) | about 1% of the cells | 66 groups, 1,056 cells, 1.18% | release, `make spare-cells` | closed |
| LVS | pass | 23 of 23 items | release | closed |
| DRC | pass | no marker in the kit's main and density decks (extra rules not run) | release | closed |
| Crossings | pass | 10 of 10 items | release | closed |
| Scan shift through every chain (own check) | pass | 8 chains, 2,300 bits checked on the final netlist | release, `make scan-shift` | closed |
| Top signal layer (own check for sign-off's top_layer) | Metal5 | 58,890 routed signal nets, none above Metal5 outside the pad cells | release, `make top-layer` | closed; sign-off's item is a tool row |
| Hand-off views (own check) | every view built and read back | 42 of 42 compared figures pass at three corners | release, `make views` | closed |
| Whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass; electrical (sd_dq pad capacitance, a limit item) and routing (top_layer, a tool row) open on their pending rows | release, runs/signoff.csv | open |

## Open items

- The sd_dq pad capacitance below keeps the chip from SIGNOFF PASS. Everything else that
  sign-off judges passes or is the top_layer tool row.
- The worst setup path of release 1.1 is a clock gating check (u_core.restart_group[1] into the
  enable of the reorder unit's gate _96818_): +0.154 ns in sign-off, -0.025 ns in the ECO's closing
  report, and -0.169 ns in an ECO test on another build of the same placement. The ECO's full reroute
  lengthened a net on it, and its check on the rerouted wires mends slew, capacitance and hold, not
  setup (design review C19, open).
- The clock pin slew miss of the closure rebuild (159 ps at typical on one line output register)
  is mended in the clock ECO, which splits a port register leaf spread over more than 900 um;
  its bound on clock pin slew stays at the slow corner (0.2 ns) and does not stand in for the
  typical bound.
- The 1.1 ECO checks slew, capacitance and hold on the extraction of its rerouted wires and mends
  misses in up to two rounds, by sizing a driver up or putting a delay cell ahead of a hold endpoint,
  with every extraction in a session of its own (design review C13). In the release 1.1 build it found
  five hold misses (-0.080 to -0.015 ns at fast) and mended them in one round with five delay cells,
  none after; a placement estimate of every net goes ahead of its edits, since without it the round
  stopped with EST-0104 in the clean build of a855611 (record release_1_1).
- The sd_dq pad pins read 10.36 to 10.39 pF: the specification's 10 pF board load plus the
  bidirectional pad's own input of about 0.37 pF passes the 10 pF where the delay tables of the
  kit's bidirectional pads end, at each of their drive strengths (4, 16 and 30 mA). Two pads a bit
  would need 16 more pad sites than the ring has. This target is missed for a cause outside the
  design and stays open in signoff/pending.
- Sign-off's routing item top_layer counts the 68 chip ports, which the kit draws on their
  bond pads on TopMetal2, against the Metal5 top signal layer: a 'tool:' row in
  signoff/pending, seen again with signoff 1.6d on the clean build, on the final database of a
  rebuild of the 1.0 flow and on every 1.1 build (the release 1.1 build's included). Our own check
  `make top-layer` (tests/top_layer/) stands in and runs in `make signoff`: no routed or
  special wire of a signal net above Metal5 outside the pads, and a database without routed
  signal nets fails; `make top-layer-bad` shows it failing on a copy with one TopMetal1
  wire, routed or special.
- Our own timing table (`make timing-table`) reads about 1.5% a stage slower than sign-off:
  the flow reads the kit's standard-cell Liberty (libs.ref, revision 0.1.4) and sign-off the
  platform's copy (revision 0.1.3), with 2 to 8% more pin capacitance in the kit's file. The
  flow's repairs and our board windows therefore lean to the safe side for setup. On release 1.1's worst path, the
  clock gating check of C19, the difference was 0.18 ns: -0.025 ns in our table (runs/timing_1_1/)
  against +0.154 ns in sign-off. The table counts clock gating checks only in its "all" row, added
  after the release build; the 1.0 tables in runs/ leave them out.
- The ECO's closing report of 1.0 timed a wrong extraction (the second extraction of its session came
  out 1/0.88 times nominal). The 1.1 flow resets the extraction factor before each extraction; the 1.1
  build's closing report (clk setup +0.511 ns, hold +0.013 ns) times the extraction of its routed-wire
  check.
- Clock network power: 11.88 mW in the release 1.1 build (11.84 to 11.86 in earlier 1.1 builds)
  against 19.90 mW in 1.0, both read as the cells reached from the clock pads (59.7%); the 11.5 mW
  aimed at, 60% of 1.0's 19.10 mW for the cells named clkbuf and clkload alone, is missed by 0.38 mW
  (runs/clock_power.rst). Late clock branches are
  not pulled in by the balancing (design review C6).
- At global route the worst clk path (-0.160 ns in the release 1.1 build, -0.164 in the second 1.1
  build, into the SDRAM register sd_dq_out[1]) still carries a chain of three hold delay cells: the
  SDRAM registers are clocked about 3.5 ns after the core's, and paths into them take hold delay.
  Sign-off setup on register paths passed in every 1.1 build.
- Runs repeat exactly up to placement at a fixed thread count (two builds from an empty
  folder matched the closure build byte for byte through 4_place.odb, and the clean build's
  global-route report matched it too), but not from the tree stage on: the same port register
  branches came out in another order and under other names, with inputs that hashed the same.
  Not traced. The release 1.1 build and the clean build of a855611 had byte-equal placements and equal
  tree-stage and global-route figures; their ECOs then found five and three hold misses on the
  rerouted wires, and the gating check of C19 read -0.025 and -0.169 ns in their closing reports.
- Two mutants in the new output logic survive and are argued unobservable, not proved (the
  generator's resume flag after a line reset, the sequencer's ready flag on a flush), and a
  third in the receiver's frame count cannot change any output (tests/cases/bench_plan.rst). The line-reset justification hold (design
  review S7) cannot be reached from the ports, and the output MFI across a group restart (S9)
  is not covered.
- The bench runs take 84 to 149 s in sign-off against its 40 s guideline: every run that carries
  data needs about 18 frames before its groups start. The pointer run brings its slow
  group to the threshold with one frame of silence; drift alone is in `make bench-justify`.
- The ECO routes every signal net again (51 to 73 minutes), then runs its antenna rounds in
  its own session (11 to 14 minutes each). A detailed route in a new session on the ECO's
  database restarts at about 3,000 markers and, on the final one, stops with DRT-1010.
- The kit's extra DRC rules are left out of whole runs (signoff/toubkal.toml, decks): they
  marked nothing on the first pass and take over two hours on one core.
- CI (`.ci/run`) with an empty HOME passed in 15 min 12 s on a clean clone of the release 1.1 commit
  7d0d2e5, and in 13 min 52 s on 14d7145 (20 min 40 s on f33f2cb for release 1.0), each time on a
  machine that was also running a build or a report.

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
make views-bad     # the views check must fail on Liberty copies with one arc 0.1 ns late
make signoff       # the whole chain from a clean build, then the views, signoff run signoff/toubkal.toml
                   # and the project's own checks
make model         # Murphi models of the scheduler (about 5 minutes)
make bench         # the twelve bench runs with Verilator, outside signoff
make bench-justify # output pointer justification by drift alone (700 frames), outside signoff's runs
make timing-table  # setup and hold by clock, register and port paths apart, into runs/
make port-slack PORT_ODB=... CORNER=slow DELAY=max SPEF=...  # worst slack to each output port
make pinout        # doc/pinout.rst from the final database, held to the planned pad sides
make top-layer     # no signal wire above Metal5 outside the pads (stands in for signoff's top_layer)
make spare-cells   # the spare cell groups as planned, on the final database (SPARE_ODB= for another)
make spare-cells-bad  # the spare cell check must fail on a copy with one spare input floating
make layout-pictures  # runs/toubkal_placement.png and runs/toubkal_congestion.png
```

`build/` may be a link to a folder outside the checkout. Runs repeat exactly at a fixed
thread count, set by `THREADS` (default 6); the flow stages of the records in runs/ ran at
`THREADS=8`.

## Hand-off views

`make views` writes the views below from the final database; they are built, never
committed. Each Liberty is written by write_timing_model in an OpenROAD session with its
corner alone and that corner's RC parasitics. write_timing_model leaves out the
bidirectional sd_dq ports, gives the forwarded clocks arcs from themselves and writes the
supplies as inputs, so flow/views_liberty.tcl rewrites those pins in the same session from
the database's timing at that corner: sd_dq output and three-state arcs and its setup and
hold to clk, arcs from clk to sd_clk and from lin_clk to lout_clk, and pg_pin supplies.
Each Liberty is then read back with the LEF in a fresh session, under the functional
constraints, and the late arrival at seven outputs, the setup slack from five inputs
(sd_dq among them) and the arrival of both forwarded clocks must lie within 20 ps of the
database's timing at that corner. A view that is missing, or fails to read back or to
match, fails the target, and `make views-bad` shows the comparison failing on copies with
one arc 0.1 ns late. The SDC of each mode is read on the final netlist view and written
back as one file.

| File | View |
|---|---|
| toubkal_chip.gds | the GDS with seal ring and fill that sign-off reads (a copy of 7_final.gds) |
| toubkal_chip.lef | abstract of the chip, its pins on the bond pads |
| toubkal_chip_synth.v, toubkal_chip_scan.v | netlists after synthesis, and after scan stitching at global placement |
| toubkal_chip.v, toubkal_chip_physical.v | final netlist, without and with fill, decap, diodes, pad fillers and bond pads |
| toubkal_chip_slow_1p08V_125C.lib, _typ_1p20V_25C.lib, _fast_1p32V_m40C.lib | timing models, no derate |
| toubkal_chip_max.spef, _nom.spef, _min.spef | parasitics, nominal extraction with capacitance at 1.12, 1 and 0.88 |
| toubkal_chip_func.sdc, _scan.sdc, _mbist.sdc | constraints of each mode |

On the clean build's final database, all 42 held figures agreed within 10 fs at the three
corners and every view read back (`make views` inside `make signoff`). The early arrivals, listed and
not held, are 0.05 to 0.19 ns later in the models than in the database, so hold at the board is
that much optimistic in the models, except at sd_dq[0], whose model reads 0.35 to 1.47 ns earlier
(fast to slow) than the database. We did not trace that one further; board hold on sd_dq should be
taken from doc/integration.rst.

## Release

Release 1.1 is the commit with the subject "Release 1.1: the release build of 36ed651, not signed off on
two listed items". Its databases were built by the flow of commit 36ed651, which no later commit up to
1.1 changes: `make signoff THREADS=8 SIGNOFF_JOBS=12` in a clean checkout from an empty build folder,
record runs/release_1_1.rst, sign-off figures in runs/signoff.csv, verdict SIGNOFF OPEN on the two items
of Status. The same `make signoff` ran our own checks, which all passed: `make views` (42 of 42 held
figures at three corners), the floorplan check (53.2% at global placement), `make scan-shift` (8 chains,
2,300 bits), `make four-state`, `make power-checks` (idle 8.5% of full load, current density 14.4% of the
limit, static drop 0.358% at 1.25 times the workload's power), `make top-layer`, `make spare-cells` and
`make pinout` (86 pads on their planned sides, doc/pinout.rst unchanged). `signoff run
signoff/toubkal.toml --release` fails on every open row by construction, so it was not run.

Release 1.0 is the commit with the subject "Release 1.0: the clean build, not signed off on two
listed items", built by the flow of commit a04bbf2 (runs/clean_build.rst, runs/signoff_1_0.csv), verdict
SIGNOFF OPEN on the same two items. It stays buildable from its commit.

To rebuild either, check out its commit and run `make signoff THREADS=8 SIGNOFF_JOBS=12` with `build/`
empty (about 2.5 hours on 15 cores). Synthesis to placement repeat byte for byte at 8 threads (the release
1.1 build's placement equalled that of the clean build of a855611 and of the trial before it); the later
stages repeat in their figures up to the tree stage and can differ a little after it (Open items): the
release 1.1 build's ECO found five hold misses on its rerouted wires where the a855611 build's found three.

### 1.0 against 1.1

1.0 is the clean build (runs/clean_build.rst); its power figures come from sign-off's power check on
a rebuild of the 1.0 flow, which read the same 216.4 mW. 1.1 is the release 1.1 build of commit 36ed651
(runs/release_1_1.rst). Clock network power sums sign-off's per-instance table over the cells that a
walk from the two clock pads reaches, at typical on the workload run (`make power-groups`).

| Figure | 1.0 | 1.1 | Aim for 1.1 | Run of the 1.1 figure |
|---|---|---|---|---|
| Clock network power | 19.90 mW (4,525 cells; 19.10 mW for the cells named clkbuf and clkload) | 11.88 mW (3,560 cells), 59.7% of 1.0's read the same way | at most 11.5 mW (60% of 19.10) | sign-off power; `make power-groups` |
| Delay cells in the final netlist | 6,507 | 1,944 (315 of them in the clock network) | at most half | final netlist |
| Delay cells on the worst clk path at global route | 7 (clk -0.383 ns) | 3 (clk -0.160 ns, into the SDRAM register sd_dq_out[1]) | none in a chain | route stage report |
| Standard-cell area, spares apart | 1.279 mm2 | 1.092 mm2, spares 0.013 mm2 | | final database |
| Setup, worst at slow | +0.124 ns (sd_addr[0]) | +0.154 ns (a clock gating check, design review C19) | 0 | sign-off slack |
| Hold, worst at fast | +0.055 ns | +0.043 ns (sd_addr_core[7]) | 0 | sign-off slack |
| SDRAM outputs, setup at slow | sd_addr[0] +0.124 ns, sd_cke +0.361, others +0.40 to +0.96 | +0.497 ns at worst (sd_dq[14]); own timing with sign-off's parasitics: sd_addr[8] +0.607, sd_addr[0] +0.671, sd_cke +0.781 | every one +0.35 | sign-off slack; `make port-slack` |
| SDRAM register offsets, spread | 3.393 to 3.571 ns slow (178 ps), 1.488 to 1.578 fast | 3.400 to 3.668 ns slow (268 ps), 1.410 to 1.495 fast (85 ps) | 3.0 to 4.5 slow, 1.2 to 4.2 fast, within 300 ps | own timing (flow/clock_offsets.tcl) with sign-off's parasitics of each corner |
| Line output register offsets, fast | 1.564 to 1.634 ns | 1.630 to 1.649 ns | at least 1.5 ns | the same |
| Clock pin slew at typical | passes | passes | 150 ps | sign-off clocks |
| Idle share of standard-cell power | 7.5% | 8.5% (2.435 of 28.512 mW) | at most 15% | make power-idle in make signoff |
| IR drop at the workload (VDD / VSS), at 1.25 x, EM at 1.25 x | 0.312% / 0.256%, 0.390%, EM 18.7% | 0.287% / 0.188%, 0.358%, EM 14.4% | 1.6%, 2%, 70% | sign-off ir, make power-checks |
| Spare cells | none | 66 groups, 1,056 cells, 13,053 um2 (1.18% of the cells) | about 1% | final database, make spare-cells |
| Verdict | SIGNOFF OPEN (two pending rows) | SIGNOFF OPEN (the same two pending rows; 27 checks passed) | SIGNOFF PASS | sign-off |

Missed aims: the clock network by 0.38 mW against the absolute 11.5 mW, though within 60% of 1.0 read
the same way; a chain of three delay cells on the worst clk path at global route, into an SDRAM register
clocked 3.5 ns after the core.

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
