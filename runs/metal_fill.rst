Metal fill between routed wires
===============================

The first whole sign-off pass failed MFil.h of the kit's main deck: 800 um windows over the core held
less than 25% metal on Metal2 to Metal5 (7, 6, 2 and 2 windows in the final GDS). The old fill placed 4 to
4.5 um squares on a fixed 5.4 to 5.6 um grid and then 1 um squares on a 1.6 um grid. Either needs a free
square on its own grid, which seldom lies between routed wires, so the routed core kept little more than
its wires.

Fill rules
----------

The generator (flow/fill.py) works to these rules of the kit (SG13G2 layout rules, Metal(n):filler and
Metal(n) sections, values of the kit's DRC rule deck):

==========  ===========================================================  =======
Rule        Meaning                                                      Value
==========  ===========================================================  =======
MFil.a1     min. filler width                                            1 um
MFil.a2     max. filler width (bounding box)                             5 um
MFil.b      min. filler space                                            0.42 um
MFil.c      min. filler space to the same metal                          0.42 um
MFil.d      min. filler space to TRANS                                   1 um
MFil.h      min. metal and filler coverage of any 800 um window          25%
MFil.k      max. metal and filler coverage of any 800 um window          75%
Mn.j, M1.j  min. global density                                          35%
Mn.k, M1.k  max. global density                                          60%
==========  ===========================================================  =======

Design
------

The fill is computed in 200 um tiles on four worker processes, each tile with 20 um of context, and a tile
keeps the pieces whose centre lies in it.

- The free ground is the frame (die less the 70 um seal band) less the layer's drawn, pin and filler
  shapes grown by 0.42 um with square corners, TRANS grown by 1 um, the nofill and slit datatypes and
  NoMetFiller. These are the exclusions of the kit's own filler script. The SRAM outlines, grown by
  0.42 um, are also left empty on Metal1 to Metal4, because the macro carries its own metal there.
- Open ground takes bulk squares on a grid, as before (4.5 um on 5.4 um for Metal1 and Metal2, 4 um on
  5.6 um above).
- The rest is opened with a 1 um square, so what remains is the channels between wires. Each channel is
  cut every 5.42 um along the layer's routing direction (Metal1, Metal3, Metal5 horizontal, Metal2 and
  Metal4 vertical, as in the kit's LEF), and ground wider than 5 um is also cut across. A channel keeps its
  full width, so four free tracks between two Metal3 wires already take a 1.06 um strip.
- Width and space markers within the pieces (necks where two 1 um squares meet, short narrowings) are cut
  out with 0.42 um round them and the pieces opened again; a piece that still fails is dropped.
- In the core, each tile's fill is thinned to 40% metal (option ``--target``). Pieces are dropped by a hash
  of their centre, so the thinning is even. Without it the first trial read 61.63% (Metal4) and 65.44%
  (Metal5) global, over M4.k and M5.k, because the pad ring's own metal holds about half of what Mn.k
  allows. Channel fill stays off the pads, which take bulk squares only.

TopMetal, Activ and GatPoly fill are unchanged. The Makefile passes ``--threads $(THREADS)``.

Results
-------

The input was the stream of the first whole sign-off pass (``7_streamed.gds``, 2,639 um die), filled in a
scratch folder. The kit's density deck (``run_drc.py --density_only``) on the result::

  Metal1     Density % = 44.78%  [Min = 35.00%,  Max = 60.00%]
  Metal2     Density % = 44.41%  [Min = 35.00%,  Max = 60.00%]
  Metal3     Density % = 50.38%  [Min = 35.00%,  Max = 60.00%]
  Metal4     Density % = 51.18%  [Min = 35.00%,  Max = 60.00%]
  Metal5     Density % = 50.15%  [Min = 35.00%,  Max = 60.00%]
  KLayout DRC Check Passed: No DRC violations detected in the layout.

The deck names only the windows that fail, so the window figures below are our own count on the same
windows (800 um, 400 um step, edge windows at the die's top and right). Our count gives the same global
densities as the deck to 0.01%. "Before" is the final GDS of that pass, with the old fill on the same
stream.

======  =====================  =====================  ==============  ==============
Layer   Window min, before     Window min, after      Global, before  Global, after
======  =====================  =====================  ==============  ==============
Metal1  30.05%                 39.39%                 41.32%          44.78%
Metal2  15.66%                 39.07%                 39.06%          44.41%
Metal3  17.79%                 39.50%                 44.32%          50.38%
Metal4  22.33%                 39.49%                 47.25%          51.18%
Metal5  24.34%                 39.59%                 48.91%          50.15%
======  =====================  =====================  ==============  ==============

The highest window after fill is 56.13% (Metal4, on the north pad row), against 75% for MFil.k. The
deck's MFil.h count on the final GDS of that pass was 7, 6, 2 and 2 windows (Metal2 to Metal5); on the new
fill it is 0. Activ (35.26%) and GatPoly (17.96%) are as before.

The fill rules were run on the same result:

- main deck, table ``metalnfiller`` (MFil.c, MFil.a2): passed, 6 minutes.
- the kit's extra rule deck on a copy holding only the Metal1 to Metal5 filler and TRANS (MFil.a1,
  MFil.b, MFil.d): passed, 35 seconds. The same run on an earlier version of the generator, which left
  necks between pieces, failed on MFil.a1 and MFil.b of every layer.

A test layout (1.7 mm square, random wires on Metal1 to Metal5 at the LEF pitches, 20 to 45% of tracks in
each 100 um block with a denser block now and then, Metal5 straps, one SRAM) gave windows of 37.3 to 41.1%
and global densities of 38.5 to 39.1% on every metal layer. The density deck, the metalnfiller table and
the extra rules found nothing on its metal layers. The deck's other markers there (AFil.g, AFil.g2,
GFil.g, TM1.c, TM2.c) are on layers that the test layout leaves empty and that were not filled in it.

The metal fill of the whole die takes 2.2 minutes on four processes, and the finish stage's fill.py 5.5
minutes with TopMetal, Activ and GatPoly (the last unchanged, 3.2 minutes). The density deck takes 15
minutes on two threads.

Not run
-------

- The stream of the current flow run was not available; the figures come from the previous pass's stream.
- The full main deck (2.5 hours) and LVS were not run on the new fill. The fill is on the filler datatype,
  which the main deck's metal spacing rules and LVS do not read.
- The rules of the kit's extra deck other than the filler ones were not read on the filled chip.

Closure trial and the drawing grid
----------------------------------

On the closure trial's final GDS (record closure_trial) sign-off's drc passed MFil.h on every metal, and
failed the kit's metal filler Offgrid rules: Metal1 to Metal5 14, 11,056, 4,694, 3,085 and 996 markers.
Pieces that take their edges from wires and pins land off the 5 nm drawing grid (our own vertex count on
that GDS: 6, 4,035, 1,786, 1,130 and 370 shapes). flow/fill.py now shrinks every box onto the grid,
drops it under 1 um, and drops a polygon with a vertex off the grid. On the trial's stream that leaves
no shape off the grid and 2.5% fewer shapes on Metal2, and the kit's density deck
(``run_drc.py --density_only``, 636 s) reports no violation on the whole filled GDS. The main deck has not
been run on the snapped fill.
