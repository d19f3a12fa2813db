# ============================================================================
# round.tcl  Steps of a timing ECO round shared by both levels
# ============================================================================

# ============================================================================
# Cells of the base and of the round
# ============================================================================
# Cells by name, with master, place and orientation; fillers are left out,
# since every round lays them again. DEF escapes brackets and the database
# may not, so names are compared without backslashes.
proc read_def_cells {file} {
    set cells {}
    set channel [open $file]
    while {[gets $channel line] >= 0 && ![string match "COMPONENTS *" $line]} {}
    while {[gets $channel line] >= 0 && ![string match "END COMPONENTS*" $line]} {
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)\s*;} $line -> name master x y orient]
            && ![string match FILLER* $master]} {
            dict set cells [string map {\\ {}} $name] [list $master $x $y $orient]
        }
    }
    close $channel
    if {![dict size $cells]} {
        error "no cells read from $file"
    }
    return $cells
}

proc block_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        lassign [$inst getLocation] x y
        dict set cells [string map {\\ {}} [$inst getName]] [list [$master getName] $x $y [$inst getOrient]]
    }
    return $cells
}

# Cells that count against the ECO's limit: no tap, filler or macro
proc counted_cell {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    expr {$master ne "NULL" && ![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}
}

# A Vt swap keeps the cell and changes only its flavor suffix (_L, _SL)
proc cell_kind {master_name} {
    regsub {_ASAP7_75t_[A-Z]+$} $master_name {} kind
    return $kind
}

# Changes from one set of cells to another: resized, swapped, added, removed
# and moved, each a list of names
proc cell_changes {from to} {
    set changes [dict create resized {} swapped {} added {} removed {} moved {}]
    dict for {name cell} $to {
        lassign $cell master x y orient
        if {![dict exists $from $name]} {
            if {[counted_cell $master]} {
                dict lappend changes added $name
            }
            continue
        }
        lassign [dict get $from $name] old_master old_x old_y old_orient
        if {$master ne $old_master} {
            if {[cell_kind $master] eq [cell_kind $old_master]} {
                dict lappend changes swapped $name
            } else {
                dict lappend changes resized $name
            }
        }
        if {$x != $old_x || $y != $old_y || $orient ne $old_orient} {
            dict lappend changes moved $name
        }
    }
    dict for {name cell} $from {
        if {![dict exists $to $name] && [counted_cell [lindex $cell 0]]} {
            dict lappend changes removed $name
        }
    }
    return $changes
}

proc counted_cells {cells} {
    set count 0
    dict for {name cell} $cells {
        if {[counted_cell [lindex $cell 0]]} {
            incr count
        }
    }
    return $count
}

# ============================================================================
# Placement of the changed cells
# ============================================================================
# Sized and swapped cells keep their places, since the frozen layout allows
# no start cell to move. A larger size must fit where its cell stands: within
# its row, clear of every other start cell as it now stands and of macros.
# Cells added by the round are left out, as they are legalized afterwards.
proc placed_boxes {start_cells} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set cells  {}
    set blocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $start_cells [string map {\\ {}} [$inst getName]]]} {
            continue
        }
        set box [$inst getBBox]
        set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
        if {[[$inst getMaster] isBlock]} {
            lappend blocks $entry
        } else {
            dict lappend cells [$box yMin] $entry
        }
    }
    return [list $rows $cells $blocks]
}

proc fits_in_place {inst boxes} {
    lassign $boxes rows cells blocks
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set in_row 0
    if {[dict exists $rows $y0]} {
        foreach span [dict get $rows $y0] {
            if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
                set in_row 1
            }
        }
    }
    if {!$in_row} {
        return 0
    }
    set others $blocks
    if {[dict exists $cells $y0]} {
        lappend others {*}[dict get $cells $y0]
    }
    foreach other $others {
        lassign $other ox0 oy0 ox1 oy1 other_inst
        if {$other_inst ne $inst && $x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            return 0
        }
    }
    return 1
}

