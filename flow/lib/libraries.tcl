# ============================================================================
# libraries.tcl  Kit views and wire values for one corner
# ============================================================================

# Technology, LVT and SLVT cells and the SRAM macro, with Liberty of each corner (SS, TT or FF);
# several corners are timed side by side in one session
proc read_kit {corners} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/fakeregfile_128x64.lef

    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set files {}
        foreach vt {LVT SLVT} {
            foreach group {AO INVBUF OA SEQ SIMPLE} {
                lappend files {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
            }
        }
        lappend files $platform/lib/NLDM/fakeregfile_128x64.lib
        foreach file $files {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}

# Extraction values of the kit, with the clock estimated on M5 where the tree is built
proc set_kit_rc {} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Cells that layout may not add: no scan twin, weak xp cells, clock gates outside the wrappers
proc set_kit_dont_use {} {
    set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
}

# Constraints of a stage after the clock tree. Port delays count from the mean clock
# arrival, which is measured on the stage's parasitics, so these are loaded before the
# second reading; the constraints' output loads are timed right once they are loaded again.
proc read_tree_constraints {sdc parasitics} {
    set ::clock_tree_built 0
    read_sdc $sdc
    uplevel #0 $parasitics
    set ::clock_tree_built 1
    read_sdc $sdc
    uplevel #0 $parasitics
}
