# ============================================================================
# check_layout_targets.tcl  Routed layout held to Vt and clock targets
# ============================================================================

set level       $::env(CHECK_LEVEL)
set database    $::env(CHECK_DATABASE)
set parasitics  $::env(CHECK_PARASITICS)
set report_file $::env(CHECK_REPORT)
set list_file   $::env(CHECK_REGISTERS)

# Targets of the specification and the plan
set slvt_max_pct 32.0
set skew_share   0.05
set skew_floor   30.0
set corners      {SS TT FF}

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

# Registers kept out of a check by a documented reason, listed but not judged
proc apart {name text} {
  emit [format "%-4s  %-26s  %s" LIST $name $text]
}

proc finish {} {
  global level checked failed report
  emit "$level: $checked checks, $failed failed"
  close $report
  exit [expr {$failed > 0 || $checked == 0}]
}

# ============================================================================
# Limits and documented offsets
# ============================================================================
proc file_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Entries of an array of tables in a TOML file, each up to the next table
proc table_entries {file name} {
  set marked [string map [list "\[\[$name\]\]" \x01] [file_text $file]]
  lmap entry [lrange [split $marked \x01] 1 end] {
    regsub {\n\[.*} $entry {}
  }
}

# Functional period of a clock in ps, from the locked sign-off limits
proc clock_period {level clock} {
  set file signoff/$level.limits.toml
  foreach entry [table_entries $file timing.clock] {
    if {[regexp -line {^name\s*=\s*"([^"]+)"} $entry -> name] && $name eq $clock
        && [regexp -line {^period_ns\s*=\s*([0-9.]+)} $entry -> period]} {
      return [expr {1000.0 * $period}]
    }
  }
  error "no period of $clock in $file"
}

# Instance patterns of the registers that the sign-off configuration clocks
# apart on purpose
proc offset_patterns {level} {
  set patterns {}
  foreach entry [table_entries signoff/$level.toml timing.offset] {
    if {[regexp -line {^name\s*=\s*\[([^\]]*)\]} $entry -> names]} {
      foreach {- pattern} [regexp -all -inline {"([^"]+)"} $names] {
        lappend patterns $pattern
      }
    }
  }
  return $patterns
}

# ============================================================================
# Layout and timing
# ============================================================================
proc load_level {level database parasitics} {
  foreach file [list $database $parasitics] {
    if {![file exists $file]} {
      error "$file does not exist"
    }
  }
  uplevel #0 [list source flow/$level/setup.tcl]
  read_db $database

  # Port delays play no part in clock arrival, so the constraints are read
  # as before the tree and the clocks are propagated here.
  read_sdc $::func_sdc
  set_propagated_clock [all_clocks]
  read_spef $parasitics
}

# ============================================================================
# SLVT share
# ============================================================================
# Standard cells are every instance but macros, fill, taps, decaps and
# antenna diodes. A cell is SLVT when its master is the kit's SLVT twin.
proc check_slvt {} {
  check "SLVT share" {
    set cells 0
    set slvt  0
    set lvt   0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      set name   [$master getName]
      if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match DECAP* $name]} {
        continue
      }
      incr cells
      if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
      } elseif {[string match *_ASAP7_75t_L $name]} {
        incr lvt
      }
    }
    if {$cells == 0} {
      error "no standard cells"
    }
    set share [expr {100.0 * $slvt / $cells}]
    set text  [format "%.1f%%, %d SLVT and %d LVT of %d standard cells without fill and taps, %d other (target at most %.0f%%)" \
      $share $slvt $lvt $cells [expr {$cells - $slvt - $lvt}] $::slvt_max_pct]
    list [expr {$share <= $::slvt_max_pct}] $text
  }
}

# ============================================================================
# Port registers
# ============================================================================
# Registers whose data comes from an input port or whose output reaches an
# output port through logic alone, by register instance name. Clock ports
# start no data path.
proc port_registers {} {
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set found {}
  set ends [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
                   [get_fanin -to [all_outputs] -startpoints_only -flat]]
  foreach pin $ends {
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $name]} {
      dict set found $name 1
    }
  }
  dict keys $found
}

