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

# Tool versions, hashed into every stage stamp
TOOL_VERSIONS   := $(shell $(SYNTHESIS) --version 2>&1 | head -1; $(LAYOUT) --version 2>&1 | head -1)

# Synthesis: $(call synthesize,LOG), with SYNTH_* exported by the caller
synthesize       = TMPDIR=/tmp THREADS=$(THREADS) $(SYNTHESIS) --run-record $(1:.log=.json) tools/synth.tcl >$(1) 2>&1

# Layout stage: $(call layout,SCRIPT,LOG)
layout           = $(LAYOUT) -threads $(THREADS) -no_splash -exit -log $(2) $(1) >/dev/null 2>&1 \
                   || { tail -n 30 $(2); exit 1; }

# Placement picture: $(call picture,SCRIPT,LOG)
picture          = QT_QPA_PLATFORM=offscreen $(PICTURE) -threads $(THREADS) -no_splash -exit $(1) >$(2) 2>&1 \
                   || { tail -n 30 $(2); exit 1; }

# Sign-off of constraints and taps on a placed DEF: $(call early_signoff,CONFIG,DEF,OUT,LOG)
early_signoff    = $(SIGNOFF) run $(1) -j $(THREADS) --early $(2) --out $(3) >$(4) 2>&1 \
                   || { tail -n 30 $(4); exit 1; }
