// ============================================================================
// mc_tb_repairs.sv       Read error, install and flush progress tests
// ============================================================================

`timescale 1ns / 1ps

// ============================================================================
// AXI4 DRAM with per-read release
// ============================================================================

// Reads answer read_min to read_max cycles after their AR, or wait while
// hold_reads is set until release_read() gives them a due cycle and a
// response. Writes answer write_min to write_max cycles after both AW and W
// are in. Responses leave in due order, so they may pass each other.
module mc_tb_repairs_dram (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [4:0]  awid,
  input  logic [39:0] awaddr,
  input  logic        awvalid,
  output logic        awready,
  input  logic [63:0] wdata,
  input  logic        wvalid,
  output logic        wready,
  output logic [4:0]  bid,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,

  input  logic [4:0]  arid,
  input  logic [39:0] araddr,
  input  logic        arvalid,
  output logic        arready,
  output logic [4:0]  rid,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast,
  output logic        rvalid,
  input  logic        rready
);

  import mc_ref_model_pkg::*;

  typedef struct {
    bit [4:0]  id;
    bit [39:0] address;
    bit [63:0] data;
    bit [1:0]  resp;
    longint    due;
    bit        held;
  } transfer_t;

  int        read_min   = 1;
  int        read_max   = 3;
  int        write_min  = 1;
  int        write_max  = 3;
  bit        hold_reads;
  mc_random  random;

  transfer_t reads  [$];
  transfer_t writes [$];
  transfer_t aw_waiting [$];
  bit [63:0] w_waiting  [$];
  longint    cycle;

  initial begin
    random  = new(64'h5EED_0B0E);
    awready = 1'b1;
    wready  = 1'b1;
    arready = 1'b1;
    bvalid  = 1'b0;
    rvalid  = 1'b0;
    bid     = '0;
    bresp   = '0;
    rid     = '0;
    rdata   = '0;
    rresp   = '0;
    rlast   = 1'b1;
  end

  function automatic void seed(bit [63:0] value);
    random = new(value);
  endfunction

  // gives a held read of the line its response and due cycle
  function automatic bit release_read(bit [39:0] address, bit [1:0] resp, longint due);
    foreach (reads[i])
      if (reads[i].held && reads[i].address == address) begin
        reads[i].held = 1'b0;
        reads[i].resp = resp;
        reads[i].due  = due;
        if (resp != RESP_OKAY)
          reads[i].data = {random.next(), random.next()};
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // earliest due, then oldest
  function automatic int next_due(ref transfer_t list [$]);
    int chosen;
    chosen = -1;
    foreach (list[i])
      if (!list[i].held && list[i].due <= cycle && (chosen < 0 || list[i].due < list[chosen].due))
        chosen = i;
    return chosen;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads.delete();
      writes.delete();
      aw_waiting.delete();
      w_waiting.delete();
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      cycle++;

      if (arvalid && arready) begin
        transfer_t read;
        read.id      = arid;
        read.address = araddr;
        read.data    = dram_read(araddr);
        read.resp    = RESP_OKAY;
        read.held    = hold_reads;
        read.due     = cycle + random.range(read_min, read_max);
        reads.push_back(read);
      end

      if (awvalid && awready) begin
        transfer_t write;
        write.id      = awid;
        write.address = awaddr;
        write.resp    = RESP_OKAY;
        write.held    = 1'b0;
        aw_waiting.push_back(write);
      end
      if (wvalid && wready)
        w_waiting.push_back(wdata);
      while (aw_waiting.size() > 0 && w_waiting.size() > 0) begin
        transfer_t write;
        write      = aw_waiting.pop_front();
        write.data = w_waiting.pop_front();
        write.due  = cycle + random.range(write_min, write_max);
        dram_write(write.address, write.data);
        writes.push_back(write);
      end

      if (rvalid && rready)
        rvalid <= 1'b0;
      if (!rvalid || rready) begin
        int index;
        index = next_due(reads);
        if (index >= 0) begin
          rvalid <= 1'b1;
          rid    <= reads[index].id;
          rdata  <= reads[index].data;
          rresp  <= reads[index].resp;
          reads.delete(index);
        end
      end

      if (bvalid && bready)
        bvalid <= 1'b0;
      if (!bvalid || bready) begin
        int index;
        index = next_due(writes);
        if (index >= 0) begin
          bvalid <= 1'b1;
          bid    <= writes[index].id;
          bresp  <= writes[index].resp;
          writes.delete(index);
        end
      end
    end
  end

endmodule

// ============================================================================
// Testbench
// ============================================================================

module mc_tb_repairs #(
  parameter int MSHR_ENTRIES = 8
);

  import mc_ref_model_pkg::*;

  // ==========================================================================
  // Clocks and reset
  // ==========================================================================

  real         clk_period_ns;
  logic        clk       = 1'b0;
  logic        pclk      = 1'b0;
  logic        dclk      = 1'b0;
  logic        rst_n     = 1'b0;
  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in   = 8'h00;
  wire  [7:0]  scan_out;

  // pclk moves with the rising clk, as on the chip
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
  // Design and models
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

  wire         pt_out_valid;
  wire [143:0] pt_out_data;

  mapcache #(
    .MSHR_ENTRIES (MSHR_ENTRIES)
  ) dut (
    .clk            (clk),
    .pclk           (pclk),
    .dclk           (dclk),
    .rst_n          (rst_n),
`ifdef MC_TB_PT_RESET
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
    .pt_in_valid    (1'b0),
    .pt_in_data     (144'h0),
    .pt_out_valid   (pt_out_valid),
    .pt_out_data    (pt_out_data)
  );

  mc_tb_repairs_dram u_dram (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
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

  // ==========================================================================
  // Run state
  // ==========================================================================

  typedef struct {
    int        port;
    int        tag;
    bit        update;
    bit [3:0]  function_id;
    bit [31:0] lpn;
    bit [31:0] ppa;
    bit [39:0] address;
    bit        traffic;
    longint    offered;
    longint    accepted;
    longint    answered;
    bit [2:0]  status;
    bit [31:0] answer_ppa;
    int        mshr;
    longint    fill_cycle;
    bit        late_reported;
  } request_t;

  string     test_name;
  longint    cycle;
  int        errors;
  string     first_error;
  mc_random  random;

  request_t  requests [$];
  int        port_queue   [4][$];
  bit        offering     [4];
  int        offered      [4];
  int        tag_owner    [4][8];
  int        in_flight;
  int        answered_count;

  // line owners and bus monitors
  int        line_request [bit [39:0]];
  bit [39:0] read_line    [32];
  bit [39:0] write_line   [4];
  longint    write_start  [4];

  // traffic generator
  bit        traffic_on;
  bit [15:0] traffic_functions;
  bit [15:0] disabled_functions;
  int        update_percent;
  int        line_count   [16][128];
  longint    latency_bound;
  longint    latency_worst;
  int        late_requests;

  function automatic void fail(string text);
    errors++;
    if (first_error == "")
      first_error = text;
    if (errors <= 30)
      $display("ERROR: %0t cycle %0d: %s", $time, cycle, text);
  endfunction

  function automatic bit [39:0] line_address(bit [3:0] f, bit [31:0] lpn);
    bit [39:0] base;
    base = 40'(f) << 32;
    return base + {7'd0, lpn[31:1], 3'b000};
  endfunction

  function automatic bit [31:0] initial_ppa(bit [3:0] f, bit [31:0] lpn);
    bit [63:0] line;
    line = dram_initial(line_address(f, lpn));
    return lpn[0] ? line[63:32] : line[31:0];
  endfunction

  function automatic string describe(int id);
    request_t r;
    r = requests[id];
    return $sformatf("port %0d tag %0d %s f%0d LPN %h", r.port, r.tag, r.update ? "update" : "lookup",
                     r.function_id, r.lpn);
  endfunction

  // ==========================================================================
  // FTL ports
  // ==========================================================================

  function automatic int add_request(int port, bit update, bit [3:0] f, bit [31:0] lpn, bit [31:0] ppa);
    request_t r;
    r.port          = port;
    r.tag           = -1;
    r.update        = update;
    r.function_id   = f;
    r.lpn           = lpn;
    r.ppa           = ppa;
    r.address       = line_address(f, lpn);
    r.traffic       = 1'b0;
    r.offered       = -1;
    r.accepted      = -1;
    r.answered      = -1;
    r.mshr          = -1;
    r.fill_cycle    = -1;
    r.late_reported = 1'b0;
    requests.push_back(r);
    return requests.size() - 1;
  endfunction

  function automatic int send(int port, bit update, bit [3:0] f, bit [31:0] lpn, bit [31:0] ppa = 32'h0);
    int id;
    id = add_request(port, update, f, lpn, ppa);
    port_queue[port].push_back(id);
    return id;
  endfunction

  // a new line of one of the traffic functions, in a random set
  function automatic int new_traffic_request(int port);
    bit [3:0]  f;
    int        set;
    bit [31:0] lpn;
    int        id;
    do
      f = 4'(random.range(0, 15));
    while (!traffic_functions[f]);
    set = random.range(0, 127);
    lpn = {2'b00, 22'(line_count[f][set]++), 7'(set), 1'(random.range(0, 1))};
    id = add_request(port, random.chance(update_percent), f, lpn, random.next());
    requests[id].traffic = 1'b1;
    return id;
  endfunction

  function automatic int free_tag(int p);
    for (int t = 0; t < 8; t++)
      if (tag_owner[p][t] < 0)
        return t;
    return -1;
  endfunction

  task automatic take_response(int p);
    int        tag;
    int        id;
    bit [2:0]  status;
    bit [31:0] ppa;
    bit [31:0] expected;

    if ($isunknown(rsp_data[p])) begin
      fail($sformatf("port %0d answered with unknown bits %h", p, rsp_data[p]));
      return;
    end
    tag    = int'(rsp_data[p][39:37]);
    status = rsp_data[p][36:34];
    ppa    = rsp_data[p][31:0];
    id     = tag_owner[p][tag];
    if (id < 0) begin
      fail($sformatf("port %0d answered tag %0d, which is not in flight", p, tag));
      return;
    end
    requests[id].answered   = cycle;
    requests[id].status     = status;
    requests[id].answer_ppa = ppa;
    tag_owner[p][tag] = -1;
    in_flight--;
    answered_count++;
    if (cycle - requests[id].accepted > latency_worst)
      latency_worst = cycle - requests[id].accepted;

    // Every line is requested once, or only looked up again, so it holds
    // DRAM's initial word. A traffic line always misses, and a disabled
    // function may see a range error.
    expected = status <= STATUS_FILLED ? initial_ppa(requests[id].function_id, requests[id].lpn) : 32'h0;
    if (rsp_data[p][33:32] !== 2'b00 || ppa !== expected)
      fail($sformatf("%s answered status %0d PPA %h, expected PPA %h", describe(id), status, ppa, expected));
    if (requests[id].traffic && status != STATUS_FILLED &&
        !(status == STATUS_RANGE_ERROR && disabled_functions[requests[id].function_id]))
      fail($sformatf("%s answered status %0d, expected 1", describe(id), status));
  endtask

  initial
    for (int p = 0; p < 4; p++) begin
      req_valid[p] = 1'b0;
      req_data[p]  = '0;
      rsp_ready[p] = 1'b1;
      offering[p]  = 1'b0;
      for (int t = 0; t < 8; t++)
        tag_owner[p][t] = -1;
    end

  always @(posedge clk) begin
    cycle++;

    // bus monitors: line of each MSHR read and writeback entry
    if (rst_n && m_axi_arvalid && m_axi_arready) begin
      read_line[m_axi_arid] = m_axi_araddr;
      if (line_request.exists(m_axi_araddr))
        requests[line_request[m_axi_araddr]].mshr = int'(m_axi_arid);
    end
    if (rst_n && m_axi_rvalid && m_axi_rready && line_request.exists(read_line[m_axi_rid]))
      requests[line_request[read_line[m_axi_rid]]].fill_cycle = cycle;
    if (rst_n && m_axi_awvalid && m_axi_awready) begin
      write_line[m_axi_awid[1:0]]  = m_axi_awaddr;
      write_start[m_axi_awid[1:0]] = cycle;
      note_write_start(m_axi_awaddr);
    end
    if (rst_n && m_axi_bvalid && m_axi_bready)
      note_write_answer(write_line[m_axi_bid[1:0]], write_start[m_axi_bid[1:0]]);

    // responses and handshakes
    for (int p = 0; p < 4; p++) begin
      if (rst_n && rsp_valid[p] === 1'b1 && rsp_ready[p])
        take_response(p);
      if (rst_n && offering[p] && req_ready[p] === 1'b1) begin
        requests[offered[p]].accepted = cycle;
        if (!line_request.exists(requests[offered[p]].address))
          line_request[requests[offered[p]].address] = offered[p];
        offering[p] = 1'b0;
      end
    end

    // next offers
    for (int p = 0; p < 4; p++) begin
      if (!offering[p]) begin
        int id;
        int tag;
        id  = -1;
        tag = free_tag(p);
        if (tag >= 0 && port_queue[p].size() > 0)
          id = port_queue[p].pop_front();
        else if (tag >= 0 && traffic_on)
          id = new_traffic_request(p);
        if (id >= 0) begin
          requests[id].tag     = tag;
          requests[id].offered = cycle;
          tag_owner[p][tag] = id;
          in_flight++;
          offered[p]  = id;
          offering[p] = 1'b1;
          req_valid[p] <= 1'b1;
          req_data[p]  <= {requests[id].update, 3'(tag), requests[id].function_id, requests[id].lpn,
                           requests[id].ppa};
        end else begin
          req_valid[p] <= 1'b0;
          req_data[p]  <= {random.next(), random.next(), random.next()};
        end
      end
    end

    // requests left ungranted or unanswered too long
    if (latency_bound > 0)
      for (int p = 0; p < 4; p++)
        for (int t = 0; t < 8; t++) begin
          int id;
          id = tag_owner[p][t];
          if (id < 0 || requests[id].late_reported)
            continue;
          if (requests[id].accepted < 0 && cycle - requests[id].offered > latency_bound) begin
            requests[id].late_reported = 1'b1;
            late_requests++;
            fail($sformatf("%s offered at cycle %0d is not granted after %0d cycles", describe(id),
                           requests[id].offered, latency_bound));
          end else if (requests[id].accepted >= 0 && cycle - requests[id].accepted > latency_bound) begin
            requests[id].late_reported = 1'b1;
            late_requests++;
            fail($sformatf("%s accepted at cycle %0d is unanswered after %0d cycles (fill on MSHR %0d, %s)",
                           describe(id), requests[id].accepted, latency_bound, requests[id].mshr,
                           requests[id].fill_cycle >= 0 ? $sformatf("R at cycle %0d", requests[id].fill_cycle)
                                                        : "no R yet"));
          end
        end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  longint    register_write_cycle;

  always @(posedge pclk)
    if (rst_n && s_axil_bvalid && s_axil_bready)
      register_write_cycle = cycle;

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    u_axil.write(address, data);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    u_axil.read(address, data);
  endtask

  task automatic read_occupancy(output int occupancy [16]);
    bit [31:0] value;
    for (int f = 0; f < 16; f++) begin
      reg_read(reg_occupancy(f), value);
      occupancy[f] = int'(value[10:0]);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_answer(int id, int limit, string what);
    int waited;
    waited = 0;
    while (requests[id].answered < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (requests[id].answered < 0)
      fail($sformatf("%s: %s got no response in %0d cycles", what, describe(id), limit));
  endtask

  task automatic wait_ports_idle(longint limit, string what);
    longint start;
    start = cycle;
    while (in_flight > 0 && cycle - start < limit)
      @(posedge clk);
    if (in_flight > 0)
      fail($sformatf("%s: %0d requests still in flight after %0d cycles", what, in_flight, limit));
  endtask

  task automatic wait_mshrs_idle(string what);
    bit [31:0] status;
    int        polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[12:8] != 0 && polls < 200);
    if (status[12:8] != 0)
      fail($sformatf("%s: STATUS.MSHR_BUSY stays at %0d", what, status[12:8]));
  endtask

  task automatic bring_up(bit [15:0] functions);
    bit [31:0] status;
    int        polls;
    int        expected_entries;

    #(clk_period_ns * 3.0 + 2.3);
    rst_n = 1'b1;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (!status[STATUS_INIT_DONE] && polls < 200);
    if (!status[STATUS_INIT_DONE])
      fail("STATUS.INIT_DONE never rose");
    if (int'(status[20:16]) != MSHR_ENTRIES)
      fail($sformatf("STATUS.MSHR_COUNT reads %0d, the block was built with %0d", status[20:16], MSHR_ENTRIES));
    // A run meant for another entry count fails rather than test the wrong block
    if ($value$plusargs("mshr_entries=%d", expected_entries) && expected_entries != MSHR_ENTRIES)
      fail($sformatf("run asks for %0d MSHR entries, the block was built with %0d", expected_entries, MSHR_ENTRIES));

    // each function's table is 4 GiB apart
    for (int f = 0; f < 16; f++)
      if (functions[f]) begin
        reg_write(reg_table_base(f), 32'(f) << 20);
        reg_write(reg_lpn_limit(f), 32'h4000_0000);
        reg_write(reg_quota(f), 32'd1024);
        reg_write(reg_function_enable(f), 32'h1);
      end
    reg_write(REG_CTRL, 32'h1 << CTRL_ENABLE);
  endtask

  // ==========================================================================
  // Flush bookkeeping
  // ==========================================================================

  // Lines are written at most once per dirty spell, since every request
  // goes to a new line. dirty_since holds the response cycle of each
  // applied update, first_write the first AW of each line, and
  // flushed_write the B cycle of the first write that started after the
  // flush was written.
  longint    flush_start = -1;
  longint    dirty_since   [bit [39:0]];
  longint    first_write   [bit [39:0]];
  longint    flushed_write [bit [39:0]];

  function automatic void note_write_start(bit [39:0] address);
    if (!first_write.exists(address))
      first_write[address] = cycle;
  endfunction

  function automatic void note_write_answer(bit [39:0] address, longint started);
    if (flush_start >= 0 && started > flush_start && !flushed_write.exists(address))
      flushed_write[address] = cycle;
  endfunction

  // ==========================================================================
  // Test occupancy_error
  // ==========================================================================

  localparam bit [3:0] OWNER  = 4'd2;
  localparam bit [3:0] FIRST  = 4'd3;
  localparam bit [3:0] SECOND = 4'd5;
  localparam int       DELAYS = 12;

  int        held_lines [16];

  function automatic bit [31:0] case_lpn(int case_index, int line, int set);
    return {2'b00, 22'(case_index * 16 + line), 7'(set), 1'b0};
  endfunction

  // The set holds seven lines of function 0 and one of OWNER. FIRST misses
  // and takes OWNER's way, and SECOND misses 8 cycles later and waits
  // without a way, since change 1 keeps function 0's lines. FIRST's read
  // returns OKAY or SLVERR, and SECOND's read SLVERR delay cycles later.
  // FIRST's install or error completion makes SECOND retry and take a way,
  // for small delays just before SECOND's own error completion.
  task automatic occupancy_case(int case_index, bit first_fails, int delay, int set);
    int        start_counts [16];
    int        after  [16];
    int        gained [16];
    int        ids    [$];
    int        first;
    int        second;
    int        waited;
    string     name;
    bit        case_failed;

    name = $sformatf("case %0d (%s, SLVERR %0d cycles later, set %0d)", case_index,
                     first_fails ? "first read SLVERR" : "first read OKAY", delay, set);

    // seven lines of function 0, then OWNER's in the last invalid way
    for (int k = 0; k < 7; k++) begin
      ids.push_back(send(0, 1'b0, 4'd0, case_lpn(case_index, k, set)));
      wait_answer(ids[k], 400, name);
    end
    ids.push_back(send(0, 1'b0, OWNER, case_lpn(case_index, 7, set)));
    wait_answer(ids[7], 400, name);
    foreach (ids[i])
      if (requests[ids[i]].status != STATUS_FILLED)
        fail($sformatf("%s: filling %s answered status %0d", name, describe(ids[i]), requests[ids[i]].status));
    held_lines[0]     += 7;
    held_lines[OWNER] += 1;
    wait_mshrs_idle(name);
    read_occupancy(start_counts);

    // both misses, their reads held
    u_dram.hold_reads = 1'b1;
    first = send(0, 1'b0, FIRST, case_lpn(case_index, 8, set));
    waited = 0;
    while (requests[first].mshr < 0 && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    while (requests[first].accepted < 0 || cycle < requests[first].accepted + 8)
      @(posedge clk);
    second = send(1, 1'b1, SECOND, case_lpn(case_index, 9, set), 32'hA5A5_0000 | 32'(case_index));
    waited = 0;
    while (requests[second].mshr < 0 && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    u_dram.hold_reads = 1'b0;
    if (requests[first].mshr < 0 || requests[second].mshr < 0) begin
      fail($sformatf("%s: a miss sent no read", name));
      return;
    end

    wait_cycles(4);
    if (!u_dram.release_read(requests[first].address, first_fails ? RESP_SLVERR : RESP_OKAY, cycle + 2) ||
        !u_dram.release_read(requests[second].address, RESP_SLVERR, cycle + 2 + delay))
      fail($sformatf("%s: a held read was not found", name));
    wait_answer(first, 400, name);
    wait_answer(second, 400, name);
    if (requests[first].status != (first_fails ? STATUS_BUS_ERROR : STATUS_FILLED))
      fail($sformatf("%s: %s answered status %0d", name, describe(first), requests[first].status));
    if (requests[second].status != STATUS_BUS_ERROR)
      fail($sformatf("%s: %s answered status %0d, expected 2", name, describe(second), requests[second].status));

    // the set ends with function 0's seven lines and FIRST's or OWNER's line
    gained = '{default: 0};
    if (!first_fails) begin
      gained[OWNER] = -1;
      gained[FIRST] = 1;
    end
    wait_mshrs_idle(name);
    read_occupancy(after);
    case_failed = 1'b0;
    for (int f = 0; f < 16; f++) begin
      held_lines[f] += gained[f];
      if (after[f] - start_counts[f] != gained[f]) begin
        case_failed = 1'b1;
        fail($sformatf("%s: OCCUPANCY %0d moved by %0d while its lines in the cache moved by %0d (reads %0d, holds %0d)",
                       name, f, after[f] - start_counts[f], gained[f], after[f], held_lines[f]));
      end
    end

    // the lines held must hit
    ids.delete();
    for (int k = 0; k < 7; k++)
      ids.push_back(send(0, 1'b0, 4'd0, case_lpn(case_index, k, set)));
    ids.push_back(send(0, 1'b0, first_fails ? OWNER : FIRST, case_lpn(case_index, first_fails ? 7 : 8, set)));
    foreach (ids[i]) begin
      wait_answer(ids[i], 400, name);
      if (requests[ids[i]].status != STATUS_HIT)
        fail($sformatf("%s: %s should hit but answered status %0d", name, describe(ids[i]), requests[ids[i]].status));
    end

    $display("CHECK: %s: %s", name, case_failed ? "FAIL" : "pass");
  endtask

  task automatic run_occupancy_error();
    int case_index;
    int failed;
    int errors_before;
    int counts [16];
    failed = 0;
    bring_up((16'h1 << 0) | (16'h1 << OWNER) | (16'h1 << FIRST) | (16'h1 << SECOND));
    u_dram.read_min = 2;
    u_dram.read_max = 6;
    case_index = 0;
    for (int variant = 0; variant < 2; variant++)
      for (int delay = 0; delay < DELAYS; delay++) begin
        errors_before = errors;
        occupancy_case(case_index, variant == 1, delay, 1 + case_index);
        failed += int'(errors != errors_before);
        case_index++;
      end
    read_occupancy(counts);
    for (int f = 0; f < 16; f++)
      if (counts[f] != held_lines[f])
        fail($sformatf("end of run: OCCUPANCY %0d reads %0d, the cache holds %0d of its lines", f, counts[f],
                       held_lines[f]));
    $display("CHECK: %0d of %0d read error cases failed", failed, case_index);
  endtask

  // ==========================================================================
  // Test install_progress
  // ==========================================================================

  task automatic run_install_progress();
    longint    traffic_cycles;
    longint    inval_bound;
    longint    traffic_end;
    longint    inval_write;
    int        victim;
    int        occupancy [16];
    bit [31:0] status;
    bit        inval_done;

    if (!$value$plusargs("traffic_cycles=%d", traffic_cycles))
      traffic_cycles = 14000;
    // At most 32 requests are in flight, and each needs one install. With
    // installs taken in turn, one comes at least every 8 cycles while an
    // entry holds data, so the last of 32 waits about 256 cycles, plus its
    // read and response. The bound leaves about four times that for parking
    // and replay, for 8 and 24 entries alike.
    if (!$value$plusargs("latency_bound=%d", latency_bound))
      latency_bound = 1000;

    // The invalidation first waits for the requests of its function. Each
    // of its 1,024 steps then takes its own slot, the tag slot that its
    // write blocks and a port slot before the next step, and may wait for
    // an install and its blocked slot, 8 cycles in all.
    inval_bound = latency_bound + 8 * 1024;

    bring_up(16'hFFFE);
    u_dram.read_min  = 1;
    u_dram.read_max  = 3;
    u_dram.write_min = 1;
    u_dram.write_max = 3;
    traffic_functions = 16'hFFFE;
    update_percent    = 50;

    traffic_on  = 1'b1;
    traffic_end = cycle + traffic_cycles;
    wait_cycles(2000);

    // invalidate the function of the oldest request in flight
    victim = 1;
    begin
      longint oldest;
      oldest = cycle;
      for (int p = 0; p < 4; p++)
        for (int t = 0; t < 8; t++)
          if (tag_owner[p][t] >= 0 && requests[tag_owner[p][t]].accepted >= 0 &&
              requests[tag_owner[p][t]].accepted < oldest) begin
            oldest = requests[tag_owner[p][t]].accepted;
            victim = requests[tag_owner[p][t]].function_id;
          end
    end
    traffic_functions[victim]  = 1'b0;
    disabled_functions[victim] = 1'b1;
    reg_write(reg_function_enable(victim), 32'h0);
    reg_write(REG_CTRL, (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_INVALIDATE) | (32'(victim) << 4));
    inval_write = register_write_cycle;
    inval_done  = 1'b0;
    while (!inval_done && cycle < traffic_end && cycle - inval_write <= inval_bound) begin
      reg_read(REG_STATUS, status);
      inval_done = !status[STATUS_INVAL_BUSY];
    end
    if (!inval_done)
      fail($sformatf("INVAL_BUSY of function %0d still set %0d cycles after the write, traffic running",
                     victim, cycle - inval_write));
    else begin
      read_occupancy(occupancy);
      if (occupancy[victim] != 0)
        fail($sformatf("OCCUPANCY %0d reads %0d after its invalidation", victim, occupancy[victim]));
      $display("CHECK: invalidation of function %0d ended %0d cycles after the write", victim,
               cycle - inval_write);
    end

    while (cycle < traffic_end)
      @(posedge clk);
    traffic_on = 1'b0;
    wait_ports_idle(latency_bound + 100, "after the traffic");
    wait_mshrs_idle("after the traffic");
    report_installs();
  endtask

  // fills and the longest wait from R to response, per MSHR
  task automatic report_installs();
    int     fills [32];
    longint worst [32];
    foreach (requests[i])
      if (requests[i].mshr >= 0 && requests[i].answered >= 0 && requests[i].fill_cycle >= 0) begin
        fills[requests[i].mshr]++;
        if (requests[i].answered - requests[i].fill_cycle > worst[requests[i].mshr])
          worst[requests[i].mshr] = requests[i].answered - requests[i].fill_cycle;
      end
    for (int m = 0; m < MSHR_ENTRIES; m++)
      $display("CHECK: MSHR %0d: %0d fills, response at most %0d cycles after R", m, fills[m], worst[m]);
    $display("CHECK: %0d requests answered, longest %0d cycles, %0d over the bound of %0d", answered_count,
             latency_worst, late_requests, latency_bound);
  endtask

  // ==========================================================================
  // Test flush_traffic
  // ==========================================================================

  task automatic run_flush_traffic();
    longint    flush_at;
    longint    flush_bound;
    longint    flush_end;
    longint    fall_cycle;
    longint    margin;
    bit [31:0] status;
    int        dirty;
    int        unwritten;
    int        during;

    if (!$value$plusargs("flush_at=%d", flush_at))
      flush_at = 3000;
    latency_bound = 0;

    bring_up(16'hFFFE);
    u_dram.read_min  = 1;
    u_dram.read_max  = 20;
    if (!$value$plusargs("write_min=%d", u_dram.write_min))
      u_dram.write_min = 100;
    if (!$value$plusargs("write_max=%d", u_dram.write_max))
      u_dram.write_max = 300;

    // Each of the 1,024 steps needs a free writeback entry. An entry is
    // held at most write_max plus 10 cycles, so one of the four frees at
    // least every quarter of that, and the walk may have to let an install
    // take every other one.
    if (!$value$plusargs("flush_bound=%d", flush_bound))
      flush_bound = 1024 * 2 * (u_dram.write_max + 10) / 4;
    $display("RUN: write responses %0d to %0d cycles after the write, flush bound %0d cycles",
             u_dram.write_min, u_dram.write_max, flush_bound);
    traffic_functions = 16'hFFFE;
    update_percent    = 100;

    traffic_on = 1'b1;
    wait_cycles(int'(flush_at));

    reg_write(REG_CTRL, (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_FLUSH));
    flush_start = register_write_cycle;
    foreach (requests[i])
      if (requests[i].answered >= 0 && requests[i].answered <= flush_start && requests[i].status <= STATUS_FILLED)
        dirty_since[requests[i].address] = requests[i].answered;
    during = answered_count;

    flush_end  = flush_start + flush_bound;
    fall_cycle = -1;
    while (fall_cycle < 0 && cycle <= flush_end) begin
      reg_read(REG_STATUS, status);
      if (!status[STATUS_FLUSH_BUSY])
        fall_cycle = cycle;
    end
    during = answered_count - during;

    // A line whose first write started within margin cycles of the flush
    // write may have left the cache before the flush began, so it is not
    // judged.
    margin    = 16;
    dirty     = 0;
    unwritten = 0;
    if (fall_cycle < 0)
      fail($sformatf("FLUSH_BUSY still set %0d cycles after the flush was written, traffic running (%0d answered meanwhile)",
                     cycle - flush_start, during));
    else begin
      foreach (dirty_since[address]) begin
        if (first_write.exists(address) && first_write[address] <= flush_start + margin)
          continue;
        dirty++;
        if (!flushed_write.exists(address) || flushed_write[address] > fall_cycle) begin
          unwritten++;
          if (unwritten <= 5)
            fail($sformatf("FLUSH_BUSY fell at cycle %0d, but line %h, dirty since cycle %0d, %s", fall_cycle, address,
                           dirty_since[address], !flushed_write.exists(address) ? "has no answered write since the flush"
                           : $sformatf("had its write answered only at cycle %0d", flushed_write[address])));
        end
      end
      $display("CHECK: FLUSH_BUSY fell %0d cycles after the flush was written, %0d requests answered meanwhile",
               fall_cycle - flush_start, during);
      $display("CHECK: %0d lines dirty at the flush, %0d not written and answered when FLUSH_BUSY fell",
               dirty, unwritten);
      if (dirty == 0)
        fail("no line was dirty when the flush was written");
      if (during == 0)
        fail("no request was answered during the flush");
    end

    wait_cycles(1000);
    traffic_on = 1'b0;
    wait_ports_idle(200000, "after the traffic");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int     seed;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(64'(seed));
    u_dram.seed(64'(seed) + 64'h77);
    $display("RUN: test %s, seed %0d, %0d MSHR entries", test_name, seed, MSHR_ENTRIES);

    case (test_name)
      "occupancy_error": run_occupancy_error();
      "install_progress": run_install_progress();
      "flush_traffic": run_flush_traffic();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors, first: %s)", errors, first_error);
    $finish;
  end

  // The watchdog sits far above each run's own bounds
  initial begin
    longint limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit))
      limit = 400000;
    wait (rst_n === 1'b1);
    while (cycle < limit)
      @(posedge clk);
    fail($sformatf("watchdog: the run did not end in %0d cycles", limit));
    $display("BENCH FAIL (watchdog, %0d errors, first: %s)", errors, first_error);
    $finish;
  end

endmodule
