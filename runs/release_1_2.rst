Release 1.2 metal change
========================

Release 1.2 adds ALARM.DELAY_WARN and REVISION to the base in metal only
(specification, Release 1.2 metal change). This record covers the base's
sign-off, six builds of the change on it, and the release build, which built both from
an empty folder and signed both off.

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

Third to sixth builds of the change
-----------------------------------

Each build below ran ``make eco-gds THREADS=8`` on a copy of the base's build folder (the
base of f346c9e, equal to that of the release build), and then ``signoff run
signoff/toubkal_eco.toml --only frozen,slack,clocks,antenna -j 6`` with its own --out. Each
was judged at sign-off's parasitics, and the next build carries every fix that its paths
and wires showed.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 14 30

   * - Build
     - Change to the script
     - Setup, slow
     - Hold and removal
     - What the paths showed
   * - third (88f5ecc, 8a32ac9)
     - buf_2 spares kept for clock buffers; a spare whose input breaks an antenna rule after
       detailed routing is left out of the next round (the first try stopped on 200.30
       against 200 at an a21oi_1 input; jumper repair after detailed routing inserted
       nothing)
     - +0.033 ns
     - hold -0.016 ns fast (alarm[2], alarm[3])
     - two new nets ran 174 and 168 um beside the clock root's trunk on Metal3 at the
       layer's own spacing, where the base kept the trunk's rule of twice that: +26 fF on
       clknet_0_clk_root24650, 60 ps off the worst path. The ALARM gate's branch buffer
       stood 290 um from the gate
   * - fourth
     - obstructions along the sides of the base's clock wires with a non-default rule on
       Metal3 to Metal5, as wide as the rule's extra spacing; hold delays on alarm[0] to [3]
     - +0.079 ns
     - removal -0.026 ns slow at warn_3; hold +0.023 fast into alarm[4]
     - the trunk's capacitance back to the base's (57.6 against 57.2 fF); the branch
       buffer of warn_3 185 um from its flop
   * - fifth
     - hold delays on all seven ALARM bits; three reset delays per warning register
     - +0.017 ns
     - hold +0.0315 ns, removal met
     - on the base's worst path a nor3_1 drives 75 fF with a 1.5 ns edge at slow; a new
       net 212 um beside it on Metal5, 0.64 um away, added 3.4 fF and 50 ps
   * - sixth (ee5d57c)
     - bands 0.84 um wider beside the wires of the base's 193 nets on paths under 0.6 ns
       (``flow/metal_eco_critical.tcl`` reads them from the base with its own extraction);
       up to eight routing rounds
     - +0.063 ns
     - hold +0.053 ns fast, removal +0.073
     - the same nor3_1 net gains 1.1 fF from wires beside and across it (16 ps), and the
       clock leaf above the launching gate 2.6 fF (6 ps)

The sixth build's routing:

.. code-block:: text

   metal_eco_critical: 193 nets on 71 endpoints' paths under 0.6 ns
   metal_eco: 183 spares chosen, annealed in 200000 steps, 41519 um of half-perimeter ...
   metal_eco: 332 nets touched, 187 of them new
   metal_eco: 58788 nets held as special wiring, 2084 obstructions beside clock wires and 193 nets of the base's slowest paths
   metal_eco: routing round 0: 31 DRC markers, 13 spares with a blocked pin: ..., 4 held nets in the way:
              net17025 u_core.u_registers.alarm\[4\] u_core.u_registers.read_shift\[6\] u_core.u_registers.shift\[21\]
   metal_eco: routing round 1: 11 DRC markers, 4 spares with a blocked pin: ..., 1 held nets in the way: bank_701_0_524265
   metal_eco: routing round 2: 0 DRC markers, 0 spares with a blocked pin, 0 held nets in the way
   metal_eco: routing round 2: antenna rule broken at spare_r2_c3_buf_0/A spare_r6_c2_buf_0/A
   metal_eco: routing round 3: 0 DRC markers, 0 spares with a blocked pin, 0 held nets in the way
   metal_eco: routing round 3: antenna rule broken at spare_r2_c2_buf_0/A
   metal_eco: routing round 4: 0 DRC markers, 0 spares with a blocked pin, 0 held nets in the way
   metal_eco: wiring of 336 nets copied from the routing session
   [INFO ANT-0002] Found 0 net violations.
   eco_fill: Metal2 removed 2062 added 1681 in 221 windows, window density 38.7% before, 37.3% after, lowest 31.6%
   eco_fill: Metal3 removed 2334 added 1601 in 253 windows, window density 40.0% before, 38.4% after, lowest 31.2%
   eco_fill: Metal4 removed 836 added 346 in 143 windows, window density 39.9% before, 37.9% after, lowest 31.0%
   eco_fill: Metal5 removed 309 added 68 in 59 windows, window density 39.9% before, 37.9% after, lowest 30.9%

