Releases
========

A release of Toubkal-DDC is a commit whose databases were built by ``make signoff THREADS=8
SIGNOFF_JOBS=12`` in a clean checkout from an empty build folder. Only SIGNOFF PASS is signed off, and
neither release 1.0 nor release 1.1 is. Both ended SIGNOFF OPEN on the same two pending rows, the sd_dq
pad capacitance and sign-off's top_layer tool row. Slow corner is 1.08 V, 125 C with 5% OCV, and fast
is 1.32 V, -40 C.

Release 1.4
-----------

Release 1.4 rebuilds every layer from RTL that mends five faults of release 1.3, each with
a bench case that fails on the 1.3 RTL (run record *Release 1.4 build*). REVISION reads
0x0003.

* A member whose SQ changes while its group runs keeps its bursts and its reads in flight,
  since the reorder slices are addressed by member index (design review F6).
* A member enabled into a running group, or moved into it, starts at the group's slice
  position with filler for the slots in use, and leaves aligned (F8).
* The frame-15 H4 of a stopping slot carries its SQ up to the frame boundary (G1).
* The core reset reaches the line output registers and the ingress full flag only through
  two-flop synchronizers on lin_clk (G2).
* The sd_dq pads never drive in scan shift (G3).

The scan gate lengthens the sd_dq enable path, so the flow copies the gate at each pad and
clocks the enable register 0.4 ns earlier than the other SDRAM pad registers. The workload's
power window now opens at full rate in both directions (22.11 cycles a pair), and the 64 ms
run holds a group at 24,192 bursts past the region wrap with its payload checked.

Second layout
~~~~~~~~~~~~~

The first layout of the 1.4 RTL failed two sign-off checks that release 1.3 passed, and
the second layout mends both at their cause (run record *Release 1.4 second layout*,
design review G4 and G5):

* The final netlist against the RTL (rtl): synthesis widened three of the packer's
  memories and named their registers by the wide word, so that the check paired registers
  of different elements by name. Synthesis now keeps each memory at its declared word
  width, and the check proves every point.
* Scan-mode setup: the hold repair after the tree put more delay on the line inputs than
  their functional hold needed, unaware of the scan mode's 10 ns bound from the tester's
  change. Both hold repairs now read the tester's latest change and keep setup margin
  against that bound.

``make signoff THREADS=8 SIGNOFF_JOBS=12`` ran from an empty build folder in a clean
checkout of b8dbf9d. It ended SIGNOFF FAIL with 26 checks passed: only goals failed, on
hold +0.036 ns at fast against the project's goal of +0.04 ns, with hold met in every mode
and corner; it was open on the two standing rows. rtl passed with every point proved,
setup is +0.327 ns at slow (the sd_dq enable; scan mode +0.370 ns), the worst clock pin
139.28 ps at typical, power 220.12 mW and IR drop 0.279%. LVS, DRC, equivalence,
crossings, the bench on both netlists, coverage and mutants passed. The hold goal then went
onto the pending list, and sign-off run again with it on the same database ended SIGNOFF OPEN with 27 checks passed (open: routing, electrical, goals; not applicable: frozen, rebuilt, levels, faults). It is not signed off.

The first layout (2dc0429 through routing, then 1dbcacf from the clock ECO in the same
folder; record *Release 1.4 build*, figures in runs/signoff_1_4.csv) ended SIGNOFF FAIL
with 23 checks passed, failing rtl and scan-mode setup (-0.296 ns at slow).

Third layout
~~~~~~~~~~~~

The third layout carries one RTL change and the two flow changes that its first build
asked for (run record *Release 1.4 third layout*, design review G6 and G7). REVISION still
reads 0x0003.

* The line receiver's framer (line input registers, slot counter and bus frame counter)
  runs on the ungated lin_clk, so that a member enabled from idle is read on its own bytes
  from its next bus byte however long the line gate was closed (G6). The bench's idle run
  now enables a group again after the gate was closed for about 3.2 frames; on the
  earlier RTL its members locked on other slots' MFI2 and lost lock at their next frame 0.
* The line input registers, now on the ungated trunk, take clock branches of their own
  aimed at the mean arrival of lin_clk's other registers (G7); on the first build of the
  change they came 2.0 ns early at slow and sign-off's port skew failed.
