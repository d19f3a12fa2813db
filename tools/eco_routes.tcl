# ============================================================================
# eco_routes.tcl  Mending of the routes that an ECO round's detailed routing leaves
# ============================================================================

# Sourced by the stop's ECO round after detailed routing. Markers are mended by
# rerouting their nets with laypnr's finishing pass, and the report is written
# again by the router's own check of the finished routes.
proc mend_eco_routes {report} {
    finish_route
    detailed_route -check_only -output_drc $report
}
