// ============================================================================
// sram_queue.sv  SRAM queue with write register and prefetch
// ============================================================================

module sram_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_n_next,
  input  logic         test_enable,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  output logic         space,
  input  logic         read,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic         fresh
);

  localparam int ENTRIES = 128;

  logic         staged_valid;
  logic [127:0] staged_data;
  logic         staged_clk;
  logic [7:0]   occupancy;
  logic [6:0]   sram_write_address;
  logic [6:0]   sram_read_address;
  logic [7:0]   sram_count;
  logic         sram_empty;
  logic         sram_write;
  logic         sram_read;
  logic [127:0] read_data;
  logic         held;
  logic         bypass;
  logic         move;
  logic         arrival;
  logic [127:0] arrival_data;
  logic         second_valid;
  logic [127:0] second_data;
  logic         head_load;
  logic         second_load;
  logic         head_clk;
  logic         second_clk;

  // Write register
  clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (test_enable),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_data <= write_data;
  end

  // Occupancy counts every stage from the write register to the head, so the
  // SRAM part can never hold more than its 128 words.
  always_ff @(posedge clk) begin
    if (reset) begin
      staged_valid <= 1'b0;
      occupancy    <= '0;
      space        <= reset_n_next;
    end else begin
      staged_valid <= write_valid;
      space        <= reset_n_next && (!((occupancy == 8'(ENTRIES)) || ((occupancy == 8'(ENTRIES - 1)) && write_valid)) || read);
      if (write_valid && !read) begin
        occupancy <= occupancy + 8'd1;
      end else if (read && !write_valid) begin
        occupancy <= occupancy - 8'd1;
      end
    end
  end

  // Stage order
  // Flits leave in the order head, second, SRAM read data (held), SRAM words,
  // write register. A read is issued only when its data is sure to find room,
  // so the SRAM read port never depends on this cycle's read of the head.
  assign sram_empty   = (sram_count == 8'd0);
  assign bypass       = staged_valid && sram_empty && !held && !second_valid;
  assign sram_write   = staged_valid && !bypass;
  assign sram_read    = !sram_empty && (!held || !second_valid);
  assign move         = held && (!second_valid || read);
  assign arrival      = move || bypass;
  assign arrival_data = held ? read_data : staged_data;

  // SRAM part
  sram_2p_128x128 u_sram (
    .clk           (clk),
    .write_enable  (sram_write),
    .write_address (sram_write_address),
    .write_data    (staged_data),
    .read_enable   (sram_read),
    .read_address  (sram_read_address),
    .read_data     (read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      sram_write_address <= '0;
      sram_read_address  <= '0;
      sram_count         <= '0;
      held               <= 1'b0;
    end else begin
      if (sram_write) begin
        sram_write_address <= sram_write_address + 7'd1;
      end
      if (sram_read) begin
        sram_read_address <= sram_read_address + 7'd1;
      end
      held <= sram_read || (held && !move);
      if (sram_write && !sram_read) begin
        sram_count <= sram_count + 8'd1;
      end else if (sram_read && !sram_write) begin
        sram_count <= sram_count - 8'd1;
      end
    end
  end

  // Prefetch buffer, head first
  assign head_load   = (arrival && (!head_valid || read)) || (read && second_valid);
  assign second_load = arrival && (second_valid ? read : (head_valid && !read));

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= second_valid ? second_data : arrival_data;
  end

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= arrival_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
      fresh        <= 1'b0;
    end else begin
      head_valid   <= second_valid || arrival || (head_valid && !read);
      second_valid <= second_load || (second_valid && !read);
      fresh        <= arrival && !head_valid;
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
  no_write_when_full: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) write_valid |-> space);
  no_read_when_empty: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) read |-> head_valid);
  occupancy_bounded:  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) occupancy <= 8'(ENTRIES));
  sram_not_overrun:   assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) sram_write |-> (sram_count < 8'(ENTRIES)));
  arrival_has_room:   assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) arrival |-> (!second_valid || read));

endmodule
