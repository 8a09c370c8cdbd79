Release 1.3 build
=================

Release 1.3 rebuilds every layer. Its RTL holds the 1.2 change (DELAY_WARN and REVISION,
now 0x0002) and the fix of design review E5, and its flow bounds data transitions, gives
the tree's stray registers leaf buffers of their own and leaves room beside the spare
groups that a metal change draws on.

RTL and bench
-------------

The 1.2 patches went into rtl/, model/ and tb/ unchanged, and the 1.2 testbench is the
locked one. The new cases live in the reference model's scenarios. Each was run on the
1.2 RTL (the folded change with REVISION at 0x0002, and a copy at 0x0001 for the REVISION
reads), with the bench's error limit raised where an earlier E5 failure in the same run
would hide it.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Case
     - Run
     - First failing line on the 1.2 RTL
   * - group 3 = members 8 and 9, member 9 at SQ 0 and 300 bursts behind
     - delay
     - ``output slot 8: member 8: payload that is neither filler nor the member's data``;
       with the limit raised ``byte 272 of multiframe 202 is 00, expected 99``
   * - base + SQ past slot 11 (member 10 at SQ 7 in group 1, base 5)
     - pointer
     - ``output slot 5: member 3: byte 272 of multiframe 202 is 00, expected 08``
   * - slot taken by a lower member (member 9 joins group 0 at SQ 0)
     - chip_reset
     - ``output slot 0: member 0: byte 32 of multiframe 204 is dc, expected d7``
   * - member enabled late, SQ still 0 (member 9 joins running group 1, never locks)
     - core_reset
     - ``register 04 reads 0640, expected 0600 under mask 07ff``
   * - DELAY_WARN on a running group with a slotless member (member 11 in group 1)
     - groups
     - ``output slot 6: member 4: byte 272 of multiframe 202 is 00, expected 6d`` (E5 fails
       first, so the warning part is not seen to fail alone on 1.2)
   * - REVISION after power-on, line, core and chip reset
     - line_reset, core_reset, chip_reset
     - ``register 07 reads 0001, expected 0002``; ``REVISION read just after reset gives
       0001, expected 0002``
   * - two members at one SQ: slot 8 carries only member 8's bytes for 100 bursts
     - delay
     - ``output slot 8 carried 30 checked payload bytes ..., fewer than 1768``
   * - a member loses its slot by a base change, the others go on (GROUP_CFG[0] base 0 to 9)
     - delay
     - ``output slot 9 carried 0 checked payload bytes ..., fewer than 2882``
   * - a slotless slowest member through a mid-traffic core reset
     - core_reset
     - ``output slot 1: member 1: byte 15 of multiframe 202 is f5, expected f0``
   * - a slotless slowest member makes no justification
     - delay
     - passes on 1.2 as well, so it is not seen to fail
   * - a member gains its slot in a running group (member 8 disabled, member 9 takes slot 8)
     - delay
     - ``output slot 8 made 0 positive and 1 negative justifications``; the same on the first
       fix of E5, which found design review F8

The first fix of E5 (944862f) skipped a slotless member's bursts and returned its credit
on the frees of its group's lowest slot owner. The last case then failed on it as on 1.2,
so the fix of 09ff384 replaced it: such a member takes fills, and the output steps its
slice with the group's slice pointer each column. All twelve runs pass on that RTL (88 to
115 s together on a loaded machine, against sign-off's 40 s guideline).

Sign-off's mutant run on the RTL of 944862f left one survivor, ``frames_since_j1[1]`` stuck
at 0 in the member update. Its only use is ``frames_since_j1 >= 4``, which reads bit 2
alone, so the mutant changes nothing. A Yosys miter of the module against the mutant
(``sat -prove``) found no difference, and the same miter with bit 2 stuck found one. The
case it stands for, a member that loses lock after its J1 is missing from whole bus
frames, is in the h4 run, and a copy of the RTL with bit 2 stuck fails it (``register 05
reads 0deb, expected 0d6b``).

Trials
------

