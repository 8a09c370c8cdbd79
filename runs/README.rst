Runs
====

Each row is one run of the flow, newest last. Slacks are in ns at the slow corner with 5% derates, WNS and
TNS over all clocks, hold over all clocks. Area is the cells' area without the SRAMs. Records of the runs
that decided something are beside this file.

=================================  =====  =======  =======  ======  ========  =======  ========
Run                                Stage  WNS      TNS      Hold    Overflow  DRC      Area mm2
=================================  =====  =======  =======  ======  ========  =======  ========
pad_ring_and_grid (stand-in core)  place  -17.296  -321.74  -0.601  not run   not run  0.843
core_placement (plain)             place  -16.820  -267.14  -0.555  not run   not run  0.787
core_placement (timing-driven)     place  -16.747  -266.72  -0.535  not run   not run  0.780
first_full_pass (scan, stand-in)   place  -16.753  -266.88  -0.464  not run   not run  0.835
first_full_pass                    cts    -17.808  -286.2   0.044   not run   not run  0.999
first_full_pass                    grt    -17.987  -286.67  -0.165  0         not run  1.000
first_full_pass (sign-off timing)  route  -17.999  -285.8   -0.235  0         0 (drt)  1.000
whole_design                       place  -16.740  -266.88  -0.477  not run   not run  0.987
whole_design                       cts    -0.024   -0.05    0.048   not run   not run  1.169
whole_design                       grt    -17.872  -299.03  -0.136  0         not run  1.169
whole_design (extracted, slow)     route  -16.635  -266.16  -0.601  0         0 (drt)  1.169
whole_design (10 um grid)          grt    -17.833  -299.44  -0.118  0         not run  1.169
whole_design (10 um, sign-off)     route  -17.893  -284.3   -0.211  0         0 (drt)  1.169
closure_trial                      place  +0.060   0        -0.469  not run   not run  0.985
closure_trial                      cts    -0.065   -0.137   +0.144  not run   not run  1.229
closure_trial                      grt    -0.768   -35.715  +0.108  0         not run  1.235
closure_trial (extracted)          route  -0.080   -0.084   -0.143  0         0 (drt)  1.235
closure_trial (extracted)          eco    -0.083   -0.097   +0.038  0         0 (drt)  1.239
closure_preview                    place  +0.018   0        -0.475  not run   not run  1.025
closure_preview                    cts    +0.281   0        +0.147  not run   not run  1.274
closure_preview                    grt    -0.383   -4.814   -0.009  0         not run  1.274
closure_build                      place  +0.020   0        -0.475  not run   not run  1.025
closure_build                      cts    +0.281   0        +0.147  not run   not run  1.274
closure_build                      grt    -0.383   -4.814   -0.009  0         not run  1.274
closure_build (extracted)          route  +0.380   0        -0.316  0         0 (drt)  1.275
closure_build (extracted)          eco    +0.208   0        -0.023  0         0 (drt)  1.278
closure_build (sign-off)           final  +0.085   0        -0.009  0         0 decks  1.277
closure_rebuild (extracted)        eco    +0.028   0        +0.021  0         0 (drt)  1.279
closure_rebuild (sign-off)         final  +0.004   0        +0.077  0         0 decks  1.279
leaf_split_build (sign-off, part)  final  +0.122   0        -0.171  0         not run  not read
clean_build                        place  +0.020   0        -0.475  not run   not run  1.025
clean_build                        cts    +0.281   0        +0.147  not run   not run  1.274
clean_build                        grt    -0.383   -4.814   -0.009  0         not run  1.274
clean_build (sign-off)             final  +0.124   0        +0.055  0         0 decks  1.279
spare_cells                        place  +0.018   0        -0.475  not run   not run  1.038
spare_cells                        cts    +0.264   0        +0.149  not run   not run  1.287
clean_build_1_1                    cts    +0.496   0        +0.041  not run   not run  not read
clean_build_1_1                    grt    -0.395   -0.447   -0.294  0         not run  not read
clean_build_1_1 (extracted)        eco    +0.511   0        +0.013  0         0 (drt)  1.107
clean_build_1_1 (sign-off)         final  -0.112   -0.112   +0.040  0         fail     1.107
clock_power E1                     cts    +0.478   0        +0.025  not run   not run  not read
clock_power E2                     cts    +0.518   0        +0.045  not run   not run  not read
clock_power E3                     cts    +0.404   0        +0.048  not run   not run  not read
clock_power E5                     cts    +0.315   0        +0.048  not run   not run  not read
clock_power E6                     cts    +0.275   0        +0.042  not run   not run  not read
second_build_1_1                   cts    +0.315   0        +0.048  not run   not run  not read
second_build_1_1                   grt    -0.164   -0.164   -0.256  0         not run  not read
second_build_1_1 (extracted)       eco    +0.230   0        +0.029  0         0 (drt)  1.093
second_build_1_1 (sign-off)        final  +0.010   0        -0.335  0         pass     1.093
release_build_1_1 (extracted)      eco    +0.227   0        +0.027  0         0 (drt)  1.093
release_build_1_1 (sign-off)       final  +0.157   0        +0.041  0         pass     1.093
clean_build_83abbad (extracted)    eco    +0.354   0        +0.030  0         0 (drt)  1.093
clean_build_83abbad (sign-off)     final  -0.002   -0.002   +0.047  0         pass     1.093
port_register_trial                cts    +0.315   0        +0.049  not run   not run  not read
clean_build_a855611                grt    -0.160   -0.160   -0.180  0         not run  not read
clean_build_a855611 (stopped)      eco    none     none     none    not run   not run  not read
eco_test_36ed651 (extracted)       eco    -0.169   -0.379   +0.014  0         0 (drt)  not read
release_1_1                        place  +0.176   0        -0.475  not run   not run  not read
release_1_1                        cts    +0.315   0        +0.049  not run   not run  not read
release_1_1                        grt    -0.160   -0.160   -0.180  0         not run  not read
release_1_1 (extracted)            eco    -0.025   -0.025   +0.007  0         0 (drt)  1.092
release_1_1 (sign-off)             final  +0.154   0        +0.043  0         pass     1.092
base_1_2 (sign-off)                final  +0.093   0        +0.051  0         pass     1.107
eco_1_2_first (sign-off)           eco    unread   unread   -0.277  0         pass     not read
eco_1_2_second (sign-off)          eco    +0.067   0        -0.018  0         pass     1.107
eco_1_2_third (sign-off, part)     eco    +0.033   0        -0.016  0         0 (drt)  not read
eco_1_2_fourth (sign-off, part)    eco    +0.079   0        -0.026  0         0 (drt)  not read
eco_1_2_fifth (sign-off, part)     eco    +0.017   0        +0.032  0         0 (drt)  not read
eco_1_2_sixth (sign-off, part)     eco    +0.063   0        +0.053  0         0 (drt)  not read
release_1_2 base (sign-off)        final  +0.093   0        +0.051  0         pass     1.107
release_1_2 change (sign-off)      eco    +0.063   0        +0.053  0         pass     1.107
trial_1_3_t1 (sign-off, part)      final  +0.246   0        +0.050  0         0 (drt)  1.113
trial_1_3_b1 (sign-off, part)      eco    +0.210   0        -0.000  0         0 (drt)  1.141
release_1_3 09ff384 (sign-off)     final  +0.117   0        -0.348  0         pass     1.163
release_1_3 e773fce (slack)        final  pass     0        pass    0         pass     not read
build_1_4_a (killed)               grt    -0.157   -1.283   -0.211  0         not run  not read
build_1_4_b (killed)               grt    -0.285   -3.364   -0.194  0         not run  not read
trial_1_4_enable (killed)          grt    -0.074   -0.074   -0.194  0         not run  not read
release_1_4 (sign-off)             final  -0.296   -0.296   +0.040  0         pass     1.197
trial_1_4_tree_hold (trial)        cts    +0.35    0        -1.272  not run   not run  not read
build_1_4_second_a (stopped)       place  not run  not run  -       not run   not run  not read
release_1_4_second (sign-off)      final  +0.327   0        +0.036  0         pass     1.187
build_1_4_third_a (extracted)      eco    +0.766   0        +0.001  0         0 (drt)  not read
build_1_4_third_a (signoff, part)  final  pass     0        pass    0         pass     not read
release_1_4_third (extracted)      eco    +0.781   0        +0.004  0         0 (drt)  not read
release_1_4_third (sign-off)       final  +0.431   0        +0.026  0         pass     1.187
third_rebuild_1_4 (global route)   route  +0.159   0        -0.225  0         not run  not read
third_rebuild_1_4 (extracted)      eco    +0.781   0        +0.004  0         0 (drt)  not read
release_1_4_fourth (global route)  route  +0.171   0        -0.177  0         not run  not read
release_1_4_fourth (extracted)     eco    +0.764   0        +0.017  0         0 (drt)  not read
release_1_4_fourth (sign-off)      final  +0.456   0        +0.048  0         pass     1.195
=================================  =====  =======  =======  ======  ========  =======  ========

