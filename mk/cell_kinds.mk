# ============================================================================
# cell_kinds.mk  Placed cells of each finished level by kind
# ============================================================================

.PHONY: cell-kinds-ring_stop cell-kinds-ostracod_arb test-cell-kinds

CELL_KINDS        := build/checks/cell_kinds
CELL_KINDS_SCRIPT := scripts/cell_kinds.tcl

# Builds to read, build/LEVEL by default; CELL_KINDS_FROM=DIR reads DIR/LEVEL
# instead, for a kept copy of a run. The hold section times the fast corner
# on the level's extraction unless CELL_KINDS_TIMING is 0.
CELL_KINDS_FROM   ?= build
CELL_KINDS_TIMING ?= 1

cell-kinds-% test-cell-kinds: THREADS = 4

# Settings of each level's flow setup; the top reads the stop's views of the same build
cell_kinds_env = LEVEL_BUILD=$(2) \
  $(if $(filter ostracod_arb,$(1)),STOP_VIEWS=$(CELL_KINDS_FROM)/ring_stop/views \
  STOP_LEF=$(2)/stop_abstract/ring_stop.lef LAYOUT_HOOKS=$(ARB_LAYOUT_HOOKS),)

# $(call run_cell_kinds,LEVEL,BUILD,DATABASE,REPORT,TIMING) leaves the report
# and the count's exit status in $status. The database is not a prerequisite,
# so that a count never starts a layout run; a missing database fails.
run_cell_kinds = mkdir -p $(dir $(4)); rm -f $(4) $(4:.txt=.log); \
  ( export CELL_KINDS_LEVEL=$(1) CELL_KINDS_DATABASE=$(3) CELL_KINDS_REPORT=$(4) \
           CELL_KINDS_NETLIST=$(2)/synth.v $(call cell_kinds_env,$(1),$(2)) \
           $(if $(filter 1,$(5)),CELL_KINDS_PARASITICS=$(2)/final.spef,); \
    test -f $(3) || { echo "FAIL: $(3) is missing" >&2; exit 1; }; \
    $(call layout,$(CELL_KINDS_SCRIPT),$(4:.txt=.log)) ) >/dev/null; status=$$?; \
  test -s $(4) || { tail -n 30 $(4:.txt=.log); status=1; }

cell-kinds-ring_stop cell-kinds-ostracod_arb: cell-kinds-%:
	@$(call run_cell_kinds,$*,$(CELL_KINDS_FROM)/$*,$(CELL_KINDS_FROM)/$*/final.odb,$(CELL_KINDS)/$*.txt,$(CELL_KINDS_TIMING)); \
	cat $(CELL_KINDS)/$*.txt; exit $$status

# ============================================================================
# Bad input
# ============================================================================
# A copy of the stop's database gains a cell of a name that no rule knows and
# a hold buffer on a tie cell's master. The count must fail on the copy and
# name both, and pass on the database it was made from. The copy is removed
# after use.
CELL_KINDS_BAD := $(CELL_KINDS)/bad

test-cell-kinds:
	@mkdir -p $(CELL_KINDS_BAD); rm -f $(CELL_KINDS_BAD)/*.odb $(CELL_KINDS_BAD)/*.txt; \
	( export BAD_DATABASE=$(CELL_KINDS_FROM)/ring_stop/final.odb BAD_COPY=$(CELL_KINDS_BAD)/ring_stop.odb; \
	  $(call layout,tests/cell_kinds/bad_input.tcl,$(CELL_KINDS_BAD)/bad_input.log) ) >/dev/null || exit 1; \
	$(call run_cell_kinds,ring_stop,$(CELL_KINDS_FROM)/ring_stop,$(CELL_KINDS_FROM)/ring_stop/final.odb,$(CELL_KINDS_BAD)/good.txt,0); \
	good=$$status; \
	$(call run_cell_kinds,ring_stop,$(CELL_KINDS_FROM)/ring_stop,$(CELL_KINDS_BAD)/ring_stop.odb,$(CELL_KINDS_BAD)/bad.txt,0); \
	bad=$$status; rm -f $(CELL_KINDS_BAD)/ring_stop.odb; \
	failures=0; \
	if [ $$good -eq 0 ] && grep -q '^PASS' $(CELL_KINDS_BAD)/good.txt; then echo "PASS  unchanged database counted"; \
	else echo "FAIL  unchanged database: exit $$good"; failures=1; fi; \
	if [ $$bad -ne 0 ] && grep -q '^      stray_cell_1 ' $(CELL_KINDS_BAD)/bad.txt \
	   && grep -q '^      hold9999999 ' $(CELL_KINDS_BAD)/bad.txt; then \
	  echo "PASS  bad database: exit $$bad, stray_cell_1 and hold9999999 named as of no known kind"; \
	else echo "FAIL  bad database: exit $$bad, unknown cells not named"; failures=1; fi; \
	exit $$failures
