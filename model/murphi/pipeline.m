-- ============================================================================
-- pipeline.m
-- Lookup pipeline of the map cache, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule variants
-- ----------------------------------------------------------------------------

const
  -- 0 gives updates and data with few requests in flight, 1 gives lookups
  -- only, with more requests in flight than a replay queue holds
  PARKING : 0;

  PORTS   : 2;
  LIMIT0  : PARKING = 1 ? 4 : 2;   -- requests in flight on port 0
  LIMIT1  : PARKING = 1 ? 2 : 1;   -- and on port 1
  KINDS   : PARKING = 1 ? 1 : 4;   -- request kinds, see kind_request
  DEPTH   : 3;                     -- replay queue entries per port
  MSHRS   : 2;
  SLOTS   : 2;                     -- merge slots, the allocating request included
  WAYS    : 2;                     -- one set
  LINES   : 3;                     -- word 0 of the data line takes updates
  UNKNOWN : 2;                     -- entry data that no write has defined
  DRAIN   : 40;                    -- cycles for an idle FTL to see the pipeline empty

  -- 0 runs the rules with the proposed fixes. Every other value restores one
  -- rule as first written, or breaks one on purpose (see README.rst).
  VARIANT : 0;

  V_NO_BYPASS        : 1;
  V_NO_FORWARD       : 2;
  V_REISSUE_LEAVES   : 3;
  V_SHARED_BANK      : 4;
  V_UNRESERVED_WRITE : 5;
  V_LATE_EXCLUSION   : 6;

type
  Port      : 0..PORTS-1;
  Mshr      : 0..MSHRS-1;
  Way       : 0..WAYS-1;
  Line      : scalarset(LINES);
  Word      : 0..1;
  Bank      : 0..1;
  Value     : 0..1;
  Entry     : 0..UNKNOWN;
  Kind      : 0..KINDS-1;
  Flight    : 0..LIMIT0;
  Slot      : 0..SLOTS-1;
  SlotCount : 0..SLOTS;
  QueueSlot : 0..DEPTH-1;
  QueueFill : 0..DEPTH;
  OrderSlot : 0..PORTS*DEPTH-1;
  OrderFill : 0..PORTS*DEPTH;
  FillChoice : 0..MSHRS;       -- MSHRS stands for no fill
  PortChoice : 0..PORTS;       -- PORTS stands for no grant

  Operation  : enum { Lookup, Update };
  OpKind     : enum { Bubble, Fresh, Reissue, Install };
  Outcome    : enum { Parks, Hits, Merges, Allocates };
  MshrState  : enum { Free, Held, Reading, Filled, Installing };
  WriteState : enum { Idle, Reserved, Loading, Full };
  GrantKind  : enum { NoGrant, PortGrant, InstallGrant, ReplayGrant };

  Request : record
    operation : Operation;
    line      : Line;
    word      : Word;
    value     : Value;
    expect    : Value;
  end;

  -- one pipeline stage register
  Op : record
    kind      : OpKind;
    port      : Port;
    request   : Request;
    mshr      : Mshr;
    dirty     : array [Way] of boolean;
    way       : Way;
    writeback : boolean;
    line_data : array [Word] of Value;
    read      : array [Word] of Entry;
  end;

  EntryWrite : record
    valid : boolean;
    way   : Way;
    mask  : array [Word] of boolean;
    data  : array [Word] of Value;
  end;

  DirtyWrite : record
    valid : boolean;
    dirty : array [Way] of boolean;
  end;

  MergeSlot : record
    port    : Port;
    request : Request;
  end;

  MshrEntry : record
    state        : MshrState;
    line         : Line;
    way          : Way;
    victim_valid : boolean;
    victim_line  : Line;
    count        : SlotCount;
    slot         : array [Slot] of MergeSlot;
    data         : array [Word] of Value;
  end;

  WritebackEntry : record
    state : WriteState;
    line  : Line;
    data  : array [Word] of Entry;
  end;

  ReplayQueue : record
    entry : array [QueueSlot] of Request;
    count : QueueFill;
  end;

  TagEntry : record
    valid : boolean;
    line  : Line;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  stage_r       : Op;
  stage_c       : Op;
  stage_d       : Op;
  stage_o       : Op;
  write_pending : EntryWrite;   -- presented in stage O, performed this cycle
  write_done    : EntryWrite;   -- performed in the cycle before
  dirty_pending : DirtyWrite;   -- presented in stage C, performed this cycle

  grant         : GrantKind;
  grant_port    : Port;
  grant_mshr    : Mshr;

  tag           : array [Way] of TagEntry;
  dirty         : array [Way] of boolean;
  entry         : array [Way] of array [Word] of Entry;

  mshr          : array [Mshr] of MshrEntry;
  writeback     : WritebackEntry;
  dram          : array [Word] of Value;    -- data line

  queue         : array [Port] of ReplayQueue;
  order         : array [OrderSlot] of Port;
  order_count   : OrderFill;
  replay_active : boolean;

  in_flight     : array [Port] of Flight;
  responses     : array [Port] of Flight;

  data_line     : Line;                     -- the line whose data is checked
  expected      : array [Word] of Value;    -- data line, in grant order

