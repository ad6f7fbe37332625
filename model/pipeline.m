-- tonlesap_mmu bank pipeline, miss unit and shootdown, cycle by cycle

const
  ENGINES: 1;
  TAGS: 3;
  SPACES: 1;
  VPNS: 1;
  SLOTS: 3;
  MISS_DEPTH: 1;
  RSP_DEPTH: 1;
  MISS_RESPONSES: 2;
  MAX_VERSION: 0;
  FRAME: 4;
  DRAIN_WAIT: 4;
  SWEEP_BOUND: 4;
  OTHER_SLOTS: 0;
  OTHER_BEFORE: 0;
  SCAN_LENGTH: OTHER_SLOTS + SLOTS;
  SCAN_BOUND: 3 * SCAN_LENGTH - 1;
  SCAN_RESERVE: 1;
  SCAN_SHARE: 2;
  FOREIGN_FILLS: 0;
  FORWARD: 1;
  CREDIT_GUARD: 1;
  SECOND_CYCLE: 1;
  SAME_PORT_GAP: 1;
  CHECK_BOUNDS: 0;
  FATAL_FILLS: 0;
  CHECK_PROGRESS: 0;

type
  Engine: scalarset(ENGINES);
  Tag: scalarset(TAGS);
  Space: scalarset(SPACES);
  Vpn: 0..VPNS-1;
  Slot: 0..SLOTS-1;
  Length: 0..SLOTS;
  Version: 0..MAX_VERSION;
  Access: enum { READ, WRITE };
  Status: enum { OK, FAULT, CANCELLED, RETRY };
  SlotState: enum { FREE, WALKING, STALE, FAULTED, QUEUED, REPLAYING };
  Outcome: enum { GOOD, REPLAYABLE, FATAL };
  Read: enum { NONE, FILL, SCAN, SCAN_OTHER, REPLAY };
  Operation: enum { STATE_ONLY, APPEND, POP, REMOVE };
  Step: enum { IDLE, DRAIN, SWEEP, RESPONSES, COLLECT };

  Request: record
    engine: Engine;
    tag: Tag;
    space: Space;
    vpn: Vpn;
    access: Access;
  end;

  -- one TLB way per set, the set being the vpn
  Entry: record
    valid: boolean;
    space: Space;
    version: Version;
  end;

  -- Early marks work accepted before the block. Early and version are
  -- checker fields only.
  Lookup: record
    valid: boolean;
    request: Request;
    replay: boolean;
    slot: Slot;
    early: boolean;
    seen_valid: boolean;
    seen: Entry;
  end;

  Response: record
    valid: boolean;
    engine: Engine;
    tag: Tag;
    status: Status;
    space: Space;
    vpn: Vpn;
    version: Version;
    early: boolean;
    drain: boolean;
  end;

  Port: record
    buffer_valid: boolean;
    buffer: Request;
    replay_valid: boolean;
    replay_slot: Slot;
    credits: 0..RSP_DEPTH;
    count: 0..RSP_DEPTH;
    queue: array[0..RSP_DEPTH-1] of Response;
  end;

  EngineState: record
    busy: array[Tag] of boolean;
    request: array[Tag] of Request;
    invalidate: boolean;
    invalidate_space: Space;
  end;

  SlotEntry: record
    state: SlotState;
    word: Request;
  end;

  -- head and tail are undefined while the list is empty
  List: record
    head: Slot;
    tail: Slot;
    length: Length;
    queued: Length;
  end;

  Walk: record
    valid: boolean;
    version: Version;
  end;

  Fill: record
    valid: boolean;
    foreign: boolean;
    slot: Slot;
    outcome: Outcome;
    space: Space;
    vpn: Vpn;
    version: Version;
  end;

  -- read stage register, decided in the next cycle
  Reading: record
    read: Read;
    fill: Fill;
    slot: Slot;
    engine: Engine;
    early: boolean;
  end;

  -- write stage register. A link value left undefined stands for a
  -- value that is never read.
  Writing: record
    valid: boolean;
    slot: Slot;
    state: SlotState;
    operation: Operation;
    engine: Engine;
    list: List;
    next_valid: boolean;
    next_index: Slot;
    next_value: Slot;
    prev_valid: boolean;
    prev_index: Slot;
    prev_value: Slot;
  end;

  -- slot event registered at the queue
  Event: record
    valid: boolean;
    slot: Slot;
    state: SlotState;
  end;

  Install: record
    valid: boolean;
    space: Space;
    vpn: Vpn;
    version: Version;
    early: boolean;
  end;

  Sequencer: record
    step: Step;
    space: Space;
    wait: 0..DRAIN_WAIT;
    phase: 0..FRAME-1;
    sweep_set: 0..VPNS;
    scan_index: 0..SCAN_LENGTH;
    cycles: 0..SWEEP_BOUND + SCAN_BOUND;
    acked: array[Engine] of boolean;
    snapshot: array[Vpn] of Version;
  end;

var
  engine: array[Engine] of EngineState;
  port: array[Engine] of Port;
  tlb: array[Vpn] of Entry;

  -- bank pipeline registers
  arbitrated: Lookup;
  addressed: Lookup;
  read_out: Lookup;
  returned: Response;
  credit_return: boolean;
  credit_port: Engine;
  grant_last: Engine;
  miss_count: 0..MISS_DEPTH;
  miss: array[0..MISS_DEPTH-1] of Lookup;

  -- miss unit
  held: Lookup;
  fill_held: Fill;
  install: Install;
  responses: array[0..MISS_RESPONSES-1] of Response;
  response_aged: array[0..MISS_RESPONSES-1] of boolean;
  sent_valid: boolean;
  sent_port: Engine;
  credit_seen: array[Engine] of boolean;
  waiting_seen: array[Engine] of boolean;

  -- replay queue
  slot: array[Slot] of SlotEntry;
  lists: array[Engine] of List;
  next_link: array[Slot] of Slot;
  prev_link: array[Slot] of Slot;
  reading: Reading;
  writing: Writing;
  allocated: Event;
  released: Event;
  miss_event: Event;
  replay_write: boolean;
  wait_count: 0..2;
  share: 0..SCAN_SHARE;
  fill_passed: 0..SCAN_SHARE + 1;
  issue_last: Engine;

  seq: Sequencer;

  -- walker, page tables and checker state
  walker: array[Slot] of Walk;
  map: array[Vpn] of Version;
  floor: array[Vpn] of Version;

