# ============================================================================
# handoff.mk  Hand-off views of both levels and both revisions
# ============================================================================

.PHONY: handoff handoff-ring_stop handoff-ostracod_arb handoff-ring_stop-base handoff-ring_stop-eco \
        handoff-ostracod_arb-base handoff-ostracod_arb-eco check-handoff-ring_stop-base check-handoff-ring_stop-eco \
        check-handoff-ostracod_arb-base check-handoff-ostracod_arb-eco test-handoff

# Builds that the views are made from, the flow's own by default. Another
# build is named on the command line, with the views written apart:
#   make handoff HANDOFF=build/NAME HANDOFF_STOP=DIR HANDOFF_ARB=DIR
HANDOFF            ?= build/handoff
HANDOFF_STOP       ?= $(STOP)
HANDOFF_STOP_ECO   ?= $(HANDOFF_STOP)/eco
HANDOFF_ARB        ?= build/ostracod_arb
HANDOFF_ARB_ECO    ?= $(HANDOFF_ARB)/eco

# The ECO's last round, whose database the ECO's final files copy and whose
# extraction by sign-off gives the parasitics; the newest round by default
handoff_last_round  = $(patsubst $(1)/eco_%.def,%,$(lastword $(sort $(wildcard $(1)/eco_[1-9].def))))
HANDOFF_STOP_ROUND ?= $(call handoff_last_round,$(HANDOFF_STOP_ECO))
HANDOFF_ARB_ROUND  ?= $(call handoff_last_round,$(HANDOFF_ARB_ECO))

HANDOFF_CORNERS    := SS TT FF
HANDOFF_MODES      := func shift
HANDOFF_PERIOD_base = 869.5
HANDOFF_PERIOD_eco  = $(ECO_PERIOD)

$(HANDOFF)/% test-handoff: THREADS := 4

handoff: handoff-ring_stop handoff-ostracod_arb
handoff-ring_stop: handoff-ring_stop-base handoff-ring_stop-eco
handoff-ostracod_arb: handoff-ostracod_arb-base handoff-ostracod_arb-eco

# An input that is missing fails here, since the hand-off never starts a
# layout stage or an ECO round: $(call handoff_need,FILES,TARGET)
handoff_need = for file in $(1); do test -s $$file || \
                 { echo "FAIL: $$file is missing; make $(2) builds it"; exit 1; }; done

# Every view present and readable: $(call handoff_check,LEVEL,REVISION)
handoff_check = mkdir -p $(HANDOFF)/$(1)/$(2); \
                tclsh scripts/check_handoff.tcl $(HANDOFF)/$(1)/$(2) $(1) $(HANDOFF_PERIOD_$(2)) $(HANDOFF)/ring_stop/$(2) \
                  > $(HANDOFF)/$(1)/$(2)/check.txt; status=$$?; cat $(HANDOFF)/$(1)/$(2)/check.txt; exit $$status

# Parasitics of a corner from the list of SS, TT and FF: $(call handoff_spef,CORNER,FILES)
handoff_spef = $(word $(if $(filter SS,$(1)),1,$(if $(filter TT,$(1)),2,3)),$(2))

# The ECO's final files must be its last round's: $(call handoff_round,ECO,ROUND,VARIABLE)
handoff_round = test -n "$(2)" -a -s $(1)/eco_$(2).def || \
                  { echo "FAIL: no ECO round in $(1); make eco builds one"; exit 1; }; \
                cmp -s $(1)/final.def $(1)/eco_$(2).def || \
                  { echo "FAIL: $(1)/final.def is not round $(2)'s; name the last round with $(3)"; exit 1; }

# ============================================================================
# Views of one level and revision
# ============================================================================
# $(call handoff_views,LEVEL,REVISION,DATABASE_FOLDER,GDS,SPEF_SS SPEF_TT SPEF_FF,MAKE_TARGET,GUARD,SETUP,ENV,INPUTS)
# SETUP names the repository's files and the views that this hand-off makes
# first; INPUTS names further files of the builds, which are never targets
define handoff_views

