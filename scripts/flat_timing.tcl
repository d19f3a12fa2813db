# ============================================================================
# flat_timing.tcl  Timing across the top and its eight stops
# ============================================================================

set started [clock seconds]
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set out     $::env(FLAT_OUT)
set level   [expr {[info exists ::env(FLAT_LEVEL)] ? $::env(FLAT_LEVEL) : "ostracod_arb"}]

set top_netlist  $::env(FLAT_TOP_NETLIST)
set top_spef     $::env(FLAT_TOP_SPEF)
set stop_netlist $::env(FLAT_STOP_NETLIST)
set stop_spef    $::env(FLAT_STOP_SPEF)
set stop_lef     $::env(FLAT_STOP_VIEWS)/ring_stop.lef
set stop_lib     $::env(FLAT_STOP_VIEWS)/ring_stop_$corner.lib
set top_sdc      constraints/ostracod_arb_$mode.sdc
set stop_sdc     constraints/ring_stop_$mode.sdc

# Path classes by where a path starts and ends, with ports counted as the top
set classes {
    top_to_stop   "top to stop"
    stop_to_top   "stop to top"
    stop_to_stop  "stop to stop"
    inside_stop   "inside a stop"
}

file mkdir $out
set checks  {}
set figures {}

# ============================================================================
# Results
# ============================================================================
proc check {name passed text} {
    lappend ::checks [list [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    puts [format "%s  %-12s  %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

proc figure {key value} {
    lappend ::figures $key $value
}

# A step that raises an error fails its check rather than passing unseen
proc guarded {name body} {
    if {[catch {uplevel 1 $body} message]} {
        check $name 0 "could not run: [lindex [split $message \n] 0]"
        return 0
    }
    return 1
}

proc finish {} {
    set failed 0
    set channel [open $::out/summary.txt w]
    foreach line $::checks {
        lassign $line status name text
        puts $channel [format "%s  %-12s  %s" $status $name $text]
        if {$status ne "PASS"} {
            set failed 1
        }
    }
    close $channel

    figure runtime_s [expr {[clock seconds] - $::started}]
    set status [open /proc/self/status]
    foreach line [split [read $status] \n] {
        if {[regexp {^VmHWM:\s+(\d+) kB} $line -> kilobytes]} {
            figure peak_memory_mb [expr {$kilobytes / 1024}]
        }
    }
    close $status
    set channel [open $::out/figures.txt w]
    foreach {key value} $::figures {
        puts $channel "$key $value"
    }
    close $channel
    exit $failed
}

# ============================================================================
# Paths
# ============================================================================
proc path_line {path} {
    format "%8.1f  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

proc worst_paths {paths count} {
    lrange [lsort -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0 [expr {$count - 1}]
}

# Worst slack, violating endpoints (up to 10,000 a query) and worst paths of one class
proc class_paths {side queries} {
    set paths {}
    set violators {}
    foreach query $queries {
        lappend paths {*}[find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
                               -sort_by_slack {*}$query]
        foreach path [find_timing_paths -path_delay $side -group_path_count 10000 -endpoint_path_count 1 \
                          -slack_max 0 {*}$query] {
            if {[get_property $path slack] < 0} {
                dict set violators [get_full_name [get_property $path endpoint]] 1
            }
        }
    }
    set paths [worst_paths $paths 5]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    return [list $slack [dict size $violators] [lmap path $paths {path_line $path}]]
}

# ============================================================================
# Inputs
# ============================================================================
switch $level {
    ring_stop {
        set files [list $stop_netlist $stop_spef $stop_sdc]
    }
    top_alone {
        set files [list $top_netlist $top_spef $stop_lef $stop_lib $top_sdc]
    }
    default {
        set files [list $top_netlist $top_spef $stop_netlist $stop_spef $top_sdc $stop_sdc]
    }
}
set missing {}
foreach file $files {
    if {![file isfile $file] || [file size $file] == 0} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    check inputs 0 "missing or empty: [join $missing {, }]"
    finish
}

source flow/lib/libraries.tcl

# Kit at one corner. Flat, the stop links to its netlist. The top alone
# reads the stop's abstract and Liberty view, as its sign-off does.
if {![guarded inputs {
    read_kit $corner
    switch $level {
        ring_stop {
            read_verilog $stop_netlist
            link_design ring_stop
        }
        top_alone {
            read_lef $stop_lef
            read_liberty $stop_lib
            read_verilog $top_netlist
            link_design ostracod_arb
        }
        default {
            read_verilog $stop_netlist
            read_verilog $top_netlist
            link_design -hier $level
        }
    }
}]} {
    finish
}

# Placements of the stop, which the netlist names ring_stop or a copy of it
set stops {}
if {$level ne "ring_stop"} {
    set children [[sta::top_instance] child_iterator]
    while {[$children has_next]} {
        set child [$children next]
        if {[string match ring_stop* [get_property $child ref_name]]} {
            lappend stops [get_full_name $child]
        }
    }
    $children finish
}
set stops [lsort $stops]
figure stops [llength $stops]
if {$level ne "ring_stop" && ![llength $stops]} {
    check inputs 0 "no placement of ring_stop in $top_netlist"
    finish
}
check inputs 1 "[llength $files] files, corner $corner, [llength $stops] stop placements"

# ============================================================================
# Port budgets' reference
# ============================================================================
# Flat, the register nearest the mean clock arrival would be taken among the
# stops' registers too. The top's SDC is given in ::port_reference the
# register that the top alone takes, so that its port budgets keep one meaning.
proc read_reference {file} {
    set reference {}
    if {![file isfile $file]} {
        return $reference
    }
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {![string match #* $line] && [llength $line] == 2} {
            dict set reference {*}$line
        }
    }
    close $channel
    return $reference
}

# Reference pins of the port delays as the constraints hold them, by clock
proc constraint_references {file} {
    write_sdc $file
    set found {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]*)\}\]} $line -> clock]} {
            set pin none
            regexp -- {-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> pin
            dict set found $clock $pin 1
        }
    }
    close $channel
    dict map {clock pins} $found {lsort [dict keys $pins]}
}

