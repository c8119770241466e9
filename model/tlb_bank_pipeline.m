const
  WAY_COUNT: 4;
  TAG_COUNT: 3;            -- tag 0 is kept by the sweep, the others are removed
  LATE_WRITE: false;       -- fill writes one edge after P2, when its select misses P1

  -- FAULTS FOR THE NEGATIVE RUNS
  FAULT_SNAPSHOT_BYPASS: false;   -- lookup qualifies its compare with live valid bits
  FAULT_SWEEP_EARLY: false;       -- sweep issued one slot behind a fill
  FAULT_CONFIG_EARLY: false;      -- way enables loaded one slot behind a fill
  FAULT_UNMASKED_VICTIM: false;   -- victim choice ignores the way enables
  FAULT_WRITE_SLOT: false;        -- write slot n + 2 given to a lookup
  FAULT_TWO_FILLS: false;         -- second fill one slot behind the first
  FAULT_CONFIG_KEEPS_VALID: false; -- disabled ways keep their valid bits
  FAULT_NO_DUPLICATE: false;       -- victim choice skips the duplicate way

type
  way_t: 0..WAY_COUNT - 1;
  node_t: 1..WAY_COUNT - 1;
  tag_t: 0..TAG_COUNT - 1;

  kind_t: enum { OP_NONE, OP_LOOKUP, OP_FILL, OP_SWEEP };
  mask_t: enum { ENABLE_ALL, ENABLE_LOWER, ENABLE_ODD, ENABLE_NONE };
  command_t: enum { COMMAND_NONE, COMMAND_WAITING, COMMAND_ISSUED };
  command_kind_t: enum { COMMAND_SWEEP, COMMAND_CONFIG };

  way_set_t: array[way_t] of boolean;

  stage_t: record
    kind: kind_t;
    key: tag_t;
    match: way_set_t;        -- lookup and sweep: tag compare on the SRAM read
    qualified: way_set_t;    -- lookup: valid and enabled at P0
    expected: way_set_t;     -- lookup: hits on the set as it stood at P0
    install: boolean;        -- fill: an enabled way was found
    victim: way_t;
    partner: tag_t;          -- fill: other way of the victim's SRAM word at P0
  end;

var
  sram: array[way_t] of tag_t;
  valid: way_set_t;
  enable: way_set_t;
  plru: array[node_t] of boolean;
  written: array[way_t] of tag_t;     -- last tag filled into each way

  s0: stage_t;                        -- between the P0 and P1 edges
  s1: stage_t;                        -- between the P1 and P2 edges
  s2: stage_t;                        -- late fill between the P2 and write edges

  command: command_t;
  command_kind: command_kind_t;
  command_mask: mask_t;

-- HELPERS

function enabled_in(mask: mask_t; w: way_t): boolean;
begin
  switch mask
  case ENABLE_ALL:
    return true;
  case ENABLE_LOWER:
    return w < WAY_COUNT / 2;
  case ENABLE_ODD:
    return w % 2 = 1;
  else
    return false;
  endswitch;
end;

function partner_of(w: way_t): way_t;
begin
  if w % 2 = 0 then
    return w + 1;
  end;
  return w - 1;
end;

function swept(tag: tag_t): boolean;
begin
  return tag != 0;
end;

function reads_sram(kind: kind_t): boolean;
begin
  return kind != OP_NONE;
end;

function count(ways: way_set_t): 0..WAY_COUNT;
var
  total: 0..WAY_COUNT;
begin
  total := 0;
  for w: way_t do
    if ways[w] then
      total := total + 1;
    end;
  end;
  return total;
end;

function subtree_enabled(node: 1..2 * WAY_COUNT - 1; ways: way_set_t): boolean;
var
  low: 1..2 * WAY_COUNT - 1;
  high: 1..2 * WAY_COUNT - 1;
begin
  low := node;
  high := node;
  while low < WAY_COUNT do
    low := 2 * low;
    high := 2 * high + 1;
  end;
  for w: way_t do
    if w + WAY_COUNT >= low & w + WAY_COUNT <= high & ways[w] then
      return true;
    end;
  end;
  return false;
