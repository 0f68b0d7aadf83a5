// ============================================================================
// mapcache_tb.sv         Self-checking top-level testbench of the map cache
// ============================================================================

module mapcache_tb;

  import mc_ref_model_pkg::*;

  // ==========================================================================
  // Clocks and reset
  // ==========================================================================

  real         clk_period_ns;
  logic        clk       = 1'b0;
  logic        pclk      = 1'b0;
  logic        dclk      = 1'b0;
  logic        rst_n;
  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in   = 8'h00;
  wire  [7:0]  scan_out;

  // pclk is toggled in the same step as the rising clk, so both domains
  // sample the values from before the edge.
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 13.333;
    forever begin
      clk  = 1'b1;
      pclk = ~pclk;
      #(clk_period_ns / 2.0);
      clk  = 1'b0;
      #(clk_period_ns / 2.0);
    end
  end

  // rst_n falls at time 0, so that the asynchronous resets act at once
  initial
    rst_n = 1'b0;

  initial begin
    #3.71;
    forever begin
      dclk = 1'b1;
      #5.0;
      dclk = 1'b0;
      #5.0;
    end
  end

  // ==========================================================================
  // Design and interface models
  // ==========================================================================

  logic        req_valid [4];
  wire         req_ready [4];
  logic [71:0] req_data  [4];
  wire         rsp_valid [4];
  logic        rsp_ready [4];
  wire  [39:0] rsp_data  [4];

  wire  [4:0]  m_axi_awid;
  wire  [39:0] m_axi_awaddr;
  wire  [7:0]  m_axi_awlen;
  wire  [2:0]  m_axi_awsize;
  wire  [1:0]  m_axi_awburst;
  wire         m_axi_awvalid;
  wire         m_axi_awready;
  wire  [63:0] m_axi_wdata;
  wire  [7:0]  m_axi_wstrb;
  wire         m_axi_wlast;
  wire         m_axi_wvalid;
  wire         m_axi_wready;
  wire  [4:0]  m_axi_bid;
  wire  [1:0]  m_axi_bresp;
  wire         m_axi_bvalid;
  wire         m_axi_bready;
  wire  [4:0]  m_axi_arid;
  wire  [39:0] m_axi_araddr;
  wire  [7:0]  m_axi_arlen;
  wire  [2:0]  m_axi_arsize;
  wire  [1:0]  m_axi_arburst;
  wire         m_axi_arvalid;
  wire         m_axi_arready;
  wire  [4:0]  m_axi_rid;
  wire  [63:0] m_axi_rdata;
  wire  [1:0]  m_axi_rresp;
  wire         m_axi_rlast;
  wire         m_axi_rvalid;
  wire         m_axi_rready;

  wire  [11:0] s_axil_awaddr;
  wire         s_axil_awvalid;
  wire         s_axil_awready;
  wire  [31:0] s_axil_wdata;
  wire  [3:0]  s_axil_wstrb;
  wire         s_axil_wvalid;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_bready;
  wire  [11:0] s_axil_araddr;
  wire         s_axil_arvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  wire         s_axil_rready;

  wire         pt_in_valid;
  wire [143:0] pt_in_data;
  wire         pt_out_valid;
  wire [143:0] pt_out_data;

  mapcache dut (
    .clk            (clk),
    .pclk           (pclk),
    .dclk           (dclk),
    .rst_n          (rst_n),
`ifdef MC_TB_PT_RESET
    // the pass-through's own reset, asserted with rst_n in every run here
    .pt_rst_n       (rst_n),
`endif
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ftl0_req_valid (req_valid[0]),
    .ftl0_req_ready (req_ready[0]),
    .ftl0_req_data  (req_data[0]),
    .ftl0_rsp_valid (rsp_valid[0]),
    .ftl0_rsp_ready (rsp_ready[0]),
    .ftl0_rsp_data  (rsp_data[0]),
    .ftl1_req_valid (req_valid[1]),
    .ftl1_req_ready (req_ready[1]),
    .ftl1_req_data  (req_data[1]),
    .ftl1_rsp_valid (rsp_valid[1]),
    .ftl1_rsp_ready (rsp_ready[1]),
    .ftl1_rsp_data  (rsp_data[1]),
    .ftl2_req_valid (req_valid[2]),
    .ftl2_req_ready (req_ready[2]),
    .ftl2_req_data  (req_data[2]),
    .ftl2_rsp_valid (rsp_valid[2]),
    .ftl2_rsp_ready (rsp_ready[2]),
    .ftl2_rsp_data  (rsp_data[2]),
    .ftl3_req_valid (req_valid[3]),
    .ftl3_req_ready (req_ready[3]),
    .ftl3_req_data  (req_data[3]),
    .ftl3_rsp_valid (rsp_valid[3]),
    .ftl3_rsp_ready (rsp_ready[3]),
    .ftl3_rsp_data  (rsp_data[3]),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .pt_in_valid    (pt_in_valid),
    .pt_in_data     (pt_in_data),
    .pt_out_valid   (pt_out_valid),
    .pt_out_data    (pt_out_data)
  );

  mc_tb_dram u_dram (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  mc_tb_axil u_axil (
    .pclk    (pclk),
    .rst_n   (rst_n),
    .awaddr  (s_axil_awaddr),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .bresp   (s_axil_bresp),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .araddr  (s_axil_araddr),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready)
  );

  mc_tb_passthru u_passthru (
    .dclk      (dclk),
    .rst_n     (rst_n),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  localparam int HIT_LATENCY_LIMIT = 7;
  localparam int INIT_CYCLES       = 256;

  string        test_name;
  string        test_names [$];
  int           seed;
  mc_ref_model  model;
  mc_random     random;
  int           errors;
  int           mshr_count;
  bit           passthru_driven;
  bit           trace;
  longint       cycle;

  string        first_error;

  function automatic void fail(string text);
    errors++;
    if (first_error == "")
      first_error = text;
    if (errors <= 40)
      $display("ERROR: %0t cycle %0d: %s", $time, cycle, text);
  endfunction

  // ==========================================================================
  // FTL ports: drivers, monitors and scoreboard
  // ==========================================================================

  request_t  port_queue     [4][$];
  bit        offering       [4];
  request_t  offered        [4];
  bit [2:0]  offered_tag    [4];
  int        idle_cycles    [4];
  bit        port_paused    [4];
  bit [2:0]  next_tag       [4];
  int        rsp_ready_percent [4];
  longint    ready_low_cycle [4];

  bit        tag_busy       [4][8];
  request_t  tag_request    [4][8];
  outcome_t  tag_outcome    [4][8];
  longint    tag_cycle      [4][8];
  longint    tag_presented  [4][8];
  bit        tag_may_park   [4][8];

  longint    handshake_cycle [int];
  realtime   handshake_time  [int];
  bit [31:0] response_ppa    [int];
  longint    response_cycle  [int];
  int        next_id;
  int        in_flight;
  bit        serial;
  longint    quiet_until;
  bit        grant_log_on;
  bit        granted_in [longint];
  int        response_timeout = 20000;

  // reset and initialization
  bit        was_in_reset = 1'b1;
  longint    release_cycle;
  longint    first_ready_cycle;
  bit        ready_seen;
  realtime   release_time;

  // hit latency and throughput
  int        hit_latency_worst;
  int        hits_measured;
  int        hits_seen;
  int        handshakes;
  int        window_state;
  int        window_length = 1024;
  int        window_settle;
  int        window_cycles;
  int        window_handshakes;

  // A reset drops every request in flight. Offers stay up, so that they are
  // taken in the first cycle after the initialization.
  function automatic void forget_requests();
    for (int p = 0; p < 4; p++)
      for (int t = 0; t < 8; t++)
        tag_busy[p][t] = 1'b0;
    in_flight    = 0;
    was_in_reset = 1'b1;
    ready_seen   = 1'b0;
  endfunction

  function automatic bit idle();
    for (int p = 0; p < 4; p++)
      if (port_queue[p].size() > 0 || offering[p])
        return 1'b0;
    return in_flight == 0;
  endfunction

  function automatic int free_tag(int p);
    for (int i = 0; i < 8; i++) begin
      bit [2:0] t;
      t = next_tag[p] + 3'(i);
      if (!tag_busy[p][t])
        return int'(t);
    end
    return -1;
  endfunction

  function automatic bit may_offer(int p);
    request_t head;
    if (port_queue[p].size() == 0 || port_paused[p])
      return 1'b0;
    head = port_queue[p][0];
    if (idle_cycles[p] < int'(head.gap))
      return 1'b0;
    if (head.trigger != 0) begin
      if (!handshake_cycle.exists(int'(head.trigger)))
        return 1'b0;
      if (cycle < handshake_cycle[int'(head.trigger)] + longint'(head.delay))
        return 1'b0;
    end
    if (serial) begin
      if (in_flight != 0 || cycle < quiet_until)
        return 1'b0;
      for (int q = 0; q < 4; q++)
        if (offering[q])
          return 1'b0;
    end
    return free_tag(p) >= 0;
  endfunction

  task automatic check_response(int p);
    bit [2:0]  tag;
    bit [2:0]  status;
    bit [31:0] ppa;
    bit [31:0] expected_ppa;
    request_t  request;
    outcome_t  outcome;
    int        latency;

    tag    = rsp_data[p][39:37];
    status = rsp_data[p][36:34];
    ppa    = rsp_data[p][31:0];
    if (!tag_busy[p][tag]) begin
      fail($sformatf("port %0d response for tag %0d, which is not in flight", p, tag));
      return;
    end
    request = tag_request[p][tag];
    outcome = tag_outcome[p][tag];
    expected_ppa = status >= STATUS_BUS_ERROR ? 32'h0 : outcome.ppa;

    if (rsp_data[p][33:32] !== 2'b00)
      fail($sformatf("port %0d tag %0d response bits 33:32 are %b", p, tag, rsp_data[p][33:32]));
    if (!outcome.status_mask[status] || ppa !== expected_ppa)
      fail($sformatf("port %0d tag %0d %s f%0d LPN %h accepted at %0d: status %0d PPA %h, expected status mask %b PPA %h",
                     p, tag, request.update ? "update" : "lookup", request.function_id, request.lpn,
                     tag_cycle[p][tag], status, ppa, outcome.status_mask, expected_ppa));

    if (trace)
      $display("TRACE: %0t cycle %0d port %0d tag %0d response status %0d PPA %h", $time, cycle, p, tag, status, ppa);
    model.note_response(request.function_id, request.lpn, status);
    hits_seen += int'(status == STATUS_HIT);
    response_ppa[int'(request.id)]   = ppa;
    response_cycle[int'(request.id)] = cycle;

    // latency of hits answered into a drained queue with rsp_ready high
    if (status == STATUS_HIT && !tag_may_park[p][tag] && ready_low_cycle[p] < tag_cycle[p][tag] - 8) begin
      latency = int'(tag_presented[p][tag] - tag_cycle[p][tag]);
      hits_measured++;
      if (latency > hit_latency_worst)
        hit_latency_worst = latency;
      if (latency > HIT_LATENCY_LIMIT)
        fail($sformatf("port %0d tag %0d hit took %0d cycles", p, tag, latency));
    end

    tag_busy[p][tag] = 1'b0;
    in_flight--;
    quiet_until = cycle + 2;
  endtask

  // Whether a request may wait in a replay queue, from what is in flight:
  // it may miss while every MSHR is held by another line, or while four
  // other requests of its line are in flight, or it queues behind a request
  // of its port or of its line that may wait. Hits that may wait are left
  // out of the latency figure.
  function automatic bit may_park(int p, request_t request, outcome_t outcome);
    bit        lines [bit [35:0]];
    bit [35:0] line;
    bit [35:0] other;
    int        same_line;
    int        limit;
    bit        result;

    line      = model.line_key(request.function_id, request.lpn);
    same_line = 0;
    result    = 1'b0;
    limit     = mshr_count > 0 ? mshr_count : 8;
    for (int q = 0; q < 4; q++)
      for (int t = 0; t < 8; t++)
        if (tag_busy[q][t] && tag_outcome[q][t].status_mask != 4'b1000) begin
          other = model.line_key(tag_request[q][t].function_id, tag_request[q][t].lpn);
          if (other == line) begin
            same_line++;
            result |= tag_may_park[q][t];
          end else
            lines[other] = 1'b1;
          if (q == p)
            result |= tag_may_park[q][t];
        end
    if (outcome.status_mask != 4'b1000 && request.expected != EXPECT_HIT)
      result |= lines.num() >= limit || same_line >= 4;
    return result;
  endfunction

  task automatic accept_request(int p);
    request_t request;
    outcome_t outcome;
    string    complaint;
    bit [2:0] tag;

    request = offered[p];
    tag     = offered_tag[p];
    outcome = model.apply(request, complaint);
    tag_may_park[p][tag] = may_park(p, request, outcome);
    if (complaint != "")
      fail($sformatf("bench: request %0d: %s", request.id, complaint));
    tag_busy[p][tag]      = 1'b1;
    tag_request[p][tag]   = request;
    tag_outcome[p][tag]   = outcome;
    tag_cycle[p][tag]     = cycle;
    tag_presented[p][tag] = -1;
    handshake_cycle[int'(request.id)] = cycle;
    handshake_time[int'(request.id)]  = $realtime;
    if (trace)
      $display("TRACE: %0t cycle %0d port %0d tag %0d %s f%0d LPN %h PPA %h, expect mask %b PPA %h", $time, cycle, p, tag,
               request.update ? "update" : "lookup", request.function_id, request.lpn, request.ppa,
               outcome.status_mask, outcome.ppa);
    in_flight++;
    handshakes++;
    offering[p]    = 1'b0;
    idle_cycles[p] = 0;
  endtask

  task automatic offer_request(int p);
    request_t request;
    int       tag;
    request = port_queue[p].pop_front();
    tag     = free_tag(p);
    next_tag[p]    = 3'(tag + 1);
    offered[p]     = request;
    offered_tag[p] = 3'(tag);
    offering[p]    = 1'b1;
    req_valid[p] <= 1'b1;
    req_data[p]  <= {request.update, 3'(tag), request.function_id, request.lpn, request.ppa};
  endtask

  initial begin
    for (int p = 0; p < 4; p++) begin
      req_valid[p]         = 1'b0;
      req_data[p]          = '0;
      rsp_ready[p]         = 1'b1;
      rsp_ready_percent[p] = 100;
      ready_low_cycle[p]   = -100;
    end
  end

  always @(posedge clk) begin
    int granted;
    int ready_count;
    cycle++;

    // ------------------------------------------------------------------
    // Reset, initialization and unknown outputs
    // ------------------------------------------------------------------

    ready_count = 0;
    for (int p = 0; p < 4; p++)
      ready_count += int'(req_ready[p] === 1'b1);
    if (ready_count > 1 && cycle > 1)
      fail($sformatf("%0d ports granted in one cycle", ready_count));
    if (grant_log_on && ready_count > 0)
      granted_in[cycle] = 1'b1;

    if (!rst_n && cycle > 1) begin
      forget_requests();
      for (int p = 0; p < 4; p++)
        if (req_ready[p] !== 1'b0 || rsp_valid[p] !== 1'b0)
          fail($sformatf("port %0d is not quiet in reset: req_ready %b rsp_valid %b", p, req_ready[p], rsp_valid[p]));
      if (m_axi_arvalid !== 1'b0 || m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 ||
          m_axi_rready !== 1'b0 || m_axi_bready !== 1'b0)
        fail($sformatf("the AXI4 master is not quiet in reset: arvalid %b awvalid %b wvalid %b rready %b bready %b",
                       m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready));
    end else if (rst_n) begin
      if (was_in_reset) begin
        was_in_reset  = 1'b0;
        release_cycle = cycle;
      end
      if (!ready_seen && ready_count > 0) begin
        ready_seen        = 1'b1;
        first_ready_cycle = cycle;
        if (cycle - release_cycle < INIT_CYCLES)
          fail($sformatf("req_ready rose %0d cycles after reset, before initialization ended",
                         cycle - release_cycle));
      end
      if (cycle - release_cycle > 3) begin
        for (int p = 0; p < 4; p++)
          if ($isunknown({req_ready[p], rsp_valid[p]}) || (rsp_valid[p] === 1'b1 && $isunknown(rsp_data[p])))
            fail($sformatf("port %0d drives unknown bits", p));
        if ($isunknown({m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready}))
          fail("a valid or ready of the AXI4 master is unknown");
        else if (!m_axi_rready || !m_axi_bready)
          fail($sformatf("RREADY %b BREADY %b out of reset", m_axi_rready, m_axi_bready));
      end
    end

    // ------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------

    for (int p = 0; p < 4; p++) begin
      if (rst_n && rsp_valid[p] === 1'b1) begin
        bit [2:0] tag;
        tag = rsp_data[p][39:37];
        if (tag_busy[p][tag] && tag_presented[p][tag] < 0)
          tag_presented[p][tag] = cycle;
        if (rsp_ready[p])
          check_response(p);
      end
      if (!rsp_ready[p])
        ready_low_cycle[p] = cycle;
    end

    // ------------------------------------------------------------------
    // Request handshakes, in grant order
    // ------------------------------------------------------------------

    granted = -1;
    for (int p = 0; p < 4; p++)
      if (rst_n && offering[p] && req_ready[p] === 1'b1) begin
        granted = p;
        accept_request(p);
      end

    // ------------------------------------------------------------------
    // Throughput window
    // ------------------------------------------------------------------

    if (window_state == 1) begin
      bit all_offering;
      all_offering = 1'b1;
      for (int p = 0; p < 4; p++)
        all_offering &= offering[p] || granted == p;
      window_settle = all_offering ? window_settle + 1 : 0;
      if (window_settle >= 16)
        window_state = 2;
    end else if (window_state == 2) begin
      window_cycles++;
      window_handshakes += int'(granted >= 0);
      for (int p = 0; p < 4; p++)
        if (port_queue[p].size() == 0)
          fail($sformatf("port %0d ran out of hits inside the throughput window", p));
      if (window_cycles >= window_length)
        window_state = 3;
    end

    // ------------------------------------------------------------------
    // Next offers
    // ------------------------------------------------------------------

    for (int p = 0; p < 4; p++) begin
      if (!offering[p]) begin
        if (may_offer(p))
          offer_request(p);
        else begin
          idle_cycles[p]++;
          req_valid[p] <= 1'b0;
          req_data[p]  <= {random.next(), random.next(), random.next()};
        end
      end
      rsp_ready[p] <= random.chance(rsp_ready_percent[p]);
    end

    // ------------------------------------------------------------------
    // Hang watchdog
    // ------------------------------------------------------------------

    if (cycle % 64 == 0)
      for (int p = 0; p < 4; p++)
        for (int t = 0; t < 8; t++)
          if (tag_busy[p][t] && cycle - tag_cycle[p][t] > response_timeout) begin
            fail($sformatf("port %0d tag %0d accepted at %0d got no response (hang)", p, t, tag_cycle[p][t]));
            tag_busy[p][t] = 1'b0;
            in_flight--;
          end
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  function automatic bit [31:0] make_lpn(int tag, int set, int half);
    return {24'(tag), 7'(set), 1'(half)};
  endfunction

  function automatic bit [31:0] new_ppa();
    return random.chance(5) ? 32'hFFFF_FFFF : random.next();
  endfunction

  function automatic int issue(int port, bit update, int f, bit [31:0] lpn,
                               expect_t expected = EXPECT_ANY, int gap = 0,
                               int trigger = 0, int delay = 0);
    request_t request;
    next_id++;
    request.update      = update;
    request.function_id = 4'(f);
    request.lpn         = lpn;
    request.ppa         = update ? new_ppa() : random.next();
    request.expected    = expected;
    request.gap         = 16'(gap);
    request.trigger     = 32'(trigger);
    request.delay       = 16'(delay);
    request.id          = 32'(next_id);
    port_queue[port].push_back(request);
    return next_id;
  endfunction

  function automatic int issue_update(int port, int f, bit [31:0] lpn, bit [31:0] ppa,
                                      expect_t expected = EXPECT_ANY);
    int id;
    id = issue(port, 1'b1, f, lpn, expected);
    port_queue[port][port_queue[port].size() - 1].ppa = ppa;
    return id;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic do_wait_idle(int limit = 60000);
    int waited;
    waited = 0;
    while (!idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("requests did not drain");
        for (int p = 0; p < 4; p++) begin
          port_queue[p].delete();
          port_paused[p] = 1'b0;
        end
        break;
      end
    end
    wait_cycles(4);
  endtask

  task automatic do_wait_dram_quiet();
    int waited;
    waited = 0;
    while (u_dram.writes_pending() > 0 || u_dram.reads_pending() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail("DRAM traffic did not drain");
        break;
      end
    end
    wait_cycles(4);
  endtask

  // one request alone, answered before it returns
  task automatic do_access(int port, bit update, int f, bit [31:0] lpn, expect_t expected = EXPECT_ANY);
    void'(issue(port, update, f, lpn, expected));
    do_wait_idle();
  endtask

  // ==========================================================================
  // Register helpers
  // ==========================================================================

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    u_axil.write(address, data);
    model.write_register(address, data);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    u_axil.read(address, data);
  endtask

  task automatic do_reg_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] data;
    u_axil.read(address, data);
    if (address == REG_EVENT) begin
      expected[EVENT_QUOTA_EVICT] = model.quota_evict_event;
      mask &= ~model.event_unknown();
    end
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
  endtask

  task automatic do_wait_status_clear(int bit_index, string what, int limit = 20000);
    bit [31:0] status;
    int        polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls * 8 > limit) begin
        fail($sformatf("%s stayed busy", what));
        break;
      end
    end while (status[bit_index]);
  endtask

  task automatic do_wait_init();
    bit [31:0] status;
    int        polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > 200) begin
        fail("STATUS.INIT_DONE never rose");
        break;
      end
    end while (!status[STATUS_INIT_DONE]);
    mshr_count = int'(status[20:16]);
    if (mshr_count < 8 || mshr_count > 24)
      fail($sformatf("STATUS.MSHR_COUNT reads %0d", mshr_count));
    u_dram.mshr_count = mshr_count;
  endtask

  // Table bases are 16 GiB apart, so that no two functions share a map
  // line, and carry the top bit, so that addresses use all 40 bits.
  task automatic do_configure(bit [15:0] functions, bit [31:0] limit = 32'hF000_0000);
    for (int f = 0; f < 16; f++)
      if (functions[f]) begin
        reg_write(reg_table_base(f), (32'(f) << 22) | 32'h0800_0000);
        reg_write(reg_lpn_limit(f), limit);
        reg_write(reg_function_enable(f), 32'h1);
      end
    reg_write(REG_CTRL, 32'h1 << CTRL_ENABLE);
  endtask

  task automatic release_reset();
    #(clk_period_ns * 3.0 + 2.3);
    rst_n = 1'b1;
    release_time = $realtime;
  endtask

  task automatic bring_up(bit [15:0] functions);
    release_reset();
    wait_init();
    configure(functions);
  endtask

  // Asserts rst_n between clock edges for the given time. The bench forgets every
  // request in flight and the model returns to its reset state.
  task automatic warm_reset(real duration_ns);
    #(clk_period_ns / 4.0 + 0.37);
    rst_n = 1'b0;
    model.reset_registers();
    model.reset_cache();
    forget_requests();
    #(duration_ns);
    rst_n = 1'b1;
    release_time = $realtime;
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // random requests on the given ports: functions first_function and up,
  // sets from set_base, tags below tags
  task automatic queue_traffic(bit [3:0] ports, int count, int update_percent,
                               int first_function, int functions, int set_base, int sets, int tags,
                               int gap_max = 0);
    for (int p = 0; p < 4; p++)
      if (ports[p])
        for (int i = 0; i < count; i++)
          void'(issue(p, random.chance(update_percent), first_function + random.range(0, functions - 1),
                      make_lpn(random.range(0, tags - 1), set_base + random.range(0, sets - 1), random.range(0, 1)),
                      EXPECT_ANY, random.chance(70) ? 0 : random.range(0, gap_max)));
  endtask

  task automatic set_rsp_ready(int percent);
    for (int p = 0; p < 4; p++)
      rsp_ready_percent[p] = percent;
  endtask

  // ==========================================================================
  // End-of-run checks
  // ==========================================================================

  task automatic do_check_occupancy(string when);
    bit [31:0] value;
    bit [31:0] at_quota;
    int        occupancy [16];
    int        sum;
    int        expected_total;

    sum = 0;
    for (int f = 0; f < 16; f++) begin
      reg_read(reg_occupancy(f), value);
      occupancy[f] = int'(value[10:0]);
      if (value[31:11] != 0)
        fail($sformatf("%s: OCCUPANCY %0d reads %h", when, f, value));
      sum += occupancy[f];
    end
    reg_read(REG_AT_QUOTA, at_quota);

    expected_total = model.valid_lines();
    if (expected_total >= 0 && sum != expected_total)
      fail($sformatf("%s: occupancies add up to %0d, the model holds %0d valid lines", when, sum, expected_total));
    if (sum > 1024)
      fail($sformatf("%s: occupancies add up to %0d", when, sum));

    for (int f = 0; f < 16; f++) begin
      if (model.shadow_exact && occupancy[f] != model.occupancy[f])
        fail($sformatf("%s: OCCUPANCY %0d reads %0d, expected %0d", when, f, occupancy[f], model.occupancy[f]));
      if (!model.shadow_exact && model.valid_count_known && occupancy[f] > model.installed_by_function[f])
        fail($sformatf("%s: OCCUPANCY %0d reads %0d, but only %0d lines were installed",
                       when, f, occupancy[f], model.installed_by_function[f]));
      if (at_quota[f] !== (occupancy[f] >= int'(model.quota[f])))
        fail($sformatf("%s: AT_QUOTA bit %0d is %b with occupancy %0d and quota %0d",
                       when, f, at_quota[f], occupancy[f], model.quota[f]));
    end
    if (at_quota[31:16] != 0)
      fail($sformatf("%s: AT_QUOTA reads %h", when, at_quota));
    $display("CHECK: %s: occupancy sum %0d (model %0d)", when, sum, expected_total);
  endtask

  task automatic do_check_counters(string when);
    bit [31:0] value;
    int        total;

    do_reg_expect(REG_HIT_COUNT, 32'(model.hit_responses), '1, {when, ": HIT_COUNT"});
    do_reg_expect(REG_MISS_COUNT, 32'(model.miss_responses), '1, {when, ": MISS_COUNT"});
    do_reg_expect(REG_WRITEBACK_COUNT, 32'(u_dram.write_responses), '1, {when, ": WRITEBACK_COUNT"});
    total = model.valid_lines();
    if (model.shadow_exact)
      do_reg_expect(REG_EVICT_COUNT, 32'(model.shadow_evictions), '1, {when, ": EVICT_COUNT"});
    else if (total >= 0)
      do_reg_expect(REG_EVICT_COUNT, 32'(u_dram.read_responses_okay - total), '1, {when, ": EVICT_COUNT"});
    if (model.shadow_exact && u_dram.writes_accepted != model.shadow_writebacks)
      fail($sformatf("%s: %0d writebacks reached DRAM, the model expects %0d",
                     when, u_dram.writes_accepted, model.shadow_writebacks));
  endtask

  task automatic do_check_dram(string when);
    string first;
    int    count;
    count = model.dram_mismatches(first);
    if (count != 0)
      fail($sformatf("%s: %0d map lines differ in DRAM, first %s", when, count, first));
    else
      $display("CHECK: %s: DRAM holds every written line (%0d)", when, model.written.size());
  endtask

  task automatic do_flush_and_compare(string when);
    do_wait_idle();
    reg_write(REG_CTRL, (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_FLUSH));
    do_wait_status_clear(STATUS_FLUSH_BUSY, "STATUS.FLUSH_BUSY");
    do_wait_dram_quiet();
    do_check_dram(when);
  endtask

  task automatic do_end_checks();
    do_wait_idle();
    do_wait_dram_quiet();
    do_check_occupancy("end of run");
    do_check_counters("end of run");
  endtask

  // ==========================================================================
  // Helper calls
  // ==========================================================================

  // Each calling process gets its own copy of a task in Verilator, so the
  // long helpers run in one process of their own and the runs call them
  // through the short wrappers below. Only the main run process uses them.

  typedef enum int {
    CALL_WAIT_IDLE,
    CALL_WAIT_DRAM_QUIET,
    CALL_ACCESS,
    CALL_REG_EXPECT,
    CALL_WAIT_STATUS_CLEAR,
    CALL_WAIT_INIT,
    CALL_CONFIGURE,
    CALL_CHECK_OCCUPANCY,
    CALL_CHECK_COUNTERS,
    CALL_CHECK_DRAM,
    CALL_FLUSH_AND_COMPARE,
    CALL_END_CHECKS,
    CALL_FILL_SET,
    CALL_TOUCH_SET
  } call_t;

  call_t     call_kind;
  int        call_posted;
  int        call_done;
  int        call_port;
  int        call_function;
  int        call_set;
  int        call_first;
  int        call_count;
  bit        call_update;
  bit [31:0] call_lpn;
  bit [31:0] call_data;
  bit [31:0] call_mask;
  bit [11:0] call_address;
  expect_t   call_expected;
  string     call_text;

  initial forever begin
    while (call_done == call_posted)
      @(posedge clk);
    case (call_kind)
      CALL_WAIT_IDLE:         do_wait_idle(call_count);
      CALL_WAIT_DRAM_QUIET:   do_wait_dram_quiet();
      CALL_ACCESS:            do_access(call_port, call_update, call_function, call_lpn, call_expected);
      CALL_REG_EXPECT:        do_reg_expect(call_address, call_data, call_mask, call_text);
      CALL_WAIT_STATUS_CLEAR: do_wait_status_clear(call_first, call_text, call_count);
      CALL_WAIT_INIT:         do_wait_init();
      CALL_CONFIGURE:         do_configure(call_mask[15:0], call_data);
      CALL_CHECK_OCCUPANCY:   do_check_occupancy(call_text);
      CALL_CHECK_COUNTERS:    do_check_counters(call_text);
      CALL_CHECK_DRAM:        do_check_dram(call_text);
      CALL_FLUSH_AND_COMPARE: do_flush_and_compare(call_text);
      CALL_END_CHECKS:        do_end_checks();
      CALL_FILL_SET:          do_fill_set(call_function, call_set, call_first, call_count);
      CALL_TOUCH_SET:         do_touch_set(call_function, call_set, call_first);
      default: ;
    endcase
    call_done++;
  end

  task automatic call(call_t kind);
    call_kind = kind;
    call_posted++;
    while (call_done != call_posted)
      @(posedge clk);
  endtask

  task automatic wait_idle(int limit = 60000);
    call_count = limit;
    call(CALL_WAIT_IDLE);
  endtask

  task automatic wait_dram_quiet();
    call(CALL_WAIT_DRAM_QUIET);
  endtask

  task automatic access(int port, bit update, int f, bit [31:0] lpn, expect_t expected = EXPECT_ANY);
    call_port     = port;
    call_update   = update;
    call_function = f;
    call_lpn      = lpn;
    call_expected = expected;
    call(CALL_ACCESS);
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    call_address = address;
    call_data    = expected;
    call_mask    = mask;
    call_text    = what;
    call(CALL_REG_EXPECT);
  endtask

  task automatic wait_status_clear(int bit_index, string what, int limit = 20000);
    call_first = bit_index;
    call_text  = what;
    call_count = limit;
    call(CALL_WAIT_STATUS_CLEAR);
  endtask

  task automatic wait_init();
    call(CALL_WAIT_INIT);
  endtask

  task automatic configure(bit [15:0] functions, bit [31:0] limit = 32'hF000_0000);
    call_mask = {16'h0, functions};
    call_data = limit;
    call(CALL_CONFIGURE);
  endtask

  task automatic check_occupancy(string when);
    call_text = when;
    call(CALL_CHECK_OCCUPANCY);
  endtask

  task automatic check_counters(string when);
    call_text = when;
    call(CALL_CHECK_COUNTERS);
  endtask

  task automatic check_dram(string when);
    call_text = when;
    call(CALL_CHECK_DRAM);
  endtask

  task automatic flush_and_compare(string when);
    call_text = when;
    call(CALL_FLUSH_AND_COMPARE);
  endtask

  task automatic end_checks();
    call(CALL_END_CHECKS);
  endtask

  task automatic fill_set(int f, int set, int first_tag, int count);
    call_function = f;
    call_set      = set;
    call_first    = first_tag;
    call_count    = count;
    call(CALL_FILL_SET);
  endtask

  task automatic touch_set(int f, int set, int first_tag);
    call_function = f;
    call_set      = set;
    call_first    = first_tag;
    call(CALL_TOUCH_SET);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  bit        register_traffic_stop;
  int        mshr_busy_max;
  int        round_count;

  task automatic register_traffic();
    bit [31:0] value;
    bit [31:0] last_hits;
    int        f;
    last_hits = 0;
    while (!register_traffic_stop) begin
      wait_cycles(random.range(16, 48));
      case (random.range(0, 5))
        0, 1: begin
          reg_read(REG_STATUS, value);
          if (!value[STATUS_INIT_DONE] || int'(value[20:16]) != mshr_count || int'(value[12:8]) > mshr_count)
            fail($sformatf("STATUS reads %h", value));
          if (int'(value[12:8]) > mshr_busy_max)
            mshr_busy_max = int'(value[12:8]);
        end
        2: begin
          reg_read(REG_HIT_COUNT, value);
          if (value < last_hits)
            fail($sformatf("HIT_COUNT fell from %0d to %0d", last_hits, value));
          last_hits = value;
        end
        3: begin
          reg_read(reg_occupancy(random.range(0, 15)), value);
          if (value > 1024)
            fail($sformatf("OCCUPANCY reads %0d", value));
        end
        4: begin
          f = random.range(0, 7);
          reg_write(reg_quota(f), 32'(random.range(48, 1024)));
        end
        default: begin
          reg_read(REG_EVENT, value);
          if ((value & ~model.event_unknown()) != 32'(model.quota_evict_event) << EVENT_QUOTA_EVICT)
            fail($sformatf("EVENT reads %h with no error injected", value));
        end
      endcase
    end
  endtask

  // A mostly hitting mix: hot lines of tag 0 in sets 0..63 fit the cache,
  // the rest are misses to fresh tags.
  task automatic queue_workload(int count);
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < count; i++) begin
        int f;
        f = random.range(0, 7);
        if (random.chance(80))
          void'(issue(p, random.chance(30), f, make_lpn(0, random.range(0, 63), random.range(0, 1)),
                      EXPECT_ANY, random.chance(85) ? 0 : random.range(1, 6)));
        else if (random.chance(97))
          void'(issue(p, random.chance(30), f, make_lpn(random.range(1, 4095), random.range(0, 127), random.range(0, 1)),
                      EXPECT_ANY, random.range(0, 3)));
        else
          void'(issue(p, random.chance(50), f, 32'hF000_0000 + random.next() % 32'h0FFF_FFFF, EXPECT_ANY, 0));
      end
  endtask

  task automatic measure_throughput();
    bit [31:0] status;
    int        polls;
    int        hot_function [16];
    bit [31:0] hot_lpn      [16];
    int        misses       [4];
    bit [31:0] miss_lpn     [4][8];
    int        window_misses;
    int        kept;
    int        responses;
    int        waited;
    real       percent;

    wait_idle();

    // lines for the window, cached before it opens
    for (int i = 0; i < 16; i++) begin
      hot_function[i] = i % 4;
      hot_lpn[i]      = make_lpn(32'h8000, i, i % 2);
      void'(issue(i % 4, 1'b0, hot_function[i], hot_lpn[i]));
    end
    wait_idle();
    for (int i = 0; i < 16; i++)
      void'(issue(i % 4, 1'b0, hot_function[i], hot_lpn[i], EXPECT_HIT));
    wait_idle();

    // every MSHR busy on a held fill
    u_dram.hold_reads = 1'b1;
    for (int p = 0; p < 4; p++)
      misses[p] = mshr_count / 4 + (p < mshr_count % 4 ? 1 : 0);
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < misses[p]; i++) begin
        miss_lpn[p][i] = make_lpn(32'h10000 + 64 * round_count + i, 64 + random.range(0, 63), 0);
        void'(issue(p, random.chance(30), p, miss_lpn[p][i], EXPECT_FILLED));
      end
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (int'(status[12:8]) != mshr_count && polls < 100);
    if (int'(status[12:8]) > mshr_busy_max)
      mshr_busy_max = int'(status[12:8]);
    if (int'(status[12:8]) != mshr_count)
      fail($sformatf("STATUS.MSHR_BUSY reached %0d of %0d with fills held", status[12:8], mshr_count));
    polls = 0;
    while (u_dram.reads_pending() != mshr_count && polls < 200) begin
      @(posedge clk);
      polls++;
    end
    if (u_dram.reads_pending() != mshr_count)
      fail($sformatf("%0d reads wait in DRAM, expected one for each of %0d MSHRs", u_dram.reads_pending(), mshr_count));

    // The hit target holds with up to 16 misses outstanding. More held
    // misses would leave each port fewer than four tags, too few to offer a
    // hit at each of its turns, so the fills beyond 16 are let go first.
    window_misses = mshr_count < 16 ? mshr_count : 16;
    if (window_misses < mshr_count) begin
      for (int p = 0; p < 4; p++) begin
        kept = window_misses / 4 + (p < window_misses % 4 ? 1 : 0);
        for (int i = 0; i < kept; i++)
          u_dram.held_address[model.line_address(4'(p), miss_lpn[p][i])] = 1'b1;
      end
      u_dram.hold_reads = 1'b0;
      waited = 0;
      while ((in_flight != window_misses || u_dram.reads_pending() != window_misses) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (in_flight != window_misses || u_dram.reads_pending() != window_misses)
        fail($sformatf("%0d requests in flight and %0d reads held, expected %0d of each before the window",
                       in_flight, u_dram.reads_pending(), window_misses));
    end

    // hits on every port, back to back
    set_rsp_ready(100);
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < window_length / 4 + 120; i++) begin
        int k;
        k = random.range(0, 15);
        void'(issue(p, random.chance(20), hot_function[k], hot_lpn[k], EXPECT_HIT));
      end
    window_cycles     = 0;
    window_handshakes = 0;
    window_settle     = 0;
    window_state      = 1;
    responses = u_dram.read_responses_okay + u_dram.read_responses_error;
    while (window_state != 3)
      @(posedge clk);
    if (u_dram.read_responses_okay + u_dram.read_responses_error != responses)
      fail("a held fill was answered inside the throughput window");
    round_count++;
    u_dram.hold_reads = 1'b0;
    u_dram.held_address.delete();
    wait_idle();

    percent = 100.0 * window_handshakes / window_cycles;
    $display("FIGURE hit_throughput_pct %0.2f", percent);
    $display("CHECK: %0d hits in a window of %0d cycles with %0d of %0d MSHRs busy",
             window_handshakes, window_cycles, window_misses, mshr_count);
    if (percent < 99.5)
      fail($sformatf("hit throughput %0.2f%% is below 99.5%%", percent));
  endtask

  task automatic run_workload();
    bring_up(16'h00FF);
    model.shadow_exact       = 1'b0;
    u_dram.latency_min       = 20;
    u_dram.latency_max       = 60;
    u_dram.ready_percent     = 85;
    u_passthru.valid_percent = 60;
    passthru_driven          = 1'b1;
    set_rsp_ready(90);

    fork
      register_traffic();
    join_none

    queue_workload(900);
    wait_idle();
    measure_throughput();
    set_rsp_ready(90);
    queue_workload(400);
    wait_idle();

    register_traffic_stop = 1'b1;
    wait_cycles(200);
    if (mshr_busy_max != mshr_count)
      fail($sformatf("MSHR occupancy peaked at %0d of %0d", mshr_busy_max, mshr_count));
    else
      $display("CHECK: MSHR occupancy reached %0d of %0d", mshr_busy_max, mshr_count);
    end_checks();
    flush_and_compare("after the workload");
  endtask

  // ==========================================================================
  // Run: basic
  // ==========================================================================

  task automatic check_reset_values();
    reg_expect(REG_CTRL, 32'h0, '1, "CTRL after reset");
    reg_expect(REG_STATUS, {11'd0, 5'(mshr_count), 3'd0, 5'd0, 8'h01}, '1, "STATUS after reset");
    reg_expect(REG_EVENT, 32'h0, '1, "EVENT after reset");
    reg_expect(REG_AT_QUOTA, 32'h0, '1, "AT_QUOTA after reset");
    reg_expect(REG_HIT_COUNT, 32'h0, '1, "HIT_COUNT after reset");
    reg_expect(REG_MISS_COUNT, 32'h0, '1, "MISS_COUNT after reset");
    reg_expect(REG_EVICT_COUNT, 32'h0, '1, "EVICT_COUNT after reset");
    reg_expect(REG_WRITEBACK_COUNT, 32'h0, '1, "WRITEBACK_COUNT after reset");
    for (int f = 0; f < 16; f++) begin
      reg_expect(reg_function_enable(f), 32'h0, '1, "FUNC_ENABLE after reset");
      reg_expect(reg_quota(f), 32'd1024, '1, "QUOTA after reset");
      reg_expect(reg_table_base(f), 32'h0, '1, "TABLE_BASE after reset");
      reg_expect(reg_lpn_limit(f), 32'h0, '1, "LPN_LIMIT after reset");
      reg_expect(reg_occupancy(f), 32'h0, '1, "OCCUPANCY after reset");
    end
  endtask

  task automatic check_register_access();
    // field widths
    reg_write(reg_table_base(9), 32'hFFFF_FFFF);
    reg_expect(reg_table_base(9), 32'h0FFF_FFFF, '1, "TABLE_BASE width");
    reg_write(reg_quota(9), 32'hFFFF_FFFF);
    reg_expect(reg_quota(9), 32'h0000_07FF, '1, "QUOTA width");
    reg_write(reg_lpn_limit(9), 32'hA5C3_0F1E);
    reg_expect(reg_lpn_limit(9), 32'hA5C3_0F1E, '1, "LPN_LIMIT");
    reg_write(reg_function_enable(9), 32'hFFFF_FFFE);
    reg_expect(reg_function_enable(9), 32'h0, '1, "FUNC_ENABLE width");
    reg_write(REG_CTRL, 32'h0000_00F0);
    reg_expect(REG_CTRL, 32'h0000_00F0, '1, "CTRL.INVAL_FUNCTION");
    reg_write(REG_CTRL, 32'h0);

    // every field of every function, set and cleared
    for (int pattern = 0; pattern < 2; pattern++) begin
      bit [31:0] value;
      value = pattern == 0 ? 32'hFFFF_FFFF : 32'h0;
      for (int f = 0; f < 16; f++) begin
        reg_write(reg_function_enable(f), value);
        reg_write(reg_quota(f), value);
        reg_write(reg_table_base(f), value);
        reg_write(reg_lpn_limit(f), value);
      end
      for (int f = 0; f < 16; f++) begin
        reg_expect(reg_function_enable(f), value & 32'h1, '1, $sformatf("FUNC_ENABLE %0d", f));
        reg_expect(reg_quota(f), value & 32'h7FF, '1, $sformatf("QUOTA %0d", f));
        reg_expect(reg_table_base(f), value & 32'h0FFF_FFFF, '1, $sformatf("TABLE_BASE %0d", f));
        reg_expect(reg_lpn_limit(f), value, '1, $sformatf("LPN_LIMIT %0d", f));
      end
    end
    for (int f = 0; f < 16; f++)
      reg_write(reg_quota(f), 32'd1024);

    // unmapped addresses and read-only registers
    reg_write(12'h020, 32'hFFFF_FFFF);
    reg_expect(12'h020, 32'h0, '1, "unmapped 0x020");
    reg_write(12'h300, 32'hFFFF_FFFF);
    reg_expect(12'h300, 32'h0, '1, "unmapped 0x300");
    reg_expect(12'hFFC, 32'h0, '1, "unmapped 0xFFC");
    reg_write(reg_occupancy(3), 32'h3FF);
    reg_expect(reg_occupancy(3), 32'h0, '1, "OCCUPANCY is read-only");
    reg_write(REG_HIT_COUNT, 32'h1234);
    reg_expect(REG_HIT_COUNT, 32'h0, '1, "HIT_COUNT is read-only");

    // back to the reset values
    reg_write(reg_table_base(9), 32'h0);
    reg_write(reg_quota(9), 32'd1024);
    reg_write(reg_lpn_limit(9), 32'h0);
  endtask

  task automatic run_basic();
    int reads_before;
    int ranges_before;
    bit [31:0] lpn;

    u_dram.latency_min = 4;
    u_dram.latency_max = 12;
    serial = 1'b1;

    // offered through reset and initialization, answered as a range error
    // because CTRL.ENABLE is clear
    void'(issue(0, 1'b0, 0, make_lpn(1, 2, 0), EXPECT_ANY));
    release_reset();
    wait_init();
    wait_idle();
    if (first_ready_cycle - release_cycle > INIT_CYCLES + 6)
      fail($sformatf("first grant %0d cycles after reset", first_ready_cycle - release_cycle));
    check_reset_values();
    check_register_access();
    configure(16'h000F, 32'h0100_0000);

    // first access misses, then hits
    lpn = make_lpn(7, 3, 0);
    access(0, 1'b0, 0, lpn, EXPECT_FILLED);
    access(1, 1'b0, 0, lpn, EXPECT_HIT);
    access(2, 1'b0, 0, lpn | 1, EXPECT_HIT);
    access(3, 1'b1, 0, lpn, EXPECT_HIT);
    access(0, 1'b0, 0, lpn, EXPECT_HIT);

    // trim
    void'(issue_update(1, 0, lpn | 1, 32'hFFFF_FFFF, EXPECT_HIT));
    wait_idle();
    access(2, 1'b0, 0, lpn | 1, EXPECT_HIT);
    if (response_ppa[next_id] !== 32'hFFFF_FFFF)
      fail("a trimmed LPN does not read 0xFFFF_FFFF");

    // update that misses, other functions on the same LPN
    access(0, 1'b1, 1, make_lpn(9, 3, 1), EXPECT_FILLED);
    access(1, 1'b0, 1, make_lpn(9, 3, 0), EXPECT_HIT);
    access(2, 1'b0, 2, make_lpn(9, 3, 1), EXPECT_FILLED);
    access(3, 1'b0, 1, make_lpn(9, 3, 1), EXPECT_HIT);

    // range errors never reach DRAM
    reads_before  = u_dram.reads_accepted;
    ranges_before = model.range_responses;
    access(0, 1'b0, 0, 32'h0100_0000);
    access(1, 1'b1, 0, 32'hFFFF_FFFF);
    access(2, 1'b0, 0, 32'h00FF_FFFF, EXPECT_FILLED);
    access(3, 1'b0, 5, make_lpn(7, 3, 0));
    reg_write(reg_function_enable(1), 32'h0);
    access(0, 1'b0, 1, make_lpn(9, 3, 0));
    access(0, 1'b1, 1, make_lpn(9, 3, 0));
    reg_write(reg_function_enable(1), 32'h1);
    access(0, 1'b0, 1, make_lpn(9, 3, 0), EXPECT_HIT);
    reg_write(REG_CTRL, 32'h0);
    access(1, 1'b0, 0, lpn);
    access(2, 1'b1, 2, make_lpn(9, 3, 1));
    reg_write(REG_CTRL, 32'h1);
    access(3, 1'b0, 0, lpn, EXPECT_HIT);
    reg_write(reg_lpn_limit(3), 32'h0000_0100);
    access(0, 1'b0, 3, 32'h0000_00FF, EXPECT_FILLED);
    access(0, 1'b0, 3, 32'h0000_0100);
    if (u_dram.reads_accepted != reads_before + 2)
      fail($sformatf("%0d reads for 2 misses among range errors", u_dram.reads_accepted - reads_before));
    if (model.range_responses - ranges_before != 8)
      fail($sformatf("%0d range errors seen, expected 8", model.range_responses - ranges_before));

    // serialized traffic with evictions, checked hit by hit
    for (int i = 0; i < 240; i++)
      void'(issue(random.range(0, 3), random.chance(35), random.range(0, 2),
                  make_lpn(random.range(0, 5), 20 + random.range(0, 2), random.range(0, 1))));
    wait_idle();
    end_checks();
    flush_and_compare("after the basic run");
    end_checks();
  endtask

  // ==========================================================================
  // Run: forward
  // ==========================================================================

  int gap_reached [2][2][4];

  // Lines of functions 0 and 1, tags 0..3, sets 10..17: eight per set, so
  // they are all cached once filled.
  function automatic bit [31:0] forward_lpn(int tag, int set, int half);
    return make_lpn(tag, 10 + set, half);
  endfunction

  task automatic forward_pair(bit two_ports, bit second_update, int gap, bit filler_same_set);
    int        first_port;
    int        second_port;
    int        f;
    int        set;
    int        tag;
    int        half;
    int        first_id;
    int        second_id;
    int        filler_id;
    int        measured;

    first_port  = random.range(0, 3);
    second_port = two_ports ? (first_port + random.range(1, 3)) % 4 : first_port;
    f    = random.range(0, 1);
    set  = random.range(0, 7);
    tag  = random.range(0, 3);
    half = random.range(0, 1);

    if (!two_ports) begin
      first_id = issue(first_port, 1'b1, f, forward_lpn(tag, set, half), EXPECT_HIT);
      for (int i = 1; i < gap; i++)
        void'(issue(first_port, random.chance(50), random.range(0, 1),
                    forward_lpn(random.range(0, 3), filler_same_set ? set : (set + 1 + i) % 8, random.range(0, 1)),
                    EXPECT_HIT));
      second_id = issue(first_port, second_update, f, forward_lpn(tag, set, half), EXPECT_HIT);
    end else begin
      // the second port is released by a handshake on the first, so that
      // round-robin puts it one, two or three slots behind the update
      port_paused[first_port] = 1'b1;
      filler_id = issue(first_port, 1'b0, random.range(0, 1),
                        forward_lpn(random.range(0, 3), filler_same_set ? set : (set + 3) % 8, 0), EXPECT_HIT);
      first_id  = issue(first_port, 1'b1, f, forward_lpn(tag, set, half), EXPECT_HIT);
      for (int i = 0; i < 4; i++)
        void'(issue(first_port, random.chance(50), random.range(0, 1),
                    forward_lpn(random.range(0, 3), filler_same_set ? set : (set + 5) % 8, random.range(0, 1)),
                    EXPECT_HIT));
      case (gap)
        1:       second_id = issue(second_port, second_update, f, forward_lpn(tag, set, half), EXPECT_HIT, 0, filler_id, 0);
        2:       second_id = issue(second_port, second_update, f, forward_lpn(tag, set, half), EXPECT_HIT, 0, first_id, 0);
        default: second_id = issue(second_port, second_update, f, forward_lpn(tag, set, half), EXPECT_HIT, 0, first_id, 1);
      endcase
      port_paused[first_port] = 1'b0;
    end
    wait_idle();

    measured = int'(handshake_cycle[second_id] - handshake_cycle[first_id]);
    if (measured >= 1 && measured <= 3)
      gap_reached[two_ports][second_update][measured]++;
  endtask

  // An update meets the install that evicts its line. The fill of the
  // ninth line of a set is held and released around the update's handshake.
  task automatic forward_install(bit two_ports, int offset, int set);
    int        update_port;
    int        update_id;
    bit [31:0] victim;
    bit [31:0] newcomer;
    bit [39:0] address;
    int        reads_before;
    int        waited;

    for (int tag = 0; tag < 8; tag++)
      void'(issue(tag % 4, 1'b0, 0, make_lpn(tag, set, 0)));
    wait_idle();
    for (int tag = 1; tag < 8; tag++)
      void'(issue(0, 1'b0, 0, make_lpn(tag, set, 0), EXPECT_HIT));
    wait_idle();

    victim   = make_lpn(0, set, random.range(0, 1));
    newcomer = make_lpn(8, set, 0);
    address  = model.line_address(0, newcomer);
    u_dram.held_address[address] = 1'b1;
    reads_before = u_dram.reads_accepted;
    void'(issue(0, 1'b0, 0, newcomer, EXPECT_FILLED));
    waited = 0;
    while (u_dram.reads_accepted == reads_before && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(4);

    update_port = two_ports ? 1 + random.range(0, 2) : 0;
    if (offset < 0) begin
      u_dram.held_address.delete(address);
      wait_cycles(-offset);
      update_id = issue(update_port, 1'b1, 0, victim);
    end else begin
      update_id = issue(update_port, 1'b1, 0, victim);
      while (!handshake_cycle.exists(update_id))
        @(posedge clk);
      wait_cycles(offset);
      u_dram.held_address.delete(address);
    end
    wait_idle();

    // the victim comes back from DRAM with the update in it
    void'(issue(2, 1'b0, 0, victim));
    void'(issue(3, 1'b0, 0, victim ^ 1));
    wait_idle();
  endtask

  task automatic run_forward();
    bring_up(16'h0003);
    model.shadow_exact = 1'b0;
    u_dram.latency_min = 3;
    u_dram.latency_max = 8;

    for (int set = 0; set < 8; set++)
      for (int f = 0; f < 2; f++)
        for (int tag = 0; tag < 4; tag++)
          void'(issue((set + tag) % 4, 1'b0, f, forward_lpn(tag, set, 0)));
    wait_idle();

    for (int round = 0; round < 3; round++)
      for (int two_ports = 0; two_ports < 2; two_ports++)
        for (int second_update = 0; second_update < 2; second_update++)
          for (int gap = 1; gap <= 3; gap++)
            for (int same_set = 0; same_set < 2; same_set++)
              forward_pair(two_ports[0], second_update[0], gap, same_set[0]);

    for (int two_ports = 0; two_ports < 2; two_ports++)
      for (int second_update = 0; second_update < 2; second_update++)
        for (int gap = 1; gap <= 3; gap++)
          if (gap_reached[two_ports][second_update][gap] == 0)
            fail($sformatf("no %s after an update at a gap of %0d slots from %s",
                           second_update ? "update" : "lookup", gap, two_ports ? "two ports" : "one port"));
          else
            $display("CHECK: %s %0d slots after an update from %s: %0d times",
                     second_update ? "update" : "lookup", gap, two_ports ? "two ports" : "one port",
                     gap_reached[two_ports][second_update][gap]);

    for (int two_ports = 0; two_ports < 2; two_ports++)
      for (int offset = -8; offset <= 4; offset++)
        forward_install(two_ports[0], offset, 40 + (two_ports * 13 + offset + 8));

    end_checks();
    flush_and_compare("after the forwarding run");
  endtask

  // ==========================================================================
  // Run: install
  // ==========================================================================

  task automatic run_install();
    bring_up(16'h000F);
    model.shadow_exact = 1'b0;
    u_dram.latency_min   = 1;
    u_dram.latency_max   = 6;
    u_dram.ready_percent = 90;
    set_rsp_ready(85);

    for (int percent = 30; percent <= 50; percent += 10) begin
      queue_traffic(4'hF, 320, percent, 0, 4, 0, 8, 4, 2);
      wait_idle();
    end
    protocol_install_tests();

    // hits answered into drained queues, so that this run times hits of its own
    serial = 1'b1;
    access(0, 1'b0, 0, make_lpn(1, 5, 0), EXPECT_ANY);
    for (int p = 0; p < 4; p++)
      access(p, 1'b0, 0, make_lpn(1, 5, p % 2), EXPECT_HIT);
    serial = 1'b0;
    end_checks();
    flush_and_compare("after the install run");
  endtask

  // ==========================================================================
  // Run: passthru
  // ==========================================================================

  task automatic run_passthru();
    passthru_driven = 1'b1;
    u_passthru.valid_percent = 0;
    release_reset();
    wait_init();

    // single beats after gaps, then bursts, then a long stream
    for (int gap = 1; gap <= 6; gap++)
      for (int i = 0; i < 4; i++) begin
        u_passthru.add_burst(1);
        u_passthru.add_gap(gap);
      end
    for (int beats = 2; beats <= 20; beats += 3) begin
      u_passthru.add_burst(beats);
      u_passthru.add_gap(1 + beats % 3);
    end
    u_passthru.add_burst(300);
    u_passthru.add_gap(2);
    for (int i = 0; i < 40; i++) begin
      u_passthru.add_burst(1);
      u_passthru.add_gap(1);
    end
    u_passthru.drain();

    u_passthru.valid_percent = 50;
    repeat (600)
      @(posedge dclk);
    u_passthru.valid_percent = 0;
    u_passthru.drain();
    end_checks();
  endtask

  // ==========================================================================
  // Run: quota
  // ==========================================================================

  task automatic do_fill_set(int f, int set, int first_tag, int count);
    for (int tag = first_tag; tag < first_tag + count; tag++)
      do_access(0, 1'b0, f, make_lpn(tag, set, 0), EXPECT_FILLED);
  endtask

  // One miss brings function f to its quota while AT_QUOTA is read around
  // it. Returns the clk cycles from the request handshake to the read's
  // address handshake. The counters and flags change at the end of stage
  // C, so a read three or more cycles after the handshake sees the new flag
  // and an earlier one the old. Reads start on pclk edges, so the miss is
  // delayed by miss_delay clk cycles to reach odd offsets.
  task automatic quota_flag_race(int f, int tag, int miss_delay, int read_delay, output int offset);
    bit [31:0] value;
    bit [15:0] old_flags;
    bit [15:0] new_flags;
    bit [15:0] expected;
    int        id;

    reg_write(reg_quota(f), 32'(model.occupancy[f] + 1));
    wait_cycles(4);
    old_flags = model.at_quota_bits();

    // Both requests are posted a quarter period after their clk edge. Posted
    // at the edge itself, they would race the port driver and the register
    // master, which sample their queues at that edge, and each simulator
    // orders those processes its own way.
    fork
      begin
        wait_cycles(miss_delay);
        #(clk_period_ns / 4.0);
        id = issue(f % 4, 1'b0, f, make_lpn(tag, 64 + f, 0), EXPECT_FILLED);
      end
      begin
        wait_cycles(read_delay);
        #(clk_period_ns / 4.0);
        reg_read(REG_AT_QUOTA, value);
      end
    join
    wait_idle();
    new_flags = model.at_quota_bits();
    offset    = int'($floor((u_axil.ar_handshake_time - handshake_time[id]) / clk_period_ns + 0.5));
    expected  = offset >= 3 ? new_flags : old_flags;
    if (old_flags[f] || !new_flags[f])
      fail($sformatf("bench: function %0d does not cross its quota (%b to %b)", f, old_flags[f], new_flags[f]));
    if (value !== {16'h0, expected})
      fail($sformatf("AT_QUOTA read %0d cycles after a miss of function %0d reads %h, expected %h",
                     offset, f, value, expected));
  endtask

  // Every function's flag against reads around the cycle it changes. Each
  // function fills the eight ways of its own set.
  task automatic sweep_quota_flags();
    int    offset;
    bit    seen [int];
    string pattern;

    configure(16'hFFFF);
    for (int f = 0; f < 16; f++) begin
      seen.delete();
      pattern = "";
      for (int trial = 0; trial < 8; trial++) begin
        quota_flag_race(f, trial, trial % 2, 1 + trial / 2, offset);
        seen[offset] = 1'b1;
        pattern = {pattern, $sformatf(" %0d", offset)};
      end
      for (int k = 2; k <= 4; k++)
        if (!seen.exists(k))
          fail($sformatf("bench: no AT_QUOTA read %0d cycles after a miss of function %0d:%s", k, f, pattern));
      check_occupancy($sformatf("function %0d at its quota", f));
      reg_write(reg_quota(f), 32'd1024);
      if (f == 0)
        $display("CHECK: AT_QUOTA of function 0 read at cycles%s after its misses", pattern);
    end
  endtask

  task automatic run_quota();
    bring_up(16'h003F);
    u_dram.latency_min = 2;
    u_dram.latency_max = 10;
    serial = 1'b1;

    // invalid ways first, then a function over its quota gives way
    fill_set(0, 10, 0, 8);
    for (int tag = 0; tag < 8; tag++)
      access(1, 1'b0, 0, make_lpn(tag, 10, 1), EXPECT_HIT);
    check_occupancy("function 0 fills a set");
    reg_write(reg_quota(0), 32'd4);
    check_occupancy("function 0 over its quota");
    access(2, 1'b0, 1, make_lpn(32, 10, 0), EXPECT_FILLED);
    access(3, 1'b0, 0, make_lpn(0, 10, 0), EXPECT_FILLED);
    access(3, 1'b0, 1, make_lpn(32, 10, 0), EXPECT_HIT);
    check_occupancy("over-quota victim");

    // the requester's own oldest line before an older line of another
    fill_set(2, 20, 0, 4);
    fill_set(3, 20, 0, 4);
    access(1, 1'b0, 3, make_lpn(4, 20, 0), EXPECT_FILLED);
    access(1, 1'b0, 2, make_lpn(0, 20, 0), EXPECT_HIT);
    access(1, 1'b0, 3, make_lpn(0, 20, 0), EXPECT_FILLED);

    // the set's oldest line for a function that owns none there
    fill_set(2, 30, 0, 4);
    fill_set(3, 30, 0, 4);
    access(2, 1'b0, 4, make_lpn(0, 30, 0), EXPECT_FILLED);
    access(2, 1'b0, 3, make_lpn(0, 30, 0), EXPECT_HIT);
    access(2, 1'b0, 2, make_lpn(0, 30, 0), EXPECT_FILLED);
    check_occupancy("own and oldest victims");

    // a quota write acts at the next victim choice
    reg_write(reg_quota(3), 32'(model.occupancy[3] - 1));
    check_occupancy("function 3 over its quota");
    access(3, 1'b0, 5, make_lpn(1, 30, 0), EXPECT_FILLED);
    reg_write(reg_quota(3), 32'd1024);

    // at quota is not over quota
    fill_set(2, 40, 0, 7);
    fill_set(5, 40, 0, 1);
    reg_write(reg_quota(2), 32'(model.occupancy[2]));
    check_occupancy("function 2 at its quota");
    access(0, 1'b0, 5, make_lpn(1, 40, 0), EXPECT_FILLED);
    access(0, 1'b0, 2, make_lpn(0, 40, 0), EXPECT_HIT);
    access(0, 1'b0, 5, make_lpn(0, 40, 0), EXPECT_FILLED);
    reg_write(reg_quota(2), 32'd1024);
    reg_write(reg_quota(0), 32'd1024);

    // serialized random traffic under changing quotas
    for (int round = 0; round < 10; round++) begin
      for (int f = 0; f < 6; f++)
        if (random.chance(50))
          reg_write(reg_quota(f), 32'(random.range(0, 12)));
      check_occupancy($sformatf("quota round %0d", round));
      for (int i = 0; i < 40; i++)
        void'(issue(random.range(0, 3), random.chance(30), random.range(0, 5),
                    make_lpn(random.range(0, 5), 50 + random.range(0, 2), random.range(0, 1))));
      wait_idle();
    end
    sweep_quota_flags();
    end_checks();
    flush_and_compare("after the quota run");
    end_checks();
  endtask

  // ==========================================================================
  // Run: replay
  // ==========================================================================

  task automatic wait_mshrs_full(string when);
    bit [31:0] status;
    int        polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (int'(status[12:8]) != mshr_count && polls < 60);
    if (int'(status[12:8]) != mshr_count)
      fail($sformatf("%s: STATUS.MSHR_BUSY reads %0d of %0d", when, status[12:8], mshr_count));
  endtask

  task automatic run_replay();
    int        misses [4];
    int        held;
    int        parked_id;
    int        first_id;
    int        second_id;
    longint    released;
    bit [31:0] cached;

    bring_up(16'h000F);
    model.shadow_exact = 1'b0;
    u_dram.latency_min = 10;
    u_dram.latency_max = 40;
    response_timeout   = 6000;

    // lines to hit on later
    for (int set = 0; set < 4; set++)
      for (int tag = 0; tag < 4; tag++)
        void'(issue(tag, 1'b0, 1, make_lpn(tag, set, 0)));
    wait_idle();
    for (int set = 0; set < 4; set++)
      for (int tag = 0; tag < 4; tag++)
        void'(issue(set, 1'b0, 1, make_lpn(tag, set, 1), EXPECT_HIT));
    wait_idle();

    // every MSHR busy, with at least five tags free on port 0 and one on port 2
    u_dram.hold_reads = 1'b1;
    misses[0] = mshr_count > 21 ? mshr_count - 21 : 0;
    held = mshr_count - misses[0];
    misses[1] = held < 7 ? held : 7;
    misses[3] = held - misses[1] < 7 ? held - misses[1] : 7;
    misses[2] = held - misses[1] - misses[3];
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < misses[p]; i++)
        void'(issue(p, random.chance(40), 2, make_lpn(16 + 8 * p + i, 64 + random.range(0, 63), 0)));
    wait_idle_until_offers_done();
    wait_mshrs_full("all MSHRs busy");

    // Port 0: a miss parks, and the two hits right behind it answer at hit
    // latency while every fill is held, because a request parks only on its
    // own line or its own lack of an MSHR. Two more misses follow. Port 2
    // must see the update of the cached line.
    cached    = make_lpn(1, 1, 0);
    parked_id = issue(0, random.chance(50), 3, make_lpn(100, 80, 0));
    first_id  = issue(0, 1'b1, 1, cached);
    second_id = issue(0, 1'b0, 1, make_lpn(2, 2, 0));
    for (int i = 1; i < 3; i++)
      void'(issue(0, random.chance(50), 3, make_lpn(100 + i, 80 + i, 0)));
    wait_cycles(30);
    void'(issue(2, 1'b0, 1, cached));
    wait_cycles(200);
    u_dram.hold_reads = 1'b0;
    released = cycle;
    wait_idle();
    if (handshake_cycle[second_id] - handshake_cycle[parked_id] != 2)
      fail("the requests behind the parked miss were not back to back");
    if (response_cycle[first_id] > released || response_cycle[second_id] > released)
      fail("a hit behind a parked request of its port waited for a fill");
    else if (response_cycle[first_id] - handshake_cycle[first_id] > 7
             || response_cycle[second_id] - handshake_cycle[second_id] > 7)
      fail("a hit behind a parked request of its port took more than 7 cycles");

    // a line with more requests than merge slots
    for (int round = 0; round < 4; round++) begin
      bit [31:0] line;
      line = make_lpn(200 + round, 90 + round, 0);
      u_dram.hold_reads = 1'b1;
      for (int i = 0; i < 7; i++)
        void'(issue(i % 4, random.chance(50), 3, line | 32'(random.range(0, 1))));
      wait_cycles(60);
      u_dram.hold_reads = 1'b0;
      wait_idle();
    end

    // bursts of misses with fills held, many of them on shared lines
    for (int round = 0; round < 6; round++) begin
      u_dram.hold_reads = 1'b1;
      queue_traffic(4'hF, 24, 40, 0, 4, 96 + round * 4, 4, 12);
      wait_cycles(250);
      u_dram.hold_reads = 1'b0;
      wait_idle();
    end
    read_round_robin();
    protocol_replay_tests();
    end_checks();
    flush_and_compare("after the replay run");
  endtask

  // Reads are sent round-robin from the MSHR after the last one sent. Every
  // MSHR is busy on a held fill, then four are freed and taken again while
  // ARREADY is low. The first two reads fill the AR register and the one
  // behind it, so the last two wait for the pick together, one below the
  // second read's MSHR and one above it.
  task automatic read_round_robin();
    bit [39:0] held    [int];
    int        request [int];
    int        chosen  [4];
    int        waited;
    int        distance [2];
    int        ids [$];
    string     pattern;

    for (int i = 0; i < mshr_count; i++) begin
      bit [31:0] lpn;
      bit [39:0] address;
      int        id;
      lpn     = make_lpn(600 + i, 8 + i, 0);
      address = model.line_address(1, lpn);
      u_dram.held_address[address] = 1'b1;
      id = issue(i % 4, 1'b0, 1, lpn, EXPECT_FILLED);
      waited = 0;
      while (!u_dram.read_id_of.exists(address) && waited < 100) begin
        @(posedge clk);
        waited++;
      end
      if (!u_dram.read_id_of.exists(address))
        fail($sformatf("no read of %h for a miss with MSHRs free", address));
      else begin
        held[int'(u_dram.read_id_of[address])]    = address;
        request[int'(u_dram.read_id_of[address])] = id;
      end
    end
    if (held.num() != mshr_count) begin
      fail($sformatf("%0d of %0d MSHRs took the held misses", held.num(), mshr_count));
      return;
    end

    u_dram.hold_read_address = 1'b1;
    chosen = '{mshr_count - 3, mshr_count - 4, 2, mshr_count - 1};
    foreach (chosen[k]) begin
      int id;
      u_dram.held_address.delete(held[chosen[k]]);
      waited = 0;
      while (!response_cycle.exists(request[chosen[k]]) && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      id = issue(k, 1'b0, 1, make_lpn(640 + k, 40 + k, 0), EXPECT_FILLED);
      while (!handshake_cycle.exists(id))
        @(posedge clk);
      wait_cycles(8);
    end
    u_dram.read_ids.delete();
    u_dram.hold_read_address = 1'b0;
    waited = 0;
    while (u_dram.read_ids.size() < 4 && waited < 400) begin
      @(posedge clk);
      waited++;
    end

    ids = u_dram.read_ids;
    if (ids.size() < 4)
      fail($sformatf("%0d reads after ARREADY rose, expected 4", ids.size()));
    else begin
      pattern = $sformatf("%0d %0d %0d %0d", ids[0], ids[1], ids[2], ids[3]);
      for (int k = 0; k < 2; k++)
        distance[k] = (ids[k + 2] - ids[1] - 1 + mshr_count) % mshr_count;
      if ((ids[2] > ids[1]) == (ids[3] > ids[1]))
        fail($sformatf("bench: the last two reads do not lie on both sides of ARID %0d (ARIDs %s)", ids[1], pattern));
      if (distance[0] > distance[1])
        fail($sformatf("reads left a stalled AR channel in ARID order %s, not round-robin", pattern));
      else
        $display("CHECK: reads left a stalled AR channel in ARID order %s", pattern);
    end

    foreach (held[index])
      u_dram.held_address.delete(held[index]);
    wait_idle();
  endtask

  // queued requests handed to the ports, without waiting for responses
  task automatic wait_idle_until_offers_done();
    int waited;
    waited = 0;
    while (waited < 2000) begin
      bit pending;
      pending = 1'b0;
      for (int p = 0; p < 4; p++)
        pending |= port_queue[p].size() > 0 || offering[p];
      if (!pending)
        break;
      @(posedge clk);
      waited++;
    end
    wait_cycles(8);
  endtask

  // ==========================================================================
  // Run: errors
  // ==========================================================================

  // touch every line of a set in order, so that its ranks are known again
  task automatic do_touch_set(int f, int set, int first_tag);
    for (int tag = first_tag; tag < first_tag + 8; tag++)
      do_access(1, 1'b0, f, make_lpn(tag, set, 0), EXPECT_HIT);
  endtask

  task automatic read_error_on_dirty_victim(int set, bit [1:0] resp, bit update);
    bit [31:0] newcomer;
    bit [31:0] victim;

    fill_set(0, set, 0, 8);
    victim = make_lpn(0, set, 1);
    access(2, 1'b1, 0, victim, EXPECT_HIT);
    for (int tag = 1; tag < 8; tag++)
      access(1, 1'b0, 0, make_lpn(tag, set, 0), EXPECT_HIT);

    newcomer = make_lpn(9, set, 0);
    u_dram.read_error[model.line_address(0, newcomer)] = resp;
    access(3, update, 0, newcomer, EXPECT_BUS_ERROR);
    reg_expect(REG_EVENT, 32'h1 << EVENT_READ_ERROR, '1, "EVENT after a read error");
    check_occupancy("after a read error");

    // the dirty victim is still cached with its update
    access(0, 1'b0, 0, victim, EXPECT_HIT);
    touch_set(0, set, 0);
    reg_write(REG_EVENT, 32'h1 << EVENT_READ_ERROR);
    reg_expect(REG_EVENT, 32'h0, '1, "EVENT after its clear");

    // the line comes in on a second try and evicts the dirty victim
    access(0, 1'b0, 0, newcomer, EXPECT_FILLED);
    access(0, 1'b0, 0, victim, EXPECT_FILLED);
  endtask

  // A read error on every MSHR, all reads held until every MSHR is busy
  task automatic read_error_every_mshr();
    bit [39:0] address [$];
    bit        seen    [int];
    int        waited;

    serial = 1'b0;
    u_dram.hold_reads = 1'b1;
    for (int i = 0; i < mshr_count; i++) begin
      bit [31:0] lpn;
      lpn = make_lpn(40 + i, 40 + i, 0);
      address.push_back(model.line_address(1, lpn));
      u_dram.read_error[address[i]] = i % 2 == 0 ? RESP_SLVERR : RESP_DECERR;
      void'(issue(i % 4, random.chance(50), 1, lpn, EXPECT_BUS_ERROR));
    end
    waited = 0;
    while (u_dram.reads_pending() < mshr_count && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    foreach (address[i])
      if (u_dram.read_id_of.exists(address[i]))
        seen[int'(u_dram.read_id_of[address[i]])] = 1'b1;
    u_dram.hold_reads = 1'b0;
    wait_idle();
    serial = 1'b1;

    for (int m = 0; m < mshr_count; m++)
      if (!seen.exists(m))
        fail($sformatf("no read error reached MSHR %0d", m));
    reg_expect(REG_EVENT, 32'h1 << EVENT_READ_ERROR, '1, "EVENT after a read error on every MSHR");
    reg_write(REG_EVENT, 32'h1 << EVENT_READ_ERROR);
    check_occupancy("after a read error on every MSHR");
  endtask

  bit hazard_seen [32][4];

  // Four dirty lines are evicted into writeback entries 0 to 3 in turn, each
  // write response held, and then miss again in rotated order into the MSHRs
  // from first_index up. No read of a line may start before its write's
  // response.
  task automatic writeback_hazard_round(int first_index, int rotation, int round);
    bit [31:0] dirty   [4];
    bit [39:0] address [4];
    bit [39:0] filler  [$];
    int        set_base;
    int        tag_base;
    int        reads_before;
    int        waited;

    set_base = 88 + 4 * (round % 8);
    tag_base = 16 * (round / 8);
    serial   = 1'b1;
    for (int i = 0; i < 4; i++) begin
      dirty[i]   = make_lpn(tag_base, set_base + i, 0);
      address[i] = model.line_address(1, dirty[i]);
      access(i, 1'b1, 1, dirty[i], EXPECT_FILLED);
      fill_set(1, set_base + i, tag_base + 1, 7);
    end

    // evictions, write responses held
    for (int i = 0; i < 4; i++) begin
      u_dram.held_write[address[i]] = 1'b1;
      u_dram.write_id_of.delete(address[i]);
      access(i, 1'b0, 1, make_lpn(tag_base + 8, set_base + i, 0), EXPECT_FILLED);
      waited = 0;
      while (!u_dram.write_id_of.exists(address[i]) && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (!u_dram.write_id_of.exists(address[i]))
        fail($sformatf("the eviction of a dirty line of set %0d wrote nothing", set_base + i));
    end

    // MSHRs below first_index busy
    serial = 1'b0;
    for (int k = 0; k < first_index; k++) begin
      bit [31:0] lpn;
      lpn = make_lpn(900 + round, 120 + k, 0);
      filler.push_back(model.line_address(1, lpn));
      u_dram.held_address[filler[k]] = 1'b1;
      void'(issue(k % 4, 1'b0, 1, lpn, EXPECT_FILLED));
    end
    waited = 0;
    while (u_dram.reads_pending() < first_index && waited < 200) begin
      @(posedge clk);
      waited++;
    end

    // the dirty lines again, one MSHR each
    reads_before = u_dram.reads_accepted;
    for (int i = 0; i < 4; i++) begin
      int j;
      int id;
      j  = (i + rotation) % 4;
      id = issue(j, 1'b0, 1, dirty[j], EXPECT_FILLED);
      while (!handshake_cycle.exists(id))
        @(posedge clk);
      wait_cycles(3);
    end
    wait_cycles(40);
    if (u_dram.reads_accepted != reads_before)
      fail($sformatf("%0d reads of lines whose writebacks had no response", u_dram.reads_accepted - reads_before));

    for (int i = 0; i < 4; i++)
      u_dram.held_write.delete(address[i]);
    waited = 0;
    while (u_dram.reads_accepted < reads_before + 4 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    for (int i = 0; i < 4; i++)
      hazard_seen[u_dram.read_id_of[address[i]]][u_dram.write_id_of[address[i]]] = 1'b1;
    foreach (filler[k])
      u_dram.held_address.delete(filler[k]);
    wait_idle();
  endtask

  task automatic run_errors();
    bit [31:0] line;
    int        writes_before;

    bring_up(16'h0003);
    u_dram.latency_min = 3;
    u_dram.latency_max = 12;
    serial = 1'b1;

    read_error_on_dirty_victim(5, RESP_SLVERR, 1'b0);
    read_error_on_dirty_victim(6, RESP_DECERR, 1'b1);

    // an error on a fill into an empty set leaves the way free
    u_dram.read_error[model.line_address(1, make_lpn(3, 70, 0))] = RESP_SLVERR;
    access(0, 1'b0, 1, make_lpn(3, 70, 0), EXPECT_BUS_ERROR);
    check_occupancy("after an error on an empty set");
    access(0, 1'b0, 1, make_lpn(3, 70, 0), EXPECT_FILLED);
    reg_write(REG_EVENT, 32'h1 << EVENT_READ_ERROR);

    // every merged request gets the error
    serial = 1'b0;
    line = make_lpn(4, 71, 0);
    u_dram.read_error[model.line_address(1, line)] = RESP_DECERR;
    u_dram.held_address[model.line_address(1, line)] = 1'b1;
    void'(issue(0, 1'b0, 1, line, EXPECT_BUS_ERROR));
    void'(issue(1, 1'b1, 1, line | 1, EXPECT_BUS_ERROR));
    void'(issue(2, 1'b0, 1, line, EXPECT_BUS_ERROR));
    wait_cycles(40);
    u_dram.held_address.delete(model.line_address(1, line));
    wait_idle();
    serial = 1'b1;
    access(3, 1'b0, 1, line | 1, EXPECT_FILLED);
    reg_expect(REG_EVENT, 32'h1 << EVENT_READ_ERROR, '1, "EVENT after merged read errors");
    reg_write(REG_EVENT, 32'h1 << EVENT_READ_ERROR);

    // write errors on dirty evictions
    for (int i = 0; i < 2; i++) begin
      int set;
      set = 80 + i;
      fill_set(1, set, 0, 8);
      access(2, 1'b1, 1, make_lpn(0, set, 0), EXPECT_HIT);
      for (int tag = 1; tag < 8; tag++)
        access(1, 1'b0, 1, make_lpn(tag, set, 0), EXPECT_HIT);
      u_dram.write_error[model.line_address(1, make_lpn(0, set, 0))] = i == 0 ? RESP_SLVERR : RESP_DECERR;
      writes_before = u_dram.write_responses;
      access(3, 1'b0, 1, make_lpn(8, set, 0), EXPECT_FILLED);
      wait_dram_quiet();
      if (u_dram.write_responses != writes_before + 1 || u_dram.write_responses_error != i + 1)
        fail("the dirty victim was not written back once");
      reg_expect(REG_EVENT, 32'h1 << EVENT_WRITE_ERROR, '1, "EVENT after a write error");
      reg_write(REG_EVENT, 32'h1 << EVENT_WRITE_ERROR);
      reg_expect(REG_EVENT, 32'h0, '1, "EVENT after clearing WRITE_ERROR");
    end

    read_error_every_mshr();

    // every pair of MSHR and writeback entry
    model.shadow_exact = 1'b0;
    for (int first = 0; first < mshr_count; first += 4)
      for (int rotation = 0; rotation < 4; rotation++)
        writeback_hazard_round(first + 4 <= mshr_count ? first : mshr_count - 4, rotation, first + rotation);
    for (int m = 0; m < mshr_count; m++)
      for (int w = 0; w < 4; w++)
        if (!hazard_seen[m][w])
          fail($sformatf("no miss on MSHR %0d waited for writeback entry %0d", m, w));
    serial = 1'b1;
    protocol_errors_tests();

    end_checks();
    flush_and_compare("after the error run");
    end_checks();
  endtask

  // ==========================================================================
  // Run: invalidate
  // ==========================================================================

  task automatic run_invalidate();
    bit [31:0] status;
    bit [31:0] line;
    bit [39:0] address;

    bring_up(16'h000F);
    u_dram.latency_min = 3;
    u_dram.latency_max = 10;
    serial = 1'b1;

    // function 1 owns set 12, dirty but for its oldest line, and lines in
    // other sets; function 3 owns lines that must survive
    fill_set(1, 12, 0, 8);
    for (int tag = 1; tag < 8; tag++)
      access(0, 1'b1, 1, make_lpn(tag, 12, tag % 2), EXPECT_HIT);
    for (int set = 13; set < 16; set++) begin
      access(1, 1'b1, 1, make_lpn(0, set, 0), EXPECT_FILLED);
      access(2, 1'b0, 3, make_lpn(0, set, 0), EXPECT_FILLED);
    end

    // invalidation is ignored while the function is enabled
    reg_write(REG_CTRL, 32'h1 | (32'h1 << CTRL_INVALIDATE) | (32'd1 << 4));
    wait_status_clear(STATUS_INVAL_BUSY, "STATUS.INVAL_BUSY");
    access(3, 1'b0, 1, make_lpn(3, 12, 0), EXPECT_HIT);
    check_occupancy("invalidation of an enabled function");

    // function 2 evicts function 1's oldest line; its fill is held
    line    = make_lpn(0, 12, 0);
    address = model.line_address(2, make_lpn(20, 12, 0));
    u_dram.held_address[address] = 1'b1;
    serial = 1'b0;
    void'(issue(2, 1'b0, 2, make_lpn(20, 12, 0), EXPECT_FILLED));
    wait_cycles(30);

    reg_write(reg_function_enable(1), 32'h0);
    reg_write(REG_CTRL, 32'h1 | (32'h1 << CTRL_INVALIDATE) | (32'd1 << 4));

    // requests of other functions go on, function 1 gets range errors
    for (int set = 13; set < 16; set++) begin
      void'(issue(0, 1'b0, 3, make_lpn(0, set, 0), EXPECT_HIT));
      void'(issue(1, 1'b0, 1, make_lpn(0, set, 0)));
    end
    wait_status_clear(STATUS_INVAL_BUSY, "STATUS.INVAL_BUSY");
    reg_expect(reg_occupancy(1), 32'h0, '1, "OCCUPANCY of an invalidated function with a fill held");
    model.victim_dropped(1'b0);
    u_dram.held_address.delete(address);
    wait_idle();
    check_occupancy("after the invalidation");

    // its lines miss once it is enabled again, with the old DRAM contents
    serial = 1'b1;
    reg_write(reg_function_enable(1), 32'h1);
    for (int tag = 0; tag < 8; tag++)
      access(0, 1'b0, 1, make_lpn(tag, 12, tag % 2), EXPECT_FILLED);
    for (int set = 13; set < 16; set++) begin
      access(1, 1'b0, 1, make_lpn(0, set, 0), EXPECT_FILLED);
      access(2, 1'b0, 3, make_lpn(0, set, 0), EXPECT_HIT);
    end
    check_occupancy("function 1 enabled again");

    // An invalidation waits for a fill of the function itself. The fill is
    // held for longer than a whole walk, in a set that the walk meets first.
    line    = make_lpn(5, 1, 0);
    address = model.line_address(1, line);
    u_dram.held_address[address] = 1'b1;
    serial = 1'b0;
    void'(issue(3, 1'b1, 1, line, EXPECT_FILLED));
    wait_cycles(30);
    reg_write(reg_function_enable(1), 32'h0);
    reg_write(REG_CTRL, 32'h1 | (32'h1 << CTRL_INVALIDATE) | (32'd1 << 4));
    wait_cycles(1400);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_INVAL_BUSY])
      fail("the invalidation ended while a fill of its function was held");
    u_dram.held_address.delete(address);
    wait_idle();
    wait_status_clear(STATUS_INVAL_BUSY, "STATUS.INVAL_BUSY");
    reg_expect(reg_occupancy(1), 32'h0, '1, "OCCUPANCY after a fill that the invalidation waited for");
    reg_write(reg_function_enable(1), 32'h1);
    serial = 1'b1;
    access(0, 1'b0, 1, line, EXPECT_FILLED);
    end_checks();
    flush_and_compare("after the invalidation run");
    protocol_invalidate_tests();
  endtask

  // ==========================================================================
  // Run: events
  // ==========================================================================

  // One event arrives close to the clear of an older one. Returns the clk
  // cycles from the clear's write handshake to the event's bus response,
  // whether that response came after the write response, and whether the
  // bit still reads 1.
  task automatic clear_race(bit write_side, int set, int lead,
                            output int offset, output bit after_response, output bit kept);
    bit [31:0] value;
    bit [39:0] address;
    realtime   event_time;
    realtime   write_time;
    int        bit_index;
    int        tag;

    bit_index = write_side ? EVENT_WRITE_ERROR : EVENT_READ_ERROR;
    tag = 32 + random.range(0, 1000);

    reg_read(REG_EVENT, value);
    if (!value[bit_index])
      fail("the old event is not set");

    if (write_side) begin
      // a dirty line whose eviction carries the write error
      access(0, 1'b1, 0, make_lpn(tag, set, 0));
      for (int i = 1; i < 8; i++)
        access(0, 1'b0, 0, make_lpn(tag + i, set, 0));
      address = model.line_address(0, make_lpn(tag, set, 0));
      u_dram.write_error[address] = RESP_SLVERR;
      u_dram.hold_writes = 1'b1;
      access(0, 1'b0, 0, make_lpn(tag + 8, set, 0));
      while (u_dram.writes_open.size() == 0)
        @(posedge clk);
    end else begin
      address = model.line_address(0, make_lpn(tag, set, 0));
      u_dram.read_error[address]   = RESP_SLVERR;
      u_dram.held_address[address] = 1'b1;
      void'(issue(0, 1'b0, 0, make_lpn(tag, set, 0), EXPECT_BUS_ERROR));
      while (u_dram.reads_open.size() == 0)
        @(posedge clk);
    end
    // release the response lead cycles after the clear write starts, or
    // -lead cycles before it
    if (lead < 0) begin
      release_event(write_side, address);
      wait_cycles(-lead);
      @(posedge pclk);
      u_axil.write(REG_EVENT, 32'h1 << bit_index);
    end else begin
      @(posedge pclk);
      fork
        u_axil.write(REG_EVENT, 32'h1 << bit_index);
        begin
          wait_cycles(lead);
          release_event(write_side, address);
        end
      join
    end
    wait_idle();
    wait_dram_quiet();

    event_time = write_side ? u_dram.write_response_time : u_dram.read_response_time;
    write_time = u_axil.w_handshake_time > u_axil.aw_handshake_time ? u_axil.w_handshake_time
                                                                    : u_axil.aw_handshake_time;
    offset = int'((event_time - write_time) / clk_period_ns);
    after_response = event_time >= u_axil.b_handshake_time;
    reg_read(REG_EVENT, value);
    kept = value[bit_index];
  endtask

  task automatic release_event(bit write_side, bit [39:0] address);
    int count_before;
    if (write_side) begin
      count_before = u_dram.write_responses_error;
      u_dram.hold_writes = 1'b0;
      while (u_dram.write_responses_error == count_before)
        @(posedge clk);
    end else begin
      count_before = u_dram.read_responses_error;
      u_dram.held_address.delete(address);
      while (u_dram.read_responses_error == count_before)
        @(posedge clk);
    end
  endtask

  // A write of 1 clears the events that came before it and none that come
  // after it: an event whose bus response is in a later clk cycle than the
  // write handshake is kept, one four cycles ahead of it is cleared, and
  // once one is kept every later one is kept.
  task automatic check_race(string name, int offsets[$], bit late[$], bit kept_list[$]);
    int    order [$];
    int    first_kept;
    bit    lost_after_kept;
    string pattern;

    for (int i = 0; i < offsets.size(); i++) begin
      int k;
      k = order.size();
      while (k > 0 && offsets[order[k - 1]] > offsets[i])
        k--;
      order.insert(k, i);
    end

    first_kept      = 1000;
    lost_after_kept = 1'b0;
    pattern         = "";
    foreach (order[k]) begin
      int i;
      i = order[k];
      pattern = {pattern, $sformatf(" %0d:%0d", offsets[i], kept_list[i])};
      if (kept_list[i] && first_kept == 1000)
        first_kept = offsets[i];
      if (!kept_list[i] && first_kept != 1000 && offsets[i] > first_kept)
        lost_after_kept = 1'b1;
      if (!kept_list[i] && (late[i] || offsets[i] >= 1))
        fail($sformatf("%s arriving %0d cycles after the clear's write was lost", name, offsets[i]));
      if (kept_list[i] && offsets[i] <= -4)
        fail($sformatf("%s arriving %0d cycles before the clear's write was not cleared", name, -offsets[i]));
    end
    if (lost_after_kept)
      fail($sformatf("%s: an event was lost after a later one was kept:%s", name, pattern));
    if (first_kept == 1000)
      fail($sformatf("%s: no event survived its clear:%s", name, pattern));
    $display("CHECK: %s against its clear (cycles after the write : kept):%s", name, pattern);
  endtask

  // The event's bus response is swept from before the clear's write to
  // after it, until every cycle from one before to two after is seen.
  task automatic sweep_clear(bit write_side, string name);
    int missing;
    int offset;
    bit late;
    bit kept;
    int lead;
    int set;
    int offsets   [$];
    bit late_list [$];
    bit kept_list [$];
    bit seen      [int];

    for (int i = 0; i < 40; i++) begin
      missing = 3;
      for (int k = 2; k >= -1; k--)
        if (!seen.exists(k))
          missing = k;
      if (i < 20)
        lead = i - 3;
      else if (missing == 3)
        break;
      else
        lead = missing + random.range(5, 9);
      set = write_side ? 48 + i : 8 + i;
      clear_race(write_side, set, lead, offset, late, kept);
      offsets.push_back(offset);
      late_list.push_back(late);
      kept_list.push_back(kept);
      seen[offset] = 1'b1;
      if (kept)
        continue;

      // a new old event for the next try
      if (write_side) begin
        u_dram.write_error[model.line_address(0, make_lpn(2000, set, 0))] = RESP_SLVERR;
        access(0, 1'b1, 0, make_lpn(2000, set, 0));
        for (int tag = 2001; tag < 2009; tag++)
          access(0, 1'b0, 0, make_lpn(tag, set, 0));
        wait_dram_quiet();
      end else begin
        u_dram.read_error[model.line_address(0, make_lpn(2, set, 0))] = RESP_SLVERR;
        access(0, 1'b0, 0, make_lpn(2, set, 0), EXPECT_BUS_ERROR);
      end
    end
    for (int k = -1; k <= 2; k++)
      if (!seen.exists(k))
        fail($sformatf("%s: no event arrived %0d cycles after the clear's write", name, k));
    check_race(name, offsets, late_list, kept_list);
  endtask

  // One port offers hits to cached lines back to back. With no internal
  // operation due, it is granted in every cycle.
  task automatic check_hit_stream(string when);
    int first_id;
    int last_id;
    int count;
    int waited;

    count = 48;
    for (int i = 0; i < count; i++) begin
      last_id = issue(0, 1'b0, 0, make_lpn(i % 4, 126, 0), EXPECT_HIT);
      if (i == 0)
        first_id = last_id;
    end
    waited = 0;
    while (!handshake_cycle.exists(last_id) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (!handshake_cycle.exists(last_id))
      fail($sformatf("%s: %0d hits on one port were not taken", when, count));
    else if (handshake_cycle[last_id] - handshake_cycle[first_id] != count - 1)
      fail($sformatf("%s: %0d hits on one port took %0d cycles", when, count,
                     handshake_cycle[last_id] - handshake_cycle[first_id] + 1));
  endtask

  // Four ways of the set are held by flush writebacks whose write responses
  // are withheld, and four by misses with held fills. The writeback buffer
  // has only four entries, so a fifth miss holds an MSHR with no eligible
  // way. MSHRs are taken lowest first, so the misses before it are placed to
  // leave it the MSHR given by index.
  task automatic way_wait(int index, int set);
    longint    handshake;
    longint    writes_released;
    int        waiting_id;
    int        spare_id;
    int        waited;
    int        used;
    int        holders;
    bit [39:0] held [$];
    bit [39:0] waiting_address;
    bit [31:0] lpn;
    bit [31:0] status;

    flush_and_compare($sformatf("before the way wait on MSHR %0d", index));
    serial = 1'b1;
    fill_set(1, set, 0, 8);
    for (int tag = 0; tag < 4; tag++)
      access(2, 1'b1, 1, make_lpn(tag, set, tag % 2), EXPECT_HIT);

    // misses on held fills, none on port 0, which offers the hit stream:
    // four take ways 4 to 7, the others lines of other sets
    serial = 1'b0;
    model.shadow_exact = 1'b0;
    used    = index < 4 ? 5 : index + 1;
    holders = 0;
    for (int i = 0; i < used; i++) begin
      int f;
      int id;
      int reads_before;
      if (i != index && holders < 4) begin
        f   = 1;
        lpn = make_lpn(8 + holders, set, 0);
        holders++;
      end else begin
        f   = 0;
        lpn = make_lpn(200 + index, 88 + i % 16, 0);
      end
      held.push_back(model.line_address(4'(f), lpn));
      u_dram.held_address[held[i]] = 1'b1;
      reads_before = u_dram.reads_accepted;
      id = issue(1 + i % 3, 1'b0, f, lpn, EXPECT_FILLED);
      if (i == index)
        spare_id = id;
      waited = 0;
      while (u_dram.reads_accepted == reads_before && waited < 200) begin
        @(posedge clk);
        waited++;
      end
    end

    // The miss at index completes before the flush takes every writeback
    // entry, which an install needs.
    u_dram.held_address.delete(held[index]);
    waited = 0;
    while (!response_cycle.exists(spare_id) && waited < 400) begin
      @(posedge clk);
      waited++;
    end

    // flush writebacks held
    u_dram.hold_writes = 1'b1;
    reg_write(REG_CTRL, (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_FLUSH));
    waited = 0;
    while (u_dram.writes_open.size() < 4 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(8);
    if (u_dram.writes_pending() != 4)
      fail($sformatf("%0d flush writebacks wait in DRAM, expected 4", u_dram.writes_pending()));
    for (int i = 0; i < u_dram.writes_open.size(); i++) begin
      bit dirty_line;
      dirty_line = 1'b0;
      for (int tag = 0; tag < 4; tag++)
        dirty_line |= u_dram.writes_open[i].address == model.line_address(1, make_lpn(tag, set, 0));
      if (!dirty_line)
        fail($sformatf("the flush wrote %h, not a dirty line of set %0d", u_dram.writes_open[i].address, set));
    end
    reg_read(REG_STATUS, status);
    if (int'(status[12:8]) != used - 1)
      fail($sformatf("STATUS.MSHR_BUSY reads %0d with %0d fills held", status[12:8], used - 1));

    // a miss waits with no way
    lpn             = make_lpn(12, set, 1);
    waiting_address = model.line_address(1, lpn);
    u_dram.held_address[waiting_address] = 1'b1;
    waiting_id = issue(1, 1'b1, 1, lpn, EXPECT_FILLED);
    while (!handshake_cycle.exists(waiting_id))
      @(posedge clk);
    handshake = handshake_cycle[waiting_id];
    while (cycle < handshake + 960)
      @(posedge clk);
    reg_expect(REG_EVENT, 32'h0, '1, "EVENT before 1,024 cycles of waiting");
    while (cycle < handshake + 1060)
      @(posedge clk);
    reg_expect(REG_EVENT, 32'h1 << EVENT_WAY_WAIT, '1, "EVENT after 1,024 cycles of waiting");
    reg_read(REG_STATUS, status);
    if (!status[STATUS_FLUSH_BUSY] || int'(status[12:8]) != used)
      fail($sformatf("STATUS reads %h while a miss waits for a way, expected FLUSH_BUSY and %0d MSHRs busy",
                     status, used));
    if (!u_dram.read_id_of.exists(waiting_address) || u_dram.read_id_of[waiting_address] != 5'(index))
      fail($sformatf("bench: the miss waiting for a way did not take MSHR %0d", index));
    else
      $display("CHECK: WAY_WAIT on MSHR %0d with %0d of %0d MSHRs busy and four flush writebacks held",
               index, status[12:8], mshr_count);
    check_hit_stream($sformatf("MSHR %0d waiting for a way", index));

    // The fills return first. The waiting miss gets its way only once the
    // flush's write responses have freed one.
    foreach (held[i])
      u_dram.held_address.delete(held[i]);
    u_dram.held_address.delete(waiting_address);
    wait_cycles(64);
    u_dram.hold_writes = 1'b0;
    writes_released = cycle;
    wait_idle(5000);
    wait_status_clear(STATUS_FLUSH_BUSY, "STATUS.FLUSH_BUSY");
    if (!response_cycle.exists(waiting_id) || response_cycle[waiting_id] <= writes_released)
      fail("the miss waiting for a way answered before a flush writeback of its set ended");
    serial = 1'b1;
    access(3, 1'b0, 1, make_lpn(12, set, 1), EXPECT_HIT);
    reg_write(REG_EVENT, 32'h1 << EVENT_WAY_WAIT);
    reg_expect(REG_EVENT, 32'h0, '1, "EVENT after clearing WAY_WAIT");
  endtask

  task automatic run_events();
    bring_up(16'h0003);
    u_dram.latency_min = 2;
    u_dram.latency_max = 4;
    serial = 1'b1;

    // W1C basics and the reserved bit
    u_dram.read_error[model.line_address(0, make_lpn(1, 3, 0))] = RESP_SLVERR;
    access(0, 1'b0, 0, make_lpn(1, 3, 0), EXPECT_BUS_ERROR);
    reg_expect(REG_EVENT, 32'h1, '1, "EVENT after a read error");
    reg_write(REG_EVENT, 32'h0);
    reg_expect(REG_EVENT, 32'h1, '1, "EVENT after writing 0");
    reg_write(REG_EVENT, 32'hFFFF_FFFE);
    reg_expect(REG_EVENT, 32'h1, '1, "EVENT after clearing other bits");

    // clear against a new read error, then against a new write error
    sweep_clear(1'b0, "READ_ERROR");
    reg_write(REG_EVENT, 32'h1);
    u_dram.write_error[model.line_address(0, make_lpn(0, 127, 0))] = RESP_SLVERR;
    access(0, 1'b1, 0, make_lpn(0, 127, 0));
    for (int i = 1; i < 9; i++)
      access(0, 1'b0, 0, make_lpn(i, 127, 0));
    wait_dram_quiet();
    reg_expect(REG_EVENT, 32'h2, '1, "EVENT after a write error");
    sweep_clear(1'b1, "WRITE_ERROR");
    reg_write(REG_EVENT, 32'h3);
    reg_expect(REG_EVENT, 32'h0, '1, "EVENT after clearing both errors");

    // WAY_WAIT on every MSHR, the last one in set 120
    serial = 1'b1;
    for (int tag = 0; tag < 4; tag++)
      access(0, 1'b0, 0, make_lpn(tag, 126, 0), EXPECT_FILLED);
    for (int index = 0; index < mshr_count; index++)
      way_wait(index, 121 - mshr_count + index);

    // QUOTA_EVICT stays 0 in this revision, also after quota evictions
    reg_write(reg_quota(1), 32'd1);
    reg_write(reg_quota(0), 32'd1);
    for (int i = 0; i < 4; i++)
      access(0, 1'b0, 0, make_lpn(i, 120, 1));
    wait_idle();
    reg_expect(REG_EVENT, 32'h0, '1, "EVENT.QUOTA_EVICT");
    end_checks();
    flush_and_compare("after the events run");
  endtask

  // ==========================================================================
  // Run: reset
  // ==========================================================================

  task automatic reset_in_traffic(real length_ns, int traffic_cycles, string when);
    bit [31:0] data;
    realtime   taken;

    model.shadow_exact = 1'b0;
    set_rsp_ready(90);
    queue_traffic(4'hF, 200, 35, 0, 4, 0, 128, 3, 2);
    reg_write(reg_quota(2), 32'd77);
    wait_cycles(traffic_cycles);

    // in reset: ports quiet, requests and a register read wait at the ports
    fork
      warm_reset(length_ns);
      begin
        #(length_ns / 2.0);
        u_axil.read_through_reset(reg_quota(2), data);
      end
    join
    taken = u_axil.ar_handshake_time;
    for (int p = 0; p < 4; p++) begin
      port_queue[p].delete();
      port_paused[p] = 1'b0;
    end
    void'(issue(0, 1'b0, 0, make_lpn(1, 1, 0)));
    void'(issue(3, 1'b1, 2, make_lpn(1, 1, 0)));
    wait_init();
    wait_idle();
    if (data !== 32'd1024)
      fail($sformatf("%s: QUOTA read across the reset returned %0d", when, data));
    if (taken > release_time + 8.0 * clk_period_ns)
      fail($sformatf("%s: a register read offered through the reset was taken %0.1f ns after it",
                     when, taken - release_time));
    if (first_ready_cycle - release_cycle > INIT_CYCLES + 6)
      fail($sformatf("%s: first grant %0d cycles after reset", when, first_ready_cycle - release_cycle));
    if (model.range_responses < 2)
      fail($sformatf("%s: requests offered through the reset were not answered as range errors", when));

    // the cache starts empty again
    check_occupancy($sformatf("%s, before traffic", when));
    configure(16'h000F);
    set_rsp_ready(100);
    serial = 1'b1;
    access(1, 1'b0, 0, make_lpn(1, 1, 0), EXPECT_FILLED);
    access(2, 1'b0, 2, make_lpn(1, 1, 1), EXPECT_FILLED);
    access(1, 1'b0, 0, make_lpn(1, 1, 1), EXPECT_HIT);
    check_occupancy($sformatf("%s, after first accesses", when));
    serial = 1'b0;
    model.shadow_exact = 1'b0;
  endtask

  task automatic run_reset();
    passthru_driven = 1'b1;
    u_passthru.valid_percent = 100;
    bring_up(16'h000F);
    u_dram.latency_min = 20;
    u_dram.latency_max = 60;

    reset_in_traffic(4.0 * clk_period_ns + 1.3, 400, "reset in traffic");
    u_passthru.valid_percent = 70;
    reset_in_traffic(3.1, 700, "short reset pulse");

    // a reset inside the initialization
    u_passthru.valid_percent = 100;
    wait_cycles(20);
    warm_reset(2.0 * clk_period_ns + 0.7);
    wait_cycles(100);
    warm_reset(30.0 * clk_period_ns + 0.4);
    wait_init();
    configure(16'h000F);
    reset_in_traffic(2.0 * clk_period_ns, 300, "reset after a reset");

    queue_traffic(4'hF, 150, 35, 0, 4, 0, 128, 3, 2);
    wait_idle();
    end_checks();
    flush_and_compare("after the reset run");
  endtask

  // ==========================================================================
  // Run: flush
  // ==========================================================================

  task automatic run_flush();
    int        writes_before;
    int        dirty;
    bit [31:0] status;
    bit [39:0] address;

    bring_up(16'h00FF);
    u_dram.latency_min = 10;
    u_dram.latency_max = 40;

    // exact part: five dirty lines, then their eviction writes nothing
    serial = 1'b1;
    fill_set(0, 7, 0, 8);
    for (int tag = 0; tag < 5; tag++)
      access(1, 1'b1, 0, make_lpn(tag, 7, tag % 2), EXPECT_HIT);
    // FLUSH_BUSY holds until the last write response, which is held past
    // the end of the walk
    writes_before = u_dram.writes_accepted;
    address = model.line_address(0, make_lpn(4, 7, 0));
    u_dram.held_write[address] = 1'b1;
    reg_write(REG_CTRL, (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_FLUSH));
    wait_cycles(1400);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_FLUSH_BUSY])
      fail("STATUS.FLUSH_BUSY fell with a write response held");
    if (u_dram.writes_accepted - writes_before != 5)
      fail($sformatf("%0d of 5 dirty lines written back after the walk", u_dram.writes_accepted - writes_before));
    u_dram.held_write.delete(address);
    wait_status_clear(STATUS_FLUSH_BUSY, "STATUS.FLUSH_BUSY");
    if (u_dram.writes_accepted - writes_before != 5)
      fail($sformatf("the flush wrote %0d lines, expected 5", u_dram.writes_accepted - writes_before));
    if (u_dram.writes_pending() != 0)
      fail("STATUS.FLUSH_BUSY fell before every write response");
    check_dram("after the first flush");
    for (int tag = 0; tag < 8; tag++)
      access(2, 1'b0, 0, make_lpn(tag, 7, 1), EXPECT_HIT);
    for (int tag = 8; tag < 16; tag++)
      access(3, 1'b0, 0, make_lpn(tag, 7, 0), EXPECT_FILLED);
    check_counters("flushed lines evicted");

    // a second flush finds nothing dirty
    writes_before = u_dram.writes_accepted;
    reg_write(REG_CTRL, (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_FLUSH));
    wait_status_clear(STATUS_FLUSH_BUSY, "STATUS.FLUSH_BUSY");
    if (u_dram.writes_accepted != writes_before)
      fail($sformatf("a flush of a clean cache wrote %0d lines", u_dram.writes_accepted - writes_before));

    // heavy updates, then a flush with lookups running
    serial = 1'b0;
    model.shadow_exact = 1'b0;
    set_rsp_ready(90);
    queue_traffic(4'hF, 400, 45, 0, 8, 0, 128, 2, 1);
    wait_idle();
    writes_before = u_dram.writes_accepted;
    queue_traffic(4'hF, 150, 0, 0, 8, 0, 128, 2, 3);
    wait_cycles(40);
    reg_write(REG_CTRL, (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_FLUSH));
    reg_write(REG_CTRL, (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_FLUSH));
    wait_status_clear(STATUS_FLUSH_BUSY, "STATUS.FLUSH_BUSY");
    wait_idle();
    wait_dram_quiet();
    dirty = u_dram.writes_accepted - writes_before;
    if (dirty == 0)
      fail("the flush after heavy updates wrote nothing");
    check_dram("after a flush under lookups");
    flush_under_hits();
    protocol_flush_tests();
    end_checks();
  endtask

  // A walker step never takes two slots in a row while a port waits, and
  // takes every other one. With hits offered on every port all the time and
  // a clean cache, a flush walks its 1,024 lines in about 2,048 cycles.
  task automatic flush_under_hits();
    int     first_id;
    longint started;
    longint ended;
    bit     traffic_left;

    set_rsp_ready(100);
    for (int i = 0; i < 16; i++)
      void'(issue(i % 4, 1'b0, i % 8, make_lpn(3000 + i, i, 0)));
    wait_idle();
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 900; i++) begin
        int k;
        int id;
        k  = random.range(0, 3) * 4 + p;
        id = issue(p, 1'b0, k % 8, make_lpn(3000 + k, k, 0), EXPECT_HIT);
        if (p == 0 && i == 0)
          first_id = id;
      end
    while (!handshake_cycle.exists(first_id))
      @(posedge clk);
    wait_cycles(40);

    started = cycle;
    reg_write(REG_CTRL, (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_FLUSH));
    wait_status_clear(STATUS_FLUSH_BUSY, "STATUS.FLUSH_BUSY under hits", 8000);
    ended = cycle;
    traffic_left = 1'b1;
    for (int p = 0; p < 4; p++)
      traffic_left &= port_queue[p].size() > 0;
    if (!traffic_left)
      fail($sformatf("the flush under hits on every port ended only after the hits, %0d cycles after it started",
                     ended - started));
    else if (ended - started > 2 * 1024 + 256)
      fail($sformatf("the flush under hits on every port took %0d cycles", ended - started));
    else
      $display("CHECK: a flush under hits on every port took %0d cycles", ended - started);
    wait_idle();
  endtask

  `include "mc_tb_protocol.svh"
  `include "mc_tb_review2.svh"
  `include "mc_tb_review3.svh"
  `include "mc_tb_a1.svh"

  // ==========================================================================
  // Run selection and verdict
  // ==========================================================================

  task automatic finish();
    errors += u_dram.errors + u_axil.errors + u_passthru.errors;
    if (hits_measured > 0)
      $display("FIGURE hit_latency_cycles %0d", hit_latency_worst);
    else if (hits_seen > 0)
      fail($sformatf("%0d hits, but none answered into a free queue to be timed", hits_seen));
    if (passthru_driven) begin
      if (u_passthru.beats_out == 0)
        fail("no pass-through beat came out");
      else begin
        $display("FIGURE passthru_latency_cycles %0d", u_passthru.latency_worst);
        if (u_passthru.latency_worst != 2 || u_passthru.latency_best != 2)
          fail($sformatf("pass-through latency %0d to %0d cycles", u_passthru.latency_best, u_passthru.latency_worst));
      end
    end
`ifdef MC_TB_GATE_EDGES
    if (mc_tb_gate_edges::rises == 0)
      fail("the clock gate edge check saw no gated clock rise");
    else if (mc_tb_gate_edges::faults > 0)
      fail($sformatf("%0d gated clock edges away from their domain clock's edge", mc_tb_gate_edges::faults));
    else
      $display("CHECK: clock gates: %0d gated rises, all on their domain clock's rising edge", mc_tb_gate_edges::rises);
`endif
    $display("CHECK: %0d requests, %0d hits timed, %0d cycles, %0d errors", handshakes, hits_measured, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin
    longint watchdog_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 13.333;
    trace        = $test$plusargs("trace");
    u_dram.trace = trace;
    model  = new();
    if (!$value$plusargs("rev=%s", revision_name))
      revision_name = "a0";
    revision_a1  = revision_name == "a1";
    model.rev_a1 = revision_a1;
    if (revision_name != "a0" && revision_name != "a1")
      fail($sformatf("unknown revision %s", revision_name));
    random = new(64'(seed) ^ 64'h51ED_2701);
    u_dram.random     = new(64'(seed) ^ 64'hD7A3);
    u_axil.random     = new(64'(seed) ^ 64'hA1C3);
    u_passthru.random = new(64'(seed) ^ 64'h9A55);
    $display("RUN: test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);
    $display("RUN: revision %s", revision_name);
    begin
      int first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          test_names.push_back(test_name.substr(first, i - 1));
          first = i + 1;
        end
    end

    // A run may hold several tests, separated by commas, one after another.
    foreach (test_names[i]) begin
      string name;
      name = test_names[i];
      case (name)
        "workload":   run_workload();
        "basic":      run_basic();
        "forward":    run_forward();
        "install":    run_install();
        "passthru":   run_passthru();
        "quota":      run_quota();
        "replay":     run_replay();
        "errors":     run_errors();
        "invalidate": run_invalidate();
        "events":     run_events();
        "reset":      run_reset();
        "flush":      run_flush();
        "review2":    run_review2();
        "review3":    run_review3();
        "a1":         run_a1();
        default:      fail($sformatf("unknown test %s", test_name));
      endcase
    end
    finish();
  end

  // run watchdog, far above the longest run
  initial begin
    #(4_000_000.0);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
