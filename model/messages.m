-- tonlesap_mmu translation, replay and shootdown protocol, message level

const
  ENGINES: 2;
  TAGS: 1;
  SPACES: 1;
  VPNS: 2;
  WAYS: 2;
  SLOTS: 1;
  PIPE_DEPTH: 1;
  MISS_DEPTH: 1;
  RSP_DEPTH: 1;
  MAX_VERSION: 1;
  RESET_LIMIT: 1;
  WALKER_DISCARDS: 1;

type
  Engine: scalarset(ENGINES);
  Tag: scalarset(TAGS);
  Space: scalarset(SPACES);
  Vpn: 0..VPNS-1;
  Way: 0..WAYS-1;
  Slot: scalarset(SLOTS);
  Version: 0..MAX_VERSION;
  Access: enum { READ, WRITE };
  Status: enum { OK, FAULT, CANCELLED, RETRY };
  SlotState: enum { FREE, WALKING, STALE, FAULTED, REPLAYING };
  WalkPhase: enum { ASKED, GOOD, REPLAYABLE, FATAL };
  Step: enum { IDLE, DRAIN, SWEEP, RESPONSES, COLLECT };

  Request: record
    engine: Engine;
    tag: Tag;
    space: Space;
    vpn: Vpn;
    access: Access;
  end;

  Lookup: record
    request: Request;
    replay: boolean;
    slot: Slot;
    early: boolean;
  end;

  -- Space, vpn, version and early are checker fields. Drain is the
  -- sequencer's own mark of what was queued when step 4 began.
  Response: record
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
    replay_count: 0..SLOTS;
    replay: array[0..SLOTS-1] of Slot;
    count: 0..RSP_DEPTH;
    reserved: 0..RSP_DEPTH;
    queue: array[0..RSP_DEPTH-1] of Response;
  end;

  EngineState: record
    busy: array[Tag] of boolean;
    asked: array[Tag] of Request;
    invalidate: boolean;
    invalidate_space: Space;
  end;

  TlbEntry: record
    valid: boolean;
    space: Space;
    vpn: Vpn;
    version: Version;
  end;

  SlotEntry: record
    state: SlotState;
    word: Request;
  end;

  FaultList: record
    count: 0..SLOTS;
    list: array[0..SLOTS-1] of Slot;
  end;

  FaultRecord: record
    valid: boolean;
    space: Space;
    cancelled: boolean;
  end;

  Walk: record
    valid: boolean;
    space: Space;
    vpn: Vpn;
    phase: WalkPhase;
    version: Version;
  end;

  Sequencer: record
    step: Step;
    space: Space;
    scanned: array[Slot] of boolean;
    acked: array[Engine] of boolean;
    snapshot: array[Vpn] of Version;
  end;

var
  engine: array[Engine] of EngineState;
  port: array[Engine] of Port;
  pipe_count: 0..PIPE_DEPTH;
  pipe: array[0..PIPE_DEPTH-1] of Lookup;
  miss_count: 0..MISS_DEPTH;
  miss: array[0..MISS_DEPTH-1] of Lookup;
  tlb: array[Way] of TlbEntry;
  victim: Way;
  slot: array[Slot] of SlotEntry;
  faulted: array[Engine] of FaultList;
  fault_record: FaultRecord;
  overflow: boolean;
  seq: Sequencer;

  -- walker, indexed by walk ID
  walker: array[Slot] of Walk;
  late: array[Slot] of Walk;

  -- page tables and checker state
  map: array[Space] of array[Vpn] of Version;
  floor: array[Space] of array[Vpn] of Version;
  resets: 0..RESET_LIMIT;

-- helpers

function Blocked(s: Space): boolean;
begin
  return seq.step != IDLE & seq.space = s;
end;

function Writable(v: Vpn): boolean;
begin
  return v = 0;
end;

function CreditFree(p: Engine): boolean;
begin
  return port[p].count + port[p].reserved < RSP_DEPTH;
end;

procedure ClearLookup(var l: Lookup);
begin
  undefine l;
end;

procedure ClearResponse(var r: Response);
begin
  undefine r;
end;

