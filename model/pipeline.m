-- SIZES
const
  QUEUE_DEPTH: 1;
  PENALTY: 1;             -- a modified line with one sharer ties a shared line with two

type
  Core: scalarset(2);
  Line: scalarset(3);     -- lines of the one set that is modelled in full
  Way: 0 .. 1;
  Slot: 0 .. 1;
  Position: 0 .. QUEUE_DEPTH - 1;
  Cost: 0 .. 2 + PENALTY;
  Count: 0 .. 7;

  Operation: enum { RD_SHARED, RD_UNIQUE, CLEAN_EVICT, WRITE_BACK };
  Status: enum { HIT, MISS, RETRY };
  FilterState: enum { FILTER_INVALID, FILTER_SHARED, FILTER_EXCLUSIVE, FILTER_MODIFIED };

  Word: record
    state: FilterState;
    tag: Line;
    sharers: array [Core] of boolean;
  end;

  SetWord: array [Way] of Word;

  RecallSlot: record
    busy: boolean;
    other: boolean;       -- victim from another set
    line: Line;
    sent: boolean;        -- recall has left the bank
  end;

  -- A request to another set stands for a miss that needs a victim there,
  -- so that the two sets compete for recall slots.
  Request: record
    valid: boolean;
    other: boolean;
    line: Line;
    op: Operation;
    core: Core;
    ahead: Count;         -- same-line requests accepted earlier and not answered
  end;

  Stage: record
    request: Request;
    word: SetWord;        -- as read in RD, as it will be written from CHK on
    write: boolean;
    status: Status;
    before: Word;
    recall: boolean;
    slot: Slot;
    victim: Line;
    touch: boolean;       -- pseudo-LRU bit changes
    lruNext: Way;
  end;

var
  odd: boolean;           -- write slot when set, read slot when clear

  -- TABLES
  sram: SetWord;
  lru: Way;               -- older way of the set
  slots: array [Slot] of RecallSlot;

  -- PIPELINE
  queue: array [Position] of Request;
  rd: Stage;
  chk: Stage;
  sel: Stage;
  out: Stage;
  wr: Stage;

  -- REFERENCE
  expected: SetWord;      -- the set as left by every request past SEL
  expectedLru: Way;

-- HELPERS
procedure clearWord(var w: Word);
begin
  undefine w;
  w.state := FILTER_INVALID;
end;

procedure clearStage(var s: Stage);
begin
  undefine s;
  s.request.valid := false;
end;

function holds(w: Word; l: Line): boolean;
begin
  return w.state != FILTER_INVALID & w.tag = l;
end;

function popcount(w: Word): Cost;
var n: Cost;
begin
  n := 0;
  for c: Core do
    if w.sharers[c] then
      n := n + 1;
    end;
  end;
  return n;
end;

function cost(w: Word): Cost;
begin
  if w.state = FILTER_MODIFIED then
    return popcount(w) + PENALTY;
  end;
  return popcount(w);
end;

function inSet(s: Stage): boolean;
begin
  return s.request.valid & !s.request.other;
end;

-- A set stays busy from issue until its write slot has passed.
function setBusy(): boolean;
begin
  return inSet(rd) | inSet(chk) | inSet(sel)
       | inSet(out) | inSet(wr);
end;

function lineRecalling(l: Line): boolean;
begin
  return exists s: Slot do
    slots[s].busy & !slots[s].other & slots[s].line = l
  end;
end;

-- CHK AND SEL DECISION
-- CHK reads the slot table and the pseudo-LRU bit. SEL only registers what
-- follows from them.
procedure decide(var s: Stage);
var
  r: Request;
  hit: boolean;
  way: Way;
  free: boolean;
  freeSlot: Slot;
  victimWay: Way;
  w: Word;
  empty: boolean;
