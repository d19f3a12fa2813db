# ============================================================================
# cell_kinds.tcl  Placed cells of a level counted by kind
# ============================================================================

set level       $::env(CELL_KINDS_LEVEL)
set database    $::env(CELL_KINDS_DATABASE)
set report_file $::env(CELL_KINDS_REPORT)
set netlist     [expr {[info exists ::env(CELL_KINDS_NETLIST)] ? $::env(CELL_KINDS_NETLIST) : ""}]
set parasitics  [expr {[info exists ::env(CELL_KINDS_PARASITICS)] ? $::env(CELL_KINDS_PARASITICS) : ""}]

# Hold is timed at the fast corner, with the level's own setup, where an
# extraction is given
set hold_margin 5.0
if {$parasitics ne ""} {
  set corners FF
  source flow/$level/setup.tcl
}

# ============================================================================
# Kinds by instance name
# ============================================================================
# Each rule is kind, part, name pattern and master pattern, and the first rule
# that both patterns match decides. A name that some rule takes on a master
# that none of them fits is as unknown as a name that no rule takes, and fails
# the count.
#
# Names of the flow's own cells: insert_buffer and the repairs number theirs
# behind a fixed prefix, the tap step names its taps and end caps by row, the
# fill step numbers its fillers, and the tie repair names each tie after the
# cell it feeds. Synthesis numbers its cells as _N_ and keeps the RTL's
# hierarchical names for registers and the wrappers' cells.
set buffer {^(BUF|HB|INV|CKINV)}
set rules [list \
  fill        filler         {^FILLER_}                      {^FILLER} \
  fill        decap          {^(FILLER|DECAP)_}              {^DECAP} \
  tap         tap            {^TAP_TAPCELL_ROW_}             {^TAPCELL} \
  tap         endcap         {^PHY_EDGE_ROW_}                {^TAPCELL} \
  clock       tree           {^clkbuf_}                      $buffer \
  clock       "dummy load"   {^clkload\d+$}                  $buffer \
  hold        "input port"   {^input_hold\d*$}               {^BUF} \
  hold        repair         {^hold\d+$}                     {^(BUF|HB)} \
  port        input          {^input\d+$}                    {^BUF} \
  port        output         {^output\d+$}                   {^BUF} \
  repeater    bus            {^bus_repeater\d*$}             {^BUF} \
  repair      rebuffer       {^rebuffer\d+$}                 $buffer \
  repair      split          {^split\d+$}                    $buffer \
  repair      wire           {^wire\d+$}                     $buffer \
  repair      "load slew"    {^load_slew\d+$}                $buffer \
  repair      remap          {^remap\d+$}                    {.} \
  scan        "lockup latch" {^u_scan_lockup_[a-z_]+\d+$}    {^(DLL|DHL)} \
  scan        "test clock"   {\.u_test_(clock_mux|mode_inverter)$} {.} \
  clock       "clock buffer" {\.u_[a-z_]*clk_buffer$}        $buffer \
]

# Cells of RTL and synthesis names, taken apart by master
set synthesized {^_\d+_$|\.}
set tie_name    {_\d+$}

# Kinds in the order of the report
set kinds {
  synthesized "synthesized logic"
  scan        "scan"
  clock       "clock tree"
  hold        "hold buffers"
  repeater    "bus repeaters"
  repair      "other repair"
  port        "port buffers"
  tie         "tie cells"
  tap         "taps and end caps"
  fill        "fill and decap"
  macro       "macros"
}

proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc value {values key default} {
  expr {[dict exists $values $key] ? [dict get $values $key] : $default}
}

proc add {kind part area} {
  global count area_of
  foreach key [list $kind "$kind/$part"] {
    dict incr count $key
    dict set area_of $key [expr {[value $area_of $key 0.0] + $area}]
  }
}

# Kind and part of one instance, or {} for an unknown one
proc classify {inst} {
  global rules synthesized tie_name
  set name   [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  set cell   [$master getName]
  set named 0
  foreach {kind part name_pattern master_pattern} $rules {
    if {[regexp $name_pattern $name]} {
      if {[regexp $master_pattern $cell]} {
        return [list $kind $part]
      }
      set named 1
    }
  }
  if {$named} {
    return {}
  }
  if {[$master isBlock]} {
    return [list macro $cell]
  }
  if {[regexp {^TIE(HI|LO)} $cell]} {
    if {[regexp $synthesized $name] || [regexp $tie_name $name]} {
      return [list tie $cell]
    }
    return {}
  }
  if {![regexp $synthesized $name]} {
    return {}
  }
  if {[regexp {^ICG} $cell]} {
    return [list clock "clock gate"]
  }
  if {[regexp {^SDF} $cell]} {
    return [list synthesized "scan flop"]
  }
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $cell]} {
    return [list synthesized "other register"]
  }
  return [list synthesized logic]
}

