# ============================================================================
# correlate_timing.tcl  Flow timing of a routed level on a given extraction
# ============================================================================

# One corner a session. The level is set up as its flow's timing stage sets it
# up, and only the extraction read differs between sessions.
set level    $::env(CORR_LEVEL)
set database $::env(CORR_DATABASE)
set spef     $::env(CORR_SPEF)
set out      $::env(CORR_OUT)
set corners  [list $::env(CORR_CORNER)]
set pins     [expr {[info exists ::env(CORR_PINS)] ? $::env(CORR_PINS) : {}}]
file mkdir $out

source flow/$level/setup.tcl
read_db $database
set_kit_rc
if {$level eq "ring_stop"} {
    read_tree_constraints $func_sdc [list read_spef $spef]
} else {
    set ::clock_tree_built 1
    read_sdc $func_sdc
    read_spef $spef
}

# ============================================================================
# Figures
# ============================================================================
set figures {}
proc figure {key value} {
    lappend ::figures $key $value
    puts "figure $key $value"
}

with_output_to_variable text {report_parasitic_annotation}
if {[regexp {Found (\d+) unannotated} $text -> unannotated]} {
    figure unannotated_nets $unannotated
}
figure setup_wns_ps [format %.1f [sta::worst_slack -max]]
figure setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
figure hold_wns_ps  [format %.1f [sta::worst_slack -min]]

# The worst slew against its limit, and how many pins break it
with_output_to_variable text {report_check_types -max_slew -digits 1}
if {[regexp -line {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $text -> pin limit slew slack]} {
    figure worst_slew_pin $pin
    figure worst_slew_ps  $slew
    figure worst_slew_slack_ps $slack
}
figure slew_violations [sta::max_slew_violation_count]

# ============================================================================
# Every pin's slew and every endpoint's slack
# ============================================================================
# Slew is the worse of rise and fall. The table joins these files of two
# sessions pin by pin.
set channel [open $out/slews.tsv w]
foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 0} {
        puts $channel "[get_full_name $pin]\t[format %.1f $slew]"
    }
}
close $channel

set channel [open $out/slacks.tsv w]
foreach pin [sta::endpoints] {
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {$setup ne "" && abs($setup) < 1e6} {
        puts $channel "[get_full_name $pin]\t[format %.1f $setup]\t[format %.1f $hold]"
    }
}
close $channel

# Pins asked for by name
foreach pin $pins {
    figure slew_ps:$pin [format %.1f [get_property [get_pins $pin] slew_max]]
}

report_checks -path_delay max -group_path_count 10 -fields {slew cap} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1                    > $out/hold.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1             > $out/electrical.rpt

set channel [open $out/figures.txt w]
foreach {key value} $figures {
    puts $channel "$key $value"
}
close $channel
