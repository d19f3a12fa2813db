# ============================================================================
# check_floorplan.tcl  Placed layout held to floorplan and scan targets
# ============================================================================

set level          $::env(CHECK_LEVEL)
set placed         $::env(CHECK_PLACED)
set stop_floorplan $::env(CHECK_STOP_FLOORPLAN)
set report_file    $::env(CHECK_REPORT)

# Kit grid and the stop's outline steps
set site        0.054
set row         0.27
set stop_step_x 0.432
set stop_step_y 2.16

# Targets of the specification and the plan
set utilization 0.62
set channel_max 12.0
set sram_master fakeregfile_128x64
set sram_gap    16.2

# ============================================================================
# Results
# ============================================================================
set report  [open $report_file w]
set checked 0
set failed  0

proc emit {line} {
  global report
  puts $line
  puts $report $line
  flush $report
}

# One line per check. The script returns {pass text}. An error inside it is a
# failure, so that a figure which can't be measured never passes.
proc check {name script} {
  global checked failed
  set code [catch {uplevel 1 $script} outcome]
  if {$code == 1} {
    set outcome [list 0 "not measured: [lindex [split $outcome \n] 0]"]
  }
  lassign $outcome pass text
  incr checked
  if {!$pass} {
    incr failed
  }
  emit [format "%-4s  %-26s  %s" [expr {$pass ? "PASS" : "FAIL"}] $name $text]
}

proc finish {} {
  global level checked failed report
  emit "$level: $checked checks, $failed failed"
  close $report
  exit [expr {$failed > 0 || $checked == 0}]
}

# ============================================================================
# Units, limits and flow settings
# ============================================================================
proc load {file} {
  if {![file exists $file]} {
    error "$file does not exist"
  }
  if {[[ord::get_db] getChip] ne "NULL"} {
    ord::clear
  }
  read_db $file
  set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [ord::get_db_block]
}

proc microns {dbu} {
  expr {double($dbu) / $::dbu}
}

proc fmt {dbu} {
  format %.3f [microns $dbu]
}

proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc file_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# A quoted value of the locked sign-off limits
proc limit {level name} {
  set file signoff/$level.limits.toml
  if {![regexp -line "^$name\\s*=\\s*\"(\[^\"\]+)\"" [file_text $file] -> value]} {
    error "$name is not in $file"
  }
  return $value
}

# A numeric option of a flow script, as the flow passes it
proc flow_option {file option} {
  if {![regexp -- "$option\\s+(\[0-9.\]+)" [file_text $file] -> value]} {
    error "$option is not set in $file"
  }
  return $value
}

proc routing_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  $layer getRoutingLevel
}

proc level_name {level} {
  [[ord::get_db_tech] findRoutingLayer $level] getName
}

# Top routing level of a special wire or via
proc sbox_level {box} {
  if {![$box isVia]} {
    return [[$box getTechLayer] getRoutingLevel]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  [$via getTopLayer] getRoutingLevel
}

# ============================================================================
# Geometry
# ============================================================================
proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Gaps between two rectangles in x and y, zero where they overlap
proc separation {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  list [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}] [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
}

proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {max(0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0, min($ay1, $by1) - max($ay0, $by0))}
}

# True when the rectangles together cover the area, tested cell by cell on
# the grid of their edges
proc covers {rectangles area} {
  lassign $area x0 y0 x1 y1
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach rectangle $rectangles {
    lassign $rectangle rx0 ry0 rx1 ry1
    foreach x [list $rx0 $rx1] {
      if {$x > $x0 && $x < $x1} {
        lappend xs $x
      }
    }
    foreach y [list $ry0 $ry1] {
      if {$y > $y0 && $y < $y1} {
        lappend ys $y
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      set inside 0
      foreach rectangle $rectangles {
        lassign $rectangle rx0 ry0 rx1 ry1
        if {$x > $rx0 && $x < $rx1 && $y > $ry0 && $y < $ry1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return 0
      }
    }
  }
  return 1
}

# Outline edges as {name axis coordinate low high}. A vertical edge has axis x.
# Edges off the bounding box are the notch's.
proc outline_edges {} {
  set block  [ord::get_db_block]
  set die    [$block getDieArea]
  set points [[$block getDieAreaPolygon] getPoints]
  set edges  {}
  foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $point px py
    lassign $next nx ny
    if {$px == $nx && $py != $ny} {
      set name [expr {$px == [$die xMin] ? "west" : ($px == [$die xMax] ? "east" : "notch west")}]
      lappend edges [list $name x $px [expr {min($py, $ny)}] [expr {max($py, $ny)}]]
    } elseif {$py == $ny && $px != $nx} {
      set name [expr {$py == [$die yMin] ? "south" : ($py == [$die yMax] ? "north" : "notch south")}]
      lappend edges [list $name y $py [expr {min($px, $nx)}] [expr {max($px, $nx)}]]
    }
  }
  return $edges
}

# ============================================================================
# Pins
# ============================================================================
# Edge, position along it (dbu) and layers of a port's pin
proc pin_place {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {![llength $layers]} {
    return [list unplaced 0 {}]
  }
  set box [$bterm getBBox]
  set cx  [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy  [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach edge $::edges {
    lassign $edge name axis coordinate low high
    if {$axis eq "x" && [$box xMin] <= $coordinate && [$box xMax] >= $coordinate && $cy >= $low && $cy <= $high} {
      return [list $name $cy [lsort -unique $layers]]
    }
    if {$axis eq "y" && [$box yMin] <= $coordinate && [$box yMax] >= $coordinate && $cx >= $low && $cx <= $high} {
      return [list $name $cx [lsort -unique $layers]]
    }
  }
  list inside 0 [lsort -unique $layers]
}

proc signal_bterms {} {
  set bterms {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend bterms $bterm
    }
  }
  return $bterms
}

# Places of the signal ports that match the patterns, each port claimed by
# one group for the check that every port is placed by the plan
proc group_pins {group patterns} {
  global claimed
  set pins {}
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict set pins $name [pin_place $bterm]
        dict lappend claimed $name $group
        break
      }
    }
  }
  return $pins
}

