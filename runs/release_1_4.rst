Release 1.4 build
=================

Release 1.4 rebuilds every layer from RTL that mends five faults of release 1.3: a member
whose SQ changes while its group runs (design review F6), a member enabled into a running
group (F8), the frame-15 H4 SQ of a stopping slot (G1), the core reset at the line output
registers (G2) and the sd_dq drivers in scan shift (G3). REVISION reads 0x0003.

RTL and bench
-------------

Each case was written from the specification and run on the 1.3 RTL first. The top
testbench is locked, so the F6, F8 and G1 cases live in the reference model's scenarios
and G2 and G3 have benches of their own beside it.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Case
     - Run
     - First failing line on the 1.3 RTL
   * - member 1 moves from slot 1 to slot 3 by a new SQ while group 0 runs
     - groups
     - ``output slot 3: member 1: byte 11388 of multiframe 202 is 00, expected cc``
   * - member 9 leaves running group 3 for group 2 and comes back, five frames ahead
     - h4
     - ``output slot 9: member 9: byte 11856 of multiframe 203 is dc where filler is
       required``
   * - member 8 (SQ 3), last of group 2, disabled just after the J1 of the VC-3 with MFI1 15
     - h4
     - ``output slot 8: SQ low nibble 0, expected 3`` (with the error limit raised)
   * - core reset with groups running, at core periods of 9.998 and 10.010 ns
     - ``make unit-core-reset-line``
     - ``egress head at the generator changed 0.105 ns after the rising lin_clk edge``
   * - shift with the sd_dq enable register at ones and at random
     - ``make unit-scan-pads``
     - ``sd_dq pad enables ffff, sd_dq driven ffff`` (60 of 64 shift cycles)
   * - scan shift of a 1.3 global placement netlist
     - ``make scan-shift``
     - ``SCAN SHIFT FAIL: sd_dq driven in 1068 of 1450 shift cycles``

All twelve runs, the four unit benches and the four-state run pass on the 1.4 RTL
(``make bench``, 12 runs in 120 s on a loaded machine). The four-state run first failed to
elaborate in Icarus on the new join logic of the reorder fetch (a variable index with a
part select), which a wire of its own mended without a change of function.

Sign-off's mutant run on the 1.4 RTL (``--only lock,design,bench,coverage,mutants``, 1001 s)
passed with three survivors. Survivors 14 and 19 are those of 1.3. Survivor 101 drops the
asynchronous reset of the second flop of the egress FIFO write half's read-reset
synchronizer, so that a line reset that finds the FIFO full stalls the sequencer for one
core cycle. The output generator's resynchronizing after the line reset hides that at the
ports (port traces equal at core periods of 9.9 and 10.3 ns), and the locked testbench runs
at 10 ns, where the FIFO is not full at the reset. ``make unit-egress-line-reset`` runs the
FIFO alone under 200 line resets, 117 with it full, and fails on the mutant (``clk edge in
the line reset with wr_full 1``). Sign-off still lists the survivor, since its mutant run
reads only the top testbench.

64 ms run
---------

``make bench-delay64`` (record *64 ms differential delay*) passed on the 1.4 RTL at
52aba8d (the RTL of the release build) in 146 s: GROUP_DELAY
read 24,192 at 67.75 ms and 89.50 ms, ALARM held DELAY_WARN alone, slots 3 to 5 carried
145,632 to 145,647 exact payload bytes past the region wrap, and the SDRAM model saw no read
of an unwritten burst.

Builds
------

The first build of the new RTL reached global routing with -0.157 ns on sd_dq[8]. Synthesis
merges the 16 sd_dq enables into one register and the new scan gate into one nor2b, which
then drove all 16 pads, and repair strung buffers behind it::

  sd_dq_oe[0]$_DFF_PN0_/Q   0.421   _096700_/Y (nor2b_2) 0.263   place26887 (buf_8) 0.207
  rebuffer28743 (buf_1) 0.197   rebuffer28742 0.140   rebuffer28741 0.103   rebuffer28679 0.119
  u_pad_sd_dq_8/pad 4.423                                         slack -0.157 (VIOLATED)

The floorplan stage now copies the gate for each pad, so that the buffer tree stands between
the register and the gates. That build read -0.285 ns at global routing: the gate and its
buffer still cost 0.42 ns, and the enable register's clock came 0.2 ns later in that tree.
Release 1.3 had +0.310 ns on this path at sign-off with no gate at all. The enable's hold at
the pads is timed against the edge before (specification, Port registers), so the register
can launch earlier at no cost there. It now takes an offset branch of its own, 0.4 ns
earlier than the other SDRAM pad registers, at the tree (3.048 ns against 3.44 to 3.52) and
in the clock ECO. A trial from the placed database of that build, THREADS=4, read +0.194 ns
on sd_clk at global routing.

