Release 1.4 third layout
========================

The third layout of release 1.4 carries one RTL change: the line receiver's framer (the
line input registers, the slot counter and the bus frame counter) runs on the ungated
lin_clk instead of the gated line clock (commit 1d239f0, design review G6). REVISION still
reads 0x0003. This record gives the bench case, the first build of the change, the two
flow changes that its results asked for, and the layout that was built and signed off
with them.

The fault and its case
----------------------

With the framer on the gated line clock, its counters stopped while the line gate was
closed and came back off by the closed cycles modulo 12, until the next C1 restarted them.
A member enabled from idle was read and written on another slot's bytes for up to a frame.

The bench's idle run now goes on after its three groups run (commit d934d41): every member
is disabled, so the line gate closes for about 3.2 frames, every other slot jumps to a
frame 0 in bus frame 27 under another MFI2 high nibble, and group 1 (members 4 to 7) is
enabled again 40 to 1,100 bytes after that frame's C1, before its members' frame-0 J1
(row 3) and H4 (row 8). On the RTL before the change (c15ab4a with the new vectors) the run
failed at the LOCK read after the members' next frame 0::

  [5539517 ns] register 05 reads 0030, expected 00f0 under mask 0fff

Members 6 and 7 had taken their candidate from other slots' H4s, locked at frame 1 with a
wrong MFI2 and lost lock at the next frame 0; the LOCK read after frame 1 passed, since
the wrong nibble shows only in frames 0 and 1. On 1d239f0 the run passes in 7.5 s: the four
members lock at frame 1, keep the lock, and group 1 is found on the output at multiframe
204 from its restart. The other eleven runs pass unchanged, and ``make vectors`` rewrites
no other file.

The output frame generator's position counter stays on the gated clock. It places the
output bus from its own egress stream, which stops with it, and the bus carries frames
again from the generator's next C1; the same run checks group 1's output after the
restart (one resynchronization of the bench's output checker at the resume).

First build of the change
-------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=12`` from an empty build folder in a clean checkout
of 1d239f0 (/var/cache/toubkal/rel16-build).

* Synthesis 923,566 um2 of cells (923,275 before the change); tree stage's hold repair
  2,092 cells, none left; ECO hold repair 246 cells; flow timing after the ECO: setup
  +0.766 ns (clk), hold +0.001 ns, no overflow and no router markers.
* The ECO's routed round left three slew misses off the pads: the line gate
  u_core.u_line_gate.u_cell (sg13g2_slgcp_1, one size) drove its tree's root buffer
  clkbuf_0_u_core.lin_clk_gated 696 um away, 0.103 pF, a 0.66 ns edge at slow at both its
  loads against the flow's own 0.64 ns (our timing of 6_1_eco.odb with the ECO's routed
  extraction). On the release 1.4 second layout the same net was 571 um and 0.49 ns.
* The build was stopped at the views to try the flow change below; its sign-off then ran
  on the same database (``make signoff THREADS=8 SIGNOFF_JOBS=6`` in the same folder) and
  was stopped after 25 checks had reported, when the next layout's sign-off started.
  clocks failed: the ten line input registers, now on the ungated trunk beside the west
  pads, reached lin_clk's edge 2.0018 ns before the clock's mean at slow (1.229 against
  3.231 ns; 1.1903 ns at typical, 0.72379 at fast), against the port skew limit of 0.5 ns
  in func and mbist and 1.5 ns in scan. Passed: lock, design, size, structure, placement,
  equiv, crossings, antenna, macros, parasitics, bench, slack (60 of 60), corners, grid,
  exceptions, constrained, sdc, lvs, coverage, drc, power, ir; open: electrical and
  routing (the two standing rows). gatesim, mutants, rtl, goals and record did not report.

Flow changes
------------

* a68cf6f: after the tree builder, a unit gate's root buffer that lies more than 200 um
  (cts_buffer_distance) from its gate moves beside the gate, so that the buffer drives the
  long wire. In these builds only the line gate's was that far (698 um); the scheduler's
  root buffer is 139 um from its gate.
