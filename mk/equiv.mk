# ============================================================================
# equiv.mk  Last netlist of each level proved equal to its RTL
# ============================================================================

include tools/equiv.mk

.PHONY: equiv equiv-ring_stop equiv-ostracod_arb test-equiv-ring_stop test-equiv-ostracod_arb

# Last stage of each level
# synth compares the synthesized netlist. Later stages write only a database,
# so their netlist is written here from that database.
EQUIV_STOP_STAGE ?= final
EQUIV_ARB_STAGE  ?= final

EQUIV            := build/equiv
EQUIV_STOP       := $(EQUIV)/$(STOP:build/%=%)
EQUIV_ARB        := $(EQUIV)/ostracod_arb

# Cells and SRAM that the RTL and the netlists instantiate
EQUIV_LIBRARY    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY    := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
                      $(wildcard $(EQUIV_LIBRARY)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                    $(EQUIV_LIBRARY)/fakeregfile_128x64.lib

# Gate of the bad netlist, turned from AND into OR
EQUIV_BAD_CELL   := AND2x2_ASAP7_75t_L
EQUIV_BAD_TWIN   := OR2x2_ASAP7_75t_L

# A missing input fails the check: $(call equiv_need,FILE,TARGET)
equiv_need       = test -f $(1) || { echo "FAIL: $(1) is missing, run make $(2) first"; exit 1; }

# Netlist of a stage into FOLDER: $(call equiv_netlist,BUILD,STAGE,FOLDER,LEVEL)
# The databases are not prerequisites, so that a check never starts a layout run.
equiv_netlist    = $(if $(filter synth,$(2)), \
                     $(call equiv_need,$(1)/synth.v,synth-$(4)), \
                     $(call equiv_need,$(1)/$(2).odb,$(2)-$(4)); \
                     export NETLIST_DB=$(1)/$(2).odb NETLIST_FILE=$(3)/netlist.v; \
                     $(call layout,scripts/write_netlist.tcl,$(3)/netlist.log))
equiv_source     = $(if $(filter synth,$(2)),$(1)/synth.v,$(3)/netlist.v)

equiv: equiv-ring_stop equiv-ostracod_arb

# ============================================================================
# Ring stop
# ============================================================================
EQUIV_STOP_NET   := $(EQUIV_STOP)/$(EQUIV_STOP_STAGE)
EQUIV_STOP_HINTS  = $(realpath $(STOP)/synth/stages)

$(EQUIV_STOP)/reference/ring_stop.v: FORCE
	@rm -rf $(@D); mkdir -p $(@D)
	$(call equiv_reference,ring_stop,$(STOP_RTL),$(STOP_PARAMETERS),,$@,$(@D)/reference.log)

$(EQUIV_STOP_NET)/compared.v: FORCE
	@rm -rf $(@D); mkdir -p $(@D)
	@$(call equiv_netlist,$(STOP),$(EQUIV_STOP_STAGE),$(@D),ring_stop)
	tclsh scripts/remove_output_port.tcl $(call equiv_source,$(STOP),$(EQUIV_STOP_STAGE),$(@D)) $@ scan_out

equiv-ring_stop: $(EQUIV_STOP)/reference/ring_stop.v $(EQUIV_STOP_NET)/compared.v
	@$(call equiv_job,$(EQUIV_STOP),$(EQUIV_STOP_STAGE),ring_stop,reference/ring_stop.v,$(EQUIV_STOP_STAGE)/compared.v,clk,$(EQUIV_STOP_HINTS))
	@$(call equiv_prove,$(EQUIV_STOP),$(EQUIV_STOP_STAGE))

test-equiv-ring_stop: $(EQUIV_STOP)/reference/ring_stop.v $(EQUIV_STOP_NET)/compared.v
	@rm -rf $(EQUIV_STOP)/bad; mkdir -p $(EQUIV_STOP)/bad
	tclsh tests/equiv/change_gate.tcl $(EQUIV_STOP_NET)/compared.v $(EQUIV_STOP)/bad/compared.v \
	  $(EQUIV_BAD_CELL) $(EQUIV_BAD_TWIN)
	@$(call equiv_job,$(EQUIV_STOP),bad,ring_stop,reference/ring_stop.v,bad/compared.v,clk,$(EQUIV_STOP_HINTS))
	@$(call equiv_expect_difference,$(EQUIV_STOP),bad)

# ============================================================================
# Top
# ============================================================================
# Each stop is a black box, compared at its pins. cfg_clk is divided from clk
# inside the top, so glitches on clocks and resets and the crossings between
# the two clocks are not checked. The synthesis stages name the stop without
# declaring it, so the top's check goes without them.
EQUIV_ARB_NET    := $(EQUIV_ARB)/$(EQUIV_ARB_STAGE)

$(EQUIV_ARB)/reference/ostracod_arb.v: FORCE
	@rm -rf $(@D); mkdir -p $(@D)
	$(call equiv_reference,ostracod_arb,$(ARB_RTL) rtl/stop/ring_stop.sv,,ring_stop,$@,$(@D)/reference.log)

$(EQUIV_ARB_NET)/compared.v: FORCE
	@rm -rf $(@D); mkdir -p $(@D)
	@$(call equiv_netlist,$(ARB),$(EQUIV_ARB_STAGE),$(@D),ostracod_arb)
	tclsh scripts/remove_output_port.tcl $(call equiv_source,$(ARB),$(EQUIV_ARB_STAGE),$(@D)) $@ scan_out

equiv-ostracod_arb: $(EQUIV_ARB)/reference/ostracod_arb.v $(EQUIV_ARB_NET)/compared.v
	@$(call equiv_job,$(EQUIV_ARB),$(EQUIV_ARB_STAGE),ostracod_arb,reference/ostracod_arb.v,$(EQUIV_ARB_STAGE)/compared.v,clk,)
	@$(call equiv_prove,$(EQUIV_ARB),$(EQUIV_ARB_STAGE))

test-equiv-ostracod_arb: $(EQUIV_ARB)/reference/ostracod_arb.v $(EQUIV_ARB_NET)/compared.v
	@rm -rf $(EQUIV_ARB)/bad; mkdir -p $(EQUIV_ARB)/bad
	tclsh tests/equiv/change_gate.tcl $(EQUIV_ARB_NET)/compared.v $(EQUIV_ARB)/bad/compared.v \
	  $(EQUIV_BAD_CELL) $(EQUIV_BAD_TWIN)
	@$(call equiv_job,$(EQUIV_ARB),bad,ostracod_arb,reference/ostracod_arb.v,bad/compared.v,clk,)
	@$(call equiv_expect_difference,$(EQUIV_ARB),bad)
