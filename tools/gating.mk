# clock gating analysis on release 1.0's RTL, by gatesyn and poppy
# Synthesis turns every enable into a clock gate, and a run of the workload on
# that netlist gives each enable's share of loading cycles.
GATING_REV ?= 20c8d0e
GATING_DIR ?= build/analysis/gating

.PHONY: gating-analysis
gating-analysis: cell-models
	rm -rf $(GATING_DIR)
	mkdir -p $(GATING_DIR)/source $(GATING_DIR)/power
	git archive $(GATING_REV) rtl design.json constraints tb | tar -x -C $(GATING_DIR)/source
	cd $(GATING_DIR)/source && GATING_ANALYSIS=1 SCAN_EN_FREE=0 $(GATESYN) $(CURDIR)/tools/synth.tcl ../synth \
	  $(SYNTH_THREADS) $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  > ../synth.log 2>&1 || { tail -30 ../synth.log; exit 1; }
	grep -h 'SEQ-011\|FLOW-040' $(GATING_DIR)/synth.log
	{ echo $(GATING_DIR)/source/rtl/mvs_pkg.sv; echo $(CELL_MODELS); ls $(GATING_DIR)/source/tb/models/fakeram_*.v; \
	  echo $(GATING_DIR)/synth/mvs_engine.v; echo $(GATING_DIR)/source/tb/mvs_engine_tb.sv; } > $(GATING_DIR)/power/files.f
	$(MAKE) -s -f tools/sim.mk sim-run SIM_FILES=$(GATING_DIR)/power/files.f SIM_TOP=mvs_engine_tb \
	  SIM_ARGS="--x-initial 0 +test=workload --activity $(GATING_DIR)/power/activity.saif --activity-scope mvs_engine_tb.dut" \
	  SIM_LOG=$(GATING_DIR)/power/workload.log
	grep -q '^BENCH PASS' $(GATING_DIR)/power/workload.log
	$(PYTHON) scripts/gating_analysis.py $(GATING_DIR)/synth/mvs_engine.v $(GATING_DIR)/power/activity.saif \
	  --output $(GATING_DIR)/banks.tsv | tee $(GATING_DIR)/summary.txt
