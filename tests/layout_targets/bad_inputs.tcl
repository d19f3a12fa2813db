# ============================================================================
# bad_inputs.tcl  Routed databases each breaking one layout target
# ============================================================================

set level    $::env(BAD_LEVEL)
set database $::env(BAD_DATABASE)
set folder   $::env(BAD_FOLDER)

# Buffers that delay a register's clock well past the 87 ps budget of
# cfg_clk at the fast corner, where each buffer is quickest
set delay_master  BUFx2_ASAP7_75t_L
set delay_buffers 16

# Case, the checks that must turn from pass to fail, and the change
set cases(ring_stop) {
  slvt_swapped {{SLVT share}} {
    describe [swap_to_slvt 0.40]
  }
  port_clock_delayed {{port skew clk SS} {port skew clk TT} {port skew clk FF}} {
    describe [delay_clock [port_register ring_cw_out_valid]]
  }
  port_clock_open {{port registers clocked}} {
    describe [open_clock [port_register ring_ccw_out_valid]]
  }
}

set cases(ostracod_arb) {
  slvt_swapped {{SLVT share}} {
    describe [swap_to_slvt 0.40]
  }
  port_clock_delayed {{port skew clk SS} {port skew clk TT} {port skew clk FF}} {
    describe [delay_clock [port_register link0_rsp_valid]]
  }
  cfg_port_clock_delayed {{port skew cfg_clk SS} {port skew cfg_clk TT} {port skew cfg_clk FF}} {
    describe [delay_clock [port_register cfg_rvalid]]
  }
  port_clock_open {{port registers clocked}} {
    describe [open_clock [port_register link1_rsp_valid]]
  }
}

# ============================================================================
# Changes
# ============================================================================
proc describe {text} {
  global description
  set description $text
}

proc clock_master {master} {
  expr {[$master findMTerm CLK] ne "NULL"}
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# First register found back from an output port through logic, so a
# register on a port path
proc port_register {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[clock_master $master]} {
        return $driver
      }
      if {[$master isBlock]} {
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  error "no register behind $port"
}

# LVT logic cells swapped for their SLVT twins until the share of SLVT cells
# reaches the fraction; registers and clock tree cells keep their masters, so
# that no clock arrival moves
proc swap_to_slvt {fraction} {
  set db    [ord::get_db]
  set cells 0
  set slvt  0
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      continue
    }
    incr cells
    set name [$master getName]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    } elseif {[string match *_ASAP7_75t_L $name] && ![clock_master $master] && ![on_clock_net $inst]} {
      set twin [$db findMaster [string range $name 0 end-1]SL]
      if {$twin ne "NULL"} {
        lappend candidates [list [$inst getName] $inst $twin]
      }
    }
  }
  set needed [expr {int(ceil($fraction * $cells)) - $slvt}]
  if {$needed > [llength $candidates]} {
    error "only [llength $candidates] cells can be swapped, $needed needed"
  }
  foreach candidate [lrange [lsort -index 0 $candidates] 0 $needed-1] {
    lassign $candidate - inst twin
    $inst swapMaster $twin
  }
  format "%d LVT logic cells swapped for their SLVT twins, %d of %d cells SLVT" $needed [expr {$slvt + $needed}] $cells
}

# A chain of buffers between the register's clock pin and its clock net,
# placed on the register
proc delay_clock {register} {
  global delay_master delay_buffers
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_master]
  set clock  [$register findITerm CLK]
  set net    [$clock getNet]
  lassign [$register getLocation] x y
  $clock disconnect
  for {set index 0} {$index < $delay_buffers} {incr index} {
    set buffer [odb::dbInst_create $block $master bad_clock_delay_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block bad_clock_delay_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $clock connect $net
  format "%d %s between %s/CLK and its clock net" $delay_buffers $delay_master [$register getName]
}

proc open_clock {register} {
  [$register findITerm CLK] disconnect
  format "clock pin of %s disconnected" [$register getName]
}

# ============================================================================
# Cases
# ============================================================================
file mkdir $folder
foreach {case expected change} $cases($level) {
  read_db $database
  eval $change
  write_db $folder/$case.odb
  set channel [open $folder/$case.expect w]
  puts $channel "# $description"
  foreach name $expected {
    puts $channel $name
  }
  close $channel
  puts "$case: $description"
  ord::clear
}
