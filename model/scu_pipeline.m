-- ----------------------------------------------------------------------------
-- scu_pipeline.m
-- Duplicate-tag pipeline, blocked bits and held order
-- ----------------------------------------------------------------------------

const
  CORES:        3;
  LINES:        2;
  QUEUE_DEPTH:  2;
  FRAME:        CORES;

  -- Nothing in the arbitration reads the tags, so make model proves liveness
  -- on a copy with WITH_TAGS false, where it takes seconds instead of minutes.
  WITH_TAGS:    true;

type
  Core:     0..CORES - 1;
  Line:     0..LINES - 1;
  Slot:     0..FRAME - 1;
  Op:       enum { READ_SHARED, READ_UNIQUE };
  Tag:      enum { TAG_I, TAG_S, TAG_E };
  Age:      0..3;

  -- arrival per core, LINES for none
  Arrival:  0..LINES;

  DupTag: record
    state:  Tag;
    line:   Line;
  end;

  -- one set, one way per core
  TagSet:   array [Core] of DupTag;

  -- older: cores whose queued request for the line entered first
  Request: record
    line:     Line;
    blocked:  boolean;
    held:     boolean;
    older:    array [Core] of boolean;
  end;

  RequestQueue: record
    items:  array [0..QUEUE_DEPTH - 1] of Request;
    count:  0..QUEUE_DEPTH;
  end;

  Stage: record
    valid:      boolean;
    requester:  Core;
    op:         Op;
    line:       Line;
    age:        Age;
  end;

  Transaction: record
    busy:     boolean;
    owner:    Core;
    answered: boolean;
  end;

  -- queued requests for one line in entry order, with the held ones marked
  EntryOrder: record
    cores:    array [0..CORES - 1] of Core;
    held:     array [0..CORES - 1] of boolean;
    count:    0..CORES;
  end;

var
  slot:       Slot;
  queues:     array [Core] of RequestQueue;

  -- tag macro, its read register and the write of the previous cycle
  tagRam:     TagSet;
  readData:   TagSet;
  lastWrite:  TagSet;
  wroteLast:  boolean;

  -- reference tags, written at once in slot order
  reference:  TagSet;

  s1:         Stage;
  s2:         Stage;
  s3:         Stage;
  inFlight:   array [Line] of Transaction;

  -- reference order of the contract
  entered:    array [Line] of EntryOrder;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function hasOlder(r: Request): boolean;
begin
  return exists k: Core do r.older[k] end;
end;

function canIssue(c: Core): boolean;
begin
  return queues[c].count > 0 &
         !queues[c].items[0].blocked &
         !(queues[c].items[0].held & hasOlder(queues[c].items[0]));
end;

function queued(c: Core; x: Line): boolean;
begin
  return exists i: 0..QUEUE_DEPTH - 1 do
    i < queues[c].count & queues[c].items[i].line = x
  end;
end;

function heldQueued(c: Core; x: Line): boolean;
begin
  return exists i: 0..QUEUE_DEPTH - 1 do
    i < queues[c].count & queues[c].items[i].line = x & queues[c].items[i].held
  end;
end;

-- A core keeps at most one request outstanding for one line
function mayArrive(c: Core; a: Arrival): boolean;
var x: Line;
begin
  if a = LINES then
    return true;
  end;
  x := a;
  return queues[c].count < QUEUE_DEPTH &
         !queued(c, x) &
         !(inFlight[x].busy & inFlight[x].owner = c);
end;

function entryIndex(x: Line; c: Core): 0..CORES;
var n: 0..CORES;
begin
  n := CORES;
  for i := CORES - 1 to 0 by -1 do
    if i < entered[x].count & entered[x].cores[i] = c then
      n := i;
    end;
  end;
  return n;
end;

procedure entryAppend(x: Line; c: Core; h: boolean);
begin
  entered[x].cores[entered[x].count] := c;
  entered[x].held[entered[x].count] := h;
  entered[x].count := entered[x].count + 1;
end;

procedure entryRemove(x: Line; n: 0..CORES - 1);
begin
  for i := 0 to CORES - 1 do
    if i >= n & i + 1 < entered[x].count then
      entered[x].cores[i] := entered[x].cores[i + 1];
      entered[x].held[i] := entered[x].held[i + 1];
    elsif i + 1 >= entered[x].count then
      undefine entered[x].cores[i];
      undefine entered[x].held[i];
    end;
  end;
  entered[x].count := entered[x].count - 1;
