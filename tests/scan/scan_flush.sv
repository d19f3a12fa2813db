// ============================================================================
// scan_flush.sv  Flush patterns through scan chains and check them
// ============================================================================

module scan_flush #(
  parameter int CHAINS                      = 4,
  parameter int CHAIN_LENGTH  [CHAINS]      = '{default: 1},
  parameter bit CHAIN_INVERTS [CHAINS]      = '{default: 0},
  parameter int PATTERNS                    = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Patterns in order: all 0, all 1, 0011 repeated, random
  function automatic logic pattern_bit(int pattern, int position);
    case (pattern)
      0:       return 1'b0;
      1:       return 1'b1;
      2:       return position[1];
      default: return 1'($urandom);
    endcase
  endfunction

  int   longest;
  int   cycle;
  logic expected [CHAINS][$];
  int   checked    [CHAINS];
  int   mismatches [CHAINS];
  int   first_known [CHAINS];

  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
      checked[chain]     = 0;
      mismatches[chain]  = 0;
      first_known[chain] = -1;
    end
    cycle   = 0;
    scan_in = 'x;
  end

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Each falling edge samples what the last rising edge shifted out and drives
  // the next input bit, so scan_out at cycle n holds the bit given at cycle
  // n - length.
  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   length;
      int   pattern;
      logic bit_in;
      logic bit_out;

      length = CHAIN_LENGTH[chain];

      if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
        first_known[chain] = cycle;
      end

      if (cycle >= length && checked[chain] < PATTERNS * length) begin
        bit_out = expected[chain].pop_front() ^ CHAIN_INVERTS[chain];
        checked[chain]++;
        if (scan_out[chain] !== bit_out) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 5) begin
            $display("scan: chain %0d cycle %0d pattern %0d: scan_out %b, expected %b",
                     chain, cycle, (cycle - length) / length, scan_out[chain], bit_out);
          end
        end
      end

      pattern = cycle / length;
      bit_in  = pattern_bit(pattern, cycle % length);
      if (pattern < PATTERNS) begin
        expected[chain].push_back(bit_in);
      end
      scan_in[chain] <= bit_in;
    end

    cycle++;
    if (cycle > (PATTERNS + 1) * longest) begin
      finish_run();
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  task automatic finish_run();
    int faults;

    faults = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %2d length %6d inverts %0d bits %6d mismatches %6d first known %0d",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], checked[chain], mismatches[chain],
               first_known[chain]);
      // Registers start unknown, so the first known bit out also gives the length
      if (mismatches[chain] > 0 || checked[chain] != PATTERNS * CHAIN_LENGTH[chain]
          || first_known[chain] != CHAIN_LENGTH[chain]) begin
        faults++;
      end
    end
    if (faults > 0) begin
      $fatal(1, "scan: FAIL, %0d of %0d chains", faults, CHAINS);
    end
    $display("scan: PASS, %0d chains, %0d cycles", CHAINS, cycle);
    $finish;
  endtask

endmodule
