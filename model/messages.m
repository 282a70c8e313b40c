-- SIZES
const
  WAYS: 2;
  VERSIONS: 2;

type
  Core: scalarset(2);
  Line: scalarset(3);
  Version: 0 .. VERSIONS - 1;
  Depth: 0 .. 2;

  Operation: enum { RD_SHARED, RD_UNIQUE, CLEAN_EVICT, WRITE_BACK };
  Status: enum { HIT, MISS, RETRY };
  FilterState: enum { FILTER_INVALID, FILTER_SHARED, FILTER_EXCLUSIVE, FILTER_MODIFIED };
  SnoopKind: enum { NO_SNOOP, DOWNGRADE, INVALIDATE };

  -- WAIT_UPGRADE keeps its shared copy until the fill or an invalidation
  CacheState: enum {
    INVALID, SHARED, EXCLUSIVE, MODIFIED,
    WAIT_SHARED, WAIT_UNIQUE, WAIT_UPGRADE,
    EVICT_CLEAN, EVICT_DIRTY
  };

  Cache: record
    state: CacheState;
    data: Version;        -- the write-back buffer in EVICT_DIRTY
    granted: boolean;     -- read answered HIT or MISS, fill still owed
  end;

  Request: record
    valid: boolean;
    op: Operation;
    data: Version;        -- WRITE_BACK only
  end;

  Fill: record
    valid: boolean;
    grant: CacheState;
    data: Version;
  end;

  Response: record
    valid: boolean;
    dirty: boolean;
    data: Version;
    behindRecall: boolean; -- sent after a recall response that is still in flight
  end;

  Entry: record
    state: FilterState;
    sharers: array [Core] of boolean;
  end;

  Transaction: record
    core: Core;
    grant: CacheState;
    snoop: SnoopKind;
    waiting: array [Core] of boolean;
    filled: boolean;
  end;

  RecallSlot: record
    busy: boolean;
    line: Line;
    waiting: array [Core] of boolean;
    snoop: array [Core] of boolean;
    response: array [Core] of Response;
    acknowledge: boolean; -- rcl_ack on its way to the filter
  end;

var
  -- CORES
  cache: array [Core] of array [Line] of Cache;

  -- NETWORK
  -- Rumur has no multiset, so every channel holds one message per core and
  -- line, and any of them can be taken next.
  request: array [Core] of array [Line] of Request;
  fill: array [Core] of array [Line] of Fill;
  done: array [Core] of array [Line] of boolean;   -- final answer to an eviction
  snoop: array [Core] of array [Line] of SnoopKind;
  snoopResponse: array [Core] of array [Line] of Response;

  -- FILTER
  filter: array [Line] of Entry;
  recall: RecallSlot;

  -- HOME NODE
  pending: array [Line] of array [0 .. 1] of Transaction;
  pendingCount: array [Line] of Depth;
  memory: array [Line] of Version;     -- LLC data
  latest: array [Line] of Version;     -- last value written, for the data check

-- HELPERS
function tracked(l: Line): boolean;
begin
  return filter[l].state != FILTER_INVALID;
end;

function recalling(l: Line): boolean;
begin
  return recall.busy & recall.line = l;
end;

function occupancy(): 0 .. 3;
var count: 0 .. 3;
begin
  count := 0;
  for l: Line do
    if tracked(l) then
      count := count + 1;
    end;
  end;
  return count;
end;

function holdsCopy(c: Core; l: Line): boolean;
var state: CacheState;
begin
  state := cache[c][l].state;
  return state = SHARED | state = EXCLUSIVE | state = MODIFIED | state = WAIT_UPGRADE;
end;

function owns(c: Core; l: Line): boolean;
var state: CacheState;
begin
  state := cache[c][l].state;
  return state = EXCLUSIVE | state = MODIFIED;
end;

function waitingRead(c: Core; l: Line): boolean;
var state: CacheState;
begin
  state := cache[c][l].state;
  return state = WAIT_SHARED | state = WAIT_UNIQUE | state = WAIT_UPGRADE;
end;

