# ============================================================================
# bad_inputs.tcl  Finished layouts each breaking one flow gate check
# ============================================================================

set level    $::env(BAD_LEVEL)
set database $::env(BAD_DATABASE)
set report   $::env(BAD_ROUTE_REPORT)
set folder   $::env(BAD_FOLDER)

# Case, the session that judges it, the checks that must turn from pass to
# fail, and the change. A change to the database is written as a copy of it;
# one to the constraints or the router's report as a copy of that file.
set cases(ring_stop) {
  macro_unplaced layout {macro_status} {
    set_status [sram 0] UNPLACED
  }
  macro_outside layout {macro_inside} {
    move [sram 7] 0.480 0
  }
  macro_overlap layout {macro_overlap} {
    move [sram 6] -0.480 0
  }
  macro_off_track layout {macro_tracks} {
    move [sram 3] 0 -0.024
  }
  cell_supply_open layout {supply_pins} {
    open_pin [logic_cell] VDD
  }
  macro_supply_open layout {supply_pins} {
    open_pin [sram 2] VSS
  }
  macro_supply_unwired layout {macro_supply_shapes} {
    unwired_supply [sram 5] VDD
  }
  net_unrouted layout {routed_nets} {
    unroute [signal_net]
  }
  router_marker layout {router_violations} {
    add_marker
  }
  register_unclocked func-TT {unconstrained_func_TT} {
    open_pin [register] CLK
  }
  pattern_unmatched func-TT {sdc_matches_func_TT} {
    add_constraint {set_load 5 [get_ports {scan_out[*] no_such_port}]}
  }
  setup_negative func-TT {setup_func_TT} {
    add_constraint {set_clock_uncertainty -setup 400 [get_clocks clk]}
  }
  hold_negative shift-TT {hold_shift_TT} {
    add_constraint {set_clock_uncertainty -hold 300 [get_clocks clk]}
  }
}

# The top's stops are its macros. A stop moves in steps of 2.16 um, so that
# its pins stay on the tracks and its supply pins on the rails and vias, and
# only the check of the case fails: E2 north into the notch, inside the core's
# rectangle but outside the die's outline, and E1 south onto E0.
set cases(ostracod_arb) {
  stop_in_notch layout {macro_inside} {
    move [stop_instance u_stop5] 0 30.240
  }
  stop_overlap layout {macro_overlap} {
    move [stop_instance u_stop6] 0 -21.600
  }
  stop_off_track layout {macro_tracks} {
    move [stop_instance u_stop0] 0.024 0
  }
  stop_supply_open layout {supply_pins} {
    open_pin [stop_instance u_stop3] VDD
  }
  net_unrouted layout {routed_nets} {
    unroute [signal_net]
  }
  register_unclocked func-TT {unconstrained_func_TT} {
    open_pin [register] CLK
  }
  pattern_unmatched shift-TT {sdc_matches_shift_TT} {
    add_constraint {set_load 5 [get_ports {scan_out[*] no_such_port}]}
  }
  setup_negative func-TT {setup_func_TT} {
    add_constraint {set_clock_uncertainty -setup 400 [all_clocks]}
  }
  hold_negative func-TT {hold_func_TT} {
    add_constraint {set_clock_uncertainty -hold 300 [all_clocks]}
  }
}

# ============================================================================
# Objects
# ============================================================================
proc describe {text} {
  global description
  set description $text
}

proc sram {index} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams [list [[$inst getBBox] xMin] $inst]
    }
  }
  set found [lindex [lsort -integer -index 0 $srams] $index 1]
  if {$found eq ""} {
    error "no macro $index from the west"
  }
  return $found
}

proc stop_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# First cell by name whose master matches a pattern: a logic gate, a register
proc first_cell {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend names [list [$inst getName] $inst]
    }
  }
  if {![llength $names]} {
    error "no cell of $pattern"
  }
  lindex [lsort -index 0 $names] 0 1
}

proc logic_cell {} {
  first_cell NAND2*
}

proc register {} {
  first_cell SDFH*
}

# First signal net by name with a routed wire and three pins or more
proc signal_net {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"
        && [llength [$net getITerms]] >= 3} {
      lappend names [list [$net getName] $net]
    }
  }
  lindex [lsort -index 0 $names] 0 1
}

# ============================================================================
# Changes
# ============================================================================
proc set_status {inst status} {
  $inst setPlacementStatus $status
  describe "[$inst getName] set to $status"
}

# Moved by whole database units, with its placement status kept
proc move {inst dx dy} {
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [ord::microns_to_dbu $dx]}] [expr {$y + [ord::microns_to_dbu $dy]}]
  $inst setPlacementStatus $status
  describe "[$inst getName] moved by $dx $dy um"
}

proc open_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no connected pin $pin on [$inst getName]"
  }
  $iterm disconnect
  describe "[$inst getName]/$pin disconnected"
}

# The pin moved onto a supply net of its own kind that has no wire
proc unwired_supply {inst pin} {
  set iterm [$inst findITerm $pin]
  set kind  [[$iterm getNet] getSigType]
  set net   [odb::dbNet_create [ord::get_db_block] BAD_UNWIRED_$pin]
  $net setSpecial
  $net setSigType $kind
  $iterm disconnect
  $iterm connect $net
  describe "[$inst getName]/$pin on a new $kind net without wires"
}

proc unroute {net} {
  odb::dbWire_destroy [$net getWire]
  describe "wire of [$net getName] removed"
}

proc add_marker {} {
  global report folder case
  set channel [open $report]
  set text [read $channel]
  close $channel
  set channel [open $folder/$case.rpt w]
  puts -nonewline $channel $text
  puts $channel "violation type: Short"
  puts $channel "\tsrcs: net:bad_marker net:bad_marker_other"
  puts $channel "\tbbox = (10.0000, 10.0000) - (10.0200, 10.0200) on Layer M2"
  close $channel
  describe "one marker added to a copy of the router's report"
}

proc add_constraint {line} {
  global level mode folder case
  set channel [open constraints/${level}_$mode.sdc]
  set text [read $channel]
  close $channel
  set channel [open $folder/$case.sdc w]
  puts $channel $text
  puts $channel $line
  close $channel
  describe "the $mode constraints with '$line' added"
}

# ============================================================================
# Cases
# ============================================================================
file mkdir $folder
foreach {case session expected change} $cases($level) {
  set mode [lindex [split $session -] 0]
  set edits_database [regexp {sram|stop_instance|logic_cell|register|signal_net} $change]
  if {$edits_database} {
    read_db $database
  }
  eval $change
  if {$edits_database} {
    write_db $folder/$case.odb
    ord::clear
  }
  set channel [open $folder/$case.session w]
  puts $channel $session
  close $channel
  set channel [open $folder/$case.expect w]
  puts $channel "# $description"
  foreach name $expected {
    puts $channel $name
  }
  close $channel
  puts "$case: $description"
}
