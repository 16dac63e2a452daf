-- ----------------------------------------------------------------------------
-- scu_messages.m
-- Coherence messages, line buffer and memory
-- ----------------------------------------------------------------------------

const
  CORES:          2;
  WAYS:           2;
  LINES:          2;
  QUEUE_DEPTH:    1;
  PIPE_DEPTH:     2;
  FILL_ENTRIES:   1;
  WB_ENTRIES:     1;
  WRITE_DEPTH:    2;

  CORE_ENTRIES:   FILL_ENTRIES + WB_ENTRIES;
  ENTRIES:        CORES * CORE_ENTRIES;
  OUTSTANDING:    2 * WAYS;

type
  Core:   0..CORES - 1;
  Way:    0..WAYS - 1;
  Entry:  0..ENTRIES - 1;
  Line:   scalarset(LINES);

  Op:     enum { READ_SHARED, READ_UNIQUE, UPGRADE, EVICT };
  Kind:   enum { NONE, FILL_S, FILL_E, UPGRADE_DONE, EVICT_ACK, EVICT_DROP,
                 SNOOP_INV, SNOOP_SUPPLY_INV, SNOOP_SUPPLY_SHARE };
  Mesi:   enum { I, S, E, M };
  Tag:    enum { TAG_I, TAG_S, TAG_E };

  -- L1 side
  CacheWay: record
    state:  Mesi;
    line:   Line;
    fresh:  boolean;
  end;

  MissPhase: enum { MISS_NONE, MISS_SENT, MISS_DATA };

  WayRequests: record
    evict:      boolean;
    evictLine:  Line;
    miss:       MissPhase;
    missOp:     Op;
    missLine:   Line;
    fillKind:   Kind;
  end;

  Pending: record
    way:    Way;
    evict:  boolean;
  end;

  CoreState: record
    cache:      array [Way] of CacheWay;
    requests:   array [Way] of WayRequests;
    order:      array [0..OUTSTANDING - 1] of Pending;
    orderCount: 0..OUTSTANDING;
  end;

  -- block side
  Request: record
    op:     Op;
    line:   Line;
    way:    Way;
  end;

  RequestQueue: record
    items:  array [0..QUEUE_DEPTH - 1] of Request;
    count:  0..QUEUE_DEPTH;
  end;

  DupTag: record
    state:  Tag;
    line:   Line;
  end;

  Message: record
    kind:   Kind;
    way:    Way;
  end;

  Broadcast: record
    requester:  Core;
    line:       Line;
    fill:       Entry;
    messages:   array [Core] of Message;
  end;

  WriteData: record
    line:     Line;
    fresh:    boolean;
    dirty:    boolean;
    evict:    boolean;
    share:    boolean;
    fill:     Entry;
  end;

  FillPhase: enum { FILL_IDLE, FILL_MEMORY, FILL_SUPPLY, FILL_READY };

  BufferEntry: record
    fill:       FillPhase;
    line:       Line;
    fresh:      boolean;
    failed:     boolean;
    way:        Way;
    writeback:  boolean;
    reserved:   boolean;
    writes:     array [0..WRITE_DEPTH - 1] of boolean;
    writeCount: 0..WRITE_DEPTH;
  end;

  Cleanup: record
    pending:    boolean;
    delivered:  boolean;
    core:       Core;
    way:        Way;
  end;

var
  cores:      array [Core] of CoreState;
  queues:     array [Core] of RequestQueue;
  dtags:      array [Core] of array [Way] of DupTag;
  pipe:       array [0..PIPE_DEPTH - 1] of Broadcast;
  pipeCount:  0..PIPE_DEPTH;
  wdata:      array [Core] of array [0..LINES - 1] of WriteData;
  wdataCount: array [Core] of 0..LINES;
  buffer:     array [Entry] of BufferEntry;
  inFlight:   array [Line] of boolean;
  cleanups:   array [Line] of Cleanup;
  memory:     array [Line] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function holds(c: Core; w: Way; x: Line): boolean;