# ============================================================================
# Count
# ============================================================================
read_db $database
set block   [ord::get_db_block]
set count   [dict create]
set area_of [dict create]
set unknown {}
set total   0
set total_area 0.0
set kind_of [dict create]
foreach inst [$block getInsts] {
  set area [master_area [$inst getMaster]]
  incr total
  set total_area [expr {$total_area + $area}]
  set kind [classify $inst]
  if {$kind eq ""} {
    lappend unknown "[$inst getName] ([[$inst getMaster] getName])"
    continue
  }
  add {*}$kind $area
  if {[lindex $kind 0] in {hold port repeater repair}} {
    dict set kind_of [$inst getName] [lindex $kind 0]
  }
}

# ============================================================================
# Cells against the synthesized netlist
# ============================================================================
# A synthesized name whose master changed was resized or moved to the other Vt
# by repair, apart from the scan swap of the floorplan and the clock gates'
# SLVT twins. Synthesized cells that are gone were taken out or rebuilt by repair.
set compared 0
if {$netlist ne ""} {
  set channel [open $netlist]
  set netlist_master [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> cell name]} {
      dict set netlist_master [string map {\\ {}} $name] $cell
    }
  }
  close $channel
  set compared 1
  foreach part {kept swapped resized removed} {
    dict set change $part 0
  }
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $netlist_master $name]} {
      continue
    }
    if {![[$inst getMaster] isBlock]} {
      dict set present $name 1
    }
    set before [dict get $netlist_master $name]
    set after  [[$inst getMaster] getName]
    if {$before eq $after} {
      dict incr change kept
    } elseif {[regsub {^DFFHQN} $before SDFH] eq $after || [regsub {_L$} $before _SL] eq $after} {
      dict incr change swapped
    } else {
      dict incr change resized
    }
  }
  dict set change removed [expr {[dict size $netlist_master] - [value $count macro 0] - [dict size $present]}]
  dict set change netlist [dict size $netlist_master]
}

# ============================================================================
# Hold buffers by where they sit
# ============================================================================
# Each hold buffer is traced back through the flow's own buffers to what drives
# its path, and forward to what it feeds. Ports and macro pins are grouped by
# name with bit indexes and numbers left out.
proc pin_group {name} {
  regsub -all {\\?\[\d+\\?\]} $name {} name
  regsub -all {\d+} $name * name
  return $name
}

proc traced {inst} {
  global kind_of buffer
  expr {[dict exists $kind_of [$inst getName]] && [regexp $buffer [[$inst getMaster] getName]]}
}

proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc end_name {iterm} {
  set inst [$iterm getInst]
  set cell [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return "[[$inst getMaster] getName] [pin_group [[$iterm getMTerm] getName]]"
  }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
    return "register [[$iterm getMTerm] getName]"
  }
  if {[regexp {^ICG} $cell]} {
    return "clock gate [[$iterm getMTerm] getName]"
  }
  return logic
}

