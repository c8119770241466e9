const
  PORT_COUNT: 2;
  WALK_COUNT: 2;
  WAY_COUNT: 2;
  LARGE_COUNT: 2;
  QUEUE_DEPTH: 5;          -- every port, every walk and one sweep
  LOOKUP_BUDGET: 2;        -- lookups per port
  COMMAND_BUDGET: 3;

  -- FAULTS FOR THE NEGATIVE RUNS
  FAULT_LARGE_CLEAR: false;        -- command leaves the large-page array
  FAULT_BORN_STALE: false;         -- walks allocated during a command start fresh
  FAULT_STALE_MERGE: false;        -- merge ignores the stale mark
  FAULT_SINGLE_COMPLETION: false;  -- only the first waiting port is completed
  FAULT_EARLY_FREE: false;         -- walk ID freed when its fill issues
  FAULT_DRAIN_WALKS: false;        -- command waits for every walk to finish
  FAULT_EARLY_COMPLETION: false;   -- completion ignores lookups still in flight
  FAULT_STATUS_AT_SEND: false;     -- completion status read again when it is sent
  FAULT_NO_DRAIN: false;           -- command goes ahead of lookups still in ingress
  FAULT_CHECK_AT_HANDSHAKE: false; -- stale check made when the fill is taken
  FAULT_EARLY_ACK: false;          -- acknowledge ahead of the lookups still in the bank

type
  port_t: 0..PORT_COUNT - 1;
  walk_id_t: 0..WALK_COUNT - 1;
  way_t: 0..WAY_COUNT - 1;
  large_t: 0..LARGE_COUNT - 1;
  queue_index_t: 0..QUEUE_DEPTH - 1;
  queue_count_t: 0..QUEUE_DEPTH;

  context_t: enum { HOST, GUEST_A, GUEST_B };     -- VPID 0, or VPID 1 with EPTP A or B
  tag_t: enum { TAG_LINEAR, TAG_COMBINED };        -- VPID 0, or VPID 1 in root slot 0
  root_t: enum { ROOT_FREE, ROOT_A, ROOT_B };      -- EPTP held by the one root slot
  page_size_t: enum { PAGE_4K, PAGE_LARGE };
  completion_t: enum { COMPLETE_FILLED, COMPLETE_FAULT, COMPLETE_RETRY };
  command_t: enum { CMD_INVVPID_CONTEXT, CMD_VM_ENTRY_A, CMD_VM_ENTRY_B, CMD_VM_EXIT };
  phase_t: enum { PHASE_IDLE, PHASE_SECOND_BEAT, PHASE_DRAIN, PHASE_SWEEP, PHASE_ACK };
  sender_t: enum { SENDER_IDLE, SENDER_SECOND_BEAT, SENDER_WAIT_ACK };
  lookup_state_t: enum { LOOKUP_IDLE, LOOKUP_INGRESS, LOOKUP_BANK };
  walk_state_t: enum { WALK_FREE, WALK_QUEUED, WALK_AT_WALKER, WALK_HELD, WALK_ISSUED };
  operation_t: enum { OP_LOOKUP, OP_FILL, OP_SWEEP };

  entry_t: record
    valid: boolean;
    tag: tag_t;
    owner: context_t;       -- context whose walk produced the entry
    removed: boolean;       -- covered by an acknowledged command
  end;

  lookup_t: record
    state: lookup_state_t;
    owner: context_t;       -- current context when accepted
    context: context_t;     -- context attached at DS
    large_hit: boolean;
    crossed: boolean;       -- in flight when a command was presented
    expect: boolean;        -- accepted after a filled completion that still stands
  end;

  walk_t: record
    state: walk_state_t;
    context: context_t;
    stale: boolean;
    old: boolean;           -- allocated before some acknowledge
    removed: boolean;       -- translation covered by an acknowledged command
    waiter: array[port_t] of boolean;
    ahead: array[port_t] of boolean;     -- lookup past DS when the fill issued
    size: page_size_t;
    fault: boolean;
    stale_at_handshake: boolean;
    result: completion_t;   -- decided at issue
    installed: boolean;     -- fill written to the array or queued for the bank
  end;

  operation_record_t: record
    kind: operation_t;
    port: port_t;
    context: context_t;
    removed: boolean;
  end;

