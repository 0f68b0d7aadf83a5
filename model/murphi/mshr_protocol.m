-- ============================================================================
-- mshr_protocol.m
-- Miss handling messages of the map cache
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule variants
-- ----------------------------------------------------------------------------

const
  -- 0 gives request traffic with read errors, 1 adds flush and invalidation
  -- with one request in flight per port
  MAINTENANCE : 0;

  PORTS      : 2;
  TAGS       : MAINTENANCE = 1 ? 1 : 2;  -- requests in flight per port
  MSHRS      : 2;
  SLOTS      : 2;                        -- merge slots, the allocating request included
  WAYS       : 2;                        -- one set
  WRITEBACKS : MAINTENANCE = 1 ? 2 : 1;
  FUNCTIONS  : 2;
  QUOTA      : 1;                        -- lines per function

  -- Lines 0 and 1 belong to function 0 and line 2 to function 1. Only line 0
  -- carries changing data, and line 2 takes updates only with maintenance.
  LINES      : 3;

  -- 0 runs the rules with the proposed fixes. Every other value restores one
  -- rule as first written, or breaks one on purpose (see README.rst).
  VARIANT    : 0;

  V_NO_LINE_MATCH     : 1;
  V_REISSUE_AS_NEW    : 2;
  V_INVALIDATE_SKIPS  : 3;
  V_INSTALL_ON_FLUSH  : 4;
  V_ERROR_NO_RETIRE   : 5;
  V_FILL_PASSES_WRITE : 6;

type
  Port       : scalarset(PORTS);
  Tag        : scalarset(TAGS);
  Mshr       : scalarset(MSHRS);
  Writeback  : scalarset(WRITEBACKS);
  Way        : 0..WAYS-1;
  WayCount   : 0..WAYS;
  Line       : 0..LINES-1;
  FunctionId : 0..FUNCTIONS-1;
  Value      : 0..1;
  Slot       : 0..SLOTS-1;
  SlotCount  : 0..SLOTS;
  ParkIndex  : 0..PORTS*TAGS-1;
  ParkCount  : 0..PORTS*TAGS;
  QueueIndex : 0..TAGS-1;
  QueueCount : 0..TAGS;

  Operation      : enum { Lookup, Update };
  RequestState   : enum { Absent, Parked, Merged };
  MshrState      : enum { Idle, Waiting, Held, Reading, Filled, Failed };
  WritebackState : enum { Empty, Loaded, Sent };
  Outcome        : enum { Parks, Hits, Merges, Allocates, Waits };

  Request : record
    state     : RequestState;
    operation : Operation;
    line      : Line;
    value     : Value;
    older     : array [Port] of array [Tag] of boolean;
  end;

  MshrEntry : record
    state : MshrState;
    line  : Line;
    way   : Way;
    retry : boolean;
    count : SlotCount;
    port  : array [Slot] of Port;
    tag   : array [Slot] of Tag;
    data  : Value;
  end;

  WritebackEntry : record
    state : WritebackState;
    line  : Line;
    data  : Value;
    flush : boolean;
    way   : Way;
  end;

  CacheWay : record
    valid    : boolean;
    line     : Line;
    dirty    : boolean;
    data     : Value;
    flushing : boolean;
  end;

  ReadTransfer : record
    busy : boolean;
    line : Line;
  end;

  WriteTransfer : record
    busy : boolean;
    line : Line;
    data : Value;
  end;

  PortQueue : record
    tag   : array [QueueIndex] of Tag;
    count : QueueCount;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  request        : array [Port] of array [Tag] of Request;
  mshr           : array [Mshr] of MshrEntry;
  writeback      : array [Writeback] of WritebackEntry;
  cache          : array [Way] of CacheWay;
  occupancy      : array [FunctionId] of WayCount;
  dram           : array [Line] of Value;
  read_channel   : array [Mshr] of ReadTransfer;
  write_channel  : array [Writeback] of WriteTransfer;

  port_queue     : array [Port] of PortQueue;
  park_order     : array [ParkIndex] of Port;
  park_count     : ParkCount;
  replay_active  : boolean;
  idle_replays   : ParkCount;   -- reissues in a row that parked again

  enabled        : array [FunctionId] of boolean;
  flush_busy     : boolean;
  flush_position : WayCount;
  inval_busy     : boolean;
  inval_started  : boolean;
  inval_position : WayCount;
  invalidated    : array [FunctionId] of boolean;

  -- reference value of every line, the newest update served
  expected       : array [Line] of Value;