procedure ClearWalk(var w: Walk);
begin
  undefine w;
  w.valid := false;
end;

procedure PushResponse(request: Request; status: Status; version: Version);
var
  p: Engine;
  n: 0..RSP_DEPTH;
begin
  p := request.engine;
  n := port[p].count;
  assert n < RSP_DEPTH "response queue overflow";
  port[p].queue[n].tag := request.tag;
  port[p].queue[n].status := status;
  port[p].queue[n].space := request.space;
  port[p].queue[n].vpn := request.vpn;
  port[p].queue[n].early := false;
  port[p].queue[n].drain := false;
  if status = OK then
    port[p].queue[n].version := version;
  endif;
  port[p].count := n + 1;
end;

-- A bank answer uses the credit taken at grant.
procedure AnswerGranted(request: Request; status: Status; version: Version);
begin
  assert port[request.engine].reserved > 0 "bank answer without a credit";
  port[request.engine].reserved := port[request.engine].reserved - 1;
  PushResponse(request, status, version);
end;

procedure FreeSlot(k: Slot);
begin
  slot[k].state := FREE;
  undefine slot[k].word;
end;

procedure PopPipe();
begin
  for i := 0 to PIPE_DEPTH - 1 do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    else
      ClearLookup(pipe[i]);
    endif;
  endfor;
  pipe_count := pipe_count - 1;
end;

procedure PopMiss();
begin
  for i := 0 to MISS_DEPTH - 1 do
    if i + 1 < miss_count then
      miss[i] := miss[i + 1];
    else
      ClearLookup(miss[i]);
    endif;
  endfor;
  miss_count := miss_count - 1;
end;

procedure SendWalk(k: Slot);
begin
  assert !walker[k].valid "walk ID already outstanding";
  walker[k].valid := true;
  walker[k].space := slot[k].word.space;
  walker[k].vpn := slot[k].word.vpn;
  walker[k].phase := ASKED;
end;

procedure WriteFaultRecord(request: Request);
begin
  if fault_record.valid then
    overflow := true;
  else
    fault_record.valid := true;
    fault_record.space := request.space;
    fault_record.cancelled := false;
  endif;
end;

procedure ClearFaultRecord();
begin
  undefine fault_record;
  fault_record.valid := false;
end;

procedure ClearTlbEntry(w: Way);
begin
  undefine tlb[w];
  tlb[w].valid := false;
end;

procedure AppendFaulted(e: Engine; k: Slot);
begin
  faulted[e].list[faulted[e].count] := k;
  faulted[e].count := faulted[e].count + 1;
end;

procedure RemoveFaulted(e: Engine; k: Slot);
var
  n: 0..SLOTS;
  kept: array[0..SLOTS-1] of Slot;
begin
  n := 0;
  undefine kept;
  for i := 0 to SLOTS - 1 do
    if i < faulted[e].count then
      if faulted[e].list[i] != k then
        kept[n] := faulted[e].list[i];
        n := n + 1;
      endif;
    endif;
  endfor;
  faulted[e].list := kept;
  faulted[e].count := n;
end;

-- Copies of one engine request that can still produce its answer. A
-- replayed lookup is counted through its slot, which stays replaying.
function Copies(e: Engine; t: Tag): 0..8;
var
  n: 0..8;
begin
  n := 0;
  if port[e].buffer_valid then
    if port[e].buffer.tag = t then
      n := n + 1;
    endif;
  endif;
  for i := 0 to PIPE_DEPTH - 1 do
    if i < pipe_count then
      if !pipe[i].replay & pipe[i].request.engine = e & pipe[i].request.tag = t then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i := 0 to MISS_DEPTH - 1 do
    if i < miss_count then
      if !miss[i].replay & miss[i].request.engine = e & miss[i].request.tag = t then
        n := n + 1;
      endif;
    endif;
  endfor;
  for k: Slot do
    if slot[k].state != FREE & slot[k].state != STALE then
      if slot[k].word.engine = e & slot[k].word.tag = t then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i := 0 to RSP_DEPTH - 1 do
    if i < port[e].count then
      if port[e].queue[i].tag = t then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- reset