-- ----------------------------------------------------------------------------
-- Request words
-- ----------------------------------------------------------------------------

-- Kind 0 looks up word 0 of any line, kind 1 looks up word 1 of the data
-- line, and kinds 2 and 3 update word 0 of the data line with 0 and 1.
function kind_allowed(kind: Kind; line: Line): boolean;
begin
  return kind = 0 | PARKING = 0 & line = data_line;
end;

function kind_request(kind: Kind; line: Line): Request;
var request: Request;
begin
  undefine request;
  request.operation := kind >= 2 ? Update : Lookup;
  request.line := line;
  request.word := kind = 1 ? 1 : 0;
  if request.operation = Update then
    request.value := kind = 3 ? 1 : 0;
  end;
  return request;
end;

function is_data_line(line: Line): boolean;
begin
  return PARKING = 0 & line = data_line;
end;

function bank(way: Way; word: Word): Bank;
begin
  return VARIANT = V_SHARED_BANK ? way : word;
end;

-- ----------------------------------------------------------------------------
-- Lookups of the state
-- ----------------------------------------------------------------------------

function cached(line: Line): boolean;
begin
  return exists w: Way do tag[w].valid & tag[w].line = line end;
end;

function cached_way(line: Line): Way;
begin
  for w: Way do
    if tag[w].valid & tag[w].line = line then return w; end;
  end;
  error "line not cached";
end;

function mshr_busy(m: Mshr): boolean;
begin
  return mshr[m].state != Free;
end;

function held(w: Way): boolean;
begin
  return exists m: Mshr do mshr_busy(m) & mshr[m].way = w end;
end;

function victim_allowed(w: Way): boolean;
begin
  if held(w) then return false; end;
  if exists v: Way do !held(v) & !tag[v].valid end then
    return !tag[w].valid &
           forall v: Way do v < w -> !(!held(v) & !tag[v].valid) end;
  end;
  return true;
end;

-- a reissued request stays queued until it has passed stage C
function line_parked(line: Line): boolean;
begin
  return exists p: Port do exists i: QueueSlot do
    i < queue[p].count & queue[p].entry[i].line = line
  end end;
end;

function decide(op: Op): Outcome;
var line: Line;
begin
  line := op.request.line;

  -- a reissued request is the oldest parked one, so rules 3 and 4 skip it
  if op.kind = Fresh then
    if queue[op.port].count > 0 then return Parks; end;
    if line_parked(line) then return Parks; end;
  end;

  if cached(line) then return Hits; end;

  for m: Mshr do
    if mshr_busy(m) & mshr[m].line = line then
      return mshr[m].count < SLOTS ? Merges : Parks;
    end;
  end;

  if exists m: Mshr do !mshr_busy(m) end then return Allocates; end;
  return Parks;
end;

function allocates(): boolean;
begin
  return (stage_c.kind = Fresh | stage_c.kind = Reissue) &
         decide(stage_c) = Allocates;
end;

function limit(p: Port): Flight;
begin
  return p = 0 ? LIMIT0 : LIMIT1;
end;

function write_blocked(line: Line): boolean;
begin
  return (writeback.state = Loading | writeback.state = Full) &
         writeback.line = line;
end;

function quiet(): boolean;
begin
  return stage_r.kind = Bubble & stage_c.kind = Bubble &
         stage_d.kind = Bubble & stage_o.kind = Bubble &
         !write_pending.valid & !dirty_pending.valid & grant = NoGrant &
         (forall m: Mshr do !mshr_busy(m) end) &
         writeback.state = Idle & order_count = 0 &
         (forall p: Port do in_flight[p] = 0 end);
end;

