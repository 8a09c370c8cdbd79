Base repeatability
==================

A metal-only change must fit the masks of its base, so ``make`` has to rebuild the base's
final database exactly. In release 1.1 it did not: builds of one commit had byte-equal
placements, and from the tree stage on their databases differed (design review C10).

Cause
-----

We wrote the DEF of the tree stage's database (``5_1_cts.odb``) of the two release 1.1
builds in ``/var/cache`` whose flows agree up to that stage (the clean build of a855611
and the release build of 36ed651; only the ECO's routed round differs between them) and
compared them. Every placement before the tree stage was byte-equal. The DEFs differ in 214
lines, all of them the SDRAM port register offset branches and the nets round them:

.. code-block:: text

   <     - sdram_clock_0_delay_025429 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 2276160 824040 ) FS ;
   >     - sdram_clock_0_delay_025429 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 2276160 1678320 ) FS ;
   <     - sdram_clock_10_delay_025439 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 2271360 714420 ) N ;
   >     - sdram_clock_10_delay_025439 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 2271360 359100 ) N ;

The branch numbered 0 stood at another pad in each build, and its delay cells differed.
The tree stage builds one branch for each leaf net of the SDRAM pad registers, in the order
of the register list that ``port_register_groups`` returns. That list ended in ``lsort
-unique`` over OpenDB handles, and the text of a handle holds the object's heap address,
which changes from run to run. The other groups and ``cone_registers`` itself were already
sorted by name. The same list feeds the port register clock ECO after routing.

Fix
---

f346c9e sorts the SDRAM group by instance name (``lsort -unique -command by_name``). The
tree stage and everything after it then repeat.

The two builds
--------------

Two clean checkouts of f346c9e ran ``make finish THREADS=8`` side by side from empty build
folders (82 minutes each). Every database from synthesis to the final one is byte-equal
between them, and so are the final DEF and netlist. ``make repeat-check`` (own check,
``tests/repeat/compare.py``) compares the DEFs of two databases section by section:

.. code-block:: text

   repeat: .../b1-build/toubkal/7_final.odb sha256 90da7c8bc912f736a55a4d1dfa7f72242e95061cb25ce38dd7128878131e793d
   repeat: .../b2-build/toubkal/7_final.odb sha256 90da7c8bc912f736a55a4d1dfa7f72242e95061cb25ce38dd7128878131e793d
   repeat: COMPONENTS   equal    200926   200926  2137d03d54a1465d  2137d03d54a1465d
   repeat: NETS         equal     67924    67924  bfe05d523430cb68  bfe05d523430cb68
   repeat: SPECIALNETS  equal        72       72  1b973ba5bb1ff402  1b973ba5bb1ff402
   repeat: the two databases agree in every instance, master, place, orientation, pin and wire

.. list-table::
   :header-rows: 1

   * - File
     - Two builds of f346c9e
   * - 1_synth.v to 4_place.odb
     - byte-equal (as before the fix)
   * - 5_1_cts.odb, 5_2_cts.odb, 5_cts.odb
     - byte-equal (differed before the fix)
   * - 6_route.odb, 6_0_eco_clock.odb, 6_1_eco.odb
     - byte-equal
   * - 7_final.odb, 7_final.def, 7_final.v
     - byte-equal
   * - 7_streamed.gds, 7_final.gds
     - differ in bytes: the GDS header carries the time of writing

The check was seen to fail on the tree-stage databases of the two 1.1 builds above
(``repeat: FAIL, COMPONENTS DEF NETS differ``), and ``make repeat-check-bad`` holds it to
failing on two stages of one build.

What it means for release 1.1
-----------------------------

The fix moves the SDRAM offset branches, so the base of release 1.2 is not release 1.1's
own layout. Release 1.1's build could not be rebuilt exactly, because its tree stage
depended on heap addresses. The base of release 1.2 is the 1.1 RTL built by the flow of
this release (f346c9e), and its sign-off is in the record *Release 1.2*.

Not checked here: the final GDS of the two builds was not compared shape by shape, and the
finish stage's digest includes ``THREADS`` (the fill's thread count), so a build at another
thread count runs that stage again.
