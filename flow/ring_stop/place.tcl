# ============================================================================
# place.tcl  Placement, scan chains, repair and legal placement of the stop
# ============================================================================

source flow/ring_stop/setup.tcl
set started [clock seconds]

read_db  $build/floorplan.odb
read_sdc $func_sdc
set_kit_rc
set_routing_layers -signal M2-M6 -clock M4-M6

# ============================================================================
# Global placement
# ============================================================================
global_placement -timing_driven -routability_driven -density 0.65

# Scan chains by location, in bands of 20 rows
stitch_scan_chains 4 5.4

# ============================================================================
# Repair and legal placement
# ============================================================================
# The scan enable is held by case analysis in the functional constraints, so its
# tree is built on request.
estimate_parasitics -placement
buffer_ports
repair_design -case_ports

detailed_placement
optimize_mirroring
improve_placement
check_placement -verbose

# ============================================================================
# Trial timing at the slow corner
# ============================================================================
estimate_parasitics -placement
report_stage place $build/place.figures $started
report_checks -path_delay max -group_path_count 50 -fields {slew cap fanout} -digits 1 > $build/place_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1                          > $build/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators                  > $build/place_electrical.rpt

write_db  $build/place.odb
write_def $build/place.def

# ============================================================================
# Congestion
# ============================================================================
global_route -allow_congestion -verbose -congestion_report_file $build/place_congestion.rpt