HANDOFF_FILES_$(1)_$(2) := $(1).gds $(1).lef $(1).v $(HANDOFF_CORNERS:%=$(1)_%.lib) \
                           $(HANDOFF_CORNERS:%=$(1)_%.spef.gz) $(HANDOFF_MODES:%=$(1)_%.sdc)

handoff-$(1)-$(2): $$(addprefix $(HANDOFF)/$(1)/$(2)/,$$(HANDOFF_FILES_$(1)_$(2)))
	@$$(call handoff_check,$(1),$(2))

check-handoff-$(1)-$(2):
	@$$(call handoff_check,$(1),$(2))

# GDS and netlist, as the level's build wrote them
$(HANDOFF)/$(1)/$(2)/gds.sum: FORCE
	@$$(call handoff_need,$(4),$(6))
	@$(7)
	$$(call stamp,$$@,$(4),$(2))

$(HANDOFF)/$(1)/$(2)/$(1).gds: $(HANDOFF)/$(1)/$(2)/gds.sum
	cp $(4) $$@

$(HANDOFF)/$(1)/$(2)/netlist.sum: FORCE
	@$$(call handoff_need,$(3)/final.v,$(6))
	@$(7)
	$$(call stamp,$$@,$(3)/final.v,$(2))

$(HANDOFF)/$(1)/$(2)/$(1).v: $(HANDOFF)/$(1)/$(2)/netlist.sum
	cp $(3)/final.v $$@

# Parasitics of each corner, compressed
$(HANDOFF)/$(1)/$(2)/spef.sum: FORCE
	@$$(call handoff_need,$(5),$(6))
	@$(7)
	$$(call stamp,$$@,$(5),$(HANDOFF_CORNERS))

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/$(2)/$(1)_$(corner).spef.gz: $(HANDOFF)/$(1)/$(2)/spef.sum
	gzip -n -c $(call handoff_spef,$(corner),$(5)) > $$@
)

# Timing view of each corner, each in a session of its own
$(HANDOFF)/$(1)/$(2)/views.sum: $(8) flow/handoff/views.tcl FORCE
	@$$(call handoff_need,$(3)/final.odb $(5) $(10),$(6))
	@$(7)
	$$(call stamp,$$@,$(3)/final.odb $(5) $(10) $$(filter-out FORCE,$$^),$(TOOL_VERSIONS))

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/$(2)/$(1)_$(corner).lib: $(HANDOFF)/$(1)/$(2)/views.sum
	@mkdir -p $(HANDOFF)/$(1)/$(2)/logs
	$(9) export LEVEL_BUILD=$(3) CLOCK_PERIOD=$(HANDOFF_PERIOD_$(2)) CORNER=$(corner) HANDOFF_LEVEL=$(1) \
	  HANDOFF_DATABASE=$(3)/final.odb HANDOFF_FOLDER=$(HANDOFF)/$(1)/$(2) \
	  HANDOFF_SPEF=$(call handoff_spef,$(corner),$(5)); \
	$$(call layout,flow/handoff/views.tcl,$(HANDOFF)/$(1)/$(2)/logs/views_$(corner).log)
)

# Abstract
$(HANDOFF)/$(1)/$(2)/abstract.sum: $(8) flow/handoff/abstract.tcl FORCE
	@$$(call handoff_need,$(3)/final.odb $(10),$(6))
	@$(7)
	$$(call stamp,$$@,$(3)/final.odb $(10) $$(filter-out FORCE,$$^),$(TOOL_VERSIONS))

$(HANDOFF)/$(1)/$(2)/$(1).lef: $(HANDOFF)/$(1)/$(2)/abstract.sum
	@mkdir -p $(HANDOFF)/$(1)/$(2)/logs
	$(9) export LEVEL_BUILD=$(3) HANDOFF_LEVEL=$(1) HANDOFF_DATABASE=$(3)/final.odb HANDOFF_FOLDER=$(HANDOFF)/$(1)/$(2); \
	$$(call layout,flow/handoff/abstract.tcl,$(HANDOFF)/$(1)/$(2)/logs/abstract.log)

