Idle power, electromigration and IR at 1.25 times the workload
==============================================================

Three of the specification's power targets are measured by the project's own scripts in tests/power,
run together by ``make power-checks`` (mk/power.mk) on the final database and a signoff run that
included ``power`` and ``ir``:

* idle standard-cell power at most 15% of full load (``idle_power.sh``),
* supply current density under 70% of the technology's DC limits at 1.25 times the workload's current
  (``electromigration.py``),
* static IR drop at most 2% per rail at 1.25 times the workload's power (``ir_figure.py``).

Utilization against the 52% plan is printed by tests/check_floorplan.py and is not repeated here.

The figures of the final database come first. The earlier runs below it, on pre-route databases, are
estimates and are kept for the grid change they led to.

Method
------

Idle power comes from the bench's own idle and workload runs on a netlist of the database. Cells are
modelled from the typical Liberty by Yosys, the clock gate and pads by the bench's models and the SRAMs
by the kit's Verilog, as in the bench build. Verilator records SAIF from the window that the bench
prints on RTL (``idle_start_ns`` to ``idle_end_ns``, ``workload_start_ns`` to ``workload_end_ns``), and
the netlist run must open the window at the same time. OpenSTA reads each SAIF file on the database
with the func SDC at the typical corner, and standard-cell power is the sequential, combinational and
clock groups (SRAMs and pads left out). The run fails unless 95% of the pins take their activity from
the SAIF file.

Beside the simulated figure we print the early estimate that the grid was first sized from: activity
set on the inputs (a random byte per line clock on the line input, random read data on sd_dq) and
propagated by OpenSTA, as in "Signal probability propagation" and "Transition density". Propagation
misses reconvergent fanout and switching on a shared clock edge, so it is for the record only.

Electromigration takes each supply segment's current from signoff's ir/VDD.current.csv and
ir/VSS.current.csv. Where no routed signoff run exists, ``make power-em-currents`` gets them from
OpenROAD's ``analyze_power_grid -enable_em`` at the workload's SAIF activity, fed at signoff's core pad
points, with the pads' own power set to zero as signoff does. Widths and cut counts come from the
database's supply wires, vias and SRAM and pad pins (``grid_shapes.py``). The limits are DCCURRENTDENSITY
of the technology LEF, the figures of the SG13G2 Process Specification, section 2.15: 1 mA/um on
Metal1, 2 on Metal2 to Metal5, 15 on TopMetal1 and 16 on TopMetal2, 0.4 mA a cut on Via1 to Via4, 1.4 on
TopVia1 and 10 on TopVia2. A node that lies off every shape (a cell's own supply pin, or a node the
analysis moved) is judged at the narrowest width or fewest cuts of its layer, and counted in the report.

The IR figure is 1.25 times signoff's ``ir_drop_pct`` at the workload's power, since static drop is
linear in current, against 2%.

Final database
--------------

First whole sign-off pass (runs/signoff_pass.rst): build/toubkal/7_final.odb and 7_final.v of commit
4148ae8, the 10 um grid, and the currents that the whole ``signoff run`` wrote (build/signoff/toubkal/ir).

``make power-idle``, typical corner::

  run            seq mW  comb mW  clock mW  cells mW  SRAM mW  pads mW  pins from SAIF
  workload       16.769    2.012    16.359    35.140    0.675  148.190          100.0%
  idle            0.656    0.025     2.006     2.688    0.003   28.223          100.0%
  idle_power: PASS: idle 2.688 mW is 7.6% of the workload's 35.140 mW of standard-cell power, limit 15%

``make power-em``, signoff's segment currents at 1.25 times::

  layer       checked  over   worst  worst segment or via
  Metal1       740400     0   18.6%  VSS at (2287.70, 1039.50): 0.082 mA, 0.44 um wide, 0.186 mA/um of 1
  Metal4        25177     0    4.3%  VDD at (761.38, 718.59): 0.242 mA, 2.81 um wide, 0.086 mA/um of 2
  Metal5        33055     0    4.7%  VDD at (761.20, 721.54): 0.282 mA, 3.00 um wide, 0.094 mA/um of 2
  TopMetal1      7618     0    3.0%  VSS at (690.00, 2300.90): 4.474 mA, 10.00 um wide, 0.447 mA/um of 15
  TopVia2        3165     0    1.0%  VDD at (2310.64, 514.08): 2.913 mA, 30 cuts, 0.097 mA/cut of 10
  TopMetal2      6706     0    3.3%  VDD at (2340.64, 520.00): 6.932 mA, 13.33 um wide, 0.520 mA/um of 16
  electromigration: PASS: 0 segments or vias over 70% of their limit; highest 18.6% of the limit

