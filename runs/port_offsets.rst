SDRAM pad register spread
=========================

The SDRAM pad registers (53 of them) are clocked on branches of their own, each a leaf buffer behind a
chain of delay cells that the tree stage sizes until the branch reaches its offset (3.5 ns after the
clock pad input at the slow corner). After the tree the group spread over 213 ps at slow; the final
database of the first whole sign-off pass read 391 ps, over the specification's 300 ps.

Cause
-----

We timed every register of the group at the slow corner on three databases of that pass: after the tree
(placement estimate), after routing (extracted) and final (extracted). The spread was made by routing,
not by the ECO:

=====================  ======  =========  ======  ====================================
Database               Min ns  Max ns     Spread  Note
=====================  ======  =========  ======  ====================================
5_cts (estimate)       3.444   3.658      213 ps  as balanced by the tree stage
6_route (extracted)    3.141   3.556      415 ps  every branch faster, by 0.09 to 0.32 ns
7_final (extracted)    3.221   3.612      391 ps  +0.05 to +0.08 ns; one leaf sized up
=====================  ======  =========  ======  ====================================

Each branch lost a different amount, 0.09 to 0.32 ns. The placement estimate takes clock wires at the
platform's 2.49 ohm/um and 0.145 fF/um. The routed clock nets of that database lie on Metal2 (119 mm),
Metal3 (185 mm), Metal4 (73 mm) and Metal5 (32 mm), which at the platform's layer values averages about
1.6 ohm/um and 0.167 fF/um. The estimate's product of the two is about a third too high, which fits
every branch coming out faster once extracted; we did not trace each branch's wires to explain the
differences between branches. The ECO's clock-pin slew repair then sized one leaf buffer up (sdram_clock_5,
7 registers); the rest of the ECO moved every branch alike, by 0.05 to 0.08 ns.

Fix
---

The branches are balanced again where the routed parasitics first exist: a new stage, ``eco_clock``
(flow/eco_clock.tcl), runs between routing and the ECO at the slow corner alone (the forwarded clock's
latencies are right only with one corner loaded). It extracts the routed database, makes the clock-pin
slew repairs that the ECO used to make, and then gives each branch that lies more than 60 ps below its
target delay cells ahead of its leaf buffer, one a round, the largest that does not overshoot by more
than 60 ps. The ECO that follows routes every signal net again but keeps the clock wires' lengths.

Trial on the first pass's routed database (slow corner, branch means; report
build/toubkal/reports/eco_clock_offsets.txt):

==============================  ===========  =======================
Branch means                    Before       After eco_clock
==============================  ===========  =======================
SDRAM, lowest to highest        3.117-3.547  3.443-3.630
Line output                     3.417-3.462  3.462-3.536
==============================  ===========  =======================

On the closure trial build (RTL of commit 2930d64, flow of commit d2e2a58; record closure_trial) the
stage added eight delay cells ahead of SDRAM branches (branch means 3.131-3.495 ns before, 3.442-3.591
after) and three on the line output branches. On its final database, with sign-off's extracted
parasitics of each corner (flow/clock_offsets.tcl, one corner a session):

===================  ================================  ================================
Group                Slow min / mean / max, spread     Fast min / mean / max, spread
===================  ================================  ================================
SDRAM, first pass    3.221 / 3.372 / 3.612, 391 ps     1.447 / n.a. / 1.614, 167 ps
SDRAM, trial         3.422 / 3.511 / 3.574, 152 ps     1.513 / 1.544 / 1.572, 59 ps
Line output, trial   3.586 / 3.591 / 3.605, 19 ps      1.528 / 1.532 / 1.542, 14 ps
Line input, trial    2.336 / 2.342 / 2.350, 14 ps      1.000 / 1.004 / 1.007, 7 ps
===================  ================================  ================================

Sign-off's ``clocks`` check passes on that database (18 of 18 items). The line output registers stay
at 1.5 ns or more at the fast corner, as the specification asks.