* A unit gate's tree root buffer more than 200 um from its gate moves beside it; on the
  first build the line gate drove 696 um of wire with a 0.66 ns edge at slow.

Its stages through placement come from the first build of the change (1d239f0, from an
empty folder), whose inputs to them equal those of ec427bc; ``make signoff THREADS=8
SIGNOFF_JOBS=12`` in a clean checkout of ec427bc built the rest in a copy of that folder and signed
off. It ended SIGNOFF FAIL with 25 checks passed. rtl failed:
16 outputs (sd_dq[1] to sd_dq[15], sd_dqm[1]), 131 register next states, 37 resets and 26
SRAM inputs were not proved equal to the RTL, and 164 RTL registers had no partner by
name, among them the 15 sd_dq enables that synthesis merges into one. The same check on
the build's synthesised netlist alone proves every point, so the cause lies in the layout
stages' netlist; it was not found in this session. equiv (6 of 6) and gatesim (the twelve runs on both netlists, 24 of
24) pass on the same database. Open: the two standing rows and the hold goal (+0.026 ns at
fast against +0.04; hold is met in every mode and corner). Port skew, which failed on the
first build of the change, passes (lin_clk 0.043 ns at slow); setup is +0.431 ns at slow
(the sd_dq[0] enable; scan mode +0.533 ns), the worst clock pin 133.57 ps, power
220.26 mW and IR drop 0.293%. It is not signed off.

Fourth layout
~~~~~~~~~~~~~

The fourth layout keeps the third's RTL (REVISION still reads 0x0003) and mends three
faults of the third layout's GDS that its sign-off did not show (run record *Release 1.4
fourth layout*, design review H1 to H3):

* The core ring's two nets stand 5 um apart on TopMetal1 and TopMetal2, 2 um inside the
  core; at 3 um their north and south runs broke the kit's TM2.bR (H1).
* A diode stands beside every SRAM input and beside every gate that an SRAM output drives
  (1,285 in the final database). With the macros' own metal and gates counted on the GDS,
  two SRAM address inputs of the third layout's flow stood at ratios of 235.6 and 232.8
  against 200 (H2). ``make antenna-gds`` now judges the final GDS that way, in make signoff.
* The metal fill keeps each patch's pieces whole through its thinning; two Metal2 fill
  shapes of the third layout stood 0.09 um apart against M2Fil.b's 0.42 um (H3). Sign-off
  now runs the kit's extra rules, which hold the fill rules.

``make finish THREADS=8`` from an empty build folder in a clean checkout of 9244717 built
it, and ``make signoff THREADS=8 SIGNOFF_JOBS=12`` at c41b238 in the same folder built the
finish stage again (fill) and signed off. That run ended SIGNOFF FAIL with 26 checks
passed, on goals alone: the hold goal's pending row had nothing to fail under, since hold
is +0.048 ns against the goal's +0.04. With the row taken out (ced5c85), a second whole
sign-off run on the same database ended SIGNOFF OPEN with 27 checks passed, on the two standing rows. drc passes with the extra rules,
``make antenna-gds`` passes, and rtl proves every point (the third layout's rtl failure
did not recur; its cause was not found). Setup is +0.456 ns at slow (sd_dqm[1]; scan mode
+0.535 ns), the worst clock pin 111.43 ps, power 220.26 mW and IR drop 0.288%.

Open items
~~~~~~~~~~

* The two standing rows: the sd_dq pad capacitance, and sign-off's top_layer tool row,
  which still counts the 68 ports on their bond pads, with ``make top-layer`` standing in.
* rtl failed on the third layout and passes on the fourth; the third layout's cause was not
  found, so it may come back on another build.
* The clock network takes 12.594 mW on the fourth layout (own ``make power-groups``; 12.621
  mW on the third) at the workload against release 1.1's 11.88 mW.
* The idle share of standard-cell power is 10.2% (8.6% on the second layout), within
  the 15%: the framer's slot counter now also drives the state file's read multiplexers
  in idle, whose registers are gated.
* The scan tester's change on the line inputs at 4.15 ns stands 0.18 ns inside its window
  at slow, 3.97 to 4.68 ns (``make scan-window`` on the fourth layout).