-- helpers

function Blocked(s: Space): boolean;
begin
  return seq.step != IDLE & seq.space = s;
end;

function Writable(v: Vpn): boolean;
begin
  return v = 0;
end;

procedure ClearLookup(var l: Lookup);
begin
  undefine l;
  l.valid := false;
end;

procedure ClearResponse(var r: Response);
begin
  undefine r;
  r.valid := false;
end;

procedure ClearFill(var f: Fill);
begin
  undefine f;
  f.valid := false;
end;

procedure ClearReading();
begin
  undefine reading;
  reading.read := NONE;
end;

procedure ClearWriting(var w: Writing);
begin
  undefine w;
  w.valid := false;
end;

procedure ClearEvent(var v: Event);
begin
  undefine v;
  v.valid := false;
end;

procedure ClearInstall();
begin
  undefine install;
  install.valid := false;
end;

procedure ClearEntry(v: Vpn);
begin
  undefine tlb[v];
  tlb[v].valid := false;
end;

procedure FreeSlot(k: Slot);
begin
  slot[k].state := FREE;
  undefine slot[k].word;
end;

procedure SetResponse(var r: Response; request: Request; status: Status; version: Version);
begin
  r.valid := true;
  r.engine := request.engine;
  r.tag := request.tag;
  r.status := status;
  r.space := request.space;
  r.vpn := request.vpn;
  r.early := false;
  r.drain := false;
  if status = OK then
    r.version := version;
  else
    undefine r.version;
  endif;
end;

-- Entry 0 is the head and entries are filled in order
procedure LoadResponse(request: Request; status: Status; version: Version);
begin
  for i := 0 to MISS_RESPONSES - 1 do
    if !responses[i].valid then
      SetResponse(responses[i], request, status, version);
      response_aged[i] := false;
      return;
    endif;
  endfor;
  error "miss-unit response queue overflow";
end;

procedure PopResponse();
begin
  for i := 0 to MISS_RESPONSES - 2 do
    responses[i] := responses[i + 1];
    if responses[i].valid then
      response_aged[i] := response_aged[i + 1];
    else
      undefine response_aged[i];
    endif;
  endfor;
  ClearResponse(responses[MISS_RESPONSES - 1]);
  undefine response_aged[MISS_RESPONSES - 1];
end;

function ResponseEarly(): boolean;
begin
  return exists i: 0..MISS_RESPONSES-1 do responses[i].valid & responses[i].early endexists;
end;

procedure PushQueue(r: Response);
var
  p: Engine;
begin
  p := r.engine;
  assert port[p].count < RSP_DEPTH "response queue overflow";
  port[p].queue[port[p].count] := r;
  port[p].count := port[p].count + 1;
end;

procedure SendWalk(k: Slot; request: Request);
begin
  assert !walker[k].valid "walk ID already outstanding";
  walker[k].valid := true;
  walker[k].version := map[request.vpn];
end;

-- The free-slot search skips a slot allocated in the cycle before
function SlotFree(k: Slot): boolean;
begin
  if slot[k].state != FREE then
    return false;
  endif;
  if allocated.valid then
    if allocated.slot = k then
      return false;
    endif;
  endif;
  return true;
end;

function FreeSlotExists(): boolean;
begin
  return exists k: Slot do SlotFree(k) endexists;
end;

function LowestFree(): Slot;
begin
  for k: Slot do
    if SlotFree(k) then
      return k;
    endif;
  endfor;
  error "no free slot";
end;

-- List values as the decide stage sees them
function ViewList(e: Engine): List;
var
  l: List;
begin
  l := lists[e];
  if FORWARD = 1 & writing.valid then
    if writing.operation != STATE_ONLY & writing.engine = e then
      l := writing.list;
      l.queued := lists[e].queued;
    endif;
  endif;
  return l;
end;

function ViewNext(k: Slot): Slot;
begin
  if FORWARD = 1 & writing.valid then
    if writing.next_valid & writing.next_index = k then
      return writing.next_value;
    endif;
  endif;
  return next_link[k];
end;

function ViewPrev(k: Slot): Slot;
begin
  if FORWARD = 1 & writing.valid then
    if writing.prev_valid & writing.prev_index = k then
      return writing.prev_value;
    endif;
  endif;
  return prev_link[k];
end;

function Popping(e: Engine): boolean;
begin
  if writing.valid then
    if writing.operation = POP & writing.engine = e then
      return true;
    endif;
  endif;
  return false;
end;

function IssueEligible(e: Engine): boolean;
begin
  if lists[e].queued = 0 | port[e].replay_valid | Popping(e) then
    return false;
  endif;
  if reading.read = REPLAY then
    if reading.engine = e then
      return false;
    endif;
  endif;
  return true;
end;

-- The modelled slots sit between the slots of other requests
function ScanOther(): boolean;
begin
  return seq.scan_index < OTHER_BEFORE | seq.scan_index >= OTHER_BEFORE + SLOTS;
end;

function ScanNeedsRead(): boolean;
begin
  if seq.step != SWEEP | seq.scan_index >= SCAN_LENGTH then
    return false;
  endif;
  if ScanOther() then
    return true;
  endif;
  return slot[seq.scan_index - OTHER_BEFORE].state = WALKING
         | slot[seq.scan_index - OTHER_BEFORE].state = FAULTED;
end;

function Early(l: Lookup): boolean;
begin
  if !l.valid then
    return false;
  endif;
  return l.early;
