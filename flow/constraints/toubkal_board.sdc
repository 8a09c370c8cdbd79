# BOARD
set_load 10.0 [all_outputs]
# The sd_dq pads' own 0.37 pF counts in their load, and their tables end at 10 pF, so the SDRAM data
# nets are given 9.6 pF on the board (the SDRAM's 6.5 pF data pins and 3 pF of trace).
set_load 9.6 [get_ports {sd_dq[*]}]
# Every port of the chip meets a pad, so the board's edge at the pad is the input's transition:
# 0.5 ns at the least and 2.0 ns at the most, rising and falling (specification, Board interface).
# No driving cell: a buffer driving the pad's own input would see the 10 pF board load above
# (that gave a 12.9 ns edge at sd_dq and read 10.4 pF there).
set_input_transition -min 0.5 [all_inputs]
set_input_transition -max 2.0 [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