-- ----------------------------------------------------------------------------
-- Lookups of the state
-- ----------------------------------------------------------------------------

function owner(line: Line): FunctionId;
begin
  return line = LINES-1 ? 1 : 0;
end;

function mshr_busy(m: Mshr): boolean;
begin
  return mshr[m].state != Idle;
end;

function mshr_has_way(m: Mshr): boolean;
begin
  return mshr[m].state != Idle & mshr[m].state != Waiting;
end;

function held(w: Way): boolean;
begin
  return exists m: Mshr do mshr_has_way(m) & mshr[m].way = w end;
end;

function eligible(w: Way): boolean;
begin
  return !held(w) & !cache[w].flushing;
end;

function any_eligible(): boolean;
begin
  return exists w: Way do eligible(w) end;
end;

function over_quota(f: FunctionId): boolean;
begin
  return occupancy[f] > QUOTA;
end;

-- Age is left out, so every way of the winning class stands for the oldest.
function victim_allowed(f: FunctionId; w: Way): boolean;
begin
  if !eligible(w) then return false; end;
  if exists v: Way do eligible(v) & !cache[v].valid end then
    return !cache[w].valid &
           forall v: Way do v < w -> !(eligible(v) & !cache[v].valid) end;
  end;
  if exists v: Way do eligible(v) & over_quota(owner(cache[v].line)) end then
    return over_quota(owner(cache[w].line));
  end;
  if exists v: Way do eligible(v) & owner(cache[v].line) = f end then
    return owner(cache[w].line) = f;
  end;
  return true;
end;

function cached(line: Line): boolean;
begin
  return exists w: Way do cache[w].valid & cache[w].line = line end;
end;

function cached_way(line: Line): Way;
begin
  for w: Way do
    if cache[w].valid & cache[w].line = line then return w; end;
  end;
  error "line not cached";
end;

function mshr_match(line: Line): boolean;
begin
  return exists m: Mshr do mshr_busy(m) & mshr[m].line = line end;
end;

function in_writeback(line: Line): boolean;
begin
  return exists b: Writeback do
    writeback[b].state != Empty & writeback[b].line = line
  end;
end;

function line_parked(line: Line): boolean;
begin
  return exists p: Port do exists t: Tag do
    request[p][t].state = Parked & request[p][t].line = line
  end end;
end;

function function_parked(f: FunctionId): boolean;
begin
  return exists p: Port do exists t: Tag do
    request[p][t].state = Parked & owner(request[p][t].line) = f
  end end;
end;

function function_in_mshr(f: FunctionId): boolean;
begin
  return exists m: Mshr do mshr_busy(m) & owner(mshr[m].line) = f end;
end;

-- the value a line holds once the writes now in flight have landed
function dram_view(line: Line): Value;
begin
  for b: Writeback do
    if writeback[b].state != Empty & writeback[b].line = line then
      return writeback[b].data;
    end;
  end;
  return dram[line];
end;

function current_value(line: Line): Value;
begin
  if cached(line) then return cache[cached_way(line)].data; end;
  return dram_view(line);
end;

function owned_ways(f: FunctionId): WayCount;
var count: WayCount;
begin
  count := 0;
  for w: Way do
    if held(w) then
      for m: Mshr do
        if mshr_has_way(m) & mshr[m].way = w & owner(mshr[m].line) = f then
          count := count + 1;
        end;
      end;
    elsif cache[w].valid & owner(cache[w].line) = f then
      count := count + 1;
    end;
  end;
  return count;