begin
  return cores[c].cache[w].state != I & cores[c].cache[w].line = x;
end;

function tagHolds(c: Core; w: Way; x: Line): boolean;
begin
  return dtags[c][w].state != TAG_I & dtags[c][w].line = x;
end;

function lineOutstanding(c: Core; x: Line): boolean;
begin
  return exists w: Way do
    (cores[c].requests[w].evict & cores[c].requests[w].evictLine = x) |
    (cores[c].requests[w].miss != MISS_NONE & cores[c].requests[w].missLine = x)
  end;
end;

function isFillEntry(e: Entry): boolean;
begin
  return e % CORE_ENTRIES < FILL_ENTRIES;
end;

function entryOwner(e: Entry): Core;
begin
  return e / CORE_ENTRIES;
end;

function entryFree(e: Entry): boolean;
begin
  return buffer[e].fill = FILL_IDLE & !buffer[e].writeback & !buffer[e].reserved;
end;

function freeFill(c: Core): boolean;
begin
  return exists e: Entry do
    entryOwner(e) = c & isFillEntry(e) & entryFree(e)
  end;
end;

function freeWriteback(c: Core): boolean;
begin
  return exists e: Entry do
    entryOwner(e) = c & !isFillEntry(e) & entryFree(e)
  end;
end;

function writebackMatch(x: Line): boolean;
begin
  return exists e: Entry do buffer[e].writeback & buffer[e].line = x end;
end;

procedure clearEntry(e: Entry);
begin
  buffer[e].fill := FILL_IDLE;
  undefine buffer[e].line;
  undefine buffer[e].fresh;
  buffer[e].failed := false;
  undefine buffer[e].way;
  buffer[e].writeback := false;
  buffer[e].reserved := false;
  undefine buffer[e].writes;
  buffer[e].writeCount := 0;
end;

procedure dropLine(c: Core; w: Way);
begin
  cores[c].cache[w].state := I;
  undefine cores[c].cache[w].line;
  undefine cores[c].cache[w].fresh;
end;

procedure clearTag(c: Core; w: Way);
begin
  dtags[c][w].state := TAG_I;
  undefine dtags[c][w].line;
end;

-- A third write of one entry takes the place of the second, which memory has
-- not taken yet. Both carry one ID, so memory ends with the same value.
procedure queueWrite(e: Entry; v: boolean);
begin
  if buffer[e].writeCount = WRITE_DEPTH then
    buffer[e].writes[WRITE_DEPTH - 1] := v;
  else
    buffer[e].writes[buffer[e].writeCount] := v;
    buffer[e].writeCount := buffer[e].writeCount + 1;
  end;
end;

-- Dirty data goes to the line's own writeback entry when it has one, so that
-- every write of one line keeps one AXI4 ID.
procedure writeBack(x: Line; v: boolean; spare: Entry);
var found: boolean;
begin
  found := false;
  for e: Entry do
    if !found & buffer[e].writeback & buffer[e].line = x then
      found := true;
      buffer[e].fresh := v;
      queueWrite(e, v);
    end;
  end;
  if !found then
    buffer[spare].writeback := true;
    buffer[spare].line := x;
    buffer[spare].fresh := v;
    queueWrite(spare, v);
  end;
end;

procedure popOrder(c: Core; w: Way; evict: boolean);
begin
  assert cores[c].orderCount > 0 "result without a request";
  assert cores[c].order[0].way = w & cores[c].order[0].evict = evict
    "result out of request order";
  for i := 0 to OUTSTANDING - 1 do
    if i + 1 < cores[c].orderCount then
      cores[c].order[i] := cores[c].order[i + 1];
    else
      undefine cores[c].order[i];
    end;
  end;
  cores[c].orderCount := cores[c].orderCount - 1;
end;

procedure pushOrder(c: Core; w: Way; evict: boolean);
begin
  cores[c].order[cores[c].orderCount].way := w;
  cores[c].order[cores[c].orderCount].evict := evict;
  cores[c].orderCount := cores[c].orderCount + 1;
end;

