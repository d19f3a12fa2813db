# ============================================================================
# stop_abstract.tcl  Stop abstract with obstructions clipped to its outline
# ============================================================================

# The stop's abstract carries obstructions 23 nm beyond its outline on the
# north and south edges, over every pin there, so that each wire of the top
# into such a pin met them. This copy, read by the top's layout at run time,
# clips the obstruction rectangles of the pin layer M5 and of M6 to the
# outline and changes nothing else. Every shape of the stop lies inside its
# outline (its rows stop one row short of the north and south edges), so the
# clipped layers are true of its GDS; on M1 to M4 the 23 nm beyond the edges
# stays as a spacing margin for the top's wires along them.
# Run with tclsh: stop_abstract.tcl SOURCE.lef COPY.lef

lassign $argv source copy
set input  [open $source]
set output [open $copy w]
set width  {}
set height {}
set in_obs 0
set layer  {}

# Layers whose stop shapes stay inside the outline
set clipped_layers {M5 M6}
while {[gets $input line] >= 0} {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
        puts $output $line
        continue
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
    }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        puts $output $line
        continue
    }
    if {$in_obs && $layer in $clipped_layers && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
        if {$width eq ""} {
            error "stop_abstract: obstruction before the macro's SIZE in $source"
        }
        set clipped [list [expr {max($x0, 0)}] [expr {max($y0, 0)}] [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
        set line "$head[join [lmap value $clipped {format %g $value}] { }]$tail"
    }
    puts $output $line
}
close $input
close $output
