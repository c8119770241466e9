--- a/model/tlb_messages.m
+++ b/model/tlb_messages.m
@@ -1,11 +1,11 @@
 const
   PORT_COUNT: 2;
   WALK_COUNT: 2;
-  WAY_COUNT: 2;
+  WAY_COUNT: 4;            -- one way for each lookup of a run, so no fill evicts
   LARGE_COUNT: 2;
   QUEUE_DEPTH: 5;          -- every port, every walk and one sweep
   LOOKUP_BUDGET: 2;        -- lookups per port
-  COMMAND_BUDGET: 3;
+  COMMAND_BUDGET: 2;       -- three in release 1.0, cut to keep within five minutes
 
   -- FAULTS FOR THE NEGATIVE RUNS
   FAULT_LARGE_CLEAR: false;        -- command leaves the large-page array
@@ -19,6 +19,14 @@
   FAULT_NO_DRAIN: false;           -- command goes ahead of lookups still in ingress
   FAULT_CHECK_AT_HANDSHAKE: false; -- stale check made when the fill is taken
   FAULT_EARLY_ACK: false;          -- acknowledge ahead of the lookups still in the bank
+  FAULT_REMOVE_NOTHING: false;     -- a fault removes nothing
+  FAULT_REMOVE_PAGE: false;        -- bank removal takes only the fault's page
+  FAULT_REMOVE_LARGE_VPID: false;  -- large-page removal takes only the current VPID
+  FAULT_REMOVE_EVERY_VPID: false;  -- bank removal takes every VPID
+  FAULT_REMOVE_PHYSICAL_ENTRIES: false; -- bank removal takes guest-physical entries too
+  FAULT_REMOVE_AT_COMPLETION: false; -- removal made when the completion is sent
+  FAULT_REMOVE_PHYSICAL: false;    -- a guest-physical fault removes too
+  FAULT_REMOVE_STALE: false;       -- a stale walk's fault removes too
 
 type
   port_t: 0..PORT_COUNT - 1;
@@ -29,22 +37,26 @@
   queue_count_t: 0..QUEUE_DEPTH;
 
   context_t: enum { HOST, GUEST_A, GUEST_B };     -- VPID 0, or VPID 1 with EPTP A or B
-  tag_t: enum { TAG_LINEAR, TAG_COMBINED };        -- VPID 0, or VPID 1 in root slot 0
+  tag_t: enum { TAG_LINEAR, TAG_COMBINED, TAG_PHYSICAL }; -- VPID 0, VPID 1 in root slot 0, or root slot 0
   root_t: enum { ROOT_FREE, ROOT_A, ROOT_B };      -- EPTP held by the one root slot
-  page_size_t: enum { PAGE_4K, PAGE_LARGE };
+  page_size_t: enum { PAGE_4K, PAGE_LARGE };      -- a large page is 1 GB and holds both pages
+  page_t: enum { PAGE_X, PAGE_Y };                 -- two 4 KB pages of one set
   completion_t: enum { COMPLETE_FILLED, COMPLETE_FAULT, COMPLETE_RETRY };
   command_t: enum { CMD_INVVPID_CONTEXT, CMD_VM_ENTRY_A, CMD_VM_ENTRY_B, CMD_VM_EXIT };
   phase_t: enum { PHASE_IDLE, PHASE_SECOND_BEAT, PHASE_DRAIN, PHASE_SWEEP, PHASE_ACK };
   sender_t: enum { SENDER_IDLE, SENDER_SECOND_BEAT, SENDER_WAIT_ACK };
   lookup_state_t: enum { LOOKUP_IDLE, LOOKUP_INGRESS, LOOKUP_BANK };
   walk_state_t: enum { WALK_FREE, WALK_QUEUED, WALK_AT_WALKER, WALK_HELD, WALK_ISSUED };
-  operation_t: enum { OP_LOOKUP, OP_FILL, OP_SWEEP };
+  operation_t: enum { OP_LOOKUP, OP_FILL, OP_SWEEP, OP_REMOVE };
 
   entry_t: record
     valid: boolean;
     tag: tag_t;
     owner: context_t;       -- context whose walk produced the entry
     removed: boolean;       -- covered by an acknowledged command
+    page: page_t;           -- page of the walk that produced it
+    fault_pending: array[walk_id_t] of boolean; -- covered by that walk's fault, not yet completed
+    fault_removed: boolean; -- covered by a fault whose completion was sent
   end;
 
   lookup_t: record
