// ============================================================================
// link_egress.sv  Response merge of one quadrant onto its host link
// ============================================================================

module link_egress #(
  parameter int LINK = 0
) (
  input  logic              clk,
  input  logic              reset_n,

  input  logic [15:0]       lfsr_seed,
  input  logic              seed_load,
  input  logic [7:0]        starve_threshold,
  input  logic [15:0]       weight_window,

  input  logic [1:0]        host_valid,
  output logic [1:0]        host_ready,
  input  logic [1:0][3:0]   host_weight,
  input  logic [1:0][127:0] host_flit,

  output logic              link_valid,
  input  logic              link_ready,
  output logic [127:0]      link_flit
);

  logic [1:0]        head_valid;
  logic [1:0][127:0] head_flit;
  logic [1:0]        eligible;
  logic [1:0]        fresh;
  logic [1:0][3:0]   weight;
  logic [15:0]       window_remaining;
  logic              window_tick;
  logic [1:0]        arrived;
  logic [1:0]        arrived_current;
  logic [1:0]        arrived_previous;
  logic [1:0]        active;
  logic [1:0]        grant;
  logic [127:0]      granted_flit;
  logic              output_ready;

  // Host response FIFOs
  // The grant moves only their pointers, so it fans out to the flit mux alone.
  link_flit_fifo #(
    .WIDTH (128)
  ) u_input0 (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (host_valid[0]),
    .in_ready  (host_ready[0]),
    .in_data   (host_flit[0]),
    .out_valid (head_valid[0]),
    .out_ready (grant[0]),
    .out_data  (head_flit[0])
  );

  link_flit_fifo #(
    .WIDTH (128)
  ) u_input1 (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (host_valid[1]),
    .in_ready  (host_ready[1]),
    .in_data   (host_flit[1]),
    .out_valid (head_valid[1]),
    .out_ready (grant[1]),
    .out_data  (head_flit[1])
  );

  // Weight window, timed as in the stops
  assign window_tick = (window_remaining <= 16'd1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_remaining <= '0;
    end else if (window_tick) begin
      window_remaining <= weight_window;
    end else begin
      window_remaining <= window_remaining - 16'd1;
    end
  end

  // Inputs with a flit in the current or previous window
  // A stop's host_rsp_weight never falls below 1, so without this an idle
  // input would bank credit on every uncontested grant of the other input.
  assign arrived = host_valid & host_ready;
  assign active  = arrived_current | arrived_previous;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrived_current  <= 2'b00;
      arrived_previous <= 2'b00;
    end else if (window_tick) begin
      arrived_current  <= 2'b00;
      arrived_previous <= arrived_current | arrived;
    end else begin
      arrived_current  <= arrived_current | arrived;
    end
  end

  // Flow weights and fresh heads
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      weight <= '0;
      fresh  <= 2'b00;
    end else begin
      for (int i = 0; i < 2; i++) begin
        weight[i] <= active[i] ? host_weight[i] : 4'd0;
      end
      fresh <= arrived & ~head_valid;
    end
  end

  // Allocation
  assign eligible = head_valid & {2{output_ready}};

  lottery_allocator #(
    .INPUTS (2),
    .INDEX  (8 + LINK)
  ) u_allocator (
    .clk              (clk),
    .reset            (!reset_n),
    .stop_id          (3'd0),
    .lfsr_seed        (lfsr_seed),
    .seed_load        (seed_load),
    .starve_threshold (starve_threshold),
    .eligible         (eligible),
    .fresh            (fresh),
    .weight           (weight),
    .grant            (grant)
  );

  assign granted_flit = grant[1] ? head_flit[1] : head_flit[0];

  // Link response register and skid
  link_skid_buffer #(
    .WIDTH (128)
  ) u_output (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (|grant),
    .in_ready  (output_ready),
    .in_data   (granted_flit),
    .out_valid (link_valid),
    .out_ready (link_ready),
    .out_data  (link_flit)
  );

  // Assertions
  // The checks start with the first reset, so that no start state ahead of
  // it is judged. The flag has no load outside them and synthesis drops it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  fresh_head_present: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed) (fresh & ~head_valid) == 2'b00);

endmodule
