# ============================================================================
# route.tcl  Detailed routing of the top
# ============================================================================

set corners {SS FF}
source flow/ostracod_arb/setup.tcl
source flow/ostracod_arb/padding.tcl
set started [clock seconds]

read_db $build/groute.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_kit_rc
set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Detailed route
# ============================================================================
# The router's passes are bounded: past 24 it only traded a few markers over
# the stops back and forth for half an hour.
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 24 -verbose 1

# ============================================================================
# Hold padding that the routes do not need
# ============================================================================
# The setup repair before the routes also repairs hold, on estimates that
# read the stops' clock pins late (u_stop1's at 420.7 ps at SS and 316.5 ps
# at FF at global route in run ostracod_arb-12, 257.7 and 167.0 ps on the
# extracted routes). It put three to seven hold buffers on vault inputs into
# u_stop1 whose extracted hold at FF is +90 ps without them, and those ends
# missed setup by up to 30 ps at 833 ps. On the extracted routes, hold
# buffers on paths with less than 10 ps of setup slack at SS are taken out
# while their end keeps 25 ps of hold at FF (the 15 ps that the repair below keeps,
# and 10 ps for the wires routed again), and their nets are routed again.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/logs/route_padding.spef
read_spef -corner SS $build/logs/route_padding.spef
read_spef -corner FF $build/logs/route_padding.spef
global_route -start_incremental
set padded_nets [take_out_padding 10 25]
foreach net $padded_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
if {[llength $padded_nets]} {
  detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 24 -verbose 1
}

# Timing is repaired on the extracted wires, hold at the fast corner above
# all, and the changed nets are routed again. A few pairs of wires that the
# router may leave on one M7 track over a stop, where no other layer lets a
# wire step aside, are then taken up and routed again, and the routes are
# checked afresh where the tool can.
routed_repair
mend_routes $build/route_drc.rpt
check_antennas -report_file $build/route_antenna.rpt

# ============================================================================
# Results
# ============================================================================
# The router counts the die outside the notch as an obstruction, so each
# AXI4-Lite pin, which must touch the notch's edge, shows up twice in its
# report against it, as do the rails that end on that edge. Those are counted
# apart; every other marker fails.
set notch    [[ord::get_db_block] getDieArea]
set notch_x  [ord::dbu_to_microns [expr {[$notch xMax] / 2}]]
set notch_y  [ord::dbu_to_microns [expr {[$notch yMax] / 2}]]
set report   [open $build/route_drc.rpt]
set text     [read $report]
close $report
set violations 0
set at_notch   0
foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
  regexp {srcs: ([^\n]*)} $marker -> sources
  regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $marker -> x0 y0 x1 y1
  set on_edge [expr {($x0 <= $notch_x + 0.02 && $x1 >= $notch_x - 0.02 && $y1 >= $notch_y) \
                  || ($y0 <= $notch_y + 0.02 && $y1 >= $notch_y - 0.02 && $x1 >= $notch_x)}]
  if {$on_edge && [regexp {^net:\S+ obstruction:$} $sources]} {
    incr at_notch
  } else {
    incr violations
  }
}

report_stage route $build/route.figures $started
set figures [open $build/route.figures a]
puts $figures "route router_violations $violations"
puts $figures "route notch_pin_markers $at_notch"
close $figures
puts "route router_violations $violations, notch_pin_markers $at_notch"
write_db  $build/route.odb

if {$violations > 0} {
  error "route: $violations router violations are left, see $build/route_drc.rpt"
}