-- the home node has taken the copy over: its invalidation is queued or in flight
function invalidating(c: Core; l: Line): boolean;
begin
  return exists i: 0 .. 1 do
    i < pendingCount[l] & pending[l][i].snoop = INVALIDATE & pending[l][i].waiting[c]
  end;
end;

-- A core has at most one request outstanding, to keep the run short.
function idle(c: Core): boolean;
var state: CacheState;
begin
  for l: Line do
    state := cache[c][l].state;
    if state != INVALID & state != SHARED & state != EXCLUSIVE & state != MODIFIED then
      return false;
    end;
  end;
  return true;
end;

function needsVictim(c: Core; l: Line): boolean;
begin
  return (request[c][l].op = RD_SHARED | request[c][l].op = RD_UNIQUE)
       & !recalling(l) & !tracked(l) & occupancy() = WAYS;
end;

-- STEPS THAT CAN WAIT
-- A target with an answered read completes the fill before it takes the
-- recall, or it would hold the line after acknowledging.
function takesRecall(c: Core): boolean;
begin
  return recall.busy & recall.snoop[c] & !cache[c][recall.line].granted;
end;

-- The home node snoops only for its oldest read of a line, so a core answers
-- its snoop at once, even with its own newer read already answered.
function takesHomeSnoop(c: Core; l: Line): boolean;
begin
  return snoop[c][l] != NO_SNOOP;
end;

-- The responses of one core reach the home node in the order sent, or a
-- recall's dirty data could land after the fill that needed it.
function takesSnoopResponse(c: Core; l: Line): boolean;
begin
  return snoopResponse[c][l].valid & !snoopResponse[c][l].behindRecall;
end;

-- The acknowledge never waits for the request ready.
function takesAcknowledge(): boolean;
begin
  return recall.acknowledge;
end;

procedure clearRequest(c: Core; l: Line);
begin
  request[c][l].valid := false;
  undefine request[c][l].op;
  undefine request[c][l].data;
end;

procedure clearEntry(l: Line);
begin
  filter[l].state := FILTER_INVALID;
  for k: Core do
    filter[l].sharers[k] := false;
  end;
end;

-- HOME NODE ACTIONS
procedure sendFill(l: Line);
var c: Core;
begin
  c := pending[l][0].core;
  assert !fill[c][l].valid "second fill in flight";
  fill[c][l].valid := true;
  fill[c][l].grant := pending[l][0].grant;
  fill[c][l].data := memory[l];
  pending[l][0].filled := true;
end;

-- The home node works on one read of a line at a time, so its snoops never
-- meet a fill that it has not yet sent.
procedure startTransaction(l: Line);
var quiet: boolean;
begin
  quiet := true;
  for k: Core do
    if pending[l][0].waiting[k] then
      assert snoop[k][l] = NO_SNOOP "second home snoop in flight";
      snoop[k][l] := pending[l][0].snoop;
      quiet := false;
    end;
  end;
  if quiet then
    sendFill(l);
  end;
end;

procedure finishTransaction(l: Line);
begin
  if pendingCount[l] = 2 then
    pending[l][0] := pending[l][1];
  end;
  undefine pending[l][pendingCount[l] - 1];
  pendingCount[l] := pendingCount[l] - 1;
  if pendingCount[l] > 0 then
    startTransaction(l);
  end;
end;

procedure acceptRead(c: Core; l: Line; op: Operation; status: Status; before: Entry);
var t: Transaction;
begin
  undefine t;
  t.core := c;
  t.snoop := NO_SNOOP;
  t.filled := false;
  for k: Core do
    t.waiting[k] := false;
  end;

  if op = RD_SHARED & status = MISS then
    t.grant := EXCLUSIVE;
  elsif op = RD_SHARED then
    if before.sharers[c] then
      error "RD_SHARED answered HIT for a core the filter already tracks";
    end;
    t.grant := SHARED;
    if before.state = FILTER_EXCLUSIVE | before.state = FILTER_MODIFIED then
      t.snoop := DOWNGRADE;
      for k: Core do
        t.waiting[k] := before.sharers[k];
      end;
    end;
  else
    t.grant := MODIFIED;
    if status = HIT then
      t.snoop := INVALIDATE;
      for k: Core do
        t.waiting[k] := before.sharers[k] & k != c;
      end;
    end;
  end;

  cache[c][l].granted := true;
  assert pendingCount[l] < 2 "third home transaction for one line";
  pending[l][pendingCount[l]] := t;
  pendingCount[l] := pendingCount[l] + 1;
  if pendingCount[l] = 1 then
    startTransaction(l);
  end;
