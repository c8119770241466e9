const
  PORT_COUNT: 2;
  WALK_COUNT: 2;
  WAY_COUNT: 4;            -- one way for each lookup of a run, so no fill evicts
  LARGE_COUNT: 2;
  QUEUE_DEPTH: 5;          -- every port, every walk and one sweep
  LOOKUP_BUDGET: 2;        -- lookups per port
  COMMAND_BUDGET: 2;       -- three in release 1.0, cut to keep within five minutes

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
  FAULT_REMOVE_NOTHING: false;     -- a fault removes nothing
  FAULT_REMOVE_PAGE: false;        -- bank removal takes only the fault's page
  FAULT_REMOVE_LARGE_VPID: false;  -- large-page removal takes only the current VPID
  FAULT_REMOVE_EVERY_VPID: false;  -- bank removal takes every VPID
  FAULT_REMOVE_PHYSICAL_ENTRIES: false; -- bank removal takes guest-physical entries too
  FAULT_REMOVE_AT_COMPLETION: false; -- removal made when the completion is sent
  FAULT_REMOVE_PHYSICAL: false;    -- a guest-physical fault removes too
  FAULT_REMOVE_STALE: false;       -- a stale walk's fault removes too

type
  port_t: 0..PORT_COUNT - 1;
  walk_id_t: 0..WALK_COUNT - 1;
  way_t: 0..WAY_COUNT - 1;
  large_t: 0..LARGE_COUNT - 1;
  queue_index_t: 0..QUEUE_DEPTH - 1;
  queue_count_t: 0..QUEUE_DEPTH;

  context_t: enum { HOST, GUEST_A, GUEST_B };     -- VPID 0, or VPID 1 with EPTP A or B
  tag_t: enum { TAG_LINEAR, TAG_COMBINED, TAG_PHYSICAL }; -- VPID 0, VPID 1 in root slot 0, or root slot 0
  root_t: enum { ROOT_FREE, ROOT_A, ROOT_B };      -- EPTP held by the one root slot
  page_size_t: enum { PAGE_4K, PAGE_LARGE };      -- a large page is 1 GB and holds both pages
  page_t: enum { PAGE_X, PAGE_Y };                 -- two 4 KB pages of one set
  completion_t: enum { COMPLETE_FILLED, COMPLETE_FAULT, COMPLETE_RETRY };
  command_t: enum { CMD_INVVPID_CONTEXT, CMD_VM_ENTRY_A, CMD_VM_ENTRY_B, CMD_VM_EXIT };
  phase_t: enum { PHASE_IDLE, PHASE_SECOND_BEAT, PHASE_DRAIN, PHASE_SWEEP, PHASE_ACK };
  sender_t: enum { SENDER_IDLE, SENDER_SECOND_BEAT, SENDER_WAIT_ACK };
  lookup_state_t: enum { LOOKUP_IDLE, LOOKUP_INGRESS, LOOKUP_BANK };
  walk_state_t: enum { WALK_FREE, WALK_QUEUED, WALK_AT_WALKER, WALK_HELD, WALK_ISSUED };
  operation_t: enum { OP_LOOKUP, OP_FILL, OP_SWEEP, OP_REMOVE };

  entry_t: record
    valid: boolean;
    tag: tag_t;
    owner: context_t;       -- context whose walk produced the entry
    removed: boolean;       -- covered by an acknowledged command
    page: page_t;           -- page of the walk that produced it
    fault_pending: array[walk_id_t] of boolean; -- covered by that walk's fault, not yet completed
    fault_removed: boolean; -- covered by a fault whose completion was sent
  end;

  lookup_t: record
    state: lookup_state_t;
    owner: context_t;       -- current context when accepted
    context: context_t;     -- context attached at DS
    large_hit: boolean;
    crossed: boolean;       -- in flight when a command was presented
    expect: boolean;        -- accepted after a filled completion that still stands
    page: page_t;
    physical: boolean;      -- guest-physical lookup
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
    page: page_t;
    physical: boolean;
    removed_by_fault: boolean; -- filled translation covered by a fault issued after it
  end;

  operation_record_t: record
    kind: operation_t;
    port: port_t;           -- lookup
    entry: entry_t;         -- fill
    physical: boolean;      -- sweep of a recycled slot, which takes guest-physical entries
    key: tag_t;             -- removal, the current VPID's tag
    walk: walk_id_t;        -- removal
    page: page_t;           -- removal of FAULT_REMOVE_PAGE
  end;

