# ============================================================================
# cut_strap.tcl  Copy of a database with one supply strap cut short
# ============================================================================

# The first M5 strap of VDD loses 1 um at its upper end, as a changed grid
# would; the grid check must fail on the copy
read_db $::env(GRID_DATABASE)

set cut 0
foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
            set layer  [$box getTechLayer]
            set width  [expr {[$box xMax] - [$box xMin]}]
            set shape  [$box getWireShapeType]
            set bounds [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] - [ord::microns_to_dbu 1.0]}]]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer {*}$bounds $shape
            set cut 1
            break
        }
    }
    if {$cut} {
        break
    }
}
if {!$cut} {
    error "cut_strap: no M5 strap of VDD"
}
write_db $::env(GRID_CHANGED)