* The fourth layout's stages up to the ECO come from a build of 9244717 from an empty
  folder, its finish stage from c41b238 in the same folder (the inputs of the earlier
  stages are equal); no second build was made for byte-equality.
* Sign-off's mutant run keeps survivor 101 (a one-cycle-late line reset of the egress FIFO
  write half), which ``make unit-egress-line-reset`` kills and the locked top testbench
  cannot see, and survivors 14 (proved equivalent in release 1.3) and 19 (nothing on the
  bus).
* The join in which the output has caught up with the member's reads (the skipped slot)
  ran in no bench run. A restart after a delay alarm inside a frame-15 VC-3 is not run.
* No stuck-at fault count was run.

Release 1.3
-----------

Release 1.3 rebuilds every layer from its RTL. The 1.2 change, DELAY_WARN and REVISION, is
in the RTL as ordinary scanned registers, REVISION reads 0x0002, and design review E5 is
fixed: a member of a running group that owns no output slot no longer stops its group's
reads. E5 is present in releases 1.0 to 1.2. The fix also mends a member that gains its
slot in a running group (design review F8), which the first fix of E5 and 1.2 got wrong.
Builds and figures are in run record *Release 1.3 build*.

Build
~~~~~

``make signoff THREADS=8 SIGNOFF_JOBS=7`` ran from an empty build folder in a clean
checkout of 09ff384. Its stages through routing are byte-equal to a second build's. Its ECO
left one scan link 0.348 ns short of hold at slow, since one delay cell could not cover it;
e773fce lets the ECO's repair round chain delay cells. Its build from an empty folder,
whose final database equals a second build's byte for byte, ended SIGNOFF OPEN with 25
checks passed and every failed item on a pending row (hold +0.044 ns, worst clock pin
139.50 ps). It is not signed off.

Open items
~~~~~~~~~~

* The two standing rows of 1.0 to 1.2: the sd_dq pad capacitance and sign-off's top_layer
  tool row, for which ``make top-layer`` stands in.
* The head of scan chain 1 sits on the early register branch at the SDRAM corner: port
  skew 2.007 ns against 1.5 in scan mode at slow. The tree stage balances functional port
  registers only.
* Setup in scan mode, +0.117 ns against the +0.15 ns goal, on the tester's lin_data[1]
  path through five hold delay cells. Functional and MBIST setup have +0.39 ns or more.
* The sd_dq output enable reads +0.310 ns at slow against the +0.35 ns aim (+0.500 before
  the transition bound, in a trial).
* A member that gains its slot carries filler for the slots in use at the join, up to 16
  bursts, and a member enabled while its group runs starts its slice at slot 0; neither
  is covered by a bench run (design review F8). The output generator's new-data flag on a
  slot's resume may be unreachable, and mutant 19 (resumed[10] inverted) survives with
  nothing on the bus to show it.
* No stuck-at fault count was run on 1.3.

Release 1.2
-----------

Release 1.2 is a metal-only change on a base, the 1.1 RTL built by the flow of this
release, which repeats exactly (run record *Base repeatability*). Release 1.1's own build
cannot be rebuilt exactly, because its tree stage depended on heap addresses before commit
f346c9e. The change adds ALARM.DELAY_WARN and REVISION with spare cells (specification,
Release 1.2 metal change). Its builds and sign-offs are in run record *Release 1.2 metal
change*.

Build
~~~~~

``make signoff THREADS=8 SIGNOFF_JOBS=7`` ran in a clean checkout from an empty build
folder, starting at 88f5ecc. The base took 64 minutes, and its database is byte-equal to
those of the two repeatability builds (7_final.odb sha256 90da7c8b...). While the base
was built, the change's script moved on twice (8a32ac9, ee5d57c; no base stage's input
changed), so the change's half of that run was stopped, the checkout was brought to
ee5d57c and ``make signoff-eco THREADS=8 SIGNOFF_JOBS=8`` built the change and signed it
off in the same folder. The base's half, ``make signoff-base``, ran to its end in the first
command. The change's database is byte-equal to that of its sixth build on a copy of the
base's folder.

Verdict
~~~~~~~

