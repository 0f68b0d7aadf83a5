// ============================================================================
// mc_tb_protocol.svh     Directed tests from the protocol model counterexamples
// ============================================================================

  // ==========================================================================
  // Protocol tests: helpers
  // ==========================================================================

  // AW handshakes to one line address
  bit [39:0] watched_address = '1;
  int        watched_writes;

  always @(posedge clk)
    if (rst_n && m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1 && m_axi_awaddr === watched_address)
      watched_writes++;

  task automatic watch_writes(bit [39:0] address);
    watched_address = address;
    watched_writes  = 0;
  endtask

  task automatic await_response(int id, int limit, output bit answered);
    int waited;
    waited = 0;
    while (!response_cycle.exists(id) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    answered = response_cycle.exists(id);
  endtask

  // one request, answered while other requests stay held
  task automatic access_beside(int port, bit update, int f, bit [31:0] lpn, expect_t expected, string when);
    int id;
    bit answered;
    id = issue(port, update, f, lpn, expected);
    await_response(id, 2000, answered);
    if (!answered)
      fail($sformatf("%s: a request of line %h was not answered", when, lpn));
  endtask

  task automatic await_handshake(int id, int limit = 2000);
    int waited;
    waited = 0;
    while (!handshake_cycle.exists(id) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!handshake_cycle.exists(id))
      fail($sformatf("bench: request %0d was never accepted", id));
  endtask

  // The caller deletes the address from read_id_of before the request.
  task automatic await_read(bit [39:0] address, int limit = 400);
    int waited;
    waited = 0;
    while (!u_dram.read_id_of.exists(address) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!u_dram.read_id_of.exists(address))
      fail($sformatf("bench: no read of %h", address));
  endtask

  // Four requests of a line take the four merge slots of its MSHR while its
  // fill is held. The first is an update when first_update is set. Returns
  // once all four are accepted.
  task automatic fill_merge_slots(int f, bit [31:0] lpn, int port_a, int port_b, bit first_update,
                                  expect_t expected = EXPECT_FILLED);
    bit [39:0] address;
    int        ids [4];

    address = model.line_address(4'(f), lpn);
    u_dram.held_address[address] = 1'b1;
    u_dram.read_id_of.delete(address);
    for (int i = 0; i < 4; i++)
      ids[i] = issue(i % 2 == 0 ? port_a : port_b, i == 0 ? first_update : random.chance(50), f,
                     lpn | 32'(random.range(0, 1)), expected);
    foreach (ids[i])
      await_handshake(ids[i]);
    await_read(address);
    wait_cycles(4);
  endtask

  task automatic release_fill(int f, bit [31:0] lpn);
    u_dram.held_address.delete(model.line_address(4'(f), lpn));
  endtask

  // Returns in the cycle of the R beat, which comes later than the release
  // when the DRAM latency has not yet run out.
  task automatic release_and_await_fill(int f, bit [31:0] lpn);
    bit [39:0] address;
    bit [4:0]  id;
    int        waited;

    address = model.line_address(4'(f), lpn);
    id      = u_dram.read_id_of[address];
    u_dram.held_address.delete(address);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1 && m_axi_rid === id) && waited < 200);
    if (waited >= 200)
      fail($sformatf("bench: no R beat for ARID %0d", id));
  endtask

  // Back-to-back hits on three ports are granted in every cycle when no
  // internal operation is due, and each answers within the hit limit.
  task automatic check_hit_slots(int ports [3], int f, int set, string when);
    int ids [$];
    int first;
    int last;
    bit answered;

    for (int i = 0; i < 16; i++)
      foreach (ports[k])
        ids.push_back(issue(ports[k], 1'b0, f, make_lpn(k, set, i % 2), EXPECT_HIT));
    foreach (ids[i])
      await_handshake(ids[i], 400);
    foreach (ids[i])
      await_response(ids[i], 100, answered);

    first = ids[0];
    last  = ids[0];
    foreach (ids[i]) begin
      if (!handshake_cycle.exists(ids[i]) || !response_cycle.exists(ids[i])) begin
        fail($sformatf("%s: a hit was not answered", when));
        return;
      end
      if (handshake_cycle[ids[i]] < handshake_cycle[first])
        first = ids[i];
      if (handshake_cycle[ids[i]] > handshake_cycle[last])
        last = ids[i];
      if (response_cycle[ids[i]] - handshake_cycle[ids[i]] > HIT_LATENCY_LIMIT)
        fail($sformatf("%s: a hit took %0d cycles", when, response_cycle[ids[i]] - handshake_cycle[ids[i]]));
    end
    if (handshake_cycle[last] - handshake_cycle[first] != ids.size() - 1)
      fail($sformatf("%s: %0d hits on three ports took %0d slots", when, ids.size(),
                     handshake_cycle[last] - handshake_cycle[first] + 1));
  endtask

  // ==========================================================================
  // Replay run
  // ==========================================================================

  // A reissued request that finds its line's merge slots still full parks
  // again, and the replay then stops until the next MSHR retires. The
  // retirement here is a read error on another line.
  task automatic replay_reissue_full();
    bit [31:0] line;
    bit [31:0] error_line;
    int        parked_id;
    int        error_id;
    bit        answered;

    for (int tag = 0; tag < 3; tag++) begin
      void'(issue(tag, 1'b0, 1, make_lpn(tag, 20, 0)));
      void'(issue(tag, 1'b1, 1, make_lpn(tag, 20, 1)));
    end
    wait_idle();

    line = make_lpn(40, 21, 0);
    fill_merge_slots(1, line, 0, 1, 1'b1);
    parked_id = issue(3, 1'b0, 1, line | 1);
    await_handshake(parked_id);
    wait_cycles(8);

    error_line = make_lpn(41, 22, 0);
    u_dram.read_error[model.line_address(1, error_line)] = RESP_SLVERR;
    error_id = issue(2, 1'b1, 1, error_line, EXPECT_BUS_ERROR);
    await_response(error_id, 400, answered);
    if (!answered)
      fail("replay_reissue_full: the miss with a read error was not answered");
    wait_cycles(16);
    check_hit_slots('{0, 1, 2}, 1, 20, "replay_reissue_full, a parked request behind full merge slots");
    if (response_cycle.exists(parked_id))
      fail("replay_reissue_full: the request parked behind full merge slots answered before the fill");

    release_fill(1, line);
    await_response(parked_id, 1000, answered);
    if (!answered)
      fail("replay_reissue_full: the parked request was not answered after the fill");
    wait_idle();
  endtask

  // Two ports park lookups of one line while every MSHR is held. A read
  // error frees one MSHR, and both must be reissued in park order and
  // answered without any other fill returning.
  task automatic replay_same_line();
    bit [31:0] line;
    bit [31:0] held [$];
    int        first_id;
    int        second_id;
    int        error_index;
    bit        answered [2];

    error_index = random.range(0, mshr_count - 1);
    for (int i = 0; i < mshr_count; i++) begin
      bit [31:0] lpn;
      lpn = make_lpn(60 + i, 24 + i % 8, 0);
      held.push_back(lpn);
      u_dram.held_address[model.line_address(1, lpn)] = 1'b1;
      if (i == error_index)
        u_dram.read_error[model.line_address(1, lpn)] = RESP_SLVERR;
      void'(issue(2 + i % 2, random.chance(40), 1, lpn, i == error_index ? EXPECT_BUS_ERROR : EXPECT_FILLED));
    end
    wait_idle_until_offers_done();
    wait_mshrs_full("replay_same_line");

    line      = make_lpn(70, 32, 0);
    first_id  = issue(1, 1'b1, 1, line, EXPECT_FILLED);
    await_handshake(first_id);
    wait_cycles(4);
    second_id = issue(0, 1'b0, 1, line, EXPECT_FILLED);
    await_handshake(second_id);
    wait_cycles(8);

    release_fill(1, held[error_index]);
    await_response(first_id, 1500, answered[0]);
    await_response(second_id, 200, answered[1]);
    if (!answered[0] || !answered[1])
      fail($sformatf("replay_same_line: parked requests of one line answered %b after a read error freed an MSHR",
                     {answered[0], answered[1]}));
    foreach (held[i])
      release_fill(1, held[i]);
    wait_idle(8000);
  endtask

  // An update parks behind full merge slots on port 0. Port 1 looks up the
  // line from offset cycles after the fill data, so that one of its lookups
  // is granted around the replay slot of the update.
  task automatic replay_overtake(int offset);
    bit [31:0] line;
    int        update_id;

    line = make_lpn(80, 44 + offset, 0);
    fill_merge_slots(1, line, 2, 3, random.chance(50));
    update_id = issue(0, 1'b1, 1, line | 32'(random.range(0, 1)));
    await_handshake(update_id);
    wait_cycles(8);

    release_and_await_fill(1, line);
    wait_cycles(offset);
    for (int i = 0; i < 6; i++)
      void'(issue(1, 1'b0, 1, line | 32'(i % 2)));
    wait_idle();
  endtask

  // Every MSHR is busy. Port 0 parks an update of line A, port 1 an update
  // of line B, and port 3 a lookup of B behind them. The first retirement
  // lets A take the free MSHR, so B's reissue parks again and must keep its
  // place ahead of the lookup. Port 2 also looks B up from offset cycles
  // after the release, around B's reissue. Every lookup of B must see B's
  // update.
  task automatic replay_chain(int offset);
    bit [31:0] held [$];
    bit [31:0] first_line;
    bit [31:0] second_line;
    int        ids [3];

    for (int i = 0; i < mshr_count; i++) begin
      bit [31:0] lpn;
      lpn = make_lpn(160 + 8 * offset + i, 112 + i % 16, 0);
      held.push_back(lpn);
      u_dram.held_address[model.line_address(1, lpn)] = 1'b1;
      void'(issue(2 + i % 2, 1'b0, 1, lpn, EXPECT_FILLED));
    end
    wait_idle_until_offers_done();
    wait_mshrs_full("replay_chain");

    first_line  = make_lpn(300 + offset, 50, 0);
    second_line = make_lpn(300 + offset, 51, 0);
    ids[0] = issue(0, 1'b1, 1, first_line);
    await_handshake(ids[0]);
    wait_cycles(4);
    ids[1] = issue(1, 1'b1, 1, second_line | 32'(offset % 2));
    await_handshake(ids[1]);
    wait_cycles(4);
    ids[2] = issue(3, 1'b0, 1, second_line | 32'(offset % 2));
    await_handshake(ids[2]);
    wait_cycles(8);

    release_fill(1, held[0]);
    wait_cycles(offset);
    for (int i = 0; i < 3; i++)
      void'(issue(2, 1'b0, 1, second_line | 32'(i % 2)));
    wait_cycles(100);
    foreach (held[i])
      release_fill(1, held[i]);
    wait_idle();
  endtask

  // A lookup parks behind full merge slots on port 1, and port 0 updates the
  // line from offset cycles after the fill data. The lookup must not see the
  // later update.
  task automatic parked_line(int offset);
    bit [31:0] line;
    int        lookup_id;

    line = make_lpn(81, 44 + offset, 0);
    fill_merge_slots(1, line, 2, 3, 1'b1);
    lookup_id = issue(1, 1'b0, 1, line | 32'(random.range(0, 1)));
    await_handshake(lookup_id);
    wait_cycles(8);

    release_and_await_fill(1, line);
    wait_cycles(offset);
    void'(issue(0, 1'b1, 1, line | 32'(random.range(0, 1))));
    void'(issue(0, 1'b1, 1, line | 32'(random.range(0, 1))));
    wait_idle();
  endtask

  // One port streams requests of a line whose merge slots are full. The
  // grant stop leaves three in its replay queue.
  task automatic replay_depth();
    bit [31:0] line;
    int        ids [8];
    int        accepted;

    line = make_lpn(90, 36, 0);
    fill_merge_slots(1, line, 1, 2, 1'b1);
    for (int i = 0; i < 8; i++)
      ids[i] = issue(0, random.chance(50), 1, line | 32'(i % 2));
    wait_cycles(60);
    accepted = 0;
    foreach (ids[i])
      accepted += int'(handshake_cycle.exists(ids[i]));
    if (accepted != 3)
      fail($sformatf("replay_depth: %0d requests of a parked port accepted, expected 3", accepted));

    release_fill(1, line);
    wait_idle();
  endtask

  task automatic protocol_replay_tests();
    set_rsp_ready(100);
    replay_reissue_full();
    replay_same_line();
    for (int offset = 0; offset < 16; offset++)
      replay_overtake(offset);
    for (int offset = 0; offset < 16; offset++)
      parked_line(offset);
    for (int offset = 0; offset < 12; offset++)
      replay_chain(offset);
    replay_depth();
  endtask

  // ==========================================================================
  // Invalidate run
  // ==========================================================================

  // Line C of function 1 is the oldest line of a full set and the victim of
  // a function 0 miss whose fill is held while function 1 is invalidated.
  // Case 0 looks C up before the fill returns, case 1 ends the fill in a
  // read error, and case 2 installs over a dirty C.
  task automatic inval_pending(int variant);
    int        set;
    bit [31:0] victim;
    bit [31:0] newcomer;
    bit [39:0] victim_address;
    bit [39:0] newcomer_address;
    int        newcomer_id;
    bit        answered;

    set              = 100 + variant;
    victim           = make_lpn(0, set, 0);
    newcomer         = make_lpn(9, set, 0);
    victim_address   = model.line_address(1, victim);
    newcomer_address = model.line_address(0, newcomer);

    serial = 1'b1;
    reg_write(reg_function_enable(1), 32'h1);
    access(0, variant == 2, 1, victim, EXPECT_FILLED);
    for (int tag = 1; tag < 8; tag++)
      access(1, 1'b0, 2, make_lpn(tag, set, 0), EXPECT_FILLED);

    serial = 1'b0;
    u_dram.held_address[newcomer_address] = 1'b1;
    u_dram.read_id_of.delete(newcomer_address);
    if (variant == 1)
      u_dram.read_error[newcomer_address] = RESP_SLVERR;
    newcomer_id = issue(2, 1'b0, 0, newcomer, variant == 1 ? EXPECT_BUS_ERROR : EXPECT_FILLED);
    await_read(newcomer_address);

    reg_write(reg_function_enable(1), 32'h0);
    reg_write(REG_CTRL, 32'h1 | (32'h1 << CTRL_INVALIDATE) | (32'd1 << 4));
    wait_status_clear(STATUS_INVAL_BUSY, "STATUS.INVAL_BUSY");
    reg_expect(reg_occupancy(1), 32'h0, '1,
               $sformatf("inval_pending %0d: OCCUPANCY of function 1 with its victim held", variant));
    if (response_cycle.exists(newcomer_id))
      fail($sformatf("inval_pending %0d: the held miss answered", variant));

    case (variant)
      0: begin
        reg_write(reg_function_enable(1), 32'h1);
        access_beside(3, 1'b0, 1, victim, EXPECT_FILLED, "inval_pending 0");
        release_fill(0, newcomer);
        await_response(newcomer_id, 1000, answered);
      end
      1: begin
        release_fill(0, newcomer);
        await_response(newcomer_id, 1000, answered);
        wait_cycles(8);
        reg_expect(reg_occupancy(1), 32'h0, '1, "inval_pending 1: OCCUPANCY of function 1 after the read error");
        reg_write(reg_function_enable(1), 32'h1);
        access(3, 1'b0, 1, victim, EXPECT_FILLED);
      end
      default: begin
        watch_writes(victim_address);
        release_fill(0, newcomer);
        await_response(newcomer_id, 1000, answered);
        wait_dram_quiet();
        if (watched_writes != 0)
          fail("inval_pending 2: the install wrote back a dirty line that the invalidation dropped");
        watch_writes('1);
        reg_write(reg_function_enable(1), 32'h1);
        access(3, 1'b0, 1, victim, EXPECT_FILLED);
      end
    endcase
    if (!answered)
      fail($sformatf("inval_pending %0d: the miss that held the victim was not answered", variant));
    wait_idle();
  endtask

  task automatic protocol_invalidate_tests();
    model.shadow_exact = 1'b0;
    for (int variant = 0; variant < 3; variant++)
      inval_pending(variant);
    serial = 1'b1;
    end_checks();
    flush_and_compare("after the invalidation of held victims");
  endtask

  // ==========================================================================
  // Flush run
  // ==========================================================================

  // A flush writes back line X, the victim of a held fill, and its B
  // response is held. X is updated again and then evicted by the install.
  // The eviction's write must wait for the flush write's response.
  task automatic flush_pending();
    int        set;
    bit [31:0] line;
    bit [31:0] newcomer;
    bit [39:0] address;
    bit [39:0] newcomer_address;
    int        newcomer_id;
    int        waited;
    bit        answered;

    // a full set with X the only line of an over-quota function
    set  = 20;
    line = make_lpn(0, set, random.range(0, 1));
    serial = 1'b0;
    configure(16'h0100);
    if (!mapcache_tb.revision_a1) begin
      for (int tag = 0; tag < 8; tag++)
        void'(issue(tag % 4, 1'b0, 0, make_lpn(500 + tag, set, 0)));
    end else begin
      // In A1 the miss of function 8 would wait in a set that function 0
      // fills (Map Cache Specification, section 11.3). Function 0 is
      // evicted from the set first and then takes seven ways, so that X
      // finds an invalid way or a line of another function.
      reg_write(REG_CTRL, (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_EVICT) | (32'(set) << 8));
      wait_status_clear(STATUS_EVICT_BUSY, "flush_pending: STATUS.EVICT_BUSY");
      for (int tag = 0; tag < 7; tag++)
        void'(issue(tag % 4, 1'b0, 0, make_lpn(500 + tag, set, 0)));
    end
    wait_idle();
    access(1, 1'b1, 8, line, EXPECT_FILLED);
    reg_write(reg_quota(8), 32'h0);
    wait_cycles(4);

    newcomer         = make_lpn(510, set, 0);
    newcomer_address = model.line_address(0, newcomer);
    u_dram.held_address[newcomer_address] = 1'b1;
    u_dram.read_id_of.delete(newcomer_address);
    newcomer_id = issue(2, 1'b0, 0, newcomer, EXPECT_FILLED);
    await_read(newcomer_address);

    // flush write of X held
    address = model.line_address(8, line);
    u_dram.held_write[address] = 1'b1;
    watch_writes(address);
    reg_write(REG_CTRL, (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_FLUSH));
    waited = 0;
    while (watched_writes == 0 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (watched_writes == 0)
      fail("flush_pending: the flush did not write back the dirty victim of a held fill");

    access_beside(3, 1'b1, 8, line, EXPECT_HIT, "flush_pending");
    release_fill(0, newcomer);
    await_response(newcomer_id, 1000, answered);
    if (!answered)
      fail("flush_pending: the install over a line with a flush write outstanding was not answered");
    wait_cycles(100);
    if (watched_writes != 1)
      fail($sformatf("flush_pending: %0d writes of one line left before the first one's B response", watched_writes));

    u_dram.held_write.delete(address);
    wait_status_clear(STATUS_FLUSH_BUSY, "STATUS.FLUSH_BUSY");
    wait_dram_quiet();
    if (watched_writes != 2)
      fail($sformatf("flush_pending: %0d writes of the line, expected the flush and the eviction", watched_writes));
    watch_writes('1);
    check_dram("flush_pending");
    reg_write(reg_quota(8), 32'd1024);
  endtask

  task automatic protocol_flush_tests();
    set_rsp_ready(100);
    flush_pending();
  endtask

  // ==========================================================================
  // Errors run
  // ==========================================================================

  // A request parks behind full merge slots, and the fill ends in an error.
  // The error completion retires the MSHR and must start the replay.
  task automatic error_replay(bit [1:0] resp, int set);
    bit [31:0] line;
    int        parked_id;
    bit        answered;

    line = make_lpn(50, set, 0);
    u_dram.read_error[model.line_address(1, line)] = resp;
    fill_merge_slots(1, line, 0, 1, random.chance(50), EXPECT_BUS_ERROR);
    parked_id = issue(2, random.chance(50), 1, line | 32'(random.range(0, 1)), EXPECT_FILLED);
    await_handshake(parked_id);
    wait_cycles(8);

    release_fill(1, line);
    await_response(parked_id, 1500, answered);
    if (!answered) begin
      fail($sformatf("error_replay: a request parked behind a fill that ended in %s was not reissued",
                     resp == RESP_SLVERR ? "SLVERR" : "DECERR"));
      // another install retires an MSHR, so the run can go on
      void'(issue(3, 1'b0, 1, make_lpn(51, set, 0)));
    end
    wait_idle();
  endtask

  task automatic protocol_errors_tests();
    serial = 1'b0;
    error_replay(RESP_SLVERR, 24);
    error_replay(RESP_DECERR, 25);
    reg_write(REG_EVENT, 32'h1 << EVENT_READ_ERROR);
    serial = 1'b1;
  endtask

  // ==========================================================================
  // Install run
  // ==========================================================================

  // Three writebacks hold their B responses, so one entry is free. Two fills
  // whose victims are dirty return in consecutive cycles, and the second
  // install must wait for an entry.
  task automatic writeback_reserve();
    bit [31:0] newcomer [2];
    int        newcomer_id [2];
    int        writes_before;
    int        waited;
    bit        answered;

    // five full sets of dirty lines
    for (int set = 40; set < 45; set++)
      for (int tag = 0; tag < 8; tag++)
        void'(issue(tag % 4, 1'b1, 1, make_lpn(tag, set, tag % 2)));
    wait_idle();

    u_dram.hold_writes = 1'b1;
    writes_before = u_dram.writes_accepted;
    for (int set = 40; set < 43; set++)
      access(set % 4, 1'b0, 1, make_lpn(8, set, 0), EXPECT_FILLED);
    waited = 0;
    while (u_dram.writes_accepted - writes_before < 3 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (u_dram.writes_accepted - writes_before != 3)
      fail($sformatf("writeback_reserve: %0d of 3 evictions wrote back", u_dram.writes_accepted - writes_before));

    for (int i = 0; i < 2; i++) begin
      bit [39:0] address;
      newcomer[i] = make_lpn(8, 43 + i, 0);
      address     = model.line_address(1, newcomer[i]);
      u_dram.held_address[address] = 1'b1;
      u_dram.read_id_of.delete(address);
      newcomer_id[i] = issue(i, 1'b0, 1, newcomer[i], EXPECT_FILLED);
      await_read(address);
    end
    wait_cycles(30);
    for (int i = 0; i < 2; i++)
      release_fill(1, newcomer[i]);
    wait_cycles(150);
    if (response_cycle.exists(newcomer_id[0]) == response_cycle.exists(newcomer_id[1]))
      fail($sformatf("writeback_reserve: %0d of two installs with dirty victims answered with one writeback entry free",
                     int'(response_cycle.exists(newcomer_id[0])) + int'(response_cycle.exists(newcomer_id[1]))));

    u_dram.hold_writes = 1'b0;
    for (int i = 0; i < 2; i++) begin
      await_response(newcomer_id[i], 1000, answered);
      if (!answered)
        fail("writeback_reserve: an install waiting for a writeback entry was not answered");
    end
    wait_idle();
    wait_dram_quiet();
    if (u_dram.writes_accepted - writes_before != 5)
      fail($sformatf("writeback_reserve: %0d writebacks, expected 5", u_dram.writes_accepted - writes_before));
  endtask

  task automatic protocol_install_tests();
    set_rsp_ready(100);
    u_dram.ready_percent = 100;
    writeback_reserve();
  endtask
