# ============================================================================
# timing.tcl  Slow-corner timing of the placed stop at one period
# ============================================================================

source flow/ring_stop/setup.tcl

read_db  $build/place.odb
read_sdc $func_sdc
set_kit_rc
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement

set period $::env(CLOCK_PERIOD)
report_stage place_$period $build/place_$period.figures
report_checks -path_delay max -group_path_count 50 -digits 1 > $build/place_${period}_setup.rpt
