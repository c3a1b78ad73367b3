# synthesis and equivalence, run by gatesyn and eqcheck
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PYTHON ?= python3
SYNTH_THREADS ?= 4
EQCHECK_THREADS ?= 4
EQCHECK_WALL ?= 1800

FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
SYNTH_DIR ?= $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/mvs_engine.v
EQCHECK_DIR ?= $(BUILD_DIR)/eqcheck

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# slow corner libraries in the order that synthesis reads them
SYNTH_LIBS := $(foreach flavour,LVT SLVT RVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
  $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib

# the word-level reference is written by the same run as the netlist
$(SYNTH_NETLIST): design.json $(RTL_FILES) constraints/func.sdc tools/synth.tcl
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SCAN_EN_FREE=0 $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(SYNTH_DIR)/synth.log

empty :=
space := $(empty) $(empty)
comma := ,
EQCHECK_LIBS = $(subst $(space),$(comma)$(space),$(foreach lib,$(SYNTH_LIBS),'$(lib)'))

# the job file of a run, from a template with the libraries, threads and budget
define eqcheck_job
	{ cat $(2); \
	  echo "liberty_files: [$(EQCHECK_LIBS)]"; \
	  echo "threads: $(EQCHECK_THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL)"; } > $(EQCHECK_DIR)/$(1)/job
	cd "$$(realpath $(EQCHECK_DIR)/$(1))" && $(EQCHECK) --config job > eqcheck.out 2>&1; \
	  status=$$?; grep Verdict eqcheck.out; exit $$status
endef

# eqcheck refuses inputs in its working folder and paths through links, so each
# run gets a real folder with its inputs one level below
define eqcheck_run
	rm -rf $(EQCHECK_DIR)/$(1)
	mkdir -p $(EQCHECK_DIR)/$(1)/in
	$(PYTHON) tools/eqcheck/drop_output.py scan_out < $(SYNTH_DIR)/words.v > $(EQCHECK_DIR)/$(1)/in/words.v
	$(PYTHON) tools/eqcheck/drop_output.py scan_out < $(2) > $(EQCHECK_DIR)/$(1)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/$(1)/in/hints
	$(call eqcheck_job,$(1),tools/eqcheck/mvs_engine.job)
endef

# A netlist of the layout flow against the synthesized netlist, register by
# register: scan stitching, buffering, sizing and the threshold-voltage swaps.
define eqcheck_netlists
	rm -rf $(EQCHECK_DIR)/$(1)
	mkdir -p $(EQCHECK_DIR)/$(1)/in
	$(PYTHON) tools/eqcheck/drop_output.py scan_out < $(SYNTH_NETLIST) > $(EQCHECK_DIR)/$(1)/in/golden.v
	$(PYTHON) tools/eqcheck/drop_output.py scan_out < $(2) > $(EQCHECK_DIR)/$(1)/in/netlist.v
	$(call eqcheck_job,$(1),tools/eqcheck/netlists.job)
endef

.PHONY: synth equivalence equivalence-rtl equivalence-rtl-whole equivalence-place equivalence-final
synth: $(SYNTH_NETLIST)

# The proof of the netlist against the RTL is split at the synthesized netlist.
# The synthesized netlist against the word-level reference of the RTL, in parts:
# every input pin of a flip-flop, clock gate or memory and every output is a
# compare point, cut at the state elements, and the points of each first-level
# instance are one job (tools/eqcheck/parts.sh, cones.py). On the whole gated
# design eqcheck leaves points undecided (equivalence-rtl-whole).
EQ_RTL_NETLIST ?= $(SYNTH_NETLIST)
EQ_RTL_JOBS ?= 4
EQ_RTL_THREADS ?= 2
EQ_RTL_LIBS = $(foreach group,SEQ INVBUF SIMPLE AO OA,$(foreach flavour,LVT SLVT RVT,\
  $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
  $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib

equivalence-rtl: $(SYNTH_NETLIST) $(EQ_RTL_NETLIST) tools/eqcheck/parts.sh tools/eqcheck/cones.py
	rm -rf $(EQCHECK_DIR)/rtl
	mkdir -p $(EQCHECK_DIR)/rtl/in
	$(PYTHON) tools/eqcheck/drop_output.py scan_out < $(SYNTH_DIR)/words.v > $(EQCHECK_DIR)/rtl/in/golden.v
	$(PYTHON) tools/eqcheck/drop_output.py scan_out < $(EQ_RTL_NETLIST) > $(EQCHECK_DIR)/rtl/in/candidate.v
	bash tools/eqcheck/parts.sh "$$(realpath $(EQCHECK_DIR)/rtl)" $(EQ_RTL_JOBS) $(EQ_RTL_THREADS) $(EQCHECK_WALL) $(EQ_RTL_LIBS) \
	  > $(EQCHECK_DIR)/rtl/parts.log 2>&1; status=$$?; cat $(EQCHECK_DIR)/rtl/parts.log; exit $$status

# the same proof as one job over the whole design, with the synthesis stages as
# hints; undecided on the gated design
equivalence-rtl-whole: $(SYNTH_NETLIST)
	$(call eqcheck_run,rtl_whole,$(SYNTH_NETLIST))

# the stitched netlist of the layout flow against the synthesized netlist
equivalence-place: place
	$(call eqcheck_netlists,place,$(PLACE_NETLIST))

# the final netlist, after the threshold-voltage ECO, against the synthesized netlist
equivalence-final: eco-vt
	$(call eqcheck_netlists,final,$(PNR_DIR)/10_vt.v)

equivalence: equivalence-rtl equivalence-place

# Register clock gating against the ungated RTL, unit by unit. The reference is
# the word-level design of each unit at GATING_BASE, and the candidate is the
# unit's netlist from the current RTL, with every clock gate read as the enable
# of its flip-flops.
GATING_BASE ?= 7a785ae
GATING_UNITS ?= reg_file homography_setup candidate_select candidate_gen source_fetch ref_window \
  sample_issue ncc_accum result_stream
GATING_EQ_DIR ?= build/analysis/gating_equivalence
GATING_EQ_LIB_FILES = $(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib*))
GATING_EQ_LIBS = $(subst $(space),$(comma)$(space),$(foreach lib,$(GATING_EQ_LIB_FILES),'$(lib)'))

.PHONY: equivalence-gating $(addprefix equivalence-gating-,$(GATING_UNITS))
equivalence-gating: $(addprefix equivalence-gating-,$(GATING_UNITS))
	@cd $(GATING_EQ_DIR) && for unit in $(GATING_UNITS); do grep -H Verdict $$unit/eqcheck.out; done

$(addprefix equivalence-gating-,$(GATING_UNITS)): equivalence-gating-%: $(RTL_FILES) tools/eqcheck/unit_words.tcl
	rm -rf $(GATING_EQ_DIR)/$*
	mkdir -p $(GATING_EQ_DIR)/$*/base $(GATING_EQ_DIR)/$*/in
	git archive $(GATING_BASE) rtl | tar -x -C $(GATING_EQ_DIR)/$*/base
	cd $(GATING_EQ_DIR)/$*/base && $(GATESYN) $(CURDIR)/tools/eqcheck/unit_words.tcl ../golden $* 2 \
	  $(RTL_FILES) > ../golden.log 2>&1 || { tail -20 ../golden.log; exit 1; }
	$(GATESYN) tools/eqcheck/unit_words.tcl $(GATING_EQ_DIR)/$*/candidate $* 2 $(RTL_FILES) \
	  > $(GATING_EQ_DIR)/$*/candidate.log 2>&1 || { tail -20 $(GATING_EQ_DIR)/$*/candidate.log; exit 1; }
	cp $(GATING_EQ_DIR)/$*/golden/words.v $(GATING_EQ_DIR)/$*/in/golden.v
	cp $(GATING_EQ_DIR)/$*/candidate/$*.v $(GATING_EQ_DIR)/$*/in/candidate.v
	{ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	  echo "verilog_design1_top: $*"; echo "verilog_design2_top: $*"; \
	  echo "registers: paired"; echo "coarse_cells: words"; echo "clock: [clk]"; \
	  echo "clock_gates: as_enables"; echo "control_rule: off"; echo "constants: {scan_en: 0}"; \
	  echo "liberty_files: [$(GATING_EQ_LIBS)]"; echo "report_json: report.json"; echo "log_file: eqcheck.log"; \
	  echo "threads: 2"; echo "budget_wall_s: $(EQCHECK_WALL)"; } > $(GATING_EQ_DIR)/$*/job
	cd "$$(realpath $(GATING_EQ_DIR)/$*)" && $(EQCHECK) --config job > eqcheck.out 2>&1; \
	  status=$$?; grep Verdict eqcheck.out; exit $$status
