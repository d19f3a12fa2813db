# ============================================================================
# Makefile  Ostracod-ARB from RTL to layout, GDS and views
# ============================================================================

include tools/tools.mk

SHELL           := /bin/bash
.SHELLFLAGS     := -o pipefail -c
export FLOW_HOME

# Implementation period in ps; sign-off times each mode at its SDC's own period
FLOW_PERIOD     ?= 833

# Kit views for the GDS merge
KIT             := $(FLOW_HOME)/platforms/asap7
KIT_LYT         := $(KIT)/KLayout/asap7.lyt
KIT_LEFS        := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/fakeregfile_128x64.lef
KIT_GDS         := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

.DELETE_ON_ERROR:
.PHONY: all ring_stop synth-ring_stop floorplan-ring_stop place-ring_stop clock-ring_stop route-ring_stop \
        finish-ring_stop gds-ring_stop views-ring_stop early-ring_stop picture-ring_stop timing-ring_stop FORCE
all: ring_stop

# ============================================================================
# Content stamps
# ============================================================================
# A stage's stamp holds the hash of its inputs and settings. It is rewritten
# only when that hash changes, so a stage reruns on new content, not on dates.
# A SPEF file is hashed without its *DATE line, which every extraction
# rewrites, so that an extraction run again with the same result starts
# nothing.
define stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(strip $(3))'; \
	   for file in $(2); do \
	     test -r $$file || { echo "stamp: $$file is missing" >&2; exit 1; }; \
	     case $$file in \
	       *.spef) echo "$$(grep -v '^\*DATE ' $$file | sha256sum | cut -c1-64)  $$file (without *DATE)" ;; \
	       *)      sha256sum $$file || exit 1 ;; \
	     esac; \
	   done; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# ============================================================================
# Ring stop
# ============================================================================
# A buffer depth given on the command line builds apart from the default
ifdef BUFFER_DEPTH
STOP            := build/ring_stop/depth$(BUFFER_DEPTH)
STOP_PARAMETERS := BUFFER_DEPTH=$(BUFFER_DEPTH)
else
STOP            := build/ring_stop
STOP_PARAMETERS :=
endif

