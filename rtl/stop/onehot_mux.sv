// ============================================================================
// onehot_mux.sv  AND-OR multiplexer with a one-hot select
// ============================================================================

module onehot_mux #(
  parameter int INPUTS = 2,
  parameter int WIDTH  = 128
) (
  input  logic [INPUTS-1:0]            select,
  input  logic [INPUTS-1:0][WIDTH-1:0] data_in,
  output logic [WIDTH-1:0]             data_out
);

  always_comb begin
    data_out = '0;
    for (int unsigned i = 0; i < INPUTS; i++) begin
      data_out = data_out | (data_in[i] & {WIDTH{select[i]}});
    end
  end

endmodule
