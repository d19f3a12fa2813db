# ============================================================================
# ci.mk  Checks run on every landing
# ============================================================================

.PHONY: ci ci-function ci-flow ci-early ci-equiv ci-checks

CI              := build/ci
CI_FUNCTION     ?= lock,design,bench,mutants

# $(call whole_check,TARGET,PREFIX) runs a make target as one item and gates
# its result on signoff/pending
whole_check = mkdir -p $(CI); \
  $(MAKE) --no-print-directory $(1) >$(CI)/$(1).log 2>&1; status=$$?; \
  if [ $$status -eq 0 ]; then echo "PASS  $(1)" >$(CI)/$(1).report; \
  else tail -n 20 $(CI)/$(1).log; echo "FAIL  $(1)  see $(CI)/$(1).log" >$(CI)/$(1).report; fi; \
  scripts/pending_gate.sh $(2) $(CI)/$(1).report $$status

ci: ci-function ci-flow ci-early ci-equiv ci-checks
	@echo "ci: every check passed or is listed in signoff/pending"

# Function: bench, mutants and design descriptions
ci-function:
	@mkdir -p $(CI)
	$(SIGNOFF) run signoff/ostracod_arb.toml -j $(THREADS) --only $(CI_FUNCTION) --out $(CI)/signoff_ostracod_arb_function
	$(SIGNOFF) run signoff/ring_stop.toml -j $(THREADS) --only lock,design --out $(CI)/signoff_ring_stop_function

# Flow at full size, as far as each level goes
ci-flow:
	$(MAKE) --no-print-directory ring_stop
	$(MAKE) --no-print-directory ostracod_arb

ci-early: ci-flow
	$(MAKE) --no-print-directory early-ring_stop early-ostracod_arb

ci-equiv: ci-flow
	@$(call whole_check,equiv-ring_stop,checks)
	@$(call whole_check,equiv-ostracod_arb,checks)

ci-checks: ci-flow
	@$(MAKE) --no-print-directory check-floorplan-ring_stop >/dev/null 2>&1; \
	  scripts/pending_gate.sh floorplan-ring_stop build/checks/floorplan/ring_stop/report.txt $$?
	@$(MAKE) --no-print-directory check-floorplan-ostracod_arb >/dev/null 2>&1; \
	  scripts/pending_gate.sh floorplan-ostracod_arb build/checks/floorplan/ostracod_arb/report.txt $$?
	@$(call whole_check,scan-ring_stop,checks)
	@$(call whole_check,scan-ostracod_arb,checks)
	@$(call whole_check,xcheck-ring_stop,checks)
	@$(call whole_check,xcheck-ostracod_arb,checks)
