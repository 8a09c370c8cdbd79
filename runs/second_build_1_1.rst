Second 1.1 build and the release build
======================================

Four whole runs after the 1.1 clean build (runs/clean_build_1_1.rst), each ``make signoff THREADS=8`` in a
clean checkout under the project's usual place:

- the fix build: commit 9456e47 (the 1.1 flow with the fixes of ea21c25) from an empty build folder. Its
  ECO stopped; it was not continued.
- the second 1.1 build: commit 29b9c09 (the clock tree of runs/clock_power.rst, the Activ fill in the
  middle of each step box, the clock ECO's own sizing cell) from an empty build folder, ``SIGNOFF_JOBS=12``.
- the release build: commit 83abbad in a new checkout, whose build folder was a copy of the second build's.
  The commits between change only the ECO stage's inputs (the routed-wire repair, the extraction in a
  session of its own, the scan tester's constraint), the power scripts and the documents, so synthesis to
  the clock ECO were up to date by their content hashes, and the ECO, finish, views and sign-off ran again.
- the clean build of 83abbad: the release build's commit from an empty build folder, ``SIGNOFF_JOBS=12``,
  as the release asks.

Fix build
---------

Its tree stage equalled the 1.1 clean build's but for 1 ps in one SDRAM offset mean. Its ECO's check on
the rerouted wires found one hold miss (sd_addr_core[0] D, -0.005 ns at fast), and the repair round then
stopped with ``[ERROR EST-0104] inconsistent parasitics state``, after the global-route estimate that was
meant to prevent it (``Missing route to pin`` on the antenna diodes and the new cells). Two trials on its
saved routed database in a session of their own (the ECO's procedures, the same extraction) showed:

- the resizer cannot be used there, so the round now mends by hand: a slew or capacitance miss sizes its
  driver up, a hold miss gets the smallest delay cell that covers it at fast where setup allows;
- the first trial then stopped in the round's detailed route with ``[ERROR DRT-1010] Unsupported
  non-orthogonal wire`` on sd_dq_out[11] and sd_dq_out[15], nets that nothing had touched: the extraction
  earlier in the same session had rewritten their wires. The extraction now runs on the saved database in
  a session of its own (``flow/eco_extract.tcl``), and the ECO reads its files;
- the second trial mended the miss with one sg13g2_dlygate4sd1_1 (``eco_routed_hold27320``), routed the
  two nets again (0 markers after the router's passes and one antenna round), extracted in its own session
  and found no miss.

Second 1.1 build
----------------

=====================  ============================================================================
Stage                  Figures
=====================  ============================================================================
place                  4_place.odb byte for byte equal to the place trial of the ea21c25 fixes
tree                   clk setup +0.315 ns, hold +0.048 ns, 1,447 hold buffers on the placement
                       estimate; SDRAM offsets 3.492 to 3.688 ns at slow (196 ps), line output
                       3.463 to 3.509, line input 2.877 to 3.094
route                  global route clk -0.164 ns (one endpoint), hold -0.256 ns, sd_clk +0.018 ns;
                       detailed route 0 markers
clock ECO              11 clock cells sized up to sg13g2_buf_8 for clock pin slew at slow
ECO                    357 buffers on 38 nets, 182 hold buffers, 26 buffers on 27 nets; ``eco: routed
                       wires: 0 slew or capacitance misses off the pads, 0 hold misses``; closing
                       report clk +0.230 / +0.029 ns (setup / hold)
final database         58,419 cells, 1.093 mm2 of standard cells and 0.013 mm2 of spares; 1,930
                       delay cells
=====================  ============================================================================

Sign-off (signoff 1.6d, ``-j 12``): ``SIGNOFF FAIL toubkal (not signed off): 26 passed; failed: slack;
open: routing, electrical``. Its figures are in runs/signoff_1_1_second_build.csv.

- slack: hold in scan mode at slow at three scan chain heads, fed from the scan inputs: lin_data[4] to
  u_core.u_alignment.queued_position[151] SCD -0.335 ns, lin_data[7] -0.158 ns, lin_data[5] -0.051 ns.
  The flow times the line inputs against lin_clk only and holds no hold relation between lin_clk and
  clk, so no repair had ever looked at the tester's change against the chain heads' clk; the lighter tree
  clocks them later at slow. The flow's own timing of the final database with the tester's change on clk
  read the same three at -0.382, -0.202 and -0.093 ns, and a fourth at -0.004.
- routing: the top_layer tool row (68 ports on their bond pads on TopMetal2), tried again with signoff
  1.6d; the rest passed: no Min_Area marker now that the ECO saves ahead of its extraction.
- electrical: the sd_dq pad capacitance row (16 pins at 10.36 to 10.39 pF).
- grid, ir and drc passed: the spares' supply pins are connected (``make spare-cells``, which now looks at
  them, passed on the final database), the global Activ density passed with the fill's origin set for
  each free area, and the Metal2 markers of the 1.1 clean build did not come back.

Other sign-off figures: setup at slow +0.428 ns on register paths (a bank gate's enable), output setup
+0.010 ns (sd_dq[14]); hold +0.052 ns at fast (func and scan), +0.095 ns at slow in func; power 207.84 mW;
IR drop 0.287% VDD, 0.186% VSS; clocks passed, clock pin slew at typical included; lvs 23 of 23; bench 16
of 16; gatesim 24 of 24.

SDRAM outputs at slow: sd_dq[14] +0.010 ns, sd_addr[8] +0.282 ns, sd_addr[0] +0.368 ns, every other +0.43
ns or more, against the +0.35 ns aimed at. sd_dq_out[14] is 183 um from the core-side pin of its pad: the
pad faces the SRAM u_core.u_reorder.u_reorder_3, which fills the core's east edge from y = 1,900 to 2,237
um, and detailed placement moved the register from its global-placement point inside the SRAM to the row
above it. Its Q drives 112 fF round the SRAM to a buffer and the pad, and its clock came 3.82 ns after the
sd_clk pad input in sign-off's path (the flow's own offsets read 3.363 to 3.622 ns for the 53 SDRAM
registers, 259 ps).

Release build
-------------

ECO: 357 buffers on 38 nets, 188 hold buffers (six more than the second build, at the scan chain heads),
27 buffers on 28 nets; ``eco: routed wires: 0 slew or capacitance misses off the pads, 0 hold misses``,
so no routed repair round ran; closing report clk +0.227 / +0.027 ns. Final database: 58,426 cells,
1.093 mm2 of standard cells, 1,936 delay cells.

Sign-off (signoff 1.6d, ``-j 12``): ``SIGNOFF OPEN toubkal (not signed off): 27 passed; open: routing,
electrical``, the two rows of the pending list: the top_layer tool row (tried again, the same 68 port
nets on their bond pads) and the sd_dq pad capacitance (16 pins at 10.36 to 10.39 pF). Slack passed in
every mode and corner. Its figures are in runs/signoff_1_1_release_build.csv.

- Setup at slow: +0.157 ns at sd_dq[14] (an output), +0.282 ns at sd_addr[8], register paths +0.410 ns
  (a bank gate's enable), scan +0.251 ns (lin_data[0] into the framer at the tester's change).
- Hold: +0.041 ns at fast (a scan shift path into u_core.output_data[7]), +0.086 ns at typical, +0.133
  ns at slow; the scan chain heads at slow +0.838 ns at worst (lin_data[4]).
- Clock network power 11.86 mW of 207.88 mW (``make power-groups``); IR drop 0.282% VDD, 0.186% VSS.
- Port register offsets on the final database (``flow/clock_offsets.tcl`` with sign-off's parasitics of
  each corner): SDRAM 3.396 to 3.617 ns at slow (221 ps) and 1.363 to 1.492 ns at fast (129 ps); line
  output 4.008 to 4.036 and 1.628 to 1.638 ns; line input 2.459 to 2.557 and 0.984 to 1.019 ns.
- Passed besides: lock, design, size, structure, placement, antenna, bench (16 of 16), equiv, crossings,
  parasitics, corners, grid, clocks (clock pin slew at typical in every mode), constrained, exceptions,
  sdc, coverage, macros, power, drc, lvs (23 of 23), ir, mutants, rtl, gatesim (24 of 24) and goals.

Own checks in the same ``make signoff``, which ended ``make signoff: every step passed``: ``make views``
(every view built and read back), the floorplan check, ``make scan-shift`` (``SCAN SHIFT PASS: 8 chains,
2300 bits checked``), ``make four-state`` (and its run without reset failed, as it must), ``make
power-checks`` (idle 2.416 mW, 8.5% of the workload's 28.485 mW of standard-cell power; no segment or via
over 70% of its current limit, the highest 14.4%; static drop 0.353% at 1.25 times the workload's power),
``make top-layer`` (59,030 routed signal nets, none above Metal5 outside the pads), ``make spare-cells``
(66 groups, 1,056 cells, 1.17% of 1.113 mm2, supply pins included) and ``make pinout`` (doc/pinout.rst
unchanged). The second 1.1 build's own checks gave the same results (idle 8.5%, highest current 14.4%,
drop 0.358%) but for sign-off's verdict.

Clean build of 83abbad
----------------------

Placement came out byte for byte equal to the second build's, and the tree stage and global route
repeated its figures (clk +0.315 ns at the tree stage, 1,447 hold buffers; clk -0.164 ns at global route).
The databases from the tree stage on differ in their bytes, as between earlier builds (design review
C10), and the ECO then came out a little otherwise: 354 buffers on 35 nets, 182 hold buffers, 25 buffers
on 26 nets, no miss on the rerouted wires, closing report clk +0.354 / +0.030 ns; 58,415 cells, 1.093 mm2,
1,930 delay cells.

Sign-off's slack check failed: output setup at slow, func and mbist, sd_dq[14] -0.0019 ns (sd_addr[8]
+0.280 ns, sd_addr[0] +0.366 ns). Every other slack item passed: register paths +0.555 ns at slow, hold
+0.047 ns at fast, the scan chain heads +0.138 ns at slow at worst (u_core.u_scheduler.g_bank[2] from
lin_data[3]). So the same flow gave sd_dq[14] +0.010 ns, +0.157 ns and -0.002 ns in three builds: its
register stands 183 um from its pad behind the SRAM (design review C18), and its output path moves with
each ECO's result. The check is a miss of the release's own build, and 1.1 is not released. Its verdict:
``SIGNOFF FAIL toubkal (not signed off): 26 passed; failed: slack; open: routing, electrical``, the
open items the two pending rows; figures in runs/signoff_1_1_clean_83abbad.csv.

