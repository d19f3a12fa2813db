# ============================================================================
# pins.tcl  Pins spread on tracks along one stretch of an edge
# ============================================================================

# Port names in the order of the patterns, bits of a bus from the lowest
proc ordered_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            set index -1
            regexp {\[(\d+)\]$} $name -> index
            lappend bits [list $index $name]
        }
        if {![llength $bits]} {
            error "ordered_ports: $pattern matches no port"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend names [lindex $bit 1]
        }
    }
    return $names
}

# Pins of the ports, in order, on evenly spaced tracks of the layer between from and
# to (um along the edge, from the south or west end); edge is west, east, south or north.
# Tracks beside a supply strap that reaches the edge on the same layer are left free.
proc place_edge_pins {ports edge layer from to} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$edge in {west east}} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set low     [ord::microns_to_dbu $from]
    set high    [ord::microns_to_dbu $to]
    set blocked [edge_straps $edge $layer]
    set free    {}
    foreach track $tracks {
        if {$track < $low || $track > $high} {
            continue
        }
        set clear 1
        foreach span $blocked {
            if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
                set clear 0
            }
        }
        if {$clear} {
            lappend free $track
        }
    }
    set count [llength $ports]
    if {$count > [llength $free] / 2} {
        error "place_edge_pins: $count pins need twice as many $layer tracks as $from to $to um holds"
    }
    set step [expr {double([llength $free]) / $count}]
    set index 0
    foreach port $ports {
        set along [ord::dbu_to_microns [lindex $free [expr {int(($index + 0.5) * $step)}]]]
        switch $edge {
            west  { set location [list [ord::dbu_to_microns [$die xMin]] $along] }
            east  { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
            south { set location [list $along [ord::dbu_to_microns [$die yMin]]] }
            north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Spans along the edge, in database units, that supply straps of the layer take where
# they reach that edge, widened by one wire and its spacing on each side
proc edge_straps {edge layer} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set level [[ord::get_db_tech] findLayer $layer]
    set keep  [expr {[$level getSpacing] + [$level getWidth]}]
    set spans {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $level} {
                    continue
                }
                switch $edge {
                    south { set reaches [expr {[$box yMin] <= [$die yMin]}] }
                    north { set reaches [expr {[$box yMax] >= [$die yMax]}] }
                    west  { set reaches [expr {[$box xMin] <= [$die xMin]}] }
                    east  { set reaches [expr {[$box xMax] >= [$die xMax]}] }
                }
                if {!$reaches} {
                    continue
                }
                if {$edge in {south north}} {
                    lappend spans [list [expr {[$box xMin] - $keep}] [expr {[$box xMax] + $keep}]]
                } else {
                    lappend spans [list [expr {[$box yMin] - $keep}] [expr {[$box yMax] + $keep}]]
                }
            }
        }
    }
    return $spans
}
