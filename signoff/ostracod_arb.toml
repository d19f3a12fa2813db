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
# Timing
# ============================================================================

# The divide-by-2 register is the source of cfg_clk, so the tree clocks it
# ahead of the top's other registers by cfg_clk's own insertion delay. It ends
# scan chain 15 and so reaches scan_out[15] in shift mode only.
[[timing.offset]]
name   = ["u_divider.divider_state*"]
reason = "source of cfg_clk, clocked early by the tree so that the cfg_clk registers arrive with the clk registers; its port path is the end of scan chain 15"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "the top's flops become scan flops after the floorplan and join each chain behind its two stop chains, with lockup latches, after placement"

# ============================================================================
# Coverage
# ============================================================================

# Routes are at most three hops, so the most sources that any allocator input
# or host response output sees is the eight vaults answering one stop.
[[coverage.exclude]]
module = "flow_weight"
text   = ["return total[4] ? 4'd15"]
reason = "a count saturates only from 16 distinct sources, and no input or output of any allocator sees more than 8, because a route spans at most three hops"
