# ============================================================================
# ring_stop_shift.sdc  Scan shift constraints of the ring stop
# ============================================================================

# Times in ps, loads in fF
set clock_period 10000

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan shift: test mode and scan enable on, so every flop shifts and every clock gate is open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macro has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
# Timing views are written with port_drivers set to 0, since the model would count the driver into every arc
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port has 40% of the shift period outside the stop, as at the top
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_share 0.40

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay  {*}$outside -max [expr {$port_share * $clock_period}] $inputs
set_input_delay  {*}$outside -min 0                                     $inputs
set_output_delay {*}$outside -max [expr {$port_share * $clock_period}] $outputs
set_output_delay {*}$outside -min 0                                     $outputs
