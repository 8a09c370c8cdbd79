# Checks run on every landing (.ci/run calls `make ci`), and the project's own checks.

SIGNOFF_CONFIG := signoff/toubkal.toml
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: ci ci-function ci-early four-state

ci: ci-function ci-flow ci-early four-state unit-scheduler unit-core-reset-line unit-scan-pads unit-egress-line-reset \
  antenna-gds-bad tm2-space-bad

# Bench, mutants and coverage on the RTL
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_DIR)/signoff/function

# Constraints and taps on the globally placed database
ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/4_1_global_place.odb -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_DIR)/signoff/early

four-state:
	tests/four_state/run.sh

# SIGN-OFF
# The whole chain from a clean build to the GDS, then the views, the command (its figures go to
# runs/signoff.csv) and the project's own checks. The checks that need only the final database run beside
# the command; the power checks read its report, so they follow it. Every step runs, so that each figure is
# printed; the target fails if any step failed.
.PHONY: signoff signoff-command signoff-layout-checks signoff-power-checks
signoff: finish
	@status=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-command signoff-layout-checks || status=1; \
	$(MAKE) --no-print-directory signoff-power-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a step failed (see the lines above)"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-command:
	@failed=""; \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "make signoff-command: failed:$$failed"; exit 1; fi; \
	echo "make signoff-command: every step passed"

signoff-layout-checks:
	@failed=""; \
	$(MAKE) --no-print-directory check-floorplan ODB=$(RESULTS)/4_1_global_place.odb || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory scan-shift || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory four-state || failed="$$failed four-state"; \
	$(MAKE) --no-print-directory top-layer || failed="$$failed top-layer"; \
	$(MAKE) --no-print-directory spare-cells || failed="$$failed spare-cells"; \
	$(MAKE) --no-print-directory pinout || failed="$$failed pinout"; \
	$(MAKE) --no-print-directory antenna-gds || failed="$$failed antenna-gds"; \
	$(MAKE) --no-print-directory tm2-space || failed="$$failed tm2-space"; \
	if [ -n "$$failed" ]; then echo "make signoff-layout-checks: failed:$$failed"; exit 1; fi; \
	echo "make signoff-layout-checks: every step passed"

signoff-power-checks:
	@failed=""; \
	$(MAKE) --no-print-directory power-checks || failed="$$failed power"; \
	$(MAKE) --no-print-directory power-groups || failed="$$failed power-groups"; \
	if [ -n "$$failed" ]; then echo "make signoff-power-checks: failed:$$failed"; exit 1; fi; \
	echo "make signoff-power-checks: every step passed"

# ANTENNAS ON THE GDS
# Antenna ratios on the final GDS with the SRAMs' own metal and gates counted, and a diode or driver counted
# for a layer only where that layer and those below it join it to the gate: the kit's antenna deck, made
# stricter at run time in the work folder. Sign-off's antenna check and OpenROAD's read the SRAMs'
# abstracts, and the kit's deck as it stands counts a driver that only a higher metal joins. Fails on a
# ratio over the kit's 200 in any rule, or on any other marker. The deck takes over half an hour on the
# final GDS. antenna-gds-bad must fail: an inverter with an 83 um2 Metal1 plate on its input.
ANTENNA_GDS ?= $(RESULTS)/7_final.gds
ANTENNA_WORK ?= $(BUILD_DIR)/antenna_gds
ANTENNA_LIMIT ?= 200

.PHONY: antenna-gds antenna-gds-bad

antenna-gds:
	tests/antenna_gds/run.sh $(ANTENNA_GDS) toubkal_chip $(ANTENNA_WORK)/final $(ANTENNA_LIMIT)

antenna-gds-bad:
	mkdir -p $(ANTENNA_WORK)/bad
	$(or $(PYTHON_EXE),python3) tests/antenna_gds/bad_gds.py $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  $(ANTENNA_WORK)/bad/antenna_bad.gds
	@if tests/antenna_gds/run.sh $(ANTENNA_WORK)/bad/antenna_bad.gds antenna_bad $(ANTENNA_WORK)/bad $(ANTENNA_LIMIT) \
	    > $(ANTENNA_WORK)/bad/check.log 2>&1; then \
	  cat $(ANTENNA_WORK)/bad/check.log; echo "antenna-gds-bad: the check passed the bad input"; exit 1; \
	fi; \
	cat $(ANTENNA_WORK)/bad/check.log; \
	grep -q "^antenna-gds: Ant.b_Metal1 ratio 345.4 over" $(ANTENNA_WORK)/bad/check.log || \
	  { echo "antenna-gds-bad: the check failed otherwise"; exit 1; }; \
	echo "antenna-gds-bad: the check failed on the plate, as it must"

