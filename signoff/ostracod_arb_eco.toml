# ============================================================================
# ostracod_arb_eco.toml  Sign-off configuration of the top's 1.2 GHz timing ECO
# ============================================================================

include        = "signoff/ostracod_arb.limits.toml"
design         = "designs/ostracod_arb_eco.json"
patience       = 3

# cfg_clk is clk divided by 2, so the two keep a fixed phase
related_clocks = [["clk", "cfg_clk"]]

# The ECO's databases stand beside the base's, one a round; round names the
# layout that is judged (final, or eco_N while a round is checked). The stops
# are the ECO'd stop's.
[vars]
base     = "build/ostracod_arb"
eco      = "build/ostracod_arb/eco"
round    = "final"
stop_eco = "build/ring_stop/eco"

# ============================================================================
# Layout
# ============================================================================

[files]
synth = "$base/synth.v"
def   = "$eco/$round.def"
gds   = "$eco/ostracod_arb.gds"

# ============================================================================
# Modes
# ============================================================================
# The functional constraints take their period from CLOCK_PERIOD, so clk is
# timed at 833 ps and cfg_clk, divided by 2, at 1,666 ps

[[mode]]
name = "func"
sdc  = ["constraints/ostracod_arb_func.sdc"]
vars = { CLOCK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/ostracod_arb_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

# The abstract that the top's layout reads, as in the base; the ECO keeps the
# stop's outline, pins and obstructions, and its GDS and timing views are the
# ECO'd stop's
[[macro]]
name = "ring_stop"
lef  = "$base/stop_abstract/ring_stop.lef"
gds  = "$stop_eco/ring_stop.gds"
lib  = { slow = "$stop_eco/views/ring_stop_SS.lib", typical = "$stop_eco/views/ring_stop_TT.lib", fast = "$stop_eco/views/ring_stop_FF.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ============================================================================
# Frozen against the base
# ============================================================================
# The ECO sizes, swaps and buffers cells of the routed base only, and every
# start cell keeps its place. Fillers are laid again by each round, and the
# check does not count them as start cells. The ECO takes out a base hold
# buffer on a path that misses setup where the path's end has 30 ps of hold
# at FF (flow/ostracod_arb/eco.tcl); those are named below.

[frozen]
start  = "$base/final.def"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["hold71489"]
reason = "base hold buffer taken out by the ECO's first round: the first of three in a chain from a bus repeater to a vault0_rsp_flit input of u_stop1, on a path with less than 3 ps of setup slack at 833 ps whose end had at least 30 ps of hold at FF (flow/ostracod_arb/eco.tcl); its load moved to its input net, which was routed again (runs/frozen_outline.rst)"

# ============================================================================
# ECO goals
# ============================================================================
# The ECO's period, and the cells resized, swapped, added or taken out against
# the base's own count, which is the ECO's cells less those added plus those
# removed

[[goal]]
figure = "period_ns"
max    = 0.833

[[goal]]
figure = "eco_changed_share"
value  = "(cells_added + cells_resized + cells_removed) / (placed_cells - cells_added + cells_removed)"
max    = 0.04

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "latch"
names  = ["u_scan_lockup_*"]
reason = "lockup latches of the scan chains, one at each change of clock branch; they pass a chain's bit in shift mode and lie on no functional path"

[[allow]]
what   = "constant_output"
names  = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the slave answers OKAY (2'b00) or SLVERR (2'b10) only, so bit 0 of each response is always 0 (interface specification, section 8)"

[[allow]]
what   = "unread_input"
names  = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]"]
reason = "registers are 32-bit words and address bits [1:0] are ignored (interface specification, section 8)"

[[allow]]
what   = "unread_input"
names  = ["cfg_arprot", "cfg_awprot"]
reason = "protection types are ignored (interface specification, section 4)"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]",
          "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
          "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wstrb[2]", "cfg_wstrb[3]"]
reason = "no writable register field lies above bit 15 (LINK_FLITS, the only wider register, is read-only), so the upper half of the write data and its byte strobes are not read (interface specification, section 8)"

[[allow]]
what   = "unread_input"
names  = ["link0_req_flit[126]", "link0_req_flit[127]", "link1_req_flit[126]", "link1_req_flit[127]",
          "link2_req_flit[126]", "link2_req_flit[127]", "link3_req_flit[126]", "link3_req_flit[127]"]
reason = "the link field of a request is written with the link's own number at the ingress (interface specification, section 3)"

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
