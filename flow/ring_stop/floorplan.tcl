# ============================================================================
# floorplan.tcl  Stop outline, SRAM row, taps, power grid, pins and scan flops
# ============================================================================

source flow/ring_stop/setup.tcl
set started [clock seconds]

read_verilog $build/synth.v
link_design ring_stop
read_sdc $func_sdc

# Scan flops
swap_scan_flops scan_en

# ============================================================================
# Outline
# ============================================================================
set block       [ord::get_db_block]
set utilization 0.62
set channel     12.0

# Cells after the scan swap and the eight SRAMs at the planned utilization
set column_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set column_area [expr {$column_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set stop_area [expr {$column_area / $utilization}]

# The east column binds. Its height 0.8 W holds three stops and four channels, and
# W/2 holds one stop and one channel, so 0.4 W^2 - 2.8 c W + 4 c^2 = 3 A.
set die_width   [expr {(2.8 * $channel + sqrt((2.8 * $channel) ** 2 - 1.6 * (4 * $channel ** 2 - 3 * $stop_area))) / 0.8}]

# Width on the site and M5 grid, height on the row and M4 grid
set stop_width  [format %.3f [expr {round(($die_width / 2 - $channel) / 0.432) * 0.432}]]
set stop_height [format %.3f [expr {round((0.8 * $die_width - 4 * $channel) / 3 / 2.16) * 2.16}]]
puts [format "outline rule: die W %.1f um, stop %s x %s um" $die_width $stop_width $stop_height]

# The outline is fixed at the RTL freeze (doc/plan.rst, section 12.2): the rule
# above gave it from the frozen netlist's cells, and the stop keeps it when the
# cells change
set stop_width  178.848
set stop_height 86.400
puts [format "outline: stop %.3f x %.3f um, %.1f%% utilization" \
    $stop_width $stop_height [expr {100 * $column_area / ($stop_width * $stop_height)}]]

# The rows stop one row short of the north and south edges, so that no rail, via
# or cell of the stop reaches past its outline: a rail on the edge would lie half
# outside, with its vias up to M5 23 nm beyond the edge.
set row_height 0.27
initialize_floorplan -die_area [list 0 0 $stop_width $stop_height] \
                     -core_area [list 0 $row_height $stop_width [expr {$stop_height - $row_height}]] \
                     -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# ============================================================================
# SRAM row
# ============================================================================
# Each queue's two macros face each other across the gap that holds its logic:
# the low half mirrored on the left, the high half on the right. The row is flush
# with the north and east edges, and the west strip beside it takes vault 1's pins.
# The response queues, which the vault pins write and which feed the ring outputs,
# stand west, above the ring pins; the request queues, read toward the vault pins
# with a wide budget, stand east.
set sram_width  8.36
set sram_height 33.6
set pair_gap    16.2
set queues      {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set name [$inst getName]
        dict lappend queues [string range $name 0 [string last . $name]-1] $name
    }
}
set pair_width [expr {2 * $sram_width + $pair_gap}]
set sram_x     [expr {floor(($stop_width - [dict size $queues] * $pair_width) / 0.054) * 0.054}]
set sram_y     [expr {$stop_height - $sram_height}]
# The row reaches past the core's last row to the north edge, so the macros are put
# by their lower left corners through the database.
proc put_sram {name x y orientation} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    set box [$inst getBBox]
    if {[$box xMin] != [ord::microns_to_dbu $x] || [$box yMin] != [ord::microns_to_dbu $y]} {
        error "put_sram: $name lies at [$box xMin] [$box yMin], not at $x $y"
    }
}
foreach queue [lsort -decreasing [dict keys $queues]] {
    lassign [lsort -decreasing [dict get $queues $queue]] low high
    put_sram $low  $sram_x $sram_y MY
    put_sram $high [expr {$sram_x + $sram_width + $pair_gap}] $sram_y R0
    set sram_x [expr {$sram_x + $pair_width}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ============================================================================
# Rows and taps
# ============================================================================
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 20 -tapcell_master $tap_cell -endcap_master $tap_cell \
        -halo_width_x 1.0 -halo_width_y 1.0

# One tie cell beside each tied pin, the SRAMs' write masks among them
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L

# ============================================================================
# Power grid
# ============================================================================
# M1 and M2 rails under M5 and M6 straps; the M6 straps are the stop's supply pins.
# VDD and VSS straps alternate at half the pitch. The SRAMs' M4 rails take vias to
# the M5 straps that cross them. The M5 straps lie on the centres of M5 tracks
# (0.012 um + k 0.048 um) at a half pitch of 56 tracks, so that every gap between
# straps leaves the same tracks to the ring pins on the M5 track grid.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name stop_grid -pins M6
add_pdn_stripe  -grid stop_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe  -grid stop_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe  -grid stop_grid -layer M5 -width 0.120 -spacing 2.568 -pitch 5.376 -offset 1.356
add_pdn_stripe  -grid stop_grid -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.08
add_pdn_connect -grid stop_grid -layers {M1 M2}
add_pdn_connect -grid stop_grid -layers {M2 M5}
add_pdn_connect -grid stop_grid -layers {M5 M6}

define_pdn_grid -name sram_grid -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram_grid -layers {M4 M5}

pdngen
keep_supply_pins M6

# ============================================================================
# Pins
# ============================================================================
# Ring hops cross the channels between stacked stops: inputs on the south edge and
# outputs on the north edge, each direction at the same place on both edges and
# in the same bit order, so that a hop between stops of one orientation runs
# straight. The straps end one row inside the edges; tracks beside them are kept
# free at both edges, so that each input faces its output.
proc ring_group {direction side} {
    ordered_ports [list ring_${direction}_${side}_flit* ring_${direction}_${side}_route* \
                        ring_${direction}_${side}_vc* ring_${direction}_${side}_valid \
                        ring_${direction}_${side}_credit*]
}
set strap_reach 1.0
place_facing_pins [ring_group cw in]   south [ring_group cw out] north M5 \
                  [expr {0.10 * $stop_width}] [expr {0.34 * $stop_width}] $strap_reach
place_facing_pins [ring_group ccw out] south [ring_group ccw in] north M5 \
                  [expr {0.36 * $stop_width}] [expr {0.60 * $stop_width}] $strap_reach

# Host port and control on the south edge's east end, toward the channel that leads
# to the top-level region from every slot
place_edge_pins [ordered_ports {host_req_valid host_req_ready host_req_vault* host_req_flit*
                                host_rsp_valid host_rsp_ready host_rsp_weight* host_rsp_flit*}] \
                south M5 [expr {0.63 * $stop_width}] [expr {0.93 * $stop_width}] $strap_reach
place_edge_pins [ordered_ports {rst_n stop_id* ctl_* clk test_mode scan_en scan_in* scan_out*}] \
                south M5 [expr {0.94 * $stop_width}] [expr {0.995 * $stop_width}] $strap_reach

# Vault ports on the west edge, port 0 south of port 1. Only M4 is used there, so
# that a mirrored copy can be put with every pin on the top's tracks.
place_edge_pins [ordered_ports {vault0_req_valid vault0_req_ready vault0_req_flit*
                                vault0_rsp_valid vault0_rsp_ready vault0_rsp_flit*}] \
                west M4 1.0 [expr {$stop_height / 2 - 0.5}]
place_edge_pins [ordered_ports {vault1_req_valid vault1_req_ready vault1_req_flit*
                                vault1_rsp_valid vault1_rsp_ready vault1_rsp_flit*}] \
                west M4 [expr {$stop_height / 2 + 0.5}] [expr {$stop_height - 1.0}]

# ============================================================================
# Results
# ============================================================================
report_stage floorplan $build/floorplan.figures $started
write_db  $build/floorplan.odb
write_def $build/floorplan.def
