# ============================================================================
# route.tcl  Global and detailed routing of the stop
# ============================================================================

set corners {SS FF}
source flow/ring_stop/setup.tcl
set started [clock seconds]

read_db $build/clock.odb
set_kit_rc
set_routing_layers -signal M2-M6 -clock M4-M6
read_tree_constraints $func_sdc {estimate_parasitics -placement}

# ============================================================================
# SRAM pin access
# ============================================================================
# The SRAM pins lie on M4 in a column 24 nm wide at the macro's edge, and M4 is
# blocked over the macro. Wires that crossed the macro on M5 and came down onto
# the pins from above could not be made clean, so M5 is kept off a strip over
# each pin edge while routing and the pins are entered on M4 from the logic beside
# them. The strips stop short of the north edge, where the ring pins lie over the
# SRAMs, and are removed once the routes are done.
set block  [ord::get_db_block]
set strips {}
set strip  [ord::microns_to_dbu 1.2]
set margin [ord::microns_to_dbu 0.5]
set m5     [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set edge [expr {[$box xMax] - $strip}]
    } else {
        set edge [$box xMin]
    }
    lappend strips [odb::dbObstruction_create $block $m5 $edge [$box yMin] \
                                              [expr {$edge + $strip}] [expr {[$box yMax] - $margin}]]
}

# ============================================================================
# Global route
# ============================================================================
global_route -congestion_report_file $build/route_congestion.rpt -verbose
read_tree_constraints $func_sdc {estimate_parasitics -global_routing}
report_stage global_route $build/global_route.figures

# Setup repair on the global routes, with the routes kept up to date; hold
# waits for the extracted routes. Slew is repaired to 45% below the limit
# first: sign-off's extraction read the scan enable's nets to the clock gates
# 1.8 times slower than the flow's (337.5 ps against 185.9 ps in run
# ring_stop-11), and 320 ps / 1.82 is 176 ps.
global_route -start_incremental
repair_design -slew_margin 45
repair_timing -setup
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage repaired_route $build/repaired_route.figures
check_antennas -report_file $build/route_antenna_global.rpt

# ============================================================================
# Detailed route
# ============================================================================
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
check_antennas -report_file $build/route_antenna.rpt

# Repair of timing, slew and load on the extracted routes, where the layout tool
# brings a command of its own for it (tools/); it routes its changes again and
# writes the router's report anew.
if {[info exists ::env(ROUTED_REPAIR)]} {
    source $::env(ROUTED_REPAIR)
}

foreach obstruction $strips {
    odb::dbObstruction_destroy $obstruction
}

# ============================================================================
# Results
# ============================================================================
set report     [open $build/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report

report_stage route $build/route.figures $started
set figures [open $build/route.figures a]
puts $figures "route router_violations $violations"
close $figures
puts "route router_violations $violations"
write_db $build/route.odb

if {$violations > 0} {
    error "route: $violations router violations are left, see $build/route_drc.rpt"
}