-- ----------------------------------------------------------------------------
-- Small actions
-- ----------------------------------------------------------------------------

procedure clear_op(var op: Op);
begin
  undefine op;
  op.kind := Bubble;
end;

procedure clear_write(var write: EntryWrite);
begin
  undefine write;
  write.valid := false;
end;

procedure respond(p: Port; value: Entry; expect: Value);
begin
  assert value = expect "response returns a stale PPA";
  assert responses[p] < limit(p) "response queue overflow";
  responses[p] := responses[p] + 1;
end;

-- the writes of the two operations ahead are not yet in the array
function bypass(read: Entry; way: Way; word: Word): Entry;
begin
  if VARIANT = V_NO_BYPASS then return read; end;
  if write_pending.valid & write_pending.way = way & write_pending.mask[word] then
    return write_pending.data[word];
  end;
  if write_done.valid & write_done.way = way & write_done.mask[word] then
    return write_done.data[word];
  end;
  return read;
end;

function entry_read(way: Way; word: Word): Entry;
begin
  if write_pending.valid & write_pending.way = way & write_pending.mask[word] then
    return UNKNOWN;
  end;
  return entry[way][word];
end;

procedure park(p: Port; request: Request);
begin
  assert queue[p].count < DEPTH "replay queue overflow, a parked request is lost";
  queue[p].entry[queue[p].count] := request;
  queue[p].count := queue[p].count + 1;
  order[order_count] := p;
  order_count := order_count + 1;
end;

procedure park_head(p: Port; request: Request);
var k: 0..PORTS*DEPTH;
begin
  assert queue[p].count < DEPTH "replay queue overflow, a parked request is lost";
  for i: QueueSlot do
    k := DEPTH - 1 - i;
    if k >= 1 & k <= queue[p].count then
      queue[p].entry[k] := queue[p].entry[k-1];
    end;
  end;
  queue[p].entry[0] := request;
  queue[p].count := queue[p].count + 1;
  for i: OrderSlot do
    k := PORTS*DEPTH - 1 - i;
    if k >= 1 & k <= order_count then order[k] := order[k-1]; end;
  end;
  order[0] := p;
  order_count := order_count + 1;
end;

procedure unpark_head();
var p: Port;
begin
  p := order[0];
  for i: OrderSlot do
    if i < order_count - 1 then order[i] := order[i+1]; end;
  end;
  undefine order[order_count-1];
  order_count := order_count - 1;
  for i: QueueSlot do
    if i < queue[p].count - 1 then queue[p].entry[i] := queue[p].entry[i+1]; end;
  end;
  undefine queue[p].entry[queue[p].count-1];
  queue[p].count := queue[p].count - 1;
end;

-- ----------------------------------------------------------------------------
-- Stage C
-- ----------------------------------------------------------------------------

procedure stage_c_request(var new_dirty: DirtyWrite; victim: Way);
var outcome: Outcome; p: Port; line: Line; done: boolean;
begin
  p := stage_c.port;
  line := stage_c.request.line;
  outcome := decide(stage_c);

  if stage_c.kind = Fresh & outcome != Parks then
    assert queue[p].count = 0 "a request overtakes a parked request of its port";
    assert !(stage_r.kind = Reissue & stage_r.request.line = line)
      "a request overtakes a reissued request of its line";
  end;

  -- parked requests and their replay
  if stage_c.kind = Reissue & VARIANT != V_REISSUE_LEAVES then
    if outcome = Parks then
      replay_active := false;
    else
      assert order[0] = p & queue[p].entry[0] = stage_c.request
        "a reissued request is not the oldest parked one";
      unpark_head();
      if order_count = 0 then replay_active := false; end;
    end;
  elsif stage_c.kind = Reissue then
    if outcome = Parks then
      park_head(p, stage_c.request);
      replay_active := false;
    elsif order_count = 0 then
      replay_active := false;
    end;
  elsif outcome = Parks then
    park(p, stage_c.request);
  end;

  switch outcome
    case Hits:
      stage_c.way := cached_way(line);
      new_dirty.valid := true;
      new_dirty.dirty := stage_c.dirty;
      if stage_c.request.operation = Update then
        new_dirty.dirty[stage_c.way] := true;
      end;

    case Merges:
      for m: Mshr do
        if mshr_busy(m) & mshr[m].line = line then
          mshr[m].slot[mshr[m].count].port := p;
          mshr[m].slot[mshr[m].count].request := stage_c.request;
          mshr[m].count := mshr[m].count + 1;
        end;
      end;

    case Allocates:
      done := false;
      for m: Mshr do
        if !done & !mshr_busy(m) then
          done := true;
          mshr[m].state := Held;
          mshr[m].line := line;
          mshr[m].way := victim;
          mshr[m].victim_valid := tag[victim].valid;
          if tag[victim].valid then mshr[m].victim_line := tag[victim].line; end;
          mshr[m].count := 1;
          mshr[m].slot[0].port := p;
          mshr[m].slot[0].request := stage_c.request;
        end;
      end;

    case Parks:
  end;

  if outcome != Hits then clear_op(stage_c); end;