- pad_ring_and_grid: stand-in core, not the design. The clk WNS comes from the sd_dq driver and load.
- core_placement: the design's RTL with a stand-in SDRAM scheduler. The clk WNS is the sd_dq inputs'
  again, and the worst path between registers has +0.231 ns.
- floorplan_check_bad_input: the floorplan check seen to fail on a swapped pad order.
- whole_design (10 um grid): the same design rebuilt from the grid stage with 10 um TopMetal straps;
  placement and tree came out the same. Detailed routing ended with 0 markers after 16 iterations in 53
  minutes (the first attempt was stopped at 18 markers by the end of a session). The route row is
  signoff's timing on the routed database before the ECO (setup at the sd_dq inputs, hold at the fast
  corner from sd_dq_oe), record signoff_pass.
- whole_design: the design itself on the die of the 52% start utilization, record whole_design_route.
  WNS and TNS are the sd_dq inputs' except at the tree (register paths only there). Area is the cells'
  after the tree and repair.
- first_full_pass: scan, clock tree, routing, ECO and GDS on the committed RTL with the stand-in scheduler.
  Records scan_insertion, clock_tree and route_and_finish. WNS and TNS are again the sd_dq inputs'; the
  worst path between registers has +0.50 ns after the tree and +0.93 ns routed. cts hold is over both
  corners with placement parasitics; route figures are sign-off's extracted timing (hold at the fast
  corner), DRC there is the detailed router's count. The ECO's full reroute was stopped for the rerun on
  the whole design, so this pass has no final database.
