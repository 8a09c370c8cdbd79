# Antenna and electrical repair on the ECO's routed wires, inside its session

# Every cell held in place; returns the statuses to give back afterwards
proc hold_cells {held} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $held [$inst getName]]} {
      dict set held [$inst getName] [$inst getPlacementStatus]
    }
    $inst setPlacementStatus FIRM
  }
  return $held
}

proc antenna_rounds {held tag} {
  global eco_antenna_rounds antenna_diode eco_antenna_margin result_dir route_iterations
  for {set round 0} {$round < $eco_antenna_rounds && [check_antennas]} {incr round} {
    remove_fillers
    set held [hold_cells $held]
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $eco_antenna_margin
    detailed_route -output_drc $result_dir/reports/eco_${tag}_drc_$round.rpt -droute_end_iter $route_iterations \
      -verbose 1
  }
  return $held
}

# Slew and capacitance misses off the pad cells, and hold misses, on the extraction loaded. The pads' own
# limits lie below the board load; sign-off judges them against their tables instead. Fanout is left to
# the repair before the reroute: the reroute changes it only by antenna diodes, which OpenSTA counts as
# loads and sign-off does not (the 1.0 database had 10 nets over 8 loads with their diodes alone, and
# passed sign-off's fanout items). Sets ::routed_electrical to the pins over their limit and
# ::routed_hold to each hold miss as {endpoint slack setup-slack}; returns their count.
proc routed_misses {} {
  global result_dir routed_electrical routed_hold
  set report $result_dir/reports/eco_routed_electrical.rpt
  unset_case_analysis [get_ports test_mode]
  report_check_types -max_slew -max_capacitance -violators > $report
  set_case_analysis 0 [get_ports test_mode]
  set routed_electrical {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*$|^max (slew|capacitance)$|^Pin\s+Limit|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ +\(VIOLATED\)$} $line -> pin]} {
      close $channel
      error "eco: unread line in $report: $line"
    }
    # The bond pads stand on the pads' outside nets, which the board's load sets
    if {![string match u_pad_* $pin] && ![string match IO_BOND_* $pin] && [string first / $pin] >= 0 \
          && $pin ni $routed_electrical} {
      lappend routed_electrical $pin
    }
  }
  close $channel
  # The path ends first: a later timing query frees them
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
    lappend ends [list [get_property $path endpoint] [get_property $path slack]]
  }
  set routed_hold {}
  foreach end $ends {
    lassign $end pin slack
    lappend routed_hold [list $pin $slack [get_property $pin slack_max]]
  }
  puts "eco: routed wires: [llength $routed_electrical] slew or capacitance misses off the pads,\
    [llength $routed_hold] hold misses"
  foreach miss $routed_hold {
    lassign $miss pin slack setup
    puts [format "eco: routed hold miss at %s, %.3f ns, setup slack %.3f ns" [get_full_name $pin] $slack $setup]
  }
  return [expr {[llength $routed_electrical] + [llength $routed_hold]}]
}

# The routed database with every cell's own status back and the fill in place, saved ahead of any
# extraction: extract_parasitics drops the router's patches, and the 1.1 clean build, which saved after its
# check's extraction, came out with 19,246 Min_Area markers in sign-off's routing check. Returns the
# statuses to hold next, none.
proc save_routed {held} {
  global fill_cells
  set block [ord::get_db_block]
  dict for {name status} $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
  if {[dict size $held] > 0} {
    filler_placement $fill_cells
  }
  check_antennas
  global_connect
  save_stage 6_1_eco
  return [dict create]
}

# Misses on the routed wires are mended by hand with every other cell held, and the nets of new and resized
# cells are routed again from an incremental global route; each round saves the database again ahead of
# its check. The resizer is not used here: after the reroute and the extraction in this session it stopped
# with EST-0104 (inconsistent parasitics state) in both forms tried, with and without a global-route
# estimate under the extraction (1.1 clean build; the build after its fixes, on one hold miss). No timing
# is read between the first edit and the next extraction. A slew or capacitance miss sizes its net's
# driver up to the next size of its cell; a hold miss gets the smallest delay cell of eco_routed_delay_cells
# whose delay at fast (its slow delay over eco_routed_fast_ratio) covers the miss and the margin, ahead of
# its endpoint, or a chain of up to eco_routed_chain_cells of the largest where none covers it, where the
# endpoint's setup slack at slow keeps the cells' slow delay and the margin. Misses left after the last round,
# or with no chain that fits, stay for sign-off to judge.
proc size_up {master} {
  set db [ord::get_db]
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} { return "" }
  foreach bigger {2 4 8 16} {
    if {$bigger > $size && [$db findMaster $stem$bigger] ne "NULL"} { return $stem$bigger }
  }
  return ""
}

