# ============================================================================
# mutants_own.mk  Top mutant survivors applied to every stop copy
# ============================================================================

.PHONY: mutants-own

# The top's mutant check mutates one copy of the flattened stop. The stop is
# built once, so each survivor is also applied to the stop module, in all
# eight copies, and must be caught by the top bench. The unchanged RTL runs
# first and must pass every run.
MUTANTS_OWN_OUT   ?= build/mutants_own
MUTANTS_OWN_CASES ?= none $(sort $(wildcard tests/cases/mutants_own/*.patch))

mutants-own:
	scripts/mutants_own.sh $(MUTANTS_OWN_OUT) $(MUTANTS_OWN_CASES)
