# ============================================================================
# ring_stop_func.sdc  Functional-mode constraints of the ring stop
# ============================================================================

# Times in ps, loads in fF
set clock_period 869.5
if {[info exists ::env(CLOCK_PERIOD)]} {
    set clock_period $::env(CLOCK_PERIOD)
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Functional mode: scan shift and test mode are off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Shares of the period outside the stop, from the mean clock arrival. A stop keeps 20% behind its output
# registers. A hop is out register, top-level wire and the next stop's in buffer, which keeps 35%; the
# notch hop (420 um) takes 252 ps at the slow corner with repeaters. Host ports run up to 250 um to the
# top region (160 ps), and the top keeps 20% behind its registers. Vault outputs add the specification's
# 40% to the longest run to the die edge (225 um from W1, 135 ps). Vault inputs take 60%: the top's port
# buffer and repeaters to W1 read up to 145 ps at SS, and the top's registers, whose mean clock arrival
# the specification's 40% counts from, are clocked 30 to 80 ps after the stop's vault-side registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set ring_in_share   0.65
set ring_out_share  0.80
set host_in_share   0.40
set host_out_share  0.70
set vault_in_share  0.60
set vault_out_share 0.55
set control_share   0.40
set scan_share      0.40

# Ring hops
set ring_inputs   [get_ports {ring_*_in_valid ring_*_in_vc[*] ring_*_in_route[*] ring_*_in_flit[*] ring_*_out_credit[*]}]
set ring_outputs  [get_ports {ring_*_out_valid ring_*_out_vc[*] ring_*_out_route[*] ring_*_out_flit[*] ring_*_in_credit[*]}]
set_input_delay  {*}$outside -max [expr {$ring_in_share * $clock_period}]  $ring_inputs
set_input_delay  {*}$outside -min 0                                         $ring_inputs
set_output_delay {*}$outside -max [expr {$ring_out_share * $clock_period}] $ring_outputs
set_output_delay {*}$outside -min 0                                         $ring_outputs

# Host port
set host_inputs   [get_ports {host_req_valid host_req_vault[*] host_req_flit[*] host_rsp_ready}]
set host_outputs  [get_ports {host_req_ready host_rsp_valid host_rsp_weight[*] host_rsp_flit[*]}]
set_input_delay  {*}$outside -max [expr {$host_in_share * $clock_period}]  $host_inputs
set_input_delay  {*}$outside -min 0                                         $host_inputs
set_output_delay {*}$outside -max [expr {$host_out_share * $clock_period}] $host_outputs
set_output_delay {*}$outside -min 0                                         $host_outputs

# Vault ports
set vault_inputs  [get_ports {vault*_req_ready vault*_rsp_valid vault*_rsp_flit[*]}]
set vault_outputs [get_ports {vault*_req_valid vault*_req_flit[*] vault*_rsp_ready}]
set_input_delay  {*}$outside -max [expr {$vault_in_share * $clock_period}] $vault_inputs
set_input_delay  {*}$outside -min 0                                         $vault_inputs
set_output_delay {*}$outside -max [expr {$vault_out_share * $clock_period}] $vault_outputs
set_output_delay {*}$outside -min 0                                         $vault_outputs

# Reset, identity and settings
set control_inputs [get_ports {rst_n stop_id[*] ctl_*}]
set_input_delay  {*}$outside -max [expr {$control_share * $clock_period}] $control_inputs
set_input_delay  {*}$outside -min 0                                        $control_inputs

# Scan
set scan_inputs   [get_ports {test_mode scan_en scan_in[*]}]
set scan_outputs  [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max [expr {$scan_share * $clock_period}]    $scan_inputs
set_input_delay  {*}$outside -min 0                                        $scan_inputs
set_output_delay {*}$outside -max [expr {$scan_share * $clock_period}]    $scan_outputs
set_output_delay {*}$outside -min 0                                        $scan_outputs