var
  current: context_t;
  root: root_t;
  bank: array[way_t] of entry_t;
  large: array[large_t] of entry_t;

  lookup: array[port_t] of lookup_t;
  lookups_left: array[port_t] of 0..LOOKUP_BUDGET;
  owes: array[port_t] of array[walk_id_t] of boolean;
  expect: array[port_t] of array[page_t] of boolean;        -- a filled 4 KB completion stands
  expect_large: array[port_t] of boolean;                   -- a filled large completion stands
  expect_physical: array[port_t] of boolean;                -- a filled guest-physical completion stands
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

function key_of(context: context_t; physical: boolean): tag_t;
begin
  if physical then
    return TAG_PHYSICAL;
  end;
  return tag_of(context);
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

procedure install(var array_entry: entry_t; w: walk_id_t);
begin
  array_entry.valid := true;
  array_entry.tag := key_of(walk[w].context, walk[w].physical);
  array_entry.owner := walk[w].context;
  array_entry.removed := walk[w].removed;
  array_entry.page := walk[w].page;
  for v: walk_id_t do
    array_entry.fault_pending[v] := false;
  end;
  array_entry.fault_removed := false;
end;

procedure push(kind: operation_t; port: port_t; w: walk_id_t);
begin
  assert queue_count < QUEUE_DEPTH "bank queue overflow";
  queue[queue_count].kind := kind;
  switch kind
  case OP_LOOKUP:
    queue[queue_count].port := port;
  case OP_FILL:
    install(queue[queue_count].entry, w);
  case OP_SWEEP:
    queue[queue_count].physical := recycle;
  case OP_REMOVE:
    queue[queue_count].key := tag_of(current);
    queue[queue_count].walk := w;
    if FAULT_REMOVE_PAGE then
      queue[queue_count].page := walk[w].page;
    end;
  endswitch;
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
  if entry.fault_removed then
    error "lookup used a translation removed by a fault";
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
-- command or a fault removes the entry or a command changes the context. An
-- acknowledge or a fault between the issue and the completion may already
-- have done so, and then there is no promise.
procedure promise(p: port_t; w: walk_id_t);
begin
  if walk[w].result = COMPLETE_FILLED & !walk[w].old & !walk[w].removed_by_fault then
    if walk[w].physical then
      expect_physical[p] := true;
    elsif walk[w].size = PAGE_LARGE then
      expect_large[p] := true;
    else
      expect[p][walk[w].page] := true;
    end;
  end;
end;

procedure forget(p: port_t; physical: boolean);
begin
  for page: page_t do
    expect[p][page] := false;
  end;
  expect_large[p] := false;
  if physical then
    expect_physical[p] := false;
  end;
end;

procedure free_walk(w: walk_id_t);
begin
  undefine walk[w];
  walk[w].state := WALK_FREE;
end;

procedure empty(var array_entry: entry_t);
begin
  undefine array_entry;
  array_entry.valid := false;
end;

-- FAULT REMOVAL

-- The rule, applied when a fault of walk w is issued: every linear and
-- combined entry of the walk's VPID in the set, 4 KB fills queued for the
-- bank included, and every large entry. Filled completions that these
-- entries back no longer promise a hit.
procedure mark_removal(w: walk_id_t);
var
  key: tag_t;
begin
  key := tag_of(walk[w].context);
  for v: way_t do
    if bank[v].valid then
      bank[v].fault_pending[w] := (bank[v].tag = key);
    end;
  end;
  for e: large_t do
    if large[e].valid then
      large[e].fault_pending[w] := (large[e].tag != TAG_PHYSICAL);
    end;
  end;
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].kind = OP_FILL then
        queue[i].entry.fault_pending[w] := (queue[i].entry.tag = key);
      end;
    end;
  end;
  for v: walk_id_t do
    if walk[v].state = WALK_ISSUED then
      if walk[v].result = COMPLETE_FILLED & !walk[v].physical then
        if walk[v].size = PAGE_LARGE | tag_of(walk[v].context) = key then
          walk[v].removed_by_fault := true;
        end;
      end;
    end;
  end;
  for p: port_t do
    forget(p, false);
    if lookup[p].state != LOOKUP_IDLE then
      if !lookup[p].physical then
        lookup[p].expect := false;
      end;
    end;
  end;