end;

-- Port presents a lookup in this cycle
function Presents(e: Engine): boolean;
begin
  return (port[e].replay_valid | port[e].buffer_valid) & port[e].credits > 0 & !waiting_seen[e];
end;

-- miss_rsp_credit as the port registered it in the cycle before
function PortCredit(e: Engine): boolean;
begin
  if CREDIT_GUARD = 0 then
    return port[e].credits > 0;
  endif;
  return port[e].credits >= 2 | (port[e].credits = 1 & !Presents(e));
end;

-- Credits held by lookups granted and not yet answered or returned
function Granted(e: Engine): 0..8;
var
  n: 0..8;
begin
  n := 0;
  if arbitrated.valid then
    if arbitrated.request.engine = e then n := n + 1; endif;
  endif;
  if addressed.valid then
    if addressed.request.engine = e then n := n + 1; endif;
  endif;
  if read_out.valid then
    if read_out.request.engine = e then n := n + 1; endif;
  endif;
  if returned.valid then
    if returned.engine = e then n := n + 1; endif;
  endif;
  if credit_return then
    if credit_port = e then n := n + 1; endif;
  endif;
  return n;
end;

-- Slot state once the registered writes and events have landed
function Settled(k: Slot): SlotState;
begin
  if writing.valid then
    if writing.slot = k then
      return writing.state;
    endif;
  endif;
  if allocated.valid then
    if allocated.slot = k then
      return allocated.state;
    endif;
  endif;
  if released.valid then
    if released.slot = k then
      return released.state;
    endif;
  endif;
  if miss_event.valid then
    if miss_event.slot = k then
      return miss_event.state;
    endif;
  endif;
  return slot[k].state;
end;

function Holds(l: Lookup; e: Engine; t: Tag): boolean;
begin
  if !l.valid then
    return false;
  endif;
  return !l.replay & l.request.engine = e & l.request.tag = t;
end;

function HoldsResponse(r: Response; e: Engine; t: Tag): boolean;
begin
  if !r.valid then
    return false;
  endif;
  return r.engine = e & r.tag = t;
end;

-- Live copies of a request. A replayed lookup is counted through its
-- slot, which stays queued or replaying until it is answered.
function Copies(e: Engine; t: Tag): 0..16;
var
  n: 0..16;
  state: SlotState;
begin
  n := 0;
  if port[e].buffer_valid then
    if port[e].buffer.tag = t then n := n + 1; endif;
  endif;
  if Holds(arbitrated, e, t) then n := n + 1; endif;
  if Holds(addressed, e, t) then n := n + 1; endif;
  if Holds(read_out, e, t) then n := n + 1; endif;
  for i := 0 to MISS_DEPTH - 1 do
    if i < miss_count then
      if Holds(miss[i], e, t) then n := n + 1; endif;
    endif;
  endfor;
  if Holds(held, e, t) then n := n + 1; endif;
  for k: Slot do
    state := Settled(k);
    if state != FREE & state != STALE then
      if slot[k].word.engine = e & slot[k].word.tag = t then n := n + 1; endif;
    endif;
  endfor;
  if HoldsResponse(returned, e, t) then n := n + 1; endif;
  for i := 0 to MISS_RESPONSES - 1 do
    if HoldsResponse(responses[i], e, t) then n := n + 1; endif;
  endfor;
  for i := 0 to RSP_DEPTH - 1 do
    if i < port[e].count then
      if HoldsResponse(port[e].queue[i], e, t) then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- Walks the list of an engine and checks it against the slot states
function ListHolds(e: Engine): boolean;
var
  k: Slot;
  before: Slot;
begin
  if lists[e].queued > lists[e].length then
    return false;
  endif;
  if lists[e].length = 0 then
    return isundefined(lists[e].head) & isundefined(lists[e].tail);
  endif;
  if isundefined(lists[e].head) | isundefined(lists[e].tail) then
    return false;
  endif;
  k := lists[e].head;
  if !isundefined(prev_link[k]) then
    return false;
  endif;
  for i := 1 to SLOTS do
    if i <= lists[e].length then
      if i > 1 then
        if isundefined(next_link[before]) then
          return false;
        endif;
        k := next_link[before];
        if isundefined(prev_link[k]) then
          return false;
        endif;
        if prev_link[k] != before then
          return false;
        endif;
      endif;
      if slot[k].word.engine != e then
        return false;
      endif;
      if i <= lists[e].queued then
        if slot[k].state != QUEUED then
          return false;
        endif;
      elsif slot[k].state != FAULTED then
        return false;
      endif;
      before := k;
    endif;
  endfor;
  return before = lists[e].tail & isundefined(next_link[before]);
end;

-- Lists hold distinct slots of their own engine, so the counts must agree
function OnLists(): boolean;
var
  listed: 0..SLOTS * ENGINES;
  parked: 0..SLOTS;
begin
  listed := 0;
  parked := 0;
  for e: Engine do
    listed := listed + lists[e].length;
  endfor;
  for k: Slot do
    if slot[k].state = FAULTED | slot[k].state = QUEUED then
      parked := parked + 1;
    endif;
  endfor;
  return listed = parked;
end;

-- start

