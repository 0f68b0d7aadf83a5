// ============================================================================
// mc_fill.sv
// AXI4 fill and writeback engine with walkers
// ============================================================================

module mc_fill #(
  parameter int MSHR_ENTRIES = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // configuration and commands
  input  logic [447:0]            func_table_base,
  input  logic [15:0]             func_enable,
  input  logic                    flush_start,
  input  logic                    inval_start,
  input  logic [3:0]              inval_function,
  input  logic                    evict_start,
  input  logic [3:0]              evict_function,
  input  logic [6:0]              evict_set,

  // status
  output logic                    init_busy,
  output logic [7:0]              init_row,
  output logic                    init_done,
  output logic                    flush_busy,
  output logic                    inval_busy,
  output logic                    evict_busy,

  // walker steps
  output logic                    step_request,
  output logic                    step_flush,
  output logic                    step_evict,
  output logic [6:0]              step_set,
  output logic [2:0]              step_way,
  output logic [3:0]              step_function,
  input  logic                    step_grant,

  // miss tracking
  output logic [3:0]              held_function,
  input  logic                    function_held,
  input  logic [MSHR_ENTRIES-1:0] read_wanted,
  output logic [4:0]              read_index,
  output logic [4:0]              read_pick_index,
  input  logic [3:0]              read_function,
  input  logic [30:0]             read_line,
  output logic                    read_sent,
  output logic                    fill_valid,
  output logic [4:0]              fill_id,
  output logic [63:0]             fill_data,
  output logic                    fill_error,
  output logic                    wb_done,
  output logic [1:0]              wb_done_index,
  output logic [6:0]              wb_done_set,

  // writeback buffer, stage C and O
  input  logic [3:0]              c_function,
  input  logic [30:0]             c_line,
  output logic [3:0]              c_match,
  output logic [7:0]              c_flush_pending,
  output logic [1:0]              free_index,
  output logic [2:0]              free_count,
  input  logic                    wb_allocate,
  input  logic                    wb_flush,
  input  logic [3:0]              wb_function,
  input  logic [30:0]             wb_line,
  input  logic [2:0]              wb_way,
  input  logic                    wb_data_valid,
  input  logic [1:0]              wb_data_index,
  input  logic [63:0]             wb_data,

  // AXI4 master
  output logic [4:0]              m_axi_awid,
  output logic [39:0]             m_axi_awaddr,
  output logic                    m_axi_awvalid,
  input  logic                    m_axi_awready,
  output logic [63:0]             m_axi_wdata,
  output logic                    m_axi_wvalid,
  input  logic                    m_axi_wready,
  input  logic [4:0]              m_axi_bid,
  input  logic [1:0]              m_axi_bresp,
  input  logic                    m_axi_bvalid,
  output logic                    m_axi_bready,
  output logic [4:0]              m_axi_arid,
  output logic [39:0]             m_axi_araddr,
  output logic                    m_axi_arvalid,
  input  logic                    m_axi_arready,
  input  logic [4:0]              m_axi_rid,
  input  logic [63:0]             m_axi_rdata,
  input  logic [1:0]              m_axi_rresp,
  input  logic                    m_axi_rvalid,
  output logic                    m_axi_rready,

  // events and counters
  output logic                    event_read_error,
  output logic                    event_write_error,
  output logic                    count_writeback
);

  localparam int N = MSHR_ENTRIES;

  function automatic logic [39:0] line_address(input logic [27:0] base, input logic [30:0] line);
    return {base, 12'h000} + {6'd0, line, 3'b000};
  endfunction

  // ==========================================================================
  // Initialization walker
  // ==========================================================================

  logic [8:0] init_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      init_count <= 9'd0;
    else if (!init_count[8])
      init_count <= init_count + 9'd1;
  end

  assign init_busy = !init_count[8];
  assign init_done = init_count[8];
  assign init_row  = init_count[7:0];

  // ==========================================================================
  // Flush walker
  // ==========================================================================

  logic       flush_walking;
  logic [9:0] flush_position;
  logic [3:0] flush_in_pipe;
  logic       wb_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_busy     <= 1'b0;
      flush_walking  <= 1'b0;
      flush_position <= 10'd0;
      flush_in_pipe  <= 4'd0;
    end else begin
      flush_in_pipe <= {flush_in_pipe[2:0], step_grant && step_flush};
      if (flush_start && !flush_busy && init_done) begin
        flush_busy     <= 1'b1;
        flush_walking  <= 1'b1;
        flush_position <= 10'd0;
      end else if (step_grant && step_flush) begin
        flush_position <= flush_position + 10'd1;
        if (flush_position == 10'd1023)
          flush_walking <= 1'b0;
      end else if (!flush_walking && flush_in_pipe == 4'd0 && wb_empty)
        flush_busy <= 1'b0;
    end
  end

  // ==========================================================================
  // Invalidation walker
  // ==========================================================================

  // The walk starts once no miss entry holds the function, and it is
  // disabled, so no new entry of it can appear. Busy is held until the
  // writebacks of its lines have been answered, so that firmware can then
  // move its table.
  logic       inval_waiting;
  logic       inval_walking;
  logic [9:0] inval_position;
  logic [3:0] inval_in_pipe;
  logic [3:0] inval_held;
  logic       inval_step;
  logic       inval_writing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inval_busy     <= 1'b0;
      inval_waiting  <= 1'b0;
      inval_walking  <= 1'b0;
      inval_position <= 10'd0;
      inval_in_pipe  <= 4'd0;
      inval_held     <= 4'd0;
    end else begin
      inval_in_pipe <= {inval_in_pipe[2:0], inval_step};
      if (inval_start && !inval_busy && init_done && !func_enable[inval_function]) begin
        inval_busy     <= 1'b1;
        inval_waiting  <= 1'b1;
        inval_position <= 10'd0;
        inval_held     <= inval_function;
      end else if (inval_waiting) begin
        if (!function_held) begin
          inval_waiting <= 1'b0;
          inval_walking <= 1'b1;
        end
      end else if (inval_step) begin
        inval_position <= inval_position + 10'd1;
        if (inval_position == 10'd1023)
          inval_walking <= 1'b0;
      end else if (!inval_walking && inval_in_pipe == 4'd0 && !inval_writing)
        inval_busy <= 1'b0;
    end
  end

  assign held_function = inval_held;
  assign inval_step    = step_grant && !step_flush && !step_evict;

  // ==========================================================================
  // Eviction walker
  // ==========================================================================

  // Eight steps over the ways of one set write back and drop the lines of
  // the function while it stays enabled.
  logic       evict_walking;
  logic [2:0] evict_position;
  logic [3:0] evict_in_pipe;
  logic       evict_step;

  assign evict_step = step_grant && step_evict;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evict_busy     <= 1'b0;
      evict_walking  <= 1'b0;
      evict_position <= 3'd0;
      evict_in_pipe  <= 4'd0;
    end else begin
      evict_in_pipe <= {evict_in_pipe[2:0], evict_step};
      if (evict_start && !evict_busy && init_done) begin
        evict_busy     <= 1'b1;
        evict_walking  <= 1'b1;
        evict_position <= 3'd0;
      end else if (evict_step) begin
        evict_position <= evict_position + 3'd1;
        if (evict_position == 3'd7)
          evict_walking <= 1'b0;
      end else if (!evict_walking && evict_in_pipe == 4'd0)
        evict_busy <= 1'b0;
    end
  end

  // ==========================================================================
  // Walker steps
  // ==========================================================================

  // flush steps go first, then eviction steps
  always_comb begin
    step_request  = flush_walking || evict_walking || inval_walking;
    step_flush    = flush_walking;
    step_evict    = !flush_walking && evict_walking;
    step_set      = inval_position[9:3];
    step_way      = inval_position[2:0];
    step_function = inval_held;
    if (flush_walking) begin
      step_set = flush_position[9:3];
      step_way = flush_position[2:0];
    end else if (evict_walking) begin
      step_set      = evict_set;
      step_way      = evict_position;
      step_function = evict_function;
    end
  end

  // ==========================================================================
  // Writeback buffer
  // ==========================================================================

  logic [3:0]  wb_valid;
  logic [3:0]  wb_ready;
  logic [3:0]  wb_sent;
  logic [3:0]  wb_is_flush;
  logic [3:0]  wb_entry_function [4];
  logic [30:0] wb_entry_line     [4];
  logic [2:0]  wb_entry_way      [4];
  logic [63:0] wb_entry_data     [4];

  logic        b_done;
  logic [1:0]  b_index;
  logic        send_done;
  logic [1:0]  send_index;

  // Write responses
  // The B channel is registered first, because its ID steers wide selects
  // and arrives late in the cycle.
  logic       b_valid_q;
  logic [1:0] b_id_q;
  logic [1:0] b_resp_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      b_valid_q <= 1'b0;
    else
      b_valid_q <= m_axi_bvalid && m_axi_bready;
  end

  always_ff @(posedge clk) begin
    b_id_q   <= m_axi_bid[1:0];
    b_resp_q <= m_axi_bresp;
  end

  assign b_done  = b_valid_q;
  assign b_index = b_id_q;

  always_comb begin
    free_index = 2'd0;
    free_count = 3'd0;
    for (int e = 3; e >= 0; e--)
      if (!wb_valid[e]) begin
        free_index = 2'(e);
        free_count = free_count + 3'd1;
      end
  end

  assign wb_empty = wb_valid == 4'd0;

  always_comb begin
    inval_writing = 1'b0;
    for (int e = 0; e < 4; e++)
      inval_writing |= wb_valid[e] && wb_entry_function[e] == inval_held;
  end

  // Write order per line
  // A line can be written back twice while the first write is outstanding (a
  // flush, then an update and an eviction). AXI4 does not order writes with
  // different IDs, so each entry waits for the older entries of its line.
  logic [3:0] wb_line_match;
  logic [3:0] wb_completing;
  logic [3:0] wb_older [4];

  always_comb begin
    wb_completing = 4'd0;
    if (b_done)
      wb_completing[b_index] = 1'b1;
    for (int e = 0; e < 4; e++)
      wb_line_match[e] = wb_valid[e] && !wb_completing[e]
                         && wb_entry_function[e] == wb_function
                         && wb_entry_line[e] == wb_line;
  end

  for (genvar e = 0; e < 4; e++) begin : g_wb
    logic        allocate;
    logic        data_load;
    logic        line_clock;
    logic        data_clock;
    logic [3:0]  function_r;
    logic [30:0] line_r;
    logic [2:0]  way_r;
    logic [63:0] data_r;

    assign allocate  = wb_allocate && free_index == 2'(e);
    assign data_load = wb_data_valid && wb_data_index == 2'(e);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        wb_older[e] <= 4'd0;
      else if (allocate)
        wb_older[e] <= wb_line_match;
      else
        wb_older[e] <= wb_older[e] & ~wb_completing;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wb_valid[e]    <= 1'b0;
        wb_ready[e]    <= 1'b0;
        wb_sent[e]     <= 1'b0;
        wb_is_flush[e] <= 1'b0;
      end else if (allocate) begin
        wb_valid[e]    <= 1'b1;
        wb_ready[e]    <= 1'b0;
        wb_sent[e]     <= 1'b0;
        wb_is_flush[e] <= wb_flush;
      end else begin
        if (data_load)
          wb_ready[e] <= 1'b1;
        if (send_done && send_index == 2'(e))
          wb_sent[e] <= 1'b1;
        if (b_done && b_index == 2'(e))
          wb_valid[e] <= 1'b0;
      end
    end

    mc_clock_gate u_line_gate (
      .clk       (clk),
      .enable    (allocate),
      .scan_en   (scan_en),
      .gated_clk (line_clock)
    );

    always_ff @(posedge line_clock) begin
      function_r <= wb_function;
      line_r     <= wb_line;
      way_r      <= wb_way;
    end

    mc_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (data_load),
      .scan_en   (scan_en),
      .gated_clk (data_clock)
    );

    always_ff @(posedge data_clock)
      data_r <= wb_data;

    assign wb_entry_function[e] = function_r;
    assign wb_entry_line[e]     = line_r;
    assign wb_entry_way[e]      = way_r;
    assign wb_entry_data[e]     = data_r;

    assign c_match[e] = wb_valid[e] && function_r == c_function && line_r == c_line;

    assert property (@(posedge clk) disable iff (!rst_n) b_done && b_index == 2'(e) && wb_valid[e] |-> wb_sent[e]);
    assert property (@(posedge clk) disable iff (!rst_n) data_load |-> wb_valid[e] && !wb_ready[e]);
  end

  always_comb begin
    c_flush_pending = 8'd0;
    for (int e = 0; e < 4; e++)
      if (wb_valid[e] && wb_is_flush[e] && wb_entry_line[e][6:0] == c_line[6:0])
        c_flush_pending[wb_entry_way[e]] = 1'b1;
  end

  // completion events for waiting miss entries
  assign wb_done       = b_done;
  assign wb_done_index = b_index;
  assign wb_done_set   = wb_entry_line[b_index][6:0];

  // ==========================================================================
  // Write channels
  // ==========================================================================

  // An entry is picked one cycle, and its address formed the next, to keep
  // the table base selection and the adder apart from the pick.
  logic       sending;
  logic       picked;
  logic [1:0] picked_index;
  logic       send_pick;
  logic [1:0] send_pick_index;

  always_comb begin
    send_pick       = 1'b0;
    send_pick_index = 2'd0;
    for (int e = 3; e >= 0; e--)
      if (wb_valid[e] && wb_ready[e] && !wb_sent[e] && wb_older[e] == 4'd0) begin
        send_pick       = 1'b1;
        send_pick_index = 2'(e);
      end
  end

  logic aw_finishing;
  logic w_finishing;

  assign aw_finishing = !m_axi_awvalid || m_axi_awready;
  assign w_finishing  = !m_axi_wvalid || m_axi_wready;
  assign send_done    = sending && aw_finishing && w_finishing;

  logic [27:0] aw_base;

  always_comb begin
    aw_base = 28'd0;
    for (int f = 0; f < 16; f++)
      if (wb_entry_function[picked_index] == 4'(f))
        aw_base = func_table_base[28*f +: 28];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picked        <= 1'b0;
      picked_index  <= 2'd0;
      sending       <= 1'b0;
      send_index    <= 2'd0;
      m_axi_awvalid <= 1'b0;
      m_axi_wvalid  <= 1'b0;
    end else if (sending) begin
      if (m_axi_awready)
        m_axi_awvalid <= 1'b0;
      if (m_axi_wready)
        m_axi_wvalid <= 1'b0;
      if (send_done)
        sending <= 1'b0;
    end else if (picked) begin
      picked        <= 1'b0;
      sending       <= 1'b1;
      send_index    <= picked_index;
      m_axi_awvalid <= 1'b1;
      m_axi_wvalid  <= 1'b1;
    end else begin
      picked       <= send_pick;
      picked_index <= send_pick_index;
    end
  end

  always_ff @(posedge clk) begin
    if (picked && !sending) begin
      m_axi_awaddr <= line_address(aw_base, wb_entry_line[picked_index]);
      m_axi_wdata  <= wb_entry_data[picked_index];
    end
  end

  assign m_axi_awid = {3'd0, send_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      m_axi_bready <= 1'b0;
    else
      m_axi_bready <= 1'b1;
  end

  // only the four buffer indices are ever sent as AWID
  assert property (@(posedge clk) disable iff (!rst_n) m_axi_bvalid && m_axi_bready |-> m_axi_bid[4:2] == 3'd0);

  assign event_write_error = b_done && b_resp_q != 2'b00;
  assign count_writeback   = b_done;

  // ==========================================================================
  // Read channels
  // ==========================================================================

  logic [4:0] read_last;
  logic       read_pick;
  logic       read_held;
  logic [4:0] read_held_index;
  logic       ar_free;

  assign ar_free = !m_axi_arvalid || m_axi_arready;

  // round-robin from the entry after the last one picked
  always_comb begin
    read_pick        = 1'b0;
    read_pick_index  = 5'd0;
    for (int m = N - 1; m >= 0; m--)
      if (read_wanted[m] && 5'(m) > read_last) begin
        read_pick       = 1'b1;
        read_pick_index = 5'(m);
      end
    if (!read_pick)
      for (int m = N - 1; m >= 0; m--)
        if (read_wanted[m]) begin
          read_pick       = 1'b1;
          read_pick_index = 5'(m);
        end
  end

  // the picked entry waits here while its address is formed
  assign read_sent  = read_pick && (!read_held || ar_free);
  assign read_index = read_held_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_held       <= 1'b0;
      read_held_index <= 5'd0;
      read_last       <= 5'd0;
    end else if (!read_held || ar_free) begin
      read_held <= read_pick;
      if (read_pick) begin
        read_held_index <= read_pick_index;
        read_last       <= read_pick_index;
      end
    end
  end

  logic [27:0] ar_base;

  always_comb begin
    ar_base = 28'd0;
    for (int f = 0; f < 16; f++)
      if (read_function == 4'(f))
        ar_base = func_table_base[28*f +: 28];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      m_axi_arvalid <= 1'b0;
    else if (ar_free)
      m_axi_arvalid <= read_held;
  end

  always_ff @(posedge clk) begin
    if (read_held && ar_free) begin
      m_axi_arid   <= read_held_index;
      m_axi_araddr <= line_address(ar_base, read_line);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      m_axi_rready <= 1'b0;
    else
      m_axi_rready <= 1'b1;
  end

  assign fill_valid       = m_axi_rvalid && m_axi_rready;
  assign fill_id          = m_axi_rid;
  assign fill_data        = m_axi_rdata;
  assign fill_error       = m_axi_rresp != 2'b00;
  assign event_read_error = fill_valid && fill_error;

endmodule