proc mend_routed_misses {round} {
  global routed_electrical routed_hold eco_routed_delay_cells eco_routed_fast_ratio eco_routed_hold_margin \
    eco_routed_chain_cells
  set block [ord::get_db_block]
  # Everything is read before the first edit
  set sizes {}
  foreach pin $routed_electrical {
    set object [get_pins -quiet $pin]
    set driver {}
    if {[llength $object] == 1} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $object] -filter "direction == output"]
    }
    if {[llength $driver] != 1} {
      puts "eco: routed miss at $pin has no single driver found, left"
      continue
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set bigger [size_up $master]
    if {$bigger eq ""} {
      puts "eco: routed miss at $pin, driver $name ($master) has no larger size, left"
    } elseif {![dict exists $sizes $name]} {
      dict set sizes $name [list $cell $master $bigger $pin]
    }
  }
  set delays {}
  set cells [lsort -real -increasing -index 1 $eco_routed_delay_cells]
  foreach miss $routed_hold {
    lassign $miss pin slack setup
    set chosen ""
    foreach entry $cells {
      lassign $entry master slow
      if {$slow / $eco_routed_fast_ratio >= -$slack + $eco_routed_hold_margin} {
        set chosen $entry
        break
      }
    }
    # A miss beyond the largest cell takes a chain of it: a scan link into the reorder unit's fetch
    # registers missed hold by 0.397 ns at fast in the 1.3 release build, against 0.28 ns for one cell.
    set count 1
    if {$chosen eq ""} {
      set chosen [lindex $cells end]
      set count [expr {int(ceil((-$slack + $eco_routed_hold_margin) * $eco_routed_fast_ratio / [lindex $chosen 1]))}]
    }
    if {$count > $eco_routed_chain_cells || $setup < $count * [lindex $chosen 1] + $eco_routed_hold_margin} {
      puts [format "eco: routed hold miss at %s (%.3f ns, setup slack %.3f ns): no delay cell fits, left" \
        [get_full_name $pin] $slack $setup]
      continue
    }
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    for {set index 0} {$index < $count} {incr index} {
      lappend delays [list $pin [lindex $chosen 0] [lindex $location 0] [lindex $location 1]]
    }
  }
  # The resizer's edits below open an incremental parasitics guard, which stops with EST-0104 while nets
  # edited since the session's last estimate stay marked: the reroute, the fill and the antenna rounds after
  # the ECO's repairs, and the held cells (clean build of a855611, three hold misses). A placement estimate
  # of every net clears the marks. No timing is read from here to the next extraction, which replaces it.
  if {[dict size $sizes] || [llength $delays]} {
    estimate_parasitics -placement
  }
  set dbu [$block getDbUnitsPerMicron]
  set changed [dict create]
  foreach delay $delays {
    lassign $delay pin master x y
    set buffer [insert_buffer -load_pins [list [get_full_name $pin]] -buffer_cell $master \
      -buffer_name eco_routed_hold -net_name eco_routed_hold \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    dict set changed [get_full_name $buffer] [sta::sta_to_db_inst $buffer]
    puts "eco: routed round $round: [get_full_name $buffer] ($master) ahead of [get_full_name $pin]"
  }
  # Sizes last and by the database: a resized driver marks its nets, and the delay cells' insert_buffer
  # after a replace_cell stopped with EST-0104 (first 1.3 build, one slew miss and five hold misses)
  dict for {name entry} $sizes {
    lassign $entry cell master bigger pin
    set inst [sta::sta_to_db_inst $cell]
    $inst swapMaster [[ord::get_db] findMaster $bigger]
    dict set changed $name $inst
    puts "eco: routed round $round: $name sized from $master to $bigger for $pin"
  }
  # A delay cell ahead of a macro pin puts the pin on a new net, which takes its own diode
  if {[dict size $changed]} {
    dict for {name inst} [macro_diodes eco_routed_$round] {
      dict set changed $name $inst
    }
  }
  return $changed
}

proc repair_routed_wires {held} {
  global eco_routed_rounds result_dir route_iterations
  set block [ord::get_db_block]
  set held [save_routed $held]
  read_corner_parasitics 6_1_eco_routed $result_dir/6_1_eco.odb
  for {set round 0} {$round < $eco_routed_rounds && [routed_misses] > 0} {incr round} {
    remove_fillers
    set held [hold_cells $held]
    global_route -start_incremental
    set changed [mend_routed_misses $round]
    if {[dict size $changed] == 0} {
      global_route -end_incremental
      puts "eco: routed round $round mended nothing"
      set held [save_routed $held]
      read_corner_parasitics 6_1_eco_routed $result_dir/6_1_eco.odb
      break
    }
    # The new and resized cells move to legal sites; the rest stay held
    dict for {name inst} $changed {
      $inst setPlacementStatus PLACED
    }
    detailed_placement
    set touched [dict create]
    dict for {name inst} $changed {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set touched [$net getName] $net
        }
      }
    }
    dict for {name net} $touched {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    puts "eco: routed repair round $round, [dict size $touched] nets routed again"
    detailed_route -output_drc $result_dir/reports/eco_routed_drc_$round.rpt -droute_end_iter $route_iterations \
      -verbose 1
    set held [antenna_rounds $held routed_antenna_$round]
    set held [save_routed $held]
    read_corner_parasitics 6_1_eco_routed $result_dir/6_1_eco.odb
  }
}
