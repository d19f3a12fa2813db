# ============================================================================
# view_corners.mk  Clock-to-output of the stop's timing views by corner
# ============================================================================

.PHONY: check-view-corners-ring_stop check-view-corners-ring_stop_eco test-view-corners

# The stop's timing views that the top's flow and sign-off read, each corner
# written in a session of its own (flow/ring_stop/views.tcl). Their
# clock-to-output must be ordered FF < TT < SS at every output
# (scripts/check_view_corners.tcl); the hand-off views are held to the same by
# scripts/check_handoff.tcl.
VIEW_CORNERS      := build/checks/view_corners
VIEW_CORNERS_STOP ?= $(STOP)/views
VIEW_CORNERS_ECO  ?= $(STOP_ECO)/views

# $(call view_corners,FOLDER,REPORT)
view_corners = mkdir -p $(VIEW_CORNERS); \
  tclsh scripts/check_view_corners.tcl $(1) ring_stop > $(2); status=$$?; cat $(2); exit $$status

check-view-corners-ring_stop:
	@$(call view_corners,$(VIEW_CORNERS_STOP),$(VIEW_CORNERS)/ring_stop.txt)

check-view-corners-ring_stop_eco:
	@$(call view_corners,$(VIEW_CORNERS_ECO),$(VIEW_CORNERS)/ring_stop_eco.txt)

# The check must fail on a copy of the stop's views whose FF view has slow
# clock-to-output, as a session with the slow corner loaded too writes it:
# every value of its rising_edge arcs' delay tables is doubled
# (tests/view_corners/slow_arcs.awk)
VIEW_CORNERS_TEST := $(VIEW_CORNERS)/test
test-view-corners:
	@rm -rf $(VIEW_CORNERS_TEST); mkdir -p $(VIEW_CORNERS_TEST)
	@for corner in SS TT; do ln -s $(abspath $(VIEW_CORNERS_STOP))/ring_stop_$$corner.lib $(VIEW_CORNERS_TEST)/; done
	@awk -v scale=2 -f tests/view_corners/slow_arcs.awk $(VIEW_CORNERS_STOP)/ring_stop_FF.lib \
	  > $(VIEW_CORNERS_TEST)/ring_stop_FF.lib
	@tclsh scripts/check_view_corners.tcl $(VIEW_CORNERS_STOP) ring_stop >/dev/null || \
	  { echo "FAIL  test-view-corners: the check fails on the views themselves"; exit 1; }
	@if tclsh scripts/check_view_corners.tcl $(VIEW_CORNERS_TEST) ring_stop > $(VIEW_CORNERS_TEST)/check.txt; then \
	  echo "FAIL  test-view-corners: the check passed a FF view with slow clock-to-output"; exit 1; fi
	@grep -q '^FAIL  clock_to_output .*out of order' $(VIEW_CORNERS_TEST)/check.txt || \
	  { echo "FAIL  test-view-corners: no out-of-order line"; cat $(VIEW_CORNERS_TEST)/check.txt; exit 1; }
	@echo "PASS  test-view-corners: $$(cut -c 35- $(VIEW_CORNERS_TEST)/check.txt)"
