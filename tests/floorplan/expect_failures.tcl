# ============================================================================
# expect_failures.tcl  Bad input fails exactly its expected checks
# ============================================================================
# tclsh expect_failures.tcl CASE GOOD_REPORT BAD_REPORT BAD_STATUS EXPECT_FILE

lassign $argv case good bad status expect

# Status and measured text of each check line
proc statuses {file} {
  set channel [open $file]
  set lines {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^(PASS|FAIL)  (.{26})  (.*)$} $line -> status name text]} {
      dict set lines [string trimright $name] [list $status $text]
    }
  }
  close $channel
  return $lines
}

set before [statuses $good]
set after  [statuses $bad]
set channel [open $expect]
set expected {}
foreach line [split [read $channel] \n] {
  if {[string match #* $line]} {
    set description [string trim [string range $line 1 end]]
  } elseif {$line ne ""} {
    lappend expected $line
  }
}
close $channel

set faults {}
if {$status == 0} {
  lappend faults "the check exited 0"
}

# Each expected check passes on the good input and fails on the bad one
set flipped {}
foreach name $expected {
  set was [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 0] : "missing"}]
  set is  [expr {[dict exists $after $name]  ? [lindex [dict get $after $name] 0]  : "missing"}]
  if {$was ne "PASS" || $is ne "FAIL"} {
    lappend faults "$name $was -> $is"
  } else {
    lappend flipped "$name: [lindex [dict get $after $name] 1]"
  }
}

# Every other check keeps its status
dict for {name outcome} $before {
  if {$name in $expected} {
    continue
  }
  set is [expr {[dict exists $after $name] ? [lindex [dict get $after $name] 0] : "missing"}]
  if {$is ne [lindex $outcome 0]} {
    lappend faults "$name [lindex $outcome 0] -> $is, not expected"
  }
}

if {[llength $faults]} {
  puts "BAD INPUT $case NOT CAUGHT AS EXPECTED ($description): [join $faults {; }]"
  exit 1
}
puts "bad input $case ($description): exit $status, PASS -> FAIL only on [join $flipped {; }]"
