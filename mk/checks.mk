# ============================================================================
# checks.mk  Scan shift and reset four-state checks of both levels
# ============================================================================

include tools/sim.mk

.PHONY: checks scan-ring_stop scan-ostracod_arb xcheck-ring_stop xcheck-ring_stop-rtl xcheck-ring_stop-netlist \
        xcheck-ostracod_arb xcheck-ostracod_arb-rtl xcheck-ostracod_arb-netlist

CHECKS          := build/checks
CHECK_STOP      := $(CHECKS)/$(STOP:build/%=%)
CHECK_ARB       := $(CHECKS)/ostracod_arb

# Databases, which these checks read but never build: the newest of a level's
# stages after placement, where the chains are stitched
CHECK_STAGES    := route clock place
CHECK_STOP_DB   ?= $(firstword $(shell ls -t $(CHECK_STAGES:%=$(STOP)/%.odb) 2>/dev/null) $(STOP)/place.odb)
CHECK_ARB_DB    ?= $(firstword $(shell ls -t $(CHECK_STAGES:%=build/ostracod_arb/%.odb) 2>/dev/null) \
                   build/ostracod_arb/place.odb)

# Cell and macro models
KIT_VERILOG      = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS       = $(addprefix $(KIT_VERILOG)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                   asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
CHECK_CELLS     := $(CHECKS)/cells/asap7_cells.v
CHECK_MODELS    := tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeregfile_128x64.sv

# Time limits in seconds
SCAN_SECONDS    := 3600
XCHECK_SECONDS  := 1800

# A run passes only on the bench's own last line: $(call verdict,LOG,LINE)
verdict          = grep -q '^$(2)' $(1) || { tail -n 20 $(1); echo "FAIL: no '$(2)' in $(1)"; exit 1; }

# A database that is missing fails the check: $(call need,FILE,STAGE)
need             = test -f $(1) || { echo "FAIL: $(1) is missing, run make $(2) first"; exit 1; }

checks: scan-ring_stop xcheck-ring_stop scan-ostracod_arb xcheck-ostracod_arb

# ============================================================================
# Models and netlists
# ============================================================================
$(CHECK_CELLS): tests/scan/cell_models.awk
	@mkdir -p $(dir $@)
	for vt in L SL; do \
	  for file in $(KIT_MODELS); do \
	    awk -v vt=$$vt -f tests/scan/cell_models.awk $$file || exit 1; \
	  done; \
	done > $@.new
	grep -q '^module SDFHx1_ASAP7_75t_SL' $@.new
	mv $@.new $@

# Each netlist is written anew from the placed database on every run
$(CHECK_STOP)/netlist.v: FORCE
	@echo "netlist of $(CHECK_STOP_DB)"
	@$(call need,$(CHECK_STOP_DB),place-ring_stop)
	@mkdir -p $(CHECK_STOP)/logs
	export CHECK_DB=$(CHECK_STOP_DB) CHECK_NETLIST=$@; $(call layout,tests/scan/netlist.tcl,$(CHECK_STOP)/logs/netlist.log)

$(CHECK_ARB)/netlist.v: FORCE
	@echo "netlist of $(CHECK_ARB_DB)"
	@$(call need,$(CHECK_ARB_DB),place-ostracod_arb)
	@mkdir -p $(CHECK_ARB)/logs
	export CHECK_DB=$(CHECK_ARB_DB) CHECK_NETLIST=$@; $(call layout,tests/scan/netlist.tcl,$(CHECK_ARB)/logs/netlist.log)

# ============================================================================
# Scan chains
# ============================================================================
# The trace follows every chain through the netlist, takes each element's
# polarity from its Liberty function, and fails on a register off the chains.
$(CHECK_STOP)/chains.svh $(CHECK_STOP)/chains.txt &: $(CHECK_STOP)/netlist.v tests/scan/chains.tcl
	rm -f $(CHECK_STOP)/chains.svh $(CHECK_STOP)/chains.txt
	export CHECK_DB=$(CHECK_STOP_DB) CHECK_OUT=$(CHECK_STOP); \
	$(call layout,tests/scan/chains.tcl,$(CHECK_STOP)/logs/chains.log)
	@cat $(CHECK_STOP)/chains.txt

$(CHECK_ARB)/chains.svh $(CHECK_ARB)/chains.txt &: $(CHECK_ARB)/netlist.v $(CHECK_STOP)/chains.txt tests/scan/chains.tcl
	rm -f $(CHECK_ARB)/chains.svh $(CHECK_ARB)/chains.txt
	export CHECK_DB=$(CHECK_ARB_DB) CHECK_OUT=$(CHECK_ARB) CHECK_BLOCKS=ring_stop=$(CHECK_STOP)/chains.txt; \
	$(call layout,tests/scan/chains.tcl,$(CHECK_ARB)/logs/chains.log)
	@cat $(CHECK_ARB)/chains.txt

scan-ring_stop: $(CHECK_STOP)/chains.svh $(CHECK_CELLS)
	$(call simulate_netlist,ring_stop_scan_tb,tests/scan/ring_stop_scan_tb.sv tests/scan/scan_flush.sv \
	  $(CHECK_STOP)/netlist.v $(CHECK_CELLS) $(CHECK_MODELS),$(CHECK_STOP),$(CHECK_STOP)/scan.log,$(SCAN_SECONDS))
	@$(call verdict,$(CHECK_STOP)/scan.log,scan: PASS)
	@grep '^scan:' $(CHECK_STOP)/scan.log

scan-ostracod_arb: $(CHECK_ARB)/chains.svh $(CHECK_STOP)/netlist.v $(CHECK_CELLS)
	$(call simulate_netlist,ostracod_arb_scan_tb,tests/scan/ostracod_arb_scan_tb.sv tests/scan/scan_flush.sv \
	  $(CHECK_ARB)/netlist.v $(CHECK_STOP)/netlist.v $(CHECK_CELLS) $(CHECK_MODELS),$(CHECK_ARB),$(CHECK_ARB)/scan.log,$(SCAN_SECONDS))
	@$(call verdict,$(CHECK_ARB)/scan.log,scan: PASS)
	@grep '^scan:' $(CHECK_ARB)/scan.log

# ============================================================================
# Four-state reset
# ============================================================================
# The stop runs at the RTL's default buffer depth, which its bench assumes.
xcheck-ring_stop: xcheck-ring_stop-rtl xcheck-ring_stop-netlist

xcheck-ring_stop-rtl:
	@test -z "$(BUFFER_DEPTH)" || { echo "FAIL: the reset check runs at the default buffer depth only"; exit 1; }
	@mkdir -p $(CHECK_STOP)
	$(call simulate,ring_stop_xcheck_tb,tests/xcheck/ring_stop_xcheck_tb.sv $(STOP_RTL) $(CHECK_MODELS),, \
	  $(CHECK_STOP)/xcheck_rtl.log,$(XCHECK_SECONDS))
	@$(call verdict,$(CHECK_STOP)/xcheck_rtl.log,xcheck: no unknown output)
	@grep '^xcheck:' $(CHECK_STOP)/xcheck_rtl.log

xcheck-ring_stop-netlist: $(CHECK_STOP)/netlist.v $(CHECK_CELLS)
	@test -z "$(BUFFER_DEPTH)" || { echo "FAIL: the reset check runs at the default buffer depth only"; exit 1; }
	$(call simulate_netlist,ring_stop_xcheck_tb,tests/xcheck/ring_stop_xcheck_tb.sv \
	  $(CHECK_STOP)/netlist.v $(CHECK_CELLS) $(CHECK_MODELS),,$(CHECK_STOP)/xcheck_netlist.log,$(XCHECK_SECONDS))
	@$(call verdict,$(CHECK_STOP)/xcheck_netlist.log,xcheck: no unknown output)
	@grep '^xcheck:' $(CHECK_STOP)/xcheck_netlist.log

# The top's clock divider instantiates kit cells, so its RTL takes the cell
# models too. Each level is run with both power-up release orders.
XCHECK_ORDERS   := rst_first cfg_first

xcheck-ostracod_arb: xcheck-ostracod_arb-rtl xcheck-ostracod_arb-netlist

xcheck-ostracod_arb-rtl: $(CHECK_CELLS)
	@mkdir -p $(CHECK_ARB)
	failed=0; \
	for order in $(XCHECK_ORDERS); do \
	  ( $(call simulate,ostracod_arb_xcheck_tb,tests/xcheck/ostracod_arb_xcheck_tb.sv $(sort $(ARB_RTL) $(STOP_RTL)) \
	      $(CHECK_MODELS) $(CHECK_CELLS),,$(CHECK_ARB)/xcheck_rtl_$$order.log,$(XCHECK_SECONDS),+$$order); \
	    $(call verdict,$(CHECK_ARB)/xcheck_rtl_$$order.log,xcheck: no unknown output) ) || failed=1; \
	  grep -H '^xcheck:' $(CHECK_ARB)/xcheck_rtl_$$order.log; \
	done; \
	exit $$failed

xcheck-ostracod_arb-netlist: $(CHECK_ARB)/netlist.v $(CHECK_STOP)/netlist.v $(CHECK_CELLS)
	failed=0; \
	for order in $(XCHECK_ORDERS); do \
	  ( $(call simulate_netlist,ostracod_arb_xcheck_tb,tests/xcheck/ostracod_arb_xcheck_tb.sv $(CHECK_ARB)/netlist.v \
	      $(CHECK_STOP)/netlist.v $(CHECK_MODELS) $(CHECK_CELLS),,$(CHECK_ARB)/xcheck_netlist_$$order.log, \
	      $(XCHECK_SECONDS),+$$order); \
	    $(call verdict,$(CHECK_ARB)/xcheck_netlist_$$order.log,xcheck: no unknown output) ) || failed=1; \
	  grep -H '^xcheck:' $(CHECK_ARB)/xcheck_netlist_$$order.log; \
	done; \
	exit $$failed
