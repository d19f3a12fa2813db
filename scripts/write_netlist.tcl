# ============================================================================
# write_netlist.tcl  Verilog netlist of one layout database
# ============================================================================

read_db $::env(NETLIST_DB)

# Cells without a signal pin
# Taps, fillers and decaps have no timing model, so the netlist leaves them
# out. They carry no logic.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach pin [$master getMTerms] {
            if {[$pin getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_cells [$master getName]
        }
    }
}

file mkdir [file dirname $::env(NETLIST_FILE)]
write_verilog -remove_cells $physical_cells $::env(NETLIST_FILE)
