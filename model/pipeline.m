-- tonlesap_mmu bank pipeline, miss unit and shootdown, cycle by cycle

const
  ENGINES: 2;
  SPACES: 1;
  VPNS: 2;
  SLOTS: 1;
  MISS_DEPTH: 1;
  RSP_DEPTH: 1;
  MAX_VERSION: 1;
  FRAME: 4;
  DRAIN_WAIT: 4;
  SWEEP_BOUND: 4;
  OTHER_SLOTS: 2;
  OTHER_BEFORE: 1;
  SCAN_LENGTH: OTHER_SLOTS + SLOTS;
  SCAN_BOUND: 8;
  SCAN_RESERVE: 1;
  SCAN_SHARE: 2;

type
  Engine: scalarset(ENGINES);
  Space: scalarset(SPACES);
  Vpn: 0..VPNS-1;
  Slot: 0..SLOTS-1;
  Version: 0..MAX_VERSION;
  Access: enum { READ, WRITE };
  Status: enum { OK, FAULT, CANCELLED, RETRY };
  SlotState: enum { FREE, WALKING, STALE, FAULTED, REPLAYING };
  Outcome: enum { GOOD, REPLAYABLE, FATAL };
  Read: enum { NONE, FILL, SCAN, SCAN_OTHER, REPLAY };
  Step: enum { IDLE, DRAIN, SWEEP, RESPONSES, COLLECT };

  Request: record
    engine: Engine;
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
    busy: boolean;
    request: Request;
    invalidate: boolean;
    invalidate_space: Space;
  end;

  SlotEntry: record
    state: SlotState;
    word: Request;
  end;

  FaultList: record
    count: 0..SLOTS;
    list: array[0..SLOTS-1] of Slot;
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

  Decision: record
    read: Read;
    fill: Fill;
    slot: Slot;
    engine: Engine;
    early: boolean;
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

  -- miss unit and replay queue
  held: Lookup;
  fill_held: Fill;
  decision: Decision;
  install: Install;
  response: Response;
  slot: array[Slot] of SlotEntry;
  faulted: array[Engine] of FaultList;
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

procedure ClearDecision();
begin
  undefine decision;
  decision.read := NONE;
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

procedure LoadResponse(request: Request; status: Status; version: Version);
begin
  assert !response.valid "miss-unit response register overwritten";
  SetResponse(response, request, status, version);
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

procedure SendWalk(k: Slot);
begin
  assert !walker[k].valid "walk ID already outstanding";
  walker[k].valid := true;
  walker[k].version := map[slot[k].word.vpn];
end;

procedure AppendFaulted(e: Engine; k: Slot);
begin
  faulted[e].list[faulted[e].count] := k;
  faulted[e].count := faulted[e].count + 1;
end;

procedure PopFaulted(e: Engine);
begin
  for i := 0 to SLOTS - 1 do
    if i + 1 < faulted[e].count then
      faulted[e].list[i] := faulted[e].list[i + 1];
    else
      undefine faulted[e].list[i];
    endif;
  endfor;
  faulted[e].count := faulted[e].count - 1;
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

function FreeSlotExists(): boolean;
begin
  return exists k: Slot do slot[k].state = FREE endexists;
end;

function LowestFree(): Slot;
begin
  for k: Slot do
    if slot[k].state = FREE then
      return k;
    endif;
  endfor;
  error "no free slot";
end;

function IssueEligible(e: Engine): boolean;
begin
  if faulted[e].count = 0 | port[e].replay_valid then
    return false;
  endif;
  if decision.read = REPLAY then
    if decision.engine = e then
      return false;
    endif;
  endif;
  return slot[faulted[e].list[0]].state = REPLAYING;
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

-- Live copies of an engine's request. A replayed lookup is counted
-- through its slot, which stays replaying until it is answered.
function Copies(e: Engine): 0..16;
var
  n: 0..16;
begin
  n := 0;
  if port[e].buffer_valid then n := n + 1; endif;
  if arbitrated.valid then
    if !arbitrated.replay & arbitrated.request.engine = e then n := n + 1; endif;
  endif;
  if addressed.valid then
    if !addressed.replay & addressed.request.engine = e then n := n + 1; endif;
  endif;
  if read_out.valid then
    if !read_out.replay & read_out.request.engine = e then n := n + 1; endif;
  endif;
  for i := 0 to MISS_DEPTH - 1 do
    if i < miss_count then
      if !miss[i].replay & miss[i].request.engine = e then n := n + 1; endif;
    endif;
  endfor;
  if held.valid then
    if !held.replay & held.request.engine = e then n := n + 1; endif;
  endif;
  for k: Slot do
    if slot[k].state != FREE & slot[k].state != STALE then
      if slot[k].word.engine = e then n := n + 1; endif;
    endif;
  endfor;
  if returned.valid then
    if returned.engine = e then n := n + 1; endif;
  endif;
  if response.valid then
    if response.engine = e then n := n + 1; endif;
  endif;
  n := n + port[e].count;
  return n;
