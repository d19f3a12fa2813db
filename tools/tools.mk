# ============================================================================
# tools.mk  Tool commands and how each flow stage runs
# ============================================================================

# Threads
THREADS         := 8

# Tools
SYNTHESIS       := gatesyn
LAYOUT          := laypnr
SIGNOFF         := signoff
PICTURE         := openroad
GDS_MERGE       := klayout

# Tool versions, hashed into every stage stamp
TOOL_VERSIONS   := $(shell $(SYNTHESIS) --version 2>&1 | head -1; $(LAYOUT) --version 2>&1 | head -1)

# Synthesis: $(call synthesize,LOG), with SYNTH_* exported by the caller
synthesize       = TMPDIR=/tmp THREADS=$(THREADS) $(SYNTHESIS) --run-record $(1:.log=.json) tools/synth.tcl >$(1) 2>&1

# Layout stage: $(call layout,SCRIPT,LOG); the route stage sources the repair on extracted routes
layout           = ROUTED_REPAIR=tools/routed_repair.tcl \
                   $(LAYOUT) -threads $(THREADS) -no_splash -exit -log $(2) $(1) >/dev/null 2>&1 \
                   || { tail -n 30 $(2); exit 1; }

# Mending of the routes of an ECO round at the stop, sourced by its round script
ECO_ROUTE_HOOKS := tools/eco_routes.tcl

# Placement picture: $(call picture,SCRIPT,LOG)
picture          = QT_QPA_PLATFORM=offscreen $(PICTURE) -threads $(THREADS) -no_splash -exit $(1) >$(2) 2>&1 \
                   || { tail -n 30 $(2); exit 1; }

# GDS from a DEF and the kit's cell layouts: $(call merge_gds,DEF,GDS,EMPTY_CELLS,LOG[,MORE_LEFS,MORE_GDS]),
# with KIT_* set by the caller
merge_gds        = $(GDS_MERGE) -zz -r flow/lib/merge_gds.py -rd design=$(1) -rd out=$(2) -rd empty='$(3)' \
                   -rd lyt=$(KIT_LYT) -rd lefs="$(KIT_LEFS) $(5)" -rd cells="$(KIT_GDS) $(6)" >$(4) 2>&1 \
                   || { tail -n 30 $(4); exit 1; }

# Sign-off of constraints and taps on a placed DEF: $(call early_signoff,CONFIG,DEF,OUT,LOG)
early_signoff    = $(SIGNOFF) run $(1) -j $(THREADS) --early $(2) --out $(3) >$(4) 2>&1 \
                   || { tail -n 30 $(4); exit 1; }
