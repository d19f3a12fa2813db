# ============================================================================
# top_paths.tcl  Wire length, delay and slack of the top's paths by class
# ============================================================================
# Times the finished top at SS, as its flow's timing stage does (the stop's
# timing views, the port budgets at CLOCK_PERIOD), on the extraction given,
# and
# reports for each class of path that crosses a stop's edge:
#   - each ring hop (stop A's ring outputs of one direction to stop B's ring
#     inputs, and B's credit outputs back to A),
#   - the host ports of the stops (host_*), to and from the top's logic,
#   - the vault ports of the stop in slot W1 (u_stop1), to and from the top's
#     vault ports on the east edge,
#   - settings and reset (ctl_*, rst_n) into the stops.
# Each path's top part runs from the stop's output pin, the top register's
# output or the input port, to the stop's input pin, the top register's data
# pin or the output port. Its wire is the routed length of the nets along it,
# and its delay the late arrival at its end less that at its start.
#
# Settings (environment): PATHS_DATABASE, PATHS_SPEF, PATHS_OUT, and those of
# the top's flow setup (LEVEL_BUILD, STOP_VIEWS, STOP_LEF, LAYOUT_HOOKS,
# CLOCK_PERIOD).
#
# PATHS_OUT gets one line for each hop and class:
#   NAME paths N slack_ps S wire_um L delay_ps D from START to END
# where S is the worst setup slack at SS of the class's paths and L, D, START
# and END belong to the path with the longest wire, then 'done'. A class
# without paths stops the script with an error, so the file is not written.

set corners SS
source flow/ostracod_arb/setup.tcl

read_db $::env(PATHS_DATABASE)
set ::clock_tree_built 1
read_sdc $func_sdc
set_kit_rc
read_spef $::env(PATHS_SPEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Routed length of a pin's net in um, 0 for a net without wires
proc net_length {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0.0
    }
    set db_net [$::block findNet [get_full_name $net]]
    if {$db_net eq "NULL" || [$db_net getWire] eq "NULL"} {
        return 0.0
    }
    return [expr {double([[$db_net getWire] getLength]) / $::units}]
}

# Top part of one path: {slack wire_um delay_ps start end}
proc top_part {path} {
    set points [get_property $path points]
    set first -1
    set index 0
    foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" || [$pin is_top_level_port]} {
            set first $index
            break
        }
        incr index
    }
    if {$first < 0} {
        error "top_paths: a path to [get_full_name [get_property $path endpoint]] has no driving pin"
    }
    set wire  0.0
    set nets  {}
    foreach point [lrange $points $first end] {
        set pin [get_property $point pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [get_full_name $net] ni $nets} {
            lappend nets [get_full_name $net]
            set wire [expr {$wire + [net_length $pin]}]
        }
    }
    set start [lindex $points $first]
    set end   [lindex $points end]
    return [list [get_property $path slack] $wire \
                [expr {[get_property $end arrival] - [get_property $start arrival]}] \
                [get_full_name [get_property $start pin]] [get_full_name [get_property $end pin]]]
}

set out [open $::env(PATHS_OUT).tmp w]

# One class: paths to PINS_TO (inputs of a stop) through THROUGH, and paths
# through PINS_FROM (outputs of a stop) to anywhere
proc report_class {name to_spec from_spec} {
    set paths {}
    if {[llength $to_spec]} {
        lassign $to_spec through to
        set options [list -to $to]
        if {$through ne ""} {
            lappend options -through $through
        }
        lappend paths {*}[find_timing_paths -path_delay max {*}$options -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max 1e6]
    }
    if {[llength $from_spec]} {
        lassign $from_spec through to
        set options [list -through $through]
        if {$to ne ""} {
            lappend options -to $to
        }
        lappend paths {*}[find_timing_paths -path_delay max {*}$options -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max 1e6]
    }
    if {[llength $paths] == 0} {
        error "top_paths: no path in class $name"
    }
    set worst {}
    set longest {}
    foreach path $paths {
        set part [top_part $path]
        if {$worst eq "" || [lindex $part 0] < $worst} {
            set worst [lindex $part 0]
        }
        if {$longest eq "" || [lindex $part 1] > [lindex $longest 1]} {
            set longest $part
        }
    }
    lassign $longest slack wire delay start end
    puts $::out [format "%s paths %d slack_ps %.1f wire_um %.1f delay_ps %.1f from %s to %s" \
                     $name [llength $paths] $worst $wire $delay $start $end]
}

proc stop_pins {stop pattern direction} {
    return [get_pins -quiet -filter "direction == $direction" u_stop$stop/$pattern]
}

# Ring hops: clockwise from stop s to s + 1, counter-clockwise back
for {set stop 0} {$stop < 8} {incr stop} {
    set next [expr {($stop + 1) % 8}]
    foreach {direction from to} [list cw $stop $next ccw $next $stop] {
        set data    [list [stop_pins $from ring_${direction}_out_* output] [stop_pins $to ring_${direction}_in_* input]]
        set credits [list [stop_pins $to ring_${direction}_in_credit* output] [stop_pins $from ring_${direction}_out_credit* input]]
        if {[llength [lindex $data 0]] != 140 || [llength [lindex $credits 0]] != 4} {
            error "top_paths: stop $from has [llength [lindex $data 0]] ring $direction outputs and stop $to\
                   [llength [lindex $credits 0]] credit outputs, not 140 and 4"
        }
        report_class hop_${direction}_${from}_${to} $data {}
        report_class credit_${direction}_${from}_${to} $credits {}
    }
}

# Host ports, vault ports of W1, settings and reset
set host_in  [get_pins -filter "direction == input"  {u_stop*/host_*}]
set host_out [get_pins -filter "direction == output" {u_stop*/host_*}]
report_class host [list {} $host_in] [list $host_out {}]
report_class vault_w1 [list {} [stop_pins 1 vault* input]] [list [stop_pins 1 vault* output] {}]
report_class settings_reset [list {} [get_pins -filter "direction == input" {u_stop*/ctl_* u_stop*/rst_n}]] {}

puts $out "done"
close $out
file rename -force $::env(PATHS_OUT).tmp $::env(PATHS_OUT)
