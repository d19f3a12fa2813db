# ============================================================================
# floorplan_check.mk  Floorplan and scan targets on each placed level
# ============================================================================

.PHONY: check-floorplan-ring_stop check-floorplan-ostracod_arb \
        test-floorplan-check-ring_stop test-floorplan-check-ostracod_arb

FLOORPLAN_CHECK  := build/checks/floorplan
FLOORPLAN_SCRIPT := scripts/check_floorplan.tcl
FLOORPLAN_TOP     = $(or $(ARB),build/ostracod_arb)

# $(call run_floorplan_check,LEVEL,PLACED,STOP_FLOORPLAN,FOLDER) leaves the
# report in FOLDER and the check's exit status in $status. The databases are
# not prerequisites, so that a check never starts a layout run; a missing
# database fails the check.
run_floorplan_check = mkdir -p $(4); rm -f $(4)/report.txt; \
  ( export CHECK_LEVEL=$(1) CHECK_PLACED=$(2) CHECK_STOP_FLOORPLAN=$(3) CHECK_REPORT=$(4)/report.txt; \
    $(call layout,$(FLOORPLAN_SCRIPT),$(4)/check.log) ) >/dev/null; status=$$?; \
  test -s $(4)/report.txt || { tail -n 30 $(4)/check.log; status=1; }

# $(call check_floorplan,LEVEL,PLACED,FOLDER)
check_floorplan = $(call run_floorplan_check,$(1),$(2),$(STOP)/floorplan.odb,$(3)); \
  cat $(3)/report.txt 2>/dev/null; exit $$status

check-floorplan-ring_stop:
	@$(call check_floorplan,ring_stop,$(STOP)/place.odb,$(FLOORPLAN_CHECK)/$(STOP:build/%=%))

check-floorplan-ostracod_arb:
	@$(call check_floorplan,ostracod_arb,$(FLOORPLAN_TOP)/place.odb,$(FLOORPLAN_CHECK)/ostracod_arb)

# ============================================================================
# Bad inputs
# ============================================================================
# Each case breaks one target in a copy of the placed or floorplan database.
# The check must exit non-zero, and exactly the case's expected checks must
# turn from pass to fail against the unchanged databases. The copies are
# removed after use.
# $(call test_floorplan_check,LEVEL,PLACED,FOLDER)
test_floorplan_check = mkdir -p $(3); rm -f $(3)/*.expect $(3)/*.odb; \
  ( export BAD_LEVEL=$(1) BAD_PLACED=$(2) BAD_FLOORPLAN=$(STOP)/floorplan.odb BAD_FOLDER=$(3); \
    $(call layout,tests/floorplan/bad_inputs.tcl,$(3)/bad_inputs.log) ) || exit 1; \
  $(call run_floorplan_check,$(1),$(2),$(STOP)/floorplan.odb,$(3)/good); \
  failures=0; \
  for expect in $(3)/*.expect; do \
    name=$$(basename $$expect .expect); \
    placed=$(2); floorplan=$(STOP)/floorplan.odb; \
    if [ -f $(3)/$$name.placed.odb ]; then placed=$(3)/$$name.placed.odb; fi; \
    if [ -f $(3)/$$name.floorplan.odb ]; then floorplan=$(3)/$$name.floorplan.odb; fi; \
    $(call run_floorplan_check,$(1),$$placed,$$floorplan,$(3)/$$name); \
    tclsh tests/floorplan/expect_failures.tcl $$name $(3)/good/report.txt $(3)/$$name/report.txt $$status $$expect \
      || failures=1; \
    rm -f $(3)/$$name.*.odb; \
  done; \
  exit $$failures

test-floorplan-check-ring_stop:
	@$(call test_floorplan_check,ring_stop,$(STOP)/place.odb,$(FLOORPLAN_CHECK)/bad/$(STOP:build/%=%))

test-floorplan-check-ostracod_arb:
	@$(call test_floorplan_check,ostracod_arb,$(FLOORPLAN_TOP)/place.odb,$(FLOORPLAN_CHECK)/bad/ostracod_arb)
