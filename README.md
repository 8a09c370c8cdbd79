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

**Release 1.0, not signed off.** Release 1.0 is the clean build: the whole chip built by `make
signoff THREADS=8 SIGNOFF_JOBS=12` from an empty build folder in a clean checkout, every database
made by the committed flow of commit a04bbf2 (record runs/clean_build.rst, sign-off figures in
runs/signoff.csv). Its verdict is SIGNOFF OPEN. Only SIGNOFF PASS is signed off, and two items stay
open on their pending rows:

| Open item | Figure | What stands in |
|---|---|---|
| sd_dq pad pin capacitance (electrical) | 10.36 to 10.39 pF against 10 pF on the 16 sd_dq pad pins | Nothing on chip. The specification's 10 pF board load and the pad's own input of about 0.37 pF pass the 10 pF where every delay table of the kit's bidirectional pads (4, 16 and 30 mA) ends, and two pads a bit would need 16 more pad sites than the ring has. doc/integration.rst advises a board load under 9.6 pF. |
| top_layer (routing), a tool row | 68 nets above Metal5, each a chip port on its bond pad on TopMetal2 | `make top-layer`: 63,865 routed signal nets, none above Metal5 outside the pad cells |

Slack passes every mode and corner (setup +0.124 ns, hold +0.055 ns), as do the clocks (clock pin
slew at typical included), antenna, LVS, DRC's decks, gatesim, crossings, power and IR drop.

**Release 1.1 is not made: the clean build of its flow missed sd_dq[14] output setup by 2 ps.** The
1.1 flow of commit 83abbad (clock tree from the registers up with light leaves and trunk, port registers
beside their pads, spare cells, mending on the ECO's rerouted wires, hold repair at the scan chain heads)
was built three times (runs/second_build_1_1.rst):

| Build | How | Verdict |
|---|---|---|
| release build | the second 1.1 build's databases through the clock ECO (made from an empty folder at 29b9c09, whose later commits change only the ECO's inputs), ECO to sign-off at 83abbad | SIGNOFF OPEN: 27 passed, open only on the two pending rows above (runs/signoff_1_1_release_build.csv) |
| clean build of 83abbad | `make signoff THREADS=8 SIGNOFF_JOBS=12` from an empty build folder, as the release asks | slack failed: sd_dq[14] output setup -0.0019 ns at slow (func, mbist); every other slack item passed |
| second 1.1 build | commit 29b9c09 from an empty folder, before the scan chain head repair | slack failed: scan hold at three chain heads at slow (-0.335 ns), sd_dq[14] +0.010 ns |

sd_dq[14]'s register cannot stand at its pad, which faces an SRAM on the core's east edge, so it sits
183 um away and its setup moves with each ECO's result (design review C18): +0.010, +0.157 and -0.002 ns
in the three builds. That register's place is the next step before a release. The table under Release
sets 1.0 against the release build; the top_layer tool row was tried again with signoff 1.6d on every
1.1 build, with the same 68 port nets.

## Targets and results

This table is release 1.0's. The 1.1 release build's figures for the same targets are in its sign-off
record (runs/second_build_1_1.rst) and, against 1.0, in Release (1.0 against 1.1).

