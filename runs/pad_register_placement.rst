Pad register placement
======================

In release 1.0 the global placer put each port register where its core logic pulled it. sd_addr_core[0]
ended far from its pad: 114 fF on its Q, 0.905 ns from clock to output and 4.78 ns through the pad at
slow, against about 3.8 ns for its neighbours. Sign-off read +0.124 ns of setup on sd_addr[0] at slow,
+0.361 ns on sd_cke and +0.40 to +0.96 ns on the other SDRAM outputs.

Fix
---

flow/port_registers.tcl finds every port register from its pad by query (the SDRAM, line output and
line input registers, up to three logic levels from the pad pin) and, at global placement and before the
scan chains are stitched by place, puts each register of one pad 4 um inside the core edge at that pad's
core-side pin, the registers of one pad one behind the other. The place stage fixes them once legal. The
global placement log reads, for example::

  place: sd_addr_core\[0\]$_DFF_PN0_ beside u_pad_sd_addr_0 (south side) at 1470.9 355.5
  place: sd_dq_oe\[0\]$_DFF_PN0_ serves 16 pads and stays where global placement put it
  place: sd_dqm_core\[0\]$_DFF_PN1_ serves 2 pads and stays where global placement put it

71 registers moved; two that synthesis merged for several pads stayed. A first trial moved those two
to the middle of their pads' pins: the sd_dq enable then missed setup to sd_dq[15] by 0.10 ns at slow
on the tree stage's estimate and the sd_dqm register by 0.30 ns at placement, since the sd_dqm pads stand
at both ends of the east side (design review C3). A second trial placed the registers after the scan
chains were stitched, which lengthened the chains' wires into and out of them from 19.6 to 30.4 mm (C11).

The offset branches after the tree split a leaf's port registers into clusters within 95 fF, since one
of the builder's leaves can now reach registers hundreds of um apart along an edge.

Figures
-------

Sign-off at slow, output setup of the SDRAM and line outputs (1.0: the clean build; 1.1: the 1.1 clean
build, runs/clean_build_1_1.rst):

=========================  =========================  =========================
Output                     1.0                        1.1 build
=========================  =========================  =========================
sd_addr[0]                 +0.124 ns                  +0.48 ns or more
worst SDRAM output         +0.124 ns (sd_addr[0])     +0.299 ns (sd_addr[8])
next                       +0.361 ns (sd_cke)         +0.346 ns (sd_dq[14])
worst line output          over +1 ns                 -0.112 ns (lout_data[6])
=========================  =========================  =========================

Every SDRAM output but two met the +0.35 ns aimed at. The line outputs got worse: output_data[6] stands at
its pad, but the gate (a nor2b that forces 0 in test mode) and the scan-out mux between it and the pad
stayed in the core, so the path crosses the core twice (1.085 ns on the register's Q, 163 fF; 0.935 ns
from the mux back to the pad, 182 fF). Commit ea21c25 moves the gates that drive a pad's net alone with
the register; its place stage (THREADS=3 on the same synthesis) reads lout_clk setup +1.967 ns against
+0.413 ns and sd_clk +0.094 ns against +0.060 ns on the placement estimate. It has not been routed.

The SDRAM registers' offsets spread 291 ps at slow on the final database, inside the 300 ps, and the
line input registers came 2.71 to 2.74 ns after the lin_clk pad at slow (1.0: 2.35 to 2.38), one root
buffer deeper; sign-off's scan setup on the line inputs stayed positive (+0.224 ns) with the tester's
edge at 4.15 ns.

Pads that face an SRAM, and the chain on Q (1.1)
------------------------------------------------

Three whole builds of the 1.1 flow read sd_dq[14] output setup at slow in sign-off at +0.010, +0.157
and -0.0019 ns, the last a sign-off failure (clean build of 83abbad, record second_build_1_1), and
sd_addr[8] at about +0.28 ns in all three, against the +0.35 ns aimed at. Read from that clean build's
placement and final databases:

