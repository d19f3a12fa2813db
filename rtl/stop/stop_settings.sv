// ============================================================================
// stop_settings.sv  Boundary registers for settings and stop tables
// ============================================================================

module stop_settings (
  input  logic            clk,
  input  logic            reset,
  input  logic [2:0]      stop_id,
  input  logic [7:0]      ctl_starve_threshold,
  input  logic [15:0]     ctl_weight_window,
  input  logic [15:0]     ctl_lfsr_seed,
  input  logic            ctl_seed_load,
  output logic [2:0]      stop,
  output logic [7:0]      starve_threshold,
  output logic [15:0]     weight_window,
  output logic [15:0]     lfsr_seed,
  output logic            seed_load,
  output logic [1:0]      dateline,
  output logic [7:0]      request_local,
  output logic [7:0]      request_clockwise,
  output logic [3:0][2:0] response_stop,
  output logic [3:0]      response_local,
  output logic [3:0]      response_clockwise
);

  logic [1:0]      dateline_next;
  logic [7:0]      request_local_next;
  logic [7:0]      request_clockwise_next;
  logic [3:0][2:0] response_stop_next;
  logic [3:0]      response_local_next;
  logic [3:0]      response_clockwise_next;

  // Settings
  // Reset values are those of the configuration registers, so the stop and the
  // top hold the same settings in the first cycle after a reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      starve_threshold <= 8'd32;
      weight_window    <= 16'd1024;
      lfsr_seed        <= 16'hACE1;
      seed_load        <= 1'b0;
    end else begin
      starve_threshold <= ctl_starve_threshold;
      weight_window    <= ctl_weight_window;
      lfsr_seed        <= ctl_lfsr_seed;
      seed_load        <= ctl_seed_load;
    end
  end

  // Stop tables
  // Ring offsets 1 to 3 go clockwise and 5 to 7 counter-clockwise. Offset 4
  // never occurs and is sent clockwise.
  always_comb begin
    logic [2:0] offset;
    logic       odd;

    dateline_next[0] = (stop_id == 3'd7);
    dateline_next[1] = (stop_id == 3'd0);

    for (int unsigned target = 0; target < 8; target++) begin
      offset                         = 3'(target) - stop_id;
      request_local_next[target]     = (offset == 3'd0);
      request_clockwise_next[target] = (offset != 3'd0) && ((offset[2] == 1'b0) || (offset == 3'd4));
    end

    // A response returns to the stop of its link's quadrant nearer to this
    // one. Stop 2L is the nearer when it lies 0 to 3 steps clockwise of this
    // stop, that is when bit 2 of the offset is clear, and stop 2L+1 otherwise.
    for (int unsigned link = 0; link < 4; link++) begin
      odd                           = 1'(({2'(link), 1'b0} - stop_id) >> 2);
      response_stop_next[link]      = {2'(link), odd};
      offset                        = response_stop_next[link] - stop_id;
      response_local_next[link]     = (offset == 3'd0);
      response_clockwise_next[link] = (offset != 3'd0) && ((offset[2] == 1'b0) || (offset == 3'd4));
    end
  end

  always_ff @(posedge clk) begin
    stop               <= stop_id;
    dateline           <= dateline_next;
    request_local      <= request_local_next;
    request_clockwise  <= request_clockwise_next;
    response_stop      <= response_stop_next;
    response_local     <= response_local_next;
    response_clockwise <= response_clockwise_next;
  end

endmodule
