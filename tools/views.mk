# hand-off views of the routed block, and their check against the layout
# VIEWS_SOURCE is the stem of the final database, netlist, DEF and GDS, after the
# threshold-voltage ECO.
VIEWS_SOURCE ?= $(PNR_DIR)/10_vt
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_CORNERS := SS TT FF
STA ?= sta

VIEWS_ENV = SCAN_EN_FREE=0 VIEWS_SOURCE=$(abspath $(VIEWS_SOURCE)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
  VIEWS_TIMER_TCL=$(abspath tools/views_timer.tcl)
VIEWS_NODRIVE_SDC = $(VIEWS_WORK)/func.nodrive.sdc
VIEWS_SHIFT_SDC = $(VIEWS_WORK)/shift.nodrive.sdc

VIEWS := $(addprefix $(VIEWS_DIR)/mvs_engine.,gds v lef func.sdc shift.sdc) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/mvs_engine.$(corner).lib $(VIEWS_DIR)/mvs_engine.$(corner).spef \
    $(VIEWS_DIR)/mvs_engine.shift.$(corner).lib)

.PHONY: views views-check
views: $(VIEWS)

$(VIEWS_DIR)/mvs_engine.gds: $(VIEWS_SOURCE).gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/mvs_engine.v: $(VIEWS_SOURCE).v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/mvs_engine.lef: $(VIEWS_SOURCE).odb flow/views.tcl
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) VIEWS_STEP=abstract $(PNR_RUN) -log $(VIEWS_WORK)/abstract.log flow/views.tcl

# each mode's constraints as the layout applied them, with the tree built
$(VIEWS_DIR)/mvs_engine.%.sdc: constraints/%.sdc $(VIEWS_SOURCE).odb flow/views.tcl
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) VIEWS_STEP=constraints VIEWS_MODE=$* VIEWS_SDC=$(abspath $<) \
	  $(PNR_RUN) -log $(VIEWS_WORK)/$*.sdc.log flow/views.tcl

# The processor adds its own drivers at the block's inputs, the clock's too, so
# the timing model must not count them. The views are written from the
# functional constraints without set_driving_cell.
$(VIEWS_NODRIVE_SDC): constraints/func.sdc
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell ' $< > $@
	! grep -q 'driving_cell\|input_transition' $@

# The shift views hold scan_en at the loads of its tree instead of the port, so
# that the clock passes the clock gates in OpenSTA. constraints/shift_views.sdc
# gives the reason, and expects the port to be held by the shift constraints.
$(VIEWS_SHIFT_SDC): constraints/shift.sdc constraints/shift_views.sdc
	mkdir -p $(@D)
	grep -q '^set_case_analysis 1 \[get_ports scan_en\]$$' constraints/shift.sdc
	grep -v '^ *set_driving_cell ' constraints/shift.sdc | cat - constraints/shift_views.sdc > $@
	! grep -q 'driving_cell\|input_transition' $@

# parasitics by OpenROAD from the DEF, as sign-off extracts them
# The kit has one set of rules, so every corner's file is the same extraction.
$(VIEWS_WORK)/mvs_engine.spef: $(VIEWS_SOURCE).def flow/views.tcl
	mkdir -p $(@D)
	$(VIEWS_ENV) VIEWS_STEP=parasitics VIEWS_SPEF=$(abspath $@) \
	  $(OPENROAD) -exit -no_splash -threads $(PNR_THREADS) -log $(VIEWS_WORK)/parasitics.log flow/views.tcl

$(VIEWS_DIR)/mvs_engine.%.spef: $(VIEWS_WORK)/mvs_engine.spef
	cp $< $@

# one corner a session
$(VIEWS_DIR)/mvs_engine.%.lib: $(VIEWS_SOURCE).odb $(VIEWS_DIR)/mvs_engine.%.spef $(VIEWS_NODRIVE_SDC) flow/views.tcl \
    tools/views_timer.tcl
	$(VIEWS_ENV) VIEWS_STEP=timing VIEWS_MODE=func VIEWS_CORNER=$* VIEWS_SDC=$(abspath $(VIEWS_NODRIVE_SDC)) \
	  VIEWS_SPEF=$(abspath $(VIEWS_DIR)/mvs_engine.$*.spef) $(PNR_RUN) -log $(VIEWS_WORK)/$*.log flow/views.tcl

