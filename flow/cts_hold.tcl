source flow/kit.tcl
source flow/report.tcl

# HOLD REPAIR AFTER THE TREE
# With the slow and fast corners loaded, so that no hold buffer breaks setup at the slow corner. Hold at
# the line input registers and on the paths into the delayed port registers is closed by delay on the
# data paths here.
set ::clock_tree_built 1
load_stage $result_dir/5_2_cts.odb {slow fast}
set_propagated_clock [all_clocks]
# The scan tester's input change against clk: hold at the chain heads, and the scan mode's bound on the
# line inputs, which caps the hold delay put on them here
source flow/constraints/toubkal_eco_scan.sdc

# Ports timed against the forwarded clocks are left out here: with two corners loaded, a generated clock's
# latency mixes them (slow data against a fast strobe). The port register offsets set their timing, and
# sign-off times them one corner at a time.
set forwarded_ports [get_ports {sd_dq[*] sd_dqm[*] sd_addr[*] sd_ba[*] sd_cs_n sd_ras_n sd_cas_n sd_we_n sd_cke \
  lout_data[*] lout_spe lout_c1j1}]
set_false_path -to $forwarded_ports
set_false_path -from [get_ports {sd_dq[*]}]
estimate_parasitics -placement

repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
detailed_placement
global_connect
check_placement
save_stage 5_cts

estimate_parasitics -placement
report_stage cts
