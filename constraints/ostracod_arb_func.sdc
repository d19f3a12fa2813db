# ============================================================================
# ostracod_arb_func.sdc  Functional-mode constraints of the top
# ============================================================================

# Times in ps, loads in fF
set clock_period 869.5
if {[info exists ::env(CLOCK_PERIOD)]} {
    set clock_period $::env(CLOCK_PERIOD)
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period $clock_period [get_ports clk]

# cfg_clk is generated on the clock buffer behind the divide-by-2 register,
# because a clock on the register's own output stops the tree builder.
create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 2 \
    [get_pins {u_divider.u_cfg_clk_buffer/Y}]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Functional mode: the test clock mux passes the divided clock and the scan
# flops take their functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Delays outside the block as shares of the launching clock's period, counted
# from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
# Flat timing names in ::port_reference the register that the top alone takes,
# so that the budgets mean the same in both views.
if {[info exists ::port_reference]} {
    set outside     [list -clock clk     -reference_pin [get_pins [dict get $::port_reference clk]]]
    set cfg_outside [list -clock cfg_clk -reference_pin [get_pins [dict get $::port_reference cfg_clk]]]
} else {
    set outside     [at_mean_arrival clk]
    set cfg_outside [at_mean_arrival cfg_clk]
}
set cfg_period  [expr {2 * $clock_period}]

set link_share  0.50
set vault_share 0.40
set cfg_share   0.45
set other_share 0.40

# clk: host links
set link_inputs  [get_ports {link*_req_valid link*_req_flit[*] link*_rsp_ready}]
set link_outputs [get_ports {link*_req_ready link*_rsp_valid link*_rsp_flit[*]}]
set_input_delay  {*}$outside -max [expr {$link_share * $clock_period}] $link_inputs
set_input_delay  {*}$outside -min 0                                     $link_inputs
set_output_delay {*}$outside -max [expr {$link_share * $clock_period}] $link_outputs
set_output_delay {*}$outside -min 0                                     $link_outputs

# clk: vaults
set vault_inputs  [get_ports {vault*_req_ready vault*_rsp_valid vault*_rsp_flit[*]}]
set vault_outputs [get_ports {vault*_req_valid vault*_req_flit[*] vault*_rsp_ready}]
set_input_delay  {*}$outside -max [expr {$vault_share * $clock_period}] $vault_inputs
set_input_delay  {*}$outside -min 0                                      $vault_inputs
set_output_delay {*}$outside -max [expr {$vault_share * $clock_period}] $vault_outputs
set_output_delay {*}$outside -min 0                                      $vault_outputs

# clk: resets, phase and scan
set other_inputs  [get_ports {rst_n test_mode scan_en scan_in[*]}]
set other_outputs [get_ports {div_phase scan_out[*]}]
set_input_delay  {*}$outside -max [expr {$other_share * $clock_period}] $other_inputs
set_input_delay  {*}$outside -min 0                                      $other_inputs
set_output_delay {*}$outside -max [expr {$other_share * $clock_period}] $other_outputs
set_output_delay {*}$outside -min 0                                      $other_outputs

# clk: configuration reset
# cfg_rst_n is registered on clk before it reaches the cfg_clk domain, and
# takes the 45% share of the cfg_* ports against that clock.
set_input_delay  {*}$outside -max [expr {$cfg_share * $clock_period}] [get_ports cfg_rst_n]
set_input_delay  {*}$outside -min 0                                    [get_ports cfg_rst_n]

# cfg_clk: AXI4-Lite
set cfg_inputs  [get_ports {cfg_awvalid cfg_awaddr[*] cfg_awprot[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*]
                            cfg_bready cfg_arvalid cfg_araddr[*] cfg_arprot[*] cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready cfg_rvalid
                            cfg_rdata[*] cfg_rresp[*]}]
set_input_delay  {*}$cfg_outside -max [expr {$cfg_share * $cfg_period}] $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0                                  $cfg_inputs
set_output_delay {*}$cfg_outside -max [expr {$cfg_share * $cfg_period}] $cfg_outputs
set_output_delay {*}$cfg_outside -min 0                                  $cfg_outputs