* 287962a and ec427bc: the line input registers form a third port register group with
  branches of their own, like the SDRAM and line output registers. Their target is the
  mean arrival of lin_clk's other registers (911 of them) after the lin_clk pad's output,
  read anew by the tree stage and by the clock ECO. The first tree stage of 287962a
  stopped on a call that named a list of pins at once; ec427bc names each.

Build
-----

The build folder is a copy of the first build's folder with its stages through placement
(/var/cache/toubkal/rel17-build): none of their inputs changed between 1d239f0 and ec427bc
(the flow changes are in the tree stage, the tree's helpers and the clock ECO), and the
stage script found them up to date. ``make signoff THREADS=8 SIGNOFF_JOBS=12`` in a clean
checkout of ec427bc then built from the tree stage on and signed off. No build of ec427bc
from an empty folder was made.

* Tree stage: clkbuf_0_u_core.lin_clk_gated moved beside the line gate (698 um); the line
  input registers aim at 2.878 ns after u_pad_lin_clk/p2c and reach 2.846 to 2.902 ns in
  five branches. Hold repair after the tree: 2,124 cells, none left.
* Clock ECO on the routed database: the line input target 2.450 ns; the branches read
  2.567 to 2.641 ns and took no cell (the ECO only adds delay). SDRAM and line output
  branches as the flow report below.
* ECO: hold repair 250 cells; its routed round sized three buffers for slew and ended with
  no slew, capacitance or hold miss. Flow timing after the ECO: setup +0.781 ns (clk),
  +2.901 ns (lin_clk), hold +0.004 ns (clk); no overflow, no router markers.
* The line gate's output: 0.016 pF, a 0.127 ns edge at slow at the root buffer (our timing
  of 6_1_eco.odb with the ECO's routed extraction).

Sign-off
--------

The sign-off of ``make signoff`` above ended SIGNOFF FAIL with 25 checks passed; failed:
rtl; open: routing and electrical (the two standing rows) and goals (the hold goal's
pending row); not applicable: frozen, rebuilt, levels, faults, record. runs/signoff_1_4_third.csv
holds its figures; the second layout's are kept in runs/signoff_1_4_second.csv.

rtl (the final netlist against the RTL, 4,533 s) proved the ports and every register's
clock and edge (9,359), and left unproved 16 outputs (sd_dq[1] to sd_dq[15], sd_dqm[1]),
131 register next states (u_core.ingress_data, u_core.u_reorder.egress_data,
u_core.u_alignment.delay_3_total, u_core.u_scheduler.data_in, the two FIFOs' read pointers
among them), 37 resets and 26 SRAM inputs (A_ADDR[6] to [8] of the four reorder SRAMs,
A_DIN[18] to [31] of the MFI table). 164 registers of the RTL had no partner by name: the
15 sd_dq enables that synthesis merges into sd_dq_oe[0], 14 bits each of table_data and
table_write_data, 12 of the reorder read address, 12 of the packer's hold, 12 of
group_fill, 8 of delay_2_coarse and the scheduler queues' storage. The note of the check
says every difference comes through those registers. This is the same class of failure as
the first 1.4 layout's, whose cause was the widened memories; synthesis keeps every
memory at its width here, and the second layout's synthesised netlist, from the same
script with the framer on the gated clock, proved every point. The check on this
build's synthesised netlist alone (linked into a database by OpenROAD, a scratch
configuration naming it as the final database, ``--only rtl``) proved every point, 6 of 6
items, in 238 s. So synthesis is not the cause this time: the check did not close on the
netlist that the layout stages made from it, while equiv (final against synthesised
netlist, 6 of 6) and gatesim (the twelve runs on both netlists from three random starts
and all ones, 24 of 24) pass on the same database. Which layout step's change (scan
insertion, the reset multiplexers, the tree, hold and ECO cells) keeps the check's own
pairing from closing was not found in this session. The same check on the databases after
global placement and after the tree stage (same scratch configuration) stopped at once:
its netlist reader refused a cell and a net that both bear the name scan_link_0_0 in those
databases, so those runs decide nothing.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Second layout (record *Release 1.4 second layout*)
     - Third layout
   * - rtl
     - passes, 6 of 6 items, 4,272 s
     - fails, 2 of 6 items, 4,533 s
   * - Setup at slow, func and mbist
     - +0.327 ns (sd_dq[0], output enable)
     - +0.431 ns (sd_dq[0], output enable); register paths +0.584 ns (sd_dq[3] read capture)
   * - Setup at slow, scan mode
     - +0.370 ns (lin_data[3] to data_q[3]/D)
     - +0.533 ns (lin_data[7] to data_q[7]/D)
   * - Hold, worst
     - +0.036 ns (fast); +0.054 typical, +0.061 slow
     - +0.026 ns (fast, u_core.u_reorder.u_reorder_2.u_engine.even_bits_q to the scan pin
       of dout_q[7]); +0.076 typical, +0.083 slow
   * - Worst clock pin at typical
     - 139.28 ps
     - 133.57 ps (u_core.u_scheduler.data_in[14])
   * - Port skew
     - 0.448 ns (scan, clk)
     - 0.513 ns (scan, clk); lin_clk 0.043 ns at slow (c1j1_q at 2.981 ns, mean 2.938)
   * - Cells: synthesised, placed; cell area
     - 56,181, 65,990; 1.187 mm2
     - 56,422, 65,461; 1.187 mm2
   * - Power at the workload; IR drop
     - 220.12 mW; 0.279% VDD, 0.202% VSS
     - 220.26 mW; 0.293% VDD, 0.200% VSS
   * - LVS, DRC, equiv, crossings
     - 23 of 23, 3 of 3, 6 of 6, 12 of 12
     - the same
   * - Bench, gatesim, coverage
     - 16 of 16, 24 of 24, 98.66% lines, 97.61% branches
     - the same; the bench runs took 112 s
   * - Mutants
     - 28 of 30, 19 of 20 (survivors 14, 19, 101)
     - the same

