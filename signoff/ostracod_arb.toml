# ============================================================================
# ostracod_arb.toml  Sign-off configuration of the top level
# ============================================================================

include        = "signoff/ostracod_arb.limits.toml"
design         = "design.json"
patience       = 3

# cfg_clk is clk divided by 2, so the two keep a fixed phase
related_clocks = [["clk", "cfg_clk"]]

# ============================================================================
# Layout
# ============================================================================

[files]
synth = "build/ostracod_arb/synth.v"
def   = "build/ostracod_arb/final.def"
gds   = "build/ostracod_arb/ostracod_arb.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/ostracod_arb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ostracod_arb_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "ring_stop"
lef  = "build/ring_stop/views/ring_stop.lef"
gds  = "build/ring_stop/ring_stop.gds"
lib  = { slow = "build/ring_stop/views/ring_stop_SS.lib", typical = "build/ring_stop/views/ring_stop_TT.lib", fast = "build/ring_stop/views/ring_stop_FF.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "the top's flops become scan flops after the floorplan and join each chain behind its two stop chains, with lockup latches, after placement"
