# ============================================================================
# top_paths.mk  Wire length, delay and slack of the top's paths by class
# ============================================================================

.PHONY: top-paths-ostracod_arb top-paths-ostracod_arb_eco

# Each ring hop, the host ports, the vault ports of W1, and settings and reset,
# timed on each finished top at SS at its revision's period, with the stop's
# views that its layout read and sign-off's extraction of it, which the ECO
# rounds write (the base's in eco/signoff_base, the ECO's final one as
# eco/final.spef), so that both revisions read the same extraction as
# sign-off (scripts/top_paths.tcl; doc/plan.rst, sections 6.4 and 8). TOP_PATHS_FROM=DIR reads DIR/ostracod_arb and
# DIR/ring_stop, for a kept copy of a run. A missing input, or a class without
# a path, fails.
TOP_PATHS        := build/checks/top_paths
TOP_PATHS_FROM   ?= build
TOP_PATHS_SCRIPT := scripts/top_paths.tcl

top-paths-ostracod_arb top-paths-ostracod_arb_eco: THREADS := 4

TOP_PATHS_DATABASE_ostracod_arb     = $(TOP_PATHS_FROM)/ostracod_arb/final.odb
TOP_PATHS_SPEF_ostracod_arb         = $(TOP_PATHS_FROM)/ostracod_arb/eco/signoff_base/parasitics/SS.spef
TOP_PATHS_PERIOD_ostracod_arb       = 869.5
TOP_PATHS_VIEWS_ostracod_arb        = $(TOP_PATHS_FROM)/ring_stop/views
TOP_PATHS_DATABASE_ostracod_arb_eco = $(TOP_PATHS_FROM)/ostracod_arb/eco/final.odb
TOP_PATHS_SPEF_ostracod_arb_eco     = $(TOP_PATHS_FROM)/ostracod_arb/eco/final.spef
TOP_PATHS_PERIOD_ostracod_arb_eco   = $(ECO_PERIOD)
TOP_PATHS_VIEWS_ostracod_arb_eco    = $(TOP_PATHS_FROM)/ring_stop/eco/views
TOP_PATHS_STOP_LEF                  = $(TOP_PATHS_FROM)/ostracod_arb/stop_abstract/ring_stop.lef

top-paths-ostracod_arb top-paths-ostracod_arb_eco: top-paths-%:
	@mkdir -p $(TOP_PATHS); rm -f $(TOP_PATHS)/$*.txt
	@for file in $(TOP_PATHS_DATABASE_$*) $(TOP_PATHS_SPEF_$*) $(TOP_PATHS_VIEWS_$*)/ring_stop_SS.lib \
	             $(TOP_PATHS_STOP_LEF); do \
	  test -f $$file || { echo "FAIL: $$file is missing"; exit 1; }; done
	@( export PATHS_DATABASE=$(TOP_PATHS_DATABASE_$*) PATHS_SPEF=$(TOP_PATHS_SPEF_$*) PATHS_OUT=$(TOP_PATHS)/$*.txt \
	          LEVEL_BUILD=$(dir $(TOP_PATHS_DATABASE_$*)) CLOCK_PERIOD=$(TOP_PATHS_PERIOD_$*) \
	          STOP_VIEWS=$(TOP_PATHS_VIEWS_$*) STOP_LEF=$(TOP_PATHS_STOP_LEF) LAYOUT_HOOKS=$(ARB_LAYOUT_HOOKS); \
	  $(call layout,$(TOP_PATHS_SCRIPT),$(TOP_PATHS)/$*.log) ) >/dev/null
	@test "$$(tail -n 1 $(TOP_PATHS)/$*.txt)" = done || { echo "FAIL: $(TOP_PATHS)/$*.txt is cut"; exit 1; }
	@echo "$* at $(TOP_PATHS_PERIOD_$*) ps, SS:"; sed '$$d' $(TOP_PATHS)/$*.txt
