# ============================================================================
# flow_gate.tcl  Finished layout held to the flow's pass conditions
# ============================================================================

set level       $::env(GATE_LEVEL)
set build       $::env(GATE_BUILD)
set part        $::env(GATE_PART)
set report_file $::env(GATE_REPORT)
set database    [expr {[info exists ::env(GATE_DATABASE)] ? $::env(GATE_DATABASE) : "$build/final.odb"}]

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
  global level part checked failed report
  emit "$level $part: $checked checks, $failed failed"
  close $report
  exit [expr {$failed > 0 || $checked == 0}]
}

# A few names of a list, for the report line
proc some {names {count 4}} {
  set shown [lrange $names 0 [expr {$count - 1}]]
  if {[llength $names] > $count} {
    lappend shown "..."
  }
  join $shown {, }
}

proc need_file {file} {
  if {![file isfile $file]} {
    error "$file does not exist"
  }
}

# ============================================================================
# Constraint patterns
# ============================================================================
# While an SDC is read, each object pattern that a command at the SDC's own
# level names is looked up again on its own, so that one pattern of a list
# that matches nothing is seen even when the others match. Lookups made by
# procs that the SDC calls run deeper and are left alone.
namespace eval ::patterns {
  variable active    0
  variable unmatched {}
  variable looked    {}
  variable getters   {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
  variable valued    {-filter -of_objects -hsc}
}

proc ::patterns::wrap {getter} {
  rename ::$getter ::patterns::original_$getter
  proc ::$getter {args} [string map [list GETTER $getter] {
    set found [uplevel 1 [list ::patterns::original_GETTER {*}$args]]
    if {$::patterns::active && [info level] == 1} {
      ::patterns::verify GETTER $args
    }
    return $found
  }]
}

proc ::patterns::verify {getter arguments} {
  variable unmatched
  variable looked
  variable valued
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word eq "-of_objects"} {
      return
    } elseif {$word in $valued} {
      lappend options $word [lindex $arguments [incr index]]
    } elseif {[string match -* $word]} {
      if {$word ne "-quiet"} {
        lappend options $word
      }
    } else {
      lappend patterns {*}$word
    }
  }
  foreach pattern $patterns {
    dict set looked "$getter $pattern" 1
    if {![llength [::patterns::original_$getter {*}$options -quiet [list $pattern]]]} {
      dict set unmatched "$getter $pattern" 1
    }
  }
}

