# ============================================================================
# finish.tcl  Fill, extraction and hand-off files of the routed top
# ============================================================================

set corners {SS FF}
source flow/ostracod_arb/setup.tcl
set started [clock seconds]

read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_kit_rc

# ============================================================================
# Fill
# ============================================================================
# Every gap in the rows gets a filler, of either Vt so that each implant runs on
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ============================================================================
# Hand-off files
# ============================================================================
# The database and DEF are written before extraction
write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/final.spef
read_spef  $build/final.spef

# ============================================================================
# Results
# ============================================================================
report_stage finish $build/finish.figures $started
report_clock_latency -digits 1                                                        > $build/finish_clock.rpt
report_clock_skew -digits 1                                                          >> $build/finish_clock.rpt
report_checks -path_delay max -group_path_count 50 -fields {slew cap fanout} -digits 1 > $build/finish_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1                          > $build/finish_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators                  > $build/finish_electrical.rpt
