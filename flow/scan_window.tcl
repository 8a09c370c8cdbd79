source flow/kit.tcl

# The line inputs' timing on the final database, one mode and one corner a session, with sign-off's
# extracted parasitics of that corner (SPEF) and the flow's Liberty. For each line input, the worst setup
# and hold slack to each register it reaches: in the scan mode the D pins of the line input registers and
# the scan pins of the chain heads, in the func mode the line input registers. In the scan mode the
# tester's change (4.15 ns) can move by the worst hold slack earlier and by the worst setup slack later,
# which gives the window that the integration notes state. Lines are appended to OUT.
set corner $::env(CORNER)
set mode $::env(MODE)
set ::clock_tree_built 1
set_thread_count $threads
read_db $result_dir/7_final.odb
read_libraries $corner
source $platform_dir/setRC.tcl
read_spef $::env(SPEF)
read_sdc flow/constraints/toubkal_$mode.sdc
set_propagated_clock [all_clocks]
# The SDC's loads are timed wrongly until the parasitics are read again
read_spef $::env(SPEF)
source flow/constraints/toubkal_tester_scan.sdc

set out [open $::env(OUT) a]
set worst [dict create max none min none]
set ports {lin_data[0] lin_data[1] lin_data[2] lin_data[3] lin_data[4] lin_data[5] lin_data[6] lin_data[7] lin_spe lin_c1j1}
foreach port $ports {
  foreach kind {max min} {
    set paths [sta::find_timing_paths -from [get_ports $port] -path_delay $kind -group_path_count 100 \
      -endpoint_path_count 1]
    if {![llength $paths]} {
      error "scan_window: no $kind path from $port in mode $mode at $corner"
    }
    foreach path $paths {
      set slack [get_property $path slack]
      set pin [get_full_name [$path pin]]
      puts $out [format "%-5s %-16s %-5s %-12s %8.3f  %s" $mode $corner [expr {$kind eq "max" ? "setup" : "hold"}] \
        $port $slack $pin]
      if {[dict get $worst $kind] eq "none" || $slack < [dict get $worst $kind]} {
        dict set worst $kind $slack
      }
    }
  }
}
puts $out [format "%-5s %-16s worst setup %.3f ns, worst hold %.3f ns" $mode $corner [dict get $worst max] [dict get $worst min]]
if {$mode eq "scan"} {
  puts $out [format "%-5s %-16s tester window %.2f to %.2f ns after the shift edge (change at %.2f ns)" $mode $corner \
    [expr {$tester_change - [dict get $worst min]}] [expr {$tester_change + [dict get $worst max]}] $tester_change]
}
close $out
