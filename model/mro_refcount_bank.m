const
  HANDLES: 2;
  MAX_COUNT: 3;
  MAX_MERGE: 4;
  INIT_Q_DEPTH: 1;
  DEC_Q_DEPTH: 2;
  FREE_Q_DEPTH: 1;

  -- true: a count that reaches zero while the free queue is full gets the
  -- reserved code and a scan frees it later, so decrements never wait on
  -- the free return. false: r0 holds every op until the free queue has
  -- room for the ops in r1 to r4 and the one it issues.
  DEFERRED_FREE: true;

  -- alternatives that the checker must reject
  WITH_HISTORY: true;
  COUNT_ISSUED_OP: true;

  -- false where the free queue is too short for r0 to issue back to back
  BACK_TO_BACK: true;

  DEFER_CODE: MAX_COUNT + 1;
  -- one factor per handle
  DEC_CHOICES: (MAX_COUNT + 1) * (MAX_COUNT + 1);

type
  handle_t: 0..HANDLES-1;
  count_t: 0..MAX_COUNT;
  value_t: 0..DEFER_CODE;
  amount_t: 0..MAX_COUNT;
  kind_t: enum { OP_INIT, OP_DEC, OP_SCAN };
  life_t: enum { IDLE, LIVE, FREED };

  op_t: record
    kind: kind_t;
    handle: handle_t;
    amount: amount_t;
  end;

  stage_t: record
    valid: boolean;
    op: op_t;
    read: value_t;
    write: boolean;
    value: value_t;
    push: boolean;
  end;

  parent_t: record
    life: life_t;
    unsent: count_t;
    count: count_t;
    deferred: boolean;
  end;

var
  sram: array [handle_t] of value_t;

  init_queue: record
    len: 0..INIT_Q_DEPTH;
    op: array [0..INIT_Q_DEPTH-1] of op_t;
  end;

  dec_queue: record
    len: 0..DEC_Q_DEPTH;
    op: array [0..DEC_Q_DEPTH-1] of op_t;
  end;

  free_queue: record
    len: 0..FREE_Q_DEPTH;
    handle: array [0..FREE_Q_DEPTH-1] of handle_t;
  end;

  -- r1 to r6
  stage: array [1..6] of stage_t;

  deferred_count: 0..HANDLES;
  scan_pointer: handle_t;

  parent: array [handle_t] of parent_t;

procedure clear_stage(i: 1..6);
begin
  undefine stage[i];
  stage[i].valid := false;
end;