# Clock insertion at every register's clock pin for every clock that reaches
# it, midway between early and late arrival, as {clock {corner {register ps}}}.
# An inverting path counts the pin's fall after the clock's rise. Every clock
# of the constraints rises at time zero, so an arrival is the insertion.
proc register_insertion {clocks} {
  set insertion {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[get_property $cell is_macro]} {
      dict set ::macros $name 1
    }
    foreach corner $::corners {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      foreach clock $clocks {
        set head "($clock ^) "
        set at [string first $head $text]
        if {$at < 0} {
          continue
        }
        set line [lindex [split [string range $text $at end] \n] 0]
        if {[regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> early late]
            || [regexp {\^\) r \S+ f (-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
          dict set insertion $clock $corner $name [expr {($early + $late) / 2.0}]
        }
      }
    }
  }
  return $insertion
}

proc offset_register {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Each port register within the budget of the port registers' mean, with the
# mean of all the clock's registers beside it. Documented offsets and the
# partitions' clock pins are listed apart and left out of both means. A
# partition's registers lie later than its clock pin by its own insertion,
# which its own level's check measures.
proc check_port_skew {clock corner arrivals ports period patterns} {
  set budget     [expr {max($::skew_share * $period, $::skew_floor)}]
  set judged     {}
  set others     {}
  set offsets    {}
  set partitions {}
  dict for {name time} $arrivals {
    if {[dict exists $::macros $name]} {
      if {[dict exists $ports $name]} {
        dict set partitions $name $time
      }
    } elseif {[offset_register $name $patterns]} {
      if {[dict exists $ports $name]} {
        lappend offsets $name $time
      }
    } elseif {[dict exists $ports $name]} {
      dict set judged $name $time
    } else {
      lappend others $time
    }
  }

  set port_mean {}
  check "port skew $clock $corner" {
    if {![dict size $judged]} {
      error "no port registers on $clock"
    }
    set times     [lsort -real [dict values $judged]]
    set port_mean [mean $times]
    set worst {}
    set over  0
    dict for {name time} $judged {
      set distance [expr {abs($time - $port_mean)}]
      if {$distance > $budget} {
        incr over
      }
      if {$worst eq "" || $distance > [lindex $worst 1]} {
        set worst [list $name $distance $time]
      }
    }
    lassign $worst worst_name worst_distance worst_time
    set text [format "%d registers at %.1f / %.1f / %.1f ps min / mean / max (all %d registers %.1f), %d over; farthest %s at %.1f, %.1f from the mean (target within %.1f ps)" \
      [dict size $judged] [lindex $times 0] $port_mean [lindex $times end] \
      [expr {[dict size $judged] + [llength $others]}] [mean [concat $times $others]] \
      $over $worst_name $worst_time $worst_distance $budget]
    list [expr {$over == 0}] $text
  }

  foreach {name time} $offsets {
    set text [format "%s at %.1f ps" $name $time]
    if {$port_mean ne ""} {
      append text [format ", %+.1f from the mean" [expr {$time - $port_mean}]]
    }
    apart "offset $clock $corner" "$text (documented offset, not judged)"
  }

  if {[dict size $partitions]} {
    set times [lsort -real [dict values $partitions]]
    set text  [format "%d partition clock pins at %.1f to %.1f ps" [dict size $partitions] [lindex $times 0] [lindex $times end]]
    if {$port_mean ne ""} {
      append text [format ", %.1f to %.1f before the mean" [expr {$port_mean - [lindex $times end]}] [expr {$port_mean - [lindex $times 0]}]]
    }
    apart "partitions $clock $corner" "$text (their registers follow by their own insertion, not judged here)"
  }
}

# Port registers of each clock and corner, for the reader of a failure
proc write_registers {insertion ports file} {
  set channel [open $file w]
  dict for {clock by_corner} $insertion {
    dict for {corner arrivals} $by_corner {
      dict for {name time} $arrivals {
        if {[dict exists $ports $name]} {
          puts $channel [format "%-8s %-3s %8.1f  %s" $clock $corner $time $name]
        }
      }
    }
  }
  close $channel
}

proc check_clocks {level clocks} {
  set ::macros  {}
  set patterns  [offset_patterns $level]
  set ports     {}
  foreach name [port_registers] {
    dict set ports $name 1
  }
  set insertion [register_insertion $clocks]
  write_registers $insertion $ports $::list_file

  foreach clock $clocks {
    set period [clock_period $level $clock]
    foreach corner $::corners {
      set arrivals {}
      if {[dict exists $insertion $clock $corner]} {
        set arrivals [dict get $insertion $clock $corner]
      }
      check_port_skew $clock $corner $arrivals $ports $period $patterns
    }
  }

  # A port register that no clock reaches has no insertion to judge
  check "port registers clocked" {
    if {![dict size $ports]} {
      error "no port registers"
    }
    set clocked {}
    dict for {clock by_corner} $insertion {
      dict for {corner arrivals} $by_corner {
        foreach name [dict keys $arrivals] {
          dict set clocked $name 1
        }
      }
    }
    set unclocked {}
    set partitions 0
    foreach name [dict keys $ports] {
      if {[dict exists $::macros $name]} {
        incr partitions
      } elseif {![dict exists $clocked $name]} {
        lappend unclocked $name
      }
    }
    set text "[expr {[dict size $ports] - $partitions}] registers and $partitions partitions on port paths, [llength $unclocked] registers reached by none of [join $clocks {, }]"
    if {[llength $unclocked]} {
      append text ", first [lindex [lsort $unclocked] 0]"
    }
    list [expr {![llength $unclocked]}] $text
  }
}

# ============================================================================
# Run
# ============================================================================
emit "layout targets of $level on $database"
if {[catch {
  switch $level {
    ring_stop    { set clocks {clk} }
    ostracod_arb { set clocks {clk cfg_clk} }
    default      { error "no targets for level $level" }
  }
  load_level $level $database $parasitics
  check_slvt
  check_clocks $level $clocks
} message]} {
  check "database" {
    list 0 $message
  }
}
finish
