# ============================================================================
# timing.tcl  Timing of an ECO round's database in one mode
# ============================================================================

# Setup at the slow corner or hold at the fast one, on sign-off's extraction
# of the round, with the tree built. One corner is loaded, as in sign-off,
# because the port budgets' reference register is chosen at the corners that
# are loaded: with both, the stop's reference at SS was 47 ps earlier.
set level      $::env(ECO_LEVEL)
set mode       $::env(ECO_MODE)
set corner     $::env(ECO_CORNER)
set database   $::env(ECO_DATABASE)
set parasitics $::env(ECO_PARASITICS)
set prefix     $::env(ECO_PREFIX)

set corners [list $corner]
source flow/$level/setup.tcl
source flow/eco/round.tcl

read_db $database
set_kit_rc
read_tree_constraints constraints/${level}_$mode.sdc [list read_spef $parasitics/$corner.spef]

set figures [timing_figures $mode $corner]
if {$mode eq "func" && $corner eq "SS"} {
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
report_worst_paths $prefix.rpt $corner
