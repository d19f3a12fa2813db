# ============================================================================
# timing.tcl  Timing of the placed or finished stop at one period
# ============================================================================

# Placement at the slow corner on estimated wires; the finished stop at both
# corners on its extracted wires, with the tree built
set stage  $::env(TIMING_STAGE)
set period $::env(CLOCK_PERIOD)
if {$stage ne "place"} {
    set corners {SS FF}
}
source flow/ring_stop/setup.tcl

read_db $build/$stage.odb
set_kit_rc
if {$stage eq "place"} {
    set_routing_layers -signal M2-M6 -clock M4-M6
    read_sdc $func_sdc
    estimate_parasitics -placement
} else {
    read_tree_constraints $func_sdc [list read_spef $build/$stage.spef]
}

report_stage ${stage}_$period $build/${stage}_$period.figures
report_checks -path_delay max -group_path_count 50 -digits 1 > $build/${stage}_${period}_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build/${stage}_${period}_hold.rpt
