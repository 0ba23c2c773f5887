-- Miss, fill and invalidation messages between two translation units and the
-- top. Every message is atomic, the shared-TLB lookup included, so the
-- cycle-level forwarding of the lookup pipeline is taken as correct here and
-- checked in pipeline.m. The model leaves out writes, permissions and fault
-- reports, the walk cache (the three walk levels are one read), the fault
-- queue and the clear after reset.

const
  UNIT_COUNT: 2;
  STREAM_COUNT: 2;
  PAGE_COUNT: 2;
  ASID_COUNT: 2;
  ID_COUNT: 2;
  PPN_COUNT: 1;
  PENDING_SIZE: 2;
  DOWN_SIZE: 1;
  WALK_SLOTS: 2;
  STLB_ENTRIES: 2;
  UTLB_ENTRIES: 1;
  FILL_DEPTH: 2;
  CHANGE_LIMIT: 1;

type
  UnitIndex: 0..UNIT_COUNT-1;
  Stream: 0..STREAM_COUNT-1;
  Page: scalarset(PAGE_COUNT);
  Asid: 0..ASID_COUNT-1;
  AxiId: scalarset(ID_COUNT);
  Slot: 0..PENDING_SIZE-1;
  DownSlot: 0..DOWN_SIZE-1;
  WalkIndex: 0..WALK_SLOTS-1;
  StlbIndex: 0..STLB_ENTRIES-1;
  UtlbIndex: 0..UTLB_ENTRIES-1;

  -- descriptor value 0 has V = 0
  Ppn: 0..PPN_COUNT;

  -- translation of a stream and page: 0 faults, else the ASID and page number
  Value: 0..ASID_COUNT*PPN_COUNT;

  PendingState: enum {Free, Waiting, Ready, Faulted};
  Pending: record
    state: PendingState;
    id: AxiId;
    stream: Stream;
    page: Page;
    value: Value;
  end;

  Downstream: record
    busy: boolean;
    stream: Stream;
    page: Page;
    value: Value;
  end;

  MissMessage: record
    stream: Stream;
    page: Page;
  end;

  Scope: enum {All, ByAsid, ByPage};
  FillKind: enum {Translate, Fault, Retry, Invalidate};
  FillMessage: record
    kind: FillKind;
    stream: Stream;
    page: Page;
    value: Value;
    scope: Scope;
    asid: Asid;
  end;

  UtlbEntry: record
    value: Value;
    stream: Stream;
    page: Page;
  end;

  Unit: record
    pending: array[Slot] of Pending;
    utlb: array[UtlbIndex] of UtlbEntry;
    missed: array[Stream] of array[Page] of boolean;
    miss_valid: boolean;
    miss: MissMessage;
    down: array[DownSlot] of Downstream;
    draining: boolean;
  end;

  FillQueue: record
    count: 0..FILL_DEPTH;
    entry: array[0..FILL_DEPTH-1] of FillMessage;
  end;

  Waiter: record
    busy: boolean;
    stream: Stream;
  end;

  WalkState: enum {Idle, Fetch, Read};
  Walk: record
    state: WalkState;
    stale: boolean;
    asid: Asid;
    page: Page;
    waiter: array[UnitIndex] of Waiter;
  end;

  StlbEntry: record
    value: Value;
    page: Page;
  end;

  InvStage: enum {Off, Clearing, Acking};

var
  unit: array[UnitIndex] of Unit;
  fill_queue: array[UnitIndex] of FillQueue;
  walk: array[WalkIndex] of Walk;
  stlb: array[StlbIndex] of StlbEntry;
  stream_cache_valid: boolean;
  stream_cache_stream: Stream;
  stream_cache_asid: Asid;
  inv_stage: InvStage;
  inv_scope: Scope;
  inv_asid: Asid;
  inv_page: Page;
  inv_acked: array[UnitIndex] of boolean;

  strtab: array[Stream] of Asid;
  pte: array[Asid] of array[Page] of Ppn;
  changes_left: 0..CHANGE_LIMIT;

  -- values that memory held for each stream and page since the last
  -- completed invalidation started
  allowed: array[Stream] of array[Page] of array[Value] of boolean;

function encode(asid: Asid; ppn: Ppn): Value;
begin
  if ppn = 0 then
    return 0;
  end;
  return asid * PPN_COUNT + ppn;
end;

