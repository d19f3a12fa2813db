# ============================================================================
# views.tcl  Abstract and one corner's timing view of a finished level
# ============================================================================

set level    $::env(HANDOFF_LEVEL)
set database $::env(HANDOFF_DATABASE)
set spef     $::env(HANDOFF_SPEF)
set folder   $::env(HANDOFF_FOLDER)

source flow/$level/setup.tcl

read_db $database

# ============================================================================
# Constraints without port drivers
# ============================================================================
# The timing model would count the driver of the clock port into every arc,
# so the functional constraints are read from a copy without set_driving_cell.
set port_drivers 0
set file [open $func_sdc]
set text [read $file]
close $file
regsub -all -line {^[ \t]*set_driving_cell .*$} $text {} text
if {[string first set_driving_cell $text] >= 0} {
    error "set_driving_cell is left in the copy of $func_sdc"
}
file mkdir $folder/logs
set views_sdc $folder/logs/views_$corner.sdc
set file [open $views_sdc w]
puts -nonewline $file $text
close $file

set_kit_rc
read_tree_constraints $views_sdc [list read_spef $spef]

# ============================================================================
# Timing view
# ============================================================================
write_timing_model -library_name ${level}_$corner $folder/${level}_$corner.lib

# ============================================================================
# Clock arrival
# ============================================================================
# Rising-edge arrival at every register and macro clock pin, midway between
# early and late, from an ideal edge at the clock port, by clock and kind
set block   [ord::get_db_block]
set arrival {}
set pins    {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    dict set pins [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach name {rclk wclk} {
            if {[$inst findITerm $name] ne "NULL"} {
                set pin [get_pins [$inst getName]/$name]
                dict set pins [get_full_name $pin] $pin
            }
        }
    }
}
foreach pin [dict values $pins] {
    set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    set kind [expr {[string match */ring_stop $cell] ? "stop" : [string match */fakeregfile* $cell] ? "sram" : "register"}]
    with_output_to_variable text {report_arrival $pin}
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        dict lappend arrival "$clock $kind" [expr {($early + $late) / 2}]
    }
}
set file [open $folder/logs/clock_$corner.rpt w]
puts $file [format "%-8s %-9s %6s %8s %8s %8s" clock kind pins min_ps mean_ps max_ps]
dict for {key times} $arrival {
    set times [lsort -real $times]
    set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $file [format "%-8s %-9s %6d %8.1f %8.1f %8.1f" {*}$key [llength $times] [lindex $times 0] $mean [lindex $times end]]
}
close $file
