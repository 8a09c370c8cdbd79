# METAL CHANGE SOURCES
# A metal change on this release's final database keeps rtl/, tb/, model/ and design.json as they are and
# puts its RTL, model and testbench changes in eco/*.patch. The copy takes every patch in name order (none
# while eco/ is empty), and its design.json and bench read the copy's own files and vectors, so that signoff
# and the bench run on it from the repository root. Release 1.2 was built so (commit ee5d57c); make signoff
# runs none of these targets.
ECO_SOURCE := $(BUILD_DIR)/eco/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN_JSON := $(ECO_SOURCE)/design.json

.PHONY: eco-source eco-synth eco-bench

eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco-source: $$patch"; \
	  patch -p1 --fuzz=0 --forward --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	@! find $(ECO_SOURCE) -name '*.rej' -o -name '*.orig' | grep .
	$(PYTHON) -c 'import json, os, sys; \
	  root = sys.argv[1]; \
	  path = os.path.join(root, "design.json"); \
	  design = json.load(open(path)); \
	  local = lambda name: os.path.join(root, name) if os.path.exists(os.path.join(root, name)) else name; \
	  design["files"] = [local(name) for name in design["files"]]; \
	  design["inc"] = [local(name) for name in design["inc"]]; \
	  design["model"] = local(design["model"]); \
	  design["spec"] = local(design["spec"]); \
	  bench = design["bench"]; \
	  bench["files"] = [local(name) for name in bench["files"]]; \
	  bench["inc"] = [local(name) for name in bench["inc"]]; \
	  bench["data"] = [local(name) for name in bench["data"]]; \
	  json.dump(design, open(path, "w"), indent=2); \
	  open(path, "a").write("\n")' $(ECO_SOURCE)
	sed -i 's|"tb/vectors/|"$(ECO_SOURCE)/tb/vectors/|g' $(ECO_SOURCE)/tb/*.sv
	! grep -n '"tb/vectors/' $(ECO_SOURCE)/tb/*.sv
	$(PYTHON) $(ECO_SOURCE)/model/reference.py --selftest
	$(PYTHON) $(ECO_SOURCE)/model/reference.py --vectors $(ECO_SOURCE)/tb/vectors

# SYNTHESIS
# The base's synthesis rule and scripts on the copy's file list
eco-synth: eco-source
	$(MAKE) --no-print-directory synth BUILD_DIR=$(BUILD_DIR)/eco/synth DESIGN_JSON=$(ECO_DESIGN_JSON)
	mkdir -p $(BUILD_DIR)/eco/toubkal
	cp $(BUILD_DIR)/eco/synth/toubkal/1_synth.v $(BUILD_DIR)/eco/toubkal/1_synth.v

# BENCH
# tb/bench.mk's bench on the copy, with the runs that the copy's design.json lists
ECO_BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_JSON)"))["bench"]["files"]))')
ECO_BENCH_RUNS = $(shell $(PYTHON) -c 'import json; \
  print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("$(ECO_DESIGN_JSON)"))["bench"]["plusargs"] if arg.startswith("+test=")))')
eco-bench: eco-source
	$(MAKE) --no-print-directory bench BUILD=$(BUILD_DIR)/eco/tb \
	  BENCH_RTL="$(ECO_SOURCE)/rtl/toubkal_pkg.sv $(filter-out $(ECO_SOURCE)/rtl/toubkal_pkg.sv,$(sort $(shell ls $(ECO_SOURCE)/rtl/*.sv)))" \
	  BENCH_TB="$(ECO_BENCH_FILES)" \
	  BENCH_KIT="$(subst tb/models/,$(ECO_SOURCE)/tb/models/,$(BENCH_KIT))" \
	  BENCH_RUNS="$(ECO_BENCH_RUNS)"

# LAYOUT
# The change on the base's final database (flow/metal_eco.py, whose tables at its head still give release
# 1.2's gates; a change on this release writes its own there): spares joined, the touched nets routed round
# the held metal of every other net, then the final database, DEF and netlist. Its results folder has the
# base's layout, so the project's own checks run on it with BUILD_DIR=$(ECO_BUILD). The scan chains are the
# base's, so the scan view comes from the base's global placement.
ECO_BUILD := $(BUILD_DIR)/eco
ECO_RESULTS := $(ECO_BUILD)/toubkal
ECO_STAGE := python3 flow/stage.py --build $(ECO_RESULTS)

.PHONY: eco eco-layout eco-finish eco-timing

eco-layout: finish
	$(ECO_STAGE) eco_layout --settings DESIGN KIT ROUTING "METAL ECO" \
	  --inputs flow/metal_eco.py flow/metal_eco_route.tcl flow/metal_eco_critical.tcl flow/kit.tcl \
	  $(wildcard flow/constraints/toubkal_*.sdc) $(RESULTS)/7_final.odb $(RESULTS)/6_1_eco_routed_max.spef \
	  --outputs $(ECO_RESULTS)/6_1_eco.odb -- openroad -python -exit flow/metal_eco.py run \
	  --base $(RESULTS)/7_final.odb --base-spef $(RESULTS)/6_1_eco_routed_max.spef --work $(ECO_RESULTS)/work \
	  --out $(ECO_RESULTS)/6_1_eco.odb

eco-finish: eco-layout
	$(ECO_STAGE) eco_finish --settings DESIGN KIT \
	  --inputs flow/metal_eco_finish.tcl flow/kit.tcl $(ECO_RESULTS)/6_1_eco.odb \
	  --outputs $(ECO_RESULTS)/7_final.odb $(ECO_RESULTS)/7_final.def $(ECO_RESULTS)/7_final.v \
	  -- env ECO_RESULTS=$(ECO_RESULTS) openroad -exit flow/metal_eco_finish.tcl
	mkdir -p $(ECO_RESULTS)/reports
	cp $(RESULTS)/reports/scan_chains.txt $(RESULTS)/die_size.txt $(RESULTS)/stream_files.txt \
	  $(RESULTS)/fill_frame.txt $(RESULTS)/4_1_global_place.odb $(ECO_RESULTS)/
	mv $(ECO_RESULTS)/scan_chains.txt $(ECO_RESULTS)/reports/
	cp $(ECO_RESULTS)/work/spares.txt $(ECO_RESULTS)/reports/eco_spares.txt
	cp $(ECO_RESULTS)/work/touched.txt $(ECO_RESULTS)/reports/eco_nets.txt

# Setup and hold of every new register path, with sign-off's parasitics where a run of the ECO's
# configuration has written them, else the placement estimate
ECO_SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/toubkal_eco
eco-timing:
	for corner in slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	  spef=$(ECO_SIGNOFF_OUT)/parasitics/$${corner#*:}.spef; [ -s $$spef ] || spef=; \
	  CORNER=$${corner%%:*} ODB=$(ECO_RESULTS)/7_final.odb SPEF=$$spef PATHS=$(ECO_RESULTS)/work/paths.txt \
	    OUT=$(ECO_RESULTS)/reports/eco_timing_$${corner%%:*}.txt openroad -exit flow/metal_eco_timing.tcl \
	    > $(ECO_RESULTS)/logs/eco_timing_$${corner%%:*}.log 2>&1 \
	    || { tail -20 $(ECO_RESULTS)/logs/eco_timing_$${corner%%:*}.log; exit 1; }; \
	  grep "^worst\|^#" $(ECO_RESULTS)/reports/eco_timing_$${corner%%:*}.txt; \
	done
