# layout stages, each run by laypnr on the previous stage's database
PNR ?= laypnr
PNR_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_DIR ?= $(BUILD_DIR)/pnr
SYNTH_DIR ?= $(BUILD_DIR)/synth
PNR_NETLIST ?= $(SYNTH_DIR)/mvs_engine.v
PNR_SDC ?= constraints/func.sdc

export PLATFORM_DIR
export NETLIST = $(abspath $(PNR_NETLIST))
export SDC_FILE = $(abspath $(PNR_SDC))
export RESULTS_DIR = $(abspath $(PNR_DIR))

# scan_en is left free in the layout so that shift paths get hold repair
export SCAN_EN_FREE = 1

PNR_RUN = $(PNR) -exit -no_splash -threads $(PNR_THREADS)

$(PNR_DIR)/1_floorplan.odb: $(PNR_NETLIST) $(PNR_SDC) flow/libraries.tcl flow/floorplan.tcl
	mkdir -p $(PNR_DIR)
	$(PNR_RUN) -log $(PNR_DIR)/1_floorplan.log flow/floorplan.tcl

$(PNR_DIR)/2_scan.odb: $(PNR_DIR)/1_floorplan.odb flow/libraries.tcl flow/scan_swap.tcl flow/scan_procs.tcl
	$(PNR_RUN) -log $(PNR_DIR)/2_scan.log flow/scan_swap.tcl

$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/2_scan.odb flow/libraries.tcl flow/pdn.tcl
	$(PNR_RUN) -log $(PNR_DIR)/3_pdn.log flow/pdn.tcl

$(PNR_DIR)/4_place.odb: $(PNR_DIR)/3_pdn.odb flow/libraries.tcl flow/place.tcl
	$(PNR_RUN) -log $(PNR_DIR)/4_place.log flow/place.tcl

$(PNR_DIR)/5_stitch.odb: $(PNR_DIR)/4_place.odb flow/libraries.tcl flow/stitch.tcl flow/scan_procs.tcl
	$(PNR_RUN) -log $(PNR_DIR)/5_stitch.log flow/stitch.tcl

$(PNR_DIR)/5_stitch.def $(PNR_DIR)/5_stitch.v: $(PNR_DIR)/5_stitch.odb

$(PNR_DIR)/6_repair.odb: $(PNR_DIR)/5_stitch.odb flow/libraries.tcl flow/repair.tcl
	$(PNR_RUN) -log $(PNR_DIR)/6_repair.log flow/repair.tcl

$(PNR_DIR)/6_repair.def: $(PNR_DIR)/6_repair.odb

$(PNR_DIR)/7_tree.odb: $(PNR_DIR)/6_repair.odb flow/libraries.tcl flow/cts.tcl
	$(PNR_RUN) -log $(PNR_DIR)/7_tree.log flow/cts.tcl

$(PNR_DIR)/7_order.odb: $(PNR_DIR)/7_tree.odb flow/libraries.tcl flow/scan_order.tcl flow/scan_procs.tcl
	$(PNR_RUN) -log $(PNR_DIR)/7_order.log flow/scan_order.tcl

$(PNR_DIR)/7_cts.odb: $(PNR_DIR)/7_order.odb flow/libraries.tcl flow/cts_repair.tcl
	$(PNR_RUN) -log $(PNR_DIR)/7_cts.log flow/cts_repair.tcl

$(PNR_DIR)/8_route.odb: $(PNR_DIR)/7_cts.odb flow/libraries.tcl flow/route.tcl
	$(PNR_RUN) -log $(PNR_DIR)/8_route.log flow/route.tcl

$(PNR_DIR)/9_final.def: $(PNR_DIR)/8_route.odb flow/libraries.tcl flow/finish.tcl
	$(PNR_RUN) -log $(PNR_DIR)/9_finish.log flow/finish.tcl

.PHONY: floorplan place repair route layout
floorplan: $(PNR_DIR)/3_pdn.odb
place: $(PNR_DIR)/5_stitch.odb
repair: $(PNR_DIR)/6_repair.def
route: $(PNR_DIR)/8_route.odb
layout: $(PNR_DIR)/9_final.def

