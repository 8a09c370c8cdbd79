# The base's nets on its slowest setup paths, for the metal change's routing to keep clear of: BASE_ODB (the
# base's final database), BASE_SPEF (its extraction at the slow corner's RC) and OUT (a net and its path's
# slack a line). Functional mode at the slow corner, as the base's own repair round read it.
source flow/kit.tcl
set_thread_count $threads
read_db $::env(BASE_ODB)
read_libraries slow
read_sdc flow/constraints/toubkal_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(BASE_SPEF)

# Every endpoint whose worst path has less than this slack (ns), and the nets that its path's cells drive.
# The base's own reading here is about 0.2 ns below sign-off's, so 0.6 takes the paths within about 0.7 ns of
# the worst.
set limit 0.6
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit \
  -sort_by_slack]
set nets [dict create]
foreach end $ends {
  set slack [get_property $end slack]
  foreach pin [[$end path] pins] {
    if {[get_property $pin direction] ne "output"} continue
    set net [get_nets -quiet -of_objects $pin]
    # An input port's own pin has no net here
    if {$net eq "" || $net eq "NULL"} continue
    set name [get_full_name $net]
    if {![dict exists $nets $name]} {
      dict set nets $name $slack
    }
  }
}
if {[llength $ends] == 0 || [dict size $nets] == 0} {
  puts "metal_eco_critical: no path under $limit ns, which the base's worst paths should give"
  exit 1
}
set channel [open $::env(OUT) w]
dict for {name slack} $nets {
  puts $channel [format "%s %.4f" $name $slack]
}
close $channel
puts "metal_eco_critical: [dict size $nets] nets on [llength $ends] endpoints' paths under $limit ns"