procedure sendRequest(c: Core; o: Op; x: Line; w: Way);
begin
  queues[c].items[queues[c].count].op := o;
  queues[c].items[queues[c].count].line := x;
  queues[c].items[queues[c].count].way := w;
  queues[c].count := queues[c].count + 1;
  if o = EVICT then
    cores[c].requests[w].evict := true;
    cores[c].requests[w].evictLine := x;
    pushOrder(c, w, true);
  else
    cores[c].requests[w].miss := MISS_SENT;
    cores[c].requests[w].missOp := o;
    cores[c].requests[w].missLine := x;
    pushOrder(c, w, false);
  end;
end;

procedure pushWriteData(c: Core; x: Line; v: boolean; dirty: boolean;
                        evict: boolean; share: boolean; f: Entry);
var n: 0..LINES;
begin
  n := wdataCount[c];
  assert n < LINES "write-data depth exceeded";
  wdata[c][n].line := x;
  wdata[c][n].fresh := v;
  wdata[c][n].dirty := dirty;
  wdata[c][n].evict := evict;
  wdata[c][n].share := share;
  wdata[c][n].fill := f;
  wdataCount[c] := n + 1;
end;

procedure endMiss(c: Core; w: Way);
begin
  cores[c].requests[w].miss := MISS_NONE;
  undefine cores[c].requests[w].missOp;
  undefine cores[c].requests[w].missLine;
  undefine cores[c].requests[w].fillKind;
end;

procedure endEvict(c: Core; w: Way);
begin
  cores[c].requests[w].evict := false;
  undefine cores[c].requests[w].evictLine;
end;

-- Data is tracked as freshness. A store makes every other copy of the line
-- stale, as if each store wrote a value never seen before.
procedure store(c: Core; w: Way);
var x: Line;
begin
  x := cores[c].cache[w].line;
  for k: Core do
    for u: Way do
      if holds(k, u, x) then
        cores[k].cache[u].fresh := false;
      end;
    end;
    for i := 0 to LINES - 1 do
      if i < wdataCount[k] & wdata[k][i].line = x then
        wdata[k][i].fresh := false;
      end;
    end;
  end;
  for e: Entry do
    if !isundefined(buffer[e].line) & buffer[e].line = x then
      if !isundefined(buffer[e].fresh) then
        buffer[e].fresh := false;
      end;
      for i := 0 to WRITE_DEPTH - 1 do
        if i < buffer[e].writeCount then
          buffer[e].writes[i] := false;
        end;
      end;
    end;
  end;
  memory[x] := false;
  cores[c].cache[w].state := M;
  cores[c].cache[w].fresh := true;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
  for c: Core do
    for w: Way do
      dropLine(c, w);
      endMiss(c, w);
      endEvict(c, w);
      clearTag(c, w);
    end;
    undefine cores[c].order;
    cores[c].orderCount := 0;
    undefine queues[c].items;
    queues[c].count := 0;
    undefine wdata[c];
    wdataCount[c] := 0;
  end;
  undefine pipe;
  pipeCount := 0;
  for e: Entry do
    clearEntry(e);
  end;
  for x: Line do
    inFlight[x] := false;
    cleanups[x].pending := false;
    cleanups[x].delivered := false;
    undefine cleanups[x].core;
    undefine cleanups[x].way;
  end;

  for x: Line do
    memory[x] := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Cores
-- ----------------------------------------------------------------------------

ruleset c: Core; w: Way do

  -- A victim takes no store, because it leaves without a writeback.
  rule "store hit"
    (cores[c].cache[w].state = E | cores[c].cache[w].state = M) &
    cores[c].requests[w].miss = MISS_NONE
  ==>
  begin
    store(c, w);
  end;

end;

