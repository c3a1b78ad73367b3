.DEFAULT_GOAL := all

include $(sort $(wildcard tools/*.mk))

PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_CONFIG := signoff/mvs_engine.toml
SIGNOFF_DIR ?= build/signoff

# the placed and stitched design, as DEF and netlist, from the layout flow
PNR_DIR ?= build/mvs_engine/pnr
PLACE_DEF ?= $(PNR_DIR)/5_stitch.def
PLACE_NETLIST ?= $(PNR_DIR)/5_stitch.v

.PHONY: all check-floorplan signoff signoff-early ci

all: synth place

check-floorplan: place
	CHECK_DEF=$(PLACE_DEF) PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# The layout flow leaves scan_en free in the functional constraints, and make
# exports that setting, so each sign-off run is told to hold it again.
signoff-early: place
	SCAN_EN_FREE=0 $(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(SIGNOFF_DIR)/early

signoff: synth layout
	SCAN_EN_FREE=0 $(SIGNOFF) run $(SIGNOFF_CONFIG)

ci:
	SCAN_EN_FREE=0 $(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/function
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) signoff-early
	$(MAKE) check-floorplan