function value_asid(value: Value): Asid;
begin
  return (value - 1) / PPN_COUNT;
end;

function memory_value(stream: Stream; page: Page): Value;
begin
  return encode(strtab[stream], pte[strtab[stream]][page]);
end;

-- unit 0 holds one request of stream 0, unit 1 two requests of both streams
function capacity(u: UnitIndex): Slot;
begin
  if u = 0 then
    return 0;
  end;
  return PENDING_SIZE - 1;
end;

function matches(message: FillMessage; value: Value; page: Page): boolean;
begin
  if value = 0 then
    return false;
  end;
  switch message.scope
  case All:
    return true;
  case ByAsid:
    return value_asid(value) = message.asid;
  case ByPage:
    return value_asid(value) = message.asid & page = message.page;
  end;
end;

function utlb_lookup(u: UnitIndex; stream: Stream; page: Page): Value;
begin
  for e: UtlbIndex do
    if unit[u].utlb[e].value != 0 then
      if unit[u].utlb[e].stream = stream & unit[u].utlb[e].page = page then
        return unit[u].utlb[e].value;
      end;
    end;
  end;
  return 0;
end;

-- a fill overwrites its own page, else a free entry, else the last entry
procedure utlb_write(u: UnitIndex; stream: Stream; page: Page; value: Value);
var target: UtlbIndex;
begin
  target := UTLB_ENTRIES - 1;
  for e: UtlbIndex do
    if unit[u].utlb[e].value = 0 then
      target := e;
    end;
  end;
  for e: UtlbIndex do
    if unit[u].utlb[e].value != 0 then
      if unit[u].utlb[e].stream = stream & unit[u].utlb[e].page = page then
        target := e;
      end;
    end;
  end;
  unit[u].utlb[target].value := value;
  unit[u].utlb[target].stream := stream;
  unit[u].utlb[target].page := page;
end;

procedure push_fill(u: UnitIndex; message: FillMessage);
begin
  assert fill_queue[u].count < FILL_DEPTH "top waits on fill_ready";
  fill_queue[u].entry[fill_queue[u].count] := message;
  fill_queue[u].count := fill_queue[u].count + 1;
end;

procedure send_translation(u: UnitIndex; stream: Stream; page: Page; value: Value);
var message: FillMessage;
begin
  undefine message;
  message.stream := stream;
  message.page := page;
  if value = 0 then
    message.kind := Fault;
  else
    message.kind := Translate;
    message.value := value;
  end;
  push_fill(u, message);
end;

procedure send_retry(u: UnitIndex; stream: Stream; page: Page);
var message: FillMessage;
begin
  undefine message;
  message.kind := Retry;
  message.stream := stream;
  message.page := page;
  push_fill(u, message);
end;

procedure free_walk(w: WalkIndex);
begin
  undefine walk[w];
  walk[w].state := Idle;
  walk[w].stale := false;
  for u: UnitIndex do
    walk[w].waiter[u].busy := false;
  end;
end;

function stlb_lookup(asid: Asid; page: Page): Value;
begin
  for e: StlbIndex do
    if stlb[e].value != 0 & value_asid(stlb[e].value) = asid & stlb[e].page = page then
      return stlb[e].value;
    end;
  end;
  return 0;
end;

function walk_of(asid: Asid; page: Page): 0..WALK_SLOTS;
begin
  for w: WalkIndex do
    if walk[w].state = Read & !walk[w].stale & walk[w].asid = asid & walk[w].page = page then
      return w;
    end;
  end;
  return WALK_SLOTS;
end;

-- a walk result that has neither its own page nor a free entry in the
-- shared TLB replaces any entry
function victim_needed(w: WalkIndex): boolean;
begin
  if walk[w].stale | pte[walk[w].asid][walk[w].page] = 0 then
    return false;
  end;
  return stlb_lookup(walk[w].asid, walk[w].page) = 0 &
    forall e: StlbIndex do stlb[e].value != 0 end;
end;

function free_slot(): 0..WALK_SLOTS;
begin
  for w: WalkIndex do
    if walk[w].state = Idle then
      return w;
    end;
  end;
  return WALK_SLOTS;
end;