end;

procedure stage_c_install(var new_dirty: DirtyWrite);
var m: Mshr; w: Way; data: array [Word] of Value; updated: boolean;
begin
  m := stage_c.mshr;
  w := mshr[m].way;
  data := mshr[m].data;
  updated := false;

  -- merged requests in arrival order
  for s: Slot do
    if s < mshr[m].count then
      alias slot: mshr[m].slot[s].request do
        respond(mshr[m].slot[s].port, data[slot.word], slot.expect);
        if slot.operation = Update then
          data[slot.word] := slot.value;
          updated := true;
        end;
      end;
    end;
  end;

  stage_c.way := w;
  stage_c.line_data := data;
  stage_c.writeback := mshr[m].victim_valid & stage_c.dirty[w];
  if VARIANT = V_UNRESERVED_WRITE then
    assert !stage_c.writeback | writeback.state = Idle
      "writeback buffer overflow";
  else
    assert writeback.state = Reserved "install without a writeback entry";
  end;
  if stage_c.writeback then
    writeback.state := Loading;
    writeback.line := mshr[m].victim_line;
  elsif VARIANT != V_UNRESERVED_WRITE then
    writeback.state := Idle;
  end;

  new_dirty.valid := true;
  new_dirty.dirty := stage_c.dirty;
  new_dirty.dirty[w] := updated;

  undefine mshr[m];
  mshr[m].state := Free;
  if order_count > 0 then replay_active := true; end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure clock(choice: PortChoice; request: Request; victim: Way;
                fill: FillChoice; drain: boolean);
var
  stage_i   : Op;
  new_write : EntryWrite;
  new_dirty : DirtyWrite;
  uses      : array [Bank] of 0..2;
  word      : Word;
  parked    : array [Port] of boolean;
