// ============================================================================
// flow_weight.sv  Distinct sources per input over two windows
// ============================================================================

module flow_weight #(
  parameter int INPUTS = 2
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   window_tick,
  input  logic [INPUTS-1:0]      grant,
  input  logic [INPUTS-1:0][4:0] source,
  output logic [INPUTS-1:0][3:0] weight,
  output logic [3:0]             output_weight
);

  localparam int SOURCES = 20;

  logic [INPUTS-1:0][SOURCES-1:0] current_sources;
  logic [INPUTS-1:0][SOURCES-1:0] previous_sources;
  logic [INPUTS-1:0][SOURCES-1:0] sent;
  logic [INPUTS-1:0][SOURCES-1:0] seen;
  logic [SOURCES-1:0]             seen_any;
  logic [INPUTS-1:0][3:0]         weight_next;
  logic [3:0]                     output_count;

  // Balanced count, saturating at 15
  function automatic logic [3:0] count_sources(input logic [SOURCES-1:0] sources);
    logic [3:0][2:0] group;
    logic [4:0]      total;

    for (int unsigned g = 0; g < 4; g++) begin
      group[g] = 3'(sources[5*g]) + 3'(sources[5*g+1]) + 3'(sources[5*g+2]) + 3'(sources[5*g+3]) + 3'(sources[5*g+4]);
    end
    total = (5'(group[0]) + 5'(group[1])) + (5'(group[2]) + 5'(group[3]));
    return total[4] ? 4'd15 : total[3:0];
  endfunction

  // Sources sent this cycle
  always_comb begin
    for (int unsigned i = 0; i < INPUTS; i++) begin
      for (int unsigned s = 0; s < SOURCES; s++) begin
        sent[i][s] = grant[i] && (source[i] == 5'(s));
      end
    end
  end

  // Window sets
  // A flit granted in the cycle of the window tick belongs to the window that ends.
  always_ff @(posedge clk) begin
    if (reset) begin
      current_sources  <= '0;
      previous_sources <= '0;
    end else if (window_tick) begin
      current_sources  <= '0;
      previous_sources <= current_sources | sent;
    end else begin
      current_sources  <= current_sources | sent;
    end
  end

  // Weights
  always_comb begin
    seen_any = '0;
    for (int unsigned i = 0; i < INPUTS; i++) begin
      seen[i]        = current_sources[i] | previous_sources[i];
      seen_any       = seen_any | seen[i];
      weight_next[i] = count_sources(seen[i]);
    end
    output_count = count_sources(seen_any);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      weight        <= '0;
      output_weight <= 4'd1;
    end else begin
      weight        <= weight_next;
      output_weight <= (output_count == 4'd0) ? 4'd1 : output_count;
    end
  end

endmodule
