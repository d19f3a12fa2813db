// ============================================================================
// ostracod_arb_model.sv  Reference model of routing, ordering and registers
// ============================================================================

package ostracod_arb_model;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int LINKS  = 4;
  localparam int VAULTS = 16;
  localparam int STOPS  = 8;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDRESS_INTERLEAVE_SHIFT = 12'h000;
  localparam logic [11:0] ADDRESS_COMMIT           = 12'h004;
  localparam logic [11:0] ADDRESS_STARVE_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDRESS_WEIGHT_WINDOW    = 12'h00C;
  localparam logic [11:0] ADDRESS_LFSR_SEED        = 12'h010;
  localparam logic [11:0] ADDRESS_LINK_FLITS       = 12'h020;
  localparam logic [11:0] ADDRESS_INTERLEAVE       = 12'h100;

  localparam logic [31:0] RESET_INTERLEAVE_SHIFT = 32'd6;
  localparam logic [31:0] RESET_STARVE_THRESHOLD = 32'd32;
  localparam logic [31:0] RESET_WEIGHT_WINDOW    = 32'd1024;
  localparam logic [31:0] RESET_LFSR_SEED        = 32'hACE1;

  localparam logic [31:0] MASK_INTERLEAVE_SHIFT = 32'h0000_003F;
  localparam logic [31:0] MASK_STARVE_THRESHOLD = 32'h0000_00FF;
  localparam logic [31:0] MASK_WEIGHT_WINDOW    = 32'h0000_FFFF;
  localparam logic [31:0] MASK_LFSR_SEED        = 32'h0000_FFFF;
  localparam logic [31:0] MASK_INTERLEAVE       = 32'h0000_000F;

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // ==========================================================================
  // Ring geometry
  // ==========================================================================

  function automatic int ring_distance(int first, int second);
    int forward;
    int backward;
    forward  = (second - first + STOPS) % STOPS;
    backward = (first - second + STOPS) % STOPS;
    return forward < backward ? forward : backward;
  endfunction

  // Stop of the link's quadrant nearer to the vault's stop
  function automatic int entry_stop(int link, int vault);
    int target;
    target = vault >> 1;
    if (ring_distance(2 * link, target) < ring_distance(2 * link + 1, target))
      return 2 * link;
    return 2 * link + 1;
  endfunction

  function automatic int route_hops(int link, int vault);
    return ring_distance(entry_stop(link, vault), vault >> 1);
  endfunction

  function automatic bit is_clockwise(int from_stop, int to_stop);
    int forward;
    forward = (to_stop - from_stop + STOPS) % STOPS;
    return forward >= 1 && forward <= 3;
  endfunction

  // Hops used between two stops: bit s is the clockwise hop s to s+1,
  // bit 8+s the counter-clockwise hop s to s-1
  function automatic logic [15:0] hops_between(int from_stop, int to_stop);
    logic [15:0] used;
    int stop;
    bit clockwise;
    used      = '0;
    stop      = from_stop;
    clockwise = is_clockwise(from_stop, to_stop);
    while (stop != to_stop) begin
      if (clockwise) begin
        used[stop] = 1'b1;
        stop       = (stop + 1) % STOPS;
      end else begin
        used[8 + stop] = 1'b1;
        stop           = (stop + STOPS - 1) % STOPS;
      end
    end
    return used;
  endfunction

  function automatic logic [15:0] request_hops(int link, int vault);
    return hops_between(entry_stop(link, vault), vault >> 1);
  endfunction

  function automatic logic [15:0] response_hops(int vault, int link);
    return hops_between(vault >> 1, entry_stop(link, vault));
  endfunction

  // Vault of stop s at h hops from the link's stop in one direction, or -1
  // when that route enters the ring at the link's other stop
  function automatic int vault_at_hops(int link, bit clockwise, int hops, int port);
    int origin;
    int target;
    int vault;
    origin = clockwise ? 2 * link + 1 : 2 * link;
    target = clockwise ? (origin + hops) % STOPS : (origin + STOPS - hops) % STOPS;
    vault  = 2 * target + port;
    if (entry_stop(link, vault) != origin)
      return -1;
    return vault;
  endfunction

  // ==========================================================================
  // Flits
  // ==========================================================================

  // The bench tags flits in bits that the block passes unchanged. A request
  // carries its link in [125:124] and its number on that link in [123:100],
  // a response its vault in [125:122] and its number from that vault in
  // [121:98].
  function automatic logic [127:0] request_flit(int link, int serial, logic [63:0] address,
                                                 logic [35:0] filler, logic [1:0] stale_link);
    logic [127:0] flit;
    flit          = '0;
    flit[127:126] = stale_link;
    flit[125:124] = link[1:0];
    flit[123:100] = serial[23:0];
    flit[99:64]   = filler;
    flit[63:0]    = address;
    return flit;
  endfunction

  // The vault copies the link field and keeps the request's low bits
  function automatic logic [127:0] response_flit(int vault, int serial, logic [127:0] request);
    logic [127:0] flit;
    flit          = '0;
    flit[127:126] = request[127:126];
    flit[125:122] = vault[3:0];
    flit[121:98]  = serial[23:0];
    flit[97:0]    = request[97:0];
    return flit;
  endfunction

  // ==========================================================================
  // Lottery shares
  // ==========================================================================

  // Sixteen steps of the lottery LFSR, shifting right
  function automatic logic [15:0] lfsr_leap(logic [15:0] state);
    logic [15:0] next;
    next = state;
    for (int step_number = 0; step_number < 16; step_number++)
      next = {next[0] ^ next[2] ^ next[3] ^ next[5], next[15:1]};
    return next;
  endfunction

  // LFSR value that an allocator loads in reset and on a seed write
  function automatic logic [15:0] lfsr_start(logic [15:0] seed, int stop, int index);
    logic [15:0] mixed;
    mixed = seed ^ 16'(stop << 13) ^ 16'(index << 9);
    return mixed == 16'd0 ? 16'h0001 : mixed;
  endfunction

  logic [15:0] leap_table [65536];
  bit          leap_table_ready = 1'b0;

  // Share of grants that input 'which' wins when every listed input is
  // eligible in every cycle, no input holds priority credit and the LFSR runs
  // through all its states. Inputs 0 to 3 draw a nibble of the state, the
  // others a nibble of the previous state. Ties are split evenly. A weight of
  // 0 marks an unused slot.
  function automatic real lottery_share(int index [4], int weight [4], int which);
    real         wins [4];
    real         total;
    int          score [4];
    int          best;
    int          tied;
    int          draw;
    logic [15:0] current;
    if (!leap_table_ready) begin
      for (int state = 0; state < 65536; state++)
        leap_table[state] = lfsr_leap(16'(state));
      leap_table_ready = 1'b1;
    end
    for (int input_number = 0; input_number < 4; input_number++)
      wins[input_number] = 0.0;
    for (int state = 1; state < 65536; state++) begin
      current = leap_table[state];
      best    = 0;
      for (int input_number = 0; input_number < 4; input_number++) begin
        if (index[input_number] < 4)
          draw = int'(current >> (4 * index[input_number])) & 15;
        else
          draw = (state >> (4 * (index[input_number] - 4))) & 15;
        score[input_number] = weight[input_number] == 0 ? 0 : (draw + 1) * weight[input_number];
        if (score[input_number] > best)
          best = score[input_number];
      end
      tied = 0;
      for (int input_number = 0; input_number < 4; input_number++)
        if (weight[input_number] != 0 && score[input_number] == best)
          tied++;
      for (int input_number = 0; input_number < 4; input_number++)
        if (weight[input_number] != 0 && score[input_number] == best)
          wins[input_number] += 1.0 / tied;
    end
    total = 0.0;
    for (int input_number = 0; input_number < 4; input_number++)
      total += wins[input_number];
    return wins[which] / total;
  endfunction

  // ==========================================================================
  // Allocator paths of saturated flows
  // ==========================================================================

  // A flow passes allocators from its source to its port. Allocator
  // 5s+o is output o of stop s (section 6.2), and 40+L is the egress of
  // link L.
  typedef struct {
    int allocator   [6];
    int input_index [6];
    int length;
  } flow_path;

  function automatic void add_step(ref flow_path path, input int allocator, input int input_index);
    path.allocator[path.length]   = allocator;
    path.input_index[path.length] = input_index;
    path.length++;
  endfunction

  // Along the ring from stop 'from' to stop 'to', entering at input 'first'
  // of the first ring output; returns the last hop's dateline bit
  function automatic int ring_steps(ref flow_path path, input int from_stop, input int to_stop,
                                    input int first, input int class_base);
    bit clockwise;
    int stop;
    int dateline;
    int input_index;
    clockwise   = is_clockwise(from_stop, to_stop);
    stop        = from_stop;
    dateline    = 0;
    input_index = first;
    while (stop != to_stop) begin
      add_step(path, 5 * stop + (clockwise ? 0 : 1), input_index);
      if ((clockwise && stop == 7) || (!clockwise && stop == 0))
        dateline = 1;
      stop        = clockwise ? (stop + 1) % STOPS : (stop + STOPS - 1) % STOPS;
      input_index = class_base + dateline;
    end
    return dateline;
  endfunction

  function automatic flow_path request_path(int link, int vault);
    flow_path path;
    int       from_stop;
    int       to_stop;
    int       dateline;
    path.length = 0;
    from_stop   = entry_stop(link, vault);
    to_stop     = vault >> 1;
    if (from_stop == to_stop)
      add_step(path, 5 * to_stop + 2 + vault % 2, 4);
    else begin
      dateline = ring_steps(path, from_stop, to_stop, 4, 0);
      add_step(path, 5 * to_stop + 2 + vault % 2, (is_clockwise(from_stop, to_stop) ? 0 : 2) + dateline);
    end
    return path;
  endfunction

  function automatic flow_path response_path(int vault, int link);
    flow_path path;
    int       from_stop;
    int       to_stop;
    int       dateline;
    path.length = 0;
    from_stop   = vault >> 1;
    to_stop     = entry_stop(link, vault);
    if (from_stop == to_stop)
      add_step(path, 5 * to_stop + 4, 4 + vault % 2);
    else begin
      dateline = ring_steps(path, from_stop, to_stop, 5 + vault % 2, 2);
      add_step(path, 5 * to_stop + 4, (is_clockwise(from_stop, to_stop) ? 0 : 2) + dateline);
    end
    add_step(path, 40 + link, to_stop == 2 * link ? 0 : 1);
    return path;
  endfunction

  // Flows that meet at an allocator leave it together, so each merge is
  // decided by that allocator's lottery alone
  function automatic bit paths_merge_cleanly(flow_path paths [4], int count);
    int next_allocator [48];
    int next_input     [48];
    int allocator;
    int following;
    int following_input;
    for (int allocator_number = 0; allocator_number < 48; allocator_number++)
      next_allocator[allocator_number] = -2;
    for (int flow = 0; flow < count; flow++)
      for (int position = 0; position < paths[flow].length; position++) begin
        allocator       = paths[flow].allocator[position];
        following       = position + 1 < paths[flow].length ? paths[flow].allocator[position + 1] : -1;
        following_input = position + 1 < paths[flow].length ? paths[flow].input_index[position + 1] : -1;
        if (next_allocator[allocator] != -2 &&
            (next_allocator[allocator] != following || next_input[allocator] != following_input))
          return 1'b0;
        next_allocator[allocator] = following;
        next_input[allocator]     = following_input;
      end
    return 1'b1;
  endfunction

  // Share of a flow among saturated flows: the product, over its allocators,
  // of the share of its input. The lottery weighs each input by the flows
  // behind it; with a starvation threshold of 0 the inputs take turns.
  function automatic real flow_share(flow_path paths [4], int count, int which, bit turns = 1'b0);
    real share;
    int  allocator;
    int  own_input;
    int  index  [4];
    int  weight [4];
    int  groups;
    int  own_group;
    int  found;
    share = 1.0;
    for (int position = 0; position < paths[which].length; position++) begin
      allocator = paths[which].allocator[position];
      own_input = paths[which].input_index[position];
      groups    = 0;
      own_group = 0;
      for (int slot = 0; slot < 4; slot++) begin
        index[slot]  = 0;
        weight[slot] = 0;
      end
      for (int flow = 0; flow < count; flow++)
        for (int step_number = 0; step_number < paths[flow].length; step_number++)
          if (paths[flow].allocator[step_number] == allocator) begin
            found = -1;
            for (int slot = 0; slot < groups; slot++)
              if (index[slot] == paths[flow].input_index[step_number])
                found = slot;
            if (found < 0) begin
              found         = groups;
              index[groups] = paths[flow].input_index[step_number];
              groups++;
            end
            weight[found]++;
          end
      for (int slot = 0; slot < groups; slot++)
        if (index[slot] == own_input)
          own_group = slot;
      share = share * (turns ? 1.0 / groups : lottery_share(index, weight, own_group));
    end
    return share;
  endfunction

  // ==========================================================================
  // Registers and interleave table
  // ==========================================================================

  class register_model;

    logic [5:0]  shadow_shift;
    logic [3:0]  shadow_table [64];
    logic [5:0]  active_shift;
    logic [3:0]  active_table [64];
    logic [5:0]  previous_shift;
    logic [3:0]  previous_table [64];
    logic [7:0]  starve_threshold;
    logic [15:0] weight_window;
    logic [15:0] lfsr_seed;

    function new();
      reset();
    endfunction

    function void reset();
      previous_shift   = RESET_INTERLEAVE_SHIFT[5:0];
      shadow_shift     = RESET_INTERLEAVE_SHIFT[5:0];
      active_shift     = RESET_INTERLEAVE_SHIFT[5:0];
      starve_threshold = RESET_STARVE_THRESHOLD[7:0];
      weight_window    = RESET_WEIGHT_WINDOW[15:0];
      lfsr_seed        = RESET_LFSR_SEED[15:0];
      for (int entry = 0; entry < 64; entry++) begin
        shadow_table[entry]   = 4'(entry % 16);
        active_table[entry]   = 4'(entry % 16);
        previous_table[entry] = 4'(entry % 16);
      end
    endfunction

    function void commit();
      previous_shift = active_shift;
      for (int entry = 0; entry < 64; entry++)
        previous_table[entry] = active_table[entry];
      active_shift = shadow_shift;
      for (int entry = 0; entry < 64; entry++)
        active_table[entry] = shadow_table[entry];
    endfunction

    static function logic [5:0] table_index(logic [63:0] address, logic [5:0] shift);
      return 6'((address >> shift) & 64'd63);
    endfunction

    function int active_vault(logic [63:0] address);
      return int'(active_table[table_index(address, active_shift)]);
    endfunction

    function int shadow_vault(logic [63:0] address);
      return int'(shadow_table[table_index(address, shadow_shift)]);
    endfunction

    // Vaults that a lookup mixing the last two settings would give
    function string mixed_vaults(logic [63:0] address);
      return $sformatf("old table at the new shift gives %0d, new table at the old shift %0d",
                       previous_table[table_index(address, active_shift)],
                       active_table[table_index(address, previous_shift)]);
    endfunction

    // An address that the active table sends to the vault, or 0 with
    // found = 0 when no reachable entry holds it. The entry is drawn, or
    // with 'pick' at 0 or above the pick-th in index order, the last at most.
    function logic [63:0] address_for(int vault, logic [63:0] random_bits, output bit found, input int pick = -1);
      int candidates [$];
      int entry;
      logic [63:0] address;
      for (int index = 0; index < 64; index++) begin
        bit reachable;
        reachable = 1'b1;
        for (int bit_number = 0; bit_number < 6; bit_number++)
          if (index[bit_number] && int'(active_shift) + bit_number > 63)
            reachable = 1'b0;
        if (reachable && int'(active_table[index]) == vault)
          candidates.push_back(index);
      end
      found = candidates.size() > 0;
      if (!found)
        return '0;
      if (pick < 0)
        entry = candidates[random_bits[63:32] % candidates.size()];
      else
        entry = candidates[pick < candidates.size() ? pick : candidates.size() - 1];
      address = random_bits;
      for (int bit_number = 0; bit_number < 6; bit_number++)
        if (int'(active_shift) + bit_number <= 63)
          address[int'(active_shift) + bit_number] = entry[bit_number];
      return address;
    endfunction

    static function bit is_mapped(logic [11:0] byte_address);
      logic [11:0] address;
      address = {byte_address[11:2], 2'b00};
      if (address == ADDRESS_INTERLEAVE_SHIFT || address == ADDRESS_COMMIT ||
          address == ADDRESS_STARVE_THRESHOLD || address == ADDRESS_WEIGHT_WINDOW ||
          address == ADDRESS_LFSR_SEED)
        return 1'b1;
      if (address >= ADDRESS_LINK_FLITS && address <= ADDRESS_LINK_FLITS + 12'h00C)
        return 1'b1;
      if (address >= ADDRESS_INTERLEAVE && address <= ADDRESS_INTERLEAVE + 12'h0FC)
        return 1'b1;
      return 1'b0;
    endfunction

    static function logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe,
                                       logic [31:0] mask);
      logic [31:0] lanes;
      lanes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      return ((old_value & ~lanes) | (data & lanes)) & mask;
    endfunction

    // Returns 1 when the write commits the interleave settings
    function bit write(logic [11:0] byte_address, logic [31:0] data, logic [3:0] strobe,
                       output logic [1:0] response);
      logic [11:0] address;
      logic [31:0] merged;
      int          entry;
      address  = {byte_address[11:2], 2'b00};
      response = is_mapped(address) ? RESPONSE_OKAY : RESPONSE_SLVERR;
      case (address)
        ADDRESS_INTERLEAVE_SHIFT: begin
          merged       = merge(32'(shadow_shift), data, strobe, MASK_INTERLEAVE_SHIFT);
          shadow_shift = merged[5:0];
        end
        ADDRESS_COMMIT:
          return strobe[0] && data[0];
        ADDRESS_STARVE_THRESHOLD: begin
          merged           = merge(32'(starve_threshold), data, strobe, MASK_STARVE_THRESHOLD);
          starve_threshold = merged[7:0];
        end
        ADDRESS_WEIGHT_WINDOW: begin
          merged        = merge(32'(weight_window), data, strobe, MASK_WEIGHT_WINDOW);
          weight_window = merged[15:0];
        end
        ADDRESS_LFSR_SEED: begin
          merged    = merge(32'(lfsr_seed), data, strobe, MASK_LFSR_SEED);
          lfsr_seed = merged[15:0];
        end
        default:
          if (address >= ADDRESS_INTERLEAVE && address <= ADDRESS_INTERLEAVE + 12'h0FC) begin
            entry               = int'((address - ADDRESS_INTERLEAVE) >> 2);
            merged              = merge(32'(shadow_table[entry]), data, strobe, MASK_INTERLEAVE);
            shadow_table[entry] = merged[3:0];
          end
      endcase
      return 1'b0;
    endfunction

    // Expected read data; LINK_FLITS takes the bench's counts
    function logic [31:0] read(logic [11:0] byte_address, logic [31:0] link_flits [LINKS],
                               output logic [1:0] response);
      logic [11:0] address;
      address  = {byte_address[11:2], 2'b00};
      response = is_mapped(address) ? RESPONSE_OKAY : RESPONSE_SLVERR;
      case (address)
        ADDRESS_INTERLEAVE_SHIFT: return 32'(shadow_shift);
        ADDRESS_STARVE_THRESHOLD: return 32'(starve_threshold);
        ADDRESS_WEIGHT_WINDOW:    return 32'(weight_window);
        ADDRESS_LFSR_SEED:        return 32'(lfsr_seed);
        default: begin
          if (address >= ADDRESS_LINK_FLITS && address <= ADDRESS_LINK_FLITS + 12'h00C)
            return link_flits[(address - ADDRESS_LINK_FLITS) >> 2];
          if (address >= ADDRESS_INTERLEAVE && address <= ADDRESS_INTERLEAVE + 12'h0FC)
            return 32'(shadow_table[(address - ADDRESS_INTERLEAVE) >> 2]);
          return '0;
        end
      endcase
    endfunction

  endclass

  // ==========================================================================
  // Request scoreboard, per link and vault
  // ==========================================================================

  // A request leaves its link port with a known vault, or, near a commit, with
  // one of the vaults of the mappings active while it waits, and then with no
  // order against the other requests of its link.
  class request_scoreboard;

    typedef struct {
      logic [127:0] flit;
      int           vault;
      logic [15:0]  allowed;
      bit           definite;
      int           epoch;
      longint       accepted;
    } request_entry;

    request_entry  pending [LINKS][longint];
    longint        last_definite [string];
    int            latency [LINKS][VAULTS];
    register_model registers;

    function new(register_model model);
      registers = model;
      for (int link = 0; link < LINKS; link++)
        for (int vault = 0; vault < VAULTS; vault++)
          latency[link][vault] = -1;
    endfunction

    function void accept(int link, logic [127:0] flit, longint cycle, int vault, int other_vault,
                         bit definite, int epoch);
      request_entry entry;
      entry.flit          = flit;
      entry.flit[127:126] = link[1:0];
      entry.vault         = vault;
      entry.allowed       = (16'(1) << vault) | (16'(1) << other_vault);
      entry.definite      = definite;
      entry.epoch         = epoch;
      entry.accepted      = cycle;
      pending[link][longint'(flit[123:100])] = entry;
    endfunction

    // A request still on its way when a commit starts may have been steered
    // before or after it; its link ingress can hold it past the commit.
    function void open_commit();
      for (int link = 0; link < LINKS; link++)
        foreach (pending[link][serial]) begin
          pending[link][serial].allowed  |= 16'(1) << registers.shadow_vault(pending[link][serial].flit[63:0]);
          pending[link][serial].definite  = 1'b0;
        end
    endfunction

    // Requests accepted from the cycle where the commit's cfg_bvalid rose
    function void close_commit(longint since, int epoch);
      for (int link = 0; link < LINKS; link++)
        foreach (pending[link][serial])
          if (pending[link][serial].accepted >= since) begin
            pending[link][serial].vault    = registers.active_vault(pending[link][serial].flit[63:0]);
            pending[link][serial].allowed  = 16'(1) << pending[link][serial].vault;
            pending[link][serial].definite = 1'b1;
            pending[link][serial].epoch    = epoch;
          end
    endfunction

    function string arrive(int vault, logic [127:0] flit, longint presented);
      int     link;
      longint serial;
      string  key;
      request_entry entry;
      link     = int'(flit[125:124]);
      serial = longint'(flit[123:100]);
      if (!pending[link].exists(serial))
        return $sformatf("vault %0d: request %0d of link %0d was never sent, or was already delivered or dropped (flit %h)",
                         vault, serial, link, flit);
      entry = pending[link][serial];
      if (flit !== entry.flit) begin
        pending[link].delete(serial);
        return $sformatf("vault %0d: request %0d of link %0d is %h, expected %h (link field %0d expected)",
                         vault, serial, link, flit, entry.flit, link);
      end
      if (!entry.allowed[vault]) begin
        pending[link].delete(serial);
        return $sformatf("vault %0d: request %0d of link %0d (address %h, accepted in cycle %0d) belongs at vault %0d%s; %s",
                         vault, serial, link, flit[63:0], entry.accepted, entry.vault,
                         entry.definite ? "" : $sformatf(" (vaults %b)", entry.allowed),
                         registers.mixed_vaults(flit[63:0]));
      end
      if (entry.definite) begin
        key = $sformatf("%0d.%0d.%0d", link, vault, entry.epoch);
        if (last_definite.exists(key) && last_definite[key] > serial)
          return $sformatf("vault %0d: request %0d of link %0d arrived after request %0d of the same link",
                           vault, serial, link, last_definite[key]);
        last_definite[key] = serial;
      end
      latency[link][vault] = int'(presented - entry.accepted);
      pending[link].delete(serial);
      return "";
    endfunction

    function int outstanding();
      int count;
      count = 0;
      for (int link = 0; link < LINKS; link++)
        count += pending[link].size();
      return count;
    endfunction

    function string first_outstanding();
      for (int link = 0; link < LINKS; link++)
        foreach (pending[link][serial])
          return $sformatf("request %0d of link %0d to vault %0d, accepted in cycle %0d",
                           serial, link, pending[link][serial].vault, pending[link][serial].accepted);
      return "none";
    endfunction

    function void flush();
      for (int link = 0; link < LINKS; link++)
        pending[link].delete();
    endfunction

  endclass

  // ==========================================================================
  // Response scoreboard, per vault and link
  // ==========================================================================

  class response_scoreboard;

    typedef struct {
      logic [127:0] flit;
      longint       accepted;
    } response_entry;

    response_entry pending [VAULTS][LINKS][$];
    int            latency [VAULTS][LINKS];

    function new();
      for (int vault = 0; vault < VAULTS; vault++)
        for (int link = 0; link < LINKS; link++)
          latency[vault][link] = -1;
    endfunction

    function void accept(int vault, logic [127:0] flit, longint cycle);
      response_entry entry;
      entry.flit     = flit;
      entry.accepted = cycle;
      pending[vault][int'(flit[127:126])].push_back(entry);
    endfunction

    function string arrive(int link, logic [127:0] flit, longint presented);
      int vault;
      vault = int'(flit[125:122]);
      if (int'(flit[127:126]) != link)
        return $sformatf("link %0d: response %h carries link field %0d", link, flit, flit[127:126]);
      if (pending[vault][link].size() == 0)
        return $sformatf("link %0d: response %h from vault %0d was never sent, or was already delivered or dropped",
                         link, flit, vault);
      if (flit !== pending[vault][link][0].flit) begin
        foreach (pending[vault][link][position])
          if (flit === pending[vault][link][position].flit)
            return $sformatf("link %0d: response %0d of vault %0d overtook response %0d of the same vault",
                             link, flit[121:98], vault, pending[vault][link][0].flit[121:98]);
        return $sformatf("link %0d: response %h, expected %h from vault %0d", link, flit,
                         pending[vault][link][0].flit, vault);
      end
      latency[vault][link] = int'(presented - pending[vault][link][0].accepted);
      void'(pending[vault][link].pop_front());
      return "";
    endfunction

    function int outstanding();
      int count;
      count = 0;
      for (int vault = 0; vault < VAULTS; vault++)
        for (int link = 0; link < LINKS; link++)
          count += pending[vault][link].size();
      return count;
    endfunction

    function string first_outstanding();
      for (int vault = 0; vault < VAULTS; vault++)
        for (int link = 0; link < LINKS; link++)
          if (pending[vault][link].size() > 0)
            return $sformatf("response %0d of vault %0d to link %0d, accepted in cycle %0d",
                             pending[vault][link][0].flit[121:98], vault, link, pending[vault][link][0].accepted);
      return "none";
    endfunction

    function void flush();
      for (int vault = 0; vault < VAULTS; vault++)
        for (int link = 0; link < LINKS; link++)
          pending[vault][link].delete();
    endfunction

  endclass

endpackage
