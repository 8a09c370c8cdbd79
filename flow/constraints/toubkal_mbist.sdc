# The memory test runs at speed on clk, started from the SPI registers with test_mode and scan_en low, so
# it is timed by the functional constraints. The functional mode holds no engine idle: every engine, the
# BIST port of each SRAM and the compare paths are timed there at 100 MHz beside the functional port. The
# SRAM's Liberty has no arc on A_BIST_EN, the port select, so a case analysis on it would remove no path,
# and one on the engines' run flops would only drop the functional input of each wrapper's read flag.
source flow/constraints/toubkal_func.sdc
