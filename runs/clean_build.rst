Clean build
===========

The whole chip from an empty build folder. ``make signoff THREADS=8 SIGNOFF_JOBS=12`` started in a
clean checkout under the project's usual place (so that sign-off's lock check runs) at commit 3d5610d
with ``build/`` linked to an empty folder, at a lower priority beside the leaf split build
(runs/leaf_split_build.rst). It was stopped in its ECO stage when that build showed the split's fault;
the checkout then took commit a04bbf2 (the fork buffer) and the same ``make signoff`` ran on in the same
folder. Synthesis to the route stage were found up to date by their content hashes, since the commit
changed no input of theirs; the clock ECO, the ECO and finishing ran on a04bbf2's flow. Before the
sign-off run began the checkout took commit 6d714ac (records and the pending list only, no flow
input). Every database of this build was therefore made by the committed flow of a04bbf2 from an
empty folder.

Flow
----

=====================  ============================================================================
Stage                  Figures
=====================  ============================================================================
synthesis to route     17 minutes to the end of the tree stage, 74 minutes for the route stage (global
                       route, antenna repair, detailed route with 0 markers after 60 minutes). The
                       netlist, 4_1_global_place.odb and 4_place.odb, and the placement and
                       global-route timing reports, are byte for byte the closure build's (clk
                       -0.383 ns and TNS -4.814 ns at global route); the tree stage's report has
                       the same figures in another order (3,351 hold buffers), and the tree's port
                       register branches came out under other names, as before
clock ECO              two line output leaves split behind fork buffers (four registers over 711 x 488
                       um into two and two, three over 518 x 484 um into two and one); line output
                       branches 3.864 to 3.904 ns at slow, SDRAM branches 3.342 to 3.498 ns
ECO                    191 buffers on 43 nets and 1 resized cell (40 slew, 5 fanout, 1 capacitance at
                       a 25% margin); no setup repair; 113 hold buffers for 75 endpoints; on the
                       placement estimate, 27 buffers on 24 nets and 4 resized cells. Every signal net
                       routed again: 26 diodes and 51 jumpers at global route, detailed route 0
                       markers after 51 minutes. Antenna round: 18 nets, 35 diodes, 0 markers after
                       11 minutes; then none. The stage took 1 h 23 min
finish                 fill, seal ring and GDS, 4 minutes
=====================  ============================================================================

