# ============================================================================
# divided_clock.mk  The divided clock at FF in the flow's sessions and alone
# ============================================================================

.PHONY: check-divided-clock-ostracod_arb check-divided-clock-ostracod_arb_eco test-divided-clock

# The top's hold repair runs with SS and FF loaded together (the route stage
# and the ECO rounds), and sign-off times each corner alone. On each finished
# top, the cfg_clk latency at FF and the FF hold slack of every end that
# cfg_clk launches or captures are written by a session set up as the flow's
# (SS and FF) and by one with FF alone (scripts/divided_clock_hold.tcl, both
# at once), and must agree (scripts/check_divided_clock.tcl). DIVCLK_FROM=DIR
# reads DIR/ostracod_arb and DIR/ring_stop, for a kept copy of a run.
DIVCLK        := build/checks/divided_clock
DIVCLK_FROM   ?= build
DIVCLK_SCRIPT := scripts/divided_clock_hold.tcl

check-divided-clock-ostracod_arb check-divided-clock-ostracod_arb_eco test-divided-clock: THREADS := 4

# Each top's database, extraction, period, and the stop's views and abstract
# that its flow read
DIVCLK_DATABASE_ostracod_arb       = $(DIVCLK_FROM)/ostracod_arb/final.odb
DIVCLK_SPEF_ostracod_arb           = $(DIVCLK_FROM)/ostracod_arb/final.spef
DIVCLK_PERIOD_ostracod_arb         = $(FLOW_PERIOD)
DIVCLK_VIEWS_ostracod_arb          = $(DIVCLK_FROM)/ring_stop/views
DIVCLK_DATABASE_ostracod_arb_eco   = $(DIVCLK_FROM)/ostracod_arb/eco/final.odb
DIVCLK_SPEF_ostracod_arb_eco       = $(DIVCLK_FROM)/ostracod_arb/eco/final.spef
DIVCLK_PERIOD_ostracod_arb_eco     = $(ECO_PERIOD)
DIVCLK_VIEWS_ostracod_arb_eco      = $(DIVCLK_FROM)/ring_stop/eco/views
DIVCLK_STOP_LEF                    = $(DIVCLK_FROM)/ostracod_arb/stop_abstract/ring_stop.lef

# $(call divclk_sessions,NAME) writes DIVCLK/NAME/SS_FF.txt and FF.txt, both
# sessions at once, and leaves their status in $status. The database is not a
# prerequisite, so that a check never starts a layout run; a missing input
# fails.
divclk_sessions = mkdir -p $(DIVCLK)/$(1); rm -f $(DIVCLK)/$(1)/*.txt; status=0; pids=; \
  for file in $(DIVCLK_DATABASE_$(1)) $(DIVCLK_SPEF_$(1)) $(DIVCLK_VIEWS_$(1))/ring_stop_FF.lib \
              $(DIVCLK_VIEWS_$(1))/ring_stop_SS.lib $(DIVCLK_STOP_LEF); do \
    test -f $$file || { echo "FAIL  divided_clock               $$file is missing" | tee $(DIVCLK)/$(1)/report.txt; \
                        exit 1; }; done; \
  for corners in "SS FF" FF; do \
    ( export DIVCLK_CORNERS="$$corners" DIVCLK_DATABASE=$(DIVCLK_DATABASE_$(1)) DIVCLK_SPEF=$(DIVCLK_SPEF_$(1)) \
             DIVCLK_OUT=$(DIVCLK)/$(1)/$${corners// /_}.txt LEVEL_BUILD=$(dir $(DIVCLK_DATABASE_$(1))) \
             CLOCK_PERIOD=$(DIVCLK_PERIOD_$(1)) STOP_VIEWS=$(DIVCLK_VIEWS_$(1)) STOP_LEF=$(DIVCLK_STOP_LEF) \
             LAYOUT_HOOKS=$(ARB_LAYOUT_HOOKS); \
      $(call layout,$(DIVCLK_SCRIPT),$(DIVCLK)/$(1)/$${corners// /_}.log) ) >/dev/null & pids="$$pids $$!"; done; \
  for pid in $$pids; do wait $$pid || status=1; done; \
  tclsh scripts/check_divided_clock.tcl $(DIVCLK)/$(1)/SS_FF.txt $(DIVCLK)/$(1)/FF.txt $(1) > $(DIVCLK)/$(1)/report.txt; \
  check=$$?; cat $(DIVCLK)/$(1)/report.txt; exit $$(( check || status ))

check-divided-clock-ostracod_arb check-divided-clock-ostracod_arb_eco: check-divided-clock-%:
	@$(call divclk_sessions,$*)

# ============================================================================
# Bad input
# ============================================================================
# The base top's files, as the check writes them, pass; copies of them fail:
# the SS_FF file as a session would write it if cfg_clk took the slow
# corner's latency up to its divider at FF (30 ps later), once on the latency lines
# alone and once on the hold of the ends that clk launches and cfg_clk
# captures (tests/divided_clock/slow_divider.awk); and a FF file cut before
# its last line.
DIVCLK_TEST := $(DIVCLK)/test

test-divided-clock:
	@test -s $(DIVCLK)/ostracod_arb/SS_FF.txt -a -s $(DIVCLK)/ostracod_arb/FF.txt || \
	  { echo "FAIL  test-divided-clock: run make check-divided-clock-ostracod_arb first"; exit 1; }
	@rm -rf $(DIVCLK_TEST); mkdir -p $(DIVCLK_TEST); \
	files=$(DIVCLK)/ostracod_arb; failures=0; \
	tclsh scripts/check_divided_clock.tcl $$files/SS_FF.txt $$files/FF.txt good > $(DIVCLK_TEST)/good.txt \
	  && echo "PASS  test-divided-clock good: $$(cut -c 35- $(DIVCLK_TEST)/good.txt)" \
	  || { echo "FAIL  test-divided-clock: the check fails on the files themselves"; cat $(DIVCLK_TEST)/good.txt; failures=1; }; \
	for case in latency hold cut; do \
	  both=$$files/SS_FF.txt; fast=$$files/FF.txt; \
	  case $$case in \
	    latency) awk -v shift=30 -v part=latency -f tests/divided_clock/slow_divider.awk $$files/SS_FF.txt \
	               > $(DIVCLK_TEST)/$$case.txt; both=$(DIVCLK_TEST)/$$case.txt; expect='cfg_clk source latency';; \
	    hold)    awk -v shift=30 -v part=hold -f tests/divided_clock/slow_divider.awk $$files/SS_FF.txt \
	               > $(DIVCLK_TEST)/$$case.txt; both=$(DIVCLK_TEST)/$$case.txt; expect='clk to cfg_clk): hold';; \
	    cut)     head -n -1 $$files/FF.txt > $(DIVCLK_TEST)/$$case.txt; fast=$(DIVCLK_TEST)/$$case.txt; \
	             expect='has no last line';; \
	  esac; \
	  if tclsh scripts/check_divided_clock.tcl $$both $$fast $$case > $(DIVCLK_TEST)/$$case.report; then \
	    echo "FAIL  test-divided-clock $$case: the check passed"; failures=1; \
	  elif grep -qF "$$expect" $(DIVCLK_TEST)/$$case.report; then \
	    echo "PASS  test-divided-clock $$case: $$(cut -c 35- $(DIVCLK_TEST)/$$case.report)"; \
	  else echo "FAIL  test-divided-clock $$case: no line with '$$expect'"; cat $(DIVCLK_TEST)/$$case.report; failures=1; fi; \
	done; exit $$failures
