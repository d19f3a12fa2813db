# ============================================================================
# top_layout.tcl  Layout tool settings of the top beyond OpenROAD's commands
# ============================================================================

# Options of single steps. The tree's skew is bounded under sign-off's 30 ps
# on port registers; the scan enable, held by case analysis in the functional
# constraints, gets its buffer tree on request.
proc tool_options {step} {
    switch $step {
        clock_tree    { return {-max_skew 25} }
        repair_design { return {-case_ports} }
        default       { return {} }
    }
}

# Layers of single nets, which the router and the repairs keep to
proc bus_layers {nets low high} {
    set_net_routing -layers $low-$high $nets
}

# Repairs mend limits and timing only. The tool's own cures against switching
# neighbours buffered 19,556 nets into and over the stops at global route,
# though no limit asks for them, and overflowed the channels.
proc plain_repairs {} {
    set_signoff_parts -noise_cures 0
}

# Markers left by detailed routing are mended by rerouting their nets, and the
# report is written again by the router's own check of the finished routes
proc mend_routes {report} {
    finish_route
    detailed_route -check_only -output_drc $report
}

# Setup and hold repaired on extracted wires, with the changed nets routed
# again. Hold keeps 15 ps beyond the uncertainty: sign-off read hold at the
# stops' vault inputs 12.4 ps worse than the flow (-7.6 against +4.8 ps at FF
# in run ostracod_arb-09), from the slew that its extraction gives the long
# clock wires to the stops' clk pins.
proc routed_repair {} {
    repair_routed_timing -hold_margin 15 \
        -extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules] \
        -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
}