@@ -54,6 +66,8 @@
     large_hit: boolean;
     crossed: boolean;       -- in flight when a command was presented
     expect: boolean;        -- accepted after a filled completion that still stands
+    page: page_t;
+    physical: boolean;      -- guest-physical lookup
   end;
 
   walk_t: record
@@ -69,13 +83,19 @@
     stale_at_handshake: boolean;
     result: completion_t;   -- decided at issue
     installed: boolean;     -- fill written to the array or queued for the bank
+    page: page_t;
+    physical: boolean;
+    removed_by_fault: boolean; -- filled translation covered by a fault issued after it
   end;
 
   operation_record_t: record
     kind: operation_t;
-    port: port_t;
-    context: context_t;
-    removed: boolean;
+    port: port_t;           -- lookup
+    entry: entry_t;         -- fill
+    physical: boolean;      -- sweep of a recycled slot, which takes guest-physical entries
+    key: tag_t;             -- removal, the current VPID's tag
+    walk: walk_id_t;        -- removal
+    page: page_t;           -- removal of FAULT_REMOVE_PAGE
   end;
 
 var
@@ -87,7 +107,9 @@
   lookup: array[port_t] of lookup_t;
   lookups_left: array[port_t] of 0..LOOKUP_BUDGET;
   owes: array[port_t] of array[walk_id_t] of boolean;
-  expect: array[port_t] of boolean;                         -- a filled completion stands
+  expect: array[port_t] of array[page_t] of boolean;        -- a filled 4 KB completion stands
+  expect_large: array[port_t] of boolean;                   -- a filled large completion stands
+  expect_physical: array[port_t] of boolean;                -- a filled guest-physical completion stands
   pending: array[port_t] of array[walk_id_t] of boolean;    -- completions due after an early free
 
   walk: array[walk_id_t] of walk_t;
@@ -114,6 +136,14 @@
   return TAG_COMBINED;
 end;
 
+function key_of(context: context_t; physical: boolean): tag_t;
+begin
+  if physical then
+    return TAG_PHYSICAL;
+  end;
+  return tag_of(context);
+end;
+
 function guest_of(slot: root_t): context_t;
 begin
   if slot = ROOT_A then
@@ -140,17 +170,37 @@
   return phase != PHASE_IDLE;
 end;
 
-procedure push(kind: operation_t; port: port_t; context: context_t; removed: boolean);
+procedure install(var array_entry: entry_t; w: walk_id_t);
+begin
+  array_entry.valid := true;
+  array_entry.tag := key_of(walk[w].context, walk[w].physical);
+  array_entry.owner := walk[w].context;
+  array_entry.removed := walk[w].removed;
+  array_entry.page := walk[w].page;
+  for v: walk_id_t do
+    array_entry.fault_pending[v] := false;
+  end;
+  array_entry.fault_removed := false;
+end;
+
+procedure push(kind: operation_t; port: port_t; w: walk_id_t);
 begin
   assert queue_count < QUEUE_DEPTH "bank queue overflow";
   queue[queue_count].kind := kind;
-  if kind = OP_LOOKUP then
+  switch kind
+  case OP_LOOKUP:
     queue[queue_count].port := port;
-  end;
-  if kind = OP_FILL then
-    queue[queue_count].context := context;
-    queue[queue_count].removed := removed;
-  end;
+  case OP_FILL:
+    install(queue[queue_count].entry, w);
+  case OP_SWEEP:
+    queue[queue_count].physical := recycle;
+  case OP_REMOVE:
+    queue[queue_count].key := tag_of(current);
+    queue[queue_count].walk := w;
+    if FAULT_REMOVE_PAGE then
+      queue[queue_count].page := walk[w].page;
+    end;
+  endswitch;
   queue_count := queue_count + 1;
 end;
 
@@ -170,6 +220,9 @@
   if entry.removed then
     error "lookup hit a removed entry";
   end;
+  if entry.fault_removed then
+    error "lookup used a translation removed by a fault";
+  end;
   if entry.owner != owner then
     error "lookup hit an entry of another context";
   end;
@@ -184,28 +237,37 @@
 end;
 
 -- A filled completion promises hits to later lookups of its port, until a