procedure ResetUnit();
begin
  for e: Engine do
    for t: Tag do
      engine[e].busy[t] := false;
      undefine engine[e].asked[t];
    endfor;
    engine[e].invalidate := false;
    undefine engine[e].invalidate_space;

    port[e].buffer_valid := false;
    undefine port[e].buffer;
    port[e].replay_count := 0;
    undefine port[e].replay;
    port[e].count := 0;
    port[e].reserved := 0;
    undefine port[e].queue;

    faulted[e].count := 0;
    undefine faulted[e].list;
  endfor;

  pipe_count := 0;
  undefine pipe;
  miss_count := 0;
  undefine miss;

  for w: Way do
    ClearTlbEntry(w);
  endfor;
  victim := 0;

  for k: Slot do
    FreeSlot(k);
  endfor;
  ClearFaultRecord();
  overflow := false;

  undefine seq;
  seq.step := IDLE;
end;

startstate "reset"
begin
  ResetUnit();
  for k: Slot do
    ClearWalk(walker[k]);
    ClearWalk(late[k]);
  endfor;
  for s: Space do
    for v: Vpn do
      map[s][v] := 0;
      floor[s][v] := 0;
    endfor;
  endfor;
  resets := 0;
end;

-- The engines share the unit's mclk reset. The walker keeps running and,
-- under the integration rule, drops its walks and fills. Without the rule
-- an outstanding walk is kept as a late one next to any new walk of its ID.
rule "mclk reset"
  resets < RESET_LIMIT
==>
begin
  resets := resets + 1;
  ResetUnit();
  for k: Slot do
    if WALKER_DISCARDS = 0 & walker[k].valid & !late[k].valid then
      late[k] := walker[k];
    endif;
    ClearWalk(walker[k]);
  endfor;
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
    engine[e].asked[t].engine := e;
    engine[e].asked[t].tag := t;
    engine[e].asked[t].space := s;
    engine[e].asked[t].vpn := v;
    engine[e].asked[t].access := a;
    port[e].buffer_valid := true;
    port[e].buffer := engine[e].asked[t];
  end;
endruleset;

ruleset e: Engine do
  rule "engine takes a response"
    port[e].count > 0
  ==>
  var
    r: Response;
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

    assert engine[e].busy[r.tag] "response for a tag with no request";
    assert engine[e].asked[r.tag].space = r.space & engine[e].asked[r.tag].vpn = r.vpn "response for another page";
    engine[e].busy[r.tag] := false;
    undefine engine[e].asked[r.tag];

    -- The first-level TLB is not held. A translation taken after the
    -- invalidate would still be in it when the shootdown completes.
    if r.status = OK then
      assert r.version >= floor[r.space][r.vpn] "engine receives a translation older than a completed shootdown";
      if seq.step = COLLECT & seq.space = r.space & !seq.acked[e] then
        assert r.version >= seq.snapshot[r.vpn] "first-level entry survives its shootdown";
      endif;
    endif;
  end;

  rule "engine acknowledges an invalidate"
    engine[e].invalidate
    & !(exists t: Tag do engine[e].busy[t] & engine[e].asked[t].space = engine[e].invalidate_space endexists)
  ==>
  begin
    engine[e].invalidate := false;
    undefine engine[e].invalidate_space;
    if seq.step = COLLECT & !seq.acked[e] then
      seq.acked[e] := true;
    endif;
  end;
endruleset;

-- engine port and bank grant

ruleset p: Engine do
  rule "bank grants a port"
    (port[p].replay_count > 0 | port[p].buffer_valid)
    & CreditFree(p) & pipe_count < PIPE_DEPTH
  ==>
  var
    n: 0..PIPE_DEPTH;
    k: Slot;
  begin
    n := pipe_count;
    port[p].reserved := port[p].reserved + 1;
    pipe[n].early := false;

    -- replay ahead of new requests
    if port[p].replay_count > 0 then
      k := port[p].replay[0];
      assert slot[k].state = REPLAYING "replay of a slot that is not replaying";
      pipe[n].request := slot[k].word;
      pipe[n].replay := true;
      pipe[n].slot := k;
      for i := 0 to SLOTS - 1 do
        if i + 1 < port[p].replay_count then
          port[p].replay[i] := port[p].replay[i + 1];
        else
          undefine port[p].replay[i];
        endif;
      endfor;
      port[p].replay_count := port[p].replay_count - 1;
    else
      pipe[n].request := port[p].buffer;
      pipe[n].replay := false;
      port[p].buffer_valid := false;
      undefine port[p].buffer;
    endif;
    pipe_count := n + 1;
  end;