end;

-- What the fault covered counts as removed once its completion is sent.
procedure complete_removal(w: walk_id_t);
begin
  for v: way_t do
    if bank[v].valid then
      if bank[v].fault_pending[w] then
        bank[v].fault_removed := true;
      end;
    end;
  end;
  for e: large_t do
    if large[e].valid then
      if large[e].fault_pending[w] then
        large[e].fault_removed := true;
      end;
    end;
  end;
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].kind = OP_FILL then
        if queue[i].entry.fault_pending[w] then
          queue[i].entry.fault_removed := true;
        end;
      end;
    end;
  end;
end;

-- Once the completion is sent and the bank removal is done, walk w's marks
-- are no longer needed.
procedure clear_marks(w: walk_id_t);
begin
  for v: way_t do
    if bank[v].valid then
      bank[v].fault_pending[w] := false;
    end;
  end;
  for e: large_t do
    if large[e].valid then
      large[e].fault_pending[w] := false;
    end;
  end;
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].kind = OP_FILL then
        queue[i].entry.fault_pending[w] := false;
      end;
    end;
  end;
end;

procedure clear_entry(var array_entry: entry_t; w: walk_id_t);
begin
  if !array_entry.fault_pending[w] then
    error "fault removal cleared an entry that must stay";
  end;
  empty(array_entry);
end;

-- The removal as the RTL makes it, keyed by the current VPID
procedure remove_large(w: walk_id_t);
begin
  for e: large_t do
    if large[e].valid then
      if !FAULT_REMOVE_LARGE_VPID | large[e].tag = tag_of(current) then
        clear_entry(large[e], w);
      end;
    end;
  end;
end;

function removal_takes(entry: entry_t; key: tag_t; page: page_t): boolean;
begin
  if entry.tag = TAG_PHYSICAL then
    return FAULT_REMOVE_PHYSICAL_ENTRIES;
  end;
  if FAULT_REMOVE_PAGE then
    if entry.page != page then
      return false;
    end;
  end;
  return entry.tag = key | FAULT_REMOVE_EVERY_VPID;
end;

procedure remove_bank(key: tag_t; w: walk_id_t; page: page_t);
begin
  for v: way_t do
    if bank[v].valid then
      if removal_takes(bank[v], key, page) then
        clear_entry(bank[v], w);
      end;
    end;
  end;
end;

function removal_queued(w: walk_id_t): boolean;
begin
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].kind = OP_REMOVE then
        if queue[i].walk = w then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- A guest-physical lookup with EPT off matches nothing.
function matches_lookup(entry: entry_t; p: port_t): boolean;
begin
  if !entry.valid then
    return false;
  end;
  if lookup[p].physical & lookup[p].context = HOST then
    return false;
  end;
  return entry.tag = key_of(lookup[p].context, lookup[p].physical) & entry.page = lookup[p].page;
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
      if walk[w].context = lookup[p].context & walk[w].page = lookup[p].page
         & walk[w].physical = lookup[p].physical & (FAULT_STALE_MERGE | !walk[w].stale) then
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
  if !merged & !lookup[p].crossed & !lookup[p].physical then
    for e: large_t do
      if large[e].valid then
        if large[e].tag = tag_of(lookup[p].context) & large[e].page = lookup[p].page then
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
      walk[w].page := lookup[p].page;
      walk[w].physical := lookup[p].physical;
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

-- Port 0 looks up X. Port 1 looks up X or Y, or, while a guest runs, X as a
-- guest-physical page.
ruleset p: port_t; page: page_t; physical: boolean do
  rule "lookup accepted"
    phase = PHASE_IDLE & lookup[p].state = LOOKUP_IDLE & lookups_left[p] > 0
    & (p = 1 | (page = PAGE_X & !physical))
    & !(physical & (page = PAGE_Y | current = HOST))
  ==>
  begin
    lookups_left[p] := lookups_left[p] - 1;
    lookup[p].state := LOOKUP_INGRESS;
    lookup[p].owner := current;
    lookup[p].crossed := false;
    lookup[p].page := page;
    lookup[p].physical := physical;
    if physical then
      lookup[p].expect := expect_physical[p];
    else
      lookup[p].expect := expect[p][page] | expect_large[p];
    end;
  end;