# Pins off the edge or layers, and the span of the others along the edge
proc pin_spread {pins edge layers} {
  set strays {}
  set low  {}
  set high {}
  dict for {name place} $pins {
    lassign $place pin_edge along pin_layers
    set wrong_layer 0
    foreach layer $pin_layers {
      if {$layer ni $layers} {
        set wrong_layer 1
      }
    }
    if {$pin_edge ne $edge || $wrong_layer} {
      lappend strays "$name ($pin_edge [join $pin_layers /])"
      continue
    }
    set low  [expr {$low  eq "" ? $along : min($low, $along)}]
    set high [expr {$high eq "" ? $along : max($high, $along)}]
  }
  list $strays $low $high
}

proc strays_text {strays} {
  if {![llength $strays]} {
    return ""
  }
  return "; [llength $strays] off target, first [lindex $strays 0]"
}

proc check_all_placed {} {
  check "pins all placed" {
    set ports    [signal_bterms]
    set unplaced {}
    set orphans  {}
    foreach bterm $ports {
      set name [$bterm getName]
      if {[lindex [pin_place $bterm] 0] in {unplaced inside}} {
        lappend unplaced $name
      }
      if {![dict exists $::claimed $name] || [llength [dict get $::claimed $name]] != 1} {
        lappend orphans $name
      }
    }
    set text "[llength $ports] signal ports, [llength $unplaced] off the outline, [llength $orphans] in no plan group or in two"
    if {[llength $unplaced]} {
      append text ", first off [lindex $unplaced 0]"
    }
    if {[llength $orphans]} {
      append text ", first outside [lindex $orphans 0]"
    }
    list [expr {![llength $unplaced] && ![llength $orphans]}] $text
  }
}

proc check_supply_pins {level} {
  check "supply pins" {
    set layer [limit $level top_supply_layer]
    set text  {}
    set pass  1
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set layers {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict incr layers [[$box getTechLayer] getName]
        }
      }
      if {[dict keys $layers] ne [list $layer]} {
        set pass 0
      }
      set shapes {}
      dict for {name count} $layers {
        lappend shapes "$name $count"
      }
      lappend text "[$bterm getName] [join $shapes {, }]"
    }
    if {![llength $text]} {
      error "no supply ports"
    }
    list $pass "[join $text {; }] (target $layer only)"
  }
}

# No standard cell inside the halo that the flow's tap insertion keeps
# around each macro
proc check_keep_out {name macros file} {
  check $name {
    set halo_x [ord::microns_to_dbu [flow_option $file -halo_width_x]]
    set halo_y [ord::microns_to_dbu [flow_option $file -halo_width_y]]
    set boxes  [lmap inst $macros {box_list [$inst getBBox]}]
    set inside 0
    set nearest_x 1e12
    set nearest_y 1e12
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set cell [box_list [$inst getBBox]]
      foreach box $boxes {
        lassign [separation $box $cell] dx dy
        if {$dx < $halo_x && $dy < $halo_y} {
          incr inside
        }
        if {$dy < $halo_y} {
          set nearest_x [expr {min($nearest_x, $dx)}]
        }
        if {$dx < $halo_x} {
          set nearest_y [expr {min($nearest_y, $dy)}]
        }
      }
    }
    if {![llength $boxes]} {
      error "no macros"
    }
    list [expr {$inside == 0}] "$inside cells inside the [fmt $halo_x] x [fmt $halo_y] um halo of $file, nearest [fmt $nearest_x] um in x and [fmt $nearest_y] um in y"
  }
}

# The routing layer setting stored in the database, and every pin and grid
# shape, up to the level's top layer
proc check_routing_layers {level} {
  check "routing layers" {
    set top_name   [limit $level top_layer]
    set block      [ord::get_db_block]
    set top        [routing_level $top_name]
    set signal_max [$block getMaxRoutingLayer]
    set clock_max  [$block getMaxLayerForClock]
    if {$signal_max <= 0} {
      error "the database holds no routing layer setting"
    }
    set pin_max 0
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set pin_max [expr {max($pin_max, [[$box getTechLayer] getRoutingLevel])}]
        }
      }
    }
    set grid_max 0
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set grid_max [expr {max($grid_max, [sbox_level $box])}]
        }
      }
    }
    set text "signal [level_name [$block getMinRoutingLayer]]-[level_name $signal_max], clock [level_name [$block getMinLayerForClock]]-[level_name $clock_max], pins up to [level_name $pin_max], grid up to [level_name $grid_max] (target M1-$top_name)"
    list [expr {$signal_max == $top && $clock_max <= $top && $pin_max <= $top && $grid_max <= $top}] $text
  }
}

# ============================================================================
# Scan
# ============================================================================
# The slow corner's register cells, to tell flops and latches by their function
proc read_register_libraries {} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach vt {LVT SLVT} {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_2*.lib*]] {
      read_liberty $file
    }
  }
}

proc register_instances {kind} {
  set names {}
  foreach cell [all_registers $kind -cells] {
    dict set names [[sta::sta_to_db_inst $cell] getName] 1
  }
  return $names
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}

# A cell with one signal input and one signal output passes the shifted bit on
proc pass_through {inst} {
  global pass_masters
  set master [$inst getMaster]
  set name   [$master getName]
  if {![dict exists $pass_masters $name]} {
    set inputs  0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT  { incr inputs }
        OUTPUT { incr outputs }
      }
    }
    dict set pass_masters $name [expr {![$master isBlock] && $inputs == 1 && $outputs == 1}]
  }
  dict get $pass_masters $name
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Next chain stages reached from the nets through buffers and inverters: a scan
# flop's SI, a latch's D, a stop's scan_in or a scan_out port
proc chain_successors {nets} {
  global flops latches
  set found {}
  set seen  {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set name [$inst getName]
      if {[[$inst getMaster] getName] eq "ring_stop"} {
        if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          lappend found [list stop $inst $index]
        }
      } elseif {[dict exists $flops $name]} {
        if {$pin eq "SI"} {
          lappend found [list flop $inst]
        }
      } elseif {[dict exists $latches $name]} {
        if {$pin eq "D"} {
          lappend found [list latch $inst]
        }
      } elseif {[pass_through $inst]} {
        lappend nets {*}[output_nets $inst]
      }
    }
  }
  return $found
}

