set clk_period 10.0
set lin_clk_period 12.86
source flow/constraints/toubkal_clocks.sdc
source flow/constraints/toubkal_forwarded_clocks.sdc
source flow/constraints/toubkal_board.sdc
source flow/constraints/toubkal_interfaces.sdc
source flow/constraints/toubkal_asynchronous.sdc

# TEST INPUTS
# Functional setting of test_mode: the scan-out muxes and reset bypasses that it selects are timed by the
# scan mode at 20 MHz, and the functional clocks would otherwise time chain ends against lout_clk.
set_case_analysis 0 [get_ports test_mode]
# The flow leaves scan_en free, so that shift paths are timed and repaired with functional ones.
set test_inputs [get_ports scan_en]
# scan_en is static during capture: only the wire is bounded.
set_max_delay 10.0 -ignore_clock_latency -from $test_inputs
# No hold relation to a static pin
set_false_path -hold -from $test_inputs

# DATA TRANSITIONS
# The kit's delay and slew tables step from 0.33 to 0.64 ns of input transition and then to 1.26 ns. Past
# 0.64 ns a small gate's delay at 23 fF is over twice its sharp-edge value (nand2_1 0.47 against 0.20 ns at
# slow), and the edge carries on into the next gate and into the setup time of a register or clock gate
# enable (0.30 ns at 0.52 ns, 0.46 ns at 1.26 ns for sg13g2_slgcp_1). The worst setup paths of the 1.1 and
# 1.2 builds ended at clock gate enables behind a single small gate driving 75 to 170 fF with a 1.3 to
# 1.6 ns edge at slow, so repair holds every pin to the fifth table point, beside the SRAMs' own input
# limit of 0.595 ns. The flow alone reads it: sign-off would hold the bond pads on the pads' outside nets
# to it, and they carry the board's edge.
set_max_transition 0.64 [current_design]
