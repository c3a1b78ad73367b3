.DEFAULT_GOAL := all

# Speed grades of the block: the base grade at 889 ps and the fast grade at
# 800 ps. GRADE picks one; each has its own build folder and sign-off
# configurations, signoff/GRADE.toml and signoff/GRADE_vt.toml. The constraints
# read the clk period from CLK_PERIOD_PS, which every step of a build inherits.
GRADES := mvs_engine mvs_engine_fast
GRADE ?= mvs_engine
CLK_PERIOD_PS_mvs_engine := 889
CLK_PERIOD_PS_mvs_engine_fast := 800
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE), not one of $(GRADES))
endif
export GRADE
export CLK_PERIOD_PS := $(CLK_PERIOD_PS_$(GRADE))
export BUILD_DIR := build/$(GRADE)

include $(sort $(wildcard tools/*.mk))

PYTHON ?= python3
PYTHON_EXE ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_CONFIG := signoff/$(GRADE).toml
SIGNOFF_DIR ?= build/signoff
SIGNOFF_ARGS ?=

# the placed and stitched design, as DEF and netlist, from the layout flow
PNR_DIR ?= $(BUILD_DIR)/pnr
PLACE_DEF ?= $(PNR_DIR)/5_stitch.def
PLACE_NETLIST ?= $(PNR_DIR)/5_stitch.v
REPAIR_DEF ?= $(PNR_DIR)/6_repair.def

.PHONY: all check-floorplan signoff signoff-early ci

all: synth place eco-vt eco-change

check-floorplan: repair
	CHECK_STAGE=rule CHECK_DEF=$(REPAIR_DEF) PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# The layout flow leaves scan_en free in the functional constraints, and make
# exports that setting, so each sign-off run is told to hold it again.
signoff-early: place
	SCAN_EN_FREE=0 $(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(SIGNOFF_DIR)/early

# own checks on the final layout and the sign-off run
FINAL_DEF ?= $(PNR_DIR)/9_final.def
FINAL_NETLIST ?= $(PNR_DIR)/9_final.v
SIGNOFF_RUN ?= $(SIGNOFF_DIR)/$(GRADE)
OWN_CHECKS := scan-shift reset-x check-floorplan-final memory-power

.PHONY: check-floorplan-final memory-power own-checks gating-slack shift-paths clock-table slack-table pictures

check-floorplan-final:
	CHECK_STAGE=final CHECK_DEF=$(FINAL_DEF) PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

memory-power:
	tclsh scripts/memory_power.tcl $(SIGNOFF_RUN) $(FINAL_DEF)

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(FINAL_NETLIST) RESET_X_NETLIST=$(FINAL_NETLIST) \
	    || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL ($${failed# })"; exit 1; fi; \
	echo "own checks: PASS"

# worst slack of the clock gating checks by class, on OpenROAD's extraction
GATING_SPEF ?= $(PNR_DIR)/9_final.spef
gating-slack:
	@for corner in SS FF; do \
	  GATING_CORNER=$$corner GATING_NETLIST=$(FINAL_NETLIST) GATING_SPEF=$(GATING_SPEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(STA) -no_splash -exit scripts/gating_slack.tcl > $(PNR_DIR)/gating_slack_$$corner.log 2>&1; \
	  grep '^gating slack' $(PNR_DIR)/gating_slack_$$corner.log; \
	  grep -q 'FAIL' $(PNR_DIR)/gating_slack_$$corner.log && exit 1; \
	  test $$(grep -c '^gating slack' $(PNR_DIR)/gating_slack_$$corner.log) -eq 2 || exit 1; \
	done

# shift paths by the clock leaves and gates of their flip-flops, routed
shift-paths:
	SHIFT_DESIGN=$(FINAL_DEF) SHIFT_SPEF=$(PNR_DIR)/9_final.spef SHIFT_CSV=$(PNR_DIR)/shift_paths.csv \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_splash scripts/shift_paths.tcl

clock-table:
	$(PYTHON) scripts/clock_latency.py $(SIGNOFF_RUN)

slack-table:
	$(PYTHON) scripts/slack_table.py $(SIGNOFF_RUN)

# Sign-off of the closed layout and of its threshold-voltage ECO, each followed
# by the own checks; every step runs even when one before it fails.
VT_CONFIG := signoff/$(GRADE)_vt.toml
VT_DEF := $(PNR_DIR)/10_vt.def
VT_NETLIST := $(PNR_DIR)/10_vt.v

# Both grades, one after the other. Two sign-off runs side by side ran out of
# memory on a machine of 47 GB, so make -j2 suits only the layouts.
.PHONY: signoff-grade $(addprefix signoff-,$(GRADES))
signoff: $(addprefix signoff-,$(GRADES))

$(addprefix signoff-,$(GRADES)): signoff-%:
	$(MAKE) --no-print-directory signoff-grade GRADE=$*

signoff-grade: synth layout eco-vt
	status=0; \
	SCAN_EN_FREE=0 $(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	SCAN_EN_FREE=0 $(SIGNOFF) run $(VT_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory vt-mix VT_MIX_DEF=$(VT_DEF) || status=1; \
	$(MAKE) --no-print-directory own-checks FINAL_DEF=$(VT_DEF) FINAL_NETLIST=$(VT_NETLIST) \
	  SIGNOFF_RUN=$(SIGNOFF_DIR)/$(GRADE)_vt || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff, $(GRADE): FAIL"; fi; \
	exit $$status

# Sign-off of the release 1.4 ECO on the leakage-recovered layout, with the own
# checks on the ECO database and the patched copy's benches and proof.
ECO_CONFIG := signoff/$(GRADE)_eco.toml
ECO_FINAL_DEF := $(PNR_DIR)/11_eco.def
ECO_FINAL_NETLIST := $(PNR_DIR)/11_eco.v

.PHONY: signoff-eco eco-checks eco-views
eco-checks:
	@failed=""; \
	for check in eco-designs eco-cases eco-bench eco-bench-frozen eco-probes reg-port-tests reg-port-tests-before \
	  reg-port-probes eco-compare eco-equivalence; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco checks, $(GRADE): FAIL ($${failed# })"; exit 1; fi; \
	echo "eco checks, $(GRADE): PASS"

signoff-eco: eco-source eco-change
	status=0; \
	SCAN_EN_FREE=0 $(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory vt-mix VT_MIX_DEF=$(ECO_FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory own-checks FINAL_DEF=$(ECO_FINAL_DEF) FINAL_NETLIST=$(ECO_FINAL_NETLIST) \
	  SIGNOFF_RUN=$(SIGNOFF_DIR)/$(GRADE)_eco RESET_X_RTL=$(ECO_SRC)/rtl || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory reg-port-netlist || status=1; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	exit $$status

# hand-off views of the ECO database, checked in both modes
eco-views: eco-change
	$(MAKE) --no-print-directory views-check VIEWS_SOURCE=$(PNR_DIR)/11_eco VIEWS_DIR=$(BUILD_DIR)/views_eco

# The base grade rebuilds release 1.2: its final DEFs against the digests of
# release 1.2's own build (sha256sum 9_final.def 10_vt.def in a build of 8df5350).
.PHONY: release-1.2-compare
release-1.2-compare:
	test "$(GRADE)" = mvs_engine
	cd $(PNR_DIR) && sha256sum --check --strict $(CURDIR)/runs/release-1.2.sha256

# The fast grade rebuilds release 1.3: its final DEFs against the digests of the
# release build of 88aa4c6.
.PHONY: release-1.3-compare
release-1.3-compare:
	test "$(GRADE)" = mvs_engine_fast
	cd $(PNR_DIR) && sha256sum --check --strict $(CURDIR)/runs/release-1.3.sha256

# Both grades' ECO databases of release 1.5 against the digests of its release
# build of 763f02b.
.PHONY: release-1.5-compare
release-1.5-compare:
	cd $(PNR_DIR) && sha256sum --check --strict $(CURDIR)/runs/release-1.5-$(GRADE).sha256

# Release 1.4 adds the CHANGED register, and release 1.5 repairs the register
# port, by one ECO on each grade's released database. The frozen sources stay as
# they are; the patches of eco/ apply to a copy of the RTL, model, testbench and
# cases in the grade's build folder.
ECO_DIR := $(BUILD_DIR)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FROZEN := $(RTL_FILES) $(wildcard model/*.py tb/*.sv tb/models/* tests/cases/*/* tests/cases/*.py)

.PHONY: eco-source
eco-source: $(ECO_SRC)/.applied

$(ECO_SRC)/.applied: $(ECO_PATCHES) $(ECO_FROZEN)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch --quiet --strip=1 --directory=$(ECO_SRC) < $$patch || exit 1; done
	touch $@

# The frozen bench runs on the frozen RTL and on the patched copy, with the
# CHANGED load checker bound into the copy's sequencer and the held cost
# checker into its select unit. Every run must pass, both checkers must pass in
# each patched run, and the bench's FIGURE, BENCH and case lines must be equal
# between the two.
ECO_CHECK_DIR := $(ECO_DIR)/checks
ECO_CHECKERS := eco/changed_timing.sv eco/first_cost_check.sv
ECO_FROZEN_TESTS := workload workload2 edges steep clk_reset reg_reset busy backpressure tlast
ECO_FROZEN_PERIOD_NS := 0.889

# The checkers print from final blocks, after the bench's last line. A log
# passes them when each prints its PASS line and neither prints FAIL.
eco_checkers_pass = grep -q '^CHANGED TIMING PASS' $(1) && grep -q '^FIRST COST PASS' $(1) \
  && ! grep -q 'CHANGED TIMING FAIL\|FIRST COST FAIL' $(1)
eco_bench_last = grep -v '^CHANGED TIMING \|^FIRST COST \|^first_cost_check: ' $(1) | tail -n 1

.PHONY: eco-bench-frozen
eco-bench-frozen: eco-source
	mkdir -p $(ECO_CHECK_DIR)
	{ echo rtl/mvs_pkg.sv; ls rtl/*.sv | grep -v '/mvs_pkg.sv$$'; ls tb/models/*; \
	  echo tb/mvs_engine_tb.sv; } > $(ECO_CHECK_DIR)/frozen.f
	{ echo $(ECO_SRC)/rtl/mvs_pkg.sv; ls $(ECO_SRC)/rtl/*.sv | grep -v '/mvs_pkg.sv$$'; ls tb/models/*; \
	  echo tb/mvs_engine_tb.sv; printf '%s\n' $(ECO_CHECKERS); } > $(ECO_CHECK_DIR)/patched.f
	@failed=""; \
	for test in $(ECO_FROZEN_TESTS); do \
	  for tree in frozen patched; do \
	    log=$(ECO_CHECK_DIR)/$${tree}_$$test.log; \
	    $(MAKE) -s -f tools/sim.mk sim-run SIM_FILES=$(ECO_CHECK_DIR)/$$tree.f SIM_TOP=mvs_engine_tb \
	      SIM_ARGS="+test=$$test +period_ns=$(ECO_FROZEN_PERIOD_NS)" SIM_LOG=$$log \
	      || failed="$$failed $$tree/$$test:exit"; \
	    grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log || failed="$$failed $$tree/$$test:bench"; \
	    grep -h '^FIGURE\|^BENCH\|^case ' $$log > $$log.lines; \
	  done; \
	  log=$(ECO_CHECK_DIR)/patched_$$test.log; \
	  grep -h '^CHANGED TIMING\|^FIRST COST\|^first_cost_check: ' $$log; \
	  $(call eco_checkers_pass,$$log) || failed="$$failed patched/$$test:checkers"; \
	  cmp -s $(ECO_CHECK_DIR)/frozen_$$test.log.lines $$log.lines || failed="$$failed $$test:lines"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-bench-frozen: FAIL ($${failed# })"; exit 1; fi; \
	echo "eco-bench-frozen: PASS, $(words $(ECO_FROZEN_TESTS)) tests"

# The patched testbench on the grade's patched copy, every bench run of
# design.json at the grade's clk period, with both checkers bound. ECO_BENCH_RTL=.
# runs it on the frozen RTL, without the checkers, and ECO_CASES=tests/cases on
# the frozen cases; both must fail. A run passes only when its last line ahead
# of the checkers' is BENCH PASS, no line says BENCH FAIL, the simulator exits
# with 0 and both checkers pass. Over all runs the held cost checker must see a
# half-iteration whose last pixel changes, a pixel whose best cost falls twice
# after candidate 0, and a pixel that keeps candidate 0 against an equal cost.
# eco-cases generates the cases again in the copy, compares them with the
# patched ones and checks them against the patched model.

ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_BENCH_RTL ?= $(ECO_SRC)
ECO_BENCH_CHECKERS ?= $(if $(filter .,$(ECO_BENCH_RTL)),,$(ECO_CHECKERS))
ECO_CASES ?= $(ECO_SRC)/tests/cases
ECO_PERIOD_NS = $(shell awk 'BEGIN { print $(CLK_PERIOD_PS) / 1000 }')
ECO_PLUSARGS = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: eco-bench eco-cases
eco-bench: eco-source
	mkdir -p $(ECO_BENCH_DIR)
	{ ls tb/models/*; for file in $(RTL_FILES); do echo $(ECO_BENCH_RTL)/$$file; done; \
	  echo $(ECO_SRC)/tb/mvs_engine_tb.sv; $(if $(ECO_BENCH_CHECKERS),printf '%s\n' $(ECO_BENCH_CHECKERS);) } \
	  > $(ECO_BENCH_DIR)/files.f
	@failed=""; logs=""; \
	for plusarg in $(ECO_PLUSARGS); do \
	  name=$${plusarg#+test=}; \
	  log=$(ECO_BENCH_DIR)/$$name.log; \
	  logs="$$logs $$log"; \
	  start=$$(date +%s.%N); \
	  status=0; \
	  $(MAKE) -s -f tools/sim.mk sim-run SIM_FILES=$(ECO_BENCH_DIR)/files.f SIM_TOP=mvs_engine_tb \
	    SIM_ARGS="$$plusarg +cases=$(ECO_CASES) +period_ns=$(ECO_PERIOD_NS)" SIM_LOG=$$log || status=$$?; \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	  verdict=PASS; \
	  if [ "$$($(call eco_bench_last,$$log))" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then verdict="FAIL, bench"; \
	  elif [ $$status -ne 0 ]; then verdict="FAIL, exit $$status"; \
	  elif [ -n "$(ECO_BENCH_CHECKERS)" ] && ! { $(call eco_checkers_pass,$$log); }; then verdict="FAIL, checkers"; fi; \
	  counts=$$(sed -n 's/^first_cost_check: //p' $$log); \
	  echo "eco-bench $$name: $$verdict ($$seconds s$${counts:+, $$counts})"; \
	  if [ "$$verdict" != PASS ]; then \
	    echo "  log $$log"; grep -h 'BENCH FAIL\|CHANGED TIMING FAIL\|FIRST COST FAIL' $$log | head -3; \
	    failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$(ECO_BENCH_CHECKERS)" ]; then \
	  seen=$$(awk '/^first_cost_check: / { for (i = 2; i < NF; i += 2) sum[$$i] += $$(i + 1) } \
	    END { printf "last_changed %d, improved_twice %d, equal_kept %d", sum["last_changed"], sum["improved_twice"], sum["equal_kept"]; \
	          exit !(sum["last_changed"] && sum["improved_twice"] && sum["equal_kept"]) }' $$logs) \
	    || failed="$$failed situations"; \
	  echo "eco-bench situations over the runs: $$seen"; \
	fi; \
	if [ -n "$$failed" ]; then echo "eco-bench, $(GRADE): FAIL ($${failed# })"; exit 1; fi; \
	echo "eco-bench, $(GRADE): PASS"

eco-cases: eco-source
	rm -rf $(ECO_DIR)/cases
	cd $(ECO_SRC) && $(PYTHON) tests/cases/generate.py --out $(CURDIR)/$(ECO_DIR)/cases > $(CURDIR)/$(ECO_DIR)/cases.log
	diff -r --exclude=generate.py --exclude=__pycache__ $(ECO_DIR)/cases $(ECO_SRC)/tests/cases
	cd $(ECO_SRC) && $(PYTHON) model/mvs_model.py $(addprefix tests/cases/,workload workload2 converged edges steep shrink shrink2 quick tlast)

# Each probe patches the patched copy into a bad one in a folder of its own,
# and runs one test on it with both checkers bound. It passes when the run
# prints every failure that it names, where timing-KIND stands for "CHANGED
# TIMING FAIL: KIND" and cost-KIND for "FIRST COST FAIL: KIND".
ECO_PROBE_DIR := $(ECO_DIR)/probes
ECO_PROBES := \
  pixel_changed_late:workload:timing-count \
  pixel_changed_later:workload:timing-window \
  pixel_changed_high:workload:timing-pixels \
  changed_load_late:workload:timing-value+timing-hold \
  start_clear_lost:tlast:timing-start \
  start_clear_early:tlast:timing-start \
  reset_clear_lost:clk_reset:timing-reset \
  first_cost_late:workload:cost-first_cost \
  changed_compare_short:workload:cost-pulse \
  result_early:workload:cost-order \
  select_highest:workload:cost-cost

.PHONY: eco-probes
eco-probes: eco-source
	@failed=""; \
	for probe in $(ECO_PROBES); do \
	  name=$${probe%%:*}; rest=$${probe#*:}; test=$${rest%%:*}; expected=$$(echo $${rest#*:} | tr + ' '); \
	  dir=$(ECO_PROBE_DIR)/$$name; \
	  log=$$dir/$$test.log; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r $(ECO_SRC)/rtl $$dir/; \
	  if ! patch --quiet --strip=1 --directory=$$dir < eco/probes/$$name.patch; then \
	    echo "eco-probes $$name: FAIL, eco/probes/$$name.patch does not apply"; failed="$$failed $$name"; continue; \
	  fi; \
	  { ls tb/models/*; for file in $(RTL_FILES); do echo $$dir/$$file; done; \
	    echo $(ECO_SRC)/tb/mvs_engine_tb.sv; printf '%s\n' $(ECO_CHECKERS); } > $$dir/files.f; \
	  $(MAKE) -s -f tools/sim.mk sim-run SIM_FILES=$$dir/files.f SIM_TOP=mvs_engine_tb \
	    SIM_ARGS="+test=$$test +cases=$(ECO_CASES) +period_ns=$(ECO_PERIOD_NS)" SIM_LOG=$$log 2> $$dir/make.log || true; \
	  missing=""; \
	  for kind in $$expected; do \
	    case $$kind in \
	      timing-*) text="CHANGED TIMING FAIL: $${kind#timing-}:";; \
	      cost-*) text="FIRST COST FAIL: $${kind#cost-}:";; \
	      *) text="$$kind names no checker";; \
	    esac; \
	    grep -q "$$text" $$log || missing="$$missing $$kind"; \
	  done; \
	  if [ -z "$$missing" ]; then \
	    echo "eco-probes $$name: PASS, test $$test fails with $$expected"; \
	  else \
	    echo "eco-probes $$name: FAIL, test $$test lacks$$missing (log $$log)"; failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-probes, $(GRADE): FAIL ($${failed# })"; exit 1; fi; \
	echo "eco-probes, $(GRADE): PASS, $(words $(ECO_PROBES)) probes"

# Register port tests on one RTL folder, by default the grade's patched copy.
# A run passes when the simulator exits with 0, the log ends with REG PORT PASS
# and BENCH PASS and no line says REG PORT FAIL. reg-port-tests-before passes only when every
# test fails on REG_PORT_BEFORE_RTL after a clean startup, by default release
# 1.4's RTL (the frozen RTL with the CHANGED patch alone); a crash, a missing
# file or a bench that stops early fails it. reg-port-probes runs the tests on
# bad copies of the patched RTL, each of which must fail.
REG_PORT_DIR := $(BUILD_DIR)/reg_port
REG_PORT_RTL ?= $(ECO_SRC)/rtl
REG_PORT_RELEASE_1_4 := $(REG_PORT_DIR)/release_1_4
REG_PORT_BEFORE_RTL ?= $(REG_PORT_RELEASE_1_4)/rtl
REG_PORT_PROBES := $(sort $(wildcard tests/reg_port/probes/*.patch))
REG_PORT_TESTS := ack_fall_request short_reg_reset clk_reset_write short_clk_reset
REG_PORT_PERIOD_NS ?= $(ECO_PERIOD_NS)

reg_port_files = { echo $(2)/mvs_pkg.sv; ls $(2)/*.sv | grep -v '/mvs_pkg.sv$$'; ls tb/models/*; \
  echo tests/reg_port/reg_port_tb.sv; } > $(REG_PORT_DIR)/$(1).f

# $(1) names the file list, $(2) the RTL folder and $(3) the verdict that
# each test must reach, pass or fail
define reg_port_runs
	@failed=""; \
	for test in $(REG_PORT_TESTS); do \
	  log=$(REG_PORT_DIR)/$(1)_$$test.log; \
	  start=$$(date +%s.%N); \
	  status=0; \
	  $(MAKE) -s -f tools/sim.mk sim-run SIM_FILES=$(REG_PORT_DIR)/$(1).f SIM_TOP=reg_port_tb \
	    SIM_ARGS="+test=$$test +period_ns=$(REG_PORT_PERIOD_NS)" SIM_LOG=$$log || status=$$?; \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	  trials=$$(grep -h '^reg_port: [0-9]* trials, ' $$log | sed 's/^reg_port: //'); \
	  last=$$(tail -n 1 $$log); \
	  outcome=$$(grep '^REG PORT ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ "$$outcome" = "REG PORT PASS" ] \
	    && ! grep -q 'REG PORT FAIL' $$log; then \
	    verdict=pass; \
	  elif [ "$$last" = "BENCH FAIL" ] && case "$$outcome" in "REG PORT FAIL: "*[0-9]" trials failed") true;; *) false;; esac \
	    && grep -q '^startup 0: .*: pass$$' $$log && ! grep -q 'REG PORT PASS' $$log; then \
	    verdict=fail; \
	  else \
	    verdict="no verdict, exit $$status"; \
	  fi; \
	  echo "reg-port $$test on $(2): $$verdict ($${trials:-no trials}, $$seconds s, log $$log)"; \
	  if [ "$$verdict" != $(3) ]; then \
	    grep -h 'REG PORT FAIL' $$log | head -3; \
	    failed="$$failed $$test"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL ($${failed# } did not $(3))"; exit 1; fi; \
	echo "$@: PASS, $(words $(REG_PORT_TESTS)) tests $(3) on $(2)"
endef

.PHONY: reg-port-tests reg-port-tests-before
reg-port-tests: $(if $(filter $(ECO_SRC)/rtl,$(REG_PORT_RTL)),eco-source)
	mkdir -p $(REG_PORT_DIR)
	$(call reg_port_files,tests,$(REG_PORT_RTL))
	$(call reg_port_runs,tests,$(REG_PORT_RTL),pass)

$(REG_PORT_RELEASE_1_4)/.applied: eco/rtl.patch $(RTL_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	patch --quiet --strip=1 --directory=$(@D) < eco/rtl.patch
	touch $@

reg-port-tests-before: $(if $(filter $(REG_PORT_RELEASE_1_4)/rtl,$(REG_PORT_BEFORE_RTL)),$(REG_PORT_RELEASE_1_4)/.applied)
	@test -n "$(REG_PORT_BEFORE_RTL)" || { echo "$@: FAIL, REG_PORT_BEFORE_RTL is not set"; exit 1; }
	mkdir -p $(REG_PORT_DIR)
	$(call reg_port_files,before,$(REG_PORT_BEFORE_RTL))
	$(call reg_port_runs,before,$(REG_PORT_BEFORE_RTL),fail)

# The same tests on the grade's ECO netlist, with the cells' models and no timing.
REG_PORT_NETLIST ?= $(ECO_FINAL_NETLIST)
.PHONY: reg-port-netlist
reg-port-netlist: $(CELL_MODELS)
	@test -s $(REG_PORT_NETLIST) || { echo "$@: FAIL, no netlist $(REG_PORT_NETLIST)"; exit 1; }
	mkdir -p $(REG_PORT_DIR)
	{ echo $(CELL_MODELS); ls tb/models/fakeram_*.v; echo $(REG_PORT_NETLIST); \
	  echo tests/reg_port/reg_port_tb.sv; } > $(REG_PORT_DIR)/netlist.f
	$(call reg_port_runs,netlist,$(REG_PORT_NETLIST),pass)

# A probe passes when at least one test ends with its own FAIL line on the bad
# copy and none ends without a verdict.
.PHONY: reg-port-probes
reg-port-probes: eco-source
	@failed=""; \
	for probe in $(REG_PORT_PROBES); do \
	  name=$$(basename $$probe .patch); \
	  dir=$(REG_PORT_DIR)/probes/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r $(ECO_SRC)/rtl $$dir/; \
	  if ! patch --quiet --strip=1 --directory=$$dir < $$probe; then \
	    echo "reg-port-probes $$name: FAIL, $$probe does not apply"; failed="$$failed $$name"; continue; \
	  fi; \
	  $(MAKE) --no-print-directory reg-port-tests REG_PORT_RTL=$$dir/rtl REG_PORT_DIR=$$dir > $$dir/runs.log 2>&1; \
	  caught=$$(grep -c '^reg-port .*: fail (' $$dir/runs.log); \
	  if [ $$caught -gt 0 ] && ! grep -q '^reg-port .*: no verdict' $$dir/runs.log; then \
	    echo "reg-port-probes $$name: PASS, $$caught of $(words $(REG_PORT_TESTS)) tests fail"; \
	  else \
	    echo "reg-port-probes $$name: FAIL, $$caught tests fail (log $$dir/runs.log)"; failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -z "$(REG_PORT_PROBES)" ]; then echo "reg-port-probes: FAIL, no probe"; exit 1; fi; \
	if [ -n "$$failed" ]; then echo "reg-port-probes, $(GRADE): FAIL ($${failed# })"; exit 1; fi; \
	echo "reg-port-probes, $(GRADE): PASS, $(words $(REG_PORT_PROBES)) probes"

# The ECO design files name the grade's patched copy; they are generated by
# scripts/eco_design.py, and this target fails when a committed one differs.
.PHONY: eco-designs
eco-designs:
	$(PYTHON) scripts/eco_design.py mvs_engine 0.889 | diff - designs/mvs_engine_eco.json
	$(PYTHON) scripts/eco_design.py mvs_engine_fast 0.8 | diff - designs/mvs_engine_fast_eco.json

# placement picture by unit, and the routed layout
PICTURE_DIR ?= $(BUILD_DIR)/pictures
pictures: $(FINAL_DEF)
	mkdir -p $(PICTURE_DIR)
	$(PYTHON) scripts/unit_cells.py $(FINAL_NETLIST) --instances $(PICTURE_DIR)/units.txt --csv $(PICTURE_DIR)/units.csv
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) scripts/placement_picture.py $(FINAL_DEF) $(PICTURE_DIR)/units.txt $(PICTURE_DIR)/placement.png
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) PICTURE=$(PICTURE_DIR)/routing.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  PICTURE_RESOLUTION=0.5 $(OPENROAD) -exit -no_splash scripts/layout_picture.tcl

ci:
	SCAN_EN_FREE=0 $(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/function
	$(MAKE) place
	$(MAKE) equivalence-rtl
	$(MAKE) equivalence-place
	$(MAKE) equivalence-gating
	$(MAKE) signoff-early
	$(MAKE) check-floorplan
	$(MAKE) eco-source
	SCAN_EN_FREE=0 $(SIGNOFF) run $(ECO_CONFIG) --only design,bench --out $(SIGNOFF_DIR)/eco_function
	$(MAKE) eco-bench
	$(MAKE) eco-probes
	$(MAKE) reg-port-tests
	$(MAKE) reg-port-tests-before
	$(MAKE) reg-port-probes
