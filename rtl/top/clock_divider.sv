// ============================================================================
// clock_divider.sv  Divide-by-2 cfg_clk with test mux and phase
// ============================================================================

module clock_divider (
  input  logic clk,
  input  logic test_mode,
  input  logic divider_reset,
  input  logic divider_reset_next,
  output logic cfg_clk,
  output logic div_phase
);

  logic divider_state;
  logic divider_next;
  logic divided_clk;
  logic functional_mode;

  // Divide-by-2 register
  assign divider_next = !divider_reset && !divider_state;

  always_ff @(posedge clk) begin
    divider_state <= divider_next;
  end

  // Phase of the next clk cycle
  // div_phase is 1 in the cycle that ends on a rising edge of cfg_clk. That
  // edge does not come when the divider is held, which the reset pins tell
  // one cycle early.
  always_ff @(posedge clk) begin
    div_phase <= !divider_next && !divider_reset_next;
  end

  // Clock buffer
  // The generated clock is created on this buffer's output, because one on
  // the divider register's own pin is not accepted by the clock tree builder.
  BUFx4_ASAP7_75t_L u_cfg_clk_buffer (
    .A (divider_state),
    .Y (divided_clk)
  );

  // Test clock mux
  // The mux follows the buffer, so the buffer output carries the divided
  // clock alone and shift mode needs no generated clock. It is built from
  // cells so that with test_mode at 0 no timing arc passes clk to cfg_clk.
  INVx1_ASAP7_75t_L u_test_mode_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_L u_test_clock_mux (
    .A1 (test_mode),
    .A2 (clk),
    .B1 (functional_mode),
    .B2 (divided_clk),
    .Y  (cfg_clk)
  );

endmodule
