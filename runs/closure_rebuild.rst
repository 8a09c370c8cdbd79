Closure rebuild
===============

The closure rebuild takes the closure build (runs/closure_build.rst, every flow stage built from an
empty build folder at commit a7f33c0) from the stage that changed. Its folder began as a copy of the
closure build's, in a clean checkout under the project's usual place (so that sign-off's lock check
runs). The stages up to the route stage and the clock ECO's input were found up to date by their
content hashes; the clock ECO, the ECO and finishing ran again on the changed scripts, and ``make
signoff THREADS=8 SIGNOFF_JOBS=12`` at commit cb5f6eb then found every flow stage up to date and ran
the views, ``signoff run signoff/toubkal.toml -j 12 --record`` and the project's own checks.

What changed against the closure build
--------------------------------------

* Clock ECO (commit 7e70e40). The line output registers sat 1.39 to 1.43 ns after the lout_clk pad
  input at the fast corner, under the specification's 1.5 ns. Traced on the closure build's databases
  at fast (own OpenSTA runs, ``flow/clock_offsets.tcl``): 1.57 to 1.70 ns after the tree (placement
  estimate), 1.31 to 1.42 once routed, 1.46 to 1.51 after the clock ECO balanced them to 3.5 ns at
  slow, 1.42 to 1.47 after the ECO's reroute (nominal extraction). Routed, the branches' fast delay is
  about 2.4 times shorter than the slow one, not the 2.2 the tree assumes. The clock ECO now aims the
  line output branches at 3.85 ns at slow (a setting in a section of its own, so that the tree and the
  route stage stay built); the line outputs had 1.44 ns of setup slack at slow.
* ECO (commits 01c041f, 1ff026b). The last round of commit 40630a4 (slew, hold and antenna repair on
  the rerouted wires, with cells moved and wires taken off by hand, in the ECO's session) stopped its
  detailed route with DRT-0206 (pins not visited) on the nets of moved cells and diodes, on a trial
  from the closure build's clock ECO database. It is replaced by two changes:

  - After the timing repair, every net takes the placement estimate and repair_design runs again:
    the repair judges each net it makes with no wire (EST-0027), and on the closure build one
    sg13g2_buf_1 so placed drove 760 um to two SRAM data inputs. On that estimate the SRAM data inputs
    behind the first repair's buffers read up to 1.17 ns against 0.595 (trial on the clock ECO's
    database, own folder, THREADS=6); the second pass put 26 buffers on 23 nets and resized 4 cells.
    The estimate cannot stand beside the extraction while repair_timing works: loaded under it, the
    hold repair stopped after 2 buffers at -0.036 ns (RSZ-0064), against 121 buffers and +0.102 ns
    without it (two trials, THREADS=3).
  - After the reroute, rounds of antenna repair in the ECO's session, as the detailed router's own
    flow does it: check_antennas, every cell FIRM, repair_antennas with a 10% margin, detailed_route,
    up to three rounds, then the fill cells. A trial of the same rounds in a new session on the
    earlier trial's routed database (THREADS=4) went from 13 nets to 2 and then none, each detailed
    route ending with 0 markers.
  - The slew margin of the ECO's repair went from 15 to 25%.
* Scan constraints (commit 0a1e62d): the tester changes the line inputs 4.15 ns after the shift edge
  (runs/scan_tester_window.rst). Sign-off's scan mode alone reads them.

Flow
----

=====================  ============================================================================
Stage                  Figures
=====================  ============================================================================
synthesis to route     up to date by content hash: the closure build's databases (runs/closure_build.rst)
clock ECO              line output branches 2.96 to 3.07 ns at slow once routed, to 3.79 to 3.90 ns
                       with one sg13g2_dlygate4sd3_1 each; SDRAM branches as in the closure build
ECO                    before (own timing, both corners in one session, flow Liberty): clk setup
                       +0.149 ns, hold -0.244 ns (clk) and -0.250 ns (lin_clk, at lout_c1j1_core,
                       whose clock came later). Repair: 191 buffers on 43 nets and 1 resized cell
                       (40 slew, 5 fanout, 1 capacitance at a 25% margin); no setup repair; 121 hold
                       buffers for 73 endpoints (+0.102 ns); on the placement estimate, 26 buffers on
                       23 nets and 4 resized cells. Every signal net routed again: global route with
                       31 diodes and 44 jumpers, detailed route 0 markers after 73 minutes. Antenna
                       rounds: 19 nets over the ratio, 31 diodes, 0 markers after 14 minutes; 1 net,
                       1 diode, 0 markers after 13 minutes; then none