end;

-- The LLC tag pipeline takes every response in the cycle it leaves, so the
-- answer and the home node's reaction to it are one step.
procedure deliver(c: Core; l: Line; status: Status; before: Entry);
var op: Operation;
begin
  op := request[c][l].op;
  if status = RETRY then
    assert op != CLEAN_EVICT "CLEAN_EVICT answered RETRY";
    return;
  end;

  switch op
  case RD_SHARED, RD_UNIQUE:
    acceptRead(c, l, op, status, before);
  -- A WRITE_BACK answered MISS still holds the only copy when an earlier
  -- RD_UNIQUE removed the core but its invalidation has not reached it yet.
  case WRITE_BACK:
    cover "WRITE_BACK answered MISS still carries live data"
      status = MISS & invalidating(c, l);
    if status = HIT | invalidating(c, l) then
      memory[l] := request[c][l].data;
    end;
    done[c][l] := true;
  case CLEAN_EVICT:
    done[c][l] := true;
  end;
  clearRequest(c, l);
end;

-- FILTER ACTIONS
procedure answer(c: Core; l: Line);
var
  before: Entry;
  op: Operation;
  status: Status;
begin
  before := filter[l];
  op := request[c][l].op;

  if recalling(l) then
    if op = CLEAN_EVICT then
      status := MISS;
    else
      status := RETRY;
    end;

  elsif tracked(l) then
    switch op
    case RD_SHARED:
      if !filter[l].sharers[c] then
        filter[l].state := FILTER_SHARED;
        filter[l].sharers[c] := true;
      end;
      status := HIT;
    case RD_UNIQUE:
      filter[l].state := FILTER_MODIFIED;
      for k: Core do
        filter[l].sharers[k] := (k = c);
      end;
      status := HIT;
    case CLEAN_EVICT, WRITE_BACK:
      if filter[l].sharers[c] then
        filter[l].sharers[c] := false;
        if filter[l].state != FILTER_SHARED
         | !exists k: Core do filter[l].sharers[k] end then
          clearEntry(l);
        end;
        status := HIT;
      else
        status := MISS;
      end;
    end;

  else
    switch op
    case RD_SHARED, RD_UNIQUE:
      assert occupancy() < WAYS "allocation into a full set";
      if op = RD_SHARED then
        filter[l].state := FILTER_EXCLUSIVE;
      else
        filter[l].state := FILTER_MODIFIED;
      end;
      for k: Core do
        filter[l].sharers[k] := (k = c);
      end;
    case CLEAN_EVICT, WRITE_BACK:
    end;
    status := MISS;
  end;

  deliver(c, l, status, before);
end;

procedure startRecall(v: Line);
begin
  recall.busy := true;
  recall.line := v;
  recall.acknowledge := false;
  for k: Core do
    recall.waiting[k] := filter[v].sharers[k];
    recall.snoop[k] := filter[v].sharers[k];
    recall.response[k].valid := false;
  end;
  clearEntry(v);
end;

-- START
startstate "reset"
begin
  undefine cache;
  undefine request;
  undefine fill;
  undefine snoopResponse;
  undefine pending;
  undefine recall;
  for l: Line do
    for c: Core do
      cache[c][l].state := INVALID;
      cache[c][l].granted := false;
      request[c][l].valid := false;
      fill[c][l].valid := false;
      done[c][l] := false;
      snoop[c][l] := NO_SNOOP;
      snoopResponse[c][l].valid := false;
    end;
    clearEntry(l);
    pendingCount[l] := 0;
    memory[l] := 0;
    latest[l] := 0;
  end;
  recall.busy := false;
  recall.acknowledge := false;
