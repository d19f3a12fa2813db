# ============================================================================
# ostracod_arb.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/ostracod_arb.limits.toml"
design  = "design.json"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
