# ============================================================================
# signoff.mk  Whole sign-off of every level and the project's own checks
# ============================================================================

.PHONY: signoff signoff-ring_stop signoff-ostracod_arb signoff-ring_stop_eco signoff-ostracod_arb_eco \
        own-checks own-checks-eco

# Both revisions of both levels are built and the four whole sign-offs run,
# never two at a time: each revision's stop before its top, since the top
# reads the stop's views and its levels check the stop's PASS. The ECO
# revision's top is signed off before the base's, whose build it starts from,
# so that the revision shipped is judged first. Builds go on beside the
# sign-offs where their inputs are ready: the base top's build beside the
# stop's ECO and both stop sign-offs, and the own checks beside the ECO top's
# sign-off. Each step runs even when one before it fails; make fails at the
# end if any did. The base top is made by a make of its own after the
# stop's, since its synthesis reads the stop's timing view only if that
# exists when make reads its rules. The ECO starts from the routed bases.
# A sign-off beside a build runs SIGNOFF_SIDE_JOBS jobs, so that the two stay
# within the machine's cores. The own checks' output goes to
# build/checks/own_checks.log, and its last lines are shown at the end.
SIGNOFF_SIDE_JOBS ?= 6
signoff:
	$(MAKE) --no-print-directory ring_stop
	@status=0; mkdir -p build/checks; \
	  $(MAKE) --no-print-directory ostracod_arb & top=$$!; \
	  $(MAKE) --no-print-directory eco-ring_stop || status=1; \
	  ( s=0; \
	    $(MAKE) --no-print-directory signoff-ring_stop_eco SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) || s=1; \
	    $(MAKE) --no-print-directory signoff-ring_stop SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) || s=1; \
	    exit $$s ) & stop=$$!; \
	  wait $$top || status=1; \
	  $(MAKE) --no-print-directory eco-ostracod_arb || status=1; \
	  wait $$stop || status=1; \
	  ( s=0; \
	    $(MAKE) --no-print-directory -k own-checks || s=1; \
	    $(MAKE) --no-print-directory -k own-checks-eco || s=1; \
	    exit $$s ) > build/checks/own_checks.log 2>&1 & own=$$!; \
	  $(MAKE) --no-print-directory signoff-ostracod_arb_eco || status=1; \
	  $(MAKE) --no-print-directory signoff-ostracod_arb || status=1; \
	  wait $$own || { status=1; echo "own checks failed: build/checks/own_checks.log"; }; \
	  tail -n 40 build/checks/own_checks.log; \
	  exit $$status

# SIGNOFF_FLAGS=--record writes each whole run's figures to runs/signoff.csv;
# SIGNOFF_JOBS sets sign-off's parallel jobs apart from the flow's threads.
# A configuration with no row in signoff/pending runs with --release, which
# allows nothing open and compares the figures with the recorded run, unless
# this run writes the record. One with a row in signoff/pending cannot run
# with --release, and records its figures (SIGNOFF_RECORD_OPEN=no leaves
# them unrecorded).
SIGNOFF_FLAGS       ?=
SIGNOFF_JOBS        ?= $(THREADS)
SIGNOFF_RECORD_OPEN ?= yes
signoff_release  = $(if $(filter --record,$(SIGNOFF_FLAGS)),,$(if $(shell grep -sqE '^$(1):' signoff/pending && echo open),$(if $(filter yes,$(SIGNOFF_RECORD_OPEN)),--record),--release))

signoff-ring_stop signoff-ostracod_arb signoff-ring_stop_eco signoff-ostracod_arb_eco: signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(call signoff_release,$*)

# Each own check runs even when one before it fails; a check that writes
# PASS and FAIL lines, and flat timing, are gated on signoff/pending.
own-checks:
	@status=0; \
	  $(MAKE) --no-print-directory -k equiv check-floorplan-ring_stop check-floorplan-ostracod_arb \
	    check-layout-targets-ring_stop check-layout-targets-ostracod_arb checks \
	    cell-kinds-ring_stop cell-kinds-ostracod_arb mutants-own check-stop-feed check-view-corners-ring_stop \
	    check-divided-clock-ostracod_arb || status=1; \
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

# Own checks of the ECO revision: its netlists proved equal to the frozen
# ones, its supply wires against the base's, the ECO'd stop's timing views
# by corner, the ECO'd top's divided clock at FF, the hand-off views of both
# revisions built and checked, and flat timing of the ECO'd top with the ECO'd
# stop at the ECO's period, gated on signoff/pending
own-checks-eco:
	@status=0; \
	  $(MAKE) --no-print-directory -k equiv-eco check-grid-frozen-ring_stop check-grid-frozen-ostracod_arb \
	    check-view-corners-ring_stop_eco check-divided-clock-ostracod_arb_eco handoff || status=1; \
	  mkdir -p build/checks; \
	  $(MAKE) --no-print-directory flat-timing-eco > build/checks/flat_timing_eco.log 2>&1; flat=$$?; \
	  if [ $$flat -eq 0 ]; then echo "PASS  flat-timing-eco" > build/checks/flat_timing_eco.report; \
	  else tail -n 5 build/checks/flat_timing_eco.log; \
	    echo "FAIL  flat-timing-eco  see build/checks/flat_timing_eco.log" > build/checks/flat_timing_eco.report; fi; \
	  scripts/pending_gate.sh checks build/checks/flat_timing_eco.report $$flat || status=1; \
	  exit $$status
