# ============================================================================
# global_route.tcl  Global routing and repair on its wires of the top
# ============================================================================

set corners {SS FF}
source flow/ostracod_arb/setup.tcl
set started [clock seconds]

read_db $build/clock.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_kit_rc
set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Bus layers
# ============================================================================
# The ring hops and the link buses keep to M4 to M7, where a long wire is fast:
# every net from a stop's ring pin or a link port through its repeaters. The
# host sides may take M2 for the short run east under the notch. Holding the
# host sides of W0 and W5 to M4-M7 as well (run ostracod_arb-09a) overflowed
# the channel between W0 and W1, which the link repeaters fill, and left the
# router 25,368 markers.
set block [ord::get_db_block]
set seeds {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ring_stop"} {
    foreach iterm [$inst getITerms] {
      if {[string match ring_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend seeds [$iterm getNet]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[string match link* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend seeds [$bterm getNet]
  }
}
set bus_nets {}
while {[llength $seeds]} {
  set seeds [lassign $seeds net]
  if {[dict exists $bus_nets [$net getName]]} {
    continue
  }
  dict set bus_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
        lappend seeds [$other getNet]
      }
    }
  }
}
bus_layers [get_nets [dict keys $bus_nets]] M4 M7
puts "bus layers: [dict size $bus_nets] nets on M4 to M7"

# ============================================================================
# Global route
# ============================================================================
# Over a stop the top has M7 alone. The channels carry the buses on M2 to M7.
# M2 and M3 also give the cells' pins their way out, so global routing leaves
# them a share for detailed routing.
set_global_routing_layer_adjustment M2    0.20
set_global_routing_layer_adjustment M3    0.20
set_global_routing_layer_adjustment M4-M7 0.05
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route $build/global_route.figures

# Repair on the global routes, with the routes kept up to date; hold waits
# for the extracted routes
plain_repairs
global_route -start_incremental
repair_design {*}[tool_options repair_design]
repair_timing -setup
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage repaired_route $build/repaired_route.figures
report_checks -path_delay max -group_path_count 50 -fields {slew cap fanout} -digits 1 > $build/global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1                          > $build/global_route_hold.rpt
check_antennas -report_file $build/route_antenna_global.rpt
write_db $build/groute.odb
