Hold after routing
==================

On the first whole sign-off pass one scan path, from u_core.u_alignment.bist_start to the scan input of
u_core.mbist_pass[3], missed hold by 0.020 ns at the fast corner in every mode. The tree stage had
repaired hold with a margin of 0.05 ns on placement estimates, the routed database then read -0.21 ns
(fast), and the ECO's repair with the same 0.05 ns on the route stage's extraction fell short once the
ECO had routed every net again.

Fix
---

The tree stage repairs hold with 0.15 ns at both corners, so that the routed database meets hold, and
the ECO repairs what is left with 0.10 ns (flow/settings.tcl: hold_margin, eco_hold_margin).

Results
-------

Closure trial build (record closure_trial), against the first pass:

==========================================  ======================  ======================
Figure                                      First pass              Closure trial
==========================================  ======================  ======================
Hold buffers at the tree stage              1,458                   4,306
Hold WNS after routing (flow's extraction)  -0.21 ns (fast)         -0.143 ns
Hold buffers in the ECO                     158                     72
Hold WNS after the ECO (flow's extraction)  n.a.                    +0.038 ns
Sign-off hold, every mode and corner        -0.020 ns (one path)    pass
Standard-cell area after the tree           1.169 mm2               1.229 mm2
==========================================  ======================  ======================

The larger margin has two costs that sign-off shows on the trial build:

* Setup at the slow corner fails on two register paths by up to 0.219 ns (func and mbist), from
  u_core.restart_group[0] to u_core.u_reorder.u_fetch.request_valid[0]: the path carries four hold
  buffers (about 2.8 ns at slow) and launches 0.36 ns later than it captures. Hold repair in the tree
  stage checked setup only on placement estimates. The next pass gives it a setup margin
  (repair_timing -hold -setup_margin) so that it leaves such paths alone.
* In scan mode the line inputs miss the 10 ns bound between clk and lin_clk by up to 1.398 ns at slow
  (two endpoints, lin_data[1] to the framer's data register): three hold buffers (2.2 ns at slow) that
  the functional hold of the line inputs needed at the fast corner, behind the pad's 2.29 ns with the
  board's 2.0 ns edge, after the tester's change at 5 ns. Moving the tester's change earlier would cost
  the scan inputs their hold at slow (1.07 ns of margin); this is open.
