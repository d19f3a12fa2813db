# ============================================================================
# correlate_spef.tcl  Net parasitics of two extractions side by side
# ============================================================================

# tclsh scripts/correlate_spef.tcl FLOW.spef SIGNOFF.spef OUT_FOLDER [NET ...]
# Each net gets its capacitance to ground, its coupling, its resistance and,
# from its driver, the resistance and Elmore delay to its farthest load, with
# coupling taken as grounded. Capacitance in fF, resistance in ohm, delay in ps.

lassign $argv flow_spef signoff_spef out
set named [lrange $argv 3 end]
file mkdir $out

# ============================================================================
# One SPEF
# ============================================================================
proc node_name {node} {
    if {[regexp {^\*(\d+)(.*)$} $node -> index rest] && [info exists ::names($index)]} {
        return $::names($index)$rest
    }
    return $node
}

# Driver to every node over the resistor tree; a resistor that closes a loop is
# left out of the delay and counted
proc net_figures {driver loads grounds resistors} {
    set next {}
    foreach {from to ohms} $resistors {
        dict lappend next $from $to $ohms
        dict lappend next $to $from $ohms
    }
    set parent [dict create $driver {}]
    set ohms_to [dict create $driver 0.0]
    set order [list $driver]
    set loops 0
    for {set at 0} {$at < [llength $order]} {incr at} {
        set node [lindex $order $at]
        if {![dict exists $next $node]} {
            continue
        }
        foreach {other ohms} [dict get $next $node] {
            if {[dict exists $parent $other]} {
                continue
            }
            dict set parent $other [list $node $ohms]
            dict set ohms_to $other [expr {[dict get $ohms_to $node] + $ohms}]
            lappend order $other
        }
    }
    foreach {from to ohms} $resistors {
        set tree_edge 0
        foreach {a b} [list $from $to $to $from] {
            if {[dict exists $parent $a] && [lindex [dict get $parent $a] 0] eq $b} {
                set tree_edge 1
            }
        }
        if {!$tree_edge} {
            incr loops
        }
    }

    # Capacitance below each node, then delay down from the driver
    set below [dict create]
    foreach node $order {
        dict set below $node [expr {[dict exists $grounds $node] ? [dict get $grounds $node] : 0.0}]
    }
    foreach node [lreverse $order] {
        set up [dict get $parent $node]
        if {$up ne ""} {
            dict set below [lindex $up 0] [expr {[dict get $below [lindex $up 0]] + [dict get $below $node]}]
        }
    }
    set delay [dict create $driver 0.0]
    foreach node [lrange $order 1 end] {
        lassign [dict get $parent $node] up ohms
        dict set delay $node [expr {[dict get $delay $up] + $ohms * [dict get $below $node] * 1e-3}]
    }

    set worst_load {}
    set worst_delay -1.0
    set worst_ohms 0.0
    foreach load $loads {
        if {[dict exists $delay $load] && [dict get $delay $load] > $worst_delay} {
            set worst_load  $load
            set worst_delay [dict get $delay $load]
            set worst_ohms  [dict get $ohms_to $load]
        }
    }
    if {$worst_delay < 0} {
        set worst_delay 0.0
    }
    list $worst_load $worst_ohms $worst_delay $loops
}

proc add {variable key value} {
    upvar 1 $variable values
    if {[dict exists $values $key]} {
        set value [expr {[dict get $values $key] + $value}]
    }
    dict set values $key $value
}

proc read_spef {file} {
    array unset ::names
    set channel [open $file]
    fconfigure $channel -buffersize 1000000
    set nets [dict create]
    set section header
    set c_scale 1000.0
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        switch -glob -- $line {
            {\*C_UNIT *} {
                lassign $line - value unit
                set c_scale [expr {$value * [dict get {PF 1e3 FF 1.0 NF 1e6} [string toupper $unit]]}]
                continue
            }
            {\*NAME_MAP*} { set section map; continue }
            {\*PORTS*}    { set section ports; continue }
            {\*D_NET *} {
                lassign $line - index total
                set net       [node_name $index]
                set driver    {}
                set loads     {}
                set grounds   [dict create]
                set resistors {}
                set ground    0.0
                set coupling  0.0
                set ohms      0.0
                set section   conn
                continue
            }
            {\*CONN*} { set section conn; continue }
            {\*CAP*}  { set section cap;  continue }
            {\*RES*}  { set section res;  continue }
            {\*END*} {
                if {$driver eq "" && [llength $loads]} {
                    set loads [lassign $loads driver]
                }
                lassign [net_figures $driver $loads $grounds $resistors] load path delay loops
                dict set nets $net [list [format %.3f [expr {$total * $c_scale}]] [format %.3f $ground] \
                    [format %.3f $coupling] [format %.1f $ohms] [expr {[llength $resistors] / 3}] \
                    [node_name $driver] [node_name $load] [format %.1f $path] [format %.2f $delay] $loops]
                set section none
                continue
            }
        }
        switch $section {
            map {
                if {[regexp {^\*(\d+)\s+(\S+)} $line -> index name]} {
                    set ::names($index) $name
                }
            }
            conn {
                set fields [split [regsub -all {\s+} $line " "]]
                lassign $fields kind pin direction
                if {$kind eq "*I"} {
                    if {$direction eq "O"} { set driver $pin } else { lappend loads $pin }
                } elseif {$kind eq "*P"} {
                    if {$direction eq "I"} { set driver $pin } else { lappend loads $pin }
                }
            }
            cap {
                set fields [split [regsub -all {\s+} $line " "]]
                if {[llength $fields] == 3} {
                    set farads [expr {[lindex $fields 2] * $c_scale}]
                    set ground [expr {$ground + $farads}]
                    add grounds [lindex $fields 1] $farads
                } elseif {[llength $fields] == 4} {
                    set farads [expr {[lindex $fields 3] * $c_scale}]
                    set coupling [expr {$coupling + $farads}]
                    foreach node [lrange $fields 1 2] {
                        if {[string match [string cat {\*} [string range $index 1 end] {:*}] $node] || $node in [concat $driver $loads]} {
                            add grounds $node $farads
                            break
                        }
                    }
                }
            }
            res {
                set fields [split [regsub -all {\s+} $line " "]]
                if {[llength $fields] >= 4} {
                    lappend resistors [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
                    set ohms [expr {$ohms + [lindex $fields 3]}]
                }
            }
        }
    }
    close $channel
    return $nets
}