(Via1 to Via4, Metal2, Metal3 and TopVia1 are under 4%.) 11,562 nodes lay off every supply shape (9,101
on Metal1, 1,962 on Via1, the rest on the upper layers) and were judged at their layer's narrowest width
or fewest cuts.

Signoff's ``ir`` check passed with a worst static drop of 3.09 mV (0.26%) on VDD and 2.69 mV (0.22%) on
VSS at the workload's power, fed at the five core pad points of each net. ``make power-ir`` on that run's report gave
``ir_figure: PASS: 0.321% at 1.25 times the workload's power, limit 2%``. The earlier estimate below
(OpenROAD's grid analysis of the tree database, 4 um straps) read 2.1% and 2.2%, and a TopMetal2 strap
at 47 mA, more than the core's whole supply current (about 29 mA at 35 mW): that analysis spread the
current differently, and its figures were not a sound basis for electromigration. The straps were
widened from 4 to 10 um on its evidence, so the two runs differ in the grid as well.

Runs
----

Each database was copied to /var/cache/toubkal/power before use, since the flow went on writing.

================  ============================================  ==============================================
Name              Database                                      RTL
================  ============================================  ==============================================
cts               build/toubkal/5_cts.odb of 19:44, after the   synthesis of 19:14, the RTL of the latest
                  tree, placement estimates for the wires       commit (REQ_DEPTH 4)
place             build/toubkal/4_place.odb of 19:19, no tree   the same synthesis
flow2 cts         the earlier flow's 5_cts.odb (synthesis of    older RTL: its netlist fails the bench at
                  18:13)                                        140 ns, see below
================  ============================================  ==============================================

The bench's windows on RTL were 125,012 to 462,510 ns (idle) and 2,503,038 to 2,837,495 ns (workload),
and both runs passed on the cts and place netlists through the end of their windows. Every pin of both
netlists took its activity from the SAIF files.

Idle power
----------

``tests/power/idle_power.sh --odb .../cts/5_cts.odb --work .../cts/idle``, typical corner::

  run            seq mW  comb mW  clock mW  cells mW  SRAM mW  pads mW  pins from SAIF
  workload       17.274    3.527    16.361    37.162    0.675  148.290          100.0%
  idle            0.658    0.036     1.998     2.693    0.003   28.283          100.0%
  propagated     17.628    0.748    29.514    47.890    4.829   28.240               -
  propagated estimate of full load: 47.890 mW of standard cells, 1.29 times the simulated workload
  idle_power: PASS: idle 2.693 mW is 7.2% of the workload's 37.162 mW of standard-cell power, limit 15%

==========  ====================  =================  =====  ==================================
Database    Workload, cells (mW)  Idle, cells (mW)   Ratio  Propagated estimate, cells (mW)
==========  ====================  =================  =====  ==================================
place       17.22                 0.763              4.4%   12.89
cts         37.16                 2.693              7.2%   47.89
==========  ====================  =================  =====  ==================================

The tree adds about 14 mW at full load and 1.9 mW in idle: the trunks stay clocked in idle, as the
specification says, and make most of the idle figure. The propagated estimate is 29% above the
simulated figure on the cts database, mostly in the clock group, where propagation gives every gated
branch the free-running clock.

Seen to fail: with the workload window given as the idle run (``--idle-test workload --idle-from
workload_start_ns --idle-to workload_end_ns``, place database) the script prints ``idle_power: FAIL:
idle 17.201 mW is 100.0% of the workload's 17.201 mW of standard-cell power, limit 15%`` and exits 1.

Electromigration and IR
-----------------------

No signoff run could give segment currents. On the flow2 database signoff's power check stopped in the
workload run (``command 0000 during the 100 us power-up wait`` at 140 ns): that netlist was synthesized
before the SDRAM sequencer change of the latest commits, and the bench now checks the power-up wait. On
the place database signoff's workload run passed, and power stopped at ``extraction found no routed
net``. So ``make power-em-currents`` gave the currents from OpenROAD's grid analysis of the cts database
at the workload's SAIF activity, fed at the ten core pad points of signoff/toubkal.toml::

  Net VDD  Total power 3.78e-02 W  Worstcase IR drop 2.54e-02 V
  Net VSS  Total power 3.78e-02 W  Worstcase IR drop 2.68e-02 V

