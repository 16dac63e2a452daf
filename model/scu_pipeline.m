-- ----------------------------------------------------------------------------
-- scu_pipeline.m
-- Duplicate-tag pipeline, blocked bits and held order
-- ----------------------------------------------------------------------------

const
  CORES:        3;
  LINES:        2;
  QUEUE_DEPTH:  2;
  FRAME:        CORES;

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

  Request: record
    line:     Line;
    blocked:  boolean;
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

  HeldOrder: record
    cores:    array [0..CORES - 1] of Core;
    count:    0..CORES;
    released: boolean;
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
  held:       array [Line] of HeldOrder;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function canIssue(c: Core): boolean;
begin
  return queues[c].count > 0 & !queues[c].items[0].blocked;
end;

function inHeld(x: Line; c: Core): boolean;
begin
  return exists i: 0..CORES - 1 do i < held[x].count & held[x].cores[i] = c end;
end;

function queued(c: Core; x: Line): boolean;
begin
  return exists i: 0..QUEUE_DEPTH - 1 do
    i < queues[c].count & queues[c].items[i].line = x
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

procedure holdAppend(x: Line; c: Core);
begin
  if !inHeld(x, c) then
    held[x].cores[held[x].count] := c;
    held[x].count := held[x].count + 1;
  end;
end;

procedure holdPop(x: Line);
begin
  for i := 0 to CORES - 1 do
    if i + 1 < held[x].count then
      held[x].cores[i] := held[x].cores[i + 1];
    else
      undefine held[x].cores[i];
    end;
  end;
  held[x].count := held[x].count - 1;
  held[x].released := false;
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
    undefine held[x].cores;
    held[x].count := 0;
    held[x].released := false;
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
  entering:   Request;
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
    assert held[g.line].count = 0 | (held[g.line].released & held[g.line].cores[0] = grantee)
      "granted ahead of a held request";
    if held[g.line].count > 0 then
      holdPop(g.line);
    end;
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
      if held[l].count > 0 then
        -- the oldest held request goes next, the line stays reserved for it
        held[l].released := true;
        for c: Core do
          if queues[c].count > 0 & queues[c].items[0].line = l & c = held[l].cores[0] then
            queues[c].items[0].blocked := false;
          end;
        end;
      else
        for c: Core do
          for i := 0 to QUEUE_DEPTH - 1 do
            if i < queues[c].count & queues[c].items[i].line = l then
              queues[c].items[i].blocked := false;
            end;
          end;
        end;
      end;
    end;
  end;

  -- blocked bits of queued requests named by this grant
  if granted then
    for c: Core do
      for i := 0 to QUEUE_DEPTH - 1 do
        if i < queues[c].count & queues[c].items[i].line = g.line then
          queues[c].items[i].blocked := true;
        end;
      end;
    end;
    inFlight[g.line].busy := true;
    inFlight[g.line].owner := grantee;
    inFlight[g.line].answered := false;
  end;

  -- new requests, blocked while their line is in flight or reserved
  for c: Core do
    if arrival[c] != LINES then
      x := arrival[c];
      entering.line := x;
      entering.blocked := inFlight[x].busy | held[x].count > 0;
      queues[c].items[queues[c].count] := entering;
      queues[c].count := queues[c].count + 1;
    end;
  end;

  -- a blocked queue head joins the held order of its line
  for c: Core do
    if queues[c].count > 0 & queues[c].items[0].blocked then
      holdAppend(queues[c].items[0].line, c);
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

  -- pipeline registers
  s3 := s2;
  if s3.valid then
    s3.age := s3.age + 1;
  end;
  s2 := s1;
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
  forall c: Core do queues[c].count = 0 end;
