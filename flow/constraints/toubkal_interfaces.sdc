# LINE INPUT
# Against the lin_clk pin edge, as the framer sees it. Hold at the line input registers, which the tree
# clocks about 2 ns after the pin, is closed by delay on the data paths.
set line_inputs [get_ports {lin_data[*] lin_spe lin_c1j1}]
set_input_delay -clock lin_clk -max 5.1 $line_inputs
set_input_delay -clock lin_clk -min 1.0 $line_inputs

# LINE OUTPUT
set line_outputs [get_ports {lout_data[*] lout_spe lout_c1j1}]
set_output_delay -clock lout_clk -max 4.5 $line_outputs
set_output_delay -clock lout_clk -min -1.0 $line_outputs

# SDRAM DATA
set_input_delay -clock sd_clk -max 5.5 [get_ports {sd_dq[*]}]
set_input_delay -clock sd_clk -min 2.5 [get_ports {sd_dq[*]}]
set_output_delay -clock sd_clk -max 4.0 [get_ports {sd_dq[*] sd_dqm[*]}]
set_output_delay -clock sd_clk -min -0.8 [get_ports {sd_dq[*] sd_dqm[*]}]
# The sd_dq enable falls one cycle after the last write beat and rises only at a WRITE with no beat in the
# two cycles before, so it never changes at an edge at which the SDRAM takes a beat. Its hold is checked
# against the edge before, the one that takes the last beat (Toubkal-DDC interface, SDRAM data bus).
# The testbench asserts this rule at the pad enables in every run (Testbench plan, Checks in every run).
set_multicycle_path -hold 1 -through [get_pins {u_pad_sd_dq_*/c2p_en}] -to [get_ports {sd_dq[*]}]

# SDRAM ADDRESS AND COMMAND
set sdram_commands [get_ports {sd_addr[*] sd_ba[*] sd_cs_n sd_ras_n sd_cas_n sd_we_n sd_cke}]
set_output_delay -clock sd_clk -max 4.0 $sdram_commands
set_output_delay -clock sd_clk -min -0.8 $sdram_commands

# FORWARDED CLOCKS
# The timer does not time a clock as data, yet check_setup wants a delay on every output. The data ports
# are timed against these generated clocks instead.
set_output_delay 0.0 -clock clk [get_ports sd_clk]
set_output_delay 0.0 -clock lin_clk [get_ports lout_clk]
