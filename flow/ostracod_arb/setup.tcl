# ============================================================================
# setup.tcl  Libraries and settings of the top's layout
# ============================================================================

source flow/lib/libraries.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl

set build      $::env(LEVEL_BUILD)
set func_sdc   constraints/ostracod_arb_func.sdc
set stop_views $::env(STOP_VIEWS)

# One corner, SS unless named, or the corners that a stage sets before it sources this file
if {![info exists corners]} {
    set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
}
set corner [lindex $corners 0]

# Kit and the stop's abstract and timing views; the abstract is the flow's
# copy with its obstructions clipped to the outline where one is given
read_kit $corners
read_lef [expr {[info exists ::env(STOP_LEF)] ? $::env(STOP_LEF) : "$stop_views/ring_stop.lef"}]
foreach view_corner $corners {
    if {[llength $corners] > 1} {
        read_liberty -corner $view_corner $stop_views/ring_stop_$view_corner.lib
    } else {
        read_liberty $stop_views/ring_stop_$view_corner.lib
    }
}
set_kit_dont_use

# Settings that OpenROAD's commands do not give, which a layout tool may bring
# in a file of its own: options of a step, layers of single nets, repair of
# nothing but limits and timing, mending of the routes that detailed routing
# leaves, and timing repair on routed wires. Without that file they are left
# to the tool.
proc tool_options {step} {
    return {}
}
proc bus_layers {nets low high} {}
proc plain_repairs {} {}
proc mend_routes {report} {}
proc routed_repair {} {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