Figures name the run that made them; runs/README.rst has the table of flow runs. "Clean" is the
clean build, `make signoff` in a clean checkout from an empty build folder, every database from the
committed flow of commit a04bbf2, judged at 6d714ac (record runs/clean_build.rst, sign-off figures
in runs/signoff.csv); "rebuild" is the closure rebuild of commit cb5f6eb
(runs/closure_rebuild.rst) and "closure" the closure build of commit a7f33c0 (runs/closure_build.rst).
Slow corner is 1.08 V, 125 C with 5% OCV; fast is 1.32 V, -40 C.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Write and read burst pair, capacity run | at most 22 cycles | 21.7 cycles | clean (bench, goals) | closed |
| Bench on RTL, twelve runs | all pass | 16 of 16 items; the runs take 149 s against signoff's 40 s guideline | clean | closed, slow |
| Coverage | 90% lines and branches | 98.7% lines, 97.5% branches | clean | closed |
| Mutants | 85% of all, 70% in control | 28 of 30 (93.3%), 19 of 20 (95%); survivors argued in tests/cases/bench_plan.rst | clean | closed |
| Bench on the synthesised and final netlists | all pass | 24 of 24 items | clean | closed |
| Output pointer justification (design review S1) | as specified | pointer run: 11 positive justifications in each slot of the slow group, 9 negative at the full rate, every byte checked; `make bench-justify` (drift alone): 123 and 26 | clean (bench, gatesim); `bench-justify` at 509785c | closed |
| Start utilization | 52% | 53.1% at global placement, 53.5% after placement; 60% after the tree and repair | clean (the same placement as the closure build's, byte for byte) | closed |
| Die | at most 6,964,321 um2 | 2,639 um square | clean (goals) | closed |
| Setup, every mode | 0 ns | +0.124 ns slow (sd_addr[0], an output; register paths +0.396), +1.346 typical, +1.773 fast; scan +0.406 slow | clean | closed |
| Hold, every mode and corner | 0 ns | +0.055 ns fast (sd_dq_out[15]), +0.192 typical, +0.371 slow | clean | closed |
| sd_dq read capture (design review R3) | 0 ns | setup +0.374 / +1.752 ns, hold +2.776 / +2.572 ns (slow / fast) | clean database, own timing with sign-off's parasitics | closed |
| SDRAM pad register offsets | 3.0 to 4.5 ns slow, 1.2 to 4.2 ns fast, within 300 ps | 3.393 to 3.571 ns slow (178 ps), 1.488 to 1.578 ns fast (90 ps) | clean database, own timing | closed |
| Line output register offset | at least 1.5 ns fast | 1.564 to 1.634 ns fast (3.698 to 3.932 slow); lout_c1j1 output hold +0.151 ns in our timing | clean database, own timing | closed |
| Clock pin slew at typical | 150 ps | no pin over (159.33 ps at one pin in the rebuild, before the leaf split) | clean (clocks) | closed |
| Global route overflow, detailed route markers | none | 0 and 0 at routing, after the ECO's reroute and after its antenna round | clean | closed |
| Antenna ratio | none over | none | clean | closed |
| Slew, capacitance | within limits | no slew miss; sd_dq pad pins 10.36 to 10.39 pF against their tables' 10 pF (limit item) | clean | open (limit item) |
| Static IR drop at the workload's power | 1.6% per rail | 0.312% VDD, 0.256% VSS at 216.4 mW | clean (ir) | closed |
| Static IR drop at 1.25 x workload power | 2% per rail | 0.390% at 270.5 mW | clean, `make power-checks` | closed |
| Idle standard-cell power | 15% of full load | 7.5% (2.779 of 36.938 mW) | clean, `make power-checks` | closed |
| Current density at 1.25 x workload current | 70% of the DC limit | 18.7% at worst (a Metal1 rail) | clean, `make power-checks` | closed |
| LVS | pass | 23 of 23 items | clean | closed |
| DRC | pass | no marker in the kit's main and density decks (extra rules not run) | clean | closed |
| Crossings | pass | 10 of 10 items | clean | closed |
| Scan shift through every chain (own check) | pass | 8 chains, 2,300 bits checked on the final netlist | clean, `make scan-shift` | closed |
| Scan-mode setup of the line inputs | 0 ns | +0.406 ns at slow with the tester's edge at 4.15 ns | clean; runs/scan_tester_window.rst | closed |
| Top signal layer (own check for sign-off's top_layer) | Metal5 | 63,865 routed signal nets, none above Metal5 outside the pad cells | clean, `make top-layer` | closed; sign-off's item is a tool row |
| Hand-off views (own check) | every view built and read back | 42 of 42 compared figures within 10 fs at three corners | clean, `make views` | closed |
| Whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass; electrical (sd_dq pad capacitance, a limit item) and routing (top_layer, a tool row) open on their pending rows | clean, runs/signoff.csv | open |

## Open items

- The sd_dq pad capacitance below keeps the chip from SIGNOFF PASS. Everything else that
  sign-off judges passes or is the top_layer tool row.
- SDRAM output setup at slow misses the +0.35 ns aimed at on two pins: sd_dq[14] +0.157 ns in the
  release build and -0.002 ns (a sign-off failure) in the clean build of the same commit, sd_addr[8]
  +0.28 ns in both (sd_addr[0] +0.366, every other +0.43 or more). The pad of sd_dq[14] faces an SRAM
  that fills the core's east edge, so its register stands 183 um away above the SRAM (design review
  C18). In 1.0, sd_addr[0] read +0.124 ns.
- The clock pin slew miss of the closure rebuild (159 ps at typical on one line output register)
  is mended in the clock ECO, which splits a port register leaf spread over more than 900 um;
  its bound on clock pin slew stays at the slow corner (0.2 ns) and does not stand in for the
  typical bound.
- The 1.1 ECO checks slew, capacitance and hold on the extraction of its rerouted wires and mends
  misses in up to two rounds, by sizing a driver up or putting a delay cell ahead of a hold endpoint,
  with every extraction in a session of its own (design review C13). The round ran in a trial on the
  fix build's routed database (one hold miss mended, none after); in the second and release builds the
  check found no miss, so no round has run inside a whole build.
- The sd_dq pad pins read 10.36 to 10.39 pF: the specification's 10 pF board load plus the
  bidirectional pad's own input of about 0.37 pF passes the 10 pF where the delay tables of the
  kit's bidirectional pads end, at each of their drive strengths (4, 16 and 30 mA). Two pads a bit
  would need 16 more pad sites than the ring has. This target is missed for a cause outside the
  design and stays open in signoff/pending.
- Sign-off's routing item top_layer counts the 68 chip ports, which the kit draws on their
  bond pads on TopMetal2, against the Metal5 top signal layer: a 'tool:' row in
  signoff/pending, seen again with signoff 1.6d on the clean build, on the final database of a
  rebuild of the 1.0 flow and on every 1.1 build (the release build's included). Our own check
  `make top-layer` (tests/top_layer/) stands in and runs in `make signoff`: no routed or
  special wire of a signal net above Metal5 outside the pads, and a database without routed
  signal nets fails; `make top-layer-bad` shows it failing on a copy with one TopMetal1
  wire, routed or special.
- Our own timing table (`make timing-table`) reads about 1.5% a stage slower than sign-off:
  the flow reads the kit's standard-cell Liberty (libs.ref, revision 0.1.4) and sign-off the
  platform's copy (revision 0.1.3), with 2 to 8% more pin capacitance in the kit's file. The
  flow's repairs and our board windows therefore lean to the safe side for setup.
- The ECO's closing report of 1.0 timed a wrong extraction (the second extraction of its session came
  out 1/0.88 times nominal). The 1.1 flow resets the extraction factor before each extraction; the 1.1
  build's closing report (clk setup +0.511 ns, hold +0.013 ns) times the extraction of its routed-wire
  check.
- Clock network power: 11.86 mW in the 1.1 release build (11.84 in the second 1.1 build) against
  19.90 mW in 1.0, both read as the cells reached from the clock pads (59.6%); the 11.5 mW aimed at,
  60% of 1.0's 19.10 mW for the cells named clkbuf and clkload alone, is missed by 0.36 mW
  (runs/clock_power.rst). Late clock branches are
  not pulled in by the balancing (design review C6).
- At global route the second 1.1 build's worst clk path (-0.164 ns, into the SDRAM register
  sd_dq_out[1]) still carries a chain of three hold delay cells: the SDRAM registers are clocked about
  3.5 ns after the core's, and paths into them take hold delay. Sign-off setup on register paths is
  +0.37 ns or more.
