# ============================================================================
# remove_output_port.tcl  Copy of a netlist with one output port removed
# ============================================================================

lassign $argv source copy port

set file [open $source]
set text [read $file]
close $file

# Port list of the first module
# The port stays a wire of the same width, so the cells that drive it keep
# their connections and only the comparison loses it.
if {![regexp -indices {module\s+[^\s(]+\s*\(([^;]*)\)\s*;} $text -> header]} {
    puts stderr "remove_output_port: no module header in $source"
    exit 1
}
lassign $header first last
set ports [string range $text $first $last]
if {![regsub "\\m${port}\\M\\s*,\\s*" $ports {} ports] && ![regsub "\\s*,\\s*\\m${port}\\M" $ports {} ports]} {
    puts stderr "remove_output_port: $port is not a port of $source"
    exit 1
}
set text [string replace $text $first $last $ports]

# Declaration
set declaration "^(\\s*)output(\\s*\\\[\[^\\\]\]*\\\])?\\s+${port}\\s*;"
if {[regsub -line -all $declaration $text "\\1wire\\2 ${port};" text] != 1} {
    puts stderr "remove_output_port: $port is not declared once as an output in $source"
    exit 1
}

set file [open $copy w]
puts -nonewline $file $text
close $file
