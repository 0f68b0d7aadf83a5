// ============================================================================
// mc_issue.sv
// Slot arbiter for FTL ports and internal operations
// ============================================================================

module mc_issue (
  input  logic        clk,
  input  logic        rst_n,

  // FTL ports
  input  logic [3:0]  req_valid,
  input  logic [15:0] in_flight,
  input  logic [3:0]  port_parked,
  input  logic [27:0] replay_head_set,
  output logic [3:0]  grant,
  input  logic        init_busy,

  // stage C outcomes
  input  logic        park,
  input  logic [1:0]  park_port,
  input  logic        replay_done,
  input  logic        replay_repark,
  input  logic        retire,
  input  logic        reserve_release,
  input  logic        install_pass,
  input  logic        staging_busy,

  // installs and retries
  input  logic        install_request,
  input  logic [4:0]  install_index,
  input  logic        install_error,
  input  logic [3:0]  install_function,
  input  logic [30:0] install_line,
  input  logic [2:0]  install_way,
  input  logic        install_way_valid,
  output logic        install_grant,
  input  logic        retry_request,
  input  logic [4:0]  retry_index,
  input  logic [3:0]  retry_function,
  input  logic [30:0] retry_line,
  output logic        retry_grant,

  // maintenance walkers
  input  logic        step_request,
  input  logic        step_flush,
  input  logic        step_evict,
  input  logic [6:0]  step_set,
  input  logic [2:0]  step_way,
  input  logic [3:0]  step_function,
  output logic        step_grant,

  // writeback buffer
  input  logic [2:0]  wb_free_count,

  // slot of the next cycle
  output logic        slot_valid,
  output logic [6:0]  slot_kind,
  output logic [1:0]  slot_port,
  output logic [4:0]  slot_index,
  output logic [6:0]  slot_set,
  output logic [2:0]  slot_way,
  output logic        slot_way_valid,
  output logic [3:0]  slot_function,
  output logic [30:0] slot_line
);

  localparam int KIND_REPLAY  = 0;
  localparam int KIND_INSTALL = 1;
  localparam int KIND_ERROR   = 2;
  localparam int KIND_RETRY   = 3;
  localparam int KIND_FLUSH   = 4;
  localparam int KIND_INVAL   = 5;
  localparam int KIND_EVICT   = 6;

  // --------------------------------------------------------------------------
  // Park order
  // --------------------------------------------------------------------------

  logic [1:0] order      [12];
  logic [3:0] order_count;
  logic [3:0] order_base;

  assign order_base = order_count - 4'(replay_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_count <= 4'd0;
      for (int e = 0; e < 12; e++)
        order[e] <= 2'd0;
    end else begin
      order_count <= order_base + 4'(park);
      for (int e = 0; e < 12; e++)
        if (park && 4'(e) == order_base)
          order[e] <= park_port;
        else if (replay_done && e < 11)
          order[e] <= order[e + 1];
    end
  end

  // --------------------------------------------------------------------------
  // Replay control
  // --------------------------------------------------------------------------

  // Replay starts when a miss entry retires and runs through the park order
  // until a reissued request parks again.
  logic replay_armed;
  logic replay_busy;
  logic replay_choice;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_armed <= 1'b0;
      replay_busy  <= 1'b0;
    end else begin
      if (retire)
        replay_armed <= 1'b1;
      else if (replay_repark || (order_base == 4'd0 && !park))
        replay_armed <= 1'b0;
      if (replay_choice)
        replay_busy <= 1'b1;
      else if (replay_done || replay_repark)
        replay_busy <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Resources
  // --------------------------------------------------------------------------

  logic [2:0] reserved;
  logic       install_busy;
  logic       reserve;
  logic       wb_available;

  assign wb_available = wb_free_count > reserved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved     <= 3'd0;
      install_busy <= 1'b0;
    end else begin
      reserved <= reserved + 3'(reserve) - 3'(reserve_release);
      if (install_grant)
        install_busy <= 1'b1;
      else if (install_pass)
        install_busy <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Slot choice
  // --------------------------------------------------------------------------

  // blocked[i] stops the slot i+1 cycles ahead; a tag write in stage D takes
  // the tag banks from the lookup of that cycle.
  logic [2:0] blocked;
  logic       last_step;
  logic [3:0] port_ok;
  logic       ports_waiting;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [3:0] count;
      count      = in_flight[4*p +: 4] + 4'(req_valid[p] && grant[p]);
      port_ok[p] = req_valid[p] && count < 4'd8 && !port_parked[p] && !(park && park_port == 2'(p));
    end
  end

  assign ports_waiting = |port_ok;

  logic step_writes;
  logic install_choice;
  logic retry_choice;
  logic step_choice;
  logic internal_choice;
  logic tag_write_choice;

  assign step_writes = step_flush || step_evict;

  always_comb begin
    install_choice = 1'b0;
    replay_choice  = 1'b0;
    retry_choice   = 1'b0;
    step_choice    = 1'b0;
    if (!init_busy && !blocked[0]) begin
      if (install_request && !install_busy && !staging_busy && (install_error || wb_available))
        install_choice = 1'b1;
      else if (replay_armed && !replay_busy && order_count != 4'd0)
        replay_choice = 1'b1;
      else if (retry_request)
        retry_choice = 1'b1;
      else if (step_request && (!step_writes || wb_available) && !(ports_waiting && last_step))
        step_choice = 1'b1;
    end
  end

  assign internal_choice  = install_choice || replay_choice || retry_choice || step_choice;
  assign tag_write_choice = (install_choice && !install_error) || (step_choice && !step_flush);
  assign reserve          = (install_choice && !install_error) || (step_choice && step_writes);
  assign install_grant    = install_choice;
  assign retry_grant      = retry_choice;
  assign step_grant       = step_choice;

  // round-robin over the ports
  logic [1:0] last_port;
  logic [3:0] port_choice;

  always_comb begin
    port_choice = 4'd0;
    for (int i = 4; i >= 1; i--) begin
      logic [1:0] p;
      p = last_port + 2'(i);
      if (port_ok[p])
        port_choice = 4'd1 << p;
    end
    if (init_busy || blocked[0] || internal_choice)
      port_choice = 4'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant     <= 4'd0;
      last_port <= 2'd0;
      blocked   <= 3'd0;
      last_step <= 1'b0;
    end else begin
      grant   <= port_choice;
      blocked <= {tag_write_choice, blocked[2:1]};
      if (|port_choice)
        last_port <= port_choice[1] ? 2'd1 : port_choice[2] ? 2'd2 : port_choice[3] ? 2'd3 : 2'd0;
      if (internal_choice || |port_choice)
        last_step <= step_choice;
    end
  end

  // --------------------------------------------------------------------------
  // Slot register
  // --------------------------------------------------------------------------

  logic [1:0] replay_port;

  assign replay_port = order[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_kind  <= 7'd0;
    end else begin
      slot_valid                <= internal_choice;
      slot_kind[KIND_REPLAY]    <= replay_choice;
      slot_kind[KIND_INSTALL]   <= install_choice && !install_error;
      slot_kind[KIND_ERROR]     <= install_choice && install_error;
      slot_kind[KIND_RETRY]     <= retry_choice;
      slot_kind[KIND_FLUSH]     <= step_choice && step_flush;
      slot_kind[KIND_INVAL]     <= step_choice && !step_writes;
      slot_kind[KIND_EVICT]     <= step_choice && step_evict;
    end
  end

  always_ff @(posedge clk) begin
    slot_port      <= replay_port;
    slot_index     <= retry_choice ? retry_index : install_index;
    slot_way       <= step_choice ? step_way : install_way;
    slot_way_valid <= step_choice || install_way_valid;
    if (replay_choice) begin
      slot_set      <= replay_head_set[7*replay_port +: 7];
      slot_function <= 4'd0;
      slot_line     <= 31'd0;
    end else if (retry_choice) begin
      slot_set      <= retry_line[6:0];
      slot_function <= retry_function;
      slot_line     <= retry_line;
    end else if (step_choice) begin
      slot_set      <= step_set;
      slot_function <= step_function;
      slot_line     <= {24'd0, step_set};
    end else begin
      slot_set      <= install_line[6:0];
      slot_function <= install_function;
      slot_line     <= install_line;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n) (grant & (grant - 4'd1)) == 4'd0);
  assert property (@(posedge clk) disable iff (!rst_n) !(slot_valid && |grant));
  assert property (@(posedge clk) disable iff (!rst_n) order_count <= 4'd12);
  assert property (@(posedge clk) disable iff (!rst_n) reserved <= 3'd4);
  assert property (@(posedge clk) disable iff (!rst_n) replay_done || replay_repark |-> replay_busy);

endmodule
