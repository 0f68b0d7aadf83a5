// ============================================================================
// mc_victim.sv
// Quota-aware victim choice and occupancy counters
// ============================================================================

module mc_victim (
  input  logic         clk,
  input  logic         rst_n,

  // set seen by stage C, after forwarding
  input  logic [7:0]   c_way_valid,
  input  logic [31:0]  c_way_owner,
  input  logic [23:0]  c_way_rank,
  input  logic [7:0]   c_way_pending,
  input  logic [3:0]   c_function,

  // stage C operation
  input  logic         c_allocate,
  input  logic         c_install,
  input  logic         c_restore,
  input  logic [7:0]   c_held_way,
  input  logic         c_release,
  input  logic         c_quota_evict,

  input  logic [175:0] func_quota,

  output logic [7:0]   chosen_way,
  output logic         quota_evict,
  output logic         evict,
  output logic [175:0] occupancy,
  output logic [15:0]  at_quota_flags
);

  // --------------------------------------------------------------------------
  // Nets kept for the metal respin
  // --------------------------------------------------------------------------

  (* keep *) logic [7:0]  eligible_way;
  (* keep *) logic [3:0]  request_function;
  (* keep *) logic [31:0] way_owner;
  (* keep *) logic [7:0]  way_valid;
  (* keep *) logic [15:0] at_quota;
  (* keep *) logic [3:0]  victim_owner;
  (* keep *) logic        evict_strobe;
  // read only by the respin's event flop
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic        install_quota_evict;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [10:0] count    [16];
  logic [15:0] over_q;
  logic [15:0] at_q;

  assign eligible_way        = ~c_way_pending;
  assign request_function    = c_function;
  assign way_owner           = c_way_owner;
  assign way_valid           = c_way_valid;
  assign at_quota            = at_q;
  assign install_quota_evict = c_quota_evict;

  // --------------------------------------------------------------------------
  // Per-way terms
  // --------------------------------------------------------------------------

  logic [15:0] owner_onehot [8];
  logic [2:0]  rank         [8];
  logic [7:0]  over_way;
  logic [7:0]  own_way;
  logic [7:0]  older        [8];

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      owner_onehot[w] = 16'd1 << way_owner[4*w +: 4];
      rank[w]         = c_way_rank[3*w +: 3];
      over_way[w]     = |(owner_onehot[w] & over_q);
      own_way[w]      = way_owner[4*w +: 4] == request_function;
    end
    for (int w = 0; w < 8; w++)
      for (int v = 0; v < 8; v++)
        older[w][v] = (w == v) || (rank[w] > rank[v]);
  end

  // --------------------------------------------------------------------------
  // Victim priority
  // --------------------------------------------------------------------------

  // Ranks are a permutation, so each nonempty set has exactly one oldest way.
  function automatic logic [7:0] oldest_of(input logic [7:0] candidates, input logic [7:0] older_than [8]);
    logic [7:0] result;
    for (int w = 0; w < 8; w++)
      result[w] = candidates[w] & &(~candidates | older_than[w]);
    return result;
  endfunction

  logic [7:0] candidate_invalid;
  logic [7:0] candidate_over;
  logic [7:0] candidate_own;
  logic [7:0] candidate_valid;
  logic [7:0] first_invalid;
  logic [7:0] oldest_over;
  logic [7:0] oldest_own;
  logic [7:0] oldest_valid;

  assign candidate_invalid = eligible_way & ~way_valid;
  assign candidate_valid   = eligible_way & way_valid;
  assign candidate_over    = candidate_valid & over_way;
  assign candidate_own     = candidate_valid & own_way;

  assign first_invalid = candidate_invalid & ~(candidate_invalid - 8'd1);
  assign oldest_over   = oldest_of(candidate_over, older);
  assign oldest_own    = oldest_of(candidate_own, older);
  assign oldest_valid  = oldest_of(candidate_valid, older);

  always_comb begin
    if (|candidate_invalid)
      chosen_way = first_invalid;
    else if (|candidate_over)
      chosen_way = oldest_over;
    else if (|candidate_own)
      chosen_way = oldest_own;
    else
      chosen_way = oldest_valid;
  end

  // --------------------------------------------------------------------------
  // Victim owner
  // --------------------------------------------------------------------------

  logic [7:0] victim_way;

  assign victim_way = (c_install | c_restore) ? c_held_way : chosen_way;

  always_comb begin
    victim_owner = 4'd0;
    for (int w = 0; w < 8; w++)
      victim_owner |= way_owner[4*w +: 4] & {4{victim_way[w]}};
  end

  logic victim_valid;

  assign victim_valid = |(victim_way & way_valid);
  assign evict_strobe = c_install & victim_valid;
  assign evict        = evict_strobe;

  // --------------------------------------------------------------------------
  // Quota state at victim choice
  // --------------------------------------------------------------------------

  // The miss entry keeps this flag to its install. The requester's flag is
  // taken before its count gains the new line.
  logic request_at_quota;

  always_comb begin
    request_at_quota = 1'b0;
    for (int f = 0; f < 16; f++)
      if (request_function == 4'(f))
        request_at_quota = at_quota[f];
  end

  assign quota_evict = request_at_quota & victim_valid & (victim_owner != request_function);

  // --------------------------------------------------------------------------
  // Counter steps
  // --------------------------------------------------------------------------

  logic        commit;
  logic [15:0] request_onehot;
  logic [15:0] victim_onehot;
  logic [15:0] increment;
  logic [15:0] decrement;

  assign commit         = c_allocate & |chosen_way;
  assign request_onehot = 16'd1 << request_function;
  assign victim_onehot  = 16'd1 << victim_owner;

  always_comb begin
    increment = 16'd0;
    decrement = 16'd0;
    if (commit) begin
      increment = request_onehot;
      if (victim_valid)
        decrement = victim_onehot;
    end
    if (c_restore) begin
      decrement = request_onehot;
      if (victim_valid)
        increment = victim_onehot;
    end
    if (c_release)
      decrement = request_onehot;
  end

  // --------------------------------------------------------------------------
  // Occupancy counters and quota flags
  // --------------------------------------------------------------------------

  // Flags for count+1, count-1 and count are compared from the registered
  // count, so the loop only selects among them.
  for (genvar f = 0; f < 16; f++) begin : g_function
    logic [10:0] quota;
    logic [10:0] count_plus;
    logic [10:0] count_minus;
    logic        ge_quota;
    logic        gt_quota;
    logic        plus_ge_quota;
    logic        minus_gt_quota;

    assign quota          = func_quota[11*f +: 11];
    assign count_plus     = count[f] + 11'd1;
    assign count_minus    = count[f] - 11'd1;
    assign ge_quota       = count[f] >= quota;
    assign gt_quota       = count[f] > quota;
    assign plus_ge_quota  = count_plus >= quota;
    assign minus_gt_quota = count_minus > quota;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[f]  <= 11'd0;
        over_q[f] <= 1'b0;
        at_q[f]   <= 1'b0;
      end else if (increment[f] && !decrement[f]) begin
        count[f]  <= count_plus;
        over_q[f] <= ge_quota;
        at_q[f]   <= plus_ge_quota;
      end else if (decrement[f] && !increment[f]) begin
        count[f]  <= count_minus;
        over_q[f] <= minus_gt_quota;
        at_q[f]   <= gt_quota;
      end else begin
        over_q[f] <= gt_quota;
        at_q[f]   <= ge_quota;
      end
    end

    assign occupancy[11*f +: 11] = count[f];

    // counters never wrap
    assert property (@(posedge clk) disable iff (!rst_n) increment[f] && !decrement[f] |-> count[f] != 11'h7FF);
    assert property (@(posedge clk) disable iff (!rst_n) decrement[f] && !increment[f] |-> count[f] != 11'h000);
  end

  assign at_quota_flags = at_quota;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  logic [14:0] occupancy_sum;

  always_comb begin
    occupancy_sum = 15'd0;
    for (int f = 0; f < 16; f++)
      occupancy_sum += {4'd0, count[f]};
  end

  // the cache holds 1,024 lines
  assert property (@(posedge clk) disable iff (!rst_n) occupancy_sum <= 15'd1024);

  // a chosen way is one-hot and eligible
  assert property (@(posedge clk) disable iff (!rst_n) c_allocate |-> (chosen_way & (chosen_way - 8'd1)) == 8'd0 && (chosen_way & ~eligible_way) == 8'd0);

  // only one kind of counter step per cycle
  assert property (@(posedge clk) disable iff (!rst_n) 2'(c_allocate) + 2'(c_restore) + 2'(c_release) <= 2'd1);

endmodule
