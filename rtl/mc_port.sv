// ============================================================================
// mc_port.sv
// FTL port queues and in-flight count
// ============================================================================

module mc_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // FTL handshakes
  input  logic         req_valid,
  input  logic         req_ready,
  output logic         rsp_valid,
  output logic [39:0]  rsp_data,
  input  logic         rsp_ready,

  // replay queue
  input  logic         park_push,
  input  logic [71:0]  park_request,
  input  logic         replay_pop,
  output logic [71:0]  replay_head,
  output logic         parked,
  output logic [2:0]   parked_valid,
  output logic [104:0] parked_line,

  // responses
  input  logic         hit_valid,
  input  logic [37:0]  hit_response,
  input  logic         fill_valid,
  input  logic [37:0]  fill_response,

  output logic [3:0]   in_flight
);

  // --------------------------------------------------------------------------
  // In-flight count
  // --------------------------------------------------------------------------

  logic accept;
  logic pop;

  assign accept = req_valid && req_ready;
  assign pop    = rsp_valid && rsp_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_flight <= 4'd0;
    else if (accept && !pop)
      in_flight <= in_flight + 4'd1;
    else if (pop && !accept)
      in_flight <= in_flight - 4'd1;
  end

  // --------------------------------------------------------------------------
  // Replay queue
  // --------------------------------------------------------------------------

  logic [2:0]  replay_valid_q;
  logic [1:0]  replay_head_q;
  logic [1:0]  replay_tail_q;
  logic [71:0] replay_entry [3];

  function automatic logic [1:0] next_position(input logic [1:0] position);
    return position == 2'd2 ? 2'd0 : position + 2'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_valid_q <= 3'd0;
      replay_head_q  <= 2'd0;
      replay_tail_q  <= 2'd0;
    end else begin
      if (park_push) begin
        replay_valid_q[replay_tail_q] <= 1'b1;
        replay_tail_q                 <= next_position(replay_tail_q);
      end
      if (replay_pop) begin
        replay_valid_q[replay_head_q] <= 1'b0;
        replay_head_q                 <= next_position(replay_head_q);
      end
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_replay
    logic        entry_clock;
    logic [71:0] entry_r;

    mc_clock_gate u_gate (
      .clk       (clk),
      .enable    (park_push && replay_tail_q == 2'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock)
      entry_r <= park_request;

    assign replay_entry[e]          = entry_r;
    assign parked_line[35*e +: 35] = entry_r[67:33];
  end

  always_comb begin
    replay_head = replay_entry[0];
    if (replay_head_q == 2'd1)
      replay_head = replay_entry[1];
    else if (replay_head_q == 2'd2)
      replay_head = replay_entry[2];
  end

  assign parked_valid = replay_valid_q;
  assign parked       = |replay_valid_q;

  // --------------------------------------------------------------------------
  // Response queue
  // --------------------------------------------------------------------------

  // Entry 0 is the head and feeds the port directly, so the queue shifts
  // toward it on each pop. A hit lands ahead of a fill in the same cycle.
  // Each entry's choice is formed for both outcomes of the pop, so that
  // rsp_ready only selects between them.
  logic [3:0]  count_q;
  logic [37:0] response [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      count_q <= 4'd0;
    else
      count_q <= count_q - 4'(pop) + 4'(hit_valid) + 4'(fill_valid);
  end

  for (genvar e = 0; e < 8; e++) begin : g_response
    logic        stay_hit;
    logic        stay_fill;
    logic        pop_shift;
    logic        pop_hit;
    logic        pop_fill;
    logic        shift;
    logic        take_hit;
    logic        take_fill;
    logic        entry_clock;
    logic [37:0] entry_r;
    logic [37:0] next;

    assign stay_hit  = hit_valid && 4'(e) == count_q;
    assign stay_fill = fill_valid && 4'(e) == count_q + 4'(hit_valid);
    assign pop_shift = 4'(e + 1) < count_q;
    assign pop_hit   = hit_valid && 4'(e + 1) == count_q;
    assign pop_fill  = fill_valid && 4'(e + 1) == count_q + 4'(hit_valid);

    assign shift     = pop && pop_shift;
    assign take_hit  = pop ? pop_hit : stay_hit;
    assign take_fill = pop ? pop_fill : stay_fill;

    if (e < 7) begin : g_shift
      assign next = shift ? response[e + 1] : take_hit ? hit_response : fill_response;
    end else begin : g_last
      assign next = take_hit ? hit_response : fill_response;
    end

    mc_clock_gate u_gate (
      .clk       (clk),
      .enable    (shift || take_hit || take_fill),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock)
      entry_r <= next;

    assign response[e] = entry_r;
  end

  assign rsp_valid = count_q != 4'd0;
  assign rsp_data  = {response[0][37:32], 2'b00, response[0][31:0]};

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // no port holds more than eight requests, so neither queue overflows
  assert property (@(posedge clk) disable iff (!rst_n) in_flight <= 4'd8);
  assert property (@(posedge clk) disable iff (!rst_n) count_q <= in_flight);
  assert property (@(posedge clk) disable iff (!rst_n) !(park_push && replay_valid_q[replay_tail_q]));
  assert property (@(posedge clk) disable iff (!rst_n) replay_pop |-> replay_valid_q[replay_head_q]);
  assert property (@(posedge clk) disable iff (!rst_n) accept |-> in_flight < 4'd8);

endmodule
