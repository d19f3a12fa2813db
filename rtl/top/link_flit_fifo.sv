// ============================================================================
// link_flit_fifo.sv  Two-entry flit FIFO read by a registered pointer
// ============================================================================

module link_flit_fifo #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0]            entry_valid;
  logic [1:0][WIDTH-1:0] entry_data;
  logic                  write_pointer;
  logic                  read_pointer;
  logic                  in_fire;
  logic                  out_fire;

  // Handshakes, gated by reset
  assign in_ready  = !(&entry_valid) && reset_n;
  assign out_valid = entry_valid[read_pointer] && reset_n;
  assign out_data  = entry_data[read_pointer];
  assign in_fire   = in_valid && in_ready;
  assign out_fire  = out_valid && out_ready;

  // Occupancy and pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid   <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        entry_valid[entry] <= (entry_valid[entry] && !(out_fire && (read_pointer == 1'(entry))))
                           || (in_fire && (write_pointer == 1'(entry)));
      end
      if (in_fire) begin
        write_pointer <= !write_pointer;
      end
      if (out_fire) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // Data
  // The free entry under the write pointer follows the input, so the read
  // side and the late input valid drive no data enable.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (!entry_valid[entry] && (write_pointer == 1'(entry))) begin
        entry_data[entry] <= in_data;
      end
    end
  end

  // Assertions
  // The checks start with the first reset, so that no start state ahead of
  // it is judged. The flag has no load outside them and synthesis drops it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  no_write_when_full: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed) in_fire |-> !entry_valid[write_pointer]);

endmodule
