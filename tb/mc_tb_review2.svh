// ============================================================================
// mc_tb_review2.svh      Directed tests of the second design review
// ============================================================================

  // ==========================================================================
  // Review run: helpers
  // ==========================================================================

  // Set by the kept-net probe, a second top compiled only into hand runs
  bit        kept_probe_present;
  bit        kept_check_armed;
  bit        kept_expected;
  int        kept_strobes;
  int        kept_mismatches;
  string     kept_first_mismatch;

  // AR and AW handshakes to two watched line addresses
  bit [39:0] review_read_address  = '1;
  bit [39:0] review_write_address [2] = '{'1, '1};
  int        review_reads;
  int        review_writes;

  always @(posedge clk)
    if (rst_n) begin
      if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1 && m_axi_araddr === review_read_address)
        review_reads++;
      if (m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1 &&
          (m_axi_awaddr === review_write_address[0] || m_axi_awaddr === review_write_address[1]))
        review_writes++;
    end


  task automatic review_restart(bit [15:0] functions, bit first);
    u_dram.hold_reads        = 1'b0;
    u_dram.hold_writes       = 1'b0;
    u_dram.hold_read_address = 1'b0;
    u_dram.held_address.delete();
    u_dram.held_write.delete();
    u_dram.read_error.delete();
    u_dram.write_error.delete();
    u_dram.latency_min   = 3;
    u_dram.latency_max   = 8;
    u_dram.ready_percent = 100;
    for (int p = 0; p < 4; p++) begin
      port_queue[p].delete();
      port_paused[p] = 1'b0;
    end
    if (first)
      release_reset();
    else
      warm_reset(3.0 * clk_period_ns);
    wait_init();
    configure(functions);
    set_rsp_ready(100);
    response_timeout = 8000;
    serial = 1'b1;
  endtask

  // Every MSHR takes a miss whose fill is held. The lines are of function f,
  // from tag first_tag up, spread over sets 112 to 127.
  task automatic hold_every_mshr(int f, int first_tag, ref bit [31:0] lpns [$]);
    lpns.delete();
    serial = 1'b0;
    for (int i = 0; i < mshr_count; i++) begin
      bit [31:0] lpn;
      lpn = make_lpn(first_tag + i, 112 + i % 16, 0);
      lpns.push_back(lpn);
      u_dram.held_address[model.line_address(4'(f), lpn)] = 1'b1;
      void'(issue(2 + i % 2, 1'b0, f, lpn, EXPECT_FILLED));
    end
    wait_idle_until_offers_done();
    wait_mshrs_full("every MSHR held");
    foreach (lpns[i])
      await_read(model.line_address(4'(f), lpns[i]));
  endtask

  task automatic release_every_fill(int f, bit [31:0] lpns [$]);
    foreach (lpns[i])
      release_fill(f, lpns[i]);
  endtask

  function automatic int latency_of(int id);
    if (!handshake_cycle.exists(id) || !response_cycle.exists(id))
      return -1;
    return int'(response_cycle[id] - handshake_cycle[id]);
  endfunction

  // ==========================================================================
  // Case 1: a parked update and later requests of other ports and lines
  // ==========================================================================

  // Port 0 updates line X while every MSHR is busy, and port 1 looks X up
  // two to four slots later. One held fill is released from four cycles
  // after the update is queued to six cycles before it, so that in some
  // trials an MSHR retires between the two stage C cycles. The lookup must
  // return the update's PPA.
  task automatic case1_cross_port(int trial, int lead, int delay);
    bit [31:0] held [$];
    bit [31:0] line;
    int        update_id;
    int        lookup_id;
    bit        answered;

    hold_every_mshr(1, 200 + 8 * trial, held);
    line = make_lpn(600 + trial, 40 + trial % 8, trial % 2);
    #(clk_period_ns / 4.0);
    if (lead >= 0) begin
      release_fill(1, held[0]);
      wait_cycles(lead);
      #(clk_period_ns / 4.0);
      update_id = issue(0, 1'b1, 1, line);
      lookup_id = issue(1, 1'b0, 1, line, EXPECT_ANY, 0, update_id, delay);
    end else begin
      update_id = issue(0, 1'b1, 1, line);
      lookup_id = issue(1, 1'b0, 1, line, EXPECT_ANY, 0, update_id, delay);
      wait_cycles(-lead);
      #(clk_period_ns / 4.0);
      release_fill(1, held[0]);
    end
    await_response(lookup_id, 2000, answered);
    if (!answered)
      fail($sformatf("case 1: the lookup behind a parked update of its line was not answered (trial %0d)", trial));
    release_every_fill(1, held);
    wait_idle(8000);
  endtask

  // Port 0's update parks for want of an MSHR, and port 0 then looks up a
  // cached line of another function and set. That hit must not wait for an
  // MSHR. A lookup of the parked line behind it must see the update.
  task automatic case1_same_port();
    bit [31:0] held [$];
    bit [31:0] cached;
    bit [31:0] other;
    bit [31:0] line;
    int        update_id;
    int        hit_id;
    int        same_id;
    int        side_id;
    bit        answered;
    int        latency;

    cached = make_lpn(7, 30, 0);
    other  = make_lpn(7, 31, 1);
    serial = 1'b1;
    access(1, 1'b0, 2, cached);
    access(1, 1'b0, 2, other);

    hold_every_mshr(1, 900, held);
    line      = make_lpn(950, 44, 0);
    update_id = issue(0, 1'b1, 1, line);
    hit_id    = issue(0, 1'b0, 2, cached, EXPECT_HIT);
    same_id   = issue(0, 1'b0, 1, line | 1);
    await_handshake(hit_id);
    side_id = issue(2, 1'b0, 2, other, EXPECT_HIT);
    wait_cycles(150);

    latency = latency_of(side_id);
    if (latency < 0 || latency > HIT_LATENCY_LIMIT)
      fail($sformatf("case 1: a hit on port 2 beside a parked update took %0d cycles", latency));
    latency = latency_of(hit_id);
    if (handshake_cycle[hit_id] - handshake_cycle[update_id] > 2)
      fail("bench: case 1: the hit was not granted right behind the update");
    else if (latency < 0)
      fail($sformatf("case 1: a port 0 hit granted %0d cycle(s) behind a parked update of another line was not answered within 150 cycles",
                     handshake_cycle[hit_id] - handshake_cycle[update_id]));
    else if (latency > HIT_LATENCY_LIMIT)
      fail($sformatf("case 1: a port 0 hit behind a parked update of another line took %0d cycles", latency));

    release_every_fill(1, held);
    await_response(same_id, 2000, answered);
    if (!answered)
      fail("case 1: the lookup of the parked line was not answered");
    wait_idle(8000);
  endtask

  task automatic review_case1();
    int trial;
    trial = 0;
    review_restart(16'h0007, 1'b0);
    model.shadow_exact = 1'b0;
    for (int delay = 0; delay < 3; delay++)
      for (int lead = -4; lead <= 6; lead++) begin
        case1_cross_port(trial, lead, delay);
        trial++;
      end
    case1_same_port();
  endtask

  // ==========================================================================
  // Case 2: requests just behind an install
  // ==========================================================================

  // The install of line Y replaces the dirty line X, the oldest of its set.
  // Port 1 sends one request of X or Y offset cycles after Y's fill is
  // released, which puts it one to seven slots behind the install. Requests
  // are queued a quarter period after a clk edge, so that the port driver
  // takes them at the next edge in either simulator. X must come back from DRAM with its update, and Y must be read
  // from DRAM exactly once.
  int case2_gaps [4][8];

  task automatic case2_trial(int variant, int offset, int set);
    bit [31:0] victim;
    bit [31:0] newcomer;
    bit [39:0] address;
    int        newcomer_id;
    int        id;
    longint    slot;
    int        gap;

    serial = 1'b1;
    fill_set(0, set, 0, 8);
    victim = make_lpn(0, set, offset % 2);
    access(2, 1'b1, 0, victim, EXPECT_HIT);
    for (int tag = 1; tag < 8; tag++)
      access(1, 1'b0, 0, make_lpn(tag, set, 0), EXPECT_HIT);

    newcomer = make_lpn(8, set, 0);
    address  = model.line_address(0, newcomer);
    u_dram.held_address[address] = 1'b1;
    u_dram.read_id_of.delete(address);
    review_read_address = address;
    review_reads        = 0;
    serial = 1'b0;
    newcomer_id = issue(0, 1'b0, 0, newcomer, EXPECT_FILLED);
    await_read(address);
    wait_cycles(4);

    release_fill(0, newcomer);
    wait_cycles(offset);
    #(clk_period_ns / 4.0);
    id = issue(1, variant[1], 0, (variant[0] ? newcomer : victim) | 32'(offset % 2));
    wait_idle();

    if (response_cycle.exists(newcomer_id) && handshake_cycle.exists(id)) begin
      // the install's slot, from its response into an empty queue
      slot = response_cycle[newcomer_id] - 4;
      gap  = int'(handshake_cycle[id] - slot);
      if (granted_in.exists(slot))
        fail($sformatf("bench: case 2: a port was granted in the install's slot (cycle %0d)", slot));
      else if (gap >= 1 && gap <= 7)
        case2_gaps[variant][gap]++;
    end
    if (review_reads != 1)
      fail($sformatf("case 2: line Y was read %0d times from DRAM around its install (variant %0d, offset %0d)",
                     review_reads, variant, offset));
    review_read_address = '1;

    serial = 1'b1;
    access(3, 1'b0, 0, victim);
    access(3, 1'b0, 0, victim ^ 1);
    access(3, 1'b0, 0, newcomer);
    access(3, 1'b0, 0, newcomer ^ 1);
  endtask

  task automatic review_case2();
    string names [4] = '{"lookup of X", "lookup of Y", "update of X", "update of Y"};
    review_restart(16'h0001, 1'b0);
    model.shadow_exact = 1'b0;
    grant_log_on = 1'b1;
    // offsets from 0 up, until gaps 1, 2 and 4 have each been met
    for (int variant = 0; variant < 4; variant++)
      for (int offset = 0; offset < 24; offset++) begin
        if (offset >= 8 && case2_gaps[variant][1] != 0 && case2_gaps[variant][2] != 0 && case2_gaps[variant][4] != 0)
          break;
        case2_trial(variant, offset % 12, 8 + 24 * variant + offset);
      end
    grant_log_on = 1'b0;
    granted_in.delete();
    // The third slot behind an install meets its tag write and stays empty.
    for (int variant = 0; variant < 4; variant++) begin
      for (int gap = 1; gap <= 4; gap++)
        if (gap == 3 && case2_gaps[variant][gap] != 0)
          fail($sformatf("case 2: a %s was granted in the slot of the install's tag write", names[variant]));
        else if (gap != 3 && case2_gaps[variant][gap] == 0)
          fail($sformatf("bench: case 2: no %s %0d slot(s) behind an install", names[variant], gap));
      $display("CHECK: case 2: %s behind an install at gaps 1 to 7: %0d %0d %0d %0d %0d %0d %0d", names[variant],
               case2_gaps[variant][1], case2_gaps[variant][2], case2_gaps[variant][3], case2_gaps[variant][4],
               case2_gaps[variant][5], case2_gaps[variant][6], case2_gaps[variant][7]);
    end
  endtask

  // ==========================================================================
  // Case 3: invalidation of a function whose line is a held victim
  // ==========================================================================

  // Function 3's line V is the victim of a function 5 miss whose fill is
  // held. Function 3 is invalidated, moved to a new table and enabled
  // again. V must then miss and come from the new table, and no write may
  // reach either table, whether the fill installs (clean or dirty V) or ends
  // in a read error.
  task automatic case3_trial(int variant);
    int        set;
    bit [31:0] victim;
    bit [31:0] newcomer;
    bit [39:0] newcomer_address;
    bit [31:0] base;
    int        newcomer_id;
    bit        answered;

    set      = 60 + variant;
    victim   = make_lpn(0, set, 0);
    newcomer = make_lpn(9, set, 0);
    base     = model.table_base[3];

    serial = 1'b1;
    access(0, variant == 2, 3, victim, EXPECT_FILLED);
    for (int tag = 1; tag < 8; tag++)
      access(1, 1'b0, 4, make_lpn(tag, set, 0), EXPECT_FILLED);

    newcomer_address = model.line_address(5, newcomer);
    u_dram.held_address[newcomer_address] = 1'b1;
    u_dram.read_id_of.delete(newcomer_address);
    if (variant == 1)
      u_dram.read_error[newcomer_address] = RESP_SLVERR;
    serial = 1'b0;
    newcomer_id = issue(2, 1'b0, 5, newcomer, variant == 1 ? EXPECT_BUS_ERROR : EXPECT_FILLED);
    await_read(newcomer_address);

    reg_write(reg_function_enable(3), 32'h0);
    reg_write(REG_CTRL, 32'h1 | (32'h1 << CTRL_INVALIDATE) | (32'd3 << 4));
    wait_status_clear(STATUS_INVAL_BUSY, "case 3: STATUS.INVAL_BUSY");
    reg_expect(reg_occupancy(3), 32'h0, '1, $sformatf("case 3: OCCUPANCY of function 3 after its invalidation (variant %0d)", variant));
    if (response_cycle.exists(newcomer_id))
      fail("bench: case 3: the held miss answered before the invalidation ended");

    review_write_address[0] = model.line_address(3, victim);
    reg_write(reg_table_base(3), base + 32'h40 + 32'(variant));
    review_write_address[1] = model.line_address(3, victim);
    review_writes = 0;
    reg_write(reg_function_enable(3), 32'h1);

    if (variant == 0) begin
      access_beside(3, 1'b0, 3, victim, EXPECT_FILLED, "case 3, V looked up before the install");
      release_fill(5, newcomer);
      await_response(newcomer_id, 1000, answered);
    end else begin
      release_fill(5, newcomer);
      await_response(newcomer_id, 1000, answered);
      wait_cycles(8);
      access_beside(3, 1'b0, 3, victim, EXPECT_FILLED, "case 3, V looked up after the fill");
    end
    if (!answered)
      fail($sformatf("case 3: the function 5 miss that held V was not answered (variant %0d)", variant));
    wait_idle();
    wait_dram_quiet();
    if (review_writes != 0)
      fail($sformatf("case 3: %0d write(s) of V reached a map table after function 3 was invalidated (variant %0d)",
                     review_writes, variant));
    review_write_address = '{'1, '1};
    serial = 1'b1;
  endtask

  task automatic review_case3();
    review_restart(16'h003F, 1'b0);
    model.shadow_exact = 1'b0;
    for (int variant = 0; variant < 3; variant++)
      case3_trial(variant);
  endtask

  // ==========================================================================
  // Case 4: misses waiting for ways, and hits beside them
  // ==========================================================================

  // Four flush writebacks of set 70 hold their write responses and four
  // misses of function 3 hold their fills, so no way of the set is
  // eligible. A miss on each port then waits in an MSHR without a way, and
  // a fifth parks. Hits of ports without a parked request keep the hit
  // limit, WAY_WAIT rises after 1,024 cycles, the waiting misses take the
  // flushed ways once the write responses arrive, and every request is
  // answered in the end.
  //
  // In A1 every line of the set belongs to function 0, so the first four
  // misses get no way either and no function 0 line becomes a victim.
  // Neither the write responses nor the returned fills then give function 3
  // a way, until the eviction of function 0 in the set lets all eight
  // install (Map Cache Specification, section 11.3).
  task automatic review_case4();
    int        set;
    bit [31:0] lpn;
    bit [31:0] held [$];
    bit [31:0] cached [4];
    int        held_ids [$];
    int        waiting_ids [4];
    int        parked_id;
    int        hit_ids [$];
    longint    first_wait;
    longint    released;
    bit [31:0] status;
    int        waited;

    // the case writes its own eviction in A1
    mapcache_tb.a1_firmware_on = 1'b0;
    review_restart(16'h0009, 1'b0);
    model.shadow_exact = 1'b0;
    set = 70;
    fill_set(0, set, 0, 8);
    for (int tag = 0; tag < 4; tag++)
      access(2, 1'b1, 0, make_lpn(tag, set, tag % 2), EXPECT_HIT);
    for (int p = 0; p < 4; p++) begin
      cached[p] = make_lpn(p, 80 + p, 0);
      access(p, 1'b0, 0, cached[p], EXPECT_FILLED);
    end

    // flush writebacks held
    u_dram.hold_writes = 1'b1;
    reg_write(REG_CTRL, (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_FLUSH));
    waited = 0;
    while (u_dram.writes_open.size() < 4 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (u_dram.writes_open.size() != 4)
      fail($sformatf("bench: case 4: %0d flush writebacks held, expected 4", u_dram.writes_open.size()));

    // four ways pending, then one waiting miss per port, whose fill returns
    serial = 1'b0;
    for (int i = 0; i < 4; i++) begin
      lpn = make_lpn(20 + i, set, 0);
      held.push_back(lpn);
      u_dram.held_address[model.line_address(3, lpn)] = 1'b1;
      held_ids.push_back(issue(i, 1'b0, 3, lpn, EXPECT_FILLED));
    end
    wait_idle_until_offers_done();
    for (int p = 0; p < 4; p++)
      waiting_ids[p] = issue(p, 1'b1, 3, make_lpn(30 + p, set, 1), EXPECT_FILLED);
    foreach (waiting_ids[p])
      await_handshake(waiting_ids[p]);
    first_wait = handshake_cycle[waiting_ids[0]];
    wait_cycles(16);
    reg_read(REG_STATUS, status);
    if (int'(status[12:8]) != mshr_count)
      fail($sformatf("case 4: STATUS.MSHR_BUSY reads %0d with four misses waiting for ways, expected %0d",
                     status[12:8], mshr_count));
    if (mapcache_tb.revision_a1)
      reg_expect(reg_occupancy(0), 32'd12, '1, "case 4: OCCUPANCY of function 0 with eight misses of function 3 in its set (a1)");

    // hits beside the waiting misses, then a parked miss on port 0
    for (int p = 0; p < 4; p++)
      hit_ids.push_back(issue(p, 1'b0, 0, cached[p], EXPECT_HIT));
    wait_cycles(40);
    parked_id = issue(0, 1'b0, 3, make_lpn(40, set, 0), EXPECT_FILLED);
    await_handshake(parked_id);
    wait_cycles(8);
    for (int p = 1; p < 4; p++)
      hit_ids.push_back(issue(p, 1'b0, 0, cached[p] | 1, EXPECT_HIT));
    wait_cycles(40);
    foreach (hit_ids[i])
      if (latency_of(hit_ids[i]) < 0 || latency_of(hit_ids[i]) > HIT_LATENCY_LIMIT)
        fail($sformatf("case 4: a hit beside misses waiting for ways took %0d cycles", latency_of(hit_ids[i])));

    while (cycle < first_wait + 1060)
      @(posedge clk);
    reg_expect(REG_EVENT, 32'h1 << EVENT_WAY_WAIT, '1, "case 4: EVENT after 1,024 cycles of waiting");
    foreach (waiting_ids[p])
      if (response_cycle.exists(waiting_ids[p]))
        fail("bench: case 4: a miss waiting for a way answered while the set was held");

    if (!mapcache_tb.revision_a1) begin
      // The write responses free the flushed ways while the other four
      // fills are still held.
      u_dram.hold_writes = 1'b0;
      foreach (waiting_ids[p]) begin
        bit answered;
        await_response(waiting_ids[p], 400, answered);
        if (!answered)
          fail($sformatf("case 4: the miss of port %0d waiting for a way was not answered after the write responses freed ways of its set", p));
      end
      release_every_fill(3, held);
    end else begin
      // write responses and fills, still no way
      u_dram.hold_writes = 1'b0;
      release_every_fill(3, held);
      released = cycle;
      wait_status_clear(STATUS_FLUSH_BUSY, "case 4: STATUS.FLUSH_BUSY");
      while (cycle < released + 400)
        @(posedge clk);
      foreach (held_ids[i])
        if (response_cycle.exists(held_ids[i]))
          fail("case 4: a miss of function 3 replaced a line of function 0 once its fill returned (a1)");
      foreach (waiting_ids[p])
        if (response_cycle.exists(waiting_ids[p]))
          fail($sformatf("case 4: the miss of port %0d took a way of function 0 after the write responses (a1)", p));
      reg_read(REG_STATUS, status);
      if (int'(status[12:8]) != mshr_count)
        fail($sformatf("case 4: STATUS.MSHR_BUSY reads %0d after the write responses and fills, expected %0d (a1)",
                       status[12:8], mshr_count));
      reg_expect(reg_occupancy(0), 32'd12, '1, "case 4: OCCUPANCY of function 0 after the write responses and fills (a1)");

      // the firmware rule
      reg_write(REG_CTRL, evict_command(0, set));
      wait_status_clear(STATUS_EVICT_BUSY, "case 4: STATUS.EVICT_BUSY", 8000);
      foreach (held_ids[i]) begin
        bit answered;
        await_response(held_ids[i], 1500, answered);
        if (!answered)
          fail($sformatf("case 4: miss %0d of function 3 was not answered after the eviction of function 0 (a1)", i));
      end
      foreach (waiting_ids[p]) begin
        bit answered;
        await_response(waiting_ids[p], 1500, answered);
        if (!answered)
          fail($sformatf("case 4: the miss of port %0d waiting for a way was not answered after the eviction of function 0 (a1)", p));
      end
    end
    wait_idle(5000);
    wait_status_clear(STATUS_FLUSH_BUSY, "case 4: STATUS.FLUSH_BUSY");
    if (!response_cycle.exists(parked_id))
      fail("case 4: the miss parked behind the waiting misses was never answered");
    if (mapcache_tb.revision_a1) begin
      reg_expect(reg_function_enable(0), 32'h1, '1, "case 4: FUNC_ENABLE of function 0 after the eviction (a1)");
      reg_expect(reg_occupancy(0), 32'd4, '1, "case 4: OCCUPANCY of function 0 after the eviction (a1)");
    end
    reg_write(REG_EVENT, 32'h1 << EVENT_WAY_WAIT);
    mapcache_tb.a1_firmware_on = 1'b1;
    serial = 1'b1;
  endtask

  // ==========================================================================
  // Case 5: a waiting miss after read errors in its set
  // ==========================================================================

  // Set 90's dirty line is flushed and its write response held, and seven
  // misses of function 3 take the other seven ways with fills that end in
  // SLVERR. An eighth miss, whose fill returns good data, waits without a
  // way. The seven read errors release their ways, and the waiting miss
  // must then install and answer while the write response is still held.
  task automatic review_case5();
    int        set;
    bit [31:0] dirty;
    bit [31:0] lpn;
    bit [39:0] flush_address;
    bit [31:0] held [$];
    int        waiting_id;
    longint    released;
    bit [31:0] status;
    bit        answered;
    int        waited;

    review_restart(16'h000F, 1'b0);
    model.shadow_exact = 1'b0;
    set   = 90;
    dirty = make_lpn(0, set, 0);
    fill_set(1, set, 0, 8);
    access(2, 1'b1, 1, dirty, EXPECT_HIT);

    flush_address = model.line_address(1, dirty);
    u_dram.held_write[flush_address] = 1'b1;
    watch_writes(flush_address);
    reg_write(REG_CTRL, (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_FLUSH));
    waited = 0;
    while (watched_writes == 0 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (watched_writes == 0)
      fail("bench: case 5: the flush did not write the dirty line");

    serial = 1'b0;
    for (int i = 0; i < 7; i++) begin
      lpn = make_lpn(20 + i, set, 0);
      held.push_back(lpn);
      u_dram.held_address[model.line_address(3, lpn)] = 1'b1;
      u_dram.read_error[model.line_address(3, lpn)]   = RESP_SLVERR;
      void'(issue(i % 4, 1'b0, 3, lpn, EXPECT_BUS_ERROR));
    end
    wait_idle_until_offers_done();
    lpn = make_lpn(27, set, 1);
    waiting_id = issue(3, 1'b0, 3, lpn, EXPECT_FILLED);
    await_handshake(waiting_id);
    wait_cycles(40);
    reg_read(REG_STATUS, status);
    if (int'(status[12:8]) != mshr_count)
      fail($sformatf("bench: case 5: STATUS.MSHR_BUSY reads %0d, expected %0d", status[12:8], mshr_count));
    if (response_cycle.exists(waiting_id))
      fail("bench: case 5: the eighth miss did not wait for a way");

    release_every_fill(3, held);
    released = cycle;
    await_response(waiting_id, 600, answered);
    reg_read(REG_STATUS, status);
    if (!answered)
      fail("case 5: a miss waiting for a way was not answered within 600 cycles after read errors freed every other way of its set");
    else if (!status[STATUS_FLUSH_BUSY])
      fail("bench: case 5: the flush write response was not held while the waiting miss was answered");
    else
      $display("CHECK: case 5: the waiting miss answered %0d cycles after the read errors were released",
               response_cycle[waiting_id] - released);

    u_dram.held_write.delete(flush_address);
    wait_idle(5000);
    wait_status_clear(STATUS_FLUSH_BUSY, "case 5: STATUS.FLUSH_BUSY");
    watch_writes('1);
    reg_write(REG_EVENT, 32'h1 << EVENT_READ_ERROR);
    serial = 1'b1;
  endtask

  // ==========================================================================
  // Case 6: quota state kept for the A1 event
  // ==========================================================================

  // One miss of function 3 (quota 4) with its fill held. AT_QUOTA is read
  // before the miss and while its fill is held, EVENT once it has ended.
  // The kept-net probe compares the stored choice-time flag with expected
  // at the install: set only if function 3 was at its quota before the
  // miss and the victim belonged to another function.
  task automatic case6_miss(string name, int port, bit [31:0] lpn, bit error, bit at_quota_before, bit expected_flag);
    bit [39:0] address;
    bit [31:0] value;
    int        id;
    int        strobes_before;
    bit        answered;

    address = model.line_address(3, lpn);
    u_dram.held_address[address] = 1'b1;
    u_dram.read_id_of.delete(address);
    if (error)
      u_dram.read_error[address] = RESP_SLVERR;
    reg_expect(REG_AT_QUOTA, 32'(at_quota_before) << 3, 32'h8, {"case 6, ", name, ": AT_QUOTA before the miss"});

    serial = 1'b0;
    id = issue(port, 1'b0, 3, lpn, error ? EXPECT_BUS_ERROR : EXPECT_FILLED);
    await_read(address);
    reg_expect(REG_AT_QUOTA, 32'h8, 32'h8, {"case 6, ", name, ": AT_QUOTA after the victim choice"});

    strobes_before   = kept_strobes;
    kept_expected    = expected_flag;
    kept_check_armed = 1'b1;
    release_fill(3, lpn);
    await_response(id, 1000, answered);
    wait_cycles(4);
    kept_check_armed = 1'b0;
    if (!answered)
      fail({"case 6, ", name, ": the miss was not answered"});
    if (kept_probe_present && kept_strobes != strobes_before + (error ? 0 : 1))
      fail($sformatf("case 6, %s: %0d eviction strobes at the install, expected %0d", name,
                     kept_strobes - strobes_before, error ? 0 : 1));
    reg_expect(REG_EVENT, 32'(error) << EVENT_READ_ERROR, '1, {"case 6, ", name, ": EVENT after the install"});
    if (error)
      reg_write(REG_EVENT, 32'h1 << EVENT_READ_ERROR);
    serial = 1'b1;
  endtask

  task automatic review_case6();
    review_restart(16'h003F, 1'b0);

    // function 5 fills sets 100, 102 and 103, function 3 owns three lines
    for (int set = 100; set < 104; set++)
      if (set != 101)
        fill_set(5, set, 0, 8);
    for (int i = 0; i < 3; i++)
      access(i, 1'b0, 3, make_lpn(1, 110 + i, 0), EXPECT_FILLED);
    reg_write(reg_quota(3), 32'd4);
    check_occupancy("case 6, function 3 below its quota");

    case6_miss("count 3 of 4, victim of function 5", 0, make_lpn(50, 100, 0), 1'b0, 1'b0, 1'b0);
    case6_miss("count 4 of 4, victim of function 5", 1, make_lpn(51, 102, 0), 1'b0, 1'b1, 1'b1);
    case6_miss("over quota, own victim", 2, make_lpn(52, 100, 0), 1'b0, 1'b1, 1'b0);
    case6_miss("over quota, read error", 3, make_lpn(53, 103, 0), 1'b1, 1'b1, 1'b0);
    check_occupancy("case 6, function 3 over its quota");

    // The sign-off bench must not reach inside the design, so there the
    // stored flag is left to the run with the probe (make bench-kept),
    // which passes +kept_required.
    if (!kept_probe_present && $test$plusargs("kept_required"))
      fail("case 6: the stored choice-time quota flag was not checked, because the kept-net probe is not compiled in");
    else if (!kept_probe_present)
      $display("NOTE: case 6: the stored quota flag is checked only in the run with the kept-net probe");
    else if (kept_mismatches != 0)
      fail($sformatf("case 6: %0d install(s) with a wrong stored quota flag, first %s", kept_mismatches, kept_first_mismatch));
    else
      $display("CHECK: case 6: the stored quota flag matched at %0d installs", kept_strobes);
  endtask

  // ==========================================================================
  // Case 7: the eviction command
  // ==========================================================================

  // AW handshakes by line address
  int        evict_writes [bit [39:0]];

  always @(posedge clk)
    if (rst_n && m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1)
      evict_writes[m_axi_awaddr] = evict_writes.exists(m_axi_awaddr) ? evict_writes[m_axi_awaddr] + 1 : 1;

  function automatic bit [31:0] evict_command(int f, int set);
    return (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_EVICT) | (32'(f) << 4) | (32'(set) << 8);
  endfunction

  function automatic int writes_of(int f, bit [31:0] lpn);
    bit [39:0] address;
    address = model.line_address(4'(f), lpn);
    return evict_writes.exists(address) ? evict_writes[address] : 0;
  endfunction

  // Each listed line must have been written exactly once since the count
  // was cleared, with the model's content, and no other line at all.
  task automatic expect_evict_writes(int f, bit [31:0] lpns [$], string when);
    bit [39:0] address;
    foreach (lpns[i]) begin
      address = model.line_address(4'(f), lpns[i]);
      if (writes_of(f, lpns[i]) != 1)
        fail($sformatf("%s: line %h of function %0d written %0d times, expected once",
                       when, lpns[i], f, writes_of(f, lpns[i])));
      else if (dram_read(address) !== model.current_line(4'(f), lpns[i]))
        fail($sformatf("%s: DRAM holds %h for line %h of function %0d, the model %h",
                       when, dram_read(address), lpns[i], f, model.current_line(4'(f), lpns[i])));
    end
    if (evict_writes.size() != lpns.size())
      fail($sformatf("%s: %0d lines written, expected %0d", when, evict_writes.size(), lpns.size()));
  endtask

  // A command written during initialization must not start a walk.
  task automatic evict_before_init();
    bit [31:0] status;
    warm_reset(3.0 * clk_period_ns);
    u_axil.write(REG_CTRL, evict_command(0, 5));
    reg_read(REG_STATUS, status);
    if (status[STATUS_INIT_DONE])
      fail("bench: case 7: the command was written after INIT_DONE rose");
    else if (status[STATUS_EVICT_BUSY])
      fail("case 7: EVICT written before INIT_DONE set EVICT_BUSY");
  endtask

  // Set 20 holds five lines of function 0 (two dirty) and three of function
  // 1 (one dirty), set 21 a dirty line of function 0. Requests are serial,
  // so the shadow follows every way.
  task automatic evict_mixed_set();
    int        set;
    bit [31:0] dirty [$];
    int        occupancy_before;

    set = 20;
    serial = 1'b1;
    fill_set(0, set, 0, 5);
    fill_set(1, set, 0, 3);
    dirty = '{make_lpn(0, set, 0), make_lpn(3, set, 1)};
    foreach (dirty[i])
      access(2, 1'b1, 0, dirty[i], EXPECT_HIT);
    access(3, 1'b1, 1, make_lpn(1, set, 0), EXPECT_HIT);
    access(0, 1'b1, 0, make_lpn(0, set + 1, 1), EXPECT_FILLED);
    occupancy_before = model.occupancy[0];
    reg_expect(reg_occupancy(0), 32'(occupancy_before), '1, "case 7: OCCUPANCY of function 0 before the eviction");

    evict_writes.delete();
    reg_write(REG_CTRL, evict_command(0, set));
    wait_status_clear(STATUS_EVICT_BUSY, "case 7: STATUS.EVICT_BUSY", 2000);
    wait_dram_quiet();
    expect_evict_writes(0, dirty, "case 7, mixed set");
    reg_expect(reg_occupancy(0), 32'(occupancy_before - 5), '1, "case 7: OCCUPANCY of function 0 after the eviction");
    reg_expect(reg_occupancy(1), 32'd3, '1, "case 7: OCCUPANCY of function 1 after the eviction");
    reg_expect(reg_function_enable(0), 32'h1, '1, "case 7: FUNC_ENABLE of function 0 after the eviction");
    check_counters("case 7, mixed set evicted");

    // other functions and sets hit, the dropped lines come back from DRAM
    for (int tag = 0; tag < 3; tag++)
      access(1, 1'b0, 1, make_lpn(tag, set, tag % 2), EXPECT_HIT);
    access(2, 1'b0, 0, make_lpn(0, set + 1, 1), EXPECT_HIT);
    for (int tag = 0; tag < 5; tag++)
      access(tag % 4, 1'b0, 0, make_lpn(tag, set, 1 - tag % 2), EXPECT_FILLED);
    access(3, 1'b0, 0, dirty[0], EXPECT_HIT);
    check_occupancy("case 7, dropped lines filled again");
  endtask

  // Four dirty lines take every writeback entry while the write responses
  // are held, so the walk stalls at its fifth step with EVICT_BUSY set. A
  // second command for set 24 is written meanwhile, past the model, and
  // must be ignored.
  task automatic evict_while_busy();
    int        set;
    int        other;
    bit [31:0] dirty [$];
    bit [31:0] status;
    int        waited;

    set   = 22;
    other = 24;
    serial = 1'b1;
    fill_set(0, set, 0, 8);
    fill_set(0, other, 0, 2);
    for (int tag = 0; tag < 4; tag++) begin
      dirty.push_back(make_lpn(tag, set, tag % 2));
      access(2, 1'b1, 0, dirty[tag], EXPECT_HIT);
    end
    access(2, 1'b1, 0, make_lpn(0, other, 0), EXPECT_HIT);

    evict_writes.delete();
    u_dram.hold_writes = 1'b1;
    reg_write(REG_CTRL, evict_command(0, set));
    waited = 0;
    while (u_dram.writes_pending() < 4 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(16);
    reg_read(REG_STATUS, status);
    if (u_dram.writes_pending() != 4)
      fail($sformatf("case 7: %0d writebacks of the four dirty lines", u_dram.writes_pending()));
    else if (!status[STATUS_EVICT_BUSY])
      fail("case 7: EVICT_BUSY fell while the walk waited for a writeback entry");

    u_axil.write(REG_CTRL, evict_command(0, other));
    wait_cycles(40);
    reg_expect(REG_CTRL, evict_command(0, other) & ~(32'h1 << CTRL_EVICT), '1, "case 7: CTRL.EVICT_SET read back");
    reg_read(REG_STATUS, status);
    if (!status[STATUS_EVICT_BUSY])
      fail("case 7: EVICT_BUSY fell before the held write responses");

    u_dram.hold_writes = 1'b0;
    wait_status_clear(STATUS_EVICT_BUSY, "case 7: STATUS.EVICT_BUSY after the write responses", 2000);
    wait_dram_quiet();
    expect_evict_writes(0, dirty, "case 7, busy walk");
    check_occupancy("case 7, second command while busy");
    access(1, 1'b0, 0, make_lpn(0, other, 0), EXPECT_HIT);
    access(1, 1'b0, 0, make_lpn(1, other, 1), EXPECT_HIT);
    access(3, 1'b0, 0, dirty[1], EXPECT_FILLED);
    access(3, 1'b0, 0, make_lpn(7, set, 0), EXPECT_FILLED);
    check_counters("case 7, second command while busy");
  endtask

  // Set 70 holds eight lines of function 0. Ways 0 and 1 are dirty and
  // flushed with their write responses held, and line 1 is updated again.
  // Six misses of function 3 hold ways 2 to 7 with held fills, and two more
  // wait without a way. The eviction drops lines 0 and 1 and leaves the
  // held ways. Once the flush writes end, the waiting misses take the
  // dropped ways, so no valid line is replaced, and line 1 is written again
  // after its flush write.
  //
  // In A1 a miss of function 3 never holds a line of function 0 as its
  // victim, so the six held misses are function 0's own. They take ways 2
  // to 7 without lowering its count, which the eviction then lowers by the
  // two dropped lines only.
  task automatic evict_frees_waiting();
    int        set;
    int        holder;
    bit [31:0] held [$];
    bit [31:0] lpn;
    int        waiting_ids [2];
    bit [31:0] status;
    bit [31:0] evictions;
    bit [31:0] value;
    int        waited;
    bit        answered;

    set = 70;
    model.shadow_exact = 1'b0;
    serial = 1'b1;
    fill_set(0, set, 0, 8);
    access(2, 1'b1, 0, make_lpn(0, set, 0), EXPECT_HIT);
    access(2, 1'b1, 0, make_lpn(1, set, 1), EXPECT_HIT);

    u_dram.hold_writes = 1'b1;
    reg_write(REG_CTRL, (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_FLUSH));
    waited = 0;
    while (u_dram.writes_open.size() < 2 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (u_dram.writes_open.size() != 2)
      fail($sformatf("bench: case 7: %0d flush writebacks held, expected 2", u_dram.writes_open.size()));
    access(3, 1'b1, 0, make_lpn(1, set, 0), EXPECT_HIT);

    serial = 1'b0;
    holder = mapcache_tb.revision_a1 ? 0 : 3;
    for (int i = 0; i < 6; i++) begin
      lpn = make_lpn(20 + i, set, 0);
      held.push_back(lpn);
      u_dram.held_address[model.line_address(4'(holder), lpn)] = 1'b1;
      void'(issue(i % 4, 1'b0, holder, lpn, EXPECT_FILLED));
    end
    wait_idle_until_offers_done();
    for (int p = 0; p < 2; p++)
      waiting_ids[p] = issue(p, 1'b1, 3, make_lpn(30 + p, set, 1), EXPECT_FILLED);
    foreach (waiting_ids[p])
      await_handshake(waiting_ids[p]);
    wait_cycles(16);
    reg_read(REG_STATUS, status);
    if (int'(status[12:8]) != 8)
      fail($sformatf("bench: case 7: STATUS.MSHR_BUSY reads %0d, expected 8", status[12:8]));
    if (!mapcache_tb.revision_a1)
      reg_expect(reg_occupancy(0), 32'd2, '1, "case 7: OCCUPANCY of function 0 with six of its lines held as victims");
    else
      reg_expect(reg_occupancy(0), 32'd8, '1, "case 7: OCCUPANCY of function 0 with six of its lines held as victims of its own misses (a1)");
    reg_read(REG_EVICT_COUNT, evictions);

    evict_writes.delete();
    reg_write(REG_CTRL, evict_command(0, set));
    wait_status_clear(STATUS_EVICT_BUSY, "case 7: STATUS.EVICT_BUSY beside waiting misses", 8000);
    reg_expect(reg_occupancy(0), mapcache_tb.revision_a1 ? 32'd6 : 32'd0, '1, "case 7: OCCUPANCY of function 0 after the eviction");
    foreach (waiting_ids[p])
      if (response_cycle.exists(waiting_ids[p]))
        fail("case 7: a waiting miss took a way whose flush write was outstanding");
    if (writes_of(0, make_lpn(1, set, 0)) != 0)
      fail("case 7: the eviction wrote line 1 before the response of its flush write");

    u_dram.hold_writes = 1'b0;
    foreach (waiting_ids[p]) begin
      await_response(waiting_ids[p], 400, answered);
      if (!answered)
        fail($sformatf("case 7: the miss of port %0d waiting for a way was not answered after the eviction", p));
    end
    release_every_fill(holder, held);
    wait_idle(5000);
    wait_status_clear(STATUS_FLUSH_BUSY, "case 7: STATUS.FLUSH_BUSY");
    wait_dram_quiet();
    expect_evict_writes(0, '{make_lpn(1, set, 0)}, "case 7, eviction beside waiting misses");
    reg_read(REG_EVICT_COUNT, value);
    if (value - evictions != 6)
      fail($sformatf("case 7: %0d installs replaced a valid line, expected the 6 held victims", value - evictions));
    reg_expect(reg_occupancy(3), mapcache_tb.revision_a1 ? 32'd2 : 32'd8, '1, "case 7: OCCUPANCY of function 3 after the installs");
    reg_expect(reg_occupancy(0), mapcache_tb.revision_a1 ? 32'd6 : 32'd0, '1, "case 7: OCCUPANCY of function 0 after the installs");

    serial = 1'b1;
    access(0, 1'b0, 0, make_lpn(0, set, 0), EXPECT_FILLED);
    access(1, 1'b0, 0, make_lpn(1, set, 0), EXPECT_FILLED);
    reg_write(REG_EVENT, 32'h1 << EVENT_WAY_WAIT);
  endtask

  // Random lookups and updates of set 40 on every port, with an eviction
  // of function 0 or 1 in that set started at a random point of each round.
  // Every response is checked against the model, and DRAM at the end.
  task automatic evict_under_traffic();
    int set;
    set = 40;
    model.shadow_exact = 1'b0;
    serial = 1'b0;
    for (int round = 0; round < 8; round++) begin
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 16; i++)
          void'(issue(p, random.chance(40), random.chance(70) ? 0 : 1,
                      make_lpn(random.range(0, 9), set, random.range(0, 1)),
                      EXPECT_ANY, random.chance(60) ? 0 : random.range(1, 3)));
      wait_cycles(random.range(4, 40));
      reg_write(REG_CTRL, evict_command(round % 3 == 2 ? 1 : 0, set));
      wait_status_clear(STATUS_EVICT_BUSY, "case 7: STATUS.EVICT_BUSY under traffic", 4000);
      wait_idle(8000);
    end
    serial = 1'b1;
    flush_and_compare("case 7, after evictions under traffic");
  endtask

  task automatic review_case7();
    evict_before_init();
    review_restart(16'h0003, 1'b0);
    evict_mixed_set();
    evict_while_busy();
    review_restart(16'h0009, 1'b0);
    evict_frees_waiting();
    review_restart(16'h0003, 1'b0);
    evict_under_traffic();
  endtask

  // ==========================================================================
  // Review run
  // ==========================================================================

  task automatic run_review2();
    string cases;
    int    errors_before;
    bit    first;

    if (!$value$plusargs("cases=%s", cases))
      cases = "1234567";
    first = 1'b1;
    for (int n = 1; n <= 7; n++) begin
      bit chosen;
      chosen = 1'b0;
      for (int i = 0; i < cases.len(); i++)
        chosen |= cases[i] == 8'("0" + n);
      if (!chosen)
        continue;
      if (first) begin
        review_restart(16'h0001, 1'b1);
        first = 1'b0;
      end
      errors_before = errors + u_dram.errors + u_axil.errors;
      first_error = "";
      case (n)
        1: review_case1();
        2: review_case2();
        3: review_case3();
        4: review_case4();
        5: review_case5();
        6: review_case6();
        7: review_case7();
        default: ;
      endcase
      u_dram.hold_reads  = 1'b0;
      u_dram.hold_writes = 1'b0;
      u_dram.held_address.delete();
      u_dram.held_write.delete();
      wait_idle(20000);
      end_checks();
      if (errors + u_dram.errors + u_axil.errors == errors_before)
        $display("CASE %0d PASS", n);
      else if (first_error != "")
        $display("CASE %0d FAIL %s", n, first_error);
      else
        $display("CASE %0d FAIL %0d errors of the DRAM or register models", n,
                 u_dram.errors + u_axil.errors + errors - errors_before);
    end
  endtask
