# ============================================================================
# ring_stop_eco.toml  Sign-off configuration of the stop's 1.2 GHz timing ECO
# ============================================================================

include = "signoff/ring_stop.limits.toml"
design  = "designs/ring_stop_eco.json"

# The ECO's databases stand beside the base's, one a round; round names the
# layout that is judged (final, or eco_N while a round is checked)
[vars]
base  = "build/ring_stop"
eco   = "build/ring_stop/eco"
round = "final"

# ============================================================================
# Layout
# ============================================================================

[files]
synth = "$base/synth.v"
def   = "$eco/$round.def"
gds   = "$eco/ring_stop.gds"

# ============================================================================
# Modes
# ============================================================================
# The functional constraints take their period from CLOCK_PERIOD, so the ECO
# is timed at 833 ps with the base's port budgets as shares of that period

[[mode]]
name = "func"
sdc  = ["constraints/ring_stop_func.sdc"]
vars = { CLOCK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/ring_stop_shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# The stop's own split of the top's budgets, as in the base's configuration

[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5

[[timing.port]]
name       = "ring_*"
modes      = ["func"]
input_pct  = [0, 65]
output_pct = [0, 80]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5

[[timing.port]]
name       = "host_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 70]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5

[[timing.port]]
name       = "vault*"
modes      = ["func"]
input_pct  = [0, 60]
output_pct = [0, 55]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5

# ============================================================================
# Frozen against the base
# ============================================================================
# The ECO sizes, swaps and buffers cells of the routed base, and takes out
# the port buffers named below; every other start cell keeps its place.
# Fillers are laid again by each round, and the check does not count them as
# start cells.

[frozen]
start  = "$base/final.def"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["output5128", "output4938"]
reason = "port buffers taken out by the ECO's first round: each drove ring_cw_out_flit[77] or ring_ccw_out_flit[35] alone from an inverter that drives nothing else, on a register-to-output path that missed setup at 833 ps by more than 1 ps; the inverter drives the port's net, which was routed again (take_out_port_buffers in flow/eco/round.tcl)"

# ============================================================================
# ECO goals
# ============================================================================
# The ECO's period, and the cells resized, swapped or added against the base's
# own count, which is the ECO's cells less those added plus those removed

[[goal]]
figure = "period_ns"
max    = 0.833

[[goal]]
figure = "eco_changed_share"
value  = "(cells_added + cells_resized) / (placed_cells - cells_added + cells_removed)"
max    = 0.04

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and are stitched into four chains after placement"

# ============================================================================
# Coverage
# ============================================================================

# Routes are at most three hops, so the most sources that any allocator input
# or host response output sees is the eight vaults answering one stop.
[[coverage.exclude]]
module = "flow_weight"
text   = ["return total[4] ? 4'd15"]
reason = "a count saturates only from 16 distinct sources, and no input or output of any allocator sees more than 8, because a route spans at most three hops"
