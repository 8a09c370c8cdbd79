# Scan chains, stitched in placement order after global placement. Each chain has one clock: the gated
# branches of a clock count as that clock. scan_in i is the core net of pad lin_data[i], scan_out i reaches
# pad lout_data[i] through a mux on test_mode, and every scan enable takes the scan_en pad's net.
set block [ord::get_db_block]
set db [ord::get_db]

source flow/port_registers.tcl

# CLOCK OF EACH SCAN FLOP
# Traced back through clock gates, buffers and inverters to a clock pad.
set clock_pads [dict create u_pad_clk clk u_pad_lin_clk lin_clk]
array set net_clock {}
proc clock_of {net} {
  global net_clock clock_pads clock_gate_masters
  set name [$net getName]
  if {[info exists net_clock($name)]} {
    return $net_clock($name)
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    error "scan: clock net $name has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[dict exists $clock_pads [$inst getName]]} {
    set clock [dict get $clock_pads [$inst getName]]
  } elseif {$master in $clock_gate_masters} {
    set clock [clock_of [[$inst findITerm CLK] getNet]]
  } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
    set clock [clock_of [[$inst findITerm A] getNet]]
  } else {
    error "scan: clock net $name is driven by [$inst getName] ($master)"
  }
  set net_clock($name) $clock
  return $clock
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}

# PORT REGISTERS
# Their clocks will be delayed after the tree. Each group stays together in one chain, so that only one shift
# path enters a delayed group and needs hold delay.
set groups [port_register_groups]
set group_of [dict create]
foreach group {sdram line_output} {
  foreach inst [dict get $groups $group] {
    dict set group_of [$inst getName] $group
  }
}

# SYNCHRONIZERS
# A first stage is followed in its chain by its own second stage, so that no chain ends on it and its Q
# feeds nothing else.
set second_of [dict create]
foreach inst $flops {
  if {![regexp {\.stage_1\$_DFF} [$inst getName]]} continue
  # A flop that resets to 1 passes its value on Q_N, through an inverter
  set next {}
  set nets {}
  foreach output {Q Q_N} {
    set pin [$inst findITerm $output]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      lappend nets [$pin getNet]
    }
  }
  # Through that inverter and the buffers that timing-driven placement may put between the stages
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "D" && [$load findITerm SCD] ne "NULL"} {
          lappend next $load
        } elseif {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
          lappend further [[$load findITerm [expr {[string match *inv* [[$load getMaster] getName]] ? "Y" : "X"}]] getNet]
        }
      }
    }
    set nets $further
  }
  if {[llength $next] != 1} {
    error "scan: synchronizer [$inst getName] feeds [llength $next] registers"
  }
  dict set second_of [$inst getName] [lindex $next 0]
}
set seconds [dict create]
dict for {first second} $second_of {
  dict set seconds [$second getName] 1
}