startstate "reset"
begin
  for e: Engine do
    for t: Tag do
      engine[e].busy[t] := false;
    endfor;
    undefine engine[e].request;
    engine[e].invalidate := false;
    undefine engine[e].invalidate_space;

    port[e].buffer_valid := false;
    undefine port[e].buffer;
    port[e].replay_valid := false;
    undefine port[e].replay_slot;
    port[e].credits := RSP_DEPTH;
    port[e].count := 0;
    for i := 0 to RSP_DEPTH - 1 do
      ClearResponse(port[e].queue[i]);
    endfor;

    undefine lists[e];
    lists[e].length := 0;
    lists[e].queued := 0;
    credit_seen[e] := RSP_DEPTH >= 2;
    waiting_seen[e] := false;
  endfor;

  for v: Vpn do
    ClearEntry(v);
    map[v] := 0;
    floor[v] := 0;
  endfor;

  ClearLookup(arbitrated);
  ClearLookup(addressed);
  ClearLookup(read_out);
  ClearResponse(returned);
  credit_return := false;
  undefine credit_port;
  for e: Engine do
    grant_last := e;
    issue_last := e;
  endfor;
  miss_count := 0;
  for i := 0 to MISS_DEPTH - 1 do
    ClearLookup(miss[i]);
  endfor;

  ClearLookup(held);
  ClearFill(fill_held);
  ClearInstall();
  for i := 0 to MISS_RESPONSES - 1 do
    ClearResponse(responses[i]);
    undefine response_aged[i];
  endfor;
  sent_valid := false;
  undefine sent_port;
  for k: Slot do
    FreeSlot(k);
    walker[k].valid := false;
    undefine walker[k].version;
  endfor;
  undefine next_link;
  undefine prev_link;
  ClearReading();
  ClearWriting(writing);
  ClearEvent(allocated);
  ClearEvent(released);
  ClearEvent(miss_event);
  replay_write := false;
  wait_count := 0;
  share := 0;
  fill_passed := 0;

  undefine seq;
  seq.step := IDLE;
end;

-- engines

ruleset e: Engine; t: Tag; s: Space; v: Vpn; a: Access do
  rule "engine sends a request"
    !engine[e].busy[t] & !port[e].buffer_valid
    & !(engine[e].invalidate & engine[e].invalidate_space = s)
    & (a = READ | !Writable(v))
  ==>
  begin
    engine[e].busy[t] := true;
    engine[e].request[t].engine := e;
    engine[e].request[t].tag := t;
    engine[e].request[t].space := s;
    engine[e].request[t].vpn := v;
    engine[e].request[t].access := a;
    port[e].buffer_valid := true;
    port[e].buffer := engine[e].request[t];
  end;
endruleset;

ruleset e: Engine do
  rule "engine acknowledges an invalidate"
    engine[e].invalidate
    & !(exists t: Tag do engine[e].busy[t] & engine[e].request[t].space = engine[e].invalidate_space endexists)
  ==>
  begin
    engine[e].invalidate := false;
    undefine engine[e].invalidate_space;
    if seq.step = COLLECT then
      seq.acked[e] := true;
    endif;
  end;
endruleset;

-- walker and driver

ruleset k: Slot; o: Outcome do
  rule "walker returns a fill"
    walker[k].valid & !fill_held.valid & (FATAL_FILLS = 1 | o != FATAL)
  ==>
  begin
    fill_held.valid := true;
    fill_held.foreign := false;
    fill_held.slot := k;
    fill_held.outcome := o;
    fill_held.space := slot[k].word.space;
    fill_held.vpn := slot[k].word.vpn;
    if o = GOOD then
      fill_held.version := walker[k].version;
    endif;
    walker[k].valid := false;
    undefine walker[k].version;
  end;
endruleset;

-- A fill for a walk of the requests that are not modelled. It takes
-- the fill path and the SRAM port like any other and is dropped.
rule "walker returns a foreign fill"
  FOREIGN_FILLS = 1 & !fill_held.valid
==>
begin
  fill_held.valid := true;
  fill_held.foreign := true;
end;

rule "driver remaps a page"
  map[0] < MAX_VERSION
==>
begin
  map[0] := map[0] + 1;
end;

rule "driver writes replay"
  !replay_write & exists k: Slot do slot[k].state = FAULTED endexists
==>
begin
  replay_write := true;
end;

ruleset s: Space do
  rule "driver writes shootdown"
    seq.step = IDLE
  ==>
  begin
    seq.step := DRAIN;
    seq.space := s;
    seq.wait := 0;
    for e: Engine do
      seq.acked[e] := false;
    endfor;
    for v: Vpn do
      seq.snapshot[v] := map[v];
    endfor;

    if arbitrated.valid then arbitrated.early := true; endif;
    if addressed.valid then addressed.early := true; endif;
    if read_out.valid then read_out.early := true; endif;
    if held.valid then held.early := true; endif;
    if reading.read != NONE then reading.early := true; endif;
    if install.valid then install.early := true; endif;
    if returned.valid then
      returned.early := returned.space = s;
    endif;
    for i := 0 to MISS_RESPONSES - 1 do
      if responses[i].valid then
        responses[i].early := responses[i].space = s;
      endif;
    endfor;
    for e: Engine do
      for i := 0 to RSP_DEPTH - 1 do
        if i < port[e].count then
          port[e].queue[i].early := port[e].queue[i].space = s;
        endif;
      endfor;
    endfor;
  end;
endruleset;

-- one mclk cycle

procedure Deliver(e: Engine);
var
  r: Response;
  t: Tag;
begin
  r := port[e].queue[0];
  for i := 0 to RSP_DEPTH - 1 do
    if i + 1 < port[e].count then
      port[e].queue[i] := port[e].queue[i + 1];
    else
      ClearResponse(port[e].queue[i]);
    endif;
  endfor;
  port[e].count := port[e].count - 1;

  t := r.tag;
  assert engine[e].busy[t] "response with no request";
  assert engine[e].request[t].space = r.space & engine[e].request[t].vpn = r.vpn "response for another page";
  engine[e].busy[t] := false;
  undefine engine[e].request[t];

  -- The first-level TLB is not held. A translation taken after the
  -- invalidate would still be in it when the shootdown completes.
  if r.status = OK then
    assert r.version >= floor[r.vpn] "engine receives a translation older than a completed shootdown";
    if seq.step = COLLECT & seq.space = r.space & !seq.acked[e] then
      assert r.version >= seq.snapshot[r.vpn] "first-level entry survives its shootdown";
    endif;
  endif;
end;

