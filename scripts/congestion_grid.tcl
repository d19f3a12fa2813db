# ============================================================================
# congestion_grid.tcl  Global routing gcell capacity and usage to text
# ============================================================================

set database $::env(GRID_DATABASE)
set out_file $::env(GRID_FILE)

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "$database holds no gcell grid; it was written before global routing"
}

# Grid lines and die
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
set out [open $out_file w]
puts $out "design [$block getName]"
puts $out "database $database"
puts $out "dbu [$block getDefUnits]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "x $xs"
puts $out "y $ys"

# Capacity and usage of every routing layer, one row of gcells a line.
# Usage includes the tracks that obstructions and the grid take.
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    puts $out "layer [$layer getName] [$layer getDirection]"
    for {set y 0} {$y < [llength $ys]} {incr y} {
        set capacity {}
        set usage {}
        for {set x 0} {$x < [llength $xs]} {incr x} {
            lappend capacity [expr {int([$grid getCapacity $layer $x $y])}]
            lappend usage    [expr {int([$grid getUsage $layer $x $y])}]
        }
        puts $out "capacity $y $capacity"
        puts $out "usage $y $usage"
    }
}
close $out
puts "gcell grid [llength $xs] x [llength $ys] written to $out_file"
