// ============================================================================
// mc_mshr.sv
// Miss status holding registers with merge slots
// ============================================================================

module mc_mshr #(
  parameter int MSHR_ENTRIES = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // stage R match
  input  logic [3:0]              r_function,
  input  logic [30:0]             r_line,
  output logic [MSHR_ENTRIES-1:0] r_match,

  // stage C view
  input  logic [6:0]              c_set,
  input  logic [4:0]              c_index,
  output logic [7:0]              c_pending,
  output logic [MSHR_ENTRIES-1:0] entry_valid,
  output logic [MSHR_ENTRIES-1:0] entry_full,
  output logic                    free_any,
  output logic [4:0]              free_index,
  output logic [155:0]            c_slot_data,
  output logic [3:0]              c_slot_valid,
  output logic [63:0]             c_fill_data,
  output logic                    c_waiting,

  // stage C updates
  input  logic                    c_allocate,
  input  logic [3:0]              c_alloc_function,
  input  logic [30:0]             c_alloc_line,
  input  logic [7:0]              c_alloc_way,
  input  logic [3:0]              c_alloc_wb_wait,
  input  logic                    c_quota_evict_in,
  output logic                    c_quota_evict,
  input  logic                    c_merge,
  input  logic [4:0]              c_merge_index,
  input  logic [38:0]             c_slot_in,
  input  logic                    c_retry_done,
  input  logic [7:0]              c_retry_way,
  input  logic                    c_retire,
  input  logic                    c_set_event,
  input  logic [6:0]              c_event_set,

  // internal slots
  output logic                    install_request,
  output logic [4:0]              install_index,
  output logic                    install_error,
  output logic [3:0]              install_function,
  output logic [30:0]             install_line,
  output logic [2:0]              install_way,
  output logic                    install_way_valid,
  input  logic                    install_grant,
  output logic                    retry_request,
  output logic [4:0]              retry_index,
  output logic [3:0]              retry_function,
  output logic [30:0]             retry_line,
  input  logic                    retry_grant,

  // fill reads
  output logic [MSHR_ENTRIES-1:0] read_wanted,
  input  logic [4:0]              read_index,
  output logic [3:0]              read_function,
  output logic [30:0]             read_line,
  input  logic                    read_sent,
  input  logic [4:0]              read_pick_index,
  input  logic                    fill_valid,
  input  logic [4:0]              fill_id,
  input  logic [63:0]             fill_data,
  input  logic                    fill_error,

  // writeback completions
  input  logic                    wb_done,
  input  logic [1:0]              wb_done_index,
  input  logic [6:0]              wb_done_set,

  // status
  input  logic [3:0]              held_function,
  output logic                    function_held,
  output logic [4:0]              busy_count,
  output logic                    way_wait_event
);

  localparam int N = MSHR_ENTRIES;

  logic [N-1:0] valid_q;
  logic [N-1:0] way_valid_q;
  logic [2:0]   way_q        [N];
  logic [2:0]   slot_count_q [N];
  logic [N-1:0] need_read_q;
  logic [N-1:0] data_valid_q;
  logic [N-1:0] error_q;
  logic [N-1:0] issued_q;
  logic [N-1:0] retry_q;
  logic [N-1:0] quota_evict_q;
  logic [3:0]   wb_wait_q    [N];
  logic [10:0]  wait_count_q [N];
  logic [3:0]   function_q   [N];
  logic [30:0]  line_q       [N];
  logic [155:0] slots_q      [N];
  logic [63:0]  fill_q       [N];

  // --------------------------------------------------------------------------
  // Free entry
  // --------------------------------------------------------------------------

  always_comb begin
    free_any   = 1'b0;
    free_index = 5'd0;
    for (int m = N - 1; m >= 0; m--)
      if (!valid_q[m]) begin
        free_any   = 1'b1;
        free_index = 5'(m);
      end
  end

  logic [2:0] alloc_way;

  always_comb begin
    alloc_way = 3'd0;
    for (int w = 0; w < 8; w++)
      if (c_alloc_way[w])
        alloc_way = 3'(w);
  end

  logic [2:0] retry_way;

  always_comb begin
    retry_way = 3'd0;
    for (int w = 0; w < 8; w++)
      if (c_retry_way[w])
        retry_way = 3'(w);
  end

  logic [3:0] wb_done_mask;

  assign wb_done_mask = wb_done ? 4'd1 << wb_done_index : 4'd0;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  for (genvar m = 0; m < N; m++) begin : g_entry
    logic       allocate;
    logic       merge;
    logic       retire;
    logic       retry_done;
    logic       fill;
    logic       set_event;
    logic       waiting;
    logic [6:0] set;

    assign allocate   = c_allocate && free_index == 5'(m);
    assign merge      = c_merge && c_merge_index == 5'(m);
    assign retire     = c_retire && c_index == 5'(m);
    assign retry_done = c_retry_done && c_index == 5'(m);
    assign fill       = fill_valid && fill_id == 5'(m) && valid_q[m];
    assign set        = line_q[m][6:0];
    assign waiting    = valid_q[m] && !way_valid_q[m];
    assign set_event  = (c_set_event && c_event_set == set) || (wb_done && wb_done_set == set);

    // control state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q[m]       <= 1'b0;
        way_valid_q[m]   <= 1'b0;
        way_q[m]         <= 3'd0;
        slot_count_q[m]  <= 3'd0;
        need_read_q[m]   <= 1'b0;
        data_valid_q[m]  <= 1'b0;
        error_q[m]       <= 1'b0;
        issued_q[m]      <= 1'b0;
        retry_q[m]       <= 1'b0;
        wb_wait_q[m]     <= 4'd0;
        wait_count_q[m]  <= 11'd0;
        quota_evict_q[m] <= 1'b0;
      end else if (allocate) begin
        valid_q[m]       <= 1'b1;
        way_valid_q[m]   <= |c_alloc_way;
        way_q[m]         <= alloc_way;
        slot_count_q[m]  <= 3'd1;
        need_read_q[m]   <= 1'b1;
        data_valid_q[m]  <= 1'b0;
        error_q[m]       <= 1'b0;
        issued_q[m]      <= 1'b0;
        retry_q[m]       <= ~|c_alloc_way && wb_done && wb_done_set == c_alloc_line[6:0];
        wb_wait_q[m]     <= c_alloc_wb_wait & ~wb_done_mask;
        wait_count_q[m]  <= 11'd0;
        quota_evict_q[m] <= c_quota_evict_in;
      end else begin
        if (retire)
          valid_q[m] <= 1'b0;
        if (retry_done && |c_retry_way) begin
          way_valid_q[m]   <= 1'b1;
          way_q[m]         <= retry_way;
          quota_evict_q[m] <= c_quota_evict_in;
        end
        if (merge)
          slot_count_q[m] <= slot_count_q[m] + 3'd1;
        if (read_sent && read_pick_index == 5'(m))
          need_read_q[m] <= 1'b0;
        if (fill) begin
          data_valid_q[m] <= 1'b1;
          error_q[m]      <= fill_error;
        end
        if (install_grant && install_index == 5'(m))
          issued_q[m] <= 1'b1;
        if (waiting && set_event)
          retry_q[m] <= 1'b1;
        else if (retry_grant && retry_index == 5'(m))
          retry_q[m] <= 1'b0;
        wb_wait_q[m] <= wb_wait_q[m] & ~wb_done_mask;
        if (waiting && wait_count_q[m] != 11'd1025)
          wait_count_q[m] <= wait_count_q[m] + 11'd1;
      end
    end

    // line and merge slots, loaded through gated clocks
    logic entry_clock;
    logic fill_clock;

    mc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (allocate),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    logic [3:0]  function_r;
    logic [30:0] line_r;
    logic [63:0] fill_r;

    always_ff @(posedge entry_clock) begin
      function_r <= c_alloc_function;
      line_r     <= c_alloc_line;
    end

    assign function_q[m] = function_r;
    assign line_q[m]     = line_r;

    for (genvar j = 0; j < 4; j++) begin : g_slot
      logic slot_clock;
      logic slot_load;

      if (j == 0) begin : g_first
        assign slot_load = allocate;
      end else begin : g_later
        assign slot_load = merge && slot_count_q[m] == 3'(j);
      end

      mc_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (slot_load),
        .scan_en   (scan_en),
        .gated_clk (slot_clock)
      );

      logic [38:0] slot_r;

      always_ff @(posedge slot_clock)
        slot_r <= c_slot_in;

      assign slots_q[m][39*j +: 39] = slot_r;
    end

    mc_clock_gate u_fill_gate (
      .clk       (clk),
      .enable    (fill),
      .scan_en   (scan_en),
      .gated_clk (fill_clock)
    );

    always_ff @(posedge fill_clock)
      fill_r <= fill_data;

    assign fill_q[m] = fill_r;

    assign entry_valid[m] = valid_q[m];
    assign entry_full[m]  = slot_count_q[m][2];
    assign r_match[m]     = valid_q[m] && function_q[m] == r_function && line_q[m] == r_line;
    assign read_wanted[m] = valid_q[m] && need_read_q[m] && wb_wait_q[m] == 4'd0;

    // merges only into a free slot, fills only for an entry that sent its read
    assert property (@(posedge clk) disable iff (!rst_n) merge |-> valid_q[m] && !slot_count_q[m][2] && !allocate);
    assert property (@(posedge clk) disable iff (!rst_n) fill |-> !need_read_q[m] && !data_valid_q[m]);
    assert property (@(posedge clk) disable iff (!rst_n) retire |-> valid_q[m] && data_valid_q[m]);
    assert property (@(posedge clk) disable iff (!rst_n) retry_done |-> waiting);
  end

  // --------------------------------------------------------------------------
  // Stage C view
  // --------------------------------------------------------------------------

  always_comb begin
    c_pending = 8'd0;
    for (int m = 0; m < N; m++)
      if (valid_q[m] && way_valid_q[m] && line_q[m][6:0] == c_set)
        c_pending[way_q[m]] = 1'b1;
  end

  logic [2:0] c_count;

  always_comb begin
    c_slot_data   = 156'd0;
    c_fill_data   = 64'd0;
    c_count       = 3'd0;
    c_waiting     = 1'b0;
    c_quota_evict = 1'b0;
    for (int m = 0; m < N; m++)
      if (c_index == 5'(m)) begin
        c_slot_data   = slots_q[m];
        c_fill_data   = fill_q[m];
        c_count       = slot_count_q[m];
        c_waiting     = valid_q[m] && !way_valid_q[m];
        c_quota_evict = quota_evict_q[m];
      end
  end

  assign c_slot_valid = {c_count > 3'd3, c_count > 3'd2, c_count > 3'd1, c_count > 3'd0};

  // --------------------------------------------------------------------------
  // Install and retry candidates
  // --------------------------------------------------------------------------

  always_comb begin
    install_request   = 1'b0;
    install_index     = 5'd0;
    install_error     = 1'b0;
    install_function  = 4'd0;
    install_line      = 31'd0;
    install_way       = 3'd0;
    install_way_valid = 1'b0;
    for (int m = N - 1; m >= 0; m--)
      if (valid_q[m] && data_valid_q[m] && !issued_q[m] && (error_q[m] || way_valid_q[m])) begin
        install_request   = 1'b1;
        install_index     = 5'(m);
        install_error     = error_q[m];
        install_function  = function_q[m];
        install_line      = line_q[m];
        install_way       = way_q[m];
        install_way_valid = way_valid_q[m];
      end
  end

  always_comb begin
    retry_request  = 1'b0;
    retry_index    = 5'd0;
    retry_function = 4'd0;
    retry_line     = 31'd0;
    for (int m = N - 1; m >= 0; m--)
      if (valid_q[m] && !way_valid_q[m] && retry_q[m]) begin
        retry_request  = 1'b1;
        retry_index    = 5'(m);
        retry_function = function_q[m];
        retry_line     = line_q[m];
      end
  end

  // --------------------------------------------------------------------------
  // Fill address source
  // --------------------------------------------------------------------------

  always_comb begin
    read_function = 4'd0;
    read_line     = 31'd0;
    for (int m = 0; m < N; m++)
      if (read_index == 5'(m)) begin
        read_function = function_q[m];
        read_line     = line_q[m];
      end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  always_comb begin
    function_held  = 1'b0;
    busy_count     = 5'd0;
    way_wait_event = 1'b0;
    for (int m = 0; m < N; m++) begin
      function_held  |= valid_q[m] && function_q[m] == held_function;
      busy_count     += 5'(valid_q[m]);
      way_wait_event |= valid_q[m] && !way_valid_q[m] && wait_count_q[m] == 11'd1024;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // a line is held by at most one entry
  logic duplicate_line;

  always_comb begin
    duplicate_line = 1'b0;
    for (int a = 0; a < N; a++)
      for (int b = a + 1; b < N; b++)
        duplicate_line |= valid_q[a] && valid_q[b] && function_q[a] == function_q[b] && line_q[a] == line_q[b];
  end

  assert property (@(posedge clk) disable iff (!rst_n) !duplicate_line);

  // a set and way is held by at most one entry
  logic duplicate_way;

  always_comb begin
    duplicate_way = 1'b0;
    for (int a = 0; a < N; a++)
      for (int b = a + 1; b < N; b++)
        duplicate_way |= valid_q[a] && valid_q[b] && way_valid_q[a] && way_valid_q[b]
                         && line_q[a][6:0] == line_q[b][6:0] && way_q[a] == way_q[b];
  end

  assert property (@(posedge clk) disable iff (!rst_n) !duplicate_way);

  assert property (@(posedge clk) disable iff (!rst_n) c_allocate |-> free_any && !c_merge);

endmodule
