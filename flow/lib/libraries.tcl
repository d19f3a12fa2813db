# ============================================================================
# libraries.tcl  Kit views and wire values for one corner
# ============================================================================

# Technology, LVT and SLVT cells and the SRAM macro, with Liberty of one corner (SS, TT or FF)
proc read_kit {corner} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/fakeregfile_128x64.lef

    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] {
                read_liberty $file
            }
        }
    }
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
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