# TOPMETAL2 SPACE BESIDE WIDE LINES
# Stands in for the kit's TM2.bR, whose deck measures with shielding and marked nothing on a core ring with
# two 10 um sides 3 um apart: 5 um beside a TopMetal2 line over 5 um wide on a parallel run over 50 um, on
# the final GDS without shielding. tm2-space-bad must fail on two 10 um lines 3 um apart over 100 um (and
# not on the pair that runs only 40 um).
TM2_GDS ?= $(RESULTS)/7_final.gds
TM2_WORK ?= $(BUILD_DIR)/tm2_space

.PHONY: tm2-space tm2-space-bad

tm2-space:
	$(or $(PYTHON_EXE),python3) tests/tm2_space/tm2_space.py $(TM2_GDS) toubkal_chip

tm2-space-bad:
	mkdir -p $(TM2_WORK)
	$(or $(PYTHON_EXE),python3) tests/tm2_space/tm2_space.py $(TM2_WORK)/bad.gds tm2_bad --bad
	@if $(or $(PYTHON_EXE),python3) tests/tm2_space/tm2_space.py $(TM2_WORK)/bad.gds tm2_bad > $(TM2_WORK)/bad.log 2>&1; then \
	  cat $(TM2_WORK)/bad.log; echo "tm2-space-bad: the check passed the bad input"; exit 1; \
	fi; \
	cat $(TM2_WORK)/bad.log; \
	[ "$$(grep -c '^tm2-space: 3.000 um at' $(TM2_WORK)/bad.log)" = 1 ] && \
	  grep -q '^tm2-space: 3.000 um at (0.00, 10.00) to (100.00, 13.00)$$' $(TM2_WORK)/bad.log || \
	  { echo "tm2-space-bad: the check failed otherwise"; exit 1; }; \
	echo "tm2-space-bad: the check failed on the 100 um run alone, as it must"

# TOP SIGNAL LAYER
# Stands in for sign-off's top_layer item, which counts the ports on their bond pads: no routed or special
# wire of a signal net above the top signal layer outside the pads, and at least one routed signal net.
TOP_LAYER_ODB ?= $(RESULTS)/7_final.odb
TOP_LAYER_WORK ?= $(BUILD_DIR)/top_layer

.PHONY: top-layer top-layer-bad

top-layer:
	openroad -python -exit tests/top_layer/top_layer.py $(TOP_LAYER_ODB)

# The check must fail on a copy with one TopMetal1 wire, routed on a new net or special on a signal net.
top-layer-bad:
	mkdir -p $(TOP_LAYER_WORK)
	for kind in wire special; do \
	  openroad -python -exit tests/top_layer/add_wire.py $(TOP_LAYER_ODB) $$kind $(TOP_LAYER_WORK)/$$kind.odb \
	    > $(TOP_LAYER_WORK)/$$kind.log 2>&1 || { tail -5 $(TOP_LAYER_WORK)/$$kind.log; exit 1; }; \
	  if openroad -python -exit tests/top_layer/top_layer.py $(TOP_LAYER_WORK)/$$kind.odb \
	    >> $(TOP_LAYER_WORK)/$$kind.log 2>&1; then \
	    echo "top-layer-bad: the check passed the copy with a $$kind on TopMetal1"; exit 1; \
	  fi; \
	  grep "^top_layer: " $(TOP_LAYER_WORK)/$$kind.log; \
	  grep -q "^top_layer: net .* on TopMetal1 " $(TOP_LAYER_WORK)/$$kind.log \
	    || { echo "top-layer-bad: the $$kind copy failed for another reason"; exit 1; }; \
	done
	@echo "top-layer-bad: the check failed on both copies, as it must"

# SPARE CELLS
# The spare groups of the settings' grid, each named, placed and tied as planned, its outputs open, dont_touch but
# for the flop, and in no scan chain. On the final database, or on any database from placement on (SPARE_ODB).
SPARE_ODB ?= $(RESULTS)/7_final.odb
SPARE_WORK ?= $(BUILD_DIR)/spare_cells
SPARE_CHECK := openroad -python -exit tests/spare_cells/spare_cells.py

.PHONY: spare-cells spare-cells-bad spare-cells-used-bad

SPARE_USED ?=
spare-cells:
	$(SPARE_CHECK) $(SPARE_ODB) $(RESULTS)/reports/scan_chains.txt $(SPARE_USED)

