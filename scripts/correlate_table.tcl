# ============================================================================
# correlate_table.tcl  Correlation table of flow and sign-off timing
# ============================================================================

# tclsh scripts/correlate_table.tcl CORRELATION_FOLDER SIGNOFF_FOLDER
# Reads the sessions and net comparisons that mk/correlation.mk leaves, and the
# figures of each level's sign-off run. Times in ps.
package require json

lassign $argv root signoff
set levels {ring_stop ostracod_arb}
set slew_limit 320.0

# ============================================================================
# Readers
# ============================================================================
proc figures {session} {
    set values [dict create]
    if {![file exists $session/figures.txt]} {
        return $values
    }
    set channel [open $session/figures.txt]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} {
            dict set values {*}$line
        }
    }
    close $channel
    return $values
}

proc value {values key} {
    expr {[dict exists $values $key] ? [dict get $values $key] : "-"}
}

# Name to value of a session's table, one column chosen
proc table {file {column 1}} {
    set values [dict create]
    if {![file exists $file]} {
        return $values
    }
    set channel [open $file]
    fconfigure $channel -buffersize 1000000
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        dict set values [lindex $fields 0] [lindex $fields $column]
    }
    close $channel
    return $values
}

# Sign-off's figures and its worst slew and violations at SS
proc signoff_figures {folder} {
    set values [dict create]
    if {[file exists $folder/report.json]} {
        set channel [open $folder/report.json]
        set report [json::json2dict [read $channel]]
        close $channel
        dict for {key number} [dict get $report figures] {
            if {[string match *_ns $key]} {
                dict set values [string range $key 0 end-3] [format %.1f [expr {$number * 1000}]]
            }
        }
    }
    set file $folder/timing/func/SS/max_slew.rpt
    if {[file exists $file]} {
        set channel [open $file]
        set text [read $channel]
        close $channel
        set rows [regexp -all -inline -line {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)} $text]
        if {[llength $rows]} {
            lassign $rows - pin - slew
            dict set values worst_slew_pin $pin
            dict set values worst_slew_ps [format %.1f [expr {$slew * 1000}]]
        }
        # The report lists the worst pin, then every violator
        set parts [split [string map {"max slew" \x01} $text] \x01]
        dict set values slew_violations [expr {[llength $parts] > 2 ? [regexp -all {\(VIOLATED\)} [lindex $parts end]] : 0}]
    }
    return $values
}

proc percentile {values share} {
    set sorted [lsort -real $values]
    if {![llength $sorted]} {
        return -
    }
    set index [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]
    lindex $sorted $index
}

# inst:pin of a SPEF to inst/pin of the timer; a port keeps its name
proc timer_pin {node} {
    set node [regsub -all {\\(.)} $node {\1}]
    set colon [string last : $node]
    if {$colon < 0} {
        return $node
    }
    return [string range $node 0 $colon-1]/[string range $node $colon+1 end]
}