var
  current: context_t;
  root: root_t;
  bank: array[way_t] of entry_t;
  large: array[large_t] of entry_t;

  lookup: array[port_t] of lookup_t;
  lookups_left: array[port_t] of 0..LOOKUP_BUDGET;
  owes: array[port_t] of array[walk_id_t] of boolean;
  expect: array[port_t] of boolean;                         -- a filled completion stands
  pending: array[port_t] of array[walk_id_t] of boolean;    -- completions due after an early free

  walk: array[walk_id_t] of walk_t;
  request_queue: array[walk_id_t] of walk_id_t;
  request_count: 0..WALK_COUNT;
  walker_holds: array[walk_id_t] of boolean;

  queue: array[queue_index_t] of operation_record_t;
  queue_count: queue_count_t;

  phase: phase_t;
  command: command_t;
  recycle: boolean;
  sender: sender_t;
  commands_left: 0..COMMAND_BUDGET;

-- HELPERS

function tag_of(context: context_t): tag_t;
begin
  if context = HOST then
    return TAG_LINEAR;
  end;
  return TAG_COMBINED;
end;

function guest_of(slot: root_t): context_t;
begin
  if slot = ROOT_A then
    return GUEST_A;
  end;
  return GUEST_B;
end;

function root_of(entry_command: command_t): root_t;
begin
  if entry_command = CMD_VM_ENTRY_A then
    return ROOT_A;
  end;
  return ROOT_B;
end;

function is_entry(c: command_t): boolean;
begin
  return c = CMD_VM_ENTRY_A | c = CMD_VM_ENTRY_B;
end;

function in_command(): boolean;
begin
  return phase != PHASE_IDLE;
end;

procedure push(kind: operation_t; port: port_t; context: context_t; removed: boolean);
begin
  assert queue_count < QUEUE_DEPTH "bank queue overflow";
  queue[queue_count].kind := kind;
  if kind = OP_LOOKUP then
    queue[queue_count].port := port;
  end;
  if kind = OP_FILL then
    queue[queue_count].context := context;
    queue[queue_count].removed := removed;
  end;
  queue_count := queue_count + 1;
end;

procedure pop();
begin
  for i: queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure check_hit(entry: entry_t; owner: context_t);
begin
  if entry.removed then
    error "lookup hit a removed entry";
  end;
  if entry.owner != owner then
    error "lookup hit an entry of another context";
  end;
end;

procedure deliver(p: port_t; w: walk_id_t);
begin
  if !owes[p][w] then
    error "completion not expected";
  end;
  owes[p][w] := false;
end;

-- A filled completion promises hits to later lookups of its port, until a
-- command removes the entry or changes the context. An acknowledge between
-- the issue and the completion may already have done so, and then there is
-- no promise.
procedure promise(p: port_t; w: walk_id_t);
begin
  if walk[w].result = COMPLETE_FILLED & !walk[w].old then
    expect[p] := true;
  end;
end;

procedure free_walk(w: walk_id_t);
begin
  undefine walk[w];
  walk[w].state := WALK_FREE;
end;

procedure install(var array_entry: entry_t; context: context_t; removed: boolean);
begin
  array_entry.valid := true;
  array_entry.tag := tag_of(context);
  array_entry.owner := context;
  array_entry.removed := removed;
end;

procedure empty(var array_entry: entry_t);
begin
  undefine array_entry;
  array_entry.valid := false;
end;

-- MISS HANDLING

procedure miss(p: port_t);
var
  merged: boolean;
  allocated: boolean;
begin
  merged := false;
  for w: walk_id_t do
    if !merged & walk[w].state != WALK_FREE then
      if walk[w].context = lookup[p].context & (FAULT_STALE_MERGE | !walk[w].stale) then
        if walk[w].old then
          error "miss merged into a stale walk";
        end;
        walk[w].waiter[p] := true;
        owes[p][w] := true;
        merged := true;
      end;
    end;
  end;

  -- A lookup that crossed a command may find its walk stale after the fill
  -- was installed, and then starts a second walk, which is allowed.
  if !merged & !lookup[p].crossed then
    for e: large_t do
      if large[e].valid then
        if large[e].tag = tag_of(lookup[p].context) then
          error "second walk for a translation already filled";
        end;
      end;
    end;
  end;

  allocated := merged;
  for w: walk_id_t do
    if !allocated & walk[w].state = WALK_FREE then
      for q: port_t do
        if owes[q][w] then
          error "walk ID held twice";
        end;
      end;
      walk[w].state := WALK_QUEUED;
      walk[w].context := lookup[p].context;
      walk[w].stale := in_command() & !FAULT_BORN_STALE;
      walk[w].old := false;
      walk[w].removed := false;
      for q: port_t do
        walk[w].waiter[q] := (q = p);
        walk[w].ahead[q] := false;
      end;
      owes[p][w] := true;
      request_queue[request_count] := w;
      request_count := request_count + 1;
      allocated := true;
    end;
  end;