end;

-- start

startstate "reset"
begin
  for e: Engine do
    engine[e].busy := false;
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

    faulted[e].count := 0;
    undefine faulted[e].list;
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
  ClearDecision();
  ClearInstall();
  ClearResponse(response);
  for k: Slot do
    FreeSlot(k);
    walker[k].valid := false;
    undefine walker[k].version;
  endfor;
  wait_count := 0;
  share := 0;
  fill_passed := 0;

  undefine seq;
  seq.step := IDLE;
end;

-- engines

ruleset e: Engine; s: Space; v: Vpn; a: Access do
  rule "engine sends a request"
    !engine[e].busy & !port[e].buffer_valid
    & !(engine[e].invalidate & engine[e].invalidate_space = s)
    & (a = READ | !Writable(v))
  ==>
  begin
    engine[e].busy := true;
    engine[e].request.engine := e;
    engine[e].request.space := s;
    engine[e].request.vpn := v;
    engine[e].request.access := a;
    port[e].buffer_valid := true;
    port[e].buffer := engine[e].request;
  end;
endruleset;

ruleset e: Engine do
  rule "engine acknowledges an invalidate"
    engine[e].invalidate
    & !(engine[e].busy & engine[e].request.space = engine[e].invalidate_space)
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
    walker[k].valid & !fill_held.valid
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
  !fill_held.valid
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
  exists k: Slot do slot[k].state = FAULTED endexists
==>
begin
  for k: Slot do
    if slot[k].state = FAULTED then
      slot[k].state := REPLAYING;
    endif;
  endfor;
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
    if decision.read != NONE then decision.early := true; endif;
    if install.valid then install.early := true; endif;
    if returned.valid then
      returned.early := returned.space = s;
    endif;
    if response.valid then
      response.early := response.space = s;
    endif;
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

  assert engine[e].busy "response with no request";
  assert engine[e].request.space = r.space & engine[e].request.vpn = r.vpn "response for another page";
  engine[e].busy := false;
  undefine engine[e].request;

  -- The first-level TLB is not held. A translation taken after the
  -- invalidate would still be in it when the shootdown completes.
  if r.status = OK then
    assert r.version >= floor[r.vpn] "engine receives a translation older than a completed shootdown";
    if seq.step = COLLECT & seq.space = r.space & !seq.acked[e] then
      assert r.version >= seq.snapshot[r.vpn] "first-level entry survives its shootdown";
    endif;
  endif;
end;

procedure ReleaseReplayed(l: Lookup);
begin
  if l.replay then
    assert slot[l.slot].state = REPLAYING "replayed lookup for a slot that is not replaying";
    FreeSlot(l.slot);
  endif;
end;

-- Compare stage. Returns true when the lookup goes to the miss queue.
function Compare(l: Lookup; queue_full: boolean; var r: Response): boolean;
var
  request: Request;
begin
  request := l.request;
  ClearResponse(r);

  if Blocked(request.space) then
    SetResponse(r, request, CANCELLED, 0);
    ReleaseReplayed(l);
    return false;
  endif;

  if l.seen_valid & l.seen.valid then
    if l.seen.space = request.space then
      if request.access = READ | Writable(request.vpn) then
        SetResponse(r, request, OK, l.seen.version);
        ReleaseReplayed(l);
        return false;
      else
        ClearEntry(request.vpn);
      endif;
    endif;
  endif;

  if queue_full then
    SetResponse(r, request, RETRY, 0);
    ReleaseReplayed(l);
    return false;
  endif;
  return true;
end;

procedure Clock();
var
  old_credits: array[Engine] of 0..RSP_DEPTH;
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
  old_decision: Decision;
