Antennas and the SRAM input slews
=================================

The first whole sign-off pass ended with 11 nets over the antenna ratio in sign-off's ``antenna`` check
(cumulative ratios 202.4 to 337.6 in its report; the pass's record quoted 240.6, the third net that the
check's summary line names, as the worst) and 13 SRAM BIST inputs over their slew limit at the slow corner
(0.62 ns against 0.595 ns). Both came from the way the ECO handled antennas.

Cause
-----

* The ECO put an sg13g2_antennanp beside every SRAM input and beside every gate that an SRAM output
  drives (1,316 diodes), on the belief that the SRAM's abstract carries no antenna values. It does: the
  kit's RM_IHPSG13_1P_1024x32_c2_bm_bist LEF gives each input ANTENNAGATEAREA 0.20085 on Metal2 with its
  ANTENNAPARTIALMETALAREA and ANTENNAMAXAREACAR, and each output ANTENNADIFFAREA 0.988, so the router's
  antenna model already knew the SRAM pins. The diodes' load pushed 13 BIST inputs over their slew limit.
* The ECO then routed every signal net again from a new global route, repaired antennas on the guides
  (ratio margin 30%), and routed in detail once. No repair followed on the routed wires, and 11 nets
  ended over the ratio. Sign-off's report (check_antennas) puts all 11 on standard-cell gates
  (nand3/nand4 inputs, a clock gate's CLK, flop D and SCD inputs, hold and fanout buffers), none on an
  SRAM pin. Their detailed routes ran up to about 2.4 times the guides' ratio on Metal3 and Metal4.

The strict deck's markers
-------------------------

The strict antenna deck (the kit's deck changed as the sign-off tool's closing notes describe) marked
gates on Metal3 and above, and the first pass's record said that 8 of its markers read a ratio of 0 and
were not explained. They are explained: each marker carries every per-layer ratio of its net as a
property, and the value read was ``m4_ratio``, the net's Metal4 share. The rule compares the cumulative
ratio. Those 8 markers are four gates (two gate shapes each) whose nets have no Metal4 and whose
cumulative ratio up to Metal3 is 211.5, 241.3, 269.4 and 302.2; the same gates are marked again on each
higher layer because the cumulative ratio stays. Read this way, the deck marked 12 gates in all, with
cumulative ratios of 203.1 to 338.6, six of them over 220 (241.3, 269.4, 302.2, 319.2, 319.9, 338.6),
the same kind of nets as sign-off's 11: long Metal3 or Metal4 runs to standard-cell gates.

Fix
---

* No diode goes on every SRAM pin any more (flow/eco.tcl).
* repair_antennas at global route works with a ratio margin of 50% (was 30%), in the route stage and in
  the ECO's new global route.
* After the ECO's detailed route, nets still over the ratio get diodes on their routed wires and the
  router runs again in the same session, up to two rounds (the database before the round is saved as
  6_1_eco_unrepaired.odb). The incremental route that stopped with DRT-1231 on this design ran in a new
  session on a database read back from disk; this round runs in the session that routed.

Results
-------

Closure trial build (record closure_trial), at a 50% margin with the ECO's round on routed wires not
run (it stopped for want of sites among the fill cells):

======================================  =====================  =====================
Figure                                  First pass             Closure trial
======================================  =====================  =====================
Diodes beside SRAM pins                 1,316                  0
Diodes and jumpers at the ECO's route   n.a.                   39 and 59
Nets over the ratio (sign-off)          11, up to 337.6        9, 213.4 to 406.2
SRAM inputs over their slew limit       13 (0.620 ns)          3 (0.6425 ns, no diode)
======================================  =====================  =====================

The trial's 9 nets again end on standard-cell gates (nor2, nand3, inv, mux2, and3, a scan enable,
buffers). A second detailed route in a new session on the trial's routed database, after diodes on
those nets, stayed at 2,905, 2,778 and 2,777 markers over three iterations and was stopped, so the
round on routed wires is off (eco_antenna_rounds 0) and the global-route margin is 75% for the next
build. The three SRAM slews now get a 15% slew margin in the ECO's repair ahead of its reroute, not yet
rebuilt (signoff/pending).