begin
  -- one read beat and one write response per cycle
  if fill < MSHRS then
    for d: Word do
      mshr[fill].data[d] := is_data_line(mshr[fill].line) ? dram[d] : 0;
    end;
    mshr[fill].state := Filled;
  end;
  if drain then
    assert is_data_line(writeback.line) "only the data line is ever dirty";
    for d: Word do
      assert writeback.data[d] != UNKNOWN "writeback of undefined data";
      dram[d] := writeback.data[d];
    end;
    undefine writeback;
    writeback.state := Idle;
  end;

  for q: Port do parked[q] := queue[q].count > 0; end;

  -- port 0 operations on the entry banks
  for b: Bank do uses[b] := 0; end;
  if write_pending.valid then
    for d: Word do
      if write_pending.mask[d] then
        uses[bank(write_pending.way, d)] := uses[bank(write_pending.way, d)] + 1;
      end;
    end;
  end;
  assert forall b: Bank do uses[b] <= 1 end
    "two port 0 operations on one entry bank in one cycle";

  -- stage O bypass and response
  clear_write(new_write);
  if stage_o.kind = Install then
    if stage_o.writeback then
      assert writeback.state = Loading "victim data without a writeback entry";
      for d: Word do
        writeback.data[d] := bypass(stage_o.read[d], stage_o.way, d);
      end;
      writeback.state := Full;
    end;
    new_write.valid := true;
    new_write.way := stage_o.way;
    for d: Word do
      new_write.mask[d] := true;
      new_write.data[d] := stage_o.line_data[d];
    end;
  elsif stage_o.kind != Bubble then
    word := stage_o.request.word;
    respond(stage_o.port, bypass(stage_o.read[word], stage_o.way, word),
            stage_o.request.expect);
    if stage_o.request.operation = Update then
      new_write.valid := true;
      new_write.way := stage_o.way;
      new_write.mask[word] := true;
      new_write.mask[1-word] := false;
      new_write.data[word] := stage_o.request.value;
    end;
  end;

  -- stage D entry read on port 1
  if stage_d.kind = Install then
    if stage_d.writeback then
      for d: Word do stage_d.read[d] := entry_read(stage_d.way, d); end;
    end;
  elsif stage_d.kind != Bubble then
    word := stage_d.request.word;
    stage_d.read[word] := entry_read(stage_d.way, word);
  end;

  -- stage C decision or install
  undefine new_dirty;
  new_dirty.valid := false;
  if stage_c.kind = Install then
    stage_c_install(new_dirty);
  elsif stage_c.kind != Bubble then
    stage_c_request(new_dirty, victim);
  end;

  -- Stage R captures the age and dirty word with forwarding from stages D and
  -- C. A request that misses never uses it, and no tag can change before its
  -- stage C.
  if stage_r.kind = Install | stage_r.kind != Bubble & cached(stage_r.request.line) then
    stage_r.dirty := dirty;
    if VARIANT != V_NO_FORWARD then
      if dirty_pending.valid then stage_r.dirty := dirty_pending.dirty; end;
      if new_dirty.valid then stage_r.dirty := new_dirty.dirty; end;
    end;
    if stage_r.kind = Install then
      tag[stage_r.way].valid := true;
      tag[stage_r.way].line := mshr[stage_r.mshr].line;
    end;
  end;

  -- stage I
  clear_op(stage_i);
  switch grant
    case PortGrant:
      stage_i.kind := Fresh;
      stage_i.port := grant_port;
      stage_i.request := request;
      if is_data_line(request.line) then
        stage_i.request.expect := expected[request.word];
        if request.operation = Update then
          expected[request.word] := request.value;
        end;
      else
        stage_i.request.expect := 0;
      end;
      assert in_flight[grant_port] < limit(grant_port) "too many requests in flight";
      in_flight[grant_port] := in_flight[grant_port] + 1;
    case InstallGrant:
      stage_i.kind := Install;
      stage_i.mshr := grant_mshr;
      stage_i.way := mshr[grant_mshr].way;
    case ReplayGrant:
      stage_i.kind := Reissue;
      stage_i.port := order[0];
      stage_i.request := queue[order[0]].entry[0];
      if VARIANT = V_REISSUE_LEAVES then unpark_head(); end;
    case NoGrant:
  end;

  -- writes performed in this cycle
  if write_pending.valid then
    for d: Word do
      if write_pending.mask[d] then
        entry[write_pending.way][d] := write_pending.data[d];
      end;
    end;
  end;
  if dirty_pending.valid then dirty := dirty_pending.dirty; end;

  -- issue decision for the next cycle
  undefine grant_port;
  undefine grant_mshr;
  grant := NoGrant;
  for m: Mshr do
    if grant = NoGrant & mshr[m].state = Filled & writeback.state = Idle then
      grant := InstallGrant;
      grant_mshr := m;
      mshr[m].state := Installing;
      if VARIANT != V_UNRESERVED_WRITE then writeback.state := Reserved; end;
    end;
  end;
  if grant = NoGrant & replay_active & order_count > 0 &
     stage_i.kind != Reissue & stage_r.kind != Reissue then
    grant := ReplayGrant;
  end;
  -- a request that parks in stage C this cycle already stops the grant
  if grant = NoGrant & choice < PORTS then
    if in_flight[choice] < limit(choice) &
       (VARIANT = V_LATE_EXCLUSION ? !parked[choice] : queue[choice].count = 0) then
      grant := PortGrant;
      grant_port := choice;
    end;
  end;

  -- fills wait for the write of their line
  for m: Mshr do
    if mshr[m].state = Held & !write_blocked(mshr[m].line) then
      mshr[m].state := Reading;
    end;
  end;

  -- the FTL takes one response per port and cycle
  for q: Port do
    if responses[q] > 0 then
      responses[q] := responses[q] - 1;
      in_flight[q] := in_flight[q] - 1;
    end;
  end;

  -- shift
  stage_o := stage_d;
  stage_d := stage_c;
  stage_c := stage_r;
  stage_r := stage_i;
  write_done := write_pending;
  write_pending := new_write;
  dirty_pending := new_dirty;
end;

-- ----------------------------------------------------------------------------
-- Start state, after initialization
-- ----------------------------------------------------------------------------