if {$level eq "ostracod_arb"} {
    set reference_file [expr {[info exists ::env(FLAT_REFERENCE)] ? $::env(FLAT_REFERENCE) : ""}]
    set ::port_reference [read_reference $reference_file]
    set unknown {}
    dict for {clock pin} $::port_reference {
        if {[llength [get_pins -quiet $pin]] != 1} {
            lappend unknown $pin
        }
    }
    if {![dict size $::port_reference]} {
        check reference 0 "no reference register in '$reference_file'"
        finish
    }
    if {[llength $unknown]} {
        check reference 0 "not in the design: [join $unknown {, }]"
        finish
    }
}

# ============================================================================
# Parasitics and constraints
# ============================================================================
# Each stop placement reads the stop's extraction under its own path. The
# constraints are read before and after the wires, as the flow does, so that
# port budgets count from clock arrivals on extracted wires. With a named
# reference they are read once after the tree, because OpenSTA can't safely
# replace a port delay that has a reference pin, and the clocks, which
# at_mean_arrival would propagate, are propagated here.
switch $level {
    ring_stop {
        set parasitics [list read_spef $stop_spef]
        set sdc $stop_sdc
    }
    top_alone {
        set parasitics [list read_spef $top_spef]
        set sdc $top_sdc
    }
    default {
        set parasitics [list read_spef $top_spef]
        foreach stop $stops {
            append parasitics "\n" [list read_spef -path $stop $stop_spef]
        }
        set sdc $top_sdc
    }
}
if {$level eq "ostracod_arb"} {
    set read [guarded constraints {
        set ::clock_tree_built 1
        read_sdc $sdc
        uplevel #0 $parasitics
        set_propagated_clock [all_clocks]
    }]
} else {
    set read [guarded constraints {read_tree_constraints $sdc $parasitics}]
}
if {!$read} {
    finish
}
set period [get_property [get_clocks clk] period]
figure period_ps $period

# The top alone records its reference for the flat session, which checks
# that its constraints use that reference and no other
if {$level ne "ring_stop"} {
    guarded reference {
        set used [constraint_references $out/constraints.sdc]
        set faults {}
        set named {}
        dict for {clock pins} $used {
            set pin [lindex $pins 0]
            if {[llength $pins] != 1 || $pin eq "none"} {
                lappend faults "$clock counts from [join $pins { and }]"
            } elseif {$level eq "ostracod_arb" && (![dict exists $::port_reference $clock]
                      || [dict get $::port_reference $clock] ne $pin)} {
                lappend faults "$clock counts from $pin, not the top's"
            } else {
                lappend named [list $clock $pin]
                figure reference_pin_$clock $pin
            }
        }
        if {$level eq "ostracod_arb"} {
            dict for {clock pin} $::port_reference {
                if {![dict exists $used $clock]} {
                    lappend faults "$clock has no port delay"
                }
            }
        }
        if {![llength $named] && ![llength $faults]} {
            lappend faults "no port delay"
        }
        if {$level eq "top_alone" && ![llength $faults]} {
            set channel [open $out/reference.txt w]
            puts $channel [join $named \n]
            close $channel
        }
        set counted [lmap item $named {join $item { from }}]
        check reference [expr {![llength $faults]}] [join [concat $faults $counted] {; }]
    }
}