end;

procedure clearStage(var s: Stage);
begin
  s.valid := false;
  undefine s.requester;
  undefine s.op;
  undefine s.line;
  undefine s.age;
end;

procedure clearTags(var t: TagSet);
begin
  for c: Core do
    t[c].state := TAG_I;
    undefine t[c].line;
  end;
end;

function tagHolds(t: TagSet; c: Core; x: Line): boolean;
begin
  return t[c].state != TAG_I & t[c].line = x;
end;

-- Next state of the set for one broadcast, as every slice computes it in S1
function nextTags(t: TagSet; r: Core; o: Op; x: Line): TagSet;
var
  n:      TagSet;
  other:  boolean;
begin
  n := t;
  if !WITH_TAGS then
    return n;
  end;
  other := false;
  for k: Core do
    if k != r & tagHolds(t, k, x) then
      other := true;
      if o = READ_UNIQUE then
        n[k].state := TAG_I;
        undefine n[k].line;
      else
        n[k].state := TAG_S;
      end;
    end;
  end;
  n[r].line := x;
  if o = READ_SHARED & other then
    n[r].state := TAG_S;
  else
    n[r].state := TAG_E;
  end;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Start state (after the initialization sweep)
-- ----------------------------------------------------------------------------

startstate "reset"
  slot := 0;
  for c: Core do
    undefine queues[c].items;
    queues[c].count := 0;
  end;
  clearTags(tagRam);
  clearTags(reference);
  undefine readData;
  undefine lastWrite;
  wroteLast := false;
  clearStage(s1);
  clearStage(s2);
  clearStage(s3);
  for x: Line do
    inFlight[x].busy := false;
    undefine inFlight[x].owner;
    inFlight[x].answered := false;
    undefine entered[x].cores;
    undefine entered[x].held;
    entered[x].count := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- One bclk cycle
-- ----------------------------------------------------------------------------

-- The arbiter does not look at the op, so the op is chosen at the grant.
ruleset a0: Arrival; a1: Arrival; a2: Arrival; done0: boolean; done1: boolean; op: Op do
rule "cycle"
  mayArrive(0, a0) & mayArrive(1, a1) & mayArrive(2, a2) &
  -- a transaction ends only after its result
  (done0 -> inFlight[0].busy & inFlight[0].answered) &
  (done1 -> inFlight[1].busy & inFlight[1].answered)
==>
var
  arrival:    array [Core] of Arrival;
  done:       array [Line] of boolean;
  granted:    boolean;
  grantee:    Core;
  g:          Request;
  owner:      Core;
  current:    TagSet;
  written:    TagSet;
  sampled:    TagSet;
  entering:   array [Core] of Request;
  position:   0..CORES;
  x:          Line;
