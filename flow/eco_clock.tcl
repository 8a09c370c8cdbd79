source flow/kit.tcl
source flow/port_registers.tcl
source flow/clock_arrival.tcl

# CLOCK ECO ON THE ROUTED DATABASE
# At the slow corner alone, where the forwarded clocks' latencies are right, with the routed database's
# extracted parasitics. The placement estimate takes clock wires at 2.5 ohm/um, between Metal2 and Metal3,
# and the routed tree is faster by 0.09 to 0.32 ns a branch, so the SDRAM pad registers, balanced to
# 213 ps after the tree, spread over 415 ps once routed. Each branch is brought back to its group's offset
# here, and the ECO's full reroute keeps the clock wires' lengths.
set ::clock_tree_built 1
load_stage $result_dir/6_route.odb slow
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $result_dir/6_route.spef
read_spef $result_dir/6_route.spef

# LONG LEAVES
# The tree's offset branches cluster the port registers by group, not by place: on the closure rebuild one
# line output leaf drove four registers over a 711 by 487 um box, and after the ECO's new routes and three
# antenna diodes its farthest clock pin read 159 ps at typical against sign-off's 150 ps limit (the slow
# bound below had passed it). A leaf of an offset branch whose registers spread over more than
# eco_clock_split_span (half-perimeter, um) is split in two along the box's longer side: the leaf keeps one
# half, a copy of it takes the other, each stands at its half's centre, each is the root
# buffer, each drives a net of its own, and every other load (the antenna diodes) goes with the nearer half.
# The copy's name extends the leaf's, so the offsets below balance the halves as branches of their own.
# Both leaves hang on a fork buffer (cts_gate_buffer) at the leaf's old place, on a net of its own. Hung on
# the leaf's input net itself, the branch's last delay cell (sg13g2_dlygate4sd3_1) drove the copy 500 um
# away: that net kept its extracted parasitics from before the split here, so the offsets below did not see
# it, and once routed it took 1.20 ns at slow and put the line output registers 1.16 ns apart (the first
# build of the split, commit 3d5610d, on the closure rebuild's route database; own timing of its final
# database with the views' parasitics).
proc inst_pin_xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] status x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc centre_of {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc place_at {inst point} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {round([lindex $point 0] * $dbu - [$master getWidth] / 2)}] \
    [expr {round([lindex $point 1] * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

proc split_leaf {leaf master fork_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set old [[$leaf findITerm X] getNet]
  set input [[$leaf findITerm A] getNet]
  set registers {}
  set others {}
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_register [$iterm getInst]]} {
      lappend registers [list $iterm {*}[inst_pin_xy $iterm]]
    } else {
      lappend others $iterm
    }
  }
  set xs [lmap r $registers {lindex $r 1}]
  set ys [lmap r $registers {lindex $r 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $registers]
  set half [expr {([llength $sorted] + 1) / 2}]
  set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  set centres [lmap group $groups {centre_of [lmap r $group {lrange $r 1 2}]}]
  set name [$leaf getName]
  set old_place [inst_pin_xy [$leaf findITerm A]]
  set fork [odb::dbInst_create $block [$db findMaster $fork_master] ${name}_fork]
  set forked [odb::dbNet_create $block ${name}_fork]
  $forked setSigType CLOCK
  [$leaf findITerm A] disconnect
  [$fork findITerm A] connect $input
  [$fork findITerm X] connect $forked
  [$leaf findITerm A] connect $forked
  place_at $fork $old_place
  set copy [odb::dbInst_create $block [$db findMaster $master] ${name}_split]
  $leaf swapMaster [$db findMaster $master]
  set nets {}
  foreach suffix {a b} {
    set net [odb::dbNet_create $block ${name}_split_$suffix]
    $net setSigType CLOCK
    lappend nets $net
  }
  foreach group $groups net $nets {
    foreach r $group {
      set iterm [lindex $r 0]
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach iterm $others {
    lassign [inst_pin_xy $iterm] x y
    set distances [lmap c $centres {expr {hypot($x - [lindex $c 0], $y - [lindex $c 1])}}]
    set side [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
    $iterm disconnect
    $iterm connect [lindex $nets $side]
  }
  [$leaf findITerm X] disconnect
  [$leaf findITerm X] connect [lindex $nets 0]
  [$copy findITerm A] connect $forked
  [$copy findITerm X] connect [lindex $nets 1]
  odb::dbNet_destroy $old
  place_at $leaf [lindex $centres 0]
  place_at $copy [lindex $centres 1]
  puts [format "eco_clock: %s split behind %s, %d and %d registers, %d other loads, box %.0f x %.0f um, halves at %s" \
    $name ${name}_fork [llength [lindex $groups 0]] [llength [lindex $groups 1]] [llength $others] $width $height \
    [join [lmap c $centres {format "(%.0f, %.0f)" {*}$c}] " and "]]
}

set split 0
foreach inst [$block getInsts] {
  if {![regexp {^(sdram|line_output|line_input)_clock_\d+_leaf\d+$} [$inst getName]]} continue
  set points {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [is_register [$iterm getInst]]} {
      lappend points [inst_pin_xy $iterm]
    }
  }
  if {[llength $points] < 2} continue
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
    [tcl::mathfunc::min {*}$ys]}]
  if {$span > $eco_clock_split_span} {
    split_leaf $inst $eco_clock_buffer $cts_gate_buffer
    incr split
  }
}
# CLOCK PIN SLEW
# Some bank gates drive a far register over a long wire, and some leaf buffers a spread cluster. A buffer
# goes after such a gate, and such a leaf buffer is sized up. The offset branches come after this, so a
# sized leaf buffer of theirs is balanced again below.
# A leaf of the builder's whose sinks lie far apart still read 152 ps at typical once sized up to
# sg13g2_buf_8 (u_core.scheduler_busy and three other registers on one leaf, on the first 1.3 build),
# since the sinks sit at the far ends of its wire. Such a leaf is split: each part of at most
# eco_clock_leaf_span (half-perimeter, um) gets a buffer of its own at its centre, and the leaf's buffer,
# sized up, drives the wire to them.
proc span_of {points} {
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
    [tcl::mathfunc::min {*}$ys]}]
}

