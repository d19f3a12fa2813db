# ============================================================================
# ring_stop.toml  Sign-off configuration of the ring stop partition
# ============================================================================

include = "signoff/ring_stop.limits.toml"
design  = "designs/ring_stop.json"

# ============================================================================
# Layout
# ============================================================================

[files]
synth = "build/ring_stop/synth.v"
def   = "build/ring_stop/final.def"
gds   = "build/ring_stop/ring_stop.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/ring_stop_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ring_stop_shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# The stop's own split of the top's budgets, as constraints/ring_stop_func.sdc
# derives it: each share is the part of the period outside the stop.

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
