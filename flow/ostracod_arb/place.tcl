# ============================================================================
# place.tcl  Placement, repair and legal placement of the top
# ============================================================================

source flow/ostracod_arb/setup.tcl
set started [clock seconds]

read_db  $build/floorplan.odb
read_sdc $func_sdc
set_kit_rc
set_routing_layers -signal M2-M7 -clock M2-M7

# The top's long wires run on M4 to M7 in the channels and on M7 over the
# stops, so signals are estimated on M6. The kit's mean, made for blocks of
# short wires, has 2.7 times the resistance and had every bus buffered for
# slew, with the buffers pushed off the stops into the channels.
set_wire_rc -signal -layer M6
plain_repairs

# ============================================================================
# Port buffers
# ============================================================================
# Every switching port gets a buffer of its own, so that no port drives or
# loads a stop's pin directly. Each buffer starts at its pin and holds that
# place through global placement: a vault buffer in the strip beside its stop,
# a link buffer in the south strip under its pin, the others at their edge.
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_L
buffer_ports -outputs

set block      [ord::get_db_block]
set die        [$block getDieArea]
set notch_x    [expr {[$die xMax] / 2}]
set notch_y    [expr {[$die yMax] / 2}]
set strip      [[[$block findInst u_stop0] getBBox] xMin]
set port_cells {}
set edges      {west {} east {} south {} north {} notch_west {} notch_south {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [llength [[$bterm getNet] getITerms]] != 1} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    dict lappend edges west [list $y $buffer $x $y]
  } elseif {[$box xMax] >= [$die xMax]} {
    dict lappend edges east [list $y $buffer $x $y]
  } elseif {[$box yMin] <= [$die yMin]} {
    dict lappend edges south [list $x $buffer $x $y]
  } elseif {[$box yMax] >= [$die yMax]} {
    dict lappend edges north [list $x $buffer $x $y]
  } elseif {[$box xMax] >= $notch_x} {
    dict lappend edges notch_west [list $y $buffer $x $y]
  } else {
    dict lappend edges notch_south [list $x $buffer $x $y]
  }
  lappend port_cells $buffer
  dict set buffer_port [$buffer getName] [$bterm getName]
  dict set buffer_port_of [$bterm getName] [$buffer getName]
}

# Neighbouring pins lie closer than a buffer's size, so the buffers of an
# edge stand in staggered lines: four, 0.9 um apart, across a side edge, and
# ten, a row apart, along the south edge and the notch, where the links' pins
# stand twice as dense.
set step_x [ord::microns_to_dbu 0.9]
set step_y [ord::microns_to_dbu 0.27]
set inset  [ord::microns_to_dbu 0.6]
dict for {edge pins} $edges {
  set rank 0
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin - buffer x y
    set depth [expr {$edge in {west east} ? $rank % 4 : $rank % 10}]
    switch $edge {
      west        { set x [expr {[$die xMin] + $inset + $depth * $step_x}] }
      east        { set x [expr {[$die xMax] - 2 * $inset - $depth * $step_x}] }
      south       { set y [expr {[$die yMin] + $inset + $depth * $step_y}] }
      north       { set y [expr {[$die yMax] - 2 * $inset - $depth * $step_y}] }
      notch_west  { set x [expr {$notch_x - 2 * $inset - $depth * $step_x}] }
      notch_south { set y [expr {$notch_y - 2 * $inset - $depth * $step_y}] }
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus FIRM
    incr rank
  }
}
puts "port buffers: [llength $port_cells] held at their pins"

# The west strip beside the stops is kept for the vault port buffers alone, so
# that no repeater of a bus over W0 or W1 is pushed into it.
set strip_region [odb::dbRegion_create $block west_vault_strip]
$strip_region setRegionType EXCLUSIVE
foreach position {0 1 2 3 4} {
  set box [[$block findInst u_stop$position] getBBox]
  odb::dbBox_create $strip_region 0 [$box yMin] [$box xMin] [$box yMax]
}
set strip_group [odb::dbGroup_create $strip_region west_vault_strip]
foreach buffer $port_cells {
  lassign [$buffer getLocation] x y
  if {$x < $strip && [string match vault* [dict get $buffer_port [$buffer getName]]]} {
    $strip_group addInst $buffer
  }
}

