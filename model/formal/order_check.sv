// ============================================================================
// order_check.sv
// Park order invariants of the issue arbiter
// ============================================================================

module mc_order_check (
  input logic clk,
  input logic rst_n,
  input logic scan_en
);

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  // Reset is asserted in the first cycle only. The synchronizers then hold
  // the clk domain in reset for two more cycles.
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  (* keep *) logic reset_ok;

  assign reset_ok = rst_n == started;

  // Functional mode, as in the equivalence check of the flow
  (* keep *) logic functional_ok;

  assign functional_ok = !scan_en;

  // --------------------------------------------------------------------------
  // Design state
  // --------------------------------------------------------------------------

  logic [1:0] order [12];
  logic [3:0] count;
  logic [2:0] valid [4];
  logic [1:0] head  [4];
  logic [1:0] tail  [4];

  for (genvar e = 0; e < 12; e++) begin : g_order
    assign order[e] = mapcache.u_issue.order[e];
  end

  assign count    = mapcache.u_issue.order_count;
  assign valid[0] = mapcache.u_port0.replay_valid_q;
  assign valid[1] = mapcache.u_port1.replay_valid_q;
  assign valid[2] = mapcache.u_port2.replay_valid_q;
  assign valid[3] = mapcache.u_port3.replay_valid_q;
  assign head[0]  = mapcache.u_port0.replay_head_q;
  assign head[1]  = mapcache.u_port1.replay_head_q;
  assign head[2]  = mapcache.u_port2.replay_head_q;
  assign head[3]  = mapcache.u_port3.replay_head_q;
  assign tail[0]  = mapcache.u_port0.replay_tail_q;
  assign tail[1]  = mapcache.u_port1.replay_tail_q;
  assign tail[2]  = mapcache.u_port2.replay_tail_q;
  assign tail[3]  = mapcache.u_port3.replay_tail_q;

  logic [3:0] grant;
  logic       replay_busy;
  logic       slot_replay;
  logic [1:0] slot_port;
  logic       r_port_request;
  logic       r_replay;
  logic [1:0] r_port;
  logic       c_port_request;
  logic       c_replay;
  logic [1:0] c_port;

  assign grant          = mapcache.u_issue.grant;
  assign replay_busy    = mapcache.u_issue.replay_busy;
  assign slot_replay    = mapcache.u_issue.slot_valid && mapcache.u_issue.slot_kind[0];
  assign slot_port      = mapcache.u_issue.slot_port;
  assign r_port_request = mapcache.u_lookup.r_request && !mapcache.u_lookup.r_replay;
  assign r_replay       = mapcache.u_lookup.r_replay;
  assign r_port         = mapcache.u_lookup.r_port;
  assign c_port_request = mapcache.u_lookup.c_request && !mapcache.u_lookup.c_replay;
  assign c_replay       = mapcache.u_lookup.c_replay;
  assign c_port         = mapcache.u_lookup.c_port;

  // --------------------------------------------------------------------------
  // Claims on entries 9 and 10, and on entries 8 and 9
  // --------------------------------------------------------------------------

  (* keep *) logic order_ok;
  (* keep *) logic order_bad_ok;

  assign order_ok     = !(count >= 4'd11) || order[9] == order[10];
  assign order_bad_ok = !(count >= 4'd10) || order[8] == order[9];

  // Reach checks, a full park order and two ports in it
  (* keep *) logic order_full;
  (* keep *) logic order_mixed;

  assign order_full  = count == 4'd12;
  assign order_mixed = count >= 4'd2 && order[0] != order[1];

  // --------------------------------------------------------------------------
  // Queues against the park order
  // --------------------------------------------------------------------------

  logic [1:0] occupancy [4];
  logic [3:0] entries   [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      occupancy[p] = 2'(valid[p][0]) + 2'(valid[p][1]) + 2'(valid[p][2]);
      entries[p]   = 4'd0;
      for (int e = 0; e < 12; e++)
        if (4'(e) < count && order[e] == 2'(p))
          entries[p] = entries[p] + 4'd1;
    end
  end

  // Each queue holds a run from its head, and holds as many requests as the
  // park order lists for its port.
  (* keep *) logic queues_ok;

  always_comb begin
    queues_ok = count <= 4'd12;
    for (int p = 0; p < 4; p++) begin
      queues_ok = queues_ok && head[p] != 2'd3 && tail[p] != 2'd3;
      queues_ok = queues_ok && entries[p] == 4'(occupancy[p]);
      queues_ok = queues_ok && 3'(tail[p]) == (3'(head[p]) + 3'(occupancy[p])) % 3'd3;
      for (int k = 0; k < 3; k++)
        queues_ok = queues_ok && valid[p][(head[p] + k) % 3] == (k < occupancy[p]);
    end
  end

  // --------------------------------------------------------------------------
  // Span of each port in the park order
  // --------------------------------------------------------------------------

  // The entries of one port lie within three consecutive places. Three of
  // them therefore stand together, which gives the claim on entries 9 and 10.
  (* keep *) logic span_ok;

  always_comb begin
    span_ok = 1'b1;
    for (int i = 0; i < 12; i++)
      for (int j = i + 3; j < 12; j++)
        if (4'(j) < count && order[i] == order[j])
          span_ok = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Port requests in stages I, R and C
  // --------------------------------------------------------------------------

  // A granted port has an empty queue. A port request in stage R can only
  // find the park of its port from the cycle before, and one in stage C the
  // parks of the two cycles before.
  (* keep *) logic requests_ok;

  always_comb begin
    requests_ok = (grant & (grant - 4'd1)) == 4'd0;
    for (int p = 0; p < 4; p++) begin
      if (grant[p])
        requests_ok = requests_ok && occupancy[p] == 2'd0;
      if (r_port_request && r_port == 2'(p))
        requests_ok = requests_ok && occupancy[p] <= 2'd1;
      if (c_port_request && c_port == 2'(p))
        requests_ok = requests_ok && occupancy[p] <= 2'd2;
    end
    for (int e = 0; e < 12; e++) begin
      if (r_port_request && 4'(e) < count && order[e] == r_port)
        requests_ok = requests_ok && 5'(e) + 5'd1 >= 5'(count);
      if (c_port_request && 4'(e) < count && order[e] == c_port)
        requests_ok = requests_ok && 5'(e) + 5'd2 >= 5'(count);
    end
  end

  // --------------------------------------------------------------------------
  // Replay in flight
  // --------------------------------------------------------------------------

  // At most one replay is in stages I to C, and it carries the port of the
  // head of the park order.
  (* keep *) logic replay_ok;

  assign replay_ok =
      (!mapcache.u_issue.slot_kind[0] || mapcache.u_issue.slot_valid) &&
      (!r_replay || mapcache.u_lookup.r_request) &&
      (!c_replay || mapcache.u_lookup.c_request) &&
      replay_busy == (slot_replay || r_replay || c_replay) &&
      2'(slot_replay) + 2'(r_replay) + 2'(c_replay) <= 2'd1 &&
      !(slot_replay && |grant) &&
      (!slot_replay || (slot_port == order[0] && count != 4'd0)) &&
      (!r_replay || (r_port == order[0] && count != 4'd0)) &&
      (!c_replay || (c_port == order[0] && count != 4'd0));

endmodule

bind mapcache mc_order_check u_order_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en)
);
