# ============================================================================
# report.tcl  Figures of a layout stage for the runs table
# ============================================================================

# Cells, areas, utilization and slack, printed and written to file as key value lines
proc report_stage {stage file {started 0}} {
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set taps 0
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
            set tap_area [expr {$tap_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set slvt 0
    foreach inst [$block getInsts] {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            incr slvt
        }
    }

    set figures [list \
        cells           $cells \
        cell_area_um2   [format %.1f $cell_area] \
        macro_area_um2  [format %.1f $macro_area] \
        taps            $taps \
        core_area_um2   [format %.1f $core_area] \
        utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}]] \
        slvt_pct        [format %.1f [expr {100.0 * $slvt / $cells}]] \
        setup_wns_ps    [format %.1f [sta::worst_slack -max]] \
        setup_tns_ps    [format %.1f [sta::total_negative_slack -max]] \
        hold_wns_ps     [format %.1f [sta::worst_slack -min]]]
    if {$started} {
        lappend figures runtime_s [expr {[clock seconds] - $started}]
    }

    set channel [open $file w]
    foreach {key value} $figures {
        puts "$stage $key $value"
        puts $channel "$stage $key $value"
    }
    close $channel
}