proc split_by_span {points span} {
  if {[llength $points] == 1 || [span_of $points] <= $span} {
    return [list [lmap p $points {lindex $p 0}]]
  }
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $span] \
            [split_by_span [lrange $sorted $half end] $span]]
}

set spread_leaves 0
set done_nets {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $eco_clock_slew} continue
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {[get_full_name $net] in $done_nets} continue
  # Sinks by their database names; antenna diodes stay on the net
  set loads {}
  foreach iterm [[sta::sta_to_db_net $net] getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq $antenna_diode} continue
    lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set points [lmap load $loads {concat [list $load] [pin_centre [list $load]]}]
  if {[string match sg13g2_buf_* $master] && [llength $loads] > 1 && [span_of $points] > $eco_clock_leaf_span} {
    lappend done_nets [get_full_name $net]
    set parts [split_by_span $points $eco_clock_leaf_span]
    # The parts of a port register branch keep its name, so that the offsets below find them as branches
    set part_name eco_clock_leaf
    if {[regexp {^(sdram|line_output|line_input)_clock_\w*_leaf} [get_full_name $cell]]} {
      set part_name [get_full_name $cell]_part
    }
    foreach part $parts {
      insert_buffer -load_pins $part -buffer_cell $offset_leaf_buffer -buffer_name $part_name \
        -net_name $part_name -location [pin_centre $part]
    }
    # The leaf's own buffer now drives the long wire to the parts
    if {$master ne $eco_clock_buffer} {
      replace_cell $cell $eco_clock_buffer
    }
    puts "eco_clock: [get_full_name $net] split into [llength $parts] leaves of its [llength $loads] sinks"
    incr spread_leaves
    continue
  }
  if {$master in $clock_gate_masters} {
    set loads [get_full_name [get_pins -of_objects $net -filter "direction == input"]]
    set location [pin_centre [list [get_full_name $driver]]]
    set buffer [insert_buffer -load_pins $loads -buffer_cell $cts_gate_buffer -buffer_name eco_clock \
      -net_name eco_clock -location $location]
    puts "eco_clock: [get_full_name $buffer] after [get_full_name $cell] for [llength $loads] clock pins"
  } elseif {[string match sg13g2_buf_* $master] && $master ne $eco_clock_buffer} {
    replace_cell $cell $eco_clock_buffer
    puts "eco_clock: [get_full_name $cell] sized up to $eco_clock_buffer"
  }
}

