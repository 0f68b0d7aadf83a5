// ============================================================================
// mc_ref_model.sv        Transaction-level reference model of the map cache
// ============================================================================

package mc_ref_model_pkg;

  // --------------------------------------------------------------------------
  // Words and codes
  // --------------------------------------------------------------------------

  localparam bit [2:0] STATUS_HIT         = 3'd0;
  localparam bit [2:0] STATUS_FILLED      = 3'd1;
  localparam bit [2:0] STATUS_BUS_ERROR   = 3'd2;
  localparam bit [2:0] STATUS_RANGE_ERROR = 3'd3;

  localparam bit [1:0] RESP_OKAY   = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;
  localparam bit [1:0] RESP_DECERR = 2'd3;

  localparam int SETS = 128;
  localparam int WAYS = 8;

  typedef enum bit [2:0] {
    EXPECT_ANY,
    EXPECT_HIT,
    EXPECT_FILLED,
    EXPECT_BUS_ERROR
  } expect_t;

  // One request as a port driver holds it. gap is the number of idle cycles
  // before it is offered; a nonzero trigger holds it until the request with
  // that id has been accepted, plus delay cycles.
  typedef struct packed {
    bit        update;
    bit [3:0]  function_id;
    bit [31:0] lpn;
    bit [31:0] ppa;
    expect_t   expected;
    bit [15:0] gap;
    bit [31:0] trigger;
    bit [15:0] delay;
    bit [31:0] id;
  } request_t;

  typedef struct packed {
    bit [3:0]  status_mask;
    bit [31:0] ppa;
  } outcome_t;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam bit [11:0] REG_CTRL            = 12'h000;
  localparam bit [11:0] REG_STATUS          = 12'h004;
  localparam bit [11:0] REG_EVENT           = 12'h008;
  localparam bit [11:0] REG_AT_QUOTA        = 12'h00C;
  localparam bit [11:0] REG_HIT_COUNT       = 12'h010;
  localparam bit [11:0] REG_MISS_COUNT      = 12'h014;
  localparam bit [11:0] REG_EVICT_COUNT     = 12'h018;
  localparam bit [11:0] REG_WRITEBACK_COUNT = 12'h01C;

  localparam int CTRL_ENABLE     = 0;
  localparam int CTRL_FLUSH      = 1;
  localparam int CTRL_INVALIDATE = 2;
  localparam int CTRL_EVICT      = 3;

  localparam int STATUS_INIT_DONE  = 0;
  localparam int STATUS_FLUSH_BUSY = 1;
  localparam int STATUS_INVAL_BUSY = 2;
  localparam int STATUS_EVICT_BUSY = 3;

  localparam int EVENT_READ_ERROR  = 0;
  localparam int EVENT_WRITE_ERROR = 1;
  localparam int EVENT_WAY_WAIT    = 2;
  localparam int EVENT_QUOTA_EVICT = 3;

  function automatic bit [11:0] reg_function_enable(int f);
    return 12'h100 + 12'(16 * f);
  endfunction

  function automatic bit [11:0] reg_quota(int f);
    return 12'h104 + 12'(16 * f);
  endfunction

  function automatic bit [11:0] reg_table_base(int f);
    return 12'h108 + 12'(16 * f);
  endfunction

  function automatic bit [11:0] reg_lpn_limit(int f);
    return 12'h10C + 12'(16 * f);
  endfunction

  function automatic bit [11:0] reg_occupancy(int f);
    return 12'h200 + 12'(4 * f);
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // xorshift64*, so that both simulators draw the same stimulus
  class mc_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // DRAM contents
  // --------------------------------------------------------------------------

  // Lines never written hold a fixed function of their address.
  bit [63:0] dram_lines [bit [39:0]];

  function automatic bit [63:0] dram_initial(bit [39:0] address);
    bit [63:0] value;
    value = {24'h5A_C3E1, address} * 64'hBF58_476D_1CE4_E5B9;
    value = value ^ (value >> 31);
    value = value * 64'h94D0_49BB_1331_11EB;
    value = value ^ (value >> 29);
    return value;
  endfunction

  function automatic bit [63:0] dram_read(bit [39:0] address);
    if (dram_lines.exists(address))
      return dram_lines[address];
    return dram_initial(address);
  endfunction

  function automatic void dram_write(bit [39:0] address, bit [63:0] data);
    dram_lines[address] = data;
  endfunction

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  class mc_ref_model;

    // Register file
    bit        cache_enable;
    bit [15:0] function_enable;
    bit [10:0] quota       [16];
    bit [27:0] table_base  [16];
    bit [31:0] lpn_limit   [16];

    // Map contents written by updates since the last reset, by {function, LPN[31:1]}
    bit [63:0] written [bit [35:0]];

    // Cache shadow. It follows the cache exactly while requests are
    // serialized; shadow_exact is cleared by a test that overlaps misses.
    bit        shadow_exact;
    bit        way_valid  [SETS][WAYS];
    bit [3:0]  way_owner  [SETS][WAYS];
    bit [30:0] way_line   [SETS][WAYS];
    bit [2:0]  way_rank   [SETS][WAYS];
    bit        way_dirty  [SETS][WAYS];
    int        occupancy  [16];
    int        shadow_writebacks;
    int        shadow_evictions;

    // Lines seen hit or filled since the last reset
    bit        installed [bit [35:0]];
    int        installed_in_set      [SETS];
    int        installed_by_function [16];
    bit        valid_count_known;

    // Responses since the last reset
    int        hit_responses;
    int        miss_responses;
    int        range_responses;

    // Revision. In A1 a miss of functions 1 to 15 never replaces a valid
    // line of function 0, and EVENT.QUOTA_EVICT is set by installs.
    bit        rev_a1;
    bit        firmware_rule = 1'b1;
    int        firmware_sets [$];
    bit        quota_evict_event;
    bit        quota_evict_known;

    function new();
      reset_registers();
      reset_cache();
    endfunction

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    function void reset_registers();
      cache_enable    = 1'b0;
      function_enable = '0;
      for (int f = 0; f < 16; f++) begin
        quota[f]      = 11'd1024;
        table_base[f] = '0;
        lpn_limit[f]  = '0;
      end
    endfunction

    // A reset drops every line, dirty ones too, so the map reverts to DRAM.
    function void reset_cache();
      written.delete();
      installed.delete();
      for (int s = 0; s < SETS; s++) begin
        installed_in_set[s] = 0;
        for (int w = 0; w < WAYS; w++) begin
          way_valid[s][w] = 1'b0;
          way_owner[s][w] = '0;
          way_line[s][w]  = '0;
          way_rank[s][w]  = 3'(w);
          way_dirty[s][w] = 1'b0;
        end
      end
      for (int f = 0; f < 16; f++) begin
        occupancy[f]             = 0;
        installed_by_function[f] = 0;
      end
      shadow_exact      = 1'b1;
      valid_count_known = 1'b1;
      shadow_writebacks = 0;
      shadow_evictions  = 0;
      quota_evict_event = 1'b0;
      quota_evict_known = 1'b1;
      firmware_sets.delete();
      hit_responses     = 0;
      miss_responses    = 0;
      range_responses   = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function void write_register(bit [11:0] address, bit [31:0] data);
      int f;
      if (address == REG_CTRL) begin
        cache_enable = data[CTRL_ENABLE];
        if (data[CTRL_FLUSH])
          flush();
        if (data[CTRL_INVALIDATE] && !function_enable[data[7:4]])
          invalidate(int'(data[7:4]));
        if (data[CTRL_EVICT])
          evict(int'(data[7:4]), int'(data[14:8]));
      end else if (address == REG_EVENT) begin
        if (data[EVENT_QUOTA_EVICT])
          quota_evict_event = 1'b0;
      end else if (address >= 12'h100 && address < 12'h200) begin
        f = int'(address[7:4]);
        case (address[3:0])
          4'h0: function_enable[f] = data[0];
          4'h4: begin
            quota[f] = data[10:0];
            if (rev_a1 && !shadow_exact && data[10:0] < 11'd1024)
              quota_evict_known = 1'b0;
          end
          4'h8: table_base[f]      = data[27:0];
          4'hC: lpn_limit[f]       = data;
          default: ;
        endcase
      end
    endfunction

    function bit [15:0] at_quota_bits();
      bit [15:0] bits;
      for (int f = 0; f < 16; f++)
        bits[f] = occupancy[f] >= int'(quota[f]);
      return bits;
    endfunction

    // ------------------------------------------------------------------------
    // Addresses
    // ------------------------------------------------------------------------

    function bit [39:0] line_address(bit [3:0] f, bit [31:0] lpn);
      return {table_base[f], 12'h000} + {5'd0, lpn[31:1], 3'b000};
    endfunction

    function bit [35:0] line_key(bit [3:0] f, bit [31:0] lpn);
      return {f, 1'b0, lpn[31:1]};
    endfunction

    function bit range_error(bit [3:0] f, bit [31:0] lpn);
      return !cache_enable || !function_enable[f] || lpn >= lpn_limit[f];
    endfunction

    function bit [63:0] current_line(bit [3:0] f, bit [31:0] lpn);
      bit [35:0] key;
      key = line_key(f, lpn);
      if (written.exists(key))
        return written[key];
      return dram_read(line_address(f, lpn));
    endfunction

    function bit [31:0] current_ppa(bit [3:0] f, bit [31:0] lpn);
      bit [63:0] line;
      line = current_line(f, lpn);
      return lpn[0] ? line[63:32] : line[31:0];
    endfunction

    // ------------------------------------------------------------------------
    // Requests, in handshake order
    // ------------------------------------------------------------------------

    function outcome_t apply(request_t request, output string complaint);
      outcome_t  outcome;
      bit [63:0] line;
      bit [3:0]  f;
      bit        hit;
      complaint = "";
      f = request.function_id;

      if (range_error(f, request.lpn)) begin
        outcome.status_mask = 4'b1000;
        outcome.ppa         = '0;
        return outcome;
      end

      if (request.expected == EXPECT_BUS_ERROR) begin
        outcome.status_mask = 4'b0100;
        outcome.ppa         = '0;
        return outcome;
      end

      // A miss that the shadow does not follow may set QUOTA_EVICT when its
      // function's quota is below the cache size.
      if (rev_a1 && !shadow_exact && quota[f] < 11'd1024)
        quota_evict_known = 1'b0;

      line = current_line(f, request.lpn);
      outcome.ppa = request.lpn[0] ? line[63:32] : line[31:0];
      if (request.update) begin
        if (request.lpn[0])
          line[63:32] = request.ppa;
        else
          line[31:0] = request.ppa;
        written[line_key(f, request.lpn)] = line;
      end

      case (request.expected)
        EXPECT_HIT:    outcome.status_mask = 4'b0001;
        EXPECT_FILLED: outcome.status_mask = 4'b0010;
        default:       outcome.status_mask = 4'b0011;
      endcase

      if (shadow_exact) begin
        hit = shadow_access(request.update, f, request.lpn);
        if ((outcome.status_mask & (hit ? 4'b0001 : 4'b0010)) == 0)
          complaint = $sformatf("the test expects %s but the shadow gives a %s",
                                request.expected.name(), hit ? "hit" : "miss");
        outcome.status_mask = hit ? 4'b0001 : 4'b0010;
      end
      return outcome;
    endfunction

    function void note_response(bit [3:0] f, bit [31:0] lpn, bit [2:0] status);
      bit [35:0] key;
      key = line_key(f, lpn);
      case (status)
        STATUS_HIT:         hit_responses++;
        STATUS_FILLED:      miss_responses++;
        STATUS_BUS_ERROR:   miss_responses++;
        STATUS_RANGE_ERROR: range_responses++;
        default: ;
      endcase
      if (status <= STATUS_FILLED && !installed.exists(key)) begin
        installed[key] = 1'b1;
        installed_in_set[lpn[7:1]]++;
        installed_by_function[f]++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Cache shadow
    // ------------------------------------------------------------------------

    function void make_youngest(int s, int w);
      bit [2:0] old_rank;
      old_rank = way_rank[s][w];
      for (int v = 0; v < WAYS; v++)
        if (way_rank[s][v] < old_rank)
          way_rank[s][v]++;
      way_rank[s][w] = 3'd0;
    endfunction

    function int oldest_of(int s, bit [7:0] candidates);
      int best;
      best = -1;
      for (int w = 0; w < WAYS; w++)
        if (candidates[w] && (best < 0 || way_rank[s][w] > way_rank[s][best]))
          best = w;
      return best;
    endfunction

    // -1 when no way is eligible, which happens only in A1
    function int choose_victim(int s, bit [3:0] f);
      bit [7:0] over;
      bit [7:0] own;
      bit [7:0] eligible;
      for (int w = 0; w < WAYS; w++)
        if (!way_valid[s][w])
          return w;
      for (int w = 0; w < WAYS; w++) begin
        eligible[w] = !(rev_a1 && f != 4'd0 && way_owner[s][w] == 4'd0);
        over[w]     = eligible[w] && occupancy[way_owner[s][w]] > int'(quota[way_owner[s][w]]);
        own[w]      = eligible[w] && way_owner[s][w] == f;
      end
      if (eligible == 0)
        return -1;
      if (over != 0)
        return oldest_of(s, over);
      if (own != 0)
        return oldest_of(s, own);
      return oldest_of(s, eligible);
    endfunction

    function int find_way(bit [3:0] f, bit [31:0] lpn);
      int s;
      s = int'(lpn[7:1]);
      for (int w = 0; w < WAYS; w++)
        if (way_valid[s][w] && way_owner[s][w] == f && way_line[s][w] == lpn[31:1])
          return w;
      return -1;
    endfunction

    function bit shadow_access(bit update, bit [3:0] f, bit [31:0] lpn);
      int s;
      int w;
      s = int'(lpn[7:1]);
      w = find_way(f, lpn);
      if (w >= 0) begin
        make_youngest(s, w);
        if (update)
          way_dirty[s][w] = 1'b1;
        return 1'b1;
      end

      // A miss that waits for a way in A1 is followed only when the bench
      // plays the firmware rule, which evicts function 0 from the set.
      w = choose_victim(s, f);
      if (w < 0 && !firmware_rule) begin
        shadow_exact = 1'b0;
        return 1'b0;
      end
      if (w < 0) begin
        evict(0, s);
        firmware_sets.push_back(s);
        w = choose_victim(s, f);
      end
      if (rev_a1 && way_valid[s][w] && way_owner[s][w] != f && occupancy[f] >= int'(quota[f]))
        quota_evict_event = 1'b1;
      if (way_valid[s][w]) begin
        occupancy[way_owner[s][w]]--;
        shadow_evictions++;
        if (way_dirty[s][w])
          shadow_writebacks++;
      end
      occupancy[f]++;
      way_valid[s][w] = 1'b1;
      way_owner[s][w] = f;
      way_line[s][w]  = lpn[31:1];
      way_dirty[s][w] = update;
      make_youngest(s, w);
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Maintenance
    // ------------------------------------------------------------------------

    function void flush();
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++)
          if (way_valid[s][w] && way_dirty[s][w]) begin
            way_dirty[s][w] = 1'b0;
            shadow_writebacks++;
          end
    endfunction

    // The shadow evicts at victim choice. An invalidation that drops a line
    // while a miss holds its way as the victim leaves the later install with
    // an invalid way, which is no eviction and no writeback.
    function void victim_dropped(bit dirty);
      shadow_evictions--;
      if (dirty)
        shadow_writebacks--;
    endfunction

    // Dirty lines of the function are dropped, so its map reverts to DRAM.
    function void invalidate(int f);
      bit [35:0] keys [$];
      foreach (written[key])
        if (key[35:32] == 4'(f))
          keys.push_back(key);
      foreach (keys[i])
        written.delete(keys[i]);
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++)
          if (way_valid[s][w] && way_owner[s][w] == 4'(f)) begin
            way_valid[s][w] = 1'b0;
            way_dirty[s][w] = 1'b0;
          end
      occupancy[f]      = 0;
      valid_count_known = 1'b0;
    endfunction

    // Lines of the function in one set are written back and dropped, so its
    // map is kept. The shadow holds no pending ways, so every line goes.
    function void evict(int f, int s);
      for (int w = 0; w < WAYS; w++)
        if (way_valid[s][w] && way_owner[s][w] == 4'(f)) begin
          if (way_dirty[s][w])
            shadow_writebacks++;
          way_valid[s][w] = 1'b0;
          way_dirty[s][w] = 1'b0;
          occupancy[f]--;
        end
      valid_count_known = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Figures for the end-of-run checks
    // ------------------------------------------------------------------------

    // EVENT bits whose value the model cannot tell
    function bit [31:0] event_unknown();
      return rev_a1 && !quota_evict_known ? 32'h1 << EVENT_QUOTA_EVICT : 32'h0;
    endfunction

    // Valid lines in the cache, or -1 where the model does not know them.
    // Without an invalidation a set holds min(8, lines installed in it),
    // because a valid line is replaced only when no way is free.
    function int valid_lines();
      int total;
      total = 0;
      if (shadow_exact) begin
        for (int s = 0; s < SETS; s++)
          for (int w = 0; w < WAYS; w++)
            total += way_valid[s][w];
        return total;
      end
      if (!valid_count_known)
        return -1;
      for (int s = 0; s < SETS; s++)
        total += installed_in_set[s] < WAYS ? installed_in_set[s] : WAYS;
      return total;
    endfunction

    // Number of map lines whose DRAM copy differs from the model
    function int dram_mismatches(ref string first);
      int        count;
      bit [39:0] address;
      bit [63:0] line;
      count = 0;
      first = "";
      foreach (written[key]) begin
        address = line_address(key[35:32], {key[30:0], 1'b0});
        line    = dram_read(address);
        if (line != written[key]) begin
          if (count == 0)
            first = $sformatf("function %0d LPN %h: DRAM %h, model %h",
                              key[35:32], {key[30:0], 1'b0}, line, written[key]);
          count++;
        end
      end
      return count;
    endfunction

  endclass

endpackage
