Release 1.4 fourth layout
=========================

The fourth layout of release 1.4 keeps the RTL of the third (REVISION reads 0x0003) and
mends three faults of the third layout's GDS that its sign-off did not show (design review
H1 to H3): the core ring's TopMetal2 space, the antenna ratios at the SRAM pins counted with
the macros' own metal and gates, and two Metal2 fill shapes closer than the fill rules
allow. This record gives the runs that showed each fault on the third layout's flow, the
changes, and the build and sign-off of the fourth layout.

The third layout's flow, rebuilt
--------------------------------

``make place THREADS=8`` and then ``make finish THREADS=8`` from an empty build folder, in
checkouts of 7639864 (the records of the third layout; its flow is that of ec427bc).
Its database names the same nets at the SRAM pins as the third layout's faults did
(net26348 on u_core.u_packer.u_staging_0.u_macro/A_ADDR[7], net21367 on
u_core.u_reorder.u_reorder_3.u_macro/A_ADDR[6]), and its fill breaks M2Fil.b at the same
place, so the runs below read the same layout.

* tests/tm2_space on its final GDS (run after the build, as ``make tm2-space`` would; it reads TopMetal2
  flat for space under 5 um between the layer and its parts over 5 um wide, over projected
  runs of more than 50 um, without shielding): FAIL, the core ring's VDD and VSS sides at
  3.0 um on the south run (y 334.54 to 337.54 um) and the north run (y 2,300.90 to 2,303.90
  um), x 332.4 to 2,306.64 um. The kit's main deck (ihp-sg13g2.drc, recommended rules on)
  on a copy holding TopMetal1, TopVia1, TopVia2 and TopMetal2 ran TM2.bR and marked
  nothing: it measures with shielding. Its other markers in that copy (TV1.a, TV2.a on the
  seal ring) come from flattening the seal ring into it and stand on both layouts.
* The kit's extra rules (sg13g2_maximal.drc) on a copy holding only the Metal1 to Metal5
  fill and TRANS (11 s): one marker, M2Fil.b, an edge pair 0.09 um apart at x 540.915 and
  541.005 um, y 1,626.5 to 1,627.8 um. The two shapes came from one patch of free ground in
  one fill tile, whose opening left three overlapping pieces: the neck and gap checks read
  them merged and found nothing, the thinning kept two and dropped the third, which had
  joined them.
* ``make antenna-gds`` on its final GDS: FAIL, in 1,285 s. Two SRAM address inputs, each
  with two gates marked, on every layer from Metal3 up (235.6 at (977.5, 693) um in
  u_staging_0's macro; 214.1 on Metal3 and 232.8 from Metal4 at (2,062.5, 1,940) um in
  u_reorder_3's)::

    antenna-gds: Ant.b_Metal3 ratio 235.6 over 200 at polygon: (977.445,693.89;977.445,694.875;977.575,694.875;977.575,693.89)
    antenna-gds: Ant.b_Metal3 ratio 214.1 over 200 at polygon: (2062.405,1939.33;2062.405,1939.89;2062.535,1939.89;2062.535,1939.33)
    antenna-gds: Ant.b_Metal4 ratio 232.8 over 200 at polygon: (2062.405,1940.93;2062.405,1941.915;2062.535,1941.915;2062.535,1940.93)
    antenna-gds: FAIL: 20 ratio markers over 200 and 0 other markers

  The gates lie inside u_core.u_packer.u_staging_0.u_macro and
  u_core.u_reorder.u_reorder_3.u_macro. This is also the check's run on a bad input from
  the design itself; ``make antenna-gds-bad`` fails on its own plate (ratio 345.4).

Changes
-------

* 9244717: the core rings stand 5 um apart (``ring_spacing``) and 2 um inside the core
  (``ring_core_offset``); the outer ring, the pads' joins and the IR check's feed points
  (flow/power_sources.py on the new grid prints the same points) stay where they were.
  flow/macro_diodes.tcl puts an sg13g2_antennanp beside each SRAM input pin and beside each
  standard-cell input that an SRAM output drives, within 25 um on the same net
  (``macro_diode_reach``), ahead of the route stage's global route, after the ECO's repairs
  and in the ECO's repair rounds on the routed wires.
* c41b238: flow/fill.py takes each tile's pieces merged before it owns and thins them;
  ``make antenna-gds`` and ``make antenna-gds-bad``; make signoff runs ``antenna-gds``
  beside the command; the sign-off configuration runs the kit's extra rules
  (``decks.extra_rules = true``).
* 5713893: comments and the specification reworded; no command changed.
* ced5c85: the hold goal's pending row taken out (below).
* d38d332: ``make tm2-space`` and ``make tm2-space-bad``, after the build; make signoff runs
  ``tm2-space`` beside the command from this commit on.

Build
-----

``make finish THREADS=8`` from an empty build folder in a clean checkout of 9244717, then
``make signoff THREADS=8 SIGNOFF_JOBS=12`` in the same folder at c41b238, which built the
finish stage again (flow/fill.py changed; the inputs of every earlier stage are equal) and
signed off. The first build of these commits; no second build for byte-equality.

* Macro diodes: the route stage added 1,232 (1,106 SRAM inputs and 224 gate inputs driven
  by SRAM outputs, 98 served by a diode already within reach on the same net, such as the
  tie nets), the ECO 48 after its repairs and 5 in its routed round: 1,285 in the final
  database, beside the router's 102 antenna diodes.
* Global route at the route stage: setup clk +0.303 ns, sd_clk +0.171 ns (the third
  layout's flow: +0.300 and +0.159 ns); the route stage's detailed route and the ECO's
  ended with no markers, and the ECO's routed check left no slew, capacitance or hold miss.
  The flow's timing after the ECO: setup +0.764 ns (clk), hold +0.017 ns (clk).
* Fill: 81,334 / 126,737 / 91,671 / 84,982 / 90,852 shapes on Metal1 to Metal5, 23,640 and
  23,941 TopMetal1 and TopMetal2 boxes, 15,901 dummy devices.

Checks on the fourth layout
---------------------------

* ``make tm2-space`` on the final GDS, by hand after the build (the check came after it):
  pass, 235 TopMetal2 shapes. The ring's sides stand 5.0 um apart (y 334.54 to 339.54 um on
  the south run). ``make tm2-space-bad`` fails on its 100 um pair alone.
* The kit's extra rules on the fill and TRANS of the final GDS: no marker (M1Fil to M5Fil
  .a1, .b, .d run). The third layout's streamed GDS, filled by the mended flow/fill.py: no
  marker either.