endruleset;

ruleset p: port_t do

  rule "lookup passes DS"
    lookup[p].state = LOOKUP_INGRESS & queue_count < QUEUE_DEPTH
  ==>
  var
    matches: 0..LARGE_COUNT;
  begin
    lookup[p].context := current;
    matches := 0;
    for e: large_t do
      if large[e].valid & !lookup[p].physical then
        if large[e].tag = tag_of(current) then
          matches := matches + 1;
        end;
      end;
    end;

    lookup[p].large_hit := (matches = 1);
    for e: large_t do
      if large[e].valid & !lookup[p].physical then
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
    push(OP_LOOKUP, p, 0);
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
        if matches_lookup(bank[w], p) then
          matches := matches + 1;
        end;
      end;
      for w: way_t do
        if matches_lookup(bank[w], p) then
          if matches = 1 then
            check_hit(bank[w], lookup[p].owner);
          else
            empty(bank[w]);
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
        if bank[w].tag = queue[0].entry.tag & bank[w].page = queue[0].entry.page then
          bank[w] := queue[0].entry;
          placed := true;
        end;
      end;
    end;
    for w: way_t do
      if !placed & !bank[w].valid then
        bank[w] := queue[0].entry;
        placed := true;
      end;
    end;
    assert placed "no way for the fill";

  case OP_REMOVE:
    remove_bank(queue[0].key, queue[0].walk, queue[0].page);
    if walk[queue[0].walk].state = WALK_FREE then
      clear_marks(queue[0].walk);
    end;

  case OP_SWEEP:
    for w: way_t do
      if bank[w].valid then
        if bank[w].tag = TAG_COMBINED | (bank[w].tag = TAG_PHYSICAL & queue[0].physical) then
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

-- A guest-physical walk returns a 4 KB entry, or a fault when EPT is off.
ruleset w: walk_id_t; size: page_size_t; fault: boolean do
  rule "fill returned"
    walker_holds[w] & phase = PHASE_IDLE
    & (!walk[w].physical | (size = PAGE_4K & (fault | walk[w].context != HOST)))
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
    walk[w].removed_by_fault := false;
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
        push(OP_FILL, 0, w);
      else
        placed := false;
        for e: large_t do
          if !placed & large[e].valid then
            if large[e].tag = tag_of(walk[w].context) then
              install(large[e], w);
              placed := true;
            end;
          end;
        end;
        for e: large_t do
          if !placed & !large[e].valid then
            install(large[e], w);
            placed := true;
          end;
        end;
        assert placed "no entry for the large fill";
      end;
    end;

    -- FAULT REMOVAL
    if walk[w].result = COMPLETE_FAULT & !walk[w].physical then
      if tag_of(walk[w].context) != tag_of(current) then
        error "fault removal keyed by another VPID";
      end;
      mark_removal(w);
    end;
    if walk[w].fault & (!drop | FAULT_REMOVE_STALE) & (!walk[w].physical | FAULT_REMOVE_PHYSICAL)
       & !FAULT_REMOVE_NOTHING & !FAULT_REMOVE_AT_COMPLETION then
      remove_large(w);
      push(OP_REMOVE, 0, w);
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
    if walk[w].result = COMPLETE_FAULT & !walk[w].physical then
      if FAULT_REMOVE_AT_COMPLETION then
        remove_large(w);
        remove_bank(tag_of(current), w, walk[w].page);
      end;
      complete_removal(w);
      if !removal_queued(w) then
        clear_marks(w);
      end;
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
    push(OP_SWEEP, 0, 0);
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

-- INVVPID leaves guest-physical entries, and a recycled slot takes them too.
procedure mark_removed(owner: context_t; physical: boolean);
begin
  for w: way_t do
    if bank[w].valid then
      if bank[w].owner = owner & (physical | bank[w].tag != TAG_PHYSICAL) then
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
      if walk[w].context = owner & (physical | !walk[w].physical) then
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
      forget(p, recycle | next != current);
    end;
  end;

  if command = CMD_INVVPID_CONTEXT then
    mark_removed(GUEST_A, false);
    mark_removed(GUEST_B, false);
  end;
  if recycle then
    mark_removed(guest_of(root), true);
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
    forget(p, true);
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