ruleset c: Core; w: Way; x: Line do

  rule "load miss"
    queues[c].count < QUEUE_DEPTH &
    cores[c].requests[w].miss = MISS_NONE &
    !(cores[c].cache[w].state = M & !cores[c].requests[w].evict) &
    !(exists u: Way do holds(c, u, x) end) &
    !lineOutstanding(c, x)
  ==>
  begin
    sendRequest(c, READ_SHARED, x, w);
  end;

  rule "store miss"
    queues[c].count < QUEUE_DEPTH &
    cores[c].requests[w].miss = MISS_NONE &
    !(cores[c].cache[w].state = M & !cores[c].requests[w].evict) &
    !(exists u: Way do holds(c, u, x) end) &
    !lineOutstanding(c, x)
  ==>
  begin
    sendRequest(c, READ_UNIQUE, x, w);
  end;

end;

ruleset c: Core; w: Way do

  rule "upgrade"
    queues[c].count < QUEUE_DEPTH &
    cores[c].cache[w].state = S &
    cores[c].requests[w].miss = MISS_NONE &
    !cores[c].requests[w].evict
  ==>
  begin
    sendRequest(c, UPGRADE, cores[c].cache[w].line, w);
  end;

  rule "evict"
    queues[c].count < QUEUE_DEPTH &
    cores[c].cache[w].state = M &
    cores[c].requests[w].miss = MISS_NONE &
    !cores[c].requests[w].evict
  ==>
  begin
    sendRequest(c, EVICT, cores[c].cache[w].line, w);
  end;

end;

-- ----------------------------------------------------------------------------
-- Grant and broadcast
-- ----------------------------------------------------------------------------

ruleset c: Core do

  rule "grant"
    queues[c].count > 0 &
    pipeCount < PIPE_DEPTH &
    !inFlight[queues[c].items[0].line] &
    (queues[c].items[0].op = EVICT -> freeWriteback(c)) &
    (queues[c].items[0].op != EVICT -> freeFill(c))
  ==>
  var
    r:         Request;
    b:         Broadcast;
    owner:     Core;
    ownerWay:  Way;
    hasOwner:  boolean;
    sharer:    boolean;
    hit:       boolean;
    f:         Entry;
    unique:    boolean;
  begin
    r := queues[c].items[0];
    for i := 0 to QUEUE_DEPTH - 1 do
      if i + 1 < queues[c].count then
        queues[c].items[i] := queues[c].items[i + 1];
      else
        undefine queues[c].items[i];
      end;
    end;
    queues[c].count := queues[c].count - 1;

    b.requester := c;
    b.line := r.line;
    undefine b.fill;
    for k: Core do
      b.messages[k].kind := NONE;
      undefine b.messages[k].way;
    end;
    inFlight[r.line] := true;

    -- requester's own tags
    hit := tagHolds(c, r.way, r.line);
    for u: Way do
      if u != r.way & tagHolds(c, u, r.line) then
        error "requester holds the line in another way";
      end;
    end;

    -- other holders
    hasOwner := false;
    sharer := false;
    undefine owner;
    undefine ownerWay;
    for k: Core do
      for u: Way do
        if k != c & tagHolds(k, u, r.line) then
          if dtags[k][u].state = TAG_E then
            assert !hasOwner & !sharer "two holders with E";
            hasOwner := true;
            owner := k;
            ownerWay := u;
          elsif !hasOwner & !sharer then
            sharer := true;
            owner := k;
            ownerWay := u;
          end;
        end;
      end;
    end;

    if r.op = EVICT then
      if hit then
        b.messages[c].kind := EVICT_ACK;
        clearTag(c, r.way);

        -- Reserve the writeback entry now. Taken only when the line arrives,
        -- it can be promised to two Evicts of one core.
        undefine f;
        for e: Entry do
          if isundefined(f) & entryOwner(e) = c & !isFillEntry(e) & entryFree(e) then
            f := e;
          end;
        end;
        buffer[f].reserved := true;
        b.fill := f;
      else
        b.messages[c].kind := EVICT_DROP;
      end;
      b.messages[c].way := r.way;

    elsif r.op = UPGRADE & hit then
      assert !hasOwner "upgrade beside an E holder";
      for k: Core do
        for u: Way do
          if k != c & tagHolds(k, u, r.line) then
            b.messages[k].kind := SNOOP_INV;
            b.messages[k].way := u;
            clearTag(k, u);
          end;
        end;
      end;
      dtags[c][r.way].state := TAG_E;
      b.messages[c].kind := UPGRADE_DONE;
      b.messages[c].way := r.way;

    else
      -- ReadShared, ReadUnique and the converted Upgrade take a fill entry
      undefine f;
      for e: Entry do
        if isundefined(f) & entryOwner(e) = c & isFillEntry(e) & entryFree(e) then
          f := e;
        end;
      end;
      b.fill := f;
      buffer[f].line := r.line;
      buffer[f].way := r.way;
      unique := r.op != READ_SHARED;

      if hasOwner | sharer then
        if unique then
          for k: Core do
            for u: Way do
              if k != c & tagHolds(k, u, r.line) then
                if k = owner & u = ownerWay then
                  b.messages[k].kind := SNOOP_SUPPLY_INV;
                else
                  b.messages[k].kind := SNOOP_INV;
                end;
                b.messages[k].way := u;
                clearTag(k, u);
              end;
            end;
          end;
        else
          b.messages[owner].kind := SNOOP_SUPPLY_SHARE;
          b.messages[owner].way := ownerWay;
          dtags[owner][ownerWay].state := TAG_S;
        end;
        buffer[f].fill := FILL_SUPPLY;
      elsif writebackMatch(r.line) then
        for e: Entry do
          if buffer[e].writeback & buffer[e].line = r.line then
            buffer[f].fresh := buffer[e].fresh;
          end;
        end;
        buffer[f].fill := FILL_READY;
      else
        buffer[f].fill := FILL_MEMORY;
      end;

      if unique | !(hasOwner | sharer) then
        b.messages[c].kind := FILL_E;
        dtags[c][r.way].state := TAG_E;
      else
        b.messages[c].kind := FILL_S;
        dtags[c][r.way].state := TAG_S;
      end;
      dtags[c][r.way].line := r.line;
      b.messages[c].way := r.way;
    end;

    pipe[pipeCount] := b;
    pipeCount := pipeCount + 1;
  end;