# The split leaves' new nets take the placement estimate; the rest keep the routed parasitics. Sizing above
# on a mixed estimate stopped with EST-0104, so this comes after it.
if {$split || $spread_leaves} {
  estimate_parasitics -placement
  read_spef $result_dir/6_route.spef
}

# PORT REGISTER OFFSETS
# Branches are found by their leaf buffers from the tree stage (GROUP_clock_N_leaf). A branch below its
# group's target by more than offset_tolerance gets delay cells ahead of its leaf buffer, the largest that
# does not overshoot by more than that, one a round. The nets that kept their wires take the extracted
# parasitics again, and the estimate is left for the new cells' short nets.
set groups [port_register_groups]
# The line input registers aim at the mean arrival of lin_clk's other registers, as in the tree stage
set port_registers {}
dict for {group insts} $groups {
  lappend port_registers {*}[lmap inst $insts {$inst getName}]
}
set line_input_offset [line_input_target $port_registers]
puts [format "eco_clock: line input registers aim at %.3f ns after u_pad_lin_clk/p2c" $line_input_offset]
set targets [dict create sdram [list u_pad_sd_clk/c2p $eco_sdram_offset] \
  line_output [list u_pad_lout_clk/c2p $eco_line_output_offset] line_input [list u_pad_lin_clk/p2c $line_input_offset]]
set delay_cells [lsort -real -decreasing -index 1 $offset_delay_cells]
set report [open $result_dir/reports/eco_clock_offsets.txt w]
puts $report "group        branch                     registers  before_ns  after_ns  cells"

dict for {group setting} $targets {
  lassign $setting reference_pin target
  set leaves [dict create]
  foreach inst [dict get $groups $group] {
    set pin [$inst findITerm CLK]
    set leaf [[driver_of [$pin getNet]] getInst]
    if {![string match ${group}_clock_*_leaf* [$leaf getName]]} {
      error "eco_clock: [$inst getName] is clocked by [$leaf getName], not by an offset branch"
    }
    dict lappend leaves [$leaf getName] [$inst getName]/CLK
  }
  set reference [clock_arrival $reference_pin]
  set branches {}
  dict for {leaf pins} $leaves {
    lappend branches [list $leaf $pins [pin_centre $pins] $leaf/A [expr {[mean_arrival $pins] - $reference}] {}]
  }

  # One delay cell per branch and round, then the routed parasitics again for the nets that kept their wires
  for {set round 0} {$round < 6} {incr round} {
    set added 0
    set reference [clock_arrival $reference_pin]
    set next {}
    foreach branch $branches {
      lassign $branch leaf pins centre load before cells
      set branch_target [expr {[string match *_clock_enable_leaf* $leaf] ? $target - $sdram_enable_lead : $target}]
      set missing [expr {$branch_target - ([mean_arrival $pins] - $reference)}]
      set chosen ""
      foreach cell $delay_cells {
        lassign $cell master delay
        if {$missing > $offset_tolerance && $delay <= $missing + $offset_tolerance} {
          set chosen $master
          break
        }
      }
      if {$chosen ne ""} {
        set name ${leaf}_eco_delay_$round
        set buffer [insert_buffer -load_pins $load -buffer_cell $chosen -buffer_name $name -net_name $name \
          -location $centre]
        set load [get_full_name $buffer]/A
        lappend cells $chosen
        incr added
      }
      lappend next [list $leaf $pins $centre $load $before $cells]
    }
    set branches $next
    if {!$added} break
    estimate_parasitics -placement
    read_spef $result_dir/6_route.spef
  }

  set reference [clock_arrival $reference_pin]
  foreach branch $branches {
    lassign $branch leaf pins centre load before cells
    puts $report [format "%-12s %-26s %9d  %9.3f  %8.3f  %s" $group $leaf [llength $pins] $before \
                    [expr {[mean_arrival $pins] - $reference}] [expr {[llength $cells] ? [join $cells ,] : "-"}]]
  }
}
close $report
puts [exec cat $result_dir/reports/eco_clock_offsets.txt]

# The ECO places the fill cells again after its own repairs
remove_fillers
detailed_placement
global_connect
save_stage 6_0_eco_clock