- The whole design (design.json, 2,639 um die) was started again from synthesis with the same stages:
  8,906 scan flops in chains of 914 (lin_clk) and 1,141 to 1,142 (clk), 789 bank and unit gates with SCE
  on test_mode, 53 SDRAM pad and 10 line output registers. Its cts row is from the hold stage, both
  corners, with the ports on the forwarded clocks left out (the sd_dq inputs read -17.93 ns in the
  slow-corner setup stage); 3 register paths on clk miss by up to 24 ps after 1,458 hold buffers.
  Offsets after the tree: SDRAM pad registers 3.444 / 3.525 / 3.658 ns slow and 1.600 / 1.687 / 1.751 ns
  fast (min / mean / max), line output registers 3.552 / 3.587 / 3.600 and 1.622 / 1.640 / 1.647.
- closure_trial: the RTL of commit 2930d64 (sd_dq output enable, before pointer justification) through
  the flow of commit d2e2a58 at THREADS=8: board edges by input transition, hold margin 0.15 ns at the
  tree, the eco_clock stage, no diode on every SRAM pin, antenna margin 50%, the mended grid and the new
  metal fill. Its ECO stopped at the antenna round on routed wires (DPL-0036: fill cells left no site
  for the diodes) after a clean detailed route, so 6_1_eco.odb was saved from 6_1_eco_unrepaired.odb by
  a script with the ECO's own last steps (check_antennas, extraction, report), and finish ran from it.
  The route and eco rows are the flow's own extraction with both corners loaded. Record closure_trial.