Two trials judged the flow before the release build, each built from an empty folder at
THREADS=8 and read by ``signoff run signoff/toubkal.toml --only slack,clocks,electrical``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - t1: 1.2 flow
     - b1: 1.3 flow
     - Target
   * - setup at slow, func / mbist / scan (ns)
     - +0.276 / +0.276 / +0.246
     - +0.425 / +0.425 / +0.210
     - +0.15
   * - hold (ns)
     - +0.050
     - -0.000 (before the last repair round)
     - +0.04
   * - worst clock pin at typical
     - 152.03 ps, 2 pins over 140
     - 126.66 ps
     - 140 ps
   * - SDRAM outputs at slow (own timing, ns)
     - +0.500
     - +0.393
     - +0.35
   * - SDRAM pad register offsets, slow (ns)
     - 3.405 to 3.634
     - 3.365 to 3.668
     - within 300 ps
   * - cells, standard-cell area
     - 60,060, 1.113 mm2
     - 62,344, 1.141 mm2
     -

In t1 the tree builder had left registers on trunk nets that run on to the next buffers
hundreds of um away, as on the 1.2 base (u_core.u_reorder.output_enable there,
u_core.scheduler_busy here, on a sg13g2_buf_4 net even after sizing to sg13g2_buf_8). The
tree stage now gives each such register a leaf buffer of its own (21 in b1), and the clock
ECO splits a slow leaf whose sinks lie over 150 um apart (10 in b1).

The transition bound of 0.64 ns is the kit's table point past which a small gate's delay
doubles (nand2_1 at 23 fF: 0.47 against 0.20 ns at slow), and the setup of the clock gates'
enable grows from 0.30 to 0.46 ns. In t1 the worst enable paths had edges of 1.25 to 1.6 ns
(nand2_1 driving 135 to 173 fF, nor3_1 80 fF). From t1 to b1 the bound cost 2,284 cells
(+3.8%; 2,475 more buffers, 115 fewer delay cells, 76 fewer diodes) and 27,500 um2 (+2.5%),
and setup at clk rose at every stage: placement +0.868 to +1.690 ns, tree +0.152 to
+0.583, global route -0.424 to +0.061, the ECO's input +0.088 to +0.538. It first stood in
the constraints that the sign-off modes read too, where sign-off held the 6,434 bond pad
pins on the pads' outside nets to it at slow (2.0 to 2.6 ns from the board), so it stands
in the flow's constraints alone (design review F3), and the flow's routed check leaves the
bond pads out.

b1's ECO stopped in its last repair round (EST-0104 inconsistent parasitics state) when a
hold delay was inserted after a driver had been resized; the round now inserts its delays
first and resizes by the database. That order was tried on b1's database in a session of
its own (five delays and one resize), not in a whole build before the release build.

First release build (09ff384)
-----------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=7`` ran from an empty build folder in a clean
checkout of 09ff384 (build at 23:17, sign-off from 01:00). Its stages up to the route stage
are byte-equal to those of a second build of the same commit (1_synth.v to 6_route.odb,
sha256 compared stage by stage; route c1f631ae...), which was stopped in its ECO stage once
the first build's miss below was known.

The ECO stage's repair round could not mend one hold miss: ``eco: routed hold miss at
u_core.u_reorder.u_fetch.word_buffer[7].entry_0[1]$_DFF_P_/SCD (-0.397 ns, setup slack 8.955
ns): no delay cell fits, left``. Sign-off read it in every mode:

.. code-block:: text

   fail hold/func/slow_1p08V_125C: -0.34788 ns (at least 0), u_core.u_reorder.u_reorder_2.dout_q[30]$_DFF_P_/Q
        to u_core.u_reorder.u_fetch.word_buffer[7].entry_0[1]$_DFF_P_/SCD; 1 of 19926 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.064314 ns (at least 0), the same path
   fail port_skew/scan/slow_1p08V_125C/clk: 2.0071 ns (at most 1.5), u_core.u_scheduler.u_sequencer.delay[7]$_DFF_PN0_/CLK
        at 2.584, mean 4.591; 1 of 14 port registers over

The first is a scan link from a register behind the reorder SRAM's late clock branch into
the fetch unit's word buffer. One sg13g2_dlygate4sd3_1 gives about 0.28 ns at fast, so
e773fce lets the repair round put a chain of up to three of the largest delay cell ahead
of such a pin. The second is the head of scan chain 1, which the tree builder put on the
register branch at the SDRAM corner, about 2 ns early; it is on the pending list, since a
mend needs the tree stage again.