# ============================================================================
# Stop constraints inside each placement
# ============================================================================
# The top's clocks, uncertainty, derates and case analysis reach the stop's
# pins, and the top's own wiring takes the place of the stop's port delays,
# drivers and loads. Exceptions and case analysis on a stop port that the top
# leaves free are applied inside each placement under its path, and derates
# by library cell once.
namespace eval ::placement {
    variable prefix  ""
    variable covered 0
    variable applied 0
    variable differs {}

    proc prefixed {command patterns} {
        variable prefix
        set names [lmap pattern [lsearch -all -inline -not -glob $patterns -*] {string cat $prefix / $pattern}]
        ::$command {*}[lsearch -all -inline -glob $patterns -*] $names
    }
    proc get_ports {args} { prefixed get_pins  $args }
    proc get_pins  {args} { prefixed get_pins  $args }
    proc get_cells {args} { prefixed get_cells $args }
    proc get_nets  {args} { prefixed get_nets  $args }

    # A constant that the top already drives is counted, not set twice
    proc set_case_analysis {value pins} {
        variable covered
        variable applied
        variable differs
        foreach pin $pins {
            set values [pin_constants $pin]
            if {$values eq $value} {
                incr covered
            } elseif {![llength $values]} {
                ::set_case_analysis $value $pin
                incr applied
            } else {
                lappend differs "[get_full_name $pin] is $values against $value"
            }
        }
    }
    foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing} {
        proc $command {args} "::$command {*}\$args; incr ::placement::applied"
    }
}

# Values at a stop pin, from the constants that reach its loads
proc pin_constants {pin} {
    with_output_to_variable text {report_constant $pin}
    set values {}
    foreach line [split $text \n] {
        if {[llength $line] == 2} {
            lappend values [lindex $line 1]
        }
    }
    lsort -unique $values
}

# Whole commands of an SDC, comments left out
proc sdc_commands {file} {
    set channel [open $file]
    set commands {}
    set command ""
    foreach line [split [read $channel] \n] {
        append command $line "\n"
        if {[info complete $command]} {
            set command [string trim $command]
            if {$command ne "" && ![string match #* $command]} {
                lappend commands $command
            }
            set command ""
        }
    }
    close $channel
    return $commands
}

set placed_commands {set_case_analysis set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing}
set other_commands  {set_clock_groups set_clock_latency set_data_check create_generated_clock set_sense set_input_transition}
if {$level eq "ostracod_arb"} {
    guarded stop_sdc {
        set unknown {}
        foreach command [sdc_commands $stop_sdc] {
            regexp {^(\S+)} $command -> word
            if {$word eq "set_timing_derate" && [string match {*get_lib_cells*} $command]} {
                uplevel #0 $command
                incr ::placement::applied
            } elseif {$word in $placed_commands} {
                foreach stop $stops {
                    set ::placement::prefix $stop
                    namespace eval ::placement $command
                }
            } elseif {[regexp "\\m([join [concat $placed_commands $other_commands] |])\\M" $command]} {
                lappend unknown [lindex [split $command \n] 0]
            }
        }
        set differs $::placement::differs
        check stop_sdc [expr {![llength $unknown] && ![llength $differs]}] [join [concat \
            [list "$::placement::covered stop pin constants set by the top, $::placement::applied constraints applied"] \
            [lmap item $differs {string cat "case analysis differs: " $item}] \
            [lmap item $unknown {string cat "not applied: " $item}]] {; }]
    }
}

# ============================================================================
# Annotation
# ============================================================================
# A driver without parasitics fails unless its net has no load (an unused
# carry output or a spare tie cell).
proc net_loads {pin} {
    set loads 0
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            incr loads
        }
    }
    $pins finish
    return $loads
}

guarded parasitics {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set channel [open $out/parasitics.rpt w]
    puts $channel $text
    set unloaded 0
    set loaded {}
    set partial -1
    foreach line [split $text \n] {
        if {[regexp {Found (\d+) partially unannotated drivers} $line -> partial]} {
            break
        }
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            if {[net_loads [get_pins $name]]} {
                lappend loaded $name
                puts $channel "loaded: $name"
            } else {
                incr unloaded
            }
        }
    }
    close $channel
    figure unannotated_loaded_drivers [llength $loaded]
    figure partially_unannotated_drivers $partial
    if {$partial < 0} {
        check parasitics 0 "report_parasitic_annotation gave no count"
    } else {
        set first [expr {[llength $loaded] ? " (first [lindex $loaded 0])" : ""}]
        check parasitics [expr {![llength $loaded] && !$partial}] \
            "[llength $loaded] loaded drivers unannotated$first, $partial partially, $unloaded without load skipped"
    }
}

