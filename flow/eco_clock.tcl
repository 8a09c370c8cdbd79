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

# CLOCK PIN SLEW
# Some bank gates drive a far register over a long wire, and some leaf buffers a spread cluster. A buffer
# goes after such a gate, and such a leaf buffer is sized up. The offset branches come after this, so a
# sized leaf buffer of theirs is balanced again below.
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
    puts "eco_clock: [get_full_name $buffer] after [get_full_name $cell] for [llength $loads] clock pins"
  } elseif {[string match sg13g2_buf_* $master] && $master ne $cts_root_buffer} {
    replace_cell $cell $cts_root_buffer
    puts "eco_clock: [get_full_name $cell] sized up to $cts_root_buffer"
  }
}

# PORT REGISTER OFFSETS
# Branches are found by their leaf buffers from the tree stage (GROUP_clock_N_leaf). A branch below its
# group's target by more than offset_tolerance gets delay cells ahead of its leaf buffer, the largest that
# does not overshoot by more than that, one a round. The nets that kept their wires take the extracted
# parasitics again, and the estimate is left for the new cells' short nets.
set groups [port_register_groups]
set targets [dict create sdram [list u_pad_sd_clk $sdram_offset] line_output [list u_pad_lout_clk $eco_line_output_offset]]
set delay_cells [lsort -real -decreasing -index 1 $offset_delay_cells]
set report [open $result_dir/reports/eco_clock_offsets.txt w]
puts $report "group        branch                     registers  before_ns  after_ns  cells"

dict for {group setting} $targets {
  lassign $setting pad target
  set leaves [dict create]
  foreach inst [dict get $groups $group] {
    set pin [$inst findITerm CLK]
    set leaf [[driver_of [$pin getNet]] getInst]
    if {![string match ${group}_clock_*_leaf* [$leaf getName]]} {
      error "eco_clock: [$inst getName] is clocked by [$leaf getName], not by an offset branch"
    }
    dict lappend leaves [$leaf getName] [$inst getName]/CLK
  }
  set reference [clock_arrival $pad/c2p]
  set branches {}
  dict for {leaf pins} $leaves {
    lappend branches [list $leaf $pins [pin_centre $pins] $leaf/A [expr {[mean_arrival $pins] - $reference}] {}]
  }

  # One delay cell per branch and round, then the routed parasitics again for the nets that kept their wires
  for {set round 0} {$round < 6} {incr round} {
    set added 0
    set reference [clock_arrival $pad/c2p]
    set next {}
    foreach branch $branches {
      lassign $branch leaf pins centre load before cells
      set missing [expr {$target - ([mean_arrival $pins] - $reference)}]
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

  set reference [clock_arrival $pad/c2p]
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
