# ============================================================================
# check_view_corners.tcl  Clock-to-output of a level's timing views by corner
# ============================================================================
# A level's timing view of each corner must be written in a session that has
# only that corner's libraries loaded. Written with several corners loaded,
# the fast view takes the slow corner's clock-to-output, which hides hold
# misses at the level that reads it. So at every output with a clock-to-output
# arc, that delay must be shorter at FF than at TT, and at TT than at SS. The
# delay of an output is taken at the tables' smallest input slew and load: the
# smallest value of each cell_rise and cell_fall table of its rising_edge
# arcs, and the largest of those over the arcs.
#
# Run with tclsh: check_view_corners.tcl FOLDER LEVEL
# It reads FOLDER/LEVEL_SS.lib, _TT.lib and _FF.lib, prints one PASS or FAIL
# line and exits with 1 on FAIL. Sourced, it gives view_corner_order.

# Clock-to-output at the smallest slew and load of each output pin of one Liberty file: a dict of
# pin name to delay in the file's time unit
proc view_clock_to_output {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set delays {}
    foreach chunk [lrange [split [string map [list "pin(\"" \x01] $text] \x01] 1 end] {
        set name [string range $chunk 0 [expr {[string first "\"" $chunk] - 1}]]
        if {![regexp {direction : (\w+);} $chunk -> direction] || $direction ne "output"} {
            continue
        }
        set largest {}
        foreach group [lrange [split [string map [list "timing()" \x02] $chunk] \x02] 1 end] {
            if {![regexp {timing_type : rising_edge;} $group]} {
                continue
            }
            foreach {match table} [regexp -all -inline {cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\(([^)]*)\)} $group] {
                set smallest {}
                foreach value [regexp -all -inline {[-0-9.eE+]+} $table] {
                    if {$smallest eq "" || $value < $smallest} {
                        set smallest $value
                    }
                }
                if {$smallest ne "" && ($largest eq "" || $smallest > $largest)} {
                    set largest $smallest
                }
            }
        }
        if {$largest ne ""} {
            dict set delays $name $largest
        }
    }
    return $delays
}

# Verdict and detail for the three views of LEVEL in FOLDER
proc view_corner_order {folder level} {
    foreach corner {SS TT FF} {
        set path $folder/${level}_$corner.lib
        if {![file readable $path]} {
            return [list FAIL "$path is missing"]
        }
        set delay($corner) [view_clock_to_output $path]
        if {[dict size $delay($corner)] == 0} {
            return [list FAIL "no clock-to-output arc in $path"]
        }
    }
    set pins [lsort [dict keys $delay(SS)]]
    foreach corner {TT FF} {
        if {[lsort [dict keys $delay($corner)]] ne $pins} {
            return [list FAIL "the outputs with clock-to-output arcs differ between SS and $corner"]
        }
    }
    set wrong {}
    set worst_pin ""
    set worst_ratio 0
    foreach pin $pins {
        set ss [dict get $delay(SS) $pin]
        set tt [dict get $delay(TT) $pin]
        set ff [dict get $delay(FF) $pin]
        if {!($ff < $tt && $tt < $ss)} {
            lappend wrong "$pin (FF $ff, TT $tt, SS $ss)"
        }
        if {$ss > 0 && $ff / $ss > $worst_ratio} {
            set worst_ratio [expr {$ff / $ss}]
            set worst_pin $pin
        }
    }
    if {[llength $wrong]} {
        return [list FAIL "clock-to-output out of order (not FF < TT < SS) at [llength $wrong] of [llength $pins] outputs, first [lindex $wrong 0]"]
    }
    return [list PASS [format "clock-to-output FF < TT < SS at all %d outputs; closest %s: FF %s, TT %s, SS %s (FF/SS %.2f)" \
        [llength $pins] $worst_pin [dict get $delay(FF) $worst_pin] [dict get $delay(TT) $worst_pin] \
        [dict get $delay(SS) $worst_pin] $worst_ratio]]
}

if {[info exists argv0] && [file tail $argv0] eq "check_view_corners.tcl"} {
    lassign $argv folder level
    lassign [view_corner_order $folder $level] verdict detail
    puts [format "%-4s  %-26s  %s" $verdict clock_to_output "$folder: $detail"]
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}