- The core-side pins of pads sd_dq_12 to sd_dq_15 (y = 1,898 to 2,195 um) face the SRAM
  u_core.u_reorder.u_reorder_3 (y = 1,900.4 to 2,236.9 um), which stands flush with the core's east
  edge, so no row lies beside them. The register spot was put on the macro; sd_dq_out[14]'s pin at
  y = 2,068.5 faces the macro's middle. Detailed placement took the register to the row above the SRAM
  (y = 2,249.1), and the resizer's buffer for its net (place21370) to the row below (y = 1,887.9): Q
  drove 112 fF over 390 um to that buffer, which drove 60 fF back up the pad's channel. Sign-off path:
  0.812 ns clock to output, 0.492 ns in the buffer, 4.495 ns through the pad.
- The scan chains are stitched along the pad ring inside the SDRAM port group, and the next flop of a
  chain stood 255 to 333 um from sd_addr_core[8], sd_addr_core[0] and sd_cke_core, on the Q that also
  drives the pad: 102, 97 and 82 fF on Q, 0.82 ns from clock to output at slow for sd_addr_core[8].

Commit a855611: a register spot on an SRAM or its halo moves along the pad's side to the nearer end of
the macro (clear_of_macros in flow/port_registers.tcl), and the chain goes on from an output port
register's Q through a buffer of its own beside the register (scan_link_*, sg13g2_buf_2; 42 of them,
flow/scan_chains.tcl). The global placement log of the trial reads::

  place: spot on u_core.u_reorder.u_reorder_3.u_macro moved to 2264.4 1886.7
  place: sd_dq_out\[14\]$_DFF_PN0_ beside u_pad_sd_dq_14 (east side) at 2264.4 1886.7
  place: spot on u_core.u_reorder.u_reorder_3.u_macro moved to 2264.4 2246.9
  place: u_core.u_scheduler.data_in\[14\]$_DFF_PN0_ beside u_pad_sd_dq_14 (east side) at 2264.4 2246.9

After the place stage sd_dq_out[14] stands at (2264.6, 1878.7), with the resizer's buffer for its pad
net beside it and scan_link_3_40 the only other load on Q.

Trial: commit a855611 from global placement through the tree stage, THREADS=8, on the synthesis, floorplan
and grid of the clean build of 83abbad (byte for byte the same inputs). Output setup at slow and hold at
fast, own timing of the tree stage's database (make port-slack, flow/port_slack.tcl) on the placement estimate,
before the clock ECO sets the offsets:

=============================  ===================  ===================
Output                         83abbad clean build  trial of a855611
=============================  ===================  ===================
sd_dq[14] from sd_dq_out[14]   +0.005 ns            +0.380 ns
sd_dq[14], worst path          +0.005 ns            +0.156 ns (enable)
sd_cke setup, slow             +0.112 ns            +0.608 ns
sd_addr[0] setup, slow         +0.195 ns            +0.574 ns
sd_addr[8] setup, slow         +0.275 ns            +0.653 ns
other sd_addr setup, slow      +0.560 to +0.586 ns  +0.654 to +0.679 ns
worst SDRAM hold, fast         +0.277 ns (sd_dqm)   +0.274 ns (sd_addr)
worst line output hold, fast   +0.057 ns            +0.039 ns (lout_c1j1)
=============================  ===================  ===================

The sd_dq_out[14] row is report_checks from that register's clock pin to the port on the same database:
Q now drives 10 fF (0.416 ns at slow) against 73 fF (0.634 ns), and the buffer 0.284 ns against 0.457 ns.
The sd_dq outputs are then bound by the shared enable register sd_dq_oe[0] (+0.15 ns and up on this
estimate, +0.45 ns and up in sign-off of the 83abbad clean build), which did not move. The line outputs lose 0.02 to 0.04 ns of hold at fast with the lighter Q; the clock ECO
aims their offset on the routed database. The register paths at the tree stage are unchanged (clk setup
+0.315 ns, hold +0.049 ns against +0.048).

In sign-off of the release 1.1 build (commit 36ed651 from an empty folder, record release_1_1) the worst
SDRAM output at slow is sd_dq[14] at +0.497 ns (three builds before: +0.010, +0.157 and -0.002 ns), and our
own timing of that database with sign-off's parasitics reads sd_addr[8] +0.607 ns, sd_addr[0] +0.671 ns and
sd_cke +0.781 ns (before: about +0.28, +0.37 and +0.45 ns). Output hold at fast stays at +0.080 ns at worst
(sd_dqm[0]), and the SDRAM offsets spread 268 ps at slow, inside the 300 ps.
