const
  PORTS: 2;
  HANDLES: 2;
  BANKS: 1;
  DEPTH: 2;
  MAX_FANOUT: 2;
  INIT_Q_DEPTH: 1;
  DEC_Q_DEPTH: 2;
  FREE_Q_DEPTH: 1;
  FRH_FIFO_DEPTH: 1;
  BM_CREDITS: 1;
  WITH_CORE_RESET: true;

  -- bounds that make every run end, so a state with no rule enabled is
  -- either the drained end state or a deadlock
  PARENTS: 4;
  TOGGLES: 2;

  -- sends the decrement when the release register loads instead of at the
  -- transfer, to show that the free-after-transfer check can fail
  DECREMENT_AT_LOAD: false;

type
  port_t: 0..PORTS-1;
  handle_t: 0..HANDLES-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..DEPTH-1;
  fan_t: 1..MAX_FANOUT;
  count_t: 0..MAX_FANOUT;
  status_t: enum { FORWARD, DROP };
  life_t: enum { IDLE, LIVE, FREED };
  kind_t: enum { OP_INIT, OP_DEC };

  entry_t: handle_t;

  op_t: record
    kind: kind_t;
    handle: handle_t;
    amount: count_t;
  end;

  parent_t: record
    life: life_t;
    fan: fan_t;
    sent: count_t;
    first_port: port_t;
    retired: count_t;
  end;

  partition_t: record
    head: slot_t;
    count: 0..DEPTH;
    entry: array [slot_t] of entry_t;
    done: array [slot_t] of boolean;
    status: array [slot_t] of status_t;
  end;

  release_t: record
    valid: boolean;
    entry: entry_t;
    status: status_t;
  end;

  expected_t: record
    len: 0..DEPTH;
    entry: array [0..DEPTH-1] of entry_t;
    slot: array [0..DEPTH-1] of slot_t;
  end;

  init_queue_t: record
    len: 0..INIT_Q_DEPTH;
    op: array [0..INIT_Q_DEPTH-1] of op_t;
  end;

  dec_queue_t: record
    len: 0..DEC_Q_DEPTH;
    reserved: 0..PORTS;
    op: array [0..DEC_Q_DEPTH-1] of op_t;
  end;

  free_queue_t: record
    len: 0..FREE_Q_DEPTH;
    handle: array [0..FREE_Q_DEPTH-1] of handle_t;
  end;

  fifo_t: record
    len: 0..FRH_FIFO_DEPTH;
    handle: array [0..FRH_FIFO_DEPTH-1] of handle_t;
  end;

var
  parent: array [handle_t] of parent_t;

  port_enable: array [port_t] of boolean;
  occupancy: array [port_t] of 0..DEPTH;
  tail: array [port_t] of slot_t;

  thread_busy: array [port_t] of array [slot_t] of boolean;
  thread_status: array [port_t] of array [slot_t] of status_t;

  part: array [port_t] of partition_t;
  release: array [port_t] of release_t;
  expected: array [port_t] of expected_t;

  init_queue: array [bank_t] of init_queue_t;
  dec_queue: array [bank_t] of dec_queue_t;
  count: array [handle_t] of count_t;
  free_queue: array [bank_t] of free_queue_t;

  parents_begun: 0..PARENTS;
  toggles_done: 0..TOGGLES;
  reset_done: boolean;

  fifo: fifo_t;
  credit: 0..BM_CREDITS;
  bm_owed: 0..BM_CREDITS;

function bank_of(h: handle_t): bank_t;
begin
  return h % BANKS;
end;

function slot_next(s: slot_t): slot_t;
begin
  return (s + 1) % DEPTH;
end;

function port_of(h: handle_t; i: count_t): port_t;
begin
  return (parent[h].first_port + i) % PORTS;
end;

function init_room(b: bank_t): boolean;
begin
  return init_queue[b].len < INIT_Q_DEPTH;
end;

procedure push_init(b: bank_t; kind: kind_t; h: handle_t; amount: count_t);
var n: 0..INIT_Q_DEPTH;
begin
  n := init_queue[b].len;
  init_queue[b].op[n].kind := kind;
  init_queue[b].op[n].handle := h;
  init_queue[b].op[n].amount := amount;
  init_queue[b].len := n + 1;
end;

