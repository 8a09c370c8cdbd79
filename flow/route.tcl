source flow/kit.tcl
source flow/report.tcl
source flow/macro_diodes.tcl
set ::clock_tree_built 1
load_stage $result_dir/5_cts.odb slow
set_propagated_clock [all_clocks]

# MACRO DIODES
# A diode beside each SRAM input and beside each gate that an SRAM output drives, legalized with the rest
macro_diodes route
detailed_placement
global_connect
check_placement

# GLOBAL ROUTE
# Metal2 and Metal3 are held back so that the detailed router finds room for pin access and vias; the
# cells' grid of 0.48 by 0.42 um is in the tracks since the floorplan. Signals stay on Metal2 to Metal5.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $routing_layers -clock $clock_layers
global_route -congestion_iterations 100 -congestion_report_file $result_dir/reports/route_congestion.rpt -verbose

# ANTENNAS
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin
check_placement

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_stage global_route

# FILL CELLS
# Plain fill only: the kit's decap cells break Metal1 spacing.
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $result_dir/reports/route_drc.rpt \
  -droute_end_iter $route_iterations -verbose 1
save_stage 6_route
write_def $result_dir/6_route.def
