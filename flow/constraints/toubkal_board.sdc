# BOARD
set_load 10.0 [all_outputs]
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