* Spares: 183 of 1,056 in 37 groups: 45 inv_2, 31 nand2_2, 27 nor2_2, 11 a21oi_1,
  26 mux2_1, 26 xor2_1, 9 buf_2 (clock buffers only), 8 dfrbp_1. By function: 52
  inverters (41 of them Q_N copies), 32 NAND2, 25 NOR2, 5 A21OI, 2 OR2, 1 AND2, 49 hold
  delays, 9 clock buffers and 8 registers.
* Nets: the change touches 337 (187 new, 68 that gained a pin, 82 that lost one), and
  five held nets were routed again for room; sign-off counts 341 nets rerouted. Every
  other net keeps the base's wires.
* The clock buffer of the ALARM branch still stands far from the ALARM gate (spare_r6_c1,
  570 um): the nearer buffers were left out for pins blocked by held metal or antenna
  ratios. The seven hold delays on the ALARM bits' D pins make up for the later ALARM
  clock; this wire is the cause of the remaining removal and hold figures near the
  ALARM register, all met.
* New register paths with sign-off's parasitics (``make eco-timing`` on the partial run's
  extraction): worst setup +2.273 ns at slow (the specification's +1.0 ns met), hold
  +0.214 slow, +0.121 typical, +0.036 fast. Clock pin slew of the new registers at most
  0.141 ns at typical (spare_r4_c4_dfrbp_0), under 150 ps.
* Worst setup over the chip +0.063 ns against the goal of +0.073: missed by 10 ps, on
  the pending list with its cause. Hold +0.053 ns meets its goal (+0.031).

Release build
-------------

In a clean clone of the repository at 88f5ecc, with an empty build folder, ``make signoff
THREADS=8 SIGNOFF_JOBS=7`` started at 14:55 and finished the base at 15:59 (64 minutes). Its
7_final.odb has sha256 90da7c8bc912f736..., equal to both repeatability builds. While the
base was built, the change's script moved on (8a32ac9 and ee5d57c, which change no base
stage's input), so the checkout was pulled to 8a32ac9 during the base stages, the change's half of the
command was stopped at its first routing round, and the checkout was pulled to ee5d57c
while the base's sign-off ran (it read the pending list of 8a32ac9, whose base rows differ
from ee5d57c's only in wording). ``make signoff-base`` ran to its end within the first
command:

.. code-block:: text

   PASS  slack        60 of 60 items passed
   OPEN  clocks       15 of 18 items passed
         fail slew/func/typ_1p20V_25C: 151.85 ps (at most 150), u_core.u_reorder.output_enable$_DFF_PN0_/CLK; 2 of 9180 pins over
   OPEN  routing      5 of 6 items passed
         fail top_layer: 68 nets above Metal5: clk on TopMetal2 at 1825.000 2534.000 um, ...
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          23 of 23 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF OPEN toubkal (not signed off): 26 passed; open: routing, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
   idle_power: PASS: idle 2.437 mW is 8.5% of the workload's 28.515 mW of standard-cell power, limit 15%
   electromigration: PASS: 0 segments or vias over 70% of their limit; highest 14.4% of the limit
   ir_figure: PASS: 0.358% at 1.25 times the workload's power, limit 2%
   top_layer: 58892 routed signal nets, 0 signal shapes above Metal5 outside the 282 pad and bond pad cells, 0 inside them
   spare_cells: 66 groups, 1056 cells, 13052.8 um2, 1.18% of 1.107 mm2 of standard cells
   make signoff-base: every step passed

Its figures equal those of the earlier base sign-off, so runs/signoff.csv (name toubkal)
did not change. The top_layer item, a tool row, was also run alone on that base with
signoff 1.6d after the tool's notes asked for tool rows to be tried again: the same 68
ports on their bond pads, and the check's own description says that ports count too. The
row stays, with the project's ``make top-layer`` standing in.

``make signoff-eco THREADS=8 SIGNOFF_JOBS=8`` at ee5d57c then built the change on that
base in the same folder. Its 6_1_eco.odb and 7_final.def are byte-equal to the sixth
build's. Its sign-off:

.. code-block:: text

   PASS  frozen       11 of 11 items passed
         note: clock_tree: frozen.except allows 17 changes
   PASS  slack        60 of 60 items passed
   OPEN  clocks       15 of 18 items passed
         fail slew/func/typ_1p20V_25C: 152.72 ps (at most 150), u_core.u_reorder.output_enable$_DFF_PN0_/CLK; 2 of 9188 pins over
   OPEN  routing      5 of 6 items passed (top_layer, the tool row)
   PASS  antenna, lvs (23 of 23), drc (3 of 3), power (208 mW), ir, equiv (6 of 6), rtl, mutants, gatesim (24 of 24),
         bench, coverage, lock, design, size, structure, placement, grid, crossings, parasitics, corners, macros,
         constrained, exceptions, sdc
   OPEN  goals        7 of 9 items passed
         fail setup_slack_ns: 0.062906 (at least 0.073)
         fail nets_rerouted: 341 (at most 337)
   SIGNOFF OPEN toubkal_eco (not signed off): 26 passed; open: routing, clocks, electrical, goals; not applicable: rebuilt, levels, faults, record

* Every failed item is on a pending row: the two of release 1.1, the base's clock pin
  (152.72 ps here, 151.85 on the base; no pin of the change over), and two goals, setup
  and nets rerouted, with their causes. cells added, removed, moved and resized are all 0;
  hold +0.053 ns meets its goal.
* Equivalence with the synthesis of the patched RTL, DRC, LVS and the bench on the final
  netlist pass: the change is the specified logic, in metal only. Power 208.00 mW (base
  207.90). Its figures are runs/signoff.csv, name toubkal_eco.
* Our own checks in the same command: all passed (``make signoff-eco: every step passed``):
  views (every view built and read back), ``make eco-timing`` (new register paths +2.273 ns
  setup at slow, hold +0.214 slow, +0.121 typical, +0.036 fast), scan shift (8 chains, 2,300
  bits, the chains unchanged), four-state on the patched RTL, power checks (idle 2.437 mW,
  8.5% of the workload's 28.551 mW; current density 14.5% of the limit at worst; static drop
  0.359% at 1.25 times the workload's power), top layer (59,114 routed signal nets, none
  above Metal5 outside the pads), spare cells (183 used, 873 free, the rest as planned) and
  pinout (equal to the base's).

Not run
-------

* A whole build from an empty folder at ee5d57c in one command: the release build above
  ran at 88f5ecc for the base and at ee5d57c for the change, in one folder.
* A stuck-at fault count of the change's logic, which scan does not reach (the eight new
  registers are on no chain).
* On the first build, our own checks that ran passed: scan shift (26,000 bits, the chains
  unchanged), four-state on the patched RTL, top layer (59,082 routed signal nets),
  pinout (equal to doc/pinout.rst) and spare cells (151 used, 905 free). The spare cell
  check first failed on it, taking a used spare's input left on its own tie (an a21oi_1
  as a NAND2, an xor2_1 or mux2_1 as a hold delay) for a fault; it now allows that and
  asks for at least one input from the design. ``make spare-cells-used-bad`` shows it
  failing on a copy of the second build with a used spare's design input floating
  (``spare_r3_c3_nand2_0/A``).
