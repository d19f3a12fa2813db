// ============================================================================
// ring_stop.sv  Ring stop partition serving two vaults
// ============================================================================

module ring_stop #(
  parameter int BUFFER_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   stop_id,

  input  logic [7:0]   ctl_starve_threshold,
  input  logic [15:0]  ctl_weight_window,
  input  logic [15:0]  ctl_lfsr_seed,
  input  logic         ctl_seed_load,

  input  logic         ring_cw_in_valid,
  input  logic [1:0]   ring_cw_in_vc,
  input  logic [8:0]   ring_cw_in_route,
  input  logic [127:0] ring_cw_in_flit,
  output logic [3:0]   ring_cw_in_credit,
  input  logic         ring_ccw_in_valid,
  input  logic [1:0]   ring_ccw_in_vc,
  input  logic [8:0]   ring_ccw_in_route,
  input  logic [127:0] ring_ccw_in_flit,
  output logic [3:0]   ring_ccw_in_credit,

  output logic         ring_cw_out_valid,
  output logic [1:0]   ring_cw_out_vc,
  output logic [8:0]   ring_cw_out_route,
  output logic [127:0] ring_cw_out_flit,
  input  logic [3:0]   ring_cw_out_credit,
  output logic         ring_ccw_out_valid,
  output logic [1:0]   ring_ccw_out_vc,
  output logic [8:0]   ring_ccw_out_route,
  output logic [127:0] ring_ccw_out_flit,
  input  logic [3:0]   ring_ccw_out_credit,

  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [3:0]   host_req_vault,
  input  logic [127:0] host_req_flit,
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [3:0]   host_rsp_weight,
  output logic [127:0] host_rsp_flit,

  output logic         vault0_req_valid,
  input  logic         vault0_req_ready,
  output logic [127:0] vault0_req_flit,
  input  logic         vault0_rsp_valid,
  output logic         vault0_rsp_ready,
  input  logic [127:0] vault0_rsp_flit,
  output logic         vault1_req_valid,
  input  logic         vault1_req_ready,
  output logic [127:0] vault1_req_flit,
  input  logic         vault1_rsp_valid,
  output logic         vault1_rsp_ready,
  input  logic [127:0] vault1_rsp_flit,

  // Scan chains are stitched in the netlist, so scan_in has no load in the RTL
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Index 0 is clockwise and 1 counter-clockwise, for ring ports and outputs.
  localparam int RING_INPUTS  = 7;
  localparam int VAULT_INPUTS = 5;
  localparam int HOST_INPUTS  = 6;

  logic                                  reset_n;
  logic                                  reset;
  logic                                  test_enable;
  logic [2:0]                            stop;
  logic [7:0]                            starve_threshold;
  logic [15:0]                           weight_window;
  logic [15:0]                           lfsr_seed;
  logic                                  seed_load;
  logic [1:0]                            dateline;
  logic [7:0]                            request_local;
  logic [7:0]                            request_clockwise;
  logic [3:0][2:0]                       response_stop;
  logic [3:0]                            response_local;
  logic [3:0]                            response_clockwise;
  logic                                  window_tick;

  logic [1:0]                            ring_in_valid;
  logic [1:0][1:0]                       ring_in_vc;
  logic [1:0][8:0]                       ring_in_route;
  logic [1:0][127:0]                     ring_in_flit;
  logic [1:0][3:0]                       ring_in_credit;
  logic [1:0][3:0]                       ring_read;
  logic [1:0][3:0]                       ring_head_valid;
  logic [1:0][3:0]                       ring_head_local;
  logic [1:0][3:0][8:0]                  ring_head_route;
  logic [1:0][3:0][127:0]                ring_head_flit;
  logic [1:0][3:0]                       ring_fresh;

  logic [1:0]                            ring_out_valid;
  logic [1:0][1:0]                       ring_out_vc;
  logic [1:0][8:0]                       ring_out_route;
  logic [1:0][127:0]                     ring_out_flit;
  logic [1:0][3:0]                       ring_out_credit;
  logic [1:0][3:0]                       credit_available;
  logic [1:0][RING_INPUTS-1:0]           ring_eligible;
  logic [1:0][RING_INPUTS-1:0]           ring_grant;

  logic                                  fifo_read;
  logic                                  fifo_head_valid;
  logic                                  fifo_head_local;
  logic                                  fifo_head_clockwise;
  logic [3:0]                            fifo_head_vault;
  logic [127:0]                          fifo_head_flit;
  logic                                  fifo_fresh;
  logic [4:0]                            fifo_source;

  logic [1:0]                            vault_req_valid;
  logic [1:0]                            vault_req_ready;
  logic [1:0][127:0]                     vault_req_flit;
  logic [1:0]                            vault_rsp_valid;
  logic [1:0]                            vault_rsp_ready;
  logic [1:0][127:0]                     vault_rsp_flit;

  logic [1:0]                            response_read;
  logic [1:0]                            response_head_valid;
  logic [1:0][127:0]                     response_head_flit;
  logic [1:0]                            response_fresh;
  logic [1:0]                            response_head_local;
  logic [1:0]                            response_head_clockwise;
  logic [1:0][2:0]                       response_head_stop;
  logic [1:0][4:0]                       response_source;

  logic [1:0][VAULT_INPUTS-1:0]          vault_eligible;
  logic [1:0][VAULT_INPUTS-1:0]          vault_grant;
  logic [1:0]                            request_space;
  logic [1:0]                            request_read;
  logic [1:0]                            request_head_valid;
  logic [1:0][127:0]                     request_head_flit;
  logic [1:0]                            vault_out_space;

  logic [HOST_INPUTS-1:0]                host_out_eligible;
  logic [HOST_INPUTS-1:0]                host_out_grant;
  logic [HOST_INPUTS-1:0]                host_out_fresh;
  logic [HOST_INPUTS-1:0][3:0]           host_out_weight;
  logic [HOST_INPUTS-1:0][4:0]           host_out_source;
  logic [HOST_INPUTS-1:0][127:0]         host_out_candidate;
  logic [127:0]                          host_out_selected;
  logic                                  host_out_space;

  // ==========================================================================
  // Boundary
  // ==========================================================================

  // Clock gates open in scan shift and in test mode
  assign test_enable = scan_en | test_mode;

  // Second reset stage
  reset_stage u_reset_stage (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (reset_n)
  );

  assign reset = !reset_n;

  // The first stage (rst_n) tells which cycles will be in reset, so every
  // registered ready and valid at a port takes it and is low in exactly those
  // cycles, with no gate behind its register.

  // Settings and stop tables
  stop_settings u_settings (
    .clk                  (clk),
    .reset                (reset),
    .stop_id              (stop_id),
    .ctl_starve_threshold (ctl_starve_threshold),
    .ctl_weight_window    (ctl_weight_window),
    .ctl_lfsr_seed        (ctl_lfsr_seed),
    .ctl_seed_load        (ctl_seed_load),
    .stop                 (stop),
    .starve_threshold     (starve_threshold),
    .weight_window        (weight_window),
    .lfsr_seed            (lfsr_seed),
    .seed_load            (seed_load),
    .dateline             (dateline),
    .request_local        (request_local),
    .request_clockwise    (request_clockwise),
    .response_stop        (response_stop),
    .response_local       (response_local),
    .response_clockwise   (response_clockwise)
  );

  window_timer u_window_timer (
    .clk    (clk),
    .reset  (reset),
    .window (weight_window),
    .tick   (window_tick)
  );

  // Port groups
  assign ring_in_valid      = {ring_ccw_in_valid, ring_cw_in_valid};
  assign ring_in_vc         = {ring_ccw_in_vc, ring_cw_in_vc};
  assign ring_in_route      = {ring_ccw_in_route, ring_cw_in_route};
  assign ring_in_flit       = {ring_ccw_in_flit, ring_cw_in_flit};
  assign ring_cw_in_credit  = ring_in_credit[0];
  assign ring_ccw_in_credit = ring_in_credit[1];

  assign ring_cw_out_valid  = ring_out_valid[0];
  assign ring_cw_out_vc     = ring_out_vc[0];
  assign ring_cw_out_route  = ring_out_route[0];
  assign ring_cw_out_flit   = ring_out_flit[0];
  assign ring_ccw_out_valid = ring_out_valid[1];
  assign ring_ccw_out_vc    = ring_out_vc[1];
  assign ring_ccw_out_route = ring_out_route[1];
  assign ring_ccw_out_flit  = ring_out_flit[1];
  assign ring_out_credit    = {ring_ccw_out_credit, ring_cw_out_credit};

  assign vault0_req_valid   = vault_req_valid[0];
  assign vault0_req_flit    = vault_req_flit[0];
  assign vault1_req_valid   = vault_req_valid[1];
  assign vault1_req_flit    = vault_req_flit[1];
  assign vault_req_ready    = {vault1_req_ready, vault0_req_ready};
  assign vault_rsp_valid    = {vault1_rsp_valid, vault0_rsp_valid};
  assign vault_rsp_flit     = {vault1_rsp_flit, vault0_rsp_flit};
  assign vault0_rsp_ready   = vault_rsp_ready[0];
  assign vault1_rsp_ready   = vault_rsp_ready[1];

  assign scan_out = '0;

  // ==========================================================================
  // Queues
  // ==========================================================================

  // Ring input buffers
  for (genvar d = 0; d < 2; d++) begin : g_ring_input
    ring_input #(
      .DEPTH (BUFFER_DEPTH)
    ) u_ring_input (
      .clk          (clk),
      .reset        (reset),
      .reset_n_next (rst_n),
      .test_enable  (test_enable),
      .stop         (stop),
      .in_valid     (ring_in_valid[d]),
      .in_vc        (ring_in_vc[d]),
      .in_route     (ring_in_route[d]),
      .in_flit      (ring_in_flit[d]),
      .in_credit    (ring_in_credit[d]),
      .read         (ring_read[d]),
      .head_valid   (ring_head_valid[d]),
      .head_local   (ring_head_local[d]),
      .head_route   (ring_head_route[d]),
      .head_flit    (ring_head_flit[d]),
      .fresh        (ring_fresh[d])
    );

    assign ring_read[d][0] = ring_grant[d][0] || vault_grant[0][2*d] || vault_grant[1][2*d];
    assign ring_read[d][1] = ring_grant[d][1] || vault_grant[0][2*d+1] || vault_grant[1][2*d+1];
    assign ring_read[d][2] = ring_grant[d][2] || host_out_grant[2*d];
    assign ring_read[d][3] = ring_grant[d][3] || host_out_grant[2*d+1];
  end

  // Host request FIFO
  host_request_fifo u_host_request_fifo (
    .clk               (clk),
    .reset             (reset),
    .reset_n_next      (rst_n),
    .test_enable       (test_enable),
    .request_local     (request_local),
    .request_clockwise (request_clockwise),
    .request_valid     (host_req_valid),
    .request_ready     (host_req_ready),
    .request_vault     (host_req_vault),
    .request_flit      (host_req_flit),
    .read              (fifo_read),
    .head_valid        (fifo_head_valid),
    .head_local        (fifo_head_local),
    .head_clockwise    (fifo_head_clockwise),
    .head_vault        (fifo_head_vault),
    .head_flit         (fifo_head_flit),
    .fresh             (fifo_fresh)
  );

  assign fifo_read   = ring_grant[0][4] || ring_grant[1][4] || vault_grant[0][4] || vault_grant[1][4];
  assign fifo_source = {3'b100, fifo_head_flit[127:126]};

  // Vault response queues, the ring injection queues
  for (genvar p = 0; p < 2; p++) begin : g_response
    logic [1:0] link;

    sram_queue u_queue (
      .clk          (clk),
      .reset        (reset),
      .reset_n_next (rst_n),
      .test_enable  (test_enable),
      .write_valid  (vault_rsp_valid[p] && vault_rsp_ready[p]),
      .write_data   (vault_rsp_flit[p]),
      .space        (vault_rsp_ready[p]),
      .read         (response_read[p]),
      .head_valid   (response_head_valid[p]),
      .head_data    (response_head_flit[p]),
      .fresh        (response_fresh[p])
    );

    assign response_read[p] = ring_grant[0][5+p] || ring_grant[1][5+p] || host_out_grant[4+p];

    // Response route from the link field
    assign link                       = response_head_flit[p][127:126];
    assign response_head_local[p]     = response_local[link];
    assign response_head_clockwise[p] = response_clockwise[link];
    assign response_head_stop[p]      = response_stop[link];
    assign response_source[p]         = {1'b0, stop, 1'(p)};
  end

  // Vault request queues
  for (genvar p = 0; p < 2; p++) begin : g_request
    logic [VAULT_INPUTS-1:0][127:0] candidate;
    logic [127:0]                   selected;

    assign candidate[0] = ring_head_flit[0][0];
    assign candidate[1] = ring_head_flit[0][1];
    assign candidate[2] = ring_head_flit[1][0];
    assign candidate[3] = ring_head_flit[1][1];
    assign candidate[4] = fifo_head_flit;

    onehot_mux #(
      .INPUTS (VAULT_INPUTS),
      .WIDTH  (128)
    ) u_switch (
      .select   (vault_grant[p]),
      .data_in  (candidate),
      .data_out (selected)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    sram_queue u_queue (
      .clk          (clk),
      .reset        (reset),
      .reset_n_next (rst_n),
      .test_enable  (test_enable),
      .write_valid  (|vault_grant[p]),
      .write_data   (selected),
      .space        (request_space[p]),
      .read         (request_read[p]),
      .head_valid   (request_head_valid[p]),
      .head_data    (request_head_flit[p]),
      .fresh        ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign request_read[p] = request_head_valid[p] && vault_out_space[p];

    output_buffer #(
      .WIDTH (128)
    ) u_output (
      .clk          (clk),
      .reset        (reset),
      .reset_n_next (rst_n),
      .test_enable  (test_enable),
      .write_valid  (request_read[p]),
      .write_data   (request_head_flit[p]),
      .space        (vault_out_space[p]),
      .valid        (vault_req_valid[p]),
      .ready        (vault_req_ready[p]),
      .data         (vault_req_flit[p])
    );
  end

  // ==========================================================================
  // Allocation
  // ==========================================================================

  // Ring outputs
  for (genvar d = 0; d < 2; d++) begin : g_ring_output
    logic [RING_INPUTS-1:0]        fresh;
    logic [RING_INPUTS-1:0][3:0]   weight;
    logic [RING_INPUTS-1:0][4:0]   source;
    logic [RING_INPUTS-1:0][1:0]   candidate_vc;
    logic [RING_INPUTS-1:0][8:0]   candidate_route;
    logic [RING_INPUTS-1:0][127:0] candidate_flit;
    logic                          own_direction;

    // Host requests and responses heading this way
    assign own_direction = (d == 0);

    // Pass-through channels keep their dateline bit unless this hop crosses
    for (genvar k = 0; k < 4; k++) begin : g_pass
      assign candidate_vc[k]     = {1'(k >> 1), 1'(k) | dateline[d]};
      assign candidate_route[k]  = ring_head_route[d][k];
      assign candidate_flit[k]   = ring_head_flit[d][k];
      assign source[k]           = ring_head_route[d][k][8:4];
      assign fresh[k]            = ring_fresh[d][k];
      assign ring_eligible[d][k] = ring_head_valid[d][k] && !ring_head_local[d][k] && credit_available[d][candidate_vc[k]];
    end

    // Host request injection
    // A flit injected where its first hop crosses the dateline already leaves
    // on channel 1, so channel 0 never closes a cycle of buffers.
    assign candidate_vc[4]     = {1'b0, dateline[d]};
    assign candidate_route[4]  = {fifo_source, fifo_head_vault};
    assign candidate_flit[4]   = fifo_head_flit;
    assign source[4]           = fifo_source;
    assign fresh[4]            = fifo_fresh;
    assign ring_eligible[d][4] = fifo_head_valid && !fifo_head_local && (fifo_head_clockwise == own_direction)
                              && credit_available[d][candidate_vc[4]];

    // Vault response injection
    for (genvar p = 0; p < 2; p++) begin : g_inject
      assign candidate_vc[5+p]     = {1'b1, dateline[d]};
      assign candidate_route[5+p]  = {response_source[p], 1'b0, response_head_stop[p]};
      assign candidate_flit[5+p]   = response_head_flit[p];
      assign source[5+p]           = response_source[p];
      assign fresh[5+p]            = response_fresh[p];
      assign ring_eligible[d][5+p] = response_head_valid[p] && !response_head_local[p]
                                  && (response_head_clockwise[p] == own_direction)
                                  && credit_available[d][candidate_vc[5+p]];
    end

    lottery_allocator #(
      .INPUTS (RING_INPUTS),
      .INDEX  (d)
    ) u_allocator (
      .clk              (clk),
      .reset            (reset),
      .stop_id          (stop),
      .lfsr_seed        (lfsr_seed),
      .seed_load        (seed_load),
      .starve_threshold (starve_threshold),
      .eligible         (ring_eligible[d]),
      .fresh            (fresh),
      .weight           (weight),
      .grant            (ring_grant[d])
    );

    /* verilator lint_off PINCONNECTEMPTY */
    flow_weight #(
      .INPUTS (RING_INPUTS)
    ) u_flow_weight (
      .clk           (clk),
      .reset         (reset),
      .window_tick   (window_tick),
      .grant         (ring_grant[d]),
      .source        (source),
      .weight        (weight),
      .output_weight ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    ring_output #(
      .INPUTS (RING_INPUTS),
      .DEPTH  (BUFFER_DEPTH)
    ) u_ring_output (
      .clk              (clk),
      .reset            (reset),
      .reset_n_next     (rst_n),
      .test_enable      (test_enable),
      .grant            (ring_grant[d]),
      .candidate_vc     (candidate_vc),
      .candidate_route  (candidate_route),
      .candidate_flit   (candidate_flit),
      .out_credit       (ring_out_credit[d]),
      .credit_available (credit_available[d]),
      .out_valid        (ring_out_valid[d]),
      .out_vc           (ring_out_vc[d]),
      .out_route        (ring_out_route[d]),
      .out_flit         (ring_out_flit[d])
    );
  end

  // Vault request allocation
  for (genvar p = 0; p < 2; p++) begin : g_vault_allocation
    logic [VAULT_INPUTS-1:0]      fresh;
    logic [VAULT_INPUTS-1:0][3:0] weight;
    logic [VAULT_INPUTS-1:0][4:0] source;

    // Request channels 0 and 1 of both directions
    for (genvar j = 0; j < 4; j++) begin : g_ring
      assign source[j]            = ring_head_route[j/2][j%2][8:4];
      assign fresh[j]             = ring_fresh[j/2][j%2];
      assign vault_eligible[p][j] = ring_head_valid[j/2][j%2] && ring_head_local[j/2][j%2]
                                 && (ring_head_route[j/2][j%2][0] == 1'(p)) && request_space[p];
    end

    assign source[4]            = fifo_source;
    assign fresh[4]             = fifo_fresh;
    assign vault_eligible[p][4] = fifo_head_valid && fifo_head_local && (fifo_head_vault[0] == 1'(p)) && request_space[p];

    lottery_allocator #(
      .INPUTS (VAULT_INPUTS),
      .INDEX  (2 + p)
    ) u_allocator (
      .clk              (clk),
      .reset            (reset),
      .stop_id          (stop),
      .lfsr_seed        (lfsr_seed),
      .seed_load        (seed_load),
      .starve_threshold (starve_threshold),
      .eligible         (vault_eligible[p]),
      .fresh            (fresh),
      .weight           (weight),
      .grant            (vault_grant[p])
    );

    /* verilator lint_off PINCONNECTEMPTY */
    flow_weight #(
      .INPUTS (VAULT_INPUTS)
    ) u_flow_weight (
      .clk           (clk),
      .reset         (reset),
      .window_tick   (window_tick),
      .grant         (vault_grant[p]),
      .source        (source),
      .weight        (weight),
      .output_weight ()
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // Host response
  // Response channels 2 and 3 of both directions, then both vault queues
  for (genvar j = 0; j < 4; j++) begin : g_host_ring
    assign host_out_source[j] = ring_head_route[j/2][2+j%2][8:4];
    assign host_out_fresh[j]  = ring_fresh[j/2][2+j%2];
    assign host_out_candidate[j] = ring_head_flit[j/2][2+j%2];
    assign host_out_eligible[j]  = ring_head_valid[j/2][2+j%2] && ring_head_local[j/2][2+j%2] && host_out_space;
  end

  for (genvar p = 0; p < 2; p++) begin : g_host_vault
    assign host_out_source[4+p] = response_source[p];
    assign host_out_fresh[4+p]  = response_fresh[p];
    assign host_out_candidate[4+p] = response_head_flit[p];
    assign host_out_eligible[4+p]  = response_head_valid[p] && response_head_local[p] && host_out_space;
  end

  lottery_allocator #(
    .INPUTS (HOST_INPUTS),
    .INDEX  (4)
  ) u_host_allocator (
    .clk              (clk),
    .reset            (reset),
    .stop_id          (stop),
    .lfsr_seed        (lfsr_seed),
    .seed_load        (seed_load),
    .starve_threshold (starve_threshold),
    .eligible         (host_out_eligible),
    .fresh            (host_out_fresh),
    .weight           (host_out_weight),
    .grant            (host_out_grant)
  );

  flow_weight #(
    .INPUTS (HOST_INPUTS)
  ) u_host_flow_weight (
    .clk           (clk),
    .reset         (reset),
    .window_tick   (window_tick),
    .grant         (host_out_grant),
    .source        (host_out_source),
    .weight        (host_out_weight),
    .output_weight (host_rsp_weight)
  );

  onehot_mux #(
    .INPUTS (HOST_INPUTS),
    .WIDTH  (128)
  ) u_host_switch (
    .select   (host_out_grant),
    .data_in  (host_out_candidate),
    .data_out (host_out_selected)
  );

  output_buffer #(
    .WIDTH (128)
  ) u_host_output (
    .clk          (clk),
    .reset        (reset),
    .reset_n_next (rst_n),
    .test_enable  (test_enable),
    .write_valid  (|host_out_grant),
    .write_data   (host_out_selected),
    .space        (host_out_space),
    .valid        (host_rsp_valid),
    .ready        (host_rsp_ready),
    .data         (host_rsp_flit)
  );

endmodule