- closure_preview: the RTL and flow of commit 04c268a (output pointer justification in, hold repair at
  the tree keeping 0.3 ns of setup slack, antenna margin 75%, fill on the 5 nm grid), a build of its
  own at THREADS=8 to judge the new margins before the closure rebuild. The tree stage added 3,351 hold
  buffers (4,306 on the trial) and clk register paths read +0.281 ns after it (-0.065 on the trial). At
  global route (placement-style estimates, about 0.6 ns pessimistic here) clk reads -0.383 ns on 27
  endpoints (-0.768 on 108 on the trial), with no overflow; antenna repair at the 75% margin put in 48
  jumpers and 128 diodes and ended with none. Its detailed route was still running when this was written
  and is not recorded.
- closure_build: the whole chip from an empty build folder, started by ``make signoff`` at commit a7f33c0
  and judged at 7b4e6bf, whose changes touch no flow input (record closure_build). The place, cts and grt
  rows repeat closure_preview's exactly. The route and eco rows are the ECO's own extracted timing, with
  both corners in one session on the nominal extraction; the last row is sign-off's worst setup over
  func and mbist and worst hold over every mode. Detailed routing took 72 minutes and the ECO's
  reroute 73, both with 0 markers.
- closure_rebuild: the closure build's databases through routing, with the clock ECO, the ECO and
  finishing built again at commit 1ff026b's flow (line output branches at 3.85 ns, a second slew repair
  on the placement estimate, antenna rounds in the ECO's session) and judged by ``make signoff`` at
  commit cb5f6eb (record closure_rebuild). The eco row is our own timing of the ECO's database in a new
  session (both corners, each corner's extraction, the flow's Liberty); the ECO's own report in its
  session read -0.425 ns and is not trusted. The last row is sign-off's worst setup (sd_addr[0], an
  output) and hold over every mode. The ECO's reroute took 73 minutes and its two antenna rounds 14 and
  13, each with 0 markers.
- leaf_split_build: the closure rebuild's databases through routing, with the clock ECO's leaf split and
  new aims (commit 3d5610d), the ECO and finishing built again; sign-off was stopped after its slack,
  electrical and clocks checks (record leaf_split_build). The row is sign-off's worst setup (sd_addr[0])
  and hold (fast, the scan path into u_core.output_data[4], from the split's fault that commit a04bbf2
  mends). The ECO's detailed route took 61 minutes and its two antenna rounds 12 each.
- clean_build: the whole chip from an empty build folder in a clean checkout, every database from the
  committed flow of commit a04bbf2, judged by ``make signoff`` at 6d714ac (record clean_build). Its
  place, cts and grt rows repeat the closure build's (the placement and global-route reports byte for
  byte). The last row is sign-off's worst setup (sd_addr[0], an output) and hold (sd_dq_out[15] at
  fast) over every mode. The route stage's detailed route took 60 minutes and the ECO's 51, its one
  antenna round 11, each with 0 markers; area is the final cells' without fill.
- spare_cells: the place and tree stages of commit 231ae0f's flow with the spare cell groups, at
  THREADS=4 on a copy of another build's global placement database of that commit (record spare_cells).
  Area includes the spares' 0.013 mm2.