-- shared-TLB lookup with a known ASID: hit, join a walk, start one, or retry
procedure resolve(u: UnitIndex; stream: Stream; page: Page; asid: Asid);
var hit: Value;
var joined: 0..WALK_SLOTS;
var started: 0..WALK_SLOTS;
begin
  hit := stlb_lookup(asid, page);
  joined := walk_of(asid, page);
  started := free_slot();
  if hit != 0 then
    send_translation(u, stream, page, hit);
  elsif joined != WALK_SLOTS then
    if walk[joined].waiter[u].busy then
      assert walk[joined].waiter[u].stream != stream "second miss of one unit and page";
      send_retry(u, stream, page);
    else
      walk[joined].waiter[u].busy := true;
      walk[joined].waiter[u].stream := stream;
    end;
  elsif started != WALK_SLOTS then
    walk[started].state := Read;
    walk[started].asid := asid;
    walk[started].page := page;
    walk[started].waiter[u].busy := true;
    walk[started].waiter[u].stream := stream;
  else
    send_retry(u, stream, page);
  end;
end;

procedure remove_pending(u: UnitIndex; slot: Slot);
begin
  for j: Slot do
    if j >= slot & j < PENDING_SIZE - 1 then
      unit[u].pending[j] := unit[u].pending[j + 1];
    end;
  end;
  undefine unit[u].pending[PENDING_SIZE - 1];
  unit[u].pending[PENDING_SIZE - 1].state := Free;
end;

procedure widen_allowed();
begin
  for s: Stream do
    for p: Page do
      allowed[s][p][memory_value(s, p)] := true;
    end;
  end;
end;

startstate
begin
  for u: UnitIndex do
    undefine unit[u];
    for k: Slot do
      unit[u].pending[k].state := Free;
    end;
    for e: UtlbIndex do
      unit[u].utlb[e].value := 0;
    end;
    for s: Stream do
      for p: Page do
        unit[u].missed[s][p] := false;
      end;
    end;
    unit[u].miss_valid := false;
    for d: DownSlot do
      unit[u].down[d].busy := false;
    end;
    unit[u].draining := false;
    undefine fill_queue[u];
    fill_queue[u].count := 0;
    inv_acked[u] := false;
  end;
  for w: WalkIndex do
    free_walk(w);
  end;
  for e: StlbIndex do
    undefine stlb[e];
    stlb[e].value := 0;
  end;
  stream_cache_valid := false;
  undefine stream_cache_stream;
  undefine stream_cache_asid;
  inv_stage := Off;
  undefine inv_scope;
  undefine inv_asid;
  undefine inv_page;

  for s: Stream do
    strtab[s] := 0;
  end;
  for a: Asid do
    for p: Page do
      pte[a][p] := 1;
    end;
  end;
  changes_left := CHANGE_LIMIT;
  for s: Stream do
    for p: Page do
      for v: Value do
        allowed[s][p][v] := false;
      end;
    end;
  end;
  widen_allowed();
end;

-- unit: request arrival and micro-TLB lookup; new requests stop once the
-- invalidation has completed, and those that arrived during it still miss
-- afterwards
function first_free(u: UnitIndex): Slot;
begin
  for k: Slot do
    if unit[u].pending[k].state = Free then
      return k;
    end;
  end;
  error "pending buffer full";
end;

procedure accept_request(u: UnitIndex; slot: Slot; stream: Stream; page: Page);
begin
  alias entry: unit[u].pending[slot] do
    entry.stream := stream;
    entry.page := page;
    if utlb_lookup(u, stream, page) != 0 then
      entry.state := Ready;
      entry.value := utlb_lookup(u, stream, page);
    else
      entry.state := Waiting;
    end;
  end;
end;

function accepting(u: UnitIndex): boolean;
begin
  return unit[u].pending[capacity(u)].state = Free & (changes_left > 0 | inv_stage != Off);
end;

-- unit 0 holds one request at a time, so its AXI ID is left undefined
ruleset page: Page do
  rule "request to unit 0"
    accepting(0)
  ==>
  begin
    accept_request(0, first_free(0), 0, page);
  end;
end;

ruleset id: AxiId; stream: Stream; page: Page do
  rule "request to unit 1"
    accepting(1)
  ==>
  var slot: Slot;
  begin
    slot := first_free(1);
    unit[1].pending[slot].id := id;
    accept_request(1, slot, stream, page);
  end;
end;

