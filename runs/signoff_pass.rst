First whole sign-off pass
=========================

The whole design on the 2,639 um die with the 10 um TopMetal straps, from the tree database through
routing, the ECO, fill, seal ring, GDS and views, then ``signoff run signoff/toubkal.toml`` whole. The RTL is
that of the RTL freeze (commit 3d4eae4), the bench that of this pass (twelve runs, the J1 and MFI2 loss
checks in the ``h4`` run). Flow stages ran at ``THREADS=8``.

Routing
-------

Global route had no overflow::

  Metal2          338928        121406           35.82%             0 /  0 /  0
  Metal3          622034        189748           30.50%             0 /  0 /  0
  Metal4          821563         85788           10.44%             0 /  0 /  0
  Metal5         1065473         77427            7.27%             0 /  0 /  0
  Total          2847998        474369           16.66%             0 /  0 /  0

Antenna repair at global route inserted 59 jumpers and 927 diodes and ended with no violation. Timing at
global route (slow corner, placement-style estimates) read -0.54 ns on the clk register paths, against
+0.45 ns after extraction on the earlier 4 um grid run, the usual pessimism of the global-route estimate.
Detailed routing took 53 minutes and 16 iterations (18,716 markers at the first, 11 in the stubborn-tile
iterations, then 0). The earlier attempt at this run had stopped at 18 markers only because the session
ended.

Sign-off timing on the routed database
--------------------------------------

``signoff run --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions`` on the
routed database, before the ECO:

===========  ======  ===================================================================================
Check        Result  Figure
===========  ======  ===================================================================================
sdc          pass    33 items, the line input budgets now counted from the pin
constrained  pass
exceptions   pass
slack        fail    setup only at the sd_dq inputs (-17.89 ns slow, the locked driver and load), in every
                     mode; hold -0.066 ns slow and -0.173 ns fast on 9 and 25 endpoints, all SDRAM pad
                     registers fed from the scheduler (sd_addr_core and the like); output hold -0.211 ns
                     fast at sd_dq from sd_dq_oe (16 of 47 endpoints)
