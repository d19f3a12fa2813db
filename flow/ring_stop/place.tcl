# ============================================================================
# place.tcl  Placement, scan chains, repair and legal placement of the stop
# ============================================================================

source flow/ring_stop/setup.tcl
set started [clock seconds]

read_db  $build/floorplan.odb
read_sdc $func_sdc
set_kit_rc
set_routing_layers -signal M2-M6 -clock M4-M6

# ============================================================================
# Global placement
# ============================================================================
# Room for wires at the SRAMs: each pair's gap enters 420 SRAM pins on M4, and the
# ring buses whose pins lie over the row come down along its south edge. Cells
# there are held to a lower density while they are spread. A band as wide runs
# up the row's west face, where the queues' output stages and the clockwise
# output register gather at the row's corner. The blockages go before legal
# placement, whose check would count the taps under them as faults.
set block        [ord::get_db_block]
set gap_density  55
set edge_density 45
set edge_band    [ord::microns_to_dbu 4.32]
set row_low      {}
set row_west     {}
set mirrored     {}
set upright      {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set box [$inst getBBox]
    if {$row_low eq "" || [$box yMin] < $row_low} {
        set row_low [$box yMin]
    }
    if {$row_west eq "" || [$box xMin] < $row_west} {
        set row_west [$box xMin]
    }
    if {[$inst getOrient] eq "MY"} {
        lappend mirrored [list [$box xMax] [$box yMax]]
    } else {
        lappend upright [$box xMin]
    }
}
set blockages {}
foreach pair [lsort -integer -index 0 $mirrored] {
    lassign $pair east top
    set next [lindex [lsort -integer [lmap x $upright {expr {$x > $east ? $x : [continue]}}]] 0]
    lappend blockages [create_blockage -max_density $gap_density -region [list \
        [ord::dbu_to_microns $east] [ord::dbu_to_microns $row_low] [ord::dbu_to_microns $next] [ord::dbu_to_microns $top]]]
}
set die [$block getDieArea]
lappend blockages [create_blockage -max_density $edge_density -region [list \
    [ord::dbu_to_microns $row_west] [ord::dbu_to_microns [expr {$row_low - $edge_band}]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns $row_low]]]
lappend blockages [create_blockage -max_density $edge_density -region [list \
    [ord::dbu_to_microns [expr {$row_west - $edge_band}]] [ord::dbu_to_microns $row_low] \
    [ord::dbu_to_microns $row_west] [ord::dbu_to_microns [$die yMax]]]]

global_placement -timing_driven -routability_driven -density 0.65
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}

# The vault ports' budget leaves the stop the least of any port for the wire
# to the top's W1 ports (doc/plan.rst, section 8.2), and their own budget
# does not hold their output registers near the pins. Each register that
# drives a vault output, directly or through one inverter or buffer, goes to
# its pin's height at the west edge of the core, with that cell; legal
# placement then spreads them.
proc port_register_to_pin {block bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set chain {}
    for {set step 0} {$step < 2} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        lappend chain $driver
        set master [$driver getMaster]
        if {[$master isSequential]} {
            break
        }
        if {![regexp {^(INV|BUF)} [$master getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    if {![[[lindex $chain end] getMaster] isSequential]} {
        return 0
    }
    set pin  [lindex [$bterm getBPins] 0]
    set core [$block getCoreArea]
    set y    [expr {max([$core yMin], min([[$pin getBBox] yMin], [$core yMax] - [ord::microns_to_dbu 0.27]))}]
    foreach inst $chain {
        $inst setLocation [$core xMin] $y
    }
    return [llength $chain]
}
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match vault* [$bterm getName]]} {
        incr moved [port_register_to_pin $block $bterm]
    }
}
puts "place: $moved cells of the vault output registers moved to their pins"

# An output whose pin lies over the SRAM row can only be reached by M5 over the
# macros, which block M1 to M4. Legal placement would put its port buffer beside
# the row's corner nearest the pin, from where the route must first go down the
# row's side and then climb over the macros: run ring_stop-13f routed two such
# nets 80 and 117 um. The output's register, with the inverter or buffer behind
# it, goes under the pin at the row's south edge before the scan chains are
# stitched, and its port buffer joins them once inserted, so that the route
# runs straight up on M5.
proc port_chain_under_row {block bterm sram_boxes row_low} {
    set pin  [lindex [$bterm getBPins] 0]
    set box  [$pin getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    set over 0
    foreach sram $sram_boxes {
        lassign $sram west east
        if {$x >= $west && $x <= $east} {
            set over 1
        }
    }
    if {!$over || [$box yMin] < $row_low} {
        return 0
    }
    set net   [$bterm getNet]
    set chain {}
    for {set step 0} {$step < 3 && $net ne "NULL"} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [$driver getMaster]
        if {![$master isSequential] && ![regexp {^(INV|BUF)} [$master getName]]} {
            break
        }
        lappend chain $driver
        if {[$master isSequential]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    set y [expr {$row_low - [ord::microns_to_dbu 1.35]}]
    foreach inst $chain {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    }
    return [llength $chain]
}
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set box [$inst getBBox]
        lappend sram_boxes [list [expr {[$box xMin] - [ord::microns_to_dbu 1.0]}] [expr {[$box xMax] + [ord::microns_to_dbu 1.0]}]]
    }
}
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
        incr moved [port_chain_under_row $block $bterm $sram_boxes $row_low]
    }
}
puts "place: $moved cells of the outputs over the SRAM row moved under their pins"

# Scan chains by location, in bands of 20 rows
stitch_scan_chains 4 5.4

# ============================================================================
# Repair and legal placement
# ============================================================================
# The scan enable is held by case analysis in the functional constraints, so its
# tree is built on request.
estimate_parasitics -placement
buffer_ports
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
        incr moved [port_chain_under_row $block $bterm $sram_boxes $row_low]
    }
}
puts "place: $moved cells of the outputs over the SRAM row, port buffers included, under their pins"

estimate_parasitics -placement
repair_design -case_ports

detailed_placement
optimize_mirroring
improve_placement
check_placement -verbose

# ============================================================================
# Trial timing at the slow corner
# ============================================================================
estimate_parasitics -placement
report_stage place $build/place.figures $started
report_checks -path_delay max -group_path_count 50 -fields {slew cap fanout} -digits 1 > $build/place_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1                          > $build/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators                  > $build/place_electrical.rpt

write_db  $build/place.odb
write_def $build/place.def

# ============================================================================
# Congestion
# ============================================================================
global_route -allow_congestion -verbose -congestion_report_file $build/place_congestion.rpt
