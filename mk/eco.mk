# ============================================================================
# eco.mk  Timing ECO rounds at 1.2 GHz on the routed base databases
# ============================================================================

.PHONY: eco eco-ring_stop eco-ostracod_arb eco-figures-ring_stop eco-figures-ostracod_arb \
        check-grid-frozen-ring_stop check-grid-frozen-ostracod_arb test-grid-frozen-ring_stop test-grid-frozen-ostracod_arb

ECO_PERIOD         := 833

# Each level's ECO stands in eco/ beside its base. A round starts from the
# last saved one, or from the base, and reads sign-off's own extraction of
# that start. The defaults are two rounds at each level: the stop's first
# round at the frozen outline left setup -1.2 ps at 833 ps on sign-off's
# extraction (run ring_stop-eco14), which the second reads and repairs. Other
# rounds are named on the command line (ARB_ECO_ROUNDS="1 2 3").
STOP_ECO_BASE      ?= $(STOP)
STOP_ECO           := $(STOP_ECO_BASE)/eco
STOP_ECO_ROUNDS    ?= 1 2
ARB_ECO_BASE       ?= build/ostracod_arb
ARB_ECO            := $(ARB_ECO_BASE)/eco
ARB_ECO_ROUNDS     ?= 1 2

STOP_ECO_CONFIG    := signoff/ring_stop_eco.toml
ARB_ECO_CONFIG     := signoff/ostracod_arb_eco.toml
ECO_SCRIPTS        := flow/eco/round.tcl flow/eco/timing.tcl

