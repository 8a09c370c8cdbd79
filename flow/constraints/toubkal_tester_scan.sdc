# The scan tester's input change, read by the scan mode (toubkal_scan.sdc) and by the hold repairs after the
# tree and in the ECO (toubkal_eco_scan.sdc).
# The tester changes its inputs 4.15 ns after the shift clock's edge at the pad. Each scan_in feeds a chain
# head on clk, whose clock arrives up to about 4 ns after the pad at the slow corner, and a line input
# register on lin_clk, held to the 10 ns bound between the two clocks, whose data path carries the line
# inputs' hold delay. The hold repairs keep that bound. On the release 1.4 second layout with sign-off's
# parasitics the change at 4.15 ns leaves 0.077 ns of hold at a chain head and 0.362 ns under the bound at
# the slow corner, a window of 4.07 to 4.51 ns (1.58 to 6.88 ns at fast; make scan-window).
set scan_inputs [get_ports {lin_data[*] lin_spe lin_c1j1}]
set tester_change 4.15
