# ============================================================================
# netlist.tcl  Verilog netlist of a placed level
# ============================================================================

read_db $::env(CHECK_DB)
file mkdir [file dirname $::env(CHECK_NETLIST)]
write_verilog $::env(CHECK_NETLIST)