Port register offsets (own timing, views' parasitics, ``flow/clock_offsets.tcl`` on 7_final):

=============  ===========================  ===========================
Group          Slow: min / mean / max (ns)  Fast: min / mean / max (ns)
=============  ===========================  ===========================
SDRAM (53)     3.393 / 3.457 / 3.571        1.488 / 1.524 / 1.578
line output    3.698 / 3.837 / 3.932        1.564 / 1.607 / 1.634
line input     2.349 / 2.375 / 2.384        0.991 / 1.001 / 1.005
=============  ===========================  ===========================

The SDRAM pad registers spread 178 ps at slow and 90 ps at fast, inside the specification's 300 ps; the
line output registers sit at least 1.564 ns after the lout_clk pad at fast (1.5 ns needed).

Sign-off
--------

Verdict ``SIGNOFF OPEN toubkal (not signed off): 27 passed; open: routing, electrical; not
applicable: frozen, rebuilt, levels, faults, record`` (signoff 1.6d, ``-j 12``, 1 h 13 min). Its
figures are in runs/signoff_1_0.csv (runs/signoff.csv until release 1.1): 53,632 synthesised cells, 1.279 mm2 of cells, 3.70 m of wire, 216.4
mW at typical on the workload run, setup +0.124 ns and hold +0.055 ns over every mode and corner.

===========  ======  ================================================================================
Check        Result  Figure
===========  ======  ================================================================================
lock         pass    2 of 2 items (the checkout sat in the project's usual place)
slack        pass    60 of 60 items; table below
antenna      pass    1 of 1 item
clocks       pass    18 of 18 items; clock pin slew at typical passes in every mode
electrical   open    19 of 28 items; the 9 that fail are the sd_dq pad pins' capacitance, 10.36 to
                     10.39 pF against 10 pF (limit item, pending); no slew miss
routing      open    5 of 6 items; top_layer, the tool row (68 nets above Metal5, each a port on its
                     bond pad on TopMetal2)
drc          pass    3 of 3 items; no marker of the main or density decks outside the kit's cells
                     (1,213 inside the pad cells where a bond pad meets its I/O cell, not counted;
                     extra rules not run)
lvs          pass    23 of 23 items
bench        pass    16 of 16 items; the runs took 149 s
gatesim      pass    24 of 24 items, synthesised and final netlists
mutants      pass    28 of 30 (93.3%) and 19 of 20 in control (95%), the same three survivors
coverage     pass    98.7% of lines, 97.5% of branches
power, ir    pass    216.4 mW; static drop 0.312% on VDD (3.74 mV at a line output leaf buffer) and
                     0.256% on VSS (at most 1.6%)
===========  ======  ================================================================================

Also passed: design, size, placement, structure, grid, macros, equiv, parasitics, crossings, corners,
exceptions, constrained, sdc, rtl, goals (die 6,964,321 um2, burst pair 21.7 cycles).

Worst slack in ns from sign-off's reports (timing/MODE/CORNER), all path groups:

======  =======================  =======================  =======================
Mode    Slow setup / hold        Typical setup / hold     Fast setup / hold
======  =======================  =======================  =======================
func    +0.124 / +0.371          +1.346 / +0.192          +1.773 / +0.055
scan    +0.406 / +0.371          +1.907 / +0.192          +2.768 / +0.055
mbist   +0.124 / +0.371          +1.346 / +0.192          +1.773 / +0.055
======  =======================  =======================  =======================

The worst setup is an output: sd_addr[0] against sd_clk at slow (+0.124 ns, +0.004 in the closure
rebuild); the worst register path has +0.396 ns (u_core.u_scheduler.u_write_data.shifter[88]). The
worst hold is sd_dq_out[15] at fast (+0.055 ns), a path into an SDRAM pad register, whose clock now
comes 0.1 ns earlier at slow.

Our own timing table (``make timing-table``, runs/timing_func_slow.txt and timing_func_fast.txt,
worst paths beside them) reads the same database and sign-off's parasitics with the functional SDC,
with the flow's Liberty (about 1.5% slower a stage than sign-off's, Known limits in the README):
sd_addr[0] +0.085 ns, register paths +0.150 ns at slow, hold +0.013 ns at fast, no miss.

In the same ``make signoff``, which ended "make signoff: every step passed" (the sign-off command's
OPEN verdict does not stop it): ``make views`` PASS (every view built and read back, 42 of 42 held
figures within 10 fs at three corners), the floorplan check PASS (53.1% at global placement, 51,114
cells), ``make scan-shift`` SCAN SHIFT PASS (8 chains, 2,300 bits checked on the final netlist),
``make four-state`` PASS (26,000 checks; the run without reset fails, as it must), ``make
power-checks`` PASS (idle 2.779 mW, 7.5% of the workload's 36.938 mW of standard-cell power; current
density at most 18.7% of the DC limit at 1.25 times the workload's currents, a Metal1 rail; static
drop 0.390% at 1.25 times the workload's power, 270.5 mW), ``make top-layer`` PASS (63,865 routed
signal nets, none above Metal5 outside the 282 pad and bond pad cells) and ``make pinout`` (86 pads,
68 ports on their planned sides; doc/pinout.rst written from this database).

The pending list holds two rows, both true on this run: the sd_dq pad capacitance (a limit item:
the locked 10 pF board load and the pad's own 0.354 pF input pass the 10 pF where every
sg13g2_IOPadInOut delay table of the kit ends, and the constraints may not set less than 10 pF)
and sign-off's top_layer item (a tool row; ``make top-layer`` stands in). With a row that is not
a tool row left, the chip is not signed off.
