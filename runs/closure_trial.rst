Closure trial
=============

The closure trial rebuilt the chip with every flow fix of the closure so far and the first RTL change
after the freeze, so that each class of the first pass's violations could be judged on a whole layout
before the closure rebuild of the final RTL. It ran the RTL of commit 2930d64 (the sd_dq output enable;
its synthesised netlist is identical to a fresh synthesis of that commit) through the flow of commit
d2e2a58 at THREADS=8, and then one whole ``signoff run signoff/toubkal.toml -j 12 --record`` in a checkout
of commit 2930d64 (1 h 12 min; the kit's extra DRC rules left out, see signoff/toubkal.toml). Output
pointer justification (commit 17c5ae0) is not in it.

The ECO stage stopped after its detailed route (0 markers) at the antenna round on routed wires: the
round's diodes found no site among the fill cells (DPL-0036). Its database before the round
(6_1_eco_unrepaired.odb) was saved as 6_1_eco.odb by a script with the ECO's last steps (antenna count,
extraction, report), and the finish stage ran from it. The ECO script has since taken the fill cells
out for the round and then turned the round off (runs/antennas.rst).

Flow
----

=====================  ============================================================================
Stage                  Figures
=====================  ============================================================================
placement              52.1% at global placement, 52.4% after; clk setup +1.525 ns (estimate)
tree                   4,306 hold buffers at a 0.15 ns margin; 1.229 mm2 of cells
global route           0 overflow; 950 diodes and 52 jumpers at a 50% antenna margin
detailed route         0 markers after 61 minutes
eco_clock              clock-pin slew fixes; 8 delay cells on SDRAM branches, 3 on line output ones
ECO                    72 hold buffers; every signal net routed again, 0 markers; 9 nets over the
                       antenna ratio
finish                 new metal fill (5.5 minutes), seal ring, 7_final.gds
=====================  ============================================================================

Sign-off
--------

Verdict ``SIGNOFF FAIL toubkal (not signed off): 24 passed; failed: drc, slack; open: routing, antenna,
electrical``. Its figures are in runs/signoff.csv (cell area 1.239 mm2, 50,987 synthesised cells, 3.524 m
of wire, 202.0 mW at typical on the workload run, pads included).

===========  ======  ================================================================================
Check        Result  Figure, against the first pass
===========  ======  ================================================================================
bench        pass    16 of 16 items (runs 127 s)
gatesim      pass    24 of 24 items, both netlists
mutants      pass    2 of 2 items
coverage     pass    3 of 3 items
equiv, rtl   pass
crossings    pass    10 of 10 items (failed on the first pass for want of one entry)
clocks       pass    18 of 18; SDRAM pad registers within 152 ps at slow (391 ps on the first pass)
exceptions   pass    3 of 3; the sd_dq enable's hold exception matches its paths
slack        fail    hold passes everywhere (worst +0.088 ns fast; -0.020 ns and the sd_dq output hold
                     -0.164 ns on the first pass); setup -0.219 ns at slow in func and mbist on two
                     register paths through hold buffers; scan -1.398 ns at slow on two line inputs
                     against the 10 ns bound between clk and lin_clk
electrical   open    3 SRAM inputs over their slew limit (13 on the first pass); sd_dq pad pins
                     10.39 pF (limit item)
antenna      open    9 nets, cumulative ratios 213.4 to 406.2 (11 nets up to 337.6 on the first pass)
drc          fail    TV2.a, TV2.b and MFil.h pass (25, 20 and 7/6/2/2 on the first pass); metal fill off
                     the 5 nm grid: Metal1 to Metal5 14, 11,056, 4,694, 3,085 and 996 markers
lvs          pass    23 of 23 items
power, ir    pass    IR drop 0.26% VDD, 0.23% VSS at the workload's power
routing      open    the top_layer item, a tool row (own check: ``make top-layer`` passes)
===========  ======  ================================================================================

Setup at slow, from sign-off's figures: func and mbist -0.219 ns, scan -1.398 ns; typical +1.444 ns
(func) and +0.623 ns (scan); fast +1.836 ns (func) and +1.728 ns (scan). Hold: +0.088 ns fast, +0.172 ns
typical and +0.313 ns slow in every mode.

By clock, our own timing on the trial's database with sign-off's parasitics (``make timing-table``,
runs/timing_func_slow.txt and runs/timing_func_fast.txt, worst paths beside them). It reads the worst
clk register path 0.25 ns worse than sign-off does (-0.470 against -0.219 ns), from a different delay
calculation along that path; we did not trace the difference further.

==========  ================================  ================================
Clock       Slow: setup / hold WNS (ns)        Fast: setup / hold WNS (ns)
==========  ================================  ================================
clk         reg -0.470 (TNS -0.658, 5) /      reg +5.800 / +0.044;
            +0.295; ports +0.544 / +2.799     ports +1.815 / +2.579
sd_clk      ports +0.314 / +2.116             ports +3.331 / +0.180
lin_clk     reg +3.069 / +0.371;              reg +8.793 / +0.096;
            ports +3.404 / +0.465             ports +5.098 / +0.717
lout_clk    ports +1.058 / +2.361             ports +5.187 / +0.105
==========  ================================  ================================

Own checks on the trial's database: ``make top-layer`` PASS (61,352 routed signal nets, none above
Metal5), ``make pinout`` (86 pads, 68 ports on their planned sides), ``make views`` FAIL (sd_dq has no
arc in the Liberty views; 27 of 30 compared figures agree), port register offsets in
runs/port_offsets.rst, ``make scan-shift`` SCAN SHIFT PASS (8 chains, 2,277 bits checked on the final
netlist), ``make power-checks`` PASS: idle 2.743 mW, 7.7% of the workload's 35.651 mW of standard-cell
power; current density at most 18.2% of the DC limit at 1.25 times the workload's currents (a Metal1
rail); IR drop 0.320% at 1.25 times the workload's power.

What the trial changed next
---------------------------

Each failing class has a change in the flow since, not yet rebuilt: fill shrunk onto the 5 nm grid
(0 shapes off it on the trial's stream), hold repair at the tree keeping 0.3 ns of setup slack, slew
repair in the ECO keeping 15% of each limit, and antenna repair at global route with a 75% margin. The
scan-mode bound on the line inputs has no fix yet (signoff/pending).
