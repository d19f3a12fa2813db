# ============================================================================
# sdc.tcl  Constraints of one mode, written out on a finished level
# ============================================================================

# The port budgets count from the register nearest the mean clock arrival,
# which is found on the extracted tree at the slow corner, so the written
# file names that register and holds plain numbers.
set level    $::env(HANDOFF_LEVEL)
set database $::env(HANDOFF_DATABASE)
set spef     $::env(HANDOFF_SPEF)
set folder   $::env(HANDOFF_FOLDER)
set mode     $::env(HANDOFF_MODE)

set corners SS
source flow/$level/setup.tcl

read_db $database
set_kit_rc
read_tree_constraints constraints/${level}_$mode.sdc [list read_spef $spef]

write_sdc -digits 3 $folder/${level}_$mode.sdc