-- unit: one miss per stream and page
ruleset u: UnitIndex; stream: Stream; page: Page do
  rule "miss presented"
    !unit[u].miss_valid & !unit[u].missed[stream][page] &
    exists k: Slot do
      unit[u].pending[k].state = Waiting & unit[u].pending[k].stream = stream & unit[u].pending[k].page = page
    end
  ==>
  begin
    unit[u].miss_valid := true;
    unit[u].miss.stream := stream;
    unit[u].miss.page := page;
    unit[u].missed[stream][page] := true;
  end;
end;

-- unit: fill link
ruleset u: UnitIndex do
  rule "fill received"
    fill_queue[u].count > 0
  ==>
  var message: FillMessage;
  begin
    message := fill_queue[u].entry[0];
    for j: 0..FILL_DEPTH-1 do
      if j < FILL_DEPTH - 1 then
        fill_queue[u].entry[j] := fill_queue[u].entry[j + 1];
      end;
    end;
    undefine fill_queue[u].entry[FILL_DEPTH - 1];
    fill_queue[u].count := fill_queue[u].count - 1;

    if message.kind = Invalidate then
      assert !unit[u].draining "invalidation while draining";
      for e: UtlbIndex do
        if matches(message, unit[u].utlb[e].value, unit[u].utlb[e].page) then
          undefine unit[u].utlb[e];
          unit[u].utlb[e].value := 0;
        end;
      end;
      for s: Stream do
        for p: Page do
          unit[u].missed[s][p] := false;
        end;
      end;
      if unit[u].miss_valid then
        unit[u].missed[unit[u].miss.stream][unit[u].miss.page] := true;
      end;
      for k: Slot do
        if unit[u].pending[k].state = Ready then
          unit[u].pending[k].state := Waiting;
          undefine unit[u].pending[k].value;
        end;
      end;
      unit[u].draining := true;
    else
      assert !unit[u].draining "fill during an invalidation";
      assert unit[u].missed[message.stream][message.page] "fill without an outstanding miss";
      unit[u].missed[message.stream][message.page] := false;
      if message.kind = Translate then
        assert allowed[message.stream][message.page][message.value] "fill carries a stale translation";
        utlb_write(u, message.stream, message.page, message.value);
      elsif message.kind = Fault then
        assert allowed[message.stream][message.page][0] "fill carries a stale fault";
      end;
      if message.kind != Retry then
        for k: Slot do
          alias entry: unit[u].pending[k] do
            if entry.state = Waiting & entry.stream = message.stream & entry.page = message.page then
              if message.kind = Translate then
                entry.state := Ready;
                entry.value := message.value;
              else
                entry.state := Faulted;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- unit: issue in per-ID order; an error response waits for every response
-- already outstanding downstream
function down_free(u: UnitIndex): 0..DOWN_SIZE;
begin
  for d: DownSlot do
    if !unit[u].down[d].busy then
      return d;
    end;
  end;
  return DOWN_SIZE;
end;

function down_empty(u: UnitIndex): boolean;
begin
  return forall d: DownSlot do !unit[u].down[d].busy end;
end;

ruleset u: UnitIndex; k: Slot do
  rule "issue"
    !unit[u].draining &
    (unit[u].pending[k].state = Ready & down_free(u) != DOWN_SIZE |
     unit[u].pending[k].state = Faulted & down_empty(u)) &
    !exists j: Slot do
      j < k & unit[u].pending[j].state != Free & unit[u].pending[j].id = unit[u].pending[k].id
    end
  ==>
  var d: DownSlot;
  begin
    alias entry: unit[u].pending[k] do
      if entry.state = Ready then
        assert allowed[entry.stream][entry.page][entry.value] "request issued with a stale translation";
        d := down_free(u);
        unit[u].down[d].busy := true;
        unit[u].down[d].stream := entry.stream;
        unit[u].down[d].page := entry.page;
        unit[u].down[d].value := entry.value;
      end;
    end;
    remove_pending(u, k);
  end;
end;

ruleset u: UnitIndex; d: DownSlot do
  rule "downstream response"
    unit[u].down[d].busy
  ==>
  begin
    undefine unit[u].down[d];
    unit[u].down[d].busy := false;
  end;
end;

ruleset u: UnitIndex do
  rule "invalidation acknowledged"
    unit[u].draining & down_empty(u)
  ==>
  begin
    assert inv_stage = Acking & !inv_acked[u] "unexpected fill_ack";
    unit[u].draining := false;
    inv_acked[u] := true;
  end;
end;