# ============================================================================
# Top-level region
# ============================================================================
# During global placement the top's own logic is held in W2, between W1 and W3
# and west of the column channel, so that every host bus is at most two slots
# long and the channels stay free for the buses. Within W2 each link's skid
# buffers stand above the link's own quarter of the south edge, so that the
# link bus climbs straight on M7 over W0 and W1. The rest of links 1 to 3
# stands at W2's northeast corner: links 1 and 2 serve W3 to W5 from there,
# and the host sides of E0 to E2 leave it east under the notch, where the
# channels above E0 and E1 carry the W1 vault buses. The regions are removed
# before the repeaters of the hop and host wires are added.
set w2_low   [[[$block findInst u_stop1] getBBox] yMax]
set w2_high  [[[$block findInst u_stop2] getBBox] yMin]
set w2_west  [[[$block findInst u_stop2] getBBox] xMin]
set w2_east  [[[$block findInst u_stop2] getBBox] xMax]
set quarter  [expr {($w2_east - $w2_west) / 4}]
set skid_top [expr {$w2_low + [ord::microns_to_dbu 30]}]
set regions  {}
proc add_region {name boxes} {
  global block regions
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  lappend regions $region $group
  return $group
}
for {set link 0} {$link < 4} {incr link} {
  set skid($link) [add_region link${link}_skids [list [list \
    [expr {$w2_west + $link * $quarter}] $w2_low [expr {$w2_west + ($link + 1) * $quarter}] $skid_top]]]
}
set east_links [add_region east_links [list [list [expr {$w2_east - 2 * $quarter}] \
  [expr {$w2_high - [ord::microns_to_dbu 70]}] $w2_east $w2_high]]]
set top_logic  [add_region top_logic [list [list 0 $w2_low $w2_east $w2_high]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "NONE"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_(ingress(\d)\.u_port|egress(\d)\.u_output)\.} $name -> - in_link out_link]} {
    $skid([expr {$in_link ne "" ? $in_link : $out_link}]) addInst $inst
  } elseif {[regexp {^u_(ingress|egress)[123]\.} $name]} {
    $east_links addInst $inst
  } else {
    $top_logic addInst $inst
  }
}
foreach {region group} $regions {
  puts [format "region     %-14s %5d cells" [$group getName] [llength [$group getInsts]]]
}

# ============================================================================
# Global placement
# ============================================================================
# Timing-driven placement weights nets but adds no buffers, since those would
# stay outside the region.
global_placement -timing_driven -routability_driven -density 0.60 -keep_resize_below_overflow 0
foreach {region group} $regions {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
foreach buffer $port_cells {
  $buffer setPlacementStatus PLACED
}

# ============================================================================
# Scan chains
# ============================================================================
# Chain c leaves the two chains of stop c >> 1 through a lockup latch on the
# stop's clock and runs on through an equal share of the top's flops to
# scan_out[c], as the interface specification fixes. The shares follow a
# serpentine through bands of the core, the clk flops first, then the cfg_clk
# flops, whose branch runs through the divider's test clock mux. The
# divide-by-2 register comes last on the last chain: its output is the
# divided clock, so only the scan output port may read it. A lockup latch on
# the clock of the flop before it stands at every change of branch.
set band       [ord::microns_to_dbu 5.4]
set branch_of  {}
foreach cell [all_registers -clock cfg_clk -cells] {
  dict set branch_of [get_full_name $cell] cfg_clk
}
set ordered {clk {} cfg_clk {} divider {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match {u_divider.divider_state*} [$inst getName]]} {
    dict set branch_of [$inst getName] divider
  }
  lassign [$inst getLocation] x y
  set row    [expr {$y / $band}]
  set branch [expr {[dict exists $branch_of [$inst getName]] ? [dict get $branch_of [$inst getName]] : "clk"}]
  dict lappend ordered $branch [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set flops {}
foreach branch {clk cfg_clk divider} {
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $ordered $branch]]] {
    lappend flops [lindex $entry 2]
  }
}
proc branch {inst} {
  global branch_of
  expr {[dict exists $branch_of [$inst getName]] ? [dict get $branch_of [$inst getName]] : "clk"}
}

