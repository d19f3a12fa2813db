# ============================================================================
# padding.tcl  Hold buffers taken out of paths that miss setup
# ============================================================================

# One buffer taken out: its loads move to its input net, and the input net is
# returned, to be routed again. A buffer that drives a port stays.
proc take_out_buffer {inst} {
    set in_net  [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]]} {
        return ""
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    return $in_net
}

# True if the buffer's output drives one pin, of a cell that may be
# reconnected (the planned bus repeaters are held)
proc single_free_load {inst} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
        return 0
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads [$iterm getInst]
        }
    }
    return [expr {[llength $loads] == 1 && ![[lindex $loads 0] isDoNotTouch]}]
}

# Hold buffers (hold*) on the worst setup path into each end with less than
# setup_limit of setup slack at SS, taken out while the end's hold at FF,
# less their delays there, keeps hold_keep. A buffer qualifies only if it lies
# on both the setup path and the end's hold path at FF, and its output drives
# one pin of a cell that is not held, so that no other end loses hold. Returns the input
# nets of the buffers taken out, and prints what was taken.
proc take_out_padding {setup_limit hold_keep} {
    set block  [ord::get_db_block]
    set chosen {}
    foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $setup_limit] {
        set end [get_property $path endpoint]
        set on_setup {}
        foreach point [get_property $path points] {
            dict set on_setup [get_full_name [get_property $point pin]] 1
        }
        set hold_path [lindex [find_timing_paths -path_delay min -corner FF -to $end] 0]
        if {$hold_path eq ""} {
            continue
        }
        set room [expr {[get_property $hold_path slack] - $hold_keep}]
        set before ""
        foreach point [get_property $hold_path points] {
            set pin     [get_property $point pin]
            set arrival [get_property $point arrival]
            set name    [get_full_name [get_cells -of_objects $pin]]
            set inst    [$block findInst $name]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"
                && [regexp {^hold[0-9]+$} $name] && $inst ne "NULL" && ![$inst isDoNotTouch]
                && [string match BUF* [[$inst getMaster] getName]]
                && [dict exists $on_setup [get_full_name $pin]] && ![dict exists $chosen $name]
                && [single_free_load $inst]} {
                set delay [expr {$arrival - $before}]
                if {$delay <= $room} {
                    dict set chosen $name $delay
                    set room [expr {$room - $delay}]
                }
            }
            set before $arrival
        }
    }
    set nets {}
    dict for {name delay} $chosen {
        set net [take_out_buffer [$block findInst $name]]
        if {$net ne ""} {
            lappend nets $net
            puts "padding: $name taken out, [format %.1f $delay] ps at FF"
        }
    }
    puts "padding: [llength $nets] hold buffers taken out of paths with less than $setup_limit ps of setup slack"
    return $nets
}
