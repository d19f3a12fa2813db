# ============================================================================
# place.tcl  Placement, repair and legal placement of the top
# ============================================================================

source flow/ostracod_arb/setup.tcl
set started [clock seconds]

read_db  $build/floorplan.odb
read_sdc $func_sdc
set_kit_rc
set_routing_layers -signal M2-M7 -clock M2-M7

# ============================================================================
# Top-level region
# ============================================================================
# During global placement the top's own logic is held in W2, between W1 and W3
# and west of the notch, so that every host bus is at most two slots long. The
# skid buffers of the link ports stay free and move toward the link pins, which
# keeps each link ready local to its port. The region keeps every other cell
# out, so it is removed before the repeaters of the hop and host wires that
# cross W2 are added.
set block       [ord::get_db_block]
set half        [expr {[[$block getDieArea] xMax] / 2}]
set region_low  [[[$block findInst u_stop5] getBBox] yMin]
set region_high [[[$block findInst u_stop2] getBBox] yMin]
set region      [odb::dbRegion_create $block top_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region 0 $region_low $half $region_high
set group       [odb::dbGroup_create $region top_logic]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "NONE"} {
    continue
  }
  if {[regexp {^u_(ingress\d+\.u_port|egress\d+\.u_output)\.} [$inst getName]]} {
    continue
  }
  $group addInst $inst
}
puts [format "region     %d cells in 0 %.3f %.3f %.3f" [llength [$group getInsts]] \
  [ord::dbu_to_microns $region_low] [ord::dbu_to_microns $half] [ord::dbu_to_microns $region_high]]

# ============================================================================
# Port buffers
# ============================================================================
# Every switching port gets a buffer of its own, so that no port drives or
# loads a stop's pin directly.
buffer_ports -inputs -outputs

# ============================================================================
# Global placement
# ============================================================================
# Timing-driven placement weights nets but adds no buffers, since those would
# stay outside the region.
global_placement -timing_driven -routability_driven -density 0.60 -keep_resize_below_overflow 0
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# ============================================================================
# Repair and legal placement
# ============================================================================
# The scan enable is held by case analysis in the functional constraints, so
# its tree is built on request.
estimate_parasitics -placement
repair_design -case_ports

# Hops of 200 to 550 um and the host and link buses cross W2 and the channels.
# The placer could not buffer them while the region held the logic, so their
# repeaters are sized for timing here.
set design_wns [sta::worst_slack -max]
set design_tns [sta::total_negative_slack -max]
repair_timing -setup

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

# Utilization over the notched outline: all cells and stops, and the top's own
# cells over the area that the stops leave free
set outline    [lmap point [[$block getDieAreaPolygon] getPoints] { lmap value $point { ord::dbu_to_microns $value } }]
set die_area   0.0
foreach point $outline next [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
  set die_area [expr {$die_area + ([lindex $point 0] * [lindex $next 1] - [lindex $next 0] * [lindex $point 1]) / 2}]
}
set die_area   [expr {abs($die_area)}]
set stop_area  0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set stop_area [expr {$stop_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set figures [open $build/place.figures a]
foreach {key value} [list \
    design_wns_ps       [format %.1f $design_wns] \
    design_tns_ps       [format %.1f $design_tns] \
    die_area_um2        [format %.1f $die_area] \
    die_utilization_pct [format %.1f [expr {100 * ($stop_area + $cell_area) / $die_area}]] \
    top_utilization_pct [format %.1f [expr {100 * $cell_area / ($die_area - $stop_area)}]]] {
  puts "place $key $value"
  puts $figures "place $key $value"
}
close $figures

write_db  $build/place.odb
write_def $build/place.def

# ============================================================================
# Congestion
# ============================================================================
global_route -allow_congestion -verbose -congestion_report_file $build/place_congestion.rpt
