# ============================================================================
# routed_repair.tcl  Repair on extracted routes with the router's command
# ============================================================================

# Sourced by the route stage after detailed routing, with build set
repair_routed_timing -rounds 6 -hold_margin 5 \
    -extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]
detailed_route -check_only -output_drc $build/route_drc.rpt
