# PORT ARCS COMPARED
# Late and early arrival at outputs from their launching clock pin, and setup slack from line inputs to
# lin_clk registers. sd_dq, the SDRAM data bus, is the chip's only bidirectional port.
set compared_outputs {sd_addr[0] sd_ba[1] sd_cs_n sd_dqm[1] sd_dq[0] lout_data[0] lout_spe}
set compared_inputs {lin_data[0] lin_data[7] lin_spe}

proc path_arrival {path} {
  return [get_property [lindex [get_property $path points] end] arrival]
}

proc port_figures {file_name outputs inputs} {
  set channel [open $file_name w]
  foreach port $outputs {
    foreach delay {max min} {
      set paths [find_timing_paths -to [get_ports $port] -path_delay $delay -sort_by_slack]
      set arrival [expr {[llength $paths] ? [path_arrival [lindex $paths 0]] : "none"}]
      puts $channel [join [list $port arrival_$delay $arrival] \t]
    }
  }
  foreach port $inputs {
    set paths [find_timing_paths -from [get_ports $port] -to [get_clocks lin_clk] -path_delay max -sort_by_slack]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts $channel [join [list $port setup_slack $slack] \t]
  }
  close $channel
}
