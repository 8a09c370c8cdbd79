source flow/kit.tcl
source flow/report.tcl
source flow/clock_arrival.tcl
source flow/eco_routed.tcl
source flow/macro_diodes.tcl

# ECO ON THE ROUTED DATABASE
# Setup, hold, slew and capacitance repair with extracted parasitics at the slow and fast corners, then the
# signal nets are routed again from a new global route. The clock fixes came before, at the slow corner.
set ::clock_tree_built 1
load_stage $result_dir/6_0_eco_clock.odb {slow fast}
set_propagated_clock [all_clocks]
# The scan tester's input change against clk: hold at the chain heads, and the scan mode's bound on the
# line inputs, which the repairs below keep
source flow/constraints/toubkal_eco_scan.sdc

# Ports timed against the forwarded clocks are left out here: with two corners loaded, a generated clock's
# latency mixes them (slow data against a fast strobe). Setup read -2.8 ns at sd_* and hold asked for
# buffers that sign-off, one corner at a time, does not. The port register offsets set their timing.
set forwarded_ports [get_ports {sd_dq[*] sd_dqm[*] sd_addr[*] sd_ba[*] sd_cs_n sd_ras_n sd_cas_n sd_we_n sd_cke \
  lout_data[*] lout_spe lout_c1j1}]
set_false_path -to $forwarded_ports
set_false_path -from [get_ports {sd_dq[*]}]
set block [ord::get_db_block]

# Extracted parasitics at each corner's RC, as sign-off reads them: capacitance at 1.12 times nominal at
# slow and 0.88 at fast. With the nominal file at both, the ECO left one hold path at -0.009 ns at fast and
# SRAM input slews over their limit at slow on the closure build. The extraction runs on a saved database
# in a session of its own (flow/eco_extract.tcl), and this session reads its files.
proc read_corner_parasitics {name odb} {
  global result_dir
  exec env ODB=$odb NAME=$name openroad -exit flow/eco_extract.tcl >& $result_dir/reports/${name}_extract.log
  read_spef -corner slow $result_dir/${name}_max.spef
  read_spef -corner fast $result_dir/${name}_min.spef
}

read_corner_parasitics 6_0_eco_clock $result_dir/6_0_eco_clock.odb
report_stage eco_before

remove_fillers

# TEST MODE NET
# The flow's SDC holds test_mode low, and repair leaves a constant net alone: the clock gates' SCE, the reset
# bypasses and the scan-out muxes then hang on one unbuffered net. Free it for repair_design. The slew
# margin covers the change of every wire in the reroute below: without it, three SRAM inputs came out up
# to 47 ps over their 0.595 ns limit at slow on the trial build.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports test_mode]

repair_timing -setup -repair_tns 100 -max_passes $cts_repair_passes
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin

# NEW NETS
# The repair above judges each net it makes with no wire (EST-0027): on the closure build one sg13g2_buf_1
# so placed drove 760 um to two SRAM inputs, 0.976 ns against their 0.595 ns limit at sign-off. On the
# placement estimate of every net, the SRAM data inputs behind that repair's buffers read up to 1.17 ns
# (trial on this stage's input), and repair_design runs again on it. The estimate must not stand in while
# repair_timing works: with it loaded beside the extraction, the hold repair stopped after two buffers
# (RSZ-0064), against 121 without it.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports test_mode]

# A repair's buffer on a macro pin's net takes its own diode
macro_diodes eco
global_connect
detailed_placement

# ROUTING AGAIN
# The incremental detailed route stopped here with DRT-1231 (no access point) on pins of untouched cells,
# again after those nets lost their wires, and the markers of each stopped run stayed in the router's next
# run (518,000 at its first iteration). Every signal net is routed again instead, from a new global route.
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $routing_layers -clock $clock_layers
global_route -congestion_iterations 100 -congestion_report_file $result_dir/reports/eco_congestion.rpt -verbose
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin
check_placement
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $result_dir/reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1

# ANTENNAS ON THE ROUTED WIRES
# The router's wires differ from the guides that repair_antennas judged: 13 nets broke the ratio on the
# closure build. Nets over it get a diode beside the failing gate and are routed again, in this session,
# with every cell held in place, so that no routed net loses a pin (the ECO's last round of slew, hold and
# antenna repair, which moved cells and took wires off by hand, stopped here with DRT-0206).
save_stage 6_1_eco_unrepaired
set held [antenna_rounds [dict create] antenna]

# REPAIR ON THE ROUTED WIRES
# The repairs above judged the first extraction and estimates of the nets they made, and nothing looked
# again after the reroute: one SRAM address input came out at 0.6353 ns against its 0.595 ns limit at slow
# in the leaf split build. The routed database is saved, its wires extracted and checked, and misses
# repaired.
repair_routed_wires $held

# The closing report times the extraction of the last check
routed_misses
report_stage eco
