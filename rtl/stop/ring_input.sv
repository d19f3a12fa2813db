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

  logic             request_local;
  logic             response_local;

  // Destination check
  // A request names its vault and a response its stop, so the two classes
  // compare different route bits against the stop number. The route arrives
  // late, so each class has its own compare, driving only its own entries.
  assign request_local  = (in_route[3:1] == stop);
  assign response_local = (in_route[2:0] == stop);

  // Virtual channel buffers
  for (genvar k = 0; k < 4; k++) begin : g_channel
    logic [WIDTH-1:0] arriving;
    logic [WIDTH-1:0] head_data;

    assign arriving = {((k >> 1) == 0) ? request_local : response_local, in_route, in_flit};

    ring_input_buffer #(
      .DEPTH (DEPTH),
      .WIDTH (WIDTH)
    ) u_buffer (
      .clk          (clk),
      .reset        (reset),
      .reset_n_next (reset_n_next),
      .test_enable  (test_enable),
      .write_valid  (in_valid && (in_vc == 2'(k))),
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
