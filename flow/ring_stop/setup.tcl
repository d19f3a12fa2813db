# ============================================================================
# setup.tcl  Libraries and settings of the ring stop's layout
# ============================================================================

source flow/lib/libraries.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl

set build    $::env(LEVEL_BUILD)
set func_sdc constraints/ring_stop_func.sdc

# One corner, SS unless named, or the corners that a stage sets before it sources this file
if {![info exists corners]} {
    set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
}
set corner [lindex $corners 0]

read_kit $corners
set_kit_dont_use
