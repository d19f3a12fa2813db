# ============================================================================
# setup.tcl  Libraries and settings of the ring stop's layout
# ============================================================================

source flow/lib/libraries.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl

set build    $::env(LEVEL_BUILD)
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set func_sdc constraints/ring_stop_func.sdc

read_kit $corner
set_kit_dont_use