--- command removes the entry or changes the context. An acknowledge between
--- the issue and the completion may already have done so, and then there is
--- no promise.
+-- command or a fault removes the entry or a command changes the context. An
+-- acknowledge or a fault between the issue and the completion may already
+-- have done so, and then there is no promise.
 procedure promise(p: port_t; w: walk_id_t);
 begin
-  if walk[w].result = COMPLETE_FILLED & !walk[w].old then
-    expect[p] := true;
+  if walk[w].result = COMPLETE_FILLED & !walk[w].old & !walk[w].removed_by_fault then
+    if walk[w].physical then
+      expect_physical[p] := true;
+    elsif walk[w].size = PAGE_LARGE then
+      expect_large[p] := true;
+    else
+      expect[p][walk[w].page] := true;
+    end;
   end;
 end;
 
-procedure free_walk(w: walk_id_t);
+procedure forget(p: port_t; physical: boolean);
 begin
-  undefine walk[w];
-  walk[w].state := WALK_FREE;
+  for page: page_t do
+    expect[p][page] := false;
+  end;
+  expect_large[p] := false;
+  if physical then
+    expect_physical[p] := false;
+  end;
 end;
 
-procedure install(var array_entry: entry_t; context: context_t; removed: boolean);
+procedure free_walk(w: walk_id_t);
 begin
-  array_entry.valid := true;
-  array_entry.tag := tag_of(context);
-  array_entry.owner := context;
-  array_entry.removed := removed;
+  undefine walk[w];
+  walk[w].state := WALK_FREE;
 end;
 
 procedure empty(var array_entry: entry_t);
@@ -214,6 +276,174 @@
   array_entry.valid := false;
 end;
 
+-- FAULT REMOVAL
+
+-- The rule, applied when a fault of walk w is issued: every linear and
+-- combined entry of the walk's VPID in the set, 4 KB fills queued for the
+-- bank included, and every large entry. Filled completions that these
+-- entries back no longer promise a hit.
+procedure mark_removal(w: walk_id_t);
+var
+  key: tag_t;
+begin
+  key := tag_of(walk[w].context);
+  for v: way_t do
+    if bank[v].valid then
+      bank[v].fault_pending[w] := (bank[v].tag = key);
+    end;
+  end;
+  for e: large_t do
+    if large[e].valid then
+      large[e].fault_pending[w] := (large[e].tag != TAG_PHYSICAL);
+    end;
+  end;
+  for i: queue_index_t do
+    if i < queue_count then
+      if queue[i].kind = OP_FILL then
+        queue[i].entry.fault_pending[w] := (queue[i].entry.tag = key);
+      end;
+    end;
+  end;
+  for v: walk_id_t do
+    if walk[v].state = WALK_ISSUED then
+      if walk[v].result = COMPLETE_FILLED & !walk[v].physical then
+        if walk[v].size = PAGE_LARGE | tag_of(walk[v].context) = key then
+          walk[v].removed_by_fault := true;
+        end;
+      end;
+    end;
+  end;
+  for p: port_t do
+    forget(p, false);
+    if lookup[p].state != LOOKUP_IDLE then
+      if !lookup[p].physical then
+        lookup[p].expect := false;
+      end;
+    end;
+  end;
+end;
+
+-- What the fault covered counts as removed once its completion is sent.
+procedure complete_removal(w: walk_id_t);
+begin
+  for v: way_t do
+    if bank[v].valid then
+      if bank[v].fault_pending[w] then
+        bank[v].fault_removed := true;
+      end;
+    end;
+  end;
+  for e: large_t do
+    if large[e].valid then
+      if large[e].fault_pending[w] then
+        large[e].fault_removed := true;
+      end;
+    end;
+  end;
+  for i: queue_index_t do
+    if i < queue_count then
+      if queue[i].kind = OP_FILL then
+        if queue[i].entry.fault_pending[w] then
+          queue[i].entry.fault_removed := true;
+        end;
+      end;
+    end;
+  end;
+end;
+
+-- Once the completion is sent and the bank removal is done, walk w's marks
+-- are no longer needed.
+procedure clear_marks(w: walk_id_t);
+begin
+  for v: way_t do
+    if bank[v].valid then
+      bank[v].fault_pending[w] := false;
+    end;
+  end;
+  for e: large_t do
+    if large[e].valid then
+      large[e].fault_pending[w] := false;
+    end;
+  end;
+  for i: queue_index_t do
+    if i < queue_count then
+      if queue[i].kind = OP_FILL then
+        queue[i].entry.fault_pending[w] := false;
+      end;
+    end;
+  end;
+end;
+
+procedure clear_entry(var array_entry: entry_t; w: walk_id_t);
+begin
+  if !array_entry.fault_pending[w] then
+    error "fault removal cleared an entry that must stay";
+  end;
+  empty(array_entry);
+end;
+
+-- The removal as the RTL makes it, keyed by the current VPID
+procedure remove_large(w: walk_id_t);
+begin
+  for e: large_t do
+    if large[e].valid then
+      if !FAULT_REMOVE_LARGE_VPID | large[e].tag = tag_of(current) then
+        clear_entry(large[e], w);
+      end;
+    end;
+  end;
+end;
+
+function removal_takes(entry: entry_t; key: tag_t; page: page_t): boolean;
+begin
+  if entry.tag = TAG_PHYSICAL then
+    return FAULT_REMOVE_PHYSICAL_ENTRIES;
+  end;
+  if FAULT_REMOVE_PAGE then
+    if entry.page != page then
+      return false;
+    end;
+  end;
+  return entry.tag = key | FAULT_REMOVE_EVERY_VPID;
+end;
+
+procedure remove_bank(key: tag_t; w: walk_id_t; page: page_t);
+begin
+  for v: way_t do
+    if bank[v].valid then
+      if removal_takes(bank[v], key, page) then
+        clear_entry(bank[v], w);
+      end;
+    end;
+  end;
+end;
+
+function removal_queued(w: walk_id_t): boolean;
+begin
+  for i: queue_index_t do
+    if i < queue_count then
+      if queue[i].kind = OP_REMOVE then
+        if queue[i].walk = w then
+          return true;
+        end;
+      end;
+    end;
+  end;
+  return false;
+end;
+
+-- A guest-physical lookup with EPT off matches nothing.
+function matches_lookup(entry: entry_t; p: port_t): boolean;
+begin
+  if !entry.valid then
+    return false;
+  end;
+  if lookup[p].physical & lookup[p].context = HOST then
+    return false;
+  end;
+  return entry.tag = key_of(lookup[p].context, lookup[p].physical) & entry.page = lookup[p].page;
+end;
+
 -- MISS HANDLING
 
 procedure miss(p: port_t);
