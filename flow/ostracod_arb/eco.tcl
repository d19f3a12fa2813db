# ============================================================================
# eco.tcl  One timing ECO round of the routed top
# ============================================================================

set corners {SS FF}
source flow/ostracod_arb/setup.tcl
source flow/eco/round.tcl
source flow/ostracod_arb/padding.tcl
set started [clock seconds]

set eco        $::env(ECO_DIR)
set round      eco_$::env(ECO_ROUND)
set start      $::env(ECO_START)
set parasitics $::env(ECO_PARASITICS)

# ============================================================================
# Start database and sign-off's extraction of it
# ============================================================================
# The stops are timed by the ECO'd stop's views
read_db $start
set_kit_rc
set_routing_layers -signal M2-M7 -clock M4-M7
read_tree_constraints $func_sdc [list apply {{folder} {
    read_spef -corner SS $folder/SS.spef
    read_spef -corner FF $folder/FF.spef
}} $parasitics]

set base_cells  [read_def_cells $build/final.def]
set base_count  [counted_cells $base_cells]
set limit       [expr {int(floor(0.04 * $base_count))}]
set figures     [list round $round base_cells $base_count limit_cells $limit]
lappend figures {*}[timing_figures before]
report_worst_paths $eco/${round}_before.rpt

# ============================================================================
# Repair
# ============================================================================
# Registers, clock gates and the tree keep their cells, so no clock wire is
# routed again. Repair sizes, swaps Vt and buffers only: no pin swaps, copies
# or rebuilt logic and no cell moved, so that every start cell keeps its place
# and the netlist stays the base's but for buffers. The only cells taken out
# are base hold buffers on paths that still miss setup, where hold has room
# (below). A size that does not fit where its cell stands is taken back.
# Area counts for little against the period here, so repair may spend it.
remove_fillers
set start_cells [block_cells]

set clock_cells [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [all_registers -clock_pins]]]]
set gates       [get_cells -hierarchical -filter {ref_name =~ ICG*}]
set_dont_touch $clock_cells
set_dont_touch $gates
set_opt_config -keep_logic 1 -area_per_period 30
plain_repairs

# Slew and load limits first, on sign-off's extraction, which reads some
# long legs slower than the flow's own did
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 3 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_cell_moves -skip_placing_again
set restored [restore_misfits $start_cells]
set sized [size_failing_paths 3 5 4 [placed_boxes $start_cells]]
puts "eco: $sized cells sized along the paths left"

# The planned bus repeaters and the link legs' port buffers are held so that
# they keep their place and size, and repair leaves them alone. Where a path
# still misses setup, each such LVT buffer on it may take its SLVT twin,
# which keeps both. The twin stays where it raises the worst slack, or the
# total with the worst kept, and hold keeps its margin or what it had.
set held_swapped 0
set block [ord::get_db_block]
lassign [slack_state] best_wns best_tns hold
set hold_floor [expr {min($hold, 5)}]
foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 100 -endpoint_path_count 1 \
                  -slack_max 3] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || ![$inst isDoNotTouch]
            || ![regexp {^BUF.*_ASAP7_75t_L$} [[$inst getMaster] getName] master]} {
            continue
        }
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master]]
        lassign [slack_state] wns tns twin_hold
        if {$twin_hold >= $hold_floor && ($wns > $best_wns + 1e-3 || ($wns > $best_wns - 1e-3 && $tns > $best_tns + 1e-3))} {
            set best_wns $wns
            set best_tns $tns
            incr held_swapped
        } else {
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
        $inst setDoNotTouch 1
    }
}
puts "eco: $held_swapped held buffers swapped to SLVT, setup [format %.1f $best_wns] ps"

# The base's hold repair kept 15 ps beyond the uncertainty on extracted
# routes, and put chains of hold buffers on the stops' vault inputs. Where a
# path still misses setup within the margin and its end has at least 30 ps of
# hold at FF, one base hold buffer (hold*) on it is taken out: its loads move
# to its input net, which is routed again (take_out_buffer in
# flow/ostracod_arb/padding.tcl). 30 ps is the 5 ps kept below and about twice the
# largest hold buffer's delay at FF, and the hold repair that follows puts a
# buffer back on any end left short.