procedure ReleaseReplayed(l: Lookup; var release: Event);
begin
  if l.replay then
    assert slot[l.slot].state = REPLAYING "replayed lookup for a slot that is not replaying";
    release.valid := true;
    release.slot := l.slot;
    release.state := FREE;
  endif;
end;

-- Compare stage. Returns true when the lookup goes to the miss queue.
function Compare(l: Lookup; queue_full: boolean; var r: Response; var release: Event): boolean;
var
  request: Request;
begin
  request := l.request;
  ClearResponse(r);

  if Blocked(request.space) then
    SetResponse(r, request, CANCELLED, 0);
    ReleaseReplayed(l, release);
    return false;
  endif;

  if l.seen_valid & l.seen.valid then
    if l.seen.space = request.space then
      if request.access = READ | Writable(request.vpn) then
        SetResponse(r, request, OK, l.seen.version);
        ReleaseReplayed(l, release);
        return false;
      else
        ClearEntry(request.vpn);
      endif;
    endif;
  endif;

  if queue_full then
    SetResponse(r, request, RETRY, 0);
    ReleaseReplayed(l, release);
    return false;
  endif;
  return true;
end;

-- Decisions that change only the slot state
procedure WriteState(var w: Writing; k: Slot; state: SlotState);
begin
  w.valid := true;
  w.slot := k;
  w.state := state;
  w.operation := STATE_ONLY;
  w.next_valid := false;
  w.prev_valid := false;
end;

procedure DecideAppend(var w: Writing; k: Slot);
var
  e: Engine;
  l: List;
begin
  e := slot[k].word.engine;
  l := ViewList(e);
  WriteState(w, k, FAULTED);
  w.operation := APPEND;
  w.engine := e;
  if l.length > 0 then
    w.next_valid := true;
    w.next_index := l.tail;
    w.next_value := k;
    w.prev_valid := true;
    w.prev_index := k;
    w.prev_value := l.tail;
  else
    l.head := k;
  endif;
  l.tail := k;
  l.length := l.length + 1;
  w.list := l;
end;

procedure DecidePop(var w: Writing; e: Engine; k: Slot);
var
  l: List;
begin
  l := ViewList(e);
  assert slot[k].state = QUEUED "replay read of a slot that is not queued";
  assert l.length > 0 & l.queued > 0 "replay read of an empty list";
  assert l.head = k "replay read of a slot that is not the head";
  WriteState(w, k, REPLAYING);
  w.operation := POP;
  w.engine := e;
  l.length := l.length - 1;
  l.queued := l.queued - 1;
  if l.length = 0 then
    undefine l.head;
    undefine l.tail;
  else
    l.head := ViewNext(k);
  endif;
  w.list := l;
end;

procedure DecideRemove(var w: Writing; k: Slot);
var
  e: Engine;
  l: List;
  is_head: boolean;
  is_tail: boolean;
begin
  e := slot[k].word.engine;
  l := ViewList(e);
  assert l.length > 0 "removal from an empty list";
  is_head := l.head = k;
  is_tail := l.tail = k;
  WriteState(w, k, FREE);
  w.operation := REMOVE;
  w.engine := e;
  if is_head then
    if is_tail then
      undefine l.head;
    else
      l.head := ViewNext(k);
    endif;
  else
    w.next_valid := true;
    w.next_index := ViewPrev(k);
    if is_tail then
      undefine w.next_value;
    else
      w.next_value := ViewNext(k);
    endif;
  endif;
  if is_tail then
    if is_head then
      undefine l.tail;
    else
      l.tail := ViewPrev(k);
    endif;
  else
    w.prev_valid := true;
    w.prev_index := ViewNext(k);
    if is_head then
      undefine w.prev_value;
    else
      w.prev_value := ViewPrev(k);
    endif;
  endif;
  l.length := l.length - 1;
  w.list := l;
end;

-- Write stage. Links of a slot that leaves its list are undefined as
-- well, which stands for values that are never read again.
procedure ApplyWriting(w: Writing);
var
  e: Engine;
  k: Slot;
  queued: Length;
begin
  k := w.slot;
  if w.state = FREE then
    FreeSlot(k);
  else
    slot[k].state := w.state;
  endif;
  if w.operation = STATE_ONLY then
    return;
  endif;

  e := w.engine;
  if w.next_valid then
    if isundefined(w.next_value) then
      undefine next_link[w.next_index];
    else
      next_link[w.next_index] := w.next_value;
    endif;
  endif;
  if w.prev_valid then
    if isundefined(w.prev_value) then
      undefine prev_link[w.prev_index];
    else
      prev_link[w.prev_index] := w.prev_value;
    endif;
  endif;
  queued := lists[e].queued;
  if w.operation = POP then
    undefine next_link[k];
    if w.list.length > 0 then
      undefine prev_link[w.list.head];
    endif;
    queued := queued - 1;
  elsif w.operation = REMOVE then
    undefine next_link[k];
    undefine prev_link[k];
  endif;
  lists[e] := w.list;
  lists[e].queued := queued;
end;

procedure ApplyEvent(v: Event);
begin
  if !v.valid then
    return;
  endif;
  if v.state = FREE then
    assert slot[v.slot].state = REPLAYING "release of a slot that is not replaying";
    FreeSlot(v.slot);
  else
    assert slot[v.slot].state = REPLAYING | slot[v.slot].state = FREE "event for a slot in use";
    slot[v.slot].state := v.state;
  endif;
end;

