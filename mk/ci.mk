# ============================================================================
# ci.mk  Checks run on every landing
# ============================================================================

.PHONY: ci ci-lanes ci-function ci-flow-stop ci-flow-top ci-stop ci-top ci-top-checks ci-flat

CI              := build/ci
CI_FUNCTION     ?= lock,design,bench,coverage,mutants
CI_STOP_FUNCTION := lock,design,coverage
CI_LAYOUT       := constrained,sdc,placement,macros,grid,routing,slack

# $(call whole_check,TARGET,PREFIX[,SETTINGS]) runs a make target as one item
# and gates its result on signoff/pending. Each item's seconds go to
# times.txt.
whole_check = mkdir -p $(CI); started=$$(date +%s); \
  $(MAKE) -j1 --no-print-directory $(1) $(3) >$(CI)/$(1).log 2>&1; status=$$?; \
  echo "$(1) $$(( $$(date +%s) - started )) s" >> $(CI)/times.txt; \
  if [ $$status -eq 0 ]; then echo "PASS  $(1)" >$(CI)/$(1).report; \
  else tail -n 20 $(CI)/$(1).log; echo "FAIL  $(1)  see $(CI)/$(1).log" >$(CI)/$(1).report; fi; \
  scripts/pending_gate.sh $(2) $(CI)/$(1).report $$status || echo $(1) >> $(CI)/failed

# $(call own_check,TARGET,PREFIX,REPORT[,SETTINGS]) runs a check that writes
# its own PASS and FAIL lines, and gates each line on signoff/pending
own_check = mkdir -p $(CI); started=$$(date +%s); \
  $(MAKE) -j1 --no-print-directory $(1) $(4) >$(CI)/$(1).log 2>&1; status=$$?; \
  echo "$(1) $$(( $$(date +%s) - started )) s" >> $(CI)/times.txt; \
  scripts/pending_gate.sh $(2) $(3) $$status || echo $(1) >> $(CI)/failed

# A check that fails is listed in $(CI)/failed and the others still run;
# CI fails at the end. $(call timed,NAME,COMMAND) runs a step that stops CI
# at once, since the checks after it need its result.
timed = mkdir -p $(CI); started=$$(date +%s); $(2); status=$$?; \
  echo "$(1) $$(( $$(date +%s) - started )) s" >> $(CI)/times.txt; exit $$status

# ============================================================================
# Lanes
# ============================================================================
# Threads of the 15 cores, by lane:
#   0 to the stop's flow end        function 6, stop flow 8
#   stop flow to top flow end       top flow 8, then function 6 or the stop's checks 6
#   after the top's flow            flat timing 8, the top's other checks 4
# The top reads the stop's views, so its flow follows the stop's. The stop's
# checks wait for the function checks, to keep within the cores, and run
# beside the top's flow. The top's checks follow the stop's, which write the
# stop's netlist that the top's scan check reads too.
ci:
	@mkdir -p $(CI); rm -f $(CI)/times.txt $(CI)/failed
	@started=$$(date +%s); $(MAKE) --no-print-directory -j 4 ci-lanes; status=$$?; \
	  echo "ci $$(( $$(date +%s) - started )) s" >> $(CI)/times.txt; cat $(CI)/times.txt; exit $$status
	@if [ -s $(CI)/failed ]; then echo "ci: failed: $$(tr '\n' ' ' < $(CI)/failed)"; exit 1; fi
	@echo "ci: every check passed or is listed in signoff/pending"

ci-lanes: ci-function ci-flow-stop ci-flow-top ci-stop ci-top
ci-flow-top: ci-flow-stop
ci-stop: ci-function ci-flow-stop
ci-top: ci-flow-top ci-stop

# Function: bench, coverage, mutants and design descriptions
ci-function:
	@$(call timed,function-ostracod_arb,$(SIGNOFF) run signoff/ostracod_arb.toml -j 6 --only $(CI_FUNCTION) \
	  --out $(CI)/signoff_ostracod_arb_function)
	@$(call timed,function-ring_stop,$(SIGNOFF) run signoff/ring_stop.toml -j 6 --only $(CI_STOP_FUNCTION) \
	  --out $(CI)/signoff_ring_stop_function)

# Flow at full size: the stop through GDS, the top as far as it goes
ci-flow-stop:
	@$(call timed,ring_stop,$(MAKE) -j1 --no-print-directory ring_stop)

ci-flow-top:
	@$(call whole_check,ostracod_arb,flow)

# ============================================================================
# Checks of the stop, beside the top's flow
# ============================================================================
# The layout sign-off subset judges the stop's constraints, legality, supplies,
# routes and slack; the flow gate holds the finished stop to the flow's own
# pass conditions and reports, and the view check its timing views to the
# corners' order of clock-to-output.
ci-stop:
	@$(call timed,layout-ring_stop,$(SIGNOFF) run signoff/ring_stop.toml -j 6 --only $(CI_LAYOUT) \
	  --out $(CI)/signoff_ring_stop_layout)
	@$(call own_check,flow-gate-ring_stop,flow-gate-ring_stop,$(FLOW_GATE)/ring_stop/report.txt,FLOW_GATE_JOBS=3)
	@$(call timed,early-ring_stop,$(MAKE) -j1 --no-print-directory early-ring_stop THREADS=6)
	@$(call whole_check,equiv-ring_stop,checks)
	@$(call own_check,check-floorplan-ring_stop,floorplan-ring_stop,build/checks/floorplan/ring_stop/report.txt)
	@$(call own_check,check-layout-targets-ring_stop,layout-targets-ring_stop, \
	  build/checks/layout_targets/ring_stop/report.txt)
	@$(call whole_check,scan-ring_stop,checks)
	@$(call whole_check,xcheck-ring_stop,checks)
	@$(call own_check,check-view-corners-ring_stop,view-corners,$(VIEW_CORNERS)/ring_stop.txt)

# ============================================================================
# Checks of the top, after its flow
# ============================================================================
# The top's layout sign-off subset is left to the whole sign-off run: its
# routing check alone outlasts CI. The flow gate fails on every class that
# CI must catch there, from the finished database and the flow's reports.
# The divided clock check holds cfg_clk's latency and hold at FF in a session
# with both corners, as the flow repairs, to a session with FF alone.
ci-top:
	@$(MAKE) --no-print-directory -j 2 ci-top-checks ci-flat

ci-top-checks:
	@$(call whole_check,early-ostracod_arb,flow,THREADS=4)
	@$(call own_check,flow-gate-ostracod_arb,flow-gate-ostracod_arb,$(FLOW_GATE)/ostracod_arb/report.txt,FLOW_GATE_JOBS=2)
	@$(call whole_check,equiv-ostracod_arb,checks)
	@$(call own_check,check-floorplan-ostracod_arb,floorplan-ostracod_arb, \
	  build/checks/floorplan/ostracod_arb/report.txt)
	@$(call own_check,check-layout-targets-ostracod_arb,layout-targets-ostracod_arb, \
	  build/checks/layout_targets/ostracod_arb/report.txt)
	@$(call whole_check,scan-ostracod_arb,checks)
	@$(call whole_check,xcheck-ostracod_arb,checks)
	@$(call own_check,check-divided-clock-ostracod_arb,divided-clock,$(DIVCLK)/ostracod_arb/report.txt)

# Timing of the top with its eight stops read flat, every mode and corner
ci-flat:
	@$(call whole_check,flat-timing,checks)
