-- One translation unit, cycle by cycle. Each cycle is a chain of rules that
-- pick the inputs of the cycle (m_axi_ ready, a downstream response, miss_ready,
-- one message on fill_ and one request into the key register), then one rule
-- that clocks every register from the state and those inputs. Bursts, W beats,
-- the skid registers, permissions and fault reports are left out, and a
-- request reaches the key register in the cycle of its handshake.

const
  ID_COUNT: 2;
  PAGE_COUNT: 2;
  PENDING_SIZE: 3;
  UTLB_ENTRIES: 2;
  DOWN_LIMIT: 1;

type
  AxiId: scalarset(ID_COUNT);
  Page: 0..PAGE_COUNT-1;
  Slot: 0..PENDING_SIZE-1;
  UtlbIndex: 0..UTLB_ENTRIES-1;
  Direction: enum {ReadDir, WriteDir};

  Request: record
    valid: boolean;
    id: AxiId;
    direction: Direction;
    page: Page;
  end;

  PendingState: enum {Free, Waiting, Ready};
  Pending: record
    state: PendingState;
    id: AxiId;
    direction: Direction;
    page: Page;
    ahead: 0..PENDING_SIZE;
    stale: boolean;
  end;

  UtlbEntry: record
    valid: boolean;
    page: Page;
    stale: boolean;
  end;

  Phase: enum {PickMessage, PickRest};
  MessageKind: enum {NoMessage, Translate, Retry, Invalidate};
  InvState: enum {InvOff, InvStarted, InvSent};

  Work: record
    key: boolean;
    waiting: 0..PENDING_SIZE;
    ready: 0..PENDING_SIZE;
    issue: array[Direction] of boolean;
    outstanding: array[Direction] of 0..DOWN_LIMIT;
    miss: boolean;
    missed: 0..PAGE_COUNT;
    held: 0..PAGE_COUNT;
    draining: boolean;
  end;

var
  phase: Phase;

  key: Request;
  pending: array[Slot] of Pending;
  issue_valid: array[Direction] of boolean;
  outstanding: array[Direction] of 0..DOWN_LIMIT;
  utlb: array[UtlbIndex] of UtlbEntry;
  victim: UtlbIndex;
  miss_valid: boolean;
  miss_page: Page;
  missed: array[Page] of boolean;
  draining: boolean;

  -- the top: misses it holds and the invalidation it runs
  top_miss: array[Page] of boolean;
  inv_state: InvState;
  inv_page: Page;

  -- inputs of the current cycle
  in_ready: array[Direction] of boolean;
  in_response: array[Direction] of boolean;
  in_kind: MessageKind;
  in_page: Page;
  in_request: Request;

function inv_matches(page: Page): boolean;
begin
  return inv_page = page;
end;

function utlb_hits(page: Page): 0..UTLB_ENTRIES;
var count: 0..UTLB_ENTRIES;
begin
  count := 0;
  for e: UtlbIndex do
    if utlb[e].valid then
      if utlb[e].page = page then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function utlb_stale(page: Page): boolean;
begin
  for e: UtlbIndex do
    if utlb[e].valid then
      if utlb[e].page = page then
        return utlb[e].stale;
      end;
    end;
  end;
  error "no micro-TLB hit";
end;

-- entries that the request in the key register must wait for; writes carry
-- no ID here, because they keep their arrival order whatever their IDs
function key_blockers(): 0..PENDING_SIZE;
var count: 0..PENDING_SIZE;
begin
  count := 0;
  for k: Slot do
    if pending[k].state != Free then
      if pending[k].direction = key.direction then
        if key.direction = WriteDir then
          count := count + 1;
        elsif pending[k].id = key.id then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

procedure remove_pending(slot: Slot);
begin
  for k: Slot do
    if k > slot & pending[k].state != Free then
      if pending[k].direction = pending[slot].direction &
         (pending[k].direction = WriteDir | pending[k].id = pending[slot].id) then
        assert pending[k].ahead > 0 "order count underflow";
        pending[k].ahead := pending[k].ahead - 1;
      end;
    end;
  end;
  for k: Slot do
    if k >= slot & k < PENDING_SIZE - 1 then
      pending[k] := pending[k + 1];
    end;
  end;
  undefine pending[PENDING_SIZE - 1];
  pending[PENDING_SIZE - 1].state := Free;
end;

