# ============================================================================
# layout_targets.mk  Vt share and port register skew on routed levels
# ============================================================================

.PHONY: check-layout-targets-ring_stop check-layout-targets-ostracod_arb \
        test-layout-targets-ring_stop test-layout-targets-ostracod_arb

LAYOUT_TARGETS        := build/checks/layout_targets
LAYOUT_TARGETS_SCRIPT := scripts/check_layout_targets.tcl
LAYOUT_TARGETS_TOP     = $(or $(ARB),build/ostracod_arb)

# Each check loads three corners of a routed level, so it keeps to 4 threads
check-layout-targets-% test-layout-targets-%: THREADS = 4

# Settings of each level's flow setup; the top reads the stop's views
layout_targets_env = $(if $(filter ostracod_arb,$(1)),STOP_VIEWS=$(STOP_VIEWS) STOP_LEF=$(ARB_STOP_LEF),)

# $(call run_layout_targets,LEVEL,BUILD,DATABASE,FOLDER) checks DATABASE with
# the parasitics of BUILD, and leaves the report in FOLDER and the check's
# exit status in $status. The databases are not prerequisites, so that a check
# never starts a layout run; a missing database fails the check.
run_layout_targets = mkdir -p $(4); rm -f $(4)/report.txt; \
  ( export CHECK_LEVEL=$(1) CHECK_DATABASE=$(3) CHECK_PARASITICS=$(2)/final.spef CHECK_REPORT=$(4)/report.txt \
           CHECK_REGISTERS=$(4)/port_registers.txt LEVEL_BUILD=$(2) $(call layout_targets_env,$(1)); \
    $(call layout,$(LAYOUT_TARGETS_SCRIPT),$(4)/check.log) ) >/dev/null; status=$$?; \
  test -s $(4)/report.txt || { tail -n 30 $(4)/check.log; status=1; }

# $(call check_layout_targets,LEVEL,BUILD,FOLDER)
check_layout_targets = $(call run_layout_targets,$(1),$(2),$(2)/final.odb,$(3)); \
  cat $(3)/report.txt 2>/dev/null; exit $$status

check-layout-targets-ring_stop:
	@$(call check_layout_targets,ring_stop,$(STOP),$(LAYOUT_TARGETS)/$(STOP:build/%=%))

check-layout-targets-ostracod_arb:
	@$(call check_layout_targets,ostracod_arb,$(LAYOUT_TARGETS_TOP),$(LAYOUT_TARGETS)/ostracod_arb)

# ============================================================================
# Bad inputs
# ============================================================================
# Each case breaks one target in a copy of the routed database, read with the
# level's own parasitics. The check must exit non-zero, and exactly the case's
# expected checks must turn from pass to fail against the unchanged database.
# The copies are removed after use.
# $(call test_layout_targets,LEVEL,BUILD,FOLDER)
test_layout_targets = mkdir -p $(3); rm -f $(3)/*.expect $(3)/*.odb; \
  ( export BAD_LEVEL=$(1) BAD_DATABASE=$(2)/final.odb BAD_FOLDER=$(3); \
    $(call layout,tests/layout_targets/bad_inputs.tcl,$(3)/bad_inputs.log) ) || exit 1; \
  $(call run_layout_targets,$(1),$(2),$(2)/final.odb,$(3)/good); \
  failures=0; \
  for expect in $(3)/*.expect; do \
    name=$$(basename $$expect .expect); \
    $(call run_layout_targets,$(1),$(2),$(3)/$$name.odb,$(3)/$$name); \
    tclsh tests/floorplan/expect_failures.tcl $$name $(3)/good/report.txt $(3)/$$name/report.txt $$status $$expect \
      || failures=1; \
    rm -f $(3)/$$name.odb; \
  done; \
  exit $$failures

test-layout-targets-ring_stop:
	@$(call test_layout_targets,ring_stop,$(STOP),$(LAYOUT_TARGETS)/bad/$(STOP:build/%=%))

test-layout-targets-ostracod_arb:
	@$(call test_layout_targets,ostracod_arb,$(LAYOUT_TARGETS_TOP),$(LAYOUT_TARGETS)/bad/ostracod_arb)
