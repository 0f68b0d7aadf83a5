// ============================================================================
// mc_regs.sv
// Register port, register file, events and counters
// ============================================================================

module mc_regs #(
  parameter int MSHR_ENTRIES = 16
) (
  input  logic         pclk,
  input  logic         pclk_rst_n,
  input  logic         clk,
  input  logic         clk_rst_n,
  input  logic         scan_en,

  // Byte lanes and byte offsets are ignored because every access is a word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   s_axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  output logic         cache_enable,
  output logic [15:0]  func_enable,
  output logic [175:0] func_quota,
  output logic [447:0] func_table_base,
  output logic [511:0] func_lpn_limit,

  output logic         flush_start,
  output logic         inval_start,
  output logic [3:0]   inval_function,
  output logic         evict_start,
  output logic [3:0]   evict_function,
  output logic [6:0]   evict_set,

  input  logic         init_done,
  input  logic         flush_busy,
  input  logic         inval_busy,
  input  logic         evict_busy,
  input  logic [4:0]   mshr_busy,
  input  logic [175:0] occupancy,
  input  logic [15:0]  at_quota,
  input  logic         event_read_error,
  input  logic         event_write_error,
  input  logic         event_way_wait,
  input  logic         count_hit,
  input  logic         count_miss,
  input  logic         count_evict,
  input  logic         count_writeback
);

  // Word addresses
  localparam logic [9:0] ADDR_CTRL      = 10'h000;
  localparam logic [9:0] ADDR_STATUS    = 10'h001;
  localparam logic [9:0] ADDR_EVENT     = 10'h002;
  localparam logic [9:0] ADDR_AT_QUOTA  = 10'h003;
  localparam logic [9:0] ADDR_HIT       = 10'h004;
  localparam logic [9:0] ADDR_MISS      = 10'h005;
  localparam logic [9:0] ADDR_EVICT     = 10'h006;
  localparam logic [9:0] ADDR_WRITEBACK = 10'h007;

  localparam logic [3:0] FUNCTION_PAGE  = 4'h1;
  localparam logic [5:0] OCCUPANCY_PAGE = 6'h08;

  localparam logic [10:0] QUOTA_RESET = 11'd1024;

  // Gates of reset banks stay open during reset. A simulation whose reset
  // never falls (asserted from time 0, flops starting at 0) would otherwise
  // never load the reset values behind a closed gate.
  logic pclk_in_reset;
  logic clk_in_reset;

  assign pclk_in_reset = ~pclk_rst_n;
  assign clk_in_reset  = ~clk_rst_n;

  // --------------------------------------------------------------------------
  // Write channel (pclk)
  // --------------------------------------------------------------------------

  logic        write_address_valid;
  logic [9:0]  write_address;
  logic        write_data_valid;
  logic [31:0] write_data;
  logic        write_data_clk;
  logic        write_enable;

  assign s_axil_awready = pclk_rst_n & ~write_address_valid & ~s_axil_bvalid;
  assign s_axil_wready  = pclk_rst_n & ~write_data_valid & ~s_axil_bvalid;
  assign s_axil_bresp   = 2'b00;

  // A write takes effect once both its address and its data are held
  assign write_enable = write_address_valid & write_data_valid;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      write_address_valid <= 1'b0;
      write_data_valid    <= 1'b0;
      s_axil_bvalid       <= 1'b0;
    end else begin
      if (s_axil_awvalid && s_axil_awready)
        write_address_valid <= 1'b1;
      else if (write_enable)
        write_address_valid <= 1'b0;

      if (s_axil_wvalid && s_axil_wready)
        write_data_valid <= 1'b1;
      else if (write_enable)
        write_data_valid <= 1'b0;

      if (write_enable)
        s_axil_bvalid <= 1'b1;
      else if (s_axil_bready)
        s_axil_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (s_axil_awvalid && s_axil_awready)
      write_address <= s_axil_awaddr[11:2];
  end

  mc_clock_gate u_write_data_gate (
    .clk       (pclk),
    .enable    (s_axil_wvalid & s_axil_wready),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= s_axil_wdata;
  end

  // --------------------------------------------------------------------------
  // Control register (pclk)
  // --------------------------------------------------------------------------

  logic [3:0] control_inval_function;
  logic [6:0] control_evict_set;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      cache_enable           <= 1'b0;
      control_inval_function <= 4'd0;
      control_evict_set      <= 7'd0;
    end else if (write_enable && write_address == ADDR_CTRL) begin
      cache_enable           <= write_data[0];
      control_inval_function <= write_data[7:4];
      control_evict_set      <= write_data[14:8];
    end
  end

  // --------------------------------------------------------------------------
  // Function registers (pclk)
  // --------------------------------------------------------------------------

  for (genvar f = 0; f < 16; f++) begin : g_function
    logic        function_clk;
    logic        function_write;
    logic        enable_bit;
    logic [10:0] quota;
    logic [27:0] table_base;
    logic [31:0] lpn_limit;

    assign function_write = write_enable
                          && write_address[9:6] == FUNCTION_PAGE
                          && write_address[5:2] == 4'(f);

    mc_clock_gate u_gate (
      .clk       (pclk),
      .enable    (function_write | pclk_in_reset),
      .scan_en   (scan_en),
      .gated_clk (function_clk)
    );

    always_ff @(posedge function_clk or negedge pclk_rst_n) begin
      if (!pclk_rst_n) begin
        enable_bit <= 1'b0;
        quota      <= QUOTA_RESET;
        table_base <= 28'd0;
        lpn_limit  <= 32'd0;
      end else begin
        case (write_address[1:0])
          2'd0:    enable_bit <= write_data[0];
          2'd1:    quota      <= write_data[10:0];
          2'd2:    table_base <= write_data[27:0];
          default: lpn_limit  <= write_data;
        endcase
      end
    end

    assign func_enable[f]               = enable_bit;
    assign func_quota[11*f +: 11]       = quota;
    assign func_table_base[28*f +: 28]  = table_base;
    assign func_lpn_limit[32*f +: 32]   = lpn_limit;
  end

  // --------------------------------------------------------------------------
  // Write strobes on clk
  // --------------------------------------------------------------------------

  // A write is held for one pclk cycle, which clk samples twice. Commands and
  // the event clear act on the first sample only, so that an event set at the
  // second clk edge is kept.
  logic write_seen;
  logic write_first;
  logic control_write_first;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n)
      write_seen <= 1'b0;
    else
      write_seen <= write_enable;
  end

  assign write_first         = write_enable & ~write_seen;
  assign control_write_first = write_first && write_address == ADDR_CTRL;

  (* keep *) logic event_select;
  (* keep *) logic event_clear_pulse;

  assign event_select      = write_enable && write_address == ADDR_EVENT;
  assign event_clear_pulse = event_select & ~write_seen;

  // --------------------------------------------------------------------------
  // Commands (clk)
  // --------------------------------------------------------------------------

  // The invalidated function and the evicted set are held on clk for the
  // whole walk, so that a later CTRL write cannot change them
  logic flush_accept;
  logic inval_accept;
  logic evict_accept;

  assign flush_accept = control_write_first & write_data[1] & ~flush_busy;
  assign inval_accept = control_write_first & write_data[2] & ~inval_busy
                      & ~func_enable[write_data[7:4]];
  assign evict_accept = control_write_first & write_data[3] & ~evict_busy;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      flush_start    <= 1'b0;
      inval_start    <= 1'b0;
      inval_function <= 4'd0;
      evict_start    <= 1'b0;
      evict_function <= 4'd0;
      evict_set      <= 7'd0;
    end else begin
      flush_start <= flush_accept;
      inval_start <= inval_accept;
      evict_start <= evict_accept;
      if (inval_accept)
        inval_function <= write_data[7:4];
      if (evict_accept) begin
        evict_function <= write_data[7:4];
        evict_set      <= write_data[14:8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Events (clk)
  // --------------------------------------------------------------------------

  logic [2:0] event_bits;
  logic [2:0] event_set;
  logic [2:0] event_clear;

  // Bit 3 is reserved for the A1 event and reads 0. It is driven from a tie
  // cell, because synthesis drops the name of a kept wire that is a constant.
  (* keep *) wire event_reserved;

  /* verilator lint_off PINCONNECTEMPTY */
  sky130_fd_sc_hd__conb_1 u_event_reserved_tie (
    .HI (),
    .LO (event_reserved)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign event_set   = {event_way_wait, event_write_error, event_read_error};
  assign event_clear = {3{event_clear_pulse}} & write_data[2:0];

  // Set wins over clear
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n)
      event_bits <= 3'd0;
    else
      event_bits <= event_set | (event_bits & ~event_clear);
  end

  // --------------------------------------------------------------------------
  // Counters (clk)
  // --------------------------------------------------------------------------

  logic [3:0]  count_pulse;
  logic [31:0] count_value [4];

  assign count_pulse = {count_writeback, count_evict, count_miss, count_hit};

  for (genvar i = 0; i < 4; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    mc_clock_gate u_gate (
      .clk       (clk),
      .enable    (count_pulse[i] | clk_in_reset),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge clk_rst_n) begin
      if (!clk_rst_n)
        value <= 32'd0;
      else
        value <= value + 32'd1;
    end

    assign count_value[i] = value;
  end

  // --------------------------------------------------------------------------
  // Read channel (pclk)
  // --------------------------------------------------------------------------

  logic [9:0]  read_address;
  logic [31:0] read_value;
  logic        read_accept;
  logic        read_data_clk;

  assign read_address   = s_axil_araddr[11:2];
  assign read_accept    = s_axil_arvalid & s_axil_arready;
  assign s_axil_arready = pclk_rst_n & ~s_axil_rvalid;
  assign s_axil_rresp   = 2'b00;

  // Status, events and counters are clk flops read directly. pclk is clk
  // divided by two with aligned rising edges, so these are timed paths.
  always_comb begin
    read_value = 32'd0;
    if (read_address[9:6] == FUNCTION_PAGE) begin
      case (read_address[1:0])
        2'd0:    read_value[0]     = func_enable[read_address[5:2]];
        2'd1:    read_value[10:0]  = func_quota[11*read_address[5:2] +: 11];
        2'd2:    read_value[27:0]  = func_table_base[28*read_address[5:2] +: 28];
        default: read_value        = func_lpn_limit[32*read_address[5:2] +: 32];
      endcase
    end else if (read_address[9:4] == OCCUPANCY_PAGE) begin
      read_value[10:0] = occupancy[11*read_address[3:0] +: 11];
    end else begin
      case (read_address)
        ADDR_CTRL:      read_value = {17'd0, control_evict_set, control_inval_function, 3'd0, cache_enable};
        ADDR_STATUS:    read_value = {11'd0, 5'(MSHR_ENTRIES), 3'd0, mshr_busy,
                                      4'd0, evict_busy, inval_busy, flush_busy, init_done};
        ADDR_EVENT:     read_value = {28'd0, event_reserved, event_bits};
        ADDR_AT_QUOTA:  read_value = {16'd0, at_quota};
        ADDR_HIT:       read_value = count_value[0];
        ADDR_MISS:      read_value = count_value[1];
        ADDR_EVICT:     read_value = count_value[2];
        ADDR_WRITEBACK: read_value = count_value[3];
        default:        read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n)
      s_axil_rvalid <= 1'b0;
    else if (read_accept)
      s_axil_rvalid <= 1'b1;
    else if (s_axil_rready)
      s_axil_rvalid <= 1'b0;
  end

  mc_clock_gate u_read_data_gate (
    .clk       (pclk),
    .enable    (read_accept | pclk_in_reset),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n)
      s_axil_rdata <= 32'd0;
    else
      s_axil_rdata <= read_value;
  end

endmodule