proc stage_name {stage} {
  lassign $stage kind object index
  switch $kind {
    port    { return "port [$object getName]" }
    stop    { return "[$object getName]/scan_in\[$index\]" }
    default { return [$object getName] }
  }
}

# Stages of chain c from scan_in[c] to scan_out[c], as {kind name ?chain?}
proc walk_chain {chain} {
  set block [ord::get_db_block]
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    error "no scan_in\[$chain\] net"
  }
  set nets    [list [$start getNet]]
  set stages  {}
  set visited {}
  while {1} {
    set next [chain_successors $nets]
    if {[llength $next] == 0} {
      error "chain $chain ends after [llength $stages] stages without reaching scan_out\[$chain\]"
    }
    if {[llength $next] > 1} {
      error "chain $chain forks after [llength $stages] stages into [join [lmap stage $next {stage_name $stage}] {, }]"
    }
    lassign [lindex $next 0] kind object index
    switch $kind {
      port {
        if {[$object getName] ne "scan_out\[$chain\]"} {
          error "chain $chain ends on [$object getName]"
        }
        return $stages
      }
      stop {
        lappend stages [list stop [$object getName] $index]
        set nets [list [[$object findITerm "scan_out\[$index\]"] getNet]]
        if {[lindex $nets 0] eq "NULL"} {
          error "chain $chain stops at [$object getName]/scan_out\[$index\]"
        }
      }
      default {
        set name [$object getName]
        if {[dict exists $visited $name]} {
          error "chain $chain loops at $name"
        }
        dict set visited $name 1
        lappend stages [list $kind $name]
        set nets [output_nets $object]
      }
    }
  }
}

# Port behind a net through buffers and inverters, or the cell that drives it
proc driving_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "nothing"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "nothing"
    }
    if {![pass_through $driver]} {
      return "[$driver getName] ([[$driver getMaster] getName])"
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return "a buffer chain deeper than 64"
}

# Flops, scan enables and chains. At the top, chain c runs through a share of
# the top's flops, a lockup latch where it changes to the stop's clock tree,
# and chains 2(c mod 2) and 2(c mod 2)+1 of the stop at ring position c >> 1.
proc check_scan {chain_count with_stops} {
  global flops latches pass_masters
  set block        [ord::get_db_block]
  set pass_masters {}
  read_register_libraries
  set flops   [register_instances -edge_triggered]
  set latches [register_instances -level_sensitive]

  check "flip flops" {
    set plain {}
    dict for {name -} $flops {
      if {![is_scan_flop [$block findInst $name]]} {
        lappend plain $name
      }
    }
    if {![dict size $flops]} {
      error "no flip-flops found"
    }
    set text "[dict size $flops] flip-flops, [expr {[dict size $flops] - [llength $plain]}] scan flops"
    if {[llength $plain]} {
      append text ", first without scan [lindex $plain 0] ([[[$block findInst [lindex $plain 0]] getMaster] getName])"
    }
    list [expr {![llength $plain]}] $text
  }

  check "scan enable" {
    set sources {}
    set others  0
    dict for {name -} $flops {
      set inst [$block findInst $name]
      if {![is_scan_flop $inst]} {
        continue
      }
      set net [[$inst findITerm SE] getNet]
      if {![dict exists $sources $net]} {
        dict set sources $net [driving_port $net]
      }
      if {[dict get $sources $net] ne "scan_en"} {
        incr others
        set example "$name from [dict get $sources $net]"
      }
    }
    set text "[dict size $sources] enable nets, $others scan flops not enabled by scan_en"
    if {$others} {
      append text ", first $example"
    }
    list [expr {$others == 0 && [dict size $sources] > 0}] $text
  }

  set chains {}
  set broken {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[catch {walk_chain $chain} stages]} {
      lappend broken $stages
    } else {
      dict set chains $chain $stages
    }
  }

  check "scan chains" {
    set ports 0
    foreach bterm [$block getBTerms] {
      if {[regexp {^scan_(in|out)\[\d+\]$} [$bterm getName]]} {
        incr ports
      }
    }
    set lengths {}
    set order   {}
    dict for {chain stages} $chains {
      set own 0
      set entered {}
      # The top's flops follow the chain's two stop chains
      foreach stage $stages {
        lassign $stage kind name index
        if {$kind eq "flop"} {
          incr own
          if {$with_stops && [llength $entered] < 2} {
            lappend order "chain $chain has top flops ahead of its stops"
          }
        } elseif {$kind eq "stop"} {
          lappend entered [list $name $index]
        }
      }
      lappend lengths $own
      set last_stop [lsearch -index 0 -all $stages stop]
      set last_stop [lindex $last_stop end]
      if {$with_stops && $own > 0 && $last_stop ne "" && $last_stop + 1 < [llength $stages]} {
        set after [lindex $stages $last_stop+1]
        if {[lindex $after 0] ne "latch"} {
          lappend order "chain $chain leaves its stop into [lindex $after 1], not a lockup latch"
        }
      }
      if {$with_stops} {
        set position [expr {$chain >> 1}]
        set first    [expr {2 * ($chain % 2)}]
        set expected [list [list u_stop$position $first] [list u_stop$position [expr {$first + 1}]]]
        if {$entered ne $expected} {
          lappend order "chain $chain passes [join [lmap stop $entered {join $stop /}] {, }] instead of [join [lmap stop $expected {join $stop /}] {, }]"
        }
      }
    }
    set pass [expr {[dict size $chains] == $chain_count && $ports == 2 * $chain_count && ![llength $order]}]
    set text "[dict size $chains] of $chain_count chains complete, $ports scan ports"
    if {[llength $lengths]} {
      set low  [tcl::mathfunc::min {*}$lengths]
      set high [tcl::mathfunc::max {*}$lengths]
      append text ", [expr {$with_stops ? "top flops" : "flops"}] per chain $low to $high"
      if {$high - $low > 1} {
        set pass 0
        append text " (unbalanced)"
      }
    }
    if {[llength $broken]} {
      append text "; [lindex $broken 0]"
    }
    if {[llength $order]} {
      append text "; [lindex $order 0]"
    }
    list $pass $text
  }

  check "scan flops on chains" {
    set on_chain {}
    set latch_count 0
    dict for {chain stages} $chains {
      foreach stage $stages {
        lassign $stage kind name
        if {$kind eq "flop"} {
          dict incr on_chain $name
        } elseif {$kind eq "latch"} {
          incr latch_count
        }
      }
    }
    set scan 0
    set missing {}
    dict for {name -} $flops {
      if {[is_scan_flop [$block findInst $name]]} {
        incr scan
        if {![dict exists $on_chain $name]} {
          lappend missing $name
        }
      }
    }
    set text "[dict size $on_chain] of $scan scan flops on complete chains, $latch_count lockup latches"
    if {[llength $missing]} {
      append text ", first missing [lindex $missing 0]"
    }
    list [expr {![llength $missing] && $scan > 0}] $text
  }
}