finish                 fill, seal ring and GDS as in the closure build
=====================  ============================================================================

The whole ECO stage took 2 h 5 min beside other runs. Its closing report in its own session read clk
setup -0.425 ns on 87 endpoints (a hold buffer of the repair, hold29796, driving 142 fF to
sd_addr_core[7]); a new session on the same database with the same extraction read +0.028 ns setup and
+0.021 ns hold at the flow's Liberty, and sign-off +0.004 ns and +0.077 ns (below). The in-session
figure is not trusted; we did not find why it differs (the placement estimate loaded in that session
is the likely cause). A stage that repaired setup and hold once more on the routed wires in a new
session was written on the in-session figure, found no setup miss on its first reading, and was
stopped and reverted (commit b059d51).

Before the whole run, ``signoff run signoff/toubkal.toml --only slack,electrical -j 3`` on this final
database (own folder, commit 8c4778c) read setup +0.004 ns and hold +0.077 ns over every mode and
corner, no slew miss, and asked for the slew and hold pending rows to be removed; they were (commit
cb5f6eb), with the antenna row, since the ECO's last check counted no net.

A build from an empty folder
----------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=12`` also started in a second clean checkout with an empty build
folder (commits 7e70e40 to 1ff026b pulled in before each stage it reached), beside the rebuild and at a
lower priority. It was stopped in its route stage to free the cores for the rebuild's sign-off. Its
outputs were byte for byte those of the closure build through placement (1_synth.v to 4_place.odb).
The tree stage's database differed: the same port register branches with the same offsets and sizes,
in another order and so under other names (sdram_clock_0 holds 7 registers there and 4 in the closure
build), although that stage's inputs hashed the same. So the flow repeats exactly up to placement at a
fixed thread count, and the tree stage does not; we did not find the cause (the clock tree builder's
leaf order is the likely one), and a rebuild from the tree stage onward will not be bit for bit the
closure build's.

Sign-off
--------

Verdict ``SIGNOFF FAIL toubkal (not signed off): 26 passed; failed: clocks; open: routing,
electrical; not applicable: frozen, rebuilt, levels, faults, record`` (signoff 1.6d, ``-j 12``, 1 h
21 min). Its figures are in runs/signoff.csv: 53,632 synthesised cells, 1.279 mm2 of cells, 3.70 m of
wire, 216.4 mW at typical on the workload run, setup +0.004 ns and hold +0.077 ns over every mode and
corner.

===========  ======  ================================================================================
Check        Result  Figure
===========  ======  ================================================================================
lock         pass    2 of 2 items (the checkout sat in the project's usual place)
slack        pass    60 of 60 items; table below
antenna      pass    1 of 1 item (13 nets over the ratio on the closure build)
clocks       fail    slew at typical in func, scan and mbist: 159.33 ps against 150 at
                     u_core.output_data[0]/CLK, 1 of 9,180 pins; tree, port skew and the rest pass
electrical   open    19 of 28 items; the 9 that fail are the sd_dq pad pins' capacitance, 10.36 to
                     10.39 pF against 10 pF (limit item, pending); no slew miss (four SRAM inputs on
                     the closure build)
routing      open    5 of 6 items; top_layer, the tool row (68 ports on their bond pads)
drc          pass    3 of 3 items; no marker of the main or density decks outside the kit's cells
                     (1,213 inside the pad cells where a bond pad meets its I/O cell, not counted;
                     extra rules not run)
lvs          pass    23 of 23 items
bench        pass    16 of 16 items; the runs took 154 s
gatesim      pass    24 of 24 items, synthesised and final netlists
mutants      pass    28 of 30 (93.3%) and 19 of 20 in control (95%)
coverage     pass    98.7% of lines, 97.5% of branches
power, ir    pass    216.4 mW; static drop 0.269% on VDD and 0.256% on VSS (at most 1.6%)
===========  ======  ================================================================================

Also passed: design, size, placement, structure, grid, macros, equiv, parasitics, crossings, corners,
exceptions, constrained, sdc, rtl, goals (die 6,964,321 um2, burst pair 21.7 cycles).

In the same ``make signoff``, which ended "make signoff: failed: signoff" (the command alone failed;
2 h 57 min with the views and own checks): ``make views`` PASS (every view built and read back, 42 of
42 held figures within 10 fs at three corners), the floorplan check PASS (53.1% at global placement,
51,114 cells), ``make scan-shift`` SCAN SHIFT PASS (8 chains, 2,300 bits checked on the final
netlist), ``make four-state`` PASS (26,000 checks; the run without reset fails, as it must), ``make
power-checks`` PASS (idle 2.787 mW, 7.6% of the workload's 36.898 mW of standard-cell power; current
density at most 18.7% of the DC limit at 1.25 times the workload's currents, a Metal1 rail; static
drop 0.336% at 1.25 times the workload's power, 270.5 mW), ``make top-layer`` PASS (63,871 routed
signal nets, none above Metal5 outside the 282 pad and bond pad cells) and ``make pinout`` (86 pads,
68 ports on their planned sides).

Worst slack in ns from sign-off's reports (timing/MODE/CORNER), all path groups:

======  =======================  =======================  =======================
Mode    Slow setup / hold        Typical setup / hold     Fast setup / hold
======  =======================  =======================  =======================
func    +0.004 / +0.325          +1.411 / +0.174          +1.821 / +0.077
scan    +0.406 / +0.325          +1.907 / +0.174          +2.768 / +0.077
mbist   +0.004 / +0.325          +1.411 / +0.174          +1.821 / +0.077
======  =======================  =======================  =======================

The worst setup is an output: sd_addr[0] against sd_clk at slow (+0.004 ns); the worst register path
has +0.258 ns (sd_dq_out[13]). The worst hold is sd_addr_core[6] at fast (+0.077 ns), the path that
missed by 0.009 ns on the closure build.

Our own timing table (``make timing-table``, runs/timing_func_slow.txt and timing_func_fast.txt,
worst paths beside them) reads the same database and sign-off's parasitics with the functional SDC.
It reads sd_addr[0] at -0.037 ns (the only miss) and the register paths at +0.028 ns at slow, and hold
+0.021 ns at fast. The difference from sign-off is traced: the flow reads the kit's standard-cell
Liberty (libs.ref, revision 0.1.4 of November 2025) and sign-off the platform's copy (revision 0.1.3
of June 2025), and on the path into sd_dq_out[13] of the closure build the kit's file gave 2 to 8% more
pin capacitance and about 1.5% more delay a stage (data arrival 14.323 against 14.148 ns), with the
same parasitics and constraints.