procedure Clock();
var
  old_credits: array[Engine] of 0..RSP_DEPTH;
  port_credit: array[Engine] of boolean;
  presents: array[Engine] of boolean;
  bank_writes: array[Engine] of 0..2;
  old_miss_count: 0..MISS_DEPTH;
  response_free: boolean;
  response_open: boolean;
  fill_read_request: boolean;
  allocate_request: boolean;
  scan_pending: boolean;
  scan_want: boolean;
  replay_want: boolean;
  reserved: boolean;
  scan_ahead: boolean;
  fill_turn: boolean;
  fill_read_grant: boolean;
  allocate_grant: boolean;
  grant_scan: boolean;
  grant_replay: boolean;
  claim: boolean;
  drain_respond: boolean;
  held_done: boolean;
  issue_engine: Engine;
  l: Lookup;
  r: Response;
  k: Slot;
  p: Engine;
  winner_found: boolean;
  winner: Engine;
  to_miss: boolean;
  sweeping: boolean;
  fill_slot: boolean;
  lookup_slot: boolean;
  old_reading: Reading;
  old_writing: Writing;
  new_writing: Writing;
  new_allocated: Event;
  new_released: Event;
  new_miss_event: Event;
  waiting: array[Engine] of boolean;
  response_sent: boolean;