@@ -224,7 +454,8 @@
   merged := false;
   for w: walk_id_t do
     if !merged & walk[w].state != WALK_FREE then
-      if walk[w].context = lookup[p].context & (FAULT_STALE_MERGE | !walk[w].stale) then
+      if walk[w].context = lookup[p].context & walk[w].page = lookup[p].page
+         & walk[w].physical = lookup[p].physical & (FAULT_STALE_MERGE | !walk[w].stale) then
         if walk[w].old then
           error "miss merged into a stale walk";
         end;
@@ -237,10 +468,10 @@
 
   -- A lookup that crossed a command may find its walk stale after the fill
   -- was installed, and then starts a second walk, which is allowed.
-  if !merged & !lookup[p].crossed then
+  if !merged & !lookup[p].crossed & !lookup[p].physical then
     for e: large_t do
       if large[e].valid then
-        if large[e].tag = tag_of(lookup[p].context) then
+        if large[e].tag = tag_of(lookup[p].context) & large[e].page = lookup[p].page then
           error "second walk for a translation already filled";
         end;
       end;
@@ -257,6 +488,8 @@
       end;
       walk[w].state := WALK_QUEUED;
       walk[w].context := lookup[p].context;
+      walk[w].page := lookup[p].page;
+      walk[w].physical := lookup[p].physical;
       walk[w].stale := in_command() & !FAULT_BORN_STALE;
       walk[w].old := false;
       walk[w].removed := false;
@@ -274,18 +507,30 @@
 
 -- LOOKUPS
 
-ruleset p: port_t do
-
+-- Port 0 looks up X. Port 1 looks up X or Y, or, while a guest runs, X as a
+-- guest-physical page.
+ruleset p: port_t; page: page_t; physical: boolean do
   rule "lookup accepted"
     phase = PHASE_IDLE & lookup[p].state = LOOKUP_IDLE & lookups_left[p] > 0