end;

function quiet(): boolean;
begin
  return (forall p: Port do forall t: Tag do request[p][t].state = Absent end end)
       & (forall m: Mshr do !mshr_busy(m) end)
       & (forall b: Writeback do writeback[b].state = Empty end)
       & !flush_busy & !inval_busy;
end;

-- ----------------------------------------------------------------------------
-- Stage C decision
-- ----------------------------------------------------------------------------

function parked_elsewhere(p: Port; t: Tag): boolean;
begin
  return exists u: Tag do u != t & request[p][u].state = Parked end;
end;

function line_parked_elsewhere(line: Line; p: Port; t: Tag): boolean;
begin
  return exists q: Port do exists u: Tag do
    !(q = p & u = t) & request[q][u].state = Parked & request[q][u].line = line
  end end;
end;

function decide(p: Port; t: Tag; line: Line; reissue: boolean): Outcome;
begin
  -- rules 3 and 4 are judged only against requests parked ahead
  if !reissue | VARIANT = V_REISSUE_AS_NEW then
    if parked_elsewhere(p, t) then return Parks; end;
    if VARIANT != V_NO_LINE_MATCH & line_parked_elsewhere(line, p, t) then
      return Parks;
    end;
  end;

  if cached(line) then return Hits; end;

  for m: Mshr do
    if mshr_busy(m) & mshr[m].line = line then
      return mshr[m].count < SLOTS ? Merges : Parks;
    end;
  end;

  if exists m: Mshr do !mshr_busy(m) end then
    return any_eligible() ? Allocates : Waits;
  end;

  return Parks;
end;

function choice_allowed(p: Port; t: Tag; line: Line; reissue: boolean; w: Way): boolean;
begin
  if decide(p, t, line, reissue) = Allocates then
    return victim_allowed(owner(line), w);
  end;
  return w = 0;
end;

-- ----------------------------------------------------------------------------
-- Actions
-- ----------------------------------------------------------------------------

procedure drop_request(p: Port; t: Tag);
begin
  undefine request[p][t];
  request[p][t].state := Absent;
  for q: Port do
    for u: Tag do
      if request[q][u].state != Absent then
        request[q][u].older[p][t] := false;
      end;
    end;
  end;
end;

procedure serve(p: Port; t: Tag; var data: Value; var dirty: boolean);
var line: Line;
begin
  line := request[p][t].line;
  assert forall q: Port do forall u: Tag do !request[p][t].older[q][u] end end
    "request served ahead of an older conflicting request";
  assert data = expected[line] "response returns a stale PPA";

  if request[p][t].operation = Update then
    data := request[p][t].value;
    dirty := true;
    expected[line] := data;
  end;

  drop_request(p, t);
end;

procedure park_tail(p: Port; t: Tag);
begin
  assert port_queue[p].count < TAGS "replay queue overflow";
  request[p][t].state := Parked;
  port_queue[p].tag[port_queue[p].count] := t;
  port_queue[p].count := port_queue[p].count + 1;
  park_order[park_count] := p;
  park_count := park_count + 1;
end;

procedure park_head(p: Port; t: Tag);
var k: 0..PORTS*TAGS;
begin
  request[p][t].state := Parked;
  for i: QueueIndex do
    k := TAGS - 1 - i;
    if k >= 1 & k <= port_queue[p].count then
      port_queue[p].tag[k] := port_queue[p].tag[k-1];
    end;
  end;
  port_queue[p].tag[0] := t;
  port_queue[p].count := port_queue[p].count + 1;
  for i: ParkIndex do
    k := PORTS*TAGS - 1 - i;
    if k >= 1 & k <= park_count then
      park_order[k] := park_order[k-1];
    end;
  end;
  park_order[0] := p;
  park_count := park_count + 1;