begin
  for e: Engine do
    old_credits[e] := port[e].credits;
    port_credit[e] := PortCredit(e);
    presents[e] := Presents(e);
    bank_writes[e] := 0;
  endfor;
  old_miss_count := miss_count;
  old_reading := reading;
  old_writing := writing;
  ClearWriting(new_writing);
  ClearEvent(new_allocated);
  ClearEvent(new_released);
  ClearEvent(new_miss_event);
  for e: Engine do
    waiting[e] := exists i: 0..MISS_RESPONSES-1 do
                    responses[i].valid & responses[i].engine = e endexists;
  endfor;

  -- engines take responses
  for e: Engine do
    if port[e].count > 0 then
      Deliver(e);
      port[e].credits := port[e].credits + 1;
    endif;
  endfor;

  -- The head leaves from its second cycle on the credit that the port
  -- reported two edges ago. That report is from before a response sent
  -- in the last cycle, so a second response to the same port waits.
  response_sent := false;
  if responses[0].valid then
    p := responses[0].engine;
    if (SECOND_CYCLE = 0 | response_aged[0]) & credit_seen[p]
       & !(SAME_PORT_GAP = 1 & sent_valid & sent_port = p) then
      assert port[p].credits > 0 "credit taken twice";
      port[p].credits := port[p].credits - 1;
      PushQueue(responses[0]);
      PopResponse();
      response_sent := true;
    endif;
  endif;
  response_free := !responses[MISS_RESPONSES - 1].valid;
  for i := 0 to MISS_RESPONSES - 1 do
    if responses[i].valid then
      response_aged[i] := true;
    endif;
  endfor;
  sent_valid := response_sent;
  if response_sent then
    sent_port := p;
  else
    undefine sent_port;
  endif;

  -- bank return stage
  if returned.valid then
    p := returned.engine;
    bank_writes[p] := bank_writes[p] + 1;
    assert bank_writes[p] <= 1 "two bank responses to one port in a cycle";
    PushQueue(returned);
    ClearResponse(returned);
  endif;
  if credit_return then
    assert port[credit_port].credits < RSP_DEPTH "credit returned twice";
    port[credit_port].credits := port[credit_port].credits + 1;
    credit_return := false;
    undefine credit_port;
  endif;

  -- replay-queue SRAM port requests
  response_open := response_free & old_reading.read != FILL
                   & old_reading.read != SCAN & old_reading.read != SCAN_OTHER;
  -- A fill with a fault code needs no install register
  fill_read_request := fill_held.valid & response_open;
  if fill_held.valid & install.valid then
    if fill_held.foreign then
      fill_read_request := false;
    elsif fill_held.outcome = GOOD then
      fill_read_request := false;
    endif;
  endif;
  allocate_request := false;
  if held.valid then
    allocate_request := !Blocked(held.request.space) & !held.replay & FreeSlotExists();
  endif;
  scan_pending := ScanNeedsRead();
  scan_want := scan_pending & response_open;
  replay_want := false;
  for e: Engine do
    if IssueEligible(e) then
      replay_want := true;
    endif;
  endfor;

  -- While a scan has a slot to read, it takes every cycle in which the
  -- response queue is open, except that a waiting fill takes the one
  -- after every two scan reads, and any one while the scan is at least
  -- two cycles ahead of three cycles a slot. Allocations and replays use
  -- the cycles left, which include every decision cycle. Otherwise the
  -- fixed order holds, with one cycle in three for a waiting replay.
  reserved := wait_count = 2 & replay_want;
  scan_ahead := false;
  if seq.step = SWEEP then
    scan_ahead := 3 * seq.scan_index >= seq.cycles + 2;
  endif;
  fill_turn := SCAN_RESERVE = 0 | share = SCAN_SHARE | scan_ahead;
  if scan_pending then
    fill_read_grant := fill_read_request & fill_turn;
  else
    fill_read_grant := fill_read_request & !reserved;
  endif;
  if SCAN_RESERVE = 1 then
    grant_scan := scan_want & !fill_read_grant;
    allocate_grant := allocate_request & !fill_read_grant & !grant_scan & !reserved;
  else
    allocate_grant := allocate_request & !fill_read_grant & !reserved;
    grant_scan := scan_want & !fill_read_grant & !allocate_grant;
  endif;
  grant_replay := replay_want & !fill_read_grant & !grant_scan & !allocate_grant;
  claim := fill_read_grant | grant_scan;
  if grant_replay | !replay_want then
    wait_count := 0;
  elsif wait_count < 2 then
    wait_count := wait_count + 1;
  endif;
  if seq.step != SWEEP | fill_read_grant then
    share := 0;
  elsif grant_scan & share < SCAN_SHARE then
    share := share + 1;
  endif;

  -- Scan reads that pass a fill waiting for the SRAM
  if seq.step != SWEEP | fill_read_grant then
    fill_passed := 0;
  elsif grant_scan & fill_read_request then
    fill_passed := fill_passed + 1;
    assert fill_passed <= SCAN_SHARE "fill passed over by more scan reads than its share";
  endif;

  -- decide stage, on last cycle's read
  ClearReading();
  if old_reading.read = FILL then
    if !old_reading.fill.foreign then
      k := old_reading.fill.slot;
      if slot[k].state = STALE then
        WriteState(new_writing, k, FREE);
      elsif slot[k].state = WALKING then
        assert slot[k].word.space = old_reading.fill.space & slot[k].word.vpn = old_reading.fill.vpn "fill for another page";
        if Blocked(slot[k].word.space) then
          LoadResponse(slot[k].word, CANCELLED, 0);
          WriteState(new_writing, k, FREE);
        elsif old_reading.fill.outcome = GOOD then
          install.valid := true;
          install.space := slot[k].word.space;
          install.vpn := slot[k].word.vpn;
          install.version := old_reading.fill.version;
          install.early := false;
          LoadResponse(slot[k].word, OK, old_reading.fill.version);
          WriteState(new_writing, k, FREE);
        elsif old_reading.fill.outcome = REPLAYABLE then
          DecideAppend(new_writing, k);
        else
          LoadResponse(slot[k].word, FAULT, 0);
          WriteState(new_writing, k, FREE);
        endif;
      else
        error "fill for a slot that is not walking";
      endif;
    endif;
  elsif old_reading.read = SCAN then
    -- A removal decided in the cycle of a REPLAY write is dropped, and
    -- the slot is replayed and cancelled at the bank instead.
    k := old_reading.slot;
    if slot[k].state = WALKING then
      if slot[k].word.space = seq.space then
        LoadResponse(slot[k].word, CANCELLED, 0);
        WriteState(new_writing, k, STALE);
      endif;
    elsif slot[k].state = FAULTED & !replay_write then
      if slot[k].word.space = seq.space then
        LoadResponse(slot[k].word, CANCELLED, 0);
        DecideRemove(new_writing, k);
      endif;
    endif;
  elsif old_reading.read = REPLAY then
    p := old_reading.engine;
    DecidePop(new_writing, p, old_reading.slot);
    assert !port[p].replay_valid "replay register overwritten";
    port[p].replay_valid := true;
    port[p].replay_slot := old_reading.slot;
  endif;

  -- miss unit holding register
  drain_respond := false;
  held_done := false;
  if held.valid then
    if Blocked(held.request.space) | (!held.replay & !FreeSlotExists()) then
      drain_respond := response_open & !claim;
      if drain_respond then
        if Blocked(held.request.space) then
          LoadResponse(held.request, CANCELLED, 0);
          ReleaseReplayed(held, new_miss_event);
        else
          LoadResponse(held.request, RETRY, 0);
        endif;
        held_done := true;
      endif;
    elsif held.replay then
      assert slot[held.slot].state = REPLAYING "replayed miss for a slot that is not replaying";
      new_miss_event.valid := true;
      new_miss_event.slot := held.slot;
      new_miss_event.state := WALKING;
      SendWalk(held.slot, slot[held.slot].word);
      held_done := true;
    elsif allocate_grant then
      k := LowestFree();
      new_allocated.valid := true;
      new_allocated.slot := k;
      new_allocated.state := WALKING;
      slot[k].word := held.request;
      SendWalk(k, held.request);
      held_done := true;
    endif;
  endif;
  if held_done then
    ClearLookup(held);
  endif;

  -- drain one miss
  if old_miss_count > 0 & !held.valid then
    held := miss[0];
    for i := 0 to MISS_DEPTH - 1 do
      if i + 1 < miss_count then
        miss[i] := miss[i + 1];
      else
        ClearLookup(miss[i]);
      endif;
    endfor;
    miss_count := miss_count - 1;
  endif;

  -- SRAM reads for next cycle's decision
  if fill_read_grant then
    reading.read := FILL;
    reading.fill := fill_held;
    reading.early := false;
    ClearFill(fill_held);
  elsif grant_scan then
    if ScanOther() then
      reading.read := SCAN_OTHER;
    else
      reading.read := SCAN;
      reading.slot := seq.scan_index - OTHER_BEFORE;
    endif;
    reading.early := false;
  elsif grant_replay then
    issue_engine := issue_last;
    for e: Engine do
      if IssueEligible(e) & e != issue_last then
        issue_engine := e;
      endif;
    endfor;
    assert IssueEligible(issue_engine) "replay read with no slot to issue";
    issue_last := issue_engine;
    reading.read := REPLAY;
    reading.engine := issue_engine;
    reading.slot := lists[issue_engine].head;
    reading.early := false;
  endif;
  if seq.step = SWEEP & seq.scan_index < SCAN_LENGTH & (grant_scan | !scan_pending) then
    seq.scan_index := seq.scan_index + 1;
  endif;

  -- bank compare, with the miss queue as it was at the start of the cycle
  if read_out.valid then
    to_miss := Compare(read_out, old_miss_count = MISS_DEPTH, r, new_released);
    if to_miss then
      miss[miss_count] := read_out;
      miss[miss_count].early := false;
      miss_count := miss_count + 1;
      credit_return := true;
      credit_port := read_out.request.engine;
    else
      returned := r;
    endif;
  endif;

  -- bank read and address stages
  read_out := addressed;
  if read_out.valid then
    read_out.seen := tlb[read_out.request.vpn];
  endif;
  addressed := arbitrated;
  if addressed.valid then
    addressed.seen_valid := tlb[addressed.request.vpn].valid;
  endif;
  ClearLookup(arbitrated);

  -- bank slot: sweep frame while sweeping, else fill before lookup
  sweeping := seq.step = SWEEP & seq.sweep_set < VPNS;
  fill_slot := install.valid & (!sweeping | seq.phase = FRAME - 1);
  lookup_slot := !fill_slot & !(sweeping & seq.phase = 0);
  if sweeping & seq.phase = 0 then
    if tlb[seq.sweep_set].valid then
      if tlb[seq.sweep_set].space = seq.space then
        ClearEntry(seq.sweep_set);
      endif;
    endif;
    seq.sweep_set := seq.sweep_set + 1;
  endif;
  if sweeping then
    seq.phase := (seq.phase + 1) % FRAME;
  endif;
  if fill_slot then
    tlb[install.vpn].valid := true;
    tlb[install.vpn].space := install.space;
    tlb[install.vpn].version := install.version;
    ClearInstall();
  endif;

  -- round-robin grant, replay register ahead of the buffer
  if lookup_slot then
    winner_found := false;
    for e: Engine do
      if presents[e] then
        if !winner_found | e != grant_last then
          winner := e;
          winner_found := true;
        endif;
      endif;
    endfor;
    if winner_found then
      grant_last := winner;
      assert port[winner].credits > 0 "credit taken twice";
      port[winner].credits := port[winner].credits - 1;
      ClearLookup(l);
      l.valid := true;
      l.early := false;
      if port[winner].replay_valid then
        k := port[winner].replay_slot;
        assert slot[k].state = QUEUED | slot[k].state = REPLAYING "replay of a slot that is not replaying";
        l.request := slot[k].word;
        l.replay := true;
        l.slot := k;
        port[winner].replay_valid := false;
        undefine port[winner].replay_slot;
      else
        l.request := port[winner].buffer;
        l.replay := false;
        port[winner].buffer_valid := false;
        undefine port[winner].buffer;
      endif;
      arbitrated := l;
    endif;
  endif;

  -- replay queue edge: registered events, write stage, then REPLAY
  ApplyEvent(allocated);
  ApplyEvent(released);
  ApplyEvent(miss_event);
  if old_writing.valid then
    ApplyWriting(old_writing);
  endif;
  if replay_write then
    for q: Slot do
      if slot[q].state = FAULTED then
        if !(old_writing.valid & old_writing.slot = q) then
          slot[q].state := QUEUED;
        endif;
      endif;
    endfor;
    for e: Engine do
      lists[e].queued := lists[e].length;
      if old_writing.valid then
        if old_writing.operation = APPEND & old_writing.engine = e then
          lists[e].queued := lists[e].length - 1;
        endif;
      endif;
    endfor;
    replay_write := false;
  endif;
  writing := new_writing;
  allocated := new_allocated;
  released := new_released;
  miss_event := new_miss_event;

  -- response handshake
  for e: Engine do
    credit_seen[e] := port_credit[e];
    waiting_seen[e] := waiting[e];
  endfor;

  -- shootdown sequencer
  if seq.step = DRAIN then
    if seq.wait < DRAIN_WAIT then
      seq.wait := seq.wait + 1;
    elsif !Early(held) & !(install.valid & install.early) & !ResponseEarly()
          & !(reading.read != NONE & reading.early) then
      assert !Early(arbitrated) & !Early(addressed) & !Early(read_out) "lookup from before the block still in the bank";
      undefine seq.wait;
      seq.step := SWEEP;
      seq.phase := 0;
      seq.sweep_set := 0;
      seq.scan_index := 0;
      seq.cycles := 0;
    endif;
  elsif seq.step = SWEEP then
    assert CHECK_BOUNDS = 0 | seq.sweep_set = VPNS | seq.cycles < SWEEP_BOUND "sweep runs past its bound";
    assert CHECK_BOUNDS = 0 | (seq.scan_index = SCAN_LENGTH & reading.read != SCAN & reading.read != SCAN_OTHER)
           | seq.cycles < SCAN_BOUND "scan runs past its bound";
    if seq.cycles < SWEEP_BOUND + SCAN_BOUND then
      seq.cycles := seq.cycles + 1;
    endif;
    if seq.sweep_set = VPNS & seq.scan_index = SCAN_LENGTH
       & reading.read != SCAN & reading.read != SCAN_OTHER then
      seq.step := RESPONSES;
      undefine seq.phase;
      undefine seq.sweep_set;
      undefine seq.scan_index;
      undefine seq.cycles;
      for e: Engine do
        for i := 0 to RSP_DEPTH - 1 do
          if i < port[e].count then
            port[e].queue[i].drain := true;
          endif;
        endfor;
      endfor;
    endif;
  elsif seq.step = RESPONSES then
    if !(exists e: Engine do exists i: 0..RSP_DEPTH-1 do i < port[e].count & port[e].queue[i].drain endexists endexists) then
      for e: Engine do
        for i := 0 to RSP_DEPTH - 1 do
          if i < port[e].count then
            assert !port[e].queue[i].early "invalidate ahead of a response produced before the block";
          endif;
        endfor;
        assert !engine[e].invalidate "second invalidate before the acknowledgment";
        engine[e].invalidate := true;
        engine[e].invalidate_space := seq.space;
      endfor;
      assert !ResponseEarly() & !(returned.valid & returned.early) "invalidate ahead of a response produced before the block";
      seq.step := COLLECT;
    endif;
  elsif seq.step = COLLECT then
    if forall e: Engine do seq.acked[e] endforall then
      for v: Vpn do
        if tlb[v].valid then
          assert tlb[v].space != seq.space "TLB entry survives its shootdown";
        endif;
        floor[v] := seq.snapshot[v];
      endfor;
      undefine seq;
      seq.step := IDLE;
    endif;
  endif;
end;

rule "mclk"
  true
==>
begin
  Clock();
end;

-- properties

invariant "every waiting request has exactly one live copy"
  forall e: Engine do forall t: Tag do
    Copies(e, t) = (engine[e].busy[t] ? 1 : 0)
  endforall endforall;

invariant "credits account for every queue entry"
  forall e: Engine do
    port[e].credits + port[e].count + Granted(e) = RSP_DEPTH
  endforall;

invariant "every list matches its links, length, queued count and slot states"
  forall e: Engine do ListHolds(e) endforall;

invariant "every faulted or queued slot is on exactly one list"
  OnLists();

-- Off in the builds that are too large for the liveness pass
liveness "every request is answered and no shootdown is left running"
  CHECK_PROGRESS = 0
  | (seq.step = IDLE
     & forall e: Engine do forall t: Tag do !engine[e].busy[t] endforall endforall);