# This file is read before the top's, so the top's settings are named here
include tools/top.mk
ARB_ECO_SETUP      := flow/ostracod_arb/setup.tcl $(sort $(wildcard flow/lib/*.tcl)) \
                      constraints/ostracod_arb_func.sdc $(ARB_LAYOUT_HOOKS) flow/ostracod_arb/padding.tcl

# The top's ECO reads the ECO'd stop's timing views, and the base's copy of
# the stop abstract, whose outline, pins and obstructions the ECO keeps
ARB_ECO_ENV         = export STOP_VIEWS=$(STOP_ECO)/views STOP_LEF=$(ARB_ECO_BASE)/stop_abstract/ring_stop.lef \
                             LAYOUT_HOOKS=$(ARB_LAYOUT_HOOKS);

eco: eco-ring_stop eco-ostracod_arb
eco-ring_stop: $(STOP_ECO)/ring_stop.gds $(STOP_ECO)/views/ring_stop.lef eco-figures-ring_stop
eco-ostracod_arb: $(ARB_ECO)/ostracod_arb.gds $(ARB_ECO)/final.spef eco-figures-ostracod_arb

# A round's start: the base for round 1, else the round before
eco_start = $(if $(filter 1,$(1)),base,eco_$(word $(1),0 1 2 3 4 5 6 7 8 9))

# ============================================================================
# Sign-off's extraction of a layout
# ============================================================================
# $(call eco_extraction,CONFIG,BASE,ECO,FOLDER,ROUND): runs only sign-off's
# parasitics check on ECO/ROUND.def, with 3 jobs
eco_extraction     = $(SIGNOFF) run $(1) --only parasitics -j 3 -D base=$(2) -D eco=$(3) -D round=$(5) \
                     --out $(4) >$(4).log 2>&1; test -s $(4)/parasitics/SS.spef -a -s $(4)/parasitics/FF.spef \
                     || { tail -n 30 $(4).log; exit 1; }

# ============================================================================
# Rounds of one level
# ============================================================================
# $(call eco_level,LEVEL,BASE,ECO,CONFIG,SETUP,ENV,ROUNDS)
define eco_level

$(3)/% check-grid-frozen-$(1) test-grid-frozen-$(1): THREADS := 4

# The base's database and DEF enter the ECO by a content stamp of their own,
# not as prerequisites, so that an ECO never starts a stage of the base. The
# base is built by its own make, at its own thread count, and a missing base
# stops the ECO here.
$(3)/base.sum: FORCE
	$$(call stamp,$$@,$(2)/final.odb $(2)/final.def,$(TOOL_VERSIONS))

# Sign-off's extraction of the base, whose DEF the ECO config names as round
# final of the base's folder
$(3)/signoff_base/parasitics/SS.spef: $(3)/base.sum $(4)
	@mkdir -p $(3)
	$$(call eco_extraction,$(4),$(2),$(2),$(3)/signoff_base,final)

$(3)/signoff_eco_%/parasitics/SS.spef: $(3)/eco_%.def $(4)
	$$(call eco_extraction,$(4),$(2),$(3),$(3)/signoff_eco_$$*,eco_$$*)

$(foreach round,$(7),$(call eco_round,$(1),$(2),$(3),$(5),$(6),$(round),$(call eco_start,$(round))))

# The last round is the ECO's result. Sign-off's extraction of it serves the
# views and flat timing.
$(3)/final.odb: $(3)/eco_$(lastword $(7)).odb
	cp $$< $$@
	cp $(3)/eco_$(lastword $(7)).def $(3)/final.def
	cp $(3)/eco_$(lastword $(7)).v $(3)/final.v

$(3)/final.def $(3)/final.v: $(3)/final.odb

$(3)/final.spef: $(3)/signoff_eco_$(lastword $(7))/parasitics/SS.spef
	cp $$< $$@

eco-figures-$(1): $(foreach round,$(7),$(3)/eco_$(round).figures)
	@cat $$^

# Supply wires of the ECO's result against the base's
$(3)/grid_base.shapes: $(3)/base.sum scripts/check_grid_frozen.tcl
	@mkdir -p $(3)
	export GRID_DATABASE=$(2)/final.odb GRID_SHAPES=$$@; \
	$$(call layout,scripts/check_grid_frozen.tcl,$(3)/grid_base.log)

check-grid-frozen-$(1): $(3)/grid_base.shapes $(3)/final.odb
	export GRID_DATABASE=$(3)/final.odb GRID_REFERENCE=$(3)/grid_base.shapes; \
	$$(call layout,scripts/check_grid_frozen.tcl,$(3)/grid_frozen.log)
	@grep '^PASS  grid_frozen' $(3)/grid_frozen.log

# The check must fail on a copy of the result with one strap cut short
test-grid-frozen-$(1): $(3)/grid_base.shapes $(3)/final.odb tests/cases/grid_frozen/cut_strap.tcl
	export GRID_DATABASE=$(3)/final.odb GRID_CHANGED=$(3)/grid_cut.odb; \
	$$(call layout,tests/cases/grid_frozen/cut_strap.tcl,$(3)/grid_cut.log)
	export GRID_DATABASE=$(3)/grid_cut.odb GRID_REFERENCE=$(3)/grid_base.shapes; \
	( $$(call layout,scripts/check_grid_frozen.tcl,$(3)/grid_cut_check.log) ) >/dev/null \
	  && { echo "FAIL  test-grid-frozen: the check passed a cut strap"; exit 1; }; \
	grep -q '^FAIL  grid_frozen' $(3)/grid_cut_check.log \
	  || { echo "FAIL  test-grid-frozen: no failed grid_frozen line"; exit 1; }
	@rm -f $(3)/grid_cut.odb
	@echo "PASS  test-grid-frozen: $$$$(grep '^FAIL  grid_frozen' $(3)/grid_cut_check.log)"

endef

# $(call eco_round,LEVEL,BASE,ECO,SETUP,ENV,N,START)
define eco_round

$(3)/eco_$(6).sum: $(if $(filter base,$(7)),$(3)/base.sum,$(3)/$(7).odb) $(3)/signoff_$(7)/parasitics/SS.spef \
                   $(4) flow/$(1)/eco.tcl $(ECO_SCRIPTS) FORCE
	$$(call stamp,$$@,$$(ECO_ROUND_INPUTS),$(TOOL_VERSIONS) $(ECO_PERIOD) $(6))

# The stamp hashes the base's files in the place that they held as
# prerequisites, so that a round's stamp reads as before
$(3)/eco_$(6).sum: ECO_ROUND_INPUTS := $(if $(filter base,$(7)),$(2)/final.odb,$(3)/$(7).odb) \
                   $(3)/signoff_$(7)/parasitics/SS.spef $(2)/final.def $(4) flow/$(1)/eco.tcl $(ECO_SCRIPTS) \
                   $(3)/signoff_$(7)/parasitics/FF.spef

$(3)/eco_$(6).odb: $(3)/eco_$(6).sum
	@mkdir -p $(3)
	$(5) export LEVEL_BUILD=$(2) CLOCK_PERIOD=$(ECO_PERIOD) ECO_DIR=$(3) ECO_ROUND=$(6) \
	  ECO_START=$(if $(filter base,$(7)),$(2)/final.odb,$(3)/$(7).odb) ECO_PARASITICS=$(3)/signoff_$(7)/parasitics; \
	$$(call layout,flow/$(1)/eco.tcl,$(3)/eco_$(6).log)

$(3)/eco_$(6).def $(3)/eco_$(6).v $(3)/eco_$(6).round: $(3)/eco_$(6).odb

# The round's row: its own figures, and setup at SS and hold at FF in both
# modes on sign-off's extraction of the result, one corner a session
$(3)/eco_$(6).figures: $(3)/eco_$(6).round $(3)/signoff_eco_$(6)/parasitics/SS.spef flow/eco/timing.tcl
	for session in func_SS func_FF shift_SS shift_FF; do \
	  $(5) export LEVEL_BUILD=$(2) CLOCK_PERIOD=$(ECO_PERIOD) ECO_LEVEL=$(1) \
	    ECO_MODE=$$$${session%_*} ECO_CORNER=$$$${session#*_} \
	    ECO_DATABASE=$(3)/eco_$(6).odb ECO_PARASITICS=$(3)/signoff_eco_$(6)/parasitics \
	    ECO_PREFIX=$(3)/eco_$(6)_after_$$$$session; \
	  $$(call layout,flow/eco/timing.tcl,$(3)/eco_$(6)_after_$$$$session.log); \
	done
	cat $(3)/eco_$(6).round $(3)/eco_$(6)_after_{func,shift}_{SS,FF}.figures > $$@

endef

# The stop's rounds mend the markers that their detailed routing leaves
$(eval $(call eco_level,ring_stop,$(STOP_ECO_BASE),$(STOP_ECO),$(STOP_ECO_CONFIG),$(STOP_SETUP) $(ECO_ROUTE_HOOKS),export ECO_ROUTE_HOOKS=$(ECO_ROUTE_HOOKS);,$(STOP_ECO_ROUNDS)))

# ============================================================================
# Stop hand-off views
# ============================================================================
# GDS and one timing view per corner of the ECO'd stop, as for the base. The
# GDS is merged on a content stamp of the DEF, which the result's rule copies
# without a recipe of its own, so that a new round's DEF is seen.
$(STOP_ECO)/gds.sum: $(STOP_ECO)/final.def flow/lib/merge_gds.py FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOOL_VERSIONS))

$(STOP_ECO)/ring_stop.gds: $(STOP_ECO)/gds.sum
	$(call merge_gds,$(STOP_ECO)/final.def,$@,fakeregfile_.*,$(STOP_ECO)/gds.log)

$(STOP_ECO)/views/ring_stop.lef: $(STOP_ECO)/final.odb $(STOP_ECO)/final.spef $(STOP_SETUP) flow/ring_stop/views.tcl
	@mkdir -p $(STOP_ECO)/views
	for corner in SS TT FF; do \
	  export LEVEL_BUILD=$(STOP_ECO) CLOCK_PERIOD=$(ECO_PERIOD) CORNER=$$corner; \
	  $(call layout,flow/ring_stop/views.tcl,$(STOP_ECO)/views_$$corner.log); \
	done

$(STOP_ECO)/views/ring_stop_SS.lib $(STOP_ECO)/views/ring_stop_TT.lib $(STOP_ECO)/views/ring_stop_FF.lib: \
  $(STOP_ECO)/views/ring_stop.lef

# ============================================================================
# Top
# ============================================================================
ARB_ECO_VIEWS      := $(STOP_ECO)/views/ring_stop.lef $(STOP_ECO)/views/ring_stop_SS.lib \
                      $(STOP_ECO)/views/ring_stop_TT.lib $(STOP_ECO)/views/ring_stop_FF.lib

$(eval $(call eco_level,ostracod_arb,$(ARB_ECO_BASE),$(ARB_ECO),$(ARB_ECO_CONFIG),$(ARB_ECO_SETUP) $(ARB_ECO_VIEWS),$(ARB_ECO_ENV),$(ARB_ECO_ROUNDS)))

# GDS of the ECO'd top with the ECO'd stop's GDS, on a content stamp of the
# top's DEF and the stop's GDS and abstract. The merge reads paths from the
# DEF's folder, so the stop's files are given in full.
$(ARB_ECO)/gds.sum: $(ARB_ECO)/final.def flow/lib/merge_gds.py $(STOP_ECO)/ring_stop.gds \
                    $(ARB_ECO_BASE)/stop_abstract/ring_stop.lef FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOOL_VERSIONS))

$(ARB_ECO)/ostracod_arb.gds: KIT_LEFS += $(abspath $(ARB_ECO_BASE)/stop_abstract/ring_stop.lef)
$(ARB_ECO)/ostracod_arb.gds: KIT_GDS  += $(abspath $(STOP_ECO)/ring_stop.gds)
$(ARB_ECO)/ostracod_arb.gds: $(ARB_ECO)/gds.sum
	$(call merge_gds,$(ARB_ECO)/final.def,$@,fakeregfile_.*,$(ARB_ECO)/gds.log)