end;

procedure unpark_head();
var p: Port;
begin
  p := park_order[0];
  for i: ParkIndex do
    if i < park_count - 1 then park_order[i] := park_order[i+1]; end;
  end;
  undefine park_order[park_count-1];
  park_count := park_count - 1;
  for i: QueueIndex do
    if i < port_queue[p].count - 1 then
      port_queue[p].tag[i] := port_queue[p].tag[i+1];
    end;
  end;
  undefine port_queue[p].tag[port_queue[p].count-1];
  port_queue[p].count := port_queue[p].count - 1;
end;

procedure take_victim(m: Mshr; w: Way);
var f: FunctionId;
begin
  f := owner(mshr[m].line);
  assert occupancy[f] < WAYS "occupancy overflow";
  occupancy[f] := occupancy[f] + 1;
  if cache[w].valid then
    occupancy[owner(cache[w].line)] := occupancy[owner(cache[w].line)] - 1;
  end;
  mshr[m].way := w;
  mshr[m].state := Held;
  undefine mshr[m].retry;
end;

procedure allocate(p: Port; t: Tag; outcome: Outcome; w: Way);
var done: boolean;
begin
  done := false;
  for m: Mshr do
    if !done & !mshr_busy(m) then
      done := true;
      mshr[m].line := request[p][t].line;
      mshr[m].count := 1;
      mshr[m].port[0] := p;
      mshr[m].tag[0] := t;
      request[p][t].state := Merged;
      if outcome = Allocates then
        take_victim(m, w);
      else
        mshr[m].state := Waiting;
        mshr[m].retry := false;
      end;
    end;
  end;
end;

procedure merge(p: Port; t: Tag);
var line: Line;
begin
  line := request[p][t].line;
  for m: Mshr do
    if mshr_busy(m) & mshr[m].line = line then
      mshr[m].port[mshr[m].count] := p;
      mshr[m].tag[mshr[m].count] := t;
      mshr[m].count := mshr[m].count + 1;
      request[p][t].state := Merged;
    end;
  end;
end;

procedure apply(p: Port; t: Tag; outcome: Outcome; w: Way; reissue: boolean);
var hit: Way;
begin
  switch outcome
    case Hits:
      hit := cached_way(request[p][t].line);
      serve(p, t, cache[hit].data, cache[hit].dirty);
    case Merges:
      merge(p, t);
    case Allocates, Waits:
      allocate(p, t, outcome, w);
    case Parks:
      if reissue & VARIANT != V_REISSUE_AS_NEW then
        park_head(p, t);
      else
        park_tail(p, t);
      end;
  end;
end;

-- An error completion retires its MSHR like an install does, so both restart
-- the replay and wake the MSHRs that wait for a way.
procedure set_changed();
begin
  for m: Mshr do
    if mshr[m].state = Waiting then mshr[m].retry := true; end;
  end;
end;

procedure retire(m: Mshr);
begin
  undefine mshr[m];
  mshr[m].state := Idle;
  if park_count > 0 then replay_active := true; end;
  set_changed();
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  undefine request;
  for p: Port do
    for t: Tag do request[p][t].state := Absent; end;
  end;
  undefine mshr;
  for m: Mshr do mshr[m].state := Idle; end;
  undefine writeback;
  for b: Writeback do writeback[b].state := Empty; end;
  undefine cache;
  for w: Way do
    cache[w].valid := false;
    cache[w].flushing := false;
  end;
  for f: FunctionId do
    occupancy[f] := 0;
    enabled[f] := true;
    invalidated[f] := false;
  end;
  for l: Line do
    dram[l] := 0;
    expected[l] := 0;
  end;
  undefine read_channel;
  for m: Mshr do read_channel[m].busy := false; end;
  undefine write_channel;
  for b: Writeback do write_channel[b].busy := false; end;
  undefine port_queue;
  for p: Port do port_queue[p].count := 0; end;
  undefine park_order;
  park_count := 0;
  replay_active := false;
  idle_replays := 0;
  flush_busy := false;
  undefine flush_position;
  inval_busy := false;
  inval_started := false;
  undefine inval_position;