end;

-- LOOKUPS

ruleset p: port_t do

  rule "lookup accepted"
    phase = PHASE_IDLE & lookup[p].state = LOOKUP_IDLE & lookups_left[p] > 0
  ==>
  begin
    lookups_left[p] := lookups_left[p] - 1;
    lookup[p].state := LOOKUP_INGRESS;
    lookup[p].owner := current;
    lookup[p].crossed := false;
    lookup[p].expect := expect[p];
  end;

  rule "lookup passes DS"
    lookup[p].state = LOOKUP_INGRESS & queue_count < QUEUE_DEPTH
  ==>
  var
    matches: 0..LARGE_COUNT;
  begin
    lookup[p].context := current;
    matches := 0;
    for e: large_t do
      if large[e].valid then
        if large[e].tag = tag_of(current) then
          matches := matches + 1;
        end;
      end;
    end;

    lookup[p].large_hit := (matches = 1);
    for e: large_t do
      if large[e].valid then
        if large[e].tag = tag_of(current) then
          if matches = 1 then
            check_hit(large[e], lookup[p].owner);
          else
            empty(large[e]);
          end;
        end;
      end;
    end;

    lookup[p].state := LOOKUP_BANK;
    push(OP_LOOKUP, p, HOST, false);
  end;

endruleset;

-- BANK

rule "bank operation"
  queue_count > 0
==>
var
  matches: 0..WAY_COUNT;
  placed: boolean;
  p: port_t;
begin
  switch queue[0].kind
  case OP_LOOKUP:
    p := queue[0].port;
    if !lookup[p].large_hit then
      matches := 0;
      for w: way_t do
        if bank[w].valid then
          if bank[w].tag = tag_of(lookup[p].context) then
            matches := matches + 1;
          end;
        end;
      end;
      for w: way_t do
        if bank[w].valid then
          if bank[w].tag = tag_of(lookup[p].context) then
            if matches = 1 then
              check_hit(bank[w], lookup[p].owner);
            else
              empty(bank[w]);
            end;
          end;
        end;
      end;
      if matches != 1 then
        if lookup[p].expect then
          error "lookup missed a filled translation";
        end;
        miss(p);
      end;
    end;
    undefine lookup[p];
    lookup[p].state := LOOKUP_IDLE;
    for w: walk_id_t do
      if walk[w].state = WALK_ISSUED then
        walk[w].ahead[p] := false;
      end;
    end;

  case OP_FILL:
    placed := false;
    for w: way_t do
      if !placed & bank[w].valid then
        if bank[w].tag = tag_of(queue[0].context) then
          install(bank[w], queue[0].context, queue[0].removed);
          placed := true;
        end;
      end;
    end;
    for w: way_t do
      if !placed & !bank[w].valid then
        install(bank[w], queue[0].context, queue[0].removed);
        placed := true;
      end;
    end;
    assert placed "no way for the fill";

  case OP_SWEEP:
    for w: way_t do
      if bank[w].valid then
        if bank[w].tag = TAG_COMBINED then
          empty(bank[w]);
        end;
      end;
    end;
  endswitch;
  pop();
end;

-- WALKS

rule "walk request taken"
  request_count > 0
==>
var
  w: walk_id_t;
begin
  w := request_queue[0];
  if walker_holds[w] then
    error "walk ID held twice";
  end;
  walker_holds[w] := true;
  walk[w].state := WALK_AT_WALKER;
  if request_count > 1 then
    request_queue[0] := request_queue[1];
  end;
  request_count := request_count - 1;
  undefine request_queue[request_count];
end;

