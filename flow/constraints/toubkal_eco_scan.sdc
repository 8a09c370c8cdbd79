# The scan tester's input change against clk, for hold at the chain heads, read by the ECO on top of the
# flow's constraints. The flow times the line inputs against lin_clk only, and holds no hold relation
# between lin_clk and clk, so nothing repaired the chain heads' scan inputs: with the lower tree of the
# 1.1 clock power work, whose registers are clocked later at slow, sign-off's scan mode read hold at
# three chain heads at -0.335, -0.158 and -0.051 ns at the slow corner. Only the earliest change is
# given, so no setup is timed from it, and the line input registers, on lin_clk, have no hold relation
# to clk.
source flow/constraints/toubkal_tester_scan.sdc
set_input_delay -clock clk -min $tester_change -add_delay $scan_inputs
