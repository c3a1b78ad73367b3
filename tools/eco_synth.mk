# synthesis, comparison, splice and proof of the release 1.4 patch, run by gatesyn and eqcheck
# This file is read ahead of synth.mk and of the Makefile's ECO variables, so
# prerequisites name the folders from BUILD_DIR and recipes use the later variables.
ECO_SYNTH_DIR := $(BUILD_DIR)/eco/synth
ECO_EQCHECK_DIR := $(BUILD_DIR)/eco/eqcheck
ECO_NETLIST := $(ECO_SYNTH_DIR)/mvs_engine.v
ECO_SPLICED := $(ECO_SYNTH_DIR)/mvs_engine_spliced.v
ECO_DELTA := $(ECO_SYNTH_DIR)/delta.json
ECO_ORIGINAL ?= $(BUILD_DIR)/synth/mvs_engine.v
ECO_ORIGINAL_RECORD ?= $(BUILD_DIR)/synth/registers.tsv
ECO_UNITS ?= u_candidate_select u_sequencer u_reg_file u_reg_port
ECO_TOP_CELLS ?=
ECO_PREFIX ?= eco_
ECO_CONES = $(PYTHON) scripts/eco_cones.py

.PHONY: eco-synth eco-compare eco-splice eco-equivalence

# the patched copy of the RTL, in the order of design.json
# The renaming reads the released synthesis's register record, so that run
# must have ended first.
$(ECO_NETLIST): $(BUILD_DIR)/eco/src/.applied design.json constraints/func.sdc tools/synth.tcl scripts/eco_names.py \
    $(ECO_ORIGINAL)
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	SCAN_EN_FREE=0 $(GATESYN) tools/synth.tcl $(ECO_SYNTH_DIR) $(SYNTH_THREADS) $(addprefix $(ECO_SRC)/,$(RTL_FILES)) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(ECO_SYNTH_DIR)/synth.log
	$(PYTHON) scripts/eco_names.py $(ECO_ORIGINAL_RECORD) $(ECO_SYNTH_DIR)/registers.tsv \
	  $(ECO_SYNTH_DIR)/mvs_engine.v $(ECO_SYNTH_DIR)/words.v $(ECO_SYNTH_DIR)/registers.tsv \
	  || { rm -f $@; exit 1; }

eco-synth: $(ECO_NETLIST)

# The original netlist is the released one and is never rebuilt from here.
eco-compare: $(ECO_NETLIST) scripts/eco_cones.py
	@test -f $(ECO_ORIGINAL) || { echo "eco-compare: $(ECO_ORIGINAL) is missing"; exit 1; }
	$(ECO_CONES) compare $(ECO_ORIGINAL) $(ECO_NETLIST) --units '$(ECO_UNITS)' --top-cells '$(ECO_TOP_CELLS)' \
	  --report $(ECO_SYNTH_DIR)/compare.txt $(SYNTH_LIBS)

# The cones of the new registers are copied from fresh synthesis; the held read
# data of bits 8:0 keeps its original cone and takes CHANGED as an OR term.
ECO_KEEP_POINTS ?= u_reg_file.rdata_hold*
$(ECO_SPLICED): $(ECO_NETLIST) scripts/eco_cones.py scripts/eco_read_path.py
	@test -f $(ECO_ORIGINAL) || { echo "eco-splice: $(ECO_ORIGINAL) is missing"; exit 1; }
	$(ECO_CONES) splice $(ECO_ORIGINAL) $(ECO_NETLIST) --prefix $(ECO_PREFIX) --out $(ECO_SYNTH_DIR)/cones.v \
	  --units '$(ECO_UNITS)' --keep-points '$(ECO_KEEP_POINTS)' \
	  --delta $(ECO_SYNTH_DIR)/cones.json --report $(ECO_SYNTH_DIR)/splice.txt $(SYNTH_LIBS)
	$(PYTHON) scripts/eco_read_path.py $(ECO_SYNTH_DIR)/cones.v $(ECO_SYNTH_DIR)/cones.json \
	  --out $(ECO_SPLICED).part --delta-out $(ECO_DELTA)
	mv $(ECO_SPLICED).part $(ECO_SPLICED)

$(ECO_DELTA): $(ECO_SPLICED)

eco-splice: $(ECO_SPLICED)

# the spliced netlist against the word-level reference of the patched RTL, in parts
ECO_EQ_NETLIST ?= $(ECO_SPLICED)
ECO_EQ_JOBS ?= 4
ECO_EQ_THREADS ?= 2

ECO_PROVED := $(ECO_EQCHECK_DIR)/proved

eco-equivalence: $(ECO_PROVED)

# the layout stage starts only from a proved reference
$(ECO_PROVED): $(ECO_NETLIST) $(ECO_EQ_NETLIST) tools/eqcheck/parts.sh tools/eqcheck/cones.py scripts/eco_cones.py
	rm -rf $(ECO_EQCHECK_DIR)
	mkdir -p $(ECO_EQCHECK_DIR)/in
	$(PYTHON) tools/eqcheck/drop_output.py scan_out < $(ECO_SYNTH_DIR)/words.v > $(ECO_EQCHECK_DIR)/words.v
	$(PYTHON) tools/eqcheck/drop_output.py scan_out < $(ECO_EQ_NETLIST) > $(ECO_EQCHECK_DIR)/in/candidate.v
	$(ECO_CONES) match-registers $(ECO_EQCHECK_DIR)/words.v $(ECO_EQCHECK_DIR)/in/candidate.v \
	  --out $(ECO_EQCHECK_DIR)/in/golden.v --candidate-out $(ECO_EQCHECK_DIR)/in/candidate.v \
	  --record $(ECO_ORIGINAL_RECORD) --fresh-record $(ECO_SYNTH_DIR)/registers.tsv \
	  --report $(ECO_EQCHECK_DIR)/removed_registers.tsv $(SYNTH_LIBS)
	bash tools/eqcheck/parts.sh "$$(realpath $(ECO_EQCHECK_DIR))" $(ECO_EQ_JOBS) $(ECO_EQ_THREADS) $(EQCHECK_WALL) $(EQ_RTL_LIBS) \
	  > $(ECO_EQCHECK_DIR)/parts.log 2>&1; status=$$?; cat $(ECO_EQCHECK_DIR)/parts.log; \
	  if [ $$status -eq 0 ]; then tail -n 1 $(ECO_EQCHECK_DIR)/parts.log > $@; fi; exit $$status
