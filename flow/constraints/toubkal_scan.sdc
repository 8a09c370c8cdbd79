# Shift at 20 MHz
set clk_period 50.0
set lin_clk_period 50.0
source flow/constraints/toubkal_clocks.sdc

# MODE
# Scan mode: clock gates open, scan outputs on lout_data
set_case_analysis 1 [get_ports test_mode]
# Scan mode shifts the chains on every clock
set_case_analysis 1 [get_ports scan_en]

source flow/constraints/toubkal_board.sdc
source flow/constraints/toubkal_asynchronous.sdc

# SCAN PORTS
# The tester's input change (toubkal_tester_scan.sdc). It strobes the outputs at the end of the period.
source flow/constraints/toubkal_tester_scan.sdc
set scan_outputs [get_ports {lout_data[*] lout_spe lout_c1j1 lout_clk sd_dq[*] sd_dqm[*] sd_addr[*] sd_ba[*] sd_cs_n sd_ras_n sd_cas_n sd_we_n sd_cke sd_clk}]
set_input_delay $tester_change -clock clk $scan_inputs
set_input_delay $tester_change -clock lin_clk -add_delay $scan_inputs

# SDRAM DATA
# sd_dq is an input from the tester in shift. scan_en holds the 16 pad enables off in the chip top, so
# with the case analysis above the pads never drive. The output delay that sd_dq keeps among the scan
# outputs above meets no path through a driver, and stands only so that every output is constrained.
# The SDRAM read registers are clocked 3.5 ns after the clock pad (slow corner) for the read window, so
# with a 0.5 ns board edge a change at 5 ns reaches them before their own edge: sd_dq changes at 8 ns.
set sdram_tester_change 8.0
set_input_delay $sdram_tester_change -clock clk [get_ports {sd_dq[*]}]
set_output_delay 0.0 -clock clk $scan_outputs
set_output_delay 0.0 -clock lin_clk -add_delay $scan_outputs
