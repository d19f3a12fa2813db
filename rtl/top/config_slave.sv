// ============================================================================
// config_slave.sv  AXI4-Lite slave of the configuration registers
// ============================================================================

module config_slave (
  input  logic        cfg_clk,
  input  logic        reset_n,
  input  logic        clock_domain_ready,

  input  logic        awvalid,
  output logic        awready,
  input  logic [9:0]  awaddr,
  input  logic        wvalid,
  output logic        wready,
  input  logic [15:0] wdata,
  input  logic [1:0]  wstrb,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  input  logic [9:0]  araddr,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,

  output logic        write_go,
  output logic        read_go,
  output logic [9:0]  write_address,
  output logic [9:0]  read_address,
  output logic [15:0] write_data,
  output logic [1:0]  write_strobe,
  input  logic        access_done,
  input  logic [31:0] read_data
);

  // Word addresses of the register map
  function automatic logic mapped(logic [9:0] word);
    return (word <= 10'd4) || (word[9:2] == 8'd2) || (word[9:6] == 4'd1);
  endfunction

  logic [9:0]  awaddr_held;
  logic [9:0]  araddr_held;
  logic        aw_open;
  logic        w_open;
  logic        ar_open;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        b_pending;
  logic        r_pending;
  logic        b_error;
  logic        r_error;
  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        b_fire;
  logic        r_fire;
  logic        write_done;
  logic        read_done;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        b_pending_next;
  logic        r_pending_next;

  // Port handshakes, gated by reset
  assign awready = aw_open && reset_n;
  assign wready  = w_open && reset_n;
  assign arready = ar_open && reset_n;
  assign bvalid  = b_pending && reset_n;
  assign rvalid  = r_pending && reset_n;
  assign bresp   = {b_error, 1'b0};
  assign rresp   = {r_error, 1'b0};

  assign aw_fire = awvalid && awready;
  assign w_fire  = wvalid && wready;
  assign ar_fire = arvalid && arready;
  assign b_fire  = bvalid && bready;
  assign r_fire  = rvalid && rready;

  // Access to the clk domain
  // A write goes first when both are held. The request stays up until the
  // clk domain reports it done, which happens once per cfg_clk cycle at most.
  assign write_go      = aw_held && w_held;
  assign read_go       = ar_held && !write_go;
  assign write_done    = access_done && write_go;
  assign read_done     = access_done && read_go;
  assign write_address = awaddr_held;
  assign read_address  = araddr_held;

  // Next state
  assign aw_held_next   = (aw_held && !write_done) || aw_fire;
  assign w_held_next    = (w_held && !write_done) || w_fire;
  assign b_pending_next = (b_pending && !b_fire) || write_done;
  assign ar_held_next   = (ar_held && !read_done) || ar_fire;
  assign r_pending_next = (r_pending && !r_fire) || read_done;

  // Transaction registers
  // clock_domain_ready is 0 when the clk domain is in reset in either half of
  // the next cfg_clk cycle, so the readies are low in every such cycle.
  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      aw_held   <= 1'b0;
      w_held    <= 1'b0;
      ar_held   <= 1'b0;
      b_pending <= 1'b0;
      r_pending <= 1'b0;
      b_error   <= 1'b0;
      r_error   <= 1'b0;
      aw_open   <= clock_domain_ready;
      w_open    <= clock_domain_ready;
      ar_open   <= clock_domain_ready;
    end else begin
      aw_held   <= aw_held_next;
      w_held    <= w_held_next;
      ar_held   <= ar_held_next;
      b_pending <= b_pending_next;
      r_pending <= r_pending_next;
      aw_open   <= clock_domain_ready && !aw_held_next && !b_pending_next;
      w_open    <= clock_domain_ready && !w_held_next && !b_pending_next;
      ar_open   <= clock_domain_ready && !ar_held_next && !r_pending_next;
      if (write_done) begin
        b_error <= !mapped(awaddr_held);
      end
      if (read_done) begin
        r_error <= !mapped(araddr_held);
      end
    end
  end

  // Addresses, data and read data
  always_ff @(posedge cfg_clk) begin
    if (aw_fire) begin
      awaddr_held <= awaddr;
    end
    if (w_fire) begin
      write_data   <= wdata;
      write_strobe <= wstrb;
    end
    if (ar_fire) begin
      araddr_held <= araddr;
    end
    if (read_done) begin
      rdata <= read_data;
    end
  end

  // Assertions
  // The checks start with the first reset, so that no start state ahead of
  // it is judged. The flag has no load outside them and synthesis drops it.
  logic checks_armed = 1'b0;

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  done_only_for_access: assert property (@(posedge cfg_clk) disable iff (reset_n !== 1'b1 || !checks_armed) access_done |-> (write_go || read_go));
  address_taken_once: assert property (@(posedge cfg_clk) disable iff (reset_n !== 1'b1 || !checks_armed) aw_fire |-> !aw_held);
  read_taken_once: assert property (@(posedge cfg_clk) disable iff (reset_n !== 1'b1 || !checks_armed) ar_fire |-> !ar_held);

endmodule