end;

-- ----------------------------------------------------------------------------
-- FTL requests
-- ----------------------------------------------------------------------------

ruleset p: Port; t: Tag; operation: Operation; line: Line; value: Value; w: Way do
  rule "request"
    request[p][t].state = Absent &
    port_queue[p].count = 0 &
    enabled[owner(line)] &
    ((operation = Lookup | line != 0) -> value = 0) &
    (operation = Update -> line = 0 | (MAINTENANCE = 1 & line = 2)) &
    choice_allowed(p, t, line, false, w)
  ==>
  var outcome: Outcome;
  begin
    outcome := decide(p, t, line, false);
    request[p][t].operation := operation;
    request[p][t].line := line;
    if operation = Update then
      request[p][t].value := value;
    else
      undefine request[p][t].value;
    end;
    for q: Port do
      for u: Tag do
        request[p][t].older[q][u] :=
          request[q][u].state != Absent & request[q][u].line = line &
          (operation = Update | request[q][u].operation = Update);
      end;
    end;
    apply(p, t, outcome, w, false);
  end;
end;

-- ----------------------------------------------------------------------------
-- Replay of parked requests
-- ----------------------------------------------------------------------------

function head_port(): Port;
begin
  return park_order[0];
end;

function head_tag(): Tag;
begin
  return port_queue[park_order[0]].tag[0];
end;

ruleset w: Way do
  rule "replay"
    replay_active & park_count > 0 &
    choice_allowed(head_port(), head_tag(),
                   request[head_port()][head_tag()].line, true, w)
  ==>
  var p: Port; t: Tag; outcome: Outcome;
  begin
    p := head_port();
    t := head_tag();
    assert request[p][t].state = Parked "replay of a request that is not parked";
    outcome := decide(p, t, request[p][t].line, true);
    unpark_head();
    apply(p, t, outcome, w, true);
    if outcome = Parks then
      assert idle_replays < park_count
        "the replay chain goes round every parked request without progress";
      idle_replays := idle_replays + 1;
      if VARIANT != V_REISSUE_AS_NEW then replay_active := false; end;
    else
      idle_replays := 0;
    end;
    if !replay_active | park_count = 0 then
      replay_active := false;
      idle_replays := 0;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Victim retry of a waiting MSHR
-- ----------------------------------------------------------------------------

ruleset m: Mshr; w: Way do
  rule "retry finds a way"
    mshr[m].state = Waiting & mshr[m].retry &
    victim_allowed(owner(mshr[m].line), w)
  ==>
  begin
    take_victim(m, w);
  end;
end;

ruleset m: Mshr do
  rule "retry finds no way"
    mshr[m].state = Waiting & mshr[m].retry & !any_eligible()
  ==>
  begin
    mshr[m].retry := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- AXI read channel
-- ----------------------------------------------------------------------------

ruleset m: Mshr do
  rule "read address"
    mshr[m].state = Held &
    (VARIANT = V_FILL_PASSES_WRITE | !in_writeback(mshr[m].line))
  ==>
  begin
    assert !read_channel[m].busy "ARID still in use";
    read_channel[m].busy := true;
    read_channel[m].line := mshr[m].line;
    mshr[m].state := Reading;
  end;
end;

ruleset m: Mshr; okay: boolean do
  rule "read response"
    read_channel[m].busy
  ==>
  begin
    assert mshr[m].state = Reading & mshr[m].line = read_channel[m].line
      "read response that no MSHR expects";
    if okay then
      mshr[m].data := dram[read_channel[m].line];
      mshr[m].state := Filled;
    else
      mshr[m].state := Failed;
    end;
    undefine read_channel[m];
    read_channel[m].busy := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Install and error completion
-- ----------------------------------------------------------------------------

