// ============================================================================
// lottery_allocator.sv  Weighted lottery allocator of one output
// ============================================================================

module lottery_allocator #(
  parameter int INPUTS = 2,
  parameter int INDEX  = 0
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic [2:0]             stop_id,
  input  logic [15:0]            lfsr_seed,
  input  logic                   seed_load,
  input  logic [7:0]             starve_threshold,
  input  logic [INPUTS-1:0]      eligible,
  input  logic [INPUTS-1:0]      fresh,
  input  logic [INPUTS-1:0][3:0] weight,
  output logic [INPUTS-1:0]      grant
);

  localparam int POINTER_WIDTH = $clog2(INPUTS);

  logic [15:0]                    lfsr;
  logic [15:0]                    lfsr_previous;
  logic [15:0]                    lfsr_mixed;
  logic [15:0]                    lfsr_start;
  logic [15:0]                    lfsr_leap;
  logic [INPUTS-1:0][3:0]         contend_weight;
  logic [INPUTS-1:0][3:0]         draw;
  logic [INPUTS-1:0][7:0]         score;
  logic [INPUTS-1:0][7:0]         score_next;
  logic [INPUTS-1:0][7:0]         credit;
  logic [INPUTS-1:0][7:0]         credit_next;
  logic [INPUTS-1:0][7:0]         starve_count;
  logic [INPUTS-1:0][7:0]         starve_count_next;
  logic [INPUTS-1:0]              starved;
  logic [INPUTS-1:0]              starved_before;
  logic [INPUTS-1:0][INPUTS-1:0]  starve_order;
  logic [INPUTS-1:0][INPUTS-1:0]  starve_ahead;
  logic [POINTER_WIDTH-1:0]       pointer;
  logic [POINTER_WIDTH-1:0]       pointer_next;
  logic [INPUTS-1:0][INPUTS-1:0]  beats_round_robin;
  logic [INPUTS-1:0][INPUTS-1:0]  beats_lottery;
  logic [INPUTS-1:0][INPUTS-1:0]  key_equal;
  logic [INPUTS-1:0]              wins_round_robin;
  logic [INPUTS-1:0]              wins_lottery;
  logic [INPUTS-1:0]              tied;
  logic                           fresh_any;
  logic                           starved_any;
  logic                           any_eligible;
  logic                           several_eligible;
  logic                           uncontested;
  logic                           rule_lottery;
  logic                           pointer_advance;

  // LFSR
  assign lfsr_mixed    = lfsr_seed ^ {stop_id, 13'd0} ^ (16'(INDEX) << 9);
  assign lfsr_start    = (lfsr_mixed == 16'd0) ? 16'h0001 : lfsr_mixed;

  // Sixteen steps per cycle, so every draw of a cycle comes from fresh bits
  always_comb begin
    lfsr_leap = lfsr;
    for (int unsigned step = 0; step < 16; step++) begin
      lfsr_leap = {lfsr_leap[0] ^ lfsr_leap[2] ^ lfsr_leap[3] ^ lfsr_leap[5], lfsr_leap[15:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || seed_load) begin
      lfsr          <= lfsr_start;
      lfsr_previous <= lfsr_start;
    end else begin
      lfsr          <= lfsr_leap;
      lfsr_previous <= lfsr;
    end
  end

  // Lottery score, one cycle ahead
  always_comb begin
    for (int unsigned i = 0; i < INPUTS; i++) begin
      contend_weight[i] = (weight[i] == 4'd0) ? 4'd1 : weight[i];
      if (i < 4) begin
        draw[i] = lfsr[4 * (i % 4) +: 4];
      end else begin
        draw[i] = lfsr_previous[4 * (i % 4) +: 4];
      end
      score_next[i] = (8'(draw[i]) + 8'd1) * 8'(contend_weight[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      score <= '0;
    end else begin
      score <= score_next;
    end
  end

  // Pairwise order: starved first, then credit and score, then round-robin
  // Each pair is compared once and the mirrored entry is its complement, so the
  // order is strict and exactly one eligible input beats all others. Two
  // starved inputs go in the order in which their counters passed the
  // threshold, and round-robin when they passed it in the same cycle.
  always_comb begin
    logic first;
    logic greater;
    logic equal;
    logic same_starve;
    logic lottery_order;

    for (int unsigned i = 0; i < INPUTS; i++) begin
      starved[i] = starve_count[i] > starve_threshold;
    end

    for (int unsigned i = 0; i < INPUTS; i++) begin
      for (int unsigned j = 0; j < INPUTS; j++) begin
        if (i == j) begin
          beats_round_robin[i][j] = 1'b1;
          beats_lottery[i][j]     = 1'b1;
          key_equal[i][j]         = 1'b0;
          starve_ahead[i][j]      = 1'b0;
        end else if (i < j) begin
          first         = !((pointer > POINTER_WIDTH'(i)) && (pointer <= POINTER_WIDTH'(j)));
          greater       = {credit[i], score[i]} > {credit[j], score[j]};
          equal         = {credit[i], score[i]} == {credit[j], score[j]};
          same_starve   = starved[i] == starved[j];
          lottery_order = greater || (equal && first);

          // An input starved in the previous cycle and still starved has
          // stayed above the threshold without a grant in between
          if (starved_before[i] && starved_before[j]) begin
            starve_ahead[i][j] = starve_order[i][j];
          end else if (starved_before[i] != starved_before[j]) begin
            starve_ahead[i][j] = starved_before[i];
          end else begin
            starve_ahead[i][j] = first;
          end

          beats_round_robin[i][j] = same_starve ? (starved[i] ? starve_ahead[i][j] : first) : starved[i];
          beats_lottery[i][j]     = same_starve ? (starved[i] ? starve_ahead[i][j] : lottery_order) : starved[i];
          key_equal[i][j]         = equal;

          starve_ahead[j][i]      = 1'b0;
          beats_round_robin[j][i] = !beats_round_robin[i][j];
          beats_lottery[j][i]     = !beats_lottery[i][j];
          key_equal[j][i]         = equal;
        end
      end
    end
  end

  // Order of entry into the starved set, kept for the pairs above the
  // diagonal; it matters only for pairs starved in both cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      starved_before <= '0;
      starve_order   <= '0;
    end else begin
      starved_before <= starved;
      starve_order   <= starve_ahead;
    end
  end

  // Grant
  always_comb begin
    for (int unsigned i = 0; i < INPUTS; i++) begin
      wins_round_robin[i] = eligible[i];
      wins_lottery[i]     = eligible[i];
      for (int unsigned j = 0; j < INPUTS; j++) begin
        wins_round_robin[i] = wins_round_robin[i] && (beats_round_robin[i][j] || !eligible[j]);
        wins_lottery[i]     = wins_lottery[i] && (beats_lottery[i][j] || !eligible[j]);
      end
    end
  end

  assign fresh_any = |(eligible & fresh);
  assign grant     = fresh_any ? wins_round_robin : wins_lottery;

  // Rule in force
  always_comb begin
    any_eligible     = 1'b0;
    several_eligible = 1'b0;
    for (int unsigned i = 0; i < INPUTS; i++) begin
      several_eligible = several_eligible || (any_eligible && eligible[i]);
      any_eligible     = any_eligible || eligible[i];
    end
  end

  assign starved_any  = |(eligible & starved);
  assign uncontested  = any_eligible && !several_eligible;
  assign rule_lottery = several_eligible && !starved_any && !fresh_any;

  always_comb begin
    for (int unsigned i = 0; i < INPUTS; i++) begin
      tied[i] = |(key_equal[i] & eligible);
    end
  end

  // Round-robin pointer
  assign pointer_advance = several_eligible && (starved_any || fresh_any || |(grant & tied));

  always_comb begin
    pointer_next = '0;
    for (int unsigned i = 0; i < INPUTS; i++) begin
      if (grant[i]) begin
        pointer_next = pointer_next | POINTER_WIDTH'((i + 1) % INPUTS);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
    end else if (pointer_advance) begin
      pointer <= pointer_next;
    end
  end

  // Priority credit and starvation counters
  // Credit selects use eligible and the lottery winner, which equal the grant
  // under rules 1 and 4, so the final grant multiplexer stays off the adders.
  always_comb begin
    logic [8:0] raised;
    logic [8:0] lowered;

    for (int unsigned i = 0; i < INPUTS; i++) begin
      raised  = {1'b0, credit[i]} + 9'(weight[i]);
      lowered = {1'b0, credit[i]} - 9'(contend_weight[i]);

      if (uncontested && !eligible[i]) begin
        credit_next[i] = raised[8] ? 8'd255 : raised[7:0];
      end else if (rule_lottery && wins_lottery[i]) begin
        credit_next[i] = lowered[8] ? 8'd0 : lowered[7:0];
      end else begin
        credit_next[i] = credit[i];
      end

      if (grant[i]) begin
        starve_count_next[i] = 8'd0;
      end else if (eligible[i] && (starve_count[i] != 8'd255)) begin
        starve_count_next[i] = starve_count[i] + 8'd1;
      end else begin
        starve_count_next[i] = starve_count[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit       <= '0;
      starve_count <= '0;
    end else begin
      credit       <= credit_next;
      starve_count <= starve_count_next;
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
  grant_one_hot:   assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) $onehot0(grant));
  grant_eligible:  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) (grant & ~eligible) == '0);
  work_conserving: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) (eligible != '0) |-> (grant != '0));
  lfsr_nonzero:    assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) lfsr != 16'd0);

endmodule
