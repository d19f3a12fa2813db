# ============================================================================
# pins.tcl  Top-level pins by interface and edge
# ============================================================================

# Span of a stop's pins along the axis of its side, in microns
proc stop_pin_span {position pattern axis} {
  set low  1e9
  set high -1e9
  foreach iterm [[[ord::get_db_block] findInst [stop_instance $position]] getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set center [expr {$axis eq "y" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    set low  [expr {min($low, $center)}]
    set high [expr {max($high, $center)}]
  }
  list [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]
}

proc stop_instance {position} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ring_stop" && [regexp "(^|\\D)${position}\\D*$" [$inst getName]]} {
      return [$inst getName]
    }
  }
  error "no ring_stop at ring position $position"
}

# Pins of a port list on consecutive free tracks of a notch edge, from start
# (um along the edge) away from the inner corner, one track left between pins.
# The pins touch the edge from inside the die and skip the supply straps.
proc place_notch_pins {ports edge layer_name start} {
  global half notch_y
  set block  [ord::get_db_block]
  set layer  [[ord::get_db_tech] findLayer $layer_name]
  set grid   [$block findTrackGrid $layer]
  set length 0.2
  set width  [ord::dbu_to_microns [$layer getWidth]]
  if {$edge eq "west"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }

  set blocked {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne $layer} {
          continue
        }
        if {$edge eq "west"} {
          lappend blocked [list [$wire yMin] [$wire yMax]]
        } else {
          lappend blocked [list [$wire xMin] [$wire xMax]]
        }
      }
    }
  }

  set margin [expr {2 * [$layer getPitch]}]
  set free   {}
  foreach track $tracks {
    if {[ord::dbu_to_microns $track] < $start} {
      continue
    }
    set clear 1
    foreach span $blocked {
      if {$track > [lindex $span 0] - $margin && $track < [lindex $span 1] + $margin} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free [ord::dbu_to_microns $track]
    }
  }

  if {2 * [llength $ports] > [llength $free]} {
    error "place_notch_pins: [llength $ports] pins need twice as many free $layer_name tracks past $start um"
  }
  set index 0
  foreach port $ports {
    set along [lindex $free [expr {2 * $index}]]
    if {$edge eq "west"} {
      place_pin -pin_name $port -layer $layer_name -location [list [expr {$half - $length / 2}] $along] -pin_size [list $length $width]
    } else {
      place_pin -pin_name $port -layer $layer_name -location [list $along [expr {$notch_y - $length / 2}]] -pin_size [list $width $length]
    }
    incr index
  }
}

# ----------------------------------------------------------------------------
# Host links: south edge below W0, link 0 to link 3 from west to east
# ----------------------------------------------------------------------------
set link_stretch [expr {$stop_width / 4}]
for {set link 0} {$link < 4} {incr link} {
  set from [expr {$west_x + $link * $link_stretch + 1.0}]
  set to   [expr {$west_x + ($link + 1) * $link_stretch - 1.0}]
  set_io_pin_constraint -pin_names [ordered_ports "link${link}_*"] -region bottom:$from-$to
}

# ----------------------------------------------------------------------------
# West vaults: each bus faces its stop's vault pins
# ----------------------------------------------------------------------------
foreach position {0 2 3 4} {
  foreach port {0 1} {
    set vault [expr {2 * $position + $port}]
    lassign [stop_pin_span $position "vault${port}_*" y] from to
    set_io_pin_constraint -pin_names [ordered_ports "vault${vault}_*"] -region left:$from-$to
  }
}

# ----------------------------------------------------------------------------
# East vaults below the notch, south to north: 15 14 2 13 12 3 11 10
# ----------------------------------------------------------------------------
# The buses of W1 (vaults 2 and 3) reach the edge through the channels below
# and above E1, so their stretches are centred on those channels.
set w1_stretch 36.0
lassign [dict get $slot_origin E0] - e0_y
lassign [dict get $slot_origin E1] - e1_y
lassign [dict get $slot_origin E2] - e2_y
set east_bounds [list \
  0 \
  [expr {$e0_y + $stop_height / 2}] \
  [expr {$e0_y + $stop_height + $row_channel / 2 - $w1_stretch / 2}] \
  [expr {$e0_y + $stop_height + $row_channel / 2 + $w1_stretch / 2}] \
  [expr {$e1_y + $stop_height / 2}] \
  [expr {$e1_y + $stop_height + $row_channel / 2 - $w1_stretch / 2}] \
  [expr {$e1_y + $stop_height + $row_channel / 2 + $w1_stretch / 2}] \
  [expr {$e2_y + $stop_height / 2}] \
  $notch_y]
set index 0
foreach vault {15 14 2 13 12 3 11 10} {
  set from [expr {[lindex $east_bounds $index] + 0.5}]
  set to   [expr {[lindex $east_bounds [expr {$index + 1}]] - 0.5}]
  set_io_pin_constraint -pin_names [ordered_ports "vault${vault}_*"] -region right:$from-$to
  incr index
}

# ----------------------------------------------------------------------------
# Clock, resets, phase and scan: west edge beside the top-level region
# ----------------------------------------------------------------------------
lassign [dict get $slot_origin W1] - w1_y
lassign [dict get $slot_origin W3] - w3_y
set region_low  [expr {$w1_y + $stop_height + 1.0}]
set region_high [expr {$w3_y - 1.0}]
set_io_pin_constraint -pin_names [ordered_ports {clk rst_n cfg_rst_n div_phase test_mode scan_en scan_in* scan_out*}] \
  -region left:$region_low-$region_high

# ----------------------------------------------------------------------------
# AXI4-Lite: notch edges next to the inner corner
# ----------------------------------------------------------------------------
# Write channels go up the notch's west edge, read channels east along its
# south edge, both starting 2 um from the corner.
place_notch_pins [ordered_ports {cfg_aw* cfg_w* cfg_b*}]                              west  M4 [expr {$notch_y + 2.0}]
place_notch_pins [ordered_ports {cfg_ar* cfg_rvalid cfg_rready cfg_rdata* cfg_rresp*}] south M5 [expr {$half + 2.0}]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