end;

ruleset c: Core; l: Line do

  -- CORE REQUESTS
  rule "core reads shared"
    cache[c][l].state = INVALID & idle(c)
  ==>
  begin
    cache[c][l].state := WAIT_SHARED;
    request[c][l].valid := true;
    request[c][l].op := RD_SHARED;
  end;

  rule "core reads unique"
    cache[c][l].state = INVALID & idle(c)
  ==>
  begin
    cache[c][l].state := WAIT_UNIQUE;
    request[c][l].valid := true;
    request[c][l].op := RD_UNIQUE;
  end;

  rule "core upgrades"
    cache[c][l].state = SHARED & idle(c)
  ==>
  begin
    cache[c][l].state := WAIT_UPGRADE;
    request[c][l].valid := true;
    request[c][l].op := RD_UNIQUE;
  end;

  rule "core writes"
    cache[c][l].state = EXCLUSIVE
  ==>
  begin
    latest[l] := (latest[l] + 1) % VERSIONS;
    cache[c][l].state := MODIFIED;
    cache[c][l].data := latest[l];
  end;

  rule "core evicts clean"
    (cache[c][l].state = SHARED | cache[c][l].state = EXCLUSIVE) & idle(c)
  ==>
  begin
    cache[c][l].state := EVICT_CLEAN;
    undefine cache[c][l].data;
    request[c][l].valid := true;
    request[c][l].op := CLEAN_EVICT;
  end;

  rule "core writes back"
    cache[c][l].state = MODIFIED & idle(c)
  ==>
  begin
    cache[c][l].state := EVICT_DIRTY;
    request[c][l].valid := true;
    request[c][l].op := WRITE_BACK;
    request[c][l].data := cache[c][l].data;
  end;

  -- FILTER LOOKUP
  rule "filter answers"
    request[c][l].valid & !needsVictim(c, l)
  ==>
  begin
    answer(c, l);
  end;

  -- Recall slots of other sets count too, so a miss may find none free.
  rule "filter answers RETRY, no free recall slot"
    request[c][l].valid & needsVictim(c, l)
  ==>
  begin
    deliver(c, l, RETRY, filter[l]);
  end;

  ruleset v: Line do
    rule "filter recalls a victim and allocates"
      request[c][l].valid & needsVictim(c, l) & !recall.busy & tracked(v)
    ==>
    begin
      startRecall(v);
      answer(c, l);
    end;
  end;

  -- CORE RECEIVES
  rule "core receives fill"
    fill[c][l].valid
  ==>
  var f: Fill;
  begin
    f := fill[c][l];
    fill[c][l].valid := false;
    undefine fill[c][l].grant;
    undefine fill[c][l].data;

    if !(waitingRead(c, l) & cache[c][l].granted) then
      error "fill for a core that has no answered read";
    end;
    assert pendingCount[l] > 0 & pending[l][0].core = c & pending[l][0].filled
      "fill does not belong to the oldest home transaction";
    assert f.data = latest[l] "read returns stale data";

    cache[c][l].granted := false;
    switch f.grant
    case SHARED:
      if cache[c][l].state != WAIT_SHARED then
        error "shared fill for a unique read";
      end;
      cache[c][l].state := SHARED;
      cache[c][l].data := f.data;
    case EXCLUSIVE:
      if cache[c][l].state != WAIT_SHARED then
        error "exclusive fill for a unique read";
      end;
      cache[c][l].state := EXCLUSIVE;
      cache[c][l].data := f.data;
    case MODIFIED:
      if cache[c][l].state = WAIT_SHARED then
        error "modified fill for a shared read";
      end;
      latest[l] := (latest[l] + 1) % VERSIONS;
      cache[c][l].state := MODIFIED;
      cache[c][l].data := latest[l];
    else
      error "fill with a bad grant";
    end;
    finishTransaction(l);
  end;

  rule "core receives eviction answer"
    done[c][l]
  ==>
  begin
    done[c][l] := false;
    if cache[c][l].state != EVICT_CLEAN & cache[c][l].state != EVICT_DIRTY then
      error "eviction answer for a core that is not evicting";
    end;
    cache[c][l].state := INVALID;
    undefine cache[c][l].data;
  end;

  rule "core receives home snoop"
    takesHomeSnoop(c, l)
  ==>
  var r: Response;
  begin
    undefine r;
    r.valid := true;
    r.dirty := false;

    switch cache[c][l].state
    case MODIFIED:
      r.dirty := true;
      r.data := cache[c][l].data;
      if snoop[c][l] = DOWNGRADE then
        cache[c][l].state := SHARED;
      else
        cache[c][l].state := INVALID;
        undefine cache[c][l].data;
      end;
    case EXCLUSIVE:
      if snoop[c][l] = DOWNGRADE then
        cache[c][l].state := SHARED;
      else
        cache[c][l].state := INVALID;
        undefine cache[c][l].data;
      end;
    case SHARED:
      if snoop[c][l] = DOWNGRADE then
        error "downgrade snoop for a shared copy";
      end;
      cache[c][l].state := INVALID;
      undefine cache[c][l].data;
    case WAIT_UPGRADE:
      if snoop[c][l] = DOWNGRADE then
        error "downgrade snoop for a shared copy";
      end;
      cache[c][l].state := WAIT_UNIQUE;
      undefine cache[c][l].data;
    case EVICT_DIRTY:
      r.dirty := true;
      r.data := cache[c][l].data;
    case EVICT_CLEAN:
    case INVALID, WAIT_SHARED, WAIT_UNIQUE:
      -- the copy has gone by recall or eviction
      cover "home snoop meets a newer answered read of its target" cache[c][l].granted;
    end;

    snoop[c][l] := NO_SNOOP;
    r.behindRecall := recalling(l) & recall.response[c].valid;
    assert !snoopResponse[c][l].valid "second snoop response in flight";
    snoopResponse[c][l] := r;
  end;

  rule "core receives recall snoop"
    recall.busy & recall.line = l & takesRecall(c)
  ==>
  var r: Response;
  begin
    undefine r;
    r.valid := true;
    r.dirty := false;

    switch cache[c][l].state
    case MODIFIED:
      r.dirty := true;
      r.data := cache[c][l].data;
      cache[c][l].state := INVALID;
      undefine cache[c][l].data;
    case SHARED, EXCLUSIVE:
      cache[c][l].state := INVALID;
      undefine cache[c][l].data;
    case WAIT_UPGRADE:
      cache[c][l].state := WAIT_UNIQUE;
      undefine cache[c][l].data;
    case EVICT_DIRTY:
      r.dirty := true;
      r.data := cache[c][l].data;
    case EVICT_CLEAN, WAIT_SHARED, WAIT_UNIQUE:
    case INVALID:
      -- evicted after the fill, and the eviction was answered MISS
      cover "recall finds the line evicted" true;
    end;

    recall.snoop[c] := false;
    recall.response[c] := r;
  end;

  -- HOME NODE RECEIVES
  rule "home receives snoop response"
    takesSnoopResponse(c, l)
  ==>
  begin
    if pendingCount[l] = 0 then
      error "snoop response with no home transaction";
    end;
    if !pending[l][0].waiting[c] | pending[l][0].filled then
      error "snoop response that the home transaction does not expect";
    end;
    if snoopResponse[c][l].dirty then
      memory[l] := snoopResponse[c][l].data;
    end;
    snoopResponse[c][l].valid := false;
    undefine snoopResponse[c][l].dirty;
    undefine snoopResponse[c][l].data;
    undefine snoopResponse[c][l].behindRecall;

    pending[l][0].waiting[c] := false;
    if !exists k: Core do pending[l][0].waiting[k] end then
      sendFill(l);
    end;
  end;

  rule "home receives recall response"
    recall.busy & recall.line = l & recall.response[c].valid
  ==>
  begin
    if !recall.waiting[c] then
      error "recall response from a core that was not a target";
    end;
    if recall.response[c].dirty then
      memory[l] := recall.response[c].data;
    end;
    recall.response[c].valid := false;
    undefine recall.response[c].dirty;
    undefine recall.response[c].data;
    if snoopResponse[c][l].valid then
      snoopResponse[c][l].behindRecall := false;
    end;

    recall.waiting[c] := false;
    if !exists k: Core do recall.waiting[k] end then
      recall.acknowledge := true;
    end;
  end;