# Constraints of each mode at the revision's period, each in a session of its own
$(HANDOFF)/$(1)/$(2)/sdc.sum: $(8) flow/handoff/sdc.tcl constraints/$(1)_shift.sdc FORCE
	@$$(call handoff_need,$(3)/final.odb $(firstword $(5)) $(10),$(6))
	@$(7)
	$$(call stamp,$$@,$(3)/final.odb $(firstword $(5)) $(10) $$(filter-out FORCE,$$^),$(TOOL_VERSIONS) $(HANDOFF_PERIOD_$(2)))

$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF)/$(1)/$(2)/$(1)_$(mode).sdc: $(HANDOFF)/$(1)/$(2)/sdc.sum
	@mkdir -p $(HANDOFF)/$(1)/$(2)/logs
	$(9) export LEVEL_BUILD=$(3) CLOCK_PERIOD=$(HANDOFF_PERIOD_$(2)) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(mode) \
	  HANDOFF_DATABASE=$(3)/final.odb HANDOFF_FOLDER=$(HANDOFF)/$(1)/$(2) HANDOFF_SPEF=$(firstword $(5)); \
	$$(call layout,flow/handoff/sdc.tcl,$(HANDOFF)/$(1)/$(2)/logs/sdc_$(mode).log)
)

endef

# ============================================================================
# Ring stop
# ============================================================================
# The base's parasitics are the layout tool's extraction in the finish stage.
# The ECO's are sign-off's extraction of its last round, one file a corner,
# where TT takes the SS file if sign-off wrote none. The kit has one rule
# set, so every corner's file holds the same extraction.
handoff_eco_spef = $(1)/signoff_eco_$(2)/parasitics/SS.spef \
                   $(or $(wildcard $(1)/signoff_eco_$(2)/parasitics/TT.spef),$(1)/signoff_eco_$(2)/parasitics/SS.spef) \
                   $(1)/signoff_eco_$(2)/parasitics/FF.spef

$(eval $(call handoff_views,ring_stop,base,$(HANDOFF_STOP),$(HANDOFF_STOP)/ring_stop.gds,\
  $(HANDOFF_STOP)/final.spef $(HANDOFF_STOP)/final.spef $(HANDOFF_STOP)/final.spef,ring_stop,,$(STOP_SETUP),))

$(eval $(call handoff_views,ring_stop,eco,$(HANDOFF_STOP_ECO),$(HANDOFF_STOP_ECO)/ring_stop.gds,\
  $(call handoff_eco_spef,$(HANDOFF_STOP_ECO),$(HANDOFF_STOP_ROUND)),eco-ring_stop,\
  $(call handoff_round,$(HANDOFF_STOP_ECO),$(HANDOFF_STOP_ROUND),HANDOFF_STOP_ROUND),$(STOP_SETUP),))

# ============================================================================
# Top
# ============================================================================
# The top holds the eight stops as macros, timed by the stop's views of the
# same revision from this hand-off, and read with the top's own copy of the
# stop's abstract, as its layout read it
HANDOFF_ARB_INPUTS  = $(HANDOFF_ARB)/stop_abstract/ring_stop.lef
handoff_arb_env     = export STOP_VIEWS=$(HANDOFF)/ring_stop/$(1) STOP_LEF=$(HANDOFF_ARB)/stop_abstract/ring_stop.lef \
                             LAYOUT_HOOKS=$(ARB_LAYOUT_HOOKS);

$(eval $(call handoff_views,ostracod_arb,base,$(HANDOFF_ARB),$(HANDOFF_ARB)/ostracod_arb.gds,\
  $(HANDOFF_ARB)/final.spef $(HANDOFF_ARB)/final.spef $(HANDOFF_ARB)/final.spef,ostracod_arb,,\
  $(ARB_ECO_SETUP) $(HANDOFF_CORNERS:%=$(HANDOFF)/ring_stop/base/ring_stop_%.lib),$(call handoff_arb_env,base),\
  $(HANDOFF_ARB_INPUTS)))