-- An install waits for a flush write of its victim, because AXI does not
-- order two writes of one line that carry different IDs.
ruleset m: Mshr; b: Writeback do
  rule "install"
    mshr[m].state = Filled & writeback[b].state = Empty &
    (VARIANT = V_INSTALL_ON_FLUSH | !cache[mshr[m].way].flushing)
  ==>
  var w: Way;
  begin
    w := mshr[m].way;
    if cache[w].valid & cache[w].dirty then
      writeback[b].state := Loaded;
      writeback[b].line := cache[w].line;
      writeback[b].data := cache[w].data;
      writeback[b].flush := false;
    end;

    cache[w].valid := true;
    cache[w].line := mshr[m].line;
    cache[w].data := mshr[m].data;
    cache[w].dirty := false;
    for s: Slot do
      if s < mshr[m].count then
        serve(mshr[m].port[s], mshr[m].tag[s], cache[w].data, cache[w].dirty);
      end;
    end;

    retire(m);
  end;
end;

ruleset m: Mshr do
  rule "error completion"
    mshr[m].state = Failed
  ==>
  var w: Way;
  begin
    w := mshr[m].way;
    for s: Slot do
      if s < mshr[m].count then
        drop_request(mshr[m].port[s], mshr[m].tag[s]);
      end;
    end;

    -- Both counts go back. A victim that an invalidation dropped meanwhile
    -- gets no count back.
    occupancy[owner(mshr[m].line)] := occupancy[owner(mshr[m].line)] - 1;
    if cache[w].valid then
      occupancy[owner(cache[w].line)] := occupancy[owner(cache[w].line)] + 1;
    end;

    if VARIANT = V_ERROR_NO_RETIRE then
      undefine mshr[m];
      mshr[m].state := Idle;
    else
      retire(m);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- AXI write channel
-- ----------------------------------------------------------------------------

ruleset b: Writeback do
  rule "write address and data"
    writeback[b].state = Loaded
  ==>
  begin
    assert !write_channel[b].busy "AWID still in use";
    write_channel[b].busy := true;
    write_channel[b].line := writeback[b].line;
    write_channel[b].data := writeback[b].data;
    writeback[b].state := Sent;
  end;
end;

-- A write error only sets an event bit, so every response here is OKAY.
ruleset b: Writeback do
  rule "write response"
    write_channel[b].busy
  ==>
  begin
    assert writeback[b].state = Sent & writeback[b].line = write_channel[b].line
      "write response that no writeback entry expects";
    dram[write_channel[b].line] := write_channel[b].data;
    if writeback[b].flush then
      cache[writeback[b].way].flushing := false;
    end;
    undefine writeback[b];
    writeback[b].state := Empty;
    undefine write_channel[b];
    write_channel[b].busy := false;
    set_changed();
  end;
end;

-- ----------------------------------------------------------------------------
-- Flush
-- ----------------------------------------------------------------------------

rule "flush command"
  MAINTENANCE = 1 & !flush_busy
==>
begin
  flush_busy := true;
  flush_position := 0;
end;

rule "flush step, clean way"
  flush_busy & flush_position < WAYS &
  !(cache[flush_position].valid & cache[flush_position].dirty)
==>
begin
  flush_position := flush_position + 1;
end;

ruleset b: Writeback do
  rule "flush step, dirty way"
    flush_busy & flush_position < WAYS &
    cache[flush_position].valid & cache[flush_position].dirty &
    writeback[b].state = Empty
  ==>
  var w: Way;
  begin
    w := flush_position;
    writeback[b].state := Loaded;
    writeback[b].line := cache[w].line;
    writeback[b].data := cache[w].data;
    writeback[b].flush := true;
    writeback[b].way := w;
    cache[w].dirty := false;
    cache[w].flushing := true;
    flush_position := flush_position + 1;
  end;
end;

rule "flush done"
  flush_busy & flush_position = WAYS &
  forall b: Writeback do !(writeback[b].state != Empty & writeback[b].flush) end
