// ============================================================================
// ring_stop_xcheck_tb.sv  Unknown control outputs of the ring stop after reset
// ============================================================================

module ring_stop_xcheck_tb;

  localparam int BUFFER_DEPTH = 6;
  localparam int STOP         = 3;
  localparam int CYCLES       = 700;

  // The stop registers rst_n once more, so it is in reset from the second
  // rising edge that finds rst_n low. Checks start after that edge.
  localparam int RESET_ACTS   = 2;

  // Power-up release, then a reset in mid-traffic
  localparam int RELEASE      = 16;
  localparam int WARM_START   = 400;
  localparam int WARM_END     = 403;

  // Inputs change 0.2 ns after the rising edge. A gated clock rises a few
  // zero-delay steps after clk, and would take an input that changed on the
  // edge itself one cycle early.
  localparam realtime DRIVE   = 0.2;

  logic clk;
  int   cycle;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic                    rst_n;
  logic                    ctl_seed_load;
  logic [1:0]              ring_in_valid;
  logic [1:0][1:0]         ring_in_vc;
  logic [1:0][8:0]         ring_in_route;
  logic [1:0][127:0]       ring_in_flit;
  logic [1:0][3:0]         ring_in_credit;
  logic [1:0]              ring_out_valid;
  logic [1:0][1:0]         ring_out_vc;
  logic [1:0][8:0]         ring_out_route;
  logic [1:0][127:0]       ring_out_flit;
  logic [1:0][3:0]         ring_out_credit;
  logic                    host_req_valid;
  logic                    host_req_ready;
  logic [3:0]              host_req_vault;
  logic [127:0]            host_req_flit;
  logic                    host_rsp_valid;
  logic                    host_rsp_ready;
  logic [3:0]              host_rsp_weight;
  logic [127:0]            host_rsp_flit;
  logic [1:0]              vault_req_valid;
  logic [1:0]              vault_req_ready;
  logic [1:0][127:0]       vault_req_flit;
  logic [1:0]              vault_rsp_valid;
  logic [1:0]              vault_rsp_ready;
  logic [1:0][127:0]       vault_rsp_flit;
  logic [3:0]              scan_out;

  ring_stop u_stop (
    .clk                  (clk),
    .rst_n                (rst_n),
    .stop_id              (3'(STOP)),
    .ctl_starve_threshold (8'd12),
    .ctl_weight_window    (16'd40),
    .ctl_lfsr_seed        (16'h5a3c),
    .ctl_seed_load        (ctl_seed_load),
    .ring_cw_in_valid     (ring_in_valid[0]),
    .ring_cw_in_vc        (ring_in_vc[0]),
    .ring_cw_in_route     (ring_in_route[0]),
    .ring_cw_in_flit      (ring_in_flit[0]),
    .ring_cw_in_credit    (ring_in_credit[0]),
    .ring_ccw_in_valid    (ring_in_valid[1]),
    .ring_ccw_in_vc       (ring_in_vc[1]),
    .ring_ccw_in_route    (ring_in_route[1]),
    .ring_ccw_in_flit     (ring_in_flit[1]),
    .ring_ccw_in_credit   (ring_in_credit[1]),
    .ring_cw_out_valid    (ring_out_valid[0]),
    .ring_cw_out_vc       (ring_out_vc[0]),
    .ring_cw_out_route    (ring_out_route[0]),
    .ring_cw_out_flit     (ring_out_flit[0]),
    .ring_cw_out_credit   (ring_out_credit[0]),
    .ring_ccw_out_valid   (ring_out_valid[1]),
    .ring_ccw_out_vc      (ring_out_vc[1]),
    .ring_ccw_out_route   (ring_out_route[1]),
    .ring_ccw_out_flit    (ring_out_flit[1]),
    .ring_ccw_out_credit  (ring_out_credit[1]),
    .host_req_valid       (host_req_valid),
    .host_req_ready       (host_req_ready),
    .host_req_vault       (host_req_vault),
    .host_req_flit        (host_req_flit),
    .host_rsp_valid       (host_rsp_valid),
    .host_rsp_ready       (host_rsp_ready),
    .host_rsp_weight      (host_rsp_weight),
    .host_rsp_flit        (host_rsp_flit),
    .vault0_req_valid     (vault_req_valid[0]),
    .vault0_req_ready     (vault_req_ready[0]),
    .vault0_req_flit      (vault_req_flit[0]),
    .vault0_rsp_valid     (vault_rsp_valid[0]),
    .vault0_rsp_ready     (vault_rsp_ready[0]),
    .vault0_rsp_flit      (vault_rsp_flit[0]),
    .vault1_req_valid     (vault_req_valid[1]),
    .vault1_req_ready     (vault_req_ready[1]),
    .vault1_req_flit      (vault_req_flit[1]),
    .vault1_rsp_valid     (vault_rsp_valid[1]),
    .vault1_rsp_ready     (vault_rsp_ready[1]),
    .vault1_rsp_flit      (vault_rsp_flit[1]),
    .test_mode            (1'b0),
    .scan_en              (1'b0),
    .scan_in              ('x),
    .scan_out             (scan_out)
  );

  // ==========================================================================
  // Clock and resets
  // ==========================================================================
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    rst_n         = 1'b0;
    ctl_seed_load = 1'b0;
    cycle         = 0;
  end

  always @(posedge clk) begin
    cycle         <= cycle + 1;
    rst_n         <= #DRIVE !(cycle + 1 < RELEASE || (cycle + 1 >= WARM_START && cycle + 1 < WARM_END));
    ctl_seed_load <= #DRIVE (cycle + 1 == 250);
  end

  // The stop's own view of reset, one register behind rst_n
  logic in_reset;

  always @(posedge clk) begin
    in_reset <= !rst_n;
  end

  function automatic logic [127:0] random_flit();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // ==========================================================================
  // Host and vault ports
  // ==========================================================================
  // A valid stays with its flit until the transfer, and the flit is unknown
  // whenever valid is low.
  initial begin
    host_req_valid  = 1'b0;
    host_req_vault  = 'x;
    host_req_flit   = 'x;
    host_rsp_ready  = 1'b0;
    vault_req_ready = '0;
    vault_rsp_valid = '0;
    vault_rsp_flit  = 'x;
  end

  always @(posedge clk) begin
    if (!host_req_valid || host_req_ready) begin
      if ($urandom_range(1)) begin
        host_req_valid <= #DRIVE 1'b1;
        host_req_vault <= #DRIVE 4'($urandom);
        host_req_flit  <= #DRIVE random_flit();
      end else begin
        host_req_valid <= #DRIVE 1'b0;
        host_req_vault <= #DRIVE 'x;
        host_req_flit  <= #DRIVE 'x;
      end
    end
    host_rsp_ready <= #DRIVE ($urandom_range(3) != 0);

    for (int p = 0; p < 2; p++) begin
      vault_req_ready[p] <= #DRIVE $urandom_range(1);
      if (!vault_rsp_valid[p] || vault_rsp_ready[p]) begin
        if ($urandom_range(2) == 0) begin
          vault_rsp_valid[p] <= #DRIVE 1'b1;
          vault_rsp_flit[p]  <= #DRIVE random_flit();
        end else begin
          vault_rsp_valid[p] <= #DRIVE 1'b0;
          vault_rsp_flit[p]  <= #DRIVE 'x;
        end
      end
    end
  end

  // ==========================================================================
  // Neighbour stops
  // ==========================================================================
  // Upstream, a flit is sent only on a credit, and credit pulses are added at
  // the end of the cycle they arrive in. Downstream, every flit received is
  // freed and its credit returned after a random wait. Both neighbours reset
  // in the stop's reset cycles.
  int upstream_credit   [2][4];
  int downstream_freed  [2][4];

  initial begin
    ring_in_valid   = '0;
    ring_in_vc      = 'x;
    ring_in_route   = 'x;
    ring_in_flit    = 'x;
    ring_out_credit = '0;
  end

  always @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      logic [1:0] vc;
      logic       response;

      if (!rst_n || in_reset) begin
        for (int k = 0; k < 4; k++) begin
          upstream_credit[d][k]  = BUFFER_DEPTH;
          downstream_freed[d][k] = 0;
        end
        ring_in_valid[d]   <= #DRIVE 1'b0;
        ring_in_vc[d]      <= #DRIVE 'x;
        ring_in_route[d]   <= #DRIVE 'x;
        ring_in_flit[d]    <= #DRIVE 'x;
        ring_out_credit[d] <= #DRIVE '0;
        continue;
      end

      // Upstream
      for (int k = 0; k < 4; k++) begin
        upstream_credit[d][k] += ring_in_credit[d][k];
      end
      response = 1'($urandom);
      vc       = {response, 1'b0};
      if (upstream_credit[d][vc] > 0 && $urandom_range(2) != 0) begin
        upstream_credit[d][vc]--;
        ring_in_valid[d] <= #DRIVE 1'b1;
        ring_in_vc[d]    <= #DRIVE vc;
        if (response) begin
          ring_in_route[d] <= #DRIVE {5'($urandom_range(15)), 1'b0, 3'($urandom)};
        end else begin
          ring_in_route[d] <= #DRIVE {3'b100, 2'($urandom), 4'($urandom)};
        end
        ring_in_flit[d] <= #DRIVE random_flit();
      end else begin
        ring_in_valid[d] <= #DRIVE 1'b0;
        ring_in_vc[d]    <= #DRIVE 'x;
        ring_in_route[d] <= #DRIVE 'x;
        ring_in_flit[d]  <= #DRIVE 'x;
      end

      // Downstream
      if (ring_out_valid[d] === 1'b1 && !$isunknown(ring_out_vc[d])) begin
        downstream_freed[d][ring_out_vc[d]]++;
      end
      for (int k = 0; k < 4; k++) begin
        if (downstream_freed[d][k] > 0 && $urandom_range(1)) begin
          downstream_freed[d][k]--;
          ring_out_credit[d][k] <= #DRIVE 1'b1;
        end else begin
          ring_out_credit[d][k] <= #DRIVE 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // From the edge where reset has acted, every control output is known in
  // every cycle, and the fields that come with a valid are known with it.
  int first_low;
  int unknown_control;
  int unknown_field;
  int checked;

  initial begin
    first_low       = -1;
    unknown_control = 0;
    unknown_field   = 0;
    checked         = 0;
  end

  always @(posedge clk) begin
    if (first_low < 0 && rst_n === 1'b0) begin
      first_low = cycle;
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
      control("ring_cw_in_credit",  16'(ring_in_credit[0]));
      control("ring_ccw_in_credit", 16'(ring_in_credit[1]));
      control("ring_cw_out_valid",  16'(ring_out_valid[0]));
      control("ring_ccw_out_valid", 16'(ring_out_valid[1]));
      control("host_req_ready",     16'(host_req_ready));
      control("host_rsp_valid",     16'(host_rsp_valid));
      control("host_rsp_weight",    16'(host_rsp_weight));
      control("vault0_req_valid",   16'(vault_req_valid[0]));
      control("vault1_req_valid",   16'(vault_req_valid[1]));
      control("vault0_rsp_ready",   16'(vault_rsp_ready[0]));
      control("vault1_rsp_ready",   16'(vault_rsp_ready[1]));
      field("ring_cw_out_vc",     ring_out_valid[0], 128'(ring_out_vc[0]));
      field("ring_cw_out_route",  ring_out_valid[0], 128'(ring_out_route[0]));
      field("ring_cw_out_flit",   ring_out_valid[0], ring_out_flit[0]);
      field("ring_ccw_out_vc",    ring_out_valid[1], 128'(ring_out_vc[1]));
      field("ring_ccw_out_route", ring_out_valid[1], 128'(ring_out_route[1]));
      field("ring_ccw_out_flit",  ring_out_valid[1], ring_out_flit[1]);
      field("host_rsp_flit",      host_rsp_valid,    host_rsp_flit);
      field("vault0_req_flit",    vault_req_valid[0], vault_req_flit[0]);
      field("vault1_req_flit",    vault_req_valid[1], vault_req_flit[1]);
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
    transfers += int'(host_req_valid === 1'b1 && host_req_ready === 1'b1);
    transfers += int'(host_rsp_valid === 1'b1 && host_rsp_ready === 1'b1);
    for (int p = 0; p < 2; p++) begin
      transfers += int'(vault_req_valid[p] === 1'b1 && vault_req_ready[p] === 1'b1);
      transfers += int'(vault_rsp_valid[p] === 1'b1 && vault_rsp_ready[p] === 1'b1);
      transfers += int'(ring_out_valid[p] === 1'b1);
    end

    if (cycle == CYCLES) begin
      $display("xcheck: %0d cycles checked, %0d transfers, %0d unknown control outputs, %0d unknown fields with valid",
               checked, transfers, unknown_control, unknown_field);
      if (unknown_control > 0 || unknown_field > 0 || checked == 0 || transfers == 0) begin
        $fatal(1, "xcheck: FAIL");
      end
      $display("xcheck: no unknown output");
      $finish;
    end
  end

endmodule
