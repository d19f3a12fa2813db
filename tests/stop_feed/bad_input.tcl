# ============================================================================
# bad_input.tcl  Copy of the top with all but one V6 via over u_stop3's VDD pins removed
# ============================================================================
# Run with the layout tool: STOP_FEED_DB=SOURCE STOP_FEED_BAD=COPY
read_db $::env(STOP_FEED_DB)
set block [ord::get_db_block]
set box   [[$block findInst u_stop3] getBBox]
set kept  0
set gone  0
foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
        if {![$wire isVia]} {
            continue
        }
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
            continue
        }
        if {$kept == 0} {
            incr kept
            continue
        }
        odb::dbSBox_destroy $wire
        incr gone
    }
}
puts "bad input: $gone vias over u_stop3 removed from VDD, $kept kept"
write_db $::env(STOP_FEED_BAD)