endruleset;

-- bank compare

procedure FreeReplayed(l: Lookup);
begin
  if l.replay then
    assert slot[l.slot].state = REPLAYING "replayed lookup for a slot that is not replaying";
    FreeSlot(l.slot);
  endif;
end;

procedure Compare(ecc_way: 0..WAYS);
var
  l: Lookup;
  r: Request;
  found: boolean;
  hit_way: Way;
begin
  l := pipe[0];
  r := l.request;
  PopPipe();

  if Blocked(r.space) then
    AnswerGranted(r, CANCELLED, 0);
    FreeReplayed(l);
    return;
  endif;

  -- uncorrectable error on one matching way
  if ecc_way < WAYS then
    ClearTlbEntry(ecc_way);
  endif;

  found := false;
  for w: Way do
    if !found & tlb[w].valid then
      if tlb[w].space = r.space & tlb[w].vpn = r.vpn then
        found := true;
        hit_way := w;
      endif;
    endif;
  endfor;

  if found then
    if r.access = READ | Writable(r.vpn) then
      AnswerGranted(r, OK, tlb[hit_way].version);
      FreeReplayed(l);
      return;
    endif;

    -- permission miss clears every matching way
    for w: Way do
      if tlb[w].valid then
        if tlb[w].space = r.space & tlb[w].vpn = r.vpn then
          ClearTlbEntry(w);
        endif;
      endif;
    endfor;
  endif;

  if miss_count < MISS_DEPTH then
    port[r.engine].reserved := port[r.engine].reserved - 1;
    miss[miss_count] := l;
    miss_count := miss_count + 1;
  else
    AnswerGranted(r, RETRY, 0);
    FreeReplayed(l);
  endif;
end;

rule "bank compares"
  pipe_count > 0
==>
begin
  Compare(WAYS);
end;

ruleset w: Way do
  rule "bank compares with an uncorrectable error"
    pipe_count > 0 & tlb[w].valid
    & tlb[w].space = pipe[0].request.space & tlb[w].vpn = pipe[0].request.vpn
  ==>
  begin
    Compare(w);
  end;
endruleset;

-- miss unit

rule "miss unit cancels a miss of a blocked space"
  miss_count > 0 & Blocked(miss[0].request.space) & CreditFree(miss[0].request.engine)
==>
var
  l: Lookup;
begin
  l := miss[0];
  PopMiss();
  PushResponse(l.request, CANCELLED, 0);
  FreeReplayed(l);
end;

rule "miss unit walks a replayed miss again"
  miss_count > 0 & !Blocked(miss[0].request.space) & miss[0].replay
==>
var
  k: Slot;
begin
  k := miss[0].slot;
  PopMiss();
  assert slot[k].state = REPLAYING "replayed miss for a slot that is not replaying";
  slot[k].state := WALKING;
  SendWalk(k);
end;

-- The hardware takes the lowest free slot. Any free slot is allowed here.
ruleset k: Slot do
  rule "miss unit allocates a slot"
    miss_count > 0 & !Blocked(miss[0].request.space) & !miss[0].replay
    & slot[k].state = FREE
  ==>
  begin
    slot[k].state := WALKING;
    slot[k].word := miss[0].request;
    PopMiss();
    SendWalk(k);
  end;
endruleset;

rule "miss unit retries a miss with no free slot"
  miss_count > 0 & !Blocked(miss[0].request.space) & !miss[0].replay
  & forall k: Slot do slot[k].state != FREE endforall
  & CreditFree(miss[0].request.engine)
==>
var
  r: Request;
begin
  r := miss[0].request;
  PopMiss();
  PushResponse(r, RETRY, 0);
