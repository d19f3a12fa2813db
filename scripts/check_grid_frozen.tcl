# ============================================================================
# check_grid_frozen.tcl  Supply wires of a database against its base
# ============================================================================

# Two sessions, since one holds a single database. With GRID_SHAPES the
# session writes the supply shapes of GRID_DATABASE to that file; with
# GRID_REFERENCE it compares them with that file and exits 1 on any shape
# missing or added, or on a side with no shape at all.
set database $::env(GRID_DATABASE)

read_db $database

# ============================================================================
# Shapes
# ============================================================================
# One line a shape: net, layer or via, box in database units, and shape type
set shapes {}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set what "via:[$via getName]"
            } else {
                set what [[$box getTechLayer] getName]
            }
            lappend shapes [list [$net getName] $what [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                                 [$box getWireShapeType]]
        }
    }
}
set shapes [lsort $shapes]
puts "grid: [llength $shapes] supply shapes in $database"

if {[info exists ::env(GRID_SHAPES)]} {
    set channel [open $::env(GRID_SHAPES) w]
    puts $channel [join $shapes \n]
    close $channel
    exit [expr {[llength $shapes] == 0}]
}

# ============================================================================
# Comparison
# ============================================================================
set reference $::env(GRID_REFERENCE)
set base {}
if {[file isfile $reference]} {
    set channel [open $reference]
    foreach line [split [read $channel] \n] {
        if {$line ne ""} {
            dict set base $line 1
        }
    }
    close $channel
}

set added {}
foreach shape $shapes {
    if {[dict exists $base $shape]} {
        dict unset base $shape
    } else {
        lappend added $shape
    }
}
set missing [dict keys $base]

set passed [expr {[llength $shapes] > 0 && [llength $missing] == 0 && [llength $added] == 0}]
puts [format "%s  grid_frozen  %d shapes, %d missing and %d added against %s" \
          [expr {$passed ? "PASS" : "FAIL"}] [llength $shapes] [llength $missing] [llength $added] $reference]
foreach shape [lrange $missing 0 9] {
    puts "  missing  $shape"
}
foreach shape [lrange $added 0 9] {
    puts "  added    $shape"
}
exit [expr {!$passed}]