.. list-table::
   :header-rows: 1

   * - Global routing, slow
     - first build
     - gate at each pad
     - and the enable branch
   * - sd_clk setup (ns)
     - -0.157
     - -0.285
     - +0.194
   * - clk setup (ns)
     - -0.149
     - -0.077
     - -0.074
   * - hold (ns)
     - -0.211
     - -0.194
     - -0.194

The clk and hold figures at global routing are closed by the repair after routing and
the ECO, as in release 1.3.

Release build
-------------

``make finish THREADS=8`` ran from an empty folder in a clean checkout of 2dc0429. Its clock
ECO stopped::

  Error: eco_clock.tcl, 295 eco_clock: u_core.u_scheduler.data_in\[10\]$_DFF_PN0_ is clocked by
  eco_clock_leaf33597, not by an offset branch

The spread-leaf split of the clock ECO had cut the SDRAM branch sdram_clock_13 (two
registers far apart) and named its parts as ordinary leaves. 1dbcacf names them after
their branch, and the build went on from the clock ECO in the same folder, whose earlier
stages have the same inputs at both commits. The clock ECO then placed the enable register
at 2.983 ns and the other SDRAM branches at 3.35 to 3.69 ns (estimate after routing); the
routed ECO closed two hold misses in two rounds. ``make signoff THREADS=8 SIGNOFF_JOBS=12``
followed in the same folder (about 90 minutes for the command).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (09ff384 and e773fce)
     - Release 1.4
   * - Verdict
     - FAIL, then OPEN on pending rows
     - FAIL, 23 passed: rtl, slack, clocks (a stale row)
   * - Setup at slow, func and mbist
     - +0.310 ns (sd_dq enable)
     - +0.532 ns (sd_dq[0] enable)
   * - Setup at slow, scan
     - +0.117 ns (lin_data[1] to data_q[1]/D)
     - -0.296 ns (lin_data[0] to data_q[0]/D)
   * - Hold, worst
     - +0.044 ns
     - +0.040 ns (func, fast)
   * - Port skew, scan mode, clk
     - 2.007 ns (chain 1 head)
     - 0.592 ns
   * - Worst clock pin at typical
     - 139.50 ps
     - 137.30 ps
   * - Cells synthesised, placed
     - 54,656, not read
     - 56,277, 67,411 (1.197 mm2)
   * - Power at the workload (sign-off, typical)
     - 208.67 mW (window at 77% of full rate)
     - 220.08 mW (window at full rate)
   * - IR drop at the workload, at 1.25 times
     - 0.304%, 0.380%
     - 0.280% VDD and 0.191% VSS, 0.351%
   * - Current density at 1.25 times
     - 16.5% of the limit
     - 15.6%
   * - Clock network (own power-groups)
     - 12.311 mW
     - 12.409 mW (3,680 cells)
   * - Idle share of standard-cell power
     - 8.7%
     - 8.9% (2.655 of 29.673 mW)
   * - Scan shift
     - 8 chains, 2,313 bits
     - 8 chains, 2,325 bits, sd_dq undriven in 1,462 shift cycles

The scan-mode setup miss is on the D pin of u_core.u_receiver.u_framer.data_q[0], the head
of chain 0. Its pad net carries five hold delay cells (3.78 ns) for the register's
functional hold, ahead of the fork to SCD; the tester's edge at 4.15 ns and the 10 ns bound
leave -0.296 ns. Shift selects SCD, so D carries nothing then. We read the window of every
line input at the sign-off parasitics (own OpenSTA session, 5% derates): setup 0.08 to
0.82 ns at slow on the other inputs and hold 0.09 to 0.52 ns at slow on their chain heads,
so a move of the tester's edge cannot cover lin_data[0] and lin_data[2] together.

The rtl check left 16 outputs, 12 reorder SRAM address bits, 213 registers' next states
and 30 resets unproven or different over its random cycles, with 262 registers without a
partner by name (for example the RTL's u_core.u_scheduler.u_write_data.stg_fetch_member,
which the netlist calls u_core.stg_fetch_member). The outputs are sd_dq[1] to sd_dq[15],
behind the copied enable gates, and sd_dqm[1]. equiv (the final against the synthesised
netlist) and gatesim (the bench on both netlists, from three random starts and all ones)
passed on the same build. The cause was not found in this release; record *Release 1.4
second layout* gives it and its mend.

With the pending rows of the next commit, ``signoff run signoff/toubkal.toml --only
parasitics,slack,clocks,goals -j 4`` on the same database gave slack OPEN (the scan row),
clocks PASS (18 of 18, the stale row gone) and goals with its setup item open on its row;
its bench and die figures were not measured in that partial run, so those two goal items
read as errors there (they passed in the whole run). The rtl check was not run again.

