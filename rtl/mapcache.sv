// ============================================================================
// mapcache.sv
// Multi-tenant logical-to-physical map cache
// ============================================================================

module mapcache #(
  parameter int MSHR_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         pclk,
  input  logic         dclk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // FTL ports
  input  logic         ftl0_req_valid,
  output logic         ftl0_req_ready,
  input  logic [71:0]  ftl0_req_data,
  output logic         ftl0_rsp_valid,
  input  logic         ftl0_rsp_ready,
  output logic [39:0]  ftl0_rsp_data,
  input  logic         ftl1_req_valid,
  output logic         ftl1_req_ready,
  input  logic [71:0]  ftl1_req_data,
  output logic         ftl1_rsp_valid,
  input  logic         ftl1_rsp_ready,
  output logic [39:0]  ftl1_rsp_data,
  input  logic         ftl2_req_valid,
  output logic         ftl2_req_ready,
  input  logic [71:0]  ftl2_req_data,
  output logic         ftl2_rsp_valid,
  input  logic         ftl2_rsp_ready,
  output logic [39:0]  ftl2_rsp_data,
  input  logic         ftl3_req_valid,
  output logic         ftl3_req_ready,
  input  logic [71:0]  ftl3_req_data,
  output logic         ftl3_rsp_valid,
  input  logic         ftl3_rsp_ready,
  output logic [39:0]  ftl3_rsp_data,

  // AXI4 master
  output logic [4:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [63:0]  m_axi_wdata,
  output logic [7:0]   m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [4:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [4:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [4:0]   m_axi_rid,
  input  logic [63:0]  m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // AXI4-Lite slave
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // pass-through
  input  logic         pt_in_valid,
  input  logic [143:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [143:0] pt_out_data
);

  localparam int N = MSHR_ENTRIES;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic clk_rst_n;
  logic pclk_rst_n;
  logic dclk_rst_n;

  mc_reset u_reset (
    .clk        (clk),
    .pclk       (pclk),
    .dclk       (dclk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .clk_rst_n  (clk_rst_n),
    .pclk_rst_n (pclk_rst_n),
    .dclk_rst_n (dclk_rst_n)
  );

  assign scan_out = 8'd0;

  // ==========================================================================
  // Pass-through
  // ==========================================================================

  mc_passthru u_passthru (
    .dclk       (dclk),
    .dclk_rst_n (dclk_rst_n),
    .scan_en    (scan_en),
    .in_valid   (pt_in_valid),
    .in_data    (pt_in_data),
    .out_valid  (pt_out_valid),
    .out_data   (pt_out_data)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic         cache_enable;
  logic [15:0]  func_enable;
  logic [175:0] func_quota;
  logic [447:0] func_table_base;
  logic [511:0] func_lpn_limit;
  logic         flush_start;
  logic         inval_start;
  logic [3:0]   inval_function;
  logic         evict_start;
  logic [3:0]   evict_function;
  logic [6:0]   evict_set;
  logic         init_done;
  logic         flush_busy;
  logic         inval_busy;
  logic         evict_busy;
  logic [4:0]   mshr_busy;
  logic [175:0] occupancy;
  logic [15:0]  at_quota;
  logic         event_read_error;
  logic         event_write_error;
  logic         event_way_wait;
  logic         count_hit;
  logic         count_miss;
  logic         count_evict;
  logic         count_writeback;

  mc_regs #(
    .MSHR_ENTRIES (N)
  ) u_regs (
    .pclk              (pclk),
    .pclk_rst_n        (pclk_rst_n),
    .clk               (clk),
    .clk_rst_n         (clk_rst_n),
    .scan_en           (scan_en),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .cache_enable      (cache_enable),
    .func_enable       (func_enable),
    .func_quota        (func_quota),
    .func_table_base   (func_table_base),
    .func_lpn_limit    (func_lpn_limit),
    .flush_start       (flush_start),
    .inval_start       (inval_start),
    .inval_function    (inval_function),
    .evict_start       (evict_start),
    .evict_function    (evict_function),
    .evict_set         (evict_set),
    .init_done         (init_done),
    .flush_busy        (flush_busy),
    .inval_busy        (inval_busy),
    .evict_busy        (evict_busy),
    .mshr_busy         (mshr_busy),
    .occupancy         (occupancy),
    .at_quota          (at_quota),
    .event_read_error  (event_read_error),
    .event_write_error (event_write_error),
    .event_way_wait    (event_way_wait),
    .count_hit         (count_hit),
    .count_miss        (count_miss),
    .count_evict       (count_evict),
    .count_writeback   (count_writeback)
  );

  // ==========================================================================
  // FTL ports
  // ==========================================================================

  logic [3:0]   req_valid;
  logic [287:0] req_data;
  logic [3:0]   rsp_ready;
  logic [3:0]   rsp_valid;
  logic [159:0] rsp_data;
  logic [3:0]   grant;
  logic [3:0]   park_push;
  logic [71:0]  park_request;
  logic [3:0]   replay_pop;
  logic [287:0] replay_head;
  logic [3:0]   port_parked;
  logic [11:0]  parked_valid;
  logic [419:0] parked_line;
  logic [3:0]   hit_valid;
  logic [37:0]  hit_response;
  logic [3:0]   fill_response_valid;
  logic [37:0]  fill_response;
  logic [15:0]  in_flight;
  logic [27:0]  replay_head_set;

  assign req_valid = {ftl3_req_valid, ftl2_req_valid, ftl1_req_valid, ftl0_req_valid};
  assign req_data  = {ftl3_req_data, ftl2_req_data, ftl1_req_data, ftl0_req_data};
  assign rsp_ready = {ftl3_rsp_ready, ftl2_rsp_ready, ftl1_rsp_ready, ftl0_rsp_ready};

  assign {ftl3_req_ready, ftl2_req_ready, ftl1_req_ready, ftl0_req_ready} = grant;
  assign {ftl3_rsp_valid, ftl2_rsp_valid, ftl1_rsp_valid, ftl0_rsp_valid} = rsp_valid;
  assign {ftl3_rsp_data, ftl2_rsp_data, ftl1_rsp_data, ftl0_rsp_data}     = rsp_data;

  mc_port u_port0 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .req_valid     (req_valid[0]),
    .req_ready     (grant[0]),
    .rsp_valid     (rsp_valid[0]),
    .rsp_data      (rsp_data[39:0]),
    .rsp_ready     (rsp_ready[0]),
    .park_push     (park_push[0]),
    .park_request  (park_request),
    .replay_pop    (replay_pop[0]),
    .replay_head   (replay_head[71:0]),
    .parked        (port_parked[0]),
    .parked_valid  (parked_valid[2:0]),
    .parked_line   (parked_line[104:0]),
    .hit_valid     (hit_valid[0]),
    .hit_response  (hit_response),
    .fill_valid    (fill_response_valid[0]),
    .fill_response (fill_response),
    .in_flight     (in_flight[3:0])
  );

  mc_port u_port1 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .req_valid     (req_valid[1]),
    .req_ready     (grant[1]),
    .rsp_valid     (rsp_valid[1]),
    .rsp_data      (rsp_data[79:40]),
    .rsp_ready     (rsp_ready[1]),
    .park_push     (park_push[1]),
    .park_request  (park_request),
    .replay_pop    (replay_pop[1]),
    .replay_head   (replay_head[143:72]),
    .parked        (port_parked[1]),
    .parked_valid  (parked_valid[5:3]),
    .parked_line   (parked_line[209:105]),
    .hit_valid     (hit_valid[1]),
    .hit_response  (hit_response),
    .fill_valid    (fill_response_valid[1]),
    .fill_response (fill_response),
    .in_flight     (in_flight[7:4])
  );

  mc_port u_port2 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .req_valid     (req_valid[2]),
    .req_ready     (grant[2]),
    .rsp_valid     (rsp_valid[2]),
    .rsp_data      (rsp_data[119:80]),
    .rsp_ready     (rsp_ready[2]),
    .park_push     (park_push[2]),
    .park_request  (park_request),
    .replay_pop    (replay_pop[2]),
    .replay_head   (replay_head[215:144]),
    .parked        (port_parked[2]),
    .parked_valid  (parked_valid[8:6]),
    .parked_line   (parked_line[314:210]),
    .hit_valid     (hit_valid[2]),
    .hit_response  (hit_response),
    .fill_valid    (fill_response_valid[2]),
    .fill_response (fill_response),
    .in_flight     (in_flight[11:8])
  );

  mc_port u_port3 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .req_valid     (req_valid[3]),
    .req_ready     (grant[3]),
    .rsp_valid     (rsp_valid[3]),
    .rsp_data      (rsp_data[159:120]),
    .rsp_ready     (rsp_ready[3]),
    .park_push     (park_push[3]),
    .park_request  (park_request),
    .replay_pop    (replay_pop[3]),
    .replay_head   (replay_head[287:216]),
    .parked        (port_parked[3]),
    .parked_valid  (parked_valid[11:9]),
    .parked_line   (parked_line[419:315]),
    .hit_valid     (hit_valid[3]),
    .hit_response  (hit_response),
    .fill_valid    (fill_response_valid[3]),
    .fill_response (fill_response),
    .in_flight     (in_flight[15:12])
  );

  for (genvar p = 0; p < 4; p++) begin : g_head_set
    assign replay_head_set[7*p +: 7] = replay_head[72*p + 33 +: 7];
  end

  // ==========================================================================
  // Issue arbiter
  // ==========================================================================

  logic        init_busy;
  logic [7:0]  init_row;
  logic        issue_park;
  logic [1:0]  issue_park_port;
  logic        issue_replay_done;
  logic        issue_replay_repark;
  logic        issue_retire;
  logic        issue_reserve_release;
  logic        issue_install_pass;
  logic        staging_busy;
  logic        install_request;
  logic [4:0]  install_index;
  logic        install_error;
  logic [3:0]  install_function;
  logic [30:0] install_line;
  logic [2:0]  install_way;
  logic        install_way_valid;
  logic        install_grant;
  logic        retry_request;
  logic [4:0]  retry_index;
  logic [3:0]  retry_function;
  logic [30:0] retry_line;
  logic        retry_grant;
  logic        step_request;
  logic        step_flush;
  logic        step_evict;
  logic [6:0]  step_set;
  logic [2:0]  step_way;
  logic [3:0]  step_function;
  logic        step_grant;
  logic [2:0]  wb_free_count;
  logic        slot_valid;
  logic [6:0]  slot_kind;
  logic [1:0]  slot_port;
  logic [4:0]  slot_index;
  logic [6:0]  slot_set;
  logic [2:0]  slot_way;
  logic        slot_way_valid;
  logic [3:0]  slot_function;
  logic [30:0] slot_line;

  mc_issue u_issue (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .req_valid         (req_valid),
    .in_flight         (in_flight),
    .port_parked       (port_parked),
    .replay_head_set   (replay_head_set),
    .grant             (grant),
    .init_busy         (init_busy),
    .park              (issue_park),
    .park_port         (issue_park_port),
    .replay_done       (issue_replay_done),
    .replay_repark     (issue_replay_repark),
    .retire            (issue_retire),
    .reserve_release   (issue_reserve_release),
    .install_pass      (issue_install_pass),
    .staging_busy      (staging_busy),
    .install_request   (install_request),
    .install_index     (install_index),
    .install_error     (install_error),
    .install_function  (install_function),
    .install_line      (install_line),
    .install_way       (install_way),
    .install_way_valid (install_way_valid),
    .install_grant     (install_grant),
    .retry_request     (retry_request),
    .retry_index       (retry_index),
    .retry_function    (retry_function),
    .retry_line        (retry_line),
    .retry_grant       (retry_grant),
    .step_request      (step_request),
    .step_flush        (step_flush),
    .step_evict        (step_evict),
    .step_set          (step_set),
    .step_way          (step_way),
    .step_function     (step_function),
    .step_grant        (step_grant),
    .wb_free_count     (wb_free_count),
    .slot_valid        (slot_valid),
    .slot_kind         (slot_kind),
    .slot_port         (slot_port),
    .slot_index        (slot_index),
    .slot_set          (slot_set),
    .slot_way          (slot_way),
    .slot_way_valid    (slot_way_valid),
    .slot_function     (slot_function),
    .slot_line         (slot_line)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [3:0]   tag_p0_enable;
  logic [3:0]   tag_p0_write;
  logic [7:0]   tag_p0_addr;
  logic [31:0]  tag_p0_wdata;
  logic [127:0] tag_p0_rdata;
  logic         tag_p1_enable;
  logic [7:0]   tag_p1_addr;
  logic [127:0] tag_p1_rdata;
  logic         age_p0_enable;
  logic [7:0]   age_p0_addr;
  logic [31:0]  age_p0_wdata;
  logic [31:0]  age_p0_rdata;
  logic         age_p1_enable;
  logic [7:0]   age_p1_addr;
  logic [31:0]  age_p1_rdata;
  logic [3:0]   ent_p0_enable;
  logic [8:0]   ent_p0_addr;
  logic [31:0]  ent_p0_wdata_even;
  logic [31:0]  ent_p0_wdata_odd;
  logic [127:0] ent_p0_rdata;
  logic [3:0]   ent_p1_enable;
  logic [8:0]   ent_p1_addr;
  logic [127:0] ent_p1_rdata;

  mc_sram_256x32 u_tag0 (
    .clk       (clk),
    .p0_enable (tag_p0_enable[0]),
    .p0_write  (tag_p0_write[0]),
    .p0_addr   (tag_p0_addr),
    .p0_wdata  (tag_p0_wdata),
    .p0_rdata  (tag_p0_rdata[31:0]),
    .p1_enable (tag_p1_enable),
    .p1_addr   (tag_p1_addr),
    .p1_rdata  (tag_p1_rdata[31:0])
  );

  mc_sram_256x32 u_tag1 (
    .clk       (clk),
    .p0_enable (tag_p0_enable[1]),
    .p0_write  (tag_p0_write[1]),
    .p0_addr   (tag_p0_addr),
    .p0_wdata  (tag_p0_wdata),
    .p0_rdata  (tag_p0_rdata[63:32]),
    .p1_enable (tag_p1_enable),
    .p1_addr   (tag_p1_addr),
    .p1_rdata  (tag_p1_rdata[63:32])
  );

  mc_sram_256x32 u_tag2 (
    .clk       (clk),
    .p0_enable (tag_p0_enable[2]),
    .p0_write  (tag_p0_write[2]),
    .p0_addr   (tag_p0_addr),
    .p0_wdata  (tag_p0_wdata),
    .p0_rdata  (tag_p0_rdata[95:64]),
    .p1_enable (tag_p1_enable),
    .p1_addr   (tag_p1_addr),
    .p1_rdata  (tag_p1_rdata[95:64])
  );

  mc_sram_256x32 u_tag3 (
    .clk       (clk),
    .p0_enable (tag_p0_enable[3]),
    .p0_write  (tag_p0_write[3]),
    .p0_addr   (tag_p0_addr),
    .p0_wdata  (tag_p0_wdata),
    .p0_rdata  (tag_p0_rdata[127:96]),
    .p1_enable (tag_p1_enable),
    .p1_addr   (tag_p1_addr),
    .p1_rdata  (tag_p1_rdata[127:96])
  );

  mc_sram_256x32 u_age (
    .clk       (clk),
    .p0_enable (age_p0_enable),
    .p0_write  (age_p0_enable),
    .p0_addr   (age_p0_addr),
    .p0_wdata  (age_p0_wdata),
    .p0_rdata  (age_p0_rdata),
    .p1_enable (age_p1_enable),
    .p1_addr   (age_p1_addr),
    .p1_rdata  (age_p1_rdata)
  );

  // entry bank b holds way[2] = b[1] and LPN[0] = b[0]
  mc_sram_512x32 u_ent0 (
    .clk       (clk),
    .p0_enable (ent_p0_enable[0]),
    .p0_write  (ent_p0_enable[0]),
    .p0_addr   (ent_p0_addr),
    .p0_wdata  (ent_p0_wdata_even),
    .p0_rdata  (ent_p0_rdata[31:0]),
    .p1_enable (ent_p1_enable[0]),
    .p1_addr   (ent_p1_addr),
    .p1_rdata  (ent_p1_rdata[31:0])
  );

  mc_sram_512x32 u_ent1 (
    .clk       (clk),
    .p0_enable (ent_p0_enable[1]),
    .p0_write  (ent_p0_enable[1]),
    .p0_addr   (ent_p0_addr),
    .p0_wdata  (ent_p0_wdata_odd),
    .p0_rdata  (ent_p0_rdata[63:32]),
    .p1_enable (ent_p1_enable[1]),
    .p1_addr   (ent_p1_addr),
    .p1_rdata  (ent_p1_rdata[63:32])
  );

  mc_sram_512x32 u_ent2 (
    .clk       (clk),
    .p0_enable (ent_p0_enable[2]),
    .p0_write  (ent_p0_enable[2]),
    .p0_addr   (ent_p0_addr),
    .p0_wdata  (ent_p0_wdata_even),
    .p0_rdata  (ent_p0_rdata[95:64]),
    .p1_enable (ent_p1_enable[2]),
    .p1_addr   (ent_p1_addr),
    .p1_rdata  (ent_p1_rdata[95:64])
  );

  mc_sram_512x32 u_ent3 (
    .clk       (clk),
    .p0_enable (ent_p0_enable[3]),
    .p0_write  (ent_p0_enable[3]),
    .p0_addr   (ent_p0_addr),
    .p0_wdata  (ent_p0_wdata_odd),
    .p0_rdata  (ent_p0_rdata[127:96]),
    .p1_enable (ent_p1_enable[3]),
    .p1_addr   (ent_p1_addr),
    .p1_rdata  (ent_p1_rdata[127:96])
  );

  // ==========================================================================
  // Lookup pipeline
  // ==========================================================================

  logic [3:0]   mshr_r_function;
  logic [30:0]  mshr_r_line;
  logic [N-1:0] mshr_r_match;
  logic [6:0]   mshr_c_set;
  logic [4:0]   mshr_c_index;
  logic [7:0]   mshr_c_pending;
  logic [N-1:0] mshr_entry_valid;
  logic [N-1:0] mshr_entry_full;
  logic         mshr_free_any;
  logic [4:0]   mshr_free_index;
  logic [155:0] mshr_c_slot_data;
  logic [3:0]   mshr_c_slot_valid;
  logic [63:0]  mshr_c_fill_data;
  logic         mshr_c_waiting;
  logic         mshr_allocate;
  logic [3:0]   mshr_alloc_function;
  logic [30:0]  mshr_alloc_line;
  logic [7:0]   mshr_alloc_way;
  logic [3:0]   mshr_alloc_wb_wait;
  logic         mshr_merge;
  logic [4:0]   mshr_merge_index;
  logic [38:0]  mshr_slot_in;
  logic         mshr_retry_done;
  logic [7:0]   mshr_retry_way;
  logic         mshr_retire;
  logic         mshr_set_event;
  logic [6:0]   mshr_event_set;
  logic [7:0]   victim_way_valid;
  logic [31:0]  victim_way_owner;
  logic [23:0]  victim_way_rank;
  logic [7:0]   victim_way_pending;
  logic [3:0]   victim_function;
  logic         victim_allocate;
  logic         victim_install;
  logic         victim_restore;
  logic [7:0]   victim_held_way;
  logic         victim_release;
  logic [7:0]   victim_chosen_way;
  logic         victim_quota_evict;
  logic         mshr_c_quota_evict;
  logic [3:0]   wb_c_function;
  logic [30:0]  wb_c_line;
  logic [3:0]   wb_c_match;
  logic [7:0]   wb_c_flush_pending;
  logic [1:0]   wb_free_index;
  logic         wb_allocate;
  logic         wb_flush;
  logic [3:0]   wb_function;
  logic [30:0]  wb_line;
  logic [2:0]   wb_way;
  logic         wb_data_valid;
  logic [1:0]   wb_data_index;
  logic [63:0]  wb_data;

  mc_lookup #(
    .MSHR_ENTRIES (N)
  ) u_lookup (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .cache_enable        (cache_enable),
    .func_enable         (func_enable),
    .func_lpn_limit      (func_lpn_limit),
    .port_grant          (grant),
    .port_valid          (req_valid),
    .port_request        (req_data),
    .replay_head         (replay_head),
    .slot_valid          (slot_valid),
    .slot_kind           (slot_kind),
    .slot_port           (slot_port),
    .slot_index          (slot_index),
    .slot_set            (slot_set),
    .slot_way            (slot_way),
    .slot_way_valid      (slot_way_valid),
    .slot_function       (slot_function),
    .slot_line           (slot_line),
    .init_busy           (init_busy),
    .init_row            (init_row),
    .tag_p0_enable       (tag_p0_enable),
    .tag_p0_write        (tag_p0_write),
    .tag_p0_addr         (tag_p0_addr),
    .tag_p0_wdata        (tag_p0_wdata),
    .tag_p0_rdata        (tag_p0_rdata),
    .tag_p1_enable       (tag_p1_enable),
    .tag_p1_addr         (tag_p1_addr),
    .tag_p1_rdata        (tag_p1_rdata),
    .age_p0_enable       (age_p0_enable),
    .age_p0_addr         (age_p0_addr),
    .age_p0_wdata        (age_p0_wdata),
    .age_p1_enable       (age_p1_enable),
    .age_p1_addr         (age_p1_addr),
    .age_p1_rdata        (age_p1_rdata),
    .ent_p0_enable       (ent_p0_enable),
    .ent_p0_addr         (ent_p0_addr),
    .ent_p0_wdata_even   (ent_p0_wdata_even),
    .ent_p0_wdata_odd    (ent_p0_wdata_odd),
    .ent_p1_enable       (ent_p1_enable),
    .ent_p1_addr         (ent_p1_addr),
    .ent_p1_rdata        (ent_p1_rdata),
    .mshr_r_function     (mshr_r_function),
    .mshr_r_line         (mshr_r_line),
    .mshr_r_match        (mshr_r_match),
    .mshr_c_set          (mshr_c_set),
    .mshr_c_index        (mshr_c_index),
    .mshr_c_pending      (mshr_c_pending),
    .mshr_entry_valid    (mshr_entry_valid),
    .mshr_entry_full     (mshr_entry_full),
    .mshr_free_any       (mshr_free_any),
    .mshr_free_index     (mshr_free_index),
    .mshr_c_slot_data    (mshr_c_slot_data),
    .mshr_c_slot_valid   (mshr_c_slot_valid),
    .mshr_c_fill_data    (mshr_c_fill_data),
    .mshr_c_waiting      (mshr_c_waiting),
    .mshr_allocate       (mshr_allocate),
    .mshr_alloc_function (mshr_alloc_function),
    .mshr_alloc_line     (mshr_alloc_line),
    .mshr_alloc_way      (mshr_alloc_way),
    .mshr_alloc_wb_wait  (mshr_alloc_wb_wait),
    .mshr_merge          (mshr_merge),
    .mshr_merge_index    (mshr_merge_index),
    .mshr_slot_in        (mshr_slot_in),
    .mshr_retry_done     (mshr_retry_done),
    .mshr_retry_way      (mshr_retry_way),
    .mshr_retire         (mshr_retire),
    .mshr_set_event      (mshr_set_event),
    .mshr_event_set      (mshr_event_set),
    .victim_way_valid    (victim_way_valid),
    .victim_way_owner    (victim_way_owner),
    .victim_way_rank     (victim_way_rank),
    .victim_way_pending  (victim_way_pending),
    .victim_function     (victim_function),
    .victim_allocate     (victim_allocate),
    .victim_install      (victim_install),
    .victim_restore      (victim_restore),
    .victim_held_way     (victim_held_way),
    .victim_release      (victim_release),
    .victim_chosen_way   (victim_chosen_way),
    .parked_valid        (parked_valid),
    .parked_line         (parked_line),
    .park_push           (park_push),
    .park_request        (park_request),
    .replay_pop          (replay_pop),
    .hit_valid           (hit_valid),
    .hit_response        (hit_response),
    .fill_response_valid (fill_response_valid),
    .fill_response       (fill_response),
    .issue_park          (issue_park),
    .issue_park_port     (issue_park_port),
    .issue_replay_done   (issue_replay_done),
    .issue_replay_repark (issue_replay_repark),
    .issue_retire        (issue_retire),
    .issue_reserve_release (issue_reserve_release),
    .issue_install_pass  (issue_install_pass),
    .staging_busy        (staging_busy),
    .wb_c_function       (wb_c_function),
    .wb_c_line           (wb_c_line),
    .wb_c_match          (wb_c_match),
    .wb_c_flush_pending  (wb_c_flush_pending),
    .wb_free_index       (wb_free_index),
    .wb_allocate         (wb_allocate),
    .wb_flush            (wb_flush),
    .wb_function         (wb_function),
    .wb_line             (wb_line),
    .wb_way              (wb_way),
    .wb_data_valid       (wb_data_valid),
    .wb_data_index       (wb_data_index),
    .wb_data             (wb_data),
    .count_hit           (count_hit),
    .count_miss          (count_miss)
  );

  // ==========================================================================
  // Victim choice
  // ==========================================================================

  mc_victim u_victim (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .c_way_valid    (victim_way_valid),
    .c_way_owner    (victim_way_owner),
    .c_way_rank     (victim_way_rank),
    .c_way_pending  (victim_way_pending),
    .c_function     (victim_function),
    .c_allocate     (victim_allocate),
    .c_install      (victim_install),
    .c_restore      (victim_restore),
    .c_held_way     (victim_held_way),
    .c_release      (victim_release),
    .c_quota_evict  (mshr_c_quota_evict),
    .func_quota     (func_quota),
    .chosen_way     (victim_chosen_way),
    .quota_evict    (victim_quota_evict),
    .evict          (count_evict),
    .occupancy      (occupancy),
    .at_quota_flags (at_quota)
  );

  // ==========================================================================
  // Miss tracking
  // ==========================================================================

  logic [3:0]   held_function;
  logic         function_held;
  logic [N-1:0] read_wanted;
  logic [4:0]   read_index;
  logic [4:0]   read_pick_index;
  logic [3:0]   read_function;
  logic [30:0]  read_line;
  logic         read_sent;
  logic         fill_valid;
  logic [4:0]   fill_id;
  logic [63:0]  fill_data;
  logic         fill_error;
  logic         wb_done;
  logic [1:0]   wb_done_index;
  logic [6:0]   wb_done_set;

  mc_mshr #(
    .MSHR_ENTRIES (N)
  ) u_mshr (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .r_function        (mshr_r_function),
    .r_line            (mshr_r_line),
    .r_match           (mshr_r_match),
    .c_set             (mshr_c_set),
    .c_index           (mshr_c_index),
    .c_pending         (mshr_c_pending),
    .entry_valid       (mshr_entry_valid),
    .entry_full        (mshr_entry_full),
    .free_any          (mshr_free_any),
    .free_index        (mshr_free_index),
    .c_slot_data       (mshr_c_slot_data),
    .c_slot_valid      (mshr_c_slot_valid),
    .c_fill_data       (mshr_c_fill_data),
    .c_waiting         (mshr_c_waiting),
    .c_allocate        (mshr_allocate),
    .c_alloc_function  (mshr_alloc_function),
    .c_alloc_line      (mshr_alloc_line),
    .c_alloc_way       (mshr_alloc_way),
    .c_alloc_wb_wait   (mshr_alloc_wb_wait),
    .c_quota_evict_in  (victim_quota_evict),
    .c_quota_evict     (mshr_c_quota_evict),
    .c_merge           (mshr_merge),
    .c_merge_index     (mshr_merge_index),
    .c_slot_in         (mshr_slot_in),
    .c_retry_done      (mshr_retry_done),
    .c_retry_way       (mshr_retry_way),
    .c_retire          (mshr_retire),
    .c_set_event       (mshr_set_event),
    .c_event_set       (mshr_event_set),
    .install_request   (install_request),
    .install_index     (install_index),
    .install_error     (install_error),
    .install_function  (install_function),
    .install_line      (install_line),
    .install_way       (install_way),
    .install_way_valid (install_way_valid),
    .install_grant     (install_grant),
    .retry_request     (retry_request),
    .retry_index       (retry_index),
    .retry_function    (retry_function),
    .retry_line        (retry_line),
    .retry_grant       (retry_grant),
    .read_wanted       (read_wanted),
    .read_index        (read_index),
    .read_function     (read_function),
    .read_line         (read_line),
    .read_sent         (read_sent),
    .read_pick_index   (read_pick_index),
    .fill_valid        (fill_valid),
    .fill_id           (fill_id),
    .fill_data         (fill_data),
    .fill_error        (fill_error),
    .wb_done           (wb_done),
    .wb_done_index     (wb_done_index),
    .wb_done_set       (wb_done_set),
    .held_function     (held_function),
    .function_held     (function_held),
    .busy_count        (mshr_busy),
    .way_wait_event    (event_way_wait)
  );

  // ==========================================================================
  // Fill and writeback
  // ==========================================================================

  mc_fill #(
    .MSHR_ENTRIES (N)
  ) u_fill (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .func_table_base   (func_table_base),
    .func_enable       (func_enable),
    .flush_start       (flush_start),
    .inval_start       (inval_start),
    .inval_function    (inval_function),
    .evict_start       (evict_start),
    .evict_function    (evict_function),
    .evict_set         (evict_set),
    .init_busy         (init_busy),
    .init_row          (init_row),
    .init_done         (init_done),
    .flush_busy        (flush_busy),
    .inval_busy        (inval_busy),
    .evict_busy        (evict_busy),
    .step_request      (step_request),
    .step_flush        (step_flush),
    .step_evict        (step_evict),
    .step_set          (step_set),
    .step_way          (step_way),
    .step_function     (step_function),
    .step_grant        (step_grant),
    .held_function     (held_function),
    .function_held     (function_held),
    .read_wanted       (read_wanted),
    .read_index        (read_index),
    .read_pick_index   (read_pick_index),
    .read_function     (read_function),
    .read_line         (read_line),
    .read_sent         (read_sent),
    .fill_valid        (fill_valid),
    .fill_id           (fill_id),
    .fill_data         (fill_data),
    .fill_error        (fill_error),
    .wb_done           (wb_done),
    .wb_done_index     (wb_done_index),
    .wb_done_set       (wb_done_set),
    .c_function        (wb_c_function),
    .c_line            (wb_c_line),
    .c_match           (wb_c_match),
    .c_flush_pending   (wb_c_flush_pending),
    .free_index        (wb_free_index),
    .free_count        (wb_free_count),
    .wb_allocate       (wb_allocate),
    .wb_flush          (wb_flush),
    .wb_function       (wb_function),
    .wb_line           (wb_line),
    .wb_way            (wb_way),
    .wb_data_valid     (wb_data_valid),
    .wb_data_index     (wb_data_index),
    .wb_data           (wb_data),
    .m_axi_awid        (m_axi_awid),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_bid         (m_axi_bid),
    .m_axi_bresp       (m_axi_bresp),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .event_read_error  (event_read_error),
    .event_write_error (event_write_error),
    .count_writeback   (count_writeback)
  );

  // fixed AXI4 attributes: single 8-byte beats
  assign m_axi_awlen   = 8'd0;
  assign m_axi_awsize  = 3'd3;
  assign m_axi_awburst = 2'd1;
  assign m_axi_wstrb   = 8'hFF;
  assign m_axi_wlast   = 1'b1;
  assign m_axi_arlen   = 8'd0;
  assign m_axi_arsize  = 3'd3;
  assign m_axi_arburst = 2'd1;

endmodule