# The check must fail on a copy with one spare input taken off its tie cell, and on one with a spare's ground
# pin taken off its supply net.
spare-cells-bad:
	mkdir -p $(SPARE_WORK)
	@for kind in input supply; do \
	  case $$kind in input) why="is floating";; supply) why="is unconnected";; esac; \
	  openroad -python -exit tests/spare_cells/float_input.py $(SPARE_ODB) $(SPARE_WORK)/$$kind.odb $$kind \
	    > $(SPARE_WORK)/$$kind.log 2>&1 || { tail -5 $(SPARE_WORK)/$$kind.log; exit 1; }; \
	  pin=$$(sed -n 's/^float_input: \(.*\) left floating$$/\1/p' $(SPARE_WORK)/$$kind.log); \
	  if $(SPARE_CHECK) $(SPARE_WORK)/$$kind.odb $(RESULTS)/reports/scan_chains.txt >> $(SPARE_WORK)/$$kind.log 2>&1; then \
	    echo "spare-cells-bad: the check passed the copy with $$pin off its net"; exit 1; \
	  fi; \
	  grep "^spare_cells: " $(SPARE_WORK)/$$kind.log; \
	  grep -qxF "spare_cells: $$pin $$why" $(SPARE_WORK)/$$kind.log \
	    || { echo "spare-cells-bad: the $$kind copy failed for another reason"; exit 1; }; \
	  echo "spare-cells-bad: the check failed on the copy with $$pin off its net, as it must"; \
	done

# On the metal change's database: a used spare with one of its design inputs taken off its net
spare-cells-used-bad:
	mkdir -p $(SPARE_WORK)
	openroad -python -exit tests/spare_cells/float_input.py $(SPARE_ODB) $(SPARE_WORK)/used.odb used $(SPARE_USED) \
	  > $(SPARE_WORK)/used.log 2>&1 || { tail -5 $(SPARE_WORK)/used.log; exit 1; }
	@pin=$$(sed -n 's/^float_input: \(.*\) left floating$$/\1/p' $(SPARE_WORK)/used.log); \
	if $(SPARE_CHECK) $(SPARE_WORK)/used.odb $(RESULTS)/reports/scan_chains.txt $(SPARE_USED) >> $(SPARE_WORK)/used.log 2>&1; then \
	  echo "spare-cells-used-bad: the check passed the copy with $$pin off its net"; exit 1; \
	fi; \
	grep -qxF "spare_cells: used $$pin is floating" $(SPARE_WORK)/used.log \
	  || { echo "spare-cells-used-bad: the copy failed for another reason"; exit 1; }; \
	echo "spare-cells-used-bad: the check failed on the copy with used $$pin floating, as it must"

# LIBERTY VIEW CHECK
# The views check must fail on copies of one corner's Liberty view with one pin's arcs 0.1 ns late:
# the output arcs of sd_dq[0], its setup to clk, and the arc from clk to sd_clk. Needs a make views.
VIEWS_BAD_CORNER ?= slow_1p08V_125C
VIEWS_BAD_WORK ?= $(BUILD_DIR)/views_bad

.PHONY: views-bad

views-bad:
	rm -rf $(VIEWS_BAD_WORK)
	for case in dq_output dq_setup sd_clk; do \
	  case $$case in \
	    dq_output) pin='sd_dq[0]'; figure=arrival_max; types='rising_edge three_state_enable three_state_disable';; \
	    dq_setup) pin='sd_dq[0]'; figure=setup_slack; types=setup_rising;; \
	    sd_clk) pin=sd_clk; figure=clock_arrival; types=combinational;; \
	  esac; \
	  work=$(VIEWS_BAD_WORK)/$$case; \
	  mkdir -p $$work/check; \
	  cp $(VIEWS)/toubkal_chip.lef $$work/ || exit 1; \
	  cp $(VIEWS)/check/toubkal_views_top.v $(VIEWS)/check/$(VIEWS_BAD_CORNER)_database.tsv $$work/check/ || exit 1; \
	  tclsh tests/views/shift_arc.tcl $(VIEWS)/toubkal_chip_$(VIEWS_BAD_CORNER).lib \
	    $$work/toubkal_chip_$(VIEWS_BAD_CORNER).lib "$$pin" 0.1 $$types || exit 1; \
	  if VIEWS_DIR=$$work VIEWS_CORNER_NAME=$(VIEWS_BAD_CORNER) openroad -exit flow/views_check.tcl \
	    > $$work/check.log 2>&1; then \
	    echo "views-bad: the check passed the $$case copy"; exit 1; \
	  fi; \
	  grep "^views: .* fail$$" $$work/check.log; \
	  awk -v pin="$$pin" -v figure=$$figure '$$1 == "views:" && $$3 == pin && $$4 == figure && $$NF == "fail" { found = 1 } \
	    END { exit !found }' $$work/check.log || { echo "views-bad: the $$case copy failed for another reason"; exit 1; }; \
	done
	@echo "views-bad: the check failed on all three copies, as it must"