begin
  r := s.request;
  s.write := false;
  s.recall := false;
  s.touch := false;

  free := false;
  for t: Slot do
    if !free & !slots[t].busy then
      free := true;
      freeSlot := t;
    end;
  end;

  if r.other then
    if free then
      s.status := MISS;
      s.recall := true;
      s.slot := freeSlot;
    else
      s.status := RETRY;
    end;
    return;
  end;

  hit := false;
  for v: Way do
    if !hit & holds(s.word[v], r.line) then
      hit := true;
      way := v;
    end;
  end;
  if hit then
    s.before := s.word[way];
  else
    clearWord(s.before);
  end;

  if lineRecalling(r.line) then
    cover "request meets its line in a busy recall slot" true;
    if r.op = CLEAN_EVICT then
      s.status := MISS;
    else
      s.status := RETRY;
    end;
    return;
  end;

  if hit then
    w := s.word[way];
    switch r.op
    case RD_SHARED:
      if !w.sharers[r.core] then
        w.state := FILTER_SHARED;
        w.sharers[r.core] := true;
      end;
      s.touch := true;
    case RD_UNIQUE:
      w.state := FILTER_MODIFIED;
      for c: Core do
        w.sharers[c] := (c = r.core);
      end;
      s.touch := true;
    case CLEAN_EVICT, WRITE_BACK:
      if w.sharers[r.core] then
        w.sharers[r.core] := false;
        if w.state != FILTER_SHARED | popcount(w) = 0 then
          clearWord(w);
        end;
      end;
    end;
    if r.op = CLEAN_EVICT | r.op = WRITE_BACK then
      if s.before.sharers[r.core] then
        s.status := HIT;
      else
        s.status := MISS;
      end;
    else
      s.status := HIT;
    end;
    s.write := (w != s.word[way]);
    s.word[way] := w;
    if s.touch then
      s.lruNext := 1 - way;
    end;
    return;
  end;

  if r.op = CLEAN_EVICT | r.op = WRITE_BACK then
    s.status := MISS;
    return;
  end;

  -- ALLOCATION
  empty := false;
  for v: Way do
    if !empty & s.word[v].state = FILTER_INVALID then
      empty := true;
      way := v;
    end;
  end;

  if !empty then
    if !free then
      cover "miss in the set finds no free recall slot" true;
      s.status := RETRY;
      return;
    end;
    if cost(s.word[0]) < cost(s.word[1]) then
      victimWay := 0;
    elsif cost(s.word[1]) < cost(s.word[0]) then
      victimWay := 1;
    else
      cover "victim chosen by pseudo-LRU on a cost tie" true;
      victimWay := lru;
    end;
    way := victimWay;
    s.recall := true;
    s.slot := freeSlot;
    s.victim := s.word[way].tag;
  end;

  undefine w;
  w.tag := r.line;
  for c: Core do
    w.sharers[c] := (c = r.core);
  end;
  if r.op = RD_SHARED then
    w.state := FILTER_EXCLUSIVE;
  else
    w.state := FILTER_MODIFIED;
  end;
  s.word[way] := w;
  s.write := true;
  s.touch := true;
  s.lruNext := 1 - way;
  s.status := MISS;
end;

function unanswered(l: Line): Count;
var n: Count;
begin
  n := 0;
  for p: Position do
    if queue[p].valid & !queue[p].other & queue[p].line = l then
      n := n + 1;
    end;
  end;
  if rd.request.valid & !rd.request.other & rd.request.line = l then n := n + 1; end;
  if chk.request.valid & !chk.request.other & chk.request.line = l then n := n + 1; end;
  if sel.request.valid & !sel.request.other & sel.request.line = l then n := n + 1; end;
  if out.request.valid & !out.request.other & out.request.line = l then n := n + 1; end;
  return n;
end;

procedure answered(l: Line);
begin
  for p: Position do
    if queue[p].valid & !queue[p].other & queue[p].line = l then
      queue[p].ahead := queue[p].ahead - 1;
    end;
  end;
  if rd.request.valid & !rd.request.other & rd.request.line = l then
    rd.request.ahead := rd.request.ahead - 1;
  end;
  if chk.request.valid & !chk.request.other & chk.request.line = l then
    chk.request.ahead := chk.request.ahead - 1;
  end;
  if sel.request.valid & !sel.request.other & sel.request.line = l then
    sel.request.ahead := sel.request.ahead - 1;
  end;
end;

-- ONE CLOCK CYCLE
-- Table reads come first and see the tables as the cycle began. The writes
-- registered at the end of the cycle follow.
procedure cycle(incoming: Request; ack: boolean; ackSlot: Slot);
var
  arrival: Request;
  issue: boolean;
  head: Request;
  next: Stage;
