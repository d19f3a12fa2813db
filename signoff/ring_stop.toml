# ============================================================================
# ring_stop.toml  Sign-off configuration of the ring stop partition
# ============================================================================

include = "signoff/ring_stop.limits.toml"
design  = "designs/ring_stop.json"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