begin
  arrival[0] := a0;
  arrival[1] := a1;
  arrival[2] := a2;
  done[0] := done0;
  done[1] := done1;

  -- S3 result, three cycles after the slot
  if s3.valid then
    assert s3.age = 3 "result not at S3";
    inFlight[s3.line].answered := true;
  end;

  -- S1 read, bypass and next state
  if s1.valid then
    current := readData;
    if wroteLast then
      current := lastWrite;
    end;
    assert current = reference "S1 missed the previous write";
    written := nextTags(current, s1.requester, s1.op, s1.line);
    reference := nextTags(reference, s1.requester, s1.op, s1.line);
  end;

  -- S0 grant, slot owner first
  granted := false;
  undefine grantee;
  for i := 0 to CORES - 1 do
    owner := (slot + i) % CORES;
    if !granted & canIssue(owner) then
      granted := true;
      grantee := owner;
    end;
  end;

  -- A head that can issue keeps that state until its grant, so granting the
  -- slot owner whenever it can issue bounds the wait to one frame.
  assert !canIssue(slot) | (granted & grantee = slot) "slot owner passed over";

  if granted then
    g := queues[grantee].items[0];
    assert !inFlight[g.line].busy "two transactions on one line";
    position := entryIndex(g.line, grantee);
    assert position < CORES "granted request missing from the entry order";
    assert !exists i: 0..CORES - 1 do i < position & entered[g.line].held[i] end
      "granted ahead of an earlier held request";
    entryRemove(g.line, position);
    for i := 0 to QUEUE_DEPTH - 1 do
      if i + 1 < queues[grantee].count then
        queues[grantee].items[i] := queues[grantee].items[i + 1];
      else
        undefine queues[grantee].items[i];
      end;
    end;
    queues[grantee].count := queues[grantee].count - 1;
  end;

  -- transactions that end in this cycle
  for l: Line do
    if done[l] then
      inFlight[l].busy := false;
      undefine inFlight[l].owner;
      inFlight[l].answered := false;
      for c: Core do
        for i := 0 to QUEUE_DEPTH - 1 do
          if i < queues[c].count & queues[c].items[i].line = l then
            queues[c].items[i].blocked := false;
          end;
        end;
      end;
    end;
  end;

  -- queued requests named by this grant
  if granted then
    for c: Core do
      for i := 0 to QUEUE_DEPTH - 1 do
        if i < queues[c].count & queues[c].items[i].line = g.line then
          queues[c].items[i].blocked := true;
          queues[c].items[i].held := true;
          queues[c].items[i].older[grantee] := false;
        end;
      end;
    end;
    inFlight[g.line].busy := true;
    inFlight[g.line].owner := grantee;
    inFlight[g.line].answered := false;
  end;

  -- New requests compare with the queues before any of this cycle's entries.
  -- A line with held requests stays reserved, so a new request joins them.
  for c: Core do
    if arrival[c] != LINES then
      x := arrival[c];
      entering[c].line := x;
      entering[c].blocked := inFlight[x].busy;
      entering[c].held := inFlight[x].busy;
      for k: Core do
        entering[c].older[k] := k != c & (queued(k, x) | (k < c & arrival[k] = x));
        if k != c & heldQueued(k, x) then
          entering[c].held := true;
        end;
      end;
    else
      undefine entering[c];
    end;
  end;

  -- reference order, lower core first within a cycle
  for c: Core do
    if arrival[c] != LINES then
      x := arrival[c];
      entryAppend(x, c, inFlight[x].busy | exists i: 0..CORES - 1 do
        i < entered[x].count & entered[x].held[i]
      end);
    end;
  end;

  for c: Core do
    if arrival[c] != LINES then
      queues[c].items[queues[c].count] := entering[c];
      queues[c].count := queues[c].count + 1;
    end;
  end;

  -- every request queued while its line is in flight is held
  for l: Line do
    if inFlight[l].busy then
      for i := 0 to CORES - 1 do
        if i < entered[l].count then
          entered[l].held[i] := true;
        end;
      end;
    end;
  end;

  -- The read of this slot sees the RAM before the write of this edge.
  if granted then
    sampled := tagRam;
  end;
  if s1.valid then
    tagRam := written;
    lastWrite := written;
    wroteLast := true;
  else
    undefine lastWrite;
    wroteLast := false;
  end;
  if granted then
    readData := sampled;
  else
    undefine readData;
  end;

  -- Nothing after S1 reads the requester or the op, so S2 and S3 drop them
  -- to keep the state count down.
  s3 := s2;
  if s3.valid then
    s3.age := s3.age + 1;
  end;
  s2 := s1;
  undefine s2.requester;
  undefine s2.op;
  if s2.valid then
    s2.age := s2.age + 1;
  end;
  if granted then
    s1.valid := true;
    s1.requester := grantee;
    s1.op := op;
    s1.line := g.line;
    s1.age := 1;
  else
    clearStage(s1);
  end;

  slot := (slot + 1) % FRAME;
end;
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------

invariant "blocked while the line is in flight"
  forall c: Core do forall i: 0..QUEUE_DEPTH - 1 do
    (i < queues[c].count & inFlight[queues[c].items[i].line].busy) ->
    queues[c].items[i].blocked
  end end;

invariant "single writer in the tags"
  forall c: Core do forall k: Core do
    (c != k & tagRam[c].state = TAG_E & tagRam[k].state != TAG_I) ->
    tagRam[c].line != tagRam[k].line
  end end;

liveness "every queued request is granted"
  WITH_TAGS | forall c: Core do queues[c].count = 0 end;
