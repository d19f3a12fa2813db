// ============================================================================
// credit_counter.sv  Credits of one output virtual channel
// ============================================================================

module credit_counter #(
  parameter int DEPTH = 6
) (
  input  logic clk,
  input  logic reset,
  input  logic take,
  input  logic give,
  output logic available
);

  logic [3:0] count;
  logic [3:0] count_taken;
  logic [3:0] count_kept;

  // A take comes from the grant late in the cycle, so both outcomes are
  // formed ahead and the take only selects one.
  assign count_taken = give ? count : count - 4'd1;
  assign count_kept  = give ? count + 4'd1 : count;

  always_ff @(posedge clk) begin
    if (reset) begin
      count     <= 4'(DEPTH);
      available <= 1'b1;
    end else begin
      count     <= take ? count_taken : count_kept;
      available <= give || (count > 4'd1) || ((count == 4'd1) && !take);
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
  never_above_depth: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) count <= 4'(DEPTH));
  never_below_zero:  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) take |-> (count != 4'd0));
  available_matches: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) available == (count != 4'd0));

endmodule