procedure push_dec(h: handle_t);
var b: bank_t;
var n: 0..DEC_Q_DEPTH;
begin
  b := bank_of(h);
  assert dec_queue[b].reserved > 0 "decrement without a reserved entry";
  dec_queue[b].reserved := dec_queue[b].reserved - 1;
  n := dec_queue[b].len;
  dec_queue[b].op[n].kind := OP_DEC;
  dec_queue[b].op[n].handle := h;
  dec_queue[b].op[n].amount := 1;
  dec_queue[b].len := n + 1;
end;

-- e1: one replica, enabled or dropped
function e1_can(h: handle_t; p: port_t; first: boolean): boolean;
begin
  if !port_enable[p] then
    return init_room(bank_of(h));
  end;
  return occupancy[p] < DEPTH & (!first | init_room(bank_of(h)));
end;

procedure e1_replica(h: handle_t; p: port_t; first: boolean);
var s: slot_t;
var n: 0..DEPTH;
begin
  if !port_enable[p] then
    if first then
      push_init(bank_of(h), OP_INIT, h, parent[h].fan - 1);
    else
      push_init(bank_of(h), OP_DEC, h, 1);
    end;
    parent[h].retired := parent[h].retired + 1;
    return;
  end;

  s := tail[p];
  tail[p] := slot_next(s);
  occupancy[p] := occupancy[p] + 1;

  -- the write reaches the partition before any completion of its tag,
  -- which the rtl asserts, so the model writes it at e1
  assert isundefined(part[p].entry[s]) "order-queue write over a live slot";
  part[p].entry[s] := h;
  part[p].count := part[p].count + 1;

  thread_busy[p][s] := true;

  n := expected[p].len;
  expected[p].entry[n] := h;
  expected[p].slot[n] := s;
  expected[p].len := n + 1;

  if first then
    push_init(bank_of(h), OP_INIT, h, parent[h].fan);
  end;
end;

-- bank: free a handle whose count reached zero
procedure free_handle(h: handle_t);
var b: bank_t;
var n: 0..FREE_Q_DEPTH;
begin
  assert parent[h].life = LIVE "handle freed twice";
  assert parent[h].sent = parent[h].fan "handle freed before all replicas were enqueued";
  assert parent[h].retired = parent[h].fan "handle freed before the release of its last replica";
  parent[h].life := FREED;
  undefine count[h];
  b := bank_of(h);
  n := free_queue[b].len;
  assert n < FREE_Q_DEPTH "free queue overflow";
  free_queue[b].handle[n] := h;
  free_queue[b].len := n + 1;
end;

procedure apply_op(op: op_t);
var h: handle_t;
begin
  h := op.handle;
  if op.kind = OP_INIT then
    if !isundefined(count[h]) then
      error "initialisation of a live count";
    end;
    if op.amount = 0 then
      free_handle(h);
    else
      count[h] := op.amount;
    end;
  else
    if isundefined(count[h]) then
      error "decrement of a count that is not initialised";
    end;
    if count[h] < op.amount then
      error "count underflow";
    end;
    count[h] := count[h] - op.amount;
    if count[h] = 0 then
      free_handle(h);
    end;
  end;
end;

function queued_decrements(h: handle_t): count_t;
var n: count_t;
begin
  n := 0;
  for b: bank_t do
    for i: 0..DEC_Q_DEPTH-1 do
      if i < dec_queue[b].len then
        if dec_queue[b].op[i].handle = h then
          n := n + 1;
        end;
      end;
    end;
    for i: 0..INIT_Q_DEPTH-1 do
      if i < init_queue[b].len then
        if init_queue[b].op[i].handle = h & init_queue[b].op[i].kind = OP_DEC then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function loaded_decrements(h: handle_t): count_t;
var n: count_t;
begin
  n := 0;
  if DECREMENT_AT_LOAD then
    for p: port_t do
      if release[p].valid then
        if release[p].entry = h then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

