Release 1.1 build
=================

Two whole runs after the clean build of 83abbad (record second_build_1_1), each ``make signoff THREADS=8
SIGNOFF_JOBS=12`` in a clean checkout from an empty build folder, and one stage run between them:

- the clean build of a855611: the port register changes of record pad_register_placement (pads that face
  an SRAM, the chain on an output register's Q). Its ECO stopped; sign-off did not run.
- the ECO test: that build's folder, with the ECO stage alone run again at commit 36ed651 (``make eco
  THREADS=6``; the stages before it up to date by their content hashes). It was not taken further.
- the release build: commit 36ed651 from an empty build folder. This is release 1.1.

Clean build of a855611
----------------------

Its placement came out byte for byte equal to the tree-stage trial of record pad_register_placement, and its
tree stage repeated that trial's figures (clk +0.315 ns, hold +0.049 ns at the tree stage). Global route:
clk -0.160 ns at one endpoint, sd_clk +0.105 ns (83abbad: +0.018), lout_clk +1.800 ns. The ECO's check on
its rerouted wires found three hold misses and its repair round stopped::

  eco: routed wires: 0 slew or capacitance misses off the pads, 3 hold misses
  eco: routed hold miss at sd_dq_out[12]$_DFF_PN0_/D, -0.004 ns, setup slack 2.635 ns
  eco: routed hold miss at sd_dq_out[13]$_DFF_PN0_/D, -0.002 ns, setup slack 2.689 ns
  eco: routed hold miss at u_core.output_data[3]$_DFF_PN0_/D, -0.006 ns, setup slack 6.436 ns
  [ERROR EST-0104] inconsistent parasitics state

Cause, read from OpenROAD's estimator source: the resizer's edits (replace_cell, insert_buffer) open an
incremental parasitics guard, which stops with EST-0104 when the estimator holds nets marked as edited since
its last estimate. The ECO session estimates before its own repairs; the reroute, the fill, the antenna
rounds and the held cells then mark nets, and the extraction read back from its own session does not clear
the marks. The fix build's trial (record second_build_1_1) had mended a miss in a new session, where no
estimate had run. Commit 36ed651: once the misses and their cells have been read, and before the first
edit, a placement estimate of every net clears the marks. No timing is read between that estimate and the
next extraction, which replaces it.

ECO test
--------

The ECO stage again on the clean build of a855611 (THREADS=6) ran its repair round::

  eco: routed round 0: eco_routed_hold27400 (sg13g2_dlygate4sd1_1) ahead of sd_dq_out[12]$_DFF_PN0_/D
  eco: routed round 0: eco_routed_hold27401 (sg13g2_dlygate4sd1_1) ahead of sd_dq_out[13]$_DFF_PN0_/D
  eco: routed round 0: eco_routed_hold27402 (sg13g2_dlygate4sd1_1) ahead of u_core.output_data[3]$_DFF_PN0_/D
  eco: routed repair round 0, 6 nets routed again
  eco: routed wires: 0 slew or capacitance misses off the pads, 0 hold misses