STOP_RTL        := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/stop/*.sv))
STOP_FUNC_SDC   := constraints/ring_stop_func.sdc
STOP_SHIFT_SDC  := constraints/ring_stop_shift.sdc
STOP_SETUP      := flow/ring_stop/setup.tcl $(sort $(wildcard flow/lib/*.tcl)) $(STOP_FUNC_SDC)
STOP_ENV         = export LEVEL_BUILD=$(STOP) CLOCK_PERIOD=$(FLOW_PERIOD);

ring_stop: gds-ring_stop views-ring_stop

synth-ring_stop: $(STOP)/synth.v
floorplan-ring_stop: $(STOP)/floorplan.odb
place-ring_stop: $(STOP)/place.odb
clock-ring_stop: $(STOP)/clock.odb
route-ring_stop: $(STOP)/route.odb
finish-ring_stop: $(STOP)/final.odb
gds-ring_stop: $(STOP)/ring_stop.gds
views-ring_stop: $(STOP)/views/ring_stop.lef
picture-ring_stop: $(STOP)/place.png doc/images/ring_stop.png
timing-ring_stop: $(STOP)/place_833.figures $(STOP)/place_869.5.figures \
                  $(STOP)/final_833.figures $(STOP)/final_869.5.figures
early-ring_stop: $(STOP)/early/report.json

# Synthesis
$(STOP)/synth.sum: $(STOP_RTL) $(STOP_FUNC_SDC) tools/synth.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOOL_VERSIONS) $(STOP_PARAMETERS) $(FLOW_PERIOD))

$(STOP)/synth.v: $(STOP)/synth.sum
	@mkdir -p $(STOP)/logs
	SYNTH_TOP=ring_stop SYNTH_SOURCES="$(STOP_RTL)" SYNTH_PARAMETERS="$(STOP_PARAMETERS)" \
	SYNTH_SDC=$(STOP_FUNC_SDC) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(STOP)/synth CLOCK_PERIOD=$(FLOW_PERIOD) \
	$(call synthesize,$(STOP)/logs/synth.log)

# Floorplan, power grid, pins and scan flops
$(STOP)/floorplan.sum: $(STOP)/synth.v $(STOP_SETUP) flow/ring_stop/floorplan.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOOL_VERSIONS) $(FLOW_PERIOD))

$(STOP)/floorplan.odb: $(STOP)/floorplan.sum
	@mkdir -p $(STOP)/logs
	$(STOP_ENV) $(call layout,flow/ring_stop/floorplan.tcl,$(STOP)/logs/floorplan.log)

# Placement and scan chains
$(STOP)/place.sum: $(STOP)/floorplan.odb $(STOP_SETUP) flow/ring_stop/place.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOOL_VERSIONS) $(FLOW_PERIOD))

$(STOP)/place.odb: $(STOP)/place.sum
	@mkdir -p $(STOP)/logs
	$(STOP_ENV) $(call layout,flow/ring_stop/place.tcl,$(STOP)/logs/place.log)

$(STOP)/place.def: $(STOP)/place.odb

# Clock tree, chains by leaf, timing repair at both corners
$(STOP)/clock.sum: $(STOP)/place.odb $(STOP_SETUP) flow/ring_stop/clock.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOOL_VERSIONS) $(FLOW_PERIOD))

$(STOP)/clock.odb: $(STOP)/clock.sum
	@mkdir -p $(STOP)/logs
	$(STOP_ENV) $(call layout,flow/ring_stop/clock.tcl,$(STOP)/logs/clock.log)

# Global route, repair on its wires, detailed route
$(STOP)/route.sum: $(STOP)/clock.odb $(STOP_SETUP) flow/ring_stop/route.tcl tools/routed_repair.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOOL_VERSIONS) $(FLOW_PERIOD))

$(STOP)/route.odb: $(STOP)/route.sum
	@mkdir -p $(STOP)/logs
	$(STOP_ENV) $(call layout,flow/ring_stop/route.tcl,$(STOP)/logs/route.log)

# Fill, extraction, final database, DEF and netlist
$(STOP)/final.sum: $(STOP)/route.odb $(STOP_SETUP) flow/ring_stop/finish.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOOL_VERSIONS) $(FLOW_PERIOD))

$(STOP)/final.odb: $(STOP)/final.sum
	@mkdir -p $(STOP)/logs
	$(STOP_ENV) $(call layout,flow/ring_stop/finish.tcl,$(STOP)/logs/finish.log)

$(STOP)/final.def $(STOP)/final.v $(STOP)/final.spef: $(STOP)/final.odb

# GDS of the finished stop; the SRAM macro has an abstract only and stays an empty cell
# on a content stamp, since the DEF is written by the finish stage's rule
$(STOP)/gds.sum: $(STOP)/final.def flow/lib/merge_gds.py FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOOL_VERSIONS))

$(STOP)/ring_stop.gds: $(STOP)/gds.sum
	$(call merge_gds,$(STOP)/final.def,$@,fakeregfile_.*,$(STOP)/logs/gds.log)

# Abstract and one timing view per corner, each in a session of its own
$(STOP)/views.sum: $(STOP)/final.odb $(STOP_SETUP) flow/ring_stop/views.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOOL_VERSIONS) $(FLOW_PERIOD))

$(STOP)/views/ring_stop.lef: $(STOP)/views.sum
	@mkdir -p $(STOP)/views $(STOP)/logs
	for corner in SS TT FF; do \
	  $(STOP_ENV) export CORNER=$$corner; $(call layout,flow/ring_stop/views.tcl,$(STOP)/logs/views_$$corner.log); \
	done

# Timing at the ECO and base periods, placed and finished
$(STOP)/place_%.figures: $(STOP)/place.odb $(STOP_SETUP) flow/ring_stop/timing.tcl
	@mkdir -p $(STOP)/logs
	export LEVEL_BUILD=$(STOP) CLOCK_PERIOD=$* TIMING_STAGE=place; \
	$(call layout,flow/ring_stop/timing.tcl,$(STOP)/logs/timing_place_$*.log)

$(STOP)/final_%.figures: $(STOP)/final.odb $(STOP_SETUP) flow/ring_stop/timing.tcl
	@mkdir -p $(STOP)/logs
	export LEVEL_BUILD=$(STOP) CLOCK_PERIOD=$* TIMING_STAGE=final; \
	$(call layout,flow/ring_stop/timing.tcl,$(STOP)/logs/timing_final_$*.log)

# Placement picture of the stop; the committed pictures are made by mk/pictures.mk
$(STOP)/place.png: $(STOP)/place.def flow/lib/picture.tcl
	@mkdir -p $(STOP)/logs
	PICTURE_DEF=$< PICTURE_IMAGE=$@ $(call picture,flow/lib/picture.tcl,$(STOP)/logs/picture.log)

# Sign-off of constraints and taps on the placed layout
$(STOP)/early/report.json: $(STOP)/place.def signoff/ring_stop.toml $(STOP_FUNC_SDC) $(STOP_SHIFT_SDC)
	@mkdir -p $(STOP)/logs
	$(call early_signoff,signoff/ring_stop.toml,$<,$(STOP)/early,$(STOP)/logs/early.log)

# ============================================================================
# Other levels
# ============================================================================
include $(sort $(wildcard mk/*.mk))

FORCE:
