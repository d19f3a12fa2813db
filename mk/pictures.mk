# ============================================================================
# pictures.mk  Committed layout pictures of both levels
# ============================================================================

include tools/pictures.mk

.PHONY: pictures

# Levels the pictures are drawn from, and the runs that built them, named on
# the pictures; a kept copy of a run's folder can stand in for a level:
#   make pictures PICTURE_TOP=DIR PICTURE_TOP_RUN=ostracod_arb-07 PICTURE_STOP=DIR PICTURE_STOP_RUN=ring_stop-08
PICTURE_TOP       ?= build/ostracod_arb
PICTURE_STOP      ?= build/ring_stop
PICTURE_TOP_RUN   ?=
PICTURE_STOP_RUN  ?=
PICTURE_BUILD     ?= build/pictures
PICTURE_LEFS      := $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                     $(KIT)/lef/fakeregfile_128x64.lef

pictures: doc/images/ostracod_arb_floorplan.png doc/images/ring_stop.png doc/images/ostracod_arb_notch_congestion.png

# Top floorplan: stops with their SRAMs, top region, pins by edge, channel routing
doc/images/ostracod_arb_floorplan.png: $(PICTURE_TOP)/final.def $(PICTURE_STOP)/final.def scripts/layout_picture.py
	@mkdir -p $(PICTURE_BUILD) $(dir $@)
	$(call paint_picture,floorplan,$@,$(PICTURE_BUILD)/floorplan.log,-rd top_def=$(PICTURE_TOP)/final.def \
	  -rd stop_def=$(PICTURE_STOP)/final.def -rd lefs="$(PICTURE_LEFS)" -rd run=$(PICTURE_TOP_RUN))

# Whole stop: SRAM row, cells by module, pins by side
doc/images/ring_stop.png: $(PICTURE_STOP)/final.def scripts/layout_picture.py
	@mkdir -p $(PICTURE_BUILD) $(dir $@)
	$(call paint_picture,stop,$@,$(PICTURE_BUILD)/ring_stop.log,-rd stop_def=$(PICTURE_STOP)/final.def \
	  -rd lefs="$(PICTURE_LEFS)" -rd run=$(PICTURE_STOP_RUN))

# Global routing congestion at the notch corner, from the gcell grid that the
# global router leaves in the routed database
$(PICTURE_BUILD)/ostracod_arb_grid.txt: $(PICTURE_TOP)/final.odb scripts/congestion_grid.tcl
	@mkdir -p $(dir $@)
	$(call congestion_grid,$<,$@,$(PICTURE_BUILD)/grid.log)

doc/images/ostracod_arb_notch_congestion.png: $(PICTURE_BUILD)/ostracod_arb_grid.txt $(PICTURE_TOP)/final.def \
                                              $(PICTURE_STOP)/final.def scripts/layout_picture.py
	@mkdir -p $(dir $@)
	$(call paint_picture,congestion,$@,$(PICTURE_BUILD)/congestion.log,-rd grid=$< \
	  -rd top_def=$(PICTURE_TOP)/final.def -rd stop_def=$(PICTURE_STOP)/final.def -rd run=$(PICTURE_TOP_RUN))
