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
set track        0.048

# Value rounded down or up to residue + k * step, on the database grid
proc snap_down {value step {residue 0.0}} {
  expr {round((floor(($value - $residue) / $step + 1e-6) * $step + $residue) * 1000) / 1000.0}
}
proc snap_up {value step {residue 0.0}} {
  expr {round((ceil(($value - $residue) / $step - 1e-6) * $step + $residue) * 1000) / 1000.0}
}

# Die-edge strips. The strip under the notch carries the notch hop and the host
# sides of all three east stops, which can enter the east column only there:
# the channels above E0 and E1 carry the W1 vault buses, and over a stop the top
# has M7 alone, which runs north to south (section 6 of the plan). With M2, M4
# and M6 that is 1,160 wires at about 52 tracks a micron, 80% full. The south
# and north strips are channels of the limit's width.
set south_strip  $channel
set notch_strip  28.0
set north_strip  $channel

# Stops on the top's M4 and M5 tracks in every orientation: R0 and MY need the
# origin's y on the 48 nm grid, R180 needs it 24 nm off; MY and R180 need the
# origin's x 24 nm off.
set flipped      [expr {$track / 2}]
set east_row_y   [snap_down $south_strip $track $flipped]
set east_pitch_y [expr {$stop_height + [snap_down $channel $track]}]

# The east column's height 0.8 W holds three stops, the two channels between
# them and the strips along the south edge and under the notch.
set e2_top       [expr {$east_row_y + 2 * $east_pitch_y + $stop_height}]
set width        [expr {ceil(($e2_top + $notch_strip) / 0.8 / (2 * $site_width) - 1e-6) * 2 * $site_width}]
set half         [expr {$width / 2}]
set notch_y      [snap_down [expr {0.8 * $width}] $row_height]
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
# The east column starts at the notch's west edge, and the west column a
# channel west of it, so that the channel between the columns and the one along
# the notch's west edge are both at the limit. The west strip that this leaves,
# about 8 um, holds the buffers of the west vault ports; the east strip holds
# those of the east vault ports.
set east_x       [snap_up $half $track $flipped]
set west_x       [snap_up [expr {$east_x - $channel - $stop_width}] $track]

# West slots W0 to W5 from south to north, W2 being the top-level region; W3 to
# W5 are stacked down from the north strip. East slots E0 to E2 below the notch.
set west_row_y   [snap_down $south_strip $track]
set west_pitch_y [expr {$stop_height + [snap_down $channel $track]}]
set w5_y         [snap_up [expr {$height - $north_strip - $stop_height}] $track]

set slot_origin [dict create \
  W0 [list $west_x $west_row_y] \
  W1 [list [expr {$west_x + $flipped}] [expr {$west_row_y + $west_pitch_y}]] \
  W3 [list $west_x [expr {$w5_y - 2 * $west_pitch_y}]] \
  W4 [list $west_x [expr {$w5_y - $west_pitch_y}]] \
  W5 [list $west_x $w5_y] \
  E0 [list $east_x $east_row_y] \
  E1 [list $east_x [expr {$east_row_y + $east_pitch_y}]] \
  E2 [list $east_x [expr {$east_row_y + 2 * $east_pitch_y}]]]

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

# The channel between the columns beside W0, W1, E0 and E1 keeps no rows. It
# carries the W1 vault buses from W1's east edge into the channels above and
# below E1, and cells there would pull the links and host buses off M7 over
# the stops.
set block        [ord::get_db_block]
set channel_west [ord::microns_to_dbu [expr {$west_x + $flipped + $stop_width}]]
set channel_east [ord::microns_to_dbu $east_x]
set channel_low  [ord::microns_to_dbu [expr {$east_row_y}]]
set channel_high [ord::microns_to_dbu [lindex [dict get $slot_origin E2] 1]]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $channel_west && [$box xMax] <= $channel_east && [$box yMin] >= $channel_low && [$box yMax] <= $channel_high} {
    odb::dbRow_destroy $row
    incr cut
  }
}
foreach inst [$block getInsts] {
  set cell [$inst getBBox]
  if {![[$inst getMaster] isBlock] && [$cell xMin] >= $channel_west && [$cell xMax] <= $channel_east \
      && [$cell yMin] >= $channel_low && [$cell yMax] <= $channel_high} {
    odb::dbInst_destroy $inst
  }
}
puts "rows       $cut removed from the channel between the columns"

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
puts [format "strips     south %.3f um, under the notch %.3f um, north %.3f um, notch edge %.3f um, east %.3f um, west %.3f um" \
  $east_row_y [expr {$notch_y - $e2_top}] [expr {$height - $w5_y - $stop_height}] \
  [expr {$half - $west_x - $stop_width}] [expr {$width - $east_x - $stop_width}] $west_x]
puts [format "channels   east column %.3f um, west column %.3f um, between columns %.3f um" \
  [expr {$east_pitch_y - $stop_height}] [expr {$west_pitch_y - $stop_height}] \
  [expr {$east_x - $west_x - $flipped - $stop_width}]]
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
