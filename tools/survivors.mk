# proofs that the surviving mutants change no output, run by gatesyn and eqcheck
MUTANT_PROOF_DIR ?= build/mutant_proofs
MUTANT_PROOF_THREADS ?= 4
MUTANT_PROOF_WALL ?= 300
MUTANT_PROOF_SCRIPT := tools/eqcheck/survivors/prove.sh
MUTANT_PROOF_LIBS = $(GATING_EQ_LIB_FILES)

# The three survivors have to prove equivalent. plane5_select is the same
# stuck select on plane 5, which the testbench catches, and has to be found to
# differ. The module runs show why survivors 2 and 26 are proved in a scope
# wider than their module: there the module's own outputs differ.
MUTANT_PROOFS := survivor_2 survivor_26 survivor_98 plane5_select
MUTANT_MODULE_RUNS := survivor_2_module survivor_26_module

mutant_patch_survivor_2 := survivor_2
mutant_top_survivor_2 := ncc_scope
mutant_scope_survivor_2 := tests/survivors/ncc_scope.sv
mutant_wall_survivor_2 := 1200
mutant_expect_survivor_2 := 0

mutant_patch_survivor_26 := survivor_26
mutant_top_survivor_26 := fetch_scope
mutant_scope_survivor_26 := tests/survivors/fetch_scope.sv
mutant_wall_survivor_26 := 1200
mutant_expect_survivor_26 := 0

mutant_patch_survivor_98 := survivor_98
mutant_top_survivor_98 := candidate_gen
mutant_wall_survivor_98 := 1200
mutant_expect_survivor_98 := 0

mutant_patch_plane5_select := plane5_select
mutant_top_plane5_select := candidate_gen
mutant_expect_plane5_select := 1

mutant_patch_survivor_2_module := survivor_2
mutant_top_survivor_2_module := ncc_accum
mutant_expect_survivor_2_module := 1

mutant_patch_survivor_26_module := survivor_26
mutant_top_survivor_26_module := source_fetch
mutant_expect_survivor_26_module := 1

.PHONY: mutant-proofs mutant-module-runs $(addprefix mutant-proof-,$(MUTANT_PROOFS) $(MUTANT_MODULE_RUNS))

# This file is read ahead of synth.mk, whose variables only the recipes use.
$(addprefix mutant-proof-,$(MUTANT_PROOFS) $(MUTANT_MODULE_RUNS)): mutant-proof-%: design.json $(wildcard rtl/*.sv) \
    $(wildcard tools/eqcheck/survivors/* tests/survivors/*) tools/eqcheck/unit_words.tcl
	@mkdir -p $(MUTANT_PROOF_DIR)
	@rm -f $(MUTANT_PROOF_DIR)/$*.status
	bash $(MUTANT_PROOF_SCRIPT) $(MUTANT_PROOF_DIR)/$* tests/survivors/$(mutant_patch_$*).patch \
	  $(mutant_top_$*) $(or $(mutant_wall_$*),$(MUTANT_PROOF_WALL)) $(MUTANT_PROOF_THREADS) $(mutant_scope_$*) \
	  -- $(MUTANT_PROOF_LIBS) > $(MUTANT_PROOF_DIR)/$*.log 2>&1; status=$$?; cat $(MUTANT_PROOF_DIR)/$*.log; \
	  echo "$* $$status $(mutant_expect_$*)" > $(MUTANT_PROOF_DIR)/$*.status; \
	  echo "$*: exit $$status, expected $(mutant_expect_$*)"; test $$status -eq $(mutant_expect_$*)

# every run goes ahead, also after one has failed
define mutant_summary
	@status=0; for name in $(1); do \
	  $(MAKE) --no-print-directory mutant-proof-$$name || status=1; done; \
	  echo "name, exit, expected exit:"; \
	  for name in $(1); do cat $(MUTANT_PROOF_DIR)/$$name.status 2>/dev/null || echo "$$name none"; done; \
	  exit $$status
endef

mutant-proofs:
	$(call mutant_summary,$(MUTANT_PROOFS))

mutant-module-runs:
	$(call mutant_summary,$(MUTANT_MODULE_RUNS))