# Repair places a resized cell again where it sees fit, and a new master
# keeps the origin of a flipped cell, not its corner. Every start cell goes
# back to its start place, and one whose new master does not fit there gets
# its start master back.
proc restore_misfits {start_cells} {
    set resized {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![dict exists $start_cells $name]} {
            continue
        }
        lassign [dict get $start_cells $name] master x y orient
        if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation $x $y
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend resized $inst $master
        }
    }
    set boxes    [placed_boxes $start_cells]
    set restored {}
    foreach {inst master} $resized {
        if {![fits_in_place $inst $boxes]} {
            set location [$inst getLocation]
            $inst swapMaster [[ord::get_db] findMaster $master]
            $inst setLocation {*}$location
            lappend restored [$inst getName]
        }
    }
    return $restored
}

# Start cells are locked while the new ones are legalized, and placed again
# afterwards, so that only the new ones move
proc legalize_changed {unchanged} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $unchanged [string map {\\ {}} [$inst getName]]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return [llength $locked]
}

# ============================================================================
# Nets to route again
# ============================================================================
# Every signal net on a cell that changed, is new or moved loses its wires
proc touched_nets {names} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# ============================================================================
# Hold left after repair
# ============================================================================
# Hold repair can leave a few ends short. Each gets one delay cell in front
# of its pin, named by the round.
proc mend_hold_leftovers {corner cell prefix} {
    set mended 0
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set pin [get_property $path endpoint]
        if {[get_property $path slack] >= 0 || [get_property $pin is_port]} {
            continue
        }
        insert_buffer -buffer_cell $cell -load_pins [list $pin] \
            -buffer_name ${prefix}_hold -net_name ${prefix}_hold
        incr mended
    }
    return $mended
}

# ============================================================================
# Figures and paths
# ============================================================================
# A session with one corner loaded defines no corner by name, and its one
# corner is then the default
proc corner_options {corner} {
    if {[sta::find_corner $corner] eq "NULL"} {
        return {}
    }
    return [list -corner $corner]
}

proc corner_object {corner} {
    set found [sta::find_corner $corner]
    if {$found eq "NULL"} {
        set found [sta::cmd_corner]
    }
    return $found
}

# Setup at the slow corner and hold at the fast one, with the count of ends
# that miss each; with one corner named, only that corner's side
proc timing_figures {prefix {only ""}} {
    set figures {}
    foreach {side corner name} {max SS setup min FF hold} {
        if {$only ne "" && $corner ne $only} {
            continue
        }
        set misses [llength [find_timing_paths -path_delay $side {*}[corner_options $corner] -group_path_count 100000 \
                                 -endpoint_path_count 1 -slack_max -1e-6]]
        lappend figures ${prefix}_${name}_wns_ps [format %.1f [sta::worst_slack -corner [corner_object $corner] -$side]] \
                        ${prefix}_${name}_tns_ps [format %.1f [sta::total_negative_slack -corner [corner_object $corner] -$side]] \
                        ${prefix}_${name}_ends   $misses
    }
    return $figures
}

proc write_figures {file figures} {
    set channel [open $file w]
    foreach {key value} $figures {
        puts $channel "$key $value"
        puts "$key $value"
    }
    close $channel
}

# Worst setup ends at the slow corner and hold ends at the fast one, and the
# worst path of each in full
proc report_worst_paths {file {only ""}} {
    set channel [open $file w]
    foreach {side corner} {max SS min FF} {
        if {$only ne "" && $corner ne $only} {
            continue
        }
        set options [corner_options $corner]
        with_output_to_variable ends {
            report_checks -path_delay $side {*}$options -group_path_count 10 -format end -digits 1
        }
        with_output_to_variable worst {
            report_checks -path_delay $side {*}$options -fields {slew cap fanout} -digits 1
        }
        puts $channel $ends
        puts $channel $worst
    }
    close $channel
}