-- top: miss arbiter and stream-table cache; the handshake and the lookup are
-- one step, and a lookup that an invalidation drops is covered by the stale
-- walks
ruleset u: UnitIndex do
  rule "miss accepted"
    unit[u].miss_valid & inv_stage = Off
  ==>
  var message: MissMessage;
  var slot: 0..WALK_SLOTS;
  begin
    message := unit[u].miss;
    unit[u].miss_valid := false;
    undefine unit[u].miss;

    if stream_cache_valid & stream_cache_stream = message.stream then
      resolve(u, message.stream, message.page, stream_cache_asid);
    else
      slot := free_slot();
      if slot = WALK_SLOTS then
        send_retry(u, message.stream, message.page);
      else
        walk[slot].state := Fetch;
        walk[slot].page := message.page;
        walk[slot].waiter[u].busy := true;
        walk[slot].waiter[u].stream := message.stream;
      end;
    end;
  end;
end;

-- top: stream-table fetch returns, then the lookup runs again
ruleset w: WalkIndex do
  rule "stream-table read returns"
    walk[w].state = Fetch
  ==>
  var requester: UnitIndex;
  var stream: Stream;
  var page: Page;
  begin
    if walk[w].stale then
      free_walk(w);
    else
      for u: UnitIndex do
        if walk[w].waiter[u].busy then
          requester := u;
        end;
      end;
      stream := walk[w].waiter[requester].stream;
      page := walk[w].page;
      free_walk(w);
      stream_cache_valid := true;
      stream_cache_stream := stream;
      stream_cache_asid := strtab[stream];
      resolve(requester, stream, page, strtab[stream]);
    end;
  end;
end;

-- top: descriptor read returns and fills the shared TLB and the waiting units
ruleset w: WalkIndex; e: StlbIndex do
  rule "walk read returns"
    walk[w].state = Read &
    (!victim_needed(w) -> e = 0)
  ==>
  var value: Value;
  var target: 0..STLB_ENTRIES;
  begin
    if walk[w].stale then
      free_walk(w);
    else
      value := encode(walk[w].asid, pte[walk[w].asid][walk[w].page]);
      if value != 0 then
        target := STLB_ENTRIES;
        for x: StlbIndex do
          if stlb[x].value != 0 & value_asid(stlb[x].value) = walk[w].asid & stlb[x].page = walk[w].page then
            target := x;
          end;
        end;
        if target = STLB_ENTRIES then
          for x: StlbIndex do
            if stlb[x].value = 0 & target = STLB_ENTRIES then
              target := x;
            end;
          end;
        end;
        if target = STLB_ENTRIES then
          target := e;
        end;
        stlb[target].value := value;
        stlb[target].page := walk[w].page;
      end;
      for u: UnitIndex do
        if walk[w].waiter[u].busy then
          send_translation(u, walk[w].waiter[u].stream, walk[w].page, value);
        end;
      end;
      free_walk(w);
    end;
  end;
end;

-- top: invalidation steps 1 and 2; the whole clear is done at once, so a
-- stale write after this step lands in a cleared cache
procedure start_invalidation(scope: Scope; asid: Asid);
begin
  changes_left := changes_left - 1;
  widen_allowed();
  inv_scope := scope;
  if scope != All then
    inv_asid := asid;
  end;
  for w: WalkIndex do
    if walk[w].state != Idle then
      walk[w].stale := true;
      undefine walk[w].asid;
      undefine walk[w].page;
      for u: UnitIndex do
        undefine walk[w].waiter[u];
        walk[w].waiter[u].busy := false;
      end;
    end;
  end;
  for e: StlbIndex do
    undefine stlb[e];
    stlb[e].value := 0;
  end;
  stream_cache_valid := false;
  undefine stream_cache_stream;
  undefine stream_cache_asid;
  inv_stage := Clearing;
  for u: UnitIndex do
    inv_acked[u] := false;
  end;
end;

-- Software changes a mapping and writes INV_CMD back to back. Traffic between
-- the two writes is left out, since until the invalidation starts the old and
-- the new translation are both allowed. Each change takes the narrowest type
-- that covers it, because a wider type only clears more entries.
ruleset p: Page do
  rule "descriptor cleared and invalidated by page"
    inv_stage = Off & changes_left > 0 & pte[0][p] != 0
  ==>
  begin
    pte[0][p] := 0;
    start_invalidation(ByPage, 0);
    inv_page := p;
  end;