- Runs repeat exactly up to placement at a fixed thread count (two builds from an empty
  folder matched the closure build byte for byte through 4_place.odb, and the clean build's
  global-route report matched it too), but not from the tree stage on: the same port register
  branches came out in another order and under other names, with inputs that hashed the same.
  Not traced.
- Two mutants in the new output logic survive and are argued unobservable, not proved (the
  generator's resume flag after a line reset, the sequencer's ready flag on a flush), and a
  third in the receiver's frame count cannot change any output (tests/cases/bench_plan.rst). The line-reset justification hold (design
  review S7) cannot be reached from the ports, and the output MFI across a group restart (S9)
  is not covered.
- The bench runs take 149 s in sign-off against its 40 s guideline: every run that carries
  data needs about 18 frames before its groups start. The pointer run brings its slow
  group to the threshold with one frame of silence; drift alone is in `make bench-justify`.
- The ECO routes every signal net again (51 to 73 minutes), then runs its antenna rounds in
  its own session (11 to 14 minutes each). A detailed route in a new session on the ECO's
  database restarts at about 3,000 markers and, on the final one, stops with DRT-1010.
- The kit's extra DRC rules are left out of whole runs (signoff/toubkal.toml, decks): they
  marked nothing on the first pass and take over two hours on one core.
- CI (`.ci/run`) with an empty HOME passed in 12 min 41 s on a clean clone of commit c8fe99a
  (20 min 40 s on f33f2cb for release 1.0), on a machine that was also running a build.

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

Release 1.0 is the commit with the subject "Release 1.0: the clean build, not signed off on two
listed items". Its databases were built by the flow of commit a04bbf2, which no later commit up to
1.0 changes: run and record above (runs/clean_build.rst, runs/signoff.csv), verdict SIGNOFF OPEN on
the two items of Status. `signoff run signoff/toubkal.toml --release` fails on every open row by
construction, so it was not run for 1.0.