ruleset line: Line do
startstate
begin
  clear_op(stage_r);
  clear_op(stage_c);
  clear_op(stage_d);
  clear_op(stage_o);
  clear_write(write_pending);
  clear_write(write_done);
  undefine dirty_pending;
  dirty_pending.valid := false;
  grant := NoGrant;
  undefine grant_port;
  undefine grant_mshr;
  for w: Way do
    undefine tag[w];
    tag[w].valid := false;
    dirty[w] := false;
    for d: Word do entry[w][d] := UNKNOWN; end;
  end;
  undefine mshr;
  for m: Mshr do mshr[m].state := Free; end;
  undefine writeback;
  writeback.state := Idle;
  for d: Word do
    dram[d] := 0;
    expected[d] := 0;
  end;
  if PARKING = 0 then
    data_line := line;
  else
    undefine data_line;
  end;
  undefine queue;
  for p: Port do
    queue[p].count := 0;
    in_flight[p] := 0;
    responses[p] := 0;
  end;
  undefine order;
  order_count := 0;
  replay_active := false;
end;
end;

-- ----------------------------------------------------------------------------
-- Clock and DRAM
-- ----------------------------------------------------------------------------

-- The next grant goes to any port that may issue, or to none, which covers
-- every round-robin order and every gap between requests.
ruleset choice: PortChoice; victim: Way; fill: FillChoice; drain: boolean do
  rule "clock"
    grant != PortGrant &
    (fill < MSHRS -> mshr[fill].state = Reading) &
    (drain -> writeback.state = Full) &
    (allocates() ? victim_allowed(victim) : victim = 0)
  ==>
  var request: Request;
  begin
    undefine request;
    clock(choice, request, victim, fill, drain);
  end;

  ruleset kind: Kind; line: Line do
    rule "clock with a request"
      grant = PortGrant & kind_allowed(kind, line) &
      (fill < MSHRS -> mshr[fill].state = Reading) &
      (drain -> writeback.state = Full) &
      (allocates() ? victim_allowed(victim) : victim = 0)
    ==>
    begin
      clock(choice, kind_request(kind, line), victim, fill, drain);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

function first_victim(): Way;
begin
  for w: Way do
    if victim_allowed(w) then return w; end;
  end;
  return 0;
end;

function first_fill(): FillChoice;
begin
  for m: Mshr do
    if mshr[m].state = Reading then return m; end;
  end;
  return MSHRS;
end;

-- The FTL stops issuing and DRAM answers in the next cycle. Every cycle here
-- is a legal clock step, so an empty end state shows that every request in
-- flight can still be answered. A state with a port granted reaches one
-- without through an ordinary clock step. Variant runs leave this out, so
-- that their traces show every cycle.
rule "drain"
  VARIANT = 0 & !quiet() & grant != PortGrant
==>
var cycles: 0..DRAIN; request: Request;
begin
  cycles := 0;
  undefine request;
  while !quiet() & cycles < DRAIN do
    clock(PORTS, request, allocates() ? first_victim() : 0, first_fill(),
          writeback.state = Full);
    cycles := cycles + 1;
  end;
  assert quiet() "the pipeline does not empty, a request is never answered";
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------

invariant "a line sits in one way at most"
  forall v: Way do forall w: Way do
    (v != w & tag[v].valid & tag[w].valid) -> tag[v].line != tag[w].line
  end end;

invariant "a line has one MSHR at most"
  forall m: Mshr do forall n: Mshr do
    (m != n & mshr_busy(m) & mshr_busy(n)) -> mshr[m].line != mshr[n].line
  end end;

invariant "a way is held by one MSHR at most"
  forall m: Mshr do forall n: Mshr do
    (m != n & mshr_busy(m) & mshr_busy(n)) -> mshr[m].way != mshr[n].way
  end end;

-- the tag is written in the first cycle of an install, the MSHR retires in C
invariant "a missing line is not cached"
  forall m: Mshr do
    (mshr_busy(m) & mshr[m].state != Installing) -> !cached(mshr[m].line)
  end;

invariant "an idle cache holds the newest values of the data line"
  PARKING = 0 & quiet() ->
    forall d: Word do
      (cached(data_line) ? entry[cached_way(data_line)][d] : dram[d]) = expected[d]
    end;

invariant "every install in flight holds a writeback entry"
  (grant = InstallGrant ? 1 : 0) + (stage_r.kind = Install ? 1 : 0) +
  (stage_c.kind = Install ? 1 : 0) <= 1;

invariant "parked requests are replayed"
  order_count > 0 ->
    (replay_active | exists m: Mshr do mshr_busy(m) end);

