// ============================================================================
// mc_lookup.sv
// Five-stage tag lookup pipeline with forwarding
// ============================================================================

module mc_lookup #(
  parameter int MSHR_ENTRIES = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // configuration
  input  logic                    cache_enable,
  input  logic [15:0]             func_enable,
  input  logic [511:0]            func_lpn_limit,

  // stage I sources
  input  logic [3:0]              port_grant,
  input  logic [3:0]              port_valid,
  input  logic [287:0]            port_request,
  input  logic [287:0]            replay_head,
  input  logic                    slot_valid,
  input  logic [6:0]              slot_kind,
  input  logic [1:0]              slot_port,
  input  logic [4:0]              slot_index,
  input  logic [6:0]              slot_set,
  input  logic [2:0]              slot_way,
  input  logic                    slot_way_valid,
  input  logic [3:0]              slot_function,
  input  logic [30:0]             slot_line,

  // initialization
  input  logic                    init_busy,
  input  logic [7:0]              init_row,

  // tag banks
  output logic [3:0]              tag_p0_enable,
  output logic [3:0]              tag_p0_write,
  output logic [7:0]              tag_p0_addr,
  output logic [31:0]             tag_p0_wdata,
  input  logic [127:0]            tag_p0_rdata,
  output logic                    tag_p1_enable,
  output logic [7:0]              tag_p1_addr,
  input  logic [127:0]            tag_p1_rdata,

  // age bank
  output logic                    age_p0_enable,
  output logic [7:0]              age_p0_addr,
  output logic [31:0]             age_p0_wdata,
  output logic                    age_p1_enable,
  output logic [7:0]              age_p1_addr,
  input  logic [31:0]             age_p1_rdata,

  // entry banks
  output logic [3:0]              ent_p0_enable,
  output logic [8:0]              ent_p0_addr,
  output logic [31:0]             ent_p0_wdata_even,
  output logic [31:0]             ent_p0_wdata_odd,
  output logic [3:0]              ent_p1_enable,
  output logic [8:0]              ent_p1_addr,
  input  logic [127:0]            ent_p1_rdata,

  // miss tracking
  output logic [3:0]              mshr_r_function,
  output logic [30:0]             mshr_r_line,
  input  logic [MSHR_ENTRIES-1:0] mshr_r_match,
  output logic [6:0]              mshr_c_set,
  output logic [4:0]              mshr_c_index,
  input  logic [7:0]              mshr_c_pending,
  input  logic [MSHR_ENTRIES-1:0] mshr_entry_valid,
  input  logic [MSHR_ENTRIES-1:0] mshr_entry_full,
  input  logic                    mshr_free_any,
  input  logic [4:0]              mshr_free_index,
  input  logic [155:0]            mshr_c_slot_data,
  input  logic [3:0]              mshr_c_slot_valid,
  input  logic [63:0]             mshr_c_fill_data,
  input  logic                    mshr_c_waiting,
  output logic                    mshr_allocate,
  output logic [3:0]              mshr_alloc_function,
  output logic [30:0]             mshr_alloc_line,
  output logic [7:0]              mshr_alloc_way,
  output logic [3:0]              mshr_alloc_wb_wait,
  output logic                    mshr_merge,
  output logic [4:0]              mshr_merge_index,
  output logic [38:0]             mshr_slot_in,
  output logic                    mshr_retry_done,
  output logic [7:0]              mshr_retry_way,
  output logic                    mshr_retire,
  output logic                    mshr_set_event,
  output logic [6:0]              mshr_event_set,

  // victim choice
  output logic [7:0]              victim_way_valid,
  output logic [31:0]             victim_way_owner,
  output logic [23:0]             victim_way_rank,
  output logic [7:0]              victim_way_pending,
  output logic [3:0]              victim_function,
  output logic                    victim_allocate,
  output logic                    victim_install,
  output logic                    victim_restore,
  output logic [7:0]              victim_held_way,
  output logic                    victim_release,
  input  logic [7:0]              victim_chosen_way,

  // ports
  input  logic [11:0]             parked_valid,
  input  logic [419:0]            parked_line,
  output logic [3:0]              park_push,
  output logic [71:0]             park_request,
  output logic [3:0]              replay_pop,
  output logic [3:0]              hit_valid,
  output logic [37:0]             hit_response,
  output logic [3:0]              fill_response_valid,
  output logic [37:0]             fill_response,

  // issue
  output logic                    issue_park,
  output logic [1:0]              issue_park_port,
  output logic                    issue_replay_done,
  output logic                    issue_replay_repark,
  output logic                    issue_retire,
  output logic                    issue_reserve_release,
  output logic                    issue_install_pass,
  output logic                    staging_busy,

  // writeback buffer
  output logic [3:0]              wb_c_function,
  output logic [30:0]             wb_c_line,
  input  logic [3:0]              wb_c_match,
  input  logic [7:0]              wb_c_flush_pending,
  input  logic [1:0]              wb_free_index,
  output logic                    wb_allocate,
  output logic                    wb_flush,
  output logic [3:0]              wb_function,
  output logic [30:0]             wb_line,
  output logic [2:0]              wb_way,
  output logic                    wb_data_valid,
  output logic [1:0]              wb_data_index,
  output logic [63:0]             wb_data,

  // counter pulses
  output logic                    count_hit,
  output logic                    count_miss
);

  localparam int          N         = MSHR_ENTRIES;
  localparam logic [31:0] AGE_RESET = 32'h00FA_C688;

  localparam int KIND_REPLAY  = 0;
  localparam int KIND_INSTALL = 1;
  localparam int KIND_ERROR   = 2;
  localparam int KIND_RETRY   = 3;
  localparam int KIND_FLUSH   = 4;
  localparam int KIND_INVAL   = 5;
  localparam int KIND_EVICT   = 6;

  localparam logic [2:0] STATUS_HIT    = 3'd0;
  localparam logic [2:0] STATUS_FILLED = 3'd1;
  localparam logic [2:0] STATUS_BUS    = 3'd2;
  localparam logic [2:0] STATUS_RANGE  = 3'd3;

  // ==========================================================================
  // Stage I
  // ==========================================================================

  logic [3:0]  accept;
  logic        i_accept;
  logic        i_valid;
  logic        i_read;
  logic [1:0]  i_port;
  logic [71:0] i_port_request;
  logic [71:0] i_replay_request;
  logic [71:0] i_request;
  logic [6:0]  i_set;

  assign accept   = port_valid & port_grant;
  assign i_accept = |accept;
  assign i_valid  = i_accept || slot_valid;
  assign i_read   = |port_grant || slot_valid;

  always_comb begin
    i_port         = 2'd0;
    i_port_request = 72'd0;
    for (int p = 0; p < 4; p++)
      if (port_grant[p]) begin
        i_port         = 2'(p);
        i_port_request = port_request[72*p +: 72];
      end
  end

  always_comb begin
    i_replay_request = 72'd0;
    for (int p = 0; p < 4; p++)
      if (slot_port == 2'(p))
        i_replay_request = replay_head[72*p +: 72];
  end

  // The registered grant, not the port's valid, steers the request word.
  // A grant whose valid fell leaves stage R empty anyway.
  assign i_request = |port_grant ? i_port_request : i_replay_request;
  assign i_set     = |port_grant ? i_port_request[39:33] : slot_set;

  // ==========================================================================
  // Stage R
  // ==========================================================================

  logic        r_valid;
  logic        r_request;
  logic        r_replay;
  logic        r_install;
  logic        r_error;
  logic        r_retry;
  logic        r_flush;
  logic        r_inval;
  logic        r_evict;
  logic [1:0]  r_port;
  logic        r_update;
  logic [2:0]  r_tag;
  logic [3:0]  r_function;
  logic [31:0] r_lpn;
  logic [31:0] r_ppa;
  logic [4:0]  r_index;
  logic [2:0]  r_way;
  logic        r_way_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid   <= 1'b0;
      r_request <= 1'b0;
      r_replay  <= 1'b0;
      r_install <= 1'b0;
      r_error   <= 1'b0;
      r_retry   <= 1'b0;
      r_flush   <= 1'b0;
      r_inval   <= 1'b0;
      r_evict   <= 1'b0;
    end else begin
      r_valid   <= i_valid;
      r_request <= i_accept || (slot_valid && slot_kind[KIND_REPLAY]);
      r_replay  <= !i_accept && slot_valid && slot_kind[KIND_REPLAY];
      r_install <= !i_accept && slot_valid && slot_kind[KIND_INSTALL];
      r_error   <= !i_accept && slot_valid && slot_kind[KIND_ERROR];
      r_retry   <= !i_accept && slot_valid && slot_kind[KIND_RETRY];
      r_flush   <= !i_accept && slot_valid && slot_kind[KIND_FLUSH];
      r_inval   <= !i_accept && slot_valid && slot_kind[KIND_INVAL];
      r_evict   <= !i_accept && slot_valid && slot_kind[KIND_EVICT];
    end
  end

  always_ff @(posedge clk) begin
    if (|port_grant || slot_kind[KIND_REPLAY]) begin
      r_port     <= |port_grant ? i_port : slot_port;
      r_update   <= i_request[71];
      r_tag      <= i_request[70:68];
      r_function <= i_request[67:64];
      r_lpn      <= i_request[63:32];
      r_ppa      <= i_request[31:0];
    end else begin
      r_port     <= slot_port;
      r_update   <= 1'b0;
      r_tag      <= 3'd0;
      r_function <= slot_function;
      r_lpn      <= {slot_line, 1'b0};
      r_ppa      <= 32'd0;
    end
    r_index     <= slot_index;
    r_way       <= slot_way;
    r_way_valid <= slot_way_valid;
  end

  logic [6:0]  r_set;
  logic [30:0] r_line;

  assign r_set           = r_lpn[7:1];
  assign r_line          = r_lpn[31:1];
  assign mshr_r_function = r_function;
  assign mshr_r_line     = r_line;

  // range check
  logic [31:0] r_limit;
  logic        r_range_error;

  always_comb begin
    r_limit = 32'd0;
    for (int f = 0; f < 16; f++)
      if (r_function == 4'(f))
        r_limit = func_lpn_limit[32*f +: 32];
  end

  assign r_range_error = !cache_enable || !func_enable[r_function] || r_lpn >= r_limit;

  // parked lines
  logic [11:0] r_parked_match;

  always_comb begin
    for (int e = 0; e < 12; e++)
      r_parked_match[e] = parked_valid[e] && parked_line[35*e +: 35] == {r_function, r_line};
  end

  // ==========================================================================
  // Stage C registers
  // ==========================================================================

  logic        c_valid;
  logic        c_request;
  logic        c_replay;
  logic        c_install;
  logic        c_error;
  logic        c_retry;
  logic        c_flush;
  logic        c_inval;
  logic        c_evict;
  logic [1:0]  c_port;
  logic        c_update;
  logic [2:0]  c_tag;
  logic [3:0]  c_function;
  logic [31:0] c_lpn;
  logic [31:0] c_ppa;
  logic [4:0]  c_index;
  logic [2:0]  c_way;
  logic        c_way_valid;
  logic        c_range_error;
  logic [N-1:0] c_mshr_match;
  logic [11:0] c_parked_match;
  logic        c_prev_same_line;
  logic        c_forward_d;
  logic        c_forward_o;
  logic        c_forward_p;

  // stage D and O state seen from earlier stages
  logic        d_valid;
  logic [6:0]  d_set;
  logic        o_valid;
  logic [6:0]  o_set;
  logic        o_write;
  logic [8:0]  o_write_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid   <= 1'b0;
      c_request <= 1'b0;
      c_replay  <= 1'b0;
      c_install <= 1'b0;
      c_error   <= 1'b0;
      c_retry   <= 1'b0;
      c_flush   <= 1'b0;
      c_inval   <= 1'b0;
      c_evict   <= 1'b0;
    end else begin
      c_valid   <= r_valid;
      c_request <= r_valid && r_request;
      c_replay  <= r_valid && r_replay;
      c_install <= r_valid && r_install;
      c_error   <= r_valid && r_error;
      c_retry   <= r_valid && r_retry;
      c_flush   <= r_valid && r_flush;
      c_inval   <= r_valid && r_inval;
      c_evict   <= r_valid && r_evict;
    end
  end

  always_ff @(posedge clk) begin
    c_port           <= r_port;
    c_update         <= r_update;
    c_tag            <= r_tag;
    c_function       <= r_function;
    c_lpn            <= r_lpn;
    c_ppa            <= r_ppa;
    c_index          <= r_index;
    c_way            <= r_way;
    c_way_valid      <= r_way_valid;
    c_range_error    <= r_range_error;
    c_mshr_match     <= mshr_r_match;
    c_parked_match   <= r_parked_match;
    c_prev_same_line <= c_valid && c_request && c_function == r_function && c_lpn[31:1] == r_line;
    c_forward_d      <= c_valid && c_lpn[7:1] == r_set;
    c_forward_o      <= d_valid && d_set == r_set;
    c_forward_p      <= o_valid && o_set == r_set;
  end

  // capture of tag and age reads, straight from the macro pins
  logic [28:0] c_tag_raw [8];
  logic [31:0] c_age_raw;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      c_tag_raw[2*k]     <= tag_p0_rdata[32*k +: 29];
      c_tag_raw[2*k + 1] <= tag_p1_rdata[32*k +: 29];
    end
    c_age_raw <= age_p1_rdata;
  end

  // ==========================================================================
  // Stage C forwarding
  // ==========================================================================

  logic        d_age_write;
  logic [31:0] d_age_word;
  logic        o_age_write;
  logic [31:0] o_age_word;
  logic        p_age_write;
  logic [31:0] p_age_word;
  logic [7:0]  d_tag_write;
  logic [28:0] d_tag_word;
  logic [7:0]  o_tag_write;
  logic [28:0] o_tag_word;

  logic [31:0] c_age;
  logic [28:0] c_tag_word [8];

  always_comb begin
    if (c_forward_d && d_age_write)
      c_age = d_age_word;
    else if (c_forward_o && o_age_write)
      c_age = o_age_word;
    else if (c_forward_p && p_age_write)
      c_age = p_age_word;
    else
      c_age = c_age_raw;
  end

  always_comb begin
    for (int w = 0; w < 8; w++)
      if (c_forward_d && d_tag_write[w])
        c_tag_word[w] = d_tag_word;
      else if (c_forward_o && o_tag_write[w])
        c_tag_word[w] = o_tag_word;
      else
        c_tag_word[w] = c_tag_raw[w];
  end

  // ==========================================================================
  // Stage C compare and decision
  // ==========================================================================

  logic [6:0]  c_set;
  logic [30:0] c_line;
  logic [7:0]  c_tag_valid;
  logic [31:0] c_tag_owner;
  logic [7:0]  c_dirty;
  logic [2:0]  c_rank [8];
  logic [7:0]  c_hit_way;
  logic        c_hit;
  logic [2:0]  c_hit_index;

  assign c_set  = c_lpn[7:1];
  assign c_line = c_lpn[31:1];

  always_comb begin
    c_hit_index = 3'd0;
    for (int w = 0; w < 8; w++) begin
      c_tag_valid[w]        = c_tag_word[w][28];
      c_tag_owner[4*w +: 4] = c_tag_word[w][27:24];
      c_rank[w]             = c_age[3*w +: 3];
      c_hit_way[w]          = c_tag_word[w] == {1'b1, c_function, c_lpn[31:8]};
      if (c_hit_way[w])
        c_hit_index = 3'(w);
    end
  end

  assign c_dirty = c_age[31:24];
  assign c_hit   = |c_hit_way;

  // miss tracking match
  logic [4:0]   d_alloc_index;
  logic         d_allocated;
  logic         d_parked;
  logic [N-1:0] c_match;
  logic         c_match_any;
  logic         c_match_full;
  logic [4:0]   c_match_index;

  always_comb begin
    c_match       = c_mshr_match & mshr_entry_valid;
    c_match_index = 5'd0;
    for (int m = 0; m < N; m++)
      if (c_prev_same_line && d_allocated && d_alloc_index == 5'(m))
        c_match[m] = 1'b1;
    for (int m = 0; m < N; m++)
      if (c_match[m])
        c_match_index = 5'(m);
  end

  assign c_match_any  = |c_match;
  assign c_match_full = |(c_match & mshr_entry_full);

  // Park behind an older parked request of the same line, on any port. A
  // request of another line passes, so that a hit keeps its latency while a
  // request of its port waits for a miss entry.
  logic c_park_order;

  assign c_park_order = !c_replay && (|(c_parked_match & parked_valid) || (c_prev_same_line && d_parked));

  logic c_respond_range;
  logic c_lookup_hit;
  logic c_to_mshr;
  logic c_merge;
  logic c_alloc;
  logic c_park;

  assign c_respond_range = c_request && !c_park_order && c_range_error;
  assign c_lookup_hit    = c_request && !c_park_order && !c_range_error && c_hit;
  assign c_to_mshr       = c_request && !c_park_order && !c_range_error && !c_hit;
  assign c_merge         = c_to_mshr && c_match_any && !c_match_full;
  assign c_alloc         = c_to_mshr && !c_match_any && mshr_free_any;
  assign c_park          = c_request && (c_park_order || (c_to_mshr && (c_match_any ? c_match_full : !mshr_free_any)));

  // A retry can be issued twice for one entry when its set changes while the
  // first is in flight, so only a retry whose entry still waits takes a way.
  logic c_retry_live;

  assign c_retry_live = c_retry && mshr_c_waiting;

  // line held by the operation's own way (install, error, flush, invalidation)
  logic [7:0]  c_held;
  logic [28:0] c_held_tag;
  logic        c_held_valid;
  logic        c_held_dirty;

  always_comb begin
    c_held     = 8'd1 << c_way;
    c_held_tag = 29'd0;
    for (int w = 0; w < 8; w++)
      if (c_held[w])
        c_held_tag = c_tag_word[w];
  end

  assign c_held_valid = c_held_tag[28];
  assign c_held_dirty = c_dirty[c_way];

  logic c_writeback;
  logic c_flush_line;
  logic c_inval_line;
  logic c_evict_line;

  assign c_writeback  = (c_install && c_held_valid && c_held_dirty) || c_flush_line
                      || (c_evict_line && c_held_dirty);
  assign c_flush_line = c_flush && c_held_valid && c_held_dirty;
  // A line that a miss holds as its victim is dropped too, or a read error
  // would leave it valid after the function is enabled again. Its count was
  // already lowered when the victim was chosen.
  assign c_inval_line = c_inval && c_held_valid && c_held_tag[27:24] == c_function;
  // An eviction step leaves a way that a miss holds to its install.
  assign c_evict_line = c_evict && c_held_valid && c_held_tag[27:24] == c_function && !mshr_c_pending[c_way];

  // ==========================================================================
  // Stage C install data
  // ==========================================================================

  // Merged requests are applied in arrival order, each one seeing the
  // updates of the slots before it.
  logic [31:0] c_fill_even   [5];
  logic [31:0] c_fill_odd    [5];
  logic [31:0] c_slot_result [4];
  logic [3:0]  c_slot_update;

  logic [1:0]  c_slot_port [4];
  logic [2:0]  c_slot_tag  [4];
  logic [3:0]  c_slot_odd;
  logic [31:0] c_slot_ppa  [4];

  always_comb begin
    c_fill_even[0] = mshr_c_fill_data[31:0];
    c_fill_odd[0]  = mshr_c_fill_data[63:32];
    for (int j = 0; j < 4; j++) begin
      c_slot_port[j]   = mshr_c_slot_data[39*j + 37 +: 2];
      c_slot_tag[j]    = mshr_c_slot_data[39*j + 34 +: 3];
      c_slot_update[j] = mshr_c_slot_valid[j] && mshr_c_slot_data[39*j + 33];
      c_slot_odd[j]    = mshr_c_slot_data[39*j + 32];
      c_slot_ppa[j]    = mshr_c_slot_data[39*j +: 32];
      c_slot_result[j] = c_slot_odd[j] ? c_fill_odd[j] : c_fill_even[j];
      c_fill_even[j+1] = c_fill_even[j];
      c_fill_odd[j+1]  = c_fill_odd[j];
      if (c_slot_update[j] && !c_slot_odd[j])
        c_fill_even[j+1] = c_slot_ppa[j];
      if (c_slot_update[j] && c_slot_odd[j])
        c_fill_odd[j+1] = c_slot_ppa[j];
    end
  end

  // ==========================================================================
  // Stage C age update
  // ==========================================================================

  logic [7:0]  c_touch;
  logic [2:0]  c_touch_rank;
  logic [23:0] c_young_ranks;
  logic [7:0]  c_new_dirty;
  logic        c_age_write;
  logic [31:0] c_age_word;

  assign c_touch = c_lookup_hit ? c_hit_way : c_held;

  always_comb begin
    c_touch_rank = 3'd0;
    for (int w = 0; w < 8; w++)
      if (c_touch[w])
        c_touch_rank = c_rank[w];
    for (int w = 0; w < 8; w++)
      if (c_touch[w])
        c_young_ranks[3*w +: 3] = 3'd0;
      else if (c_rank[w] < c_touch_rank)
        c_young_ranks[3*w +: 3] = c_rank[w] + 3'd1;
      else
        c_young_ranks[3*w +: 3] = c_rank[w];
  end

  always_comb begin
    c_new_dirty = c_dirty;
    if (c_lookup_hit && c_update)
      c_new_dirty = c_dirty | c_hit_way;
    else if (c_install)
      c_new_dirty = (c_dirty & ~c_held) | (c_held & {8{|c_slot_update}});
    else if (c_flush_line || c_inval_line || c_evict_line)
      c_new_dirty = c_dirty & ~c_held;
  end

  assign c_age_write = c_lookup_hit || c_install || c_flush_line || c_inval_line || c_evict_line;
  assign c_age_word  = {c_new_dirty, (c_lookup_hit || c_install) ? c_young_ranks : c_age[23:0]};

  // ==========================================================================
  // Stage C entry read
  // ==========================================================================

  logic       c_read;
  logic [2:0] c_read_way;
  logic       c_read_even;
  logic       c_read_odd;

  assign c_read      = c_lookup_hit || c_writeback;
  assign c_read_way  = c_lookup_hit ? c_hit_index : c_way;
  assign c_read_even = c_writeback || (c_lookup_hit && !c_lpn[0]);
  assign c_read_odd  = c_writeback || (c_lookup_hit && c_lpn[0]);

  // A read of the row that stage O writes in the same cycle is dropped,
  // because the macro returns undefined data. The bypass supplies the word.
  logic [3:0] c_read_bank;
  logic       c_read_collides;

  assign c_read_bank[0]  = c_read_even && !c_read_way[2];
  assign c_read_bank[1]  = c_read_odd && !c_read_way[2];
  assign c_read_bank[2]  = c_read_even && c_read_way[2];
  assign c_read_bank[3]  = c_read_odd && c_read_way[2];
  assign c_read_collides = o_write && o_write_row == ent_p1_addr;
  assign ent_p1_addr     = {c_read_way[1:0], c_set};
  assign ent_p1_enable   = c_read_bank & ~(ent_p0_enable & {4{c_read_collides}});

  // ==========================================================================
  // Stage C outputs to the units
  // ==========================================================================

  logic [38:0] c_slot;

  assign c_slot = {c_port, c_tag, c_update, c_lpn[0], c_ppa};

  assign mshr_c_set          = c_set;
  assign mshr_c_index        = c_index;
  assign mshr_allocate       = c_alloc;
  assign mshr_alloc_function = c_function;
  assign mshr_alloc_line     = c_line;
  assign mshr_alloc_way      = victim_chosen_way;
  assign mshr_alloc_wb_wait  = wb_c_match;
  assign mshr_merge          = c_merge;
  assign mshr_merge_index    = c_match_index;
  assign mshr_slot_in        = c_slot;
  assign mshr_retry_done     = c_retry_live;
  assign mshr_retry_way      = victim_chosen_way;
  assign mshr_retire         = c_install || c_error;
  assign mshr_set_event      = c_install || c_error || c_inval_line || c_evict_line;
  assign mshr_event_set      = c_set;

  assign victim_way_valid   = c_tag_valid;
  assign victim_way_owner   = c_tag_owner;
  assign victim_way_rank    = c_age[23:0];
  assign victim_way_pending = mshr_c_pending | wb_c_flush_pending;
  assign victim_function    = c_function;
  assign victim_allocate    = c_alloc || c_retry_live;
  assign victim_install     = c_install;
  assign victim_restore     = c_error && c_way_valid;
  assign victim_held_way    = c_held;
  assign victim_release     = (c_inval_line && !mshr_c_pending[c_way]) || c_evict_line;

  assign wb_c_function = c_function;
  assign wb_c_line     = c_line;
  assign wb_allocate   = c_writeback;
  assign wb_flush      = c_flush;
  assign wb_function   = c_held_tag[27:24];
  assign wb_line       = {c_held_tag[23:0], c_set};
  assign wb_way        = c_way;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      park_push[p]  = c_park && !c_replay && c_port == 2'(p);
      replay_pop[p] = c_replay && !c_park && c_port == 2'(p);
    end
  end

  assign park_request = {c_update, c_tag, c_function, c_lpn, c_ppa};

  assign issue_park            = c_park && !c_replay;
  assign issue_park_port       = c_port;
  assign issue_replay_done     = c_replay && !c_park;
  assign issue_replay_repark   = c_replay && c_park;
  assign issue_retire          = c_install || c_error;
  assign issue_reserve_release = c_install || c_flush || c_evict;
  assign issue_install_pass    = c_install || c_error;

  assign count_hit  = c_lookup_hit;
  assign count_miss = c_merge || c_alloc;

  // ==========================================================================
  // Fill response staging
  // ==========================================================================

  // An install answers up to four merged requests at once. They wait here
  // and leave one per cycle on a single bus to the ports, which keeps the
  // nets across the entry row to one response word.
  logic [3:0]  lane_valid;
  logic [1:0]  lane_port     [4];
  logic [37:0] lane_response [4];
  logic [3:0]  lane_taken;

  always_comb begin
    lane_taken = 4'd0;
    for (int j = 3; j >= 0; j--)
      if (lane_valid[j])
        lane_taken = 4'd1 << j;
  end

  always_comb begin
    fill_response_valid = 4'd0;
    fill_response       = 38'd0;
    for (int j = 0; j < 4; j++)
      if (lane_taken[j]) begin
        fill_response_valid[lane_port[j]] = 1'b1;
        fill_response                     = lane_response[j];
      end
  end

  assign staging_busy = |lane_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lane_valid <= 4'd0;
    else if (c_install || c_error)
      lane_valid <= mshr_c_slot_valid;
    else
      lane_valid <= lane_valid & ~lane_taken;
  end

  always_ff @(posedge clk) begin
    if (c_install || c_error)
      for (int j = 0; j < 4; j++) begin
        lane_port[j]     <= c_slot_port[j];
        lane_response[j] <= {c_slot_tag[j], c_error ? STATUS_BUS : STATUS_FILLED, c_error ? 32'd0 : c_slot_result[j]};
      end
  end

  // ==========================================================================
  // Stage D
  // ==========================================================================

  logic        d_respond;
  logic        d_range;
  logic [1:0]  d_port;
  logic [2:0]  d_tag;
  logic        d_lpn0;
  logic        d_read;
  logic [8:0]  d_read_row;
  logic        d_read_w2;
  logic        d_write;
  logic [8:0]  d_write_row;
  logic        d_write_w2;
  logic        d_write_even;
  logic        d_write_odd;
  logic [31:0] d_write_data_even;
  logic [31:0] d_write_data_odd;
  logic        d_wb;
  logic [1:0]  d_wb_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid     <= 1'b0;
      d_respond   <= 1'b0;
      d_read      <= 1'b0;
      d_write     <= 1'b0;
      d_wb        <= 1'b0;
      d_age_write <= 1'b0;
      d_tag_write <= 8'd0;
      d_allocated <= 1'b0;
      d_parked    <= 1'b0;
    end else begin
      d_valid     <= c_valid;
      d_respond   <= c_lookup_hit || c_respond_range;
      d_read      <= c_read;
      d_write     <= (c_lookup_hit && c_update) || c_install;
      d_wb        <= c_writeback;
      d_age_write <= c_age_write;
      d_tag_write <= (c_install || c_inval_line || c_evict_line) ? c_held : 8'd0;
      d_allocated <= c_alloc;
      d_parked    <= c_park && !c_replay;
    end
  end

  always_ff @(posedge clk) begin
    d_set             <= c_set;
    d_range           <= c_respond_range;
    d_port            <= c_port;
    d_tag             <= c_tag;
    d_lpn0            <= c_lpn[0];
    d_read_row        <= {c_read_way[1:0], c_set};
    d_read_w2         <= c_read_way[2];
    d_write_row       <= c_install ? {c_way[1:0], c_set} : {c_hit_index[1:0], c_set};
    d_write_w2        <= c_install ? c_way[2] : c_hit_index[2];
    d_write_even      <= c_install || !c_lpn[0];
    d_write_odd       <= c_install || c_lpn[0];
    d_write_data_even <= c_install ? c_fill_even[4] : c_ppa;
    d_write_data_odd  <= c_install ? c_fill_odd[4] : c_ppa;
    d_wb_index        <= wb_free_index;
    d_age_word        <= c_age_word;
    d_tag_word        <= c_install ? {1'b1, c_function, c_lpn[31:8]} : 29'd0;
    d_alloc_index     <= mshr_free_index;
  end

  // tag and age writes leave from stage D
  logic d_tag_any;

  assign d_tag_any = |d_tag_write;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      tag_p0_enable[k] = init_busy || i_read || d_tag_write[2*k] || d_tag_write[2*k + 1];
      tag_p0_write[k]  = init_busy || d_tag_write[2*k] || d_tag_write[2*k + 1];
    end
  end

  assign tag_p0_addr   = init_busy ? init_row : d_tag_any ? {|(d_tag_write & 8'hAA), d_set} : {1'b0, i_set};
  assign tag_p0_wdata  = init_busy ? 32'd0 : {3'd0, d_tag_word};
  assign tag_p1_enable = i_read && !init_busy;
  assign tag_p1_addr   = {1'b1, i_set};

  assign age_p0_enable = init_busy || d_age_write;
  assign age_p0_addr   = init_busy ? init_row : {1'b0, d_set};
  assign age_p0_wdata  = init_busy ? AGE_RESET : d_age_word;
  // the age read of a set written in the same cycle is dropped and forwarded
  assign age_p1_enable = i_read && !init_busy && !(d_age_write && d_set == i_set);
  assign age_p1_addr   = {1'b0, i_set};

  // ==========================================================================
  // Stage O
  // ==========================================================================

  logic        o_respond;
  logic        o_range;
  logic [1:0]  o_port;
  logic [2:0]  o_tag;
  logic        o_lpn0;
  logic        o_read_w2;
  logic        o_write_w2;
  logic        o_write_even;
  logic        o_write_odd;
  logic [31:0] o_write_data_even;
  logic [31:0] o_write_data_odd;
  logic        o_wb;
  logic [1:0]  o_wb_index;
  logic [31:0] o_entry_raw [4];
  logic        o_bypass_p_even;
  logic        o_bypass_p_odd;
  logic        o_bypass_q_even;
  logic        o_bypass_q_odd;

  logic        p_write;
  logic [8:0]  p_write_row;
  logic        p_write_w2;
  logic        p_write_even;
  logic        p_write_odd;
  logic [31:0] p_write_data_even;
  logic [31:0] p_write_data_odd;
  logic [31:0] q_write_data_even;
  logic [31:0] q_write_data_odd;

  // bypass matches for the read in stage D against the two newer writes
  logic d_match_o;
  logic d_match_p;

  assign d_match_o = d_read && o_write && o_write_row == d_read_row && o_write_w2 == d_read_w2;
  assign d_match_p = d_read && p_write && p_write_row == d_read_row && p_write_w2 == d_read_w2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      o_valid     <= 1'b0;
      o_respond   <= 1'b0;
      o_write     <= 1'b0;
      o_wb        <= 1'b0;
      o_age_write <= 1'b0;
      o_tag_write <= 8'd0;
    end else begin
      o_valid     <= d_valid;
      o_respond   <= d_respond;
      o_write     <= d_write;
      o_wb        <= d_wb;
      o_age_write <= d_age_write;
      o_tag_write <= d_tag_write;
    end
  end

  always_ff @(posedge clk) begin
    o_set             <= d_set;
    o_range           <= d_range;
    o_port            <= d_port;
    o_tag             <= d_tag;
    o_lpn0            <= d_lpn0;
    o_read_w2         <= d_read_w2;
    o_write_row       <= d_write_row;
    o_write_w2        <= d_write_w2;
    o_write_even      <= d_write_even;
    o_write_odd       <= d_write_odd;
    o_write_data_even <= d_write_data_even;
    o_write_data_odd  <= d_write_data_odd;
    o_wb_index        <= d_wb_index;
    o_age_word        <= d_age_word;
    o_tag_word        <= d_tag_word;
    o_bypass_p_even   <= d_match_o && o_write_even;
    o_bypass_p_odd    <= d_match_o && o_write_odd;
    o_bypass_q_even   <= d_match_p && p_write_even;
    o_bypass_q_odd    <= d_match_p && p_write_odd;
  end

  // capture of entry reads, straight from the macro pins
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++)
      o_entry_raw[b] <= ent_p1_rdata[32*b +: 32];
  end

  // bypass of the two newest writes
  logic [31:0] o_even;
  logic [31:0] o_odd;

  always_comb begin
    if (o_bypass_p_even)
      o_even = p_write_data_even;
    else if (o_bypass_q_even)
      o_even = q_write_data_even;
    else
      o_even = o_read_w2 ? o_entry_raw[2] : o_entry_raw[0];
    if (o_bypass_p_odd)
      o_odd = p_write_data_odd;
    else if (o_bypass_q_odd)
      o_odd = q_write_data_odd;
    else
      o_odd = o_read_w2 ? o_entry_raw[3] : o_entry_raw[1];
  end

  // hit and range responses
  always_comb begin
    for (int p = 0; p < 4; p++)
      hit_valid[p] = o_respond && o_port == 2'(p);
  end

  assign hit_response = o_range ? {o_tag, STATUS_RANGE, 32'd0}
                                : {o_tag, STATUS_HIT, o_lpn0 ? o_odd : o_even};

  assign wb_data_valid = o_wb;
  assign wb_data_index = o_wb_index;
  assign wb_data       = {o_odd, o_even};

  // entry writes leave from stage O
  assign ent_p0_enable[0]  = o_write && o_write_even && !o_write_w2;
  assign ent_p0_enable[1]  = o_write && o_write_odd && !o_write_w2;
  assign ent_p0_enable[2]  = o_write && o_write_even && o_write_w2;
  assign ent_p0_enable[3]  = o_write && o_write_odd && o_write_w2;
  assign ent_p0_addr       = o_write_row;
  assign ent_p0_wdata_even = o_write_data_even;
  assign ent_p0_wdata_odd  = o_write_data_odd;

  // ==========================================================================
  // Write history behind stage O
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_write      <= 1'b0;
      p_age_write  <= 1'b0;
      p_write_even <= 1'b0;
      p_write_odd  <= 1'b0;
    end else begin
      p_write      <= o_write;
      p_age_write  <= o_age_write;
      p_write_even <= o_write && o_write_even;
      p_write_odd  <= o_write && o_write_odd;
    end
  end

  always_ff @(posedge clk) begin
    p_write_row       <= o_write_row;
    p_write_w2        <= o_write_w2;
    p_write_data_even <= o_write_data_even;
    p_write_data_odd  <= o_write_data_odd;
    p_age_word        <= o_age_word;
    q_write_data_even <= p_write_data_even;
    q_write_data_odd  <= p_write_data_odd;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // a tag write never meets a lookup read of the tag banks
  assert property (@(posedge clk) disable iff (!rst_n) d_tag_any |-> !i_read);

  // the ranks of a looked-up set stay a permutation
  logic [7:0] c_rank_seen;

  always_comb begin
    c_rank_seen = 8'd0;
    for (int w = 0; w < 8; w++)
      c_rank_seen[c_rank[w]] = 1'b1;
  end

  assert property (@(posedge clk) disable iff (!rst_n) c_valid |-> c_rank_seen == 8'hFF);

  // a line is never present twice in a set
  logic c_double_hit;

  assign c_double_hit = (c_hit_way & (c_hit_way - 8'd1)) != 8'd0;

  assert property (@(posedge clk) disable iff (!rst_n) c_request |-> !c_double_hit);

  // a line is never both present and held by a miss entry
  assert property (@(posedge clk) disable iff (!rst_n) c_request && !c_range_error |-> !(c_hit && c_match_any));

  // fill responses are drained before the next install reaches stage C
  assert property (@(posedge clk) disable iff (!rst_n) c_install || c_error |-> lane_valid == 4'd0);

  // an install always replaces a line its own entry holds
  assert property (@(posedge clk) disable iff (!rst_n) c_install |-> c_way_valid && mshr_c_pending[c_way]);

endmodule