begin
  for e: Engine do
    old_credits[e] := port[e].credits;
    bank_writes[e] := 0;
  endfor;
  old_miss_count := miss_count;
  old_decision := decision;

  -- engines take responses
  for e: Engine do
    if port[e].count > 0 then
      Deliver(e);
      port[e].credits := port[e].credits + 1;
    endif;
  endfor;

  -- miss-unit response register to its port
  response_free := !response.valid;
  if response.valid then
    p := response.engine;
    if old_credits[p] > 0 then
      assert port[p].credits > 0 "credit taken twice";
      port[p].credits := port[p].credits - 1;
      PushQueue(response);
      ClearResponse(response);
      response_free := true;
    endif;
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
  response_open := response_free & old_decision.read != FILL
                   & old_decision.read != SCAN & old_decision.read != SCAN_OTHER;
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
  -- response register is open, except that a waiting fill takes the one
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

  -- decision on last cycle's read
  ClearDecision();
  if old_decision.read = FILL then
    if !old_decision.fill.foreign then
      k := old_decision.fill.slot;
      if slot[k].state = STALE then
        FreeSlot(k);
      elsif slot[k].state = WALKING then
        assert slot[k].word.space = old_decision.fill.space & slot[k].word.vpn = old_decision.fill.vpn "fill for another page";
        if Blocked(slot[k].word.space) then
          LoadResponse(slot[k].word, CANCELLED, 0);
          FreeSlot(k);
        elsif old_decision.fill.outcome = GOOD then
          install.valid := true;
          install.space := slot[k].word.space;
          install.vpn := slot[k].word.vpn;
          install.version := old_decision.fill.version;
          install.early := false;
          LoadResponse(slot[k].word, OK, old_decision.fill.version);
          FreeSlot(k);
        elsif old_decision.fill.outcome = REPLAYABLE then
          slot[k].state := FAULTED;
          AppendFaulted(slot[k].word.engine, k);
        else
          LoadResponse(slot[k].word, FAULT, 0);
          FreeSlot(k);
        endif;
      else
        error "fill for a slot that is not walking";
      endif;
    endif;
  elsif old_decision.read = SCAN then
    k := old_decision.slot;
    if slot[k].state = FAULTED | slot[k].state = WALKING then
      if slot[k].word.space = seq.space then
        LoadResponse(slot[k].word, CANCELLED, 0);
        if slot[k].state = FAULTED then
          RemoveFaulted(slot[k].word.engine, k);
          FreeSlot(k);
        else
          slot[k].state := STALE;
        endif;
      endif;
    endif;
  elsif old_decision.read = REPLAY then
    p := old_decision.engine;
    assert !port[p].replay_valid "replay register overwritten";
    port[p].replay_valid := true;
    port[p].replay_slot := old_decision.slot;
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
          ReleaseReplayed(held);
        else
          LoadResponse(held.request, RETRY, 0);
        endif;
        held_done := true;
      endif;
    elsif held.replay then
      assert slot[held.slot].state = REPLAYING "replayed miss for a slot that is not replaying";
      slot[held.slot].state := WALKING;
      SendWalk(held.slot);
      held_done := true;
    elsif allocate_grant then
      k := LowestFree();
      slot[k].state := WALKING;
      slot[k].word := held.request;
      SendWalk(k);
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
    decision.read := FILL;
    decision.fill := fill_held;
    decision.early := false;
    ClearFill(fill_held);
  elsif grant_scan then
    if ScanOther() then
      decision.read := SCAN_OTHER;
    else
      decision.read := SCAN;
      decision.slot := seq.scan_index - OTHER_BEFORE;
    endif;
    decision.early := false;
  elsif grant_replay then
    issue_engine := issue_last;
    for e: Engine do
      if IssueEligible(e) & e != issue_last then
        issue_engine := e;
      endif;
    endfor;
    assert IssueEligible(issue_engine) "replay read with no slot to issue";
    issue_last := issue_engine;
    decision.read := REPLAY;
    decision.engine := issue_engine;
    decision.slot := faulted[issue_engine].list[0];
    decision.early := false;
    PopFaulted(issue_engine);
  endif;
  if seq.step = SWEEP & seq.scan_index < SCAN_LENGTH & (grant_scan | !scan_pending) then
    seq.scan_index := seq.scan_index + 1;
  endif;

  -- bank compare, with the miss queue as it was at the start of the cycle
  if read_out.valid then
    to_miss := Compare(read_out, old_miss_count = MISS_DEPTH, r);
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
      if (port[e].replay_valid | port[e].buffer_valid) & old_credits[e] > 0 then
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
        assert slot[k].state = REPLAYING "replay of a slot that is not replaying";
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

  -- shootdown sequencer
  if seq.step = DRAIN then
    if seq.wait < DRAIN_WAIT then
      seq.wait := seq.wait + 1;
    elsif !Early(held) & !(install.valid & install.early) & !(response.valid & response.early)
          & !(decision.read != NONE & decision.early) then
      assert !Early(arbitrated) & !Early(addressed) & !Early(read_out) "lookup from before the block still in the bank";
      undefine seq.wait;
      seq.step := SWEEP;
      seq.phase := 0;
      seq.sweep_set := 0;
      seq.scan_index := 0;
      seq.cycles := 0;
    endif;
  elsif seq.step = SWEEP then
    assert seq.sweep_set = VPNS | seq.cycles < SWEEP_BOUND "sweep runs past its bound";
    assert (seq.scan_index = SCAN_LENGTH & decision.read != SCAN & decision.read != SCAN_OTHER)
           | seq.cycles < SCAN_BOUND "scan runs past its bound";
    seq.cycles := seq.cycles + 1;
    if seq.sweep_set = VPNS & seq.scan_index = SCAN_LENGTH
       & decision.read != SCAN & decision.read != SCAN_OTHER then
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
      assert !(response.valid & response.early) & !(returned.valid & returned.early) "invalidate ahead of a response produced before the block";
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
  forall e: Engine do
    Copies(e) = (engine[e].busy ? 1 : 0)
  endforall;

invariant "credits account for every queue entry"
  forall e: Engine do
    port[e].credits + port[e].count + Granted(e) = RSP_DEPTH
  endforall;

liveness "every request is answered and no shootdown is left running"
  seq.step = IDLE
  & forall e: Engine do !engine[e].busy endforall;
