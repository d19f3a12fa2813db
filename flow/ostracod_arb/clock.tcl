# ============================================================================
# clock.tcl  Clock tree and timing repair of the top at both corners
# ============================================================================

set corners {SS FF}
source flow/ostracod_arb/setup.tcl
set started [clock seconds]

read_db  $build/place.odb
read_sdc $func_sdc
set_kit_rc
set_wire_rc -signal -layer M6
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# ============================================================================
# Tree
# ============================================================================
# One tree from the clk port reaches the top's registers, the lockup latches,
# the divider and the eight stops' clk pins. The stops are balanced against the
# top's registers with the insertion delay that the stop's timing view gives
# from its clk pin. cfg_clk has its tree behind the divider's clock buffer.
# Skew is bounded near the sign-off limit on port registers where the tool
# takes a bound.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L {*}[tool_options clock_tree]

# The tree builder balances each stop's clk pin by the view's early insertion
# delay, which left the stops' registers about 40 ps behind the top's at the
# slow corner and 20 ps at the fast one, and had every vault input buffered for
# hold. Each stop pin hangs on its own leaf buffer, so the pin is moved to the
# leaf's input net and the leaf goes.
set block [ord::get_db_block]
set stops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ring_stop"} {
    lappend stops $inst
  }
}
foreach inst $stops {
  set pin  [$inst findITerm clk]
  set net  [$pin getNet]
  set leaf {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {[llength [$net getITerms]] != 2 || ![string match BUF* [[$leaf getMaster] getName]]} {
    puts "clock: [$inst getName]/clk shares its leaf and stays"
    continue
  }
  set parent [[$leaf findITerm A] getNet]
  $pin disconnect
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $net
  $pin connect $parent
  puts "clock: [$inst getName]/clk moved to [$parent getName]"
}

# ============================================================================
# Port budgets from the tree
# ============================================================================
# The constraints count port delays from the mean clock arrival once the tree is built
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

report_clock_latency -digits 1                                 > $build/tree_clock.rpt
report_clock_skew -digits 1                                   >> $build/tree_clock.rpt
report_stage tree $build/tree.figures

# ============================================================================
# Repair and legal placement
# ============================================================================
# Setup only: hold is repaired on the extracted routes (route stage), where it
# keeps 5 ps beyond the 8 ps uncertainty. On estimated wires the top's
# registers read about 30 ps later against the stops' clock pins than on
# extracted ones, and hold repair here and at global route put about 6,300
# buffers on the vault outputs that the routed top did not need.
repair_timing -setup
detailed_placement
check_placement -verbose

# ============================================================================
# Results
# ============================================================================
estimate_parasitics -placement
report_stage clock $build/clock.figures $started
report_clock_latency -digits 1                                                        > $build/clock_clock.rpt
report_clock_skew -digits 1                                                          >> $build/clock_clock.rpt
report_checks -path_delay max -group_path_count 50 -fields {slew cap fanout} -digits 1 > $build/clock_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1                          > $build/clock_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators                  > $build/clock_electrical.rpt

write_db $build/clock.odb