* Base: SIGNOFF OPEN, 26 checks passed, open on three pending rows: the two of release
  1.1 and a clock pin slew of 151.85 ps at typical on u_core.u_reorder.output_enable,
  against 150 ps. Every own check passed.
* The change: SIGNOFF OPEN, 26 checks passed (frozen, slack, DRC, LVS, equivalence with the
  patched RTL and gatesim among them), open on the same three rows and on two of its own
  goals, setup and nets rerouted (below). Every own check passed on it: idle 8.5%, current density 14.5% of the limit, drop 0.359% at
  1.25 times, new register paths +2.273 ns setup at slow and +0.036 ns hold at fast.
* Neither is signed off.

What the change misses
~~~~~~~~~~~~~~~~~~~~~~

* Setup over the chip +0.063 ns, against the goal of the base's +0.093 less 0.02 ns. On
  the base's worst path a nor3_1 drives 75 fF with a 1.5 ns edge at slow; the change's
  wires add 1.1 fF to that net and 2.6 fF to the clock leaf above the path's launching
  gate. Keeping the new wires off the clock trunks and 0.84 um further from the base's
  193 slowest nets took the loss from 60 to 30 ps (design review E6).
* 341 nets rerouted against the 337 that the change touches: five held nets were in the
  way of the only legal routes of touched nets, and were routed again.
* The clock buffer of the ALARM branch stands 570 um from the ALARM gate, since the
  nearer buffers had pins blocked by held metal or broke an antenna rule; hold delays on
  the seven ALARM bits make up for the later ALARM clock (hold +0.053 ns, above the base).
* The eight new registers are on no scan chain (dfrbp spares): 8 of 2,308 registers
  (0.35%) are not scanned, so scan neither loads nor observes them, and the change's
  compare and sticky logic, which feeds only them, is not observed by scan; the read path
  from them into the scanned read_shift register is. No stuck-at fault count of the
  change's logic was run.
* The testbench of the change found a fault of the base RTL of releases 1.0 and 1.1, a
  member without an output slot stopping its group's reads (design review E5), which stays
  open; it is the base's, and a metal change does not mend it.

Release 1.1
-----------

Build
~~~~~

Release 1.1 is the commit with the subject "Release 1.1: the release build of 36ed651, not signed off on
two listed items". Its databases were built by the flow of commit 36ed651, which no later commit up to
1.1 changes (run record *Release 1.1 build*, sign-off figures in runs/signoff_1_1.csv). It has the clock tree
from the registers up, port registers beside their pads, spare cells, and mending on the ECO's rerouted
wires.

Earlier whole builds of the 1.1 flow were not released. The clean build of 83abbad missed sd_dq[14]
output setup by 2 ps (run record *Second 1.1 build and the release build*). The clean build of a855611
stopped in its ECO (run record *Release 1.1 build*).

Verdict
~~~~~~~

Sign-off (signoff 1.6d) gave SIGNOFF OPEN: 27 checks passed and two items stay open on their pending rows,
the same two as in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Open item
     - Figure
     - What stands in
   * - sd_dq pad pin capacitance (electrical)
     - 10.36 to 10.39 pF against 10 pF on the 16 sd_dq pad pins
     - Nothing on chip. The specification's 10 pF board load and the pad's own input of about 0.37 pF
       pass the 10 pF where every delay table of the kit's bidirectional pads (4, 16 and 30 mA) ends.
       Two pads a bit would need 16 more pad sites than the ring has. The integration notes
       (:doc:`integration`) advise a board load under 9.6 pF.
   * - top_layer (routing), a tool row
     - 68 nets above Metal5, each a chip port on its bond pad on TopMetal2
     - ``make top-layer``: 58,890 routed signal nets, none above Metal5 outside the pad cells (release
       1.1 build)

Slack passes in every mode and corner (setup +0.154 ns, hold +0.043 ns), and so do the clocks (clock
pin slew at typical included), antenna, LVS, DRC's decks, gatesim, crossings, power and IR drop. The
top_layer tool row was tried again with signoff 1.6d on this build, with the same 68 port nets.

The same ``make signoff`` ran our own checks, which all passed:

