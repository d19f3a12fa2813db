# ============================================================================
# divided_clock_hold.tcl  The divided clock's latency and hold at FF in one session
# ============================================================================
# The top's flow repairs hold with SS and FF loaded in one session, while
# sign-off times one corner at a time. With several corners loaded, a divided
# clock can take the slow corner's latency up to its divider at the fast
# corner too, and the flow then repairs hold misses that are not there.
# scripts/check_divided_clock.tcl compares two files that this script writes
# on one database: one from a session set up as the flow's timing stages are
# (SS and FF), one from a session with FF alone.
#
# Settings (environment): DIVCLK_CORNERS ("SS FF" or "FF"), DIVCLK_DATABASE,
# DIVCLK_SPEF, DIVCLK_OUT, and those of the top's flow setup (LEVEL_BUILD,
# STOP_VIEWS, STOP_LEF, LAYOUT_HOOKS, CLOCK_PERIOD).
#
# DIVCLK_OUT gets, at FF with the fast corner's early and late derates:
#   corners   the corners loaded
#   latency   CLOCK min MAX       rise-to-rise latency of each clock, source
#                                 and network, to its registers
#   source    cfg_clk MIN MAX    the divided clock's source latency
#   hold      KIND CAPTURE LAUNCH ENDPOINT SLACK
#             the worst hold path of every endpoint (register data pins of
#             both clocks and outputs) that cfg_clk launches or captures;
#             KIND is input (from a port), output (to a port) or register
#   ends      N                  the number of hold lines
#   done

set corners $::env(DIVCLK_CORNERS)
source flow/ostracod_arb/setup.tcl

read_db $::env(DIVCLK_DATABASE)
set ::clock_tree_built 1
read_sdc $func_sdc
set_kit_rc
read_spef $::env(DIVCLK_SPEF)

if {[llength $corners] > 1} {
    set fast        [sta::find_corner FF]
    set fast_option [list -corner FF]
} elseif {$corners eq "FF"} {
    set fast        [sta::cmd_corner]
    set fast_option {}
} else {
    error "divided_clock_hold: DIVCLK_CORNERS must hold FF, not '$corners'"
}

set out [open $::env(DIVCLK_OUT).tmp w]
puts $out "corners [join $corners ,]"

# Latency of each clock at FF: the first 'latency' row (rise to rise) and the
# cfg_clk's first 'source latency' row
foreach clock {clk cfg_clk} {
    with_output_to_variable text {report_clock_latency -clock $clock {*}$fast_option -digits 3}
    if {![regexp -line {^\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*$} $text -> low high]} {
        error "divided_clock_hold: no latency row for $clock in:\n$text"
    }
    puts $out "latency $clock $low $high"
    if {$clock eq "cfg_clk"} {
        if {![regexp -line {^\s*([-\d.]+)\s+([-\d.]+)\s+source latency\s*$} $text -> low high]} {
            error "divided_clock_hold: no source latency row for cfg_clk in:\n$text"
        }
        puts $out "source $clock $low $high"
    }
}

# Worst hold path of each endpoint at FF, kept where cfg_clk launches or captures it
set ends [concat [all_registers -clock clk -data_pins] [all_registers -clock cfg_clk -data_pins] [all_outputs]]
set paths [find_timing_paths -path_delay min -corner $fast -to $ends -group_path_count 1000000 \
               -endpoint_path_count 1 -slack_max 1e6]
set rows {}
foreach path $paths {
    set capture [get_property $path endpoint_clock]
    set launch  [get_property $path startpoint_clock]
    if {$capture eq "" || $launch eq ""} {
        continue
    }
    set capture [get_full_name $capture]
    set launch  [get_full_name $launch]
    if {$capture ne "cfg_clk" && $launch ne "cfg_clk"} {
        continue
    }
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    if {[$start is_top_level_port]} {
        set kind input
    } elseif {[$end is_top_level_port]} {
        set kind output
    } else {
        set kind register
    }
    lappend rows [list $kind $capture $launch [get_full_name $end] [format %.3f [get_property $path slack]]]
}
if {[llength $rows] == 0} {
    error "divided_clock_hold: no hold path launched or captured by cfg_clk"
}
foreach row [lsort -index 3 $rows] {
    puts $out "hold [join $row { }]"
}
puts $out "ends [llength $rows]"
puts $out "done"
close $out
file rename -force $::env(DIVCLK_OUT).tmp $::env(DIVCLK_OUT)
