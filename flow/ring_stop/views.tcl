# ============================================================================
# views.tcl  Abstract and one corner's timing view of the finished stop
# ============================================================================

source flow/ring_stop/setup.tcl

read_db $build/final.odb

# The timing model would count a port driver into every arc
set port_drivers 0
set_kit_rc
read_tree_constraints $func_sdc [list read_spef $build/final.spef]

file mkdir $build/views
write_timing_model -library_name ring_stop_$corner $build/views/ring_stop_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/ring_stop.lef
}
