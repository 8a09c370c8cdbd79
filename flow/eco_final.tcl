source flow/kit.tcl
source flow/report.tcl

# LAST TIMING FIXES ON THE ECO'S ROUTED WIRES
# The ECO judges its hold buffers on the extraction of the wires it then takes off, and a new buffer's net
# has no wire there (EST-0027). Routed again, such a buffer drives what the net really needs: on the first
# build with the ECO's antenna rounds, hold29796 (sg13g2_dlygate4sd3_1) drove 142 fF to sd_addr_core[7]
# in 1.32 ns, and setup read -0.425 ns on 87 clk endpoints at slow. This stage repairs setup, then hold,
# on each corner's extraction of the routed wires, in a new session. Only the changed nets lose their
# wires, and every unchanged cell is locked while the new and resized ones are legalised, so that the
# router takes back only what moved (the recipe that a round in the ECO's own session, with cells moved
# and diodes placed after the wires came off, broke with DRT-0206).
set ::clock_tree_built 1
load_stage $result_dir/6_1_eco.odb {slow fast}
set_propagated_clock [all_clocks]
set forwarded_ports [get_ports {sd_dq[*] sd_dqm[*] sd_addr[*] sd_ba[*] sd_cs_n sd_ras_n sd_cas_n sd_we_n sd_cke \
  lout_data[*] lout_spe lout_c1j1}]
set_false_path -to $forwarded_ports
set_false_path -from [get_ports {sd_dq[*]}]
set block [ord::get_db_block]

proc read_corner_parasitics {name} {
  global result_dir rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $result_dir/${name}_max.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef $result_dir/${name}_min.spef
  read_spef -corner slow $result_dir/${name}_max.spef
  read_spef -corner fast $result_dir/${name}_min.spef
}

define_process_corner -ext_model_index 0 X
read_corner_parasitics 6_1_eco
report_stage eco_final_before

foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $routing_layers -clock $clock_layers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
# Buffers that close hold stay: buffer removal is left out of the setup repair.
repair_timing -setup -skip_buffer_removal -repair_tns 100 -max_passes $cts_repair_passes
repair_timing -hold -hold_margin $eco_final_hold_margin -setup_margin $eco_final_setup_margin

# New and resized cells are legalised with every other cell locked; those move, nothing else.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The nets on new, resized or moved cells lose their wires, and both routers take them again.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_final: [dict size $changed] nets on changed cells routed again"
global_route -end_incremental
global_connect
detailed_route -output_drc $result_dir/reports/eco_final_drc.rpt -droute_end_iter $route_iterations -verbose 1

# Antennas on the new wires, as in the ECO: diodes with every cell held, and the router again.
set status [dict create]
for {set round 0} {$round < $eco_antenna_rounds && [check_antennas]} {incr round} {
  foreach inst [$block getInsts] {
    if {![dict exists $status [$inst getName]]} {
      dict set status [$inst getName] [$inst getPlacementStatus]
    }
    $inst setPlacementStatus FIRM
  }
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $eco_antenna_margin
  detailed_route -output_drc $result_dir/reports/eco_final_antenna_drc_$round.rpt -droute_end_iter $route_iterations -verbose 1
}
dict for {name value} $status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $value
  }
}
filler_placement $fill_cells
global_connect
check_antennas
save_stage 6_2_eco_final

read_corner_parasitics 6_2_eco_final
report_stage eco_final