-- the check is by position in the buffer, the rule it checks by the count
procedure check_order(slot: Slot);
begin
  for k: Slot do
    if k < slot & pending[k].state != Free then
      assert pending[k].direction != pending[slot].direction |
        (pending[k].direction = ReadDir & pending[k].id != pending[slot].id)
        "request issued ahead of an older one of its ID, or a write ahead of an older write";
    end;
  end;
end;

procedure load_issue(direction: Direction; stale: boolean);
begin
  assert !(stale & inv_state = InvOff) "request issued with a translation read before the invalidation";
  assert !draining "request issued while draining";
  issue_valid[direction] := true;
end;

startstate
begin
  phase := PickMessage;
  undefine key;
  key.valid := false;
  for k: Slot do
    undefine pending[k];
    pending[k].state := Free;
  end;
  for d: Direction do
    issue_valid[d] := false;
    outstanding[d] := 0;
    in_ready[d] := false;
    in_response[d] := false;
  end;
  for e: UtlbIndex do
    undefine utlb[e];
    utlb[e].valid := false;
  end;
  victim := 0;
  miss_valid := false;
  undefine miss_page;
  for p: Page do
    missed[p] := false;
    top_miss[p] := false;
  end;
  draining := false;
  inv_state := InvOff;
  undefine inv_page;
  in_kind := NoMessage;
  undefine in_page;
  undefine in_request;
  in_request.valid := false;
end;

-- inputs: one message on fill_, answering a miss that the top holds
rule "no message"
  phase = PickMessage
==>
begin
  in_kind := NoMessage;
  phase := PickRest;
end;

ruleset kind: MessageKind; page: Page do
  rule "answer miss"
    phase = PickMessage & top_miss[page] & inv_state = InvOff &
    (kind = Translate | kind = Retry)
  ==>
  begin
    in_kind := kind;
    in_page := page;
    top_miss[page] := false;
    phase := PickRest;
  end;
end;

-- The top drops every miss it holds when an invalidation starts and sends
-- the invalidation after its clear, so no answer follows the start. The
-- invalidation names one page, and one of every page behaves as it does for
-- the matching page.
ruleset page: Page do
  rule "invalidation started"
    phase = PickMessage & inv_state = InvOff
  ==>
  begin
    inv_state := InvStarted;
    inv_page := page;
    for p: Page do
      top_miss[p] := false;
    end;
    for e: UtlbIndex do
      if utlb[e].valid then
        if inv_matches(utlb[e].page) then
          utlb[e].stale := true;
        end;
      end;
    end;
    for k: Slot do
      if pending[k].state = Ready then
        if inv_matches(pending[k].page) then
          pending[k].stale := true;
        end;
      end;
    end;
    in_kind := NoMessage;
    phase := PickRest;
  end;
end;

rule "invalidation sent"
  phase = PickMessage & inv_state = InvStarted
==>
begin
  in_kind := Invalidate;
  inv_state := InvSent;
  phase := PickRest;
end;

-- a summary that changes whenever the unit moves any of its work forward
function work(): Work;
var summary: Work;
begin
  summary.key := key.valid;
  summary.waiting := 0;
  summary.ready := 0;
  for k: Slot do
    if pending[k].state = Waiting then
      summary.waiting := summary.waiting + 1;
    elsif pending[k].state = Ready then
      summary.ready := summary.ready + 1;
    end;
  end;
  for d: Direction do
    summary.issue[d] := issue_valid[d];
    summary.outstanding[d] := outstanding[d];
  end;
  summary.miss := miss_valid;
  summary.missed := 0;
  summary.held := 0;
  for p: Page do
    if missed[p] then
      summary.missed := summary.missed + 1;
    end;
    if top_miss[p] then
      summary.held := summary.held + 1;
    end;
  end;
  summary.draining := draining;
  return summary;
end;

function has_work(): boolean;
begin
  return key.valid | miss_valid | draining | inv_state != InvOff |
    (exists k: Slot do pending[k].state != Free end) |
    (exists d: Direction do issue_valid[d] | outstanding[d] > 0 end);
end;

-- A cycle in which the environment grants every handshake, answers a miss
-- that the top holds, sends a started invalidation and offers no request.
function helpful(): boolean;
begin
  return !in_request.valid &
    (forall d: Direction do in_ready[d] = (issue_valid[d] & outstanding[d] < DOWN_LIMIT) end) &
    ((outstanding[ReadDir] > 0 | outstanding[WriteDir] > 0) -> (in_response[ReadDir] | in_response[WriteDir])) &
    ((exists p: Page do top_miss[p] end) -> in_kind = Translate) &
    (inv_state = InvStarted -> in_kind = Invalidate);