function in_flight(): 0..4;
var n: 0..4;
begin
  n := 0;
  for i: 1..4 do
    if stage[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function r4_pushes(): 0..1;
begin
  if stage[4].valid then
    if stage[4].push then
      return 1;
    end;
  end;
  return 0;
end;

-- r3 forwarding, youngest write first
function forwarded(h: handle_t; read: value_t): value_t;
var last: 4..6;
begin
  if WITH_HISTORY then
    last := 6;
  else
    last := 4;
  end;
  for i: 4..6 do
    if i <= last then
      if stage[i].valid then
        if stage[i].write & stage[i].op.handle = h then
          return stage[i].value;
        end;
      end;
    end;
  end;
  return read;
end;

procedure release_handle(h: handle_t);
var n: 0..FREE_Q_DEPTH;
begin
  assert parent[h].life = LIVE "handle freed twice";
  assert parent[h].unsent = 0 & parent[h].count = 0 "handle freed early";
  n := free_queue.len;
  assert n < FREE_Q_DEPTH "free queue overflow";
  free_queue.handle[n] := h;
  free_queue.len := n + 1;
  parent[h].life := FREED;
  undefine parent[h].unsent;
  undefine parent[h].count;
  undefine parent[h].deferred;
end;

-- r3: select, modify, zero detect
procedure modify(var r: stage_t; room: boolean);
var h: handle_t;
var base: value_t;
var next: value_t;
begin
  h := r.op.handle;
  base := forwarded(h, r.read);
  r.write := false;
  r.push := false;

  switch r.op.kind
  case OP_INIT:
    assert base = 0 "initialisation of a count in use";
    assert parent[h].life = LIVE & isundefined(parent[h].count) "initialisation of a handle not allocated";
    parent[h].count := r.op.amount;
    next := r.op.amount;
    r.write := true;

  case OP_DEC:
    if isundefined(parent[h].count) then
      error "decrement ahead of its initialisation";
    end;
    assert base = parent[h].count "count differs from its initialisation less the decrements applied";
    assert r.op.amount <= parent[h].count "decrement below zero";
    parent[h].count := parent[h].count - r.op.amount;
    next := parent[h].count;
    r.write := true;

  case OP_SCAN:
    if base = DEFER_CODE & room then
      next := 0;
      r.write := true;
      r.push := true;
      parent[h].deferred := false;
      deferred_count := deferred_count - 1;
    end;
  end;

  if r.op.kind != OP_SCAN & next = 0 then
    if room then
      r.push := true;
    else
      assert DEFERRED_FREE "free queue full when a count reaches zero";
      next := DEFER_CODE;
      parent[h].deferred := true;
      deferred_count := deferred_count + 1;
    end;
  end;

  if r.write then
    r.value := next;
  end;
  undefine r.read;
end;

procedure pop_init(var op: op_t);
begin
  op := init_queue.op[0];
  for i: 0..INIT_Q_DEPTH-1 do
    if i + 1 < init_queue.len then
      init_queue.op[i] := init_queue.op[i+1];
    end;
  end;
  undefine init_queue.op[init_queue.len-1];
  init_queue.len := init_queue.len - 1;
end;

procedure pop_dec(var op: op_t);
begin
  op := dec_queue.op[0];
  for i: 0..DEC_Q_DEPTH-1 do
    if i + 1 < dec_queue.len then
      dec_queue.op[i] := dec_queue.op[i+1];
    end;
  end;
  undefine dec_queue.op[dec_queue.len-1];
  dec_queue.len := dec_queue.len - 1;
end;

-- r0 issue rule
function may_issue(): boolean;
var need: 0..5;
begin
  if DEFERRED_FREE then
    return true;
  end;
  need := in_flight();
  if COUNT_ISSUED_OP then
    need := need + 1;
  end;
  return free_queue.len + need <= FREE_Q_DEPTH;
end;

function may_scan(): boolean;
begin
  return DEFERRED_FREE & deferred_count > 0
         & free_queue.len + in_flight() + 1 <= FREE_Q_DEPTH;
end;

-- one clk_core cycle of the bank
procedure cycle(init_handle: 0..HANDLES; init_amount: amount_t;
                dec_amount: array [handle_t] of amount_t; drain: boolean);
var issue: stage_t;
var room: boolean;
var old_free_len: 0..FREE_Q_DEPTH;
var old_init_len: 0..INIT_Q_DEPTH;
var old_dec_len: 0..DEC_Q_DEPTH;
var n: 0..FREE_Q_DEPTH;
var read: value_t;
begin
  if stage[1].valid then
    read := sram[stage[1].op.handle];
  end;
  old_free_len := free_queue.len;
  old_init_len := init_queue.len;
  old_dec_len := dec_queue.len;

  -- r0
  undefine issue;
  issue.valid := false;
  if init_queue.len > 0 & may_issue() then
    issue.valid := true;
    pop_init(issue.op);
  elsif dec_queue.len > 0 & may_issue() then
    issue.valid := true;
    pop_dec(issue.op);
  elsif init_queue.len = 0 & dec_queue.len = 0 & may_scan() then
    issue.valid := true;
    issue.op.kind := OP_SCAN;
    issue.op.handle := scan_pointer;
    issue.op.amount := 0;
    scan_pointer := (scan_pointer + 1) % HANDLES;
  end;

  -- r3 decides before r4 pushes, so it counts the r4 push as taken
  room := old_free_len + r4_pushes() < FREE_Q_DEPTH;
  if stage[3].valid then
    modify(stage[3], room);
  end;

  -- r4 masked write and free push
  if stage[4].valid then
    if stage[4].write then
      sram[stage[4].op.handle] := stage[4].value;
    end;
    if stage[4].push then
      release_handle(stage[4].op.handle);
    end;
  end;

  -- advance, r5 and r6 keep writes only
  stage[6] := stage[5];
  if stage[4].valid & stage[4].write then
    stage[5] := stage[4];
    stage[5].push := false;
  else
    clear_stage(5);
  end;
  stage[4] := stage[3];
  stage[3] := stage[2];
  stage[2] := stage[1];
  if stage[2].valid then
    -- read before this cycle's r4 write, as the macro returns the old word
    stage[2].read := read;
  end;
  stage[1] := issue;

  -- free-return drain, may withhold credits
  if drain & old_free_len > 0 then
    parent[free_queue.handle[0]].life := IDLE;
    for i: 0..FREE_Q_DEPTH-1 do
      if i + 1 < free_queue.len then
        free_queue.handle[i] := free_queue.handle[i+1];
      end;
    end;
    undefine free_queue.handle[free_queue.len-1];
    free_queue.len := free_queue.len - 1;
  end;

  -- e1 initialisation, with a credit for a free entry
  if init_handle < HANDLES then
    assert old_init_len < INIT_Q_DEPTH "initialisation without a credit";
    n := init_queue.len;
    init_queue.op[n].kind := OP_INIT;
    init_queue.op[n].handle := init_handle;
    init_queue.op[n].amount := init_amount;
    init_queue.len := n + 1;
    parent[init_handle].life := LIVE;
    parent[init_handle].unsent := init_amount;
    parent[init_handle].deferred := false;
  end;

  -- release decrements, one merged entry per handle
  for h: handle_t do
    if dec_amount[h] > 0 then
      assert dec_queue.len < DEC_Q_DEPTH "decrement queue overflow";
      dec_queue.op[dec_queue.len].kind := OP_DEC;
      dec_queue.op[dec_queue.len].handle := h;
      dec_queue.op[dec_queue.len].amount := dec_amount[h];
      dec_queue.len := dec_queue.len + 1;
      parent[h].unsent := parent[h].unsent - dec_amount[h];
    end;
  end;
end;

function decode(code: 0..DEC_CHOICES-1; h: handle_t): amount_t;
var rest: 0..DEC_CHOICES-1;
begin
  rest := code;
  for i: handle_t do
    if i < h then
      rest := rest / (MAX_COUNT + 1);
    end;
  end;
  return rest % (MAX_COUNT + 1);
end;

function inputs_legal(init_handle: 0..HANDLES; init_amount: amount_t;
                      code: 0..DEC_CHOICES-1): boolean;
var entries: 0..HANDLES;
begin
  if init_handle < HANDLES then
    if parent[init_handle].life != IDLE | init_queue.len >= INIT_Q_DEPTH then
      return false;
    end;
  elsif init_amount != 0 then
    return false;
  end;
  entries := 0;
  for h: handle_t do
    if decode(code, h) > 0 then
      if parent[h].life != LIVE then
        return false;
      end;
      if decode(code, h) > parent[h].unsent then
        return false;
      end;
      entries := entries + 1;
    end;
  end;
  return dec_queue.len + entries <= DEC_Q_DEPTH;
end;

startstate "reset"
  for h: handle_t do
    sram[h] := 0;
  end;
  undefine init_queue;
  init_queue.len := 0;
  undefine dec_queue;
  dec_queue.len := 0;
  undefine free_queue;
  free_queue.len := 0;
  for i: 1..6 do
    clear_stage(i);
  end;
  deferred_count := 0;
  scan_pointer := 0;
  undefine parent;
  for h: handle_t do
    parent[h].life := IDLE;
  end;
end;

ruleset init_handle: 0..HANDLES; init_amount: amount_t; code: 0..DEC_CHOICES-1; drain: boolean do
  rule "clock"
    inputs_legal(init_handle, init_amount, code)
  ==>
  var amounts: array [handle_t] of amount_t;
  begin
    for h: handle_t do
      amounts[h] := decode(code, h);
    end;
    cycle(init_handle, init_amount, amounts, drain);
  end;
end;

function count_in_flight(h: handle_t): boolean;
begin
  return exists i: 1..4 do stage[i].valid & stage[i].op.handle = h end;
end;

function word_agrees(h: handle_t): boolean;
begin
  if parent[h].life != LIVE then
    return sram[h] = 0;
  end;
  if isundefined(parent[h].count) then
    return sram[h] = 0;
  end;
  if parent[h].deferred then
    return sram[h] = DEFER_CODE;
  end;
  return sram[h] = parent[h].count;
end;

invariant "the word holds the count when no op is in flight"
  forall h: handle_t do
    count_in_flight(h) | word_agrees(h)
  end;

function waiting_for_scan(): 0..HANDLES;
var n: 0..HANDLES;
begin
  n := 0;
  for h: handle_t do
    if parent[h].life = LIVE then
      if parent[h].deferred then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "deferred count matches the handles waiting for the scan"
  deferred_count = waiting_for_scan();

cover "decrements h, g, h issued back to back"
  !BACK_TO_BACK
  | stage[3].valid & stage[4].valid & stage[5].valid
  & stage[3].op.kind = OP_DEC & stage[4].op.kind = OP_DEC & stage[5].op.kind = OP_DEC
  & stage[3].op.handle = stage[5].op.handle & stage[3].op.handle != stage[4].op.handle;

liveness "every handle returns to the buffer manager"
  forall h: handle_t do parent[h].life = IDLE end;