set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
proc add_lockup_latch {name input clock_net place} {
  global block latch_master
  set latch  [odb::dbInst_create $block $latch_master $name]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm D]   connect $input
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q]   connect $output
  $latch setLocation {*}[$place getLocation]
  $latch setPlacementStatus PLACED
  return $output
}

set count  [llength $flops]
set chains 16
for {set chain 0} {$chain < $chains} {incr chain} {
  set stop  [$block findInst u_stop[expr {$chain >> 1}]]
  set head  [[$stop findITerm "scan_out\[[expr {2 * ($chain % 2) + 1}]\]"] getNet]
  set tail  [scan_chain_tail [$block findBTerm "scan_out\[$chain\]"]]
  set first [expr {$chain * $count / $chains}]
  set last  [expr {($chain + 1) * $count / $chains - 1}]
  $tail disconnect

  set shift [add_lockup_latch u_scan_lockup_stop$chain $head [[$stop findITerm clk] getNet] [lindex $flops $first]]
  for {set index $first} {$index <= $last} {incr index} {
    set inst [lindex $flops $index]
    if {$index > $first} {
      set previous [lindex $flops [expr {$index - 1}]]
      if {[branch $inst] ne [branch $previous]} {
        set shift [add_lockup_latch u_scan_lockup_[branch $inst]$chain $shift [[$previous findITerm CLK] getNet] $inst]
      }
    }
    [$inst findITerm SI] connect $shift
    set output [$inst findITerm QN]
    set shift  [$output getNet]
    if {$shift eq "NULL"} {
      set shift [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $shift
    }
  }
  $tail connect $shift
  puts "scan chain $chain: stop [$stop getName], [expr {$last - $first + 1}] top flops"
}

# ============================================================================
# Bus repeaters
# ============================================================================
# A repeater is put on every long bus wire where the planned route turns or
# crosses a channel, so that each leg runs straight: a link over W0 and W1
# at its pin's x, with the repeater in the channel between them; the host
# sides of W0 and W5 likewise in the channel they cross; the host sides of E0
# and E1 under the notch, from where they drop on M7 over E2 to their pins;
# and the W1 vault buses at the west end of the channels below and above E1,
# from where they run east to their pins; and the notch hop over the west
# column, clear of the 12 um channel along the notch. Repair sizes these
# repeaters and adds others along the legs.
set repeater_cell BUFx12f_ASAP7_75t_L
proc box_centre {box} {
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc stop_box {position} {
  [[ord::get_db_block] findInst u_stop$position] getBBox
}

# Repeater on the wire of a stop's pin at {x y}: before the pin if the top
# drives it, behind it if the stop does
proc repeat_stop_pin {iterm x y} {
  global repeater_cell
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      return 0
    }
  }
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {[$iterm isOutputSignal]} {
    if {[llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0} {
      return 0
    }
    insert_buffer -buffer_cell $repeater_cell -net [get_nets -of_objects $pin] -location [list $x $y] \
      -buffer_name bus_repeater -net_name bus_wire
  } else {
    insert_buffer -buffer_cell $repeater_cell -load_pins $pin -location [list $x $y] \
      -buffer_name bus_repeater -net_name bus_wire
  }
  return 1
}

set channel_a [expr {([lindex [box_centre [stop_box 0]] 1] + [lindex [box_centre [stop_box 1]] 1]) / 2}]
set channel_b [expr {([lindex [box_centre [stop_box 6]] 1] + [lindex [box_centre [stop_box 5]] 1]) / 2}]
set w3_w4     [expr {([lindex [box_centre [stop_box 2]] 1] + [lindex [box_centre [stop_box 3]] 1]) / 2}]
set notch_low [ord::dbu_to_microns [[stop_box 5] yMax]]
set notch_mid [expr {($notch_low + [ord::dbu_to_microns [[$block getDieArea] yMax]] / 2) / 2}]
set repeated  [dict create]

# Host sides: W0 in the channel between W0 and W1, W5 in the channel between
# W3 and W4, E0 and E1 under the notch. The legs that E0 and E1 drive north
# over one or two stops to the notch are driven by a repeater at the stop's
# pin too: in run ostracod_arb-07 the stop's own port driver gave 392 ps of
# slew at the far repeater of E0's 219 um leg at sign-off.
# E0's legs, which cross E1 and E2, get a third repeater in the channel
# between them: in run ostracod_arb-08 a 200 um leg over both stops read
# 356 ps at sign-off with a repeater cell at each end. A repeater put on a
# stop's output net goes next to the stop's driver, so those are put from the
# far end inwards; one put at a stop's input pin goes next to the pin.
foreach {position y} [list 0 $channel_a 4 $w3_w4 6 $notch_mid 7 $notch_mid] {
  set box [stop_box $position]
  foreach iterm [[$block findInst u_stop$position] getITerms] {
    if {![string match host_* [[$iterm getMTerm] getName]]} {
      continue
    }
    lassign [box_centre [$iterm getBBox]] x pin_y
    set placed [repeat_stop_pin $iterm $x $y]
    dict incr repeated host $placed
    if {$placed && $position == 7} {
      dict incr repeated host_channel [repeat_stop_pin $iterm $x $channel_b]
    }
    if {$placed && $position in {6 7} && [$iterm isOutputSignal]} {
      set outside [expr {$pin_y > [ord::dbu_to_microns [$box yMax]] - 1.0 ? $pin_y + 1.0 : $pin_y - 1.0}]
      dict incr repeated host_pin_side [repeat_stop_pin $iterm $x $outside]
    }
  }
}

# The notch hop runs on M7 over W5, W4 and W3, each wire at its W5 pin's x,
# and east along the north of W2 into the strip under the notch
set w2_north [expr {[ord::dbu_to_microns [[stop_box 2] yMin]] - 8.0}]
foreach iterm [[$block findInst u_stop4] getITerms] {
  if {[regexp {^ring_(cw_out|ccw_in)_} [[$iterm getMTerm] getName]]} {
    lassign [box_centre [$iterm getBBox]] x
    dict incr repeated notch_hop [repeat_stop_pin $iterm $x $w2_north]
  }
}

# W1's vault buses at the west end of their channels, each on the y of its pin.
# The input legs, about 200 um along the channel from the east edge, get a
# repeater half way too: from a port buffer sized by repair, the whole leg
# read 325 ps of slew at sign-off in run ostracod_arb-07. As repeater cells,
# the port buffers (runs ostracod_arb-08a to 09b) made these inputs so fast at
# the fast corner that the routed repair put chains of hold buffers on them,
# and W1's vault inputs missed 869.5 ps by up to 34 ps.
set east_edge [ord::dbu_to_microns [[stop_box 6] xMin]]
foreach {port vault} {0 2 1 3} {
  foreach iterm [[$block findInst u_stop1] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string first vault${port}_ $name] != 0} {
      continue
    }
    set port_name [string cat vault${vault}_ [string range $name 7 end]]
    set bterm [$block findBTerm $port_name]
    lassign [box_centre [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]] - y
    set placed [repeat_stop_pin $iterm [expr {$east_edge + 2.0}] $y]
    dict incr repeated vault $placed
    if {$placed && [$bterm getIoType] eq "INPUT" && [dict exists $buffer_port_of $port_name]} {
      set leg [[[$block findInst [dict get $buffer_port_of $port_name]] findITerm Y] getNet]
      set mid [expr {($east_edge + 2.0 + [ord::dbu_to_microns [[$block getDieArea] xMax]]) / 2}]
      insert_buffer -buffer_cell $repeater_cell -net [get_nets [$leg getName]] -location [list $mid $y] \
        -buffer_name bus_repeater -net_name bus_wire
      dict incr repeated vault_mid
    }
  }
}