end;

-- ----------------------------------------------------------------------------
-- Result messages (S3 of the oldest broadcast, every core at once)
-- ----------------------------------------------------------------------------

rule "result"
  pipeCount > 0
==>
var
  b:     Broadcast;
  w:     Way;
  x:     Line;
begin
  b := pipe[0];
  for i := 0 to PIPE_DEPTH - 1 do
    if i + 1 < pipeCount then
      pipe[i] := pipe[i + 1];
    else
      undefine pipe[i];
    end;
  end;
  pipeCount := pipeCount - 1;
  x := b.line;

  for c: Core do
    if b.messages[c].kind != NONE then
      w := b.messages[c].way;
      switch b.messages[c].kind

      case FILL_S, FILL_E:
        popOrder(c, w, false);
        assert cores[c].requests[w].miss = MISS_SENT &
               cores[c].requests[w].missLine = x "unexpected fill";
        if cores[c].cache[w].state != I then
          assert cores[c].cache[w].state != M | cores[c].requests[w].evict
            "dirty victim dropped";
          dropLine(c, w);
        end;
        cores[c].requests[w].miss := MISS_DATA;
        cores[c].requests[w].fillKind := b.messages[c].kind;

      case UPGRADE_DONE:
        popOrder(c, w, false);
        assert cores[c].requests[w].miss = MISS_SENT &
               cores[c].requests[w].missOp = UPGRADE &
               cores[c].requests[w].missLine = x "unexpected upgrade done";
        assert holds(c, w, x) & cores[c].cache[w].state = S
          "upgrade done without a Shared line";
        endMiss(c, w);
        inFlight[x] := false;

        -- the store that asked for the upgrade
        store(c, w);

      case EVICT_ACK:
        popOrder(c, w, true);
        assert cores[c].requests[w].evict & cores[c].requests[w].evictLine = x
          "unexpected evict ack";
        assert holds(c, w, x) & cores[c].cache[w].state != E
          "evict ack without the line";
        pushWriteData(c, x, cores[c].cache[w].fresh,
                      cores[c].cache[w].state = M, true, false, b.fill);
        dropLine(c, w);
        endEvict(c, w);

      case EVICT_DROP:
        popOrder(c, w, true);
        assert cores[c].requests[w].evict & cores[c].requests[w].evictLine = x
          "unexpected evict drop";
        assert !holds(c, w, x) "evict dropped while the line is held";
        endEvict(c, w);
        inFlight[x] := false;

      case SNOOP_INV:
        assert holds(c, w, x) & cores[c].cache[w].state = S
          "invalidate without a Shared line";
        dropLine(c, w);

      case SNOOP_SUPPLY_INV:
        assert holds(c, w, x) "supply without the line";
        pushWriteData(c, x, cores[c].cache[w].fresh,
                      cores[c].cache[w].state = M, false, false, b.fill);
        dropLine(c, w);

      case SNOOP_SUPPLY_SHARE:
        assert holds(c, w, x) "supply without the line";
        pushWriteData(c, x, cores[c].cache[w].fresh,
                      cores[c].cache[w].state = M, false, true, b.fill);
        cores[c].cache[w].state := S;

      else
        error "unknown message";
      endswitch;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Write data (block side never waits on read data)
