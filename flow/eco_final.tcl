source flow/kit.tcl
source flow/report.tcl

# CLOCK PIN SLEW AT THE TYPICAL CORNER, ON THE ECO'S ROUTED WIRES
# Sign-off holds every register clock pin to 150 ps of slew at the typical corner. The ECO routes the clock
# nets again, and on the closure rebuild one leaf of the line output registers (a sg13g2_buf_16 at the end
# of its delay cells) reached four registers up to 700 um away: 159 ps at u_core.output_data[0] at typical,
# the only pin over. A slow-corner bound cannot stand in for it (the same pins read 0.216 to 0.221 ns at
# slow, where the SDRAM registers' leaves read as much with 0.131 ns at typical). So this stage times the
# typical corner on the routed wires, and each leaf with a clock pin over eco_final_clock_slew is split:
# its sinks are halved at the median along their longer spread, the leaf buffer moves to the centre of
# one half, and a copy of it on the same input drives the other half from that half's centre. Antenna
# diodes follow the nearest register. Every other cell stays locked, the changed nets are routed again
# in a new session, and the ECO's antenna rounds follow.
set ::clock_tree_built 1
load_stage $result_dir/6_1_eco.odb typical
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $result_dir/6_1_eco_nom.spef
read_spef $result_dir/6_1_eco_nom.spef

proc centre {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $eco_final_clock_slew} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      dict set leaves [[$driver getInst] getName] $net
    }
  }
  puts "eco_final: [get_full_name $pin] [format %.3f $slew] ns at typical"
}

if {[dict size $leaves] == 0} {
  puts "eco_final: no clock pin over [expr {$eco_final_clock_slew * 1000}] ps at typical, nothing to split"
  save_stage 6_2_eco_final
  report_stage eco_final
  exit
}

set report [open $result_dir/reports/eco_final_split.txt w]
puts $report "leaf                          sinks  moved_to_um          copy                  copy_sinks  copy_at_um"
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
set changed_nets {}
dict for {name net} $leaves {
  set leaf [$block findInst $name]
  set input_net [[$leaf findITerm A] getNet]
  set sinks {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $antenna_diode]} {
      lappend diodes $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 2} {
    puts "eco_final: $name drives one register, not split"
    continue
  }
  set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lsort -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $sinks]
  set half [expr {[llength $ordered] / 2}]
  set near [lrange $ordered 0 [expr {$half - 1}]]
  set far [lrange $ordered $half end]
  # The copy takes the half whose centre lies farther from the leaf buffer
  lassign [$leaf getLocation] lx ly
  lassign [centre $near] nx ny
  lassign [centre $far] fx fy
  if {abs($nx - $lx) + abs($ny - $ly) > abs($fx - $lx) + abs($fy - $ly)} {
    lassign [list $far $near] near far
    lassign [list $fx $fy $nx $ny] nx ny fx fy
  }
  set copy [odb::dbInst_create $block [$leaf getMaster] ${name}_split]
  set copy_net [odb::dbNet_create $block ${name}_split]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input_net
  [$copy findITerm X] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  foreach diode $diodes {
    lassign [[$diode getInst] getLocation] dx dy
    set best ""
    set distance -1
    foreach iterm [concat $near $far] {
      lassign [[$iterm getInst] getLocation] x y
      set d [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance < 0 || $d < $distance} {
        set distance $d
        set best $iterm
      }
    }
    if {[lsearch -exact $far $best] >= 0} {
      $diode disconnect
      $diode connect $copy_net
    }
  }
  $leaf setLocation $nx $ny
  $copy setLocation $fx $fy
  $copy setPlacementStatus PLACED
  lappend changed_nets $input_net $net $copy_net
  puts $report [format "%-29s %5d  %-19s  %-20s  %10d  %s" $name [llength $near] \
    "[expr {$nx / 1000.0}] [expr {$ny / 1000.0}]" ${name}_split [llength $far] "[expr {$fx / 1000.0}] [expr {$fy / 1000.0}]"]
}
close $report
puts [exec cat $result_dir/reports/eco_final_split.txt]
global_connect

# The two buffers of each split leaf are legalised with every other cell locked.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The nets on new or moved cells lose their wires, and both routers take them again.
set changed [dict create]
foreach net $changed_nets {
  dict set changed [$net getName] $net
}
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
puts "eco_final: [dict size $changed] nets routed again"
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $routing_layers -clock $clock_layers
global_route -end_incremental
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

extract_parasitics -ext_model_file $rcx_rules
write_spef $result_dir/6_2_eco_final_nom.spef
read_spef $result_dir/6_2_eco_final_nom.spef
set over 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $eco_final_clock_slew} {
    puts "eco_final: still [get_full_name $pin] [format %.3f [get_property $pin slew_max]] ns"
    incr over
  }
}
puts "eco_final: $over clock pins over [expr {$eco_final_clock_slew * 1000}] ps at typical"
report_stage eco_final
