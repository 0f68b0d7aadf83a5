// ============================================================================
// mc_tb_pt_reset.sv      Map cache and pass-through reset tests
// ============================================================================

`timescale 1ns / 1ps

// ============================================================================
// Block with its DRAM
// ============================================================================

module mc_tb_pt_reset_block #(
  parameter int MSHR_ENTRIES = 8
) (
  input  logic             clk,
  input  logic             pclk,
  input  logic             dclk,
  input  logic             rst_n,
  input  logic             pt_rst_n,

  input  logic [3:0]       req_valid,
  input  logic [3:0][71:0] req_data,
  output logic [3:0]       req_ready,
  output logic [3:0]       rsp_valid,
  output logic [3:0][39:0] rsp_data,
  input  logic [3:0]       rsp_ready,

  input  logic [11:0]      s_axil_awaddr,
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  output logic [1:0]       s_axil_bresp,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  input  logic [11:0]      s_axil_araddr,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,

  input  logic             pt_in_valid,
  input  logic [143:0]     pt_in_data,
  output logic             pt_out_valid,
  output logic [143:0]     pt_out_data
);

  wire  [7:0]  scan_out;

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

  mapcache #(
    .MSHR_ENTRIES (MSHR_ENTRIES)
  ) dut (
    .clk            (clk),
    .pclk           (pclk),
    .dclk           (dclk),
    .rst_n          (rst_n),
`ifdef MC_TB_PT_RESET
    .pt_rst_n       (pt_rst_n),
