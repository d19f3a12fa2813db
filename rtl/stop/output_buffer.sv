// ============================================================================
// output_buffer.sv  Two-entry valid/ready output register
// ============================================================================

module output_buffer #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_n_next,
  input  logic             test_enable,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             space,
  output logic             valid,
  input  logic             ready,
  output logic [WIDTH-1:0] data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_load;
  logic             out_enable;
  logic             skid_enable;
  logic             out_clk;
  logic             skid_clk;

  // The port ready only enables the output register. The data select comes
  // from the registered skid state, so ready stays off the wide data path.
  assign out_load    = !valid || ready;
  assign out_enable  = out_load && (skid_valid || write_valid);
  assign skid_enable = write_valid && !out_load;
  assign space       = !skid_valid;

  // Output register
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    data <= skid_valid ? skid_data : write_data;
  end

  // Skid register
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= write_data;
  end

  // Occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      valid      <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      valid      <= reset_n_next && (!out_load || skid_valid || write_valid);
      skid_valid <= skid_valid ? !out_load : skid_enable;
    end
  end

  // Checks start with the first reset, so that a run from a random or
  // all-ones start fires none before reset has acted. Synthesis drops the
  // flag, which drives nothing else.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // Assertions
  no_write_when_full: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) write_valid |-> space);

endmodule
