# ============================================================================
# ostracod_arb.mk  Top level from RTL to placed layout
# ============================================================================

include tools/top.mk

.PHONY: ostracod_arb synth-ostracod_arb floorplan-ostracod_arb place-ostracod_arb \
        picture-ostracod_arb early-ostracod_arb

ARB             := build/ostracod_arb
ARB_RTL         := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
ARB_FUNC_SDC    := constraints/ostracod_arb_func.sdc
ARB_SHIFT_SDC   := constraints/ostracod_arb_shift.sdc
ARB_SETUP       := flow/ostracod_arb/setup.tcl $(sort $(wildcard flow/lib/*.tcl)) $(ARB_FUNC_SDC)

# The stop's abstract and timing views as they stand; the top never builds the
# stop, whose views only enter the stamps. Without a view the stop is
# synthesized as a black box of its port declaration.
STOP_VIEWS      ?= build/ring_stop/views
ARB_STOP_VIEWS  := $(wildcard $(STOP_VIEWS)/ring_stop.lef $(STOP_VIEWS)/ring_stop_*.lib)
ARB_STOP_LIB    := $(wildcard $(STOP_VIEWS)/ring_stop_SS.lib)
ARB_ENV          = export LEVEL_BUILD=$(ARB) CLOCK_PERIOD=$(FLOW_PERIOD) STOP_VIEWS=$(STOP_VIEWS);

ostracod_arb: place-ostracod_arb

synth-ostracod_arb: $(ARB)/synth.v
floorplan-ostracod_arb: $(ARB)/floorplan.odb
place-ostracod_arb: $(ARB)/place.odb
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
$(ARB)/floorplan.sum: $(ARB)/synth.v $(ARB_SETUP) flow/ostracod_arb/floorplan.tcl \
                      flow/ostracod_arb/power_grid.tcl flow/ostracod_arb/pins.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^) $(ARB_STOP_VIEWS),$(TOOL_VERSIONS) $(FLOW_PERIOD))

$(ARB)/floorplan.odb: $(ARB)/floorplan.sum
	$(ARB_ENV) $(call layout,flow/ostracod_arb/floorplan.tcl,$(ARB)/logs/floorplan.log)

# Placement
$(ARB)/place.sum: $(ARB)/floorplan.odb $(ARB_SETUP) flow/ostracod_arb/place.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOOL_VERSIONS) $(FLOW_PERIOD))

$(ARB)/place.odb: $(ARB)/place.sum
	$(ARB_ENV) $(call layout,flow/ostracod_arb/place.tcl,$(ARB)/logs/place.log)

$(ARB)/place.def: $(ARB)/place.odb

# Picture of the placement
$(ARB)/place.png: $(ARB)/place.def flow/lib/picture.tcl
	PICTURE_DEF=$< PICTURE_IMAGE=$@ PICTURE_LEFS=$(STOP_VIEWS)/ring_stop.lef \
	$(call picture,flow/lib/picture.tcl,$(ARB)/logs/picture.log)

# Sign-off of constraints and taps on the placed layout
$(ARB)/early/report.json: $(ARB)/place.def signoff/ostracod_arb.toml $(ARB_FUNC_SDC) $(ARB_SHIFT_SDC)
	$(call early_signoff,signoff/ostracod_arb.toml,$<,$(ARB)/early,$(ARB)/logs/early.log)