ruleset w: walk_id_t; size: page_size_t; fault: boolean do
  rule "fill returned"
    walker_holds[w] & phase = PHASE_IDLE
  ==>
  begin
    walker_holds[w] := false;
    assert walk[w].state = WALK_AT_WALKER "fill for a walk that is not outstanding";
    walk[w].state := WALK_HELD;
    walk[w].size := size;
    walk[w].fault := fault;
    if FAULT_CHECK_AT_HANDSHAKE then
      walk[w].stale_at_handshake := walk[w].stale;
    end;
  end;
endruleset;

ruleset w: walk_id_t do

  -- A stale fill is dropped even while a command runs, so that its
  -- completion still comes within 16 cycles of the fill handshake.
  rule "fill issued"
    walk[w].state = WALK_HELD & (phase = PHASE_IDLE | walk[w].stale) & queue_count < QUEUE_DEPTH
  ==>
  var
    placed: boolean;
    drop: boolean;
  begin
    drop := walk[w].stale;
    if FAULT_CHECK_AT_HANDSHAKE then
      drop := walk[w].stale_at_handshake;
    end;
    walk[w].installed := false;
    if drop then
      walk[w].result := COMPLETE_RETRY;
    elsif walk[w].fault then
      walk[w].result := COMPLETE_FAULT;
    else
      walk[w].installed := true;
      if walk[w].old then
        error "fill of a stale walk installed";
      end;
      walk[w].result := COMPLETE_FILLED;
      if walk[w].size = PAGE_4K then
        push(OP_FILL, 0, walk[w].context, walk[w].removed);
      else
        placed := false;
        for e: large_t do
          if !placed & large[e].valid then
            if large[e].tag = tag_of(walk[w].context) then
              install(large[e], walk[w].context, walk[w].removed);
              placed := true;
            end;
          end;
        end;
        for e: large_t do
          if !placed & !large[e].valid then
            install(large[e], walk[w].context, walk[w].removed);
            placed := true;
          end;
        end;
        assert placed "no entry for the large fill";
      end;
    end;

    for p: port_t do
      walk[w].ahead[p] := (lookup[p].state = LOOKUP_BANK) & !FAULT_EARLY_COMPLETION;
    end;
    walk[w].state := WALK_ISSUED;

    if FAULT_EARLY_FREE then
      for p: port_t do
        pending[p][w] := walk[w].waiter[p];
      end;
      free_walk(w);
    end;
  end;

  rule "completion sent"
    walk[w].state = WALK_ISSUED & forall p: port_t do !walk[w].ahead[p] endforall
  ==>
  var
    sent: boolean;
  begin
    sent := false;
    if FAULT_STATUS_AT_SEND & walk[w].stale then
      walk[w].result := COMPLETE_RETRY;
    end;
    if (walk[w].result = COMPLETE_FILLED) != walk[w].installed then
      error "completion status differs from what its fill did";
    end;
    for p: port_t do
      if walk[w].waiter[p] & !(FAULT_SINGLE_COMPLETION & sent) then
        deliver(p, w);
        promise(p, w);
        sent := true;
      end;
    end;
    free_walk(w);
  end;

endruleset;

ruleset p: port_t; w: walk_id_t do
  rule "late completion sent"
    pending[p][w]
  ==>
  begin
    deliver(p, w);
    pending[p][w] := false;
  end;
endruleset;

-- COMMANDS

procedure decode();
begin
  recycle := is_entry(command) & root != ROOT_FREE & root != root_of(command);
end;

ruleset c: command_t do
  rule "command presented"
    sender = SENDER_IDLE & commands_left > 0 & phase = PHASE_IDLE
  ==>
  begin
    commands_left := commands_left - 1;
    command := c;
    for p: port_t do
      if lookup[p].state != LOOKUP_IDLE then
        lookup[p].crossed := true;
      end;
    end;
    for w: walk_id_t do
      if walk[w].state != WALK_FREE then
        walk[w].stale := true;
      end;
    end;
    if is_entry(c) then
      sender := SENDER_SECOND_BEAT;
      phase := PHASE_SECOND_BEAT;
    else
      sender := SENDER_WAIT_ACK;
      phase := PHASE_DRAIN;
      decode();
    end;
  end;
endruleset;

rule "second beat taken"
  sender = SENDER_SECOND_BEAT & phase = PHASE_SECOND_BEAT
==>
begin
  sender := SENDER_WAIT_ACK;
  phase := PHASE_DRAIN;
  decode();
end;

