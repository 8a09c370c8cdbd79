BUILD_DIR ?= build
THREADS ?= 6
DESIGN_JSON ?= design.json
export BUILD_DIR THREADS DESIGN_JSON
export TMPDIR ?= /tmp

RESULTS := $(BUILD_DIR)/toubkal
STAGE := python3 flow/stage.py --build $(RESULTS)
# The flow reads toubkal_flow.sdc and what it sources; the mode SDCs are sign-off's.
CONSTRAINTS := $(filter-out %_func.sdc %_scan.sdc %_mbist.sdc,$(wildcard flow/constraints/*.sdc))

RTL := $(DESIGN_JSON) $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

.PHONY: synth floorplan pdn global_place place image cts_tree cts_repair cts offsets route eco_clock eco finish views layout-picture scan-shift ci-flow check-floorplan

# FLOW
synth:
	$(STAGE) synth --settings DESIGN KIT SYNTHESIS \
	  --inputs flow/synth.tcl flow/abc.script $(RTL) \
	  --outputs $(RESULTS)/1_synth.v -- yosys -c flow/synth.tcl

floorplan: synth
	$(STAGE) floorplan --settings DESIGN KIT FLOORPLAN MACROS \
	  --inputs flow/floorplan.py flow/kit.tcl $(RESULTS)/1_synth.v \
	  --outputs $(RESULTS)/2_floorplan.odb -- openroad -python -exit flow/floorplan.py

pdn: floorplan
	$(STAGE) pdn --settings DESIGN KIT POWER \
	  --inputs flow/pdn.tcl flow/kit.tcl $(RESULTS)/2_floorplan.odb \
	  --outputs $(RESULTS)/3_pdn.odb -- openroad -exit flow/pdn.tcl

global_place: pdn
	$(STAGE) global_place --settings DESIGN KIT PLACEMENT TIMING \
	  --inputs flow/global_place.tcl flow/scan_chains.tcl flow/port_registers.tcl flow/kit.tcl $(CONSTRAINTS) $(RESULTS)/3_pdn.odb \
	  --outputs $(RESULTS)/4_1_global_place.odb -- openroad -exit flow/global_place.tcl

place: global_place
	$(STAGE) place --settings DESIGN KIT PLACEMENT 'SPARE CELLS' TIMING \
	  --inputs flow/place.tcl flow/spare_cells.tcl flow/port_registers.tcl flow/kit.tcl flow/report.tcl $(CONSTRAINTS) $(RESULTS)/4_1_global_place.odb \
	  --outputs $(RESULTS)/4_place.odb -- openroad -exit flow/place.tcl

image: place
	IMAGE_STAGE=4_place openroad -exit flow/image.tcl

# The README's small picture of the final layout
layout-picture:
	IMAGE_STAGE=7_final IMAGE_PNG=runs/toubkal_layout.png IMAGE_SIZE=600 openroad -exit flow/image.tcl

# Cells coloured by unit on the final database, and the route stage's global route rerun on its input
# database for the usage of every gcell
.PHONY: layout-pictures
PICTURE_RUN ?= final run
layout-pictures:
	openroad -python -exit flow/pictures.py placement --odb $(RESULTS)/7_final.odb --run "$(PICTURE_RUN)" \
	  --png runs/toubkal_placement.png
	openroad -python -exit flow/pictures.py congestion --odb $(RESULTS)/5_cts.odb --run "$(PICTURE_RUN)" \
	  --png runs/toubkal_congestion.png

# The release 1.2 metal change on its final database, its rerouted wires and used spares marked
.PHONY: eco-picture
eco-picture:
	openroad -python -exit flow/pictures.py eco --odb $(BUILD_DIR)/eco/toubkal/7_final.odb --run "$(PICTURE_RUN)" \
	  --nets $(BUILD_DIR)/eco/toubkal/reports/eco_nets.txt --spares $(BUILD_DIR)/eco/toubkal/reports/eco_spares.txt \
	  --png runs/toubkal_eco.png

cts_tree: place
	$(STAGE) cts_tree --settings DESIGN KIT PLACEMENT TREE TIMING \
	  --inputs flow/cts.tcl flow/clock_tree.tcl flow/port_registers.tcl flow/clock_arrival.tcl flow/kit.tcl $(CONSTRAINTS) \
	  $(RESULTS)/4_place.odb \
	  --outputs $(RESULTS)/5_1_cts.odb -- openroad -exit flow/cts.tcl

cts_repair: cts_tree
	$(STAGE) cts_repair --settings DESIGN KIT PLACEMENT TREE TIMING \
	  --inputs flow/cts_repair.tcl flow/kit.tcl flow/report.tcl $(CONSTRAINTS) $(RESULTS)/5_1_cts.odb \
	  --outputs $(RESULTS)/5_2_cts.odb -- openroad -exit flow/cts_repair.tcl

cts: cts_repair
	$(STAGE) cts --settings DESIGN KIT PLACEMENT TREE TIMING \
	  --inputs flow/cts_hold.tcl flow/kit.tcl flow/report.tcl $(CONSTRAINTS) $(RESULTS)/5_2_cts.odb \
	  --outputs $(RESULTS)/5_cts.odb -- openroad -exit flow/cts_hold.tcl
	$(MAKE) offsets OFFSET_STAGE=5_cts

# Port register offsets at the slow and fast corners, one session each
OFFSET_STAGE ?= 5_cts
SPEF ?=
offsets:
	for corner in slow fast; do \
	  CORNER=$$corner STAGE=$(OFFSET_STAGE) SPEF=$(SPEF) openroad -exit flow/clock_offsets.tcl \
	    > $(RESULTS)/logs/offsets_$(OFFSET_STAGE)_$$corner.log 2>&1 || exit 1; \
	  cat $(RESULTS)/reports/$(OFFSET_STAGE)_offsets_$$corner.txt; \
	done

route: cts
	$(STAGE) route --settings DESIGN KIT MACROS POWER PLACEMENT TREE ROUTING TIMING \
	  --inputs flow/route.tcl flow/macro_diodes.tcl flow/kit.tcl flow/report.tcl $(CONSTRAINTS) $(RESULTS)/5_cts.odb \
	  --outputs $(RESULTS)/6_route.odb -- openroad -exit flow/route.tcl

eco_clock: route
	$(STAGE) eco_clock --settings DESIGN KIT PLACEMENT TREE ROUTING TIMING 'CLOCK ECO' \
	  --inputs flow/eco_clock.tcl flow/port_registers.tcl flow/clock_arrival.tcl flow/kit.tcl $(CONSTRAINTS) \
	  $(RESULTS)/6_route.odb \
	  --outputs $(RESULTS)/6_0_eco_clock.odb -- openroad -exit flow/eco_clock.tcl

eco: eco_clock
	$(STAGE) eco --settings DESIGN KIT MACROS POWER PLACEMENT TREE ROUTING TIMING ECO \
	  --inputs flow/eco.tcl flow/eco_routed.tcl flow/macro_diodes.tcl flow/eco_extract.tcl flow/kit.tcl flow/report.tcl $(CONSTRAINTS) \
	  flow/constraints/toubkal_eco_scan.sdc flow/constraints/toubkal_tester_scan.sdc $(RESULTS)/6_0_eco_clock.odb \
	  --outputs $(RESULTS)/6_1_eco.odb -- openroad -exit flow/eco.tcl

# Final database, DEF and netlist; GDS with the cells' layouts, the seal ring and fill
KLAYOUT_ENV := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
finish: eco
	$(STAGE) finish --settings DESIGN KIT FINISH \
	  --inputs flow/finish.tcl flow/stream.py flow/fill.py flow/kit.tcl $(RESULTS)/6_1_eco.odb \
	  --outputs $(RESULTS)/7_final.odb $(RESULTS)/7_final.gds -- sh -c ' \
	    openroad -exit flow/finish.tcl && \
	    $(KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
	      -rd width=$$(cat $(RESULTS)/die_size.txt) -rd height=$$(cat $(RESULTS)/die_size.txt) \
	      -rd output=$(RESULTS)/sealring.gds && \
	    $(PYTHON_EXE) flow/stream.py --def $(RESULTS)/7_final.def --top toubkal_chip --out $(RESULTS)/7_streamed.gds \
	      --sealring $(RESULTS)/sealring.gds $$(cat $(RESULTS)/stream_files.txt) && \
	    $(PYTHON_EXE) flow/fill.py --gds $(RESULTS)/7_streamed.gds --top toubkal_chip \
	      --frame $$(cat $(RESULTS)/fill_frame.txt) --threads $(THREADS) --out $(RESULTS)/7_final.gds'

# HAND-OFF VIEWS
# From the final database (VIEWS_STAGE=4_place and so on for a trial, with VIEWS_PARASITICS=estimate
# where the database is not routed; the GDS is always the final one).
# Each Liberty is written in a session with its corner alone, then read back with the LEF in a fresh one
# and held to the database's timing at that corner. A view that is missing, or fails to read back or to
# match, fails the target.
VIEWS := $(RESULTS)/views
VIEWS_STAGE ?= 7_final
VIEWS_RUN := VIEWS_DIR=$(VIEWS) VIEWS_STAGE=$(VIEWS_STAGE)
VIEWS_CORNERS := slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C
VIEWS_FILES := toubkal_chip.gds toubkal_chip.lef toubkal_chip_synth.v toubkal_chip_scan.v toubkal_chip.v \
  toubkal_chip_physical.v $(foreach rc,max nom min,toubkal_chip_$(rc).spef) \
  $(foreach mode,func scan mbist,toubkal_chip_$(mode).sdc) \
  $(foreach corner,$(VIEWS_CORNERS),toubkal_chip_$(lastword $(subst :, ,$(corner))).lib)
VIEWS_DEPENDS ?= finish
views: $(VIEWS_DEPENDS)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs
	cp $(RESULTS)/7_final.gds $(VIEWS)/toubkal_chip.gds
	cp $(RESULTS)/1_synth.v $(VIEWS)/toubkal_chip_synth.v
	$(VIEWS_RUN) openroad -exit flow/views_scan.tcl > $(VIEWS)/logs/scan.log 2>&1 || { tail -20 $(VIEWS)/logs/scan.log; exit 1; }
	$(VIEWS_RUN) openroad -exit flow/views.tcl > $(VIEWS)/logs/views.log 2>&1 || { tail -20 $(VIEWS)/logs/views.log; exit 1; }
	for mode in func scan mbist; do \
	  $(VIEWS_RUN) VIEWS_MODE=$$mode openroad -exit flow/views_mode.tcl > $(VIEWS)/logs/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(VIEWS)/logs/sdc_$$mode.log; exit 1; }; \
	done
	@failed=""; \
	for corner in $(VIEWS_CORNERS); do \
	  name=$${corner#*:}; \
	  $(VIEWS_RUN) VIEWS_CORNER=$${corner%%:*} openroad -exit flow/views_corner.tcl > $(VIEWS)/logs/liberty_$$name.log 2>&1 \
	    || { tail -20 $(VIEWS)/logs/liberty_$$name.log; exit 1; }; \
	  VIEWS_DIR=$(VIEWS) VIEWS_CORNER_NAME=$$name openroad -exit flow/views_check.tcl > $(VIEWS)/logs/check_$$name.log 2>&1 \
	    || failed="$$failed $$name"; \
	  grep "^views: " $(VIEWS)/logs/check_$$name.log || tail -20 $(VIEWS)/logs/check_$$name.log; \
	done; \
	for file in $(VIEWS_FILES); do \
	  [ -s $(VIEWS)/$$file ] || failed="$$failed $$file"; \
	done; \
	ls -l $(VIEWS); \
	if [ -n "$$failed" ]; then echo "views: FAIL:$$failed"; exit 1; fi; \
	echo "views: every view built and read back"

# Scan shift through every chain of the final netlist
SCAN_NETLIST ?= $(RESULTS)/7_final.v
scan-shift:
	python3 tests/scan_shift/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(RESULTS)/reports/scan_chains.txt \
	  --work $(RESULTS)/scan_shift

# CI
# Through global placement. Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply, and on the floorplan targets.
ci-flow: global_place
	openroad -exit flow/ci_checks.tcl 2>&1 | tee $(RESULTS)/logs/ci_checks.log
	@! grep -E "^\[(WARNING|ERROR) (STA|ORD)-[0-9]+\]" $(RESULTS)/logs/ci_checks.log
	@grep -q "^ci_checks: pass$$" $(RESULTS)/logs/ci_checks.log
	$(MAKE) check-floorplan ODB=$(RESULTS)/4_1_global_place.odb

ODB ?= $(RESULTS)/4_place.odb
check-floorplan:
	openroad -python -exit tests/check_floorplan.py $(ODB)

# BENCH, MODELS AND PROJECT CHECKS
include tb/bench.mk
include model/model.mk
include tests/unit/unit.mk
include mk/ci.mk
include mk/power.mk
include mk/handoff.mk
include mk/eco.mk
include mk/eco_gds.mk