proc read_constraints {sdc} {
  need_file $sdc
  set ::patterns::active 1
  set code [catch {uplevel #0 [list read_sdc $sdc]} message]
  set ::patterns::active 0
  if {$code} {
    error "$sdc: $message"
  }
}

# ============================================================================
# Level
# ============================================================================
# The level's own setup reads the kit, and at the top the stop's abstract and
# timing view, at the corners given
proc load_level {corners} {
  set ::env(LEVEL_BUILD) $::build
  set ::corners $corners
  uplevel #0 [list source flow/$::level/setup.tcl]
  need_file $::database
  read_db $::database
}

# ============================================================================
# Layout
# ============================================================================
# Macros: placed and fixed, inside the die's outline and the core, apart from
# each other, and with every signal pin on its layer's routing tracks, which
# the plan asks of the stops at the top and which the SRAM row keeps
proc macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {![llength $macros]} {
    error "no macro in the database"
  }
  return $macros
}

proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Corners of an outline, without the closing repeat of the first
proc outline_points {polygon} {
  set points [$polygon getPoints]
  if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  return $points
}

# A point inside or on the edge of a rectilinear outline
proc point_inside {x y points} {
  set inside 0
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {($index + 1) % $count}]] x1 y1
    if {($x0 == $x1 && $x == $x0 && $y >= min($y0, $y1) && $y <= max($y0, $y1))
        || ($y0 == $y1 && $y == $y0 && $x >= min($x0, $x1) && $x <= max($x0, $x1))} {
      return 1
    }
    if {$x0 == $x1 && $x < $x0 && $y >= min($y0, $y1) && $y < max($y0, $y1)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# A box inside a rectilinear outline: its corners inside and no corner of the
# outline strictly within it
proc box_inside {box points} {
  lassign $box x0 y0 x1 y1
  foreach {x y} [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1] {
    if {![point_inside $x $y $points]} {
      return 0
    }
  }
  foreach point $points {
    lassign $point x y
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

proc check_macro_status {} {
  check macro_status {
    set loose {}
    set macros [macros]
    foreach inst $macros {
      set status [$inst getPlacementStatus]
      if {$status ni {FIRM LOCKED PLACED}} {
        lappend loose "[$inst getName] $status"
      }
    }
    list [expr {![llength $loose]}] [expr {[llength $loose]
      ? "[llength $loose] of [llength $macros] macros not placed: [some $loose]"
      : "[llength $macros] macros placed and fixed"}]
  }
}

proc check_macro_inside {} {
  check macro_inside {
    # Inside the outline. The stop's SRAM row is flush with its north edge,
    # past the last row of cells, which ends one row short of that edge so
    # that no rail reaches past the outline; so the core is not asked.
    set block [ord::get_db_block]
    set die   [outline_points [$block getDieAreaPolygon]]
    set outside {}
    set macros [macros]
    foreach inst $macros {
      set box [box_of [$inst getBBox]]
      if {![box_inside $box $die]} {
        lappend outside "[$inst getName] at [lmap value $box {ord::dbu_to_microns $value}]"
      }
    }
    list [expr {![llength $outside]}] [expr {[llength $outside]
      ? "[llength $outside] of [llength $macros] macros beyond the die: [some $outside 2]"
      : "[llength $macros] macros inside the die"}]
  }
}

proc check_macro_overlap {} {
  check macro_overlap {
    set macros [macros]
    set pairs {}
    for {set first 0} {$first < [llength $macros]} {incr first} {
      lassign [box_of [[lindex $macros $first] getBBox]] ax0 ay0 ax1 ay1
      for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        lassign [box_of [[lindex $macros $second] getBBox]] bx0 by0 bx1 by1
        if {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)} {
          lappend pairs "[[lindex $macros $first] getName] and [[lindex $macros $second] getName]"
        }
      }
    }
    list [expr {![llength $pairs]}] [expr {[llength $pairs]
      ? "[llength $pairs] overlapping pairs: [some $pairs 2]"
      : "[llength $macros] macros, none overlapping"}]
  }
}

# Track lines of each routing layer across its preferred direction
proc track_lines {} {
  set lines {}
  foreach grid [[ord::get_db_block] getTrackGrids] {
    set layer [$grid getTechLayer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set positions [$grid getGridY]
    } else {
      set positions [$grid getGridX]
    }
    set set {}
    foreach position $positions {
      dict set set $position 1
    }
    dict set lines [$layer getName] [list [$layer getDirection] $set]
  }
  return $lines
}

proc check_macro_tracks {} {
  check macro_tracks {
    set lines [track_lines]
    set off {}
    set pins 0
    foreach inst [macros] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        foreach shape [$iterm getGeometries] {
          lassign $shape layer rect
          set name [$layer getName]
          if {![dict exists $lines $name]} {
            continue
          }
          lassign [dict get $lines $name] direction set
          if {$direction eq "HORIZONTAL"} {
            set twice [expr {[$rect yMin] + [$rect yMax]}]
          } else {
            set twice [expr {[$rect xMin] + [$rect xMax]}]
          }
          incr pins
          if {$twice % 2 || ![dict exists $set [expr {$twice / 2}]]} {
            lappend off "[$inst getName]/[[$iterm getMTerm] getName] on $name"
            break
          }
        }
      }
    }
    if {!$pins} {
      error "no macro pin shape on a routing layer with tracks"
    }
    list [expr {![llength $off]}] [expr {[llength $off]
      ? "[llength $off] macro pins off their layer's tracks: [some $off 3]"
      : "$pins macro pin shapes on their layer's tracks"}]
  }
}