procedure core_reset();
begin
  for h: handle_t do
    parent[h].life := IDLE;
    undefine parent[h].fan;
    undefine parent[h].sent;
    undefine parent[h].first_port;
    undefine parent[h].retired;
    undefine count[h];
  end;
  for p: port_t do
    occupancy[p] := 0;
    tail[p] := 0;
    undefine thread_status[p];
    undefine part[p];
    part[p].head := 0;
    part[p].count := 0;
    for s: slot_t do
      thread_busy[p][s] := false;
      part[p].done[s] := false;
    end;
    undefine release[p];
    release[p].valid := false;
    undefine expected[p];
    expected[p].len := 0;
  end;
  for b: bank_t do
    undefine init_queue[b];
    init_queue[b].len := 0;
    undefine dec_queue[b];
    dec_queue[b].len := 0;
    dec_queue[b].reserved := 0;
    undefine free_queue[b];
    free_queue[b].len := 0;
  end;
  undefine fifo;
  fifo.len := 0;
end;

startstate "reset"
  undefine parent;
  for p: port_t do
    port_enable[p] := true;
  end;
  core_reset();
  credit := 0;
  bm_owed := BM_CREDITS;
  parents_begun := 0;
  toggles_done := 0;
  reset_done := false;
end;

-- enqueue source
ruleset h: handle_t; f: fan_t; p: port_t do
  rule "enqueue first replica"
    parents_begun < PARENTS & parent[h].life = IDLE & e1_can(h, p, true)
  ==>
  begin
    parents_begun := parents_begun + 1;
    parent[h].life := LIVE;
    parent[h].fan := f;
    parent[h].first_port := p;
    parent[h].sent := 1;
    parent[h].retired := 0;
    e1_replica(h, p, true);
  end;
end;

ruleset h: handle_t do
  rule "enqueue next replica"
    parent[h].life = LIVE & parent[h].sent < parent[h].fan
    & e1_can(h, port_of(h, parent[h].sent), false)
  ==>
  begin
    e1_replica(h, port_of(h, parent[h].sent), false);
    parent[h].sent := parent[h].sent + 1;
  end;
end;

-- port 0 stays enabled to keep the state space small
rule "configuration write toggles port enable"
  toggles_done < TOGGLES
==>
begin
  toggles_done := toggles_done + 1;
  port_enable[PORTS-1] := !port_enable[PORTS-1];
end;

-- threads complete in any order
ruleset p: port_t; s: slot_t; st: status_t do
  rule "thread completes"
    thread_busy[p][s]
  ==>
  var offset: 0..DEPTH-1;
  begin
    thread_busy[p][s] := false;
    thread_status[p][s] := st;
    offset := (s + DEPTH - part[p].head) % DEPTH;
    if offset >= part[p].count | part[p].done[s] then
      error "completion that the scoreboard does not expect";
    end;
    part[p].done[s] := true;
    part[p].status[s] := st;
  end;
end;

-- partition head check and release register
ruleset p: port_t do
  rule "partition releases head"
    part[p].count > 0 & part[p].done[part[p].head] & !release[p].valid
    & dec_queue[bank_of(part[p].entry[part[p].head])].len
      + dec_queue[bank_of(part[p].entry[part[p].head])].reserved < DEC_Q_DEPTH
  ==>
  var s: slot_t;
  begin
    s := part[p].head;
    release[p].valid := true;
    release[p].entry := part[p].entry[s];
    release[p].status := part[p].status[s];
    dec_queue[bank_of(part[p].entry[s])].reserved :=
      dec_queue[bank_of(part[p].entry[s])].reserved + 1;
    if DECREMENT_AT_LOAD then
      push_dec(part[p].entry[s]);
    end;
    undefine part[p].entry[s];
    part[p].done[s] := false;
    undefine part[p].status[s];
    part[p].head := slot_next(s);
    part[p].count := part[p].count - 1;
  end;
end;

-- release transfer, rel_ready high
ruleset p: port_t do
  rule "release transfer"
    release[p].valid
  ==>
  var h: handle_t;
  begin
    assert expected[p].len > 0 "release with nothing enqueued";
    assert release[p].entry = expected[p].entry[0] "release out of enqueue order";
    assert release[p].status = thread_status[p][expected[p].slot[0]] "release carries another status";
    undefine thread_status[p][expected[p].slot[0]];
    for i: 0..DEPTH-1 do
      if i + 1 < expected[p].len then
        expected[p].entry[i] := expected[p].entry[i+1];
        expected[p].slot[i] := expected[p].slot[i+1];
      end;
    end;
    undefine expected[p].entry[DEPTH-1];
    undefine expected[p].slot[DEPTH-1];
    expected[p].len := expected[p].len - 1;

    h := release[p].entry;
    assert parent[h].life = LIVE "release of a handle already returned";
    parent[h].retired := parent[h].retired + 1;
    if !DECREMENT_AT_LOAD then
      push_dec(h);
    end;
    occupancy[p] := occupancy[p] - 1;
    undefine release[p];
    release[p].valid := false;
  end;