``electromigration.py`` on those currents, at 1.25 times::

  layer       checked  over   worst  worst segment or via
  Metal1       686679     0   23.9%  VDD at (1819.70, 1270.08): 0.105 mA, 0.44 um wide, 0.239 mA/um of 1
  Metal4        10568     0   30.0%  VDD at (761.38, 718.59): 1.684 mA, 2.81 um wide, 0.599 mA/um of 2
  Via4          18444     0   19.9%  VSS at (1741.13, 2068.67): 2.862 mA, 36 cuts, 0.080 mA/cut of 0.4
  Metal5        12040     0   39.3%  VDD at (761.38, 1920.44): 2.356 mA, 3.00 um wide, 0.785 mA/um of 2
  TopVia1        8526     0   29.4%  VSS at (688.32, 2190.44): 4.936 mA, 12 cuts, 0.411 mA/cut of 1.4
  TopMetal1      7472     0   31.1%  VSS at (2190.40, 540.54): 18.675 mA, 4.00 um wide, 4.669 mA/um of 15
  TopVia2        1800     1   86.6%  VSS at (2190.40, 540.54): 34.625 mA, 4 cuts, 8.656 mA/cut of 10
  TopMetal2      6359     4   73.4%  VDD at (2228.40, 466.54): 47.000 mA, 4.00 um wide, 11.750 mA/um of 16
  electromigration: FAIL: 5 segments or vias over 70% of their limit; highest 86.6% of the limit

(Via1 to Via3, Metal2 and Metal3 are under 6%.) The five are the 4 um TopMetal2 straps and their TopVia2
arrays where the east core pads feed the grid. The rails and the mesh away from the pads are under 40%.

The same analysis puts the worst static drop at 25.4 mV on VDD (2.12%) and 26.8 mV on VSS (2.24%) at the
workload's power, 2.65% and 2.79% at 1.25 times, against 2%. The drop rises from 3 to 10 mV in the west
third of the core to 22 to 27 mV in the north-east quarter (x above 1,600 um, y above 1,200 um), which is
farthest from every core pad pair: the north pair stands at x = 605 um and the east pair at y = 510 um.
This is an estimate (placement parasitics, OpenROAD's analysis rather than signoff's), and the routed
design will draw somewhat more, so the grid needs widening:

* the static drop must fall to about 0.7 times (VSS: 2.79% to 2%), and to about 0.6 times to leave room
  for the routed power. TopMetal1 and TopMetal2 straps of 8 um in place of 4 at the same 150 um pitch
  roughly halve the mesh's resistance, which carries most of the drop;
* the same width clears electromigration at the east feeds (TopMetal2 at 47 mA from 73% to about 37%, and
  twice the TopVia2 cuts from 87% to about 43%);
* moving the north and east core pad pairs toward the north-east quarter would shorten the longest
  path instead, and would change the pinout.

The grid's sizing note in the flow settings (about 1.5 mV, 0.12%, for a core fed at its edges) does not
hold for a core fed only at its pad pairs.

``electromigration.py`` was seen to fail on a copy of a VDD current file from an earlier analysis with one
TopMetal1 segment raised to 80 mA: ``electromigration: FAIL: 1 segments or vias over 70% of their limit;
highest 333.3% of the limit``.

``ir_figure.py`` was seen to pass and fail on two made-up reports (1.2% gives 1.5% at 1.25 times, PASS;
1.7% gives 2.125%, FAIL), and to fail on a missing report.

The three together, ``make power-checks`` with the cts database, the currents above
(``EM_CURRENTS``) and no signoff report, gave ``power-checks: FAIL: electromigration ir``: idle passed,
electromigration failed on the five feed segments, and ``ir_figure.py`` failed for want of a report.

Not run
-------

* The pre-route figures above were the only ones until the final database. ``electromigration.py``
  has since read signoff's own current files (final database).
* signoff/toubkal.toml names no window in ``[power]``, so signoff's power and drop are averaged over the
  whole workload run (reset, start-up and alignment included), while the idle ratio here uses the
  bench's workload window. ``from_ns = "workload_start_ns"`` and ``to_ns = "workload_end_ns"`` there
  would make the two agree.
* All figures use placement estimates for the wires. The idle and workload windows are the bench's on
  RTL.
