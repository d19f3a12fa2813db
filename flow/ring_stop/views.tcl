# ============================================================================
# views.tcl  Abstract and one corner's timing view of the placed stop
# ============================================================================

source flow/ring_stop/setup.tcl

read_db $build/place.odb

# The timing model would count a port driver into every arc
set port_drivers 0
read_sdc $func_sdc
set_kit_rc
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -library_name ring_stop_$corner $build/views/ring_stop_$corner.lib
write_abstract_lef -bloat_occupied_layers $build/views/ring_stop.lef