- ``make views``: 42 of 42 held figures at three corners
- the floorplan check: 53.2% at global placement
- ``make scan-shift``: 8 chains, 2,300 bits
- ``make four-state``
- ``make power-checks``: idle 8.5% of full load, current density 14.4% of the limit, static drop
  0.358% at 1.25 times the workload's power
- ``make top-layer``, ``make spare-cells``
- ``make pinout``: 86 pads on their planned sides, doc/pinout.rst unchanged

``signoff run signoff/toubkal.toml --release`` fails on every open row by construction, so it was not
run.

Release 1.1 misses two of its aims. The clock network takes 11.88 mW against the 11.5 mW aimed at, and
the worst clk path at global route still carries a chain of three delay cells (1.0 against 1.1, below).

Open items
~~~~~~~~~~

- The sd_dq pad capacitance keeps the chip from SIGNOFF PASS. Everything else that sign-off judges
  passes or is the top_layer tool row.
- The sd_dq pad pins read 10.36 to 10.39 pF. The specification's 10 pF board load plus the
  bidirectional pad's own input of about 0.37 pF passes the 10 pF where the delay tables of the kit's
  bidirectional pads end, at each of their drive strengths (4, 16 and 30 mA). Two pads a bit would need
  16 more pad sites than the ring has. This target is missed for a cause outside the design and stays
  open in signoff/pending.