- clean_build_1_1: the 1.1 flow from an empty build folder, THREADS=8 (record clean_build_1_1). The grt
  row's WNS is lout_clk (clk +0.188); the eco row is the ECO's closing report on its routed-wire
  extraction, clk and lin_clk; the sign-off row's WNS is lout_data[6] at slow, and its DRC column is
  sign-off's routing (19,246 Min_Area markers) and drc checks, both failed. Area leaves out the 0.013 mm2
  of spare cells.
- clock_power E1 to E6: the tree stage alone at THREADS=3, from the placement of the ea21c25 fixes, with
  the builder's cells changed (record clock_power; E4 equalled E3). Rows are the tree stage's clk setup
  and hold on the placement estimate.
- second_build_1_1: commit 29b9c09 from an empty build folder, THREADS=8 (record second_build_1_1). The
  eco row is the ECO's closing report (clk); the sign-off row's WNS is sd_dq[14] output setup at slow
  and its hold the scan chain head at slow (lin_data[4]), the one failed check; DRC is sign-off's drc and
  routing checks (routing open on its tool row only). Area leaves out the spares.
- release_build_1_1: the second build's databases through the clock ECO, with the ECO, finish, views and
  sign-off run again at commit 83abbad (record second_build_1_1). The sign-off row's WNS is sd_dq[14]
  output setup at slow and its hold a scan shift path at fast; DRC is sign-off's drc and routing checks
  (routing open on its tool row only).
- clean_build_83abbad: commit 83abbad from an empty build folder, THREADS=8 (record second_build_1_1).
  The sign-off row is its slack check (sd_dq[14] output setup at slow, the one failed item; hold at fast);
  drc and routing passed but for the top_layer tool row. Verdict SIGNOFF FAIL (slack).
- port_register_trial: commit a855611 from global placement through the tree stage, THREADS=8, on the
  synthesis, floorplan and grid of clean_build_83abbad (record pad_register_placement); the row is the
  tree stage's report on the placement estimate.
- clean_build_a855611: commit a855611 from an empty build folder, THREADS=8 (record release_1_1). Its
  placement equals the trial's byte for byte; the ECO stopped in its routed-wire round with EST-0104.
- eco_test_36ed651: the ECO stage alone at commit 36ed651, THREADS=6, on clean_build_a855611's folder
  (record release_1_1). The row is its closing report (the WNS a clock gating check, design review C19);
  not taken further.
- release_1_1: commit 36ed651 from an empty build folder, ``make signoff THREADS=8 SIGNOFF_JOBS=12``, the
  release 1.1 build (record release_1_1). The place row is the worst over all clocks (sd_clk; clk +1.188);
  the eco row is its closing report (WNS the gating check of C19; register paths +0.251); the sign-off row
  is sign-off's worst setup (the same gating check) and hold (sd_addr_core[7] at fast); drc and routing
  passed but for the top_layer tool row. Verdict SIGNOFF OPEN on the two pending rows.
- release_build_1_1 (above) was the second build's databases with the ECO onward run again; it was not
  released, since the release asks for a build from an empty folder.
- base_1_2: the first of two builds of f346c9e from empty folders, ``make finish THREADS=8``, then ``make
  signoff THREADS=8 SIGNOFF_JOBS=8`` on its folder (records base_repeatability and release_1_2). The row is
  sign-off's worst setup and hold; area is sign-off's cell area. Verdict OPEN on three rows once lock is read
  from the commit with the change's locked limits: the two of 1.1 and a clock pin slew of 151.85 ps at
  typical.
- eco_1_2_first: the first build of the release 1.2 metal change on a copy of base_1_2's folder, ``make
  eco-finish THREADS=8`` (record release_1_2). Hold is sign-off's worst (slow, a base path into ALARM);
  drc is the router's markers in the change's routing session.
