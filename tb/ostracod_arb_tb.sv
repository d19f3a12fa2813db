// ============================================================================
// ostracod_arb_tb.sv  Self-checking top-level testbench of Ostracod-ARB
// ============================================================================

module ostracod_arb_tb;

  import ostracod_arb_model::*;

  // Ring input buffer depth planned in the implementation plan, section 2.2;
  // the throughput target follows it
  localparam int PLANNED_BUFFER_DEPTH = 6;

  localparam int ERROR_LIMIT = 20;
  localparam int RUN_LIMIT   = 80000;

  // ==========================================================================
  // Clock and run selection
  // ==========================================================================

  logic   clk = 1'b0;
  real    period_ns = 0.8695;
  string  test_name = "workload";
  int     seed = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8695;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_n     = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         div_phase;

  logic         link_req_valid  [LINKS];
  logic         link_req_ready  [LINKS];
  logic [127:0] link_req_flit   [LINKS];
  logic         link_rsp_valid  [LINKS];
  logic         link_rsp_ready  [LINKS];
  logic [127:0] link_rsp_flit   [LINKS];

  logic         vault_req_valid [VAULTS];
  logic         vault_req_ready [VAULTS];
  logic [127:0] vault_req_flit  [VAULTS];
  logic         vault_rsp_valid [VAULTS];
  logic         vault_rsp_ready [VAULTS];
  logic [127:0] vault_rsp_flit  [VAULTS];

  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr  = '0;
  logic [2:0]   cfg_awprot  = '0;
  logic         cfg_wvalid  = 1'b0;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata   = '0;
  logic [3:0]   cfg_wstrb   = '0;
  logic         cfg_bvalid;
  logic         cfg_bready  = 1'b0;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr  = '0;
  logic [2:0]   cfg_arprot  = '0;
  logic         cfg_rvalid;
  logic         cfg_rready  = 1'b0;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;

  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  initial begin
    for (int link = 0; link < LINKS; link++) begin
      link_req_valid[link] = 1'b0;
      link_req_flit[link]  = '0;
      link_rsp_ready[link] = 1'b0;
    end
    for (int vault = 0; vault < VAULTS; vault++) begin
      vault_req_ready[vault] = 1'b0;
      vault_rsp_valid[vault] = 1'b0;
      vault_rsp_flit[vault]  = '0;
    end
  end

  ostracod_arb dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cfg_rst_n             (cfg_rst_n),
    .div_phase             (div_phase),
    .link0_req_valid       (link_req_valid[0]),
    .link0_req_ready       (link_req_ready[0]),
    .link0_req_flit        (link_req_flit[0]),
    .link0_rsp_valid       (link_rsp_valid[0]),
    .link0_rsp_ready       (link_rsp_ready[0]),
    .link0_rsp_flit        (link_rsp_flit[0]),
    .link1_req_valid       (link_req_valid[1]),
    .link1_req_ready       (link_req_ready[1]),
    .link1_req_flit        (link_req_flit[1]),
    .link1_rsp_valid       (link_rsp_valid[1]),
    .link1_rsp_ready       (link_rsp_ready[1]),
    .link1_rsp_flit        (link_rsp_flit[1]),
    .link2_req_valid       (link_req_valid[2]),
    .link2_req_ready       (link_req_ready[2]),
    .link2_req_flit        (link_req_flit[2]),
    .link2_rsp_valid       (link_rsp_valid[2]),
    .link2_rsp_ready       (link_rsp_ready[2]),
    .link2_rsp_flit        (link_rsp_flit[2]),
    .link3_req_valid       (link_req_valid[3]),
    .link3_req_ready       (link_req_ready[3]),
    .link3_req_flit        (link_req_flit[3]),
    .link3_rsp_valid       (link_rsp_valid[3]),
    .link3_rsp_ready       (link_rsp_ready[3]),
    .link3_rsp_flit        (link_rsp_flit[3]),
    .vault0_req_valid      (vault_req_valid[0]),
    .vault0_req_ready      (vault_req_ready[0]),
    .vault0_req_flit       (vault_req_flit[0]),
    .vault0_rsp_valid      (vault_rsp_valid[0]),
    .vault0_rsp_ready      (vault_rsp_ready[0]),
    .vault0_rsp_flit       (vault_rsp_flit[0]),
    .vault1_req_valid      (vault_req_valid[1]),
    .vault1_req_ready      (vault_req_ready[1]),
    .vault1_req_flit       (vault_req_flit[1]),
    .vault1_rsp_valid      (vault_rsp_valid[1]),
    .vault1_rsp_ready      (vault_rsp_ready[1]),
    .vault1_rsp_flit       (vault_rsp_flit[1]),
    .vault2_req_valid      (vault_req_valid[2]),
    .vault2_req_ready      (vault_req_ready[2]),
    .vault2_req_flit       (vault_req_flit[2]),
    .vault2_rsp_valid      (vault_rsp_valid[2]),
    .vault2_rsp_ready      (vault_rsp_ready[2]),
    .vault2_rsp_flit       (vault_rsp_flit[2]),
    .vault3_req_valid      (vault_req_valid[3]),
    .vault3_req_ready      (vault_req_ready[3]),
    .vault3_req_flit       (vault_req_flit[3]),
    .vault3_rsp_valid      (vault_rsp_valid[3]),
    .vault3_rsp_ready      (vault_rsp_ready[3]),
    .vault3_rsp_flit       (vault_rsp_flit[3]),
    .vault4_req_valid      (vault_req_valid[4]),
    .vault4_req_ready      (vault_req_ready[4]),
    .vault4_req_flit       (vault_req_flit[4]),
    .vault4_rsp_valid      (vault_rsp_valid[4]),
    .vault4_rsp_ready      (vault_rsp_ready[4]),
    .vault4_rsp_flit       (vault_rsp_flit[4]),
    .vault5_req_valid      (vault_req_valid[5]),
    .vault5_req_ready      (vault_req_ready[5]),
    .vault5_req_flit       (vault_req_flit[5]),
    .vault5_rsp_valid      (vault_rsp_valid[5]),
    .vault5_rsp_ready      (vault_rsp_ready[5]),
    .vault5_rsp_flit       (vault_rsp_flit[5]),
    .vault6_req_valid      (vault_req_valid[6]),
    .vault6_req_ready      (vault_req_ready[6]),
    .vault6_req_flit       (vault_req_flit[6]),
    .vault6_rsp_valid      (vault_rsp_valid[6]),
    .vault6_rsp_ready      (vault_rsp_ready[6]),
    .vault6_rsp_flit       (vault_rsp_flit[6]),
    .vault7_req_valid      (vault_req_valid[7]),
    .vault7_req_ready      (vault_req_ready[7]),
    .vault7_req_flit       (vault_req_flit[7]),
    .vault7_rsp_valid      (vault_rsp_valid[7]),
    .vault7_rsp_ready      (vault_rsp_ready[7]),
    .vault7_rsp_flit       (vault_rsp_flit[7]),
    .vault8_req_valid      (vault_req_valid[8]),
    .vault8_req_ready      (vault_req_ready[8]),
    .vault8_req_flit       (vault_req_flit[8]),
    .vault8_rsp_valid      (vault_rsp_valid[8]),
    .vault8_rsp_ready      (vault_rsp_ready[8]),
    .vault8_rsp_flit       (vault_rsp_flit[8]),
    .vault9_req_valid      (vault_req_valid[9]),
    .vault9_req_ready      (vault_req_ready[9]),
    .vault9_req_flit       (vault_req_flit[9]),
    .vault9_rsp_valid      (vault_rsp_valid[9]),
    .vault9_rsp_ready      (vault_rsp_ready[9]),
    .vault9_rsp_flit       (vault_rsp_flit[9]),
    .vault10_req_valid     (vault_req_valid[10]),
    .vault10_req_ready     (vault_req_ready[10]),
    .vault10_req_flit      (vault_req_flit[10]),
    .vault10_rsp_valid     (vault_rsp_valid[10]),
    .vault10_rsp_ready     (vault_rsp_ready[10]),
    .vault10_rsp_flit      (vault_rsp_flit[10]),
    .vault11_req_valid     (vault_req_valid[11]),
    .vault11_req_ready     (vault_req_ready[11]),
    .vault11_req_flit      (vault_req_flit[11]),
    .vault11_rsp_valid     (vault_rsp_valid[11]),
    .vault11_rsp_ready     (vault_rsp_ready[11]),
    .vault11_rsp_flit      (vault_rsp_flit[11]),
    .vault12_req_valid     (vault_req_valid[12]),
    .vault12_req_ready     (vault_req_ready[12]),
    .vault12_req_flit      (vault_req_flit[12]),
    .vault12_rsp_valid     (vault_rsp_valid[12]),
    .vault12_rsp_ready     (vault_rsp_ready[12]),
    .vault12_rsp_flit      (vault_rsp_flit[12]),
    .vault13_req_valid     (vault_req_valid[13]),
    .vault13_req_ready     (vault_req_ready[13]),
    .vault13_req_flit      (vault_req_flit[13]),
    .vault13_rsp_valid     (vault_rsp_valid[13]),
    .vault13_rsp_ready     (vault_rsp_ready[13]),
    .vault13_rsp_flit      (vault_rsp_flit[13]),
    .vault14_req_valid     (vault_req_valid[14]),
    .vault14_req_ready     (vault_req_ready[14]),
    .vault14_req_flit      (vault_req_flit[14]),
    .vault14_rsp_valid     (vault_rsp_valid[14]),
    .vault14_rsp_ready     (vault_rsp_ready[14]),
    .vault14_rsp_flit      (vault_rsp_flit[14]),
    .vault15_req_valid     (vault_req_valid[15]),
    .vault15_req_ready     (vault_req_ready[15]),
    .vault15_req_flit      (vault_req_flit[15]),
    .vault15_rsp_valid     (vault_rsp_valid[15]),
    .vault15_rsp_ready     (vault_rsp_ready[15]),
    .vault15_rsp_flit      (vault_rsp_flit[15]),
    .cfg_awvalid           (cfg_awvalid),
    .cfg_awready           (cfg_awready),
    .cfg_awaddr            (cfg_awaddr),
    .cfg_awprot            (cfg_awprot),
    .cfg_wvalid            (cfg_wvalid),
    .cfg_wready            (cfg_wready),
    .cfg_wdata             (cfg_wdata),
    .cfg_wstrb             (cfg_wstrb),
    .cfg_bvalid            (cfg_bvalid),
    .cfg_bready            (cfg_bready),
    .cfg_bresp             (cfg_bresp),
    .cfg_arvalid           (cfg_arvalid),
    .cfg_arready           (cfg_arready),
    .cfg_araddr            (cfg_araddr),
    .cfg_arprot            (cfg_arprot),
    .cfg_rvalid            (cfg_rvalid),
    .cfg_rready            (cfg_rready),
    .cfg_rdata             (cfg_rdata),
    .cfg_rresp             (cfg_rresp),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // ==========================================================================
  // Model, scoreboards and run state
  // ==========================================================================

  register_model      registers;
  request_scoreboard  requests;
  response_scoreboard responses;

  longint cycle             = 0;
  int     error_count       = 0;
  logic [15:0] reset_history = '0;
  bit     reset_acted       = 1'b0;
  bit     cfg_edge_seen     = 1'b0;
  longint last_reset_cycle  = 0;
  int     routing_epoch     = 0;
  bit     commit_window     = 1'b0;

  logic [31:0] link_flits_count [LINKS];
  longint      link_accept_log  [LINKS][$];  // handshake cycles since the last reset
  longint      link_last_accept [LINKS];
  int          request_serial   [LINKS];
  int          response_serial  [VAULTS];

  initial begin
    registers = new();
    requests  = new(registers);
    responses = new();
    for (int link = 0; link < LINKS; link++) begin
      link_flits_count[link] = '0;
      link_last_accept[link] = 0;
      request_serial[link]   = 0;
    end
    for (int vault = 0; vault < VAULTS; vault++)
      response_serial[vault] = 0;
  end

  // ==========================================================================
  // Traffic settings, changed by the tests between edges
  // ==========================================================================

  int          link_rate           [LINKS];   // percent of cycles with a new request
  int          link_budget         [LINKS];   // requests left, -1 without end
  logic [15:0] link_targets        [LINKS];   // vaults drawn from
  bit          link_random_address [LINKS];
  int          link_entry_pick     [LINKS];   // table entry by index order, -1 drawn
  int          link_sequence       [LINKS][$]; // vaults sent first, in order
  int          link_ready_percent  [LINKS];
  logic [3:0]  link_ready_pattern  [LINKS];   // ready where bit (cycle mod 4) is set, 0 for the percent

  int          vault_ready_percent [VAULTS];
  logic [3:0]  vault_ready_pattern [VAULTS];
  int          vault_offer_percent [VAULTS];
  bit          vault_hold          [VAULTS];  // responses kept back
  int          vault_delay_limit   = 12;

  typedef struct {
    logic [127:0] flit;
    longint       due;
  } backlog_entry;

  backlog_entry vault_backlog [VAULTS][$];

  initial begin
    for (int link = 0; link < LINKS; link++) begin
      link_rate[link]           = 0;
      link_budget[link]         = 0;
      link_targets[link]        = 16'hFFFF;
      link_random_address[link] = 1'b0;
      link_entry_pick[link]     = -1;
      link_ready_percent[link]  = 100;
      link_ready_pattern[link]  = 4'b0000;
    end
    for (int vault = 0; vault < VAULTS; vault++) begin
      vault_ready_percent[vault] = 100;
      vault_ready_pattern[vault] = 4'b0000;
      vault_offer_percent[vault] = 100;
      vault_hold[vault]          = 1'b0;
    end
  end

  // ==========================================================================
  // Port logs for rates and shares
  // ==========================================================================

  longint vault_request_log    [VAULTS][$];
  int     vault_request_source [VAULTS][$];
  longint vault_response_log   [VAULTS][$];
  longint link_response_log    [LINKS][$];
  int     link_response_source [LINKS][$];

  function automatic void clear_logs();
    for (int vault = 0; vault < VAULTS; vault++) begin
      vault_request_log[vault].delete();
      vault_request_source[vault].delete();
      vault_response_log[vault].delete();
    end
    for (int link = 0; link < LINKS; link++) begin
      link_response_log[link].delete();
      link_response_source[link].delete();
    end
  endfunction

  function automatic int count_between(longint log [$], longint from_cycle, longint to_cycle);
    int count;
    count = 0;
    foreach (log[position])
      if (log[position] >= from_cycle && log[position] < to_cycle)
        count++;
    return count;
  endfunction

  function automatic int count_from_source(longint log [$], int source [$], int wanted,
                                           longint from_cycle, longint to_cycle);
    int count;
    count = 0;
    foreach (log[position])
      if (log[position] >= from_cycle && log[position] < to_cycle && source[position] == wanted)
        count++;
    return count;
  endfunction

  // Percent of the throughput target, one flit per cycle at depth 6 and above
  function automatic int rate_percent(int flits, int cycles);
    real target;
    target = PLANNED_BUFFER_DEPTH >= 6 ? 1.0 : PLANNED_BUFFER_DEPTH / 6.0;
    return int'($floor(100.0 * flits / (cycles * target)));
  endfunction

  // ==========================================================================
  // Errors and verdict
  // ==========================================================================

  function automatic void end_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void report_error(string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    error_count++;
    if (error_count >= ERROR_LIMIT)
      end_run();
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // ==========================================================================
  // Link hosts
  // ==========================================================================

  function automatic int pick_target(logic [15:0] targets);
    int choices [$];
    for (int vault = 0; vault < VAULTS; vault++)
      if (targets[vault])
        choices.push_back(vault);
    if (choices.size() == 0)
      return -1;
    return choices[$urandom % choices.size()];
  endfunction

  function automatic bit make_request(int link, output logic [127:0] flit);
    int          vault;
    bit          found;
    logic [63:0] address;
    logic [63:0] random_bits;
    flit = '0;
    if (link_sequence[link].size() == 0 && link_budget[link] == 0)
      return 1'b0;
    if (!chance(link_rate[link]))
      return 1'b0;
    random_bits = {$urandom, $urandom};
    if (link_sequence[link].size() > 0)
      vault = link_sequence[link].pop_front();
    else begin
      if (link_budget[link] > 0)
        link_budget[link]--;
      vault = link_random_address[link] ? -1 : pick_target(link_targets[link]);
    end
    if (vault < 0)
      address = random_bits;
    else begin
      address = registers.address_for(vault, random_bits, found, link_entry_pick[link]);
      if (!found)
        report_error($sformatf("bench: no interleave entry reaches vault %0d", vault));
      if (link_entry_pick[link] >= 0)
        link_entry_pick[link] = link_entry_pick[link] == 0 ? 63 : 0;
    end
    flit = request_flit(link, request_serial[link], address, 36'({$urandom, $urandom}), 2'($urandom));
    request_serial[link]++;
    return 1'b1;
  endfunction

  function automatic void record_request(int link, logic [127:0] flit, longint at_cycle);
    int vault;
    int other_vault;
    vault       = registers.active_vault(flit[63:0]);
    other_vault = commit_window ? registers.shadow_vault(flit[63:0]) : vault;
    requests.accept(link, flit, at_cycle, vault, other_vault, !commit_window, routing_epoch);
    link_flits_count[link] = link_flits_count[link] + 32'd1;
    link_accept_log[link].push_back(at_cycle);
    link_last_accept[link] = at_cycle;
  endfunction

  // ==========================================================================
  // Vaults
  // ==========================================================================

  function automatic void vault_takes(int vault, logic [127:0] flit, longint at_cycle, longint presented);
    string        message;
    backlog_entry entry;
    message = requests.arrive(vault, flit, presented);
    if (message != "")
      report_error(message);
    vault_request_log[vault].push_back(at_cycle);
    vault_request_source[vault].push_back(int'(flit[125:124]));
    entry.flit = response_flit(vault, response_serial[vault], flit);
    entry.due  = at_cycle + 1 + ($urandom % (vault_delay_limit + 1));
    response_serial[vault]++;
    vault_backlog[vault].push_back(entry);
  endfunction

  // ==========================================================================
  // AXI4-Lite master on the cfg_clk phase
  // ==========================================================================

  typedef enum int {
    WRITE_IDLE,
    WRITE_OFFER,
    WRITE_RESPONSE
  } write_state_type;

  typedef enum int {
    READ_IDLE,
    READ_OFFER,
    READ_RESPONSE
  } read_state_type;

  // Requests from the tests
  bit              write_request        = 1'b0;
  logic [11:0]     write_address        = '0;
  logic [31:0]     write_data           = '0;
  logic [3:0]      write_strobe         = '0;
  bit              read_request         = 1'b0;
  logic [11:0]     read_address         = '0;
  bit              axi_abort            = 1'b0;
  int              bready_percent       = 100;
  int              rready_percent       = 100;
  int              split_percent        = 0;   // write address and data offered apart

  // Write channel
  write_state_type write_state          = WRITE_IDLE;
  bit              address_taken        = 1'b0;
  bit              data_taken           = 1'b0;
  longint          address_edge         = 0;
  longint          data_edge            = 0;
  int              lag                  = 0;
  bit              data_first           = 1'b0;
  int              write_done           = 0;
  logic [1:0]      write_result         = '0;
  longint          write_accept_edge    = 0;
  longint          write_rise_edge      = 0;
  longint          write_response_edge  = 0;
  bit              write_seen           = 1'b0;
  bit              response_waiting     = 1'b0;
  logic [1:0]      response_held        = '0;
  longint          last_response_edge   = 0;

  // Read channel
  read_state_type  read_state           = READ_IDLE;
  int              read_done            = 0;
  logic [31:0]     read_result          = '0;
  logic [1:0]      read_result_response = '0;
  longint          read_accept_edge     = 0;
  longint          read_rise_edge       = 0;
  longint          read_response_edge   = 0;
  bit              read_seen            = 1'b0;
  bit              data_waiting         = 1'b0;
  logic [33:0]     data_held            = '0;
  longint          last_data_edge       = 0;

  // Checking windows
  bit              axi_checking         = 1'b0;
  longint          axi_ignore_until     = 0;
  longint          cfg_quiet_from       = 1;
  longint          cfg_quiet_to         = 0;
  longint          last_reset_activity  = 0;
  bit              warm_release         = 1'b0;

  logic            stage_awvalid = 1'b0;
  logic [11:0]     stage_awaddr  = '0;
  logic [2:0]      stage_awprot  = '0;
  logic            stage_wvalid  = 1'b0;
  logic [31:0]     stage_wdata   = '0;
  logic [3:0]      stage_wstrb   = '0;
  logic            stage_bready  = 1'b0;
  logic            stage_arvalid = 1'b0;
  logic [11:0]     stage_araddr  = '0;
  logic [2:0]      stage_arprot  = '0;
  logic            stage_rready  = 1'b0;
  bit              stage_pending = 1'b0;

  // The master's outputs change one clk edge after the cfg_clk edge, so the
  // slave never samples them on the edge where they move.
  function automatic void cfg_edge_step();
    bit address_handshake;
    bit data_handshake;
    bit response_handshake;
    bit read_address_handshake;
    bit read_handshake;
    bit checking;
    bit idle_ready_rule;

    address_handshake      = cfg_awvalid && cfg_awready;
    data_handshake         = cfg_wvalid && cfg_wready;
    response_handshake     = cfg_bvalid && cfg_bready;
    read_address_handshake = cfg_arvalid && cfg_arready;
    read_handshake         = cfg_rvalid && cfg_rready;
    checking               = axi_checking && cycle >= axi_ignore_until;
    idle_ready_rule        = checking && div_phase_mode == 1 && rst_n && cfg_rst_n &&
                             cycle > last_reset_activity + 12;
    stage_pending          = 1'b1;

    if (warm_release) begin
      warm_release     = 1'b0;
      cfg_quiet_from   = cycle + 3;
      cfg_quiet_to     = cycle + 4;
      axi_ignore_until = cycle + 5;
    end
    if (cycle >= cfg_quiet_from && cycle <= cfg_quiet_to)
      if (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid)
        report_error($sformatf("AXI4-Lite port active while the cfg_clk domain is in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                               cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid));

    if (axi_abort) begin
      axi_abort        = 1'b0;
      write_request    = 1'b0;
      read_request     = 1'b0;
      write_state      = WRITE_IDLE;
      read_state       = READ_IDLE;
      address_taken    = 1'b0;
      data_taken       = 1'b0;
      response_waiting = 1'b0;
      data_waiting     = 1'b0;
      stage_awvalid    = 1'b0;
      stage_wvalid     = 1'b0;
      stage_arvalid    = 1'b0;
      stage_bready     = 1'b0;
      stage_rready     = 1'b0;
      return;
    end

    // Readies: low from their handshake to the response, 1 while idle
    if (checking && address_taken && cycle > address_edge && cfg_awready)
      report_error("cfg_awready is 1 between its handshake and the write response");
    if (checking && data_taken && cycle > data_edge && cfg_wready)
      report_error("cfg_wready is 1 between its handshake and the write response");
    if (checking && read_state == READ_RESPONSE && cycle > read_accept_edge && cfg_arready)
      report_error("cfg_arready is 1 between its handshake and the read data");
    if (idle_ready_rule && cycle >= last_response_edge + 2) begin
      if (!address_taken && !cfg_awready)
        report_error("cfg_awready is 0 while no write is held");
      if (!data_taken && !cfg_wready)
        report_error("cfg_wready is 0 while no write is held");
    end
    if (idle_ready_rule && cycle >= last_data_edge + 2 && read_state != READ_RESPONSE && !cfg_arready)
      report_error("cfg_arready is 0 while no read is held");

    // Write channel
    case (write_state)
      WRITE_IDLE: begin
        if (checking && cfg_bvalid)
          report_error("cfg_bvalid with no write outstanding");
        stage_bready = checking;
        if (write_request) begin
          write_request    = 1'b0;
          write_state      = WRITE_OFFER;
          write_seen       = 1'b0;
          address_taken    = 1'b0;
          data_taken       = 1'b0;
          response_waiting = 1'b0;
          stage_bready     = 1'b0;
          stage_awaddr     = write_address;
          stage_awprot     = 3'($urandom);
          stage_wdata      = write_data;
          stage_wstrb      = write_strobe;
          lag              = chance(split_percent) ? 1 + $urandom % 2 : 0;
          data_first       = $urandom % 2;
          stage_awvalid    = lag == 0 || !data_first;
          stage_wvalid     = lag == 0 || data_first;
        end
      end

      WRITE_OFFER: begin
        if (checking && cfg_bvalid)
          report_error("cfg_bvalid before the write address and data were both accepted");
        if (address_handshake) begin
          address_taken = 1'b1;
          address_edge  = cycle;
          stage_awvalid = 1'b0;
        end
        if (data_handshake) begin
          data_taken   = 1'b1;
          data_edge    = cycle;
          stage_wvalid = 1'b0;
        end
        if (lag > 0) begin
          lag--;
          if (lag == 0) begin
            stage_awvalid = !address_taken;
            stage_wvalid  = !data_taken;
          end
        end
        if (address_taken && data_taken) begin
          write_state       = WRITE_RESPONSE;
          write_accept_edge = address_edge > data_edge ? address_edge : data_edge;
          stage_bready      = chance(bready_percent);
        end
      end

      WRITE_RESPONSE: begin
        if (checking && response_waiting && (!cfg_bvalid || cfg_bresp !== response_held))
          report_error("cfg_bvalid fell or cfg_bresp changed before cfg_bready");
        if (cfg_bvalid && !write_seen) begin
          write_seen      = 1'b1;
          write_rise_edge = cycle - 2;
        end
        if (response_handshake) begin
          write_result        = cfg_bresp;
          write_response_edge = cycle;
          last_response_edge  = cycle;
          write_done++;
          write_state      = WRITE_IDLE;
          address_taken    = 1'b0;
          data_taken       = 1'b0;
          response_waiting = 1'b0;
          stage_bready     = checking;
        end else begin
          response_waiting = cfg_bvalid;
          response_held    = cfg_bresp;
          stage_bready     = chance(bready_percent);
        end
      end

      default: write_state = WRITE_IDLE;
    endcase

    // Read channel
    case (read_state)
      READ_IDLE: begin
        if (checking && cfg_rvalid)
          report_error("cfg_rvalid with no read outstanding");
        stage_rready = checking;
        if (read_request) begin
          read_request    = 1'b0;
          read_state      = READ_OFFER;
          read_seen       = 1'b0;
          data_waiting    = 1'b0;
          stage_rready    = 1'b0;
          stage_arvalid   = 1'b1;
          stage_araddr    = read_address;
          stage_arprot    = 3'($urandom);
        end
      end

      READ_OFFER: begin
        if (checking && cfg_rvalid)
          report_error("cfg_rvalid before the read address was accepted");
        if (read_address_handshake) begin
          read_state       = READ_RESPONSE;
          read_accept_edge = cycle;
          stage_arvalid    = 1'b0;
          stage_rready     = chance(rready_percent);
        end
      end

      READ_RESPONSE: begin
        if (checking && data_waiting && (!cfg_rvalid || {cfg_rdata, cfg_rresp} !== data_held))
          report_error("cfg_rvalid fell or the read data changed before cfg_rready");
        if (cfg_rvalid && !read_seen) begin
          read_seen      = 1'b1;
          read_rise_edge = cycle - 2;
        end
        if (read_handshake) begin
          read_result          = cfg_rdata;
          read_result_response = cfg_rresp;
          read_response_edge   = cycle;
          last_data_edge       = cycle;
          read_done++;
          read_state   = READ_IDLE;
          data_waiting = 1'b0;
          stage_rready = checking;
        end else begin
          data_waiting = cfg_rvalid;
          data_held    = {cfg_rdata, cfg_rresp};
          stage_rready = chance(rready_percent);
        end
      end

      default: read_state = READ_IDLE;
    endcase
  endfunction

  // ==========================================================================
  // Every clk edge
  // ==========================================================================

  // A cycle is numbered by the edge that starts it, and the values seen at
  // edge E are those of cycle E-1. rst_n sampled low by the first stage at
  // edge n reaches the second stage at edge n+1, so the clk domain is in
  // reset in cycle n+1 (reset_history[1] seen at edge n+2).
  // A gate-level start leaves every register random, so no port is judged
  // before the end of the first cycle in reset, where the reset acts. The
  // divider stops while both resets are low, so the AXI4-Lite readies are
  // judged only from the first cfg_clk edge after that.
  longint link_presented  [LINKS];
  bit     link_waiting    [LINKS];
  logic [127:0] link_held [LINKS];
  longint vault_presented [VAULTS];
  bit     vault_waiting   [VAULTS];
  logic [127:0] vault_held [VAULTS];
  int     div_phase_mode  = 0;  // 0 unchecked, 1 alternating, 2 held at 0
  logic   div_phase_last  = 1'b0;

  initial begin
    for (int link = 0; link < LINKS; link++) begin
      link_presented[link] = 0;
      link_waiting[link]   = 1'b0;
      link_held[link]      = '0;
    end
    for (int vault = 0; vault < VAULTS; vault++) begin
      vault_presented[vault] = 0;
      vault_waiting[vault]   = 1'b0;
      vault_held[vault]      = '0;
    end
  end

  always @(posedge clk) begin : edge_work
    longint       current;
    bit           in_reset;
    bit           was_in_reset;
    bit           judged;
    bit           quiet;
    bit           link_accepted  [LINKS];
    bit           vault_accepted [VAULTS];
    logic [127:0] flit;
    string        message;

    cycle        = cycle + 1;
    current      = cycle - 1;
    in_reset     = reset_history[1];
    was_in_reset = reset_history[2];
    judged       = reset_acted;
    quiet        = in_reset || !judged;
    if (in_reset)
      reset_acted = 1'b1;
    if (cycle > RUN_LIMIT) begin
      report_error($sformatf("watchdog: run still going after %0d cycles", RUN_LIMIT));
      end_run();
    end

    // Clock phase
    if (div_phase_mode == 1 && div_phase === div_phase_last)
      report_error($sformatf("div_phase stayed %b for two cycles while cfg_clk runs", div_phase));
    if (div_phase_mode == 2 && div_phase !== 1'b0)
      report_error("div_phase is 1 while both resets hold the divider");
    div_phase_last = div_phase;

    // Ports while the clk domain is in reset, and in the cycle after it
    if (judged && in_reset) begin
      for (int link = 0; link < LINKS; link++) begin
        if (link_req_ready[link] !== 1'b0)
          report_error($sformatf("link%0d_req_ready is %b in reset", link, link_req_ready[link]));
        if (link_rsp_valid[link] !== 1'b0)
          report_error($sformatf("link%0d_rsp_valid is %b in reset", link, link_rsp_valid[link]));
      end
      for (int vault = 0; vault < VAULTS; vault++) begin
        if (vault_req_valid[vault] !== 1'b0)
          report_error($sformatf("vault%0d_req_valid is %b in reset", vault, vault_req_valid[vault]));
        if (vault_rsp_ready[vault] !== 1'b0)
          report_error($sformatf("vault%0d_rsp_ready is %b in reset", vault, vault_rsp_ready[vault]));
      end
      if (cfg_edge_seen && (cfg_awready !== 1'b0 || cfg_wready !== 1'b0 || cfg_arready !== 1'b0))
        report_error($sformatf("AXI4-Lite ready while the clk domain is in reset: awready %b wready %b arready %b",
                               cfg_awready, cfg_wready, cfg_arready));
    end else if (judged && was_in_reset) begin
      for (int link = 0; link < LINKS; link++)
        if (link_req_ready[link] !== 1'b1)
          report_error($sformatf("link%0d_req_ready is %b in the first cycle after reset", link, link_req_ready[link]));
      for (int vault = 0; vault < VAULTS; vault++)
        if (vault_rsp_ready[vault] !== 1'b1)
          report_error($sformatf("vault%0d_rsp_ready is %b in the first cycle after reset", vault, vault_rsp_ready[vault]));
    end

    // Link request ports
    for (int link = 0; link < LINKS; link++) begin
      link_accepted[link] = link_req_valid[link] && link_req_ready[link] === 1'b1 && !quiet;
      if (link_accepted[link])
        record_request(link, link_req_flit[link], current);
    end

    // Link response ports
    for (int link = 0; link < LINKS; link++) begin
      if (link_waiting[link] && !in_reset && !was_in_reset &&
          (link_rsp_valid[link] !== 1'b1 || link_rsp_flit[link] !== link_held[link]))
        report_error($sformatf("link%0d_rsp_valid fell or its flit changed before the transfer", link));
      if (link_rsp_valid[link] === 1'b1 && !link_waiting[link])
        link_presented[link] = current;
      if (link_rsp_valid[link] === 1'b1 && link_rsp_ready[link] && !quiet) begin
        message = responses.arrive(link, link_rsp_flit[link], link_presented[link]);
        if (message != "")
          report_error(message);
        link_response_log[link].push_back(current);
        link_response_source[link].push_back(int'(link_rsp_flit[link][125:122]));
      end
      link_waiting[link] = link_rsp_valid[link] === 1'b1 && !link_rsp_ready[link] && !quiet;
      link_held[link]    = link_rsp_flit[link];
    end

    // Vault request ports
    for (int vault = 0; vault < VAULTS; vault++) begin
      if (vault_waiting[vault] && !in_reset && !was_in_reset &&
          (vault_req_valid[vault] !== 1'b1 || vault_req_flit[vault] !== vault_held[vault]))
        report_error($sformatf("vault%0d_req_valid fell or its flit changed before the transfer", vault));
      if (vault_req_valid[vault] === 1'b1 && !vault_waiting[vault])
        vault_presented[vault] = current;
      if (vault_req_valid[vault] === 1'b1 && vault_req_ready[vault] && !quiet)
        vault_takes(vault, vault_req_flit[vault], current, vault_presented[vault]);
      vault_waiting[vault] = vault_req_valid[vault] === 1'b1 && !vault_req_ready[vault] && !quiet;
      vault_held[vault]    = vault_req_flit[vault];
    end

    // Vault response ports
    for (int vault = 0; vault < VAULTS; vault++) begin
      vault_accepted[vault] = vault_rsp_valid[vault] && vault_rsp_ready[vault] === 1'b1 && !quiet;
      if (vault_accepted[vault]) begin
        responses.accept(vault, vault_rsp_flit[vault], current);
        vault_response_log[vault].push_back(current);
        void'(vault_backlog[vault].pop_front());
      end
    end

    // Everything inside the block is dropped
    if (in_reset) begin
      requests.flush();
      responses.flush();
      registers.reset();
      commit_window    = 1'b0;
      last_reset_cycle = current;
      for (int link = 0; link < LINKS; link++) begin
        link_flits_count[link] = '0;
        link_accept_log[link].delete();
      end
    end

    // AXI4-Lite master
    if (stage_pending) begin
      stage_pending = 1'b0;
      cfg_awvalid <= stage_awvalid;
      cfg_awaddr  <= stage_awaddr;
      cfg_awprot  <= stage_awprot;
      cfg_wvalid  <= stage_wvalid;
      cfg_wdata   <= stage_wdata;
      cfg_wstrb   <= stage_wstrb;
      cfg_bready  <= stage_bready;
      cfg_arvalid <= stage_arvalid;
      cfg_araddr  <= stage_araddr;
      cfg_arprot  <= stage_arprot;
      cfg_rready  <= stage_rready;
    end
    if (div_phase === 1'b1)
      cfg_edge_step();

    // Inputs for the next cycle
    for (int link = 0; link < LINKS; link++) begin
      if (!link_req_valid[link] || link_accepted[link]) begin
        if (make_request(link, flit)) begin
          link_req_valid[link] <= 1'b1;
          link_req_flit[link]  <= flit;
        end else
          link_req_valid[link] <= 1'b0;
      end
      if (link_ready_pattern[link] != 4'b0000)
        link_rsp_ready[link] <= link_ready_pattern[link][cycle % 4];
      else
        link_rsp_ready[link] <= chance(link_ready_percent[link]);
    end
    for (int vault = 0; vault < VAULTS; vault++) begin
      if (vault_ready_pattern[vault] != 4'b0000)
        vault_req_ready[vault] <= vault_ready_pattern[vault][cycle % 4];
      else
        vault_req_ready[vault] <= chance(vault_ready_percent[vault]);
      if (!vault_rsp_valid[vault] || vault_accepted[vault]) begin
        if (vault_backlog[vault].size() > 0 && vault_backlog[vault][0].due <= current + 1 &&
            !vault_hold[vault] && chance(vault_offer_percent[vault])) begin
          vault_rsp_valid[vault] <= 1'b1;
          vault_rsp_flit[vault]  <= vault_backlog[vault][0].flit;
        end else
          vault_rsp_valid[vault] <= 1'b0;
      end
    end

    if (!rst_n || !cfg_rst_n || in_reset)
      last_reset_activity = cycle;
    if (judged && div_phase === 1'b1)
      cfg_edge_seen = 1'b1;
    reset_history = {reset_history[14:0], !rst_n};
  end

  // ==========================================================================
  // Sequencing helpers (run between edges)
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Next negedge before a cfg_clk rising edge
  task automatic wait_cfg_phase();
    @(negedge clk);
    while (div_phase !== 1'b1)
      @(negedge clk);
  endtask

  // Sources without end stop; queued and counted requests still go out
  task automatic finish_links();
    for (int link = 0; link < LINKS; link++) begin
      if (link_budget[link] < 0)
        link_budget[link] = 0;
      if (link_sequence[link].size() > 0 || link_budget[link] > 0)
        link_rate[link] = 100;
    end
  endtask

  function automatic void step(string text);
    $display("step cycle %0d: %s", cycle, text);
  endfunction

  task automatic open_ports();
    for (int link = 0; link < LINKS; link++) begin
      link_ready_percent[link] = 100;
      link_ready_pattern[link] = 4'b0000;
    end
    for (int vault = 0; vault < VAULTS; vault++) begin
      vault_ready_percent[vault] = 100;
      vault_ready_pattern[vault] = 4'b0000;
      vault_offer_percent[vault] = 100;
      vault_hold[vault]          = 1'b0;
    end
  endtask

  function automatic bit links_idle();
    for (int link = 0; link < LINKS; link++)
      if (link_req_valid[link] || link_sequence[link].size() > 0 || link_budget[link] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit vaults_idle();
    for (int vault = 0; vault < VAULTS; vault++)
      if (vault_backlog[vault].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Every request sent has reached its vault and every response its link
  task automatic drain(string where, int limit = 4000);
    int waited;
    finish_links();
    waited = 0;
    while (!(links_idle() && vaults_idle() && requests.outstanding() == 0 && responses.outstanding() == 0)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: traffic did not drain in %0d cycles; oldest %s; %s", where, limit,
                               requests.first_outstanding(), responses.first_outstanding()));
        end_run();
      end
    end
    wait_cycles(4);
  endtask

  // Requests only: every request sent has reached its vault
  task automatic wait_requests(string where, int limit = 4000);
    int waited;
    waited = 0;
    while (!(links_idle() && requests.outstanding() == 0)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: requests did not arrive in %0d cycles; oldest %s", where, limit,
                               requests.first_outstanding()));
        end_run();
      end
    end
  endtask

  task automatic random_traffic(int rate, int link_ready, int vault_ready, int offer);
    for (int link = 0; link < LINKS; link++) begin
      link_rate[link]           = rate;
      link_budget[link]         = -1;
      link_targets[link]        = 16'hFFFF;
      link_random_address[link] = 1'b1;
      link_ready_percent[link]  = link_ready;
    end
    for (int vault = 0; vault < VAULTS; vault++) begin
      vault_ready_percent[vault] = vault_ready;
      vault_offer_percent[vault] = offer;
      vault_hold[vault]          = 1'b0;
    end
  endtask

  // ==========================================================================
  // AXI4-Lite accesses
  // ==========================================================================

  task automatic write_start(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    write_address = address;
    write_data    = data;
    write_strobe  = strobe;
    write_seen    = 1'b0;
    write_request = 1'b1;
  endtask

  task automatic read_start(logic [11:0] address);
    read_address = address;
    read_seen    = 1'b0;
    read_request = 1'b1;
  endtask

  task automatic wait_count(ref int counter, input int done_before, input string what, input int limit = 3000);
    int waited;
    waited = 0;
    while (counter == done_before) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("AXI4-Lite %s did not complete in %0d cycles (write %s, read %s; awvalid %b awready %b wvalid %b wready %b bvalid %b arvalid %b arready %b rvalid %b)",
                               what, limit, write_state.name(), read_state.name(), cfg_awvalid, cfg_awready,
                               cfg_wvalid, cfg_wready, cfg_bvalid, cfg_arvalid, cfg_arready, cfg_rvalid));
        end_run();
      end
    end
  endtask

  task automatic wait_write(int done_before);
    wait_count(write_done, done_before, $sformatf("write to %h", write_address));
  endtask

  task automatic wait_read(int done_before);
    wait_count(read_done, done_before, $sformatf("read of %h", read_address));
  endtask

  // A write that the model follows once its response is back
  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    int         done_before;
    logic [1:0] expected;
    done_before = write_done;
    write_start(address, data, strobe);
    wait_write(done_before);
    if (registers.write(address, data, strobe, expected))
      report_error("bench: COMMIT written through write_register");
    if (write_result !== expected)
      report_error($sformatf("write %h to %h with strobes %b: response %b, expected %b",
                             data, address, strobe, write_result, expected));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    int done_before;
    done_before = read_done;
    read_start(address);
    wait_read(done_before);
    data = read_result;
  endtask

  // Read and compare; LINK_FLITS only while traffic is still
  task automatic check_register(logic [11:0] address, string where);
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0]  expected_response;
    read_register(address, data);
    expected = registers.read(address, link_flits_count, expected_response);
    if (data !== expected || read_result_response !== expected_response)
      report_error($sformatf("%s: read of %h gave %h response %b, expected %h response %b", where, address,
                             data, read_result_response, expected, expected_response));
  endtask

  task automatic check_settings(string where);
    check_register(ADDRESS_INTERLEAVE_SHIFT, where);
    check_register(ADDRESS_COMMIT, where);
    check_register(ADDRESS_STARVE_THRESHOLD, where);
    check_register(ADDRESS_WEIGHT_WINDOW, where);
    check_register(ADDRESS_LFSR_SEED, where);
    for (int entry = 0; entry < 64; entry += 9)
      check_register(ADDRESS_INTERLEAVE + 12'(4 * entry), where);
    check_register(ADDRESS_INTERLEAVE + 12'h0FC, where);
  endtask

  // A read acts in the first clk cycle of a cfg_clk cycle and the count lags
  // its handshake by one cycle, so the value holds every handshake up to two
  // cycles before the read acts
  task automatic read_flits_in_traffic(int link);
    logic [31:0] data;
    longint      acted;
    int          expected;
    read_register(ADDRESS_LINK_FLITS + 12'(4 * link), data);
    acted    = read_rise_edge - 2;
    expected = 0;
    foreach (link_accept_log[link][position])
      if (link_accept_log[link][position] <= acted - 2)
        expected++;
    if (data !== 32'(expected))
      report_error($sformatf("LINK_FLITS[%0d] read in traffic gave %0d; %0d handshakes precede the read's act cycle %0d by two cycles",
                             link, data, expected, acted));
  endtask

  task automatic check_link_flits(string where);
    for (int link = 0; link < LINKS; link++)
      check_register(ADDRESS_LINK_FLITS + 12'(4 * link), where);
  endtask

  // Commit in mid-traffic: requests on their way when the write starts may
  // take either table, and those accepted once cfg_bvalid has risen take the
  // new one
  task automatic commit_interleave(logic [3:0] strobe = 4'hF);
    int done_before;
    bit commits;
    commits = strobe[0];
    if (commits) begin
      commit_window = 1'b1;
      requests.open_commit();
    end
    done_before = write_done;
    write_start(ADDRESS_COMMIT, 32'h1, strobe);
    wait_write(done_before);
    if (write_result !== RESPONSE_OKAY)
      report_error($sformatf("COMMIT write: response %b", write_result));
    $display("commit: COMMIT write with strobes %b accepted at edge %0d, cfg_bvalid rose at edge %0d",
             strobe, write_accept_edge, write_rise_edge);
    if (commits) begin
      registers.commit();
      routing_epoch++;
      requests.close_commit(write_rise_edge, routing_epoch);
      commit_window = 1'b0;
    end
  endtask

  task automatic program_table(int shift, bit random_entries);
    write_register(ADDRESS_INTERLEAVE_SHIFT, 32'(shift));
    for (int entry = 0; entry < 64; entry++)
      write_register(ADDRESS_INTERLEAVE + 12'(4 * entry),
                     random_entries ? 32'($urandom % 16) : 32'((entry * 7 + 3) % 16));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_up(bit configuration_first);
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cycles(10);
    if (configuration_first) begin
      cfg_rst_n = 1'b1;
      wait_cycles(8);
      rst_n = 1'b1;
    end else begin
      rst_n = 1'b1;
      wait_cycles(6);
      cfg_rst_n = 1'b1;
    end
    wait_cycles(16);
    div_phase_mode = 1;
    axi_checking   = 1'b1;
  endtask

  // rst_n low at 'edges' rising edges of clk
  task automatic pulse_main_reset(int edges);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(edges);
    rst_n = 1'b1;
  endtask

  // cfg_rst_n low at 'edges' edges; the port is checked quiet where the
  // cfg_clk domain must be in reset whatever the stretch at the top
  task automatic pulse_configuration_reset(int edges);
    longint first_low;
    @(negedge clk);
    cfg_rst_n = 1'b0;
    first_low = cycle + 1;
    if (edges >= 10) begin
      cfg_quiet_from = first_low + 6;
      cfg_quiet_to   = first_low + edges + 1;
    end
    wait_cycles(edges);
    cfg_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Saturated flows
  // ==========================================================================

  localparam int FLOW_FLITS  = 360;
  localparam int RATE_WARMUP = 16;
  localparam int RATE_WINDOW = 300;

  // Each flow is {link, vault}; no two flows of a phase share a hop in either
  // direction, so each flow's rate is the rate of every hop on its route.
  function automatic bit flows_apart(int flows [4][2], output logic [15:0] used);
    logic [15:0] request_used;
    logic [15:0] response_used;
    request_used  = '0;
    response_used = '0;
    for (int flow = 0; flow < 4; flow++) begin
      if ((request_used & request_hops(flows[flow][0], flows[flow][1])) != 0)
        return 1'b0;
      if ((response_used & response_hops(flows[flow][1], flows[flow][0])) != 0)
        return 1'b0;
      request_used  |= request_hops(flows[flow][0], flows[flow][1]);
      response_used |= response_hops(flows[flow][1], flows[flow][0]);
    end
    used = request_used;
    return 1'b1;
  endfunction

  function automatic int window_rate(longint log [$], string what, int expected_flits);
    longint from_cycle;
    int     flits;
    if (log.size() < expected_flits) begin
      report_error($sformatf("%s: %0d flits seen, %0d sent", what, log.size(), expected_flits));
      return 0;
    end
    from_cycle = log[0] + RATE_WARMUP;
    flits      = count_between(log, from_cycle, from_cycle + RATE_WINDOW);
    return rate_percent(flits, RATE_WINDOW);
  endfunction

  // Requests of every flow at full rate with the responses held in the
  // vaults, then all responses at full rate
  task automatic saturate_flows(int flows [4][2], string label, inout int hop_rate, inout int vault_rate);
    int link;
    int vault;
    int rate;
    logic [15:0] used;
    if (!flows_apart(flows, used))
      report_error($sformatf("bench: flows of %s share a hop", label));

    drain({label, " start"});
    clear_logs();
    open_ports();
    for (int flow = 0; flow < 4; flow++) begin
      link  = flows[flow][0];
      vault = flows[flow][1];
      vault_hold[vault]         = 1'b1;
      link_targets[link]        = 16'(1) << vault;
      link_random_address[link] = 1'b0;
      link_budget[link]         = FLOW_FLITS;
      link_rate[link]           = 100;
    end
    wait_requests(label);
    for (int flow = 0; flow < 4; flow++) begin
      link  = flows[flow][0];
      vault = flows[flow][1];
      rate  = window_rate(vault_request_log[vault], $sformatf("%s vault %0d requests", label, vault), FLOW_FLITS);
      $display("%s: link %0d to vault %0d over %0d hops, vault request port %0d%%", label, link, vault,
               route_hops(link, vault), rate);
      if (route_hops(link, vault) > 0 && rate < hop_rate)
        hop_rate = rate;
      if (rate < vault_rate)
        vault_rate = rate;
    end

    clear_logs();
    for (int flow = 0; flow < 4; flow++)
      vault_hold[flows[flow][1]] = 1'b0;
    drain(label);
    for (int flow = 0; flow < 4; flow++) begin
      link  = flows[flow][0];
      vault = flows[flow][1];
      rate  = window_rate(vault_response_log[vault], $sformatf("%s vault %0d responses", label, vault), FLOW_FLITS);
      $display("%s: vault %0d response port %0d%%", label, vault, rate);
      if (rate < vault_rate)
        vault_rate = rate;
      rate = window_rate(link_response_log[link], $sformatf("%s link %0d responses", label, link), FLOW_FLITS);
      $display("%s: vault %0d to link %0d over %0d hops, link response port %0d%%", label, vault, link,
               route_hops(link, vault), rate);
      if (route_hops(link, vault) > 0 && rate < hop_rate)
        hop_rate = rate;
    end
  endtask

  // Every clockwise and counter-clockwise hop in one of the first two phases;
  // the third has both vaults of stops 0 and 5 streaming responses
  int workload_flows [3][4][2] = '{
    '{'{0, 8}, '{2, 1}, '{1, 14}, '{3, 7}},
    '{'{1, 12}, '{3, 5}, '{0, 11}, '{2, 2}},
    '{'{0, 0}, '{1, 1}, '{2, 10}, '{3, 11}}
  };

  task automatic test_workload();
    int          hop_rate;
    int          vault_rate;
    logic [15:0] used;
    logic [15:0] covered;
    realtime     activity_from;

    covered = '0;
    for (int phase = 0; phase < 2; phase++) begin
      void'(flows_apart(workload_flows[phase], used));
      covered |= used;
    end
    if (covered != 16'hFFFF)
      report_error($sformatf("bench: workload flows leave hops %b unused", ~covered));

    hop_rate   = 1000;
    vault_rate = 1000;
    for (int phase = 0; phase < 3; phase++)
      saturate_flows(workload_flows[phase], $sformatf("workload phase %0d", phase), hop_rate, vault_rate);
    $display("FIGURE hop_rate_pct %0d", hop_rate);
    $display("FIGURE vault_rate_pct %0d", vault_rate);

    step("Mixed traffic for the power activity");
    activity_from = $realtime;
    random_traffic(90, 95, 95, 95);
    wait_cycles(1500);
    $display("FIGURE activity_from_ns %0.3f", activity_from);
    $display("FIGURE activity_to_ns %0.3f", $realtime);
  endtask

  // ==========================================================================
  // Latency without contention
  // ==========================================================================

  task automatic test_latency();
    int local_latency;
    int hop_latency;
    int vault;
    int latency [4];
    int difference;
    int reference [2][4];

    open_ports();
    vault_delay_limit = 0;
    for (int link = 0; link < LINKS; link++)
      for (int target = 0; target < VAULTS; target++) begin
        link_rate[link] = 100;
        link_sequence[link].push_back(target);
        drain($sformatf("latency link %0d vault %0d", link, target));
      end

    local_latency = 0;
    for (int link = 0; link < LINKS; link++)
      for (int target = 4 * link; target < 4 * link + 4; target++) begin
        $display("latency: link %0d to local vault %0d, %0d cycles", link, target, requests.latency[link][target]);
        if (requests.latency[link][target] > local_latency)
          local_latency = requests.latency[link][target];
        if (requests.latency[link][target] != requests.latency[0][0])
          report_error($sformatf("link %0d to local vault %0d took %0d cycles and link 0 to vault 0 %0d; a lone flit is granted in the cycle it becomes eligible",
                                 link, target, requests.latency[link][target], requests.latency[0][0]));
      end
    if (local_latency > 9)
      report_error($sformatf("a request to a local vault took %0d cycles; at most nine allowed", local_latency));

    step("Routes of 0 to 3 hops in one direction from one stop of the quadrant");
    // Every stop and direction is built alike and a lone flit is granted in
    // the cycle it becomes eligible, so routes of one length take equal time
    hop_latency = 0;
    for (int direction = 0; direction < 2; direction++)
      for (int hops = 0; hops < 4; hops++)
        reference[direction][hops] = -1;
    for (int link = 0; link < LINKS; link++)
      for (int clockwise = 0; clockwise < 2; clockwise++)
        for (int port = 0; port < 2; port++)
          for (int direction = 0; direction < 2; direction++) begin
            for (int hops = 0; hops < 4; hops++) begin
              vault = vault_at_hops(link, clockwise, hops, port);
              if (vault < 0) begin
                report_error($sformatf("bench: no %0d-hop route from link %0d", hops, link));
                vault = 0;
              end
              latency[hops] = direction == 0 ? requests.latency[link][vault] : responses.latency[vault][link];
              if (reference[direction][hops] < 0)
                reference[direction][hops] = latency[hops];
              else if (latency[hops] != reference[direction][hops])
                report_error($sformatf("link %0d %s port %0d %s over %0d hops took %0d cycles, the first route of that length %0d",
                                       link, clockwise ? "clockwise" : "counter-clockwise", port,
                                       direction == 0 ? "requests" : "responses", hops, latency[hops],
                                       reference[direction][hops]));
            end
            $display("latency: link %0d %s port %0d %s over 0 to 3 hops: %0d %0d %0d %0d",
                     link, clockwise ? "clockwise" : "counter-clockwise", port,
                     direction == 0 ? "requests" : "responses", latency[0], latency[1], latency[2], latency[3]);
            for (int hops = 0; hops < 3; hops++) begin
              difference = latency[hops + 1] - latency[hops];
              if (difference > hop_latency)
                hop_latency = difference;
              if (difference != 3)
                report_error($sformatf("link %0d %s: hop %0d to %0d took %0d cycles; a hop takes three",
                                       link, direction == 0 ? "requests" : "responses", hops, hops + 1, difference));
            end
          end
    $display("FIGURE hop_latency_cycles %0d", hop_latency);
    $display("FIGURE local_latency_cycles %0d", local_latency);
    vault_delay_limit = 12;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Accesses started at every offset from a two-edge rst_n pulse, with the
  // response ready held high. An access acts in the first clk cycle of the
  // cfg_clk cycle before its response rises; never in reset, and a reset
  // after that cycle leaves the defaults.
  task automatic accesses_around_reset(bit write);
    int          done_before;
    longint      low_edge;
    longint      acted;
    logic [31:0] data;
    logic [31:0] expected;
    string       timing;

    for (int lead = 0; lead <= 10; lead++) begin
      write_register(ADDRESS_STARVE_THRESHOLD, 32'd99);
      wait_cfg_phase();
      done_before = write ? write_done : read_done;
      if (write)
        write_start(ADDRESS_STARVE_THRESHOLD, 32'd17);
      else
        read_start(ADDRESS_STARVE_THRESHOLD);
      repeat (lead)
        @(negedge clk);
      rst_n    = 1'b0;
      low_edge = cycle + 1;
      wait_cycles(2);
      rst_n = 1'b1;
      if (write) begin
        wait_write(done_before);
        acted  = write_rise_edge - 2;
        timing = $sformatf("write started %0d edges before rst_n fell: accepted %0d, cfg_bvalid rose %0d edges after",
                           lead, write_accept_edge - low_edge, write_rise_edge - low_edge);
        wait_cycles(4);
        read_register(ADDRESS_STARVE_THRESHOLD, data);
        expected = acted > low_edge + 2 ? 32'd17 : 32'd32;
      end else begin
        wait_read(done_before);
        acted  = read_rise_edge - 2;
        timing = $sformatf("read started %0d edges before rst_n fell: accepted %0d, cfg_rvalid rose %0d edges after",
                           lead, read_accept_edge - low_edge, read_rise_edge - low_edge);
        data     = read_result;
        expected = acted > low_edge + 2 ? 32'd32 : 32'd99;
      end
      if (acted >= low_edge + 1 && acted <= low_edge + 2)
        report_error($sformatf("%s: it acted in cycle %0d, while the clk domain is in reset", timing, acted));
      else if (data !== expected)
        report_error($sformatf("%s: STARVE_THRESHOLD %0d, expected %0d", timing, data, expected));
      else
        $display("reset: %s; STARVE_THRESHOLD %0d", timing, data);
      registers.starve_threshold = write ? data[7:0] : 8'd32;
    end
  endtask

  task automatic settings_away_from_reset();
    program_table(9, 1'b1);
    commit_interleave();
    write_register(ADDRESS_STARVE_THRESHOLD, 32'd5);
    write_register(ADDRESS_WEIGHT_WINDOW, 32'd77);
    write_register(ADDRESS_LFSR_SEED, 32'h1234);
  endtask

  task automatic test_reset_main();
    int         hop_rate;
    int         vault_rate;
    int         done_before;
    longint     release_edge;
    logic [1:0] expected_response;

    settings_away_from_reset();
    random_traffic(70, 80, 80, 80);
    wait_cycles(300);

    step("rst_n alone in mid-traffic, with a write offered while it acts");
    done_before = write_done;
    fork
      pulse_main_reset(8);
      begin
        wait_cycles(4);
        write_start(ADDRESS_STARVE_THRESHOLD, 32'd9);
      end
    join
    release_edge = cycle + 1;
    wait_write(done_before);
    $display("reset: write offered during rst_n accepted %0d edges after rst_n returned high",
             write_accept_edge - release_edge);
    if (write_accept_edge > release_edge + 8)
      report_error($sformatf("write offered during rst_n accepted %0d edges after rst_n returned high",
                             write_accept_edge - release_edge));
    void'(registers.write(ADDRESS_STARVE_THRESHOLD, 32'd9, 4'hF, expected_response));
    wait_cycles(300);
    drain("after rst_n");
    check_settings("after rst_n");
    check_link_flits("after rst_n");

    step("Shortest pulse in mid-traffic");
    settings_away_from_reset();
    random_traffic(70, 80, 80, 80);
    wait_cycles(300);
    pulse_main_reset(1);
    wait_cycles(300);
    drain("after a one-cycle rst_n");
    check_settings("after a one-cycle rst_n");
    check_link_flits("after a one-cycle rst_n");

    step("Credits: buffers filled behind stopped vaults, then the full rate");
    for (int flow = 0; flow < 4; flow++)
      vault_ready_percent[workload_flows[0][flow][1]] = 0;
    for (int flow = 0; flow < 4; flow++) begin
      link_targets[workload_flows[0][flow][0]]        = 16'(1) << workload_flows[0][flow][1];
      link_random_address[workload_flows[0][flow][0]] = 1'b0;
      link_budget[workload_flows[0][flow][0]]         = 400;
      link_rate[workload_flows[0][flow][0]]           = 100;
    end
    wait_cycles(600);
    open_ports();
    drain("buffers filled after reset");
    hop_rate   = 1000;
    vault_rate = 1000;
    saturate_flows(workload_flows[0], "after reset", hop_rate, vault_rate);
    if (hop_rate < 99 || vault_rate < 99)
      report_error($sformatf("after reset the hops ran at %0d%% and the vault ports at %0d%%", hop_rate, vault_rate));

    step("Accesses that meet the reset on their acceptance edge");
    accesses_around_reset(1'b1);
    accesses_around_reset(1'b0);
    random_traffic(50, 90, 90, 90);
    wait_cycles(200);
  endtask

  task automatic settings_for_configuration_reset();
    program_table(11, 1'b1);
    commit_interleave();
    write_register(ADDRESS_STARVE_THRESHOLD, 32'd7);
    write_register(ADDRESS_WEIGHT_WINDOW, 32'd300);
    write_register(ADDRESS_LFSR_SEED, 32'hBEEF);
  endtask

  task automatic wait_seen(ref bit seen, input string what);
    int waited;
    waited = 0;
    while (!seen) begin
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        report_error($sformatf("%s: no response appeared", what));
        end_run();
      end
    end
  endtask

  // Warm reset of both domains, released in the given order
  task automatic warm_reset(int order);
    axi_ignore_until = RUN_LIMIT;
    axi_abort        = 1'b1;
    @(negedge clk);
    rst_n          = 1'b0;
    cfg_rst_n      = 1'b0;
    div_phase_mode = 0;
    wait_cycles(6);
    div_phase_mode = 2;
    wait_cycles(8);
    div_phase_mode = 0;
    warm_release   = 1'b1;
    case (order)
      0: begin
        rst_n     = 1'b1;
        cfg_rst_n = 1'b1;
      end
      1: begin
        rst_n = 1'b1;
        wait_cycles(6);
        cfg_rst_n = 1'b1;
      end
      default: begin
        cfg_rst_n = 1'b1;
        wait_cycles(6);
        rst_n = 1'b1;
      end
    endcase
    wait_cycles(10);
    div_phase_mode = 1;
    wait_cycles(20);
  endtask

  // An access offered while cfg_rst_n is low is taken once the domain is out
  // of reset: the request reaches the cfg_clk register one to two clk cycles
  // after the first stage, and the first cfg_clk cycle after that ends at
  // most six edges after rst_n returns high
  task automatic access_offered_in_reset(bit write);
    int          done_before;
    longint      release_edge;
    longint      accepted;
    logic [31:0] expected;
    logic [1:0]  expected_response;
    done_before = write ? write_done : read_done;
    fork
      pulse_configuration_reset(12);
      begin
        wait_cycles(3);
        if (write)
          write_start(ADDRESS_LFSR_SEED, 32'h3C3C);
        else
          read_start(ADDRESS_STARVE_THRESHOLD);
      end
    join
    release_edge = cycle + 1;
    if (write) begin
      wait_write(done_before);
      accepted = write_accept_edge;
      void'(registers.write(ADDRESS_LFSR_SEED, 32'h3C3C, 4'hF, expected_response));
      check_register(ADDRESS_LFSR_SEED, "write offered during cfg_rst_n");
    end else begin
      wait_read(done_before);
      accepted = read_accept_edge;
      expected = registers.read(ADDRESS_STARVE_THRESHOLD, link_flits_count, expected_response);
      if (read_result !== expected)
        report_error($sformatf("read offered during cfg_rst_n returned %0d, expected %0d", read_result, expected));
    end
    $display("reset: %s offered during cfg_rst_n accepted %0d edges after cfg_rst_n returned high",
             write ? "write" : "read", accepted - release_edge);
    if (accepted < release_edge || accepted > release_edge + 6)
      report_error($sformatf("%s offered during cfg_rst_n accepted %0d edges after cfg_rst_n returned high",
                             write ? "write" : "read", accepted - release_edge));
  endtask

  task automatic test_reset_cfg();
    int          writes_before;
    int          reads_before;
    logic [1:0]  expected_response;

    settings_for_configuration_reset();
    random_traffic(60, 80, 80, 80);
    wait_cycles(200);

    step("cfg_rst_n alone in mid-traffic: settings, counters and routing kept");
    pulse_configuration_reset(12);
    wait_cycles(40);
    check_settings("after cfg_rst_n");
    wait_cycles(100);

    step("Shortest pulse drops a read and a write response that wait for their readies");
    rready_percent = 0;
    bready_percent = 0;
    writes_before  = write_done;
    reads_before   = read_done;
    write_start(ADDRESS_WEIGHT_WINDOW, 32'h0ABC);
    read_start(ADDRESS_LFSR_SEED);
    wait_seen(write_seen, "write before cfg_rst_n");
    wait_seen(read_seen, "read before cfg_rst_n");
    axi_ignore_until = cycle + 12;
    axi_abort        = 1'b1;
    pulse_configuration_reset(2);
    wait_cycles(30);
    rready_percent = 100;
    bready_percent = 100;
    if (write_done != writes_before || read_done != reads_before)
      report_error("a response completed although cfg_rst_n dropped it");
    void'(registers.write(ADDRESS_WEIGHT_WINDOW, 32'h0ABC, 4'hF, expected_response));
    check_register(ADDRESS_WEIGHT_WINDOW, "after a dropped write response");
    check_register(ADDRESS_LFSR_SEED, "after a dropped read");

    step("A write and a read offered while cfg_rst_n acts are taken after it");
    access_offered_in_reset(1'b1);
    access_offered_in_reset(1'b0);
    drain("after cfg_rst_n");
    check_link_flits("after cfg_rst_n");
    check_settings("after cfg_rst_n");

    step("Warm reset with a read response waiting, both released together");
    random_traffic(60, 80, 80, 80);
    wait_cycles(100);
    rready_percent = 0;
    read_start(ADDRESS_WEIGHT_WINDOW);
    wait_seen(read_seen, "read before the warm reset");
    warm_reset(0);
    rready_percent = 100;
    wait_cycles(100);
    drain("after a warm reset");
    check_settings("after a warm reset");
    check_link_flits("after a warm reset");

    step("Both release orders");
    for (int order = 1; order < 3; order++) begin
      settings_for_configuration_reset();
      random_traffic(60, 80, 80, 80);
      wait_cycles(100);
      warm_reset(order);
      wait_cycles(100);
      drain($sformatf("after a warm reset in release order %0d", order));
      check_settings("after a warm reset");
      check_link_flits("after a warm reset");
      write_register(ADDRESS_LFSR_SEED, 32'h0F0F);
      check_register(ADDRESS_LFSR_SEED, "after a warm reset");
    end
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Every gap of the map, and the neighbours of each mapped block that one
  // changed address bit reaches
  logic [11:0] unmapped_addresses [24] = '{
    12'h014, 12'h018, 12'h01C, 12'h030, 12'h034, 12'h03C,
    12'h040, 12'h060, 12'h080, 12'h0A0, 12'h0C0, 12'h0FC,
    12'h200, 12'h204, 12'h220, 12'h300, 12'h400, 12'h420,
    12'h500, 12'h800, 12'h820, 12'h900, 12'hC00, 12'hFFC
  };

  logic [11:0] writable_addresses [7] = '{
    ADDRESS_INTERLEAVE_SHIFT, ADDRESS_STARVE_THRESHOLD, ADDRESS_WEIGHT_WINDOW, ADDRESS_LFSR_SEED,
    ADDRESS_INTERLEAVE, ADDRESS_INTERLEAVE + 12'h054, ADDRESS_INTERLEAVE + 12'h0FC
  };

  task automatic test_registers();
    int         writes_before;
    int         reads_before;
    logic [1:0] expected_response;

    split_percent = 50;

    step("Reset values");
    check_settings("reset values");
    check_link_flits("reset values");
    for (int entry = 0; entry < 64; entry++)
      check_register(ADDRESS_INTERLEAVE + 12'(4 * entry), "reset values");

    step("Outside the map");
    foreach (unmapped_addresses[position]) begin
      check_register(unmapped_addresses[position], "outside the map");
      write_register(unmapped_addresses[position], 32'hFFFF_FFFF);
    end
    check_settings("after writes outside the map");

    step("Every writable field, whole and byte by byte");
    foreach (writable_addresses[position]) begin
      write_register(writable_addresses[position], 32'hFFFF_FFFF);
      check_register(writable_addresses[position], "all ones");
      write_register(writable_addresses[position], $urandom);
      check_register(writable_addresses[position], "random value");
      for (int lane = 0; lane < 4; lane++) begin
        write_register(writable_addresses[position], $urandom, 4'(1 << lane));
        check_register(writable_addresses[position], $sformatf("byte strobe %0d", lane));
      end
      write_register(writable_addresses[position], $urandom, 4'b0000);
      check_register(writable_addresses[position], "no byte strobe");
      write_register(writable_addresses[position], 32'h0000_0000);
      check_register(writable_addresses[position], "zero");
    end
    check_register(ADDRESS_COMMIT, "COMMIT");
    write_register(ADDRESS_LINK_FLITS + 12'h008, 32'h1234_5678);
    check_link_flits("after a write to LINK_FLITS");

    step("LINK_FLITS read while every link streams");
    split_percent = 0;
    random_traffic(100, 100, 100, 100);
    wait_cycles(50);
    for (int read_number = 0; read_number < 12; read_number++) begin
      repeat ($urandom % 3)
        @(negedge clk);
      read_flits_in_traffic(read_number % LINKS);
    end
    open_ports();
    drain("after LINK_FLITS in traffic");
    split_percent = 50;

    step("Table rewrite and commit in mid-traffic");
    random_traffic(50, 90, 90, 90);
    program_table(7, 1'b1);
    for (int entry = 0; entry < 64; entry++)
      check_register(ADDRESS_INTERLEAVE + 12'(4 * entry), "shadow table");
    wait_cycles(200);
    commit_interleave();
    wait_cycles(300);

    step("COMMIT without byte lane 0 leaves the active copy");
    write_register(ADDRESS_INTERLEAVE_SHIFT, 32'd5);
    commit_interleave(4'b1110);
    wait_cycles(300);
    commit_interleave();
    wait_cycles(300);

    step("Shifts that run past address bit 63");
    write_register(ADDRESS_INTERLEAVE_SHIFT, 32'd60);
    commit_interleave();
    wait_cycles(300);
    write_register(ADDRESS_INTERLEAVE_SHIFT, 32'd63);
    commit_interleave();
    wait_cycles(300);
    step("Commit while every link ingress is stalled");
    random_traffic(100, 100, 0, 100);
    wait_cycles(400);
    program_table(12, 1'b0);
    commit_interleave();
    wait_cycles(50);
    open_ports();
    wait_cycles(200);
    drain("after the commits");
    check_link_flits("after the commits");

    // Table entries one index bit apart name different vaults, so a wrong
    // index bit always sends a request astray. Entry e holds e[3:0] with
    // e[5:4] added into both bit pairs, so the four entries of a vault hold
    // each index bit at 0 and at 1.
    step("Every interleave shift in mid-traffic, with requests held before the lookup");
    write_register(ADDRESS_INTERLEAVE_SHIFT, 32'd0);
    for (int entry = 0; entry < 64; entry++)
      write_register(ADDRESS_INTERLEAVE + 12'(4 * entry), 32'((entry % 16) ^ ((entry / 16) * 5)));
    commit_interleave();

    // Vault 0 of each quadrant's first stop is filled and then takes about
    // one request in five. Each link sends to that vault alone, from its
    // first and last table entries in turn, whose index bits are
    // complements, so every request waits in the lookup stage of the link
    // ingress, indexed again under the shift of the time, with each index
    // bit at 0 and at 1, and no traffic crosses the ring. From shift 61 on
    // no entry of vaults 8 and 12 can be reached, and the links send to
    // random addresses.
    open_ports();
    for (int link = 0; link < LINKS; link++) begin
      vault_ready_percent[4 * link] = 0;
      link_targets[link]            = 16'(1) << (4 * link);
      link_random_address[link]     = 1'b0;
      link_budget[link]             = 160;
      link_rate[link]               = 100;
    end
    wait_links_blocked(4'b1111, "vaults filled before the shifts");
    for (int link = 0; link < LINKS; link++) begin
      vault_ready_percent[4 * link] = 20;
      link_entry_pick[link]         = 0;
      link_budget[link]             = -1;
    end
    for (int shift = 0; shift < 64; shift++) begin
      if (shift == 61)
        for (int link = 0; link < LINKS; link++)
          link_random_address[link] = 1'b1;
      write_register(ADDRESS_INTERLEAVE_SHIFT, 32'(shift));
      commit_interleave();
      wait_cycles(40);
    end
    for (int link = 0; link < LINKS; link++)
      link_entry_pick[link] = -1;
    open_ports();
    drain("after every shift");

    step("A write and a read together: the write acts first");
    split_percent = 0;
    writes_before = write_done;
    reads_before  = read_done;
    wait_cfg_phase();
    write_start(ADDRESS_STARVE_THRESHOLD, 32'h5A);
    read_start(ADDRESS_STARVE_THRESHOLD);
    wait_write(writes_before);
    wait_read(reads_before);
    void'(registers.write(ADDRESS_STARVE_THRESHOLD, 32'h5A, 4'hF, expected_response));
    if (read_accept_edge != write_accept_edge)
      note($sformatf("write accepted at edge %0d and read at %0d, not together", write_accept_edge, read_accept_edge));
    if (read_result !== 32'h5A)
      report_error($sformatf("read held with a write to the same register returned %h, expected 5A", read_result));
    split_percent = 50;

    step("A read runs while a write response waits");
    bready_percent = 0;
    writes_before  = write_done;
    write_start(ADDRESS_WEIGHT_WINDOW, 32'h0321);
    wait_seen(write_seen, "write response");
    check_register(ADDRESS_LFSR_SEED, "read while a write response waits");
    wait_cycles(20);
    bready_percent = 100;
    wait_write(writes_before);
    void'(registers.write(ADDRESS_WEIGHT_WINDOW, 32'h0321, 4'hF, expected_response));
    check_register(ADDRESS_WEIGHT_WINDOW, "after the write response");

    step("Address bits [1:0] ignored");
    for (int offset = 1; offset < 4; offset++) begin
      write_register(ADDRESS_STARVE_THRESHOLD + 12'(offset), 32'(40 + offset));
      check_register(ADDRESS_STARVE_THRESHOLD + 12'(4 - offset), "unaligned address");
      check_register(ADDRESS_INTERLEAVE + 12'h010 + 12'(offset), "unaligned address");
    end

    step("Arbitration settings in mid-traffic");
    bready_percent = 70;
    rready_percent = 70;
    random_traffic(80, 80, 80, 80);
    write_register(ADDRESS_LFSR_SEED, $urandom);
    write_register(ADDRESS_WEIGHT_WINDOW, 32'd0);
    write_register(ADDRESS_STARVE_THRESHOLD, 32'd0);
    wait_cycles(300);
    write_register(ADDRESS_STARVE_THRESHOLD, 32'd255);
    write_register(ADDRESS_WEIGHT_WINDOW, 32'd3);
    wait_cycles(300);

    step("Seeds that zero the mix of one allocator");
    write_register(ADDRESS_LFSR_SEED, 32'h0000);
    wait_cycles(100);
    for (int stop = 0; stop < STOPS; stop++) begin
      write_register(ADDRESS_LFSR_SEED, 32'((stop << 13) ^ ((stop % 5) << 9)));
      wait_cycles(60);
    end
    for (int link = 0; link < LINKS; link++) begin
      write_register(ADDRESS_LFSR_SEED, 32'((8 + link) << 9));
      wait_cycles(60);
    end
    drain("after the arbitration settings");
    check_settings("end of the register run");
    check_link_flits("end of the register run");
    bready_percent = 100;
    rready_percent = 100;
    split_percent  = 0;
  endtask

  // ==========================================================================
  // Both vaults of a stop streaming responses
  // ==========================================================================

  int stream_pairs [2][4][2] = '{
    '{'{0, 0}, '{1, 1}, '{2, 10}, '{3, 11}},
    '{'{1, 6}, '{0, 7}, '{2, 12}, '{3, 13}}
  };

  task automatic test_vault_streams();
    int hop_rate;
    int vault_rate;
    hop_rate   = 1000;
    vault_rate = 1000;
    for (int phase = 0; phase < 2; phase++)
      saturate_flows(stream_pairs[phase], $sformatf("vault streams phase %0d", phase), hop_rate, vault_rate);
    $display("FIGURE vault_rate_pct %0d", vault_rate);
    if (vault_rate < 99)
      report_error($sformatf("a vault port ran at %0d%% of one flit per cycle", vault_rate));
  endtask

  // ==========================================================================
  // Requests behind a blocked head
  // ==========================================================================

  int blocked_vaults [8] = '{0, 3, 5, 6, 9, 10, 12, 15};

  task automatic test_blocked_head();
    int blocked;
    int order [$];
    int pick;
    open_ports();
    foreach (blocked_vaults[position]) begin
      blocked = blocked_vaults[position];
      vault_ready_percent[blocked] = 0;
      for (int link = 0; link < LINKS; link++) begin
        link_random_address[link] = 1'b0;
        repeat (link == blocked / 4 ? 150 : 24)
          link_sequence[link].push_back(blocked);
        order.delete();
        for (int vault = 0; vault < VAULTS; vault++)
          order.push_back(vault);
        while (order.size() > 0) begin
          pick = $urandom % order.size();
          link_sequence[link].push_back(order[pick]);
          order.delete(pick);
        end
        link_rate[link] = 100;
      end
      wait_cycles(400);
      vault_ready_percent[blocked] = 100;
      drain($sformatf("vault %0d unblocked", blocked));
    end

    clockwise_ring_filled();
    response_past_stalled_vault();
    requests_behind_stalled_vault();

    // The starvation run is close to the watchdog, so these go here
    step("Backlogged responses at threshold 0, vaults 8 and 9 ready one cycle in four");
    backlogged_responses(0, 4'b0001, 4'b0101);
    step("Backlogged responses at threshold 1, vaults 8 and 9 ready one cycle in two");
    backlogged_responses(1, 4'b0101, 4'b0011);
  endtask

  // ==========================================================================
  // Cases of the protocol model
  // ==========================================================================

  // Every listed link offers a request that its port has not taken for
  // 'idle' cycles, so every queue and buffer on its routes is full
  task automatic wait_links_blocked(logic [3:0] links, string where, int idle = 40, int limit = 3000);
    int     waited;
    bit     blocked;
    longint from_cycle;
    waited     = 0;
    from_cycle = cycle;
    do begin
      @(negedge clk);
      waited++;
      blocked = 1'b1;
      for (int link = 0; link < LINKS; link++)
        if (links[link] && (!link_req_valid[link] || cycle - link_last_accept[link] < idle ||
                            cycle - from_cycle < idle))
          blocked = 1'b0;
      if (waited > limit) begin
        report_error($sformatf("%s: links %b still move after %0d cycles", where, links, limit));
        end_run();
      end
    end while (!blocked);
  endtask

  function automatic int pending_requests(int link, int vault);
    int count;
    count = 0;
    foreach (requests.pending[link][serial])
      if (requests.pending[link][serial].vault == vault)
        count++;
    return count;
  endfunction

  // Each link sends to the vaults three hops clockwise of its quadrant, which
  // close the clockwise ring of request channels, until every buffer on the
  // way is full
  int clockwise_targets [4][2] = '{'{8, 9}, '{12, 13}, '{0, 1}, '{4, 5}};

  task automatic clockwise_ring_filled();
    step("Clockwise request channels filled behind their stopped vaults, then released");
    open_ports();
    for (int link = 0; link < LINKS; link++) begin
      vault_ready_percent[clockwise_targets[link][0]] = 0;
      vault_ready_percent[clockwise_targets[link][1]] = 0;
      link_targets[link]        = (16'(1) << clockwise_targets[link][0]) | (16'(1) << clockwise_targets[link][1]);
      link_random_address[link] = 1'b0;
      link_budget[link]         = -1;
      link_rate[link]           = 100;
    end
    wait_links_blocked(4'b1111, "clockwise ring");
    $display("protocol: clockwise ring full, %0d requests waiting", requests.outstanding());
    for (int link = 0; link < LINKS; link++)
      link_budget[link] = 0;
    open_ports();
    drain("clockwise ring released");
  endtask

  // Responses of vault 6 to link 2 enter stop 4 on the clockwise response
  // channel beside the requests that wait for vault 8
  task automatic response_past_stalled_vault();
    int waited;
    step("Responses of vault 6 pass the requests that wait for a stopped vault 8");
    open_ports();
    vault_ready_percent[8]    = 0;
    link_targets[0]           = 16'(1) << 8;
    link_random_address[0]    = 1'b0;
    link_budget[0]            = -1;
    link_rate[0]              = 100;
    wait_links_blocked(4'b0001, "link 0 to vault 8");
    link_targets[2]           = 16'(1) << 6;
    link_random_address[2]    = 1'b0;
    link_budget[2]            = 200;
    link_rate[2]              = 100;
    waited = 0;
    while (link_budget[2] > 0 || link_req_valid[2] || pending_requests(2, 6) > 0 ||
           responses.pending[6][2].size() > 0 || vault_backlog[6].size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        report_error($sformatf("vault 6 to link 2: %0d requests and %0d responses still on their way while vault 8 is stopped",
                               pending_requests(2, 6), responses.pending[6][2].size()));
        break;
      end
    end
    if (pending_requests(0, 8) == 0)
      report_error("bench: no request of link 0 waited for vault 8");
    $display("protocol: vault 6 answered link 2 while %0d requests of link 0 waited for vault 8",
             pending_requests(0, 8));
    link_budget[0] = 0;
    open_ports();
    drain("vault 8 released");
  endtask

  // Requests to vault 6 behind requests to a stopped vault 8, on the same
  // entry stop and channel. The requests to vault 8 fill its queue and the
  // clockwise request buffers of stops 4 and 3, so those to vault 6 wait
  // behind them.
  task automatic requests_behind_stalled_vault();
    int sent;
    step("Requests to vault 6 wait behind requests to a stopped vault 8");
    open_ports();
    vault_ready_percent[8] = 0;
    repeat (145)
      link_sequence[0].push_back(8);
    repeat (100)
      link_sequence[0].push_back(6);
    link_random_address[0] = 1'b0;
    link_rate[0]           = 100;
    wait_links_blocked(4'b0001, "link 0 to vaults 8 and 6");
    sent = 100 - link_sequence[0].size() - (link_req_valid[0] ? 1 : 0);
    $display("protocol: %0d requests to vault 6 wait behind %0d to vault 8", sent, pending_requests(0, 8));
    if (sent == 0)
      report_error("bench: no request to vault 6 entered behind those to vault 8");
    if (pending_requests(0, 6) != sent)
      report_error($sformatf("%0d of %0d requests of link 0 to vault 6 passed the requests that wait for vault 8",
                             sent - pending_requests(0, 6), sent));
    open_ports();
    drain("vault 8 released behind requests to vault 6");
  endtask

  // ==========================================================================
  // Starvation threshold with a stopped vault
  // ==========================================================================

  localparam int STOPPED_VAULT = 6;

  task automatic check_responses_flowing(int age);
    for (int vault = 0; vault < VAULTS; vault++) begin
      for (int link = 0; link < LINKS; link++)
        if (responses.pending[vault][link].size() > 0 &&
            responses.pending[vault][link][0].accepted < cycle - age)
          report_error($sformatf("response of vault %0d to link %0d waits since cycle %0d while vault %0d is stopped",
                                 vault, link, responses.pending[vault][link][0].accepted, STOPPED_VAULT));
      if (vault_backlog[vault].size() > 0 && vault_backlog[vault][0].due < cycle - age)
        report_error($sformatf("vault%0d_rsp_ready kept a response waiting since cycle %0d while vault %0d is stopped",
                               vault, vault_backlog[vault][0].due, STOPPED_VAULT));
    end
  endtask

  // Links 2 and 3 both send to vault 6 across stop 4, so two inputs of its
  // counter-clockwise output wait for one channel whose downstream buffer
  // stays full, while the other channels of that output keep moving
  task automatic stopped_vault(int threshold);
    int delivered;
    int answered;

    write_register(ADDRESS_STARVE_THRESHOLD, 32'(threshold));
    random_traffic(0, 90, 90, 100);
    vault_ready_percent[STOPPED_VAULT] = 0;
    for (int link = 0; link < LINKS; link++)
      link_random_address[link] = 1'b0;
    link_targets[0] = 16'b1100_0011_0000_1111;
    link_targets[1] = 16'hFFFF;
    link_targets[2] = 16'b0000_1111_1100_0000;
    link_targets[3] = 16'b1111_0000_0100_0011;
    link_rate[0] = 50;
    link_rate[1] = 60;
    link_rate[2] = 60;
    link_rate[3] = 60;

    // Stopped: link 0 keeps its traffic, across stop 3 too, and every
    // response keeps flowing
    step("vault stopped");
    wait_cycles(900);
    clear_logs();
    wait_cycles(600);
    delivered = 0;
    for (int vault = 0; vault < VAULTS; vault++)
      delivered += count_from_source(vault_request_log[vault], vault_request_source[vault], 0, cycle - 600, cycle);
    answered = link_response_log[0].size();
    $display("starvation: with vault %0d stopped, link 0 delivered %0d requests and received %0d responses in 600 cycles",
             STOPPED_VAULT, delivered, answered);
    if (delivered < 100 || answered < 100)
      report_error($sformatf("link 0 made too little progress while vault %0d is stopped", STOPPED_VAULT));
    check_responses_flowing(300);

    step("Trickle: one entry at a time for the waiting inputs");
    vault_ready_percent[STOPPED_VAULT] = 5;
    wait_cycles(800);
    check_responses_flowing(300);
    vault_ready_percent[STOPPED_VAULT] = 100;
    drain("vault restarted", 6000);
  endtask

  // ==========================================================================
  // Backlogged response flows behind crowded request channels
  // ==========================================================================

  // Links 0 and 1 keep the clockwise request channels toward vaults 8 and 9
  // full, and those vaults take a request only now and then. Vaults 4 to 7
  // offer responses for link 2 in every cycle, loaded before the run so that
  // link 2 sends no requests. Vaults 6 and 7 leave stop 3 clockwise on
  // channel 2 as inputs 5 and 6 of that output, and vaults 4 and 5 reach it
  // as input 2, merged one hop earlier as inputs 5 and 6 of stop 2's output.
  // The requests take inputs 0 and 4 on channel 0, so the inputs of stop 3's
  // output are eligible in different cycles.
  localparam int BACKLOG_CYCLES  = 12000;
  localparam int BACKLOG_WINDOW  = 10000;
  localparam int BACKLOG_PRELOAD = 3400;   // half of link 2's rate for 12,000 cycles and a full queue

  function automatic int backlog_share(int flits, int others);
    return (flits - others) / (others + 1);
  endfunction

  // Every response at link 2 took a channel 2 credit at stop 3's clockwise
  // output, and the responses keep that order up to the port. A vault queue
  // held full keeps a head flit, so input 5 or 6 is eligible in every cycle
  // that grants channel 2. Section 6.3 then puts at most threshold + 6 other
  // responses between two of its own and before its first and after its
  // last in the window, so of D responses it delivers at least
  // (D - threshold - 6) / (threshold + 7). Input 2 carries vaults 4 and 5 and
  // gets the same share of D, and each of the two gets that share again of
  // input 2's flits at stop 2, while input 2 keeps a head flit.
  task automatic backlog_shares(int threshold, longint from_cycle, longint to_cycle);
    int     others_limit;
    int     total;
    int     count;
    int     least;
    int     others;
    int     longest_others;
    longint previous;
    longint longest_gap;

    others_limit = threshold + 6;
    total        = count_between(link_response_log[2], from_cycle, to_cycle);
    for (int vault = 4; vault < 8; vault++) begin
      least = backlog_share(total, others_limit);
      if (vault < 6)
        least = backlog_share(least, others_limit);
      if (least < 1)
        least = 1;
      count          = 0;
      others         = 0;
      longest_others = 0;
      previous       = from_cycle;
      longest_gap    = 0;
      foreach (link_response_log[2][position]) begin
        if (link_response_log[2][position] < from_cycle || link_response_log[2][position] >= to_cycle)
          continue;
        if (link_response_source[2][position] != vault) begin
          others++;
          continue;
        end
        if (others > longest_others)
          longest_others = others;
        if (link_response_log[2][position] - previous > longest_gap)
          longest_gap = link_response_log[2][position] - previous;
        previous = link_response_log[2][position];
        others   = 0;
        count++;
      end
      if (others > longest_others)
        longest_others = others;
      if (to_cycle - previous > longest_gap)
        longest_gap = to_cycle - previous;
      $display("backlog: threshold %0d, vault %0d delivered %0d of %0d responses to link 2 in %0d cycles (at least %0d), longest gap %0d cycles, at most %0d others in a row, %0d left at the vault",
               threshold, vault, count, total, to_cycle - from_cycle, least, longest_gap, longest_others,
               vault_backlog[vault].size());
      if (count < least)
        report_error($sformatf("backlog at threshold %0d: vault %0d delivered %0d of %0d responses to link 2 in %0d cycles; section 6.3 gives at least %0d",
                               threshold, vault, count, total, to_cycle - from_cycle, least));
    end
  endtask

  // Responses to link 2 without a request, with their own serials so that
  // the response scoreboard checks them from vault port to link port
  function automatic void preload_responses(int vault, int count);
    logic [127:0] request;
    backlog_entry entry;
    repeat (count) begin
      request    = request_flit(2, response_serial[vault], {$urandom, $urandom}, 36'({$urandom, $urandom}), 2'd2);
      entry.flit = response_flit(vault, response_serial[vault], request);
      entry.due  = 0;
      response_serial[vault]++;
      vault_backlog[vault].push_back(entry);
    end
  endfunction

  task automatic backlogged_responses(int threshold, logic [3:0] request_ready, logic [3:0] link_ready);
    longint reset_end;
    longint from_cycle;
    bit     dry [8];
    restart_allocators(reset_end);
    open_ports();
    clear_logs();
    write_register(ADDRESS_STARVE_THRESHOLD, 32'(threshold));

    for (int vault = 4; vault < 8; vault++) begin
      preload_responses(vault, BACKLOG_PRELOAD);
      dry[vault] = 1'b0;
    end
    for (int link = 0; link < 2; link++) begin
      link_random_address[link] = 1'b0;
      link_rate[link]           = 100;
      link_budget[link]         = -1;
      link_targets[link]        = 16'h0300;
    end
    vault_ready_pattern[8] = request_ready;
    vault_ready_pattern[9] = request_ready;
    link_ready_pattern[2]  = link_ready;

    from_cycle = cycle + BACKLOG_CYCLES - BACKLOG_WINDOW;
    repeat (BACKLOG_CYCLES) begin
      @(negedge clk);
      for (int vault = 4; vault < 8; vault++)
        if (vault_backlog[vault].size() == 0 && !dry[vault]) begin
          report_error($sformatf("bench: vault %0d used up its %0d preloaded responses at threshold %0d",
                                 vault, BACKLOG_PRELOAD, threshold));
          dry[vault] = 1'b1;
        end
    end
    backlog_shares(threshold, from_cycle, cycle);

    write_register(ADDRESS_STARVE_THRESHOLD, RESET_STARVE_THRESHOLD);
    link_targets[0] = 16'hFFFF;
    link_targets[1] = 16'hFFFF;
    open_ports();
    drain($sformatf("backlog at threshold %0d", threshold), 4 * BACKLOG_PRELOAD);
  endtask

  // ==========================================================================
  // A starved injection behind a slow vault
  // ==========================================================================

  // Link L sends to the vault of stop 2L-1, one hop counter-clockwise of its
  // first stop, whose queue is full and which takes one request in four.
  // Both vaults of stop 2L stream responses to link L-1 out of the same
  // counter-clockwise output. At threshold 0 the two response queues lose
  // in turn and are starved again in every other cycle, while the host
  // request FIFO waits starved for each credit of its request channel.
  // Section 6.3 grants it ahead of the response queue that was starved
  // later, and at the latest in its seventh eligible cycle, so the link
  // port keeps pace with the vault port.
  localparam int INJECTION_PRELOAD = 150;
  localparam int INJECTION_WARMUP  = 40;
  localparam int INJECTION_WINDOW  = 200;

  int injection_vaults [4] = '{14, 2, 6, 10};

  task automatic starved_injection();
    int       vault;
    int       streamer;
    int       taken;
    int       accepted;
    int       delivered;
    longint   from_cycle;
    flow_path path;
    write_register(ADDRESS_STARVE_THRESHOLD, 32'd0);
    open_ports();

    // Responses of the vaults of stop 2L held for link L-1
    for (int link = 0; link < LINKS; link++) begin
      streamer = (link + 3) % LINKS;
      vault_hold[4 * link]     = 1'b1;
      vault_hold[4 * link + 1] = 1'b1;
      repeat (INJECTION_PRELOAD) begin
        link_sequence[streamer].push_back(4 * link);
        link_sequence[streamer].push_back(4 * link + 1);
      end
      link_random_address[streamer] = 1'b0;
      link_rate[streamer]           = 100;
    end
    wait_requests("starved injection preload");

    // Queues and channels toward the slow vaults filled
    for (int link = 0; link < LINKS; link++) begin
      vault = injection_vaults[link];
      path  = request_path(link, vault);
      if (entry_stop(link, vault) != 2 * link || path.allocator[0] != 10 * link + 1 || path.input_index[0] != 4)
        report_error($sformatf("bench: link %0d does not reach vault %0d through the counter-clockwise output of stop %0d",
                               link, vault, 2 * link));
      vault_ready_percent[vault] = 0;
      vault_hold[vault]          = 1'b1;
      link_targets[link]         = 16'(1) << vault;
      link_random_address[link]  = 1'b0;
      link_budget[link]          = -1;
      link_rate[link]            = 100;
    end
    wait_links_blocked(4'b1111, "starved injection fill");

    for (int link = 0; link < LINKS; link++) begin
      vault_ready_pattern[injection_vaults[link]] = 4'b0001;
      vault_hold[4 * link]                        = 1'b0;
      vault_hold[4 * link + 1]                    = 1'b0;
    end
    wait_cycles(INJECTION_WARMUP);
    from_cycle = cycle;
    wait_cycles(INJECTION_WINDOW);
    for (int link = 0; link < LINKS; link++) begin
      vault     = injection_vaults[link];
      streamer  = (link + 3) % LINKS;
      taken     = count_between(vault_request_log[vault], from_cycle, cycle);
      accepted  = count_between(link_accept_log[link], from_cycle, cycle);
      delivered = count_from_source(link_response_log[streamer], link_response_source[streamer], 4 * link,
                                    from_cycle, cycle) +
                  count_from_source(link_response_log[streamer], link_response_source[streamer], 4 * link + 1,
                                    from_cycle, cycle);
      $display("starvation: stop %0d counter-clockwise output at threshold 0, vault %0d took %0d requests and link %0d accepted %0d in %0d cycles, beside %0d responses of vaults %0d and %0d to link %0d",
               2 * link, vault, taken, link, accepted, INJECTION_WINDOW, delivered, 4 * link, 4 * link + 1, streamer);
      if (taken < INJECTION_WINDOW / 4 - 2 || responses.pending[4 * link][streamer].size() == 0 ||
          responses.pending[4 * link + 1][streamer].size() == 0)
        report_error($sformatf("bench: starved injection at stop %0d, vault %0d took %0d requests, vaults %0d and %0d have %0d and %0d responses left",
                               2 * link, vault, taken, 4 * link, 4 * link + 1, responses.pending[4 * link][streamer].size(),
                               responses.pending[4 * link + 1][streamer].size()));
      if (2 * accepted < taken)
        report_error($sformatf("stop %0d counter-clockwise output at threshold 0: link %0d accepted %0d requests while vault %0d took %0d; its host request FIFO is not granted ahead of the response queues starved after it",
                               2 * link, link, accepted, vault, taken));
    end

    for (int link = 0; link < LINKS; link++)
      link_budget[link] = 0;
    open_ports();
    drain("starved injection");
    write_register(ADDRESS_STARVE_THRESHOLD, 32'd32);
  endtask

  task automatic test_starvation();
    allocator_rules();
    step("Starvation threshold 2 with vault 6 stopped");
    stopped_vault(2);
    step("Starvation threshold 1 with vault 6 stopped");
    stopped_vault(1);
    step("Starved host request FIFOs beside starved response queues at threshold 0");
    starved_injection();
    step("Three inputs of a host response output eligible together at threshold 0");
    for (int filler = 1; filler <= 2; filler++) begin
      starved_host_entry('{0, 2}, filler);
      starved_host_entry('{1, 3}, filler);
    end
    write_register(ADDRESS_STARVE_THRESHOLD, 32'd32);
  endtask

  // ==========================================================================
  // Shares under contention
  // ==========================================================================

  localparam int SHARE_WARMUP     = 300;
  localparam int SHARE_WINDOW     = 1000;
  localparam int SHARE_TOLERANCE  = 8;
  localparam int RESPONSE_PRELOAD = 500;
  localparam int RESPONSE_WARMUP  = 150;
  localparam int RESPONSE_WINDOW  = 800;
  localparam int WEIGHT_MEMORY    = 256;

  // Four vaults for each link, apart, whose responses merge at many outputs
  int response_sets [4][4] = '{
    '{9, 11, 14, 15},
    '{1, 10, 12, 13},
    '{0, 3, 7, 8},
    '{2, 4, 5, 6}
  };

  // The two cases of the design review, and four links at vault 6, print
  // their shares as figures
  function automatic void check_share(string name, int flits, int total, real expected);
    int measured;
    int wanted;
    measured = total == 0 ? 0 : int'(100.0 * flits / total);
    wanted   = int'(100.0 * expected);
    if (name.substr(0, 11) == "vault6_share" || name.substr(0, 10) == "link0_share" ||
        name.substr(0, 17) == "links_vault6_share")
      $display("FIGURE %s %0d", name, measured);
    $display("fairness: %s %0d%%, the specification gives %0d%%", name, measured, wanted);
    if (measured < wanted - SHARE_TOLERANCE || measured > wanted + SHARE_TOLERANCE)
      report_error($sformatf("%s is %0d%%, expected %0d%% within %0d", name, measured, wanted, SHARE_TOLERANCE));
  endfunction

  task automatic saturate_links(logic [3:0] active, int vault);
    for (int link = 0; link < LINKS; link++)
      if (active[link]) begin
        link_targets[link]        = 16'(1) << vault;
        link_random_address[link] = 1'b0;
        link_budget[link]         = -1;
        link_rate[link]           = 100;
      end
  endtask

  // A vault allocator whose queue drains one flit per cycle finds its
  // saturated inputs eligible in every cycle, so each input is granted at
  // least once in every threshold + 5 cycles, and the vault port shows the
  // same gaps
  function automatic void check_starvation_bound(flow_path paths [4], int links [4], int count, int vault,
                                                 longint from_cycle, int threshold);
    int     input_index;
    longint last_seen [6];
    int     longest   [6];
    for (int slot = 0; slot < 6; slot++) begin
      last_seen[slot] = from_cycle;
      longest[slot]   = 0;
    end
    foreach (vault_request_log[vault][position])
      if (vault_request_log[vault][position] >= from_cycle)
        for (int flow = 0; flow < count; flow++)
          if (vault_request_source[vault][position] == links[flow]) begin
            input_index = paths[flow].input_index[paths[flow].length - 1];
            if (vault_request_log[vault][position] - last_seen[input_index] > longest[input_index])
              longest[input_index] = int'(vault_request_log[vault][position] - last_seen[input_index]);
            last_seen[input_index] = vault_request_log[vault][position];
          end
    for (int slot = 0; slot < 6; slot++)
      if (longest[slot] > threshold + 5)
        report_error($sformatf("vault %0d: input %0d of its allocator went %0d cycles without a grant; threshold %0d allows %0d",
                               vault, slot, longest[slot], threshold, threshold + 5));
  endfunction

  // All four links, or else the first three whose routes part nowhere
  function automatic logic [3:0] clean_links(int vault);
    logic [3:0] masks [5] = '{4'b1111, 4'b0111, 4'b1110, 4'b1101, 4'b1011};
    flow_path   paths [4];
    int         count;
    foreach (masks[choice]) begin
      count = 0;
      for (int link = 0; link < LINKS; link++)
        if (masks[choice][link]) begin
          paths[count] = request_path(link, vault);
          count++;
        end
      if (paths_merge_cleanly(paths, count))
        return masks[choice];
    end
    return 4'b0001;
  endfunction

  // Saturated links at one vault against the shares of section 6.3
  task automatic request_shares(logic [3:0] active, int vault, string name, int threshold = 32);
    flow_path paths [4];
    int       links [4];
    int       flits [4];
    int       count;
    int       total;
    longint   from_cycle;
    count = 0;
    for (int link = 0; link < LINKS; link++)
      if (active[link]) begin
        paths[count] = request_path(link, vault);
        links[count] = link;
        count++;
      end
    if (!paths_merge_cleanly(paths, count))
      report_error($sformatf("bench: the flows to vault %0d part after meeting", vault));
    clear_logs();
    saturate_links(active, vault);
    if (threshold != 32)
      write_register(ADDRESS_STARVE_THRESHOLD, 32'(threshold));
    wait_cycles(SHARE_WARMUP);
    from_cycle = cycle;
    wait_cycles(SHARE_WINDOW);
    total = 0;
    for (int flow = 0; flow < count; flow++) begin
      flits[flow] = count_from_source(vault_request_log[vault], vault_request_source[vault], links[flow],
                                      from_cycle, cycle);
      total += flits[flow];
    end
    for (int flow = 0; flow < count; flow++)
      check_share($sformatf("%s_link%0d_pct", name, links[flow]), flits[flow], total,
                  flow_share(paths, count, flow, threshold == 0));
    check_starvation_bound(paths, links, count, vault, from_cycle, threshold);
    if (threshold != 32)
      write_register(ADDRESS_STARVE_THRESHOLD, 32'd32);
    drain(name);
    wait_cycles(WEIGHT_MEMORY);
  endtask

  // Preloaded vaults released together toward one link
  task automatic response_shares(int link, int vaults [4], string name);
    flow_path paths [4];
    int       flits [4];
    int       total;
    longint   from_cycle;
    for (int flow = 0; flow < 4; flow++)
      paths[flow] = response_path(vaults[flow], link);
    if (!paths_merge_cleanly(paths, 4))
      report_error($sformatf("bench: the responses to link %0d part after meeting", link));
    clear_logs();
    for (int flow = 0; flow < 4; flow++)
      vault_hold[vaults[flow]] = 1'b0;
    wait_cycles(RESPONSE_WARMUP);
    from_cycle = cycle;
    wait_cycles(RESPONSE_WINDOW);
    total = 0;
    for (int flow = 0; flow < 4; flow++) begin
      flits[flow] = count_from_source(link_response_log[link], link_response_source[link], vaults[flow],
                                      from_cycle, cycle);
      total += flits[flow];
    end
    if (total < RESPONSE_WINDOW * 99 / 100)
      report_error($sformatf("%s: link %0d took %0d responses in %0d cycles", name, link, total, RESPONSE_WINDOW));
    for (int flow = 0; flow < 4; flow++)
      check_share($sformatf("%s_vault%0d_pct", name, vaults[flow]), flits[flow], total, flow_share(paths, 4, flow));
    while (responses.outstanding() > 0 ||
           vault_backlog[vaults[0]].size() + vault_backlog[vaults[1]].size() +
           vault_backlog[vaults[2]].size() + vault_backlog[vaults[3]].size() > 0)
      @(negedge clk);
    wait_cycles(WEIGHT_MEMORY);
  endtask

  task automatic preload(int link, int vaults [4]);
    for (int flow = 0; flow < 4; flow++)
      vault_hold[vaults[flow]] = 1'b1;
    for (int count = 0; count < RESPONSE_PRELOAD; count++)
      for (int flow = 0; flow < 4; flow++)
        link_sequence[link].push_back(vaults[flow]);
    link_rate[link]           = 100;
    link_random_address[link] = 1'b0;
  endtask

  task automatic test_fairness();
    int dr8_vaults [4] = '{0, 4, 6, 8};

    // Weights forget a source after two windows, so a short window keeps one
    // case's sources out of the next
    open_ports();
    write_register(ADDRESS_WEIGHT_WINDOW, 32'(WEIGHT_MEMORY / 2));

    step("links 0 and 1 at vault 6 while vault 2 streams to link 1");
    vault_hold[2] = 1'b1;
    for (int count = 0; count < 600; count++)
      link_sequence[1].push_back(2);
    link_rate[1] = 100;
    wait_requests("fairness preload", 8000);
    vault_hold[2] = 1'b0;
    request_shares(4'b0011, 6, "vault6_share");

    step("every vault, from as many links as merge cleanly");
    for (int vault = 0; vault < VAULTS; vault++)
      request_shares(clean_links(vault), vault, $sformatf("links_vault%0d_share", vault));

    // With a threshold of 0 every loser is starved after one loss, so the
    // saturated inputs of an output take turns
    step("every vault with starvation threshold 0");
    for (int vault = 0; vault < VAULTS; vault++)
      request_shares(clean_links(vault), vault, $sformatf("starved_vault%0d_share", vault), 0);

    step("local vault 0 against vaults 4, 6 and 8 at link 0");
    preload(0, dr8_vaults);
    wait_requests("response preload", 8000);
    response_shares(0, dr8_vaults, "link0_share");

    step("four vaults to each link");
    for (int link = 0; link < LINKS; link++)
      preload(link, response_sets[link]);
    wait_requests("response preload", 12000);
    for (int link = 0; link < LINKS; link++)
      response_shares(link, response_sets[link], $sformatf("link%0d_response_share", link));
  endtask

  // ==========================================================================
  // Allocator rules seen at the ports
  // ==========================================================================

  localparam int LOTTERY_FLITS = 110;   // per contender
  localparam int TRACE_SETTLE  = 8;     // grants skipped at each end of a contest
  localparam int TRACE_DELAYS  = 40;    // grant to port delays tried
  localparam int TRACE_LEAST   = 60;    // contested grants needed

  // Each vault with the link of another quadrant whose requests meet that
  // link's own at the vault's allocator; the two pairs of a row share no
  // link and no allocator, their responses included
  int vault_contests [8][2][2] = '{
    '{'{3, 3}, '{6, 2}}, '{'{2, 1}, '{14, 2}}, '{'{12, 0}, '{11, 1}}, '{'{0, 3}, '{9, 1}},
    '{'{7, 0}, '{13, 2}}, '{'{5, 0}, '{15, 2}}, '{'{1, 3}, '{8, 1}}, '{'{4, 0}, '{10, 3}}
  };

  // Allocator state starts again from its reset values; returns the first
  // cycle out of reset
  task automatic restart_allocators(output longint reset_end);
    pulse_main_reset(1);
    wait_cycles(4);
    reset_end = last_reset_cycle + 1;
  endtask

  // Two contenders that hold flits in every cycle and hold no priority
  // credit are decided by their scores, ties going round-robin. Input i's
  // score in cycle t is drawn from the LFSR state of cycle t-1 (i < 4) or
  // t-2, and the LFSR holds its start value in reset and leaps 16 steps in
  // every later cycle. The delay from grant to port and the pointer's side
  // are not known, so every delay and side is tried; one must explain every
  // grant.
  //
  // The score of contender 'weighted' is also scaled by its flow weight in
  // cycle t-1: the distinct sources of its grants up to cycle t-3 in the
  // current and the previous window. Windows start in the first cycle after
  // reset, 1024 cycles later and then every 'period' cycles.
  function automatic void lottery_trace(string name, longint arrivals [$], int contenders [$], int first,
                                        int second, int inputs, logic [15:0] start, longint reset_end,
                                        int weighted = -1, int sources [$] = {}, int period = 0);
    int          first_start;
    int          second_start;
    int          first_end;
    int          second_end;
    int          from_position;
    int          to_position;
    longint      base;
    logic [15:0] states [];
    logic [15:0] first_state;
    logic [15:0] second_state;
    int          explanations;
    int          matched_delay;
    int          pointer;
    int          winner;
    int          first_score;
    int          second_score;
    longint      at;
    bit          explained;
    int          weight_at [];
    logic [31:0] current_sources;
    logic [31:0] previous_sources;
    logic [31:0] sent;
    int          weight;
    int          next_arrival;
    longint      since_reset;

    first_start  = -1;
    second_start = -1;
    first_end    = -1;
    second_end   = -1;
    foreach (contenders[position]) begin
      if (contenders[position] == first) begin
        if (first_start < 0)
          first_start = position;
        first_end = position;
      end
      if (contenders[position] == second) begin
        if (second_start < 0)
          second_start = position;
        second_end = position;
      end
    end
    from_position = (first_start > second_start ? first_start : second_start) + TRACE_SETTLE;
    to_position   = (first_end < second_end ? first_end : second_end) - TRACE_SETTLE;
    if (first_start < 0 || second_start < 0 || to_position - from_position < TRACE_LEAST) begin
      report_error($sformatf("bench: %s saw only %0d contested grants", name, to_position - from_position));
      return;
    end
    for (int position = from_position + 1; position <= to_position; position++)
      if (arrivals[position] != arrivals[position - 1] + 1) begin
        report_error($sformatf("%s: no flit at the port in cycle %0d while both contenders hold flits",
                               name, arrivals[position - 1] + 1));
        return;
      end

    base   = reset_end - TRACE_DELAYS - 4;
    states = new[arrivals[to_position] - base + 1];
    foreach (states[index])
      states[index] = base + index <= reset_end ? start : lfsr_leap(states[index - 1]);

    explanations  = 0;
    matched_delay = -1;
    for (int delay = 0; delay <= TRACE_DELAYS; delay++) begin
      weight_at = new[arrivals[to_position] - reset_end + 1];
      if (weighted >= 0) begin
        current_sources  = '0;
        previous_sources = '0;
        weight           = 0;
        next_arrival     = 0;
        foreach (weight_at[index]) begin
          weight_at[index] = weight;
          sent             = '0;
          while (next_arrival < arrivals.size() && arrivals[next_arrival] - delay <= reset_end + index) begin
            if (arrivals[next_arrival] - delay == reset_end + index && contenders[next_arrival] == weighted)
              sent[sources[next_arrival]] = 1'b1;
            next_arrival++;
          end
          weight      = $countones(current_sources | previous_sources);
          since_reset = index;
          if (since_reset == 0 || (since_reset >= 1024 && (since_reset - 1024) % period == 0)) begin
            previous_sources = current_sources | sent;
            current_sources  = '0;
          end else
            current_sources = current_sources | sent;
        end
      end
      for (int side = 0; side < 2; side++) begin
        pointer   = side == 0 ? first : second;
        explained = 1'b1;
        for (int position = from_position; position <= to_position && explained; position++) begin
          at           = arrivals[position] - delay;
          first_state  = first < 4 ? states[at - 1 - base] : states[at - 2 - base];
          second_state = second < 4 ? states[at - 1 - base] : states[at - 2 - base];
          first_score  = 1 + int'((first_state >> (4 * (first % 4))) & 16'hF);
          second_score = 1 + int'((second_state >> (4 * (second % 4))) & 16'hF);
          if (weighted == first && weight_at[at - 1 - reset_end] > 1)
            first_score = first_score * weight_at[at - 1 - reset_end];
          if (weighted == second && weight_at[at - 1 - reset_end] > 1)
            second_score = second_score * weight_at[at - 1 - reset_end];
          if (first_score > second_score)
            winner = first;
          else if (second_score > first_score)
            winner = second;
          else begin
            winner  = pointer > first && pointer <= second ? second : first;
            pointer = (winner + 1) % inputs;
          end
          explained = winner == contenders[position];
        end
        if (explained) begin
          explanations++;
          matched_delay = delay;
        end
      end
    end
    if (explanations == 0)
      report_error($sformatf("%s: the lottery outcomes of %0d contested grants match no alignment of its LFSR",
                             name, to_position - from_position + 1));
    else
      $display("lottery: %s, %0d contested grants follow the LFSR, grant to port %0d cycles",
               name, to_position - from_position + 1, matched_delay);
  endfunction

  // Both vaults of each link's stop of one parity answer together
  task automatic host_lottery(int parity);
    int     stop;
    longint reset_end;
    longint arrivals   [$];
    int     contenders [$];
    open_ports();
    for (int link = 0; link < LINKS; link++) begin
      stop = 2 * link + parity;
      vault_hold[2 * stop]     = 1'b1;
      vault_hold[2 * stop + 1] = 1'b1;
      repeat (LOTTERY_FLITS) begin
        link_sequence[link].push_back(2 * stop);
        link_sequence[link].push_back(2 * stop + 1);
      end
      link_random_address[link] = 1'b0;
      link_rate[link]           = 100;
    end
    wait_requests("host lottery preload");
    restart_allocators(reset_end);
    clear_logs();
    open_ports();
    drain("host lottery");
    for (int link = 0; link < LINKS; link++) begin
      stop = 2 * link + parity;
      arrivals.delete();
      contenders.delete();
      foreach (link_response_log[link][position]) begin
        arrivals.push_back(link_response_log[link][position]);
        contenders.push_back(link_response_source[link][position] == 2 * stop ? 4 : 5);
      end
      lottery_trace($sformatf("stop %0d host response output", stop), arrivals, contenders, 4, 5, 6,
                    lfsr_start(registers.lfsr_seed, stop, 4), reset_end);
    end
  endtask

  // A vault on a ring channel against vault 1 of the link's first stop, at
  // that stop's host response output. Vault 14 reaches stops 0 and 2 on
  // clockwise channel 3, vaults 6 and 10 reach stops 4 and 6 on clockwise
  // channel 2. Links 0 and 1 take separate passes, because both their flows
  // cross the hop from stop 7 to stop 0.
  int ring_host_vaults [4][2] = '{'{14, 1}, '{14, 5}, '{6, 9}, '{10, 13}};

  task automatic ring_host_lottery(int links [2]);
    int       link;
    int       stop;
    int       ring_vault;
    int       own_vault;
    int       ring_input;
    longint   reset_end;
    longint   arrivals   [$];
    int       contenders [$];
    flow_path path;
    open_ports();
    foreach (links[pass]) begin
      link       = links[pass];
      ring_vault = ring_host_vaults[link][0];
      own_vault  = ring_host_vaults[link][1];
      vault_hold[ring_vault] = 1'b1;
      vault_hold[own_vault]  = 1'b1;
      repeat (LOTTERY_FLITS) begin
        link_sequence[link].push_back(ring_vault);
        link_sequence[link].push_back(own_vault);
      end
      link_random_address[link] = 1'b0;
      link_rate[link]           = 100;
    end
    wait_requests("ring host lottery preload");
    restart_allocators(reset_end);
    clear_logs();
    open_ports();
    drain("ring host lottery");
    foreach (links[pass]) begin
      link       = links[pass];
      ring_vault = ring_host_vaults[link][0];
      own_vault  = ring_host_vaults[link][1];
      stop       = entry_stop(link, own_vault);
      path       = response_path(ring_vault, link);
      ring_input = path.input_index[path.length - 2];
      if (entry_stop(link, ring_vault) != stop || path.allocator[path.length - 2] != 5 * stop + 4)
        report_error($sformatf("bench: vault %0d does not meet vault %0d at stop %0d", ring_vault, own_vault, stop));
      arrivals.delete();
      contenders.delete();
      foreach (link_response_log[link][position])
        if (link_response_source[link][position] == ring_vault || link_response_source[link][position] == own_vault) begin
          arrivals.push_back(link_response_log[link][position]);
          contenders.push_back(link_response_source[link][position] == own_vault ? 5 : ring_input);
        end
      lottery_trace($sformatf("stop %0d host response output, vault %0d on input %0d against vault %0d", stop,
                              ring_vault, ring_input, own_vault), arrivals, contenders, ring_input, 5, 6,
                    lfsr_start(registers.lfsr_seed, stop, 4), reset_end);
    end
  endtask

  // Three inputs of one host response output that become eligible in the
  // same cycle, none of them starved: the ring channel of ring_host_vaults
  // and both vault response queues of the link's first stop, at threshold 0.
  // With the link not ready, the responses of one of the stop's vaults
  // (filler 1 for vault 0, 2 for vault 1) fill the link's path and the
  // stop's output stage; the other two heads then wait at the allocator, and no counter moves while no input is eligible. Once the
  // link takes a response in every cycle, all three are eligible in every
  // cycle. Each grant leaves the other two above the threshold, and rule 2
  // of section 6.3 serves the one that has been above it longest, ordering
  // two that passed it in the same cycle round-robin and keeping that
  // order; so from the first grant on the three are served in turn, each
  // once in every three grants.
  localparam int ENTRY_FILL_CYCLES = 80;

  task automatic starved_host_entry(int links [2], int filler);
    int       link;
    int       stop;
    int       vaults [3];
    int       inputs [3];
    int       which  [$];
    int       last_seen [3];
    int       from_position;
    int       to_position;
    int       misses;
    longint   reset_end;
    flow_path path;
    open_ports();
    foreach (links[pass]) begin
      link      = links[pass];
      vaults[0] = ring_host_vaults[link][0];
      vaults[1] = ring_host_vaults[link][1] - 1;
      vaults[2] = ring_host_vaults[link][1];
      foreach (vaults[k])
        vault_hold[vaults[k]] = 1'b1;
      repeat (LOTTERY_FLITS)
        foreach (vaults[k])
          link_sequence[link].push_back(vaults[k]);
      link_random_address[link] = 1'b0;
      link_rate[link]           = 100;
    end
    wait_requests("starved host entry preload");
    restart_allocators(reset_end);
    write_register(ADDRESS_STARVE_THRESHOLD, 32'd0);
    clear_logs();
    foreach (links[pass]) begin
      link_ready_percent[links[pass]]                          = 0;
      vault_hold[ring_host_vaults[links[pass]][1] - 2 + filler] = 1'b0;
    end
    wait_cycles(ENTRY_FILL_CYCLES);
    foreach (links[pass]) begin
      vault_hold[ring_host_vaults[links[pass]][0]]     = 1'b0;
      vault_hold[ring_host_vaults[links[pass]][1] - 1] = 1'b0;
      vault_hold[ring_host_vaults[links[pass]][1]]     = 1'b0;
    end
    wait_cycles(ENTRY_FILL_CYCLES);
    open_ports();
    drain("starved host entry");
    foreach (links[pass]) begin
      link      = links[pass];
      vaults[0] = ring_host_vaults[link][0];
      vaults[1] = ring_host_vaults[link][1] - 1;
      vaults[2] = ring_host_vaults[link][1];
      stop      = entry_stop(link, vaults[2]);
      path      = response_path(vaults[0], link);
      inputs    = '{path.input_index[path.length - 2], 4, 5};
      if (entry_stop(link, vaults[0]) != stop || entry_stop(link, vaults[1]) != stop ||
          path.allocator[path.length - 2] != 5 * stop + 4 || inputs[0] >= 4)
        report_error($sformatf("bench: vaults %0d, %0d and %0d do not meet at the host response output of stop %0d",
                               vaults[0], vaults[1], vaults[2], stop));
      which.delete();
      foreach (last_seen[k])
        last_seen[k] = -1;
      from_position = -1;
      foreach (link_response_log[link][position]) begin
        which.push_back(-1);
        foreach (vaults[k])
          if (link_response_source[link][position] == vaults[k]) begin
            which[position] = k;
            last_seen[k]    = position;
          end
        if (from_position < 0 && which[position] != filler)
          from_position = position;
      end
      to_position = last_seen.min()[0] - 1;
      if (from_position < 0 || to_position - from_position < TRACE_LEAST) begin
        report_error($sformatf("bench: starved host entry at stop %0d saw only %0d grants to all three inputs",
                               stop, to_position - from_position));
        continue;
      end
      misses = 0;
      for (int position = from_position + 1; position <= to_position; position++)
        if (which[position] == which[position - 1] ||
            (position > from_position + 1 && which[position] == which[position - 2])) begin
          if (misses == 0)
            report_error($sformatf("starved host entry at stop %0d, threshold 0: link %0d took a response of vault %0d in cycle %0d, after responses of vaults %0d and %0d; rule 2 of section 6.3 serves the three inputs in turn while all three hold flits",
                                   stop, link, link_response_source[link][position], link_response_log[link][position],
                                   link_response_source[link][position - 2], link_response_source[link][position - 1]));
          misses++;
        end
      $display("starvation: stop %0d host response output at threshold 0, inputs %0d, 4 and 5 (vaults %0d, %0d and %0d) eligible together after vault %0d, first other vault %0d, %0d grants checked, %0d out of turn",
               stop, inputs[0], vaults[0], vaults[1], vaults[2], vaults[filler], link_response_source[link][from_position],
               to_position - from_position, misses);
    end
    write_register(ADDRESS_STARVE_THRESHOLD, 32'd32);
  endtask

  // Vault 0 of both stops of each quadrant answer together
  task automatic egress_lottery();
    longint reset_end;
    longint arrivals   [$];
    int     contenders [$];
    open_ports();
    for (int link = 0; link < LINKS; link++) begin
      vault_hold[4 * link]     = 1'b1;
      vault_hold[4 * link + 2] = 1'b1;
      repeat (LOTTERY_FLITS) begin
        link_sequence[link].push_back(4 * link);
        link_sequence[link].push_back(4 * link + 2);
      end
      link_random_address[link] = 1'b0;
      link_rate[link]           = 100;
    end
    wait_requests("egress lottery preload");
    restart_allocators(reset_end);
    clear_logs();
    open_ports();
    drain("egress lottery");
    for (int link = 0; link < LINKS; link++) begin
      arrivals.delete();
      contenders.delete();
      foreach (link_response_log[link][position]) begin
        arrivals.push_back(link_response_log[link][position]);
        contenders.push_back(link_response_source[link][position] == 4 * link ? 0 : 1);
      end
      lottery_trace($sformatf("link %0d egress", link), arrivals, contenders, 0, 1, 2,
                    lfsr_start(registers.lfsr_seed, 0, 8 + link), reset_end);
    end
  endtask

  // The second stop of each quadrant answers from both its vaults, so its
  // host response weight at the egress is 2, against vault 0 of the first
  // stop at weight 1. One response of each of its vaults passes first, so
  // that the weight is 2 before the two stops meet.
  task automatic egress_weighted_lottery();
    longint reset_end;
    longint arrivals   [$];
    int     contenders [$];
    int     sources    [$];
    open_ports();
    restart_allocators(reset_end);
    clear_logs();
    for (int link = 0; link < LINKS; link++) begin
      link_sequence[link].push_back(4 * link + 2);
      link_sequence[link].push_back(4 * link + 3);
      link_random_address[link] = 1'b0;
      link_rate[link]           = 100;
    end
    drain("weighted egress lottery, weights");
    for (int link = 0; link < LINKS; link++) begin
      vault_hold[4 * link]     = 1'b1;
      vault_hold[4 * link + 2] = 1'b1;
      vault_hold[4 * link + 3] = 1'b1;
      repeat (LOTTERY_FLITS / 2) begin
        link_sequence[link].push_back(4 * link);
        link_sequence[link].push_back(4 * link + 2);
        link_sequence[link].push_back(4 * link);
        link_sequence[link].push_back(4 * link + 3);
      end
      link_rate[link] = 100;
    end
    wait_requests("weighted egress lottery preload");
    open_ports();
    drain("weighted egress lottery");
    for (int link = 0; link < LINKS; link++) begin
      arrivals.delete();
      contenders.delete();
      sources.delete();
      foreach (link_response_log[link][position]) begin
        arrivals.push_back(link_response_log[link][position]);
        contenders.push_back(link_response_source[link][position] == 4 * link ? 0 : 1);
        sources.push_back(link_response_source[link][position]);
      end
      lottery_trace($sformatf("link %0d egress, vaults %0d and %0d against vault %0d", link, 4 * link + 2,
                              4 * link + 3, 4 * link), arrivals, contenders, 0, 1, 2,
                    lfsr_start(registers.lfsr_seed, 0, 8 + link), reset_end, 1, sources, 1024);
    end
  endtask

  // A link's requests through its own stop's host request FIFO against
  // another link's on a ring buffer
  task automatic vault_lottery(int round);
    int       vault;
    int       ring_link;
    int       ring_input;
    int       sender [2];
    longint   reset_end;
    longint   arrivals   [$];
    int       contenders [$];
    flow_path path;
    restart_allocators(reset_end);
    clear_logs();
    open_ports();
    for (int pair = 0; pair < 2; pair++) begin
      vault = vault_contests[round][pair][0];
      foreach (sender[which]) begin
        sender[which] = which == 0 ? vault / 4 : vault_contests[round][pair][1];
        link_targets[sender[which]]        = 16'(1) << vault;
        link_random_address[sender[which]] = 1'b0;
        link_budget[sender[which]]         = LOTTERY_FLITS + 40;
        link_rate[sender[which]]           = 100;
      end
    end
    drain("vault lottery");
    for (int pair = 0; pair < 2; pair++) begin
      vault      = vault_contests[round][pair][0];
      ring_link  = vault_contests[round][pair][1];
      path       = request_path(ring_link, vault);
      ring_input = path.input_index[path.length - 1];
      arrivals.delete();
      contenders.delete();
      foreach (vault_request_log[vault][position]) begin
        arrivals.push_back(vault_request_log[vault][position]);
        contenders.push_back(vault_request_source[vault][position] == ring_link ? ring_input : 4);
      end
      lottery_trace($sformatf("vault %0d request queue, link %0d on input %0d against link %0d", vault,
                              ring_link, ring_input, vault / 4), arrivals, contenders, ring_input, 4, 5,
                    lfsr_start(registers.lfsr_seed, vault / 2, 2 + vault % 2), reset_end);
    end
  endtask

  // The input that waited earned its flow weight of 1 in each cycle that the
  // other was granted alone, so it wins that many grants in a row; after
  // that the lottery may add a few
  function automatic void credit_run(string name, int sources [$], int alone, int waiting);
    int alone_grants;
    int run;
    int position;
    alone_grants = 0;
    position     = 0;
    while (position < sources.size() && sources[position] != waiting) begin
      if (sources[position] == alone)
        alone_grants++;
      position++;
    end
    run = 0;
    while (position < sources.size() && sources[position] == waiting) begin
      run++;
      position++;
    end
    $display("credit: %s, %0d grants alone, then %0d in a row for the input that waited", name, alone_grants, run);
    if (alone_grants < 20)
      report_error($sformatf("bench: %s granted only %0d flits alone", name, alone_grants));
    else if (run < alone_grants || run > alone_grants + 12)
      report_error($sformatf("%s: the waiting input earned credit in %0d uncontested grants, then won %0d in a row",
                             name, alone_grants, run));
  endfunction

  // One vault of each quadrant is granted alone while another, which sent a
  // few flits earlier, waits; the link port then stops so that the waiting
  // vault's flits stand ready before the two meet. While the port stops no
  // input of the allocator is eligible, and the credit must stay.
  task automatic response_credit(int alone [4], int waiting [4], string where, int stall = 30);
    int     waited;
    bit     enough;
    longint reset_end;
    int     sources [$];
    restart_allocators(reset_end);
    write_register(ADDRESS_STARVE_THRESHOLD, 32'd255);
    open_ports();
    for (int link = 0; link < LINKS; link++) begin
      repeat (6)
        link_sequence[link].push_back(waiting[link]);
      link_random_address[link] = 1'b0;
      link_rate[link]           = 100;
    end
    drain("credit weights");
    for (int link = 0; link < LINKS; link++) begin
      vault_hold[alone[link]]   = 1'b1;
      vault_hold[waiting[link]] = 1'b1;
      repeat (LOTTERY_FLITS)
        link_sequence[link].push_back(alone[link]);
      repeat (LOTTERY_FLITS)
        link_sequence[link].push_back(waiting[link]);
      link_rate[link] = 100;
    end
    wait_requests("credit preload");
    clear_logs();
    for (int link = 0; link < LINKS; link++)
      vault_hold[alone[link]] = 1'b0;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      enough = 1'b1;
      for (int link = 0; link < LINKS; link++)
        if (link_response_log[link].size() < 40)
          enough = 1'b0;
    end while (!enough && waited < 1000);
    for (int link = 0; link < LINKS; link++)
      link_ready_percent[link] = 0;
    wait_cycles(stall);
    for (int link = 0; link < LINKS; link++)
      vault_hold[waiting[link]] = 1'b0;
    wait_cycles(160);
    open_ports();
    drain("credit contest");
    for (int link = 0; link < LINKS; link++) begin
      sources.delete();
      foreach (link_response_source[link][position])
        sources.push_back(link_response_source[link][position]);
      credit_run($sformatf("%s of link %0d, vault %0d waiting", where, link, waiting[link]), sources, alone[link],
                 waiting[link]);
    end
    write_register(ADDRESS_STARVE_THRESHOLD, 32'd32);
  endtask

  task automatic host_credit(int parity);
    int alone   [4];
    int waiting [4];
    for (int link = 0; link < LINKS; link++) begin
      alone[link]   = 4 * link + 2 * parity;
      waiting[link] = 4 * link + 2 * parity + 1;
    end
    response_credit(alone, waiting, "host response output");
  endtask

  // Each input of the host response output waits once: vault 0 of the
  // link's first stop behind vault 1, a vault one stop clockwise upstream
  // behind vault 0, and a vault one stop counter-clockwise upstream of the
  // link's second stop behind that stop's vault 0
  task automatic host_credit_other_inputs();
    int alone   [4];
    int waiting [4];
    for (int link = 0; link < LINKS; link++) begin
      alone[link]   = 4 * link + 1;
      waiting[link] = 4 * link;
    end
    response_credit(alone, waiting, "host response output");
    for (int link = 0; link < LINKS; link++) begin
      alone[link]   = 4 * link;
      waiting[link] = (4 * link + 14) % VAULTS;
    end
    response_credit(alone, waiting, "host response output, ring channel waiting");
    for (int link = 0; link < LINKS; link++) begin
      alone[link]   = 4 * link + 2;
      waiting[link] = (4 * link + 4) % VAULTS;
    end
    response_credit(alone, waiting, "host response output, counter-clockwise channel waiting");
  endtask

  // Both vaults of one stop answer a link one or two stops clockwise, so
  // they meet at that stop's clockwise output and keep its grant order to
  // the link port. The stall is longer, because the port must stop the
  // ring output through the buffers between.
  int ring_credit_vaults [4][2] = '{'{14, 15}, '{0, 1}, '{4, 5}, '{8, 9}};

  task automatic ring_credit();
    int alone   [4];
    int waiting [4];
    for (int link = 0; link < LINKS; link++) begin
      alone[link]   = ring_credit_vaults[link][0];
      waiting[link] = ring_credit_vaults[link][1];
    end
    response_credit(alone, waiting, "clockwise ring output", 60);
  endtask

  // Link 3's requests to vault 10 leave stop 6 counter-clockwise from its
  // host request FIFO alone, while link 0's requests, which passed that
  // output on channel 1 a little earlier, earn credit there. Link 0 then
  // sends to vault 11 and must win as many grants in a row. Each vault takes
  // one of the two flows by the same path from that output, so their ports
  // together show its grant order.
  localparam int CHANNEL_CREDIT_ALONE = 30;

  task automatic ring_channel_credit();
    longint reset_end;
    int     sources [$];
    int     alone_at;
    int     waiting_at;
    restart_allocators(reset_end);
    write_register(ADDRESS_STARVE_THRESHOLD, 32'd255);
    open_ports();
    repeat (6)
      link_sequence[0].push_back(11);
    link_random_address[0] = 1'b0;
    link_rate[0]           = 100;
    drain("channel credit weight");
    clear_logs();
    repeat (CHANNEL_CREDIT_ALONE + LOTTERY_FLITS)
      link_sequence[3].push_back(10);
    link_random_address[3] = 1'b0;
    link_rate[3]           = 100;
    while (vault_request_log[10].size() < CHANNEL_CREDIT_ALONE)
      @(negedge clk);
    repeat (LOTTERY_FLITS)
      link_sequence[0].push_back(11);
    link_rate[0] = 100;
    drain("channel credit contest");

    // Both flows leave the output one flit per cycle, so their arrivals
    // merge into one order with no cycle taken twice
    alone_at   = 0;
    waiting_at = 0;
    while (alone_at < vault_request_log[10].size() || waiting_at < vault_request_log[11].size()) begin
      if (waiting_at >= vault_request_log[11].size() ||
          (alone_at < vault_request_log[10].size() &&
           vault_request_log[10][alone_at] < vault_request_log[11][waiting_at])) begin
        sources.push_back(3);
        alone_at++;
      end else begin
        if (alone_at < vault_request_log[10].size() &&
            vault_request_log[10][alone_at] == vault_request_log[11][waiting_at])
          report_error($sformatf("stop 6 counter-clockwise output: vaults 10 and 11 took requests in one cycle %0d",
                                 vault_request_log[11][waiting_at]));
        sources.push_back(0);
        waiting_at++;
      end
    end
    credit_run("stop 6 counter-clockwise output, link 0 on channel 1 waiting", sources, 3, 0);
    write_register(ADDRESS_STARVE_THRESHOLD, 32'd32);
  endtask

  task automatic egress_credit();
    int alone   [4];
    int waiting [4];
    for (int link = 0; link < LINKS; link++) begin
      alone[link]   = 4 * link;
      waiting[link] = 4 * link + 2;
    end
    response_credit(alone, waiting, "egress");
  endtask

  // A stop that sent nothing to the link for two windows has weight 0 at the
  // egress and earns no credit while the other stop is granted alone, so it
  // meets that stop in the lottery at once
  task automatic egress_idle_credit();
    int waited;
    bit enough;
    int run;
    int position;
    open_ports();
    for (int link = 0; link < LINKS; link++) begin
      vault_hold[4 * link]     = 1'b1;
      vault_hold[4 * link + 2] = 1'b1;
      repeat (LOTTERY_FLITS)
        link_sequence[link].push_back(4 * link);
      repeat (60)
        link_sequence[link].push_back(4 * link + 2);
      link_random_address[link] = 1'b0;
      link_rate[link]           = 100;
    end
    wait_requests("idle credit preload");
    wait_cycles(2 * WINDOW_CYCLES + 20);
    clear_logs();
    for (int link = 0; link < LINKS; link++)
      vault_hold[4 * link] = 1'b0;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      enough = 1'b1;
      for (int link = 0; link < LINKS; link++)
        if (link_response_log[link].size() < 40)
          enough = 1'b0;
    end while (!enough && waited < 1000);
    for (int link = 0; link < LINKS; link++)
      vault_hold[4 * link + 2] = 1'b0;
    drain("idle credit contest");
    for (int link = 0; link < LINKS; link++) begin
      position = 0;
      while (position < link_response_source[link].size() && link_response_source[link][position] != 4 * link + 2)
        position++;
      run = 0;
      while (position < link_response_source[link].size() && link_response_source[link][position] == 4 * link + 2) begin
        run++;
        position++;
      end
      $display("credit: egress of link %0d, vault %0d idle for two windows won %0d in a row on arrival", link,
               4 * link + 2, run);
      if (run > 12)
        report_error($sformatf("egress of link %0d: stop %0d, idle for two windows, won %0d grants in a row on arrival",
                               link, 2 * link + 1, run));
    end
  endtask

  // One link fills a stopped vault's queue alone while the other link, which
  // sent a few flits earlier, waits behind it
  task automatic vault_credit(int round, bit ring_waits);
    vault_credit_pairs(vault_contests[round], 2, ring_waits);
  endtask

  task automatic vault_credit_pairs(int contest [2][2], int pairs, bit ring_waits);
    int     vault;
    int     waiting;
    int     alone;
    longint reset_end;
    int     sources [$];
    logic [3:0] alone_links;
    restart_allocators(reset_end);
    write_register(ADDRESS_STARVE_THRESHOLD, 32'd255);
    open_ports();
    alone_links = '0;
    for (int pair = 0; pair < pairs; pair++) begin
      vault   = contest[pair][0];
      waiting = ring_waits ? contest[pair][1] : vault / 4;
      repeat (6)
        link_sequence[waiting].push_back(vault);
      link_random_address[waiting] = 1'b0;
      link_rate[waiting]           = 100;
    end
    drain("credit weights");
    clear_logs();
    for (int pair = 0; pair < pairs; pair++) begin
      vault = contest[pair][0];
      alone = ring_waits ? vault / 4 : contest[pair][1];
      vault_ready_percent[vault] = 0;
      link_targets[alone]        = 16'(1) << vault;
      link_random_address[alone] = 1'b0;
      link_budget[alone]         = 260;
      link_rate[alone]           = 100;
      alone_links[alone]         = 1'b1;
    end
    wait_links_blocked(alone_links, "credit fill");
    for (int pair = 0; pair < pairs; pair++) begin
      vault   = contest[pair][0];
      waiting = ring_waits ? contest[pair][1] : vault / 4;
      link_targets[waiting] = 16'(1) << vault;
      link_budget[waiting]  = 200;
    end
    wait_cycles(60);
    open_ports();
    drain("credit contest");
    for (int pair = 0; pair < pairs; pair++) begin
      vault   = contest[pair][0];
      waiting = ring_waits ? contest[pair][1] : vault / 4;
      alone   = ring_waits ? vault / 4 : contest[pair][1];
      sources.delete();
      foreach (vault_request_source[vault][position])
        sources.push_back(vault_request_source[vault][position]);
      credit_run($sformatf("vault %0d request queue, link %0d waiting", vault, waiting), sources, alone, waiting);
    end
    write_register(ADDRESS_STARVE_THRESHOLD, 32'd32);
  endtask

  // At threshold 0 an input that loses once is starved, so an allocator
  // whose inputs all hold flits serves them in turn in index order. Flows
  // that leave an allocator together keep that order to their port.
  function automatic void check_turns(string name, flow_path paths [4], int count, int sources [4],
                                      longint log [$], int source_log [$], longint from_cycle,
                                      longint to_cycle);
    int checked [$];
    int allocator;
    int input_of [4];
    int inputs [$];
    int last;
    int current;
    int expected;
    int flow;
    int turns;
    for (int path_number = 0; path_number < count; path_number++)
      for (int step_number = 0; step_number < paths[path_number].length; step_number++) begin
        allocator = paths[path_number].allocator[step_number];
        if (allocator inside {checked})
          continue;
        checked.push_back(allocator);
        inputs.delete();
        for (int other = 0; other < count; other++) begin
          input_of[other] = -1;
          for (int position = 0; position < paths[other].length; position++)
            if (paths[other].allocator[position] == allocator)
              input_of[other] = paths[other].input_index[position];
          if (input_of[other] >= 0 && !(input_of[other] inside {inputs}))
            inputs.push_back(input_of[other]);
        end
        if (inputs.size() < 2)
          continue;
        inputs.sort();
        last  = -1;
        turns = 0;
        foreach (log[position]) begin
          if (log[position] < from_cycle || log[position] >= to_cycle)
            continue;
          flow = -1;
          for (int other = 0; other < count; other++)
            if (sources[other] == source_log[position])
              flow = other;
          if (flow < 0 || input_of[flow] < 0)
            continue;
          current = input_of[flow];
          if (last >= 0) begin
            expected = inputs[0];
            foreach (inputs[slot])
              if (inputs[slot] > last) begin
                expected = inputs[slot];
                break;
              end
            if (current != expected) begin
              report_error($sformatf("%s: allocator %0d granted input %0d after input %0d; at threshold 0 input %0d has its turn",
                                     name, allocator, current, last, expected));
              $write("turns: recent grants ");
              for (int back = (position > 16 ? position - 16 : 0); back <= position + 4 && back < log.size(); back++)
                $write("%0d:%0d ", log[back], source_log[back]);
              $display("");
              break;
            end
          end
          last = current;
          turns++;
        end
        if (turns < 40)
          report_error($sformatf("bench: %s saw %0d grants of allocator %0d", name, turns, allocator));
      end
  endfunction

  task automatic vault_turns(int vault);
    flow_path   paths [4];
    int         links [4];
    int         count;
    logic [3:0] active;
    longint     from_cycle;
    longint     to_cycle;
    active = clean_links(vault);
    count  = 0;
    for (int link = 0; link < LINKS; link++)
      if (active[link]) begin
        paths[count] = request_path(link, vault);
        links[count] = link;
        count++;
      end
    clear_logs();
    saturate_links(active, vault);
    wait_cycles(100);
    from_cycle = cycle;
    wait_cycles(200);
    to_cycle = cycle;
    drain($sformatf("vault %0d turns", vault));
    check_turns($sformatf("vault %0d at threshold 0", vault), paths, count, links, vault_request_log[vault],
                vault_request_source[vault], from_cycle, to_cycle);
  endtask

  // The window closes a few cycles before the first flow's last response
  task automatic link_turns(int link);
    flow_path paths [4];
    longint   from_cycle;
    longint   to_cycle;
    longint   last_seen [4];
    for (int flow = 0; flow < 4; flow++) begin
      paths[flow] = response_path(response_sets[link][flow], link);
      vault_hold[response_sets[link][flow]] = 1'b0;
    end
    clear_logs();
    wait_cycles(60);
    from_cycle = cycle;
    while (responses.outstanding() > 0 ||
           vault_backlog[response_sets[link][0]].size() + vault_backlog[response_sets[link][1]].size() +
           vault_backlog[response_sets[link][2]].size() + vault_backlog[response_sets[link][3]].size() > 0)
      @(negedge clk);
    foreach (link_response_log[link][position])
      for (int flow = 0; flow < 4; flow++)
        if (link_response_source[link][position] == response_sets[link][flow])
          last_seen[flow] = link_response_log[link][position];
    to_cycle = last_seen[0];
    for (int flow = 1; flow < 4; flow++)
      if (last_seen[flow] < to_cycle)
        to_cycle = last_seen[flow];
    to_cycle = to_cycle - 12;
    check_turns($sformatf("link %0d at threshold 0", link), paths, 4, response_sets[link], link_response_log[link],
                link_response_source[link], from_cycle, to_cycle);
  endtask

  // Flows that meet at one ring output at threshold 0, one for each input
  // the routes use: {0 request or 1 response in a group checked for turns,
  // 2 or 3 alone, source, destination}. A group's flows leave the output
  // on one channel for one port.
  localparam int RING_TURN_PRELOAD = 70;

  int ring_turn_flows [16][6][3] = '{
    '{'{0, 3, 2}, '{1, 0, 1}, '{1, 1, 1}, '{3, 14, 1}, '{-1, 0, 0}, '{-1, 0, 0}},
    '{'{0, 1, 14}, '{0, 0, 14}, '{1, 2, 3}, '{1, 0, 3}, '{1, 1, 3}, '{-1, 0, 0}},
    '{'{0, 3, 4}, '{2, 0, 5}, '{1, 0, 1}, '{1, 2, 1}, '{1, 3, 1}, '{3, 14, 1}},
    '{'{0, 1, 0}, '{1, 4, 3}, '{1, 2, 3}, '{1, 3, 3}, '{-1, 0, 0}, '{-1, 0, 0}},
    '{'{0, 0, 6}, '{1, 2, 2}, '{1, 4, 2}, '{1, 5, 2}, '{-1, 0, 0}, '{-1, 0, 0}},
    '{'{0, 2, 2}, '{0, 1, 2}, '{1, 6, 0}, '{1, 4, 0}, '{1, 5, 0}, '{-1, 0, 0}},
    '{'{0, 0, 8}, '{0, 1, 8}, '{1, 2, 2}, '{1, 6, 2}, '{1, 7, 2}, '{-1, 0, 0}},
    '{'{0, 2, 2}, '{1, 8, 0}, '{1, 6, 0}, '{1, 7, 0}, '{-1, 0, 0}, '{-1, 0, 0}},
    '{'{0, 1, 10}, '{1, 6, 3}, '{1, 8, 3}, '{1, 9, 3}, '{-1, 0, 0}, '{-1, 0, 0}},
    '{'{0, 3, 6}, '{0, 2, 6}, '{1, 10, 1}, '{1, 8, 1}, '{1, 9, 1}, '{-1, 0, 0}},
    '{'{0, 1, 12}, '{0, 2, 12}, '{1, 6, 3}, '{1, 10, 3}, '{1, 11, 3}, '{-1, 0, 0}},
    '{'{0, 3, 6}, '{1, 12, 1}, '{1, 10, 1}, '{1, 11, 1}, '{-1, 0, 0}, '{-1, 0, 0}},
    '{'{0, 2, 0}, '{1, 10, 0}, '{1, 12, 0}, '{1, 13, 0}, '{-1, 0, 0}, '{-1, 0, 0}},
    '{'{0, 0, 10}, '{2, 3, 11}, '{1, 14, 2}, '{1, 12, 2}, '{1, 13, 2}, '{3, 0, 2}},
    '{'{0, 2, 0}, '{0, 3, 0}, '{1, 10, 0}, '{1, 14, 0}, '{1, 15, 0}, '{-1, 0, 0}},
    '{'{0, 0, 10}, '{1, 14, 2}, '{1, 15, 2}, '{3, 0, 2}, '{-1, 0, 0}, '{-1, 0, 0}}
  };

  // Row 2s+d is ring output d of stop s. The vaults that take requests hold
  // their responses until the drain, so no other flow meets the groups.
  task automatic ring_output_turns(int row);
    flow_path request_paths    [4];
    flow_path response_paths   [4];
    int       request_sources  [4];
    int       response_sources [4];
    int       request_count;
    int       response_count;
    int       request_vault;
    int       response_link;
    int       kind;
    int       source;
    int       target;
    int       delivered;
    longint   from_cycle;
    longint   to_cycle;
    string    name;
    string    direction;
    string    from_kind;
    string    to_kind;

    direction = row % 2 == 0 ? "clockwise" : "counter-clockwise";
    name      = $sformatf("stop %0d %s output at threshold 0", row / 2, direction);
    open_ports();
    for (int flow = 0; flow < 6; flow++) begin
      kind   = ring_turn_flows[row][flow][0];
      source = ring_turn_flows[row][flow][1];
      target = ring_turn_flows[row][flow][2];
      if (kind == 1 || kind == 3) begin
        vault_hold[source] = 1'b1;
        repeat (RING_TURN_PRELOAD)
          link_sequence[target].push_back(source);
        link_random_address[target] = 1'b0;
        link_rate[target]           = 100;
      end
    end
    wait_requests("ring turns preload");
    clear_logs();
    request_count  = 0;
    response_count = 0;
    request_vault  = 0;
    response_link  = 0;
    for (int flow = 0; flow < 6; flow++) begin
      kind   = ring_turn_flows[row][flow][0];
      source = ring_turn_flows[row][flow][1];
      target = ring_turn_flows[row][flow][2];
      if (kind == 0 || kind == 2) begin
        vault_hold[target]          = 1'b1;
        link_targets[source]        = 16'(1) << target;
        link_random_address[source] = 1'b0;
        link_budget[source]         = -1;
        link_rate[source]           = 100;
        if (kind == 0) begin
          request_paths[request_count]   = request_path(source, target);
          request_sources[request_count] = source;
          request_vault                  = target;
          request_count++;
        end
      end else if (kind == 1 || kind == 3) begin
        vault_hold[source] = 1'b0;
        if (kind == 1) begin
          response_paths[response_count]   = response_path(source, target);
          response_sources[response_count] = source;
          response_link                    = target;
          response_count++;
        end
      end
    end
    wait_cycles(80);
    from_cycle = cycle;
    wait_cycles(150);
    to_cycle = cycle;
    for (int flow = 0; flow < 6; flow++) begin
      kind   = ring_turn_flows[row][flow][0];
      source = ring_turn_flows[row][flow][1];
      target = ring_turn_flows[row][flow][2];
      if (kind < 0)
        continue;
      if (kind == 0 || kind == 2)
        delivered = count_from_source(vault_request_log[target], vault_request_source[target], source,
                                      from_cycle, to_cycle);
      else
        delivered = count_from_source(link_response_log[target], link_response_source[target], source,
                                      from_cycle, to_cycle);
      from_kind = kind % 2 == 0 ? "link" : "vault";
      to_kind   = kind % 2 == 0 ? "vault" : "link";
      if (delivered < 8)
        report_error($sformatf("%s: %s %0d to %s %0d delivered %0d flits in %0d cycles", name, from_kind, source,
                               to_kind, target, delivered, to_cycle - from_cycle));
    end
    open_ports();
    drain(name);
    if (request_count > 1)
      check_turns(name, request_paths, request_count, request_sources, vault_request_log[request_vault],
                  vault_request_source[request_vault], from_cycle, to_cycle);
    if (response_count > 1)
      check_turns(name, response_paths, response_count, response_sources, link_response_log[response_link],
                  link_response_source[response_link], from_cycle, to_cycle);
  endtask

  task automatic allocator_turns();
    write_register(ADDRESS_STARVE_THRESHOLD, 32'd0);
    open_ports();
    for (int vault = 0; vault < VAULTS; vault++)
      vault_turns(vault);
    for (int link = 0; link < LINKS; link++) begin
      for (int flow = 0; flow < 4; flow++) begin
        vault_hold[response_sets[link][flow]] = 1'b1;
        repeat (120)
          link_sequence[link].push_back(response_sets[link][flow]);
      end
      link_random_address[link] = 1'b0;
      link_rate[link]           = 100;
    end
    wait_requests("turns preload");
    for (int link = 0; link < LINKS; link++)
      link_turns(link);
    for (int row = 0; row < 16; row++)
      ring_output_turns(row);
    write_register(ADDRESS_STARVE_THRESHOLD, 32'd32);
  endtask

  // Two vaults of one stop whose responses to a link share a ring channel
  // into the link's stop of one parity, and that stop's vault 0
  int weighted_vaults [2][4][2] = '{
    '{'{14, 15}, '{2, 3}, '{6, 7}, '{10, 11}},
    '{'{4, 5}, '{8, 9}, '{12, 13}, '{0, 1}}
  };

  localparam int WINDOW_CYCLES = 2;

  // The ring channel's weight follows which of its two vaults it was
  // granted for in the last windows of two cycles, so each window edge
  // shows in the lottery outcomes
  task automatic weighted_lottery(int parity);
    int       stop;
    int       ring_input;
    longint   reset_end;
    longint   arrivals   [$];
    int       contenders [$];
    int       sources    [$];
    flow_path path;
    open_ports();
    for (int link = 0; link < LINKS; link++) begin
      stop = 2 * link + parity;
      vault_hold[weighted_vaults[parity][link][0]] = 1'b1;
      vault_hold[weighted_vaults[parity][link][1]] = 1'b1;
      vault_hold[2 * stop]                         = 1'b1;
      repeat (LOTTERY_FLITS / 2) begin
        link_sequence[link].push_back(weighted_vaults[parity][link][0]);
        link_sequence[link].push_back(weighted_vaults[parity][link][1]);
      end
      repeat (LOTTERY_FLITS)
        link_sequence[link].push_back(2 * stop);
      link_random_address[link] = 1'b0;
      link_rate[link]           = 100;
    end
    wait_requests("weighted lottery preload");
    restart_allocators(reset_end);
    write_register(ADDRESS_WEIGHT_WINDOW, 32'(WINDOW_CYCLES));
    while (cycle < reset_end + 1024 + 20)
      @(negedge clk);
    clear_logs();
    open_ports();
    drain("weighted lottery");
    for (int link = 0; link < LINKS; link++) begin
      stop       = 2 * link + parity;
      path       = response_path(weighted_vaults[parity][link][0], link);
      ring_input = path.input_index[path.length - 2];
      arrivals.delete();
      contenders.delete();
      sources.delete();
      foreach (link_response_log[link][position]) begin
        arrivals.push_back(link_response_log[link][position]);
        contenders.push_back(link_response_source[link][position] == 2 * stop ? 4 : ring_input);
        sources.push_back(link_response_source[link][position]);
      end
      lottery_trace($sformatf("stop %0d host response output, vaults %0d and %0d on input %0d against vault %0d",
                              stop, weighted_vaults[parity][link][0], weighted_vaults[parity][link][1], ring_input,
                              2 * stop), arrivals, contenders, ring_input, 4, 6,
                    lfsr_start(registers.lfsr_seed, stop, 4), reset_end, ring_input, sources, WINDOW_CYCLES);
    end
  endtask

  // Links 2 and 3 meet at the clockwise output of stop 7 and reach vault 1
  // on one ring channel, input 1 of its allocator, against link 0 on the
  // host request FIFO. Windows of three cycles put the window edges after
  // reset on a phase that a wrong first window would move. Forced grants
  // are off, because the weighted channel may win many times in a row.
  task automatic vault_weighted_lottery();
    longint reset_end;
    longint arrivals   [$];
    int     contenders [$];
    int     sources    [$];
    restart_allocators(reset_end);
    write_register(ADDRESS_STARVE_THRESHOLD, 32'd255);
    write_register(ADDRESS_WEIGHT_WINDOW, 32'd3);
    while (cycle < reset_end + 1024 + 20)
      @(negedge clk);
    clear_logs();
    open_ports();
    foreach (vault_weighted_links[position]) begin
      link_targets[vault_weighted_links[position]]        = 16'h0002;
      link_random_address[vault_weighted_links[position]] = 1'b0;
      link_budget[vault_weighted_links[position]]         = position == 0 ? 2 * LOTTERY_FLITS : LOTTERY_FLITS;
      link_rate[vault_weighted_links[position]]           = 100;
    end
    drain("weighted vault lottery");
    foreach (vault_request_log[1][position]) begin
      arrivals.push_back(vault_request_log[1][position]);
      contenders.push_back(vault_request_source[1][position] == 0 ? 4 : 1);
      sources.push_back(16 + vault_request_source[1][position]);
    end
    lottery_trace("vault 1 request queue, links 2 and 3 on input 1 against link 0", arrivals, contenders, 1, 4, 5,
                  lfsr_start(registers.lfsr_seed, 0, 3), reset_end, 1, sources, 3);
    write_register(ADDRESS_STARVE_THRESHOLD, 32'd32);
  endtask

  int vault_weighted_links [3] = '{0, 2, 3};

  // At the counter-clockwise output of stops 0 and 4 a stream of link 1 or
  // 3 passes on channel 0 while link 0 or 2 injects single requests, each
  // reaching an empty host request FIFO. Every single request is fresh, so
  // the pointer decides: the stream wins from pointer 0 and the request in
  // the next cycle on its priority credit; from pointer 1 the request wins
  // at once. The pointer moves one past each winner, so from the second
  // request on the latencies alternate.
  localparam int FRESH_REQUESTS = 12;

  int fresh_flows [2][4] = '{'{1, 14, 0, 12}, '{3, 6, 2, 4}};

  task automatic fresh_turns();
    longint reset_end;
    int     latency [2][FRESH_REQUESTS];
    int     waited;
    restart_allocators(reset_end);
    open_ports();
    for (int flow = 0; flow < 2; flow++) begin
      link_targets[fresh_flows[flow][0]]        = 16'(1) << fresh_flows[flow][1];
      link_random_address[fresh_flows[flow][0]] = 1'b0;
      link_budget[fresh_flows[flow][0]]         = -1;
      link_rate[fresh_flows[flow][0]]           = 100;
    end
    wait_cycles(40);
    for (int request = 0; request < FRESH_REQUESTS; request++) begin
      for (int flow = 0; flow < 2; flow++) begin
        link_sequence[fresh_flows[flow][2]].push_back(fresh_flows[flow][3]);
        link_rate[fresh_flows[flow][2]]           = 100;
        link_random_address[fresh_flows[flow][2]] = 1'b0;
      end
      wait_cycles(2);
      waited = 0;
      while (link_req_valid[0] || link_req_valid[2] || pending_requests(0, 12) > 0 || pending_requests(2, 4) > 0) begin
        @(negedge clk);
        waited++;
        if (waited > 200) begin
          report_error("fresh turns: a single request did not arrive in 200 cycles");
          end_run();
        end
      end
      for (int flow = 0; flow < 2; flow++)
        latency[flow][request] = requests.latency[fresh_flows[flow][2]][fresh_flows[flow][3]];
      wait_cycles(8);
    end
    for (int flow = 0; flow < 2; flow++) begin
      link_budget[fresh_flows[flow][0]] = 0;
      $write("fresh: link %0d to vault %0d beside link %0d's stream, latencies", fresh_flows[flow][2],
             fresh_flows[flow][3], fresh_flows[flow][0]);
      for (int request = 0; request < FRESH_REQUESTS; request++)
        $write(" %0d", latency[flow][request]);
      $display("");
      for (int request = 2; request < FRESH_REQUESTS; request++)
        if (latency[flow][request] - latency[flow][request - 1] != (request % 2 == 0 ? 1 : -1))
          report_error($sformatf("fresh: link %0d request %0d to vault %0d took %0d cycles after %0d; they alternate by one as the pointer passes the fresh request",
                                 fresh_flows[flow][2], request, fresh_flows[flow][3], latency[flow][request],
                                 latency[flow][request - 1]));
    end
    drain("fresh turns");
  endtask

  // Vault 14 streams responses to link 3 through the host response output
  // of stop 7, while vault 0 sends single responses that come in on
  // counter-clockwise channel 3, each one fresh after a wait longer than
  // the starvation threshold. The pointer decides as in fresh_turns: the
  // single response wins from pointer 0 and from pointer 5, and loses once
  // from pointer 4, so from the second on the latencies alternate.
  localparam int FRESH_RESPONSES = 8;
  localparam int FRESH_GAP       = 50;

  task automatic fresh_responses();
    longint reset_end;
    int     latency [FRESH_RESPONSES];
    int     waited;
    restart_allocators(reset_end);
    open_ports();
    vault_hold[14] = 1'b1;
    repeat (FRESH_RESPONSES * (FRESH_GAP + 40))
      link_sequence[3].push_back(14);
    link_random_address[3] = 1'b0;
    link_rate[3]           = 100;
    wait_requests("fresh responses preload", 8000);
    vault_hold[14]    = 1'b0;
    vault_delay_limit = 0;
    wait_cycles(40);
    for (int response = 0; response < FRESH_RESPONSES; response++) begin
      link_sequence[3].push_back(0);
      wait_cycles(2);
      waited = 0;
      while (link_req_valid[3] || pending_requests(3, 0) > 0 || vault_backlog[0].size() > 0 ||
             responses.pending[0][3].size() > 0) begin
        @(negedge clk);
        waited++;
        if (waited > 200) begin
          report_error("fresh responses: a single response did not arrive in 200 cycles");
          end_run();
        end
      end
      latency[response] = responses.latency[0][3];
      wait_cycles(FRESH_GAP);
    end
    vault_delay_limit = 12;
    $write("fresh: vault 0 to link 3 beside vault 14's stream, latencies");
    for (int response = 0; response < FRESH_RESPONSES; response++)
      $write(" %0d", latency[response]);
    $display("");
    if (vault_backlog[14].size() < FRESH_GAP)
      report_error("bench: vault 14 stopped streaming before the last single response");
    for (int response = 2; response < FRESH_RESPONSES; response++)
      if (latency[response] - latency[response - 1] != (response % 2 == 0 ? -1 : 1))
        report_error($sformatf("fresh: response %0d of vault 0 to link 3 took %0d cycles after %0d; they alternate by one as the pointer passes the fresh response",
                               response, latency[response], latency[response - 1]));
    drain("fresh responses");
  endtask

  // Link 3 sends requests to vaults 10 and 8 in turn through stop 6 while
  // vault 10 takes nothing, so once its queue is full each request to vault 8
  // waits on stop 5's counter-clockwise channel 0 behind one to vault 10.
  // When vault 10 takes one request, the request to vault 8 reaches the head
  // in the cycle where a single response of vault 12 to link 1 arrives,
  // fresh, on channel 2, because the response is offered GATE_OFFSET cycles
  // after the take. Inputs 0 and 2 then contend with the pointer at 0, 1, 3,
  // 1, 3 and 1, so the request and the response win in turn.
  localparam int GATE_ROUNDS = 6;
  localparam int GATE_FILL   = 140;
  localparam int GATE_OFFSET = -2;
  localparam int GATE_GAP    = 40;

  task automatic gated_turns();
    longint reset_end;
    longint take_cycle;
    longint release_cycle;
    int     request_latency  [GATE_ROUNDS];
    int     response_latency [GATE_ROUNDS];
    bit     response_first;
    int     arrivals;
    int     quiet;
    int     waited;
    restart_allocators(reset_end);
    open_ports();
    clear_logs();

    // Held responses and a full vault 10
    vault_hold[10]          = 1'b1;
    vault_hold[12]          = 1'b1;
    vault_ready_percent[10] = 0;
    repeat (GATE_ROUNDS)
      link_sequence[1].push_back(12);
    repeat (GATE_FILL + GATE_ROUNDS + 8) begin
      link_sequence[3].push_back(10);
      link_sequence[3].push_back(8);
    end
    for (int link = 1; link < LINKS; link += 2) begin
      link_random_address[link] = 1'b0;
      link_rate[link]           = 100;
    end
    arrivals = 0;
    quiet    = 0;
    waited   = 0;
    while (quiet < 40 || pending_requests(1, 12) > 0) begin
      @(negedge clk);
      waited++;
      quiet    = vault_request_log[8].size() == arrivals ? quiet + 1 : 0;
      arrivals = vault_request_log[8].size();
      if (waited > 2000) begin
        report_error("gated turns: link 3 did not fill vault 10");
        end_run();
      end
    end
    if (vault_backlog[12].size() != GATE_ROUNDS)
      report_error($sformatf("bench: vault 12 holds %0d responses", vault_backlog[12].size()));

    // One take of vault 10 and one response of vault 12 per contest
    for (int round = 0; round < GATE_ROUNDS; round++) begin
      take_cycle    = cycle + 8;
      release_cycle = take_cycle + GATE_OFFSET;
      for (int step_cycle = 0; step_cycle < 16; step_cycle++) begin
        vault_ready_percent[10] = cycle == take_cycle ? 100 : 0;
        vault_hold[12]          = cycle != release_cycle;
        @(negedge clk);
      end
      wait_cycles(GATE_GAP);
      request_latency[round]  = -1;
      response_latency[round] = -1;
      foreach (vault_request_log[8][position])
        if (vault_request_log[8][position] > take_cycle && request_latency[round] < 0)
          request_latency[round] = int'(vault_request_log[8][position] - take_cycle);
      foreach (link_response_log[1][position])
        if (link_response_log[1][position] > release_cycle && response_latency[round] < 0)
          response_latency[round] = int'(link_response_log[1][position] - release_cycle);
      if (request_latency[round] < 0 || response_latency[round] < 0)
        report_error($sformatf("gated turns: contest %0d sent no request to vault 8 or no response to link 1", round));
    end

    // The loser of a contest arrives one cycle later than it does when it wins
    $write("gated turns: stop 5 counter-clockwise, request latencies");
    for (int round = 0; round < GATE_ROUNDS; round++)
      $write(" %0d", request_latency[round]);
    $write(", response latencies");
    for (int round = 0; round < GATE_ROUNDS; round++)
      $write(" %0d", response_latency[round]);
    $display("");
    for (int round = 1; round < GATE_ROUNDS; round++) begin
      response_first = request_latency[round] == request_latency[0] + 1 &&
                       response_latency[round] == response_latency[0] - 1;
      if (round % 2 == 1 && !response_first)
        report_error($sformatf("gated turns: contest %0d at stop 5's counter-clockwise output took %0d and %0d cycles; from pointer 1 the response on channel 2 wins",
                               round, request_latency[round], response_latency[round]));
      if (round % 2 == 0 && (request_latency[round] != request_latency[0] ||
                             response_latency[round] != response_latency[0]))
        report_error($sformatf("gated turns: contest %0d at stop 5's counter-clockwise output took %0d and %0d cycles; from pointer 3 the request on channel 0 wins",
                               round, request_latency[round], response_latency[round]));
    end
    open_ports();
    drain("gated turns");
  endtask

  // Stop 7's counter-clockwise output carries responses of vault 0 to link
  // 2 on channel 3 (input 3) and responses of vault 14 to link 2 from its
  // own vault 0 response queue (input 5). Vault 14's response is accepted
  // three cycles after vault 0's, so both heads are fresh in the same cycle
  // and go round-robin. From the pointer at 0 and at 6 the response on
  // channel 3 wins, from 4 the one of vault 14. The loser follows alone in
  // the next cycle, and every later allocator on the way sees one of them
  // at a time, so link 2 delivers the winner one cycle before the loser.
  localparam int PAIR_ROUNDS = 4;
  localparam int PAIR_GAP    = 40;

  task automatic ring_pair_turns();
    longint reset_end;
    longint release_cycle;
    longint accepted [2];
    int     pair_vaults [2] = '{0, 14};
    int     winner;
    int     delivered;
    restart_allocators(reset_end);
    open_ports();
    clear_logs();

    // One held response of each vault per round
    vault_hold[0]  = 1'b1;
    vault_hold[14] = 1'b1;
    repeat (PAIR_ROUNDS) begin
      link_sequence[2].push_back(0);
      link_sequence[2].push_back(14);
    end
    link_random_address[2] = 1'b0;
    link_rate[2]           = 100;
    wait_requests("ring pair turns preload", 400);
    wait_cycles(vault_delay_limit + 4);

    for (int round = 0; round < PAIR_ROUNDS; round++) begin
      release_cycle = cycle + 4;
      for (int step_cycle = 0; step_cycle < 10; step_cycle++) begin
        vault_hold[0]  = cycle != release_cycle;
        vault_hold[14] = cycle != release_cycle + 3;
        @(negedge clk);
      end
      wait_cycles(PAIR_GAP);

      for (int pair = 0; pair < 2; pair++)
        accepted[pair] = vault_response_log[pair_vaults[pair]].size() == round + 1 ?
                         vault_response_log[pair_vaults[pair]][round] : -1;
      if (accepted[0] < 0 || accepted[1] - accepted[0] != 3) begin
        report_error($sformatf("bench: ring pair turns round %0d, vaults 0 and 14 responses accepted in cycles %0d and %0d, not 3 apart",
                               round, accepted[0], accepted[1]));
        continue;
      end
      delivered = link_response_log[2].size();
      if (delivered != 2 * (round + 1)) begin
        report_error($sformatf("ring pair turns: round %0d, link 2 delivered %0d responses, expected %0d",
                               round, delivered, 2 * (round + 1)));
        continue;
      end

      winner = pair_vaults[round % 2];
      $display("ring pair turns: round %0d, stop 7 counter-clockwise, link 2 took vault %0d in cycle %0d and vault %0d in cycle %0d",
               round, link_response_source[2][2 * round], link_response_log[2][2 * round],
               link_response_source[2][2 * round + 1], link_response_log[2][2 * round + 1]);
      if (link_response_source[2][2 * round] != winner ||
          link_response_log[2][2 * round + 1] - link_response_log[2][2 * round] != 1)
        report_error($sformatf("ring pair turns: round %0d, fresh inputs 3 and 5 of stop 7's counter-clockwise output with the pointer at %0d; link 2 must take vault %0d's response one cycle before the other",
                               round, round == 0 ? 0 : (round % 2 == 1 ? 4 : 6), winner));
    end
    drain("ring pair turns");
  endtask

  task automatic allocator_rules();
    step("Lottery outcomes of both vaults of a stop at its host response output");
    host_lottery(0);
    host_lottery(1);
    step("Lottery outcomes of a ring channel against vault 1 at the host response output");
    ring_host_lottery('{0, 2});
    ring_host_lottery('{1, 3});
    step("Lottery outcomes of the two stops of a quadrant at the link egress");
    egress_lottery();
    egress_weighted_lottery();
    step("Lottery outcomes of two links at each vault request queue");
    for (int round = 0; round < 8; round++)
      vault_lottery(round);
    step("Priority credit earned while one input is granted alone");
    host_credit(0);
    host_credit(1);
    host_credit_other_inputs();
    ring_credit();
    ring_channel_credit();
    egress_credit();
    for (int round = 0; round < 8; round++) begin
      vault_credit(round, 1'b1);
      vault_credit(round, 1'b0);
    end

    // Link 1 reaches vault 15 on counter-clockwise channel 1
    vault_credit_pairs('{'{15, 1}, '{0, 0}}, 1, 1'b1);

    // The window timers take a new length when their current window ends, and
    // the first window after reset is the default 1024 cycles long
    step("Flow weights over windows of two cycles at each stop's host response output");
    weighted_lottery(0);
    weighted_lottery(1);
    vault_weighted_lottery();
    egress_idle_credit();
    step("Round-robin turns of fresh requests and responses");
    fresh_turns();
    fresh_responses();
    gated_turns();
    ring_pair_turns();
    step("Turns at starvation threshold 0");
    allocator_turns();
    write_register(ADDRESS_WEIGHT_WINDOW, 32'd1024);
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  task automatic shake_traffic();
    int blocked;
    for (int link = 0; link < LINKS; link++) begin
      link_rate[link]           = 20 + $urandom % 81;
      link_budget[link]         = -1;
      link_random_address[link] = 1'b1;
      link_ready_percent[link]  = $urandom % 4 == 0 ? 0 : 30 + $urandom % 71;
    end
    for (int vault = 0; vault < VAULTS; vault++) begin
      vault_ready_percent[vault] = 30 + $urandom % 71;
      vault_offer_percent[vault] = 30 + $urandom % 71;
      vault_hold[vault]          = 1'b0;
    end
    repeat ($urandom % 3) begin
      blocked = $urandom % VAULTS;
      vault_ready_percent[blocked] = 0;
    end
    vault_delay_limit = $urandom % 40;
  endtask

  task automatic test_ordering();
    for (int round = 0; round < 10; round++) begin
      shake_traffic();
      wait_cycles(400);
    end
    open_ports();
    drain("end of ordering");
    check_link_flits("end of ordering");
  endtask

  task automatic test_random();
    int action;
    for (int round = 0; round < 8; round++) begin
      shake_traffic();
      wait_cycles(200 + $urandom % 200);
      action = $urandom % 6;
      step($sformatf("random round %0d, action %0d", round, action));
      case (action)
        0: begin
          program_table($urandom % 59, 1'b1);
          commit_interleave();
        end
        1: begin
          write_register(ADDRESS_STARVE_THRESHOLD, $urandom);
          write_register(ADDRESS_WEIGHT_WINDOW, $urandom % 64);
          write_register(ADDRESS_LFSR_SEED, $urandom);
        end
        2: pulse_main_reset(1 + $urandom % 4);
        3: pulse_configuration_reset(12);
        4: begin
          write_register(ADDRESS_INTERLEAVE + 12'(4 * ($urandom % 64)), $urandom);
          commit_interleave();
        end
        default: begin
          open_ports();
          drain("random round");
          check_link_flits("random round");
          check_settings("random round");
        end
      endcase
      wait_cycles(200);
    end
    open_ports();
    drain("end of random");
    check_link_flits("end of random");
    check_settings("end of random");
  endtask


  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic int text_hash(string text);
    int hash;
    hash = 0;
    for (int position = 0; position < text.len(); position++)
      hash = hash * 31 + int'(text[position]);
    return hash;
  endfunction

  initial begin : run
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed * 7919 + text_hash(test_name)));
    $display("run: test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);

    power_up(test_name == "reset_cfg");
    case (test_name)
      "workload":      test_workload();
      "latency":       test_latency();
      "reset_main":    test_reset_main();
      "reset_cfg":     test_reset_cfg();
      "registers":     test_registers();
      "vault_streams": test_vault_streams();
      "blocked_head":  test_blocked_head();
      "starvation":    test_starvation();
      "fairness":      test_fairness();
      "ordering":      test_ordering();
      "random":        test_random();
      default:         report_error($sformatf("unknown test %s", test_name));
    endcase
    open_ports();
    drain("end of run", 8000);
    if (requests.outstanding() != 0 || responses.outstanding() != 0)
      report_error("flits left over at the end");
    $display("run: %0d cycles, %0d errors", cycle, error_count);
    end_run();
  end

endmodule
