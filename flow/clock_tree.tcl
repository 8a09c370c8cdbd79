# Bank gate branches built from the registers up, and latency balancing after the tree

# Input capacitance of a clock load in fF, by master; registers and gates take the default
proc load_capacitance {pin} {
  global cts_pin_capacitance
  set master [[[[ord::get_db_block] findInst [file dirname $pin]] getMaster] getName]
  if {[dict exists $cts_pin_capacitance $master]} {
    return [dict get $cts_pin_capacitance $master]
  }
  return [dict get $cts_pin_capacitance default]
}

# Load in fF that a driver at the centre of some points {pin x y cap} sees: the pins, and a wire from the
# centre to each of them
proc cluster_load {points} {
  global cts_wire_capacitance
  set count [llength $points]
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1] / $count}]
    set y [expr {$y + [lindex $point 2] / $count}]
  }
  set load 0.0
  foreach point $points {
    lassign $point pin px py cap
    set load [expr {$load + $cap + $cts_wire_capacitance * (abs($px - $x) + abs($py - $y))}]
  }
  return $load
}

# Pins split in two along their wider spread until each group holds at most size pins and at most limit
# fF of load. A split by count leaves a whole number of full groups first, so that groups come out full.
proc cluster_pins {pins size limit} {
  set points [lmap pin $pins {concat [list $pin] [pin_centre [list $pin]] [load_capacitance $pin]}]
  return [cluster_points $points $size $limit]
}

proc cluster_points {points size limit} {
  if {[llength $points] == 1 || ([llength $points] <= $size && [cluster_load $points] <= $limit)} {
    return [list [lmap point $points {lindex $point 0}]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set groups [expr {int(ceil([llength $points] / double($size)))}]
  set first [expr {$groups > 1 ? $size * int(ceil($groups / 2.0)) : [llength $points] / 2}]
  return [concat [cluster_points [lrange $sorted 0 [expr {$first - 1}]] $size $limit] \
            [cluster_points [lrange $sorted $first end] $size $limit]]
}

# One buffer for each cluster of the loads, at the cluster's centre, the smallest cell of the table
# {{fF cell} ...} that drives the cluster's load; returns the buffers' inputs
proc buffer_clusters {loads size cells name} {
  set inputs {}
  set index 0
  set limit [lindex $cells end 0]
  foreach group [cluster_pins $loads $size $limit] {
    set load [cluster_load [lmap pin $group {concat [list $pin] [pin_centre [list $pin]] [load_capacitance $pin]}]]
    set cell [lindex $cells end 1]
    foreach entry $cells {
      lassign $entry most master
      if {$load <= $most} {
        set cell $master
        break
      }
    }
    set buffer [insert_buffer -load_pins $group -buffer_cell $cell -buffer_name ${name}_$index \
      -net_name ${name}_$index -location [pin_centre $group]]
    lappend inputs [get_full_name $buffer]/A
    incr index
  }
  return $inputs
}

# Each bank gate's registers get leaf buffers, clusters of up to cts_cluster_size registers that one of
# cts_leaf_buffers drives; levels of up to 8 buffers driven by one of cts_branch_buffers follow until the
# gate's own load is within cts_gate_load. The gate moves to the centre of what it drives.
proc build_bank_branches {} {
  global cts_cluster_size cts_leaf_buffers cts_branch_buffers cts_gate_load clock_gate_masters
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set buffers 0
  foreach gate [lsort -command by_name [$block getInsts]] {
    if {[[$gate getMaster] getName] ni $clock_gate_masters} continue
    if {[string match *.u_cell [$gate getName]]} continue
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    set name bank_[incr count]
    set loads [buffer_clusters $loads $cts_cluster_size $cts_leaf_buffers ${name}_0]
    incr buffers [llength $loads]
    set level 1
    while {[cluster_load [lmap pin $loads {concat [list $pin] [pin_centre [list $pin]] [load_capacitance $pin]}]] \
             > $cts_gate_load} {
      # Loads too far apart to share a buffer get one for all of them, so that the levels end
      set cells $cts_branch_buffers
      if {[llength [cluster_pins $loads 8 [lindex $cells end 0]]] == [llength $loads]} {
        lappend cells [list 1e9 [lindex $cells end 1]]
      }
      set loads [buffer_clusters $loads 8 $cells ${name}_$level]
      incr buffers [llength $loads]
      incr level
    }
    lassign [pin_centre $loads] x y
    $gate setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  }
  puts "cts: $count bank gates, $buffers buffers in their branches"
}

# Clock pins of the registers below a clock network pin, through buffers, delay cells and clock gates
proc registers_below {iterm} {
  set found {}
  set inst [$iterm getInst]
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      set master [[[$load getInst] getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master] || [regexp {lgcp} $master]} {
        lappend found {*}[registers_below $load]
      } elseif {[is_register [$load getInst]]} {
        lappend found [[$load getInst] getName]/[[$load getMTerm] getName]
      }
    }
  }
  return $found
}