- eco_1_2_second: the second build of the metal change (13fa25f) on another copy of base_1_2's folder, ``make
  eco-gds THREADS=8`` and ``signoff run signoff/toubkal_eco.toml -j 14 --record`` (record release_1_2). Verdict
  FAIL on slack (hold -0.018 ns at fast on a base path into ALARM) and goals; frozen, DRC, LVS and equivalence
  passed.
- eco_1_2_third to eco_1_2_sixth: builds of the metal change at 8a32ac9 and the commits up to ee5d57c on a
  copy of base_1_2's folder, ``make eco-gds THREADS=8`` and ``signoff run signoff/toubkal_eco.toml --only
  frozen,slack,clocks,antenna -j 6`` (record release_1_2). Hold is sign-off's worst hold or removal (the fourth:
  removal at a warning register, slow).
- release_1_2: ``make signoff THREADS=8 SIGNOFF_JOBS=7`` from an empty folder in a clean checkout (base, at
  88f5ecc), then ``make signoff-eco THREADS=8 SIGNOFF_JOBS=8`` at ee5d57c in the same folder (record
  release_1_2). The base equals base_1_2 byte for byte, the change equals eco_1_2_sixth.
- trial_1_3_t1: the 1.2 change folded into the RTL (E5 not yet fixed) built by the 1.2 flow from an empty
  folder, ``make finish THREADS=8``, then ``signoff run signoff/toubkal.toml --only slack,clocks,electrical``
  (record release_1_3). Setup is the scan mode's worst (func +0.276 ns); two clock pins over 140 ps at
  typical (152.03 ps, u_core.scheduler_busy).
- trial_1_3_b1: the same RTL with the 1.3 flow (transition bound, trunk registers' leaf buffers, spread
  leaves split, spare room), through the ECO's reroute; the ECO's last repair round stopped with EST-0104,
  so sign-off's partial run read 6_1_eco.odb without that round (record release_1_3). Worst clock pin
  126.66 ps; the hold figure is one of the five misses that the stopped round was to mend.
- release_1_3 09ff384: ``make signoff THREADS=8 SIGNOFF_JOBS=7`` from an empty folder in a clean checkout
  (record release_1_3). Setup is the scan mode's (func +0.310 ns); hold is one scan link at slow. Verdict
  FAIL, 24 checks passed; runs/signoff_1_3.csv holds its figures.
- release_1_3 e773fce: the same command at e773fce (record release_1_3); the row gives what its sign-off
  log showed before the run ended. A second build's final database is byte-equal.
- build_1_4_a: the release 1.4 RTL, ``make finish THREADS=8`` from an empty folder, stopped in the ECO
  once a change of the RTL (the four-state fix) was due. The flow's global routing report: sd_dq[8]
  from the merged sd_dq enable register through the one scan gate and a chain of repair buffers (record
  release_1_4).
- build_1_4_b: the same with the gate copied at each pad, stopped in detailed routing: sd_dq[8] at
  -0.285 ns, the enable register clocked 0.2 ns later than in build_1_4_a (record release_1_4).
- trial_1_4_enable: build_1_4_b's placed database with the enable register on an offset branch 0.4 ns
  earlier, THREADS=4, stopped after global routing: sd_clk +0.194 ns; the clk miss and the hold figure
  are those that routing and the ECO close (record release_1_4).
- release_1_4: ``make finish THREADS=8`` from an empty folder at 2dc0429 through routing, then from the clock
  ECO at 1dbcacf in the same folder, and ``make signoff THREADS=8 SIGNOFF_JOBS=12`` (record release_1_4).
  Setup is the scan mode's, on the D pin of a chain head (func +0.532 ns). Verdict FAIL, 23 checks passed;
  runs/signoff_1_4.csv holds its figures.
- trial_1_4_tree_hold: the hold repair after the tree alone, with the tester's latest change in its
  constraints, on release_1_4's 5_2_cts.odb, THREADS=4 (record release_1_4_second_layout). Setup and hold
  are the flow's after it, on the placement estimate: the line input registers' functional hold left to
  the ECO.
