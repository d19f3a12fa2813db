# ============================================================================
# clock.tcl  Clock tree and timing repair of the stop
# ============================================================================

set corners {SS FF}
source flow/ring_stop/setup.tcl
set started [clock seconds]

read_db  $build/place.odb
read_sdc $func_sdc
set_kit_rc
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement

# ============================================================================
# Tree
# ============================================================================
# The tree reaches each clock gate about 110 ps before the registers behind it,
# which its enable loses. The gates take their SLVT twins, whose enables need
# 7 ps less setup and whose outputs switch sooner, so that the tree reaches them
# later.
set gate_twin [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
        $inst swapMaster $gate_twin
    }
}

# The SRAM clock pins stay on the net as sinks of the tree: hung on the nearest
# leaf after the tree, their 25 fF pins came 50 to 100 ps after the registers,
# and as sinks within 8 ps of their mean.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L -max_skew 30

# The tree's wide clock wires break the spacing at the SRAMs' small clock pins,
# so the nets into them keep the default rule
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        foreach name {rclk wclk} {
            [[$inst findITerm $name] getNet] setNonDefaultRule NULL
        }
    }
}

# Scan chains by leaf of the tree, in bands of 40 rows
restitch_scan_chains_by_clock 4 10.8
detailed_placement

# ============================================================================
# Port budgets from the tree
# ============================================================================
# The constraints count port delays from the mean clock arrival once the tree is built
read_tree_constraints $func_sdc {estimate_parasitics -placement}

report_clock_tree tree $build/tree_clock.rpt
report_stage tree $build/tree.figures

# ============================================================================
# Hold at the input ports
# ============================================================================
# An input that may change right at the mean clock arrival misses hold at the
# registers it reaches. One buffer behind the port's own buffer, ahead of the
# fanout, delays all of them, where the repair would add one at each register.
# Only inputs with setup to spare get it.
set delayed 0
foreach port [all_inputs -no_clocks] {
    if {[get_property $port slack_min] > 10 || [get_property $port slack_max] < 100} {
        continue
    }
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        continue
    }
    set output [[$buffer findITerm Y] getNet]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$output getName]] -buffer_name input_hold
    incr delayed
}
puts "clock: $delayed input ports delayed for hold"
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Repair and legal placement
# ============================================================================
# Setup only: hold is repaired on the extracted routes (route stage), where it
# keeps 5 ps beyond the 8 ps uncertainty. Hold repair on estimated wires here
# and at global route added about 1,800 buffers a stop that the routed stop
# did not need.
repair_timing -setup
detailed_placement
check_placement -verbose

# ============================================================================
# Results
# ============================================================================
estimate_parasitics -placement
report_stage clock $build/clock.figures $started
report_clock_tree clock $build/clock_clock.rpt
report_checks -path_delay max -group_path_count 50 -fields {slew cap fanout} -digits 1 > $build/clock_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1                          > $build/clock_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators                  > $build/clock_electrical.rpt

write_db $build/clock.odb
