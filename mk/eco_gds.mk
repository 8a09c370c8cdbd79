# ECO LAYOUT
# The ECO's DEF is streamed exactly as the finish stage streams the base's. The base's fill is then
# copied, less the metal fill that the changed wiring needs room for, and the windows that lost some get
# new metal fill by fill.py's rules.
ECO_FILL_WORK := $(BUILD_DIR)/eco/fill_bad
ECO_FILL_BASE := --base-streamed $(RESULTS)/7_streamed.gds --base-final $(RESULTS)/7_final.gds --top toubkal_chip \
  --frame $$(cat $(RESULTS)/fill_frame.txt) --threads $(THREADS)

.PHONY: eco-gds eco-fill-bad

eco-gds: eco-finish
	$(ECO_STAGE) eco_gds \
	  --inputs flow/stream.py flow/fill.py flow/eco_fill.py $(ECO_RESULTS)/7_final.def $(RESULTS)/7_streamed.gds \
	  $(RESULTS)/7_final.gds $(RESULTS)/sealring.gds $(RESULTS)/stream_files.txt $(RESULTS)/fill_frame.txt \
	  --outputs $(ECO_RESULTS)/7_streamed.gds $(ECO_RESULTS)/7_final.gds -- sh -c ' \
	    $(PYTHON_EXE) flow/stream.py --def $(ECO_RESULTS)/7_final.def --top toubkal_chip \
	      --out $(ECO_RESULTS)/7_streamed.gds --sealring $(RESULTS)/sealring.gds \
	      $$(cat $(RESULTS)/stream_files.txt) && \
	    $(PYTHON_EXE) flow/eco_fill.py $(ECO_FILL_BASE) --gds $(ECO_RESULTS)/7_streamed.gds \
	      --out $(ECO_RESULTS)/7_final.gds'

# New wires on Metal2, Metal3 and Metal4 laid across base fill. The check must find the base's fill
# within the fill space of them, and none in the fill that eco_fill.py makes for them.
eco-fill-bad:
	mkdir -p $(ECO_FILL_WORK)
	$(PYTHON_EXE) tests/eco_fill/wire_case.py make --streamed $(RESULTS)/7_streamed.gds \
	  --final $(RESULTS)/7_final.gds --gds $(ECO_FILL_WORK)/case_streamed.gds --wires $(ECO_FILL_WORK)/wires.json
	$(PYTHON_EXE) tests/eco_fill/wire_case.py check --final $(RESULTS)/7_final.gds --gds $(RESULTS)/7_final.gds \
	  --wires $(ECO_FILL_WORK)/wires.json > $(ECO_FILL_WORK)/base_check.log 2>&1; \
	  status=$$?; cat $(ECO_FILL_WORK)/base_check.log; \
	  [ $$status -eq 1 ] && grep -q " [1-9][0-9]* fill shapes within " $(ECO_FILL_WORK)/base_check.log \
	    || { echo "eco-fill-bad: the check found no base fill by the new wires"; exit 1; }
	$(PYTHON_EXE) flow/eco_fill.py $(ECO_FILL_BASE) --gds $(ECO_FILL_WORK)/case_streamed.gds \
	  --out $(ECO_FILL_WORK)/case_final.gds > $(ECO_FILL_WORK)/eco_fill.log 2>&1 \
	  || { tail -20 $(ECO_FILL_WORK)/eco_fill.log; echo "eco-fill-bad: eco_fill.py failed"; exit 1; }
	grep -v " window [0-9]" $(ECO_FILL_WORK)/eco_fill.log
	$(PYTHON_EXE) tests/eco_fill/wire_case.py check --final $(RESULTS)/7_final.gds \
	  --gds $(ECO_FILL_WORK)/case_final.gds --wires $(ECO_FILL_WORK)/wires.json \
	  || { echo "eco-fill-bad: fill remains by a new wire"; exit 1; }
	@echo "eco-fill-bad: no fill within the fill space of the new wires"