$(eval $(call handoff_views,ostracod_arb,eco,$(HANDOFF_ARB_ECO),$(HANDOFF_ARB_ECO)/ostracod_arb.gds,\
  $(call handoff_eco_spef,$(HANDOFF_ARB_ECO),$(HANDOFF_ARB_ROUND)),eco-ostracod_arb,\
  $(call handoff_round,$(HANDOFF_ARB_ECO),$(HANDOFF_ARB_ROUND),HANDOFF_ARB_ROUND),\
  $(ARB_ECO_SETUP) $(HANDOFF_CORNERS:%=$(HANDOFF)/ring_stop/eco/ring_stop_%.lib),$(call handoff_arb_env,eco),\
  $(HANDOFF_ARB_INPUTS)))

# ============================================================================
# Check of the check
# ============================================================================
# A copy of the stop's base views, linked but for one file that is removed or
# damaged in each case, must fail the check on that file's line; a FF view
# with doubled clock-to-output, as a session with the slow corner loaded
# beside it would write, must fail the corners line
HANDOFF_TEST      = $(HANDOFF)/test
HANDOFF_TEST_FROM = $(HANDOFF)/ring_stop/base

test-handoff: handoff-ring_stop-base
	@for case in missing_lib same_corners slow_fast_view bad_period no_macro; do \
	  copy=$(HANDOFF_TEST)/$$case/ring_stop/base; rm -rf $(HANDOFF_TEST)/$$case; mkdir -p $$copy; \
	  for file in $(HANDOFF_FILES_ring_stop_base) logs; do ln -s $(abspath $(HANDOFF_TEST_FROM))/$$file $$copy/$$file; done; \
	  case $$case in \
	    missing_lib)  rm $$copy/ring_stop_TT.lib; expect='ring_stop_TT.lib'; also='corners' ;; \
	    same_corners) rm $$copy/ring_stop_FF.lib; sed 's/ring_stop_TT/ring_stop_FF/; s/nom_voltage : 0.70;/nom_voltage : 0.77;/' \
	                    $(HANDOFF_TEST_FROM)/ring_stop_TT.lib > $$copy/ring_stop_FF.lib; expect='corners'; also='' ;; \
	    slow_fast_view) rm $$copy/ring_stop_FF.lib; awk -v scale=2 -f tests/view_corners/slow_arcs.awk \
	                    $(HANDOFF_TEST_FROM)/ring_stop_FF.lib > $$copy/ring_stop_FF.lib; expect='corners'; also='' ;; \
	    bad_period)   rm $$copy/ring_stop_func.sdc; sed 's/-period 869.500/-period 833.000/' \
	                    $(HANDOFF_TEST_FROM)/ring_stop_func.sdc > $$copy/ring_stop_func.sdc; expect='ring_stop_func.sdc'; also='' ;; \
	    no_macro)     rm $$copy/ring_stop.lef; sed 's/^MACRO ring_stop/MACRO ring_stop_copy/' \
	                    $(HANDOFF_TEST_FROM)/ring_stop.lef > $$copy/ring_stop.lef; expect='ring_stop.lef'; also='' ;; \
	  esac; \
	  if tclsh scripts/check_handoff.tcl $$copy ring_stop 869.5 $$copy > $$copy/check.txt; then \
	    echo "FAIL  test-handoff: the check passed the copy with $$case"; exit 1; fi; \
	  grep -q "^FAIL  .*$$expect" $$copy/check.txt || \
	    { echo "FAIL  test-handoff: no failed line on $$expect for $$case"; cat $$copy/check.txt; exit 1; }; \
	  ! grep '^FAIL' $$copy/check.txt | grep -qvE "^FAIL  ($$expect|$${also:-$$expect}) " || \
	    { echo "FAIL  test-handoff: more than the damaged file failed for $$case"; cat $$copy/check.txt; exit 1; }; \
	  echo "PASS  test-handoff $$case: $$(grep -m1 "^FAIL  .*$$expect" $$copy/check.txt)"; \
	done
