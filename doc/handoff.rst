Hand-off views
==============

``make views`` writes the views below from the final database into build/toubkal/views. They are
built, never committed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - View
   * - toubkal_chip.gds
     - the GDS with seal ring and fill that sign-off reads (a copy of 7_final.gds)
   * - toubkal_chip.lef
     - abstract of the chip, its pins on the bond pads
   * - toubkal_chip_synth.v, toubkal_chip_scan.v
     - netlists after synthesis, and after scan stitching at global placement
   * - toubkal_chip.v, toubkal_chip_physical.v
     - final netlist, without and with fill, decap, diodes, pad fillers and bond pads
   * - toubkal_chip_slow_1p08V_125C.lib, _typ_1p20V_25C.lib, _fast_1p32V_m40C.lib
     - timing models, no derate
   * - toubkal_chip_max.spef, _nom.spef, _min.spef
     - parasitics, nominal extraction with capacitance at 1.12, 1 and 0.88
   * - toubkal_chip_func.sdc, _scan.sdc, _mbist.sdc
     - constraints of each mode

Timing models
-------------

Each Liberty is written by write_timing_model in an OpenROAD session with its corner alone and that
corner's RC parasitics. write_timing_model leaves out the bidirectional sd_dq ports, gives the
forwarded clocks arcs from themselves and writes the supplies as inputs. flow/views_liberty.tcl
therefore rewrites those pins in the same session from the database's timing at that corner:

- sd_dq output and three-state arcs, and its setup and hold to clk
- arcs from clk to sd_clk and from lin_clk to lout_clk
- pg_pin supplies

The SDC of each mode is read on the final netlist view and written back as one file.

Read-back check
---------------

Each Liberty is read back with the LEF in a fresh session, under the functional constraints. The late
arrival at seven outputs, the setup slack from five inputs (sd_dq among them) and the arrival of both
forwarded clocks must lie within 20 ps of the database's timing at that corner. A view that is
missing, or fails to read back or to match, fails the target. ``make views-bad`` shows the comparison
failing on copies with one arc 0.1 ns late.

On the clean build's final database, all 42 held figures agreed within 10 fs at the three corners and
every view read back (``make views`` inside ``make signoff``). In the release 1.1 build, 42 of 42
compared figures passed at three corners (run record *Release 1.1 build*).

The early arrivals are listed and not held. They are 0.05 to 0.19 ns later in the models than in the
database, so hold at the board is that much optimistic in the models. The exception is sd_dq[0], whose
model reads 0.35 to 1.47 ns earlier (fast to slow) than the database. We did not trace that one
further. Board hold on sd_dq should be taken from the integration notes (:doc:`integration`).