end;

-- walker

ruleset k: Slot; phase: WalkPhase do
  rule "walker finishes a walk"
    walker[k].valid & walker[k].phase = ASKED & phase != ASKED
  ==>
  begin
    walker[k].phase := phase;
    if phase = GOOD then
      walker[k].version := map[walker[k].space][walker[k].vpn];
    endif;
  end;
endruleset;

function FillNeedsCredit(w: Walk; k: Slot): boolean;
begin
  if slot[k].state != WALKING then
    return false;
  endif;
  if slot[k].word.space != w.space | slot[k].word.vpn != w.vpn then
    return false;
  endif;
  return Blocked(w.space) | w.phase != REPLAYABLE;
end;

procedure TakeFill(w: Walk; k: Slot);
var
  request: Request;
begin
  -- dropped fill
  if slot[k].state != WALKING & slot[k].state != STALE then
    return;
  endif;
  if slot[k].word.space != w.space | slot[k].word.vpn != w.vpn then
    return;
  endif;

  if slot[k].state = STALE then
    FreeSlot(k);
    return;
  endif;

  request := slot[k].word;
  if Blocked(request.space) then
    PushResponse(request, CANCELLED, 0);
    FreeSlot(k);
  elsif w.phase = GOOD then
    for v: Way do
      if !tlb[v].valid then
        victim := v;
      endif;
    endfor;
    tlb[victim].valid := true;
    tlb[victim].space := request.space;
    tlb[victim].vpn := request.vpn;
    tlb[victim].version := w.version;
    victim := (victim + 1) % WAYS;
    PushResponse(request, OK, w.version);
    FreeSlot(k);
  elsif w.phase = REPLAYABLE then
    WriteFaultRecord(request);
    slot[k].state := FAULTED;
    AppendFaulted(request.engine, k);
  else
    WriteFaultRecord(request);
    PushResponse(request, FAULT, 0);
    FreeSlot(k);
  endif;
end;

ruleset k: Slot do
  rule "miss unit takes a fill"
    walker[k].valid & walker[k].phase != ASKED
    & (!FillNeedsCredit(walker[k], k) | CreditFree(slot[k].word.engine))
  ==>
  var
    w: Walk;
  begin
    w := walker[k];
    ClearWalk(walker[k]);
    TakeFill(w, k);
  end;

  rule "miss unit takes a late fill"
    late[k].valid
    & (!FillNeedsCredit(late[k], k) | CreditFree(slot[k].word.engine))
  ==>
  var
    w: Walk;
  begin
    w := late[k];
    ClearWalk(late[k]);
    TakeFill(w, k);
  end;
endruleset;

-- driver

ruleset s: Space do
  rule "driver remaps a page"
    map[s][0] < MAX_VERSION
  ==>
  begin
    map[s][0] := map[s][0] + 1;
  end;
endruleset;

rule "driver pops a fault record"
  fault_record.valid | overflow
==>
begin
  ClearFaultRecord();
  overflow := false;
end;

rule "driver writes replay"
  exists e: Engine do faulted[e].count > 0 endexists
==>
var
  k: Slot;
begin
  for e: Engine do
    for i := 0 to SLOTS - 1 do
      if i < faulted[e].count then
        k := faulted[e].list[i];
        assert slot[k].state = FAULTED "faulted list holds a slot that is not faulted";
        slot[k].state := REPLAYING;
        port[e].replay[port[e].replay_count] := k;
        port[e].replay_count := port[e].replay_count + 1;
      endif;
    endfor;
    faulted[e].count := 0;
    undefine faulted[e].list;
  endfor;
end;

-- shootdown sequencer