Port register offsets (own timing, views' parasitics, ``flow/clock_offsets.tcl`` on 7_final):

=============  ===========================  ===========================
Group          Slow: min / mean / max (ns)  Fast: min / mean / max (ns)
=============  ===========================  ===========================
SDRAM (53)     3.459 / 3.546 / 3.629        1.526 / 1.568 / 1.603
line output    3.590 / 3.684 / 3.733        1.516 / 1.548 / 1.571
line input     2.335 / 2.350 / 2.356        0.980 / 0.987 / 0.990
=============  ===========================  ===========================

The line output registers now sit at least 1.5 ns after the lout_clk pad at fast, as the
specification asks.

The clock slew miss, and what was tried
---------------------------------------

The leaf buffer line_output_clock_2_leaf23247 (sg13g2_buf_16, at (1359.84, 1886.22) um) drives four
line output registers from (963, 1788) to (1674, 2276) um and three antenna diodes that the ECO's
rounds put on that clock net: 0.334 pF at typical. The ECO routes the clock nets again, and the far
register's pin reads 159 ps there (141 ps at output_data[4]); the closure build passed the same item.
At slow the same pins read 0.216 to 0.221 ns, as do the SDRAM registers whose typical slew is 0.131 ns,
so the clock ECO's slow-corner bound (0.2 ns) cannot stand in for the typical one.

A stage after the ECO (commit bb66867, reverted by d80daa7) timed the typical corner on the routed
wires and split each leaf with a pin over 140 ps: the leaf buffer moved to (1048, 2030) um with
output_data[6] and [4], a copy at (1656, 2075) um took output_data[1] and [0], every other cell
locked, 3 nets to route again. Its detailed route, in a new session, stopped while reading the design
(DRT-1010, non-orthogonal wires on 25 nets that it had not touched, among them sd_clk_tap_023120, the
sd_dq enable and SDRAM address nets), which the ECO's antenna rounds wrote back in the ECO's session.
Routing those 25 nets again would have moved the SDRAM interface's timing, whose command setup is
+0.004 ns, so the attempt was dropped. The split belongs in the ECO's own session, after its antenna
rounds, and needs the ECO to run again (about two hours here).

After this run the pending list gained a row for the miss, with its figure (not a tool row), so
that a run of the same database reads OPEN on it; this record's verdict is the FAIL above.
``signoff run signoff/toubkal.toml --only clocks -j 3`` at commit 8c9ae1c on the same database (own
folder) read ``OPEN clocks 15 of 18 items passed`` with the three items on that row.