Own checks of the same build, on its final database:

* layout checks (``make signoff``'s own step) pass: start utilization 54.8% at global
  placement (1.074 mm2 of cells, 55,958 cells); scan shift through 8 chains, 2,325 bits,
  sd_dq undriven in 1,462 shift cycles; four-state; top layer, 64,944 routed signal nets
  and none above Metal5 outside the pads; spare cells 66 groups, 1,056 cells, 1.10%;
  pinout, 68 ports on the planned sides (doc/pinout.rst unchanged); views at the three
  corners.
* power, run by hand on the final database while the sign-off's last checks ran (``make
  power-idle``, ``make power-em``, ``make power-groups`` with work folders of their own,
  ``make power-ir`` on the sign-off report): idle 10.2% (3.038 of 29.826 mW of
  standard-cell power; 8.6% on the second layout), IR 0.366% at 1.25 times the workload's
  power, current density 18.3% of the limit; the clock network 12.621 mW at the workload
  against 11.88 mW (3,729 cells; 12.515 mW on the second layout), a pending row.
  ``make signoff``'s own power step, after the sign-off, read the same four figures
  (power-checks PASS, power-groups FAIL), so the build's make signoff ended with a failed
  step (the sign-off command and power-groups) after 3 h 06 min.
* ``make scan-window``: scan mode at slow, setup at the line input registers +0.526 ns at
  worst (lin_data[7] at its D pin), hold at the chain heads +0.131 ns, so the tester's change
  may fall 4.02 to 4.68 ns after the shift edge at slow (1.57 to 6.95 ns at fast); func
  mode hold at the line input registers +0.201 ns at slow, +0.639 ns at fast
  (runs/scan_window.txt).
* ``make timing-table``: runs/timing_func_slow.txt and runs/timing_func_fast.txt.

Pictures: runs/toubkal_layout.png, runs/toubkal_placement.png and runs/toubkal_congestion.png
from this build (``make layout-picture``, ``make layout-pictures``).

Not done: a build of ec427bc from an empty folder and a second build for byte-equality; the
diagnosis of rtl; no stuck-at fault count.
