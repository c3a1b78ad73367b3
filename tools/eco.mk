# threshold-voltage ECO on the final database, run by laypnr
# This file is read before pnr.mk, which sets PNR_RUN and the flow's exports.
PNR_DIR ?= $(BUILD_DIR)/pnr
VT_MIX_DEF ?= $(PNR_DIR)/10_vt.def
VT_MIX_LEFS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# parasitics of the routed layout by OpenROAD, as sign-off extracts them
$(PNR_DIR)/9_final.spef: $(PNR_DIR)/9_final.def flow/views.tcl
	SCAN_EN_FREE=0 VIEWS_STEP=parasitics VIEWS_SOURCE=$(abspath $(PNR_DIR)/9_final) VIEWS_DIR=$(abspath $(PNR_DIR)) \
	  VIEWS_SPEF=$(abspath $@) $(OPENROAD) -exit -no_splash -threads $(PNR_THREADS) \
	  -log $(PNR_DIR)/9_final_spef.log flow/views.tcl

# A mix outside its limits deletes the DEF, so that the next make runs the ECO again.
$(PNR_DIR)/10_vt.def: $(PNR_DIR)/9_final.def $(PNR_DIR)/9_final.spef flow/libraries.tcl flow/eco_vt.tcl \
    scripts/vt_mix.tcl
	ECO_SPEF=$(abspath $(PNR_DIR)/9_final.spef) $(PNR_RUN) -log $(PNR_DIR)/10_vt.log flow/eco_vt.tcl
	tclsh scripts/vt_mix.tcl $@ $(VT_MIX_LEFS) > $(PNR_DIR)/10_vt_mix.rpt \
	  || { cat $(PNR_DIR)/10_vt_mix.rpt; rm -f $@; exit 1; }
	cat $(PNR_DIR)/10_vt_mix.rpt

$(PNR_DIR)/10_vt.odb $(PNR_DIR)/10_vt.v $(PNR_DIR)/10_vt.gds: $(PNR_DIR)/10_vt.def

.PHONY: eco-vt vt-mix
eco-vt: $(PNR_DIR)/10_vt.def

vt-mix:
	tclsh scripts/vt_mix.tcl $(VT_MIX_DEF) $(VT_MIX_LEFS)

# functional ECO of release 1.4 on the leakage-recovered database, run by laypnr
# The delta comes with the spliced reference netlist of the patched RTL.
ECO_DELTA_JSON ?= $(BUILD_DIR)/eco/synth/delta.json
$(PNR_DIR)/11_eco.def: $(PNR_DIR)/10_vt.def $(ECO_DELTA_JSON) $(BUILD_DIR)/eco/eqcheck/proved flow/libraries.tcl flow/scan_procs.tcl \
    flow/eco_change.tcl flow/views.tcl scripts/eco_delta.py
	$(PYTHON) scripts/eco_delta.py $(ECO_DELTA_JSON) $(PNR_DIR)/11_eco_delta.tcl
	ECO_DELTA=$(abspath $(PNR_DIR)/11_eco_delta.tcl) $(PNR_RUN) -log $(PNR_DIR)/11_eco.log flow/eco_change.tcl

$(PNR_DIR)/11_eco.odb $(PNR_DIR)/11_eco.v $(PNR_DIR)/11_eco.gds: $(PNR_DIR)/11_eco.def

.PHONY: eco-change
eco-change: $(PNR_DIR)/11_eco.def