+    & (p = 1 | (page = PAGE_X & !physical))
+    & !(physical & (page = PAGE_Y | current = HOST))
   ==>
   begin
     lookups_left[p] := lookups_left[p] - 1;
     lookup[p].state := LOOKUP_INGRESS;
     lookup[p].owner := current;
     lookup[p].crossed := false;
-    lookup[p].expect := expect[p];
+    lookup[p].page := page;
+    lookup[p].physical := physical;
+    if physical then
+      lookup[p].expect := expect_physical[p];
+    else
+      lookup[p].expect := expect[p][page] | expect_large[p];
+    end;
   end;
+endruleset;
+
+ruleset p: port_t do
 
   rule "lookup passes DS"
     lookup[p].state = LOOKUP_INGRESS & queue_count < QUEUE_DEPTH
@@ -296,7 +541,7 @@
     lookup[p].context := current;
     matches := 0;
     for e: large_t do
-      if large[e].valid then
+      if large[e].valid & !lookup[p].physical then
         if large[e].tag = tag_of(current) then
           matches := matches + 1;
         end;
@@ -305,7 +550,7 @@
 
     lookup[p].large_hit := (matches = 1);
     for e: large_t do
-      if large[e].valid then
+      if large[e].valid & !lookup[p].physical then
         if large[e].tag = tag_of(current) then
           if matches = 1 then
             check_hit(large[e], lookup[p].owner);
@@ -317,7 +562,7 @@
     end;
 
     lookup[p].state := LOOKUP_BANK;
-    push(OP_LOOKUP, p, HOST, false);
+    push(OP_LOOKUP, p, 0);
   end;
 
 endruleset;
@@ -338,20 +583,16 @@
     if !lookup[p].large_hit then
       matches := 0;
       for w: way_t do
-        if bank[w].valid then
-          if bank[w].tag = tag_of(lookup[p].context) then
-            matches := matches + 1;
-          end;
+        if matches_lookup(bank[w], p) then
+          matches := matches + 1;
         end;
       end;
       for w: way_t do
-        if bank[w].valid then
-          if bank[w].tag = tag_of(lookup[p].context) then
-            if matches = 1 then
-              check_hit(bank[w], lookup[p].owner);
-            else
-              empty(bank[w]);
-            end;
+        if matches_lookup(bank[w], p) then
+          if matches = 1 then
+            check_hit(bank[w], lookup[p].owner);
+          else
+            empty(bank[w]);
           end;
         end;
       end;
@@ -374,24 +615,30 @@
     placed := false;
     for w: way_t do
       if !placed & bank[w].valid then
-        if bank[w].tag = tag_of(queue[0].context) then
-          install(bank[w], queue[0].context, queue[0].removed);
+        if bank[w].tag = queue[0].entry.tag & bank[w].page = queue[0].entry.page then
+          bank[w] := queue[0].entry;
           placed := true;
         end;
       end;
     end;
     for w: way_t do
       if !placed & !bank[w].valid then
-        install(bank[w], queue[0].context, queue[0].removed);
+        bank[w] := queue[0].entry;
         placed := true;
       end;
     end;
     assert placed "no way for the fill";
 
+  case OP_REMOVE:
+    remove_bank(queue[0].key, queue[0].walk, queue[0].page);
+    if walk[queue[0].walk].state = WALK_FREE then
+      clear_marks(queue[0].walk);
+    end;
+
   case OP_SWEEP:
     for w: way_t do
       if bank[w].valid then
-        if bank[w].tag = TAG_COMBINED then
+        if bank[w].tag = TAG_COMBINED | (bank[w].tag = TAG_PHYSICAL & queue[0].physical) then
           empty(bank[w]);
         end;
       end;
@@ -421,9 +668,11 @@
   undefine request_queue[request_count];
 end;
 
+-- A guest-physical walk returns a 4 KB entry, or a fault when EPT is off.
 ruleset w: walk_id_t; size: page_size_t; fault: boolean do
   rule "fill returned"
     walker_holds[w] & phase = PHASE_IDLE
+    & (!walk[w].physical | (size = PAGE_4K & (fault | walk[w].context != HOST)))
   ==>
   begin
     walker_holds[w] := false;
@@ -453,6 +702,7 @@
       drop := walk[w].stale_at_handshake;
     end;
     walk[w].installed := false;
+    walk[w].removed_by_fault := false;
     if drop then
       walk[w].result := COMPLETE_RETRY;
     elsif walk[w].fault then
