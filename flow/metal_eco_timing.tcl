# Setup and hold of every new register path of the ECO at one corner: CORNER, ODB, SPEF (empty for the
# placement estimate), PATHS (the ECO's list of path ends) and OUT.
source flow/kit.tcl
set corner $::env(CORNER)
read_db $::env(ODB)
read_libraries $corner
read_sdc flow/constraints/toubkal_func.sdc
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set report [open $::env(OUT) w]
puts $report "# $corner corner, $parasitics"
puts $report "end                                              setup_ns  hold_ns"
set worst_setup 1e9
set worst_hold 1e9
set channel [open $::env(PATHS)]
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  lassign $line side pin
  # A path from a register is read at its Q pin
  set at [expr {$side eq "from" ? [regsub {/CLK$} $pin /Q] : $pin}]
  set setup [get_property [get_pins $at] slack_max]
  set hold [get_property [get_pins $at] slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e20} {
    puts $report [format "%-48s %9s %8s" "$side $pin" untimed untimed]
    set worst_setup -1e9
    continue
  }
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts $report [format "%-48s %9.3f %8.3f" "$side $pin" $setup $hold]
}
close $channel
puts $report [format "worst %9.3f %8.3f" $worst_setup $worst_hold]

# Clock pin slew of the new registers
set channel [open $::env(PATHS)]
foreach line [split [read $channel] \n] {
  lassign $line side pin
  if {$side eq "from"} {
    set slew [expr {max([get_property [get_pins $pin] slew_max_rise], [get_property [get_pins $pin] slew_max_fall])}]
    puts $report [format "clock pin slew %-40s %6.3f ns" $pin $slew]
  }
}
close $channel
close $report
puts "metal_eco_timing: $corner worst setup [format %.3f $worst_setup] ns, hold [format %.3f $worst_hold] ns"

# The specification's targets for the new paths: +1.0 ns of setup at the slow corner, hold at every corner
if {($corner eq "slow" && $worst_setup < 1.0) || $worst_hold < 0.0} {
  puts "metal_eco_timing: FAIL"
  exit 1
}