end;

-- inputs: a request into the key register, then the clock edge
procedure clock();
var loaded: array[Direction] of boolean;
var hit: boolean;
var stale: boolean;
var can_issue: boolean;
var slot: 0..PENDING_SIZE;
var key_moves: boolean;
var was_draining: boolean;
var fill_page: Page;
var progress_due: boolean;
var work_before: Work;
begin
  progress_due := has_work() & helpful();
  work_before := work();
  was_draining := draining;

  -- m_axi_ handshakes and downstream responses
  for d: Direction do
    loaded[d] := false;
    if in_response[d] then
      outstanding[d] := outstanding[d] - 1;
    end;
    if issue_valid[d] & in_ready[d] then
      outstanding[d] := outstanding[d] + 1;
      issue_valid[d] := false;
    end;
  end;

  -- miss handshake; miss_ready is low only while the top runs an
  -- invalidation
  if miss_valid & inv_state = InvOff then
    assert !top_miss[miss_page] "second miss for a page";
    top_miss[miss_page] := true;
    miss_valid := false;
    undefine miss_page;
  end;

  -- pending issue, oldest first in each direction
  if !was_draining then
    for d: Direction do
      slot := PENDING_SIZE;
      for k: Slot do
        if slot = PENDING_SIZE & pending[k].state != Free then
          if pending[k].direction = d & pending[k].ahead = 0 &
             pending[k].state = Ready & !issue_valid[d] then
            slot := k;
          end;
        end;
      end;
      if slot != PENDING_SIZE then
        check_order(slot);
        load_issue(d, pending[slot].stale);
        loaded[d] := true;
        remove_pending(slot);
      end;
    end;
  end;

  -- lookup stage: compare the key against the micro-TLB and the fill of
  -- this cycle
  key_moves := !key.valid;
  hit := false;
  stale := false;
  if key.valid then
    assert utlb_hits(key.page) <= 1 "micro-TLB hit not one-hot";
    hit := utlb_hits(key.page) = 1;
    if hit then
      stale := utlb_stale(key.page);
    end;
    if in_kind = Translate & in_page = key.page then
      hit := true;
      stale := false;
    end;

    -- A lookup in the cycle of an invalidation read the micro-TLB before
    -- the clear, so it is dropped and the request waits for a new miss.
    if in_kind = Invalidate then
      hit := false;
    end;
  end;

  -- fill_ message
  switch in_kind
  case Translate, Retry:
    assert missed[in_page] "fill without an outstanding miss";
    missed[in_page] := false;
    if in_kind = Translate then
      fill_page := in_page;
      slot := UTLB_ENTRIES;
      for e: UtlbIndex do
        if utlb[e].valid then
          if utlb[e].page = fill_page then
            slot := e;
          end;
        end;
      end;
      if slot = UTLB_ENTRIES then
        slot := victim;
        victim := (victim + 1) % UTLB_ENTRIES;
      end;
      utlb[slot].valid := true;
      utlb[slot].page := fill_page;
      utlb[slot].stale := false;
      for k: Slot do
        if pending[k].state = Waiting then
          if pending[k].page = in_page then
            pending[k].state := Ready;
            pending[k].stale := false;
          end;
        end;
      end;
    end;
  case Invalidate:
    assert !draining "invalidation while draining";
    for e: UtlbIndex do
      if utlb[e].valid then
        if inv_matches(utlb[e].page) then
          undefine utlb[e];
          utlb[e].valid := false;
        end;
      end;
    end;
    for k: Slot do
      if pending[k].state = Ready then
        pending[k].state := Waiting;
        undefine pending[k].stale;
      end;
    end;
    for p: Page do
      missed[p] := false;
    end;
    if miss_valid then
      missed[miss_page] := true;
    end;
    draining := true;
  end;

  -- The fill and the invalidation of this cycle act on the entries already
  -- in the buffer, and the entry written by the lookup stage takes the
  -- lookup's result.
  if key.valid then
    can_issue := hit & !was_draining & in_kind != Invalidate & !loaded[key.direction] &
      !issue_valid[key.direction] & key_blockers() = 0;
    if can_issue then
      load_issue(key.direction, stale);
      loaded[key.direction] := true;
      key_moves := true;
    elsif pending[PENDING_SIZE - 1].state = Free then
      slot := 0;
      while pending[slot].state != Free do
        slot := slot + 1;
      end;
      if key.direction = ReadDir then
        pending[slot].id := key.id;
      end;
      pending[slot].direction := key.direction;
      pending[slot].page := key.page;
      pending[slot].ahead := key_blockers();
      if hit then
        pending[slot].state := Ready;
        pending[slot].stale := stale;
      else
        pending[slot].state := Waiting;
      end;
      key_moves := true;
    end;
  end;

  -- fill_ack once every issued transaction has its response
  if was_draining & !issue_valid[ReadDir] & !issue_valid[WriteDir] &
     outstanding[ReadDir] = 0 & outstanding[WriteDir] = 0 & !loaded[ReadDir] & !loaded[WriteDir] then
    assert inv_state = InvSent "unexpected fill_ack";
    draining := false;
    inv_state := InvOff;
    undefine inv_page;
  end;

  -- miss register: the oldest waiting page with no miss
  if !miss_valid then
    for k: Slot do
      if !miss_valid & pending[k].state = Waiting then
        if !missed[pending[k].page] then
          miss_valid := true;
          miss_page := pending[k].page;
          missed[pending[k].page] := true;
        end;
      end;
    end;
  end;

  -- key register; a request offered while it stalls is not taken
  if key_moves then
    key := in_request;
  end;

  -- bounded progress: such a cycle always moves the work on
  assert !progress_due | work() != work_before "a helpful cycle made no progress";

  for d: Direction do
    in_ready[d] := false;
    in_response[d] := false;
  end;
  in_kind := NoMessage;
  undefine in_page;
  undefine in_request;
  in_request.valid := false;
  phase := PickMessage;