`endif
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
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

  // Both blocks' models draw the same numbers, so they answer alike while
  // the blocks ask alike.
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

endmodule

// ============================================================================
// Pass-through beat checker
// ============================================================================

// A beat that the dclk domain samples out of reset at edge e must be at
// the outputs at edge e + 2 with its data, unless the domain's reset falls
// in between, which clears both valid flops. The domain leaves reset at
// the second edge after domain_rst_n rises, so the first beat taken is the
// one sampled at the third.
module mc_tb_pt_reset_beats (
  input  logic         dclk,
  input  logic         domain_rst_n,
  input  logic         in_valid,
  input  logic [143:0] in_data,
  input  logic         out_valid,
  input  logic [143:0] out_data
);

  localparam int LATENCY = 2;

  typedef struct {
    longint       due;
    logic [143:0] data;
    bit           first;
  } beat_t;

  string        name = "pass-through";
  int           errors;
  beat_t        pending [$];
  longint       edge_count;
  longint       sampled_at [bit [31:0]];
  bit           in_reset = 1'b1;
  int           release_edges;
  longint       release_edge = -10;
  logic [143:0] last_data;
  bit           last_known;

  // counts
  int           offered;
  int           taken;
  int           ignored;
  int           delivered;
  int           dropped;
  int           releases;
  int           first_beats;

  function automatic void complain(string text);
    errors++;
    if (errors <= 12)
      $display("ERROR: %0.1f ns %s: %s", $realtime, name, text);
  endfunction

  // serial number of a beat, as the driver stamps it
  function automatic string describe(logic [143:0] data);
    bit [31:0] serial;
    serial = data[143:112];
    if (!$isunknown(data) && sampled_at.exists(serial))
      return $sformatf("beat %0d sampled at edge %0d", serial, sampled_at[serial]);
    return $sformatf("data %h", data);
  endfunction

  always @(negedge domain_rst_n) begin
    in_reset      = 1'b1;
    release_edges = 0;
    last_known    = 1'b0;
    dropped      += pending.size();
    pending.delete();

    // the valid flops clear as the reset falls, not at the next edge
    #0.1;
    if (out_valid !== 1'b0)
      complain("pt_out_valid did not fall with the reset");
  end

  always @(posedge out_valid)
    if (in_reset && edge_count > 0)
      complain("pt_out_valid rose while the pass-through is in reset");

  always @(negedge dclk)
    if (in_reset && edge_count > 0 && out_valid !== 1'b0)
      complain("pt_out_valid is not low in reset");

  always @(posedge dclk) begin
    bit expected;
    edge_count++;

    // Outputs
    expected = pending.size() > 0 && pending[0].due == edge_count;
    if (expected) begin
      if (out_valid !== 1'b1)
        complain($sformatf("%s did not leave at edge %0d (pt_out_valid %b)", describe(pending[0].data),
                           edge_count, out_valid));
      else if (out_data !== pending[0].data)
        complain($sformatf("at edge %0d pt_out_data holds %s, expected %s", edge_count, describe(out_data),
                           describe(pending[0].data)));
      else begin
        delivered++;
        first_beats += int'(pending[0].first);
        last_data  = out_data;
        last_known = 1'b1;
      end
      void'(pending.pop_front());
    end else if (out_valid !== 1'b0 && edge_count > LATENCY) begin
      complain($sformatf("pt_out_valid %b at edge %0d%s with %s, where no beat was due", out_valid, edge_count,
                         in_reset ? " in reset" : "", describe(out_data)));
    end else if (out_valid === 1'b0 && last_known && out_data !== last_data) begin
      complain($sformatf("pt_out_data changed at edge %0d without pt_out_valid", edge_count));
      last_known = 1'b0;
    end

    // Inputs sampled at this edge
    if (in_valid === 1'b1) begin
      offered++;
      sampled_at[in_data[143:112]] = edge_count;
      if (in_reset)
        ignored++;
      else begin
        beat_t beat;
        beat.due   = edge_count + LATENCY;
        beat.data  = in_data;
        beat.first = edge_count == release_edge + 1;
        pending.push_back(beat);
        taken++;
      end
    end else if (!in_reset && edge_count == release_edge + 1) begin
      complain($sformatf("no beat offered in the first cycle after the reset released at edge %0d", release_edge));
    end

    // Reset release through the two-flop synchronizer
    if (domain_rst_n === 1'b1 && in_reset) begin
      release_edges++;
      if (release_edges == 2) begin
        in_reset     = 1'b0;
        release_edge = edge_count;
        releases++;
      end
    end
  end

  function automatic void report();
    $display("CHECK: %s: %0d beats offered, %0d taken and %0d of them left on time, %0d offered in reset, %0d in the stages when a reset fell, %0d releases, %0d first beats after a release on time",
             name, offered, taken, delivered, ignored, dropped, releases, first_beats);
  endfunction

endmodule

// ============================================================================
// Testbench
// ============================================================================

module mc_tb_pt_reset #(
  parameter int MSHR_ENTRIES = 8
);

  import mc_ref_model_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real         clk_period_ns;
  logic        clk                = 1'b0;
  logic        pclk               = 1'b0;
  logic        dclk               = 1'b0;
  logic        rst_n              = 1'b0;
  logic        pt_rst_n           = 1'b0;
  logic        reference_pt_rst_n = 1'b0;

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
  // Blocks and models
  // ==========================================================================

  logic [3:0]       req_valid;
  logic [3:0][71:0] req_data;
  logic [3:0]       rsp_ready;
  wire  [3:0]       req_ready;
  wire  [3:0]       rsp_valid;
  wire  [3:0][39:0] rsp_data;
  wire  [3:0]       reference_req_ready;
  wire  [3:0]       reference_rsp_valid;
  wire  [3:0][39:0] reference_rsp_data;

  wire  [11:0]  s_axil_awaddr;
  wire          s_axil_awvalid;
  wire          s_axil_awready;
  wire  [31:0]  s_axil_wdata;
  wire  [3:0]   s_axil_wstrb;
  wire          s_axil_wvalid;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  wire          s_axil_bready;
  wire  [11:0]  s_axil_araddr;
  wire          s_axil_arvalid;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  wire          s_axil_rready;
  wire          reference_awready;
  wire          reference_wready;
  wire  [1:0]   reference_bresp;
  wire          reference_bvalid;
  wire          reference_arready;
  wire  [31:0]  reference_rdata;
  wire  [1:0]   reference_rresp;
  wire          reference_rvalid;

  logic         pt_in_valid = 1'b0;
  logic [143:0] pt_in_data  = '0;
  wire          pt_out_valid;
  wire  [143:0] pt_out_data;
  wire          reference_pt_out_valid;
  wire  [143:0] reference_pt_out_data;

  // The block under test takes pt_rst_n. The reference takes the same
  // inputs but sees pt_rst_n only at power-up.
  mc_tb_pt_reset_block #(
    .MSHR_ENTRIES (MSHR_ENTRIES)
  ) u_block (
    .clk            (clk),
    .pclk           (pclk),
    .dclk           (dclk),
    .rst_n          (rst_n),
    .pt_rst_n       (pt_rst_n),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_ready      (req_ready),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_ready      (rsp_ready),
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

  mc_tb_pt_reset_block #(
    .MSHR_ENTRIES (MSHR_ENTRIES)
  ) u_reference (
    .clk            (clk),
    .pclk           (pclk),
    .dclk           (dclk),
    .rst_n          (rst_n),
    .pt_rst_n       (reference_pt_rst_n),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_ready      (reference_req_ready),
    .rsp_valid      (reference_rsp_valid),
    .rsp_data       (reference_rsp_data),
    .rsp_ready      (rsp_ready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (reference_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (reference_wready),
    .s_axil_bresp   (reference_bresp),
    .s_axil_bvalid  (reference_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (reference_arready),
    .s_axil_rdata   (reference_rdata),
    .s_axil_rresp   (reference_rresp),
    .s_axil_rvalid  (reference_rvalid),
    .s_axil_rready  (s_axil_rready),
    .pt_in_valid    (pt_in_valid),
    .pt_in_data     (pt_in_data),
    .pt_out_valid   (reference_pt_out_valid),
    .pt_out_data    (reference_pt_out_data)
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

  mc_tb_pt_reset_beats u_beats (
    .dclk         (dclk),
    .domain_rst_n (pt_rst_n),
    .in_valid     (pt_in_valid),
    .in_data      (pt_in_data),
    .out_valid    (pt_out_valid),
    .out_data     (pt_out_data)
  );

  mc_tb_pt_reset_beats u_reference_beats (
    .dclk         (dclk),
    .domain_rst_n (reference_pt_rst_n),
    .in_valid     (pt_in_valid),
    .in_data      (pt_in_data),
    .out_valid    (reference_pt_out_valid),
    .out_data     (reference_pt_out_data)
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
    bit        range_error;
    bit [31:0] expected;
    longint    offered;
    longint    accepted;
    longint    answered;
    bit [2:0]  status;
    bit        dropped;
  } request_t;

  localparam int INIT_CYCLES = 256;

  string     test_name;
  longint    cycle;
  int        errors;
  string     first_error;
  mc_random  random;
  mc_random  beat_random;

  function automatic void fail(string text);
    errors++;
    if (first_error == "")
      first_error = text;
    if (errors <= 30)
      $display("ERROR: %0.1f ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // ==========================================================================
  // Block against reference
  // ==========================================================================

  // Every output but the pass-through's is compared in the middle of each
  // clk cycle, which sees each pclk cycle too.
  int        mismatch_cycles;
  int        mismatches;
  bit        cycle_mismatched;

  function automatic void compare_output(string signal, logic [127:0] value, logic [127:0] reference);
    if (value !== reference) begin
      mismatches++;
      cycle_mismatched = 1'b1;
      if (mismatches <= 8)
        fail($sformatf("%s of the block is %0h, the reference's %0h", signal, value, reference));
    end
  endfunction

  always @(negedge clk) begin
    cycle_mismatched = 1'b0;
    for (int p = 0; p < 4; p++) begin
      compare_output($sformatf("ftl%0d_req_ready", p), req_ready[p], reference_req_ready[p]);
      compare_output($sformatf("ftl%0d_rsp_valid", p), rsp_valid[p], reference_rsp_valid[p]);
      compare_output($sformatf("ftl%0d_rsp_data", p), rsp_data[p], reference_rsp_data[p]);
    end
    compare_output("m_axi_awid", u_block.m_axi_awid, u_reference.m_axi_awid);
    compare_output("m_axi_awaddr", u_block.m_axi_awaddr, u_reference.m_axi_awaddr);
    compare_output("m_axi_awlen", u_block.m_axi_awlen, u_reference.m_axi_awlen);
    compare_output("m_axi_awsize", u_block.m_axi_awsize, u_reference.m_axi_awsize);
    compare_output("m_axi_awburst", u_block.m_axi_awburst, u_reference.m_axi_awburst);
    compare_output("m_axi_awvalid", u_block.m_axi_awvalid, u_reference.m_axi_awvalid);
    compare_output("m_axi_wdata", u_block.m_axi_wdata, u_reference.m_axi_wdata);
    compare_output("m_axi_wstrb", u_block.m_axi_wstrb, u_reference.m_axi_wstrb);
    compare_output("m_axi_wlast", u_block.m_axi_wlast, u_reference.m_axi_wlast);
    compare_output("m_axi_wvalid", u_block.m_axi_wvalid, u_reference.m_axi_wvalid);
    compare_output("m_axi_bready", u_block.m_axi_bready, u_reference.m_axi_bready);
    compare_output("m_axi_arid", u_block.m_axi_arid, u_reference.m_axi_arid);
    compare_output("m_axi_araddr", u_block.m_axi_araddr, u_reference.m_axi_araddr);
    compare_output("m_axi_arlen", u_block.m_axi_arlen, u_reference.m_axi_arlen);
    compare_output("m_axi_arsize", u_block.m_axi_arsize, u_reference.m_axi_arsize);
    compare_output("m_axi_arburst", u_block.m_axi_arburst, u_reference.m_axi_arburst);
    compare_output("m_axi_arvalid", u_block.m_axi_arvalid, u_reference.m_axi_arvalid);
    compare_output("m_axi_rready", u_block.m_axi_rready, u_reference.m_axi_rready);
    compare_output("s_axil_awready", s_axil_awready, reference_awready);
    compare_output("s_axil_wready", s_axil_wready, reference_wready);
    compare_output("s_axil_bresp", s_axil_bresp, reference_bresp);
    compare_output("s_axil_bvalid", s_axil_bvalid, reference_bvalid);
    compare_output("s_axil_arready", s_axil_arready, reference_arready);
    compare_output("s_axil_rdata", s_axil_rdata, reference_rdata);
    compare_output("s_axil_rresp", s_axil_rresp, reference_rresp);
    compare_output("s_axil_rvalid", s_axil_rvalid, reference_rvalid);
    compare_output("scan_out", u_block.scan_out, u_reference.scan_out);
    mismatch_cycles += int'(cycle_mismatched);
  end

  // ==========================================================================
  // Pass-through driver
  // ==========================================================================

  // Every beat carries its serial number in the top bits, new data in
  // every cycle and valid with pt_valid_percent, or always while
  // pt_force is set.
  int        pt_valid_percent = 100;
  bit        pt_force         = 1'b1;
  bit [31:0] beat_serial;

  always @(posedge dclk) begin
    beat_serial++;
    pt_in_valid <= pt_force || beat_random.chance(pt_valid_percent);
    pt_in_data  <= {beat_serial, beat_random.next(), beat_random.next(), beat_random.next(), beat_serial[15:0]};
  end

  // ==========================================================================
  // FTL ports
  // ==========================================================================

  request_t  requests [$];
  int        tag_owner  [4][8];
  int        offered_id [4];
  int        in_flight;
  int        answered_count;
  int        hits;
  int        fills;
  int        range_errors;
  int        dropped_count;
  longint    latency_worst;

  // traffic
  bit        traffic_on;
  bit        cache_enabled;
  int        offer_percent     = 70;
  int        update_percent    = 40;
  int        rsp_ready_percent = 85;

  // The map words that updates wrote since the last clk reset. Others are
  // as DRAM holds them.
  bit [31:0] map_words [bit [35:0]];

  // clk edges since rst_n rose, and the request offered at the second
  // edge, which starts the first cycle after the reset
  int        clk_edges_since_release;
  longint    first_cycle_edge = -1;
  bit        first_cycle_armed;
  int        first_cycle_port;
  int        first_cycle_id = -1;

  function automatic bit [39:0] line_address(bit [3:0] f, bit [31:0] lpn);
    return (40'(f) << 32) + {7'd0, lpn[31:1], 3'b000};
  endfunction

  function automatic bit [31:0] current_word(bit [3:0] f, bit [31:0] lpn);
    bit [63:0] line;
    if (map_words.exists({f, lpn}))
      return map_words[{f, lpn}];
    line = dram_read(line_address(f, lpn));
    return lpn[0] ? line[63:32] : line[31:0];
  endfunction

  function automatic string describe(int id);
    request_t r;
    r = requests[id];
    return $sformatf("port %0d tag %0d %s f%0d LPN %h", r.port, r.tag, r.update ? "update" : "lookup",
                     r.function_id, r.lpn);
  endfunction

  function automatic int add_request(int port, bit update, bit [3:0] f, bit [31:0] lpn, bit [31:0] ppa);
    request_t r;
    r.port        = port;
    r.tag         = -1;
    r.update      = update;
    r.function_id = f;
    r.lpn         = lpn;
    r.ppa         = ppa;
    r.range_error = 1'b0;
    r.expected    = 32'h0;
    r.offered     = -1;
    r.accepted    = -1;
    r.answered    = -1;
    r.status      = 3'd0;
    r.dropped     = 1'b0;
    requests.push_back(r);
    return requests.size() - 1;
  endfunction

  // Half of the requests go to tag 0 of each function in sets 0 to 31,
  // whose lines mostly stay cached and hit. The rest spread over three tags
  // in every set, so that they miss and evict dirty lines.
  function automatic int new_traffic_request(int port);
    bit [3:0]  f;
    int        tag;
    int        set;
    bit [31:0] ppa;
    f = 4'(random.range(0, 3));
    if (random.chance(50)) begin
      tag = 0;
      set = random.range(0, 31);
    end else begin
      tag = random.range(1, 3);
      set = random.range(0, 127);
    end
    ppa = random.chance(5) ? 32'hFFFF_FFFF : random.next();
    return add_request(port, random.chance(update_percent), f, {24'(tag), 7'(set), 1'(random.range(0, 1))}, ppa);
  endfunction

  function automatic int free_tag(int p);
    for (int t = 0; t < 8; t++)
      if (tag_owner[p][t] < 0)
        return t;
    return -1;
  endfunction

  task automatic offer(int p, int id, int tag);
    requests[id].tag     = tag;
    requests[id].offered = cycle;
    tag_owner[p][tag] = id;
    offered_id[p]     = id;
    in_flight++;
    req_valid[p] <= 1'b1;
    req_data[p]  <= {requests[id].update, 3'(tag), requests[id].function_id, requests[id].lpn, requests[id].ppa};
  endtask

  // Requests apply in grant order (Map Cache Interface, section 3)
  function automatic void accept(int p);
    int        id;
    bit [35:0] key;
    id  = offered_id[p];
    key = {requests[id].function_id, requests[id].lpn};
    requests[id].accepted    = cycle;
    requests[id].range_error = !cache_enabled;
    if (cache_enabled) begin
      requests[id].expected = current_word(requests[id].function_id, requests[id].lpn);
      if (requests[id].update)
        map_words[key] = requests[id].ppa;
    end
    offered_id[p] = -1;
  endfunction

  function automatic void take_response(int p);
    int        id;
    bit [2:0]  tag;
    bit [2:0]  status;
    bit [31:0] ppa;

    if ($isunknown(rsp_data[p])) begin
      fail($sformatf("port %0d answered with unknown bits %h", p, rsp_data[p]));
      return;
    end
    tag    = rsp_data[p][39:37];
    status = rsp_data[p][36:34];
    ppa    = rsp_data[p][31:0];
    id     = tag_owner[p][tag];
    if (id < 0 || requests[id].accepted < 0) begin
      fail($sformatf("port %0d answered tag %0d, which is not in flight", p, tag));
      return;
    end
    requests[id].answered = cycle;
    requests[id].status   = status;
    tag_owner[p][tag] = -1;
    in_flight--;
    answered_count++;
    if (cycle - requests[id].accepted > latency_worst)
      latency_worst = cycle - requests[id].accepted;

    if (rsp_data[p][33:32] !== 2'b00)
      fail($sformatf("%s answered with bits 33:32 set", describe(id)));
    if (requests[id].range_error) begin
      range_errors++;
      if (status != STATUS_RANGE_ERROR || ppa != 32'h0)
        fail($sformatf("%s answered status %0d PPA %h, expected a range error", describe(id), status, ppa));
    end else if (status == STATUS_HIT || status == STATUS_FILLED) begin
      hits  += int'(status == STATUS_HIT);
      fills += int'(status == STATUS_FILLED);
      if (ppa != requests[id].expected)
        fail($sformatf("%s answered status %0d PPA %h, expected PPA %h", describe(id), status, ppa,
                       requests[id].expected));
    end else
      fail($sformatf("%s answered status %0d", describe(id), status));
  endfunction

  // A clk reset drops every request in flight and every offer
  function automatic void drop_requests();
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 8; t++)
        if (tag_owner[p][t] >= 0) begin
          requests[tag_owner[p][t]].dropped = 1'b1;
          dropped_count++;
          tag_owner[p][t] = -1;
        end
      offered_id[p] = -1;
    end
    in_flight = 0;
    map_words.delete();
  endfunction

  initial begin
    req_valid = '0;
    req_data  = '0;
    rsp_ready = '1;
    for (int p = 0; p < 4; p++) begin
      offered_id[p] = -1;
      for (int t = 0; t < 8; t++)
        tag_owner[p][t] = -1;
    end
  end

  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      clk_edges_since_release = 0;
      if (in_flight > 0)
        drop_requests();
      req_valid <= '0;
    end else begin
      clk_edges_since_release++;

      // responses, then handshakes
      for (int p = 0; p < 4; p++)
        if (rsp_valid[p] === 1'b1 && rsp_ready[p])
          take_response(p);
      for (int p = 0; p < 4; p++)
        if (offered_id[p] >= 0 && req_ready[p] === 1'b1)
          accept(p);

      // next offers
      for (int p = 0; p < 4; p++)
        if (offered_id[p] < 0) begin
          int tag;
          tag = free_tag(p);
          if (first_cycle_armed && p == first_cycle_port && clk_edges_since_release == 2) begin
            first_cycle_armed = 1'b0;
            first_cycle_edge  = cycle;
            first_cycle_id    = add_request(p, 1'b0, 4'd1, 32'h0000_0102, 32'h0);
            offer(p, first_cycle_id, tag);
          end else if (traffic_on && tag >= 0 && random.chance(offer_percent))
            offer(p, new_traffic_request(p), tag);
          else begin
            req_valid[p] <= 1'b0;
            req_data[p]  <= {random.next(), random.next(), random.next()};
          end
        end
    end

    for (int p = 0; p < 4; p++)
      rsp_ready[p] <= random.chance(rsp_ready_percent);
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Values written since the last reset of the register file
  bit [31:0] register_values [bit [11:0]];
  int        clk_resets;
  bit        register_traffic_on;
  bit        register_traffic_running;
  int        register_mismatches;
  bit [31:0] last_hit_count;

  function automatic bit [31:0] expected_register(bit [11:0] address);
    if (register_values.exists(address))
      return register_values[address];
    if (address >= 12'h100 && address < 12'h200 && address[3:0] == 4'h4)
      return 32'h0000_0400;
    return 32'h0;
  endfunction

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    register_values[address] = data;
    u_axil.write(address, data);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    u_axil.read(address, data);
  endtask

  // A read of a register that the bench wrote, or that holds its reset
  // value. One cut by a clk reset is not judged.
  task automatic reg_check(bit [11:0] address, string when);
    bit [31:0] expected;
    bit [31:0] value;
    int        resets_before;
    expected      = expected_register(address);
    resets_before = clk_resets;
    reg_read(address, value);
    if (clk_resets != resets_before)
      return;
    if (value !== expected) begin
      register_mismatches++;
      fail($sformatf("%s: register %h reads %h, expected %h", when, address, value, expected));
    end
  endtask

  // CTRL and the four registers of each function
  task automatic check_registers(string when);
    int mismatches_before;
    mismatches_before = register_mismatches;
    reg_check(REG_CTRL, when);
    for (int f = 0; f < 16; f++) begin
      reg_check(reg_function_enable(f), when);
      reg_check(reg_quota(f), when);
      reg_check(reg_table_base(f), when);
      reg_check(reg_lpn_limit(f), when);
    end
    $display("CHECK: %s: CTRL and 64 registers of the functions read back, %0d differed", when,
             register_mismatches - mismatches_before);
  endtask

  // Status, events, counters and occupancy are judged by the comparison
  // with the reference, which sees their read data.
  task automatic read_status_registers();
    bit [31:0] value;
    reg_read(REG_STATUS, value);
    reg_read(REG_EVENT, value);
    reg_read(REG_AT_QUOTA, value);
    reg_read(REG_HIT_COUNT, value);
    reg_read(REG_MISS_COUNT, value);
    reg_read(REG_EVICT_COUNT, value);
    reg_read(REG_WRITEBACK_COUNT, value);
    for (int f = 0; f < 16; f++)
      reg_read(reg_occupancy(f), value);
  endtask

  task automatic register_traffic();
    bit [31:0] value;
    int        resets_before;
    int        f;
    register_traffic_running = 1'b1;
    while (register_traffic_on) begin
      wait_cycles(random.range(8, 40));
      if (!register_traffic_on)
        break;
      resets_before = clk_resets;
      case (random.range(0, 5))
        0: begin
          reg_read(REG_STATUS, value);
          if (clk_resets == resets_before &&
              (!value[STATUS_INIT_DONE] || int'(value[20:16]) != MSHR_ENTRIES || int'(value[12:8]) > MSHR_ENTRIES))
            fail($sformatf("STATUS reads %h", value));
        end
        1: begin
          reg_read(REG_HIT_COUNT, value);
          if (clk_resets == resets_before && value < last_hit_count)
            fail($sformatf("HIT_COUNT fell from %0d to %0d", last_hit_count, value));
          if (clk_resets == resets_before)
            last_hit_count = value;
        end
        2: begin
          f = random.range(8, 15);
          reg_write(reg_quota(f), 32'(random.range(64, 1024)));
        end
        3: reg_check(reg_quota(random.range(0, 15)), "register traffic");
        4: begin
          f = random.range(0, 3);
          case (random.range(0, 2))
            0: reg_check(reg_table_base(f), "register traffic");
            1: reg_check(reg_lpn_limit(f), "register traffic");
            default: reg_check(reg_function_enable(f), "register traffic");
          endcase
        end
        default: begin
          reg_read(reg_occupancy(random.range(0, 3)), value);
          if (clk_resets == resets_before && value > 1024)
            fail($sformatf("OCCUPANCY reads %0d", value));
        end
      endcase
    end
    register_traffic_running = 1'b0;
  endtask

  task automatic start_register_traffic();
    register_traffic_on = 1'b1;
    fork
      register_traffic();
    join_none
  endtask

  task automatic stop_register_traffic();
    register_traffic_on = 1'b0;
    while (register_traffic_running)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_ports_idle(longint limit, string when);
    longint start;
    start = cycle;
    while (in_flight > 0 && cycle - start < limit)
      @(posedge clk);
    if (in_flight > 0)
      fail($sformatf("%s: %0d requests still in flight after %0d cycles", when, in_flight, limit));
  endtask

  task automatic wait_init(string when);
    bit [31:0] status;
    int        polls;
    int        expected_entries;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (!status[STATUS_INIT_DONE] && polls < 200);
    if (!status[STATUS_INIT_DONE])
      fail($sformatf("%s: STATUS.INIT_DONE never rose", when));
    if (int'(status[20:16]) != MSHR_ENTRIES)
      fail($sformatf("STATUS.MSHR_COUNT reads %0d, the block was built with %0d", status[20:16], MSHR_ENTRIES));
    // A run meant for another entry count fails rather than test the wrong block
    if ($value$plusargs("mshr_entries=%d", expected_entries) && expected_entries != MSHR_ENTRIES)
      fail($sformatf("run asks for %0d MSHR entries, the block was built with %0d", expected_entries, MSHR_ENTRIES));
  endtask

  // Functions 0 to 3 carry the traffic, 4 GiB apart. The quotas of
  // functions 8 to 15 only hold values for the read-back.
  task automatic configure();
    for (int f = 0; f < 4; f++) begin
      reg_write(reg_table_base(f), 32'(f) << 20);
      reg_write(reg_lpn_limit(f), 32'h4000_0000);
      reg_write(reg_function_enable(f), 32'h1);
    end
    for (int f = 8; f < 16; f++)
      reg_write(reg_quota(f), 32'(100 + 37 * f));
    reg_write(REG_CTRL, 32'h1 << CTRL_ENABLE);
    // the enable reaches the clk side at the next pclk edge
    wait_cycles(4);
    cache_enabled = 1'b1;
  endtask

  task automatic power_up();
    #(clk_period_ns * 3.0 + 2.3);
    rst_n              = 1'b1;
    pt_rst_n           = 1'b1;
    reference_pt_rst_n = 1'b1;
    wait_init("power-up");
    configure();
  endtask

  task automatic end_checks();
    int dram_errors;
    traffic_on = 1'b0;
    wait_ports_idle(5000, "end of run");
    stop_register_traffic();
    check_registers("end of run");
    read_status_registers();
    repeat (8)
      @(posedge dclk);

    dram_errors = u_block.u_dram.errors + u_reference.u_dram.errors;
    if (dram_errors > 0)
      fail($sformatf("the DRAM models found %0d protocol errors", dram_errors));
    if (u_axil.errors > 0)
      fail($sformatf("the register port model found %0d errors", u_axil.errors));
    if (u_beats.errors > 0)
      fail($sformatf("the pass-through of the block failed %0d beat checks", u_beats.errors));
    if (u_reference_beats.errors > 0)
      fail($sformatf("the pass-through of the reference failed %0d beat checks", u_reference_beats.errors));
    if (u_beats.first_beats != u_beats.releases)
      fail($sformatf("%0d of %0d first beats after a pass-through reset left on time", u_beats.first_beats,
                     u_beats.releases));
    if (mismatch_cycles > 0)
      fail($sformatf("the block's outputs differed from the reference's in %0d clk cycles", mismatch_cycles));
    if (hits == 0 || fills == 0)
      fail($sformatf("traffic without both hits and fills: %0d hits, %0d fills", hits, fills));

    u_beats.report();
    u_reference_beats.report();
    $display("CHECK: %0d requests answered (%0d hits, %0d fills, %0d range errors), %0d dropped by a clk reset, longest %0d cycles",
             answered_count, hits, fills, range_errors, dropped_count, latency_worst);
    $display("CHECK: outputs against the reference: %0d cycles differed", mismatch_cycles);
  endtask

  // ==========================================================================
  // Test map_reset
  // ==========================================================================

  // rst_n falls between two dclk edges while a register transfer is in
  // progress and requests are in flight, and stays low for four clk
  // cycles. pt_rst_n stays high, so every beat must leave two cycles after
  // it was offered. In the first cycle after the reset a request is offered
  // on port 0 and held, and a register read is offered. The request must be
  // accepted in cycle 257 and the read in the first or second pclk cycle
  // (Map Cache Interface, section 6).
  int        pclk_edges_since_release;
  realtime   pclk_release_edge [5];
  realtime   arvalid_rise_time;

  always @(negedge rst_n)
    pclk_edges_since_release = 0;

  always @(posedge pclk)
    if (rst_n) begin
      pclk_edges_since_release++;
      if (pclk_edges_since_release < 5)
        pclk_release_edge[pclk_edges_since_release] = $realtime;
    end

  always @(posedge s_axil_arvalid)
    arvalid_rise_time = $realtime;

  task automatic run_map_reset();
    real       length_ns;
    int        delivered_before;
    int        delivered_during;
    longint    release_cycle;
    int        in_flight_at_fall;
    int        accepted_in;
    bit [31:0] value;
    realtime   taken;

    pt_force = 1'b1;
    power_up();
    reg_write(reg_quota(2), 32'd300);
    traffic_on = 1'b1;
    start_register_traffic();
    wait_cycles(800);

    // fall between dclk edges, with a register transfer under way and
    // nothing queued behind it
    for (int tries = 0; tries <= 2000; tries++) begin
      @(posedge dclk);
      #4.3;
      if (u_axil.active && u_axil.queue.size() == 0 && in_flight > 0)
        break;
      if (tries == 2000)
        fail("no register transfer and request were under way together in 2000 dclk cycles");
    end
    in_flight_at_fall = in_flight;
    delivered_before  = u_beats.delivered;
    traffic_on          = 1'b0;
    register_traffic_on = 1'b0;
    cache_enabled       = 1'b0;
    rst_n = 1'b0;
    clk_resets++;
    register_values.delete();
    last_hit_count = 0;
    length_ns = 4.0 * clk_period_ns + 1.3;
    $display("RUN: rst_n low at %0.2f ns for %0.2f ns, %0d requests in flight, a register transfer under way",
             $realtime, length_ns, in_flight_at_fall);
    #(length_ns);

    // the request waits at the second clk edge, the read before the
    // second pclk edge
    first_cycle_port  = 0;
    first_cycle_armed = 1'b1;
    rst_n = 1'b1;
    release_cycle = cycle;
    fork
      begin
        @(posedge pclk);
        #1.0;
        reg_read(reg_quota(2), value);
      end
      begin
        while ((first_cycle_id < 0 || requests[first_cycle_id].answered < 0) &&
               cycle - release_cycle < INIT_CYCLES + 100)
          @(posedge clk);
      end
      begin
        repeat (4)
          @(posedge dclk);
        delivered_during = u_beats.delivered - delivered_before;
      end
    join
    stop_register_traffic();
    $display("CHECK: %0d beats left on time from the fall of rst_n to the fourth dclk edge after its rise",
             delivered_during);
    if (delivered_during < 6)
      fail($sformatf("only %0d beats left during the map cache reset", delivered_during));

    // the request
    if (first_cycle_id < 0)
      fail("no request was offered in the first cycle after the reset");
    else if (requests[first_cycle_id].accepted < 0)
      fail($sformatf("the request offered in the first cycle after the reset was not accepted in %0d cycles",
                     INIT_CYCLES + 100));
    else begin
      accepted_in = int'(requests[first_cycle_id].accepted - first_cycle_edge - 1);
      $display("CHECK: the request offered in the first cycle after the reset was accepted in cycle %0d",
               accepted_in);
      if (accepted_in != INIT_CYCLES + 1)
        fail($sformatf("the request offered in the first cycle after the reset was accepted in cycle %0d, not %0d",
                       accepted_in, INIT_CYCLES + 1));
      if (requests[first_cycle_id].answered < 0)
        fail("the request offered in the first cycle after the reset was not answered");
    end

    // the register read
    taken = u_axil.ar_handshake_time;
    if (arvalid_rise_time != pclk_release_edge[2])
      fail($sformatf("bench: the read was offered at %0.2f ns, not at the second pclk edge, %0.2f ns",
                     arvalid_rise_time, pclk_release_edge[2]));
    else if (taken == pclk_release_edge[3] || taken == pclk_release_edge[4])
      $display("CHECK: the register read offered in the first pclk cycle was accepted in pclk cycle %0d",
               taken == pclk_release_edge[3] ? 1 : 2);
    else
      fail($sformatf("the register read offered in the first pclk cycle was accepted at %0.2f ns, not at %0.2f or %0.2f ns",
                     taken, pclk_release_edge[3], pclk_release_edge[4]));
    if (value !== 32'h0000_0400)
      fail($sformatf("QUOTA 2 read %h after the reset, expected its reset value 400", value));

    // traffic again
    wait_init("after the reset");
    configure();
    traffic_on = 1'b1;
    start_register_traffic();
    wait_cycles(1500);
    end_checks();
  endtask

  // ==========================================================================
  // Test pt_reset
  // ==========================================================================

  // pt_rst_n falls while requests, register transfers and beats are under
  // way, at several dclk phases and lengths. The block must answer every
  // request in the same cycle as the reference, whose pass-through is not
  // reset, and keep its registers. Beats are offered in every dclk cycle
  // around each reset, so that both stages are full when it falls and a
  // beat is offered in the first cycle after it.
  task automatic run_pt_reset();
    real phase [4]  = '{1.7, 4.3, 6.9, 9.2};
    real length [4] = '{23.5, 36.0, 58.2, 71.6};
    int  dropped_before;
    int  ignored_before;

`ifndef MC_TB_PT_RESET
    fail("the block has no pt_rst_n port in this build");