$(VIEWS_DIR)/mvs_engine.shift.%.lib: $(VIEWS_SOURCE).odb $(VIEWS_DIR)/mvs_engine.%.spef $(VIEWS_SHIFT_SDC) flow/views.tcl \
    tools/views_timer.tcl
	$(VIEWS_ENV) VIEWS_STEP=timing VIEWS_MODE=shift VIEWS_CORNER=$* VIEWS_SDC=$(abspath $(VIEWS_SHIFT_SDC)) \
	  VIEWS_SPEF=$(abspath $(VIEWS_DIR)/mvs_engine.$*.spef) $(PNR_RUN) -log $(VIEWS_WORK)/shift.$*.log flow/views.tcl

# flat timing of the delivered netlist and SPEF, port by port
$(VIEWS_WORK)/ports.%.csv $(VIEWS_WORK)/clocks.%.csv: $(VIEWS_DIR)/mvs_engine.%.spef $(VIEWS_DIR)/mvs_engine.v \
    $(VIEWS_NODRIVE_SDC) scripts/port_timing.tcl
	SCAN_EN_FREE=0 VIEWS_CORNER=$* VIEWS_NETLIST=$(VIEWS_DIR)/mvs_engine.v VIEWS_SPEF=$(VIEWS_DIR)/mvs_engine.$*.spef \
	  VIEWS_SDC=$(VIEWS_NODRIVE_SDC) PORT_TIMING=$(VIEWS_WORK)/ports.$*.csv CLOCK_TIMING=$(VIEWS_WORK)/clocks.$*.csv \
	  $(STA) -no_splash -exit scripts/port_timing.tcl > $(VIEWS_WORK)/ports.$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/ports.$*.log; exit 1; }

$(VIEWS_WORK)/ports.shift.%.csv $(VIEWS_WORK)/clocks.shift.%.csv: $(VIEWS_DIR)/mvs_engine.%.spef $(VIEWS_DIR)/mvs_engine.v \
    $(VIEWS_SHIFT_SDC) scripts/port_timing.tcl
	VIEWS_CORNER=$* VIEWS_NETLIST=$(VIEWS_DIR)/mvs_engine.v VIEWS_SPEF=$(VIEWS_DIR)/mvs_engine.$*.spef \
	  VIEWS_SDC=$(VIEWS_SHIFT_SDC) PORT_TIMING=$(VIEWS_WORK)/ports.shift.$*.csv CLOCK_TIMING=$(VIEWS_WORK)/clocks.shift.$*.csv \
	  $(STA) -no_splash -exit scripts/port_timing.tcl > $(VIEWS_WORK)/ports.shift.$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/ports.shift.$*.log; exit 1; }

# Every arc of the scan ports must be compared in the shift views, those of
# scan_en included, which the functional views hold constant.
views-check: $(VIEWS) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/ports.$(corner).csv $(VIEWS_WORK)/clocks.$(corner).csv \
    $(VIEWS_WORK)/ports.shift.$(corner).csv $(VIEWS_WORK)/clocks.shift.$(corner).csv)
	$(PYTHON) scripts/compare_views.py --lef $(VIEWS_DIR)/mvs_engine.lef --def $(VIEWS_SOURCE).def \
	  $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) $(VIEWS_DIR)/mvs_engine.$(corner).lib \
	    $(VIEWS_WORK)/ports.$(corner).csv $(VIEWS_WORK)/clocks.$(corner).csv) \
	  --table $(VIEWS_WORK)/arcs.csv > $(VIEWS_WORK)/check.log; \
	  status=$$?; cat $(VIEWS_WORK)/check.log; \
	$(PYTHON) scripts/compare_views.py --lef $(VIEWS_DIR)/mvs_engine.lef --def $(VIEWS_SOURCE).def --require '^scan_' \
	  $(foreach corner,$(VIEWS_CORNERS),--corner shift.$(corner) $(VIEWS_DIR)/mvs_engine.shift.$(corner).lib \
	    $(VIEWS_WORK)/ports.shift.$(corner).csv $(VIEWS_WORK)/clocks.shift.$(corner).csv) \
	  --table $(VIEWS_WORK)/arcs.shift.csv > $(VIEWS_WORK)/check.shift.log; \
	  shift_status=$$?; cat $(VIEWS_WORK)/check.shift.log; exit $$((status || shift_status))