begin
  -- issue on a read slot, held by the same-set interlock
  head := queue[0];
  issue := !odd & head.valid & (head.other | !setBusy());
  clearStage(next);
  if issue then
    next.request := head;
    if !head.other then
      assert sram = expected "request reads the set before an earlier write";
      next.word := sram;
    end;
    for p: Position do
      if p < QUEUE_DEPTH - 1 then
        queue[p] := queue[p + 1];
      end;
    end;
    undefine queue[QUEUE_DEPTH - 1];
    queue[QUEUE_DEPTH - 1].valid := false;
  end;

  -- CHK
  if chk.request.valid then
    if !chk.request.other then
      assert lru = expectedLru "pseudo-LRU bit misses an earlier request";
    end;
    decide(chk);
  end;

  -- SEL: the recall slot is taken and the reference moves on
  if sel.request.valid then
    if !sel.request.other then
      if lineRecalling(sel.request.line)
       & !(sel.status = RETRY | (sel.request.op = CLEAN_EVICT & sel.status = MISS)) then
        error "request to a line in a busy recall slot is performed";
      end;
      expected := sel.word;
      if sel.touch then
        expectedLru := sel.lruNext;
      end;
    end;
    if sel.recall then
      if slots[sel.slot].busy then
        error "recall slot allocated twice";
      end;
      slots[sel.slot].busy := true;
      slots[sel.slot].other := sel.request.other;
      slots[sel.slot].sent := false;
      if !sel.request.other then
        slots[sel.slot].line := sel.victim;
      end;
    end;
  end;

  -- OUT: response and recall leave the bank
  if out.request.valid then
    if !out.request.other then
      assert out.request.ahead = 0 "response overtakes an earlier request to its line";
      answered(out.request.line);
    end;
    if out.recall then
      assert slots[out.slot].busy & !slots[out.slot].sent "recall for a slot it does not own";
      slots[out.slot].sent := true;
    end;
  end;

  -- write slot
  if wr.request.valid then
    assert odd "write outside a write slot";
    if wr.write then
      sram := wr.word;
    end;
    if wr.touch then
      lru := wr.lruNext;
    end;
  end;

  -- acknowledge frees a slot
  if ack then
    if !slots[ackSlot].busy then
      error "recall slot freed twice";
    end;
    undefine slots[ackSlot];
    slots[ackSlot].busy := false;
  end;

  -- shift
  wr := out;
  out := sel;
  sel := chk;
  chk := rd;
  rd := next;

  -- arrival into the bank queue
  arrival := incoming;
  if arrival.valid then
    if !arrival.other then
      arrival.ahead := unanswered(arrival.line);
    end;
    for p: Position do
      if arrival.valid & !queue[p].valid then
        queue[p] := arrival;
        arrival.valid := false;
      end;
    end;
    assert !arrival.valid "bank queue overflow";
  end;

  odd := !odd;
end;

function queueFull(): boolean;
begin
  return queue[QUEUE_DEPTH - 1].valid;
end;

-- START
startstate "reset"
begin
  odd := false;
  for v: Way do
    clearWord(sram[v]);
  end;
  lru := 0;
  expected := sram;
  expectedLru := lru;
  for s: Slot do
    undefine slots[s];
    slots[s].busy := false;
  end;
  for q: Position do
    undefine queue[q];
    queue[q].valid := false;
  end;
  clearStage(rd);
  clearStage(chk);
  clearStage(sel);
  clearStage(out);
  clearStage(wr);
end;

-- CYCLES
-- The top returns an acknowledge only for a recall that has left the bank.
ruleset a: 0 .. 2 do

  rule "cycle, no request"
    a = 2 | (slots[a].busy & slots[a].sent)
  ==>
  var r: Request;
  begin
    undefine r;
    r.valid := false;
    cycle(r, a != 2, a % 2);
  end;

  rule "cycle, request to another set"
    !queueFull() & (a = 2 | (slots[a].busy & slots[a].sent))
  ==>
  var r: Request;
  begin
    undefine r;
    r.valid := true;
    r.other := true;
    cycle(r, a != 2, a % 2);
  end;

  ruleset l: Line; o: Operation; c: Core do
    rule "cycle, request to the set"
      !queueFull() & (a = 2 | (slots[a].busy & slots[a].sent))
    ==>
    var r: Request;
    begin
      undefine r;
      r.valid := true;
      r.other := false;
      r.line := l;
      r.op := o;
      r.core := c;
      cycle(r, a != 2, a % 2);
    end;
  end;

end;

-- SLOTS
-- A slot is taken in SEL and its recall leaves from OUT in the next cycle.
-- The top acknowledges every recall that has left, so with this invariant
-- every slot frees, and the pipeline has no stall other than the interlock.
invariant "every busy slot has its recall on the way or sent"
  forall s: Slot do
    (slots[s].busy & !slots[s].sent) ->
      (out.request.valid & out.recall & out.slot = s)
  end;

invariant "a set line is in the set or in a recall slot, never both"
  forall l: Line do
    !(lineRecalling(l) & exists v: Way do holds(expected[v], l) end)
  end;

invariant "one line in one way"
  !(sram[0].state != FILTER_INVALID & sram[1].state != FILTER_INVALID
    & sram[0].tag = sram[1].tag);

-- SCENARIOS THAT MUST BE REACHED
cover "interlock holds a request"
  !odd & queue[0].valid & !queue[0].other & setBusy();

cover "both recall slots busy"
  slots[0].busy & slots[1].busy;

cover "set line waits in a recall slot while another request checks"
  chk.request.valid & !chk.request.other & lineRecalling(chk.request.line);

