# ============================================================================
# ostracod_arb.mk  Top level from RTL to routed layout and GDS
# ============================================================================

include tools/top.mk

.PHONY: ostracod_arb synth-ostracod_arb floorplan-ostracod_arb place-ostracod_arb clock-ostracod_arb \
        groute-ostracod_arb route-ostracod_arb finish-ostracod_arb gds-ostracod_arb timing-ostracod_arb picture-ostracod_arb \
        early-ostracod_arb

ARB             := build/ostracod_arb
ARB_RTL         := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
ARB_FUNC_SDC    := constraints/ostracod_arb_func.sdc
ARB_SHIFT_SDC   := constraints/ostracod_arb_shift.sdc
ARB_SETUP       := flow/ostracod_arb/setup.tcl $(sort $(wildcard flow/lib/*.tcl)) $(ARB_FUNC_SDC) $(ARB_LAYOUT_HOOKS)

# The stop's abstract and timing views as they stand; the top never builds the
# stop, whose views only enter the stamps. Without a view the stop is
# synthesized as a black box of its port declaration.
STOP_VIEWS      ?= build/ring_stop/views
ARB_STOP_VIEWS  := $(wildcard $(STOP_VIEWS)/ring_stop.lef $(STOP_VIEWS)/ring_stop_*.lib)
ARB_STOP_LIB    := $(wildcard $(STOP_VIEWS)/ring_stop_SS.lib)
ARB_STOP_LEF    := $(ARB)/stop_abstract/ring_stop.lef
ARB_ENV          = export LEVEL_BUILD=$(ARB) CLOCK_PERIOD=$(FLOW_PERIOD) STOP_VIEWS=$(STOP_VIEWS) \
                          STOP_LEF=$(ARB_STOP_LEF) LAYOUT_HOOKS=$(ARB_LAYOUT_HOOKS);

# The stop's GDS, merged into the top's
STOP_GDS        ?= build/ring_stop/ring_stop.gds

ostracod_arb: gds-ostracod_arb timing-ostracod_arb

synth-ostracod_arb: $(ARB)/synth.v
floorplan-ostracod_arb: $(ARB)/floorplan.odb
place-ostracod_arb: $(ARB)/place.odb
clock-ostracod_arb: $(ARB)/clock.odb
groute-ostracod_arb: $(ARB)/groute.odb
route-ostracod_arb: $(ARB)/route.odb
finish-ostracod_arb: $(ARB)/final.odb
gds-ostracod_arb: $(ARB)/ostracod_arb.gds
timing-ostracod_arb: $(ARB)/final_833.figures $(ARB)/final_869.5.figures
picture-ostracod_arb: $(ARB)/place.png
early-ostracod_arb: $(ARB)/early/report.json

# Synthesis
$(ARB)/synth.sum: $(ARB_RTL) $(if $(ARB_STOP_LIB),,rtl/stop/ring_stop.sv) $(ARB_FUNC_SDC) tools/synth_top.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^) $(ARB_STOP_LIB),$(TOOL_VERSIONS) $(FLOW_PERIOD))

$(ARB)/synth.v: $(ARB)/synth.sum
	@mkdir -p $(ARB)/logs
	SYNTH_TOP=ostracod_arb SYNTH_SOURCES="$(ARB_RTL) $(if $(ARB_STOP_LIB),,rtl/stop/ring_stop.sv)" \
	SYNTH_BLOCKS=ring_stop SYNTH_BLOCK_LIBERTY="$(ARB_STOP_LIB)" \
	SYNTH_SDC=$(ARB_FUNC_SDC) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ARB)/synth CLOCK_PERIOD=$(FLOW_PERIOD) \
	$(call synthesize_top,$(ARB)/logs/synth.log)

# Floorplan, stop slots, power grid, pins and scan flops
# The stop's abstract is copied with its obstructions clipped to its outline
$(ARB)/floorplan.sum: $(ARB)/synth.v $(ARB_SETUP) flow/ostracod_arb/floorplan.tcl \
                      flow/ostracod_arb/power_grid.tcl flow/ostracod_arb/pins.tcl flow/ostracod_arb/stop_abstract.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^) $(ARB_STOP_VIEWS),$(TOOL_VERSIONS) $(FLOW_PERIOD))

$(ARB)/floorplan.odb: $(ARB)/floorplan.sum
	@mkdir -p $(dir $(ARB_STOP_LEF))
	tclsh flow/ostracod_arb/stop_abstract.tcl $(STOP_VIEWS)/ring_stop.lef $(ARB_STOP_LEF)
	$(ARB_ENV) $(call layout,flow/ostracod_arb/floorplan.tcl,$(ARB)/logs/floorplan.log)

# Placement
$(ARB)/place.sum: $(ARB)/floorplan.odb $(ARB_SETUP) flow/ostracod_arb/place.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOOL_VERSIONS) $(FLOW_PERIOD))

$(ARB)/place.odb: $(ARB)/place.sum
	$(ARB_ENV) $(call layout,flow/ostracod_arb/place.tcl,$(ARB)/logs/place.log)

$(ARB)/place.def: $(ARB)/place.odb

# Clock tree, timing repair at both corners
$(ARB)/clock.sum: $(ARB)/place.odb $(ARB_SETUP) flow/ostracod_arb/clock.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^) $(ARB_STOP_VIEWS),$(TOOL_VERSIONS) $(FLOW_PERIOD))

$(ARB)/clock.odb: $(ARB)/clock.sum
	$(ARB_ENV) $(call layout,flow/ostracod_arb/clock.tcl,$(ARB)/logs/clock.log)

# A stage that fails keeps its database for the diagnosis
.PRECIOUS: $(ARB)/groute.odb $(ARB)/route.odb

# Global route and repair on its wires
$(ARB)/groute.sum: $(ARB)/clock.odb $(ARB_SETUP) flow/ostracod_arb/global_route.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^) $(ARB_STOP_VIEWS),$(TOOL_VERSIONS) $(FLOW_PERIOD))

$(ARB)/groute.odb: $(ARB)/groute.sum
	$(ARB_ENV) $(call layout,flow/ostracod_arb/global_route.tcl,$(ARB)/logs/global_route.log)

# Detailed route
$(ARB)/route.sum: $(ARB)/groute.odb $(ARB_SETUP) flow/ostracod_arb/route.tcl flow/ostracod_arb/padding.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^) $(ARB_STOP_VIEWS),$(TOOL_VERSIONS) $(FLOW_PERIOD))

$(ARB)/route.odb: $(ARB)/route.sum
	$(ARB_ENV) $(call layout,flow/ostracod_arb/route.tcl,$(ARB)/logs/route.log)

# Fill, extraction, final database, DEF and netlist
$(ARB)/final.sum: $(ARB)/route.odb $(ARB_SETUP) flow/ostracod_arb/finish.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^) $(ARB_STOP_VIEWS),$(TOOL_VERSIONS) $(FLOW_PERIOD))

$(ARB)/final.odb: $(ARB)/final.sum
	$(ARB_ENV) $(call layout,flow/ostracod_arb/finish.tcl,$(ARB)/logs/finish.log)

$(ARB)/final.def $(ARB)/final.v $(ARB)/final.spef: $(ARB)/final.odb

# Timing of the finished top at the ECO and base periods
$(ARB)/final_%.figures: $(ARB)/final.odb flow/ostracod_arb/timing.tcl
	export LEVEL_BUILD=$(ARB) CLOCK_PERIOD=$* STOP_VIEWS=$(STOP_VIEWS) STOP_LEF=$(ARB_STOP_LEF) \
	       LAYOUT_HOOKS=$(ARB_LAYOUT_HOOKS); \
	$(call layout,flow/ostracod_arb/timing.tcl,$(ARB)/logs/timing_final_$*.log)

# GDS of the finished top with the stop's GDS and the kit's cells; the stop's
# GDS only enters the stamp, as its views do. The merge reads paths from the
# DEF's folder, so the stop's files are given in full.
$(ARB)/gds.sum: $(ARB)/final.def flow/lib/merge_gds.py $(STOP_GDS) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOOL_VERSIONS))

$(ARB)/ostracod_arb.gds: KIT_LEFS += $(abspath $(ARB_STOP_LEF))
$(ARB)/ostracod_arb.gds: KIT_GDS  += $(abspath $(STOP_GDS))
$(ARB)/ostracod_arb.gds: $(ARB)/gds.sum
	$(call merge_gds,$(ARB)/final.def,$@,fakeregfile_.*,$(ARB)/logs/gds.log)

# Placement picture of the top; the committed pictures are made by mk/pictures.mk
$(ARB)/place.png: $(ARB)/place.def flow/lib/picture.tcl
	PICTURE_DEF=$< PICTURE_IMAGE=$@ PICTURE_LEFS=$(ARB_STOP_LEF) \
	$(call picture,flow/lib/picture.tcl,$(ARB)/logs/picture.log)

# Sign-off of constraints and taps on the placed layout
$(ARB)/early/report.json: $(ARB)/place.def signoff/ostracod_arb.toml $(ARB_FUNC_SDC) $(ARB_SHIFT_SDC)
	$(call early_signoff,signoff/ostracod_arb.toml,$<,$(ARB)/early,$(ARB)/logs/early.log)
