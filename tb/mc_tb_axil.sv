// ============================================================================
// mc_tb_axil.sv          AXI4-Lite register master for the testbench
// ============================================================================

module mc_tb_axil (
  input  logic        pclk,
  input  logic        rst_n,

  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,

  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  import mc_ref_model_pkg::*;

  localparam int TIMEOUT = 64;

  // Transfers are queued by the tasks below and run one at a time by the
  // clocked process, so that every port signal changes only there.
  typedef struct packed {
    bit        write;
    bit        through_reset;
    bit [11:0] address;
    bit [31:0] data;
  } transfer_t;

  transfer_t queue [$];
  transfer_t current;
  bit        active;
  int        posted;
  int        completed;
  bit [31:0] results [int];
  realtime   ar_handshake_time;
  realtime   aw_handshake_time;
  realtime   w_handshake_time;
  realtime   b_handshake_time;

  int        errors;
  mc_random  random;

  bit        aw_done;
  bit        w_done;
  bit        ar_done;
  int        aw_delay;
  int        w_delay;
  int        response_delay;
  int        edges;
  int        addresses_taken;
  int        data_taken;
  int        reads_taken;

  initial begin
    random  = new(64'hA1C3);
    awaddr  = '0;
    awvalid = 1'b0;
    wdata   = '0;
    wstrb   = 4'hF;
    wvalid  = 1'b0;
    bready  = 1'b0;
    araddr  = '0;
    arvalid = 1'b0;
    rready  = 1'b0;
  end

  function void complain(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR: %0t axil: %s", $time, text);
  endfunction

  // --------------------------------------------------------------------------
  // Slave checks
  // --------------------------------------------------------------------------

  bit checks_armed;
  int edges_since_reset;

  // a reset pulse can fall between two edges
  always @(negedge rst_n)
    edges_since_reset = 0;

  always @(posedge pclk) begin
    if (!rst_n) begin
      if (checks_armed && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 ||
                           bvalid !== 1'b0 || rvalid !== 1'b0))
        complain("the register port is not quiet in reset");
      if (arvalid && arready)
        complain("read accepted in reset");
      checks_armed      = 1'b1;
      edges_since_reset = 0;
      addresses_taken   = 0;
      data_taken        = 0;
      reads_taken       = 0;
    end else begin
      // The synchronizer releases the port at the second edge after rst_n
      // rises, so the readies are low before it and all high just after it.
      edges_since_reset++;
      if (checks_armed && edges_since_reset <= 2 && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0))
        complain($sformatf("the register port is ready at pclk edge %0d after the reset", edges_since_reset));
      if (checks_armed && edges_since_reset == 3 && (awready !== 1'b1 || wready !== 1'b1 || arready !== 1'b1))
        complain($sformatf("the register port is not ready at pclk edge 3 after the reset: awready %b wready %b arready %b",
                           awready, wready, arready));
      if ($isunknown({awready, wready, arready, bvalid, rvalid}))
        complain("a handshake output of the register port is unknown");
      if (bvalid && (addresses_taken == 0 || data_taken == 0))
        complain("write response before its address and data");
      if (rvalid && reads_taken == 0)
        complain("read response without a read");
      if (bvalid && bready) begin
        addresses_taken--;
        data_taken--;
      end
      if (rvalid && rready)
        reads_taken--;
      addresses_taken += int'(awvalid && awready);
      data_taken      += int'(wvalid && wready);
      reads_taken     += int'(arvalid && arready);
    end
  end

  // --------------------------------------------------------------------------
  // Transfer engine
  // --------------------------------------------------------------------------

  task automatic finish_transfer();
    active = 1'b0;
    completed++;
    awvalid <= 1'b0;
    wvalid  <= 1'b0;
    arvalid <= 1'b0;
    bready  <= 1'b0;
    rready  <= 1'b0;
  endtask

  always @(posedge pclk) begin
    if (active && !rst_n && !current.through_reset) begin
      // a reset ends the transfer in progress
      finish_transfer();
    end else if (active && current.write) begin
      edges++;
      if (bvalid && bready) begin
        if (bresp !== 2'b00)
          complain($sformatf("write of %h answered %b", current.address, bresp));
        b_handshake_time = $realtime;
        finish_transfer();
      end else begin
        if (awvalid && awready) begin
          aw_done = 1'b1;
          aw_handshake_time = $realtime;
          awvalid <= 1'b0;
        end
        if (wvalid && wready) begin
          w_done = 1'b1;
          w_handshake_time = $realtime;
          wvalid <= 1'b0;
        end
        if (!aw_done && !awvalid && edges > aw_delay) begin
          awaddr  <= current.address;
          awvalid <= 1'b1;
        end
        if (!w_done && !wvalid && edges > w_delay) begin
          wdata  <= current.data;
          wstrb  <= 4'hF;
          wvalid <= 1'b1;
        end
        if (aw_done && w_done)
          bready <= 1'b1;
        if (edges > TIMEOUT) begin
          complain($sformatf("write of %h got no response", current.address));
          finish_transfer();
        end
      end
    end else if (active) begin
      edges++;
      if (rvalid && rready) begin
        if (rresp !== 2'b00)
          complain($sformatf("read of %h answered %b", current.address, rresp));
        if ($isunknown(rdata))
          complain($sformatf("read of %h returned unknown bits", current.address));
        results[completed + 1] = rdata;
        finish_transfer();
      end else begin
        if (arvalid && arready) begin
          ar_done = 1'b1;
          ar_handshake_time = $realtime;
          arvalid <= 1'b0;
          edges = 0;
        end
        if (ar_done && edges > response_delay)
          rready <= 1'b1;
        if (edges > (current.through_reset ? 8 * TIMEOUT : TIMEOUT)) begin
          complain($sformatf("read of %h got no response", current.address));
          finish_transfer();
        end
      end
    end

    if (!active && queue.size() > 0 && (rst_n || queue[0].through_reset)) begin
      current        = queue.pop_front();
      active         = 1'b1;
      aw_done        = 1'b0;
      w_done         = 1'b0;
      ar_done        = 1'b0;
      edges          = 0;
      aw_delay       = random.range(0, 2);
      w_delay        = random.range(0, 2);
      response_delay = random.range(0, 1);
      if (!current.write) begin
        araddr  <= current.address;
        arvalid <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Calls
  // --------------------------------------------------------------------------

  function int post(bit write, bit [11:0] address, bit [31:0] data, bit through_reset);
    transfer_t transfer;
    transfer.write         = write;
    transfer.through_reset = through_reset;
    transfer.address       = address;
    transfer.data          = data;
    queue.push_back(transfer);
    posted++;
    return posted;
  endfunction

  task automatic write(input bit [11:0] address, input bit [31:0] data);
    int ticket;
    ticket = post(1'b1, address, data, 1'b0);
    while (completed < ticket)
      @(posedge pclk);
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] data);
    int ticket;
    ticket = post(1'b0, address, 32'h0, 1'b0);
    while (completed < ticket)
      @(posedge pclk);
    data = results.exists(ticket) ? results[ticket] : 32'h0;
    results.delete(ticket);
  endtask

  // a read offered while the port is still in reset
  task automatic read_through_reset(input bit [11:0] address, output bit [31:0] data);
    int ticket;
    ticket = post(1'b0, address, 32'h0, 1'b1);
    while (completed < ticket)
      @(posedge pclk);
    data = results.exists(ticket) ? results[ticket] : 32'h0;
    results.delete(ticket);
  endtask

endmodule
