source flow/kit.tcl

# Worst setup (DELAY=max) or hold (DELAY=min) slack to each SDRAM and line output port, one corner a session,
# on a stage's database (ODB) with a SPEF (SPEF) or, with SPEF empty, the placement estimate; functional
# mode. A reading aid for the port register records, not a sign-off check.
set corner $::env(CORNER)
set ::clock_tree_built 1
set_thread_count $threads
read_db $::env(ODB)
read_libraries $corner
source $platform_dir/setRC.tcl
proc parasitics {} {
  if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
}
parasitics
read_sdc flow/constraints/toubkal_func.sdc
set_propagated_clock [all_clocks]
# The SDC's loads are timed wrongly until the parasitics are read again
parasitics

# The forwarded clocks' own ports (sd_clk, lout_clk) end no data path
set ports [lsort [lmap port [get_ports -filter "direction != input" {sd_* lout_*}] {
  expr {[get_full_name $port] in {sd_clk lout_clk} ? [continue] : [get_full_name $port]}}]]
if {![llength $ports]} {
  error "port_slack: no SDRAM or line output ports"
}
foreach port $ports {
  set paths [find_timing_paths -to [get_ports $port] -path_delay $::env(DELAY) -group_path_count 1]
  if {![llength $paths]} {
    error "port_slack: no $::env(DELAY) path to $port"
  }
  set path [lindex $paths 0]
  puts [format "port %-14s %8.4f %s" $port [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
