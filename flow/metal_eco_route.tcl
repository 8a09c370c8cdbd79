# Scratch session for the ECO's routing: every net but the touched ones is special wiring here, so the
# detailed router routes the touched nets round fixed metal and moves nothing else.
source flow/kit.tcl
set_thread_count $threads
set eco_dir $::env(ECO_DIR)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $eco_dir/held.def

# GLOBAL ROUTE
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $routing_layers -clock $clock_layers
global_route -congestion_iterations 100 -congestion_report_file $eco_dir/route_congestion.rpt -verbose

# ANTENNAS
# No diodes: a cell would change the base layers. Jumpers to the next layer up mend the new wires.
repair_antennas $antenna_diode -jumper_only -iterations 5 -ratio_margin $antenna_ratio_margin

# DETAILED ROUTE
set iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : $eco_route_iterations}]
detailed_route -output_drc $eco_dir/route_drc.rpt -droute_end_iter $iterations -verbose 1
check_antennas -report_file $eco_dir/antennas.rpt
write_db $eco_dir/routed.odb