# ============================================================================
# Starting utilization of the stop
# ============================================================================
# Taken on the floorplan database, as the outline was sized: cells after the
# scan swap and the SRAMs over the core. Taps and tie cells are left out,
# because the flow adds them after it sizes the outline.
proc start_figures {file} {
  set block [load $file]
  set cells 0.0
  set srams 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {[$master isBlock]} {
      set srams [expr {$srams + [master_area $master]}]
    } elseif {![string match CORE_WELLTAP* $type] && ![string match CORE_TIE* $type] && ![string match ENDCAP* $type]} {
      set cells [expr {$cells + [master_area $master]}]
    }
  }
  set core   [$block getCoreArea]
  set width  [microns [$core dx]]
  set height [microns [$core dy]]
  set die    [$block getDieArea]
  set size   [list [$die dx] [$die dy]]
  ord::clear
  dict create cells $cells srams $srams width $width height $height size $size
}

# The outline solves w x h = (cells + SRAMs) / 0.62 and is then rounded to the
# stop's steps, so the utilization may stray by the rounding of each side.
proc start_utilization_check {start} {
  global utilization stop_step_x stop_step_y
  set value     [expr {([dict get $start cells] + [dict get $start srams]) / ([dict get $start width] * [dict get $start height])}]
  set tolerance [expr {$utilization * ($stop_step_x / 2 / [dict get $start width] + $stop_step_y / 2 / [dict get $start height])}]
  set text [format "%.2f%% = (%.1f cells + %.1f SRAMs) / %.1f um2 core (target %.0f%% +- %.2f)" \
    [expr {100 * $value}] [dict get $start cells] [dict get $start srams] \
    [expr {[dict get $start width] * [dict get $start height]}] [expr {100 * $utilization}] [expr {100 * $tolerance}]]
  list [expr {abs($value - $utilization) <= $tolerance}] $text
}

