# ============================================================================
# report.tcl  Figures of a layout stage for the runs table
# ============================================================================

# Cells, areas, utilization and slack, printed and written to file as key value lines,
# fillers left out; with several corners, slack of each corner too
proc report_stage {stage file {started 0}} {
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set taps 0
    set tap_area 0.0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        } elseif {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
            set tap_area [expr {$tap_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[string match *_ASAP7_75t_SL [$master getName]]} {
                incr slvt
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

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
    set corners [lmap corner [sta::corners] {$corner name}]
    if {[llength $corners] > 1} {
        foreach corner $corners {
            lappend figures setup_wns_ps_$corner [format %.1f [sta::worst_slack -corner $corner -max]] \
                            setup_tns_ps_$corner [format %.1f [sta::total_negative_slack -corner $corner -max]] \
                            hold_wns_ps_$corner  [format %.1f [sta::worst_slack -corner $corner -min]] \
                            hold_tns_ps_$corner  [format %.1f [sta::total_negative_slack -corner $corner -min]]
        }
    }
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

# Clock arrival at every register, clock gate and macro clock pin of each corner, midway
# between early and late, printed and written to file with the timer's own skew report
proc report_clock_tree {stage file} {
    set channel [open $file w]
    foreach corner [lmap corner [sta::corners] {$corner name}] {
        set groups {}
        foreach pin [get_pins -hierarchical {*/CLK */rclk */wclk}] {
            set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
            set name [get_full_name $cell]
            if {[string match *fakeregfile* $name]} {
                set group macro
            } elseif {[string match *ICG* $name]} {
                set group gate
            } else {
                set group register
            }
            with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
            if {[regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
                dict lappend groups $group [expr {($early + $late) / 2}]
            }
        }
        dict for {group times} $groups {
            set times [lsort -real $times]
            set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            foreach {key value} [list min [lindex $times 0] mean $mean max [lindex $times end]] {
                set line [format "%s %s_latency_%s_ps_%s %.1f" $stage $group $key $corner $value]
                puts $line
                puts $channel $line
            }
        }
        with_output_to_variable text {report_clock_skew -setup -scenes $corner -digits 1}
        puts $channel $text
    }
    close $channel
}
