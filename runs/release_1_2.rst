Release 1.2 metal change
========================

Release 1.2 adds ALARM.DELAY_WARN and REVISION to the base in metal only
(specification, Release 1.2 metal change). This record covers the base's
sign-off, the first two builds of the change on it, and what is still to run. The
release build itself, ``make signoff`` from an empty build folder building both, was not
run in the session that wrote the change.

Base
----

The base is the 1.1 RTL built by the flow of f346c9e, which repeats exactly (record
*Base repeatability*). We ran ``make signoff THREADS=8 SIGNOFF_JOBS=8`` in the checkout of
the first of the two repeatability builds (97 minutes for the views, the command and our
own checks on its finished build folder). Its figures are runs/signoff.csv (name
toubkal); release 1.1's are kept in runs/signoff_1_1.csv.

.. code-block:: text

   FAIL  lock         2 of 3 items passed
         fail files: 1 of 61 locked files are missing or changed: signoff/toubkal_eco.limits.toml
   FAIL  clocks       15 of 18 items passed
         fail slew/func/typ_1p20V_25C: 151.85 ps (at most 150), u_core.u_reorder.output_enable$_DFF_PN0_/CLK; 2 of 9180 pins over
   PASS  slack        60 of 60 items passed
   SIGNOFF FAIL toubkal (not signed off): 25 passed; failed: lock, clocks; open: routing, electrical

* lock failed because that checkout predates the locked limits of the change's
  configuration. ``--only lock,clocks`` from the commit that adds them, on the same
  build folder, passed lock and left clocks open on the pending row below.
