patience = 3                  # 45,000 cells and a 2.5 mm die: the decks and gate simulation take long

# SCAN PORTS
# In shift the tester drives the line inputs 4.15 ns after the clock edge at the pads (inside the window
# between a chain head's hold and the 10 ns bound to the line input registers at the slow corner; the scan
# constraints give the figures), sd_dq 8 ns after it, and strobes the outputs at the end of the
# 50 ns period. scan_en holds the sd_dq pad enables off, so sd_dq is an input alone in shift, and its
# output budget below meets no path through a driver.
[[timing.port]]
name = ["lin_data", "lin_spe", "lin_c1j1"]
modes = ["scan"]
input_ns = [4.15, 4.15]

[[timing.port]]
name = "sd_dq"
modes = ["scan"]
input_ns = [8.0, 8.0]

[[timing.port]]
name = ["lout_data", "lout_spe", "lout_c1j1", "lout_clk", "sd_dq", "sd_dqm", "sd_addr", "sd_ba", "sd_cs_n",
        "sd_ras_n", "sd_cas_n", "sd_we_n", "sd_cke", "sd_clk"]
modes = ["scan"]
output_ns = [0.0, 0.0]

# TEST LOGIC
# Scan flops, chains, the scan-out muxes on lout_data, the reset bypasses and the clock gates' test enables
# are added after synthesis or act only in test mode. Functional mode holds both test inputs low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan chains, scan-out muxes and reset bypasses are added after synthesis and act only with test_mode or scan_en high"

# PORT REGISTERS
# Clocked apart from the tree on purpose: the SDRAM pad registers about 3.5 ns after the sd_clk pad input and
# the line output registers about 3.5 ns after the lout_clk pad input, at the slow corner.
[[timing.offset]]
name = ["sd_addr_core*", "sd_ba_core*", "sd_cs_n_core*", "sd_ras_n_core*", "sd_cas_n_core*", "sd_we_n_core*",
        "sd_cke_core*", "sd_dqm_core*", "sd_dq_out*", "sd_dq_oe*", "u_core.u_scheduler.data_in*"]
reason = "SDRAM pad registers, delayed for the read capture and command windows at the SDRAM"

[[timing.offset]]
name = ["u_core.output_data*", "lout_spe_core*", "lout_c1j1_core*"]
reason = "line output registers, delayed so that lout_* hold at the mapper at the fast corner"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/toubkal_func.sdc"]

[[mode]]
name = "scan"
sdc = ["flow/constraints/toubkal_scan.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/toubkal_mbist.sdc"]

# CORNERS
# The pads' Liberty at the core supply of each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# PADS
# The board's 10 pF lies beyond the output pads' Liberty limits (2.6 pF, 1.2 ns), though their tables reach
# 30 pF. Their outside pins are held to the tables' range instead.
[[timing.macro_pin]]
name = ["u_pad_*/pad"]
reason = "outside pins of the pads drive the board's 10 pF, beyond the Liberty limits and inside the tables"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# DECKS
# The kit's extra rules (its maximal deck) hold the fill rules that the main deck leaves out, the space
# between fill shapes (M1Fil.b to M5Fil.b) among them. Every whole run takes them, though they run for over
# an hour on this die.
[decks]
extra_rules = true

# POWER
# Fed only from the five core supply pad pairs, at the pad end of the strap nearest each pad. Points from
# flow/power_sources.py on the power grid stage's database.
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
  ["TopMetal2", 2359.00, 520.00],
  ["TopMetal2", 620.00, 2349.00],
  ["TopMetal2", 705.00, 290.00],
  ["TopMetal2", 280.00, 425.00],
  ["TopMetal2", 280.00, 2258.99],
]
sources.VSS = [
  ["TopMetal2", 2339.00, 546.65],
  ["TopMetal1", 710.00, 2329.00],
  ["TopMetal1", 795.00, 310.00],
  ["TopMetal2", 300.00, 451.65],
  ["TopMetal2", 300.00, 2184.00],
]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["spi_sck", "spi_mosi", "spi_cs_n"]
to = ["u_core.u_registers.u_sck_sync.stage_1", "u_core.u_registers.u_mosi_sync.stage_1",
      "u_core.u_registers.u_cs_n_sync.stage_1"]
reason = "SPI pins, sampled by the core clock in two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.line_gate_enable", "u_core.line_gate_request", "u_core.lock_sync[*].u_sync.data_in",
        "u_core.u_ingress_fifo.rd_binary[4]", "u_core.u_ingress_fifo.rd_gray", "u_core.u_ingress_fifo.wr_gray",
        "u_core.u_line_config.request_seen", "u_core.u_line_config.request_toggle",
        "u_core.u_reorder.u_egress_fifo.rd_gray", "u_core.u_reorder.u_egress_fifo.wr_binary[4]",
        "u_core.u_reorder.u_egress_fifo.wr_gray", "u_core.u_reorder.output_enable"]
reason = "FIFO Gray pointers (the top bit is shared with the binary count), the configuration request and acknowledge toggles, the line gate enable, the output enable and the status bits, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.line_rst_n", "u_core.lock_sync[*].u_sync.rst_n", "u_core.u_line_reset.stage_1",
      "u_core.u_sys_reset.stage_1"]
reason = "chip reset into the core and line reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_core.line_rst_n", "u_core.u_registers.line_reset_bit"]
reason = "line soft reset into the line reset synchronizer, which clears the whole line domain at once, and the line reset into the reset synchronizers of the FIFOs' core halves, where it asserts from a core register or the chip reset; each releases through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.line_ingress_overflow", "u_core.u_line_config.destination_up"]
reason = "the receiver's sticky overflow and the line configuration's destination-up flag, levels into two-flop synchronizers on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_registers.core_rst_n_q"]
reason = "core soft reset as a level into two-flop synchronizers on lin_clk, so that the line halves of both FIFOs reset and release on lin_clk and the line gate opens while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ingress_fifo.storage", "u_core.u_reorder.u_egress_fifo.storage"]
to = ["u_core.ingress_data", "u_core.u_reorder.egress_data"]
reason = "FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_line_config.hold_data"]
to = ["u_core.line_member_enable"]
reason = "configuration word, held by the source until the synchronized request takes it"
