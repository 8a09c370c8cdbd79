Leaf split build
================

The first build of the clock ECO's leaf split, judged in part and stopped. It took the closure
rebuild's folder (runs/closure_rebuild.rst) from the clock ECO: ``make signoff THREADS=8
SIGNOFF_JOBS=12`` at commit 3d5610d in a clean checkout under the project's usual place, its build
folder a copy of the closure rebuild's databases through the route stage, which were found up to date
by their content hashes. The clock ECO, the ECO (1 h 49 min, beside another build) and finishing ran,
then the views and ``signoff run``. The sign-off run was stopped after its slack, electrical and clocks
checks had reported, since they showed a fault of the split (below); its verdict was not reached.

What changed against the closure rebuild
----------------------------------------

* The clock ECO splits a port register leaf whose registers spread over more than 900 um
  (half-perimeter of their box) into the leaf and a copy, each a sg13g2_buf_16 at its half's centre,
  and balances each half as a branch of its own. Two line output leaves were split: four registers
  over 711 x 488 um (the leaf of the clock slew miss) into two and two, and three over 518 x 484 um
  into two and one.
* The line output branches aim at 3.90 ns at slow after routing (3.85 before), the SDRAM branches at
  3.40 ns (3.5 before).

Clock ECO (own timing at slow on the route stage's extraction):

=============  ==========================================================================
Group          Branches after the clock ECO (ns)
=============  ==========================================================================
SDRAM          3.354 to 3.510 over 16 branches (3.443 to 3.547 in the closure rebuild)
line output    3.866 to 3.900 over 5 branches (3.792 to 3.895 over 3)
=============  ==========================================================================

The ECO then ran as in the closure rebuild: 191 buffers on 43 nets for slew and fanout, 113 hold
buffers for 70 endpoints, 26 buffers on the placement estimate, every signal net routed again (30
diodes at global route, 0 markers after 17 iterations), antenna rounds of 18 nets (35 diodes), 2 nets
(6 diodes), then none; the detailed route took 61 minutes and each round 12.

What sign-off read
------------------

From ``signoff run signoff/toubkal.toml -j 12`` (signoff 1.6d) on this build's final database, before
it was stopped:

* clocks: 18 of 19 items. Clock pin slew at typical passes in every mode; the one failing item is the
  pending row for that slew, which sign-off asks to be removed since nothing fails under it.
* slack: setup +0.122 ns at slow (sd_addr[0], +0.004 in the closure rebuild), register paths +0.306
  ns (sd_addr_core[7]); scan setup +0.355 ns. Hold fails: -0.171 ns at fast, -0.438 ns at slow, on the
  scan path from lout_c1j1_core to u_core.output_data[4] and 7 other line output registers.
* electrical: besides the sd_dq pad capacitance (limit item), one SRAM input over its slew limit at
  slow: u_core.u_packer.u_staging_0.u_macro/A_ADDR[4] 0.6353 ns against 0.5952, driven by a
  sg13g2_buf_1 (place21022) 228 um away, with no antenna diode on the net.

Own timing of the final database (``flow/clock_offsets.tcl``, views' parasitics) put the line output
registers 3.692 to 4.850 ns after the lout_clk pad at slow (1.157 ns apart) and 1.559 to 1.939 at
fast; the SDRAM pad registers 3.393 to 3.592 ns at slow and 1.495 to 1.591 at fast. The path report
showed the cause: the copy hung on the leaf's input net, driven by the branch's last delay cell
(line_output_clock_1_delay_023249, sg13g2_dlygate4sd3_1), which now reached the copy's delay cells
500 um away: 0.13 pF, 0.83 ns of slew and 1.20 ns of delay at slow, against 0.6 before. The clock ECO
had timed that net on its extraction from before the split, so the balancing did not see the wire.
Commit a04bbf2 puts a sg13g2_buf_8 (fork) at the leaf's old place in front of both halves, on a new
net that the balancing estimates.

The SRAM address slew miss came with the ECO's reroute. The same driver at the same place read 0.432
ns at that pin before it (own timing at slow on the ECO's first extraction, 1.12 times the nominal
capacitance, the flow's Liberty), inside the repair's 25% margin (0.446 ns), and sign-off read 0.6353
ns after it; we did not look at the two routes. No repair follows the reroute except the antenna
rounds, which is listed as a weakness of the ECO (README, Open items).

While reading that pin we found why the ECO's closing report in its own session is not to be
trusted. Its second extraction, on the rerouted wires, comes out 1/0.88 times the nominal one (the
adjustment for the fast corner stays in force), so the closing report timed the slow corner on 1.27
times the nominal capacitance and the fast corner on the nominal: the first net of this build's files
reads 0.632 fF in 6_1_eco_max.spef, 0.496 fF in 6_1_eco_min.spef and 0.496 fF in a nominal
extraction of the same database in a new session. The first extraction of the session, which the
repair uses, is right (1.12 and 0.88 times the route stage's nominal file).
