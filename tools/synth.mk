# synthesis and equivalence, run by gatesyn and eqcheck
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PYTHON ?= python3
SYNTH_THREADS ?= 4
EQCHECK_THREADS ?= 4
EQCHECK_WALL ?= 1800

FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
SYNTH_DIR ?= build/mvs_engine/synth
SYNTH_NETLIST := $(SYNTH_DIR)/mvs_engine.v
EQCHECK_DIR ?= build/mvs_engine/eqcheck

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

# eqcheck refuses inputs in its working folder and paths through links, so each
# run gets a real folder with its inputs one level below
define eqcheck_run
	rm -rf $(EQCHECK_DIR)/$(1)
	mkdir -p $(EQCHECK_DIR)/$(1)/in
	$(PYTHON) tools/eqcheck/drop_output.py scan_out < $(SYNTH_DIR)/words.v > $(EQCHECK_DIR)/$(1)/in/words.v
	$(PYTHON) tools/eqcheck/drop_output.py scan_out < $(2) > $(EQCHECK_DIR)/$(1)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/$(1)/in/hints
	{ cat tools/eqcheck/mvs_engine.job; \
	  echo "liberty_files: [$(EQCHECK_LIBS)]"; \
	  echo "threads: $(EQCHECK_THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL)"; } > $(EQCHECK_DIR)/$(1)/job
	cd "$$(realpath $(EQCHECK_DIR)/$(1))" && $(EQCHECK) --config job > eqcheck.out 2>&1; \
	  status=$$?; grep Verdict eqcheck.out; exit $$status
endef

.PHONY: synth eqcheck-synth equivalence
synth: $(SYNTH_NETLIST)

eqcheck-synth: $(SYNTH_NETLIST)
	$(call eqcheck_run,synth,$(SYNTH_NETLIST))

# the stitched netlist of the layout flow against the RTL
equivalence: place
	$(call eqcheck_run,place,$(PLACE_NETLIST))
