# ============================================================================
# floorplan.tcl  Notched outline, stop slots, grid, pins and scan flops
# ============================================================================

source flow/ostracod_arb/setup.tcl
set started [clock seconds]

read_verilog $build/synth.v
link_design ostracod_arb
read_sdc $func_sdc

# Scan flops
swap_scan_flops scan_en

# ============================================================================
# Outline
# ============================================================================
set stop_master  [[ord::get_db] findMaster ring_stop]
set stop_width   [ord::dbu_to_microns [$stop_master getWidth]]
set stop_height  [ord::dbu_to_microns [$stop_master getHeight]]
set channel      12.0
set row_height   0.27
set site_width   0.054
set west_strip   [expr {40 * $site_width}]

# W is the lesser of two bounds, so that no channel exceeds 12 um: the east
# column's height 0.8 W holds three stops and four channels, and W/2 holds a
# stop and the channel between the columns.
set width        [expr {min(2 * ($stop_width + $channel), (3 * $stop_height + 4 * $channel) / 0.8)}]
set width        [expr {floor($width / (2 * $site_width) + 1e-6) * 2 * $site_width}]
set half         [expr {$width / 2}]
set notch_y      [expr {floor(0.8 * $width / $row_height + 1e-6) * $row_height}]
set height       [expr {2 * $notch_y}]
set outline      [list 0 0  $width 0  $width $notch_y  $half $notch_y  $half $height  0 $height]

# The core stops one row below the notch's south edge, whose rail would
# otherwise lie half outside the die and be dropped.
set core_notch_y [expr {$notch_y - $row_height}]
set core         [list 0 0  $width 0  $width $core_notch_y  $half $core_notch_y  $half $height  0 $height]

initialize_floorplan -die_area $outline -core_area $core -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# ============================================================================
# Stop slots
# ============================================================================
# Both columns start a strip east of their west boundary. Along the die's west
# edge the strip holds the buffers of the west vault ports.
set row_channel  [expr {($notch_y - 3 * $stop_height) / 4}]
set pitch_y      [expr {$stop_height + $row_channel}]
set west_x       $west_strip
set east_x       [expr {$west_strip + $stop_width + $channel}]

# West slots W0 to W5 from south to north, W2 being the top-level region.
# East slots E0 to E2 below the notch.
set slot_origin [dict create \
  W0 [list $west_x $row_channel] \
  W1 [list $west_x [expr {$row_channel + $pitch_y}]] \
  W3 [list $west_x [expr {$notch_y + $row_channel}]] \
  W4 [list $west_x [expr {$notch_y + $row_channel + $pitch_y}]] \
  W5 [list $west_x [expr {$notch_y + $row_channel + 2 * $pitch_y}]] \
  E0 [list $east_x $row_channel] \
  E1 [list $east_x [expr {$row_channel + $pitch_y}]] \
  E2 [list $east_x [expr {$row_channel + 2 * $pitch_y}]]]

# Ring position to slot and orientation
set ring_slot {
  0 {W0 R0}
  1 {W1 MY}
  2 {W3 R0}
  3 {W4 R0}
  4 {W5 R0}
  5 {E2 R180}
  6 {E1 R180}
  7 {E0 R180}
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ring_stop"} {
    continue
  }
  regexp {(\d+)\D*$} [$inst getName] -> position
  lassign [dict get $ring_slot $position] slot orientation
  place_macro -macro_name [$inst getName] -location [dict get $slot_origin $slot] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Rows and taps
# ============================================================================
set tap_cell  TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.0 -halo_width_y 0.54

# ============================================================================
# Power grid
# ============================================================================
source flow/ostracod_arb/power_grid.tcl

# ============================================================================
# Pins
# ============================================================================
source flow/ostracod_arb/pins.tcl

# ============================================================================
# Report
# ============================================================================
puts [format "outline    %.3f x %.3f um, notch %.3f x %.3f um" $width $height $half [expr {$height - $notch_y}]]
puts [format "channels   rows %.3f um, between columns %.3f um, notch %.3f um, east strip %.3f um" \
  $row_channel [expr {$east_x - $west_x - $stop_width}] [expr {$half - $west_x - $stop_width}] \
  [expr {$width - $east_x - $stop_width}]]
for {set position 0} {$position < 8} {incr position} {
  set inst [[ord::get_db_block] findInst [stop_instance $position]]
  set box  [$inst getBBox]
  puts [format "slot       %-8s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

report_stage floorplan $build/floorplan.figures $started
write_db  $build/floorplan.odb
write_def $build/floorplan.def