end;

rule "stream 1 moved and invalidated by its old ASID"
  inv_stage = Off & changes_left > 0 & strtab[1] = 0
==>
begin
  strtab[1] := 1;
  start_invalidation(ByAsid, 0);
end;

-- top: step 3, once the 512-cycle clear has let every earlier fill drain
rule "invalidation sent"
  inv_stage = Clearing & forall u: UnitIndex do fill_queue[u].count = 0 end
==>
var message: FillMessage;
begin
  undefine message;
  message.kind := Invalidate;
  message.scope := inv_scope;
  if inv_scope != All then
    message.asid := inv_asid;
  end;
  if inv_scope = ByPage then
    message.page := inv_page;
  end;
  for u: UnitIndex do
    push_fill(u, message);
  end;
  inv_stage := Acking;
end;

-- top: steps 4 and 5
rule "invalidation done"
  inv_stage = Acking & forall u: UnitIndex do inv_acked[u] end
==>
begin
  for s: Stream do
    for p: Page do
      for v: Value do
        allowed[s][p][v] := v = memory_value(s, p);
      end;
    end;
  end;
  for u: UnitIndex do
    inv_acked[u] := false;
    for d: DownSlot do
      assert !unit[u].down[d].busy | allowed[unit[u].down[d].stream][unit[u].down[d].page][unit[u].down[d].value]
        "stale translation outstanding downstream at completion";
    end;
    for k: Slot do
      assert unit[u].pending[k].state != Ready |
        allowed[unit[u].pending[k].stream][unit[u].pending[k].page][unit[u].pending[k].value]
        "stale translation pending at completion";
    end;
    for e: UtlbIndex do
      alias entry: unit[u].utlb[e] do
        assert entry.value = 0 | allowed[entry.stream][entry.page][entry.value] "stale micro-TLB entry at completion";
      end;
    end;
  end;
  inv_stage := Off;
  undefine inv_scope;
  undefine inv_asid;
  undefine inv_page;
end;

-- The run ends with every unit empty and no walk in flight. Deadlock
-- detection is set to stuck states, and this rule keeps the final state from
-- counting as one.
rule "finished"
  changes_left = 0 & inv_stage = Off &
  forall w: WalkIndex do walk[w].state = Idle end &
  forall u: UnitIndex do
    fill_queue[u].count = 0 & !unit[u].miss_valid & down_empty(u) &
    forall k: Slot do unit[u].pending[k].state = Free end
  end
==>
begin
end;

-- ownership
invariant "one shared-TLB entry per page"
  forall x: StlbIndex do
    forall y: StlbIndex do
      (x < y & stlb[x].value != 0 & stlb[y].value != 0) ->
        !(value_asid(stlb[x].value) = value_asid(stlb[y].value) & stlb[x].page = stlb[y].page)
    end
  end;

invariant "one walk per ASID and page"
  forall x: WalkIndex do
    forall y: WalkIndex do
      (x < y & walk[x].state = Read & walk[y].state = Read & !walk[x].stale & !walk[y].stale) ->
        !(walk[x].asid = walk[y].asid & walk[x].page = walk[y].page)
    end
  end;

function misses_in_flight(u: UnitIndex; stream: Stream; page: Page): 0..4;
var count: 0..4;
begin
  count := 0;
  if unit[u].miss_valid then
    if unit[u].miss.stream = stream & unit[u].miss.page = page then
      count := count + 1;
    end;
  end;
  for w: WalkIndex do
    if walk[w].waiter[u].busy then
      if walk[w].waiter[u].stream = stream & walk[w].page = page then
        count := count + 1;
      end;
    end;
  end;
  for j: 0..FILL_DEPTH-1 do
    if j < fill_queue[u].count then
      if fill_queue[u].entry[j].kind != Invalidate &
         fill_queue[u].entry[j].stream = stream & fill_queue[u].entry[j].page = page then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

invariant "one miss per unit and page"
  forall u: UnitIndex do
    forall s: Stream do
      forall p: Page do
        unit[u].missed[s][p] ? misses_in_flight(u, s, p) <= 1 : misses_in_flight(u, s, p) = 0
      end
    end
  end;

-- progress
liveness "every request completes"
  forall u: UnitIndex do
    forall k: Slot do unit[u].pending[k].state = Free end & down_empty(u)
  end;
