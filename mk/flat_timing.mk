# ============================================================================
# flat_timing.mk  Timing of the top with its stops read flat
# ============================================================================

.PHONY: flat-timing flat-timing-sessions test-flat-timing

FLAT             := build/flat_timing
FLAT_SCRIPT      := scripts/flat_timing.tcl
FLAT_TOP         ?= build/ostracod_arb
FLAT_STOP        ?= build/ring_stop
FLAT_CORNERS     := SS TT FF

# Sessions are named PERIOD/LEVEL-MODE-CORNER. The top with every stop flat
# is timed in both modes at the revision's period (FLAT_PERIOD: 869.5 ps for
# the base, 833 ps for the ECO), which decides, and in its functional mode at
# each period of FLAT_EXTRA_PERIODS for comparison only (the base at the ECO's
# 833 ps). The top alone and the stop alone are timed beside them for
# comparison. Shift mode runs at its SDC's own 10 ns whatever the period. Each
# flat session counts its port budgets from the reference register of the top
# alone (top-*) in the same mode and corner.
FLAT_PERIOD        ?= 869.5
FLAT_EXTRA_PERIODS ?= 833
FLAT_SESSIONS    := $(foreach corner,$(FLAT_CORNERS),$(FLAT_PERIOD)/flat-func-$(corner) \
                      $(FLAT_PERIOD)/flat-shift-$(corner) $(FLAT_PERIOD)/top-func-$(corner) \
                      $(FLAT_PERIOD)/top-shift-$(corner) $(FLAT_PERIOD)/stop-func-$(corner) \
                      $(FLAT_PERIOD)/stop-shift-$(corner) \
                      $(foreach period,$(FLAT_EXTRA_PERIODS),$(period)/flat-func-$(corner) \
                        $(period)/top-func-$(corner) $(period)/stop-func-$(corner)))
FLAT_GATING      := $(filter $(FLAT_PERIOD)/flat-%,$(FLAT_SESSIONS))

# One corner loaded per session, so that generated clocks keep that corner's
# latency, and two sessions of 4 threads at a time
$(FLAT)/%/summary.txt test-flat-timing: THREADS := 4

flat_env = export FLAT_TOP_NETLIST=$(FLAT_TOP)/final.v FLAT_TOP_SPEF=$(FLAT_TOP)/final.spef \
                  FLAT_STOP_NETLIST=$(FLAT_STOP)/final.v FLAT_STOP_SPEF=$(FLAT_STOP)/final.spef \
                  FLAT_STOP_VIEWS=$(FLAT_STOP)/views;

# Level, mode and corner from a session's name
flat_word  = $(word $(2),$(subst -, ,$(notdir $(1))))
flat_level = $(if $(filter stop,$(1)),ring_stop,$(if $(filter top,$(1)),top_alone,ostracod_arb))

# The top alone's session in the same period, mode and corner
flat_alone = $(dir $(1))$(subst flat-,top-,$(notdir $(1)))

$(foreach session,$(foreach name,$(FLAT_SESSIONS),$(if $(findstring /flat-,$(name)),$(name))),$(eval $(FLAT)/$(session)/summary.txt: $(FLAT)/$(call flat_alone,$(session))/summary.txt))

# The netlists and extractions are not prerequisites, so that this check
# never starts a layout run, and a missing one fails the session. A session that
# fails still leaves its summary and exit status for the table.
$(FLAT)/%/summary.txt: FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@( $(flat_env) export FLAT_LEVEL=$(call flat_level,$(call flat_word,$*,1)) \
	     FLAT_MODE=$(call flat_word,$*,2) FLAT_CORNER=$(call flat_word,$*,3) CLOCK_PERIOD=$(patsubst %/,%,$(dir $*)) \
	     FLAT_REFERENCE=$(FLAT)/$(call flat_alone,$*)/reference.txt FLAT_OUT=$(@D); \
	   $(call layout,$(FLAT_SCRIPT),$(@D)/flat_timing.log) ) >/dev/null; echo $$? > $(@D)/status
	@test -s $@ || echo "FAIL  run           no summary, see $(@D)/flat_timing.log" > $@
	@echo "$*: exit $$(cat $(@D)/status)"

flat-timing-sessions: $(FLAT_SESSIONS:%=$(FLAT)/%/summary.txt)

