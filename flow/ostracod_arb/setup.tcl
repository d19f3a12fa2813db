# ============================================================================
# setup.tcl  Libraries and settings of the top's layout
# ============================================================================

source flow/lib/libraries.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl

set build      $::env(LEVEL_BUILD)
set corner     [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set func_sdc   constraints/ostracod_arb_func.sdc
set stop_views $::env(STOP_VIEWS)

# Kit and the stop's abstract and timing view
read_kit $corner
read_lef     $stop_views/ring_stop.lef
read_liberty $stop_views/ring_stop_$corner.lib
set_kit_dont_use