-- ----------------------------------------------------------------------------

ruleset c: Core do

  rule "write data"
    wdataCount[c] > 0
  ==>
  var
    d:      WriteData;
  begin
    d := wdata[c][0];
    for i := 0 to LINES - 1 do
      if i + 1 < wdataCount[c] then
        wdata[c][i] := wdata[c][i + 1];
      else
        undefine wdata[c][i];
      end;
    end;
    wdataCount[c] := wdataCount[c] - 1;

    if d.evict then
      assert buffer[d.fill].reserved "no writeback entry for an acknowledged evict";
      buffer[d.fill].reserved := false;
      writeBack(d.line, d.fresh, d.fill);
      inFlight[d.line] := false;
    else
      assert buffer[d.fill].fill = FILL_SUPPLY & buffer[d.fill].line = d.line
        "supplied line without a fill entry";
      buffer[d.fill].fresh := d.fresh;
      buffer[d.fill].fill := FILL_READY;

      -- MESI has no Owned state, so dirty data shared is written to memory
      if d.share & d.dirty then
        writeBack(d.line, d.fresh, d.fill);
      end;
    end;
  end;

end;

-- ----------------------------------------------------------------------------
-- Read data (any ready fill entry, the core takes both beats)
-- ----------------------------------------------------------------------------

ruleset f: Entry do

  rule "read data"
    buffer[f].fill = FILL_READY &
    cores[entryOwner(f)].requests[buffer[f].way].miss = MISS_DATA &
    cores[entryOwner(f)].requests[buffer[f].way].missLine = buffer[f].line &
    wdataCount[entryOwner(f)] = 0
  ==>
  var
    c:  Core;
    w:  Way;
    x:  Line;
  begin
    c := entryOwner(f);
    w := buffer[f].way;
    x := buffer[f].line;
    assert cores[c].cache[w].state = I "fill into a valid way";

    if buffer[f].failed then
      cleanups[x].delivered := true;
      if !cleanups[x].pending then
        inFlight[x] := false;
        cleanups[x].delivered := false;
        undefine cleanups[x].core;
        undefine cleanups[x].way;
      end;
    else
      assert buffer[f].fresh "fill returns stale data";
      cores[c].cache[w].line := x;
      cores[c].cache[w].fresh := true;
      if cores[c].requests[w].fillKind = FILL_S then
        cores[c].cache[w].state := S;
      elsif cores[c].requests[w].missOp = READ_SHARED then
        cores[c].cache[w].state := E;
      else
        -- ReadUnique data may be dirty, so the store completes at the fill
        store(c, w);
      end;
      inFlight[x] := false;
    end;

    endMiss(c, w);
    if buffer[f].writeback then
      buffer[f].fill := FILL_IDLE;
      buffer[f].failed := false;
      undefine buffer[f].way;
    else
      clearEntry(f);
    end;
  end;