# The candidates are named first and taken out after, since the paths are
# not read again once the netlist has changed
set candidates {}
foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 100 -endpoint_path_count 1 \
                  -slack_max 3] {
    set end [get_property $path endpoint]
    if {[get_property $end slack_min] < 30} {
        continue
    }
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        set inst [$block findInst $name]
        if {[regexp {^hold[0-9]+$} $name] && $inst ne "NULL" && ![$inst isDoNotTouch]
            && [string match BUF* [[$inst getMaster] getName]]} {
            dict set candidates $name 1
            break
        }
    }
}
set taken_out {}
set taken_out_nets {}
foreach name [dict keys $candidates] {
    set net [take_out_buffer [$block findInst $name]]
    if {$net ne ""} {
        lappend taken_out $name
        lappend taken_out_nets $net
    }
}
lassign [slack_state] wns tns hold
puts "eco: [llength $taken_out] base hold buffers taken out ([join $taken_out {, }]),\
      setup [format %.1f $wns] ps, hold [format %.1f $hold] ps"

# Hold keeps 5 ps beyond the uncertainty, as in the base flow; ends that
# already have it get no padding.
repair_timing -hold -hold_margin 5 -hold_missed_only -skip_cell_moves -skip_placing_again
lappend restored {*}[restore_misfits $start_cells]
puts "eco: [llength $restored] sizes taken back, since they did not fit in place"
set leftovers [mend_hold_leftovers FF BUFx2_ASAP7_75t_L $round]
puts "eco: $leftovers hold ends mended with a delay cell"

# ============================================================================
# Legal placement and routing of the changed cells
# ============================================================================
set changes [cell_changes $start_cells [block_cells]]
set changed [concat [dict get $changes resized] [dict get $changes swapped] [dict get $changes added]]
legalize_changed $start_cells
check_placement -verbose

set changes [cell_changes $start_cells [block_cells]]
set touched [lsort -unique [concat $changed [dict get $changes moved]]]
set nets    [touched_nets $touched]
foreach net $taken_out_nets {
    if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
    }
}
destroy_wires $nets
global_route -end_incremental
puts "eco: [llength $touched] cells changed or moved, [llength $nets] nets routed again"

# The router's passes are bounded as in the base's route. The router counts
# the die outside the notch as an obstruction, so each AXI4-Lite pin and rail
# end on the notch's edges shows up in its report against it; those are
# counted apart, as in the base, and every other marker fails.
set drc_report $eco/${round}_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 24 -verbose 1
mend_routes $drc_report
check_antennas -report_file $eco/${round}_antenna.rpt

set notch    [[ord::get_db_block] getDieArea]
set notch_x  [ord::dbu_to_microns [expr {[$notch xMax] / 2}]]
set notch_y  [ord::dbu_to_microns [expr {[$notch yMax] / 2}]]
set report   [open $drc_report]
set text     [read $report]
close $report
set violations 0
set at_notch   0
foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    regexp {srcs: ([^\n]*)} $marker -> sources
    regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $marker -> x0 y0 x1 y1
    set on_edge [expr {($x0 <= $notch_x + 0.02 && $x1 >= $notch_x - 0.02 && $y1 >= $notch_y) \
                    || ($y0 <= $notch_y + 0.02 && $y1 >= $notch_y - 0.02 && $x1 >= $notch_x)}]
    if {$on_edge && [regexp {^net:\S+ obstruction:$} $sources]} {
        incr at_notch
    } else {
        incr violations
    }
}

# ============================================================================
# Fill and databases
# ============================================================================
unset_dont_touch $clock_cells
unset_dont_touch $gates
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db      $eco/$round.odb
write_def     $eco/$round.def
write_verilog $eco/$round.v

# ============================================================================
# Record
# ============================================================================
# This round's changes, and the running total against the base
set total [cell_changes $base_cells [block_cells]]
set channel [open $eco/$round.changes w]
foreach kind {resized swapped added removed moved} {
    foreach name [lsort [dict get $changes $kind]] {
        puts $channel "$round $kind $name"
    }
}
close $channel

foreach kind {resized swapped added removed} {
    lappend figures round_$kind [llength [dict get $changes $kind]] total_$kind [llength [dict get $total $kind]]
}
# A base cell taken out counts as a change too
set total_changed [expr {[llength [dict get $total resized]] + [llength [dict get $total swapped]] \
                       + [llength [dict get $total added]] + [llength [dict get $total removed]]}]
lappend figures total_changed $total_changed \
                total_changed_pct [format %.2f [expr {100.0 * $total_changed / $base_count}]] \
                sizes_taken_back [llength $restored] held_swapped $held_swapped hold_taken_out [llength $taken_out] \
                hold_leftovers $leftovers nets_routed [llength $nets] router_violations $violations \
                notch_pin_markers $at_notch \
                runtime_s [expr {[clock seconds] - $started}]
write_figures $eco/$round.round $figures

if {$violations > 0} {
    error "eco: $violations router violations are left, see $drc_report"
}
if {$total_changed > $limit} {
    error "eco: $total_changed cells changed against the base, over the limit of $limit"
}
