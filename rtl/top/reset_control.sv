// ============================================================================
// reset_control.sv  Reset stages of both clock domains
// ============================================================================

module reset_control (
  input  logic clk,
  input  logic cfg_clk,
  input  logic rst_n,
  input  logic cfg_rst_n,
  input  logic first_half,

  output logic stop_reset_n,
  output logic reset_n,
  output logic divider_reset,
  output logic divider_reset_next,
  output logic clock_domain_ready,
  output logic config_reset_n
);

  logic       reset_first;
  logic       config_first;
  logic       both_first_low;
  logic [2:0] extend;
  logic       config_request;
  logic       reset_ahead;

  // clk domain, first and second stage
  // The stops register their own second stage from the first, so every stop
  // and the top leave reset in the same cycle.
  always_ff @(posedge clk) begin
    reset_first  <= rst_n;
    reset_n      <= reset_first;
    config_first <= cfg_rst_n;
  end

  assign stop_reset_n = reset_first;

  // Divider hold
  // The divider stops in the second cycle in which both first stages are
  // low. cfg_clk then has one rising edge with both pins low, on which the
  // AXI4-Lite readies fall, and they stay low while the clock is stopped.
  always_ff @(posedge clk) begin
    both_first_low <= !reset_first && !config_first;
  end

  assign divider_reset      = !reset_first && !config_first && both_first_low;
  assign divider_reset_next = !rst_n && !cfg_rst_n && !reset_first && !config_first;

  // cfg_clk domain reset request, extended after the divider restarts
  always_ff @(posedge clk) begin
    if (divider_reset) begin
      extend <= 3'd4;
    end else if (extend != 3'd0) begin
      extend <= extend - 3'd1;
    end
  end

  // Crossing to cfg_clk
  // These registers change only at the end of a first half, so they are
  // steady on every rising edge of cfg_clk. reset_ahead covers the first half
  // of the next cfg_clk cycle and the rst_n pin the second.
  always_ff @(posedge clk) begin
    if (first_half) begin
      config_request <= !config_first || (extend != 3'd0);
      reset_ahead    <= rst_n;
    end
  end

  assign clock_domain_ready = reset_ahead && rst_n;

  // cfg_clk domain stage
  always_ff @(posedge cfg_clk) begin
    config_reset_n <= !config_request;
  end

endmodule