proc origin {inst} {
  set seen 0
  while {[incr seen] < 100} {
    set inputs [signal_iterms $inst INPUT]
    if {[llength $inputs] != 1} {
      return logic
    }
    set net [[lindex $inputs 0] getNet]
    foreach bterm [$net getBTerms] {
      return "port [pin_group [$bterm getName]]"
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    if {![traced [$driver getInst]]} {
      return [end_name $driver]
    }
    set inst [$driver getInst]
  }
  return loop
}

proc sinks {inst} {
  set ends  {}
  set queue [list $inst]
  set seen  0
  while {[llength $queue] && [incr seen] < 10000} {
    set queue [lassign $queue inst]
    foreach output [signal_iterms $inst OUTPUT] {
      set net [$output getNet]
      foreach bterm [$net getBTerms] {
        dict set ends "port [pin_group [$bterm getName]]" 1
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        if {[traced [$iterm getInst]]} {
          lappend queue [$iterm getInst]
        } else {
          dict set ends [end_name $iterm] 1
        }
      }
    }
  }
  join [lsort [dict keys $ends]] ", "
}

set hold_paths [dict create]
set hold_cells {}
foreach inst [$block getInsts] {
  if {[value $kind_of [$inst getName] {}] eq "hold"} {
    set path "[origin $inst] -> [sinks $inst]"
    dict incr hold_paths $path
    dict set path_of [$inst getName] $path
    lappend hold_cells $inst
  }
}

# ============================================================================
# Hold slack left on the hold buffers
# ============================================================================
# Hold buffers that feed each other form a chain, and every path through a
# chain keeps at least the chain's least hold slack. Buffers, the quickest
# first, could leave a chain while their delays add up to no more than that
# slack less the repair's margin. With branching chains this counts low.
set timed 0
if {$parasitics ne ""} {
  read_tree_constraints $func_sdc [list read_spef $parasitics]
  set timed 1

  # Chains by union of buffers that drive each other
  set chain_of [dict create]
  proc chain_root {name} {
    global chain_of
    while {[dict get $chain_of $name] ne $name} {
      set name [dict get $chain_of $name]
    }
    return $name
  }
  foreach inst $hold_cells {
    dict set chain_of [$inst getName] [$inst getName]
  }
  foreach inst $hold_cells {
    foreach output [signal_iterms $inst OUTPUT] {
      foreach iterm [[$output getNet] getITerms] {
        set load [[$iterm getInst] getName]
        if {[$iterm getIoType] eq "INPUT" && [dict exists $chain_of $load]} {
          dict set chain_of [chain_root $load] [chain_root [$inst getName]]
        }
      }
    }
  }

  set chains [dict create]
  foreach inst $hold_cells {
    set name   [$inst getName]
    set output [get_pins $name/Y]
    set input  [get_pins $name/A]
    set slack  [get_property $output slack_min]
    set delay  [expr {[get_property $output arrival_min] - [get_property $input arrival_min]}]
    set root   [chain_root $name]
    dict lappend chains $root [list $slack $delay]
  }

  set surplus [dict create]
  dict for {root members} $chains {
    set least [tcl::mathfunc::min {*}[lmap member $members {lindex $member 0}]]
    set spare [expr {$least - $hold_margin}]
    set removable 0
    foreach delay [lsort -real [lmap member $members {lindex $member 1}]] {
      if {$delay > $spare} {
        break
      }
      set spare [expr {$spare - $delay}]
      incr removable
    }
    set path [dict get $path_of $root]
    dict lappend surplus $path [list [llength $members] $removable $least]
  }
}

# ============================================================================
# Report
# ============================================================================
set report [open $report_file w]
proc emit {line} {
  global report
  puts $line
  puts $report $line
}

emit "Cells of $level by kind"
emit "database $database"
emit ""
emit [format "%-20s  %-22s  %9s  %12s" Kind Part Cells "Area (um2)"]
set summed 0
set summed_area 0.0
foreach {kind title} $kinds {
  set cells [value $count $kind 0]
  set area  [value $area_of $kind 0.0]
  incr summed $cells
  set summed_area [expr {$summed_area + $area}]
  emit [format "%-20s  %-22s  %9d  %12.1f" $title all $cells $area]
  foreach key [lsort [dict keys $count $kind/*]] {
    emit [format "%-20s  %-22s  %9d  %12.1f" "" [string range $key [string length $kind/] end] \
      [dict get $count $key] [dict get $area_of $key]]
  }
}
emit [format "%-20s  %-22s  %9d  %12.1f" "sum of kinds" "" $summed $summed_area]
emit [format "%-20s  %-22s  %9d  %12.1f" "instances" "" $total $total_area]

set placed 0
set placed_area 0.0
foreach kind {synthesized scan clock hold repeater repair port tie} {
  incr placed [value $count $kind 0]
  set placed_area [expr {$placed_area + [value $area_of $kind 0.0]}]
}
emit [format "%-20s  %-22s  %9d  %12.1f" "placed cells" "fill, taps, macros out" $placed $placed_area]

if {$compared} {
  emit ""
  emit "Synthesized netlist $netlist: [dict get $change netlist] cells, macros among them"
  emit [format "  %-44s  %9d" "kept as synthesized" [dict get $change kept]]
  emit [format "  %-44s  %9d" "scan swap and clock gate Vt swap of the flow" [dict get $change swapped]]
  emit [format "  %-44s  %9d" "resized or Vt-swapped by repair" [dict get $change resized]]
  emit [format "  %-44s  %9d" "taken out or rebuilt by repair" [dict get $change removed]]
  emit [format "  %-44s  %9d" "placed cells added by layout" [expr {$placed - [dict size $present]}]]
}

emit ""
emit "Hold buffers by the start and the ends of their path"
if {$timed} {
  emit "with chains, least hold slack at FF (ps) and the buffers that this slack less $hold_margin ps would spare,"
  emit "timed on $parasitics"
  emit [format "  %6s  %6s  %7s  %7s  %7s  %s" buffers chains spared "least" median path]
} else {
  emit [format "  %6s  %s" buffers path]
}
if {$timed} {
  set rows {}
  dict for {path entries} $surplus {
    set slacks [lsort -real [lmap entry $entries {lindex $entry 2}]]
    lappend rows [list [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] [llength $entries] \
      [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] [lindex $slacks 0] \
      [lindex $slacks [expr {[llength $slacks] / 2}]] $path]
  }
  foreach row [lsort -integer -index 0 -decreasing $rows] {
    emit [format "  %6d  %6d  %7d  %7.1f  %7.1f  %s" {*}$row]
  }
} else {
  foreach {path cells} [lsort -stride 2 -index 1 -integer -decreasing $hold_paths] {
    emit [format "  %6d  %s" $cells $path]
  }
}
if {$timed} {
  set spared 0
  dict for {path entries} $surplus {
    incr spared [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]]
  }
  emit [format "  %6d  %6d  %7d  %s" [llength $hold_cells] [dict size $chains] $spared "all hold buffers"]
}

emit ""
set failed 0
if {[llength $unknown]} {
  emit "FAIL  [llength $unknown] instances of no known kind, such as:"
  foreach name [lrange $unknown 0 19] {
    emit "      $name"
  }
  set failed 1
}
if {$summed != $total || $total == 0} {
  emit "FAIL  the kinds sum to $summed of $total instances"
  set failed 1
}
if {!$failed} {
  emit "PASS  every one of $total instances counted once"
}
close $report
exit $failed
