source flow/kit.tcl
source flow/port_registers.tcl
source flow/clock_arrival.tcl
source flow/clock_tree.tcl
load_stage $result_dir/4_place.odb slow
set block [ord::get_db_block]
set db [ord::get_db]

# PLACES
# Points for new clock cells: moved off the SRAMs and their halos, and kept 20 um inside the core
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

proc off_macros {x y} {
  # The point, moved out of any SRAM and its halo to the nearest side
  global macro_boxes dbu sram_halo
  set clear [expr {int(($sram_halo + 5) * $dbu)}]
  foreach box $macro_boxes {
    set x1 [expr {[$box xMin] - $clear}]
    set y1 [expr {[$box yMin] - $clear}]
    set x2 [expr {[$box xMax] + $clear}]
    set y2 [expr {[$box yMax] + $clear}]
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
                   [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

proc inside_core {x y} {
  global core dbu
  set margin [expr {int(20 * $dbu)}]
  set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $x))}]
  set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $y))}]
  return [list $x $y]
}

# BANK GATE BRANCHES
# The bank gates from synthesis drive their registers through leaf buffers of up to cts_cluster_size
# registers each, placed at each cluster's centre and sized by load, with further levels above them until
# the gate's own load is small. The gate moves to the centre of what it drives.
build_bank_branches

# ROOT BUFFERS
# One strong buffer beside each clock pad drives its tree. With the pad's own input driving the builder's
# first buffer, lin_clk read 0.79 ns of slew at typical at that buffer in the first run of this tree.
set roots {}
foreach {pad name} {u_pad_clk clk_root u_pad_lin_clk lin_clk_root} {
  set net [pad_net $pad p2c]
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  lassign [[[$block findInst $pad] findITerm p2c] getAvgXY] status x y
  lassign [off_macros {*}[inside_core $x $y]] x y
  set buffer [insert_buffer -load_pins $loads -buffer_cell $cts_pad_buffer -buffer_name $name -net_name $name \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  lappend roots [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm X]
}

# TREES
# From the root buffers to the unit gates, the bank gates and the registers with no bank gate, and from
# each unit gate to its own. The bank gates' nets are left to their branches. The kit's fanout limit
# of 8 binds clock nets too, so leaf clusters hold 8 sinks at most.
set tree_nets [lmap pin $roots {$pin getNet}]
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] in $clock_gate_masters && [string match *.u_cell [$gate getName]]} {
    lappend tree_nets [[$gate findITerm GCLK] getNet]
  }
}
# The builder reads the names as one string, escapes kept
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
  -root_buf $cts_root_buffer -tree_buf $cts_tree_buffer -buf_list $cts_buffers -sink_clustering_buffer $cts_sink_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -dont_use_dummy_load -repair_clock_nets
set_propagated_clock [all_clocks]