end;

rule "filter receives rcl_ack"
  takesAcknowledge()
==>
begin
  if !recall.busy | exists k: Core do recall.waiting[k] | recall.snoop[k] end then
    error "rcl_ack for a slot that is not waiting for one";
  end;
  undefine recall;
  recall.busy := false;
  recall.acknowledge := false;
end;

-- OWNERSHIP
invariant "at most one owner, and no other copy beside it"
  forall l: Line do forall c: Core do
    owns(c, l) -> forall k: Core do k = c | !holdsCopy(k, l) end
  end end;

invariant "filter is inclusive"
  forall l: Line do forall c: Core do
    holdsCopy(c, l) ->
      ((tracked(l) & filter[l].sharers[c]) | (recalling(l) & recall.waiting[c])
       | invalidating(c, l))
  end end;

invariant "exclusive or modified line has one sharer"
  forall l: Line do
    (filter[l].state = FILTER_EXCLUSIVE | filter[l].state = FILTER_MODIFIED) ->
      forall c: Core do forall k: Core do
        (filter[l].sharers[c] & filter[l].sharers[k]) -> c = k
      end end
  end;

-- DATA
invariant "every copy holds the latest data"
  forall l: Line do forall c: Core do
    holdsCopy(c, l) -> cache[c][l].data = latest[l]
  end end;