# ============================================================================
# Both extractions
# ============================================================================
set columns {total_ff ground_ff coupling_ff res_ohm resistors driver load path_ohm elmore_ps loops}
set flow    [read_spef $flow_spef]
puts "[dict size $flow] nets in $flow_spef"
set signoff [read_spef $signoff_spef]
puts "[dict size $signoff] nets in $signoff_spef"

set channel [open $out/nets.tsv w]
puts $channel [join [concat net [lmap column $columns {string cat flow_$column}] \
                              [lmap column $columns {string cat signoff_$column}]] \t]
set both 0
foreach net [lsort [dict keys $flow]] {
    if {![dict exists $signoff $net]} {
        continue
    }
    incr both
    puts $channel [join [concat [list $net] [dict get $flow $net] [dict get $signoff $net]] \t]
}
close $channel
puts "$both nets in both, written to $out/nets.tsv"

# ============================================================================
# Summary by path resistance
# ============================================================================
# Sums over all nets in both files, then by the flow's resistance from driver to
# farthest load, which stands for the length of the net
proc ratio {a b} {
    expr {$a > 0 ? $b / $a : 0.0}
}
set classes {
    short     0     200
    medium    200   1000
    long      1000  2000
    very_long 2000  1e9
}
set summary [open $out/summary.txt w]
puts $summary [format "%-10s %6s %10s %10s %10s %10s %10s %10s %10s %10s %10s %10s" class nets \
    flow_gnd signoff_gnd flow_cc signoff_cc flow_path signoff_path flow_elm signoff_elm elmore_x path_x]
foreach {class low high} $classes {
    set count 0
    foreach key {fg sg fc sc fp sp fe se} { set sum($key) 0.0 }
    dict for {net figures} $flow {
        if {![dict exists $signoff $net]} {
            continue
        }
        set other [dict get $signoff $net]
        set path  [lindex $figures 7]
        if {$path < $low || $path >= $high} {
            continue
        }
        incr count
        set sum(fg) [expr {$sum(fg) + [lindex $figures 1]}]
        set sum(sg) [expr {$sum(sg) + [lindex $other 1]}]
        set sum(fc) [expr {$sum(fc) + [lindex $figures 2]}]
        set sum(sc) [expr {$sum(sc) + [lindex $other 2]}]
        set sum(fp) [expr {$sum(fp) + [lindex $figures 7]}]
        set sum(sp) [expr {$sum(sp) + [lindex $other 7]}]
        set sum(fe) [expr {$sum(fe) + [lindex $figures 8]}]
        set sum(se) [expr {$sum(se) + [lindex $other 8]}]
    }
    set line [format "%-10s %6d" $class $count]
    foreach key {fg sg fc sc fp sp fe se} {
        append line [format " %10.1f" [expr {$count ? $sum($key) / $count : 0.0}]]
    }
    append line [format " %10.3f %10.3f" [ratio $sum(fe) $sum(se)] [ratio $sum(fp) $sum(sp)]]
    puts $summary $line
}

# Nets asked for by name
if {[llength $named]} {
    puts $summary ""
    puts $summary [join [concat net side $columns] \t]
    foreach net $named {
        foreach {side nets} [list flow $flow signoff $signoff] {
            if {[dict exists $nets $net]} {
                puts $summary [join [concat [list $net $side] [dict get $nets $net]] \t]
            } else {
                puts $summary "$net\t$side\tmissing"
            }
        }
    }
}
close $summary
puts [exec cat $out/summary.txt]