# Supplies: every power and ground pin of every instance on a special net of
# its own kind, and each macro's supply pins touched by that net's wires
proc check_supply_pins {} {
  check supply_pins {
    set pins 0
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
      foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
          continue
        }
        incr pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          lappend open "[$inst getName]/[[$iterm getMTerm] getName] open"
        } elseif {![$net isSpecial] || [$net getSigType] ne $kind} {
          lappend open "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
        }
      }
    }
    if {!$pins} {
      error "no supply pin"
    }
    list [expr {![llength $open]}] [expr {[llength $open]
      ? "[llength $open] of $pins supply pins unconnected: [some $open 3]"
      : "$pins supply pins of cells and macros on their supply nets"}]
  }
}

proc check_macro_supplies {} {
  check macro_supply_shapes {
    # Special shapes of each supply net by layer, in bins of 10 um
    set bin [ord::microns_to_dbu 10]
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getBlockVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set layers [list [[$box getTechLayer] getName]]
          }
          set corners [box_of $box]
          lassign $corners x0 y0 x1 y1
          foreach layer $layers {
            for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
              for {set row [expr {$y0 / $bin}]} {$row <= $y1 / $bin} {incr row} {
                dict lappend shapes "[$net getName] $layer $column $row" $corners
              }
            }
          }
        }
      }
    }

    set pins 0
    set loose {}
    foreach inst [macros] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || $net eq "NULL"} {
          continue
        }
        incr pins
        set touched 0
        foreach shape [$iterm getGeometries] {
          lassign $shape layer rect
          lassign [box_of $rect] x0 y0 x1 y1
          set nearby {}
          for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
            for {set row [expr {$y0 / $bin}]} {$row <= $y1 / $bin} {incr row} {
              set key "[$net getName] [$layer getName] $column $row"
              if {[dict exists $shapes $key]} {
                lappend nearby {*}[dict get $shapes $key]
              }
            }
          }
          foreach other $nearby {
            lassign $other ox0 oy0 ox1 oy1
            if {min($x1, $ox1) >= max($x0, $ox0) && min($y1, $oy1) >= max($y0, $oy0)} {
              set touched 1
              break
            }
          }
          if {$touched} {
            break
          }
        }
        if {!$touched} {
          lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    if {!$pins} {
      error "no connected macro supply pin"
    }
    list [expr {![llength $loose]}] [expr {[llength $loose]
      ? "[llength $loose] of $pins macro supply pins touched by no wire of their net: [some $loose 3]"
      : "$pins macro supply pins each touched by a wire or via of their net"}]
  }
}

# Signal nets: every net with two pins or more has routed wires
proc check_routed_nets {} {
  check routed_nets {
    set nets 0
    set bare {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      incr nets
      if {[$net getWire] eq "NULL"} {
        lappend bare [$net getName]
      }
    }
    if {!$nets} {
      error "no signal net"
    }
    list [expr {![llength $bare]}] [expr {[llength $bare]
      ? "[llength $bare] of $nets signal nets with pins and no routed wire: [some $bare 3]"
      : "$nets signal nets with two pins or more, each routed"}]
  }
}

# Router: every marker of the route stage's check counts, with none set apart
proc check_router_report {file} {
  check router_violations {
    need_file $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set markers [regexp -all -line {^violation type:} $text]
    set types {}
    foreach {- type} [regexp -all -line -inline {^violation type: (.*)$} $text] {
      dict incr types [string trim $type]
    }
    set kinds [lmap {type count} $types {string cat "$count $type"}]
    list [expr {$markers == 0}] [expr {$markers
      ? "$markers markers in $file: [some $kinds 3]"
      : "no marker in $file"}]
  }
}

# ============================================================================
# Timing
# ============================================================================
# The constraints are read as the level's own flow reads them on its finished
# database: at the stop before and after the wires, at the top once with the
# tree built. Slack is judged at the flow's 0.1 ps.
proc load_timing {sdc parasitics} {
  need_file $parasitics
  set_kit_rc
  if {$::level eq "ring_stop"} {
    set ::clock_tree_built 0
    read_constraints $sdc
    read_spef $parasitics
    set ::clock_tree_built 1
    read_constraints $sdc
    read_spef $parasitics
  } else {
    set ::clock_tree_built 1
    read_constraints $sdc
    read_spef $parasitics
  }
}