Other figures of this build, read before its sign-off had ended:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First release build
     - Target
   * - worst setup at slow, scan mode (tester input lin_data[1] into data_q[1] under the
       10 ns bound, through five hold delay cells)
     - +0.117 ns
     - +0.15 ns (missed, pending)
   * - sd_dq[0] output at slow (output enable from sd_dq_oe[0]), sign-off's report
     - +0.310 ns
     - +0.35 ns (missed)
   * - SDRAM pad register offsets, own timing with sign-off's parasitics
     - 3.391 to 3.685 ns slow (293 ps), 1.393 to 1.453 ns fast
     - 3.0 to 4.5 slow and 1.2 to 4.2 fast, within 300 ps
   * - line output register offset at fast
     - 1.573 ns and more
     - at least 1.5 ns
   * - scan shift (own check)
     - 8 chains, 2,313 bits checked, pass
     - every register in a chain
   * - spare cells (own check)
     - 66 groups, 1,056 cells, 1.12% of 1.163 mm2, 22 groups with room for wires
     -
   * - top signal layer (own check)
     - 63,078 routed signal nets, none above Metal5 outside the pads
     -

The sd_dq output enable miss follows the transition bound: in t1, without it, the same
output read +0.500 ns in our own timing. Checks passed in this sign-off: lock, design,
size, structure, placement, equiv, antenna, crossings, bench, grid, parasitics, corners,
coverage, exceptions, constrained, sdc, lvs, macros, drc and power; electrical and routing
are open on their standing rows. make signoff-layout-checks passed (floorplan, scan shift,
four-state, top layer, spare cells, pinout).

The sign-off run ended SIGNOFF FAIL with 24 checks passed (gatesim 24 of 24, rtl, mutants
with survivors 14, 19 and 92, IR 0.304%, power 208.67 mW among them), failed on slack and
goals (the hold path above), clocks (the port skew above) and the setup goal, and open on
routing and electrical (the standing rows). The worst clock pin read 139.50 ps at typical.
The power checks after it: idle 2.529 of 29.178 mW of standard-cell power (8.7%), drop
0.380% at 1.25 times, current density 16.5% of the limit, all passed; ``make power-groups``
failed with the clock network at 12.311 mW (3,614 cells) against 11.88 mW.

Build of e773fce
----------------

``make signoff THREADS=8 SIGNOFF_JOBS=7`` ran from an empty build folder in a clean
checkout of e773fce (build from 00:49, sign-off from about 02:28); the checkout was brought
to b7e5166 before its sign-off started, a commit that changes only this record and the
pending list, no input of any stage. Its route database is byte-equal to the first
release build's (c1f631ae...). The ECO's repair round put two sg13g2_dlygate4sd3_1 ahead
of word_buffer[7].entry_0[1]/SCD and closed with ``eco: routed wires: 0 slew or capacitance
misses off the pads, 0 hold misses``.

Checks read from its sign-off log before the run had ended: slack 60 of 60 passed (every
mode and corner, hold included), clocks open only on the scan chain head's port skew,
electrical and routing open on their standing rows, and lock, design, size, structure,
placement, equiv, antenna, bench, grid, crossings, parasitics, corners, coverage, macros,
exceptions, constrained, sdc, drc, lvs and power passed. A second build of the same flow
reran the ECO and finish stages in the folder of the stopped second build of 09ff384, whose
stages through routing equal this build's.

Repeatability
~~~~~~~~~~~~~

The second build of the e773fce flow gave byte-equal databases: 6_1_eco.odb (sha256
5af1f22b...) and 7_final.odb (sha256 b4f34034...), and ``make repeat-check`` on the two
final databases printed ``repeat: the two databases agree in every instance, master, place,
orientation, pin and wire``. The two GDS files first differ at byte 18, in the library's
creation date of the header; the layout inside was not compared apart from that.

Its sign-off ended ``SIGNOFF OPEN toubkal (not signed off): 25 passed; open: routing, clocks,
electrical, goals``. Every failed item stands on a pending row: the two standing rows, the
scan chain head's port skew (2.007 ns) and the setup goal (+0.117 ns in scan mode). Hold
+0.044 ns at worst (goal +0.04, met), setup +0.310 ns in func and MBIST at slow (sd_dq
output enable), worst clock pin 139.50 ps at typical, power 208.67 mW, IR 0.304%, gatesim
24 of 24, rtl, equiv, LVS and DRC passed. Mutants passed with survivors 14 (equivalent)
and 19; the h4 case of 77bd000 caught 92. runs/signoff.csv now holds this run's figures.
Its own power checks were still running when this record was written; those of the first
build (same cells but for three delay cells) are above.