# ============================================================================
# Sizing along the paths that repair leaves
# ============================================================================
# Cells of the same function in every size and Vt that layout may use
proc sized_twins {master_name} {
    if {![regexp {^([A-Z0-9]+?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master_name -> function]} {
        return {}
    }
    set names {}
    foreach cell [get_lib_cells */${function}x*] {
        set name [get_name $cell]
        if {[regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_\[A-Z\]+\$" $name] && ![get_property $cell dont_use]} {
            dict set names $name 1
        }
    }
    return [dict keys $names]
}

# Worst setup slack and total at the slow corner, and worst hold at the fast one
proc slack_state {} {
    set slow [sta::find_corner SS]
    set fast [sta::find_corner FF]
    list [sta::worst_slack -corner $slow -max] [sta::total_negative_slack -corner $slow -max] \
         [sta::worst_slack -corner $fast -min]
}

# Each cell that drives a stage of a path that misses setup by more than the
# margin tries every twin that fits in its place; the best one stays where it
# raises the worst slack, or the total with the worst kept, and hold keeps its
# margin or what it had. Registers and other cells under dont_touch are left
# as they are.
proc size_failing_paths {margin hold_margin passes boxes} {
    set block [ord::get_db_block]
    set sized 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set paths [find_timing_paths -path_delay max -corner SS -group_path_count 50 -endpoint_path_count 1 \
                       -slack_max $margin]
        set gained 0
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                    continue
                }
                set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
                if {$inst eq "NULL" || [$inst isDoNotTouch]} {
                    continue
                }
                set name     [get_full_name [get_cells -of_objects $pin]]
                set original [[$inst getMaster] getName]
                set location [$inst getLocation]
                lassign [slack_state] best_wns best_tns hold
                set hold_floor [expr {min($hold, $hold_margin)}]
                set best $original
                foreach twin [sized_twins $original] {
                    if {$twin eq $original || [catch {replace_cell $name $twin}]} {
                        continue
                    }
                    $inst setLocation {*}$location
                    if {![fits_in_place $inst $boxes]} {
                        continue
                    }
                    lassign [slack_state] wns tns twin_hold
                    if {$twin_hold >= $hold_floor && ($wns > $best_wns + 1e-3
                                                      || ($wns > $best_wns - 1e-3 && $tns > $best_tns + 1e-3))} {
                        set best $twin
                        set best_wns $wns
                        set best_tns $tns
                    }
                }
                replace_cell $name $best
                $inst setLocation {*}$location
                if {$best ne $original} {
                    puts "eco: $name $original -> $best, setup [format %.1f $best_wns] ps"
                    incr sized
                    incr gained
                }
            }
        }
        if {!$gained} {
            break
        }
    }
    return $sized
}

# ============================================================================
# Port buffers taken out of failing output paths
# ============================================================================
# Where a path that misses setup by more than the margin at SS ends at an
# output port through a buffer that drives the port alone, and the buffer's
# input net has no other load, the buffer is taken out and the cell before
# it drives the port's net. The change stays only if the worst slack at SS
# rises and hold at FF keeps hold_margin or what it had; else the buffer is
# put back. Returns the port nets changed, which are routed again.
proc take_out_port_buffers {margin hold_margin prefix} {
    set block [ord::get_db_block]
    set nets  {}
    foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 100 -endpoint_path_count 1 \
                      -slack_max $margin] {
        set end [get_property $path endpoint]
        if {![get_property $end is_port] || [get_property $end direction] ne "output"} {
            continue
        }
        set bterm [$block findBTerm [get_full_name $end]]
        set port_net [$bterm getNet]
        set iterms [$port_net getITerms]
        if {[llength $iterms] != 1} {
            continue
        }
        set buffer [[lindex $iterms 0] getInst]
        set master [[$buffer getMaster] getName]
        if {[$buffer isDoNotTouch] || ![string match BUF* $master]} {
            continue
        }
        set in_net [[$buffer findITerm A] getNet]
        set source ""
        foreach iterm [$in_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source $iterm
            }
        }
        if {$source eq "" || [llength [$in_net getITerms]] != 2 || [llength [$in_net getBTerms]]
            || [[$source getInst] isDoNotTouch]} {
            continue
        }
        lassign [slack_state] wns tns hold
        set hold_floor [expr {min($hold, $hold_margin)}]
        set location [$buffer getLocation]
        set orient   [$buffer getOrient]
        set name     [$buffer getName]
        $source disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $in_net
        $source connect $port_net
        lassign [slack_state] new_wns new_tns new_hold
        if {$new_wns > $wns + 1e-3 && $new_hold >= $hold_floor} {
            lappend nets $port_net
            puts "eco: port buffer $name taken out before [$bterm getName],\
                  setup [format %.1f $wns] -> [format %.1f $new_wns] ps"
        } else {
            # The buffer goes back in its place
            $source disconnect
            set in_net [odb::dbNet_create $block ${prefix}_port_[$bterm getName]]
            $source connect $in_net
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            $buffer setOrient $orient
            $buffer setLocation {*}$location
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $in_net
            [$buffer findITerm Y] connect $port_net
        }
    }
    return $nets
}