- build_1_4_second_a: ``make signoff THREADS=8 SIGNOFF_JOBS=12`` from an empty folder at 53fe135, stopped
  at global placement by the scan chain script (a synchronizer's second stage behind two buffers; record
  release_1_4_second_layout).
- release_1_4_second: ``make signoff THREADS=8 SIGNOFF_JOBS=12`` from an empty folder in a clean checkout
  of b8dbf9d (record release_1_4_second_layout). Setup is the func mode's on the sd_dq[0] enable (scan
  +0.370 ns); hold is at fast. Verdict FAIL on the hold goal alone, 26 checks passed; runs/signoff_1_4_second.csv
  holds its figures.
- build_1_4_third_a: ``make signoff THREADS=8 SIGNOFF_JOBS=12`` from an empty folder in a clean checkout
  of 1d239f0 (the framer on the ungated line clock; record release_1_4_third_layout), stopped at the views;
  its sign-off then ran in the same folder (``make signoff THREADS=8 SIGNOFF_JOBS=6``) and was stopped after
  25 checks had reported: clocks failed on the line input registers' port skew (2.0018 ns at slow), slack
  passed 60 of 60. The extracted row is the flow's timing after the ECO.
- release_1_4_third: the stages through placement of build_1_4_third_a, then ``make signoff THREADS=8
  SIGNOFF_JOBS=12`` in a clean checkout of ec427bc in a copy of that folder (record release_1_4_third_layout). The
  extracted row is the flow's timing after the ECO (clk). Setup is the func mode's on the sd_dq[0] enable
  (scan +0.533 ns); hold is at fast. Verdict FAIL on rtl, 25 checks passed; runs/signoff_1_4_third.csv
  holds its figures.
- third_rebuild_1_4: ``make place THREADS=8`` and ``make finish THREADS=8`` from an empty folder in a
  checkout of 7639864, the third layout's flow (record release_1_4_fourth_layout). Its database names the
  same nets as the third layout's faults and its extracted timing equals release_1_4_third's; its GDS showed
  the TopMetal2 ring space, the two SRAM antenna ratios and the Metal2 fill space that the fourth layout
  mends. Not signed off.
- release_1_4_fourth: ``make finish THREADS=8`` from an empty folder in a clean checkout of 9244717, then
  ``make signoff THREADS=8 SIGNOFF_JOBS=12`` at c41b238 in the same folder, which built the finish stage
  again (record release_1_4_fourth_layout). The extracted row is the flow's timing after the ECO. Setup is
  the func mode's on sd_dqm[1] (scan +0.535 ns); hold is at fast. Verdict FAIL on goals alone (a pending row
  with nothing under it), 26 checks passed; a second whole run at ced5c85 on the same database ended
  SIGNOFF OPEN with 27 checks passed, on the two standing rows; runs/signoff.csv holds its figures.
- runs/signoff.csv is written by ``signoff run signoff/toubkal.toml --record``; it holds the release 1.4 fourth layout's figures (release_1_4_fourth), runs/signoff_1_4_third.csv the third 1.4 layout's (release_1_4_third), runs/signoff_1_4_second.csv the second 1.4 layout's (release_1_4_second), runs/signoff_1_4.csv the first 1.4 layout's (release_1_4), and runs/signoff_1_3.csv the first release 1.3 build's (release_1_3 09ff384). runs/signoff_1_2.csv keeps release 1.2's (the base, name
  toubkal, and the change, name toubkal_eco).
  runs/signoff_1_1.csv holds release 1.1's (release_1_1). runs/signoff_1_0.csv is release 1.0's, the clean build's whole run (record
  clean_build). runs/signoff_1_1_build.csv,
  runs/signoff_1_1_second_build.csv and runs/signoff_1_1_release_build.csv are the same file from the
  1.1 clean build, the second 1.1 build and the release build.