# Links in the channel between W0 and W1, each at its pin's x. The leg over
# W0 between a link's port buffer and its repeater is driven by a repeater
# cell at both ends and kept as laid: repair had put weak buffers on it, a
# BUFx3 port buffer at 321 ps of slew and a BUFx2 of 150 ps on the worst
# link paths of the routed top.
set leg_nets {}
foreach bterm [$block getBTerms] {
  if {![string match link* [$bterm getName]] || ![dict exists $buffer_port_of [$bterm getName]]} {
    continue
  }
  set buffer [$block findInst [dict get $buffer_port_of [$bterm getName]]]
  lassign [box_centre [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]] x
  if {[$bterm getIoType] eq "INPUT"} {
    set net [[$buffer findITerm Y] getNet]
    if {[llength [$net getITerms]] < 2} {
      continue
    }
    insert_buffer -buffer_cell $repeater_cell -net [get_nets [$net getName]] -location [list $x $channel_a] \
      -buffer_name bus_repeater -net_name bus_wire
    $buffer swapMaster [[ord::get_db] findMaster $repeater_cell]
    set_dont_touch [get_cells [$buffer getName]]
    lappend leg_nets [[$buffer findITerm Y] getNet]
  } else {
    insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins [$buffer getName]/A] \
      -location [list $x $channel_a] -buffer_name bus_repeater -net_name bus_wire
    lappend leg_nets [[$buffer findITerm A] getNet]
  }
  dict incr repeated link
}
foreach net $leg_nets {
  set_dont_touch [get_nets [$net getName]]
}
puts "bus repeaters: [join [lmap {kind count} $repeated {string cat $kind " " $count}] {, }]"

