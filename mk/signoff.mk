# ============================================================================
# signoff.mk  Whole sign-off of every level and the project's own checks
# ============================================================================

.PHONY: signoff signoff-ring_stop signoff-ostracod_arb own-checks

# One whole sign-off at a time: the stop first, since the top reads its views
# Each step runs even when one before it fails; make fails at the end if any did.
# The top is made by a make of its own after the stop's, since its synthesis
# reads the stop's timing view only if that exists when make reads its rules.
signoff:
	$(MAKE) --no-print-directory ring_stop
	$(MAKE) --no-print-directory ostracod_arb
	@status=0; \
	  $(MAKE) --no-print-directory signoff-ring_stop || status=1; \
	  $(MAKE) --no-print-directory signoff-ostracod_arb || status=1; \
	  $(MAKE) --no-print-directory -k own-checks || status=1; \
	  exit $$status

# SIGNOFF_FLAGS=--record writes each whole run's figures to runs/signoff.csv;
# SIGNOFF_JOBS sets sign-off's parallel jobs apart from the flow's threads
SIGNOFF_FLAGS   ?=
SIGNOFF_JOBS    ?= $(THREADS)

signoff-ring_stop:
	$(SIGNOFF) run signoff/ring_stop.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-ostracod_arb:
	$(SIGNOFF) run signoff/ostracod_arb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Each own check runs even when one before it fails; a check that writes
# PASS and FAIL lines, and flat timing, are gated on signoff/pending.
own-checks:
	@status=0; \
	  $(MAKE) --no-print-directory -k equiv check-floorplan-ring_stop check-floorplan-ostracod_arb \
	    check-layout-targets-ring_stop check-layout-targets-ostracod_arb checks \
	    cell-kinds-ring_stop cell-kinds-ostracod_arb mutants-own check-stop-feed || status=1; \
	  mkdir -p build/checks; \
	  $(MAKE) --no-print-directory flat-timing > build/checks/flat_timing.log 2>&1; flat=$$?; \
	  if [ $$flat -eq 0 ]; then echo "PASS  flat-timing" > build/checks/flat_timing.report; \
	  else tail -n 5 build/checks/flat_timing.log; echo "FAIL  flat-timing  see build/checks/flat_timing.log" > build/checks/flat_timing.report; fi; \
	  scripts/pending_gate.sh checks build/checks/flat_timing.report $$flat || status=1; \
	  $(MAKE) --no-print-directory flow-gate-ring_stop >/dev/null 2>&1; \
	  scripts/pending_gate.sh flow-gate-ring_stop $(FLOW_GATE)/ring_stop/report.txt $$? || status=1; \
	  $(MAKE) --no-print-directory flow-gate-ostracod_arb >/dev/null 2>&1; \
	  scripts/pending_gate.sh flow-gate-ostracod_arb $(FLOW_GATE)/ostracod_arb/report.txt $$? || status=1; \
	  exit $$status
