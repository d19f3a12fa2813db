// ============================================================================
// ostracod_arb.sv  Quadrant arbiter and ring switch, top level
// ============================================================================

module ostracod_arb (
  // Clock, resets and phase
  input  logic           clk,
  input  logic           rst_n,
  input  logic           cfg_rst_n,
  output logic           div_phase,

  // Host links
  // The link field of every request is overwritten, so bits 127:126 of the
  // request flits have no load.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic           link0_req_valid,
  output logic           link0_req_ready,
  input  logic [127:0]   link0_req_flit,
  output logic           link0_rsp_valid,
  input  logic           link0_rsp_ready,
  output logic [127:0]   link0_rsp_flit,

  input  logic           link1_req_valid,
  output logic           link1_req_ready,
  input  logic [127:0]   link1_req_flit,
  output logic           link1_rsp_valid,
  input  logic           link1_rsp_ready,
  output logic [127:0]   link1_rsp_flit,

  input  logic           link2_req_valid,
  output logic           link2_req_ready,
  input  logic [127:0]   link2_req_flit,
  output logic           link2_rsp_valid,
  input  logic           link2_rsp_ready,
  output logic [127:0]   link2_rsp_flit,

  input  logic           link3_req_valid,
  output logic           link3_req_ready,
  input  logic [127:0]   link3_req_flit,
  output logic           link3_rsp_valid,
  input  logic           link3_rsp_ready,
  output logic [127:0]   link3_rsp_flit,
  /* verilator lint_on UNUSEDSIGNAL */

  // Vaults
  output logic           vault0_req_valid,
  input  logic           vault0_req_ready,
  output logic [127:0]   vault0_req_flit,
  input  logic           vault0_rsp_valid,
  output logic           vault0_rsp_ready,
  input  logic [127:0]   vault0_rsp_flit,

  output logic           vault1_req_valid,
  input  logic           vault1_req_ready,
  output logic [127:0]   vault1_req_flit,
  input  logic           vault1_rsp_valid,
  output logic           vault1_rsp_ready,
  input  logic [127:0]   vault1_rsp_flit,

  output logic           vault2_req_valid,
  input  logic           vault2_req_ready,
  output logic [127:0]   vault2_req_flit,
  input  logic           vault2_rsp_valid,
  output logic           vault2_rsp_ready,
  input  logic [127:0]   vault2_rsp_flit,

  output logic           vault3_req_valid,
  input  logic           vault3_req_ready,
  output logic [127:0]   vault3_req_flit,
  input  logic           vault3_rsp_valid,
  output logic           vault3_rsp_ready,
  input  logic [127:0]   vault3_rsp_flit,

  output logic           vault4_req_valid,
  input  logic           vault4_req_ready,
  output logic [127:0]   vault4_req_flit,
  input  logic           vault4_rsp_valid,
  output logic           vault4_rsp_ready,
  input  logic [127:0]   vault4_rsp_flit,

  output logic           vault5_req_valid,
  input  logic           vault5_req_ready,
  output logic [127:0]   vault5_req_flit,
  input  logic           vault5_rsp_valid,
  output logic           vault5_rsp_ready,
  input  logic [127:0]   vault5_rsp_flit,

  output logic           vault6_req_valid,
  input  logic           vault6_req_ready,
  output logic [127:0]   vault6_req_flit,
  input  logic           vault6_rsp_valid,
  output logic           vault6_rsp_ready,
  input  logic [127:0]   vault6_rsp_flit,

  output logic           vault7_req_valid,
  input  logic           vault7_req_ready,
  output logic [127:0]   vault7_req_flit,
  input  logic           vault7_rsp_valid,
  output logic           vault7_rsp_ready,
  input  logic [127:0]   vault7_rsp_flit,

  output logic           vault8_req_valid,
  input  logic           vault8_req_ready,
  output logic [127:0]   vault8_req_flit,
  input  logic           vault8_rsp_valid,
  output logic           vault8_rsp_ready,
  input  logic [127:0]   vault8_rsp_flit,

  output logic           vault9_req_valid,
  input  logic           vault9_req_ready,
  output logic [127:0]   vault9_req_flit,
  input  logic           vault9_rsp_valid,
  output logic           vault9_rsp_ready,
  input  logic [127:0]   vault9_rsp_flit,

  output logic           vault10_req_valid,
  input  logic           vault10_req_ready,
  output logic [127:0]   vault10_req_flit,
  input  logic           vault10_rsp_valid,
  output logic           vault10_rsp_ready,
  input  logic [127:0]   vault10_rsp_flit,

  output logic           vault11_req_valid,
  input  logic           vault11_req_ready,
  output logic [127:0]   vault11_req_flit,
  input  logic           vault11_rsp_valid,
  output logic           vault11_rsp_ready,
  input  logic [127:0]   vault11_rsp_flit,

  output logic           vault12_req_valid,
  input  logic           vault12_req_ready,
  output logic [127:0]   vault12_req_flit,
  input  logic           vault12_rsp_valid,
  output logic           vault12_rsp_ready,
  input  logic [127:0]   vault12_rsp_flit,

  output logic           vault13_req_valid,
  input  logic           vault13_req_ready,
  output logic [127:0]   vault13_req_flit,
  input  logic           vault13_rsp_valid,
  output logic           vault13_rsp_ready,
  input  logic [127:0]   vault13_rsp_flit,

  output logic           vault14_req_valid,
  input  logic           vault14_req_ready,
  output logic [127:0]   vault14_req_flit,
  input  logic           vault14_rsp_valid,
  output logic           vault14_rsp_ready,
  input  logic [127:0]   vault14_rsp_flit,

  output logic           vault15_req_valid,
  input  logic           vault15_req_ready,
  output logic [127:0]   vault15_req_flit,
  input  logic           vault15_rsp_valid,
  output logic           vault15_rsp_ready,
  input  logic [127:0]   vault15_rsp_flit,

  // AXI4-Lite
  // The protection bits, the byte offset and the bytes above the widest
  // field are not used by any register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic           cfg_awvalid,
  output logic           cfg_awready,
  input  logic [11:0]    cfg_awaddr,
  input  logic [2:0]     cfg_awprot,
  input  logic           cfg_wvalid,
  output logic           cfg_wready,
  input  logic [31:0]    cfg_wdata,
  input  logic [3:0]     cfg_wstrb,
  output logic           cfg_bvalid,
  input  logic           cfg_bready,
  output logic [1:0]     cfg_bresp,
  input  logic           cfg_arvalid,
  output logic           cfg_arready,
  input  logic [11:0]    cfg_araddr,
  input  logic [2:0]     cfg_arprot,
  output logic           cfg_rvalid,
  input  logic           cfg_rready,
  output logic [31:0]    cfg_rdata,
  output logic [1:0]     cfg_rresp,
  /* verilator lint_on UNUSEDSIGNAL */

  // Scan
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic                cfg_clk;
  logic                first_half;
  logic                stop_reset_n;
  logic                reset_n;
  logic                divider_reset;
  logic                divider_reset_next;
  logic                clock_domain_ready;
  logic                config_reset_n;

  logic                write_go;
  logic                read_go;
  logic [9:0]          write_address;
  logic [9:0]          read_address;
  logic [15:0]         write_data;
  logic [1:0]          write_strobe;
  logic                access_done;
  logic [31:0]         read_data;

  logic [63:0]         shift_select;
  logic [63:0][3:0]    interleave_table;
  logic [7:0]          starve_threshold;
  logic [15:0]         weight_window;
  logic [15:0]         lfsr_seed;
  logic                seed_load;
  logic [3:0]          link_accept;

  logic [3:0][3:0]     ingress_vault;
  logic [3:0][127:0]   ingress_flit;

  logic [7:0]          host_req_valid;
  logic [7:0]          host_req_ready;
  logic [7:0][3:0]     host_req_vault;
  logic [7:0][127:0]   host_req_flit;
  logic [7:0]          host_rsp_valid;
  logic [7:0]          host_rsp_ready;
  logic [7:0][3:0]     host_rsp_weight;
  logic [7:0][127:0]   host_rsp_flit;

  // Ring hops, indexed by the stop that drives the flit or returns the credit
  logic [7:0]          cw_valid;
  logic [7:0][1:0]     cw_vc;
  logic [7:0][8:0]     cw_route;
  logic [7:0][127:0]   cw_flit;
  logic [7:0][3:0]     cw_credit;
  logic [7:0]          ccw_valid;
  logic [7:0][1:0]     ccw_vc;
  logic [7:0][8:0]     ccw_route;
  logic [7:0][127:0]   ccw_flit;
  logic [7:0][3:0]     ccw_credit;

  logic [7:0][3:0]     stop_scan_in;
  logic [7:0][3:0]     stop_scan_out;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  clock_divider u_divider (
    .clk                (clk),
    .test_mode          (test_mode),
    .divider_reset      (divider_reset),
    .divider_reset_next (divider_reset_next),
    .cfg_clk            (cfg_clk),
    .div_phase          (div_phase)
  );

  assign first_half = !div_phase;

  reset_control u_reset (
    .clk                (clk),
    .cfg_clk            (cfg_clk),
    .rst_n              (rst_n),
    .cfg_rst_n          (cfg_rst_n),
    .first_half         (first_half),
    .stop_reset_n       (stop_reset_n),
    .reset_n            (reset_n),
    .divider_reset      (divider_reset),
    .divider_reset_next (divider_reset_next),
    .clock_domain_ready (clock_domain_ready),
    .config_reset_n     (config_reset_n)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  config_slave u_config_slave (
    .cfg_clk            (cfg_clk),
    .reset_n            (config_reset_n),
    .clock_domain_ready (clock_domain_ready),
    .awvalid            (cfg_awvalid),
    .awready            (cfg_awready),
    .awaddr             (cfg_awaddr[11:2]),
    .wvalid             (cfg_wvalid),
    .wready             (cfg_wready),
    .wdata              (cfg_wdata[15:0]),
    .wstrb              (cfg_wstrb[1:0]),
    .bvalid             (cfg_bvalid),
    .bready             (cfg_bready),
    .bresp              (cfg_bresp),
    .arvalid            (cfg_arvalid),
    .arready            (cfg_arready),
    .araddr             (cfg_araddr[11:2]),
    .rvalid             (cfg_rvalid),
    .rready             (cfg_rready),
    .rdata              (cfg_rdata),
    .rresp              (cfg_rresp),
    .write_go           (write_go),
    .read_go            (read_go),
    .write_address      (write_address),
    .read_address       (read_address),
    .write_data         (write_data),
    .write_strobe       (write_strobe),
    .access_done        (access_done),
    .read_data          (read_data)
  );

  config_registers u_config_registers (
    .clk                (clk),
    .reset_n            (reset_n),
    .next_reset_n       (stop_reset_n),
    .first_half         (first_half),
    .config_reset_n     (config_reset_n),
    .scan_en            (scan_en),
    .write_go           (write_go),
    .read_go            (read_go),
    .write_address      (write_address),
    .read_address       (read_address),
    .write_data         (write_data),
    .write_strobe       (write_strobe),
    .access_done        (access_done),
    .read_data          (read_data),
    .link_accept        (link_accept),
    .shift_select       (shift_select),
    .interleave_table   (interleave_table),
    .starve_threshold   (starve_threshold),
    .weight_window      (weight_window),
    .lfsr_seed          (lfsr_seed),
    .seed_load          (seed_load)
  );

  // ==========================================================================
  // Link ingress
  // ==========================================================================

  link_ingress #(
    .LINK (0)
  ) u_ingress0 (
    .clk              (clk),
    .reset_n          (reset_n),
    .link_valid       (link0_req_valid),
    .link_ready       (link0_req_ready),
    .link_flit        (link0_req_flit[125:0]),
    .link_accept      (link_accept[0]),
    .shift_select     (shift_select),
    .interleave_table (interleave_table),
    .host_valid       (host_req_valid[0 +: 2]),
    .host_ready       (host_req_ready[0 +: 2]),
    .host_vault       (ingress_vault[0]),
    .host_flit        (ingress_flit[0])
  );

  link_ingress #(
    .LINK (1)
  ) u_ingress1 (
    .clk              (clk),
    .reset_n          (reset_n),
    .link_valid       (link1_req_valid),
    .link_ready       (link1_req_ready),
    .link_flit        (link1_req_flit[125:0]),
    .link_accept      (link_accept[1]),
    .shift_select     (shift_select),
    .interleave_table (interleave_table),
    .host_valid       (host_req_valid[2 +: 2]),
    .host_ready       (host_req_ready[2 +: 2]),
    .host_vault       (ingress_vault[1]),
    .host_flit        (ingress_flit[1])
  );

  link_ingress #(
    .LINK (2)
  ) u_ingress2 (
    .clk              (clk),
    .reset_n          (reset_n),
    .link_valid       (link2_req_valid),
    .link_ready       (link2_req_ready),
    .link_flit        (link2_req_flit[125:0]),
    .link_accept      (link_accept[2]),
    .shift_select     (shift_select),
    .interleave_table (interleave_table),
    .host_valid       (host_req_valid[4 +: 2]),
    .host_ready       (host_req_ready[4 +: 2]),
    .host_vault       (ingress_vault[2]),
    .host_flit        (ingress_flit[2])
  );

  link_ingress #(
    .LINK (3)
  ) u_ingress3 (
    .clk              (clk),
    .reset_n          (reset_n),
    .link_valid       (link3_req_valid),
    .link_ready       (link3_req_ready),
    .link_flit        (link3_req_flit[125:0]),
    .link_accept      (link_accept[3]),
    .shift_select     (shift_select),
    .interleave_table (interleave_table),
    .host_valid       (host_req_valid[6 +: 2]),
    .host_ready       (host_req_ready[6 +: 2]),
    .host_vault       (ingress_vault[3]),
    .host_flit        (ingress_flit[3])
  );

  // Both stops of a quadrant see the same request register
  for (genvar s = 0; s < 8; s++) begin : g_host_request
    assign host_req_vault[s] = ingress_vault[s/2];
    assign host_req_flit[s]  = ingress_flit[s/2];
  end

  // ==========================================================================
  // Link egress
  // ==========================================================================

  link_egress #(
    .LINK (0)
  ) u_egress0 (
    .clk              (clk),
    .reset_n          (reset_n),
    .lfsr_seed        (lfsr_seed),
    .seed_load        (seed_load),
    .starve_threshold (starve_threshold),
    .weight_window    (weight_window),
    .host_valid       (host_rsp_valid[0 +: 2]),
    .host_ready       (host_rsp_ready[0 +: 2]),
    .host_weight      (host_rsp_weight[0 +: 2]),
    .host_flit        (host_rsp_flit[0 +: 2]),
    .link_valid       (link0_rsp_valid),
    .link_ready       (link0_rsp_ready),
    .link_flit        (link0_rsp_flit)
  );

  link_egress #(
    .LINK (1)
  ) u_egress1 (
    .clk              (clk),
    .reset_n          (reset_n),
    .lfsr_seed        (lfsr_seed),
    .seed_load        (seed_load),
    .starve_threshold (starve_threshold),
    .weight_window    (weight_window),
    .host_valid       (host_rsp_valid[2 +: 2]),
    .host_ready       (host_rsp_ready[2 +: 2]),
    .host_weight      (host_rsp_weight[2 +: 2]),
    .host_flit        (host_rsp_flit[2 +: 2]),
    .link_valid       (link1_rsp_valid),
    .link_ready       (link1_rsp_ready),
    .link_flit        (link1_rsp_flit)
  );

  link_egress #(
    .LINK (2)
  ) u_egress2 (
    .clk              (clk),
    .reset_n          (reset_n),
    .lfsr_seed        (lfsr_seed),
    .seed_load        (seed_load),
    .starve_threshold (starve_threshold),
    .weight_window    (weight_window),
    .host_valid       (host_rsp_valid[4 +: 2]),
    .host_ready       (host_rsp_ready[4 +: 2]),
    .host_weight      (host_rsp_weight[4 +: 2]),
    .host_flit        (host_rsp_flit[4 +: 2]),
    .link_valid       (link2_rsp_valid),
    .link_ready       (link2_rsp_ready),
    .link_flit        (link2_rsp_flit)
  );

  link_egress #(
    .LINK (3)
  ) u_egress3 (
    .clk              (clk),
    .reset_n          (reset_n),
    .lfsr_seed        (lfsr_seed),
    .seed_load        (seed_load),
    .starve_threshold (starve_threshold),
    .weight_window    (weight_window),
    .host_valid       (host_rsp_valid[6 +: 2]),
    .host_ready       (host_rsp_ready[6 +: 2]),
    .host_weight      (host_rsp_weight[6 +: 2]),
    .host_flit        (host_rsp_flit[6 +: 2]),
    .link_valid       (link3_rsp_valid),
    .link_ready       (link3_rsp_ready),
    .link_flit        (link3_rsp_flit)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Top chain 2s+p runs through chains 2p and 2p+1 of stop s. The top's own
  // flops are stitched in ahead of each stop in the netlist.
  for (genvar s = 0; s < 8; s++) begin : g_scan
    assign stop_scan_in[s]  = {stop_scan_out[s][2], scan_in[2*s+1], stop_scan_out[s][0], scan_in[2*s]};
    assign scan_out[2*s]    = stop_scan_out[s][1];
    assign scan_out[2*s+1]  = stop_scan_out[s][3];
  end

  // ==========================================================================
  // Ring stops
  // ==========================================================================

  // Stop s serves vaults 2s and 2s+1 and sits at ring position s
  ring_stop u_stop0 (
    .clk                  (clk),
    .rst_n                (stop_reset_n),
    .stop_id              (3'd0),
    .ctl_starve_threshold (starve_threshold),
    .ctl_weight_window    (weight_window),
    .ctl_lfsr_seed        (lfsr_seed),
    .ctl_seed_load        (seed_load),
    .ring_cw_in_valid     (cw_valid[7]),
    .ring_cw_in_vc        (cw_vc[7]),
    .ring_cw_in_route     (cw_route[7]),
    .ring_cw_in_flit      (cw_flit[7]),
    .ring_cw_in_credit    (cw_credit[0]),
    .ring_ccw_in_valid    (ccw_valid[1]),
    .ring_ccw_in_vc       (ccw_vc[1]),
    .ring_ccw_in_route    (ccw_route[1]),
    .ring_ccw_in_flit     (ccw_flit[1]),
    .ring_ccw_in_credit   (ccw_credit[0]),
    .ring_cw_out_valid    (cw_valid[0]),
    .ring_cw_out_vc       (cw_vc[0]),
    .ring_cw_out_route    (cw_route[0]),
    .ring_cw_out_flit     (cw_flit[0]),
    .ring_cw_out_credit   (cw_credit[1]),
    .ring_ccw_out_valid   (ccw_valid[0]),
    .ring_ccw_out_vc      (ccw_vc[0]),
    .ring_ccw_out_route   (ccw_route[0]),
    .ring_ccw_out_flit    (ccw_flit[0]),
    .ring_ccw_out_credit  (ccw_credit[7]),
    .host_req_valid       (host_req_valid[0]),
    .host_req_ready       (host_req_ready[0]),
    .host_req_vault       (host_req_vault[0]),
    .host_req_flit        (host_req_flit[0]),
    .host_rsp_valid       (host_rsp_valid[0]),
    .host_rsp_ready       (host_rsp_ready[0]),
    .host_rsp_weight      (host_rsp_weight[0]),
    .host_rsp_flit        (host_rsp_flit[0]),
    .vault0_req_valid     (vault0_req_valid),
    .vault0_req_ready     (vault0_req_ready),
    .vault0_req_flit      (vault0_req_flit),
    .vault0_rsp_valid     (vault0_rsp_valid),
    .vault0_rsp_ready     (vault0_rsp_ready),
    .vault0_rsp_flit      (vault0_rsp_flit),
    .vault1_req_valid     (vault1_req_valid),
    .vault1_req_ready     (vault1_req_ready),
    .vault1_req_flit      (vault1_req_flit),
    .vault1_rsp_valid     (vault1_rsp_valid),
    .vault1_rsp_ready     (vault1_rsp_ready),
    .vault1_rsp_flit      (vault1_rsp_flit),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (stop_scan_in[0]),
    .scan_out             (stop_scan_out[0])
  );

  ring_stop u_stop1 (
    .clk                  (clk),
    .rst_n                (stop_reset_n),
    .stop_id              (3'd1),
    .ctl_starve_threshold (starve_threshold),
    .ctl_weight_window    (weight_window),
    .ctl_lfsr_seed        (lfsr_seed),
    .ctl_seed_load        (seed_load),
    .ring_cw_in_valid     (cw_valid[0]),
    .ring_cw_in_vc        (cw_vc[0]),
    .ring_cw_in_route     (cw_route[0]),
    .ring_cw_in_flit      (cw_flit[0]),
    .ring_cw_in_credit    (cw_credit[1]),
    .ring_ccw_in_valid    (ccw_valid[2]),
    .ring_ccw_in_vc       (ccw_vc[2]),
    .ring_ccw_in_route    (ccw_route[2]),
    .ring_ccw_in_flit     (ccw_flit[2]),
    .ring_ccw_in_credit   (ccw_credit[1]),
    .ring_cw_out_valid    (cw_valid[1]),
    .ring_cw_out_vc       (cw_vc[1]),
    .ring_cw_out_route    (cw_route[1]),
    .ring_cw_out_flit     (cw_flit[1]),
    .ring_cw_out_credit   (cw_credit[2]),
    .ring_ccw_out_valid   (ccw_valid[1]),
    .ring_ccw_out_vc      (ccw_vc[1]),
    .ring_ccw_out_route   (ccw_route[1]),
    .ring_ccw_out_flit    (ccw_flit[1]),
    .ring_ccw_out_credit  (ccw_credit[0]),
    .host_req_valid       (host_req_valid[1]),
    .host_req_ready       (host_req_ready[1]),
    .host_req_vault       (host_req_vault[1]),
    .host_req_flit        (host_req_flit[1]),
    .host_rsp_valid       (host_rsp_valid[1]),
    .host_rsp_ready       (host_rsp_ready[1]),
    .host_rsp_weight      (host_rsp_weight[1]),
    .host_rsp_flit        (host_rsp_flit[1]),
    .vault0_req_valid     (vault2_req_valid),
    .vault0_req_ready     (vault2_req_ready),
    .vault0_req_flit      (vault2_req_flit),
    .vault0_rsp_valid     (vault2_rsp_valid),
    .vault0_rsp_ready     (vault2_rsp_ready),
    .vault0_rsp_flit      (vault2_rsp_flit),
    .vault1_req_valid     (vault3_req_valid),
    .vault1_req_ready     (vault3_req_ready),
    .vault1_req_flit      (vault3_req_flit),
    .vault1_rsp_valid     (vault3_rsp_valid),
    .vault1_rsp_ready     (vault3_rsp_ready),
    .vault1_rsp_flit      (vault3_rsp_flit),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (stop_scan_in[1]),
    .scan_out             (stop_scan_out[1])
  );

  ring_stop u_stop2 (
    .clk                  (clk),
    .rst_n                (stop_reset_n),
    .stop_id              (3'd2),
    .ctl_starve_threshold (starve_threshold),
    .ctl_weight_window    (weight_window),
    .ctl_lfsr_seed        (lfsr_seed),
    .ctl_seed_load        (seed_load),
    .ring_cw_in_valid     (cw_valid[1]),
    .ring_cw_in_vc        (cw_vc[1]),
    .ring_cw_in_route     (cw_route[1]),
    .ring_cw_in_flit      (cw_flit[1]),
    .ring_cw_in_credit    (cw_credit[2]),
    .ring_ccw_in_valid    (ccw_valid[3]),
    .ring_ccw_in_vc       (ccw_vc[3]),
    .ring_ccw_in_route    (ccw_route[3]),
    .ring_ccw_in_flit     (ccw_flit[3]),
    .ring_ccw_in_credit   (ccw_credit[2]),
    .ring_cw_out_valid    (cw_valid[2]),
    .ring_cw_out_vc       (cw_vc[2]),
    .ring_cw_out_route    (cw_route[2]),
    .ring_cw_out_flit     (cw_flit[2]),
    .ring_cw_out_credit   (cw_credit[3]),
    .ring_ccw_out_valid   (ccw_valid[2]),
    .ring_ccw_out_vc      (ccw_vc[2]),
    .ring_ccw_out_route   (ccw_route[2]),
    .ring_ccw_out_flit    (ccw_flit[2]),
    .ring_ccw_out_credit  (ccw_credit[1]),
    .host_req_valid       (host_req_valid[2]),
    .host_req_ready       (host_req_ready[2]),
    .host_req_vault       (host_req_vault[2]),
    .host_req_flit        (host_req_flit[2]),
    .host_rsp_valid       (host_rsp_valid[2]),
    .host_rsp_ready       (host_rsp_ready[2]),
    .host_rsp_weight      (host_rsp_weight[2]),
    .host_rsp_flit        (host_rsp_flit[2]),
    .vault0_req_valid     (vault4_req_valid),
    .vault0_req_ready     (vault4_req_ready),
    .vault0_req_flit      (vault4_req_flit),
    .vault0_rsp_valid     (vault4_rsp_valid),
    .vault0_rsp_ready     (vault4_rsp_ready),
    .vault0_rsp_flit      (vault4_rsp_flit),
    .vault1_req_valid     (vault5_req_valid),
    .vault1_req_ready     (vault5_req_ready),
    .vault1_req_flit      (vault5_req_flit),
    .vault1_rsp_valid     (vault5_rsp_valid),
    .vault1_rsp_ready     (vault5_rsp_ready),
    .vault1_rsp_flit      (vault5_rsp_flit),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (stop_scan_in[2]),
    .scan_out             (stop_scan_out[2])
  );

  ring_stop u_stop3 (
    .clk                  (clk),
    .rst_n                (stop_reset_n),
    .stop_id              (3'd3),
    .ctl_starve_threshold (starve_threshold),
    .ctl_weight_window    (weight_window),
    .ctl_lfsr_seed        (lfsr_seed),
    .ctl_seed_load        (seed_load),
    .ring_cw_in_valid     (cw_valid[2]),
    .ring_cw_in_vc        (cw_vc[2]),
    .ring_cw_in_route     (cw_route[2]),
    .ring_cw_in_flit      (cw_flit[2]),
    .ring_cw_in_credit    (cw_credit[3]),
    .ring_ccw_in_valid    (ccw_valid[4]),
    .ring_ccw_in_vc       (ccw_vc[4]),
    .ring_ccw_in_route    (ccw_route[4]),
    .ring_ccw_in_flit     (ccw_flit[4]),
    .ring_ccw_in_credit   (ccw_credit[3]),
    .ring_cw_out_valid    (cw_valid[3]),
    .ring_cw_out_vc       (cw_vc[3]),
    .ring_cw_out_route    (cw_route[3]),
    .ring_cw_out_flit     (cw_flit[3]),
    .ring_cw_out_credit   (cw_credit[4]),
    .ring_ccw_out_valid   (ccw_valid[3]),
    .ring_ccw_out_vc      (ccw_vc[3]),
    .ring_ccw_out_route   (ccw_route[3]),
    .ring_ccw_out_flit    (ccw_flit[3]),
    .ring_ccw_out_credit  (ccw_credit[2]),
    .host_req_valid       (host_req_valid[3]),
    .host_req_ready       (host_req_ready[3]),
    .host_req_vault       (host_req_vault[3]),
    .host_req_flit        (host_req_flit[3]),
    .host_rsp_valid       (host_rsp_valid[3]),
    .host_rsp_ready       (host_rsp_ready[3]),
    .host_rsp_weight      (host_rsp_weight[3]),
    .host_rsp_flit        (host_rsp_flit[3]),
    .vault0_req_valid     (vault6_req_valid),
    .vault0_req_ready     (vault6_req_ready),
    .vault0_req_flit      (vault6_req_flit),
    .vault0_rsp_valid     (vault6_rsp_valid),
    .vault0_rsp_ready     (vault6_rsp_ready),
    .vault0_rsp_flit      (vault6_rsp_flit),
    .vault1_req_valid     (vault7_req_valid),
    .vault1_req_ready     (vault7_req_ready),
    .vault1_req_flit      (vault7_req_flit),
    .vault1_rsp_valid     (vault7_rsp_valid),
    .vault1_rsp_ready     (vault7_rsp_ready),
    .vault1_rsp_flit      (vault7_rsp_flit),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (stop_scan_in[3]),
    .scan_out             (stop_scan_out[3])
  );

  ring_stop u_stop4 (
    .clk                  (clk),
    .rst_n                (stop_reset_n),
    .stop_id              (3'd4),
    .ctl_starve_threshold (starve_threshold),
    .ctl_weight_window    (weight_window),
    .ctl_lfsr_seed        (lfsr_seed),
    .ctl_seed_load        (seed_load),
    .ring_cw_in_valid     (cw_valid[3]),
    .ring_cw_in_vc        (cw_vc[3]),
    .ring_cw_in_route     (cw_route[3]),
    .ring_cw_in_flit      (cw_flit[3]),
    .ring_cw_in_credit    (cw_credit[4]),
    .ring_ccw_in_valid    (ccw_valid[5]),
    .ring_ccw_in_vc       (ccw_vc[5]),
    .ring_ccw_in_route    (ccw_route[5]),
    .ring_ccw_in_flit     (ccw_flit[5]),
    .ring_ccw_in_credit   (ccw_credit[4]),
    .ring_cw_out_valid    (cw_valid[4]),
    .ring_cw_out_vc       (cw_vc[4]),
    .ring_cw_out_route    (cw_route[4]),
    .ring_cw_out_flit     (cw_flit[4]),
    .ring_cw_out_credit   (cw_credit[5]),
    .ring_ccw_out_valid   (ccw_valid[4]),
    .ring_ccw_out_vc      (ccw_vc[4]),
    .ring_ccw_out_route   (ccw_route[4]),
    .ring_ccw_out_flit    (ccw_flit[4]),
    .ring_ccw_out_credit  (ccw_credit[3]),
    .host_req_valid       (host_req_valid[4]),
    .host_req_ready       (host_req_ready[4]),
    .host_req_vault       (host_req_vault[4]),
    .host_req_flit        (host_req_flit[4]),
    .host_rsp_valid       (host_rsp_valid[4]),
    .host_rsp_ready       (host_rsp_ready[4]),
    .host_rsp_weight      (host_rsp_weight[4]),
    .host_rsp_flit        (host_rsp_flit[4]),
    .vault0_req_valid     (vault8_req_valid),
    .vault0_req_ready     (vault8_req_ready),
    .vault0_req_flit      (vault8_req_flit),
    .vault0_rsp_valid     (vault8_rsp_valid),
    .vault0_rsp_ready     (vault8_rsp_ready),
    .vault0_rsp_flit      (vault8_rsp_flit),
    .vault1_req_valid     (vault9_req_valid),
    .vault1_req_ready     (vault9_req_ready),
    .vault1_req_flit      (vault9_req_flit),
    .vault1_rsp_valid     (vault9_rsp_valid),
    .vault1_rsp_ready     (vault9_rsp_ready),
    .vault1_rsp_flit      (vault9_rsp_flit),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (stop_scan_in[4]),
    .scan_out             (stop_scan_out[4])
  );

  ring_stop u_stop5 (
    .clk                  (clk),
    .rst_n                (stop_reset_n),
    .stop_id              (3'd5),
    .ctl_starve_threshold (starve_threshold),
    .ctl_weight_window    (weight_window),
    .ctl_lfsr_seed        (lfsr_seed),
    .ctl_seed_load        (seed_load),
    .ring_cw_in_valid     (cw_valid[4]),
    .ring_cw_in_vc        (cw_vc[4]),
    .ring_cw_in_route     (cw_route[4]),
    .ring_cw_in_flit      (cw_flit[4]),
    .ring_cw_in_credit    (cw_credit[5]),
    .ring_ccw_in_valid    (ccw_valid[6]),
    .ring_ccw_in_vc       (ccw_vc[6]),
    .ring_ccw_in_route    (ccw_route[6]),
    .ring_ccw_in_flit     (ccw_flit[6]),
    .ring_ccw_in_credit   (ccw_credit[5]),
    .ring_cw_out_valid    (cw_valid[5]),
    .ring_cw_out_vc       (cw_vc[5]),
    .ring_cw_out_route    (cw_route[5]),
    .ring_cw_out_flit     (cw_flit[5]),
    .ring_cw_out_credit   (cw_credit[6]),
    .ring_ccw_out_valid   (ccw_valid[5]),
    .ring_ccw_out_vc      (ccw_vc[5]),
    .ring_ccw_out_route   (ccw_route[5]),
    .ring_ccw_out_flit    (ccw_flit[5]),
    .ring_ccw_out_credit  (ccw_credit[4]),
    .host_req_valid       (host_req_valid[5]),
    .host_req_ready       (host_req_ready[5]),
    .host_req_vault       (host_req_vault[5]),
    .host_req_flit        (host_req_flit[5]),
    .host_rsp_valid       (host_rsp_valid[5]),
    .host_rsp_ready       (host_rsp_ready[5]),
    .host_rsp_weight      (host_rsp_weight[5]),
    .host_rsp_flit        (host_rsp_flit[5]),
    .vault0_req_valid     (vault10_req_valid),
    .vault0_req_ready     (vault10_req_ready),
    .vault0_req_flit      (vault10_req_flit),
    .vault0_rsp_valid     (vault10_rsp_valid),
    .vault0_rsp_ready     (vault10_rsp_ready),
    .vault0_rsp_flit      (vault10_rsp_flit),
    .vault1_req_valid     (vault11_req_valid),
    .vault1_req_ready     (vault11_req_ready),
    .vault1_req_flit      (vault11_req_flit),
    .vault1_rsp_valid     (vault11_rsp_valid),
    .vault1_rsp_ready     (vault11_rsp_ready),
    .vault1_rsp_flit      (vault11_rsp_flit),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (stop_scan_in[5]),
    .scan_out             (stop_scan_out[5])
  );

  ring_stop u_stop6 (
    .clk                  (clk),
    .rst_n                (stop_reset_n),
    .stop_id              (3'd6),
    .ctl_starve_threshold (starve_threshold),
    .ctl_weight_window    (weight_window),
    .ctl_lfsr_seed        (lfsr_seed),
    .ctl_seed_load        (seed_load),
    .ring_cw_in_valid     (cw_valid[5]),
    .ring_cw_in_vc        (cw_vc[5]),
    .ring_cw_in_route     (cw_route[5]),
    .ring_cw_in_flit      (cw_flit[5]),
    .ring_cw_in_credit    (cw_credit[6]),
    .ring_ccw_in_valid    (ccw_valid[7]),
    .ring_ccw_in_vc       (ccw_vc[7]),
    .ring_ccw_in_route    (ccw_route[7]),
    .ring_ccw_in_flit     (ccw_flit[7]),
    .ring_ccw_in_credit   (ccw_credit[6]),
    .ring_cw_out_valid    (cw_valid[6]),
    .ring_cw_out_vc       (cw_vc[6]),
    .ring_cw_out_route    (cw_route[6]),
    .ring_cw_out_flit     (cw_flit[6]),
    .ring_cw_out_credit   (cw_credit[7]),
    .ring_ccw_out_valid   (ccw_valid[6]),
    .ring_ccw_out_vc      (ccw_vc[6]),
    .ring_ccw_out_route   (ccw_route[6]),
    .ring_ccw_out_flit    (ccw_flit[6]),
    .ring_ccw_out_credit  (ccw_credit[5]),
    .host_req_valid       (host_req_valid[6]),
    .host_req_ready       (host_req_ready[6]),
    .host_req_vault       (host_req_vault[6]),
    .host_req_flit        (host_req_flit[6]),
    .host_rsp_valid       (host_rsp_valid[6]),
    .host_rsp_ready       (host_rsp_ready[6]),
    .host_rsp_weight      (host_rsp_weight[6]),
    .host_rsp_flit        (host_rsp_flit[6]),
    .vault0_req_valid     (vault12_req_valid),
    .vault0_req_ready     (vault12_req_ready),
    .vault0_req_flit      (vault12_req_flit),
    .vault0_rsp_valid     (vault12_rsp_valid),
    .vault0_rsp_ready     (vault12_rsp_ready),
    .vault0_rsp_flit      (vault12_rsp_flit),
    .vault1_req_valid     (vault13_req_valid),
    .vault1_req_ready     (vault13_req_ready),
    .vault1_req_flit      (vault13_req_flit),
    .vault1_rsp_valid     (vault13_rsp_valid),
    .vault1_rsp_ready     (vault13_rsp_ready),
    .vault1_rsp_flit      (vault13_rsp_flit),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (stop_scan_in[6]),
    .scan_out             (stop_scan_out[6])
  );

  ring_stop u_stop7 (
    .clk                  (clk),
    .rst_n                (stop_reset_n),
    .stop_id              (3'd7),
    .ctl_starve_threshold (starve_threshold),
    .ctl_weight_window    (weight_window),
    .ctl_lfsr_seed        (lfsr_seed),
    .ctl_seed_load        (seed_load),
    .ring_cw_in_valid     (cw_valid[6]),
    .ring_cw_in_vc        (cw_vc[6]),
    .ring_cw_in_route     (cw_route[6]),
    .ring_cw_in_flit      (cw_flit[6]),
    .ring_cw_in_credit    (cw_credit[7]),
    .ring_ccw_in_valid    (ccw_valid[0]),
    .ring_ccw_in_vc       (ccw_vc[0]),
    .ring_ccw_in_route    (ccw_route[0]),
    .ring_ccw_in_flit     (ccw_flit[0]),
    .ring_ccw_in_credit   (ccw_credit[7]),
    .ring_cw_out_valid    (cw_valid[7]),
    .ring_cw_out_vc       (cw_vc[7]),
    .ring_cw_out_route    (cw_route[7]),
    .ring_cw_out_flit     (cw_flit[7]),
    .ring_cw_out_credit   (cw_credit[0]),
    .ring_ccw_out_valid   (ccw_valid[7]),
    .ring_ccw_out_vc      (ccw_vc[7]),
    .ring_ccw_out_route   (ccw_route[7]),
    .ring_ccw_out_flit    (ccw_flit[7]),
    .ring_ccw_out_credit  (ccw_credit[6]),
    .host_req_valid       (host_req_valid[7]),
    .host_req_ready       (host_req_ready[7]),
    .host_req_vault       (host_req_vault[7]),
    .host_req_flit        (host_req_flit[7]),
    .host_rsp_valid       (host_rsp_valid[7]),
    .host_rsp_ready       (host_rsp_ready[7]),
    .host_rsp_weight      (host_rsp_weight[7]),
    .host_rsp_flit        (host_rsp_flit[7]),
    .vault0_req_valid     (vault14_req_valid),
    .vault0_req_ready     (vault14_req_ready),
    .vault0_req_flit      (vault14_req_flit),
    .vault0_rsp_valid     (vault14_rsp_valid),
    .vault0_rsp_ready     (vault14_rsp_ready),
    .vault0_rsp_flit      (vault14_rsp_flit),
    .vault1_req_valid     (vault15_req_valid),
    .vault1_req_ready     (vault15_req_ready),
    .vault1_req_flit      (vault15_req_flit),
    .vault1_rsp_valid     (vault15_rsp_valid),
    .vault1_rsp_ready     (vault15_rsp_ready),
    .vault1_rsp_flit      (vault15_rsp_flit),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (stop_scan_in[7]),
    .scan_out             (stop_scan_out[7])
  );

endmodule