end;

-- ----------------------------------------------------------------------------
-- Memory
-- ----------------------------------------------------------------------------

ruleset f: Entry do

  rule "read okay"
    buffer[f].fill = FILL_MEMORY
  ==>
  begin
    buffer[f].fresh := memory[buffer[f].line];
    buffer[f].fill := FILL_READY;
  end;

  rule "read error"
    buffer[f].fill = FILL_MEMORY
  ==>
  var x: Line;
  begin
    x := buffer[f].line;
    buffer[f].failed := true;
    buffer[f].fill := FILL_READY;
    cleanups[x].pending := true;
    cleanups[x].delivered := false;
    cleanups[x].core := entryOwner(f);
    cleanups[x].way := buffer[f].way;
  end;

  -- Writes of different IDs complete in any order. The write response is
  -- taken with the write, which frees the entry after its last write.
  rule "write complete"
    buffer[f].writeCount > 0
  ==>
  begin
    memory[buffer[f].line] := buffer[f].writes[0];
    for i := 0 to WRITE_DEPTH - 1 do
      if i + 1 < buffer[f].writeCount then
        buffer[f].writes[i] := buffer[f].writes[i + 1];
      else
        undefine buffer[f].writes[i];
      end;
    end;
    buffer[f].writeCount := buffer[f].writeCount - 1;
    if buffer[f].writeCount = 0 then
      buffer[f].writeback := false;
      if buffer[f].fill = FILL_IDLE then
        clearEntry(f);
      end;
    end;
  end;

end;

-- ----------------------------------------------------------------------------
-- Clean-up broadcast after a read error
-- ----------------------------------------------------------------------------

ruleset x: Line do

  -- The requester may have filled the way with another line since the error,
  -- so the way is cleared only while it still holds the failed line.
  rule "clean-up broadcast"
    cleanups[x].pending
  ==>
  begin
    if tagHolds(cleanups[x].core, cleanups[x].way, x) then
      clearTag(cleanups[x].core, cleanups[x].way);
    end;
    cleanups[x].pending := false;
    if cleanups[x].delivered then
      inFlight[x] := false;
      cleanups[x].delivered := false;
      undefine cleanups[x].core;
      undefine cleanups[x].way;
    end;
  end;

end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------

invariant "single writer"
  forall x: Line do
    forall c: Core do forall w: Way do
      (holds(c, w, x) & (cores[c].cache[w].state = E | cores[c].cache[w].state = M)) ->
      forall k: Core do forall u: Way do
        (k != c -> !holds(k, u, x))
      end end
    end end
  end;

invariant "single writer in the tags"
  forall x: Line do
    forall c: Core do forall w: Way do
      tagHolds(c, w, x) & dtags[c][w].state = TAG_E ->
      forall k: Core do forall u: Way do
        (k != c -> !tagHolds(k, u, x))
      end end
    end end
  end;

invariant "loads return the latest store"
  forall c: Core do forall w: Way do
    cores[c].cache[w].state != I -> cores[c].cache[w].fresh
  end end;

invariant "memory holds every clean line"
  forall x: Line do
    (!inFlight[x] &
     !writebackMatch(x) &
     !(exists c: Core do exists w: Way do
         holds(c, w, x) & cores[c].cache[w].state = M end end) &
     !(exists c: Core do exists i: 0..LINES - 1 do
         i < wdataCount[c] & wdata[c][i].line = x end end))
    -> memory[x]
  end;

invariant "one writeback entry per line"
  forall e: Entry do forall g: Entry do
    (e != g & buffer[e].writeback & buffer[g].writeback) ->
    buffer[e].line != buffer[g].line
  end end;

liveness "every transaction completes"
  pipeCount = 0 &
  (forall c: Core do queues[c].count = 0 & wdataCount[c] = 0 end) &
  (forall x: Line do !inFlight[x] & !cleanups[x].pending end) &
  (forall e: Entry do buffer[e].fill = FILL_IDLE & !buffer[e].writeback end);
