# ============================================================================
# check_stop_feed.tcl  Static drop of the top's feed into each stop's supply pins
# ============================================================================
# The top carries each stop's current from its M7 straps through V6 cuts to
# the stop's M6 supply pins. This check counts, for each stop and rail, the
# V6 cuts of the top's grid inside the stop's outline, and gives the drop of
# the stop's whole current through them in parallel, at the kit's resistance
# of one V6 cut. The current is the stop's power, from its own sign-off run
# in runs/signoff.csv, at the rail voltage. It passes when every drop lies
# within the top's share of the static drop limit (the locked limits'
# ir_drop_pct). It does not count the M7 straps, which sign-off's IR check
# feeds as ideal sources, nor the stop's own grid, which the stop's own run
# measures.
#
# Run with the layout tool:
#   STOP_FEED_DB=DB STOP_FEED_POWER_MW=P STOP_FEED_SHARE_PCT=S STOP_FEED_OUT=FILE

set database $::env(STOP_FEED_DB)
set power_mw $::env(STOP_FEED_POWER_MW)
set share    $::env(STOP_FEED_SHARE_PCT)
set out      $::env(STOP_FEED_OUT)
set volts    0.70
# Kit resistance of one V6 cut, ohm (platform RC setting of V6: 8.2e-3 kohm)
set cut_ohm  8.2

proc fail_now {message} {
    global out
    set file [open $out w]
    puts $file "FAIL  run                  $message"
    close $file
    puts "FAIL  run  $message"
    exit 1
}

if {![file exists $database]} {
    fail_now "no database $database"
}
if {![string is double -strict $power_mw] || $power_mw <= 0} {
    fail_now "no stop power in mW: '$power_mw'"
}
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set v6    [$tech findLayer V6]
if {$v6 eq "NULL"} {
    fail_now "the technology has no layer V6"
}

set current [expr {$power_mw / 1000.0 / $volts}]
set lines   {}
set failed  0
set stops   0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ring_stop"} {
        continue
    }
    incr stops
    set box [$inst getBBox]
    foreach rail {VDD VSS} {
        set cuts 0
        foreach swire [[$block findNet $rail] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    continue
                }
                set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
                set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
                if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
                    continue
                }
                foreach shape [$wire getViaBoxes] {
                    if {[$shape getTechLayer] eq $v6} {
                        incr cuts
                    }
                }
            }
        }
        if {$cuts == 0} {
            set pct 100.0
            set text "no V6 cut"
        } else {
            set drop [expr {$current * $cut_ohm / $cuts}]
            set pct  [expr {100.0 * $drop / $volts}]
            set text [format "%d V6 cuts, %.3f mV, %.4f%% of %.2f V" $cuts [expr {1000 * $drop}] $pct $volts]
        }
        set pass [expr {$pct <= $share}]
        if {!$pass} {
            set failed 1
        }
        lappend lines [format "%-4s  %-20s %s (%.1f mA; at most %s%%)" [expr {$pass ? "PASS" : "FAIL"}] \
            "[$inst getName]/$rail" $text [expr {1000 * $current}] $share]
    }
}
if {$stops != 8} {
    set failed 1
    lappend lines "FAIL  stops                $stops ring_stop instances, 8 expected"
}
set file [open $out w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit $failed