# ============================================================================
# Constrained endpoints
# ============================================================================
# The functional mode leaves no endpoint unconstrained. In shift mode the
# mission-mode registers' functional paths are held by case analysis, and the
# count is given for reference.
guarded constrained {
    with_output_to_variable text {check_setup -verbose}
    set channel [open $out/check_setup.rpt w]
    puts $channel $text
    close $channel
    set unconstrained 0
    set others {}
    foreach line [split $text \n] {
        if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count what]} {
            if {[string match *unconstrained* $what]} {
                set unconstrained $count
            } else {
                lappend others "$count $what"
            }
        }
    }
    with_output_to_variable text {check_setup -unconstrained_endpoints}
    if {[regexp {There (?:is|are) (\d+) unconstrained} $text -> count]} {
        set unconstrained [expr {max($unconstrained, $count)}]
    }
    figure unconstrained_endpoints $unconstrained
    set text "$unconstrained unconstrained endpoints[expr {[llength $others] ? ", [join $others {, }]" : ""}]"
    check constrained [expr {$mode ne "func" || (!$unconstrained && ![llength $others])}] $text
}

# ============================================================================
# Slack
# ============================================================================
# The register nearest the mean clock arrival in this session, for
# comparison with the reference that the port budgets use
guarded mean_arrival {
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        set words [at_mean_arrival $clock]
        set pin [expr {[llength $words] > 2 ? [get_full_name [lindex $words 3]] : "none"}]
        figure mean_pin_$clock $pin
        figure mean_arrival_${clock}_ps [format %.1f [mean_clock_arrival $clock]]
    }
}

foreach {side name} {max setup min hold} {
    guarded $name {
        set wns [sta::worst_slack -$side]
        set tns [sta::total_negative_slack -$side]
        set violators [sta::endpoint_violation_count $side]
        figure ${name}_wns_ps [format %.1f $wns]
        figure ${name}_tns_ps [format %.1f $tns]
        figure ${name}_violators $violators
        report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 > $out/$name.rpt
        set channel [open $out/${name}_paths.rpt w]
        puts $channel "Worst $name paths, slack in ps"
        foreach path [worst_paths [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] 5] {
            puts $channel [path_line $path]
        }
        close $channel
        check $name [expr {$wns >= 0}] [format "WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $wns $tns $violators]
    }
}

# ============================================================================
# Paths across the stop boundary and inside the stops
# ============================================================================
# Register to register inside the stop alone, for comparison with the
# placements. The top alone has no stop cells to class paths by.
if {$level ne "top_alone"} {
    guarded classes {
        set top_cells {}
        set children [[sta::top_instance] child_iterator]
        while {[$children has_next]} {
            set child [$children next]
            if {[$child is_leaf] && [$child liberty_cell] ne "NULL"} {
                lappend top_cells $child
            }
        }
        $children finish

        if {$level eq "ring_stop"} {
            set queries [dict create inside_stop [list [list -from $top_cells -to $top_cells]]]
        } else {
            set top_start [concat $top_cells [all_inputs]]
            set top_end   [concat $top_cells [all_outputs]]
            set stop_cells {}
            foreach stop $stops {
                dict set stop_cells $stop [get_cells $stop/*]
            }
            set all_stop_cells [concat {*}[dict values $stop_cells]]
            set queries [dict create \
                top_to_stop  [list [list -from $top_start -to $all_stop_cells]] \
                stop_to_top  [list [list -from $all_stop_cells -to $top_end]] \
                stop_to_stop [lmap stop $stops {
                    list -from [dict get $stop_cells $stop] \
                         -to [concat {*}[lmap other $stops {expr {$other eq $stop ? [continue] : [dict get $stop_cells $other]}}]]
                }] \
                inside_stop  [lmap stop $stops {list -from [dict get $stop_cells $stop] -to [dict get $stop_cells $stop]}]]
        }

        set channel [open $out/classes.rpt w]
        foreach {side name} {max setup min hold} {
            foreach {class title} $classes {
                if {![dict exists $queries $class]} {
                    continue
                }
                lassign [class_paths $side [dict get $queries $class]] slack violators lines
                figure ${class}_${name}_wns_ps [expr {$slack eq "none" ? $slack : [format %.1f $slack]}]
                figure ${class}_${name}_violators $violators
                puts $channel "Worst $name paths $title, slack in ps ($violators violating endpoints)"
                puts $channel [join $lines \n]
                puts $channel ""
            }
        }
        close $channel
    }
}

finish