* ``make antenna-gds`` in make signoff: pass, no ratio marker, 1,313 s (also run on the
  GDS before the fill was mended: pass, 1,262 s).

Sign-off
--------

The sign-off of ``make signoff`` above (c41b238, its own configuration running the kit's
extra rules) ended SIGNOFF FAIL with 26 checks passed; failed: goals, on its pending row
alone::

  FAIL  goals        4 of 5 items passed, 0 s
          fail pending/hold_slack_ns: nothing fails under the pending row toubkal:goals:hold_slack_ns: remove the row

open: routing (top_layer, the standing tool row) and electrical (the sd_dq pad pins'
capacitance, 10.36 to 10.39 pF against 10 pF, the standing row); not applicable: frozen,
rebuilt, levels, faults, record. ced5c85 takes the row out, and a second whole run on the
same database (``signoff run signoff/toubkal.toml -j 12 --record --out
build/signoff/whole`` in the same folder at ced5c85) ended SIGNOFF OPEN with 27 checks passed; open: routing and electrical, the two standing rows; not applicable: frozen, rebuilt, levels, faults, record (drc 6,143 s and rtl 6,174 s with CI beside it; every figure as in the first run). runs/signoff.csv holds its
figures; the third layout's are kept in runs/signoff_1_4_third.csv.

Figures of the first run (the second reads the same database):

* drc: 3 of 3 items, 863 KLayout rules of the main deck and the extra rules, and the
  density deck; no marker (1,213 markers where the kit's bond pads meet their I/O cells,
  inside black boxes, not counted). 5,561 s, the longest check.
* rtl: 6 of 6 items: 50 outputs, 9,511 register next states, 9,473 registers' clocks and
  resets and 1,106 SRAM inputs proved equal to the RTL (5,292 s). The third layout failed
  it; the cause found in neither layout's runs.
* slack: 60 of 60. Setup +0.456 ns at slow (func and mbist, sd_dqm_core[0] to sd_dqm[1];
  scan +0.535 ns, lin_data[7] to its line input register's D pin under the 10 ns bound);
  hold +0.048 ns fast, +0.078 typical, +0.104 slow, the same in every mode (fast and
  typical: u_core.u_scheduler.data_in[11] to the scan pin of data_in[12]).
* goals: setup +0.456 ns against +0.15, hold +0.048 ns against +0.04, burst pair 21.7
  cycles, die at the locked outline.
* clocks: 18 of 18; worst clock pin 111.43 ps at typical (133.57 ps on the third layout);
  port skew lin_clk 0.040 ns (func, slow), clk 0.530 ns in scan mode.
* power 220.26 mW (clock 13.95, sequential 17.60, combinational 3.94, macros 0.74, pads
  184.03 mW); ir 0.288% VDD (at macro_diode_1264, 1,052.88 and 1,890 um), 0.201% VSS.
* lvs 23 of 23, equiv 6 of 6, gatesim 24 of 24, crossings 12 of 12, antenna 1 of 1,
  coverage 98.66% lines and 97.61% branches, mutants 28 of 30 and 19 of 20 (survivors 14,
  19 and 101, as on the third layout), bench 16 of 16 (the runs took 150 s in all, against
  the 40 s guideline; 120 s in the second run).

Own checks in make signoff: floorplan (utilization 54.8%, 55,958 cells), scan shift (8
chains, 2,325 bits, sd_dq undriven in 1,462 shift cycles), four-state, top-layer (65,010
routed signal nets, none above Metal5 outside the pads), spare cells (66 groups, 1,056
cells, 1.09%), pinout (doc/pinout.rst unchanged), views, antenna-gds: all pass.
Power checks after the command (make signoff's own step): idle 10.2% of standard-cell power
(3.054 of 29.838 mW), IR drop 0.360% at 1.25 times the workload's power, current density
18.9% of the DC limit at 1.25 times (power-checks PASS); clock network 12.594 mW against
11.88 mW (power-groups FAIL, its pending row). make signoff took 1 h 55 min from the finish
stage and failed on the sign-off command and power-groups.

``make scan-window``: tester window 3.97 to 4.68 ns at slow, 1.55 to 6.95 ns at fast;
``make timing-table`` rewrote runs/timing_func_*; ``make layout-picture`` and ``make
layout-pictures`` drew runs/toubkal_layout.png, runs/toubkal_placement.png and
runs/toubkal_congestion.png from this build.
