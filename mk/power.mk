# Idle power, electromigration and the IR figure at 1.25 times the workload's power, on the final database
# and a signoff run that included power and ir (signoff run signoff/toubkal.toml --only power,ir --out DIR).

POWER_ODB ?= $(RESULTS)/7_final.odb
POWER_NETLIST ?= $(RESULTS)/7_final.v
POWER_SIGNOFF ?= $(BUILD_DIR)/signoff/toubkal
POWER_WORK ?= $(BUILD_DIR)/power
# Segment currents: signoff's own, or those of power-em-currents ($(POWER_WORK)/em)
EM_CURRENTS ?= $(POWER_SIGNOFF)/ir
SIGNOFF_CONFIG ?= signoff/toubkal.toml
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

POWER_MK := $(lastword $(MAKEFILE_LIST))
POWER_MAKE = $(MAKE) --no-print-directory -f $(POWER_MK) POWER_ODB=$(POWER_ODB) POWER_NETLIST=$(POWER_NETLIST) \
  POWER_SIGNOFF=$(POWER_SIGNOFF) POWER_WORK=$(POWER_WORK) EM_CURRENTS=$(EM_CURRENTS)

.PHONY: power-checks power-idle power-em power-ir power-em-currents

# All three run, so that every figure is printed; the target fails if any of them fails or can't run.
power-checks:
	@failed=""; \
	$(POWER_MAKE) power-idle || failed="$$failed idle"; \
	$(POWER_MAKE) power-em || failed="$$failed electromigration"; \
	$(POWER_MAKE) power-ir || failed="$$failed ir"; \
	if [ -n "$$failed" ]; then echo "power-checks: FAIL:$$failed"; exit 1; fi; \
	echo "power-checks: PASS"

power-idle:
	tests/power/idle_power.sh --odb $(POWER_ODB) --netlist $(POWER_NETLIST) --work $(POWER_WORK)/idle

power-em:
	mkdir -p $(POWER_WORK)
	openroad -python -exit tests/power/grid_shapes.py $(POWER_ODB) $(POWER_WORK)/grid.tsv > $(POWER_WORK)/grid.log 2>&1 \
	  || (tail -5 $(POWER_WORK)/grid.log; exit 1)
	python3 tests/power/electromigration.py --grid $(POWER_WORK)/grid.tsv --lef $(TECH_LEF) \
	  --current $(EM_CURRENTS)/VDD.current.csv --current $(EM_CURRENTS)/VSS.current.csv

power-ir:
	python3 tests/power/ir_figure.py $(POWER_SIGNOFF)/report.json

# OpenROAD's grid analysis at the workload's activity, where no signoff run has written segment currents
power-em-currents:
	mkdir -p $(POWER_WORK)/em
	python3 tests/power/electromigration.py --write-sources $(POWER_WORK)/em --config $(SIGNOFF_CONFIG)
	POWER_ODB=$(POWER_ODB) POWER_SAIF=$(POWER_WORK)/idle/workload.saif EM_DIR=$(POWER_WORK)/em \
	  openroad -exit tests/power/em_grid.tcl > $(POWER_WORK)/em/em_grid.log 2>&1 \
	  || (tail -5 $(POWER_WORK)/em/em_grid.log; exit 1)
	grep -A8 "IR report" $(POWER_WORK)/em/em_grid.log

# CLOCK NETWORK POWER
# power-groups sums a sign-off run's power table by group, the clock network walked from the clock pads of
# the final database. clock-power estimates the clock network of any stage's database with that run's
# workload activity (CLOCK_POWER_ODB, default the tree stage's), for trials before sign-off.
# The clock network may take no more than release 1.1's 11.88 mW; power-groups-bad holds the check to a
# bound below any real network, where it must fail.
CLOCK_POWER_ODB ?= $(RESULTS)/5_cts.odb
CLOCK_POWER_MAX_MW ?= 11.88
.PHONY: power-groups power-groups-bad clock-power
power-groups:
	mkdir -p $(POWER_WORK)
	ODB=$(POWER_ODB) OUT=$(POWER_WORK)/clock_cells.txt openroad -exit flow/clock_cells.tcl
	$(PYTHON_EXE) flow/power_groups.py $(POWER_SIGNOFF)/power/instances.tsv $(POWER_WORK)/clock_cells.txt \
	  --max-clock-mw $(CLOCK_POWER_MAX_MW)

power-groups-bad:
	@if $(MAKE) --no-print-directory power-groups CLOCK_POWER_MAX_MW=1.0 > $(POWER_WORK)/groups_bad.log 2>&1; then \
	  echo "power-groups-bad: the check passed a 1 mW bound"; exit 1; fi
	grep "^power_groups: " $(POWER_WORK)/groups_bad.log
	@grep -q "^power_groups: clock network .* against 1.000 mW: FAIL$$" $(POWER_WORK)/groups_bad.log \
	  || { echo "power-groups-bad: the check failed for another reason"; exit 1; }
	@echo "power-groups-bad: the check failed on a 1 mW bound, as it must"

clock-power:
	ODB=$(CLOCK_POWER_ODB) ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl openroad -exit flow/clock_power.tcl
