// ============================================================================
// link_skid_buffer.sv  Two-entry flit stage with a registered ready
// ============================================================================

module link_skid_buffer #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             main_load;

  // Handshakes, gated by reset
  assign in_ready  = !skid_valid && reset_n;
  assign out_valid = main_valid && reset_n;
  assign out_data  = main_data;
  assign in_fire   = in_valid && in_ready;
  assign main_load = !main_valid || out_ready;

  // Occupancy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= skid_valid || in_fire;
      end
      skid_valid <= (skid_valid || in_fire) && !main_load;
    end
  end

  // Data
  // The skid entry follows the input while it is empty, so that its enable
  // is a register and not the late input valid.
  always_ff @(posedge clk) begin
    if (main_load) begin
      main_data <= skid_valid ? skid_data : in_data;
    end
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

  // Assertions
  // The checks start with the first reset, so that no start state ahead of
  // it is judged. The flag has no load outside them and synthesis drops it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  skid_behind_main: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed) skid_valid |-> main_valid);

endmodule