- Sign-off's routing item top_layer counts the 68 chip ports, which the kit draws on their bond pads on
  TopMetal2, against the Metal5 top signal layer. It is a ``tool:`` row in signoff/pending, seen again
  with signoff 1.6d on the clean build, on the final database of a rebuild of the 1.0 flow and on every
  1.1 build (the release 1.1 build's included). Our own check ``make top-layer`` (tests/top_layer/)
  stands in and runs in ``make signoff``. It finds no routed or special wire of a signal net above Metal5
  outside the pads, and a database without routed signal nets fails. ``make top-layer-bad`` shows it
  failing on a copy with one TopMetal1 wire, routed or special.
- The worst setup path of release 1.1 is a clock gating check (u_core.restart_group[1] into the enable
  of the reorder unit's gate _96818_). It reads +0.154 ns in sign-off, -0.025 ns in the ECO's closing
  report, and -0.169 ns in an ECO test on another build of the same placement. The ECO's full reroute
  lengthened a net on it, and its check on the rerouted wires mends slew, capacitance and hold, not
  setup (design review C19, open).
- The clock pin slew miss of the closure rebuild (159 ps at typical on one line output register) is
  mended in the clock ECO, which splits a port register leaf spread over more than 900 um. Its bound on
  clock pin slew stays at the slow corner (0.2 ns) and does not stand in for the typical bound.
- The 1.1 ECO checks slew, capacitance and hold on the extraction of its rerouted wires and mends misses
  in up to two rounds, by sizing a driver up or putting a delay cell ahead of a hold endpoint, with every
  extraction in a session of its own (design review C13). In the release 1.1 build it found five hold
  misses (-0.080 to -0.015 ns at fast) and mended them in one round with five delay cells, none after.
  A placement estimate of every net goes ahead of its edits, since without it the round stopped with
  EST-0104 in the clean build of a855611 (run record *Release 1.1 build*).
- Our own timing table (``make timing-table``) reads about 1.5% a stage slower than sign-off. The flow
  reads the kit's standard-cell Liberty (libs.ref, revision 0.1.4) and sign-off the platform's copy
  (revision 0.1.3), with 2 to 8% more pin capacitance in the kit's file. The flow's repairs and our
  board windows therefore lean to the safe side for setup. On release 1.1's worst path, the clock gating
  check of C19, the difference was 0.18 ns: -0.025 ns in our table (runs/timing_1_1/) against +0.154 ns
  in sign-off. The table counts clock gating checks only in its "all" row, added after the release
  build. The 1.0 tables in runs/ leave them out.
- Clock network power is 11.88 mW in the release 1.1 build (11.84 to 11.86 in earlier 1.1 builds)
  against 19.90 mW in 1.0, both read as the cells reached from the clock pads (59.7%). The 11.5 mW aimed
  at, 60% of 1.0's 19.10 mW for the cells named clkbuf and clkload alone, is missed by 0.38 mW (run
  record *Clock power: the builder's cells*). Late clock branches are not pulled in by the balancing
  (design review C6).
- At global route the worst clk path (-0.160 ns in the release 1.1 build, -0.164 in the second 1.1
  build, into the SDRAM register sd_dq_out[1]) still carries a chain of three hold delay cells. The
  SDRAM registers are clocked about 3.5 ns after the core's, and paths into them take hold delay.
  Sign-off setup on register paths passed in every 1.1 build.
- Runs of the 1.1 flow repeat exactly up to placement at a fixed thread count, but not from the tree
  stage on. Two builds from an empty folder matched the closure build byte for byte through
  4_place.odb, and the clean build's global-route report matched it too. From the tree stage on, the
  same port register branches came out in another order and under other names, with inputs that hashed
  the same. The release 1.1 build and the clean build of a855611 had byte-equal placements and equal
  tree-stage and global-route figures. Their ECOs then found five and three hold misses on the rerouted
  wires, and the gating check of C19 read -0.025 and -0.169 ns in their closing reports. This was not
  traced in release 1.1. The cause was later found in the SDRAM port register group, which was sorted
  by OpenDB handle and so followed heap addresses, and commit f346c9e sorts it by name (run record
  *Base repeatability*). Release 1.1's own commit still has the fault.
- Two mutants in the new output logic survive and are argued unobservable, not proved (the generator's
  resume flag after a line reset, the sequencer's ready flag on a flush). A third, in the receiver's
  frame count, cannot change any output (*Testbench plan*, tests/cases). The line-reset justification
  hold (design review S7) cannot be reached from the ports, and the output MFI across a group restart
  (S9) is not covered.
- The bench runs take 84 to 149 s in sign-off against its 40 s guideline, because every run that
  carries data needs about 18 frames before its groups start. The pointer run brings its slow group to
  the threshold with one frame of silence. Drift alone is in ``make bench-justify`` (last run at
  509785c).
- sd_dq read capture (design review R3) is judged inside sign-off's slack, which passed. Our own read of
  the capture window was not run on the 1.1 build. On the 1.0 clean build it read setup +0.374 /
  +1.752 ns and hold +2.776 / +2.572 ns.
- The ECO routes every signal net again (51 to 73 minutes), then runs its antenna rounds in its own
  session (11 to 14 minutes each). A detailed route in a new session on the ECO's database restarts at
  about 3,000 markers and, on the final one, stops with DRT-1010.
- The kit's extra DRC rules are left out of whole runs (signoff/toubkal.toml, decks). They marked
  nothing on the first pass and take over two hours on one core.
- CI (``.ci/run``) with an empty HOME passed in 15 min 12 s on a clean clone of the release 1.1 commit
  7d0d2e5, and in 13 min 52 s on 14d7145 (20 min 40 s on f33f2cb for release 1.0). Each time the machine
  was also running a build or a report.

Release 1.0
-----------

Release 1.0 is the commit with the subject "Release 1.0: the clean build, not signed off on two listed
items". It was built by the flow of commit a04bbf2 and judged at 6d714ac (run record *Clean build*,
sign-off figures in runs/signoff_1_0.csv). Its verdict is SIGNOFF OPEN on the same two items as release
1.1, the sd_dq pad capacitance and the top_layer tool row. It stays buildable from its commit.

Open items beyond the two pending rows:

- The ECO's closing report of 1.0 timed a wrong extraction (the second extraction of its session came
  out 1/0.88 times nominal). The 1.1 flow resets the extraction factor before each extraction, and the
  1.1 build's closing report (clk setup +0.511 ns, hold +0.013 ns) times the extraction of its
  routed-wire check.

1.0 against 1.1
---------------

1.0 is the clean build (run record *Clean build*). Its power figures come from sign-off's power check on
a rebuild of the 1.0 flow, which read the same 216.4 mW. 1.1 is the release 1.1 build of commit 36ed651
(run record *Release 1.1 build*). Clock network power sums sign-off's per-instance table over the cells
that a walk from the two clock pads reaches, at typical on the workload run (``make power-groups``).

.. list-table::
   :header-rows: 1
   :widths: 18 22 26 14 20

   * - Figure
     - 1.0
     - 1.1
     - Aim for 1.1
     - Run of the 1.1 figure
   * - Clock network power
     - 19.90 mW (4,525 cells), 19.10 mW for the cells named clkbuf and clkload
     - 11.88 mW (3,560 cells), 59.7% of 1.0's read the same way
     - at most 11.5 mW (60% of 19.10)
     - sign-off power, ``make power-groups``
   * - Delay cells in the final netlist
     - 6,507
     - 1,944 (315 of them in the clock network)
     - at most half
     - final netlist
   * - Delay cells on the worst clk path at global route
     - 7 (clk -0.383 ns)
     - 3 (clk -0.160 ns, into the SDRAM register sd_dq_out[1])
     - none in a chain
     - route stage report
   * - Standard-cell area, spares apart
     - 1.279 mm2
     - 1.092 mm2, spares 0.013 mm2
     -
     - final database
   * - Setup, worst at slow
     - +0.124 ns (sd_addr[0])
     - +0.154 ns (a clock gating check, design review C19)
     - 0
     - sign-off slack
   * - Hold, worst at fast
     - +0.055 ns
     - +0.043 ns (sd_addr_core[7])
     - 0
     - sign-off slack
   * - SDRAM outputs, setup at slow
     - sd_addr[0] +0.124 ns, sd_cke +0.361, others +0.40 to +0.96
     - +0.497 ns at worst (sd_dq[14]). Own timing with sign-off's parasitics: sd_addr[8] +0.607,
       sd_addr[0] +0.671, sd_cke +0.781
     - every one +0.35
     - sign-off slack, ``make port-slack``
   * - SDRAM register offsets, spread
     - 3.393 to 3.571 ns slow (178 ps), 1.488 to 1.578 fast
     - 3.400 to 3.668 ns slow (268 ps), 1.410 to 1.495 fast (85 ps)
     - 3.0 to 4.5 slow, 1.2 to 4.2 fast, within 300 ps
     - own timing (flow/clock_offsets.tcl) with sign-off's parasitics of each corner
   * - Line output register offsets, fast
     - 1.564 to 1.634 ns
     - 1.630 to 1.649 ns
     - at least 1.5 ns
     - the same
   * - Clock pin slew at typical
     - passes
     - passes
     - 150 ps
     - sign-off clocks
   * - Idle share of standard-cell power
     - 7.5%
     - 8.5% (2.435 of 28.512 mW)
     - at most 15%
     - ``make power-idle`` in ``make signoff``
   * - IR drop at the workload (VDD / VSS), at 1.25 x, EM at 1.25 x
     - 0.312% / 0.256%, 0.390%, EM 18.7%
     - 0.287% / 0.188%, 0.358%, EM 14.4%
     - 1.6%, 2%, 70%
     - sign-off ir, ``make power-checks``
   * - Spare cells
     - none
     - 66 groups, 1,056 cells, 13,053 um2 (1.18% of the cells)
     - about 1%
     - final database, ``make spare-cells``
   * - Verdict
     - SIGNOFF OPEN (two pending rows)
     - SIGNOFF OPEN (the same two pending rows, 27 checks passed)
     - SIGNOFF PASS
     - sign-off

Two aims are missed. The clock network misses the absolute 11.5 mW by 0.38 mW, though it is within 60%
of 1.0 read the same way. A chain of three delay cells stays on the worst clk path at global route,
into an SDRAM register clocked 3.5 ns after the core.

Rebuilding a release
--------------------

To rebuild either release, check out its commit and run ``make signoff THREADS=8 SIGNOFF_JOBS=12`` with
``build/`` empty (about 2.5 hours on 15 cores). Synthesis to placement repeat byte for byte at 8
threads. The release 1.1 build's placement equalled that of the clean build of a855611 and of the trial
before it. In the flows of both releases the later stages repeat in their figures up to the tree stage
and can differ a little after it (Open items of release 1.1). The release 1.1 build's ECO found five
hold misses on its rerouted wires where the a855611 build's found three. A rebuild of either commit can
therefore differ from the release's databases after the tree stage. From commit f346c9e on, two
builds at 8 threads have byte-equal databases at every stage (run record *Base repeatability*).