# TIMING TABLE
# Setup and hold by clock, register and port paths apart, on the final database with the parasitics of the
# last whole sign-off run, one corner a session; written to runs/ for the README's table.
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/toubkal
TIMING_MODE ?= func

.PHONY: timing-table
timing-table:
	for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  name=$${corner#*:}; \
	  [ -s $(SIGNOFF_OUT)/parasitics/$$name.spef ] || { echo "timing-table: no $$name.spef in $(SIGNOFF_OUT)"; exit 1; }; \
	  CORNER=$${corner%%:*} SPEF=$(SIGNOFF_OUT)/parasitics/$$name.spef MODE_SDC=flow/constraints/toubkal_$(TIMING_MODE).sdc \
	    OUT=runs/timing_$(TIMING_MODE)_$${corner%%:*}.txt openroad -exit flow/timing_table.tcl \
	    > $(RESULTS)/logs/timing_table_$${corner%%:*}.log 2>&1 || { tail -20 $(RESULTS)/logs/timing_table_$${corner%%:*}.log; exit 1; }; \
	done

# SCAN WINDOW
# The line inputs' setup and hold in the scan and func modes at slow and fast, and the tester's window
# in the scan mode (flow/scan_window.tcl), on the final database with the last sign-off run's parasitics;
# written to runs/scan_window.txt.
.PHONY: scan-window
scan-window:
	@echo "Generated by make scan-window (flow/scan_window.tcl) on $(RESULTS)/7_final.odb; ns at each corner" > runs/scan_window.txt.new
	for run in scan:slow:slow_1p08V_125C scan:fast:fast_1p32V_m40C func:slow:slow_1p08V_125C func:fast:fast_1p32V_m40C; do \
	  mode=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; name=$${rest#*:}; \
	  [ -s $(SIGNOFF_OUT)/parasitics/$$name.spef ] || { echo "scan-window: no $$name.spef in $(SIGNOFF_OUT)"; exit 1; }; \
	  MODE=$$mode CORNER=$$corner SPEF=$(SIGNOFF_OUT)/parasitics/$$name.spef OUT=runs/scan_window.txt.new \
	    openroad -exit flow/scan_window.tcl > $(RESULTS)/logs/scan_window_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(RESULTS)/logs/scan_window_$${mode}_$$corner.log; rm -f runs/scan_window.txt.new; exit 1; }; \
	done
	mv runs/scan_window.txt.new runs/scan_window.txt

# PORT SLACK
# Worst slack to each SDRAM and line output port on a stage's database: PORT_ODB, CORNER (slow or fast),
# DELAY (max or min), and SPEF (empty: the placement estimate).
PORT_ODB ?= $(RESULTS)/5_cts.odb
.PHONY: port-slack
port-slack:
	ODB=$(PORT_ODB) CORNER=$(CORNER) DELAY=$(DELAY) SPEF=$(SPEF) openroad -exit flow/port_slack.tcl

# REPEATABILITY
# Two builds' databases agree in every instance, master, place, orientation, pin and wire: each section of
# their DEFs is compared by digest. The check must fail on two different stages of one build.
REPEAT_FIRST ?= $(RESULTS)/7_final.odb
REPEAT_SECOND ?=
.PHONY: repeat-check repeat-check-bad
repeat-check:
	openroad -python -exit tests/repeat/compare.py $(REPEAT_FIRST) $(REPEAT_SECOND)

repeat-check-bad:
	@if openroad -python -exit tests/repeat/compare.py $(RESULTS)/6_route.odb $(RESULTS)/7_final.odb \
	  > $(BUILD_DIR)/repeat_bad.log 2>&1; then \
	  echo "repeat-check-bad: the check passed two different databases"; exit 1; fi
	grep "^repeat: " $(BUILD_DIR)/repeat_bad.log
	@grep -q "^repeat: FAIL, .*NETS" $(BUILD_DIR)/repeat_bad.log \
	  || { echo "repeat-check-bad: the check failed for another reason"; exit 1; }
	@echo "repeat-check-bad: the check failed on two different databases, as it must"
