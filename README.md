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

The first RTL change known to be needed is the sd_dq output enable (see the open items):
the routed timing shows the enable arc of the sd_dq pads outside the command window.

## Targets and results

Figures name the run that made them; runs/README.rst has the table of flow runs. Slow
corner is 1.08 V, 125 C with 5% OCV; fast is 1.32 V, -40 C.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Write and read burst pair, capacity run | at most 22 cycles | 21.70 cycles at REQ_DEPTH 4 and 8 | `signoff --only bench` at every landing; runs/req_depth.rst |
| Bench on RTL, twelve runs | all pass | 16 of 16 items pass; the runs take 87 to 102 s against a 40 s guideline | `signoff --only lock,design,bench` at the landing commit |
| Coverage | 90% lines and branches | 98.2% lines, 97.1% branches | `make ci` trial on a clean clone, commit 7830985 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 95.0%; the two survivors are equivalent under the specification | same run; tests/cases/bench_plan.rst |
| Start utilization | 52% | 52.1% at global placement, 52.5% after placement | `make place`, commit 35d550a; runs/die_size.rst |
| Setup, slow corner, register paths | 0 ns | clk +0.45 ns, lin_clk +3.85 ns after routing (own extraction) | runs/whole_design_route.rst (4 um grid) |
| Setup, sd_dq inputs | 0 ns | -16.6 ns: the locked limits drive sd_dq with sg13g2_buf_4 into the 10 pF board load | same; signoff/pending |
| Hold, slow and fast, routed | 0 ns | -0.60 ns slow and -0.26 ns fast, only at the MFI table's data inputs; everything else met | same; the ECO stage has not run |
| SDRAM pad register offset | 3.0 to 4.5 ns slow, 1.2 to 4.2 ns fast | 3.44 to 3.66 ns slow, 1.60 to 1.75 ns fast (53 registers) | same, after the tree |
| Line output register offset | at least 1.5 ns fast | 1.62 to 1.65 ns fast, 3.55 to 3.60 ns slow | same |
| Port register groups balanced | 300 ps | 213 ps (SDRAM), 48 ps (line output), 19 ps (line input), slow | same |
| Global route overflow, detailed route markers | none | 0 and 0 | same |
| Static IR drop at 1.25 x workload power | 2% per rail | about 2.8% on the 4 um grid (estimate on the tree database); grid widened to 10 um, not yet measured | runs/power.rst |
| Current density at 1.25 x workload current | 70% of the DC limit | 87% at a TopVia2 array beside the east pads on the 4 um grid (estimate); widened, not yet measured | runs/power.rst |
| Idle standard-cell power | 15% of full load | 7.2% (2.69 against 37.16 mW) on the tree database, an estimate | runs/power.rst |
| MBIST on the final netlist | all seven pass | passes on RTL (`mbist` run); no final netlist yet | |
| Whole sign-off: setup and hold in every mode, both corners, DRC, LVS, power, drop | SIGNOFF PASS | not run on the whole design; a partial run on the stand-in design is in runs/route_and_finish.rst | |

## Open items

- The locked limits put a sg13g2_buf_4 driver and the 10 pF board load on the bidirectional
  sd_dq, which gives a 12.9 ns edge at its inputs (-16.6 ns setup) and 10.4 pF on the pad's
  input pin, and they count the bond pads on TopMetal2 against the Metal5 top signal
  layer. These stand in signoff/pending.
- No ECO, fill, seal ring, GDS or whole sign-off run has been made on the whole design.
  The partial sign-off of the stand-in design (runs/route_and_finish.rst) found a
  VDD-VSS short from a pad strap, an unbuffered test_mode net, slow clock pins, antenna
  ratios on Metal4 and fill density under the kit's minimum. The first four are fixed in
  the scripts and not yet proven on a whole run; the fill density is open.
- sd_dq output hold at the fast corner: the enable path of the sd_dq pad is 1 ns quicker
  than the sd_clk pad, so the command window's 1.2 ns does not cover the output enable.
- The output bus makes no pointer justification (design review S1).
- The bench's twelve runs take about 100 s, over the 40 s guideline, because a member
  needs 2.2 ms of line time before its first multiframe is stored.
- The loss-of-lock rule "three bus frames without J1" is not exercised by the bench.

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
make views         # GDS, LEF, Liberty, netlist, SPEF and SDC of the chip
make signoff       # the whole chain from a clean build, then signoff run signoff/toubkal.toml
make model         # Murphi models of the scheduler (about 5 minutes)
make bench         # the twelve bench runs with Verilator, outside signoff
```

`build/` may be a link to a folder outside the checkout. Runs repeat exactly at a fixed
thread count, set by `THREADS` (default 6).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `toubkal_chip` is the top |
| tb/, model/reference.py | self-checking bench, SDRAM model, reference model and its vectors |
| model/ | Murphi models of the scheduler |
| flow/ | synthesis, floorplan, grid, placement, clock tree, routing, ECO and view scripts, constraints by mode |
| signoff/ | sign-off configuration and the locked limits |
| tests/ | project checks: floorplan, four-state, scan shift, scheduler unit bench, cases |
| doc/ | specification, interface, pinout, integration notes, design review, unit notes |
| runs/ | the table of runs and a record of each run that decided something |
