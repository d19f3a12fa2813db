# ============================================================================
# ostracod_arb_shift.sdc  Scan-shift constraints of the top
# ============================================================================

# Times in ps, loads in fF
set shift_period 10000

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan shift: the test clock mux gives the cfg_clk domain clk itself, and
# every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port takes 40% of the shift period outside the block, counted from
# the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
# Flat timing names in ::port_reference the register that the top alone takes,
# so that the budgets mean the same in both views.
if {[info exists ::port_reference]} {
    set outside [list -clock clk -reference_pin [get_pins [dict get $::port_reference clk]]]
} else {
    set outside [at_mean_arrival clk]
}
set shift_share 0.40

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay  {*}$outside -max [expr {$shift_share * $shift_period}] $inputs
set_input_delay  {*}$outside -min 0                                      $inputs
set_output_delay {*}$outside -max [expr {$shift_share * $shift_period}] $outputs
set_output_delay {*}$outside -min 0                                      $outputs
