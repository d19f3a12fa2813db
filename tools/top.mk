# ============================================================================
# top.mk  Synthesis command of the top around hardened blocks
# ============================================================================

# Synthesis of the top: $(call synthesize_top,LOG), with SYNTH_* exported by the caller
synthesize_top   = TMPDIR=/tmp THREADS=$(THREADS) $(SYNTHESIS) --run-record $(1:.log=.json) tools/synth_top.tcl >$(1) 2>&1
