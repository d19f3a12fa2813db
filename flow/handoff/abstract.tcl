# ============================================================================
# abstract.tcl  Abstract view of a finished level
# ============================================================================

set level    $::env(HANDOFF_LEVEL)
set database $::env(HANDOFF_DATABASE)
set folder   $::env(HANDOFF_FOLDER)

source flow/$level/setup.tcl

read_db $database
file mkdir $folder/logs
write_abstract_lef -bloat_occupied_layers $folder/logs/$level.lef

# ============================================================================
# Obstructions by outline and layer
# ============================================================================
# The layout tool blocks every layer in use over the whole bounding box. The
# copy handed off blocks the die's own outline, grown by the tool's margin,
# so that a notch stays open, and no layer above the level's highest supply
# strap or pin, which is also its highest routing layer.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# Highest layer of the level's straps and pins
set top 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set top [expr {max($top, [[$box getTechLayer] getNumber])}]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set top [expr {max($top, [[$box getTechLayer] getNumber])}]
        }
    }
}

# Die outline as horizontal slabs, in microns
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    if {[llength $point] == 2} {
        lassign $point x y
    } else {
        set x [$point getX]
        set y [$point getY]
    }
    lappend outline [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set heights [lsort -real -unique [lmap point $outline {lindex $point 1}]]
set slabs   {}
foreach bottom [lrange $heights 0 end-1] ceiling [lrange $heights 1 end] {
    set middle [expr {($bottom + $ceiling) / 2.0}]
    set edges  {}
    foreach from $outline to [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
        lassign $from from_x from_y
        lassign $to to_x to_y
        if {$from_x == $to_x && $middle > min($from_y, $to_y) && $middle < max($from_y, $to_y)} {
            lappend edges $from_x
        }
    }
    foreach {left right} [lsort -real $edges] {
        lappend slabs [list $left $bottom $right $ceiling]
    }
}
set die    [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# Each obstruction cut to the slabs; one that a slab holds whole is kept as written
set input  [open $folder/logs/$level.lef]
set output [open $folder/$level.lef w]
set in_obs 0
set keep   1
while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        set keep   1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set keep [expr {[[$tech findLayer $name] getNumber] <= $top}]
    } elseif {$in_obs && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> head x0 y0 x1 y1]} {
        set margin [expr {max(0, $die_x0 - $x0, $die_y0 - $y0, $x1 - $die_x1, $y1 - $die_y1)}]
        set pieces {}
        set whole  0
        foreach slab $slabs {
            lassign $slab left bottom right ceiling
            set piece [list [expr {max($x0, $left - $margin)}] [expr {max($y0, $bottom - $margin)}] \
                            [expr {min($x1, $right + $margin)}] [expr {min($y1, $ceiling + $margin)}]]
            lassign $piece px0 py0 px1 py1
            if {$px0 < $px1 && $py0 < $py1} {
                lappend pieces $piece
                if {$px0 == $x0 && $py0 == $y0 && $px1 == $x1 && $py1 == $y1} {
                    set whole 1
                }
            }
        }
        if {$keep && $whole} {
            puts $output $line
        } elseif {$keep} {
            foreach piece $pieces {
                puts $output "$head[join [lmap value $piece {format %.3f $value}] { }] ;"
            }
        }
        continue
    }
    if {$keep} {
        puts $output $line
    }
}
close $input
close $output
