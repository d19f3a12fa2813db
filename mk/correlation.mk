# ============================================================================
# correlation.mk  Flow timing against sign-off's on one database
# ============================================================================

.PHONY: correlation correlation-sessions test-correlation

CORRELATION       := build/correlation
CORR_STOP         ?= build/ring_stop
CORR_TOP          ?= build/ostracod_arb
CORR_SIGNOFF      ?= build/signoff
CORR_STOP_VIEWS   ?= $(CORR_STOP)/views
CORR_STOP_LEF     ?= $(CORR_TOP)/stop_abstract/ring_stop.lef
CORR_LEVELS       := ring_stop ostracod_arb
CORR_PERIODS      := 869.5 833

# Sessions are named LEVEL/EXTRACTION-CORNER-PERIOD. The level's flow timing
# reads either its own extraction (flow) or the one of its last sign-off run
# (signoff). Setup is timed at SS at both periods and hold at FF.
CORR_KINDS        := $(foreach extraction,flow signoff,$(foreach period,$(CORR_PERIODS),$(extraction)-SS-$(period)) \
                       $(extraction)-FF-869.5)
CORR_SESSIONS     := $(foreach level,$(CORR_LEVELS),$(CORR_KINDS:%=$(level)/%))

# One corner a session at 4 threads, one session at a time
$(CORRELATION)/%/figures.txt $(CORRELATION)/%/final.spef test-correlation: THREADS := 4

corr_word    = $(word $(2),$(subst -, ,$(notdir $(1))))
corr_build   = $(if $(filter ring_stop,$(1)),$(CORR_STOP),$(CORR_TOP))
corr_spef    = $(if $(filter flow,$(2)),$(call corr_build,$(1))/final.spef,$(if $(filter trial,$(2)),$(CORRELATION)/$(1)/trial/final.spef,$(CORR_SIGNOFF)/$(1)/parasitics/$(3).spef))
corr_pins    = $(if $(filter ostracod_arb,$(1)),$(CORR_TOP_PINS))

# Load pins of the two top legs that broke the slew limit in the whole sign-off
# run of ostracod_arb-07
CORR_TOP_PINS     ?= bus_repeater52723/A bus_repeater53296/A

# A sign-off extraction is compared only with the database that it was made
# from: the DEF's hash must be the one that the sign-off report lists, and at
# the top the stop's Liberty views too. $(call corr_same,LEVEL)
corr_listed  = grep -o '"build/$(2)": "[0-9a-f]*"' $(CORR_SIGNOFF)/$(1)/report.json | cut -d'"' -f4
corr_hash    = sha256sum < $(1) | cut -c1-64
corr_same    = test -s $(CORR_SIGNOFF)/$(1)/report.json \
               && test "$$($(call corr_hash,$(call corr_build,$(1))/final.def))" = "$$($(call corr_listed,$(1),$(1)/final.def))" \
               $(if $(filter ostracod_arb,$(1)),$(foreach corner,SS FF,&& test "$$($(call corr_hash,$(CORR_STOP_VIEWS)/ring_stop_$(corner).lib))" \
                 = "$$($(call corr_listed,$(1),ring_stop/views/ring_stop_$(corner).lib))"))

# The databases and extractions are not prerequisites, so that this target
# never starts a layout run. A session that fails leaves its exit status.
$(CORRELATION)/%/figures.txt: FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@level=$(patsubst %/,%,$(dir $*)); extraction=$(call corr_word,$*,1); \
	if [ $$extraction = signoff ] && ! ( $(call corr_same,$(patsubst %/,%,$(dir $*))) ); then \
	  echo "FAIL: $(CORR_SIGNOFF)/$$level was not run on $(call corr_build,$(patsubst %/,%,$(dir $*)))/final.def" \
	    | tee $(@D)/error.txt; echo 1 > $(@D)/status; exit 0; \
	fi; \
	( export CORR_LEVEL=$(patsubst %/,%,$(dir $*)) CORR_CORNER=$(call corr_word,$*,2) \
	    CLOCK_PERIOD=$(call corr_word,$*,3) CORR_OUT=$(@D) \
	    CORR_DATABASE=$(call corr_build,$(patsubst %/,%,$(dir $*)))/final.odb \
	    CORR_SPEF=$(call corr_spef,$(patsubst %/,%,$(dir $*)),$(call corr_word,$*,1),$(call corr_word,$*,2)) \
	    CORR_PINS="$(call corr_pins,$(patsubst %/,%,$(dir $*)))" \
	    LEVEL_BUILD=$(call corr_build,$(patsubst %/,%,$(dir $*))) STOP_VIEWS=$(CORR_STOP_VIEWS) \
	    STOP_LEF=$(CORR_STOP_LEF) LAYOUT_HOOKS=$(ARB_LAYOUT_HOOKS); \
	  $(call layout,scripts/correlate_timing.tcl,$(@D)/session.log) ) >/dev/null; echo $$? > $(@D)/status; \
	echo "$*: exit $$(cat $(@D)/status)"