* The clock pin of u_core.u_reorder.output_enable reads 151.85 ps at typical, 1.85 ps over,
  in every mode. Release 1.1's build passed there; the fix of the repeatability moved the
  SDRAM offset branches, and the later steps of the tree stage with them. A mend of that
  leaf needs a flow change and a rebuild of the base, which was not run. It stands in
  signoff/pending (``toubkal*:clocks:slew/*``), so the base's verdict is SIGNOFF OPEN on
  three rows, the two of release 1.1 and this one.
* Setup +0.093 ns, hold +0.051 ns (release 1.1: +0.154 and +0.043). Power 207.9 mW.
* Every own check in the same run passed: views (every view built and read back), the
  floorplan check (53.2%), scan shift (26,000 bits, 0 failed), four-state, power checks
  (idle 8.5% of 28.515 mW, electromigration 14.4% of the limit, 0.358% drop at 1.25
  times), top layer (58,892 routed signal nets, none above Metal5 outside the pads),
  spare cells (66 groups, 1.18%) and pinout.

The change's logic
------------------

``flow/metal_eco.py`` holds the logic of the specification's table gate by gate. Its
self-test evaluates it on every value of the 19-bit total with random valid, any and
group bits, and on every combination of the register file's inputs, against the
specified next states (589,856 cases) before each run. The patched RTL and its synthesis
come from ``make eco-source`` and ``make eco-synth``. The testbench and reference model
changes are described in doc/design_review.rst (row E5) and tests/cases; the patched
bench passes all twelve runs, and ``signoff run signoff/toubkal_eco.toml --only
lock,design,bench,coverage,mutants`` gave 5 of 5 checks passed (coverage 98.70% lines,
97.53% branches; mutants 28 of 30 and 19 of 20 in control, the base's three survivors).

First build of the change
-------------------------

``make eco-finish THREADS=8`` with the change of d13e228, on a copy of the base's build folder. The routing session
took four rounds; each round's markers either freed a held net or left a spare out:

.. code-block:: text

   metal_eco: routing round 0: 22 DRC markers, 8 spares with a blocked pin: ..., 4 held nets in the way:
              _03356_ net17025 u_core.u_registers.read_shift\[6\] u_core.u_registers.shift\[21\]
   metal_eco: routing round 1: 2 DRC markers, 1 spares with a blocked pin: spare_r4_c4_mux2_0, 0 held nets in the way
   metal_eco: routing round 2: 2 DRC markers, 1 spares with a blocked pin: spare_r4_c5_buf_0, 0 held nets in the way
   metal_eco: routing round 3: 0 DRC markers, 0 spares with a blocked pin, 0 held nets in the way
   metal_eco: wiring of 270 nets copied from the routing session
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Spares used, by kind
     - Count
   * - inv_2, nand2_2, nor2_2
     - 47, 29, 27
   * - a21oi_1, mux2_1, xor2_1
     - 11, 12, 7
   * - buf_2 (8 clock buffers, 2 hold delays), dfrbp_1
     - 10, 8
   * - in all, over 22 groups round the register file
     - 151 of 1,056

The change touches 272 nets: 155 new, 62 base nets that gained a pin (41 of them the Q_N
nets of registers whose output is taken through a spare inverter, so that their Q nets
keep their wires), 55 that lost one (mostly the spares' tie nets). Four held nets had to
be routed again for room. Fill: 1,532, 1,464, 549 and 80 base fill shapes removed on
Metal2 to Metal5 round the new wires, 444 windows of 50 um filled again, every other fill
shape copied from the base.

Its sign-off (``signoff run signoff/toubkal_eco.toml -j 12 --record``) found:

.. code-block:: text

   FAIL  slack        45 of 60 items passed
         fail hold/func/slow_1p08V_125C: -0.27695 ns, u_core.u_registers.shift[6]$_DFF_PN0_/Q to u_core.u_registers.alarm[6]$_DFF_PN0_/D; 5 of 19719 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.17228 ns, u_core.delay_alarm[2]$_DFF_PN0_/Q to u_core.u_registers.alarm[2]$_DFF_PN0_/D; 5 of 19719 endpoints miss
         fail removal/func/slow_1p08V_125C: -0.13315 ns, u_core.lock_sync[0].u_sync.rst_n$_DFF_PN0_/Q to spare_r6_c3_dfrbp_0/RESET_B
   OPEN  clocks       15 of 18 items passed
         fail slew/func/typ_1p20V_25C: 244.92 ps (at most 150), u_core.u_alignment.outstanding[46]$_DFF_PN0_/CLK; 9 of 9188 pins over
   FAIL  frozen       9 of 10 items passed
         fail clock_tree: 16 changes: spare_r2_c3_buf_0 (added), spare_r3_c3_dfrbp_0 (was on spare_r3_c3_tielo_2.L_LO,
              is on spare_r2_c3_buf_0.X), ... and 11 more

* Hold into the base's ALARM registers: the four DELAY_WARN clock buffers hung on the ALARM
  gate's output with their wires made its edge slower (0.34 ns of slew at fast on the
  placement estimate), so the ALARM registers' own clock came later and the base's paths
  into them lost their hold margin. Fix: one spare buffer beside the gate takes the new
  branch.
* Removal at a DELAY_WARN register: its clock comes behind the late ALARM gate, and the
  nearest chip reset net reaches it early. Fix: two hold delays on each DELAY_WARN reset.
* Clock slew on base registers: a warning register's buffer joined an alignment leaf
  driven by buf_2 from up to 190 um away, which took that leaf's other sinks to 0.245 ns.
  Fix: the buffer may join the net one level above the leaves, and a net driven by buf_2
  counts 150 um farther than one driven by buf_4 or more.
* frozen: the tree check lists the new flops and their clock buffers, all spares of the
  change; they go under ``except`` with the reason.

Second build of the change
--------------------------

83261a7 carries the fixes above, four hold delays on each set path and three on each
clear bit (with two, the placement estimate still read -0.131 ns at fast into a DELAY_WARN
register), and routing rounds that keep the earlier round's spares; 13fa25f leaves room
for a mux2's two pins on a reset net (the build first stopped with ``metal_eco: net21181
drives 9 loads``). ``make eco-gds THREADS=8`` with 13fa25f, on a second copy of the base's
folder:

.. code-block:: text

   metal_eco: 172 spares chosen, annealed in 200000 steps, 32134 um of half-perimeter ...
   metal_eco: routing round 0: 27 DRC markers, 11 spares with a blocked pin: ..., 4 held nets in the way:
              net17025 net17983 u_core.u_registers.read_shift\[6\] u_core.u_registers.shift\[21\]
   metal_eco: routing round 1: 9 DRC markers, 4 spares with a blocked pin: ..., 1 held nets in the way: net19203
   metal_eco: routing round 2: 3 DRC markers, 1 spares with a blocked pin: spare_r3_c5_buf_0, 1 held nets in the way:
              bank_701_0_524265
   metal_eco: routing round 3: 0 DRC markers, 0 spares with a blocked pin, 0 held nets in the way
   metal_eco: wiring of 300 nets copied from the routing session
   [INFO ANT-0002] Found 0 net violations.
   eco_fill: refilled 479 windows of 50 um

* Spares: 172 of 1,056 in 26 groups: 45 inv_2, 30 nand2_2, 28 nor2_2, 11 a21oi_1,
  18 mux2_1, 17 xor2_1, 15 buf_2, 8 dfrbp_1.
* Nets: the change touches 301 (176 new, 61 that gained a pin, 64 that lost one), and six
  held nets were routed again for room, one of them a bank gate's clock net
  (bank_701_0_524265). Every other net keeps the base's wires.
* Fill: 1,500, 1,585, 735 and 134 base fill shapes removed on Metal2 to Metal5.
* New paths on the placement estimate (``flow/metal_eco_timing.tcl``): worst setup
  +2.568 ns at slow, hold +0.277 slow, +0.053 fast, +0.137 typical. The clock pin of
  spare_r4_c4_dfrbp_0 (delay_warn_3) reads 0.236 ns at typical: its buffer's first spare
  had a blocked pin, and the nearest free buf_2 was 570 um away, since hold delays had
  taken the buffers in between. Keeping buf_2 for clocks alone (no hold delay on a buffer)
  is the next fix; it was not built.

Its sign-off (``signoff run signoff/toubkal_eco.toml -j 14 --record``, 70 minutes; the
figures under the name toubkal_eco in runs/signoff.csv):

.. code-block:: text

   FAIL  slack        57 of 60 items passed
         fail hold/func/fast_1p32V_m40C: -0.018317 ns (at least 0), u_core.delay_alarm[2]$_DFF_PN0_/Q to
              u_core.u_registers.alarm[2]$_DFF_PN0_/D; 2 of 19719 endpoints miss, by 0.03416 ns in all
   OPEN  clocks       15 of 18 items passed
         fail slew/func/typ_1p20V_25C: 174.66 ps (at most 150), spare_r4_c4_dfrbp_0/CLK; 3 of 9188 pins over
   PASS  frozen       11 of 11 items passed
         note: clock_tree: frozen.except allows 17 changes
   PASS  drc          3 of 3 items passed
   PASS  lvs          23 of 23 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power, ir, rtl, mutants, lock, design, size, structure, antenna, placement, bench, crossings,
         parasitics, grid, corners, macros, constrained, exceptions, sdc, coverage
   FAIL  goals        6 of 9 items passed
         fail setup_slack_ns: 0.06673 (at least 0.073)
         fail hold_slack_ns: -0.018317 (at least 0.031)
         fail nets_rerouted: 306 (at most 301)
   SIGNOFF FAIL toubkal_eco (not signed off): 25 passed; failed: slack, goals; open: routing, clocks, electrical

* Equivalence with the synthesis of the patched RTL passes, and so do DRC, LVS and the
  bench on the final netlist: the change is the specified logic, in metal only. cells
  added, removed, moved and resized are all 0.
* New register paths with sign-off's parasitics (``make eco-timing``): worst setup
  +2.252 ns at slow (the specification's +1.0 ns met), hold +0.424 ns slow, +0.244
  typical, +0.147 fast. Worst setup over the chip +0.067 ns (base +0.093), power 208.0 mW
  (base 207.9).
* ``make power-checks`` on the change with its sign-off's power and drop: idle 2.437 mW,
  8.5% of the workload's 28.551 mW; current density 14.5% of the limit at worst; static
  drop 0.360% at 1.25 times the workload's power. All passed.
* The misses stand in signoff/pending with their figures: the hold row, the three goals,
  and the change's clock pin under the clock slew row.
* Hold: one base path into the ALARM registers is 18 ps short at fast. The ALARM gate's
  output still carries the wire to the change's clock buffer beside it, 300 um away at
  spare_r6_c4, since the nearer buffers had been left out for blocked pins or taken.
* Clock slew: the pending row for clock slew now names this pin as well. Both misses
  share one cause, buf_2 spares spent as hold delays, and one fix: keep buf_2 for clock
  buffers. That build was not run.
* frozen passes with the change's eight flops and nine clock buffers under except.
* Our own checks on this build passed: scan shift (26,000 bits, chains unchanged),
  four-state on the patched RTL, top layer (59,102 routed signal nets), spare cells
  (172 used, the rest as planned), pinout (equal to doc/pinout.rst) and views (every
  view built and read back).

Not run
-------

* The release build: ``make signoff THREADS=8 SIGNOFF_JOBS=12`` from an empty build folder,
  which builds the base and the change and signs off both.
* On the first build, our own checks that ran passed: scan shift (26,000 bits, the chains
  unchanged), four-state on the patched RTL, top layer (59,082 routed signal nets),
  pinout (equal to doc/pinout.rst) and spare cells (151 used, 905 free). The spare cell
  check first failed on it, taking a used spare's input left on its own tie (an a21oi_1
  as a NAND2, an xor2_1 or mux2_1 as a hold delay) for a fault; it now allows that and
  asks for at least one input from the design. ``make spare-cells-used-bad`` shows it
  failing on a copy of the second build with a used spare's design input floating
  (``spare_r3_c3_nand2_0/A``).