end;

procedure touch(w: way_t);
var
  node: 1..2 * WAY_COUNT - 1;
begin
  node := w + WAY_COUNT;
  while node > 1 do
    plru[node / 2] := (node % 2 = 0);
    node := node / 2;
  end;
end;

-- P0 SNAPSHOT

function sample(kind: kind_t; key: tag_t): stage_t;
var
  stage: stage_t;
  candidates: way_set_t;
  found: boolean;
  node: 1..2 * WAY_COUNT - 1;
  next: 1..2 * WAY_COUNT - 1;
begin
  undefine stage;
  stage.kind := kind;
  if kind = OP_NONE then
    return stage;
  end;

  if kind = OP_LOOKUP then
    stage.key := key;
    for w: way_t do
      stage.match[w] := sram[w] = key;
      stage.qualified[w] := valid[w] & enable[w];
      stage.expected[w] := valid[w] & enable[w] & written[w] = key;
    end;
  end;

  if kind = OP_SWEEP then
    for w: way_t do
      stage.match[w] := swept(sram[w]);
    end;
  end;

  if kind = OP_FILL then
    stage.key := key;
    for w: way_t do
      candidates[w] := enable[w] | FAULT_UNMASKED_VICTIM;
    end;
    found := false;

    for w: way_t do
      if !found & valid[w] & enable[w] & sram[w] = key & !FAULT_NO_DUPLICATE then
        stage.victim := w;
        found := true;
      end;
    end;

    for w: way_t do
      if !found & !valid[w] & candidates[w] then
        stage.victim := w;
        found := true;
      end;
    end;

    if !found & subtree_enabled(1, candidates) then
      node := 1;
      while node < WAY_COUNT do
        if plru[node] then
          next := 2 * node + 1;
        else
          next := 2 * node;
        end;
        if !subtree_enabled(next, candidates) then
          if next % 2 = 0 then
            next := next + 1;
          else
            next := next - 1;
          end;
        end;
        node := next;
      end;
      stage.victim := node - WAY_COUNT;
      found := true;
    end;

    stage.install := found;
    if found then
      stage.partner := sram[partner_of(stage.victim)];
    end;
  end;
  return stage;
end;

-- ONE CLOCK EDGE

procedure write_fill(fill: stage_t);
begin
  if fill.install then
    if !enable[fill.victim] then
      error "fill into a disabled way";
    end;
    sram[fill.victim] := fill.key;
    sram[partner_of(fill.victim)] := fill.partner;
    written[fill.victim] := fill.key;
    valid[fill.victim] := true;
    touch(fill.victim);
  end;
end;

procedure clock(kind: kind_t; key: tag_t; configure: boolean);
var
  incoming: stage_t;
  retiring: stage_t;
  hits: way_set_t;
  hit_count: 0..WAY_COUNT;
  expected_count: 0..WAY_COUNT;