proc check_patterns {session sdc} {
  check sdc_matches_$session {
    set unmatched [dict keys $::patterns::unmatched]
    set looked [dict size $::patterns::looked]
    if {!$looked} {
      error "no object pattern read from $sdc"
    }
    list [expr {![llength $unmatched]}] [expr {[llength $unmatched]
      ? "[llength $unmatched] patterns in $sdc match nothing: [some $unmatched 3]"
      : "$looked object patterns of $sdc, each matching"}]
  }
}

proc slack_value {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# Inputs of an instance held at a constant by the mode's case analysis
proc held_inputs {inst} {
  set held {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    with_output_to_variable text {report_constant $pin}
    foreach line [split $text \n] {
      if {[llength $line] == 2 && [lindex $line 1] in {0 1}} {
        lappend held [get_full_name $pin]
      }
    }
  }
  return $held
}

# An endpoint with neither a setup nor a hold check is unconstrained. The
# timer also infers a gating check where a clock meets data at a plain gate;
# on a gate that the mode's case analysis holds, such as the test clock mux
# in each mode, that check is switched off and is not counted.
proc check_endpoints {session} {
  check unconstrained_$session {
    set endpoints [sta::endpoints]
    if {![llength $endpoints]} {
      error "no timing endpoint"
    }
    set registers {}
    foreach cell [all_registers -cells] {
      dict set registers [get_full_name $cell] 1
    }
    set free {}
    set held 0
    foreach pin $endpoints {
      if {[slack_value $pin max] ne "" || [slack_value $pin min] ne ""} {
        continue
      }
      if {![get_property $pin is_port]} {
        set inst [get_property $pin instance]
        if {![dict exists $registers [get_full_name $inst]]
            && ![get_property $inst is_macro]
            && [llength [held_inputs $inst]]} {
          incr held
          continue
        }
      }
      lappend free [get_full_name $pin]
    }
    set gates [expr {$held ? ", $held gating checks on held gates off" : ""}]
    list [expr {![llength $free]}] [expr {[llength $free]
      ? "[llength $free] of [llength $endpoints] endpoints without a setup or hold check: [some [lsort $free] 3]"
      : "[llength $endpoints] endpoints, each constrained$gates"}]
  }
}

proc check_slack {session side} {
  set name [expr {$side eq "max" ? "setup" : "hold"}]
  check ${name}_$session {
    set slack [sta::worst_slack -$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      error "no $name path"
    }
    set shown [format %.1f $slack]
    set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    set where [expr {$worst eq "" ? "" : " at [get_full_name [get_property $worst endpoint]]"}]
    list [expr {$shown >= 0.0}] "worst $name slack $shown ps$where, [format %.1f [sta::total_negative_slack -$side]] ps total"
  }
}

# ============================================================================
# Parts
# ============================================================================
set label $part
if {[catch {
  switch $part {
    layout {
      load_level SS
      check_macro_status
      check_macro_inside
      check_macro_overlap
      check_macro_tracks
      check_supply_pins
      check_macro_supplies
      check_routed_nets
      check_router_report [expr {[info exists ::env(GATE_ROUTE_REPORT)] ? $::env(GATE_ROUTE_REPORT) : "$build/route_drc.rpt"}]
    }
    timing {
      set mode       $::env(GATE_MODE)
      set corner     $::env(GATE_CORNER)
      set session    ${mode}_$corner
      set label      $session
      set sdc        [expr {[info exists ::env(GATE_SDC)] ? $::env(GATE_SDC) : "constraints/${level}_$mode.sdc"}]
      set parasitics [expr {[info exists ::env(GATE_PARASITICS)] ? $::env(GATE_PARASITICS) : "$build/final.spef"}]
      foreach getter $::patterns::getters {
        ::patterns::wrap $getter
      }
      load_level $corner
      load_timing $sdc $parasitics
      check_patterns $session $sdc
      check_endpoints $session
      check_slack $session max
      check_slack $session min
    }
    default {
      error "no part '$part'"
    }
  }
} message]} {
  check session_$label [list error $message]
}
finish