-- PROGRESS
-- Something other than a new request or a RETRY can always happen while any
-- message is in flight. No cycle of such steps exists, so this rules out
-- deadlock and a recall or home read that never finishes.
function canProgress(): boolean;
begin
  if takesAcknowledge() then
    return true;
  end;
  for c: Core do
    if takesRecall(c) | (recall.busy & recall.response[c].valid) then
      return true;
    end;
    for l: Line do
      if fill[c][l].valid | done[c][l] | takesHomeSnoop(c, l)
       | takesSnoopResponse(c, l) then
        return true;
      end;
      if request[c][l].valid
       & (request[c][l].op = CLEAN_EVICT | !recalling(l))
       & (!needsVictim(c, l) | !recall.busy) then
        return true;
      end;
    end;
  end;
  return false;
end;

function settled(): boolean;
begin
  return !recall.busy & forall c: Core do idle(c) end;
end;

invariant "a waiting request always has a way forward"
  settled() | canProgress();

-- SCENARIOS THAT MUST BE REACHED
cover "recall waits for an outstanding fill"
  recall.busy & exists c: Core do recall.snoop[c] & cache[c][recall.line].granted end;

cover "recall meets the write-back buffer"
  recall.busy & exists c: Core do
    recall.snoop[c] & cache[c][recall.line].state = EVICT_DIRTY
  end;

cover "recall meets a queued upgrade"
  recall.busy & exists c: Core do
    recall.snoop[c] & cache[c][recall.line].state = WAIT_UPGRADE
      & !cache[c][recall.line].granted
  end;

cover "write-back replayed into a busy recall slot"
  recall.busy & exists c: Core do
    request[c][recall.line].valid & request[c][recall.line].op = WRITE_BACK
  end;

cover "home snoop and recall snoop to one core"
  recall.busy & exists c: Core do
    recall.snoop[c] & snoop[c][recall.line] != NO_SNOOP
  end;

cover "two reads of one line wait at the home node"
  exists l: Line do pendingCount[l] = 2 end;

cover "home snoop response waits behind a recall response"
  exists c: Core do exists l: Line do
    snoopResponse[c][l].valid & snoopResponse[c][l].behindRecall
  end end;