The same `make signoff` ran our own checks, which all passed: `make views` (42 of 42 held figures
within 10 fs at three corners), the floorplan check (53.1% at global placement), `make scan-shift`
(8 chains, 2,300 bits), `make four-state`, `make power-checks` (idle 7.5% of full load, current
density 18.7% of the limit, static drop 0.390% at 1.25 times the workload's power), `make
top-layer` and `make pinout` (86 pads on their planned sides). The hand-off views of the table above
are built, not committed: `make views` writes them into build/toubkal/views.

To rebuild 1.0, check out its commit and run `make signoff THREADS=8 SIGNOFF_JOBS=12` with `build/`
empty (about 2.5 hours on 15 cores). Synthesis to placement repeat byte for byte at 8 threads; the
later stages repeat in their figures (Open items). A rebuild of the same flow from an empty build
folder on a new machine of the same kind (`make finish THREADS=8` at the commit before 1.0) repeated
the clean build's global-route report (clk -0.383 ns, TNS -4.814 ns) and the ECO's repairs (191
buffers on 43 nets, 113 hold buffers), and `make pinout` on its final database wrote the pad table of
doc/pinout.rst unchanged.

### 1.0 against 1.1

1.0 is the clean build (runs/clean_build.rst); its power figures come from sign-off's power check on
a rebuild of the 1.0 flow, which read the same 216.4 mW. 1.1 is the release build of commit 83abbad
(runs/second_build_1_1.rst; its stages through routing are the second 1.1 build's). Clock network
power sums sign-off's per-instance table over the cells that a walk from the two clock pads reaches,
at typical on the workload run (`make power-groups`).

| Figure | 1.0 | 1.1 release build | Aim for 1.1 | Run of the 1.1 figure |
|---|---|---|---|---|
| Clock network power | 19.90 mW (4,525 cells; 19.10 mW for the cells named clkbuf and clkload) | 11.86 mW (3,566 cells), 59.6% of 1.0's read the same way | at most 11.5 mW (60% of 19.10) | sign-off power; runs/clock_power.rst |
| Delay cells in the final netlist | 6,507 | 1,936 (301 of them in the clock network) | at most half | final netlist |
| Delay cells on the worst clk path at global route | 7 (clk -0.383 ns) | 3 (clk -0.164 ns, into the SDRAM register sd_dq_out[1]) | none in a chain | route stage report of the second 1.1 build |
| Standard-cell area, spares apart | 1.279 mm2 | 1.093 mm2, spares 0.013 mm2 | | final database |
| Setup, worst at slow | +0.124 ns (sd_addr[0]) | +0.157 ns (sd_dq[14], an output); register paths +0.410 ns | 0 | sign-off slack |
| Hold, worst at fast | +0.055 ns | +0.041 ns (a scan shift path) | 0 | sign-off slack |
| Scan hold at the chain heads, slow | not read | +0.838 ns at worst | 0 | sign-off slack, scan mode |
| SDRAM outputs, setup at slow | sd_addr[0] +0.124 ns, sd_cke +0.361, others +0.40 to +0.96 | sd_dq[14] +0.157 ns, sd_addr[8] +0.282, sd_addr[0] +0.368, others +0.43 or more | every one +0.35 | sign-off slack |
| SDRAM register offsets, spread | 3.393 to 3.571 ns slow (178 ps), 1.488 to 1.578 fast | 3.396 to 3.617 ns slow (221 ps), 1.363 to 1.492 fast (129 ps) | 3.0 to 4.5 slow, 1.2 to 4.2 fast, within 300 ps | own timing (flow/clock_offsets.tcl) with sign-off's parasitics of each corner |
| Line output register offsets, fast | 1.564 to 1.634 ns | 1.628 to 1.638 ns | at least 1.5 ns | the same |
| Clock pin slew at typical | passes | passes | 150 ps | sign-off clocks |
| Idle share of standard-cell power | 7.5% | 8.5% (2.416 of 28.485 mW) | at most 15% | make power-idle in make signoff |
| IR drop at the workload (VDD / VSS), at 1.25 x, EM at 1.25 x | 0.312% / 0.256%, 0.390%, EM 18.7% | 0.282% / 0.186%, 0.353%, EM 14.4% | 1.6%, 2%, 70% | sign-off ir, make power-checks |
| Spare cells | none | 66 groups, 1,056 cells, 13,053 um2 (1.17% of the cells) | about 1% | final database, make spare-cells |
| Verdict | SIGNOFF OPEN (two pending rows) | SIGNOFF OPEN (the same two pending rows; 27 checks passed) | SIGNOFF PASS | sign-off |

Missed aims: the clock network by 0.36 mW against the absolute 11.5 mW, though within 60% of 1.0 read
the same way; SDRAM output setup at sd_dq[14] and sd_addr[8] (design review C18), and sd_dq[14] failed
sign-off by 2 ps in the clean build of the same flow; a chain of three delay cells on the worst clk path
at global route, into an SDRAM register clocked 3.5 ns after the core.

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
