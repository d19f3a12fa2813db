// ============================================================================
// reset_stage.sv  One register stage of a synchronous reset
// ============================================================================

module reset_stage (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  always_ff @(posedge clk) begin
    reset_n_out <= reset_n_in;
  end

endmodule
