// ============================================================================
// config_registers.sv  Settings, interleave table and link counters
// ============================================================================

module config_registers (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             next_reset_n,
  input  logic             first_half,
  input  logic             config_reset_n,
  input  logic             scan_en,

  input  logic             write_go,
  input  logic             read_go,
  input  logic [9:0]       write_address,
  input  logic [9:0]       read_address,
  input  logic [15:0]      write_data,
  input  logic [1:0]       write_strobe,
  output logic             access_done,
  output logic [31:0]      read_data,

  input  logic [3:0]       link_accept,

  output logic [63:0]      shift_select,
  output logic [63:0][3:0] interleave_table,
  output logic [7:0]       starve_threshold,
  output logic [15:0]      weight_window,
  output logic [15:0]      lfsr_seed,
  output logic             seed_load
);

  localparam logic [5:0]  SHIFT_RESET     = 6'd6;
  localparam logic [7:0]  THRESHOLD_RESET = 8'd32;
  localparam logic [15:0] WINDOW_RESET    = 16'd1024;
  localparam logic [15:0] SEED_RESET      = 16'hACE1;

  logic             execute;
  logic             write_enable;
  logic             read_enable;
  logic [1:0]       byte_write;
  logic             shift_write;
  logic             commit;
  logic             threshold_write;
  logic [1:0]       window_write;
  logic [1:0]       seed_write;
  logic             seed_access;
  logic [63:0]      table_write;
  logic [5:0]       shadow_shift;
  logic [63:0][3:0] shadow_table;
  logic [3:0][31:0] link_flits;
  logic [31:0]      read_value;
  logic             table_commit;
  logic             shift_clk;
  logic             table_clk;

  // Access execution
  // An access runs in the first clk cycle of a cfg_clk cycle whose two halves
  // are both out of reset, so a reset in the second half cannot undo a write.
  // Registers that the cfg_clk domain reads change only at the end of a first
  // half, never on a rising edge of cfg_clk.
  assign execute      = first_half && reset_n && next_reset_n && config_reset_n;
  assign write_enable = execute && write_go;
  assign read_enable  = execute && read_go;

  always_ff @(posedge clk) begin
    if (first_half) begin
      access_done <= execute && (write_go || read_go);
    end
    if (read_enable) begin
      read_data <= read_value;
    end
  end

  // Write decode
  assign byte_write      = {2{write_enable}} & write_strobe;
  assign shift_write     = byte_write[0] && (write_address == 10'h000);
  assign commit          = byte_write[0] && (write_address == 10'h001) && write_data[0];
  assign threshold_write = byte_write[0] && (write_address == 10'h002);
  assign window_write    = byte_write & {2{write_address == 10'h003}};
  assign seed_write      = byte_write & {2{write_address == 10'h004}};
  assign seed_access     = write_enable && (write_address == 10'h004);

  always_comb begin
    for (int entry = 0; entry < 64; entry++) begin
      table_write[entry] = byte_write[0] && (write_address == 10'(64 + entry));
    end
  end

  // Settings
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shadow_shift     <= SHIFT_RESET;
      starve_threshold <= THRESHOLD_RESET;
      weight_window    <= WINDOW_RESET;
      lfsr_seed        <= SEED_RESET;
      seed_load        <= 1'b0;
    end else begin
      if (shift_write) begin
        shadow_shift <= write_data[5:0];
      end
      if (threshold_write) begin
        starve_threshold <= write_data[7:0];
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (window_write[lane]) begin
          weight_window[8*lane +: 8] <= write_data[8*lane +: 8];
        end
        if (seed_write[lane]) begin
          lfsr_seed[8*lane +: 8] <= write_data[8*lane +: 8];
        end
      end
      seed_load <= seed_access;
    end
  end

  // Link flit counters
  always_ff @(posedge clk) begin
    for (int link = 0; link < 4; link++) begin
      if (!reset_n) begin
        link_flits[link] <= 32'd0;
      end else if (link_accept[link]) begin
        link_flits[link] <= link_flits[link] + 32'd1;
      end
    end
  end

  // Shadow interleave table, one clock gate per entry
  for (genvar entry = 0; entry < 64; entry++) begin : g_shadow
    logic       entry_clk;
    logic [3:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (table_write[entry] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= reset_n ? write_data[3:0] : 4'(entry % 16);
    end

    assign shadow_table[entry] = value;
  end

  // Active copy, loaded whole on a commit
  // The active shift is kept decoded, so the lookup starts from a register.
  // The table follows the shift by one cycle, as a request does from the
  // index stage to the vault lookup.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_commit <= 1'b0;
    end else begin
      table_commit <= commit;
    end
  end

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (commit || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_select <= reset_n ? 64'd1 << shadow_shift : 64'd1 << SHIFT_RESET;
  end

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_commit || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int entry = 0; entry < 64; entry++) begin
      interleave_table[entry] <= reset_n ? shadow_table[entry] : 4'(entry % 16);
    end
  end

  // Read mux
  always_comb begin
    read_value = 32'd0;
    if (read_address[9:6] == 4'd1) begin
      read_value = {28'd0, shadow_table[read_address[5:0]]};
    end else if (read_address[9:2] == 8'd2) begin
      read_value = link_flits[read_address[1:0]];
    end else begin
      case (read_address)
        10'h000: read_value = {26'd0, shadow_shift};
        10'h002: read_value = {24'd0, starve_threshold};
        10'h003: read_value = {16'd0, weight_window};
        10'h004: read_value = {16'd0, lfsr_seed};
        default: read_value = 32'd0;
      endcase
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

  one_access_per_cycle: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed) execute && (write_go || read_go) |=> !execute);

endmodule