# UNIT GATE OUTPUTS
# The builder places a tree's root buffer at the centre of the tree, wherever its unit gate stands. A unit
# gate (sg13g2_slgcp_1, the kit's one size) cannot drive hundreds of um of wire within the flow's 0.64 ns
# edge, and repair cannot size it up, so a root buffer further than cts_buffer_distance from its gate moves
# beside the gate and drives the long wire itself.
foreach gate [lsort -command by_name [$block getInsts]] {
  if {[[$gate getMaster] getName] ni $clock_gate_masters || ![string match *.u_cell [$gate getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  lassign [[$gate findITerm GCLK] getAvgXY] status gate_x gate_y
  foreach iterm [$output getITerms] {
    set buffer [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match clkbuf_0_* [$buffer getName]]} continue
    lassign [$iterm getAvgXY] status x y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    if {$distance <= $cts_buffer_distance} continue
    lassign [$gate getLocation] gate_left gate_bottom
    set width [[$gate getMaster] getWidth]
    lassign [inside_core [expr {$gate_left + $width}] $gate_bottom] x y
    $buffer setLocation $x $y
    puts [format "cts: %s moved beside %s, %.0f um from it" [$buffer getName] [$gate getName] $distance]
  }
}

# FORWARDED CLOCKS
# sd_clk and lout_clk leave from the clock pads' nets, ahead of the root buffers, the tree and every gate. Their pads lie far from the
# clock pads, so the tap is a chain of buffers placed along the straight line between the two pads, moved off
# the SRAMs.
proc tap_forwarded_clock {pad root_pad} {
  global block dbu tap_buffer tap_spacing
  set c2p [[$block findInst $pad] findITerm c2p]
  set root [pad_net $root_pad p2c]
  set old [$c2p getNet]
  if {$old ne $root} {
    # The builder hung the pad on its tree: move it back to the root
    $c2p disconnect
    $c2p connect $root
    puts "cts: $pad moved from [$old getName] to [$root getName]"
    # A tree buffer left without loads goes too
    if {[llength [$old getITerms]] == 1} {
      set driver [[lindex [$old getITerms] 0] getInst]
      puts "cts: removed [$driver getName], which drove only $pad"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  }
  lassign [$c2p getAvgXY] status x2 y2
  lassign [[[$block findInst $root_pad] findITerm p2c] getAvgXY] status x1 y1
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set count [expr {max(1, int(ceil(double($length) / ($tap_spacing * $dbu))))}]
  set load [[$c2p getInst] getName]/c2p
  set name [string map {u_pad_ {}} $pad]_tap
  for {set index 0} {$index < $count} {incr index} {
    # From the pad back towards the root
    set fraction [expr {double($index) / $count}]
    set x [expr {int($x2 + ($x1 - $x2) * $fraction)}]
    set y [expr {int($y2 + ($y1 - $y2) * $fraction)}]
    lassign [off_macros {*}[inside_core $x $y]] x y
    # insert_buffer appends a number to the names given
    set buffer [insert_buffer -load_pins $load -buffer_cell $tap_buffer -buffer_name ${name}_$index \
      -net_name ${name}_$index -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    set load [get_full_name $buffer]/A
  }
  puts "cts: $pad tapped from $root_pad over [format %.0f [expr {$length / double($dbu)}]] um, $count buffers"
}
tap_forwarded_clock u_pad_sd_clk u_pad_clk
tap_forwarded_clock u_pad_lout_clk u_pad_lin_clk
estimate_parasitics -placement

# BALANCE
# The builder balances each net's tree alone, so the units' registers came up to 0.8 ns apart at the fast
# corner, which hold repair closed with delay on thousands of data paths. Branches whose registers come
# early get delay cells ahead of their clock gate or register tree. Port registers are left out here and
# take their offsets below.
set port_registers {}
dict for {group insts} [port_register_groups] {
  foreach inst $insts {
    lappend port_registers [$inst getName]
  }
}

# REGISTERS ON TRUNK NETS
# The builder leaves a register that lies near a branch point on the trunk net there, which runs on to
# the next buffers hundreds of um away. On the 1.2 base such a pin (u_core.u_reorder.output_enable, on a
# sg13g2_buf_4 net of 67 fF of wire) read 151.85 ps at typical once routed. Each register on a net that
# also drives clock buffers gets a leaf buffer of its own beside it, one level down like its neighbours.
set trunk_registers 0
foreach name [lsort [lmap net [$block getNets] {$net getName}]] {
  set net [$block findNet $name]
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set buffers 0
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      incr buffers
    } elseif {[is_register $inst] && [$inst getName] ni $port_registers} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  if {!$buffers || ![llength $pins]} continue
  foreach group [cluster_pins $pins $cts_cluster_size [lindex [lsearch -inline -index 1 $cts_leaf_buffers $cts_sink_buffer] 0]] {
    insert_buffer -load_pins $group -buffer_cell $cts_sink_buffer -buffer_name trunk_leaf -net_name trunk_leaf \
      -location [pin_centre $group]
    incr trunk_registers [llength $group]
  }
}
puts "cts: $trunk_registers registers on trunk nets moved to leaf buffers of their own"
estimate_parasitics -placement

foreach pad {u_pad_clk u_pad_lin_clk} {
  balance_clock $pad $port_registers $cts_balance_tolerance
}
estimate_parasitics -placement

# The sd_dq enable registers: port registers that reach a pad's c2p_en
proc enable_registers {} {
  set found {}
  dict for {register pins} [port_register_pads] {
    if {"c2p_en" in [lmap pin $pins {[$pin getMTerm] getName}]} {
      lappend found $register
    }
  }
  if {![llength $found]} {
    error "cts: no register reaches an sd_dq pad enable"
  }
  return [lsort -command by_name $found]
}

# PORT REGISTER OFFSETS
# The SDRAM pad registers and the line output registers are clocked later than their forwarded clock's pad
# input, by delay cells on their own branches of the tree. The line input registers (the line receiver's
# framer, on the ungated lin_clk trunk) take the mean arrival of lin_clk's other registers after the lin_clk
# pad's output, so that they stand with the registers that they feed. Each leaf net that reaches such
# registers gets a buffer for them alone, then delay cells ahead of it until the group's offset is reached.
set groups [port_register_groups]
set line_input_offset [line_input_target $port_registers]
puts [format "cts: line input registers aim at %.3f ns after u_pad_lin_clk/p2c" $line_input_offset]
set targets [dict create sdram [list u_pad_sd_clk/c2p $sdram_offset] line_output [list u_pad_lout_clk/c2p $line_output_offset] \
  line_input [list u_pad_lin_clk/p2c $line_input_offset]]
set delay_cells [lsort -real -decreasing -index 1 $offset_delay_cells]

dict for {group setting} $targets {
  lassign $setting reference_pin target
  set reference [clock_arrival $reference_pin]
  # Registers by leaf net
  set leaves [dict create]
  foreach inst [dict get $groups $group] {
    set pin [$inst findITerm CLK]
    dict lappend leaves [[$pin getNet] getName] [$inst getName]/CLK
  }
  set branches {}
  set index 0
  # The sd_dq enable register gets a branch of its own, earlier by the lead of its scan gate
  set enable_pins [lmap inst [enable_registers] {string cat [$inst getName] /CLK}]
  if {$group eq "sdram"} {
    dict for {net leaf_pins} $leaves {
      dict set leaves $net [lmap pin $leaf_pins {if {$pin in $enable_pins} continue; set pin}]
    }
    set name ${group}_clock_enable
    set centre [pin_centre $enable_pins]
    set buffer [insert_buffer -load_pins $enable_pins -buffer_cell $offset_leaf_buffer -buffer_name ${name}_leaf \
      -net_name ${name}_leaf -location $centre]
    lappend branches [list $name $enable_pins $centre [get_full_name $buffer]/A [expr {$target - $sdram_enable_lead}]]
  }
  dict for {net leaf_pins} $leaves {
    if {![llength $leaf_pins]} continue
    # The port registers stand at their pads, so one leaf of the builder's can reach registers far apart
    foreach pins [cluster_pins $leaf_pins 8 $offset_leaf_load] {
      set name ${group}_clock_$index
      set centre [pin_centre $pins]
      set buffer [insert_buffer -load_pins $pins -buffer_cell $offset_leaf_buffer -buffer_name ${name}_leaf \
        -net_name ${name}_leaf -location $centre]
      lappend branches [list $name $pins $centre [get_full_name $buffer]/A $target]
      incr index
    }
  }
  estimate_parasitics -placement
  # One delay cell per branch and round, the largest that does not overshoot by more than half the smallest
  for {set round 0} {$round < 20} {incr round} {
    set added 0
    set reference [clock_arrival $reference_pin]
    set next {}
    foreach branch $branches {
      lassign $branch name pins centre load branch_target
      set offset [expr {[mean_arrival $pins] - $reference}]
      set missing [expr {$branch_target - $offset}]
      set chosen ""
      foreach cell $delay_cells {
        lassign $cell master delay
        if {$delay <= $missing + [lindex $delay_cells end 1] / 2} {
          set chosen $master
          break
        }
      }
      if {$chosen ne ""} {
        set cell_name ${name}_delay_$round
        set buffer [insert_buffer -load_pins $load -buffer_cell $chosen -buffer_name $cell_name \
          -net_name $cell_name -location $centre]
        set load [get_full_name $buffer]/A
        incr added
      }
      lappend next [list $name $pins $centre $load $branch_target]
    }
    set branches $next
    estimate_parasitics -placement
    if {!$added} break
  }
  set reference [clock_arrival $reference_pin]
  foreach branch $branches {
    lassign $branch name pins
    puts [format "cts: %s %s %d registers, offset %.3f ns" $group $name [llength $pins] \
            [expr {[mean_arrival $pins] - $reference}]]
  }
}

detailed_placement
global_connect
save_stage 5_1_cts