clocks       fail    10 register clock pins over 150 ps at typical, worst 553 ps at a BIST flag register
electrical   fail    test_mode unbuffered (31.9 ns at the clock gates' SCE, 1,653 pins); sd_dq 10.4 pF
===========  ======  ===================================================================================

The hold misses at the MFI table's SRAM inputs of the 4 um grid run did not return. The ECO aims at the
pad register hold, the test_mode net and the clock pins.

ECO
---

flow/eco.tcl with extracted parasitics at both corners: repair_design on the freed test_mode net (305
buffers), two leaf buffers sized up and a buffer after four bank gates, 158 hold buffers for 178 endpoints,
and 1,316 sg13g2_antennanp beside the SRAM inputs and the gates that SRAM outputs drive (the SRAM's
abstract has no antenna values). Legalising them moved cells by 30 um at most.

Routing the ECO incrementally failed three ways on this design:

- The incremental detailed route stopped after 10 minutes with ``DRT-1231`` (a pin without access point)
  on pins of untouched cells (scan flops' SCD, a clock buffer's output). Removing those nets' wires, as
  the sign-off tool's closing notes (ECOs) advise, gave new pins of the same kind twice more.
- Removing the wires of every cell within 2 um of a changed one (8,788 nets) stopped the same way.
- The full reroute in the same session began with 518,000 markers: each stopped run had left its markers
  in the router, 167,000 after the first stop and 334,000 after the second.

The ECO now removes every signal wire, routes globally again (no overflow, 49 jumpers and 31 diodes for
antennas) and routes in detail once. That run took about 50 minutes with 18,091 markers at its first
iteration.

Fill
----

The kit's density deck on the routed database's stream (finished in a scratch folder) read global
densities over their minimums: Activ 35.24%, GatPoly 18.01%, Metal1 38.04%, Metal2 35.13%, Metal3 40.85%,
Metal4 41.34%, Metal5 41.62%, TopMetal1 50.79%, TopMetal2 45.31%. The fill cells carry Activ and GatPoly
(28% each in sg13g2_fill_8), which the earlier record missed. But 800 um windows over the core fell under
the 25% of MFil.h on Metal2 to Metal5 (12, 9, 9 and 8 windows, worst 10.6% on Metal2 in the centre):
between the routed wires the 4 to 4.5 um fill boxes rarely fit. flow/fill.py now adds 1 um squares 0.5 um
from the wires and the first boxes. Our own window count on that stream (not the deck) then read worst
windows of 15.7% (Metal2), 17.7% (Metal3), 22.8% (Metal4) and 24.4% (Metal5), still under 25%, and fill
took 15 minutes instead of 3.

On the same scratch stream, ``signoff run --only drc,lvs,routing,antenna,grid,macros,placement``: lvs
passed 23 of 23 items (33 minutes), grid, macros and placement passed, routing failed only on the locked
top layer (the bond pads), and antenna found 15 nets over the ratio (worst 285.8 at an SRAM data input,
which the ECO's diodes now cover).

Final database
--------------

The ECO's own extraction, both corners loaded and the forwarded-clock ports left out, read setup +0.23 ns
on clk (register paths +0.30 ns), +5.20 ns on lin_clk, and hold -0.034 ns at the fast corner. Cells,
diodes and repair buffers take 2.167 mm2 with the SRAMs, 58% of the core. Finish renamed three ECO clock
nets that carried their buffers' names (the SPEF reader had taken their nodes for pins of the buffers).

Port register offsets on the final database (``make offsets OFFSET_STAGE=7_final`` with the views' SPEF,
one corner a session), after the forwarded clock's pad input:

===========  =========  ====================  ====================  ==========================
Group        Registers  Slow min / mean / max  Fast min / mean / max  Spread slow / fast (ps)
===========  =========  ====================  ====================  ==========================
SDRAM        53         3.221 / 3.372 / 3.612  1.447 / 1.513 / 1.614  391 / 168
line output  10         3.441 / 3.471 / 3.482  1.524 / 1.540 / 1.544  41 / 20
line input   10         1.875 / 1.880 / 1.889  0.872 / 0.874 / 0.878  14 / 6
===========  =========  ====================  ====================  ==========================

The SDRAM group spreads 391 ps at slow, over the 300 ps that the specification asks (213 ps after the
tree, before routing and the ECO's hold buffers). The line output registers keep their 1.5 ns at fast.

Whole sign-off
--------------

``signoff run signoff/toubkal.toml -j 12 --record`` on the final database and GDS (build of commit
4148ae8; the crossing entry and the pending rows came after it). It took 2 hours 38 minutes, most of it
the kit's main DRC deck (9,500 s), and ended ``SIGNOFF FAIL toubkal (not signed off): 23 passed; failed:
crossings, antenna, drc, slack, electrical; open: routing``. Its figures are in runs/signoff.csv:

===========  ======  ===================================================================================
Check        Result  Figure and cause
===========  ======  ===================================================================================
lock         pass
design       pass    twelve bench runs
bench        pass    16 of 16 items; the runs took 127 s against the 40 s guideline
coverage     pass
mutants      pass    survivors 14 (receiver) and 106 (packer), both equivalent (tests/cases/bench_plan.rst)
size         pass
structure    pass
equiv        pass    compared with scan_en = 0 and test_mode = 0
rtl          pass    compared with scan_en = 0 and test_mode = 0
crossings    fail    the output enable's synchroniser into lin_clk had no entry; with it, ``--only
                     crossings`` passes (10 of 10 items)
placement    pass
macros       pass
grid         pass
routing      open    only the bond pads on TopMetal2 against the locked Metal5 (a limit item)
antenna      fail    11 nets, cumulative ratios up to 337.6 (240.6, quoted here first, is the third net that
                     the summary line names); the ECO has no repair round on routed wires
power        pass    4 of 4 items
ir           pass    0.26% (VDD) and 0.22% (VSS) worst static drop at the workload's power
lvs          pass    23 of 23 items
drc          fail    TV2.a 25 and TV2.b 20 at one north pad join (see Fill); MFil.h windows 7, 6, 2 and 2 on
                     Metal2 to Metal5; 1,213 Pad.fR markers inside the kit's pad cells not counted
goals        pass
record       n/a     the run wrote runs/signoff.csv (20 figures)
gatesim      pass    24 of 24 items: every run on both netlists from three seeds and all ones, the
                     ``mbist`` run on the final netlist among them
corners      pass
parasitics   pass
sdc          pass
constrained  pass
exceptions   pass
clocks       pass    the ECO's buffers and sized leaf buffers cleared the 10 slow clock pins
electrical   fail    13 SRAM BIST inputs at 0.62 ns against 0.595 ns at slow, the load of the ECO's
                     antenna diodes; sd_dq capacitance (a limit item)
slack        fail    one scan path (bist_start to mbist_pass[3]'s scan input) misses hold by 0.020 ns
                     at fast in every mode; sd_dq output hold from sd_dq_oe -0.164 ns at fast (16 of 47
                     outputs); setup only at the sd_dq inputs (-17.86 ns slow, a limit item)
===========  ======  ===================================================================================

Strict antenna deck
-------------------

The kit's antenna deck, changed as the sign-off tool's closing notes (ihp-sg13g2) describe so that a diode
joined only by a higher metal does not count, ran on build/toubkal/7_final.gds in 15 minutes. It marked 26
gate shapes on Metal4 and every layer above (cumulative), and 8 on Metal3. Six of the Metal4 markers read
a ratio over 220, worst 329.5 near (1533, 1325) um in the core; 8 read a ratio of 0 (the markers just
below the north SRAM row and one near (1215, 776) um), which we have not explained; the rest lie between
200 and 220, which the notes let stand. Signoff's ``antenna`` check counted 11 nets over the ratio. The
report was read, not acted on: the next ECO round carries the antenna repair.

Figures of the run (runs/signoff.csv): 51,067 synthesised cells, 1.186 mm2 of cells, 3.444 m of wire,
189.1 mW at typical on the workload run (pads included), worst setup -17.86 ns (sd_dq inputs) and worst
hold -0.164 ns (sd_dq output enable). ``make power-ir`` on its report: 0.321% at 1.25 times the
workload's power, against 2%.

The TV2 markers came from the grid stage: a VSS pad join's strap 0.4 um beside a core strap, each with its
own TopVia2 array over the ring. The grid script is mended, and the windows need either more room for fill
in the core or a fill generator that fits between the wires; both wait for the next pass.