# ============================================================================
# Ring stop
# ============================================================================
proc check_stop {} {
  global placed stop_floorplan site row sram_master sram_gap edges claimed

  set start {}
  check "start utilization" {
    set start [start_figures $stop_floorplan]
    start_utilization_check $start
  }

  set block [load $placed]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set edges [outline_edges]
  set claimed {}

  # --------------------------------------------------------------------------
  # SRAM row
  # --------------------------------------------------------------------------
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend srams $inst
    }
  }

  check "SRAM count" {
    set fixed 0
    foreach inst $srams {
      if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        incr fixed
      }
    }
    list [expr {[llength $srams] == 8 && $fixed == 8}] "[llength $srams] $sram_master, $fixed fixed (target 8 fixed)"
  }

  check "SRAM row" {
    set rows  [lsort -unique [lmap inst $srams {[$inst getBBox] yMin}]]
    set spans [lsort -integer -index 0 [lmap inst $srams {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
    set overlaps 0
    for {set index 1} {$index < [llength $spans]} {incr index} {
      if {[lindex $spans $index 0] < [lindex $spans $index-1 1]} {
        incr overlaps
      }
    }
    set long_side [expr {[$die dx] >= [$die dy] ? "x" : "y"}]
    set text "[llength $rows] row at y [join [lmap y $rows {fmt $y}] {, }], x [fmt [lindex $spans 0 0]] to [fmt [lindex $spans end 1]], $overlaps overlaps, long side along $long_side"
    list [expr {[llength $rows] == 1 && !$overlaps && $long_side eq "x" && [llength $srams] > 0}] $text
  }

  # The row starts on the site grid, so its east end may fall short of the
  # corner by less than one site.
  # The row is flush with the die's north edge; the rows of cells stop one
  # row short of it, so that no rail reaches past the outline.
  check "SRAM edge" {
    set outside 0
    set north_gap 1e12
    set east_gap  1e12
    foreach inst $srams {
      set box [$inst getBBox]
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        incr outside
      }
      set north_gap [expr {$north_gap == 1e12 ? [$die yMax] - [$box yMax] : max($north_gap, [$die yMax] - [$box yMax])}]
      set east_gap  [expr {min($east_gap, [$die xMax] - [$box xMax])}]
    }
    set core_gap [expr {[$die yMax] - [$core yMax]}]
    set text "$outside outside the outline, row [fmt $north_gap] um from the north edge, [fmt $east_gap] um from the northeast corner, rows of cells end [fmt $core_gap] um below the edge (target inside, 0, under $site and one row)"
    list [expr {!$outside && $north_gap == 0 && $east_gap >= 0 && [microns $east_gap] < $site && [microns $core_gap] == $row}] $text
  }

  # Each queue's pair: low half mirrored east-west, high half in base orientation
  set pairs {}
  foreach inst $srams {
    set name [$inst getName]
    dict set pairs [string range $name 0 [string last . $name]-1] [string range $name [string last . $name]+1 end] $inst
  }

  check "SRAM orientation" {
    set wrong {}
    set seen  {}
    dict for {queue halves} $pairs {
      dict for {half inst} $halves {
        set target [dict get {u_low MY u_high R0} $half]
        lappend seen "$half [$inst getOrient]"
        if {[$inst getOrient] ne $target} {
          lappend wrong "[$inst getName] [$inst getOrient]"
        }
      }
    }
    set text "[llength $seen] SRAMs: [join [lsort -unique $seen] {, }] (target u_low MY, u_high R0)"
    if {[llength $wrong]} {
      append text "; wrong: [join $wrong {, }]"
    }
    list [expr {![llength $wrong] && [llength $seen] == 8}] $text
  }

  check "SRAM pairs" {
    set faults {}
    set gaps   {}
    dict for {queue halves} $pairs {
      if {[lsort [dict keys $halves]] ne {u_high u_low}} {
        lappend faults "$queue has [dict keys $halves]"
        continue
      }
      set low  [dict get $halves u_low]
      set high [dict get $halves u_high]
      set sides {}
      foreach inst [list $low $high] {
        set box [$inst getBBox]
        set sum 0.0
        set count 0
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
          }
          set pin [$iterm getBBox]
          set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
          incr count
        }
        lappend sides [expr {$sum / $count > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
      }
      set gap [expr {[[$high getBBox] xMin] - [[$low getBBox] xMax]}]
      lappend gaps [fmt $gap]
      if {$sides ne {east west}} {
        lappend faults "$queue pins on the low half's [lindex $sides 0] and the high half's [lindex $sides 1] side"
      }
      if {abs([microns $gap] - $sram_gap) >= $site} {
        lappend faults "$queue gap [fmt $gap] um"
      }
    }
    set text "[dict size $pairs] pairs, pins facing the gap, gaps [join [lsort -unique $gaps] {, }] um (target 4 pairs facing, $sram_gap +- $site um)"
    if {[llength $faults]} {
      set text "[dict size $pairs] pairs; [join $faults {; }]"
    }
    list [expr {![llength $faults] && [dict size $pairs] == 4}] $text
  }

  check_keep_out "SRAM keep-out" $srams flow/ring_stop/floorplan.tcl

  # --------------------------------------------------------------------------
  # Pins
  # --------------------------------------------------------------------------
  # Sides, layers and spans of the plan's pin table, as fractions of the side
  # from its west or south end
  set plan {
    vault0       {vault0_*}                                                      260 west  M4 0.00 0.50
    vault1       {vault1_*}                                                      260 west  M4 0.50 1.00
    ring_cw_out  {ring_cw_out_*}                                                 144 north M5 0.10 0.34
    ring_ccw_in  {ring_ccw_in_*}                                                 144 north M5 0.36 0.60
    ring_cw_in   {ring_cw_in_*}                                                  144 south M5 0.10 0.34
    ring_ccw_out {ring_ccw_out_*}                                                144 south M5 0.36 0.60
    host         {host_*}                                                        268 south M5 0.63 0.93
    control      {clk rst_n stop_id* ctl_* test_mode scan_en scan_in* scan_out*} 56  south M5 0.94 0.995
  }
  foreach {group patterns count side layer from to} $plan {
    check "pins $group" {
      set pins [group_pins $group $patterns]
      lassign [pin_spread $pins $side [list $layer]] strays low high
      set length [expr {$side in {west east} ? [$die dy] : [$die dx]}]
      set origin [expr {$side in {west east} ? [$die yMin] : [$die xMin]}]
      set pass   [expr {[dict size $pins] == $count && ![llength $strays] && $low ne ""}]
      if {$low ne ""} {
        set low_fraction  [expr {double($low - $origin) / $length}]
        set high_fraction [expr {double($high - $origin) / $length}]
        if {$low_fraction < $from || $high_fraction > $to} {
          set pass 0
        }
        set span [format "%.3f to %.3f" $low_fraction $high_fraction]
      } else {
        set span "none"
      }
      list $pass "[dict size $pins] pins $side $layer at $span of the side[strays_text $strays] (target $count $side $layer $from to $to)"
    }
  }

  # Both directions enter and leave at the same place in the same bit order,
  # so that a hop between stacked stops of one orientation runs straight.
  check "pins ring alignment" {
    set pairs_checked 0
    set offset_pins {}
    foreach direction {cw ccw} {
      foreach bterm [signal_bterms] {
        set name [$bterm getName]
        if {![regexp "^ring_${direction}_in_(.*)$" $name -> field]} {
          continue
        }
        set partner [$block findBTerm "ring_${direction}_out_$field"]
        if {$partner eq "NULL"} {
          lappend offset_pins "$name has no partner"
          continue
        }
        set in_box  [$bterm getBBox]
        set out_box [$partner getBBox]
        incr pairs_checked
        if {[$in_box xMin] + [$in_box xMax] != [$out_box xMin] + [$out_box xMax]} {
          lappend offset_pins $name
        }
      }
    }
    set text "$pairs_checked in and out pin pairs, [llength $offset_pins] at different x"
    if {[llength $offset_pins]} {
      append text ", first [lindex $offset_pins 0]"
    }
    list [expr {$pairs_checked == 288 && ![llength $offset_pins]}] $text
  }

  check_all_placed

  # --------------------------------------------------------------------------
  # Layers
  # --------------------------------------------------------------------------
  check_supply_pins ring_stop

  check_routing_layers ring_stop

  # --------------------------------------------------------------------------
  # Scan
  # --------------------------------------------------------------------------
  check_scan 4 0
}

# ============================================================================
# Top level
# ============================================================================
proc check_top {} {
  global placed stop_floorplan site row channel_max edges claimed

  set start {}
  check "stop start utilization" {
    set start [start_figures $stop_floorplan]
    start_utilization_check $start
  }

  set block [load $placed]
  set die   [$block getDieArea]
  set edges [outline_edges]
  set claimed {}
  set width  [$die dx]
  set height [$die dy]

  # --------------------------------------------------------------------------
  # Outline
  # --------------------------------------------------------------------------
  # Width on a double site and the notch on a row, so height and notch may fall
  # short of 1.6 W and 0.8 W by up to two rows and one row.
  set notch_x [$die xMax]
  set notch_y [$die yMax]
  foreach edge $edges {
    lassign $edge name axis coordinate
    if {$name eq "notch west"} {
      set notch_x $coordinate
    }
    if {$name eq "notch south"} {
      set notch_y $coordinate
    }
  }

  check "outline" {
    set points [lsort -unique [[$block getDieAreaPolygon] getPoints]]
    set expected [lsort -unique [list \
      [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] [list [$die xMax] $notch_y] \
      [list $notch_x $notch_y] [list $notch_x [$die yMax]] [list [$die xMin] [$die yMax]]]]
    set w [microns $width]
    set h [microns $height]
    set pass [expr {$points eq $expected && [$die xMin] == 0 && [$die yMin] == 0 \
      && abs($h - 1.6 * $w) <= 2 * $row + 1e-6 \
      && abs([microns $notch_x] - $w / 2) <= $site + 1e-6 \
      && abs([microns $notch_y] - 0.8 * $w) <= $row + 1e-6}]
    set text [format "%.3f x %.3f um (%.4f W), notch from (%.3f, %.3f), %d corners (target W x 1.6W, northeast W/2 x 0.8W removed)" \
      $w $h [expr {$h / $w}] [microns $notch_x] [microns $notch_y] [llength $points]]
    list $pass $text
  }

  # --------------------------------------------------------------------------
  # Stops
  # --------------------------------------------------------------------------
  set stops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ring_stop"} {
      lappend stops $inst
    }
  }

  check "stop count" {
    set names [lsort [lmap inst $stops {$inst getName}]]
    set fixed [llength [lsearch -all -inline [lmap inst $stops {$inst getPlacementStatus}] FIRM]]
    set expected [lmap position {0 1 2 3 4 5 6 7} {string cat u_stop $position}]
    list [expr {$names eq $expected && $fixed == 8}] "[llength $stops] ring_stop ([join $names {, }]), $fixed fixed (target u_stop0 to u_stop7 fixed)"
  }

  # Slots by quadrant: W0 and W1 south-west, W3 to W5 north-west, beside the
  # notch, and E0 to E2 south-east, each column from the south
  set slot_of {}
  set slot_box {}
  set southwest {}
  set northwest {}
  set southeast {}
  set straddling {}
  foreach inst $stops {
    set box [$inst getBBox]
    if {[$box xMax] <= $notch_x && [$box yMax] <= $notch_y} {
      lappend southwest [list [$box yMin] $inst]
    } elseif {[$box xMax] <= $notch_x && [$box yMin] >= $notch_y} {
      lappend northwest [list [$box yMin] $inst]
    } elseif {[$box xMin] >= $notch_x && [$box yMax] <= $notch_y} {
      lappend southeast [list [$box yMin] $inst]
    } else {
      lappend straddling [$inst getName]
    }
  }
  foreach {column slots} [list $southwest {W0 W1} $northwest {W3 W4 W5} $southeast {E0 E1 E2}] {
    foreach entry [lsort -integer -index 0 $column] slot $slots {
      if {$entry eq ""} {
        continue
      }
      set inst [lindex $entry 1]
      if {$slot eq ""} {
        lappend straddling [$inst getName]
        continue
      }
      dict set slot_of [$inst getName] $slot
      dict set slot_box $slot [box_list [$inst getBBox]]
    }
  }

  check "stop slots" {
    set plan {
      u_stop0 {W0 R0} u_stop1 {W1 MY} u_stop2 {W3 R0} u_stop3 {W4 R0}
      u_stop4 {W5 R0} u_stop5 {E2 R180} u_stop6 {E1 R180} u_stop7 {E0 R180}
    }
    set placed_as {}
    set wrong {}
    dict for {name target} $plan {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend wrong "$name missing"
        continue
      }
      set slot [expr {[dict exists $slot_of $name] ? [dict get $slot_of $name] : "none"}]
      set actual [list $slot [$inst getOrient]]
      lappend placed_as "[string range $name 6 end] [join $actual /]"
      if {$actual ne $target} {
        lappend wrong "$name [join $actual /] instead of [join $target /]"
      }
    }
    set text "[join $placed_as {, }]"
    if {[llength $straddling]} {
      append text "; outside the slots: [join $straddling {, }]"
    }
    if {[llength $wrong]} {
      append text "; wrong: [join $wrong {, }]"
    }
    list [expr {![llength $wrong] && ![llength $straddling]}] $text
  }

  # Every gap between two stops, but the top region W2 between W1 and W3. The
  # strips between a stop and the outline or the notch are held only to be
  # open, since the 12 um limit binds channels between partitions.
  check "channels" {
    foreach slot {W0 W1 W3 W4 W5 E0 E1 E2} {
      if {![dict exists $slot_box $slot]} {
        error "slot $slot is empty"
      }
      lassign [dict get $slot_box $slot] ${slot}_x0 ${slot}_y0 ${slot}_x1 ${slot}_y1
    }
    set gaps [list \
      "W0 to W1"             [expr {$W1_y0 - $W0_y1}] \
      "E0 to E1"             [expr {$E1_y0 - $E0_y1}] \
      "E1 to E2"             [expr {$E2_y0 - $E1_y1}] \
      "W3 to W4"             [expr {$W4_y0 - $W3_y1}] \
      "W4 to W5"             [expr {$W5_y0 - $W4_y1}] \
      "between columns W0"   [expr {$E0_x0 - $W0_x1}] \
      "between columns W1"   [expr {$E1_x0 - $W1_x1}]]
    set strips [list \
      "south edge W0"        [expr {$W0_y0 - [$die yMin]}] \
      "south edge E0"        [expr {$E0_y0 - [$die yMin]}] \
      "under the notch"      [expr {$notch_y - $E2_y1}] \
      "north edge W5"        [expr {[$die yMax] - $W5_y1}] \
      "notch edge W3"        [expr {$notch_x - $W3_x1}] \
      "notch edge W4"        [expr {$notch_x - $W4_x1}] \
      "notch edge W5"        [expr {$notch_x - $W5_x1}] \
      "east edge E0"         [expr {[$die xMax] - $E0_x1}] \
      "east edge E1"         [expr {[$die xMax] - $E1_x1}] \
      "east edge E2"         [expr {[$die xMax] - $E2_x1}]]
    foreach slot {W0 W1 W3 W4 W5} {
      lappend strips "west edge $slot" [expr {[set ${slot}_x0] - [$die xMin]}]
    }
    set allowed [ord::microns_to_dbu $channel_max]
    set wide   {}
    set widest 0
    set narrowest 1e12
    foreach {name gap} $gaps {
      set widest    [expr {max($widest, $gap)}]
      set narrowest [expr {min($narrowest, $gap)}]
      if {$gap > $allowed || $gap <= 0} {
        lappend wide "$name [fmt $gap]"
      }
    }
    set strip_min 1e12
    foreach {name gap} $strips {
      set strip_min [expr {min($strip_min, $gap)}]
      if {$gap <= 0} {
        lappend wide "$name [fmt $gap]"
      }
    }
    set text "[expr {[llength $gaps] / 2}] channels [fmt $narrowest] to [fmt $widest] um (target over 0, at most $channel_max), [expr {[llength $strips] / 2}] edge strips from [fmt $strip_min] um (target over 0)"
    if {[llength $wide]} {
      append text "; off target: [join $wide {, }]"
    }
    list [expr {![llength $wide]}] $text
  }

  check "stop outline" {
    set master [[ord::get_db] findMaster ring_stop]
    if {$master eq "NULL" || ![dict size $start]} {
      error "no ring_stop abstract or stop floorplan"
    }
    set size [list [$master getWidth] [$master getHeight]]
    set text "abstract [fmt [lindex $size 0]] x [fmt [lindex $size 1]] um, stop floorplan [fmt [lindex [dict get $start size] 0]] x [fmt [lindex [dict get $start size] 1]] um"
    list [expr {$size eq [dict get $start size]}] $text
  }

  check_keep_out "stop keep-out" $stops flow/ostracod_arb/floorplan.tcl

  # --------------------------------------------------------------------------
  # Pins
  # --------------------------------------------------------------------------
  check "pins links" {
    lassign [dict get $slot_box W0] x0 - x1
    set quarter [expr {($x1 - $x0) / 4.0}]
    set spans {}
    set faults {}
    set total 0
    for {set link 0} {$link < 4} {incr link} {
      set pins [group_pins link$link [list link${link}_*]]
      incr total [dict size $pins]
      lassign [pin_spread $pins south {M5 M7}] strays low high
      set from [expr {$x0 + $link * $quarter}]
      set to   [expr {$x0 + ($link + 1) * $quarter}]
      if {[dict size $pins] != 260 || [llength $strays] || $low eq "" || $low < $from || $high > $to} {
        lappend faults "link$link[strays_text $strays]"
      }
      lappend spans "link$link [expr {$low eq "" ? "none" : "[fmt $low]-[fmt $high]"}]"
    }
    set text "$total pins south M5/M7: [join $spans {, }] (target 4 x 260, link L in quarter L of W0 [fmt $x0]-[fmt $x1])"
    if {[llength $faults]} {
      append text "; off target: [join $faults {, }]"
    }
    list [expr {![llength $faults]}] $text
  }

  # Each west bus faces its stop's vault pins, port 0 south of port 1
  check "pins west vaults" {
    set spans {}
    set faults {}
    set previous_high {}
    foreach vault {0 1 4 5 6 7 8 9} {
      set position [expr {$vault >> 1}]
      set port     [expr {$vault & 1}]
      set stop     [$block findInst u_stop$position]
      set pins     [group_pins vault$vault [list vault${vault}_*]]
      lassign [pin_spread $pins west {M4 M6}] strays low high
      if {$low eq ""} {
        lappend faults "vault$vault has no pins on the west edge"
        continue
      }
      set stop_box [$stop getBBox]
      set stop_low  {}
      set stop_high {}
      foreach iterm [$stop getITerms] {
        if {[string match "vault${port}_*" [[$iterm getMTerm] getName]]} {
          set box [$iterm getBBox]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          set stop_low  [expr {$stop_low  eq "" ? $y : min($stop_low, $y)}]
          set stop_high [expr {$stop_high eq "" ? $y : max($stop_high, $y)}]
        }
      }
      set centre [expr {($low + $high) / 2}]
      if {[dict size $pins] != 260 || [llength $strays]} {
        lappend faults "vault$vault [dict size $pins] pins[strays_text $strays]"
      }
      if {$low < [$stop_box yMin] || $high > [$stop_box yMax]} {
        lappend faults "vault$vault [fmt $low]-[fmt $high] beyond u_stop$position"
      }
      if {$stop_low eq "" || $centre < $stop_low || $centre > $stop_high} {
        lappend faults "vault$vault centre [fmt $centre] off u_stop$position/vault${port} pins"
      }
      if {$port == 1 && $previous_high ne "" && $low <= $previous_high} {
        lappend faults "vault$vault not north of vault[expr {$vault - 1}]"
      }
      set previous_high $high
      lappend spans "$vault [fmt $low]-[fmt $high]"
    }
    set text "west M4/M6: [join $spans {, }] (target each facing its stop's vault pins, port 0 south of port 1)"
    if {[llength $faults]} {
      append text "; off target: [join $faults {; }]"
    }
    list [expr {![llength $faults]}] $text
  }

  # South to north 15, 14, 2, 13, 12, 3, 11, 10. The W1 buses sit on the
  # channels below and above E1, the others face their stops.
  check "pins east vaults" {
    lassign [dict get $slot_box E0] - - - e0_top
    lassign [dict get $slot_box E1] - e1_bottom - e1_top
    lassign [dict get $slot_box E2] - e2_bottom
    set channel_centre [dict create 2 [expr {($e0_top + $e1_bottom) / 2}] 3 [expr {($e1_top + $e2_bottom) / 2}]]
    set spans  {}
    set faults {}
    set previous {}
    foreach vault {15 14 2 13 12 3 11 10} {
      set pins [group_pins vault$vault [list vault${vault}_*]]
      lassign [pin_spread $pins east {M4 M6}] strays low high
      if {$low eq ""} {
        lappend faults "vault$vault has no pins on the east edge"
        continue
      }
      if {[dict size $pins] != 260 || [llength $strays]} {
        lappend faults "vault$vault [dict size $pins] pins[strays_text $strays]"
      }
      if {$high >= $notch_y} {
        lappend faults "vault$vault reaches the notch"
      }
      if {$previous ne "" && $low <= [lindex $previous 1]} {
        lappend faults "vault$vault not north of vault[lindex $previous 0]"
      }
      if {[dict exists $channel_centre $vault]} {
        set centre [dict get $channel_centre $vault]
        if {$centre < $low || $centre > $high} {
          lappend faults "vault$vault off its channel at [fmt $centre]"
        }
      } else {
        set box [[$block findInst u_stop[expr {$vault >> 1}]] getBBox]
        if {$low < [$box yMin] || $high > [$box yMax]} {
          lappend faults "vault$vault beyond u_stop[expr {$vault >> 1}]"
        }
      }
      set previous [list $vault $high]
      lappend spans "$vault [fmt $low]-[fmt $high]"
    }
    set text "east M4/M6 from the south: [join $spans {, }]"
    if {[llength $faults]} {
      append text "; off target: [join $faults {; }]"
    }
    list [expr {![llength $faults]}] $text
  }

  # Write channels up the notch's west edge on M4, read channels east along
  # its south edge on M5, each from 2 um beside the inner corner
  check "pins AXI4-Lite" {
    set groups [list \
      write {cfg_aw* cfg_w* cfg_b*}                            59 "notch west"  M4 $notch_y \
      read  {cfg_ar* cfg_rvalid cfg_rready cfg_rdata* cfg_rresp*} 53 "notch south" M5 $notch_x]
    set spans  {}
    set faults {}
    foreach {group patterns count edge layer corner} $groups {
      set pins [group_pins $group $patterns]
      lassign [pin_spread $pins $edge [list $layer]] strays low high
      if {[dict size $pins] != $count || [llength $strays] || $low eq ""} {
        lappend faults "$group [dict size $pins] pins[strays_text $strays]"
        continue
      }
      set near [microns [expr {$low - $corner}]]
      set far  [microns [expr {$high - $corner}]]
      if {$near < 2.0} {
        lappend faults "$group starts [format %.3f $near] um from the corner"
      }
      lappend spans [format "%s %d on %s %s %.3f to %.3f um from the corner" $group [dict size $pins] $edge $layer $near $far]
    }
    set text "[join $spans {, }] (target 59 notch west M4 and 53 notch south M5, from 2 um)"
    if {[llength $faults]} {
      append text "; off target: [join $faults {; }]"
    }
    list [expr {![llength $faults]}] $text
  }

  check "pins clock reset scan" {
    lassign [dict get $slot_box W1] - - - region_low
    lassign [dict get $slot_box W3] - region_high
    set pins [group_pins control {clk rst_n cfg_rst_n div_phase test_mode scan_en scan_in* scan_out*}]
    lassign [pin_spread $pins west {M4 M6}] strays low high
    set pass [expr {[dict size $pins] == 38 && ![llength $strays] && $low ne "" && $low >= $region_low && $high <= $region_high}]
    set span [expr {$low eq "" ? "none" : "[fmt $low]-[fmt $high]"}]
    list $pass "[dict size $pins] pins west M4/M6 at $span[strays_text $strays] (target 38 beside W2, [fmt $region_low]-[fmt $region_high])"
  }

  check_all_placed

  # --------------------------------------------------------------------------
  # Layers
  # --------------------------------------------------------------------------
  check_supply_pins ostracod_arb

  check_routing_layers ostracod_arb

  # Hops between stacked stops of one orientation (W3 to W5, E2 to E0) cross
  # their channel straight: each output pin of a stop faces the input pin of
  # the next stop at the same x, in both directions.
  check "ring hops straight" {
    set hops    0
    set pairs   0
    set jogs    {}
    foreach {from to} {2 3  3 4  5 6  6 7} {
      foreach {direction source sink} [list cw $from $to ccw $to $from] {
        set out_stop [$block findInst u_stop$source]
        set in_stop  [$block findInst u_stop$sink]
        if {[$out_stop getOrient] ne [$in_stop getOrient]} {
          lappend jogs "u_stop$source and u_stop$sink differ in orientation"
          continue
        }
        incr hops
        foreach iterm [$out_stop getITerms] {
          set name [[$iterm getMTerm] getName]
          if {![regexp "^ring_${direction}_out_(.*)$" $name -> field]} {
            continue
          }
          set partner [$in_stop findITerm "ring_${direction}_in_$field"]
          incr pairs
          set out_box [$iterm getBBox]
          set in_box  [$partner getBBox]
          if {[$out_box xMin] + [$out_box xMax] != [$in_box xMin] + [$in_box xMax]} {
            lappend jogs "u_stop$source/$name"
          }
        }
      }
    }
    set text "$hops hops, $pairs output and input pin pairs, [llength $jogs] not facing"
    if {[llength $jogs]} {
      append text ", first [lindex $jogs 0]"
    }
    list [expr {$hops == 8 && $pairs == 8 * 144 && ![llength $jogs]}] $text
  }

  # The stop's abstract blocks every layer up to its own top layer over its
  # whole outline, and the top's grid keeps those layers off the stops, so
  # that only the top layer crosses a partition.
  check "routing over stops" {
    set stop_top [routing_level [limit ring_stop top_layer]]
    set master   [[ord::get_db] findMaster ring_stop]
    set outline  [list 0 0 [$master getWidth] [$master getHeight]]
    set open_layers {}
    for {set layer 1} {$layer <= $stop_top} {incr layer} {
      set rectangles {}
      foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getRoutingLevel] == $layer} {
          lappend rectangles [box_list $box]
        }
      }
      if {![covers $rectangles $outline]} {
        lappend open_layers [level_name $layer]
      }
    }
    set pin_max 0
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set pin_max [expr {max($pin_max, [[$box getTechLayer] getRoutingLevel])}]
        }
      }
    }
    set boxes [lmap inst $stops {box_list [$inst getBBox]}]
    set crossing 0
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] > $stop_top} {
            continue
          }
          foreach stop $boxes {
            if {[overlap_area $stop [box_list $box]] > 0} {
              incr crossing
              break
            }
          }
        }
      }
    }
    set open_text [expr {[llength $open_layers] ? [join $open_layers /] : "none"}]
    set text "abstract open on $open_text, pins up to [level_name $pin_max], $crossing top grid wires on M1-[level_name $stop_top] over stops (target only [level_name [expr {$stop_top + 1}]] over stops)"
    list [expr {![llength $open_layers] && $pin_max <= $stop_top && $crossing == 0}] $text
  }

  # --------------------------------------------------------------------------
  # Scan
  # --------------------------------------------------------------------------
  check_scan 16 1
}

# ============================================================================
# Run
# ============================================================================
emit "floorplan and scan check of $level on $placed"
if {[catch {
  switch $level {
    ring_stop    { check_stop }
    ostracod_arb { check_top }
    default      { error "no targets for level $level" }
  }
} message]} {
  check "database" {
    list 0 $message
  }
}
finish