# ============================================================================
# Table
# ============================================================================
# The top and the stop alone, and the flat sessions at other periods than the
# revision's, are for comparison, so only the flat sessions at FLAT_PERIOD
# decide.
flat-timing:
	@$(MAKE) --no-print-directory -j2 flat-timing-sessions
	@printf "%-22s %6s %8s %8s %8s %8s %8s %8s %6s %7s\n" session exit setup hold \
	  top-stop stop-top stop-stop in-stop time_s mem_mb
	@for session in $(FLAT_SESSIONS); do \
	  figures=$(FLAT)/$$session/figures.txt; \
	  value() { awk -v key=$$1 '$$1 == key { print $$2 }' $$figures 2>/dev/null; }; \
	  printf "%-22s %6s %8s %8s %8s %8s %8s %8s %6s %7s\n" $$session "$$(cat $(FLAT)/$$session/status)" \
	    "$$(value setup_wns_ps)" "$$(value hold_wns_ps)" "$$(value top_to_stop_setup_wns_ps)" \
	    "$$(value stop_to_top_setup_wns_ps)" "$$(value stop_to_stop_setup_wns_ps)" \
	    "$$(value inside_stop_setup_wns_ps)" "$$(value runtime_s)" "$$(value peak_memory_mb)"; \
	done
	@failed=0; \
	for session in $(FLAT_GATING); do \
	  if [ "$$(cat $(FLAT)/$$session/status)" != 0 ]; then \
	    failed=1; \
	    grep -v '^PASS' $(FLAT)/$$session/summary.txt | sed "s|^|$$session: |"; \
	  fi; \
	done; \
	exit $$failed

# ============================================================================
# Bad inputs
# ============================================================================
# Each case in tests/flat_timing changes one input of the functional session
# at TT and names the check that must turn from PASS to FAIL, and the script
# must exit non-zero.
FLAT_TEST        := $(FLAT)/test
FLAT_BASE        := $(FLAT)/$(FLAT_PERIOD)/flat-func-TT
FLAT_BASE_ALONE  := $(FLAT)/$(FLAT_PERIOD)/top-func-TT
FLAT_TEST_CASES  := $(sort $(wildcard tests/flat_timing/*.case))

$(FLAT_TEST)/stop_net_dropped.spef: tests/flat_timing/drop_net.awk FORCE
	@mkdir -p $(@D)
	awk -f $< $(FLAT_STOP)/final.spef > $@.new
	mv $@.new $@

test-flat-timing: $(FLAT_BASE)/summary.txt $(FLAT_TEST)/stop_net_dropped.spef
	@failures=0; \
	for case in $(FLAT_TEST_CASES); do \
	  name=$$(basename $$case .case); \
	  folder=$(FLAT_TEST)/$$name; \
	  rm -rf $$folder; \
	  mkdir -p $$folder; \
	  expect=$$(sed -n 's/^EXPECT=//p' $$case); \
	  ( $(flat_env) export FLAT_LEVEL=ostracod_arb FLAT_MODE=func FLAT_CORNER=TT CLOCK_PERIOD=$(FLAT_PERIOD) \
	      FLAT_REFERENCE=$(FLAT_BASE_ALONE)/reference.txt FLAT_OUT=$$folder; \
	    set -a; . ./$$case; set +a; \
	    $(call layout,$(FLAT_SCRIPT),$$folder/flat_timing.log) ) >/dev/null; status=$$?; \
	  line=$$(grep "^FAIL  $$expect " $$folder/summary.txt 2>/dev/null); \
	  if [ $$status = 0 ]; then \
	    echo "FAIL  $$name: the script exited 0"; failures=1; \
	  elif ! grep -q "^PASS  $$expect " $(FLAT_BASE)/summary.txt; then \
	    echo "FAIL  $$name: $$expect does not pass on the unchanged inputs"; failures=1; \
	  elif [ -z "$$line" ]; then \
	    echo "FAIL  $$name: no failed $$expect check"; failures=1; \
	  else \
	    echo "PASS  $$name: exit $$status, $$line"; \
	  fi; \
	done; \
	rm -f $(FLAT_TEST)/stop_net_dropped.spef; \
	exit $$failures

# ============================================================================
# ECO revision
# ============================================================================
# The ECO'd top with the ECO'd stop in all eight places, at the ECO's period,
# both modes, every corner; extractions are sign-off's, as the ECO's results
# hold them
FLAT_ECO         := build/flat_timing_eco

.PHONY: flat-timing-eco
flat-timing-eco:
	@$(MAKE) --no-print-directory flat-timing FLAT=$(FLAT_ECO) FLAT_STOP=$(STOP_ECO) FLAT_TOP=$(ARB_ECO) \
	  FLAT_PERIOD=$(ECO_PERIOD) FLAT_EXTRA_PERIODS=
