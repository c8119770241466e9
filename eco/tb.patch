diff -ruN a/tb/tlb_ref_model.sv b/tb/tlb_ref_model.sv
--- a/tb/tlb_ref_model.sv
+++ b/tb/tlb_ref_model.sv
@@ -19,19 +19,34 @@
     bit          bad;          // parity wrong, never matches
   } tlb_entry_t;
 
+  // A fault's removal waits in the queue of fills, so that it keeps its order against them.
   typedef struct {
     int          id;
+    bit          removal;      // a fault's removal, not a fill
     bit          in_large;
     int          set_index;
     logic [63:0] tag;
     logic [63:0] payload;
     longint      handshake;
-    longint      completion;   // first completion, -1 until it says filled
+    longint      completion;   // first completion, -1 until it says filled (or fault, for a removal)
     int          epoch;        // epoch at the handshake
     logic [15:0] way_en;       // way enables acknowledged at the handshake
     bit          plru_ambiguous;
+    logic [51:0] addr;         // removal: the walk's address
+    logic [15:0] vpid;         // removal: the walk's VPID
+    bit          victim_open;  // fill one or two slots behind a removal of its set, victim not known
   } tlb_pending_fill_t;
 
+  // An entry that a removal took out, which lookups granted before the removal reached it may still hit. It
+  // is kept as a possible hit, since whether such a lookup saw a fill that installed it is not always known.
+  typedef struct {
+    bit          in_large;
+    int          set_index;
+    tlb_entry_t  entry;
+    longint      issued;
+    int          epoch;
+  } tlb_removed_t;
+
   typedef struct {
     logic [3:0]  opcode;
     logic [15:0] vpid;
@@ -55,6 +70,13 @@
   localparam int RELATION_AMBIGUOUS = 1;
   localparam int RELATION_AFTER = 2;
 
+  // A fault issued in cycle X removes its entries for every lookup accepted from cycle X + 3. By grant, the
+  // large-page array misses on them from cycle X + 2 and the banks from X + 4.
+  localparam int REMOVAL_BOUND = 3;
+  localparam int REMOVAL_LARGE_GRANT = 2;
+  localparam int REMOVAL_BANK_GRANT = 4;
+  localparam int REMOVED_KEPT = 48;       // cycles in which an answer of an earlier grant can still come
+
   // ENTRY FIELDS
   function automatic bit parity_ok(logic [63:0] word);
     return word[63] == ^word[62:0];
@@ -144,6 +166,7 @@
     tlb_rule_t         unapplied[$];
     tlb_rule_t         applied[$];
     tlb_pending_fill_t pending[$];
+    tlb_removed_t      removed[$];
     logic [15:0]       way_en;           // as applied to the contents
     logic [15:0]       way_en_acked;     // as acknowledged
     bit                slot_used[ROOT_SLOTS];
@@ -181,6 +204,7 @@
       unapplied.delete();
       applied.delete();
       pending.delete();
+      removed.delete();
       way_en = all_ways();
       way_en_acked = all_ways();
       foreach (slot_used[i]) begin
@@ -273,6 +297,45 @@
       endcase
     endfunction
 
+    // FAULT REMOVAL
+    // Every linear and combined entry of the walk's VPID at the walk's set in every bank, and every linear
+    // and combined entry of the large-page array, whatever their VPID, PCID or slot.
+    function bit removal_clears(tlb_pending_fill_t r, logic [63:0] tag, bit is_large, int set_index);
+      if (!linear_kind(tag)) return 0;
+      if (is_large) return 1;
+      return set_index % SETS == r.set_index % SETS && tag[42:27] == r.vpid;
+    endfunction
+
+    // The removal reads the set in every bank, so it also clears the entries there with bad parity.
+    function void remove_now(tlb_pending_fill_t r, bit is_large, int set_index);
+      tlb_set_state s = structure(is_large, set_index);
+      for (int k = s.entries.size() - 1; k >= 0; k--) begin
+        tlb_removed_t gone;
+        if (s.entries[k].bad && !is_large) begin
+          s.entries.delete(k);
+          continue;
+        end
+        if (!removal_clears(r, s.entries[k].tag, is_large, set_index)) continue;
+        gone.in_large = is_large;
+        gone.set_index = set_index;
+        gone.entry = s.entries[k];
+        gone.entry.maybe = 1;
+        gone.issued = r.handshake + 1;
+        gone.epoch = r.epoch;
+        if (!s.entries[k].bad) removed.push_back(gone);
+        s.entries.delete(k);
+      end
+      s.settle();
+    endfunction
+
+    // The grant is seven cycles ahead of the aligned response.
+    function int removal_relation(longint issued, int removal_epoch, bit is_large, longint responded, int lookup_epoch);
+      longint granted = responded - 7;
+      if (removal_epoch > lookup_epoch) return RELATION_BEFORE;
+      if (granted >= issued + (is_large ? REMOVAL_LARGE_GRANT : REMOVAL_BANK_GRANT)) return RELATION_AFTER;
+      return RELATION_BEFORE;
+    endfunction
+
     // 0 cleared, 1 kept, 2 maybe cleared (a way-enable change)
     function int survives(tlb_pending_fill_t p);
       int verdict = 1;
@@ -452,7 +515,7 @@
       end
     endfunction
 
-    // A fill taken before a command but written into the model after it.
+    // A fill taken before a command but written into the model after it, or one whose victim is not known.
     function void install_late(tlb_set_state s, tlb_pending_fill_t p);
       int verdict = survives(p);
       tlb_entry_t e;
@@ -482,6 +545,37 @@
       p.epoch = epoch();
       p.way_en = way_en_acked;
       p.plru_ambiguous = 0;
+      p.removal = 0;
+      p.addr = '0;
+      p.vpid = '0;
+      p.victim_open = 0;
+
+      // a 4 KB fill taken within three cycles of a fault is issued one or two slots behind its removal
+      foreach (pending[k])
+        if (pending[k].removal && now <= pending[k].handshake + 3 && !is_large && same_structure(pending[k], 0, set_index))
+          p.victim_open = 1;
+      pending.push_back(p);
+      return p.id;
+    endfunction
+
+    // A fault of a linear walk, taken in cycle now and so issued in cycle now + 1. It waits for its
+    // completion, which says whether the walk was stale.
+    function int fault_taken(logic [51:0] addr, logic [15:0] vpid, longint now);
+      tlb_pending_fill_t p;
+      p.id = next_fill_id++;
+      p.removal = 1;
+      p.in_large = 0;
+      p.set_index = set_index_of(addr);
+      p.tag = '0;
+      p.payload = '0;
+      p.handshake = now;
+      p.completion = -1;
+      p.epoch = epoch();
+      p.way_en = way_en_acked;
+      p.plru_ambiguous = 0;
+      p.addr = addr;
+      p.vpid = vpid;
+      p.victim_open = 0;
       pending.push_back(p);
       return p.id;
     endfunction
@@ -500,20 +594,42 @@
       return is_large ? large_array : banks[set_index];
     endfunction
 
+    // A removal acts on its set in every bank and on the large-page array.
     function bit same_structure(tlb_pending_fill_t p, bit is_large, int set_index);
+      if (p.removal) return is_large || p.set_index % SETS == set_index % SETS;
       return p.in_large == is_large && (is_large || p.set_index == set_index);
     endfunction
 
+    function bit blocked_by(tlb_pending_fill_t earlier, tlb_pending_fill_t p);
+      if (p.removal && earlier.removal) return 1;
+      if (p.removal) return same_structure(p, earlier.in_large, earlier.set_index);
+      return same_structure(earlier, p.in_large, p.set_index);
+    endfunction
+
     // Commits fills that every later lookup sees, keeping the order of fills to one structure.
     function void commit_due(longint now);
       int k = 0;
+      for (int j = removed.size() - 1; j >= 0; j--)
+        if (now > removed[j].issued + REMOVAL_BOUND + REMOVED_KEPT) removed.delete(j);
       while (k < pending.size()) begin
         tlb_pending_fill_t p = pending[k];
         int ahead = p.epoch - epoch_base;
         bit blocked = 0;
-        for (int j = 0; j < k; j++) if (same_structure(pending[j], p.in_large, p.set_index)) blocked = 1;
+        for (int j = 0; j < k; j++) if (blocked_by(pending[j], p)) blocked = 1;
+
+        // a removal is committed once its completion says fault, behind the fills taken before it
+        if (p.removal) begin
+          if (!blocked && p.completion >= 0 && applied.size() >= ahead) begin
+            for (int b = 0; b < BANKS; b++) remove_now(p, 0, b * SETS + p.set_index % SETS);
+            remove_now(p, 1, 0);
+            pending.delete(k);
+          end else begin
+            k++;
+          end
+          continue;
+        end
         if (!blocked && p.completion >= 0 && now >= p.completion + 10 && applied.size() >= ahead) begin
-          if (applied.size() > ahead) install_late(structure(p.in_large, p.set_index), p);
+          if (applied.size() > ahead || p.victim_open) install_late(structure(p.in_large, p.set_index), p);
           else install(structure(p.in_large, p.set_index), p.tag, p.payload, p.in_large, p.plru_ambiguous);
           structure(p.in_large, p.set_index).settle();
           pending.delete(k);
@@ -523,7 +639,8 @@
       end
     endfunction
 
-    function int relation(tlb_pending_fill_t p, longint accepted, longint responded, int lookup_epoch);
+    function int relation(tlb_pending_fill_t p, longint accepted, longint responded, int lookup_epoch, bit is_large);
+      if (p.removal) return removal_relation(p.handshake + 1, p.epoch, is_large, responded, lookup_epoch);
       if (p.epoch > lookup_epoch || responded <= p.handshake + 3) return RELATION_BEFORE;
       if (p.completion >= 0 && (accepted >= p.completion + 1 || responded >= p.completion + 10)) return RELATION_AFTER;
       return RELATION_AMBIGUOUS;
@@ -549,15 +666,30 @@
         int verdict;
         tlb_entry_t e;
         if (!same_structure(p, is_large, set_index)) continue;
-        rel = relation(p, accepted, responded, lookup_epoch);
+        rel = relation(p, accepted, responded, lookup_epoch, is_large);
         if (rel == RELATION_BEFORE) continue;
 
+        // a removal takes out what it covers
+        if (p.removal) begin
+          bit covered = 0;
+          for (int k = work.size() - 1; k >= 0; k--) begin
+            if (work[k].bad || !removal_clears(p, work[k].tag, is_large, set_index)) continue;
+            covered = 1;
+            work.delete(k);
+          end
+          if (covered) begin
+            ambiguous = 1;
+            seen++;
+          end
+          continue;
+        end
+
         // A 4 KB fill taken with no way enabled installs nothing, as install_late() has it, even when a
         // command since then leaves its victim unknown.
         if (!p.in_large && p.way_en == 0) continue;
         ambiguous = 1;
         victim = predict_victim(s, p.tag, is_large, p.plru_ambiguous);
-        if (p.epoch - epoch_base != applied.size() || seen > 0) victim = VICTIM_UNKNOWN;
+        if (p.epoch - epoch_base != applied.size() || seen > 0 || p.victim_open) victim = VICTIM_UNKNOWN;
         seen++;
         verdict = survives(p);
         for (int k = work.size() - 1; k >= 0; k--) begin
@@ -580,6 +712,13 @@
         if (entry_matches(e, is_large, addr, req_type, c)) pending_match = 1;
         work.push_back(e);
       end
+      foreach (removed[k]) begin
+        if (removed[k].in_large != is_large || (!is_large && removed[k].set_index != set_index)) continue;
+        if (removal_relation(removed[k].issued, removed[k].epoch, is_large, responded, lookup_epoch) != RELATION_BEFORE)
+          continue;
+        ambiguous = 1;
+        work.push_back(removed[k].entry);
+      end
       foreach (work[k]) begin
         if (!entry_matches(work[k], is_large, addr, req_type, c)) continue;
         if (work[k].maybe) possible.push_back(work[k]);
@@ -668,7 +807,7 @@
       if (!missed_here) begin
         foreach (pending[i]) begin
           if (same_structure(pending[i], is_large, set_index) &&
-              relation(pending[i], accepted, responded, lookup_epoch) != RELATION_BEFORE)
+              relation(pending[i], accepted, responded, lookup_epoch, is_large) != RELATION_BEFORE)
             pending[i].plru_ambiguous = 1;
         end
       end