`endif
    pt_force         = 1'b1;
    pt_valid_percent = 70;
    power_up();
    traffic_on = 1'b1;
    start_register_traffic();
    pt_force = 1'b0;
    wait_cycles(1500);

    for (int pulse = 0; pulse < 4; pulse++) begin
      pt_force = 1'b1;
      wait_cycles(random.range(20, 60));

      // fall with a register transfer and DRAM reads under way
      for (int tries = 0; tries <= 2000; tries++) begin
        @(posedge dclk);
        #(phase[pulse]);
        if (u_axil.active && u_block.u_dram.reads_pending() > 0 && in_flight > 0)
          break;
        if (tries == 2000)
          fail("no register transfer, DRAM read and request were under way together in 2000 dclk cycles");
      end
      dropped_before = u_beats.dropped;
      ignored_before = u_beats.ignored;
      $display("RUN: pt_rst_n low at %0.2f ns for %0.1f ns, %0d requests in flight, %0d DRAM reads outstanding, a register transfer under way",
               $realtime, length[pulse], in_flight, u_block.u_dram.reads_pending());
      pt_rst_n = 1'b0;
      #(length[pulse]);
      pt_rst_n = 1'b1;
      repeat (6)
        @(posedge dclk);
      pt_force = 1'b0;
      if (u_beats.dropped - dropped_before == 0)
        fail($sformatf("bench: no beat was in the stages when reset %0d fell", pulse));
      if (u_beats.ignored - ignored_before == 0)
        fail($sformatf("bench: no beat was offered during reset %0d", pulse));
      $display("CHECK: reset %0d: %0d beats in the stages at the fall and %0d offered in reset, none of which may leave",
               pulse, u_beats.dropped - dropped_before, u_beats.ignored - ignored_before);
      check_registers($sformatf("after pass-through reset %0d", pulse));
      read_status_registers();
      wait_cycles(random.range(200, 400));
    end

    wait_cycles(500);
    if (u_beats.releases != 5)
      fail($sformatf("the pass-through left reset %0d times, expected 5", u_beats.releases));
    end_checks();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int seed;
    u_beats.name           = "block pass-through";
    u_reference_beats.name = "reference pass-through";
    u_block.u_dram.mshr_count     = MSHR_ENTRIES;
    u_reference.u_dram.mshr_count = MSHR_ENTRIES;
    u_block.u_dram.latency_min     = 8;
    u_block.u_dram.latency_max     = 40;
    u_reference.u_dram.latency_min = 8;
    u_reference.u_dram.latency_max = 40;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random      = new(64'(seed));
    beat_random = new(64'(seed) + 64'h3C1);
    $display("RUN: test %s, seed %0d, %0d MSHR entries", test_name, seed, MSHR_ENTRIES);

    case (test_name)
      "map_reset": run_map_reset();
      "pt_reset": run_pt_reset();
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
      limit = 100000;
    wait (rst_n === 1'b1);
    while (cycle < limit)
      @(posedge clk);
    fail($sformatf("watchdog: the run did not end in %0d cycles", limit));
    $display("BENCH FAIL (watchdog, %0d errors, first: %s)", errors, first_error);
    $finish;
  end

endmodule
