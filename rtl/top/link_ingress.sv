// ============================================================================
// link_ingress.sv  Request path from one host link to its quadrant
// ============================================================================

module link_ingress #(
  parameter int LINK = 0
) (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             link_valid,
  output logic             link_ready,
  input  logic [125:0]     link_flit,
  output logic             link_accept,

  input  logic [63:0]      shift_select,
  input  logic [63:0][3:0] interleave_table,

  output logic [1:0]       host_valid,
  input  logic [1:0]       host_ready,
  output logic [3:0]       host_vault,
  output logic [127:0]     host_flit
);

  // Stops of the quadrant nearer to the upper stop 2L+1, by destination stop
  function automatic logic [7:0] upper_stops(int link);
    logic [7:0] mask;
    int         distance;

    for (int stop = 0; stop < 8; stop++) begin
      distance    = (stop - 2 * link + 8) % 8;
      mask[stop]  = (distance >= 1) && (distance <= 4);
    end
    return mask;
  endfunction

  localparam logic [7:0] UPPER_STOPS = upper_stops(LINK);

  logic         head_valid;
  logic         head_ready;
  logic [125:0] head_flit;
  logic [5:0]   head_index;
  logic [5:0]   held_index;
  logic         index_valid;
  logic         index_load;
  logic [125:0] index_flit;
  logic [5:0]   index;
  logic [3:0]   vault;
  logic         upper;
  logic [1:0]   pending;
  logic [125:0] request_flit;
  logic [3:0]   request_vault;
  logic         host_free;

  // Port register and skid
  link_skid_buffer #(
    .WIDTH (126)
  ) u_port (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (link_valid),
    .in_ready  (link_ready),
    .in_data   (link_flit),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head_flit)
  );

  always_ff @(posedge clk) begin
    link_accept <= link_valid && link_ready;
  end

  // Interleave index
  // The active shift arrives decoded, so each index bit is one AND-OR over
  // the address bits.
  always_comb begin
    for (int position = 0; position < 6; position++) begin
      head_index[position] = |(shift_select & (head_flit[63:0] >> position));
      held_index[position] = |(shift_select & (index_flit[63:0] >> position));
    end
  end

  assign index_load = !index_valid || host_free;
  assign head_ready = index_load;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      index_valid <= 1'b0;
    end else if (index_load) begin
      index_valid <= head_valid;
    end
  end

  // A request held in this stage is indexed again in every cycle, so that
  // its index always comes from the shift of the cycle before, as the table
  // does, even when a commit falls while the request waits.
  always_ff @(posedge clk) begin
    if (index_load) begin
      if (head_valid) begin
        index_flit <= head_flit;
        index      <= head_index;
      end
    end else begin
      index <= held_index;
    end
  end

  // Vault and stop choice
  // The active table is loaded one cycle after the active shift, so a request
  // in this stage meets the table that belongs to the shift that indexed it.
  assign vault = interleave_table[index];
  assign upper = UPPER_STOPS[vault[3:1]];

  // Host request register, one valid per stop
  assign host_free = (pending == 2'b00) || |(pending & host_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 2'b00;
    end else if (host_free) begin
      pending <= {index_valid && upper, index_valid && !upper};
    end
  end

  always_ff @(posedge clk) begin
    if (host_free && index_valid) begin
      request_flit  <= index_flit;
      request_vault <= vault;
    end
  end

  // Link field stamp
  assign host_valid = pending & {2{reset_n}};
  assign host_vault = request_vault;
  assign host_flit  = {2'(LINK), request_flit};

  // Assertions
  // The checks start with the first reset, so that no start state ahead of
  // it is judged. The flag has no load outside them and synthesis drops it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  one_stop_at_a_time: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed) $onehot0(pending));

endmodule
