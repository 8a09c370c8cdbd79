source flow/kit.tcl

# Setup and hold by clock at one corner, register paths and port paths apart, on the final database with
# sign-off's extracted parasitics of that corner (SPEF) and a mode's SDC. One corner a session. Each path
# search frees the paths of the one before, so each is summed before the next.
set corner $::env(CORNER)
set ::clock_tree_built 1
set_thread_count $threads
read_db $result_dir/7_final.odb
read_libraries $corner
source $platform_dir/setRC.tcl
read_spef $::env(SPEF)
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

proc slack_figures {paths} {
  set worst none
  set total 0.0
  set count 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  return [list $worst $total $count]
}

set registers_d [all_registers -data_pins]
set report [open $::env(OUT) w]
puts $report [format "%-9s %-6s %-9s %9s %10s %6s" clock check paths wns_ns tns_ns miss]
foreach clock [lsort [get_clocks *]] {
  set name [get_name $clock]
  set launch [all_registers -clock $name -clock_pins]
  foreach {check delay} {setup max hold min} {
    set register_paths {}
    if {[llength $launch]} {
      set register_paths [find_timing_paths -from $launch -to $registers_d -path_delay $delay \
                            -group_path_count 1000000 -endpoint_path_count 1]
    }
    lassign [slack_figures $register_paths] worst total count
    puts $report [format "%-9s %-6s %-9s %9s %10.3f %6d" $name $check register \
                    [expr {$worst eq "none" ? "none" : [format %.3f $worst]}] $total $count]
    lassign [slack_figures [find_timing_paths -from [all_inputs] -path_group $name -path_delay $delay \
                              -group_path_count 1000000 -endpoint_path_count 1]] worst total count
    lassign [slack_figures [find_timing_paths -to [all_outputs] -path_group $name -path_delay $delay \
                              -group_path_count 1000000 -endpoint_path_count 1]] out_worst out_total out_count
    if {$out_worst ne "none" && ($worst eq "none" || $out_worst < $worst)} {
      set worst $out_worst
    }
    set total [expr {$total + $out_total}]
    incr count $out_count
    puts $report [format "%-9s %-6s %-9s %9s %10.3f %6d" $name $check port \
                    [expr {$worst eq "none" ? "none" : [format %.3f $worst]}] $total $count]
  }
}
close $report
puts [exec cat $::env(OUT)]
report_checks -path_delay max -format full_clock_expanded -digits 3 > [file rootname $::env(OUT)]_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 3 > [file rootname $::env(OUT)]_hold.rpt