# Repair would take the planned repeaters out or move them off the planned
# route, so they keep their place and their size, which drives 250 um of M7.
foreach inst [$block getInsts] {
  if {[string match bus_repeater* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# ============================================================================
# Repair and legal placement
# ============================================================================
# The scan enable is held by case analysis in the functional constraints, so
# its tree is built on request.
estimate_parasitics -placement
repair_design {*}[tool_options repair_design]

# Hops of 200 to 550 um and the host and link buses cross W2 and the channels.
# The placer could not buffer them while the region held the logic, so their
# repeaters are sized for timing here.
set design_wns [sta::worst_slack -max]
set design_tns [sta::total_negative_slack -max]
repair_timing -setup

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

# Utilization over the notched outline: all cells and stops, and the top's own
# cells over the area that the stops leave free
set outline    [lmap point [[$block getDieAreaPolygon] getPoints] { lmap value $point { ord::dbu_to_microns $value } }]
set die_area   0.0
foreach point $outline next [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
  set die_area [expr {$die_area + ([lindex $point 0] * [lindex $next 1] - [lindex $next 0] * [lindex $point 1]) / 2}]
}
set die_area   [expr {abs($die_area)}]
set stop_area  0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set stop_area [expr {$stop_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set figures [open $build/place.figures a]
foreach {key value} [list \
    design_wns_ps       [format %.1f $design_wns] \
    design_tns_ps       [format %.1f $design_tns] \
    die_area_um2        [format %.1f $die_area] \
    die_utilization_pct [format %.1f [expr {100 * ($stop_area + $cell_area) / $die_area}]] \
    top_utilization_pct [format %.1f [expr {100 * $cell_area / ($die_area - $stop_area)}]]] {
  puts "place $key $value"
  puts $figures "place $key $value"
}
close $figures

write_db  $build/place.odb
write_def $build/place.def

# ============================================================================
# Congestion
# ============================================================================
global_route -allow_congestion -verbose -congestion_report_file $build/place_congestion.rpt
