source flow/kit.tcl
source flow/report.tcl
source flow/clock_arrival.tcl

# ECO ON THE ROUTED DATABASE
# Setup, hold, slew and capacitance repair with extracted parasitics at the slow and fast corners, then the
# signal nets are routed again from a new global route.
set ::clock_tree_built 1
load_stage $result_dir/6_route.odb {slow fast}
set_propagated_clock [all_clocks]

# Ports timed against the forwarded clocks are left out here: with two corners loaded, a generated clock's
# latency mixes them (slow data against a fast strobe). Setup read -2.8 ns at sd_* and hold asked for
# buffers that sign-off, one corner at a time, does not. The port register offsets set their timing.
set forwarded_ports [get_ports {sd_dq[*] sd_dqm[*] sd_addr[*] sd_ba[*] sd_cs_n sd_ras_n sd_cas_n sd_we_n sd_cke \
  lout_data[*] lout_spe lout_c1j1}]
set_false_path -to $forwarded_ports
set_false_path -from [get_ports {sd_dq[*]}]
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $result_dir/6_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $result_dir/6_route.spef
}
report_stage eco_before

remove_fillers

# TEST MODE NET
# The flow's SDC holds test_mode low, and repair leaves a constant net alone: the clock gates' SCE, the reset
# bypasses and the scan-out muxes then hang on one unbuffered net. Free it for repair_design.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# CLOCK PIN SLEW
# Some bank gates drive a far register over a long wire, and some leaf buffers a spread cluster. A buffer
# goes after such a gate, and such a leaf buffer is sized up.
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $eco_clock_slew} continue
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {$master in $clock_gate_masters} {
    set loads [get_full_name [get_pins -of_objects $net -filter "direction == input"]]
    set location [pin_centre [list [get_full_name $driver]]]
    set buffer [insert_buffer -load_pins $loads -buffer_cell $cts_gate_buffer -buffer_name eco_clock \
      -net_name eco_clock -location $location]
    puts "eco: [get_full_name $buffer] after [get_full_name $cell] for [llength $loads] clock pins"
  } elseif {[string match sg13g2_buf_* $master] && $master ne $cts_root_buffer} {
    replace_cell $cell $cts_root_buffer
    puts "eco: [get_full_name $cell] sized up to $cts_root_buffer"
  }
}
repair_timing -setup -repair_tns 100 -max_passes $cts_repair_passes
repair_timing -hold -hold_margin $hold_margin

# SRAM ANTENNA DIODES
# The SRAM abstract carries no antenna values, so check_antennas passes nets across its edge that the GDS
# can break. A diode goes beside each SRAM input and beside each gate that an SRAM output drives.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set gates [list $iterm]
    } elseif {[$iterm isOutputSignal]} {
      set gates {}
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          lappend gates $sink
        }
      }
    } else {
      continue
    }
    foreach gate $gates {
      set diode [odb::dbInst_create $block $diode_master eco_sram_diode_$diodes]
      lassign [$gate getAvgXY] found x y
      set box [$inst getBBox]
      if {[$gate getInst] eq $inst} {
        set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + 1000 : [$box yMin] - 5000}]
      }
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
}
puts "eco: $diodes diodes at SRAM pins"
global_connect
detailed_placement

# ROUTING AGAIN
# The incremental detailed route stopped here with DRT-1231 (no access point) on pins of untouched cells,
# again after those nets lost their wires, and the markers of each stopped run stayed in the router's next
# run (518,000 at its first iteration). Every signal net is routed again instead, from a new global route.
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $routing_layers -clock $clock_layers
global_route -congestion_iterations 100 -congestion_report_file $result_dir/reports/eco_congestion.rpt -verbose
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin
check_placement
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $result_dir/reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1

# ANTENNAS ON THE ROUTED WIRES
# A repair round here would need another incremental detailed route, which stops on this design (above).
# What remains is counted and left for the next pass.
check_antennas
global_connect
save_stage 6_1_eco

extract_parasitics -ext_model_file $rcx_rules
write_spef $result_dir/6_1_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $result_dir/6_1_eco.spef
}
report_stage eco
