// ============================================================================
// ostracod_arb_xcheck_tb.sv  Unknown control outputs of the top after reset
// ============================================================================

module ostracod_arb_xcheck_tb;

  localparam int CYCLES         = 900;

  // rst_n passes two registers, so the clk domain is in reset from the third
  // rising edge that finds rst_n low. The divider is held while both resets
  // are low, so the cfg_clk domain acts on its reset only after the first
  // release: the divider restarts within two clk cycles, and two cfg_clk
  // edges take the reset request and then the reset values.
  localparam int RESET_ACTS     = 3;
  localparam int CFG_RESET_ACTS = 6;

  // Power-up releases, then each reset alone in mid-traffic
  localparam int FIRST_RELEASE  = 16;
  localparam int SECOND_RELEASE = 24;
  localparam int CLK_ALONE      = 400;
  localparam int CFG_ALONE      = 600;
  localparam int ALONE_WIDTH    = 4;

  // Inputs change 0.2 ns after the rising edge. cfg_clk and the gated clocks
  // rise a few zero-delay steps after clk, and would take an input that
  // changed on the edge itself one cycle early.
  localparam realtime DRIVE     = 0.2;

  logic clk;
  int   cycle;
  bit   cfg_first;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic                    rst_n;
  logic                    cfg_rst_n;
  logic                    div_phase;
  logic [3:0]              link_req_valid;
  logic [3:0]              link_req_ready;
  logic [3:0][127:0]       link_req_flit;
  logic [3:0]              link_rsp_valid;
  logic [3:0]              link_rsp_ready;
  logic [3:0][127:0]       link_rsp_flit;
  logic [15:0]             vault_req_valid;
  logic [15:0]             vault_req_ready;
  logic [15:0][127:0]      vault_req_flit;
  logic [15:0]             vault_rsp_valid;
  logic [15:0]             vault_rsp_ready;
  logic [15:0][127:0]      vault_rsp_flit;
  logic                    cfg_awvalid;
  logic                    cfg_awready;
  logic [11:0]             cfg_awaddr;
  logic                    cfg_wvalid;
  logic                    cfg_wready;
  logic [31:0]             cfg_wdata;
  logic [3:0]              cfg_wstrb;
  logic                    cfg_bvalid;
  logic                    cfg_bready;
  logic [1:0]              cfg_bresp;
  logic                    cfg_arvalid;
  logic                    cfg_arready;
  logic [11:0]             cfg_araddr;
  logic                    cfg_rvalid;
  logic                    cfg_rready;
  logic [31:0]             cfg_rdata;
  logic [1:0]              cfg_rresp;
  logic [15:0]             scan_out;

  ostracod_arb u_arb (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .div_phase         (div_phase),
    .link0_req_valid   (link_req_valid[0]),
    .link0_req_ready   (link_req_ready[0]),
    .link0_req_flit    (link_req_flit[0]),
    .link0_rsp_valid   (link_rsp_valid[0]),
    .link0_rsp_ready   (link_rsp_ready[0]),
    .link0_rsp_flit    (link_rsp_flit[0]),
    .link1_req_valid   (link_req_valid[1]),
    .link1_req_ready   (link_req_ready[1]),
    .link1_req_flit    (link_req_flit[1]),
    .link1_rsp_valid   (link_rsp_valid[1]),
    .link1_rsp_ready   (link_rsp_ready[1]),
    .link1_rsp_flit    (link_rsp_flit[1]),
    .link2_req_valid   (link_req_valid[2]),
    .link2_req_ready   (link_req_ready[2]),
    .link2_req_flit    (link_req_flit[2]),
    .link2_rsp_valid   (link_rsp_valid[2]),
    .link2_rsp_ready   (link_rsp_ready[2]),
    .link2_rsp_flit    (link_rsp_flit[2]),
    .link3_req_valid   (link_req_valid[3]),
    .link3_req_ready   (link_req_ready[3]),
    .link3_req_flit    (link_req_flit[3]),
    .link3_rsp_valid   (link_rsp_valid[3]),
    .link3_rsp_ready   (link_rsp_ready[3]),
    .link3_rsp_flit    (link_rsp_flit[3]),
    .vault0_req_valid  (vault_req_valid[0]),
    .vault0_req_ready  (vault_req_ready[0]),
    .vault0_req_flit   (vault_req_flit[0]),
    .vault0_rsp_valid  (vault_rsp_valid[0]),
    .vault0_rsp_ready  (vault_rsp_ready[0]),
    .vault0_rsp_flit   (vault_rsp_flit[0]),
    .vault1_req_valid  (vault_req_valid[1]),
    .vault1_req_ready  (vault_req_ready[1]),
    .vault1_req_flit   (vault_req_flit[1]),
    .vault1_rsp_valid  (vault_rsp_valid[1]),
    .vault1_rsp_ready  (vault_rsp_ready[1]),
    .vault1_rsp_flit   (vault_rsp_flit[1]),
    .vault2_req_valid  (vault_req_valid[2]),
    .vault2_req_ready  (vault_req_ready[2]),
    .vault2_req_flit   (vault_req_flit[2]),
    .vault2_rsp_valid  (vault_rsp_valid[2]),
    .vault2_rsp_ready  (vault_rsp_ready[2]),
    .vault2_rsp_flit   (vault_rsp_flit[2]),
    .vault3_req_valid  (vault_req_valid[3]),
    .vault3_req_ready  (vault_req_ready[3]),
    .vault3_req_flit   (vault_req_flit[3]),
    .vault3_rsp_valid  (vault_rsp_valid[3]),
    .vault3_rsp_ready  (vault_rsp_ready[3]),
    .vault3_rsp_flit   (vault_rsp_flit[3]),
    .vault4_req_valid  (vault_req_valid[4]),
    .vault4_req_ready  (vault_req_ready[4]),
    .vault4_req_flit   (vault_req_flit[4]),
    .vault4_rsp_valid  (vault_rsp_valid[4]),
    .vault4_rsp_ready  (vault_rsp_ready[4]),
    .vault4_rsp_flit   (vault_rsp_flit[4]),
    .vault5_req_valid  (vault_req_valid[5]),
    .vault5_req_ready  (vault_req_ready[5]),
    .vault5_req_flit   (vault_req_flit[5]),
    .vault5_rsp_valid  (vault_rsp_valid[5]),
    .vault5_rsp_ready  (vault_rsp_ready[5]),
    .vault5_rsp_flit   (vault_rsp_flit[5]),
    .vault6_req_valid  (vault_req_valid[6]),
    .vault6_req_ready  (vault_req_ready[6]),
    .vault6_req_flit   (vault_req_flit[6]),
    .vault6_rsp_valid  (vault_rsp_valid[6]),
    .vault6_rsp_ready  (vault_rsp_ready[6]),
    .vault6_rsp_flit   (vault_rsp_flit[6]),
    .vault7_req_valid  (vault_req_valid[7]),
    .vault7_req_ready  (vault_req_ready[7]),
    .vault7_req_flit   (vault_req_flit[7]),
    .vault7_rsp_valid  (vault_rsp_valid[7]),
    .vault7_rsp_ready  (vault_rsp_ready[7]),
    .vault7_rsp_flit   (vault_rsp_flit[7]),
    .vault8_req_valid  (vault_req_valid[8]),
    .vault8_req_ready  (vault_req_ready[8]),
    .vault8_req_flit   (vault_req_flit[8]),
    .vault8_rsp_valid  (vault_rsp_valid[8]),
    .vault8_rsp_ready  (vault_rsp_ready[8]),
    .vault8_rsp_flit   (vault_rsp_flit[8]),
    .vault9_req_valid  (vault_req_valid[9]),
    .vault9_req_ready  (vault_req_ready[9]),
    .vault9_req_flit   (vault_req_flit[9]),
    .vault9_rsp_valid  (vault_rsp_valid[9]),
    .vault9_rsp_ready  (vault_rsp_ready[9]),
    .vault9_rsp_flit   (vault_rsp_flit[9]),
    .vault10_req_valid (vault_req_valid[10]),
    .vault10_req_ready (vault_req_ready[10]),
    .vault10_req_flit  (vault_req_flit[10]),
    .vault10_rsp_valid (vault_rsp_valid[10]),
    .vault10_rsp_ready (vault_rsp_ready[10]),
    .vault10_rsp_flit  (vault_rsp_flit[10]),
    .vault11_req_valid (vault_req_valid[11]),
    .vault11_req_ready (vault_req_ready[11]),
    .vault11_req_flit  (vault_req_flit[11]),
    .vault11_rsp_valid (vault_rsp_valid[11]),
    .vault11_rsp_ready (vault_rsp_ready[11]),
    .vault11_rsp_flit  (vault_rsp_flit[11]),
    .vault12_req_valid (vault_req_valid[12]),
    .vault12_req_ready (vault_req_ready[12]),
    .vault12_req_flit  (vault_req_flit[12]),
    .vault12_rsp_valid (vault_rsp_valid[12]),
    .vault12_rsp_ready (vault_rsp_ready[12]),
    .vault12_rsp_flit  (vault_rsp_flit[12]),
    .vault13_req_valid (vault_req_valid[13]),
    .vault13_req_ready (vault_req_ready[13]),
    .vault13_req_flit  (vault_req_flit[13]),
    .vault13_rsp_valid (vault_rsp_valid[13]),
    .vault13_rsp_ready (vault_rsp_ready[13]),
    .vault13_rsp_flit  (vault_rsp_flit[13]),
    .vault14_req_valid (vault_req_valid[14]),
    .vault14_req_ready (vault_req_ready[14]),
    .vault14_req_flit  (vault_req_flit[14]),
    .vault14_rsp_valid (vault_rsp_valid[14]),
    .vault14_rsp_ready (vault_rsp_ready[14]),
    .vault14_rsp_flit  (vault_rsp_flit[14]),
    .vault15_req_valid (vault_req_valid[15]),
    .vault15_req_ready (vault_req_ready[15]),
    .vault15_req_flit  (vault_req_flit[15]),
    .vault15_rsp_valid (vault_rsp_valid[15]),
    .vault15_rsp_ready (vault_rsp_ready[15]),
    .vault15_rsp_flit  (vault_rsp_flit[15]),
    .cfg_awvalid       (cfg_awvalid),
    .cfg_awready       (cfg_awready),
    .cfg_awaddr        (cfg_awaddr),
    .cfg_awprot        (3'b000),
    .cfg_wvalid        (cfg_wvalid),
    .cfg_wready        (cfg_wready),
    .cfg_wdata         (cfg_wdata),
    .cfg_wstrb         (cfg_wstrb),
    .cfg_bvalid        (cfg_bvalid),
    .cfg_bready        (cfg_bready),
    .cfg_bresp         (cfg_bresp),
    .cfg_arvalid       (cfg_arvalid),
    .cfg_arready       (cfg_arready),
    .cfg_araddr        (cfg_araddr),
    .cfg_arprot        (3'b000),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rready        (cfg_rready),
    .cfg_rdata         (cfg_rdata),
    .cfg_rresp         (cfg_rresp),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           ('x),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Clock and resets
  // ==========================================================================
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Both resets low from power-up. The plan's order releases rst_n first;
  // +cfg_first releases cfg_rst_n first.
  initial begin
    cfg_first = $test$plusargs("cfg_first");
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    cycle     = 0;
    $display("xcheck: %s released first", cfg_first ? "cfg_rst_n" : "rst_n");
  end

  function automatic logic low_at(int at, int released, int alone);
    return at < released || (at >= alone && at < alone + ALONE_WIDTH);
  endfunction

  always @(posedge clk) begin
    cycle     <= cycle + 1;
    rst_n     <= #DRIVE !low_at(cycle + 1, cfg_first ? SECOND_RELEASE : FIRST_RELEASE, CLK_ALONE);
    cfg_rst_n <= #DRIVE !low_at(cycle + 1, cfg_first ? FIRST_RELEASE : SECOND_RELEASE, CFG_ALONE);
  end

  function automatic logic [127:0] random_flit();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // ==========================================================================
  // Links and vaults
  // ==========================================================================
  // A valid stays with its flit until the transfer, and the flit is unknown
  // whenever valid is low.
  initial begin
    link_req_valid  = '0;
    link_req_flit   = 'x;
    link_rsp_ready  = '0;
    vault_req_ready = '0;
    vault_rsp_valid = '0;
    vault_rsp_flit  = 'x;
  end

  always @(posedge clk) begin
    for (int link = 0; link < 4; link++) begin
      if (!link_req_valid[link] || link_req_ready[link]) begin
        if ($urandom_range(1)) begin
          link_req_valid[link] <= #DRIVE 1'b1;
          link_req_flit[link]  <= #DRIVE random_flit();
        end else begin
          link_req_valid[link] <= #DRIVE 1'b0;
          link_req_flit[link]  <= #DRIVE 'x;
        end
      end
      link_rsp_ready[link] <= #DRIVE ($urandom_range(3) != 0);
    end

    for (int vault = 0; vault < 16; vault++) begin
      vault_req_ready[vault] <= #DRIVE $urandom_range(1);
      if (!vault_rsp_valid[vault] || vault_rsp_ready[vault]) begin
        if ($urandom_range(3) == 0) begin
          vault_rsp_valid[vault] <= #DRIVE 1'b1;
          vault_rsp_flit[vault]  <= #DRIVE random_flit();
        end else begin
          vault_rsp_valid[vault] <= #DRIVE 1'b0;
          vault_rsp_flit[vault]  <= #DRIVE 'x;
        end
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  // The master steps on the clk edges that are rising edges of cfg_clk, found
  // from div_phase, and idles while cfg_rst_n is low. Each access is a write
  // or a read from the list below, with address and data unknown while their
  // valid is low.
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } access_t;

  localparam int ACCESSES = 8;
  localparam access_t ACCESS_LIST [ACCESSES] = '{
    '{1'b0, 12'h000, 32'h0},
    '{1'b0, 12'h008, 32'h0},
    '{1'b1, 12'h00c, 32'h0000_0040},
    '{1'b0, 12'h00c, 32'h0},
    '{1'b1, 12'h104, 32'h0000_0003},
    '{1'b1, 12'h004, 32'h0000_0001},
    '{1'b0, 12'h020, 32'h0},
    '{1'b0, 12'hffc, 32'h0}
  };

  typedef enum logic [1:0] {IDLE, REQUEST, RESPONSE} master_state_t;

  master_state_t master_state;
  int            access_index;
  int            responses;

  initial begin
    master_state = IDLE;
    access_index = 0;
    responses    = 0;
    cfg_awvalid  = 1'b0;
    cfg_awaddr   = 'x;
    cfg_wvalid   = 1'b0;
    cfg_wdata    = 'x;
    cfg_wstrb    = 'x;
    cfg_bready   = 1'b0;
    cfg_arvalid  = 1'b0;
    cfg_araddr   = 'x;
    cfg_rready   = 1'b0;
  end

  always @(posedge clk) begin
    if (div_phase === 1'b1) begin
      access_t access;

      access = ACCESS_LIST[access_index % ACCESSES];
      if (cfg_rst_n !== 1'b1) begin
        master_state <= IDLE;
        cfg_awvalid  <= #DRIVE 1'b0;
        cfg_awaddr   <= #DRIVE 'x;
        cfg_wvalid   <= #DRIVE 1'b0;
        cfg_wdata    <= #DRIVE 'x;
        cfg_wstrb    <= #DRIVE 'x;
        cfg_arvalid  <= #DRIVE 1'b0;
        cfg_araddr   <= #DRIVE 'x;
        cfg_bready   <= #DRIVE 1'b0;
        cfg_rready   <= #DRIVE 1'b0;
      end else begin
        cfg_bready <= #DRIVE $urandom_range(1);
        cfg_rready <= #DRIVE $urandom_range(1);
        case (master_state)
          IDLE: begin
            if ($urandom_range(1)) begin
              master_state <= REQUEST;
              if (access.write) begin
                cfg_awvalid <= #DRIVE 1'b1;
                cfg_awaddr  <= #DRIVE access.address;
                cfg_wvalid  <= #DRIVE 1'b1;
                cfg_wdata   <= #DRIVE access.data;
                cfg_wstrb   <= #DRIVE 4'hf;
              end else begin
                cfg_arvalid <= #DRIVE 1'b1;
                cfg_araddr  <= #DRIVE access.address;
              end
            end
          end
          REQUEST: begin
            if (cfg_awvalid && cfg_awready) begin
              cfg_awvalid <= #DRIVE 1'b0;
              cfg_awaddr  <= #DRIVE 'x;
            end
            if (cfg_wvalid && cfg_wready) begin
              cfg_wvalid <= #DRIVE 1'b0;
              cfg_wdata  <= #DRIVE 'x;
              cfg_wstrb  <= #DRIVE 'x;
            end
            if (cfg_arvalid && cfg_arready) begin
              cfg_arvalid <= #DRIVE 1'b0;
              cfg_araddr  <= #DRIVE 'x;
            end
            if ((!cfg_awvalid || cfg_awready) && (!cfg_wvalid || cfg_wready) && (!cfg_arvalid || cfg_arready)) begin
              master_state <= RESPONSE;
            end
          end
          RESPONSE: begin
            if ((cfg_bvalid && cfg_bready) || (cfg_rvalid && cfg_rready)) begin
              master_state <= IDLE;
              access_index <= access_index + 1;
              responses    <= responses + 1;
            end
          end
          default: begin
            master_state <= IDLE;
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // From the edge where each domain's reset has acted, every control output
  // is known in every cycle, and the fields that come with a valid are known
  // with it.
  int first_low;
  int first_release;
  int unknown_control;
  int unknown_field;
  int checked;
  int checked_cfg;

  initial begin
    first_low       = -1;
    first_release   = -1;
    unknown_control = 0;
    unknown_field   = 0;
    checked         = 0;
    checked_cfg     = 0;
  end

  always @(posedge clk) begin
    if (first_low < 0 && rst_n === 1'b0) begin
      first_low = cycle;
    end
    if (first_release < 0 && (rst_n === 1'b1 || cfg_rst_n === 1'b1)) begin
      first_release = cycle;
    end
  end

  task automatic control(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      unknown_control++;
      if (unknown_control <= 10) begin
        $display("xcheck: cycle %0d: %s is %b", cycle, name, value);
      end
    end
  endtask

  task automatic field(string name, logic valid, logic [127:0] value);
    if (valid === 1'b1 && $isunknown(value)) begin
      unknown_field++;
      if (unknown_field <= 10) begin
        $display("xcheck: cycle %0d: %s is unknown with its valid", cycle, name);
      end
    end
  endtask

  always @(negedge clk) begin
    if (first_low >= 0 && cycle >= first_low + RESET_ACTS) begin
      checked++;
      control("div_phase",        16'(div_phase));
      control("link_req_ready",   16'(link_req_ready));
      control("link_rsp_valid",   16'(link_rsp_valid));
      control("vault_req_valid",  16'(vault_req_valid));
      control("vault_rsp_ready",  16'(vault_rsp_ready));
      for (int link = 0; link < 4; link++) begin
        field($sformatf("link%0d_rsp_flit", link), link_rsp_valid[link], link_rsp_flit[link]);
      end
      for (int vault = 0; vault < 16; vault++) begin
        field($sformatf("vault%0d_req_flit", vault), vault_req_valid[vault], vault_req_flit[vault]);
      end
    end

    if (first_release >= 0 && cycle >= first_release + CFG_RESET_ACTS) begin
      checked_cfg++;
      control("cfg_awready", 16'(cfg_awready));
      control("cfg_wready",  16'(cfg_wready));
      control("cfg_bvalid",  16'(cfg_bvalid));
      control("cfg_arready", 16'(cfg_arready));
      control("cfg_rvalid",  16'(cfg_rvalid));
      field("cfg_bresp", cfg_bvalid, 128'(cfg_bresp));
      field("cfg_rresp", cfg_rvalid, 128'(cfg_rresp));
      field("cfg_rdata", cfg_rvalid, 128'(cfg_rdata));
    end
  end

  // ==========================================================================
  // Traffic count and result
  // ==========================================================================
  int transfers;

  initial begin
    transfers = 0;
  end

  always @(posedge clk) begin
    for (int link = 0; link < 4; link++) begin
      transfers += int'(link_req_valid[link] === 1'b1 && link_req_ready[link] === 1'b1);
      transfers += int'(link_rsp_valid[link] === 1'b1 && link_rsp_ready[link] === 1'b1);
    end
    for (int vault = 0; vault < 16; vault++) begin
      transfers += int'(vault_req_valid[vault] === 1'b1 && vault_req_ready[vault] === 1'b1);
      transfers += int'(vault_rsp_valid[vault] === 1'b1 && vault_rsp_ready[vault] === 1'b1);
    end

    if (cycle == CYCLES) begin
      $display("xcheck: %0d clk cycles and %0d cfg checks, %0d transfers, %0d AXI4-Lite responses",
               checked, checked_cfg, transfers, responses);
      $display("xcheck: %0d unknown control outputs, %0d unknown fields with valid", unknown_control, unknown_field);
      if (unknown_control > 0 || unknown_field > 0 || checked == 0 || checked_cfg == 0 || transfers == 0
          || responses == 0) begin
        $fatal(1, "xcheck: FAIL");
      end
      $display("xcheck: no unknown output");
      $finish;
    end
  end

endmodule