begin
  if (s1.kind = OP_FILL & !LATE_WRITE | s2.kind = OP_FILL) & reads_sram(kind) then
    error "SRAM written and read in the same slot";
  end;

  -- The new operation samples the state before this edge's updates, as the
  -- flops and the SRAM read do.
  incoming := sample(kind, key);

  -- late fill write
  if s2.kind = OP_FILL then
    write_fill(s2);
  end;
  undefine retiring;
  retiring.kind := OP_NONE;

  -- P2 of the oldest operation
  switch s1.kind
  case OP_LOOKUP:
    for w: way_t do
      if FAULT_SNAPSHOT_BYPASS then
        hits[w] := s1.match[w] & valid[w] & enable[w];
      else
        hits[w] := s1.match[w] & s1.qualified[w];
      end;
    end;
    hit_count := count(hits);
    expected_count := count(s1.expected);
    if (hit_count = 1) != (expected_count = 1) then
      error "lookup result differs from the set at its P0 edge";
    end;
    for w: way_t do
      if hit_count = 1 & hits[w] then
        if !s1.expected[w] then
          error "lookup result differs from the set at its P0 edge";
        end;
        touch(w);
      end;
      if hit_count > 1 & hits[w] then
        valid[w] := false;
      end;
    end;

  case OP_FILL:
    if LATE_WRITE then
      retiring := s1;
    else
      write_fill(s1);
    end;

  case OP_SWEEP:
    for w: way_t do
      if s1.match[w] then
        valid[w] := false;
      end;
    end;
    for w: way_t do
      if valid[w] & swept(sram[w]) then
        error "fill issued before the command survived its sweep";
      end;
    end;
    command := COMMAND_NONE;
    undefine command_kind;
  endswitch;

  -- way-enable load
  if configure then
    for w: way_t do
      enable[w] := enabled_in(command_mask, w);
      if !enable[w] & !FAULT_CONFIG_KEEPS_VALID then
        valid[w] := false;
      end;
    end;
    command := COMMAND_NONE;
    undefine command_kind;
    undefine command_mask;
  end;

  s2 := retiring;
  s1 := s0;
  s0 := incoming;
end;

-- SCOREBOARD

function write_slot(): boolean;
begin
  if LATE_WRITE then
    return s2.kind = OP_FILL;
  end;
  return s1.kind = OP_FILL;
end;

function fill_in_flight(): boolean;
begin
  return s0.kind = OP_FILL | s1.kind = OP_FILL | s2.kind = OP_FILL;
end;

rule "idle cycle"
  true
==>
begin
  clock(OP_NONE, 0, false);
end;

ruleset key: tag_t do

  rule "lookup presented"
    command != COMMAND_ISSUED & (!write_slot() | FAULT_WRITE_SLOT)
  ==>
  begin
    clock(OP_LOOKUP, key, false);
  end;

  rule "fill presented"
    command = COMMAND_NONE & !write_slot()
    & (!fill_in_flight() | (FAULT_TWO_FILLS & s0.kind = OP_FILL))
  ==>
  begin
    clock(OP_FILL, key, false);
  end;

endruleset;

rule "sweep presented"
  command = COMMAND_WAITING & command_kind = COMMAND_SWEEP & !write_slot()
  & (!fill_in_flight() | FAULT_SWEEP_EARLY)
==>
begin
  command := COMMAND_ISSUED;
  clock(OP_SWEEP, 0, false);
end;

rule "way enables presented"
  command = COMMAND_WAITING & command_kind = COMMAND_CONFIG
  & (!fill_in_flight() | FAULT_CONFIG_EARLY)
==>
begin
  clock(OP_NONE, 0, true);
end;

ruleset kind: command_kind_t; mask: mask_t do
  rule "command accepted"
    command = COMMAND_NONE & (kind = COMMAND_CONFIG | mask = ENABLE_ALL)
  ==>
  begin
    command := COMMAND_WAITING;
    command_kind := kind;
    if kind = COMMAND_CONFIG then
      command_mask := mask;
    end;
  end;
endruleset;

-- RESET

startstate
begin
  for w: way_t do
    sram[w] := 0;
    written[w] := 0;
    valid[w] := false;
    enable[w] := true;
  end;
  for n: node_t do
    plru[n] := false;
  end;
  undefine s0;
  s0.kind := OP_NONE;
  undefine s1;
  s1.kind := OP_NONE;
  undefine s2;
  s2.kind := OP_NONE;
  command := COMMAND_NONE;
  undefine command_kind;
  undefine command_mask;
end;

-- INVARIANTS

invariant "a valid way holds the tag last filled into it"
  forall w: way_t do
    valid[w] -> sram[w] = written[w]
  endforall;

invariant "no valid entry in a disabled way"
  forall w: way_t do
    valid[w] -> enable[w]
  endforall;

invariant "no tag held twice in the set"
  forall a: way_t do forall b: way_t do
    (a < b & valid[a] & valid[b]) -> sram[a] != sram[b]
  endforall endforall;
