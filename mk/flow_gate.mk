# ============================================================================
# flow_gate.mk  Finished layouts held to the flow's pass conditions
# ============================================================================

.PHONY: flow-gate flow-gate-ring_stop flow-gate-ostracod_arb \
        test-flow-gate test-flow-gate-ring_stop test-flow-gate-ostracod_arb

FLOW_GATE          := build/flow_gate
FLOW_GATE_SCRIPT   := scripts/flow_gate.tcl
FLOW_GATE_LEVELS   := ring_stop ostracod_arb

# Builds and views that the gate reads, the flow's own by default. The top
# reads the stop's timing views that its flow read, and its own copy of the
# stop's abstract.
FLOW_GATE_STOP       ?= build/ring_stop
FLOW_GATE_TOP        ?= build/ostracod_arb
FLOW_GATE_STOP_VIEWS ?= $(STOP_VIEWS)
FLOW_GATE_BUILD_ring_stop    = $(FLOW_GATE_STOP)
FLOW_GATE_BUILD_ostracod_arb = $(FLOW_GATE_TOP)

# Each mode is timed at its SDC's own period unless one is given
FLOW_GATE_PERIOD   ?=

# The layout session and one timing session per mode and corner, each with
# one corner loaded, four sessions of 2 threads at a time
FLOW_GATE_SESSIONS := layout func-SS func-TT func-FF shift-SS shift-TT shift-FF
FLOW_GATE_JOBS     ?= 4
$(FLOW_GATE)/%/report.txt test-flow-gate-%: THREADS := 2

flow_gate_views = $(if $(filter ostracod_arb,$(1)),STOP_VIEWS=$(FLOW_GATE_STOP_VIEWS) \
  STOP_LEF=$(FLOW_GATE_TOP)/stop_abstract/ring_stop.lef LAYOUT_HOOKS=$(ARB_LAYOUT_HOOKS))

# $(call run_flow_gate,LEVEL,SESSION,FOLDER) leaves the session's report in
# FOLDER and its exit status in $status; SESSION may be a shell word. The
# databases are not prerequisites, so that the gate never starts a layout
# run; a missing input, or a session that ends without its closing line,
# fails.
run_flow_gate = mkdir -p $(3); rm -f $(3)/report.txt; session=$(2); \
  ( export GATE_LEVEL=$(1) GATE_BUILD=$(FLOW_GATE_BUILD_$(1)) GATE_REPORT=$(3)/report.txt $(call flow_gate_views,$(1)); \
    if [ $$session = layout ]; then export GATE_PART=layout; \
    else export GATE_PART=timing GATE_MODE=$$(cut -d- -f1 <<<$$session) GATE_CORNER=$$(cut -d- -f2 <<<$$session); fi; \
    $(if $(FLOW_GATE_PERIOD),export CLOCK_PERIOD=$(FLOW_GATE_PERIOD),unset CLOCK_PERIOD); \
    $(call layout,$(FLOW_GATE_SCRIPT),$(3)/gate.log) ) >/dev/null; status=$$?; \
  grep -q ' checks, ' $(3)/report.txt 2>/dev/null || { status=1; \
    printf "%-4s  %-26s  %s\n" FAIL session_$${session//-/_} "ended early, see $(3)/gate.log" >> $(3)/report.txt; }

$(FLOW_GATE)/%/report.txt: FORCE
	@$(call run_flow_gate,$(patsubst %/,%,$(dir $*)),$(notdir $*),$(@D)); echo $$status > $(@D)/status

# ============================================================================
# Gate of each level
# ============================================================================
# The sessions' lines are gathered into one report, which CI holds to
# signoff/pending under flow-gate-LEVEL
define flow_gate_level
flow-gate-$(1):
	@rm -f $(FLOW_GATE)/$(1)/report.txt
	@$$(MAKE) --no-print-directory -j $(FLOW_GATE_JOBS) $(FLOW_GATE_SESSIONS:%=$(FLOW_GATE)/$(1)/%/report.txt)
	@grep -hE '^(PASS|FAIL) ' $(FLOW_GATE_SESSIONS:%=$(FLOW_GATE)/$(1)/%/report.txt) > $(FLOW_GATE)/$(1)/report.txt.new
	@mv $(FLOW_GATE)/$(1)/report.txt.new $(FLOW_GATE)/$(1)/report.txt
	@cat $(FLOW_GATE)/$(1)/report.txt
	@! grep -q '^FAIL' $(FLOW_GATE)/$(1)/report.txt
endef
$(foreach level,$(FLOW_GATE_LEVELS),$(eval $(call flow_gate_level,$(level))))

flow-gate:
	@failed=0; for level in $(FLOW_GATE_LEVELS); do $(MAKE) --no-print-directory flow-gate-$$level || failed=1; done; exit $$failed

# ============================================================================
# Bad inputs
# ============================================================================
# Each case in tests/flow_gate/bad_inputs.tcl breaks one check in a copy of
# the finished database, the constraints or the router's report, and names
# the session that judges it. That session must exit non-zero, and exactly
# the case's expected checks must turn from pass to fail against the
# unchanged inputs. The copies are removed after use.
# $(call test_flow_gate,LEVEL,FOLDER)
test_flow_gate = rm -rf $(2); mkdir -p $(2); \
  ( export BAD_LEVEL=$(1) BAD_DATABASE=$(FLOW_GATE_BUILD_$(1))/final.odb \
           BAD_ROUTE_REPORT=$(FLOW_GATE_BUILD_$(1))/route_drc.rpt BAD_FOLDER=$(2); \
    $(call layout,tests/flow_gate/bad_inputs.tcl,$(2)/bad_inputs.log) ) || exit 1; \
  failures=0; \
  for expect in $(2)/*.expect; do \
    name=$$(basename $$expect .expect); \
    session=$$(cat $(2)/$$name.session); \
    unset GATE_DATABASE GATE_SDC GATE_ROUTE_REPORT; \
    if [ -f $(2)/$$name.odb ]; then export GATE_DATABASE=$(2)/$$name.odb; fi; \
    if [ -f $(2)/$$name.sdc ]; then export GATE_SDC=$(2)/$$name.sdc; fi; \
    if [ -f $(2)/$$name.rpt ]; then export GATE_ROUTE_REPORT=$(2)/$$name.rpt; fi; \
    $(call run_flow_gate,$(1),$$session,$(2)/$$name); \
    tclsh tests/floorplan/expect_failures.tcl $$name $(FLOW_GATE)/$(1)/$$session/report.txt \
      $(2)/$$name/report.txt $$status $$expect || failures=1; \
    rm -f $(2)/$$name.odb; \
  done; \
  exit $$failures

define test_flow_gate_level
test-flow-gate-$(1): $(FLOW_GATE_SESSIONS:%=$(FLOW_GATE)/$(1)/%/report.txt)
	@$$(call test_flow_gate,$(1),$(FLOW_GATE)/bad/$(1))
endef
$(foreach level,$(FLOW_GATE_LEVELS),$(eval $(call test_flow_gate_level,$(level))))

test-flow-gate: test-flow-gate-ring_stop test-flow-gate-ostracod_arb
