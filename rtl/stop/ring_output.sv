// ============================================================================
// ring_output.sv  Ring output register and its credit counters
// ============================================================================

module ring_output #(
  parameter int INPUTS = 7,
  parameter int DEPTH  = 6
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     reset_n_next,
  input  logic                     test_enable,
  input  logic [INPUTS-1:0]        grant,
  input  logic [INPUTS-1:0][1:0]   candidate_vc,
  input  logic [INPUTS-1:0][8:0]   candidate_route,
  input  logic [INPUTS-1:0][127:0] candidate_flit,
  input  logic [3:0]               out_credit,
  output logic [3:0]               credit_available,
  output logic                     out_valid,
  output logic [1:0]               out_vc,
  output logic [8:0]               out_route,
  output logic [127:0]             out_flit
);

  localparam int WIDTH = 139;

  logic [INPUTS-1:0][WIDTH-1:0] candidate;
  logic [WIDTH-1:0]             selected;
  logic [WIDTH-1:0]             register_data;
  logic                         register_valid;
  logic                         register_clk;
  logic                         granted;

  // Switch
  for (genvar i = 0; i < INPUTS; i++) begin : g_candidate
    assign candidate[i] = {candidate_vc[i], candidate_route[i], candidate_flit[i]};
  end

  onehot_mux #(
    .INPUTS (INPUTS),
    .WIDTH  (WIDTH)
  ) u_switch (
    .select   (grant),
    .data_in  (candidate),
    .data_out (selected)
  );

  // Output register
  assign granted = |grant;

  clock_gate u_register_gate (
    .clk         (clk),
    .enable      (granted),
    .test_enable (test_enable),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    register_data <= selected;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      register_valid <= 1'b0;
    end else begin
      register_valid <= granted && reset_n_next;
    end
  end

  assign out_valid = register_valid;
  assign out_vc    = register_data[138:137];
  assign out_route = register_data[136:128];
  assign out_flit  = register_data[127:0];

  // Credits per output virtual channel
  for (genvar k = 0; k < 4; k++) begin : g_credit
    logic [INPUTS-1:0] to_channel;

    for (genvar i = 0; i < INPUTS; i++) begin : g_match
      assign to_channel[i] = (candidate_vc[i] == 2'(k));
    end

    credit_counter #(
      .DEPTH (DEPTH)
    ) u_counter (
      .clk       (clk),
      .reset     (reset),
      .take      (|(grant & to_channel)),
      .give      (out_credit[k]),
      .available (credit_available[k])
    );
  end

endmodule