ruleset s: Space do
  rule "driver writes shootdown, step 1 blocks the space"
    seq.step = IDLE
  ==>
  begin
    seq.step := DRAIN;
    seq.space := s;
    for k: Slot do
      seq.scanned[k] := false;
    endfor;
    for e: Engine do
      seq.acked[e] := false;
    endfor;
    for v: Vpn do
      seq.snapshot[v] := map[s][v];
    endfor;

    for i := 0 to PIPE_DEPTH - 1 do
      if i < pipe_count then
        pipe[i].early := true;
      endif;
    endfor;
    for i := 0 to MISS_DEPTH - 1 do
      if i < miss_count then
        miss[i].early := true;
      endif;
    endfor;
    for e: Engine do
      for i := 0 to RSP_DEPTH - 1 do
        if i < port[e].count then
          if port[e].queue[i].space = s then
            port[e].queue[i].early := true;
          endif;
        endif;
      endfor;
    endfor;
  end;
endruleset;

rule "step 2 drains, step 3 sweeps the TLB and fault buffer"
  seq.step = DRAIN
  & !(exists i: 0..PIPE_DEPTH-1 do i < pipe_count & pipe[i].early endexists)
  & !(exists i: 0..MISS_DEPTH-1 do i < miss_count & miss[i].early endexists)
==>
begin
  seq.step := SWEEP;
  for w: Way do
    if tlb[w].valid then
      if tlb[w].space = seq.space then
        ClearTlbEntry(w);
      endif;
    endif;
  endfor;
  if fault_record.valid then
    if fault_record.space = seq.space then
      fault_record.cancelled := true;
    endif;
  endif;
end;

function ScanNeedsCredit(k: Slot): boolean;
begin
  if slot[k].state != FAULTED & slot[k].state != WALKING then
    return false;
  endif;
  return slot[k].word.space = seq.space;
end;

ruleset k: Slot do
  rule "step 3 scans a slot"
    seq.step = SWEEP & !seq.scanned[k]
    & (!ScanNeedsCredit(k) | CreditFree(slot[k].word.engine))
  ==>
  var
    r: Request;
  begin
    seq.scanned[k] := true;
    if ScanNeedsCredit(k) then
      r := slot[k].word;
      PushResponse(r, CANCELLED, 0);
      if slot[k].state = FAULTED then
        RemoveFaulted(r.engine, k);
        FreeSlot(k);
      else
        slot[k].state := STALE;
      endif;
    endif;
  end;
endruleset;

rule "step 4 marks the queued responses"
  seq.step = SWEEP & forall k: Slot do seq.scanned[k] endforall
==>
begin
  seq.step := RESPONSES;
  for e: Engine do
    for i := 0 to RSP_DEPTH - 1 do
      if i < port[e].count then
        port[e].queue[i].drain := true;
      endif;
    endfor;
  endfor;
end;

rule "step 5 broadcasts the invalidate"
  seq.step = RESPONSES
  & !(exists e: Engine do exists i: 0..RSP_DEPTH-1 do i < port[e].count & port[e].queue[i].drain endexists endexists)
==>
begin
  for e: Engine do
    for i := 0 to RSP_DEPTH - 1 do
      if i < port[e].count then
        assert !port[e].queue[i].early "invalidate ahead of a response produced before the block";
      endif;
    endfor;
  endfor;

  seq.step := COLLECT;
  for e: Engine do
    assert !engine[e].invalidate "second invalidate before the acknowledgment";
    engine[e].invalidate := true;
    engine[e].invalidate_space := seq.space;
  endfor;
end;

rule "step 7 unblocks after every acknowledgment"
  seq.step = COLLECT & forall e: Engine do seq.acked[e] endforall
==>
var
  s: Space;
begin
  s := seq.space;
  for w: Way do
    if tlb[w].valid then
      assert tlb[w].space != s "TLB entry survives its shootdown";
    endif;
  endfor;
  for v: Vpn do
    floor[s][v] := seq.snapshot[v];
  endfor;

  undefine seq;
  seq.step := IDLE;
end;

-- properties

invariant "every waiting request has exactly one live copy"
  forall e: Engine do forall t: Tag do
    Copies(e, t) = (engine[e].busy[t] ? 1 : 0)
  endforall endforall;

invariant "response queue within its credits"
  forall e: Engine do port[e].count + port[e].reserved <= RSP_DEPTH endforall;

liveness "every request is answered and no shootdown is left running"
  seq.step = IDLE
  & forall e: Engine do forall t: Tag do !engine[e].busy[t] endforall endforall;