# ORDER
# Serpentine over horizontal bands of the core, then cut into chains of nearly equal length.
set unit_dbu [$block getDbUnitsPerMicron]
set band [expr {int($scan_band_height * $unit_dbu)}]
proc serpentine {items} {
  global band
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# UNITS TO ORDER
# A unit is a flop, a synchronizer pair or a port group, with a place and a clock.
set units [dict create lin_clk {} clk {}]
set group_units [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $seconds $name]} continue
  set clock [clock_of [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  if {[dict exists $group_of $name]} {
    dict lappend group_units "$clock [dict get $group_of $name]" $inst
    continue
  }
  set members [list $inst]
  if {[dict exists $second_of $name]} {
    set second [dict get $second_of $name]
    if {[clock_of [[$second findITerm CLK] getNet]] ne $clock} {
      error "scan: synchronizer $name has stages on two clocks"
    }
    lappend members $second
  }
  dict lappend units $clock [list $x $y $members]
}
dict for {key members} $group_units {
  lassign $key clock group
  set x 0
  set y 0
  foreach inst $members {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $members]
  set ordered {}
  foreach item [serpentine [lmap inst $members {list {*}[$inst getLocation] [list $inst]}]] {
    lappend ordered {*}[lindex $item 2]
  }
  dict lappend units $clock [list [expr {$x / $count}] [expr {$y / $count}] $ordered]
  puts "scan: $clock port group $group, $count registers"
}

set total [llength $flops]
set counts [dict create]
dict for {clock items} $units {
  set count 0
  foreach item $items {
    incr count [llength [lindex $item 2]]
  }
  dict set counts $clock $count
}
# Chains per clock in proportion to its flops, at least one each
set lin_chains [expr {max(1, min($scan_chains - 1, round($scan_chains * double([dict get $counts lin_clk]) / $total)))}]
set chain_plan [list lin_clk $lin_chains clk [expr {$scan_chains - $lin_chains}]]

set chains {}
foreach {clock count} $chain_plan {
  set ordered [serpentine [dict get $units $clock]]
  set flops_here [dict get $counts $clock]
  set done 0
  set chain {}
  set index 0
  foreach item $ordered {
    set members [lindex $item 2]
    set target [expr {double($flops_here) * ($index + 1) / $count}]
    # Close the chain where adding this unit would overshoot its share by more than leaving it out
    if {[llength $chain] && $index < $count - 1 && \
          abs($done + [llength $members] - $target) > abs($done - $target)} {
      lappend chains [list $clock $chain]
      set chain {}
      incr index
    }
    lappend chain {*}$members
    incr done [llength $members]
  }
  lappend chains [list $clock $chain]
}
if {[llength $chains] != $scan_chains} {
  error "scan: [llength $chains] chains planned, $scan_chains wanted"
}

# STITCH
set scan_enable [pad_net u_pad_scan_en p2c]
set test_mode [pad_net u_pad_test_mode p2c]
set mux_master [$db findMaster $test_mux]

# An output port register's Q drives its pad. The next flop of its chain can stand 250 to 330 um along the
# pad ring, and that wire on Q took sd_addr[8]'s register to 102 fF and 0.82 ns clock to output at slow,
# 0.28 ns of setup against the aim of 0.35 (clean build of the 1.1 flow). The chain goes on from such a Q
# through a buffer of its own beside the register.
set link_master [$db findMaster $scan_link_buffer]
set output_registers [dict create]
dict for {register pins} [port_register_pads] {
  foreach pin $pins {
    if {[[$pin getMTerm] getName] ne "p2c"} {
      dict set output_registers [$register getName] 1
    }
  }
}
set links 0
set report [open $result_dir/reports/scan_chains.txt w]
puts $report "chain clock length scan_in scan_out"
set index 0
foreach entry $chains {
  lassign $entry clock chain
  set previous [pad_net u_pad_lin_data_$index p2c]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_q_[$inst getId]"]
    }
    set previous [$q getNet]
    if {[dict exists $output_registers [$inst getName]] && [llength [$previous getITerms]] > 1} {
      set link [odb::dbInst_create $block $link_master "scan_link_${index}_$links"]
      [$link findITerm A] connect $previous
      set previous [odb::dbNet_create $block "scan_link_${index}_$links"]
      [$link findITerm X] connect $previous
      lassign [$inst getLocation] x y
      $link setLocation $x $y
      $link setPlacementStatus PLACED
      incr links
    }
  }

  # Chain end onto the line output pad in test mode. The mux is added ahead of the pad; the function's own
  # gate, which already forces 0 in test mode, stays as its first input.
  set output [pad_net u_pad_lout_data_$index c2p]
  set driver [driver_of $output]
  set function [odb::dbNet_create $block "lout_data_function_$index"]
  $driver disconnect
  $driver connect $function
  set mux [odb::dbInst_create $block $mux_master "scan_out_mux_$index"]
  [$mux findITerm A0] connect $function
  [$mux findITerm A1] connect $previous
  [$mux findITerm S] connect $test_mode
  [$mux findITerm X] connect $output
  lassign [[$driver getInst] getLocation] x y
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED

  puts $report "$index $clock [llength $chain] lin_data\[$index\] lout_data\[$index\]"
  puts "scan: chain $index on $clock, [llength $chain] flops, $links link buffers so far"
  incr index
}
set index 0
foreach entry $chains {
  lassign $entry clock chain
  puts $report "\nchain $index"
  foreach inst $chain {
    puts $report [$inst getName]
  }
  incr index
}
close $report

# Scan flops left off a chain would shift nothing
foreach inst $flops {
  if {[[$inst findITerm SCD] getNet] eq "NULL"} {
    error "scan: [$inst getName] is on no chain"
  }
}
