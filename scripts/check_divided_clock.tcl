# ============================================================================
# check_divided_clock.tcl  The divided clock at FF with one corner and with two
# ============================================================================
# Compares two files of scripts/divided_clock_hold.tcl written on one
# database: BOTH from a session with SS and FF loaded, as the flow's hold
# repair runs, and FAST from a session with FF alone, as sign-off times.
# cfg_clk's latency at FF (source and whole) and the hold slack at FF of every
# register-to-register end that cfg_clk launches or captures must agree
# within 0.05 ps, with the same ends and launching clocks; otherwise the flow
# repairs hold against a clock that sign-off does not see. Ends from and to
# ports count from the register clock pin that the SDC's port budgets name
# (the mean clock arrival), which is chosen over the session's corners and so
# may differ between the two: every input end of a clock must then move by one
# amount, and every output end of it by the opposite amount, within 0.05 ps.
#
# Run with tclsh: check_divided_clock.tcl BOTH FAST NAME
# Prints one PASS or FAIL line for the item 'divided_clock' and exits with 1
# on FAIL. A missing file, a line that is not understood, a file without its
# last line, or one without latency or hold lines fails.

set tolerance 0.05

proc fail {name text} {
    puts [format "FAIL  %-26s  %s: %s" divided_clock $name $text]
    exit 1
}

proc read_figures {path name} {
    if {![file readable $path] || [file size $path] == 0} {
        fail $name "$path is missing or empty"
    }
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set figures [dict create latency {} source {} hold {} ends -1 done 0 corners {}]
    foreach line $lines {
        if {[regexp {^corners (\S+)$} $line -> corners]} {
            dict set figures corners $corners
        } elseif {[regexp {^latency (\S+) ([-\d.]+) ([-\d.]+)$} $line -> clock low high]} {
            dict set figures latency $clock [list $low $high]
        } elseif {[regexp {^source (\S+) ([-\d.]+) ([-\d.]+)$} $line -> clock low high]} {
            dict set figures source $clock [list $low $high]
        } elseif {[regexp {^hold (input|output|register) (\S+) (\S+) (\S+) ([-\d.]+)$} $line \
                       -> kind capture launch end slack]} {
            dict set figures hold $end [list $kind $capture $launch $slack]
        } elseif {[regexp {^ends (\d+)$} $line -> count]} {
            dict set figures ends $count
        } elseif {$line eq "done"} {
            dict set figures done 1
        } else {
            fail $name "$path: line not understood: $line"
        }
    }
    if {![dict get $figures done]} {
        fail $name "$path has no last line (done)"
    }
    if {![dict exists $figures latency cfg_clk] || ![dict exists $figures source cfg_clk]} {
        fail $name "$path has no latency of cfg_clk"
    }
    set count [dict size [dict get $figures hold]]
    if {$count == 0 || $count != [dict get $figures ends]} {
        fail $name "$path holds $count hold lines against its count [dict get $figures ends]"
    }
    return $figures
}

if {$argc != 3} {
    puts stderr "usage: check_divided_clock.tcl BOTH FAST NAME"
    exit 2
}
lassign $argv both_path fast_path name
set both [read_figures $both_path $name]
set fast [read_figures $fast_path $name]

if {[dict get $both corners] ne "SS,FF" || [dict get $fast corners] ne "FF"} {
    fail $name "corners [dict get $both corners] and [dict get $fast corners], not SS,FF and FF"
}

# ============================================================================
# Latency of cfg_clk at FF
# ============================================================================
foreach kind {source latency} {
    lassign [dict get $both $kind cfg_clk] both_low both_high
    lassign [dict get $fast $kind cfg_clk] fast_low fast_high
    if {abs($both_low - $fast_low) > $tolerance || abs($both_high - $fast_high) > $tolerance} {
        fail $name [format "cfg_clk %s latency at FF %.2f/%.2f ps with SS loaded, %.2f/%.2f ps with FF alone" \
                        [expr {$kind eq "source" ? "source" : "whole"}] $both_low $both_high $fast_low $fast_high]
    }
}

# ============================================================================
# Hold of each end
# ============================================================================
set both_hold [dict get $both hold]
set fast_hold [dict get $fast hold]
foreach end [dict keys $fast_hold] {
    if {![dict exists $both_hold $end]} {
        fail $name "$end has a cfg_clk hold path with FF alone and none with SS loaded"
    }
}
set largest     0.0
set largest_end {}
set worst       {}
set worst_end   {}
set counts      [dict create]
set moves       [dict create]
dict for {end row} $both_hold {
    if {![dict exists $fast_hold $end]} {
        fail $name "$end has a cfg_clk hold path with SS loaded and none with FF alone"
    }
    lassign $row kind capture launch slack
    lassign [dict get $fast_hold $end] fast_kind fast_capture fast_launch fast_slack
    if {$kind ne $fast_kind || $capture ne $fast_capture || $launch ne $fast_launch} {
        fail $name "$end: $kind from $launch to $capture with SS loaded, $fast_kind from $fast_launch to $fast_capture with FF alone"
    }
    set difference [expr {$slack - $fast_slack}]
    set text [format "%s (%s, %s to %s): hold %.3f ps at FF with SS loaded, %.3f ps with FF alone" \
                  $end $kind $launch $capture $slack $fast_slack]
    if {$kind eq "register"} {
        if {abs($difference) > $tolerance} {
            fail $name $text
        }
        if {abs($difference) > abs($largest) || $largest_end eq ""} {
            set largest     $difference
            set largest_end $end
        }
    } else {
        # A port's end moves with its budget's reference pin: an input end's
        # launch and an output end's requirement, each by that pin's arrival
        set clock [expr {$kind eq "input" ? $launch : $capture}]
        set moved [expr {$kind eq "input" ? $difference : -$difference}]
        if {![dict exists $moves $clock]} {
            dict set moves $clock [list $moved $end]
        } elseif {abs($moved - [lindex [dict get $moves $clock] 0]) > $tolerance} {
            lassign [dict get $moves $clock] first first_end
            fail $name [format "%s; the port budgets of %s moved %s by %.3f ps" $text $clock $first_end $first]
        }
    }
    if {$worst eq "" || $fast_slack < $worst} {
        set worst     $fast_slack
        set worst_end $end
    }
    dict incr counts $kind
}

lassign [dict get $fast source cfg_clk] source_low source_high
lassign [dict get $fast latency cfg_clk] low high
set kinds {}
dict for {kind count} $counts {
    lappend kinds "$count $kind"
}
set moved {}
foreach clock {clk cfg_clk} {
    if {[dict exists $moves $clock]} {
        lappend moved [format "%s %.3f ps" $clock [lindex [dict get $moves $clock] 0]]
    } else {
        lappend moved "$clock no port end"
    }
}
puts [format "PASS  %-26s  %s: cfg_clk at FF with SS loaded as with FF alone: latency %.2f/%.2f ps (source %.2f/%.2f); %d ends (%s), register ends within %.2f ps (largest %.3f ps); port budgets' reference moved: %s; worst hold %.2f ps at %s" \
          divided_clock $name $low $high $source_low $source_high [dict size $both_hold] [join $kinds {, }] \
          $tolerance $largest [join $moved {, }] $worst $worst_end]
