# ============================================================================
# change_gate.tcl  Netlist copy with one gate of another function
# ============================================================================

lassign $argv source copy cell replacement

set file [open $source]
set text [read $file]
close $file

# First instance of the cell
# The two cells must share their pin names, so the copy still reads as a
# netlist and only the gate's function differs.
if {![regexp -line -indices "^\\s*(${cell})\\s+(\\S+)" $text -> cell_range name_range]} {
    puts stderr "change_gate: no instance of $cell in $source"
    exit 1
}
lassign $cell_range first last
set instance [string range $text {*}$name_range]
set text [string replace $text $first $last $replacement]

set file [open $copy w]
puts -nonewline $file $text
close $file
puts "change_gate: $instance changed from $cell to $replacement"
