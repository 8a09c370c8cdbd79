# The scan tester's input change against clk, read on top of the flow's constraints by the hold repair
# after the tree (flow/cts_hold.tcl) and by the ECO (flow/eco.tcl). The flow's own constraints time the
# line inputs against lin_clk alone, at the functional rate.
# - Earliest change: hold at the chain heads on clk, whose scan inputs are the line inputs. The line input
#   registers, on lin_clk, have no hold relation to clk.
# - Latest change: in shift the scan mode bounds every path from a line input to a line input register on
#   lin_clk by the 10 ns crossing bound between clk and lin_clk, at the D pin as at the scan pin of a chain
#   head. Given here, it caps the delay that hold repair may put on a line input for the functional hold
#   of its register (the repair keeps its setup margin), so that the bound holds in the scan mode.
source flow/constraints/toubkal_tester_scan.sdc
set_input_delay -clock clk -min $tester_change -add_delay $scan_inputs
set_input_delay -clock clk -max $tester_change -add_delay $scan_inputs