Its closing report read clk setup -0.169 ns on a clock gating check: u_core.restart_group[1] (clocked 5.14 ns
after the clk pad at slow, below the alignment unit's gate and a bank gate) to the enable of the reorder
unit's gate _96818_ (3.73 ns). After the ECO's full reroute the net of _71343_ (sg13g2_nor3_1) carried 76 fF
at 1.48 ns of slew, against 50 fF and 0.99 ns on the clean build of 83abbad, where the same path read
+0.40 ns. The round checks slew, capacitance and hold only; a setup miss that the reroute makes is left to
sign-off (design review C19). The test was not taken to sign-off.

Release build
-------------

=====================  ============================================================================
Stage                  Figures
=====================  ============================================================================
place                  4_place.odb byte for byte equal to the trial's and the a855611 build's; clk
                       setup +1.188 ns, sd_clk +0.176 ns on the placement estimate
tree                   clk setup +0.315 ns, hold +0.049 ns, 1,438 hold buffers; SDRAM offsets 3.493
                       to 3.712 ns at slow (219 ps), line output 3.463 to 3.509, line input 2.877 to
                       3.094 (the a855611 build's figures; its database bytes differ, design review C10)
route                  global route overflow 0; clk -0.160 ns (one endpoint, into sd_dq_out[1], three
                       hold delay cells on the path), hold -0.180 ns, sd_clk +0.105 ns; detailed
                       route 0 markers
clock ECO              10 clock cells sized up to sg13g2_buf_8 for clock pin slew at slow
ECO                    187 buffers on 34 nets, 186 hold buffers, 27 buffers on 26 nets; on the
                       rerouted wires five hold misses (-0.080 to -0.015 ns at fast), mended by five
                       sg13g2_dlygate4sd1_1 in one round (10 nets routed again, 0 markers), none after;
                       closing report clk -0.025 / +0.007 ns (setup on the gating check of C19 /
                       hold), register paths +0.251 ns
final database         1.092 mm2 of standard cells without spares and antenna diodes (1.106 mm2 with
                       the spares' 0.013), 1,944 delay cells, 42 scan link buffers
=====================  ============================================================================

Sign-off (signoff 1.6d, ``-j 12``)::

  SIGNOFF OPEN toubkal (not signed off): 27 passed; open: routing, electrical; not applicable: frozen,
  rebuilt, levels, faults, record

The two open items are the rows of the pending list, as in release 1.0: routing, the top_layer tool row
(tried again with signoff 1.6d, the same 68 port nets on their bond pads on TopMetal2), and electrical, the
sd_dq pad capacitance (16 pins at 10.36 to 10.39 pF). Every other check passed: lock, design, size,
placement, structure, antenna, bench (16 of 16), grid, equiv, crossings, macros, parasitics, corners, slack
(60 of 60), constrained, clocks (18 of 18, clock pin slew at typical included), exceptions, sdc, coverage,
lvs (23 of 23), drc, power, ir, mutants, gatesim (24 of 24), rtl and goals. Its figures are in
runs/signoff.csv.

- Setup at slow: +0.154 ns at worst, the gating check of C19 (own timing of the ECO read it at -0.025 ns);
  SDRAM outputs +0.497 ns at worst (sd_dq[14]); scan mode +0.258 ns (lin_data[0] into the framer).
- Hold: +0.043 ns at fast (sd_addr_core[7], in func and scan), +0.079 ns at typical, +0.102 ns at slow.
- SDRAM outputs at slow in sign-off's report: sd_dq[14] +0.497 ns, sd_dq[0] to sd_dq[3] +0.517 to +0.525 ns.
  Every SDRAM output in our own timing of the final database with sign-off's slow parasitics (``make
  port-slack``, about 35 ps under sign-off's on these paths): sd_dq[14] +0.462 ns, every other sd_dq
  +0.487 or more, sd_addr[8] +0.607, sd_addr[0] +0.671, sd_cke +0.781. Output hold at fast, the same way:
  +0.080 ns at worst (sd_dqm[0]).
- Port register offsets on the final database (``flow/clock_offsets.tcl`` with sign-off's parasitics of
  each corner): SDRAM 3.400 to 3.668 ns at slow (268 ps) and 1.410 to 1.495 ns at fast (85 ps); line
  output 4.038 to 4.080 and 1.630 to 1.649 ns; line input 2.410 to 2.549 and 0.961 to 1.007 ns.
- Power 207.91 mW at the workload; clock network 11.88 mW (3,560 cells, ``make power-groups``), 59.7% of
  1.0's 19.90 mW read the same way; IR drop 0.287% VDD, 0.188% VSS.

Own checks in the same ``make signoff``, which ended ``make signoff: every step passed``: ``make views``
(every view built and read back), the floorplan check (53.2% at global placement), ``make scan-shift``
(``SCAN SHIFT PASS: 8 chains, 2300 bits checked``), ``make four-state`` (and its run without reset failed,
as it must), ``make power-checks`` (idle 2.435 mW, 8.5% of the workload's 28.512 mW of standard-cell
power; no segment or via over 70% of its current limit, the highest 14.4%; static drop 0.358% at 1.25
times the workload's power), ``make top-layer`` (58,890 routed signal nets, none above Metal5 outside the
pads), ``make spare-cells`` (66 groups, 1,056 cells, 1.18% of 1.106 mm2) and ``make pinout``
(doc/pinout.rst unchanged).

Our own timing table of the final database with sign-off's parasitics of each corner (``make
timing-table`` with flow/timing_table.tcl as committed after the release, which adds a row over every
endpoint of each clock's path group, clock gating checks included; runs/timing_1_1/): clk setup at slow
+0.251 ns on register paths, +0.548 ns on port paths and -0.025 ns over all endpoints, the gating check of
design review C19, which sign-off reads at +0.154 ns; SDRAM outputs +0.462 ns; clk hold at fast +0.007 ns
on register paths, against sign-off's +0.043 ns. The flow reads the kit's standard-cell Liberty and
sign-off the platform's copy, with 2 to 8% more pin capacitance in the kit's file, which here made 0.18 ns
on the gating path's 8 ns. Before the added row the table counted no clock gating check, so the 1.0
tables in runs/ (timing_func_slow.txt, timing_func_fast.txt) leave them out.
