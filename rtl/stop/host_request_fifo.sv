// ============================================================================
// host_request_fifo.sv  Flop FIFO of host requests with vault number
// ============================================================================

module host_request_fifo (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_n_next,
  input  logic         test_enable,
  input  logic [7:0]   request_local,
  input  logic [7:0]   request_clockwise,
  input  logic         request_valid,
  output logic         request_ready,
  input  logic [3:0]   request_vault,
  input  logic [127:0] request_flit,
  input  logic         read,
  output logic         head_valid,
  output logic         head_local,
  output logic         head_clockwise,
  output logic [3:0]   head_vault,
  output logic [127:0] head_flit,
  output logic         fresh
);

  localparam int ENTRIES = 4;
  localparam int WIDTH   = 134;

  logic                          accept;
  logic [WIDTH-1:0]              arriving;
  logic [WIDTH-1:0]              head_data;
  logic [ENTRIES-1:0]            write_pointer;
  logic [ENTRIES-1:0]            read_pointer;
  logic [ENTRIES-1:0]            next_read_pointer;
  logic [ENTRIES-1:0]            next_write_pointer;
  logic [ENTRIES-1:0]            occupied;
  logic                          second_valid;
  logic                          full;
  logic                          one_free;
  logic [ENTRIES-1:0]            entry_clk;
  logic [ENTRIES-1:0][WIDTH-1:0] entry;

  assign accept = request_valid && request_ready;

  // Route at entry
  // The output of each request is looked up from its destination stop as it
  // is written, and kept beside the flit and vault number.
  assign arriving = {request_local[request_vault[3:1]], request_clockwise[request_vault[3:1]], request_vault, request_flit};

  // Entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && write_pointer[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      value <= arriving;
    end

    assign entry[e] = value;
  end

  // Head
  onehot_mux #(
    .INPUTS (ENTRIES),
    .WIDTH  (WIDTH)
  ) u_head_mux (
    .select   (read_pointer),
    .data_in  (entry),
    .data_out (head_data)
  );

  assign head_local     = head_data[133];
  assign head_clockwise = head_data[132];
  assign head_vault     = head_data[131:128];
  assign head_flit      = head_data[127:0];

  // Pointers, occupied entries and ready
  // Occupied entries are contiguous, so exactly one is free when the entry
  // after the write pointer holds the head. Ready falls when the write of this
  // cycle fills the last entry and no read frees one.
  assign next_read_pointer  = {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
  assign next_write_pointer = {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
  assign second_valid       = |(occupied & next_read_pointer);
  assign full               = &occupied;
  assign one_free           = !full && |(occupied & next_write_pointer);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= ENTRIES'(1);
      read_pointer  <= ENTRIES'(1);
      occupied      <= '0;
      request_ready <= reset_n_next;
      head_valid    <= 1'b0;
      fresh         <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= next_write_pointer;
      end
      if (read) begin
        read_pointer <= next_read_pointer;
      end
      occupied      <= (occupied & ~(read_pointer & {ENTRIES{read}})) | (write_pointer & {ENTRIES{accept}});
      request_ready <= reset_n_next && (read || !(full || (one_free && accept)));
      head_valid    <= accept || second_valid || (head_valid && !read);
      fresh         <= accept && !head_valid;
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
  no_write_when_full: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) accept |-> ((occupied & write_pointer) == '0));
  no_read_when_empty: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) read |-> head_valid);
  head_matches_entry: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) head_valid == ((occupied & read_pointer) != '0));

endmodule
