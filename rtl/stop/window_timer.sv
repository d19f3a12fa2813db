// ============================================================================
// window_timer.sv  Flow weight window tick
// ============================================================================

module window_timer (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] window,
  output logic        tick
);

  logic [15:0] remaining;

  // A window of 0 reloads 0 and ticks every cycle, as a window of 1 does.
  assign tick = (remaining <= 16'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= '0;
    end else if (tick) begin
      remaining <= window;
    end else begin
      remaining <= remaining - 16'd1;
    end
  end

endmodule
