# ============================================================================
# timing.tcl  Timing of an ECO round's database in one mode
# ============================================================================

# Setup at the slow corner and hold at the fast one, on sign-off's extraction
# of the round, with the tree built
set level      $::env(ECO_LEVEL)
set mode       $::env(ECO_MODE)
set database   $::env(ECO_DATABASE)
set parasitics $::env(ECO_PARASITICS)
set prefix     $::env(ECO_PREFIX)

set corners {SS FF}
source flow/$level/setup.tcl
source flow/eco/round.tcl

read_db $database
set_kit_rc
read_tree_constraints constraints/${level}_$mode.sdc [list apply {{folder} {
    read_spef -corner SS $folder/SS.spef
    read_spef -corner FF $folder/FF.spef
}} $parasitics]

set figures [timing_figures $mode]
if {$mode eq "func"} {
    set slvt 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[counted_cell [[$inst getMaster] getName]]} {
            incr cells
            if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
                incr slvt
            }
        }
    }
    lappend figures cells $cells slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
}
write_figures $prefix.figures $figures
report_worst_paths $prefix.rpt
