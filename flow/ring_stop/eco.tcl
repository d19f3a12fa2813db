# ============================================================================
# eco.tcl  One timing ECO round of the routed stop
# ============================================================================

set corners {SS FF}
source flow/ring_stop/setup.tcl
source flow/eco/round.tcl
set started [clock seconds]

set eco        $::env(ECO_DIR)
set round      eco_$::env(ECO_ROUND)
set start      $::env(ECO_START)
set parasitics $::env(ECO_PARASITICS)

# ============================================================================
# Start database and sign-off's extraction of it
# ============================================================================
read_db $start
set_kit_rc
set_routing_layers -signal M2-M6 -clock M4-M6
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
# are port buffers on ring outputs that still miss (below), which the
# sign-off configuration names. A size that does not fit where its cell
# stands is taken back.
# Area counts for little against the period here, so repair may spend it.
remove_fillers
set start_cells [block_cells]

set clock_cells [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [all_registers -clock_pins]]]]
set gates       [get_cells -hierarchical -filter {ref_name =~ ICG*}]
set_dont_touch $clock_cells
set_dont_touch $gates
set_opt_config -keep_logic 1 -area_per_period 30

global_route -start_incremental
repair_timing -setup -setup_margin 3 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_cell_moves -skip_placing_again
set restored [restore_misfits $start_cells]
set sized [size_failing_paths 3 5 4 [placed_boxes $start_cells]]
puts "eco: $sized cells sized along the paths left"

# Ring outputs leave by a register, an inverter and the port buffer. Where
# such a path still misses setup by more than 1 ps, the inverter may drive
# the port without the buffer. Taken out before every output that missed at
# all (five in the first round on ring_stop-15), the buffers' nets left five
# shorts over the SRAMs that the router could not clear.
set port_nets [take_out_port_buffers -1 5 $round]
puts "eco: [llength $port_nets] port buffers taken out of paths that miss setup"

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
set nets    [lsort -unique [concat [touched_nets $touched] $port_nets]]
destroy_wires $nets
global_route -end_incremental
puts "eco: [llength $touched] cells changed or moved, [llength $nets] nets routed again"

# The M5 strips over the SRAM pin edges of the base's route are kept for the
# nets that reach those pins
set block  [ord::get_db_block]
set strips {}
set strip  [ord::microns_to_dbu 1.2]
set margin [ord::microns_to_dbu 0.5]
set m5     [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set box  [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] - $strip : [$box xMin]}]
    lappend strips [odb::dbObstruction_create $block $m5 $edge [$box yMin] \
                                              [expr {$edge + $strip}] [expr {[$box yMax] - $margin}]]
}

set drc_report $eco/${round}_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
if {[info exists ::env(ECO_ROUTE_HOOKS)]} {
    source $::env(ECO_ROUTE_HOOKS)
    mend_eco_routes $drc_report
}
foreach obstruction $strips {
    odb::dbObstruction_destroy $obstruction
}
check_antennas -report_file $eco/${round}_antenna.rpt

set report     [open $drc_report]
set violations [regexp -all -line {^violation type} [read $report]]
close $report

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
set total_changed [expr {[llength [dict get $total resized]] + [llength [dict get $total swapped]] \
                       + [llength [dict get $total added]]}]
lappend figures total_changed $total_changed \
                total_changed_pct [format %.2f [expr {100.0 * $total_changed / $base_count}]] \
                sizes_taken_back [llength $restored] port_buffers_taken_out [llength $port_nets] hold_leftovers $leftovers nets_routed [llength $nets] router_violations $violations \
                runtime_s [expr {[clock seconds] - $started}]
write_figures $eco/$round.round $figures

if {$violations > 0} {
    error "eco: $violations router violations are left, see $drc_report"
}
if {$total_changed > $limit} {
    error "eco: $total_changed cells changed against the base, over the limit of $limit"
}
