// ============================================================================
// ring_stop_scan_tb.sv  Scan shift of the ring stop netlist
// ============================================================================

module ring_stop_scan_tb;

  // Chain lengths and polarities traced from the netlist
  `include "chains.svh"

  logic       clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // Shift clock at 10 ns
  initial begin
    clk = 1'b1;
    forever #5 clk = ~clk;
  end

  // Every functional input is unknown, so no chain bit may depend on one
  ring_stop u_stop (
    .clk                  (clk),
    .rst_n                (1'bx),
    .stop_id              ('x),
    .ctl_starve_threshold ('x),
    .ctl_weight_window    ('x),
    .ctl_lfsr_seed        ('x),
    .ctl_seed_load        (1'bx),
    .ring_cw_in_valid     (1'bx),
    .ring_cw_in_vc        ('x),
    .ring_cw_in_route     ('x),
    .ring_cw_in_flit      ('x),
    .ring_cw_in_credit    (),
    .ring_ccw_in_valid    (1'bx),
    .ring_ccw_in_vc       ('x),
    .ring_ccw_in_route    ('x),
    .ring_ccw_in_flit     ('x),
    .ring_ccw_in_credit   (),
    .ring_cw_out_valid    (),
    .ring_cw_out_vc       (),
    .ring_cw_out_route    (),
    .ring_cw_out_flit     (),
    .ring_cw_out_credit   ('x),
    .ring_ccw_out_valid   (),
    .ring_ccw_out_vc      (),
    .ring_ccw_out_route   (),
    .ring_ccw_out_flit    (),
    .ring_ccw_out_credit  ('x),
    .host_req_valid       (1'bx),
    .host_req_ready       (),
    .host_req_vault       ('x),
    .host_req_flit        ('x),
    .host_rsp_valid       (),
    .host_rsp_ready       (1'bx),
    .host_rsp_weight      (),
    .host_rsp_flit        (),
    .vault0_req_valid     (),
    .vault0_req_ready     (1'bx),
    .vault0_req_flit      (),
    .vault0_rsp_valid     (1'bx),
    .vault0_rsp_ready     (),
    .vault0_rsp_flit      ('x),
    .vault1_req_valid     (),
    .vault1_req_ready     (1'bx),
    .vault1_req_flit      (),
    .vault1_rsp_valid     (1'bx),
    .vault1_rsp_ready     (),
    .vault1_rsp_flit      ('x),
    .test_mode            (1'b1),
    .scan_en              (1'b1),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  scan_flush #(
    .CHAINS        (CHAINS),
    .CHAIN_LENGTH  (CHAIN_LENGTH),
    .CHAIN_INVERTS (CHAIN_INVERTS)
  ) u_flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
