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

# Pins of the top's ports named to_prefix + rest, where a stop's pin is
# from_prefix + rest, on the die edge at the stop pin's own M4 track
proc face_stop_pins {position from_prefix to_prefix edge} {
  global width
  set inst   [[ord::get_db_block] findInst [stop_instance $position]]
  set length 0.2
  set layer  [[ord::get_db_tech] findLayer M4]
  set size   [ord::dbu_to_microns [$layer getWidth]]
  set x      [expr {$edge eq "west" ? $length / 2 : $width - $length / 2}]
  set count  0
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string first $from_prefix $name] != 0} {
      continue
    }
    set port [string cat $to_prefix [string range $name [string length $from_prefix] end]]
    set box  [$iterm getBBox]
    set y    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    place_pin -pin_name $port -layer M4 -location [list $x $y] -pin_size [list $length $size]
    incr count
  }
  if {$count != 260} {
    error "face_stop_pins: [stop_instance $position] has $count pins named $from_prefix*"
  }
}

# Pins of a mirrored stop's vault port on the east edge between low and high
# (um), on free M4 and M6 tracks, spread evenly, in the order of the stop's
# pins from the south
proc place_channel_pins {position from_prefix to_prefix low high} {
  global width
  set block  [ord::get_db_block]
  set inst   [$block findInst [stop_instance $position]]
  set length 0.2
  set slots  {}
  foreach layer_name {M4 M6} {
    set layer   [[ord::get_db_tech] findLayer $layer_name]
    set margin  [expr {2 * [$layer getPitch]}]
    set blocked {}
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
            lappend blocked [list [expr {[$wire yMin] - $margin}] [expr {[$wire yMax] + $margin}]]
          }
        }
      }
    }
    foreach track [[$block findTrackGrid $layer] getGridY] {
      set y [ord::dbu_to_microns $track]
      if {$y < $low + 0.2 || $y > $high - 0.2} {
        continue
      }
      set clear 1
      foreach span $blocked {
        if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend slots [list $y $layer_name [ord::dbu_to_microns [$layer getWidth]]]
      }
    }
  }
  set slots [lsort -real -index 0 $slots]

  set pins {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string first $from_prefix $name] == 0} {
      set box [$iterm getBBox]
      lappend pins [list [expr {([$box yMin] + [$box yMax]) / 2}] $name]
    }
  }
  set pins  [lsort -integer -index 0 $pins]
  set count [llength $pins]
  if {$count > [llength $slots]} {
    error "place_channel_pins: $count pins for [llength $slots] free tracks between $low and $high um"
  }
  set step  [expr {double([llength $slots]) / $count}]
  set index 0
  foreach pin $pins {
    lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] y layer_name size
    set port [string cat $to_prefix [string range [lindex $pin 1] [string length $from_prefix] end]]
    place_pin -pin_name $port -layer $layer_name -location [list [expr {$width - $length / 2}] $y] -pin_size [list $length $size]
    incr index
  }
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
# Vaults of the stops at the die edges
# ----------------------------------------------------------------------------
# Each vault pin faces its stop's pin on the same M4 track, so that every wire
# runs straight through its port buffer in the strip. Stop s serves vaults 2s
# and 2s + 1; W0 and W3 to W5 face the west edge, E0 to E2 the east edge.
foreach {position edge} {0 west 2 west 3 west 4 west 5 east 6 east 7 east} {
  foreach port {0 1} {
    set vault [expr {2 * $position + $port}]
    face_stop_pins $position "vault${port}_" "vault${vault}_" $edge
  }
}

# ----------------------------------------------------------------------------
# W1's vaults on the east edge, in the channels below and above E1
# ----------------------------------------------------------------------------
# Vault 2 (W1's port 0) and vault 3 (port 1) run east in the channel below and
# above E1, so their pins stay within its height, on M4 and M6, in the order
# of W1's pins from the south. The east edge then reads, from the south,
# vaults 15 14 2 13 12 3 11 10.
lassign [dict get $slot_origin E0] - e0_y
lassign [dict get $slot_origin E1] - e1_y
lassign [dict get $slot_origin E2] - e2_y
place_channel_pins 1 vault0_ vault2_ [expr {$e0_y + $stop_height}] $e1_y
place_channel_pins 1 vault1_ vault3_ [expr {$e1_y + $stop_height}] $e2_y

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