diff -ruN a/tb/tlb_tb.sv b/tb/tlb_tb.sv
--- a/tb/tlb_tb.sv
+++ b/tb/tlb_tb.sv
@@ -169,6 +169,14 @@
     int           walk;
   } tlb_action_t;
 
+  typedef struct {
+    int           port;
+    longint       accepted;
+    longint       responded;
+    logic [51:0]  addr;
+    logic [1:0]   status;
+  } tlb_answer_t;
+
   tlb_random         random;
   tlb_page_table     pages;
   tlb_walker_agent   walker;
@@ -192,6 +200,8 @@
   tlb_action_t  actions[$];
   tlb_action_t  at_release[$];     // lookups presented in the cycle reset ends
   int           release_accept_due[3];
+  bit           recording;         // answers are kept for a directed check
+  tlb_answer_t  answers[$];
 
   int           traffic;
   int           traffic_percent;
@@ -265,6 +275,9 @@
       if (trace) $display("%0d %s rsp tag %0d status %0d walk %0d frame %h size %0d", cycle, port_name(p), rsp_tag[p],
                           rsp_status[p], rsp_walk[p], rsp_frame[p], rsp_size[p]);
       sb.response(p, rsp_tag[p], rsp_status[p], rsp_walk[p], response_result(p));
+      if (recording)
+        answers.push_back('{port: p, accepted: sb.answered[p].accepted, responded: cycle, addr: sb.answered[p].addr,
+                            status: rsp_status[p]});
       drivers[p].responded(rsp_tag[p]);
       responded_at[p] = cycle;
     end else if (rsp_valid[p] !== 1'b0) begin
@@ -757,6 +770,7 @@
     release_edge = 0;
     readies_due = 0;
     fill_taken_now = 0;
+    recording = 0;
     actions.delete();
     at_release.delete();
     traffic = TRAFFIC_NONE;
diff -ruN a/tb/tlb_tb_scoreboard.sv b/tb/tlb_tb_scoreboard.sv
--- a/tb/tlb_tb_scoreboard.sv
+++ b/tb/tlb_tb_scoreboard.sv
@@ -108,6 +108,9 @@
     longint              port_last_seen[3];
     longint              bank_last_response[BANKS];
     longint              last_fill_handshake;
+    longint              last_entry_handshake;   // fills with status entry, which may take a bank slot
+    longint              removal_takes[$];       // cycles in which a fault's removal takes every bank
+    tlb_lookup_t         answered[3];            // the lookup of each port's last response
     tlb_busy_check_t     busy_checks[$];
     int                  in_use_history[64];
 
@@ -132,6 +135,7 @@
     int                  walk_fill_epoch[WALKS];
     int                  walk_fill_presented[WALKS];
     int                  walk_fill_id[WALKS];
+    int                  walk_fault_id[WALKS];
     bit                  walk_fill_modelled[WALKS];
     bit                  walk_completion_seen[WALKS];
     longint              walk_completion_time[WALKS];
@@ -216,6 +220,7 @@
       walk_fill_epoch[w] = 0;
       walk_fill_presented[w] = 0;
       walk_fill_id[w] = -1;
+      walk_fault_id[w] = -1;
       walk_fill_modelled[w] = 0;
       walk_completion_seen[w] = 0;
       walk_completion_time[w] = 0;
@@ -230,6 +235,8 @@
       foreach (port_last_seen[p]) port_last_seen[p] = -100;
       foreach (bank_last_response[b]) bank_last_response[b] = -100;
       last_fill_handshake = -100;
+      last_entry_handshake = -100;
+      removal_takes.delete();
       busy_checks.delete();
       foreach (in_use_history[k]) in_use_history[k] = 0;
       for (int w = 0; w < WALKS; w++) clear_walk(w);
@@ -384,8 +391,9 @@
       latency = int'(now - l.accepted);
       expected = LATENCY + return_delay(port);
       bank = int'(l.addr[14:12]);
-      excused = last_fill_handshake >= l.accepted - 20 || bank_last_response[bank] >= l.accepted + LATENCY ||
-                port_last_response[port] >= l.accepted + LATENCY;
+      answered[port] = l;
+      excused = last_entry_handshake >= l.accepted - 20 || bank_last_response[bank] >= l.accepted + LATENCY ||
+                port_last_response[port] >= l.accepted + LATENCY || removal_delays(l.accepted, aligned);
       if (latency > max_latency) max_latency = latency;
       if (latency < expected || latency > MAX_LATENCY + return_delay(port))
         fail($sformatf("latency %0d for the %s", latency, where));
@@ -489,6 +497,13 @@
       endcase
     endfunction
 
+    // A fault's removal takes every bank in the cycle after the fault is issued, which delays a lookup whose
+    // grant would have fallen in that cycle. The grant is seven cycles ahead of the aligned response.
+    function bit removal_delays(longint accepted, longint aligned);
+      foreach (removal_takes[k]) if (removal_takes[k] >= accepted + 1 && removal_takes[k] <= aligned - 7) return 1;
+      return 0;
+    endfunction
+
     // WALKER
     function void request_ready_seen();
       request_ready_cycles++;
@@ -529,6 +544,7 @@
 
     function void fill_taken(int w, logic [1:0] status, logic [1:0] size, logic [127:0] data);
       last_fill_handshake = now;
+      if (status == FILL_ENTRY) last_entry_handshake = now;
       fills_taken++;
       if (walk_state[w] == WALK_FREE || walk_filled[w]) return;
       walk_filled[w] = 1;
@@ -542,9 +558,21 @@
       if (status == FILL_ENTRY) begin
         walk_fill_id[w] = model.fill_taken(size != SIZE_4K, set_index_of(walk_addr[w]), data[127:64], data[63:0], now);
         walk_fill_modelled[w] = 1;
+      end else if (walk_type[w] == REQ_LINEAR && !fault_stale(w)) begin
+        tlb_context_t c = walk_requested[w] ? walk_request_context[w] : model.context_of_epoch[walk_epoch[w]];
+        walk_fault_id[w] = model.fault_taken(walk_addr[w], c.vpid, now);
+        removal_takes.push_back(now + 2);
+        while (removal_takes[0] < now - MAX_LATENCY - 8) void'(removal_takes.pop_front());
       end
     endfunction
 
+    // A walk allocated before the acknowledge of a command taken since then is stale for certain. Other
+    // faults wait for their completion to say whether they remove anything.
+    function bit fault_stale(int w);
+      return walk_state[w] == WALK_ACTIVE && walk_epoch[w] < model.epoch() &&
+             (!epoch_start.exists(walk_epoch[w] + 1) || walk_first_seen[w] < epoch_start[walk_epoch[w] + 1]);
+    endfunction
+
     function void completion(int port, int w, logic [1:0] status, tlb_result_t result);
       longint aligned = now - return_delay(port);
       bit definitely_stale;
@@ -570,7 +598,8 @@
         allowed = definitely_stale ? status == CPL_RETRY : maybe_stale ? (status == CPL_FILLED || status == CPL_RETRY)
                                                                         : status == CPL_FILLED;
       else
-        allowed = maybe_stale ? (status == CPL_FAULT || status == CPL_RETRY) : status == CPL_FAULT;
+        allowed = definitely_stale ? status == CPL_RETRY : maybe_stale ? (status == CPL_FAULT || status == CPL_RETRY)
+                                                                        : status == CPL_FAULT;
       if (!allowed)
         fail($sformatf("%s status %0d, fill status %0d, walk epoch %0d, epoch at fill %0d, commands since fill %0d", where,
                        status, walk_fill_status[w], walk_epoch[w], walk_fill_epoch[w],
@@ -593,6 +622,7 @@
         walk_completion_status[w] = status;
         walk_completion_result[w] = result;
         if (walk_fill_modelled[w]) model.fill_completed(walk_fill_id[w], status == CPL_FILLED, now);
+        if (walk_fault_id[w] >= 0) model.fill_completed(walk_fault_id[w], status == CPL_FAULT, now);
       end
       walk_completed[w][port] = 1'b1;
       if (walk_completed[w] == walk_waiting[w]) begin
diff -ruN a/tb/tlb_tb_tests.sv b/tb/tlb_tb_tests.sv
--- a/tb/tlb_tb_tests.sv
+++ b/tb/tlb_tb_tests.sv
@@ -816,6 +816,541 @@
     command(command_pcid(CMD_VM_EXIT, 12'd0));
   endtask
 
+  // FAULT REMOVAL
+  localparam int WINDOW_BEFORE = 8;
+  localparam int WINDOW_AFTER = 13;
+  localparam logic [15:0] FAULT_VPID = 16'hC35A;
+  localparam logic [15:0] OTHER_VPID = 16'hC35B;
+  localparam logic [15:0] INVERSE_VPID = 16'h3CA5;    // every bit of the removal's VPID at both values
+  localparam logic [15:0] SMALL_VPID = 16'h0005;      // equal to bits 51:48 of guest-physical addresses below
+
+  bit bank_taken[longint];     // cycle * BANKS + bank, for the directed grant checks
+
+  function automatic void take_bank(longint at, int bank);
+    bank_taken[at * BANKS + bank] = 1;
+  endfunction
+
+  function automatic void take_every_bank(longint at);
+    for (int b = 0; b < BANKS; b++) take_bank(at, b);
+  endfunction
+
+  function automatic void map_page(logic [51:0] addr, logic req_type, tlb_translation_t t);
+    pages.set_override(req_type, sb.model.current_context(), addr, t);
+  endfunction
+
+  function automatic logic [26:0] upper(logic [17:0] region, logic [8:0] page);
+    return {region, page};
+  endfunction
+
+  task automatic held_walk_of(logic [51:0] page, logic req_type, bit [2:0] ports, output int walk);
+    walker.hold = 1;
+    for (int p = 0; p < 3; p++) if (ports[p]) lookup(p, page, req_type, EXPECT_MISS);
+    wait_lookups();
+    walk_for(page, req_type, walk);
+    if (walk >= 0) for (int p = 0; p < 3; p++) completed_at[p][walk] = -1;
+  endtask
+
+  // Puts pages into the block by a miss each, then checks that they hit.
+  task automatic install(logic [51:0] addrs[$], logic req_type = REQ_LINEAR);
+    foreach (addrs[k]) lookup(k % 3, addrs[k], req_type, EXPECT_MISS);
+    wait_settled();
+    foreach (addrs[k]) lookup((k + 1) % 3, addrs[k] | 52'h0AB0, req_type, EXPECT_HIT);
+    wait_settled();
+  endtask
+
+  task automatic expect_all(logic [51:0] addrs[$], int expect_result);
+    foreach (addrs[k]) lookup(k % 3, addrs[k] | 52'h0CD0, REQ_LINEAR, expect_result);
+    wait_settled();
+  endtask
+
+  // Lookups on the three ports in every cycle from X - 8 to X + 13 around a fault issued in cycle X, with
+  // their answers recorded. Each port keeps to one bank, so the ports never meet.
+  task automatic fault_window(longint issued, logic [51:0] targets[3], logic types[3]);
+    answers.delete();
+    recording = 1;
+    for (longint t = issued - WINDOW_BEFORE; t <= issued + WINDOW_AFTER; t++)
+      for (int p = 0; p < 3; p++) lookup_at(t - 1, p, targets[p] | 52'((t * 24 + p * 8) % 4096), types[p]);
+    while (cycle < issued + WINDOW_AFTER + 20) tick();
+    recording = 0;
+  endtask
+
+  // A lookup is granted in the first cycle after its acceptance in which no earlier lookup of its port
+  // waits and its bank is not taken, and is answered seven cycles later, eight at if.
+  function automatic void check_grants(string what);
+    longint granted[3] = '{-100, -100, -100};
+    int count[3] = '{0, 0, 0};
+    foreach (answers[k]) begin
+      tlb_answer_t a = answers[k];
+      int bank = int'(a.addr[14:12]);
+      longint grant = a.accepted + 1;
+      longint due;
+      if (grant <= granted[a.port]) grant = granted[a.port] + 1;
+      while (bank_taken.exists(grant * BANKS + bank)) grant++;
+      granted[a.port] = grant;
+      due = grant + LATENCY - 1 + return_delay(a.port);
+      count[a.port]++;
+      if (a.responded != due)
+        sb.fail($sformatf("%s: %s_rsp in cycle %0d for the lookup accepted in cycle %0d (addr %h), expected in cycle %0d",
+                          what, port_name(a.port), a.responded, a.accepted, a.addr, due));
+    end
+    for (int p = 0; p < 3; p++)
+      expect_true(count[p] >= WINDOW_BEFORE + WINDOW_AFTER, $sformatf("%s: only %0d %s lookups answered", what, count[p],
+                                                                       port_name(p)));
+  endfunction
+
+  // A removed entry still hits for lookups granted before the removal reaches it, from cycle X + 2 in the
+  // large-page array and X + 4 in the banks, when it was there before, and misses for every later grant.
+  // Kept entries hit throughout.
+  function automatic void check_outcomes(string what, int port, longint issued, bit removed, bit in_large,
+                                         bit there_before = 1);
+    longint bound = issued + (in_large ? REMOVAL_LARGE_GRANT : REMOVAL_BANK_GRANT);
+    longint last_hit = -1000;
+    longint first_miss = -1000;
+    foreach (answers[k]) begin
+      tlb_answer_t a = answers[k];
+      longint granted = a.responded - return_delay(port) - (LATENCY - 1);
+      bit hit = a.status == RSP_HIT;
+      if (a.port != port) continue;
+      if (hit) last_hit = granted;
+      else if (first_miss == -1000) first_miss = granted;
+      if (!hit && (!removed || (there_before && granted < bound)))
+        sb.fail($sformatf("%s: %s miss for the lookup granted in cycle %s (addr %h)", what, port_name(port),
+                          relative("X", granted - issued), a.addr));
+      if (hit && removed && granted >= bound)
+        sb.fail($sformatf("%s: %s hit for the lookup granted in cycle %s (addr %h), after the removal", what,
+                          port_name(port), relative("X", granted - issued), a.addr));
+    end
+    if (removed)
+      $display("%s: %s hits when granted up to cycle %s, first miss granted in cycle %s", what, port_name(port),
+               relative("X", last_hit - issued), relative("X", first_miss - issued));
+  endfunction
+
+  // Lookups accepted after the completion of a fill issued after the fault see the fill.
+  function automatic void check_installed(string what, int port, longint fill_issued);
+    foreach (answers[k])
+      if (answers[k].port == port && answers[k].accepted > fill_issued + 9 && answers[k].status != RSP_HIT)
+        sb.fail($sformatf("%s: %s miss for the lookup accepted in cycle %0d (addr %h), after the fill completed", what,
+                          port_name(port), answers[k].accepted, answers[k].addr));
+  endfunction
+
+  // A 2 MB entry of the faulting page's region, installed by another walk while the faulting walk is
+  // outstanding, with its fill issued 18 cycles or 2 cycles before the fault. A fill issued 2 cycles after
+  // the fault stays. The last round installs a 1 GB entry instead, looked up in other 2 MB pages.
+  task automatic faults_behind_large_fill();
+    for (int round = 0; round < 4; round++) begin
+      bit one_gig = round == 3;
+      logic [1:0] size = one_gig ? SIZE_1G : SIZE_2M;
+      logic [17:0] region = 18'h01F01 + 18'(round);
+      logic [8:0] other = one_gig ? 9'h1A0 : 9'h011;
+      logic [51:0] faulting = address(3, 17, upper(region, 9'h011));
+      logic [51:0] filling = address(5, 9, upper(region, other));
+      logic [51:0] targets[3];
+      logic types[3] = '{REQ_LINEAR, REQ_LINEAR, REQ_LINEAR};
+      logic [39:0] frame = one_gig ? 40'h0_4A00_0000 : 40'h0_0A1A_0000 + 40'(round * 40'h200);
+      int fill_walk;
+      int fault_walk;
+      longint issued;
+      longint fill_issued;
+      string what;
+      targets[0] = address(3, 40, upper(region, other));
+      targets[1] = address(5, 41, upper(region, one_gig ? other + 9'd1 : other));
+      targets[2] = address(7, 42, upper(region, one_gig ? other + 9'd2 : other));
+      map_page(faulting, REQ_LINEAR, translation(SIZE_4K, 40'd0, 0, 0, 1));
+      map_page(filling, REQ_LINEAR, translation(size, frame));
+      held_walk(filling, 3'b010, fill_walk);
+      held_walk(faulting, 3'b001, fault_walk);
+      issued = cycle + 30;
+      fill_issued = round == 1 ? issued - 2 : round == 2 ? issued + 2 : issued - 18;
+      what = $sformatf("fault behind a %0s fill issued in cycle %s", one_gig ? "1 GB" : "2 MB",
+                       relative("X", fill_issued - issued));
+      if (round == 2) what = $sformatf("fault ahead of a 2 MB fill issued in cycle %s", relative("X", fill_issued - issued));
+      release_at(fill_issued - 2, fill_walk);
+      release_at(issued - 2, fault_walk);
+      bank_taken.delete();
+      take_every_bank(issued + 1);
+      fault_window(issued, targets, types);
+      expect_cycle("large fill taken", fill_at[fill_walk], fill_issued - 1);
+      expect_cycle("fault taken", fill_at[fault_walk], issued - 1);
+      expect_completion(what, fault_walk, 0, issued + 9, CPL_FAULT);
+      expect_completion(what, fill_walk, 1, fill_issued + 9, CPL_FILLED);
+      check_grants(what);
+      for (int p = 0; p < 3; p++)
+        if (round != 2) check_outcomes(what, p, issued, 1, 1, round != 1);
+        else check_installed(what, p, fill_issued);
+
+      // the region is mapped again, and its next walk installs the new frame
+      foreach (targets[p]) map_page(targets[p], REQ_LINEAR, translation(size, frame + 40'h0_0100_0000));
+      map_page(faulting, REQ_LINEAR, translation(size, frame + 40'h0_0100_0000));
+      walker.release_all();
+      walker.hold = 0;
+      wait_settled();
+      for (int p = 0; p < 3; p++) lookup(p, address(p, 50 + p, upper(region, other)), REQ_LINEAR, EXPECT_HIT);
+      lookup(0, faulting | 52'h300, REQ_LINEAR, EXPECT_HIT);
+      wait_settled();
+    end
+  endtask
+
+  // The page's own 4 KB entry, installed by an earlier walk under another PCID, goes with every linear
+  // entry of the VPID at the page's set in every bank, global and splintered ones included, and with every
+  // large-page entry. Entries of other sets, and entries of the set under a VPID one bit away, stay.
+  task automatic faults_earlier_walk();
+    logic [17:0] region = 18'h01F05;
+    logic [51:0] faulting = address(2, 21, upper(region, 9'h033));
+    logic [51:0] splintered = address(2, 21, upper(region, 9'h0A7));
+    logic [51:0] same_set = address(4, 21, upper(region, 9'h0A7));
+    logic [51:0] other_set = address(6, 22, upper(region, 9'h0A7));
+    logic [51:0] same_bank = address(2, 22, upper(18'h01F06, 9'h033));
+    logic [51:0] region_page = address(6, 23, upper(region, 9'h0C3));
+    logic [51:0] other_vpid_splintered = address(2, 21, upper(region, 9'h0A8));
+    logic [51:0] other_vpid_region = address(0, 3, upper(18'h01F06, 9'h010));
+    logic [51:0] every_bank[$];
+    logic [51:0] targets[3];
+    logic types[3] = '{REQ_LINEAR, REQ_LINEAR, REQ_LINEAR};
+    string what = "fault of a 4 KB page under another PCID";
+    int fault_walk;
+    longint issued;
+    targets[0] = splintered;
+    targets[1] = same_set;
+    targets[2] = other_set;
+    for (int b = 0; b < BANKS; b++) if (b != 2 && b != 4) every_bank.push_back(address(b, 21, upper(region, 9'h0D0 + 9'(b))));
+
+    vm_entry(OTHER_VPID, 12'd5, 1'b0, 40'd0);
+    map_page(faulting, REQ_LINEAR, translation(SIZE_4K, 40'h0_0B20_0001));
+    map_page(other_vpid_splintered, REQ_LINEAR, translation(SIZE_4K, 40'h0_0B31_00A8, 0, 1));
+    map_page(other_vpid_region, REQ_LINEAR, translation(SIZE_2M, 40'h0_0B30_0000));
+    install('{faulting, other_vpid_splintered, other_vpid_region});
+    vm_entry(FAULT_VPID, 12'd6, 1'b0, 40'd0);
+    map_page(faulting, REQ_LINEAR, translation(SIZE_4K, 40'h0_0B20_0002));
+    map_page(splintered, REQ_LINEAR, translation(SIZE_4K, 40'h0_0B21_00A7, 1, 1));
+    map_page(same_set, REQ_LINEAR, translation(SIZE_4K, 40'h0_0B21_20A7, 1));
+    map_page(other_set, REQ_LINEAR, translation(SIZE_4K, 40'h0_0B21_30A7, 1));
+    map_page(same_bank, REQ_LINEAR, translation(SIZE_4K, 40'h0_0B22_0033, 1));
+    map_page(region_page, REQ_LINEAR, translation(SIZE_2M, 40'h0_0B40_0000, 1));
+    foreach (every_bank[k]) map_page(every_bank[k], REQ_LINEAR, translation(SIZE_4K, 40'h0_0B23_0000 + 40'(k), 1));
+    install('{faulting, splintered, same_set, other_set, same_bank, region_page});
+    install(every_bank);
+
+    command(command_pcid(CMD_PCID_SWITCH, 12'd7));
+    map_page(faulting, REQ_LINEAR, translation(SIZE_4K, 40'd0, 0, 0, 1));
+    held_walk(faulting, 3'b100, fault_walk);
+    issued = cycle + 16;
+    release_at(issued - 2, fault_walk);
+    bank_taken.delete();
+    take_every_bank(issued + 1);
+    fault_window(issued, targets, types);
+    expect_cycle("fault taken", fill_at[fault_walk], issued - 1);
+    expect_completion(what, fault_walk, 2, issued + 10, CPL_FAULT);
+    check_grants(what);
+    check_outcomes(what, 0, issued, 1, 0);
+    check_outcomes(what, 1, issued, 1, 0);
+    check_outcomes(what, 2, issued, 0, 0);
+    walker.release_all();
+    walker.hold = 0;
+    wait_settled();
+
+    expect_all('{same_bank, other_set}, EXPECT_HIT);
+    every_bank.push_back(region_page);
+    expect_all(every_bank, EXPECT_MISS);
+    command(command_pcid(CMD_PCID_SWITCH, 12'd6));
+    settle_one(1, faulting, REQ_LINEAR, EXPECT_MISS);
+    vm_entry(OTHER_VPID, 12'd5, 1'b0, 40'd0);
+    expect_all('{faulting, other_vpid_splintered}, EXPECT_HIT);
+    expect_all('{other_vpid_region}, EXPECT_MISS);
+  endtask
+
+  // With EPT on and a VPID equal to bits 51:48 of the guest-physical addresses, so that stored tags agree
+  // in every field but the type. A guest-physical fault over the bits of linear entries removes none of
+  // them and takes no bank slot. A linear fault then removes the combined entries of its set and the
+  // combined 2 MB entry of its region, but not the guest-physical entries with the same tag bits.
+  task automatic faults_guest_physical();
+    logic [51:0] faulting = {4'h5, upper(18'h01F07, 9'h044), 6'd30, 3'd1, 12'h0};
+    logic [51:0] splintered = {4'h0, upper(18'h01F07, 9'h0D2), 6'd30, 3'd1, 12'h0};
+    logic [51:0] region_page = {4'h0, upper(18'h01F07, 9'h044), 6'd31, 3'd4, 12'h0};
+    logic [51:0] physical = {4'h5, upper(18'h01F07, 9'h045), 6'd30, 3'd6, 12'h0};
+    logic [51:0] linear_fault = {4'h0, upper(18'h01F07, 9'h046), 6'd33, 3'd2, 12'h0};
+    logic [51:0] combined = {4'h0, upper(18'h01F07, 9'h046), 6'd34, 3'd5, 12'h0};
+    logic [51:0] physical_region = {4'h5, upper(18'h01F07, 9'h046), 6'd35, 3'd6, 12'h0};
+    logic [51:0] combined_same_set = {4'h0, upper(18'h01F07, 9'h048), 6'd33, 3'd4, 12'h0};
+    logic [51:0] physical_same_set = {4'h5, upper(18'h01F07, 9'h048), 6'd33, 3'd3, 12'h0};
+    logic [51:0] targets[3];
+    logic types[3] = '{REQ_LINEAR, REQ_LINEAR, REQ_GUEST_PHYSICAL};
+    string what = "guest-physical fault";
+    int fill_walk;
+    int fault_walk;
+    longint issued;
+    targets[0] = splintered;
+    targets[1] = region_page;
+    targets[2] = physical;
+    vm_entry(SMALL_VPID, 12'd2, 1'b1, eptp_of(40));
+    map_page(faulting, REQ_GUEST_PHYSICAL, translation(SIZE_4K, 40'd0, 0, 0, 1));
+    map_page(splintered, REQ_LINEAR, translation(SIZE_4K, 40'h0_0B50_00D2, 1, 1));
+    map_page(region_page, REQ_LINEAR, translation(SIZE_2M, 40'h0_0B60_0000));
+    map_page(physical, REQ_GUEST_PHYSICAL, translation(SIZE_4K, 40'h0_0B70_0045));
+    install('{splintered, region_page});
+    install('{physical}, REQ_GUEST_PHYSICAL);
+    held_walk_of(faulting, REQ_GUEST_PHYSICAL, 3'b001, fault_walk);
+    issued = cycle + 16;
+    release_at(issued - 2, fault_walk);
+    bank_taken.delete();
+    fault_window(issued, targets, types);
+    expect_cycle("fault taken", fill_at[fault_walk], issued - 1);
+    expect_completion(what, fault_walk, 0, issued + 9, CPL_FAULT);
+    check_grants(what);
+    for (int p = 0; p < 3; p++) check_outcomes(what, p, issued, 0, 0);
+    walker.release_all();
+    walker.hold = 0;
+    wait_settled();
+
+    // the linear fault
+    what = "linear fault beside guest-physical entries";
+    targets[0] = {4'h0, upper(18'h01F07, 9'h046), 6'd36, 3'd2, 12'h0};
+    targets[1] = {4'h5, upper(18'h01F07, 9'h046), 6'd37, 3'd4, 12'h0};
+    targets[2] = {4'h0, upper(18'h01F07, 9'h046), 6'd38, 3'd7, 12'h0};
+    types[1] = REQ_GUEST_PHYSICAL;
+    types[2] = REQ_LINEAR;
+    map_page(linear_fault, REQ_LINEAR, translation(SIZE_4K, 40'd0, 0, 0, 1));
+    map_page(combined, REQ_LINEAR, translation(SIZE_2M, 40'h0_0B71_0000));
+    map_page(physical_region, REQ_GUEST_PHYSICAL, translation(SIZE_2M, 40'h0_0B72_0000));
+    map_page(combined_same_set, REQ_LINEAR, translation(SIZE_4K, 40'h0_0B73_0048));
+    map_page(physical_same_set, REQ_GUEST_PHYSICAL, translation(SIZE_4K, 40'h0_0B74_0048));
+    install('{physical_region, physical_same_set}, REQ_GUEST_PHYSICAL);
+    install('{combined_same_set});
+    held_walk(linear_fault, 3'b010, fault_walk);
+    held_walk(combined, 3'b001, fill_walk);
+    walker.release_walk(fill_walk);
+    wait_cycles(30);
+    issued = cycle + 16;
+    release_at(issued - 2, fault_walk);
+    bank_taken.delete();
+    take_every_bank(issued + 1);
+    fault_window(issued, targets, types);
+    expect_cycle("fault taken", fill_at[fault_walk], issued - 1);
+    expect_completion(what, fault_walk, 1, issued + 9, CPL_FAULT);
+    check_grants(what);
+    check_outcomes(what, 0, issued, 1, 1);
+    check_outcomes(what, 1, issued, 0, 1);
+    check_outcomes(what, 2, issued, 1, 1);
+    walker.release_all();
+    walker.hold = 0;
+    wait_settled();
+    settle_one(0, physical_same_set, REQ_GUEST_PHYSICAL, EXPECT_HIT);
+    settle_one(1, combined_same_set, REQ_LINEAR, EXPECT_MISS);
+  endtask
+
+  // A fault that completes with retry, since a command made its walk stale, removes nothing and takes no
+  // bank slot.
+  task automatic faults_stale();
+    logic [17:0] region = 18'h01F08;
+    logic [51:0] faulting = address(0, 12, upper(region, 9'h055));
+    logic [51:0] filling = address(3, 13, upper(region, 9'h055));
+    logic [51:0] splintered = address(0, 12, upper(region, 9'h0E0));
+    logic [51:0] targets[3];
+    logic types[3] = '{REQ_LINEAR, REQ_LINEAR, REQ_LINEAR};
+    string what = "stale fault";
+    int fill_walk;
+    int fault_walk;
+    longint issued;
+    targets[0] = splintered;
+    targets[1] = address(4, 14, upper(region, 9'h055));
+    targets[2] = address(6, 15, upper(region, 9'h055));
+    vm_entry(FAULT_VPID, 12'd7, 1'b0, 40'd0);
+    map_page(faulting, REQ_LINEAR, translation(SIZE_4K, 40'd0, 0, 0, 1));
+    map_page(filling, REQ_LINEAR, translation(SIZE_2M, 40'h0_0B80_0000));
+    map_page(splintered, REQ_LINEAR, translation(SIZE_4K, 40'h0_0B90_00E0, 0, 1));
+    install('{splintered});
+    held_walk(faulting, 3'b001, fault_walk);
+    held_walk(filling, 3'b010, fill_walk);
+    walker.release_walk(fill_walk);
+    wait_cycles(30);
+    command(command_plain(4'hB));
+    issued = cycle + 16;
+    release_at(issued - 2, fault_walk);
+    bank_taken.delete();
+    fault_window(issued, targets, types);
+    expect_cycle("fault taken", fill_at[fault_walk], issued - 1);
+    expect_completion(what, fault_walk, 0, issued + 9, CPL_RETRY);
+    check_grants(what);
+    for (int p = 0; p < 3; p++) check_outcomes(what, p, issued, 0, 0);
+    walker.release_all();
+    walker.hold = 0;
+    wait_settled();
+  endtask
+
+  // A fault issued in cycle c - 1 or c of a command's presentation removes its page, and one issued in
+  // cycle c + 1 is stale and removes nothing. The command sweeps another VPID.
+  task automatic faults_around_presentation();
+    for (int offset = -1; offset <= 1; offset++) begin
+      logic [17:0] region = 18'h01F0C + 18'(offset + 1);
+      logic [51:0] faulting = address(5, 20, upper(region, 9'h066));
+      logic [51:0] filling = address(1, 20, upper(region, 9'h066));
+      int fill_walk;
+      int fault_walk;
+      longint at;
+      string what = $sformatf("fault issued in cycle %s", relative("c", offset));
+      map_page(faulting, REQ_LINEAR, translation(SIZE_4K, 40'd0, 0, 0, 1));
+      map_page(filling, REQ_LINEAR, translation(SIZE_2M, 40'h0_0BA0_0000 + 40'((offset + 1) * 40'h200)));
+      held_walk(faulting, 3'b100, fault_walk);
+      held_walk(filling, 3'b001, fill_walk);
+      walker.release_walk(fill_walk);
+      wait_cycles(30);
+      at = cycle + 8;
+      release_at(at + offset - 2, fault_walk);
+      while (cycle < at - 2) tick();
+      queue_command(command_invvpid(CMD_INVVPID_CONTEXT, 16'h0F9));
+      wait_commands();
+      walker.release_all();
+      walker.hold = 0;
+      wait_quiet();
+      expect_cycle("command presented", sb.last_presentation, at);
+      expect_cycle("fault taken", fill_at[fault_walk], at + offset - 1);
+      expect_completion(what, fault_walk, 2, at + offset + 10, offset <= 0 ? CPL_FAULT : CPL_RETRY);
+      for (int p = 0; p < 3; p++)
+        lookup(p, address(p + 2, 30 + p, upper(region, 9'h066)), REQ_LINEAR, offset <= 0 ? EXPECT_MISS : EXPECT_HIT);
+      wait_settled();
+    end
+  endtask
+
+  // A fault issued in the write slot of a 4 KB fill to its bank, the fill being an entry of the fault's set,
+  // so that it is written and then removed. In the second round a second 4 KB fill to the bank waits a cycle
+  // for its slot, and wk_fill_ready holds the fault back until that fill is issued.
+  task automatic faults_write_slot();
+    for (int round = 0; round < 2; round++) begin
+      logic [17:0] region = 18'h01F10 + 18'(round);
+      logic [51:0] faulting = address(6, 40, upper(region, 9'h072));
+      logic [51:0] splintered = address(6, 40, upper(region, 9'h071));
+      logic [51:0] second = address(6, 41, upper(18'h01F20 + 18'(round), 9'h001));
+      logic [51:0] targets[3];
+      logic types[3] = '{REQ_LINEAR, REQ_LINEAR, REQ_LINEAR};
+      string what = "fault in the write slot of a fill";
+      int splintered_walk;
+      int second_walk = -1;
+      int fault_walk;
+      longint first_issued;
+      longint issued;
+      if (round == 1) what = "fault behind two fills to its bank";
+      targets[0] = splintered;
+      targets[1] = address(0, 41, upper(region, 9'h0F0));
+      targets[2] = address(2, 42, upper(region, 9'h0F1));
+      map_page(faulting, REQ_LINEAR, translation(SIZE_4K, 40'd0, 0, 0, 1));
+      map_page(splintered, REQ_LINEAR, translation(SIZE_4K, 40'h0_0BB0_0071 + 40'(round), 0, 1));
+      map_page(second, REQ_LINEAR, translation(SIZE_4K, 40'h0_0BC0_0001 + 40'(round)));
+      map_page(targets[1], REQ_LINEAR, translation(SIZE_4K, 40'h0_0BD0_00F0 + 40'(round)));
+      map_page(targets[2], REQ_LINEAR, translation(SIZE_4K, 40'h0_0BE0_00F1 + 40'(round)));
+      install('{targets[1], targets[2]});
+      held_walk(splintered, 3'b010, splintered_walk);
+      if (round == 1) held_walk(second, 3'b010, second_walk);
+      held_walk(faulting, 3'b010, fault_walk);
+      first_issued = cycle + 16;
+      release_at(first_issued - 2, splintered_walk);
+      if (round == 1) release_at(first_issued, second_walk);
+      release_at(first_issued + 2 * round, fault_walk);
+      issued = first_issued + 2 + 3 * round;
+      bank_taken.delete();
+      take_bank(first_issued, 6);
+      take_bank(first_issued + 2, 6);
+      if (round == 1) begin
+        take_bank(first_issued + 3, 6);
+        take_bank(first_issued + 5, 6);
+      end
+      take_every_bank(issued + 1);
+      fault_window(issued, targets, types);
+      expect_cycle("splintered fill taken", fill_at[splintered_walk], first_issued - 1);
+      if (round == 1) expect_cycle("second fill taken", fill_at[second_walk], first_issued + 1);
+      expect_cycle("fault taken", fill_at[fault_walk], issued - 1);
+      expect_completion(what, splintered_walk, 1, first_issued + 9, CPL_FILLED);
+      if (round == 1) expect_completion(what, second_walk, 1, first_issued + 12, CPL_FILLED);
+      expect_completion(what, fault_walk, 1, issued + 9, CPL_FAULT);
+      check_grants(what);
+      check_outcomes(what, 0, issued, 1, 0, 0);
+      check_outcomes(what, 1, issued, 0, 0);
+      check_outcomes(what, 2, issued, 0, 0);
+      walker.release_all();
+      walker.hold = 0;
+      wait_settled();
+      if (round == 1) settle_one(0, second, REQ_LINEAR, EXPECT_HIT);
+    end
+  endtask
+
+  // A 4 KB fill of the fault's set taken right behind the fault is issued in cycle X + 2, one slot behind
+  // the removal, and stays, while an entry that the set held before goes. The set is full of another
+  // VPID's entries and one of the fault's, so the fill, which sees the set before the removal, evicts
+  // exactly one entry of the other VPID.
+  task automatic faults_fill_behind();
+    logic [17:0] region = 18'h01F18;
+    logic [51:0] faulting = address(1, 50, upper(region, 9'h011));
+    logic [51:0] filling = address(1, 50, upper(region, 9'h012));
+    logic [51:0] held = address(0, 50, upper(region, 9'h013));
+    logic [51:0] kept = address(2, 51, upper(region, 9'h014));
+    logic [51:0] resident = address(1, 50, upper(region, 9'h015));
+    logic [51:0] crowd[$];
+    logic [51:0] targets[3];
+    logic types[3] = '{REQ_LINEAR, REQ_LINEAR, REQ_LINEAR};
+    string what = "fill issued one slot behind a removal of its set";
+    int fill_walk;
+    int fault_walk;
+    int evicted = 0;
+    longint issued;
+    targets[0] = filling;
+    targets[1] = held;
+    targets[2] = kept;
+    for (int k = 0; k < WAYS - 1; k++) crowd.push_back(address(1, 50, upper(18'h01F19, 9'(k))));
+    vm_entry(OTHER_VPID, 12'd5, 1'b0, 40'd0);
+    foreach (crowd[k]) map_page(crowd[k], REQ_LINEAR, translation(SIZE_4K, 40'h0_0BF1_0000 + 40'(k)));
+    install(crowd);
+    vm_entry(INVERSE_VPID, 12'd9, 1'b0, 40'd0);
+    map_page(faulting, REQ_LINEAR, translation(SIZE_4K, 40'd0, 0, 0, 1));
+    map_page(filling, REQ_LINEAR, translation(SIZE_4K, 40'h0_0BF0_0012));
+    map_page(held, REQ_LINEAR, translation(SIZE_4K, 40'h0_0BF0_0013));
+    map_page(kept, REQ_LINEAR, translation(SIZE_4K, 40'h0_0BF0_0014));
+    map_page(resident, REQ_LINEAR, translation(SIZE_4K, 40'h0_0BF0_0015));
+    install('{held, kept, resident});
+    held_walk(faulting, 3'b100, fault_walk);
+    held_walk(filling, 3'b100, fill_walk);
+    issued = cycle + 16;
+    release_at(issued - 2, fault_walk);
+    release_at(issued - 1, fill_walk);
+    bank_taken.delete();
+    take_every_bank(issued + 1);
+    take_bank(issued + 2, 1);
+    take_bank(issued + 4, 1);
+    fault_window(issued, targets, types);
+    expect_cycle("fault taken", fill_at[fault_walk], issued - 1);
+    expect_cycle("fill taken", fill_at[fill_walk], issued + 1);
+    expect_completion(what, fault_walk, 2, issued + 10, CPL_FAULT);
+    expect_completion(what, fill_walk, 2, issued + 12, CPL_FILLED);
+    check_grants(what);
+    check_installed(what, 0, issued + 2);
+    check_outcomes(what, 1, issued, 1, 0);
+    check_outcomes(what, 2, issued, 0, 0);
+    walker.release_all();
+    walker.hold = 0;
+    wait_settled();
+    settle_one(1, filling, REQ_LINEAR, EXPECT_HIT);
+    settle_one(2, resident, REQ_LINEAR, EXPECT_MISS);
+
+    vm_entry(OTHER_VPID, 12'd5, 1'b0, 40'd0);
+    answers.delete();
+    recording = 1;
+    foreach (crowd[k]) lookup(k % 3, crowd[k], REQ_LINEAR);
+    wait_settled();
+    recording = 0;
+    foreach (answers[k]) if (answers[k].status != RSP_HIT) evicted++;
+    expect_true(evicted == 1, $sformatf("%s: %0d entries of another VPID in the full set were lost, expected 1", what,
+                                        evicted));
+  endtask
+
+  task automatic fills_fault_removal();
+    vm_entry(FAULT_VPID, 12'd5, 1'b0, 40'd0);
+    faults_behind_large_fill();
+    faults_earlier_walk();
+    faults_guest_physical();
+    faults_stale();
+    vm_entry(INVERSE_VPID, 12'd9, 1'b0, 40'd0);
+    faults_around_presentation();
+    faults_write_slot();
+    faults_fill_behind();
+  endtask
+
   task automatic test_fills();
     tlb_context_t host = context_for(16'd0, 12'd0, 1'b0, 40'd0);
     walker.min_delay = 4;
@@ -837,6 +1372,7 @@
     fills_around_recycling();
     fills_completion_ports();
     fills_same_tag();
+    fills_fault_removal();
   endtask
 
   // CONTEXTS, WAY ENABLES, MULTIPLE MATCHES
