# ============================================================================
# equiv_eco.mk  ECO netlists proved equal to the frozen netlists and RTL
# ============================================================================

.PHONY: equiv-eco equiv-eco-ring_stop equiv-eco-ostracod_arb test-equiv-eco-ring_stop test-equiv-eco-ostracod_arb

# Databases of each level
# They are read as files, never as prerequisites, so that a check never
# starts a layout or ECO stage. Another build is named on the command line
# (EQUIV_STOP_BASE=... EQUIV_STOP_ECO=...).
EQUIV_STOP_BASE  ?= $(STOP)
EQUIV_STOP_ECO   ?= $(STOP_ECO)
EQUIV_ARB_BASE   ?= $(ARB_ECO_BASE)
EQUIV_ARB_ECO    ?= $(ARB_ECO)

EQUIV_ECO        ?= $(EQUIV)/eco

# Netlist of a database: $(call equiv_eco_netlist,DATABASE,TARGET,FILE)
equiv_eco_netlist = $(call equiv_need,$(1),$(2)); export NETLIST_DB=$(1) NETLIST_FILE=$(3); \
                    $(call layout,scripts/write_netlist.tcl,$(3:.v=.log))

equiv-eco: equiv-eco-ring_stop equiv-eco-ostracod_arb

# ============================================================================
# Proofs of one level
# ============================================================================
# The frozen proof compares the ECO's netlist with the base's, both written
# from their final databases, register by register with scan mode and
# scan_out included. The ECO only resizes, swaps Vt and adds buffers, so every
# register keeps its name. The rtl proof compares the ECO's netlist with the
# RTL under the claim of make equiv. Both run, one after the other, and each
# must pass.
#
# $(call equiv_eco_level,LEVEL,FOLDER,BASE,ECO,SOURCES,PARAMETERS,BLACKBOXES,HINTS)
define equiv_eco_level

$(2)/% equiv-eco-$(1) test-equiv-eco-$(1): THREADS := 4

$(2)/reference/$(1).v: FORCE
	@rm -rf $$(@D); mkdir -p $$(@D)
	$$(call equiv_reference,$(1),$(5),$(6),$(7),$$@,$$(@D)/reference.log)

$(2)/base/netlist.v: FORCE
	@rm -rf $$(@D); mkdir -p $$(@D)
	@$$(call equiv_eco_netlist,$(3)/final.odb,finish-$(1),$$@)

$(2)/eco/compared.v: FORCE
	@rm -rf $$(@D); mkdir -p $$(@D)
	@$$(call equiv_eco_netlist,$(4)/final.odb,eco-$(1),$$(@D)/netlist.v)
	tclsh scripts/remove_output_port.tcl $$(@D)/netlist.v $$@ scan_out

equiv-eco-$(1): $(2)/reference/$(1).v $(2)/base/netlist.v $(2)/eco/compared.v
	@failed=0; \
	  ( $$(call equiv_netlists_job,$(2),frozen,$(1),base/netlist.v,eco/netlist.v,reference/$(1).v.boxes,clk); \
	    $$(call equiv_prove,$(2),frozen) ) || failed=1; \
	  ( $$(call equiv_job,$(2),rtl,$(1),reference/$(1).v,eco/compared.v,clk,$(8)); \
	    $$(call equiv_prove,$(2),rtl) ) || failed=1; \
	  exit $$$$failed

# The copy with one gate of another function must be found different by both
test-equiv-eco-$(1): $(2)/reference/$(1).v $(2)/base/netlist.v $(2)/eco/compared.v
	@rm -rf $(2)/bad; mkdir -p $(2)/bad
	tclsh tests/equiv/change_gate.tcl $(2)/eco/netlist.v $(2)/bad/netlist.v $(EQUIV_BAD_CELL) $(EQUIV_BAD_TWIN)
	tclsh scripts/remove_output_port.tcl $(2)/bad/netlist.v $(2)/bad/compared.v scan_out
	@failed=0; \
	  ( $$(call equiv_netlists_job,$(2),bad_frozen,$(1),base/netlist.v,bad/netlist.v,reference/$(1).v.boxes,clk); \
	    $$(call equiv_expect_difference,$(2),bad_frozen) ) || failed=1; \
	  ( $$(call equiv_job,$(2),bad_rtl,$(1),reference/$(1).v,bad/compared.v,clk,$(8)); \
	    $$(call equiv_expect_difference,$(2),bad_rtl) ) || failed=1; \
	  exit $$$$failed

endef

# ============================================================================
# Levels
# ============================================================================
# The folders are named in the recipes only, since the top's settings are read
# after this file. As in make equiv, the top compares each stop at its pins
# and goes without the synthesis stages.
$(eval $(call equiv_eco_level,ring_stop,$(EQUIV_ECO)/ring_stop,$$(EQUIV_STOP_BASE),$$(EQUIV_STOP_ECO), \
  $$(STOP_RTL),$$(STOP_PARAMETERS),,$$(realpath $$(EQUIV_STOP_BASE)/synth/stages)))

$(eval $(call equiv_eco_level,ostracod_arb,$(EQUIV_ECO)/ostracod_arb,$$(EQUIV_ARB_BASE),$$(EQUIV_ARB_ECO), \
  $$(ARB_RTL) rtl/stop/ring_stop.sv,,ring_stop,))
