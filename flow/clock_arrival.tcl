# Clock arrival at pins, in ns: the mean of the earliest and latest rising arrival at the corner loaded
proc clock_arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    error "clock_arrival: $pin_name matches [llength $pin] pins"
  }
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      lappend times [[$paths next] arrival]
    }
    $paths finish
  }
  if {![llength $times]} {
    error "clock_arrival: no clock reaches $pin_name"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e9}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Centre of some instance pins in um
proc pin_centre {pins} {
  set block [ord::get_db_block]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [split $pin /] inst term
    lassign [[[$block findInst $inst] findITerm $term] getAvgXY] status px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $pins]
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

# Offset for the line input registers: the mean arrival of lin_clk's registers other than the port
# registers (names in skip), after the lin_clk pad's output, in ns
proc line_input_target {skip} {
  set skip [lmap name $skip {string map {\\ {}} $name}]
  set pins {}
  foreach pin [lmap object [all_registers -clock lin_clk -clock_pins] {get_full_name $object}] {
    if {[string map {\\ {}} [file dirname $pin]] in $skip} continue
    lappend pins $pin
  }
  if {![llength $pins]} {
    error "line_input_target: no lin_clk register outside the port registers"
  }
  puts "line_input_target: mean of [llength $pins] lin_clk registers"
  return [expr {[mean_arrival $pins] - [clock_arrival u_pad_lin_clk/p2c]}]
}