# Branch points of one clock: clock gates' CLK pins and the tops of the builder's register trees, each with
# the registers below it other than those skipped, and whether any were skipped
proc branch_points {root_pad skip} {
  set block [ord::get_db_block]
  set points {}
  set front [list [[[$block findInst $root_pad] findITerm p2c] getNet]]
  set depth 0
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        set is_gate [regexp {lgcp} $master]
        if {!$is_gate && ![regexp {^sg13g2_(buf|dlygate)} $master]} continue
        if {$is_gate || [string match clkbuf_regs_* [$inst getName]]} {
          set below [registers_below $load]
          set pins [lmap pin $below {
            if {[file dirname $pin] in $skip} continue
            set pin
          }]
          if {[llength $pins]} {
            lappend points [list [$inst getName]/[[$load getMTerm] getName] $depth $pins \
              [expr {[llength $pins] < [llength $below]}]]
          }
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
    incr depth
  }
  return $points
}

# Delay ahead of each branch point whose registers come earlier than the clock's target, from the top down.
# The target is the latest mean among the top branches of at least cts_balance_registers registers.
proc balance_clock {root_pad skip tolerance} {
  global offset_delay_cells
  set delay_cells [lsort -real -decreasing -index 1 $offset_delay_cells]
  set smallest [lindex $delay_cells end 1]
  set points [lsort -integer -index 1 [branch_points $root_pad $skip]]
  # The builder's register trees are found by its names
  if {![llength [lsearch -all -glob [lmap point $points {lindex $point 0}] clkbuf_regs_*]]} {
    error "cts: no register tree of the builder's below $root_pad"
  }
  set arrival [dict create]
  foreach point $points {
    foreach pin [lindex $point 2] {
      if {![dict exists $arrival $pin]} {
        dict set arrival $pin [clock_arrival $pin]
      }
    }
  }
  # Top branches: those that no other branch point lies above
  set claimed [dict create]
  set target 0.0
  foreach point $points {
    lassign $point at depth pins
    if {[dict exists $claimed [lindex $pins 0]]} continue
    foreach pin $pins {
      dict set claimed $pin 1
    }
    if {[llength $pins] >= $::cts_balance_registers} {
      set target [expr {max($target, [mean_of $arrival $pins])}]
    }
  }
  set added 0
  set index 0
  foreach point $points {
    lassign $point at depth pins skipped
    set missing [expr {$target - [mean_of $arrival $pins]}]
    if {$missing <= $tolerance} continue
    # Delay above skipped registers would move them too, and they take their own offsets after this
    if {$skipped} {
      puts [format "cts: %s %d registers %.3f ns early, left: it also clocks port registers" $at \
              [llength $pins] $missing]
      continue
    }
    set load $at
    set name balance_[incr index]
    set total 0.0
    set cell 0
    while {$missing - $total > $smallest / 2} {
      set chosen ""
      foreach entry $delay_cells {
        lassign $entry master delay
        if {$delay <= $missing - $total + $smallest / 2} {
          set chosen $master
          break
        }
      }
      if {$chosen eq ""} break
      set buffer [insert_buffer -load_pins $load -buffer_cell $chosen -buffer_name ${name}_$cell \
        -net_name ${name}_$cell -location [pin_centre [list $at]]]
      set load [get_full_name $buffer]/A
      set total [expr {$total + $delay}]
      incr cell
      incr added
    }
    foreach pin $pins {
      dict set arrival $pin [expr {[dict get $arrival $pin] + $total}]
    }
    puts [format "cts: %s %d registers %.3f ns early, %d delay cells" $at [llength $pins] $missing $cell]
  }
  puts [format "cts: %s target %.3f ns, %d delay cells" $root_pad $target $added]
}

proc mean_of {arrival pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [dict get $arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}