# Net by net comparison of the two SS extractions of each level
$(CORRELATION)/%/spef/summary.txt: FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@$(call corr_same,$*) || { echo "FAIL: $(CORR_SIGNOFF)/$* was not run on $(call corr_build,$*)/final.def"; exit 1; }
	tclsh scripts/correlate_spef.tcl $(call corr_build,$*)/final.spef $(CORR_SIGNOFF)/$*/parasitics/SS.spef $(@D) \
	  > $(@D)/compare.log 2>&1 || { tail -n 20 $(@D)/compare.log; exit 1; }

# A trial extraction of the level's database with the flow's settings and
# CORR_EXTRACT_ARGS, which a session named trial-CORNER-PERIOD then reads
$(CORRELATION)/%/trial/final.spef: FORCE
	@mkdir -p $(@D)
	( export CORR_LEVEL=$* CORR_DATABASE=$(call corr_build,$*)/final.odb CORR_SPEF_OUT=$@ \
	    CORR_EXTRACT_ARGS="$(CORR_EXTRACT_ARGS)" LEVEL_BUILD=$(call corr_build,$*) CLOCK_PERIOD=869.5 \
	    STOP_VIEWS=$(CORR_STOP_VIEWS) STOP_LEF=$(CORR_STOP_LEF) LAYOUT_HOOKS=$(ARB_LAYOUT_HOOKS); \
	  $(call layout,scripts/correlate_extract.tcl,$(@D)/extract.log) )

correlation-sessions: $(CORR_SESSIONS:%=$(CORRELATION)/%/figures.txt) \
                      $(CORR_LEVELS:%=$(CORRELATION)/%/spef/summary.txt)

# ============================================================================
# Table
# ============================================================================
# Fails when a session fails or a sign-off run does not match its database
correlation:
	@$(MAKE) --no-print-directory -k correlation-sessions || true
	@tclsh scripts/correlate_table.tcl $(CORRELATION) $(CORR_SIGNOFF) | tee $(CORRELATION)/table.txt
	@failed=0; \
	for session in $(CORR_SESSIONS); do \
	  if [ "$$(cat $(CORRELATION)/$$session/status 2>/dev/null)" != 0 ]; then \
	    failed=1; echo "FAIL  $$session: exit $$(cat $(CORRELATION)/$$session/status 2>/dev/null)"; \
	  fi; \
	done; \
	for level in $(CORR_LEVELS); do \
	  test -s $(CORRELATION)/$$level/spef/summary.txt || { failed=1; echo "FAIL  $$level/spef: no comparison"; }; \
	done; \
	exit $$failed

# ============================================================================
# Bad input
# ============================================================================
# The stop's sign-off report is copied with another hash for its DEF. The
# session must refuse that extraction, while the one on the true report runs.
CORR_TEST         := $(CORRELATION)/test
CORR_TEST_SESSION := ring_stop/signoff-SS-869.5

test-correlation:
	@rm -rf $(CORR_TEST)
	@mkdir -p $(CORR_TEST)/signoff/ring_stop/parasitics
	@sed 's|\("build/ring_stop/final.def": "\)[0-9a-f]*|\10000|' $(CORR_SIGNOFF)/ring_stop/report.json \
	  > $(CORR_TEST)/signoff/ring_stop/report.json
	@ln -s $(abspath $(CORR_SIGNOFF)/ring_stop/parasitics/SS.spef) $(CORR_TEST)/signoff/ring_stop/parasitics/SS.spef
	@$(MAKE) --no-print-directory CORRELATION=$(CORR_TEST)/good $(CORR_TEST)/good/$(CORR_TEST_SESSION)/figures.txt
	@$(MAKE) --no-print-directory CORRELATION=$(CORR_TEST)/bad CORR_SIGNOFF=$(CORR_TEST)/signoff \
	  $(CORR_TEST)/bad/$(CORR_TEST_SESSION)/figures.txt
	@if [ "$$(cat $(CORR_TEST)/good/$(CORR_TEST_SESSION)/status)" != 0 ]; then \
	  echo "FAIL  test-correlation: the session fails on the true sign-off report"; exit 1; \
	elif [ "$$(cat $(CORR_TEST)/bad/$(CORR_TEST_SESSION)/status)" = 1 ] \
	    && grep -q 'was not run on' $(CORR_TEST)/bad/$(CORR_TEST_SESSION)/error.txt; then \
	  echo "PASS  test-correlation: a sign-off extraction of another DEF is refused"; \
	else \
	  echo "FAIL  test-correlation: a sign-off extraction of another DEF was timed"; exit 1; \
	fi
