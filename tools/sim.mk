# simulation runs, by poppy
SIM ?= poppy
SIM_THREADS ?= 4
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps
CHECKS_DIR ?= $(BUILD_DIR)/checks

# one run: SIM_FILES lists the sources, SIM_ARGS holds plusargs and more
# Netlists run without their cells' specify blocks, since the cell models are
# built from Liberty and carry no timing.
SIM_TOP ?=
SIM_FILES ?=
SIM_ARGS ?=
SIM_LOG ?= $(CHECKS_DIR)/sim.log
SIM_SEED ?= 1

.PHONY: sim-run cell-models scan-shift reset-x reset-x-rtl reset-x-netlist
sim-run:
	$(SIM_RUN) -nospecify --seed $(SIM_SEED) -f $(SIM_FILES) --top $(SIM_TOP) $(SIM_ARGS) > $(SIM_LOG) 2>&1

# cell models without timing, from the typical Liberty of every flavour
# Each Liberty file gets its own --lib, because gatesyn models reads only the
# first of several files after one --lib and drops the rest without a warning.
GATESYN ?= gatesyn
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
CELL_LIBS = $(foreach flavour,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(lastword $(sort \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_TT_nldm_2*.lib*)))))
CELL_MODELS ?= $(CHECKS_DIR)/cells/asap7_cells.v

$(CELL_MODELS): scripts/cell_models.py tools/sim.mk
	mkdir -p $(@D)
	$(GATESYN) models $(addprefix --lib ,$(CELL_LIBS)) -o $(@D)/logic_cells.v > $(@D)/models.log 2>&1 \
	  || { cat $(@D)/models.log; exit 1; }
	$(PYTHON) scripts/cell_models.py $(@D)/logic_cells.v $@ $(CELL_LIBS)

cell-models: $(CELL_MODELS)

# scan shift through every chain of a stitched netlist
SCAN_NETLIST ?= $(or $(PLACE_NETLIST),$(BUILD_DIR)/pnr/5_stitch.v)
scan-shift: $(CELL_MODELS)
	scripts/scan_shift.sh $(SCAN_NETLIST) $(CHECKS_DIR)/scan_shift $(CELL_MODELS)

# reset of every control output, on the RTL and on a netlist
# RESET_X_RTL may name a copy of the RTL folder. Only the testbench's closing
# line passes a run, so a crash or a missing file fails it too.
SYNTH_DIR ?= $(BUILD_DIR)/synth
RESET_X_RTL ?= rtl
RESET_X_NETLIST ?= $(SYNTH_DIR)/mvs_engine.v
RESET_X_DIR ?= $(CHECKS_DIR)/reset_x
define reset_x_run
	@status=0; \
	$(MAKE) -s -f tools/sim.mk sim-run SIM_FILES=$(RESET_X_DIR)/$(1).f SIM_TOP=reset_x_tb \
	  SIM_LOG=$(RESET_X_DIR)/$(1).log || status=$$?; \
	grep -h '^reset_x:\| ns: ' $(RESET_X_DIR)/$(1).log | head -11; \
	if [ $$status -eq 0 ] && grep -q '^RESET X PASS$$' $(RESET_X_DIR)/$(1).log \
	  && ! grep -q 'RESET X FAIL' $(RESET_X_DIR)/$(1).log; then \
	  echo "reset-x $(1): PASS on $(2)"; \
	else \
	  echo "reset-x $(1): FAIL on $(2) (exit $$status, log $(RESET_X_DIR)/$(1).log)"; exit 1; \
	fi
endef

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	mkdir -p $(RESET_X_DIR)
	{ echo $(RESET_X_RTL)/mvs_pkg.sv; ls $(RESET_X_RTL)/*.sv | grep -v '/mvs_pkg.sv$$'; \
	  ls tb/models/*; echo tests/reset_x/reset_x_tb.sv; } > $(RESET_X_DIR)/rtl.f
	$(call reset_x_run,rtl,$(RESET_X_RTL))

reset-x-netlist: $(CELL_MODELS)
	@test -s $(RESET_X_NETLIST) || { echo "reset-x netlist: FAIL, no netlist $(RESET_X_NETLIST)"; exit 1; }
	mkdir -p $(RESET_X_DIR)
	{ echo $(CELL_MODELS); ls tb/models/fakeram_*.v; echo $(RESET_X_NETLIST); \
	  echo tests/reset_x/reset_x_tb.sv; } > $(RESET_X_DIR)/netlist.f
	$(call reset_x_run,netlist,$(RESET_X_NETLIST))

# activity of the workload on a placed netlist, for the power estimate
# Registers start at 0 rather than X, as in the sign-off gate runs, because
# the bench rejects X that the cells' pessimism spreads from unreset registers.
# The activity file escapes dots and dollars in cell names, which the layout
# keeps bare, so they are unescaped for the power analysis.
POWER_NETLIST ?= $(BUILD_DIR)/pnr/9_final.v
POWER_DIR ?= $(CHECKS_DIR)/power

.PHONY: power-activity
power-activity: $(CELL_MODELS)
	mkdir -p $(POWER_DIR)
	python3 tests/power/tie_scan_out.py $(POWER_NETLIST) $(POWER_DIR)/netlist.v
	{ echo rtl/mvs_pkg.sv; echo $(CELL_MODELS); ls tb/models/fakeram_*.v; \
	  echo $(POWER_DIR)/netlist.v; echo tb/mvs_engine_tb.sv; } > $(POWER_DIR)/files.f
	$(MAKE) -s -f tools/sim.mk sim-run SIM_FILES=$(POWER_DIR)/files.f SIM_TOP=mvs_engine_tb \
	  SIM_ARGS="--x-initial 0 +test=workload --activity $(POWER_DIR)/activity.saif --activity-scope mvs_engine_tb.dut" \
	  SIM_LOG=$(POWER_DIR)/workload.log
	sed -E '/^\(INSTANCE /{s/\\\./\./g;s/\\\$$/$$/g}' $(POWER_DIR)/activity.saif > $(POWER_DIR)/workload.saif
	@grep -h 'FIGURE\|BENCH' $(POWER_DIR)/workload.log; grep -q '^BENCH PASS' $(POWER_DIR)/workload.log
