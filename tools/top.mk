# ============================================================================
# top.mk  Synthesis and layout settings of the top
# ============================================================================

# Synthesis of the top: $(call synthesize_top,LOG), with SYNTH_* exported by the caller
synthesize_top   = TMPDIR=/tmp THREADS=$(THREADS) $(SYNTHESIS) --run-record $(1:.log=.json) tools/synth_top.tcl >$(1) 2>&1

# Layout settings of the top that only this tool takes, for the layout scripts
ARB_LAYOUT_HOOKS = tools/top_layout.tcl
