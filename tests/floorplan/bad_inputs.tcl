# ============================================================================
# bad_inputs.tcl  Layout databases each breaking one floorplan target
# ============================================================================

set level     $::env(BAD_LEVEL)
set placed    $::env(BAD_PLACED)
set floorplan $::env(BAD_FLOORPLAN)
set folder    $::env(BAD_FOLDER)

# Case, the database it breaks, the checks that must turn from pass to fail,
# and the change
set cases(ring_stop) {
  sram_rotated placed {{SRAM orientation} {SRAM pairs}} {
    set sram [first_instance {*.u_sram.u_high}]
    rotate $sram R180
    describe "[$sram getName] turned from R0 to R180 in place"
  }
  sram_lowered placed {{SRAM row} {SRAM edge} {SRAM keep-out}} {
    set sram   [first_instance {*.u_sram.u_high}]
    set box    [$sram getBBox]
    set status [$sram getPlacementStatus]
    $sram setPlacementStatus PLACED
    $sram setLocation [$box xMin] [expr {[$box yMin] - [ord::microns_to_dbu 0.27]}]
    $sram setPlacementStatus $status
    describe "[$sram getName] moved one row south, off the north edge"
  }
  pin_moved placed {{pins vault1}} {
    set bterm [$block findBTerm vault1_req_valid]
    set box   [$bterm getBBox]
    set y     [expr {([$box yMin] + [$box yMax]) / 2}]
    place_pin -pin_name vault1_req_valid -layer M4 -force_to_die_boundary \
      -location [list [ord::dbu_to_microns [[$block getDieArea] xMax]] [ord::dbu_to_microns $y]]
    describe "vault1_req_valid moved from the west edge to the east edge at the same height"
  }
  chain_broken placed {{scan chains} {scan flops on chains}} {
    set flop [first_instance {*} SDFH*]
    [$flop findITerm SI] disconnect
    describe "scan input of [$flop getName] disconnected"
  }
  layer_raised placed {{routing layers}} {
    $block setMaxRoutingLayer 7
    describe "maximum routing layer set to M7"
  }
  cells_added floorplan {{start utilization}} {
    set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    set core   [$block getCoreArea]
    set count  [expr {int(ceil(0.02 * [$core dx] * [$core dy] / ([$master getWidth] * [$master getHeight])))}]
    for {set index 0} {$index < $count} {incr index} {
      odb::dbInst_create $block $master extra_buffer_$index
    }
    describe "$count BUFx24_ASAP7_75t_L, 2% of the core, added to the floorplan database"
  }
}

set cases(ostracod_arb) {
  stop_mirrored placed {{stop slots}} {
    set stop [$block findInst u_stop1]
    rotate $stop R0
    describe "u_stop1 turned from MY to R0 in place"
  }
  stop_shifted placed {{stop keep-out} {ring hops straight}} {
    set stop   [$block findInst u_stop3]
    set box    [$stop getBBox]
    set status [$stop getPlacementStatus]
    $stop setPlacementStatus PLACED
    $stop setLocation [expr {[$box xMin] + [ord::microns_to_dbu 0.048]}] [$box yMin]
    $stop setPlacementStatus $status
    describe "u_stop3 moved one M5 track east"
  }
  link_pin_moved placed {{pins links}} {
    set bterm [$block findBTerm link0_req_valid]
    set stop  [[$block findInst u_stop0] getBBox]
    set x     [expr {[$stop xMax] - ([$stop xMax] - [$stop xMin]) / 16}]
    place_pin -pin_name link0_req_valid -layer M5 -force_to_die_boundary \
      -location [list [ord::dbu_to_microns $x] 0]
    describe "link0_req_valid moved into link 3's quarter of the south edge"
  }
}

# ============================================================================
# Changes
# ============================================================================
proc first_instance {pattern {master_pattern *}} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [string match $master_pattern [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  if {![llength $names]} {
    error "no instance matches $pattern"
  }
  [ord::get_db_block] findInst [lindex [lsort $names] 0]
}

# New orientation on the same footprint; a fixed instance is released for it
proc rotate {inst orientation} {
  set box    [$inst getBBox]
  set x      [$box xMin]
  set y      [$box yMin]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

proc describe {text} {
  global description
  set description $text
}

# ============================================================================
# Cases
# ============================================================================
file mkdir $folder
foreach {case target expected change} $cases($level) {
  read_db [expr {$target eq "placed" ? $placed : $floorplan}]
  set block [ord::get_db_block]
  eval $change
  write_db $folder/$case.$target.odb
  set channel [open $folder/$case.expect w]
  puts $channel "# $description"
  foreach name $expected {
    puts $channel $name
  }
  close $channel
  puts "$case: $description"
  ord::clear
}