end;

-- reference-count bank, one op at a time
ruleset b: bank_t do
  rule "bank issues"
    free_queue[b].len < FREE_Q_DEPTH & (init_queue[b].len > 0 | dec_queue[b].len > 0)
  ==>
  var op: op_t;
  begin
    if init_queue[b].len > 0 then
      op := init_queue[b].op[0];
      for i: 0..INIT_Q_DEPTH-1 do
        if i + 1 < init_queue[b].len then
          init_queue[b].op[i] := init_queue[b].op[i+1];
        end;
      end;
      undefine init_queue[b].op[INIT_Q_DEPTH-1];
      init_queue[b].len := init_queue[b].len - 1;
    else
      op := dec_queue[b].op[0];
      for i: 0..DEC_Q_DEPTH-1 do
        if i + 1 < dec_queue[b].len then
          dec_queue[b].op[i] := dec_queue[b].op[i+1];
        end;
      end;
      undefine dec_queue[b].op[DEC_Q_DEPTH-1];
      dec_queue[b].len := dec_queue[b].len - 1;
    end;
    apply_op(op);
  end;
end;

-- free return, round robin abstracted to any order
ruleset b: bank_t do
  rule "free queue to fifo"
    free_queue[b].len > 0 & fifo.len < FRH_FIFO_DEPTH
  ==>
  begin
    fifo.handle[fifo.len] := free_queue[b].handle[0];
    fifo.len := fifo.len + 1;
    for i: 0..FREE_Q_DEPTH-1 do
      if i + 1 < free_queue[b].len then
        free_queue[b].handle[i] := free_queue[b].handle[i+1];
      end;
    end;
    undefine free_queue[b].handle[FREE_Q_DEPTH-1];
    free_queue[b].len := free_queue[b].len - 1;
  end;
end;

rule "free lane sends"
  fifo.len > 0 & credit > 0
==>
var h: handle_t;
begin
  h := fifo.handle[0];
  for i: 0..FRH_FIFO_DEPTH-1 do
    if i + 1 < fifo.len then
      fifo.handle[i] := fifo.handle[i+1];
    end;
  end;
  undefine fifo.handle[FRH_FIFO_DEPTH-1];
  fifo.len := fifo.len - 1;
  credit := credit - 1;
  bm_owed := bm_owed + 1;

  assert parent[h].life = FREED "buffer manager receives a handle it holds";
  parent[h].life := IDLE;
  undefine parent[h].fan;
  undefine parent[h].sent;
  undefine parent[h].first_port;
  undefine parent[h].retired;
end;

rule "buffer manager returns a credit"
  bm_owed > 0
==>
begin
  bm_owed := bm_owed - 1;
  credit := credit + 1;
end;

-- clk_core reset alone: the buffer manager takes back every handle
-- that the unit held, the source and threads drop their work
rule "clk_core reset"
  WITH_CORE_RESET & !reset_done
==>
begin
  reset_done := true;
  core_reset();
end;

invariant "e1 occupancy covers the queue"
  forall p: port_t do
    occupancy[p] = part[p].count + (release[p].valid ? 1 : 0)
  end;

invariant "expected order matches the queue"
  forall p: port_t do
    expected[p].len = part[p].count + (release[p].valid ? 1 : 0)
  end;

invariant "count equals fan-out less the decrements applied"
  forall h: handle_t do
    (parent[h].life = LIVE & !isundefined(count[h]))
    -> count[h] + parent[h].retired + loaded_decrements(h) = parent[h].fan + queued_decrements(h)
  end;

function drained(): boolean;
begin
  return forall h: handle_t do parent[h].life = IDLE end
         & forall b: bank_t do init_queue[b].len = 0 & dec_queue[b].len = 0 end
         & fifo.len = 0;
end;

rule "end of traffic"
  parents_begun = PARENTS & drained()
==>
begin
end;