==>
begin
  flush_busy := false;
  undefine flush_position;
end;

-- ----------------------------------------------------------------------------
-- Function 1 enable and invalidation
-- ----------------------------------------------------------------------------

rule "disable function 1"
  MAINTENANCE = 1 & enabled[1]
==>
begin
  enabled[1] := false;
end;

rule "enable function 1"
  !enabled[1] & !inval_busy
==>
begin
  enabled[1] := true;
  invalidated[1] := false;
end;

rule "invalidate command"
  !enabled[1] & !inval_busy
==>
begin
  inval_busy := true;
  inval_started := false;
  inval_position := 0;
end;

-- Parked requests count too, because a reissued request keeps the range
-- check of its first pass.
rule "invalidate start"
  inval_busy & !inval_started & !function_in_mshr(1) & !function_parked(1)
==>
begin
  inval_started := true;
end;

rule "invalidate step"
  inval_busy & inval_started & inval_position < WAYS
==>
var w: Way;
begin
  w := inval_position;

  -- the victim of a pending fill goes too, or it outlives the invalidation
  if cache[w].valid & owner(cache[w].line) = 1 &
     (!held(w) | VARIANT != V_INVALIDATE_SKIPS) then
    -- a pending way already gave up its count at victim choice
    if !held(w) then
      occupancy[1] := occupancy[1] - 1;
    end;
    expected[cache[w].line] := dram_view(cache[w].line);
    cache[w].valid := false;
    undefine cache[w].line;
    undefine cache[w].dirty;
    undefine cache[w].data;
  end;
  inval_position := inval_position + 1;
end;

rule "invalidate done"
  inval_busy & inval_started & inval_position = WAYS
==>
begin
  inval_busy := false;
  inval_started := false;
  undefine inval_position;
  invalidated[1] := true;
  set_changed();
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------

invariant "a way is held by one MSHR at most"
  forall m: Mshr do forall n: Mshr do
    (m != n & mshr_has_way(m) & mshr_has_way(n)) -> mshr[m].way != mshr[n].way
  end end;

invariant "a line has one MSHR at most"
  forall m: Mshr do forall n: Mshr do
    (m != n & mshr_busy(m) & mshr_busy(n)) -> mshr[m].line != mshr[n].line
  end end;

invariant "a missing line is not cached"
  forall m: Mshr do mshr_busy(m) -> !cached(mshr[m].line) end;

invariant "a line sits in one way at most"
  forall v: Way do forall w: Way do
    (v != w & cache[v].valid & cache[w].valid) -> cache[v].line != cache[w].line
  end end;

invariant "occupancy counts the lines of each function"
  forall f: FunctionId do occupancy[f] = owned_ways(f) end;

invariant "one write of a line in flight at most"
  forall b: Writeback do forall c: Writeback do
    (b != c & writeback[b].state != Empty & writeback[c].state != Empty)
      -> writeback[b].line != writeback[c].line
  end end;

invariant "an invalidated function holds no line"
  invalidated[1] -> forall w: Way do !(cache[w].valid & owner(cache[w].line) = 1) end;

-- ----------------------------------------------------------------------------
-- Data
-- ----------------------------------------------------------------------------

invariant "line 0 holds its newest value"
  current_value(0) = expected[0];

invariant "a clean line agrees with DRAM"
  forall w: Way do
    (cache[w].valid & !cache[w].dirty & !in_writeback(cache[w].line))
      -> cache[w].data = dram[cache[w].line]
  end;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

invariant "a waiting MSHR retries once a way frees"
  forall m: Mshr do
    (mshr[m].state = Waiting & !mshr[m].retry) -> !any_eligible()
  end;

invariant "parked requests are replayed"
  park_count > 0 ->
    (replay_active | exists m: Mshr do mshr_busy(m) end);

liveness "every request is answered and every unit goes idle"
  quiet();
