// ============================================================================
// ring_input.sv  Ring input of one direction, four virtual channels
// ============================================================================

module ring_input #(
  parameter int DEPTH = 6
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              reset_n_next,
  input  logic              test_enable,
  input  logic [2:0]        stop,
  input  logic              in_valid,
  input  logic [1:0]        in_vc,
  input  logic [8:0]        in_route,
  input  logic [127:0]      in_flit,
  output logic [3:0]        in_credit,
  input  logic [3:0]        read,
  output logic [3:0]        head_valid,
  output logic [3:0]        head_local,
  output logic [3:0][8:0]   head_route,
  output logic [3:0][127:0] head_flit,
  output logic [3:0]        fresh
);

  localparam int WIDTH = 138;

  logic             arrival_clk;
  logic             arrival_valid;
  logic [1:0]       arrival_vc;
  logic [8:0]       arrival_route;
  logic [127:0]     arrival_flit;
  logic             request_local;
  logic             response_local;

  // Boundary register
  // The hop wire ends in a register beside the pins, so that no port fans out
  // to the 24 entries of the buffers. The credit wire is not registered.
  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= in_valid;
    end
  end

  clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_vc    <= in_vc;
    arrival_route <= in_route;
    arrival_flit  <= in_flit;
  end

  // Destination check
  // A request names its vault and a response its stop, so the two classes
  // compare different route bits against the stop number.
  assign request_local  = (arrival_route[3:1] == stop);
  assign response_local = (arrival_route[2:0] == stop);

  // Virtual channel buffers
  for (genvar k = 0; k < 4; k++) begin : g_channel
    logic [WIDTH-1:0] arriving;
    logic [WIDTH-1:0] head_data;

    assign arriving = {((k >> 1) == 0) ? request_local : response_local, arrival_route, arrival_flit};

    ring_input_buffer #(
      .DEPTH (DEPTH),
      .WIDTH (WIDTH)
    ) u_buffer (
      .clk          (clk),
      .reset        (reset),
      .reset_n_next (reset_n_next),
      .test_enable  (test_enable),
      .write_valid  (arrival_valid && (arrival_vc == 2'(k))),
      .write_data   (arriving),
      .read         (read[k]),
      .head_valid   (head_valid[k]),
      .head_data    (head_data),
      .fresh        (fresh[k]),
      .credit       (in_credit[k])
    );

    assign head_local[k] = head_data[137];
    assign head_route[k] = head_data[136:128];
    assign head_flit[k]  = head_data[127:0];
  end

endmodule
