# ============================================================================
# timing.tcl  Timing of the finished top at one period
# ============================================================================

# Setup at the slow corner and hold at the fast one, on the extracted wires,
# with the tree built and the port budgets as shares of this period
set period $::env(CLOCK_PERIOD)
set corners {SS FF}
source flow/ostracod_arb/setup.tcl

read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_kit_rc
read_spef $build/final.spef

report_stage final_$period $build/final_$period.figures
report_checks -path_delay max -group_path_count 50 -digits 1 > $build/final_${period}_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build/final_${period}_hold.rpt
