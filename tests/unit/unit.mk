# Benches beside the top testbench (Verilator), one make target each.

UNIT_BUILD ?= $(or $(BUILD_DIR),build)/unit

# SDRAM SCHEDULER
UNIT_SCHEDULER_SOURCES := tests/unit/sdram_scheduler_unit.sv rtl/sdram_scheduler.sv rtl/bank_queue.sv \
  rtl/sdram_picker.sv rtl/sdram_write_data.sv rtl/read_return.sv rtl/sdram_sequencer.sv \
  rtl/clock_gate.sv tb/models/sg13g2_slgcp_1.v

.PHONY: unit-scheduler

unit-scheduler: $(UNIT_SCHEDULER_SOURCES)
	mkdir -p $(UNIT_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-LATCH --top-module sdram_scheduler_unit \
	  -Mdir $(UNIT_BUILD)/scheduler -o unit $(UNIT_SCHEDULER_SOURCES)
	$(UNIT_BUILD)/scheduler/unit | tee $(UNIT_BUILD)/scheduler.log
	grep -q '^PASS$$' $(UNIT_BUILD)/scheduler.log

# CORE RESET AT THE LINE OUTPUT
# The project bench's core_reset scenario, watched by a module of its own: the egress head that
# the output generator loads changes only at lin_clk edges, and the bus carries unequipped
# VC-3s at pointer 0 in the core reset. The two core clock periods put the clk edge at which
# the core reset asserts 0.1 ns after and 1.5 ns before a rising edge of lin_clk.
UNIT_CORE_RESET_PERIODS ?= 9.998 10.010

.PHONY: unit-core-reset-line

unit-core-reset-line: $(BENCH_RTL) $(BENCH_TB) $(BENCH_KIT) tests/unit/core_reset_line_tb.sv
	mkdir -p $(UNIT_BUILD)
	verilator $(BENCH_FLAGS) --top-module core_reset_line_tb --Mdir $(UNIT_BUILD)/core_reset_line -o unit \
	  $(BENCH_KIT) $(BENCH_RTL) $(BENCH_TB) tests/unit/core_reset_line_tb.sv \
	  > $(UNIT_BUILD)/core_reset_line_build.log 2>&1 || (tail -30 $(UNIT_BUILD)/core_reset_line_build.log; exit 1)
	@failed=0; \
	for period in $(UNIT_CORE_RESET_PERIODS); do \
	  log=$(UNIT_BUILD)/core_reset_line_$$period.log; \
	  $(UNIT_BUILD)/core_reset_line/unit +test=core_reset +period_ns=$$period > $$log 2>&1; \
	  grep "core reset line:\|^BENCH\|^CORE RESET LINE" $$log | head -14; \
	  [ "$$(grep -v '^- ' $$log | tail -n 1)" = "CORE RESET LINE PASS" ] || failed=1; \
	done; \
	exit $$failed

# SD_DQ PADS IN SCAN SHIFT
# The chip at its ports in shift (test_mode and scan_en 1) with the sd_dq enable register held
# at all ones and at random patterns, as a chain leaves it: no sd_dq pad may drive. Eight
# functional cycles then show that the held register reaches the pads.
.PHONY: unit-scan-pads

unit-scan-pads: $(BENCH_RTL) $(BENCH_KIT) tests/unit/scan_pads_tb.sv
	mkdir -p $(UNIT_BUILD)
	verilator $(BENCH_FLAGS) --top-module scan_pads_tb --Mdir $(UNIT_BUILD)/scan_pads -o unit \
	  $(BENCH_KIT) $(BENCH_RTL) tests/unit/scan_pads_tb.sv \
	  > $(UNIT_BUILD)/scan_pads_build.log 2>&1 || (tail -30 $(UNIT_BUILD)/scan_pads_build.log; exit 1)
	$(UNIT_BUILD)/scan_pads/unit > $(UNIT_BUILD)/scan_pads.log 2>&1; \
	grep "scan pads:\|^SCAN PADS" $(UNIT_BUILD)/scan_pads.log | head -12; \
	[ "$$(grep -v '^- ' $(UNIT_BUILD)/scan_pads.log | tail -n 1)" = "SCAN PADS PASS" ]

# EGRESS FIFO LINE RESET
# The egress FIFO as the reorder and output stage has it, under 200 line resets set from a clk
# register, with the FIFO full or running near full: no clk edge in the line reset sees the
# write half full, and every run read after a reset is consecutive and offered after it.
UNIT_EGRESS_SOURCES := tests/unit/egress_line_reset_tb.sv rtl/async_fifo.sv rtl/reset_sync.sv rtl/sync_bit.sv

.PHONY: unit-egress-line-reset

unit-egress-line-reset: $(UNIT_EGRESS_SOURCES)
	mkdir -p $(UNIT_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY --top-module egress_line_reset_tb \
	  -Mdir $(UNIT_BUILD)/egress_line_reset -o unit $(UNIT_EGRESS_SOURCES) \
	  > $(UNIT_BUILD)/egress_line_reset_build.log 2>&1 || (tail -30 $(UNIT_BUILD)/egress_line_reset_build.log; exit 1)
	$(UNIT_BUILD)/egress_line_reset/unit > $(UNIT_BUILD)/egress_line_reset.log 2>&1; \
	grep "egress line reset:\|^EGRESS LINE RESET" $(UNIT_BUILD)/egress_line_reset.log | head -12; \
	[ "$$(grep -v '^- ' $(UNIT_BUILD)/egress_line_reset.log | tail -n 1)" = "EGRESS LINE RESET PASS" ]
