# The scan tester's input change, read by the scan mode (toubkal_scan.sdc) and by the ECO's hold repair
# (toubkal_eco_scan.sdc).
# The tester changes its inputs 4.15 ns after the shift clock's edge at the pad. Each scan_in feeds a chain
# head on clk, whose clock arrives up to about 4 ns after the pad at the slow corner, and a line input
# register on lin_clk, held to the 10 ns bound between the two clocks, whose data path carries the line
# inputs' hold delay. On the closure build's database with sign-off's parasitics, a change at 4.0 ns left
# 0.27 ns of hold at a chain head and 0.56 ns under the bound at the slow corner (2.36 and 2.92 ns at
# fast), so the window at slow is 3.73 to 4.56 ns and 4.15 sits in its middle. At 5 ns the bound was
# missed by 0.44 ns.
set scan_inputs [get_ports {lin_data[*] lin_spe lin_c1j1}]
set tester_change 4.15
