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
# Tracks beside a supply strap that ends within reach um of the edge on the same
# layer are left free.
proc place_edge_pins {ports edge layer from to {reach 0.0}} {
    set along [edge_pin_tracks [list $edge] $layer $from $to [llength $ports] $reach]
    foreach port $ports position $along {
        place_edge_pin $port $edge $layer $position
    }
}

# Pins of two port lists facing each other on opposite edges (south and north, or
# west and east): the nth port of each list at the same place along its edge, on
# tracks that straps leave free at both edges
proc place_facing_pins {ports_a edge_a ports_b edge_b layer from to {reach 0.0}} {
    if {[llength $ports_a] != [llength $ports_b]} {
        error "place_facing_pins: [llength $ports_a] ports face [llength $ports_b]"
    }
    set along [edge_pin_tracks [list $edge_a $edge_b] $layer $from $to [llength $ports_a] $reach]
    foreach port_a $ports_a port_b $ports_b position $along {
        place_edge_pin $port_a $edge_a $layer $position
        place_edge_pin $port_b $edge_b $layer $position
    }
}

# One pin at a place along an edge, in um
proc place_edge_pin {port edge layer along} {
    set die [[ord::get_db_block] getDieArea]
    switch $edge {
        west  { set location [list [ord::dbu_to_microns [$die xMin]] $along] }
        east  { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
        south { set location [list $along [ord::dbu_to_microns [$die yMin]]] }
        north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

# Places along the edges, in um, of count pins spread evenly over the tracks of the
# layer between from and to that the straps at each of the edges leave free
proc edge_pin_tracks {edges layer from to count reach} {
    set block [ord::get_db_block]
    set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {[lindex $edges 0] in {west east}} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set low     [ord::microns_to_dbu $from]
    set high    [ord::microns_to_dbu $to]
    set blocked {}
    foreach edge $edges {
        lappend blocked {*}[edge_straps $edge $layer $reach]
    }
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
    if {$count > [llength $free] / 2} {
        error "place_edge_pins: $count pins need twice as many $layer tracks as $from to $to um holds"
    }
    set step  [expr {double([llength $free]) / $count}]
    set along {}
    for {set index 0} {$index < $count} {incr index} {
        lappend along [ord::dbu_to_microns [lindex $free [expr {int(($index + 0.5) * $step)}]]]
    }
    return $along
}

# Spans along the edge, in database units, that supply straps of the layer take where
# they end within reach um of that edge, widened by one wire and its spacing on each side
proc edge_straps {edge layer {reach 0.0}} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set level [[ord::get_db_tech] findLayer $layer]
    set keep  [expr {[$level getSpacing] + [$level getWidth]}]
    set near  [ord::microns_to_dbu $reach]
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
                    south { set reaches [expr {[$box yMin] <= [$die yMin] + $near}] }
                    north { set reaches [expr {[$box yMax] >= [$die yMax] - $near}] }
                    west  { set reaches [expr {[$box xMin] <= [$die xMin] + $near}] }
                    east  { set reaches [expr {[$box xMax] >= [$die xMax] - $near}] }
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

# The supply ports keep only their shapes on the layer of the level's supply
# pins. The grid generator also marks where rails and straps of other layers
# meet the die edge as pins.
proc keep_supply_pins {layer} {
    foreach net {VDD VSS} {
        set bterm [[ord::get_db_block] findBTerm $net]
        set kept  {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $layer} {
                    lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $bpin
        }
        if {![llength $kept]} {
            error "keep_supply_pins: $net has no $layer pin shape"
        }
        foreach shape $kept {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin {*}$shape
            $bpin setPlacementStatus FIRM
        }
        puts "supply pins: $net [llength $kept] $layer shapes"
    }
}
