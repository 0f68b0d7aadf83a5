// ============================================================================
// mc_tb_dram.sv          AXI4 DRAM model for the map cache testbench
// ============================================================================

module mc_tb_dram (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [4:0]  awid,
  input  logic [39:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic [2:0]  awsize,
  input  logic [1:0]  awburst,
  input  logic        awvalid,
  output logic        awready,
  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,
  input  logic        wlast,
  input  logic        wvalid,
  output logic        wready,
  output logic [4:0]  bid,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,

  input  logic [4:0]  arid,
  input  logic [39:0] araddr,
  input  logic [7:0]  arlen,
  input  logic [2:0]  arsize,
  input  logic [1:0]  arburst,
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

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  int        latency_min   = 20;
  int        latency_max   = 60;
  int        ready_percent = 100;
  int        mshr_count    = 24;
  bit        hold_reads;
  bit        hold_writes;
  bit        hold_read_address;
  bit        held_address [bit [39:0]];
  bit        held_write   [bit [39:0]];
  bit [1:0]  read_error   [bit [39:0]];
  bit [1:0]  write_error  [bit [39:0]];
  bit        trace;
  mc_random  random;

  // --------------------------------------------------------------------------
  // Counts since the last reset
  // --------------------------------------------------------------------------

  int        reads_accepted;
  int        read_responses_okay;
  int        read_responses_error;
  int        writes_accepted;
  int        write_responses;
  int        write_responses_error;
  realtime   read_response_time;
  realtime   write_response_time;
  int        errors;

  // IDs of the last read and write of each line, and ARIDs in bus order
  bit [4:0]  read_id_of  [bit [39:0]];
  bit [4:0]  write_id_of [bit [39:0]];
  int        read_ids    [$];

  // --------------------------------------------------------------------------
  // Transactions in progress
  // --------------------------------------------------------------------------

  typedef struct packed {
    bit [4:0]  id;
    bit [39:0] address;
    bit [63:0] data;
    bit [1:0]  resp;
    longint    due;
  } transfer_t;

  transfer_t   reads_open  [$];
  transfer_t   writes_open [$];
  transfer_t   aw_waiting  [$];
  bit [63:0]   w_waiting   [$];
  bit          read_id_busy  [32];
  bit          write_id_busy [32];
  int          write_address_busy [bit [39:0]];
  bit [39:0]   b_address;
  longint      cycle;

  // channel values of the last cycle, for the stability checks
  bit          ar_stalled;
  bit          aw_stalled;
  bit          w_stalled;
  logic [44:0] ar_previous;
  logic [44:0] aw_previous;
  logic [63:0] w_previous;

  initial begin
    random  = new(64'hD7A3);
    awready = 1'b0;
    wready  = 1'b0;
    arready = 1'b0;
    bvalid  = 1'b0;
    rvalid  = 1'b0;
    bid     = '0;
    bresp   = '0;
    rid     = '0;
    rdata   = '0;
    rresp   = '0;
    rlast   = 1'b1;
  end

  function void complain(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR: %0t dram: %s", $time, text);
  endfunction

  function void clear_counts();
    reads_accepted        = 0;
    read_responses_okay   = 0;
    read_responses_error  = 0;
    writes_accepted       = 0;
    write_responses       = 0;
    write_responses_error = 0;
  endfunction

  function int reads_pending();
    return reads_open.size() + int'(rvalid);
  endfunction

  function int writes_pending();
    return writes_open.size() + aw_waiting.size() + w_waiting.size() + int'(bvalid);
  endfunction

  function bit is_held(bit [39:0] address);
    return hold_reads || held_address.exists(address);
  endfunction

  function automatic bit [1:0] take_error(ref bit [1:0] table_of[bit [39:0]], input bit [39:0] address);
    bit [1:0] resp;
    resp = RESP_OKAY;
    if (table_of.exists(address)) begin
      resp = table_of[address];
      table_of.delete(address);
    end
    return resp;
  endfunction

  // pick one ready transfer, so that responses leave out of order
  function automatic int pick(ref transfer_t list[$], input bit reads);
    int choices [$];
    foreach (list[i])
      if (list[i].due <= cycle &&
          !(reads ? is_held(list[i].address) : hold_writes || held_write.exists(list[i].address)))
        choices.push_back(i);
    if (choices.size() == 0)
      return -1;
    return choices[random.range(0, choices.size() - 1)];
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // a reset drops every transfer that has not both its address and data
      reads_open.delete();
      writes_open.delete();
      aw_waiting.delete();
      w_waiting.delete();
      write_address_busy.delete();
      for (int i = 0; i < 32; i++) begin
        read_id_busy[i]  = 1'b0;
        write_id_busy[i] = 1'b0;
      end
      ar_stalled = 1'b0;
      aw_stalled = 1'b0;
      w_stalled  = 1'b0;
      awready <= 1'b0;
      wready  <= 1'b0;
      arready <= 1'b0;
      bvalid  <= 1'b0;
      rvalid  <= 1'b0;
      clear_counts();
    end else begin
      cycle++;

      // ------------------------------------------------------------------
      // Stability of the master's channels
      // ------------------------------------------------------------------

      if (ar_stalled && (arvalid !== 1'b1 || {arid, araddr} !== ar_previous))
        complain("AR changed before its handshake");
      if (aw_stalled && (awvalid !== 1'b1 || {awid, awaddr} !== aw_previous))
        complain("AW changed before its handshake");
      if (w_stalled && (wvalid !== 1'b1 || wdata !== w_previous))
        complain("W changed before its handshake");
      ar_stalled  = arvalid === 1'b1 && !arready;
      aw_stalled  = awvalid === 1'b1 && !awready;
      w_stalled   = wvalid === 1'b1 && !wready;
      ar_previous = {arid, araddr};
      aw_previous = {awid, awaddr};
      w_previous  = wdata;

      // ------------------------------------------------------------------
      // Read address
      // ------------------------------------------------------------------

      if (arvalid && arready) begin
        transfer_t read;
        if (arlen !== 8'd0 || arsize !== 3'd3 || arburst !== 2'd1)
          complain($sformatf("AR len %0d size %0d burst %0d", arlen, arsize, arburst));
        if (araddr[2:0] !== 3'd0 || $isunknown(araddr))
          complain($sformatf("AR address %h is not a line", araddr));
        if (int'(arid) >= mshr_count)
          complain($sformatf("ARID %0d is not an MSHR index", arid));
        else if (read_id_busy[arid])
          complain($sformatf("ARID %0d reused before its response", arid));
        if (write_address_busy.exists(araddr))
          complain($sformatf("read of %h while its writeback waits for B", araddr));
        read.id      = arid;
        read.address = araddr;
        read.resp    = take_error(read_error, araddr);
        read.data    = read.resp == RESP_OKAY ? dram_read(araddr) : {random.next(), random.next()};
        read.due     = cycle + random.range(latency_min, latency_max);
        read_id_busy[arid] = 1'b1;
        read_id_of[araddr] = arid;
        read_ids.push_back(int'(arid));
        reads_open.push_back(read);
        reads_accepted++;
        if (trace)
          $display("TRACE: %0t dram AR id %0d address %h resp %0d data %h", $time, arid, araddr, read.resp, read.data);
      end

      // ------------------------------------------------------------------
      // Write address and data
      // ------------------------------------------------------------------

      if (awvalid && awready) begin
        transfer_t write;
        if (awlen !== 8'd0 || awsize !== 3'd3 || awburst !== 2'd1)
          complain($sformatf("AW len %0d size %0d burst %0d", awlen, awsize, awburst));
        if (awaddr[2:0] !== 3'd0 || $isunknown(awaddr))
          complain($sformatf("AW address %h is not a line", awaddr));
        if (awid >= 5'd4)
          complain($sformatf("AWID %0d is not a writeback buffer index", awid));
        else if (write_id_busy[awid])
          complain($sformatf("AWID %0d reused before its response", awid));
        write.id      = awid;
        write.address = awaddr;
        write.data    = '0;
        write.resp    = RESP_OKAY;
        write.due     = 0;
        if (write_address_busy.exists(awaddr))
          complain($sformatf("second write of %h before the first one's response", awaddr));
        write_id_busy[awid] = 1'b1;
        write_id_of[awaddr] = awid;
        write_address_busy[awaddr]++;
        aw_waiting.push_back(write);
      end

      if (wvalid && wready) begin
        if (wstrb !== 8'hFF || wlast !== 1'b1)
          complain($sformatf("W strobe %h last %b", wstrb, wlast));
        w_waiting.push_back(wdata);
      end

      // Each single-beat write completes once its address and data are in.
      // The data is written even when the response is an error.
      while (aw_waiting.size() > 0 && w_waiting.size() > 0) begin
        transfer_t write;
        write      = aw_waiting.pop_front();
        write.data = w_waiting.pop_front();
        if ($isunknown(write.data))
          complain($sformatf("write of %h carries unknown bits", write.address));
        dram_write(write.address, write.data);
        write.resp = take_error(write_error, write.address);
        write.due  = cycle + random.range(latency_min / 2, latency_max / 2);
        writes_open.push_back(write);
        writes_accepted++;
        if (trace)
          $display("TRACE: %0t dram W id %0d address %h data %h resp %0d", $time, write.id, write.address, write.data, write.resp);
      end

      // ------------------------------------------------------------------
      // Read data
      // ------------------------------------------------------------------

      if (rvalid && rready) begin
        rvalid <= 1'b0;
        read_id_busy[rid] = 1'b0;
        if (trace)
          $display("TRACE: %0t dram R id %0d resp %0d", $time, rid, rresp);
        read_response_time = $realtime;
        if (rresp == RESP_OKAY)
          read_responses_okay++;
        else
          read_responses_error++;
      end
      if (!rvalid || rready) begin
        int index;
        index = pick(reads_open, 1'b1);
        if (index >= 0) begin
          rvalid <= 1'b1;
          rid    <= reads_open[index].id;
          rdata  <= reads_open[index].data;
          rresp  <= reads_open[index].resp;
          reads_open.delete(index);
        end
      end

      // ------------------------------------------------------------------
      // Write responses
      // ------------------------------------------------------------------

      if (bvalid && bready) begin
        bvalid <= 1'b0;
        write_id_busy[bid] = 1'b0;
        if (trace)
          $display("TRACE: %0t dram B id %0d resp %0d", $time, bid, bresp);
        if (write_address_busy[b_address] <= 1)
          write_address_busy.delete(b_address);
        else
          write_address_busy[b_address]--;
        write_response_time = $realtime;
        write_responses++;
        if (bresp != RESP_OKAY)
          write_responses_error++;
      end
      if (!bvalid || bready) begin
        int index;
        index = pick(writes_open, 1'b0);
        if (index >= 0) begin
          bvalid <= 1'b1;
          bid    <= writes_open[index].id;
          bresp  <= writes_open[index].resp;
          b_address = writes_open[index].address;
          writes_open.delete(index);
        end
      end

      arready <= random.chance(ready_percent) && !hold_read_address;
      awready <= random.chance(ready_percent);
      wready  <= random.chance(ready_percent);
    end
  end

  // --------------------------------------------------------------------------
  // Reset release
  // --------------------------------------------------------------------------

  // RREADY and BREADY are flops of the clk domain, which leaves reset at the
  // second edge after rst_n rises. They rise at the third.
  int  edges_since_reset;
  bit  release_armed;

  always @(negedge rst_n)
    edges_since_reset = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_since_reset = 0;
      release_armed     = 1'b1;
    end else if (release_armed) begin
      edges_since_reset++;
      if (edges_since_reset <= 3 && (rready !== 1'b0 || bready !== 1'b0))
        complain($sformatf("RREADY %b BREADY %b at clk edge %0d after the reset", rready, bready, edges_since_reset));
      if (edges_since_reset == 4 && (rready !== 1'b1 || bready !== 1'b1))
        complain($sformatf("RREADY %b BREADY %b at clk edge 4 after the reset", rready, bready));
    end
  end

endmodule
