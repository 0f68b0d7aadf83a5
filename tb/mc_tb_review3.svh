// ============================================================================
// mc_tb_review3.svh      Directed tests of the park order and replay entries
// ============================================================================

  // ==========================================================================
  // Park order
  // ==========================================================================

  // Every MSHR holds a miss whose fill is held. Each port in turn then sends
  // requests of one LPN back to back, three in consecutive grants, so the
  // first parks for want of an MSHR and the others park behind it. The park
  // order fills with three entries of each port, or with two of the last
  // port. One held fill is then released, and the requests reissue in park
  // order. They are two updates and a lookup from each port, each update
  // with its own PPA, so every response PPA names the update just ahead of
  // it in park order. A lookup of the line on each port then hits on the
  // last update.
  task automatic park_order_trial(int trial, int first_port, int last_count);
    bit [31:0] held [$];
    bit [31:0] lpn;
    bit [31:0] ppa;
    bit [31:0] written [$];
    bit [31:0] previous;
    int        ids [$];
    string     ports;
    bit        answered;
    bit        all_answered;
    int        late;

    hold_every_mshr(1, 400 + 8 * trial, held);
    lpn      = make_lpn(700 + trial, 20 + trial, trial % 2);
    previous = model.current_ppa(1, lpn);
    ports    = "";

    // requests of each port, granted back to back
    for (int k = 0; k < 4; k++) begin
      int port;
      int count;
      int first;
      port  = (first_port + k) % 4;
      count = k == 3 ? last_count : 3;
      first = ids.size();
      for (int i = 0; i < count; i++) begin
        ppa = {8'h5A, 8'(trial), 8'(port), 8'(i)};
        if (i == 1)
          ids.push_back(issue(port, 1'b0, 1, lpn));
        else
          ids.push_back(issue_update(port, 1, lpn, ppa));
        written.push_back(i == 1 ? 32'h0 : ppa);
      end
      for (int i = first; i < ids.size(); i++)
        await_handshake(ids[i], 400);
      if (handshake_cycle.exists(ids[first]) && handshake_cycle.exists(ids[ids.size() - 1]) &&
          handshake_cycle[ids[ids.size() - 1]] - handshake_cycle[ids[first]] != count - 1)
        fail($sformatf("bench: park order trial %0d: the requests of port %0d were not granted back to back", trial, port));
      ports = {ports, $sformatf("%0d", port)};
      wait_cycles(6);
    end

    wait_cycles(40);
    foreach (ids[i])
      if (response_cycle.exists(ids[i]))
        fail($sformatf("bench: park order trial %0d: request %0d of line %h answered with every MSHR held",
                       trial, i, lpn));

    // one MSHR retires and the replay starts
    release_fill(1, held[0]);
    all_answered = 1'b1;
    foreach (ids[i]) begin
      await_response(ids[i], 2000, answered);
      if (!answered) begin
        all_answered = 1'b0;
        fail($sformatf("park order trial %0d: parked request %0d of %0d (port %s) was not answered after an MSHR retired",
                       trial, i, ids.size(), ports.substr(i / 3, i / 3)));
        break;
      end
    end

    // each response PPA from the update ahead of it in park order
    late = -1;
    foreach (ids[i])
      if (late < 0 && response_ppa.exists(ids[i])) begin
        if (response_ppa[ids[i]] !== previous)
          late = i;
        else if (i % 3 != 1)
          previous = written[i];
      end
    if (late >= 0)
      fail($sformatf("park order trial %0d: parked request %0d (port %s) read PPA %h, not that of the update ahead of it in park order (%h)",
                     trial, late, ports.substr(late / 3, late / 3), response_ppa[ids[late]], previous));
    else if (all_answered)
      $display("CHECK: park order trial %0d: %0d requests parked on ports %s, reissued in park order",
               trial, ids.size(), ports);

    release_every_fill(1, held);
    wait_idle(8000);
    serial = 1'b1;
    for (int p = 0; p < 4; p++)
      access(p, 1'b0, 1, lpn, EXPECT_HIT);
  endtask

  // ==========================================================================
  // Replay entry probe
  // ==========================================================================

  // A replay entry loads only at a rising clk edge. The probe reads the
  // entry registers by name, which the sign-off bench must not do, so it is
  // compiled only into hand runs that define MC_TB_ENTRY_PROBE. A run with
  // +entry_probe_required fails without it.
  bit        entry_probe_present;
  int        entry_probe_loads;
  int        entry_probe_faults;

`ifdef MC_TB_ENTRY_PROBE
  function automatic void read_replay_entries(output logic [71:0] words [12]);
    words[0]  = dut.u_port0.g_replay[0].entry_r;
    words[1]  = dut.u_port0.g_replay[1].entry_r;
    words[2]  = dut.u_port0.g_replay[2].entry_r;
    words[3]  = dut.u_port1.g_replay[0].entry_r;
    words[4]  = dut.u_port1.g_replay[1].entry_r;
    words[5]  = dut.u_port1.g_replay[2].entry_r;
    words[6]  = dut.u_port2.g_replay[0].entry_r;
    words[7]  = dut.u_port2.g_replay[1].entry_r;
    words[8]  = dut.u_port2.g_replay[2].entry_r;
    words[9]  = dut.u_port3.g_replay[0].entry_r;
    words[10] = dut.u_port3.g_replay[1].entry_r;
    words[11] = dut.u_port3.g_replay[2].entry_r;
  endfunction

  // Sampled a quarter period after each rising edge and a quarter period
  // after the falling edge, away from both edges in either simulator.
  initial begin
    logic [71:0] risen   [12];
    logic [71:0] settled [12];
    logic [71:0] fallen  [12];

    entry_probe_present = 1'b1;
    @(posedge clk);
    #(clk_period_ns / 4.0);
    read_replay_entries(settled);
    forever begin
      @(posedge clk);
      #(clk_period_ns / 4.0);
      read_replay_entries(risen);
      for (int k = 0; k < 12; k++)
        entry_probe_loads += int'(risen[k] !== settled[k]);
      @(negedge clk);
      #(clk_period_ns / 4.0);
      read_replay_entries(fallen);
      for (int k = 0; k < 12; k++)
        if (fallen[k] !== risen[k]) begin
          entry_probe_faults++;
          fail($sformatf("replay entry %0d of port %0d changed in the low half of the clk cycle", k % 3, k / 3));
        end
      settled = fallen;
    end
  end
`endif

  task automatic entry_probe_verdict();
    if (!entry_probe_present) begin
      if ($test$plusargs("entry_probe_required"))
        fail("the replay entry probe is required but was not compiled in");
      return;
    end
    if (entry_probe_loads == 0)
      fail("the replay entry probe saw no entry load");
    else
      $display("CHECK: replay entries: %0d loads, %0d outside a rising clk edge",
               entry_probe_loads, entry_probe_faults);
  endtask

  // ==========================================================================
  // Review run
  // ==========================================================================

  task automatic run_review3();
    review_restart(16'h0003, rst_n !== 1'b1);
    model.shadow_exact = 1'b0;
    for (int trial = 0; trial < 8; trial++)
      park_order_trial(trial, trial % 4, trial < 4 ? 3 : 2);
    end_checks();
    flush_and_compare("after the park order trials");
    entry_probe_verdict();
  endtask
