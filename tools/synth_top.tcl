# ============================================================================
# synth_top.tcl  Synthesis of the top around its hardened stops
# ============================================================================

set top        $::env(SYNTH_TOP)
set sources    $::env(SYNTH_SOURCES)
set blocks     $::env(SYNTH_BLOCKS)
set block_libs $::env(SYNTH_BLOCK_LIBERTY)
set sdc        $::env(SYNTH_SDC)
set netlist    $::env(SYNTH_NETLIST)
set reports    $::env(SYNTH_REPORTS)
set library    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef        $::env(FLOW_HOME)/platforms/asap7/lef

set_thread_count $::env(THREADS)
file mkdir $reports

# Slow corner, LVT first, SLVT for speed, hardened blocks last
set liberty {}
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend liberty {*}[glob $library/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
lappend liberty {*}$block_libs
read_liberty $liberty
read_lef [list $lef/asap7_tech_1x_201209.lef \
               $lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Barred cells, as for the stop
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Design
# A block without a timing view yet stays an instance of its port declaration,
# which the sources then hold.
set options [list -top $top]
if {![llength $block_libs]} {
    foreach block $blocks {
        lappend options -blackbox $block
    }
}
read_rtl {*}$options {*}$sources

# Registers as written, stored in their own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constraints and build
read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $reports/stages
write_netlist $netlist

# Reports
report_results               > $reports/results.rpt
report_cell_usage -flat      > $reports/cells.rpt
report_design_area           > $reports/area.rpt
report_checks -path_count 20 > $reports/paths.rpt
