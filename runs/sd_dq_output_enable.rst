sd_dq output enable
===================

The first whole sign-off pass missed output hold at the fast corner by 0.164 ns on 16 of the 47 sd_dq
outputs. The paths started at the sd_dq output-enable register: the pad's enable arc (0.93 ns at fast)
is much quicker than the sd_clk pad's data arc (1.90 ns), so releasing the bus at the edge that takes
the last write beat cut that beat's hold time at the SDRAM.

Fix
---

* RTL (commit 2930d64, the first change after the freeze): the scheduler keeps sd_dq_oe high one cycle
  past the last write beat. The bus is still free a whole cycle before the earliest read data, so the
  WRITE-to-READ spacing is unchanged; the picker model's RELEASE owner checks that it never meets read
  data (``make model``), and the scheduler unit bench requires the release cycle and fails on the old
  RTL.
* Constraints: the enable's hold is checked against the edge that takes the last beat
  (``set_multicycle_path -hold 1 -through [get_pins {u_pad_sd_dq_*/c2p_en}] -to [get_ports {sd_dq[*]}]``
  with its comment in the interface SDC). Sign-off's ``exceptions`` check finds it matching paths.
* Testbench (commit 17c5ae0): in every run, all sixteen enables must be driving at each edge at which
  the SDRAM model takes a write beat and at the edge after it, and released nine edges after a WRITE
  unless another WRITE follows eight or nine edges after it. The check fails on a copy of the old RTL
  (``SDRAM cycle 229494: sd_dq driven on bits 0000 at or one edge after a write beat``) and on a bench
  that drives the bus one cycle too long. In the workload run it judged 18,911 beat edges and 1,729
  releases.

Results
-------

=====================================  ===========================  ======================================
Item                                   First pass                   Closure trial (record closure_trial)
=====================================  ===========================  ======================================
output hold, func, fast                -0.164 ns, 16 of 47 outputs  pass
sd_clk port paths, hold, fast          n.a.                         +0.180 ns (own timing, make timing-table)
exceptions                             pass                         pass (3 of 3)
=====================================  ===========================  ======================================

The trial's whole sign-off run used the testbench of commit 2930d64, before the assertion was added;
the assertion ran in the bench runs of commit 17c5ae0 and later, on the RTL with pointer justification.