# ============================================================================
# Each level
# ============================================================================
foreach level $levels {
    set folder $root/$level
    foreach session {flow-SS-869.5 flow-SS-833 flow-FF-869.5 signoff-SS-869.5 signoff-SS-833 signoff-FF-869.5} {
        set f($session) [figures $folder/$session]
    }
    set so [signoff_figures $signoff/$level]
    set refused [file exists $folder/signoff-SS-869.5/error.txt]
    if {$refused} {
        set so [dict create]
    }

    puts [string repeat = 100]
    puts "$level"
    puts [string repeat = 100]
    if {$refused} {
        puts "The sign-off run in $signoff/$level is of another database; its columns are left empty."
    }
    puts [format "%-34s %-24s %-24s %-24s" figure "flow STA, flow SPEF" "flow STA, sign-off SPEF" "sign-off run"]
    set rows [list \
        "setup WNS, SS, 869.5 ps"   [value $f(flow-SS-869.5) setup_wns_ps] [value $f(signoff-SS-869.5) setup_wns_ps] \
                                    [value $so setup_slack_func_SS] \
        "setup TNS, SS, 869.5 ps"   [value $f(flow-SS-869.5) setup_tns_ps] [value $f(signoff-SS-869.5) setup_tns_ps] - \
        "setup WNS, SS, 833 ps"     [value $f(flow-SS-833) setup_wns_ps] [value $f(signoff-SS-833) setup_wns_ps] "not run" \
        "setup TNS, SS, 833 ps"     [value $f(flow-SS-833) setup_tns_ps] [value $f(signoff-SS-833) setup_tns_ps] "not run" \
        "hold WNS, FF, 869.5 ps"    [value $f(flow-FF-869.5) hold_wns_ps] [value $f(signoff-FF-869.5) hold_wns_ps] \
                                    [value $so hold_slack_func_FF] \
        "hold WNS, SS, 869.5 ps"    [value $f(flow-SS-869.5) hold_wns_ps] [value $f(signoff-SS-869.5) hold_wns_ps] \
                                    [value $so hold_slack_func_SS] \
        "worst slew, SS"            [value $f(flow-SS-869.5) worst_slew_ps] [value $f(signoff-SS-869.5) worst_slew_ps] \
                                    [value $so worst_slew_ps] \
        "  at pin"                  [value $f(flow-SS-869.5) worst_slew_pin] [value $f(signoff-SS-869.5) worst_slew_pin] \
                                    [value $so worst_slew_pin] \
        "pins over the slew limit, SS" [value $f(flow-SS-869.5) slew_violations] \
                                    [value $f(signoff-SS-869.5) slew_violations] [value $so slew_violations] \
        "unannotated nets, SS"      [value $f(flow-SS-869.5) unannotated_nets] \
                                    [value $f(signoff-SS-869.5) unannotated_nets] -]
    foreach {name flow other run} $rows {
        puts [format "%-34s %-24s %-24s %-24s" $name $flow $other $run]
    }
    dict for {key number} $f(flow-SS-869.5) {
        if {[string match slew_ps:* $key]} {
            puts [format "%-34s %-24s %-24s" "slew at [string range $key 8 end]" $number \
                      [value $f(signoff-SS-869.5) $key]]
        }
    }

    # ------------------------------------------------------------------------
    # Slew, pin by pin
    # ------------------------------------------------------------------------
    set own   [table $folder/flow-SS-869.5/slews.tsv]
    set other [table $folder/signoff-SS-869.5/slews.tsv]
    set ratios {}
    set rises  {}
    set worst  {}
    dict for {pin slew} $own {
        if {$slew < 100 || ![dict exists $other $pin]} {
            continue
        }
        set that [dict get $other $pin]
        lappend ratios [expr {$that / $slew}]
        lappend rises  [expr {$that - $slew}]
        lappend worst  [list $pin $slew $that]
    }
    puts ""
    puts "Slew at SS, pins at 100 ps or more in the flow's extraction: [llength $ratios] pins"
    if {[llength $ratios]} {
        set highest [percentile $ratios 1.0]
        puts [format "  sign-off over flow: median %.3f, 99%% %.3f, 99.9%% %.3f, highest %.3f" \
                  [percentile $ratios 0.5] [percentile $ratios 0.99] [percentile $ratios 0.999] $highest]
        puts [format "  rise in ps: median %.1f, 99%% %.1f, highest %.1f; lowest ratio %.3f" \
                  [percentile $rises 0.5] [percentile $rises 0.99] [percentile $rises 1.0] [percentile $ratios 0.0]]
        puts [format "  flow limit that keeps the highest ratio under %.0f ps: %.0f ps, the limit less the highest rise: %.0f ps" \
                  $slew_limit [expr {$slew_limit / $highest}] [expr {$slew_limit - [percentile $rises 1.0]}]]
        set over {}
        dict for {pin that} $other {
            if {$that > $slew_limit} {
                lappend over "$pin [value $own $pin] -> $that"
            }
        }
        puts "  pins over $slew_limit ps with the sign-off extraction: [expr {[llength $over] ? [join $over {, }] : {none}}]"
        puts "  largest rises:"
        foreach row [lrange [lsort -real -decreasing -command {apply {{a b} {
                expr {([lindex $a 2] - [lindex $a 1]) < ([lindex $b 2] - [lindex $b 1]) ? -1 : 1}}}} $worst] 0 5] {
            lassign $row pin slew that
            puts [format "    %-44s %7.1f -> %7.1f" $pin $slew $that]
        }
    }

    # ------------------------------------------------------------------------
    # Slack, endpoint by endpoint
    # ------------------------------------------------------------------------
    foreach {session column side limit} {SS-869.5 1 setup 100 SS-833 1 setup 100 FF-869.5 2 hold 50} {
        set own   [table $folder/flow-$session/slacks.tsv $column]
        set other [table $folder/signoff-$session/slacks.tsv $column]
        set shifts {}
        set worst {}
        dict for {pin slack} $own {
            if {$slack eq "" || $slack > $limit || ![dict exists $other $pin]} {
                continue
            }
            set that [dict get $other $pin]
            lappend shifts [expr {$that - $slack}]
            lappend worst [list $pin $slack $that]
        }
        puts ""
        puts "$side slack at $session, endpoints under $limit ps in the flow's extraction: [llength $shifts]"
        if {[llength $shifts]} {
            puts [format "  sign-off extraction minus flow's: lowest %.1f, 1%% %.1f, median %.1f, 99%% %.1f, highest %.1f" \
                      [percentile $shifts 0.0] [percentile $shifts 0.01] [percentile $shifts 0.5] \
                      [percentile $shifts 0.99] [percentile $shifts 1.0]]
            foreach row [lrange [lsort -command {apply {{a b} {
                    expr {([lindex $a 2] - [lindex $a 1]) < ([lindex $b 2] - [lindex $b 1]) ? -1 : 1}}}} $worst] 0 2] {
                lassign $row pin slack that
                puts [format "    %-60s %7.1f -> %7.1f" $pin $slack $that]
            }
        }
    }

    # ------------------------------------------------------------------------
    # Timer against timer, on sign-off's extraction
    # ------------------------------------------------------------------------
    # Sign-off's own slack of each endpoint (its worst path) against the flow's
    # timer on the same extraction, by where the path starts and ends. The
    # sign-off slack at the ECO period is estimated by adding each endpoint's
    # difference at the base period to the flow's timing at the ECO period.
    foreach {corner side column session} {SS max 1 SS-869.5 FF min 2 FF-869.5} {
        set file $signoff/$level/timing/func/$corner/sta.tsv
        if {![file exists $file]} {
            puts "\nno $file, timers not compared at $corner"
            continue
        }
        set run [dict create]
        set starts [dict create]
        set channel [open $file]
        fconfigure $channel -buffersize 1000000
        while {[gets $channel line] >= 0} {
            set fields [split $line \t]
            if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} {
                continue
            }
            set pin   [lindex $fields 5]
            set slack [expr {[lindex $fields 4] * 1000}]
            if {![dict exists $run $pin] || $slack < [dict get $run $pin]} {
                dict set run $pin $slack
                dict set starts $pin [lindex $fields 6]
            }
        }
        close $channel
        set same [table $folder/signoff-$session/slacks.tsv $column]
        set groups [dict create]
        dict for {pin slack} $run {
            if {![dict exists $same $pin]} {
                continue
            }
            if {[string first / $pin] < 0} {
                set group "to an output port"
            } elseif {[string first / [dict get $starts $pin]] < 0} {
                set group "from an input port"
            } else {
                set group "register or macro"
            }
            dict lappend groups $group [expr {$slack - [dict get $same $pin]}]
        }
        if {![dict size $groups]} {
            continue
        }
        puts ""
        puts "[expr {$side eq "max" ? "Setup" : "Hold"}] at $session, sign-off's timer minus the flow's, both on sign-off's extraction"
        dict for {group shifts} $groups {
            puts [format "  %-20s %6d endpoints: lowest %6.1f, median %6.1f, highest %6.1f" $group [llength $shifts] \
                      [percentile $shifts 0.0] [percentile $shifts 0.5] [percentile $shifts 1.0]]
        }
        if {$side eq "max"} {
            set base [table $folder/signoff-SS-869.5/slacks.tsv 1]
            set eco  [table $folder/signoff-SS-833/slacks.tsv 1]
            set worst {}
            dict for {pin slack} $run {
                if {[dict exists $base $pin] && [dict exists $eco $pin]} {
                    lappend worst [list $pin [expr {[dict get $eco $pin] + $slack - [dict get $base $pin]}]]
                }
            }
            if {[llength $worst]} {
                set worst [lsort -real -index 1 $worst]
                puts [format "  estimated sign-off setup WNS at 833 ps: %.1f at %s" [lindex $worst 0 1] [lindex $worst 0 0]]
            }
        }
    }

    # ------------------------------------------------------------------------
    # Sample nets
    # ------------------------------------------------------------------------
    # Long nets with the largest and smallest change of Elmore delay (at the
    # top those that reach a stop or a bus repeater), and short nets spread
    # over the name order
    set nets [dict create]
    set file $folder/spef/nets.tsv
    if {![file exists $file]} {
        continue
    }
    set channel [open $file]
    gets $channel header
    set columns [split $header \t]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        set row [dict create]
        foreach column $columns field $fields {
            dict set row $column $field
        }
        dict set nets [lindex $fields 0] $row
    }
    close $channel

    set long {}
    set short {}
    dict for {net row} $nets {
        set path [dict get $row flow_path_ohm]
        if {$path >= 2000} {
            set ends "[dict get $row flow_driver] [dict get $row flow_load]"
            if {$level eq "ostracod_arb" && ![regexp {(^|\s)(u_stop|bus_)} $ends]} {
                continue
            }
            set change [expr {[dict get $row signoff_elmore_ps] - [dict get $row flow_elmore_ps]}]
            lappend long [list $net $change]
        } elseif {$path > 20 && $path < 100 && [dict get $row flow_elmore_ps] > 0} {
            lappend short $net
        }
    }
    set long [lsort -real -decreasing -index 1 $long]
    set sample {}
    foreach row [concat [lrange $long 0 4] [lrange $long end-2 end]] {
        lappend sample [lindex $row 0]
    }
    # Nets of the pins named in the sessions
    set named {}
    dict for {key number} $f(flow-SS-869.5) {
        if {[string match slew_ps:* $key]} {
            lappend named [string range $key 8 end]
        }
    }
    dict for {net row} $nets {
        if {[timer_pin [dict get $row flow_load]] in $named} {
            lappend sample $net
        }
    }
    set short [lsort $short]
    foreach share {0.25 0.5 0.75} {
        lappend sample [lindex $short [expr {int($share * [llength $short])}]]
    }
    set own   [table $folder/flow-SS-869.5/slews.tsv]
    set other [table $folder/signoff-SS-869.5/slews.tsv]

    puts ""
    puts "Sample nets, flow / sign-off extraction at SS; slews by the flow's timer at the farthest load"
    puts [format "  %-14s %-28s %13s %13s %13s %13s %15s %15s" net load "path R ohm" "ground fF" "coupling fF" \
              "Elmore ps" "driver slew ps" "load slew ps"]
    foreach net [lsort -unique $sample] {
        if {$net eq "" || ![dict exists $nets $net]} {
            continue
        }
        set row  [dict get $nets $net]
        set load   [timer_pin [dict get $row flow_load]]
        set driver [timer_pin [dict get $row flow_driver]]
        set line [format "  %-14s %-28s" $net $load]
        foreach column {path_ohm ground_ff coupling_ff elmore_ps} digits {0 1 1 1} {
            append line [format " %6.*f/%-6.*f" $digits [dict get $row flow_$column] $digits [dict get $row signoff_$column]]
        }
        append line [format " %7s/%-7s" [value $own $driver] [value $other $driver]]
        append line [format " %7s/%-7s" [value $own $load] [value $other $load]]
        puts $line
    }
    puts ""
    if {[file exists $folder/spef/summary.txt]} {
        puts "Nets by the flow's resistance from driver to farthest load (means per net; x: sign-off over flow)"
        set channel [open $folder/spef/summary.txt]
        foreach line [split [read $channel] \n] {
            if {$line eq ""} {
                break
            }
            puts "  $line"
        }
        close $channel
    }
    puts ""
}