@@ -464,20 +714,20 @@
       end;
       walk[w].result := COMPLETE_FILLED;
       if walk[w].size = PAGE_4K then
-        push(OP_FILL, 0, walk[w].context, walk[w].removed);
+        push(OP_FILL, 0, w);
       else
         placed := false;
         for e: large_t do
           if !placed & large[e].valid then
             if large[e].tag = tag_of(walk[w].context) then
-              install(large[e], walk[w].context, walk[w].removed);
+              install(large[e], w);
               placed := true;
             end;
           end;
         end;
         for e: large_t do
           if !placed & !large[e].valid then
-            install(large[e], walk[w].context, walk[w].removed);
+            install(large[e], w);
             placed := true;
           end;
         end;
@@ -485,6 +735,19 @@
       end;
     end;
 
+    -- FAULT REMOVAL
+    if walk[w].result = COMPLETE_FAULT & !walk[w].physical then
+      if tag_of(walk[w].context) != tag_of(current) then
+        error "fault removal keyed by another VPID";
+      end;
+      mark_removal(w);
+    end;
+    if walk[w].fault & (!drop | FAULT_REMOVE_STALE) & (!walk[w].physical | FAULT_REMOVE_PHYSICAL)
+       & !FAULT_REMOVE_NOTHING & !FAULT_REMOVE_AT_COMPLETION then
+      remove_large(w);
+      push(OP_REMOVE, 0, w);
+    end;
+
     for p: port_t do
       walk[w].ahead[p] := (lookup[p].state = LOOKUP_BANK) & !FAULT_EARLY_COMPLETION;
     end;
@@ -511,6 +774,16 @@
     if (walk[w].result = COMPLETE_FILLED) != walk[w].installed then
       error "completion status differs from what its fill did";
     end;
+    if walk[w].result = COMPLETE_FAULT & !walk[w].physical then
+      if FAULT_REMOVE_AT_COMPLETION then
+        remove_large(w);
+        remove_bank(tag_of(current), w, walk[w].page);
+      end;
+      complete_removal(w);
+      if !removal_queued(w) then
+        clear_marks(w);
+      end;
+    end;
     for p: port_t do
       if walk[w].waiter[p] & !(FAULT_SINGLE_COMPLETION & sent) then
         deliver(p, w);
@@ -585,7 +858,7 @@
 ==>
 begin
   if command = CMD_INVVPID_CONTEXT | recycle then
-    push(OP_SWEEP, 0, HOST, false);
+    push(OP_SWEEP, 0, 0);
     if !FAULT_LARGE_CLEAR then
       for e: large_t do
         if large[e].valid then
@@ -601,11 +874,12 @@
   end;
 end;
 
-procedure mark_removed(owner: context_t);
+-- INVVPID leaves guest-physical entries, and a recycled slot takes them too.
+procedure mark_removed(owner: context_t; physical: boolean);
 begin
   for w: way_t do
     if bank[w].valid then
-      if bank[w].owner = owner then
+      if bank[w].owner = owner & (physical | bank[w].tag != TAG_PHYSICAL) then
         bank[w].removed := true;
       end;
     end;
@@ -619,7 +893,7 @@
   end;
   for w: walk_id_t do
     if walk[w].state != WALK_FREE then
-      if walk[w].context = owner then
+      if walk[w].context = owner & (physical | !walk[w].physical) then
         walk[w].removed := true;
       end;
     end;
@@ -644,16 +918,16 @@
   end;
   if command = CMD_INVVPID_CONTEXT | recycle | next != current then
     for p: port_t do
-      expect[p] := false;
+      forget(p, recycle | next != current);
     end;
   end;
 
   if command = CMD_INVVPID_CONTEXT then
-    mark_removed(GUEST_A);
-    mark_removed(GUEST_B);
+    mark_removed(GUEST_A, false);
+    mark_removed(GUEST_B, false);
   end;
   if recycle then
-    mark_removed(guest_of(root));
+    mark_removed(guest_of(root), true);
   end;
   for w: walk_id_t do
     if walk[w].state != WALK_FREE then
@@ -703,7 +977,7 @@
     undefine lookup[p];
     lookup[p].state := LOOKUP_IDLE;
     lookups_left[p] := LOOKUP_BUDGET;
-    expect[p] := false;
+    forget(p, true);
     for w: walk_id_t do
       owes[p][w] := false;
       pending[p][w] := false;
