# ============================================================================
# ci.mk  Checks run on every landing
# ============================================================================

.PHONY: ci ci-function ci-flow ci-layout ci-early ci-equiv ci-checks ci-flat

CI              := build/ci
CI_FUNCTION     ?= lock,design,bench,coverage,mutants
CI_LAYOUT       := constrained,sdc,placement,macros,grid,routing,slack

# $(call whole_check,TARGET,PREFIX) runs a make target as one item and gates
# its result on signoff/pending
whole_check = mkdir -p $(CI); \
  $(MAKE) --no-print-directory $(1) >$(CI)/$(1).log 2>&1; status=$$?; \
  if [ $$status -eq 0 ]; then echo "PASS  $(1)" >$(CI)/$(1).report; \
  else tail -n 20 $(CI)/$(1).log; echo "FAIL  $(1)  see $(CI)/$(1).log" >$(CI)/$(1).report; fi; \
  scripts/pending_gate.sh $(2) $(CI)/$(1).report $$status

# The function checks and the flow run side by side, 6 and 8 threads
ci:
	$(MAKE) --no-print-directory -j 2 ci-function ci-flow
	$(MAKE) --no-print-directory ci-layout ci-early ci-equiv ci-checks ci-flat
	@echo "ci: every check passed or is listed in signoff/pending"

# Function: bench, coverage, mutants and design descriptions
ci-function:
	@mkdir -p $(CI)
	$(SIGNOFF) run signoff/ostracod_arb.toml -j 6 --only $(CI_FUNCTION) --out $(CI)/signoff_ostracod_arb_function
	$(SIGNOFF) run signoff/ring_stop.toml -j 6 --only lock,design,coverage --out $(CI)/signoff_ring_stop_function

# Flow at full size: the stop through GDS, the top as far as it goes
ci-flow:
	$(MAKE) --no-print-directory ring_stop
	@$(call whole_check,ostracod_arb,flow)

# Constraints, legality, supplies, routes and slack of each routed level
ci-layout:
	$(SIGNOFF) run signoff/ring_stop.toml -j $(THREADS) --only $(CI_LAYOUT) --out $(CI)/signoff_ring_stop_layout
	@$(call whole_check,layout-ostracod_arb,flow)

# The top's routing check on its full DEF is long, so it is bounded to keep CI
# inside its time; a check cut short fails and stays listed as open
layout-ostracod_arb:
	test -s build/ostracod_arb/final.def
	timeout 2700 $(SIGNOFF) run signoff/ostracod_arb.toml -j $(THREADS) --only $(CI_LAYOUT) --out $(CI)/signoff_ostracod_arb_layout

ci-early:
	$(MAKE) --no-print-directory early-ring_stop
	@$(call whole_check,early-ostracod_arb,flow)

ci-equiv:
	@$(call whole_check,equiv-ring_stop,checks)
	@$(call whole_check,equiv-ostracod_arb,checks)

ci-checks:
	@$(MAKE) --no-print-directory check-floorplan-ring_stop >/dev/null 2>&1; \
	  scripts/pending_gate.sh floorplan-ring_stop build/checks/floorplan/ring_stop/report.txt $$?
	@$(MAKE) --no-print-directory check-floorplan-ostracod_arb >/dev/null 2>&1; \
	  scripts/pending_gate.sh floorplan-ostracod_arb build/checks/floorplan/ostracod_arb/report.txt $$?
	@$(MAKE) --no-print-directory check-layout-targets-ring_stop >/dev/null 2>&1; \
	  scripts/pending_gate.sh layout-targets-ring_stop build/checks/layout_targets/ring_stop/report.txt $$?
	@$(MAKE) --no-print-directory check-layout-targets-ostracod_arb >/dev/null 2>&1; \
	  scripts/pending_gate.sh layout-targets-ostracod_arb build/checks/layout_targets/ostracod_arb/report.txt $$?
	@$(call whole_check,scan-ring_stop,checks)
	@$(call whole_check,scan-ostracod_arb,checks)
	@$(call whole_check,xcheck-ring_stop,checks)
	@$(call whole_check,xcheck-ostracod_arb,checks)

# Timing of the top with its eight stops read flat, every mode and corner
ci-flat:
	@$(call whole_check,flat-timing,checks)
