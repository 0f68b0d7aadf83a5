// ============================================================================
// mc_tb_a1.svh           Directed tests of the A1 respin
// ============================================================================

  // ==========================================================================
  // Revision
  // ==========================================================================

  // +rev=a1 runs the bench against the A1 RTL, no plusarg means A0
  string     revision_name;
  bit        revision_a1;

  // ==========================================================================
  // Firmware rule of A1 under the A0 runs
  // ==========================================================================

  // In A1 a miss of functions 1 to 15 waits for a way in a set that
  // function 0 fills, until firmware evicts function 0 there. Under the A0
  // runs the bench plays that firmware: once WAY_WAIT is set, it evicts
  // function 0 from the set of every request that has waited 1,200 cycles,
  // and clears WAY_WAIT. A set qualifies only when function 0 has had at
  // least eight lines in it, so that the held fills and write responses of
  // the A0 runs are left alone. The directed A1 tests turn this off.
  bit        a1_firmware_on = 1'b1;
  bit        a1_firmware_done [int];

  localparam int A1_FIRMWARE_AGE = 1200;

  function automatic int function0_lines(int set);
    int count;
    count = 0;
    foreach (model.installed[key])
      if (key[35:32] == 4'd0 && int'(key[6:0]) == set)
        count++;
    return count;
  endfunction

  function automatic void waiting_sets(ref int sets [$]);
    bit listed [int];
    sets.delete();
    for (int p = 0; p < 4; p++)
      for (int t = 0; t < 8; t++)
        if (tag_busy[p][t] && tag_request[p][t].function_id != 4'd0 && tag_outcome[p][t].status_mask != 4'b1000 &&
            cycle - tag_cycle[p][t] >= A1_FIRMWARE_AGE && !a1_firmware_done.exists(int'(tag_request[p][t].id))) begin
          int set;
          set = int'(tag_request[p][t].lpn[7:1]);
          if (!listed.exists(set) && function0_lines(set) >= 8) begin
            listed[set] = 1'b1;
            sets.push_back(set);
          end
        end
  endfunction

  task automatic firmware_evict(int set);
    bit [31:0] status;
    bit [31:0] command;
    int        polls;
    int        index [$];

    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[STATUS_EVICT_BUSY] && polls < 200);
    if (status[STATUS_EVICT_BUSY])
      fail($sformatf("A1 firmware rule: EVICT_BUSY stayed set before the eviction of set %0d", set));

    // The shadow already dropped function 0's lines of a set it follows
    command = 32'(model.cache_enable) | (32'h1 << CTRL_EVICT) | (32'(set) << 8);
    index   = model.firmware_sets.find_first_index(s) with (s == set);
    if (index.size() > 0) begin
      model.firmware_sets.delete(index[0]);
      u_axil.write(REG_CTRL, command);
    end else
      reg_write(REG_CTRL, command);

    for (int p = 0; p < 4; p++)
      for (int t = 0; t < 8; t++)
        if (tag_busy[p][t] && int'(tag_request[p][t].lpn[7:1]) == set)
          a1_firmware_done[int'(tag_request[p][t].id)] = 1'b1;
    $display("NOTE: A1 firmware rule: function 0 evicted from set %0d at cycle %0d", set, cycle);
  endtask

  initial forever begin
    int        sets [$];
    bit [31:0] value;
    wait_cycles(32);
    if (revision_a1 && a1_firmware_on && rst_n) begin
      waiting_sets(sets);
      if (sets.size() > 0) begin
        reg_read(REG_EVENT, value);
        if (value[EVENT_WAY_WAIT]) begin
          foreach (sets[i])
            firmware_evict(sets[i]);
          u_axil.write(REG_EVENT, 32'h1 << EVENT_WAY_WAIT);
        end
      end
    end
  end

  // ==========================================================================
  // A1 run: helpers
  // ==========================================================================

  // EVENT is compared whole here, because the model's prediction of
  // QUOTA_EVICT must not stand in for the specification's.
  task automatic event_is(bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read(REG_EVENT, value);
    if (value !== expected)
      fail($sformatf("%s: EVENT reads %h, expected %h (%s)", what, value, expected, revision_name));
  endtask

  task automatic register_is(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h (%s)", what, address, value, expected, revision_name));
  endtask

  function automatic bit [31:0] quota_evict_bit(bit set_in_a1);
    return revision_a1 && set_in_a1 ? 32'h1 << EVENT_QUOTA_EVICT : 32'h0;
  endfunction

  task automatic answered_within(int id, int limit, string what);
    bit answered;
    await_response(id, limit, answered);
    if (!answered)
      fail($sformatf("%s: no response within %0d cycles (%s)", what, limit, revision_name));
  endtask

  task automatic hits_within_limit(int ids [$], string what);
    foreach (ids[i])
      if (latency_of(ids[i]) < 0 || latency_of(ids[i]) > HIT_LATENCY_LIMIT)
        fail($sformatf("%s: a hit took %0d cycles (%s)", what, latency_of(ids[i]), revision_name));
  endtask

  task automatic busy_mshrs_are(int expected, string what);
    bit [31:0] status;
    reg_read(REG_STATUS, status);
    if (int'(status[12:8]) != expected)
      fail($sformatf("%s: STATUS.MSHR_BUSY reads %0d, expected %0d (%s)", what, status[12:8], expected, revision_name));
  endtask

  // Fills a set with function 0, way w holding tag w, so that way 0 is the
  // oldest, and caches a line of function 0 for each port in sets 80 to 83.
  task automatic function0_set(int set, ref bit [31:0] cached [4]);
    fill_set(0, set, 0, 8);
    for (int p = 0; p < 4; p++) begin
      cached[p] = make_lpn(p, 80 + p, 0);
      access(p, 1'b0, 0, cached[p], EXPECT_FILLED);
    end
  endtask

  // ==========================================================================
  // Case 1: a miss of function 3 in a set of function 0 (DR-7)
  // ==========================================================================

  // A1 holds the miss in an MSHR without a way. It must not park, so that
  // hits on its own port and the others keep the limit, also hits of the
  // set's old lines. WAY_WAIT rises after 1,024 cycles, and the eviction
  // command then lets it install. A0 replaces function 0's oldest line.
  task automatic a1_case1_wait();
    int        set;
    bit [31:0] cached [4];
    bit [31:0] lpn;
    bit [39:0] address;
    int        miss_id;
    int        hit_ids [$];
    longint    handshake;

    review_restart(16'h0009, 1'b0);
    set = 5;
    function0_set(set, cached);
    access(2, 1'b0, 3, make_lpn(1, 90, 0), EXPECT_FILLED);
    check_occupancy("case 1, set 5 filled by function 0");

    model.shadow_exact = 1'b0;
    serial  = 1'b0;
    lpn     = make_lpn(40, set, 1);
    address = model.line_address(3, lpn);
    u_dram.read_id_of.delete(address);
    miss_id = issue(1, 1'b1, 3, lpn, EXPECT_FILLED);
    await_handshake(miss_id);
    handshake = handshake_cycle[miss_id];

    for (int tag = 1; tag < 5; tag++)
      hit_ids.push_back(issue(1, 1'b0, 0, make_lpn(tag, set, tag % 2), EXPECT_HIT));
    for (int p = 0; p < 4; p++)
      hit_ids.push_back(issue(p, 1'b0, 0, cached[p] | 1, EXPECT_HIT));
    hit_ids.push_back(issue(1, 1'b0, 3, make_lpn(1, 90, 1), EXPECT_HIT));
    await_read(address, 100);
    wait_cycles(60);
    hits_within_limit(hit_ids, "case 1, hits beside the miss");

    while (cycle < handshake + 960)
      @(posedge clk);
    event_is(32'h0, "case 1, before 1,024 cycles");
    while (cycle < handshake + 1060)
      @(posedge clk);
    if (revision_a1) begin
      event_is(32'h1 << EVENT_WAY_WAIT, "case 1, after 1,024 cycles of waiting");
      if (response_cycle.exists(miss_id))
        fail("case 1: the miss of function 3 replaced a line of function 0");
      busy_mshrs_are(1, "case 1, miss waiting for a way");
      register_is(reg_occupancy(0), 32'd12, "case 1: OCCUPANCY of function 0 while the miss waits");

      // the firmware rule
      reg_write(REG_CTRL, evict_command(0, set));
      wait_status_clear(STATUS_EVICT_BUSY, "case 1: STATUS.EVICT_BUSY", 2000);
      answered_within(miss_id, 400, "case 1, waiting miss after the eviction");
      register_is(reg_function_enable(0), 32'h1, "case 1: FUNC_ENABLE of function 0 after the eviction");
      reg_write(REG_EVENT, 32'h1 << EVENT_WAY_WAIT);
      event_is(32'h0, "case 1, WAY_WAIT cleared");
    end else begin
      event_is(32'h0, "case 1, after 1,024 cycles");
      if (!response_cycle.exists(miss_id) || response_cycle[miss_id] - handshake > 100)
        fail("case 1: the miss of function 3 did not replace the oldest line of function 0 at once");
    end
    wait_idle();

    serial = 1'b1;
    register_is(reg_occupancy(0), revision_a1 ? 32'd4 : 32'd11, "case 1: OCCUPANCY of function 0 after the miss");
    register_is(reg_occupancy(3), 32'd2, "case 1: OCCUPANCY of function 3 after the miss");
    access(3, 1'b0, 3, lpn, EXPECT_HIT);
    access(0, 1'b0, 0, make_lpn(1, set, 0), revision_a1 ? EXPECT_FILLED : EXPECT_HIT);
    access(0, 1'b0, 0, make_lpn(0, set, 1), EXPECT_FILLED);
  endtask

  // Set 6 holds six lines of function 0, which is over its quota, and two
  // of function 5 in ways 6 and 7. A0 takes function 0's oldest line for a
  // miss of function 3 (rule 2); A1 skips it and takes the oldest line of
  // function 5 (rule 4). The shadow follows the revision and must agree.
  task automatic a1_case1_mixed();
    int set;

    review_restart(16'h0029, 1'b0);
    set = 6;
    fill_set(0, set, 0, 6);
    fill_set(5, set, 0, 2);
    reg_write(reg_quota(0), 32'd2);
    check_occupancy("case 1, function 0 over its quota in set 6");

    access(1, 1'b0, 3, make_lpn(40, set, 0), EXPECT_FILLED);
    check_occupancy("case 1, a miss of function 3 in set 6");
    access(2, 1'b0, 5, make_lpn(1, set, 1), EXPECT_HIT);
    access(2, 1'b0, 0, make_lpn(1, set, 1), EXPECT_HIT);
    access(2, 1'b0, 5, make_lpn(0, set, 1), revision_a1 ? EXPECT_FILLED : EXPECT_HIT);
    access(2, 1'b0, 0, make_lpn(0, set, 1), revision_a1 ? EXPECT_HIT : EXPECT_FILLED);
    reg_write(reg_quota(0), 32'd1024);
    check_occupancy("case 1, set 6 after the checks");
  endtask

  task automatic a1_case1();
    a1_case1_wait();
    a1_case1_mixed();
  endtask

  // ==========================================================================
  // Case 2: misses on every MSHR, then the eviction (DR-16)
  // ==========================================================================

  // Function 3 misses on sixteen lines of a set that function 0 fills,
  // four per port. In A1 the first eight hold every MSHR without a way and
  // the rest park, so every port stops. The eviction of function 0 in the
  // set must let every waiting MSHR install and every parked request
  // complete, with function 0 enabled throughout and its dirty lines in
  // DRAM. In A0 the misses replace function 0's lines as they come.
  task automatic a1_case2();
    int        set;
    bit [31:0] cached [4];
    bit [31:0] dirty [$];
    bit [31:0] evictions;
    bit [31:0] value;
    bit [31:0] occupancy;
    int        miss_ids [$];
    int        hit_ids [$];
    int        blocked_ids [$];
    longint    first_wait;

    review_restart(16'h0009, 1'b0);
    set = 5;
    function0_set(set, cached);
    for (int tag = 1; tag < 8; tag += 3) begin
      dirty.push_back(make_lpn(tag, set, tag % 2));
      access(2, 1'b1, 0, dirty[dirty.size() - 1], EXPECT_HIT);
    end
    reg_read(REG_EVICT_COUNT, evictions);
    evict_writes.delete();

    model.shadow_exact = 1'b0;
    serial = 1'b0;
    for (int i = 0; i < 8; i++)
      miss_ids.push_back(issue(i % 4, 1'b0, 3, make_lpn(40 + i, set, i % 2), EXPECT_FILLED));
    foreach (miss_ids[i])
      await_handshake(miss_ids[i]);
    first_wait = handshake_cycle[miss_ids[0]];
    wait_cycles(40);
    if (revision_a1) begin
      busy_mshrs_are(mshr_count, "case 2, eight misses waiting for ways");
      foreach (miss_ids[i])
        if (response_cycle.exists(miss_ids[i]))
          fail("case 2: a miss of function 3 replaced a line of function 0");
    end

    // function 0 hits on every port beside the waiting misses
    for (int p = 0; p < 4; p++)
      hit_ids.push_back(issue(p, 1'b0, 0, cached[p], EXPECT_HIT));
    wait_cycles(30);
    hits_within_limit(hit_ids, "case 2, function 0 hits beside eight waiting misses");

    // eight more misses, which park in A1 and stop every port
    for (int i = 8; i < 16; i++)
      miss_ids.push_back(issue(i % 4, 1'b0, 3, make_lpn(40 + i, set, i % 2), EXPECT_FILLED));
    wait_cycles(60);
    for (int p = 0; p < 4; p++)
      blocked_ids.push_back(issue(p, 1'b0, 0, cached[p] | 1, EXPECT_HIT));
    wait_cycles(60);
    if (revision_a1)
      foreach (blocked_ids[p])
        if (handshake_cycle.exists(blocked_ids[p]))
          fail($sformatf("case 2: port %0d took a request while its misses were parked", p));

    while (cycle < first_wait + 1060)
      @(posedge clk);
    if (revision_a1) begin
      event_is(32'h1 << EVENT_WAY_WAIT, "case 2, after 1,024 cycles of waiting");
      foreach (miss_ids[i])
        if (response_cycle.exists(miss_ids[i]))
          fail("case 2: a miss answered before the eviction");

      reg_write(REG_CTRL, evict_command(0, set));
      wait_status_clear(STATUS_EVICT_BUSY, "case 2: STATUS.EVICT_BUSY", 2000);
      register_is(reg_function_enable(0), 32'h1, "case 2: FUNC_ENABLE of function 0 after the eviction");
    end else
      event_is(32'h0, "case 2, after 1,024 cycles");

    foreach (miss_ids[i])
      answered_within(miss_ids[i], 1500, $sformatf("case 2, miss %0d of function 3", i));
    foreach (blocked_ids[p])
      answered_within(blocked_ids[p], 400, $sformatf("case 2, hit on port %0d behind the misses", p));
    wait_idle(5000);
    hits_within_limit(blocked_ids, "case 2, hits once the ports run again");
    wait_dram_quiet();

    // In A1 a waiting miss may retry before the walk has dropped every
    // line and take a line of function 3 installed just before it (rule 3),
    // so ways can stay invalid. Each of the 16 installs then either fills
    // an invalid way or replaces a valid line, and the set ends with 16 less
    // the replaced lines. In A0 the first eight replace function 0's lines.
    expect_evict_writes(0, dirty, "case 2, dirty lines of function 0");
    reg_read(REG_EVICT_COUNT, value);
    value -= evictions;
    reg_read(reg_occupancy(3), occupancy);
    if (revision_a1 && (value + occupancy != 16 || occupancy == 0 || occupancy > 8))
      fail($sformatf("case 2: %0d installs replaced a valid line and function 3 holds %0d lines, expected 16 in all (a1)",
                     value, occupancy));
    else if (!revision_a1 && (value != 16 || occupancy != 8))
      fail($sformatf("case 2: %0d installs replaced a valid line and function 3 holds %0d lines, expected 16 and 8 (a0)",
                     value, occupancy));
    else
      $display("CHECK: case 2: %0d installs replaced a valid line, function 3 holds %0d lines of the set (%s)",
               value, occupancy, revision_name);
    register_is(reg_occupancy(0), 32'd4, "case 2: OCCUPANCY of function 0 at the end");
    if (revision_a1) begin
      reg_write(REG_EVENT, 32'h1 << EVENT_WAY_WAIT);
      event_is(32'h0, "case 2, WAY_WAIT cleared");
    end
    serial = 1'b1;
  endtask

  // ==========================================================================
  // Case 3: function 0 misses in a set of its own lines
  // ==========================================================================

  // Its own oldest line is replaced at once in both revisions, also while
  // a miss of function 3 waits in the set (A1), which keeps waiting.
  task automatic a1_case3();
    int        set;
    bit [31:0] cached [4];
    int        order [8] = '{3, 0, 1, 2, 4, 5, 6, 7};
    int        waiting_id;
    int        own_id;
    bit [31:0] value;

    review_restart(16'h0009, 1'b0);
    set = 7;
    function0_set(set, cached);
    foreach (order[i])
      access(1, 1'b0, 0, make_lpn(order[i], set, 1), EXPECT_HIT);

    // exact: way 3 is the oldest
    access(2, 1'b1, 0, make_lpn(20, set, 0), EXPECT_FILLED);
    check_occupancy("case 3, function 0 missed in its own set");
    for (int tag = 0; tag < 8; tag++)
      if (tag != 3)
        access(3, 1'b0, 0, make_lpn(tag, set, 0), EXPECT_HIT);
    access(3, 1'b0, 0, make_lpn(20, set, 1), EXPECT_HIT);
    access(3, 1'b0, 0, make_lpn(3, set, 0), EXPECT_FILLED);
    check_occupancy("case 3, the replaced line read back");

    // beside a waiting miss of function 3
    model.shadow_exact = 1'b0;
    serial = 1'b0;
    waiting_id = issue(1, 1'b0, 3, make_lpn(41, set, 0), EXPECT_FILLED);
    await_handshake(waiting_id);
    wait_cycles(50);
    own_id = issue(0, 1'b0, 0, make_lpn(21, set, 1), EXPECT_FILLED);
    answered_within(own_id, 100, "case 3, a miss of function 0 beside a waiting miss");
    wait_cycles(50);
    if (revision_a1 && response_cycle.exists(waiting_id))
      fail("case 3: the miss of function 3 took a way after the install of function 0");
    if (!revision_a1 && !response_cycle.exists(waiting_id))
      fail("case 3: the miss of function 3 was not answered");
    while (cycle < handshake_cycle[waiting_id] + 1060)
      @(posedge clk);
    reg_read(REG_EVENT, value);
    if (value !== 32'(revision_a1) << EVENT_WAY_WAIT)
      fail($sformatf("case 3: EVENT reads %h (%s)", value, revision_name));
    if (revision_a1) begin
      reg_write(REG_CTRL, evict_command(0, set));
      answered_within(waiting_id, 400, "case 3, waiting miss after the eviction");
      reg_write(REG_EVENT, 32'h1 << EVENT_WAY_WAIT);
    end
    wait_idle();
    serial = 1'b1;
  endtask

  // ==========================================================================
  // Cases 4 to 7: QUOTA_EVICT
  // ==========================================================================

  // Function 5 fills sets 100 to 103, set 104 holds a line of function 6 in
  // its oldest way and seven of function 5. Function 3 owns three lines
  // and has quota 4. Requests are serial, so the shadow follows every way.
  task automatic quota_setup();
    review_restart(16'h0069, 1'b0);
    for (int set = 100; set < 104; set++)
      fill_set(5, set, 0, 8);
    fill_set(6, 104, 0, 1);
    fill_set(5, 104, 0, 7);
    for (int i = 0; i < 3; i++)
      access(i, 1'b0, 3, make_lpn(1, 110 + i, 0), EXPECT_FILLED);
    reg_write(reg_quota(3), 32'd4);
    check_occupancy("QUOTA_EVICT cases, function 3 at 3 of 4");
  endtask

  // One miss, of function 3 unless told, whose fill is held until EVENT
  // has been read
  task automatic quota_miss(string name, bit [31:0] lpn, bit error, bit [31:0] event_held, bit [31:0] event_after,
                            input int requester = 3);
    bit [39:0] address;
    int        id;

    address = model.line_address(4'(requester), lpn);
    u_dram.held_address[address] = 1'b1;
    u_dram.read_id_of.delete(address);
    if (error)
      u_dram.read_error[address] = RESP_SLVERR;
    serial = 1'b0;
    id = issue(1, 1'b0, requester, lpn, error ? EXPECT_BUS_ERROR : EXPECT_FILLED);
    await_read(address);
    wait_cycles(8);
    event_is(event_held, {name, ", fill held"});
    release_fill(requester, lpn);
    answered_within(id, 1000, name);
    wait_cycles(4);
    event_is(event_after, {name, ", after the install"});
    serial = 1'b1;
  endtask

  task automatic a1_case4();
    quota_setup();
    register_is(REG_AT_QUOTA, 32'h0, "case 4: AT_QUOTA before the miss");
    quota_miss("case 4, count 3 of 4, victim of function 5", make_lpn(50, 100, 0), 1'b0, 32'h0, 32'h0);
    register_is(REG_AT_QUOTA, 32'h8, "case 4: AT_QUOTA after the miss");
    check_occupancy("case 4, function 3 at its quota");
    check_counters("case 4");
  endtask

  task automatic a1_case5();
    quota_setup();
    access(0, 1'b0, 3, make_lpn(50, 100, 0), EXPECT_FILLED);
    event_is(32'h0, "case 5, function 3 reaching its quota");

    // at quota, another function's line
    quota_miss("case 5, count 4 of 4, victim of function 5", make_lpn(51, 102, 0), 1'b0, 32'h0, quota_evict_bit(1'b1));
    check_occupancy("case 5, function 3 over its quota");
    reg_write(REG_EVENT, 32'h1 << EVENT_QUOTA_EVICT);
    event_is(32'h0, "case 5, QUOTA_EVICT cleared");

    // over quota, its own line of set 100 by rule 2, and an invalid way
    quota_miss("case 5, own victim", make_lpn(52, 100, 0), 1'b0, 32'h0, 32'h0);
    access(2, 1'b0, 5, make_lpn(1, 100, 0), EXPECT_HIT);
    quota_miss("case 5, invalid way", make_lpn(53, 105, 0), 1'b0, 32'h0, 32'h0);
    check_occupancy("case 5, own and invalid victims");
    check_counters("case 5");
  endtask

  task automatic a1_case6();
    quota_setup();
    access(0, 1'b0, 3, make_lpn(50, 100, 0), EXPECT_FILLED);
    quota_miss("case 6, at quota, read error", make_lpn(54, 103, 0), 1'b1, 32'h0, 32'h1 << EVENT_READ_ERROR);
    check_occupancy("case 6, after the read error");
    reg_write(REG_EVENT, 32'h1 << EVENT_READ_ERROR);

    // the same miss without the error
    quota_miss("case 6, at quota, read again", make_lpn(54, 103, 0), 1'b0, 32'h0, quota_evict_bit(1'b1));
    reg_write(REG_EVENT, 32'h1 << EVENT_QUOTA_EVICT);
    event_is(32'h0, "case 6, QUOTA_EVICT cleared");
    check_occupancy("case 6, after the second fill");
    check_counters("case 6");
  endtask

  // The victim, function 6's line in set 104, is dropped by the
  // invalidation of function 6 while the fill is held. The install then
  // finds the way invalid, replaces nothing and sets no event.
  task automatic a1_case7();
    bit [31:0] lpn;
    bit [39:0] address;
    bit [31:0] evictions;
    int        id;

    quota_setup();
    access(0, 1'b0, 3, make_lpn(50, 100, 0), EXPECT_FILLED);
    reg_read(REG_EVICT_COUNT, evictions);

    lpn     = make_lpn(55, 104, 0);
    address = model.line_address(3, lpn);
    u_dram.held_address[address] = 1'b1;
    u_dram.read_id_of.delete(address);
    serial = 1'b0;
    id = issue(1, 1'b0, 3, lpn, EXPECT_FILLED);
    await_read(address);
    register_is(reg_occupancy(6), 32'h0, "case 7: OCCUPANCY of function 6 with its line held as a victim");

    reg_write(reg_function_enable(6), 32'h0);
    reg_write(REG_CTRL, 32'h1 | (32'h1 << CTRL_INVALIDATE) | (32'd6 << 4));
    wait_status_clear(STATUS_INVAL_BUSY, "case 7: STATUS.INVAL_BUSY");
    model.victim_dropped(1'b0);
    event_is(32'h0, "case 7, victim dropped, fill held");
    release_fill(3, lpn);
    answered_within(id, 1000, "case 7, install after the invalidation");
    wait_cycles(4);
    event_is(32'h0, "case 7, install over a dropped victim");
    register_is(REG_EVICT_COUNT, evictions, "case 7: EVICT_COUNT after the install over a dropped victim");
    serial = 1'b1;
    reg_write(reg_function_enable(6), 32'h1);
    access(2, 1'b0, 6, make_lpn(0, 104, 0), EXPECT_FILLED);
    check_occupancy("case 7, after the install");
    check_counters("case 7");
  endtask

  // ==========================================================================
  // Case 8: QUOTA_EVICT against its clear
  // ==========================================================================

  // Functions 3 and 5 have quota 0, so function 3 is always at quota and
  // function 5's oldest line of a set is the victim of every miss until
  // the set holds only lines of function 3. Each trial clears
  // an old QUOTA_EVICT while an install sets it again, and the bit must
  // read 1 exactly when the install's stage C is in the clear's cycle or
  // later. Stage C is its slot plus 2, and the slot is 4 cycles before its
  // response into an empty queue. The clear acts in the clk cycle that
  // starts at the pclk edge where the later of the AW and W handshakes
  // completes.
  int        race_set;
  int        race_installs;

  function automatic longint cycle_at(realtime when);
    return cycle - longint'($floor(($realtime - when) / clk_period_ns + 0.5));
  endfunction

  task automatic quota_install(output int id, output bit [31:0] lpn, input bit hold);
    bit [39:0] address;
    if (race_installs % 8 == 0) begin
      race_set = 8 + race_installs / 8;
      serial = 1'b1;
      fill_set(5, race_set, 0, 8);
    end
    lpn     = make_lpn(100 + race_installs % 8, race_set, 0);
    address = model.line_address(3, lpn);
    race_installs++;
    u_dram.read_id_of.delete(address);
    if (hold)
      u_dram.held_address[address] = 1'b1;
    serial = 1'b0;
    id = issue(0, 1'b0, 3, lpn, EXPECT_FILLED);
    await_read(address);
  endtask

  task automatic clear_race_quota(int lead, output int offset, output bit kept);
    int        id;
    bit [31:0] value;
    bit [31:0] lpn;
    realtime   write_time;
    longint    install_c;
    longint    clear_cycle;

    // an old event
    reg_read(REG_EVENT, value);
    if (!value[EVENT_QUOTA_EVICT]) begin
      quota_install(id, lpn, 1'b0);
      answered_within(id, 400, "case 8, old event");
      wait_cycles(4);
    end

    quota_install(id, lpn, 1'b1);
    if (lead < 0) begin
      release_fill(3, lpn);
      wait_cycles(-lead);
      @(posedge pclk);
      u_axil.write(REG_EVENT, 32'h1 << EVENT_QUOTA_EVICT);
    end else begin
      @(posedge pclk);
      fork
        u_axil.write(REG_EVENT, 32'h1 << EVENT_QUOTA_EVICT);
        begin
          wait_cycles(lead);
          release_fill(3, lpn);
        end
      join
    end
    answered_within(id, 400, "case 8, racing install");
    wait_idle();
    #(clk_period_ns / 4.0);

    write_time  = u_axil.w_handshake_time > u_axil.aw_handshake_time ? u_axil.w_handshake_time
                                                                     : u_axil.aw_handshake_time;
    clear_cycle = cycle_at(write_time) + 1;
    install_c   = response_cycle[id] - 2;
    offset      = int'(install_c - clear_cycle);
    reg_read(REG_EVENT, value);
    kept = value[EVENT_QUOTA_EVICT];
    model.quota_evict_event = kept;
    serial = 1'b1;
  endtask

  task automatic a1_case8();
    int    offset;
    bit    kept;
    int    lead;
    bit    seen [int];
    string pattern;
    int    missing;

    review_restart(16'h0029, 1'b0);
    model.shadow_exact = 1'b0;
    reg_write(reg_quota(3), 32'd0);
    reg_write(reg_quota(5), 32'd0);
    race_installs = 0;
    pattern = "";

    for (int i = 0; i < 40; i++) begin
      missing = 3;
      for (int k = 2; k >= -2; k--)
        if (!seen.exists(k))
          missing = k;
      if (i < 18)
        lead = i - 6;
      else if (missing == 3 || !revision_a1)
        break;
      else
        lead = missing + random.range(2, 6);
      clear_race_quota(lead, offset, kept);
      seen[offset] = 1'b1;
      pattern = {pattern, $sformatf(" %0d:%0d", offset, kept)};
      if (!revision_a1 && kept)
        fail($sformatf("case 8: QUOTA_EVICT read 1 in A0 (install %0d cycles after the clear)", offset));
      else if (revision_a1 && kept != (offset >= 0))
        fail($sformatf("case 8: an install %0d cycle(s) after the clear's cycle left QUOTA_EVICT %0d", offset, kept));
    end
    if (revision_a1)
      for (int k = -2; k <= 2; k++)
        if (!seen.exists(k))
          fail($sformatf("bench: case 8: no install %0d cycle(s) after the clear's cycle", k));
    $display("CHECK: case 8: QUOTA_EVICT against its clear (install C after the clear cycle : kept):%s", pattern);
    reg_write(REG_EVENT, 32'h1 << EVENT_QUOTA_EVICT);
    event_is(32'h0, "case 8, QUOTA_EVICT cleared at the end");
  endtask

  // ==========================================================================
  // Case 9: QUOTA_EVICT takes the requester's own flag
  // ==========================================================================

  // Function 0 misses over lines of function 5, first at its quota with
  // every other function below, then below its quota with functions 3 and
  // 15 at theirs. Quota 0 puts a function with no lines at quota. Only the
  // requester's flag may decide the event, so a select that reads another
  // function's flag fails one of the two installs.
  task automatic a1_case9();
    quota_setup();
    for (int i = 0; i < 3; i++)
      access(i, 1'b0, 0, make_lpn(2, 113 + i, 0), EXPECT_FILLED);
    reg_write(reg_quota(0), 32'd3);
    register_is(REG_AT_QUOTA, 32'h0001, "case 9: AT_QUOTA with function 0 at 3 of 3");

    // requester at quota, functions 3 and 15 below
    quota_miss("case 9, function 0 at quota, victim of function 5", make_lpn(60, 100, 0), 1'b0, 32'h0,
               quota_evict_bit(1'b1), 0);
    register_is(reg_occupancy(0), 32'd4, "case 9: OCCUPANCY of function 0 after the first install");
    reg_write(REG_EVENT, 32'h1 << EVENT_QUOTA_EVICT);
    event_is(32'h0, "case 9, QUOTA_EVICT cleared");

    // requester below quota, functions 3 and 15 at quota
    reg_write(reg_quota(0), 32'd1024);
    reg_write(reg_quota(3), 32'd0);
    reg_write(reg_quota(15), 32'd0);
    register_is(REG_AT_QUOTA, 32'h8008, "case 9: AT_QUOTA with functions 3 and 15 at quota");
    quota_miss("case 9, function 0 below quota, victim of function 5", make_lpn(61, 101, 0), 1'b0, 32'h0, 32'h0, 0);

    reg_write(reg_quota(3), 32'd1024);
    reg_write(reg_quota(15), 32'd1024);
    check_occupancy("case 9, after both installs");
    check_counters("case 9");
  endtask

  // ==========================================================================
  // A1 run
  // ==========================================================================

  task automatic run_a1();
    string cases;
    int    errors_before;
    bit    first;

    a1_firmware_on      = 1'b0;
    model.firmware_rule = 1'b0;
    if (!$value$plusargs("cases=%s", cases))
      cases = "123456789";
    first = 1'b1;
    for (int n = 1; n <= 9; n++) begin
      bit chosen;
      chosen = 1'b0;
      for (int i = 0; i < cases.len(); i++)
        chosen |= cases[i] == 8'("0" + n);
      if (!chosen)
        continue;
      if (first) begin
        review_restart(16'h0001, rst_n !== 1'b1);
        first = 1'b0;
      end
      errors_before = errors + u_dram.errors + u_axil.errors;
      first_error = "";
      case (n)
        1: a1_case1();
        2: a1_case2();
        3: a1_case3();
        4: a1_case4();
        5: a1_case5();
        6: a1_case6();
        7: a1_case7();
        8: a1_case8();
        9: a1_case9();
        default: ;
      endcase
      u_dram.hold_reads  = 1'b0;
      u_dram.hold_writes = 1'b0;
      u_dram.held_address.delete();
      u_dram.held_write.delete();
      wait_idle(20000);
      end_checks();
      if (errors + u_dram.errors + u_axil.errors == errors_before)
        $display("CASE %0d PASS (%s)", n, revision_name);
      else if (first_error != "")
        $display("CASE %0d FAIL %s", n, first_error);
      else
        $display("CASE %0d FAIL %0d errors of the DRAM or register models", n,
                 u_dram.errors + u_axil.errors + errors - errors_before);
    end
    a1_firmware_on      = 1'b1;
    model.firmware_rule = 1'b1;
  endtask
