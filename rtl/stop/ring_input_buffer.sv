// ============================================================================
// ring_input_buffer.sv  Flop buffer of one ring virtual channel
// ============================================================================

module ring_input_buffer #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 138
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_n_next,
  input  logic             test_enable,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             fresh,
  output logic             credit
);

  logic [DEPTH-1:0]            write_pointer;
  logic [DEPTH-1:0]            read_pointer;
  logic [DEPTH-1:0]            next_read_pointer;
  logic [DEPTH-1:0]            occupied;
  logic                        second_valid;
  logic [DEPTH-1:0]            entry_clk;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // Entries, one clock gate each
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && write_pointer[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      value <= write_data;
    end

    assign entry[e] = value;
  end

  // Head
  onehot_mux #(
    .INPUTS (DEPTH),
    .WIDTH  (WIDTH)
  ) u_head_mux (
    .select   (read_pointer),
    .data_in  (entry),
    .data_out (head_data)
  );

  // One-hot pointers and occupied entries
  // The write of a flit arriving late in the cycle reaches every register
  // through one gate, so the buffer keeps a flag per entry and no count.
  assign next_read_pointer = {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
  assign second_valid      = |(occupied & next_read_pointer);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= DEPTH'(1);
      read_pointer  <= DEPTH'(1);
      occupied      <= '0;
      head_valid    <= 1'b0;
      fresh         <= 1'b0;
      credit        <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (read) begin
        read_pointer <= next_read_pointer;
      end
      occupied   <= (occupied & ~(read_pointer & {DEPTH{read}})) | (write_pointer & {DEPTH{write_valid}});
      head_valid <= write_valid || second_valid || (head_valid && !read);
      fresh      <= write_valid && !head_valid;
      credit     <= read && reset_n_next;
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
  no_write_when_full: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) write_valid |-> ((occupied & write_pointer) == '0));
  no_read_when_empty: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) read |-> head_valid);
  head_matches_entry: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) head_valid == ((occupied & read_pointer) != '0));

endmodule