rule "command operations issued"
  phase = PHASE_DRAIN
  & (FAULT_NO_DRAIN | forall p: port_t do lookup[p].state != LOOKUP_INGRESS endforall)
  & (!FAULT_DRAIN_WALKS | forall w: walk_id_t do walk[w].state = WALK_FREE endforall)
  & queue_count < QUEUE_DEPTH
==>
begin
  if command = CMD_INVVPID_CONTEXT | recycle then
    push(OP_SWEEP, 0, HOST, false);
    if !FAULT_LARGE_CLEAR then
      for e: large_t do
        if large[e].valid then
          if large[e].tag = TAG_COMBINED then
            empty(large[e]);
          end;
        end;
      end;
    end;
    phase := PHASE_SWEEP;
  else
    phase := PHASE_ACK;
  end;
end;

procedure mark_removed(owner: context_t);
begin
  for w: way_t do
    if bank[w].valid then
      if bank[w].owner = owner then
        bank[w].removed := true;
      end;
    end;
  end;
  for e: large_t do
    if large[e].valid then
      if large[e].owner = owner then
        large[e].removed := true;
      end;
    end;
  end;
  for w: walk_id_t do
    if walk[w].state != WALK_FREE then
      if walk[w].context = owner then
        walk[w].removed := true;
      end;
    end;
  end;
end;

-- A command without bank operations waits only for the lookups ordered ahead
-- to leave the bank, not for the fills queued among them.
rule "command acknowledged"
  (phase = PHASE_ACK & (FAULT_EARLY_ACK | forall p: port_t do lookup[p].state = LOOKUP_IDLE endforall))
  | (phase = PHASE_SWEEP & queue_count = 0)
==>
var
  next: context_t;
begin
  next := current;
  if is_entry(command) then
    next := guest_of(root_of(command));
  end;
  if command = CMD_VM_EXIT then
    next := HOST;
  end;
  if command = CMD_INVVPID_CONTEXT | recycle | next != current then
    for p: port_t do
      expect[p] := false;
    end;
  end;

  if command = CMD_INVVPID_CONTEXT then
    mark_removed(GUEST_A);
    mark_removed(GUEST_B);
  end;
  if recycle then
    mark_removed(guest_of(root));
  end;
  for w: walk_id_t do
    if walk[w].state != WALK_FREE then
      walk[w].old := true;
    end;
  end;

  current := next;
  if is_entry(command) then
    root := root_of(command);
  end;

  if sender != SENDER_WAIT_ACK then
    error "acknowledge not expected";
  end;
  sender := SENDER_IDLE;
  phase := PHASE_IDLE;
  undefine command;
  undefine recycle;
end;

-- END OF TRAFFIC

rule "quiescent"
  commands_left = 0 & sender = SENDER_IDLE & phase = PHASE_IDLE
  & queue_count = 0 & request_count = 0
  & forall p: port_t do lookups_left[p] = 0 & lookup[p].state = LOOKUP_IDLE endforall
  & forall w: walk_id_t do walk[w].state = WALK_FREE & !walker_holds[w] endforall
  & forall p: port_t do forall w: walk_id_t do !pending[p][w] endforall endforall
==>
begin
end;

-- RESET

startstate
begin
  current := HOST;
  root := ROOT_FREE;
  for w: way_t do
    empty(bank[w]);
  end;
  for e: large_t do
    empty(large[e]);
  end;
  for p: port_t do
    undefine lookup[p];
    lookup[p].state := LOOKUP_IDLE;
    lookups_left[p] := LOOKUP_BUDGET;
    expect[p] := false;
    for w: walk_id_t do
      owes[p][w] := false;
      pending[p][w] := false;
    end;
  end;
  for w: walk_id_t do
    free_walk(w);
    walker_holds[w] := false;
  end;
  undefine request_queue;
  request_count := 0;
  undefine queue;
  queue_count := 0;
  phase := PHASE_IDLE;
  undefine command;
  undefine recycle;
  sender := SENDER_IDLE;
  commands_left := COMMAND_BUDGET;
end;

-- INVARIANTS

invariant "every status-1 miss gets exactly one completion"
  forall p: port_t do forall w: walk_id_t do
    owes[p][w] -> (walk[w].state != WALK_FREE | pending[p][w])
  endforall endforall;

invariant "a walk ID is outstanding at the walker only while allocated"
  forall w: walk_id_t do
    walker_holds[w] -> walk[w].state = WALK_AT_WALKER
  endforall;