end;

-- inputs: m_axi_ ready where a request is presented, the last R beat or the
-- B of an outstanding transaction, and a request into the key register
function handshakes_allowed(ar: boolean; aw: boolean; response: 0..2): boolean;
begin
  return phase = PickRest &
    (ar -> issue_valid[ReadDir] & outstanding[ReadDir] < DOWN_LIMIT) &
    (aw -> issue_valid[WriteDir] & outstanding[WriteDir] < DOWN_LIMIT) &
    (response = 1 -> outstanding[ReadDir] > 0) &
    (response = 2 -> outstanding[WriteDir] > 0);
end;

procedure set_handshakes(ar: boolean; aw: boolean; response: 0..2);
begin
  in_ready[ReadDir] := ar;
  in_ready[WriteDir] := aw;
  in_response[ReadDir] := response = 1;
  in_response[WriteDir] := response = 2;
end;

ruleset ar: boolean; aw: boolean; response: 0..2 do
  rule "no request"
    handshakes_allowed(ar, aw, response)
  ==>
  begin
    set_handshakes(ar, aw, response);
    undefine in_request;
    in_request.valid := false;
    clock();
  end;

  ruleset id: AxiId; page: Page do
    rule "read request"
      handshakes_allowed(ar, aw, response)
    ==>
    begin
      set_handshakes(ar, aw, response);
      in_request.valid := true;
      in_request.id := id;
      in_request.direction := ReadDir;
      in_request.page := page;
      clock();
    end;
  end;

  ruleset page: Page do
    rule "write request"
      handshakes_allowed(ar, aw, response)
    ==>
    begin
      set_handshakes(ar, aw, response);
      in_request.valid := true;
      in_request.direction := WriteDir;
      in_request.page := page;
      clock();
    end;
  end;
end;

-- micro-TLB hits one-hot or zero
invariant "one micro-TLB entry per page"
  forall x: UtlbIndex do
    forall y: UtlbIndex do
      (x < y & utlb[x].valid & utlb[y].valid) -> utlb[x].page != utlb[y].page
    end
  end;

-- no request waits for a fill that has gone by
invariant "every waiting page has its miss"
  phase = PickMessage ->
  forall k: Slot do
    pending[k].state = Waiting & missed[pending[k].page] ->
      (miss_valid & miss_page = pending[k].page) | top_miss[pending[k].page] | inv_state = InvStarted
  end;

invariant "one miss per page"
  forall p: Page do
    top_miss[p] -> (missed[p] | inv_state != InvOff) & !(miss_valid & miss_page = p)
  end;
