Scan: the tester's edge on the line inputs
==========================================

In scan mode each line input (lin_data, lin_spe, lin_c1j1) is a scan_in: it feeds a chain head clocked by
clk and the line input register clocked by lin_clk, which the asynchronous constraints hold to the 10 ns
bound between the two clocks. The scan constraints had the tester change these inputs 5 ns after the shift
edge at the pads. On the closure build sign-off's scan mode then missed setup at the slow corner on ten line
input registers, worst -0.443 ns (lin_data[7] to u_core.u_receiver.u_framer.data_q[7]): the pad takes
2.29 ns with the board's 2.0 ns edge, and the data path carries the delay that closes the line inputs'
functional hold.

Three earlier attempts changed the constraints between the clocks or the flow, and each failed (listed in
runs/closure_build.rst). None moved the tester's edge alone, inside the window that the two checks leave.

Window
------

Own timing (OpenSTA in OpenROAD, one corner a session) on the closure build's final database with sign-off's
parasitics of that corner, the scan constraints, every clock propagated as sign-off does, and the tester's
change at 4.0 ns (a copy of the constraints; script and logs in the run folder, not kept):

=====================  ==========================================  ==========================================
corner                 hold, scan_in to a chain head on clk        setup, scan_in to a line input register
=====================  ==========================================  ==========================================
slow_1p08V_125C        +0.27 ns (u_core.u_reorder.u_fetch.          +0.56 ns (u_core.u_receiver.u_framer.
                       word_buffer[5].entry_0[1], SCD)              data_q[7], D)
fast_1p32V_m40C        +2.36 ns (same endpoint)                     +2.92 ns (same endpoint)
=====================  ==========================================  ==========================================

Both move one for one with the tester's edge, so at the slow corner the edge must fall between 3.73 and
4.56 ns after the clock edge at the pads. The constraints (flow/constraints/toubkal_scan.sdc) and the
scan port entry of signoff/toubkal.toml now put it at 4.15 ns, the middle of the window. Only sign-off's
scan mode reads them: no stage of the flow changes.

Sign-off
--------

``signoff run signoff/toubkal.toml --only slack -j 2`` (signoff 1.6d) at commit 0a1e62d on the same
database (the closure build's, flow at a7f33c0):

* setup in scan mode: +0.407 ns slow, +1.908 ns typical, +2.769 ns fast, and "nothing fails under the
  pending row toubkal:slack:setup/scan/*: remove the row". The row is removed.
* hold in scan mode: +0.331 ns slow, +0.119 ns typical, -0.009 ns fast, the last on the register path
  u_core.u_scheduler.g_bank[3].u_queue.storage[0][17] to sd_addr_core[6] that misses in every mode (its
  own pending row; the ECO change after the closure build addresses it).

The window's width, 0.83 ns at the slow corner, is what a tester has to place its line input edges in;
doc/integration.rst gives it. A wider window would need the line input registers' hold closed by an
earlier clock on them rather than by delay on their data path, a change to the clock tree that is not
made.
