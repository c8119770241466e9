diff -ruN orig/tb/tlb_ref_model.sv src/tb/tlb_ref_model.sv
--- orig/tb/tlb_ref_model.sv	2026-12-25 11:15:16.954669393 +0000
+++ src/tb/tlb_ref_model.sv	2026-12-25 11:24:27.193744567 +0000
@@ -53,6 +53,7 @@
     logic [47:0] va;
     int          slot;         // swept root slot, -1 for none
     logic [15:0] way_en;
+    bit          large_off;    // configuration bit 16
   } tlb_rule_t;
 
   typedef struct packed {
@@ -77,6 +78,8 @@
   localparam int REMOVAL_BANK_GRANT = 4;
   localparam int REMOVED_KEPT = 48;       // cycles in which an answer of an earlier grant can still come
 
+  localparam int CONFIG_LARGE_OFF = 16;   // configuration bit that turns the large-page array off
+
   // ENTRY FIELDS
   function automatic bit parity_ok(logic [63:0] word);
     return word[63] == ^word[62:0];
@@ -169,6 +172,8 @@
     tlb_removed_t      removed[$];
     logic [15:0]       way_en;           // as applied to the contents
     logic [15:0]       way_en_acked;     // as acknowledged
+    bit                large_off;        // large-page array off, as applied to the contents
+    bit                large_off_acked;  // as acknowledged
     bit                slot_used[ROOT_SLOTS];
     logic [39:0]       slot_eptp[ROOT_SLOTS];
     longint            slot_stamp[ROOT_SLOTS];
@@ -207,6 +212,8 @@
       removed.delete();
       way_en = all_ways();
       way_en_acked = all_ways();
+      large_off = 0;
+      large_off_acked = 0;
       foreach (slot_used[i]) begin
         slot_used[i] = 0;
         slot_eptp[i] = '0;
@@ -285,6 +292,7 @@
         CMD_INVEPT_CONTEXT:  return rule.slot >= 0 && slotted && int'(tag[58:55]) == rule.slot;
         CMD_INVEPT_ALL:      return slotted;
         CMD_VM_ENTRY:        return rule.slot >= 0 && slotted && int'(tag[58:55]) == rule.slot;
+        CMD_CONFIG:          return is_large && rule.large_off;
         default:             return 0;
       endcase
     endfunction
@@ -362,6 +370,7 @@
       rule.va = {first[35:0], 12'b0};
       rule.slot = -1;
       rule.way_en = way_en_acked;
+      rule.large_off = 0;
       case (rule.opcode)
         CMD_INVEPT_CONTEXT: rule.slot = slot_of(first[39:0]);
         CMD_VM_ENTRY: begin
@@ -395,7 +404,9 @@
         CMD_PCID_SWITCH: c.pcid = first[27:16];
         CMD_CONFIG: begin
           way_en_acked = first[15:0] & all_ways();
+          large_off_acked = first[CONFIG_LARGE_OFF];
           rule.way_en = way_en_acked;
+          rule.large_off = large_off_acked;
         end
         default: ;
       endcase
@@ -431,6 +442,15 @@
           large_array.exact = 0;
           large_array.settle();
         end
+
+        // Turned off, or on again, the array is as at reset. Every lookup that could still see its
+        // earlier fills or removed entries has been checked by now.
+        if (rule.large_off || large_off) begin
+          large_array.clear();
+          for (int k = pending.size() - 1; k >= 0; k--) if (pending[k].in_large && !pending[k].removal) pending.delete(k);
+          for (int k = removed.size() - 1; k >= 0; k--) if (removed[k].in_large) removed.delete(k);
+        end
+        large_off = rule.large_off;
       end
       applied.push_back(rule);
     endfunction
@@ -536,6 +556,9 @@
     function int fill_taken(bit is_large, int set_index, logic [63:0] tag, logic [63:0] payload, longint now);
       tlb_pending_fill_t p;
       p.id = next_fill_id++;
+
+      // with the large-page array off a large fill completes as filled and leaves no trace
+      if (is_large && large_off_acked) return p.id;
       p.in_large = is_large;
       p.set_index = set_index;
       p.tag = tag;
diff -ruN orig/tb/tlb_tb.sv src/tb/tlb_tb.sv
--- orig/tb/tlb_tb.sv	2026-12-25 11:15:16.954846405 +0000
+++ src/tb/tlb_tb.sv	2026-12-25 11:24:27.195054955 +0000
@@ -175,6 +175,7 @@
     longint       responded;
     logic [51:0]  addr;
     logic [1:0]   status;
+    int           walk;
   } tlb_answer_t;
 
   tlb_random         random;
@@ -277,7 +278,7 @@
       sb.response(p, rsp_tag[p], rsp_status[p], rsp_walk[p], response_result(p));
       if (recording)
         answers.push_back('{port: p, accepted: sb.answered[p].accepted, responded: cycle, addr: sb.answered[p].addr,
-                            status: rsp_status[p]});
+                            status: rsp_status[p], walk: int'(rsp_walk[p])});
       drivers[p].responded(rsp_tag[p]);
       responded_at[p] = cycle;
     end else if (rsp_valid[p] !== 1'b0) begin
diff -ruN orig/tb/tlb_tb_agents.sv src/tb/tlb_tb_agents.sv
--- orig/tb/tlb_tb_agents.sv	2026-12-25 11:15:16.954896439 +0000
+++ src/tb/tlb_tb_agents.sv	2026-12-25 11:24:27.194240978 +0000
@@ -236,8 +236,8 @@
     return {opcode, BEAT_SINGLE, 30'b0, pcid, 16'b0};
   endfunction
 
-  function automatic logic [63:0] command_config(logic [15:0] way_en);
-    return {CMD_CONFIG, BEAT_SINGLE, 42'b0, way_en};
+  function automatic logic [63:0] command_config(logic [15:0] way_en, bit large_off = 0);
+    return {CMD_CONFIG, BEAT_SINGLE, 41'b0, large_off, way_en};
   endfunction
 
   typedef struct {
diff -ruN orig/tb/tlb_tb_tests.sv src/tb/tlb_tb_tests.sv
--- orig/tb/tlb_tb_tests.sv	2026-12-25 11:15:16.954999853 +0000
+++ src/tb/tlb_tb_tests.sv	2026-12-25 11:47:44.886406356 +0000
@@ -493,6 +493,14 @@
     endcase
   endtask
 
+  // Some configurations turn the large-page array off, and some carry bits above 16 that the block ignores.
+  task automatic random_config();
+    logic [15:0] enables[4] = '{16'hFFFF, 16'hFFFF, 16'h00FF, 16'hF0F0};
+    logic [63:0] word = command_config(enables[random.below(4)], random.chance(40));
+    if (random.chance(30)) word[57:17] = 41'(random.next());
+    queue_command(word);
+  endtask
+
   task automatic test_random();
     logic [15:0] enables[4] = '{16'h00FF, 16'h0001, 16'h0000, 16'hFFFF};
     int round = 0;
@@ -514,7 +522,8 @@
       wait_cycles(random.range(60, 220));
       wait_commands();
       round++;
-      if (round % 5 == 0 && round / 5 <= 4) queue_command(command_config(enables[round / 5 - 1]));
+      if (round % 5 == 0 && round / 5 <= 4) queue_command(command_config(enables[round / 5 - 1], round % 10 == 5));
+      else if (round % 7 == 0) random_config();
       else random_command();
     end
     wait_commands();
@@ -1839,6 +1848,439 @@
       next++;
       check_large_held();
     end
+
+    large_off_refill();
+    large_off_fill_window();
+    large_off_lookup_window();
+    large_off_fault();
+    large_off_toggle();
+    large_off_way_enables();
+    large_off_other_commands();
+    large_off_recycle();
+    large_off_reset();
+  endtask
+
+  // LARGE-PAGE ARRAY OFF
+  localparam logic [63:0] CONFIG_IGNORED = 64'h0300_0000_0000_0000 | (64'h7F_FFFF_FFFF << 17);  // bits 57:17
+
+  function automatic logic [51:0] in_region(logic [17:0] region, logic [8:0] page, int bank, int set);
+    return address(bank, set, upper(region, page));
+  endfunction
+
+  function automatic tlb_translation_t large_translation(logic [1:0] size, int k);
+    return translation(size, size == SIZE_1G ? 40'h0_6000_0000 + 40'(k * 40'h4_0000) : 40'h0_0E00_0000 + 40'(k * 40'h200));
+  endfunction
+
+  // Off and on again the array is empty, and the regions that it held miss. The replacement steps
+  // that follow start from a pseudo-LRU tree at zero.
+  task automatic large_off_refill();
+    logic [51:0] held[$];
+    int next = 0;
+    for (int k = 0; k < 24; k++) if (large_held(k)) held.push_back(large_region(k));
+    expect_true(held.size() > 0, "the model holds no large-page entry before the array is turned off");
+    command(command_config(16'hFFFF, 1));
+    command(command_config(16'hFFFF));
+    expect_true(sb.model.entries_in(1, 0) == 0, "the model kept large-page entries over a configuration with bit 16 set");
+    stream_misses(held);
+    check_large_held();
+    for (int step = 0; step < 20; step++) begin
+      while (large_held(next % 24)) next++;
+      settle_one(step % 3, large_region(next % 24), REQ_LINEAR, EXPECT_MISS);
+      next++;
+      check_large_held();
+    end
+  endtask
+
+  // A configuration presented in cycle c and acknowledged in cycle X. A 2 MB fill of a walk allocated before
+  // it is issued in cycle c, and another walk's result (a 2 MB fill or a fault) is presented in cycle X +
+  // offset. The fill channel is closed until X, so that result is taken in X + 1 at the earliest and issued
+  // a cycle later. Its walk is stale, so it completes with status retry and installs or removes nothing.
+  // The fill issued in cycle c is installed, and cleared with the 2 MB entry from before when bit 16 is set.
+  // The first call measures X - c with no result presented.
+  task automatic large_off_fill_round(bit large_off, bit fault, int offset, int index, inout int delay);
+    logic [17:0] region = 18'h03A00 + 18'(index * 4);
+    logic [51:0] kept = in_region(region, 9'h040, 2, 33);
+    logic [51:0] ahead = in_region(region + 18'd1, 9'h041, 3, 34);
+    logic [51:0] behind = in_region(region + 18'd2, 9'h042, 4, 35);
+    logic [51:0] same_set = in_region(region + 18'd3, 9'h043, 6, 35);
+    bit dry = delay < 0;
+    int ahead_walk;
+    int behind_walk;
+    longint at;
+    longint acked;
+    longint taken;
+    string what = $sformatf("%s presented in cycle %s, configuration with bit 16 %s", fault ? "fault" : "2 MB fill",
+                            relative("X", offset), large_off ? "set" : "clear");
+    command(command_config(16'hFFFF));
+    map_page(kept, REQ_LINEAR, large_translation(SIZE_2M, 3 * index));
+    map_page(ahead, REQ_LINEAR, large_translation(SIZE_2M, 3 * index + 1));
+    if (fault) map_page(behind, REQ_LINEAR, translation(SIZE_4K, 40'd0, 0, 0, 1));
+    else map_page(behind, REQ_LINEAR, large_translation(SIZE_2M, 3 * index + 2));
+    map_page(same_set, REQ_LINEAR, translation(SIZE_4K, 40'h0_0D00_0000 + 40'(index)));
+    settle_one(0, kept, REQ_LINEAR, EXPECT_MISS);
+    settle_one(1, kept | 52'h1_3000, REQ_LINEAR, EXPECT_HIT);
+    if (fault) begin
+      settle_one(2, same_set, REQ_LINEAR, EXPECT_MISS);
+      settle_one(0, same_set, REQ_LINEAR, EXPECT_HIT);
+    end
+
+    held_walk_of(ahead, REQ_LINEAR, 3'b001, ahead_walk);
+    held_walk_of(behind, REQ_LINEAR, 3'b101, behind_walk);
+    at = cycle + 8;
+    release_at(at - 2, ahead_walk);
+    if (!dry) release_at(at + delay + offset - 1, behind_walk);
+    while (cycle < at - 2) tick();
+    queue_command(command_config(16'hFFFF, large_off));
+    wait_commands();
+    acked = last_ack_cycle;
+    if (dry) begin
+      delay = int'(acked - at);
+      walker.release_walk(behind_walk);
+    end
+    while (cycle < acked + 4) tick();
+    walker.hold = 0;
+    wait_quiet();
+
+    expect_cycle("configuration presented", sb.last_presentation, at);
+    expect_cycle("fill ahead taken", fill_at[ahead_walk], at - 1);
+    expect_completion("2 MB fill issued in cycle c", ahead_walk, 0, at + 9, CPL_FILLED);
+    if (!dry) begin
+      expect_cycle("configuration acknowledged", acked, at + delay);
+      taken = offset <= 1 ? acked + 1 : acked + offset;
+      expect_cycle({what, ", taken"}, fill_at[behind_walk], taken);
+      for (int p = 0; p < 3; p += 2)
+        expect_completion(what, behind_walk, p, taken + 10 + return_delay(p), CPL_RETRY);
+      $display("%s: taken in cycle %s, completed with status %0d in cycle %s", what, relative("X", taken - acked),
+               completed_status[0][behind_walk], relative("X", completed_at[0][behind_walk] - acked));
+    end
+
+    lookup(2, kept | 52'h5A0, REQ_LINEAR, large_off ? EXPECT_MISS : EXPECT_HIT);
+    lookup(1, ahead | 52'h6B0, REQ_LINEAR, large_off ? EXPECT_MISS : EXPECT_HIT);
+    if (fault) lookup(0, same_set | 52'h10, REQ_LINEAR, EXPECT_HIT);
+    else lookup(0, behind, REQ_LINEAR, EXPECT_MISS);
+    wait_settled();
+    if (large_off) begin
+      int walks = walker.requests_for(ahead, REQ_LINEAR);
+      settle_one(1, ahead | 52'h7C0, REQ_LINEAR, EXPECT_MISS);
+      expect_true(walker.requests_for(ahead, REQ_LINEAR) == walks + 1,
+                  "a 2 MB page filled while the array is off did not walk again");
+    end
+  endtask
+
+  task automatic large_off_fill_window();
+    int delay = -1;
+    large_off_fill_round(1, 0, 0, 0, delay);
+    $display("configuration behind a 2 MB fill issued in cycle c: cmd_ack in cycle c + %0d", delay);
+    for (int offset = -2; offset <= 2; offset++) large_off_fill_round(1, 0, offset, 3 + offset, delay);
+    for (int offset = -2; offset <= 2; offset++) large_off_fill_round(0, 0, offset, 8 + offset, delay);
+    for (int offset = -1; offset <= 2; offset++) large_off_fill_round(1, 1, offset, 12 + offset, delay);
+    command(command_config(16'hFFFF));
+  endtask
+
+  // Lookups on the three ports in every cycle from c - 6 to c + 50 around a configuration presented in
+  // cycle c, each port in its own bank. Those accepted by cycle c look up the ahead pages and are granted by
+  // X - 8; the rest wait until X + 1 and look up the behind pages, granted one a cycle from X + 2.
+  task automatic config_window(longint at, logic [51:0] ahead[3], logic [51:0] behind[3], logic [63:0] word);
+    answers.delete();
+    recording = 1;
+    for (longint t = at - 6; t <= at + 50; t++)
+      for (int p = 0; p < 3; p++)
+        lookup_at(t - 1, p, (t <= at ? ahead[p] : behind[p]) | 52'((t * 24 + p * 8) % 4096), REQ_LINEAR);
+    while (cycle < at - 2) tick();
+    queue_command(word);
+    wait_commands();
+    wait_lookups();
+    recording = 0;
+    wait_settled();
+  endtask
+
+  function automatic void check_config_grants(string what, longint presented, longint acked);
+    longint granted[3] = '{-100, -100, -100};
+    bit [2:0] early[3] = '{3'b000, 3'b000, 3'b000};
+    foreach (answers[k]) begin
+      tlb_answer_t a = answers[k];
+      longint grant = a.accepted + 1;
+      if (grant <= granted[a.port]) grant = granted[a.port] + 1;
+      granted[a.port] = grant;
+      if (a.responded != grant + LATENCY - 1 + return_delay(a.port))
+        sb.fail($sformatf("%s: %s_rsp in cycle %s for the lookup accepted in cycle %s, expected in cycle %s", what,
+                          port_name(a.port), relative("X", a.responded - acked), relative("X", a.accepted - acked),
+                          relative("X", grant + LATENCY - 1 + return_delay(a.port) - acked)));
+      if (a.accepted > presented && a.accepted <= acked)
+        sb.fail($sformatf("%s: %s lookup accepted in cycle %s, while the command was open", what, port_name(a.port),
+                          relative("X", a.accepted - acked)));
+      if (grant > acked - 8 && grant < acked + 2)
+        sb.fail($sformatf("%s: %s lookup granted in cycle %s", what, port_name(a.port), relative("X", grant - acked)));
+      if (grant >= acked + 2 && grant <= acked + 4) early[a.port][grant - acked - 2] = 1'b1;
+    end
+    for (int p = 0; p < 3; p++)
+      expect_true(early[p] == 3'b111, $sformatf("%s: %s lookups granted in cycles X + 2 to X + 4: %b", what,
+                                                port_name(p), early[p]));
+  endfunction
+
+  // Grant cycle of an answer, on the load-store ports' time base.
+  function automatic longint grant_of(tlb_answer_t a);
+    return a.responded - return_delay(a.port) - (LATENCY - 1);
+  endfunction
+
+  task automatic large_off_lookup_window();
+    logic [17:0] region = 18'h03C80;
+    logic [51:0] large_pages[3];
+    logic [51:0] plain_pages[3];
+    logic [51:0] fresh[3];
+    longint at;
+    longint acked;
+    longint first_fill;
+    for (int p = 0; p < 3; p++) begin
+      large_pages[p] = in_region(region, 9'h070, 2 * p + 1, 50 + p);
+      plain_pages[p] = address(2 * p + 1, 53 + p, 27'h03_C900 + 27'(p));
+      fresh[p] = in_region(region + 18'd1, 9'h071, 2 * p + 1, 56 + p);
+      map_page(large_pages[p], REQ_LINEAR, large_translation(SIZE_2M, 40));
+      map_page(plain_pages[p], REQ_LINEAR, translation(SIZE_4K, 40'h0_0D10_0000 + 40'(p)));
+      map_page(fresh[p], REQ_LINEAR, large_translation(SIZE_2M, 41));
+    end
+
+    // bit set behind lookups that hit a 2 MB entry
+    command(command_config(16'hFFFF));
+    settle_one(0, large_pages[0], REQ_LINEAR, EXPECT_MISS);
+    for (int p = 0; p < 3; p++) lookup(p, large_pages[p], REQ_LINEAR, EXPECT_HIT);
+    wait_settled();
+    at = cycle + 10;
+    config_window(at, large_pages, large_pages, command_config(16'hFFFF, 1));
+    acked = last_ack_cycle;
+    check_config_grants("lookups around a configuration with bit 16 set", at, acked);
+    foreach (answers[k]) begin
+      tlb_answer_t a = answers[k];
+      bit hit = a.status == RSP_HIT;
+      if (hit != (a.accepted <= at))
+        sb.fail($sformatf("bit 16 set: %s %s for the lookup granted in cycle %s", port_name(a.port), hit ? "hit" : "miss",
+                          relative("X", grant_of(a) - acked)));
+    end
+    $display("lookups around a configuration with bit 16 set: cmd_ack in cycle c + %0d, %0d answers", acked - at,
+             answers.size());
+
+    // bit clear turns the array on, and the first fill after it is seen from the next grant on
+    for (int p = 0; p < 3; p++) lookup(p, plain_pages[p], REQ_LINEAR, EXPECT_MISS);
+    wait_settled();
+    for (int p = 0; p < 3; p++) lookup(p, plain_pages[p] | 52'h20, REQ_LINEAR, EXPECT_HIT);
+    wait_settled();
+    at = cycle + 10;
+    config_window(at, plain_pages, fresh, command_config(16'hFFFF));
+    acked = last_ack_cycle;
+    check_config_grants("lookups around a configuration with bit 16 clear", at, acked);
+    first_fill = -1;
+    foreach (answers[k])
+      if (answers[k].accepted > at && answers[k].status == RSP_MISS_WALK) begin
+        longint issued = fill_at[answers[k].walk] + 1;
+        if (first_fill < 0 || issued < first_fill) first_fill = issued;
+      end
+    expect_true(first_fill > acked, "no 2 MB fill was issued after the configuration with bit 16 clear");
+    foreach (answers[k]) begin
+      tlb_answer_t a = answers[k];
+      bit hit = a.status == RSP_HIT;
+      bit expected = a.accepted <= at || grant_of(a) > first_fill;
+      if (hit != expected)
+        sb.fail($sformatf("bit 16 clear: %s %s for the lookup granted in cycle %s, first fill issued in cycle %s",
+                          port_name(a.port), hit ? "hit" : "miss", relative("X", grant_of(a) - acked),
+                          relative("X", first_fill - acked)));
+    end
+    $display("lookups around a configuration with bit 16 clear: cmd_ack in cycle c + %0d, first fill issued in cycle %s",
+             acked - at, relative("X", first_fill - acked));
+  endtask
+
+  // A fault of a walk allocated after the array was turned off removes the VPID's entries at its set in every
+  // bank as usual and finds nothing in the array. Lookups run in every cycle from X - 8 to X + 13.
+  task automatic large_off_fault();
+    logic [17:0] region = 18'h03D80;
+    logic [51:0] faulting = in_region(region, 9'h050, 5, 44);
+    logic [51:0] large_target = in_region(region + 18'd1, 9'h051, 3, 46);
+    logic [51:0] targets[3];
+    logic types[3] = '{REQ_LINEAR, REQ_LINEAR, REQ_LINEAR};
+    int fault_walk;
+    longint issued;
+    string what = "fault with the array off";
+    targets[0] = in_region(region + 18'd2, 9'h052, 1, 44);
+    targets[1] = large_target;
+    targets[2] = in_region(region + 18'd3, 9'h053, 7, 45);
+    map_page(faulting, REQ_LINEAR, translation(SIZE_4K, 40'd0, 0, 0, 1));
+    map_page(large_target, REQ_LINEAR, large_translation(SIZE_2M, 50));
+    map_page(targets[0], REQ_LINEAR, translation(SIZE_4K, 40'h0_0D20_0000));
+    map_page(targets[2], REQ_LINEAR, translation(SIZE_4K, 40'h0_0D20_0001));
+    command(command_config(16'hFFFF));
+    install('{targets[0], targets[2], large_target});
+    command(command_config(16'hFFFF, 1));
+    settle_one(1, large_target, REQ_LINEAR, EXPECT_MISS);
+
+    held_walk_of(faulting, REQ_LINEAR, 3'b001, fault_walk);
+    issued = cycle + 30;
+    release_at(issued - 2, fault_walk);
+    bank_taken.delete();
+    take_every_bank(issued + 1);
+    fault_window(issued, targets, types);
+    expect_cycle("fault taken", fill_at[fault_walk], issued - 1);
+    expect_completion(what, fault_walk, 0, issued + 9, CPL_FAULT);
+    check_grants(what);
+    check_outcomes(what, 0, issued, 1, 0);
+    check_outcomes(what, 2, issued, 0, 0);
+    foreach (answers[k])
+      if (answers[k].port == 1 && answers[k].status == RSP_HIT)
+        sb.fail($sformatf("%s: ls1 hit on the 2 MB page, granted in cycle %s", what,
+                          relative("X", grant_of(answers[k]) - issued)));
+    walker.release_all();
+    walker.hold = 0;
+    wait_settled();
+    command(command_config(16'hFFFF));
+  endtask
+
+  // A 2 MB and a 1 GB page while the array is off, on, and off again.
+  task automatic large_off_toggle();
+    logic [51:0] page = in_region(18'h03E00, 9'h060, 2, 40);
+    logic [51:0] giant = {4'b0, 18'h03E10, 30'h1234_5000};
+    logic [51:0] giant_other = {4'b0, 18'h03E10, 30'h2765_4000};
+    int walk;
+    int walks;
+    map_page(page, REQ_LINEAR, large_translation(SIZE_2M, 60));
+    map_page(giant, REQ_LINEAR, large_translation(SIZE_1G, 1));
+    map_page(giant_other, REQ_LINEAR, large_translation(SIZE_1G, 1));
+    command(command_config(16'hFFFF, 1));
+
+    // off: filled, not installed
+    for (int k = 0; k < 2; k++) begin
+      logic [51:0] target = k == 0 ? page : giant;
+      held_walk_of(target, REQ_LINEAR, 3'b101, walk);
+      walker.hold = 0;
+      wait_settled();
+      for (int p = 0; p < 3; p += 2)
+        expect_completion(k == 0 ? "2 MB fill while off" : "1 GB fill while off", walk, p,
+                          fill_at[walk] + 10 + return_delay(p), CPL_FILLED);
+      walks = walker.requests_for(target, REQ_LINEAR);
+      settle_one(1, target | 52'h0_0040, REQ_LINEAR, EXPECT_MISS);
+      expect_true(walker.requests_for(target, REQ_LINEAR) == walks + 1,
+                  $sformatf("a lookup of addr %h after its fill while off did not walk", target));
+    end
+    settle_one(0, giant_other, REQ_LINEAR, EXPECT_MISS);
+
+    // on: installed and hit
+    command(command_config(16'hFFFF));
+    settle_one(2, page, REQ_LINEAR, EXPECT_MISS);
+    settle_one(0, page | 52'h0_0040, REQ_LINEAR, EXPECT_HIT);
+    settle_one(1, giant, REQ_LINEAR, EXPECT_MISS);
+    settle_one(2, giant_other, REQ_LINEAR, EXPECT_HIT);
+
+    // off again: cleared, and the pages walk
+    command(command_config(16'hFFFF, 1));
+    walks = walker.requests_for(page, REQ_LINEAR);
+    settle_one(0, page | 52'h0_0080, REQ_LINEAR, EXPECT_MISS);
+    expect_true(walker.requests_for(page, REQ_LINEAR) == walks + 1, "the 2 MB page did not walk after bit 16 was set again");
+    settle_one(1, giant_other | 52'h0_0080, REQ_LINEAR, EXPECT_MISS);
+    command(command_config(16'hFFFF));
+  endtask
+
+  // One configuration disables ways 8 to 15 and turns the array off, the next enables both again.
+  task automatic large_off_way_enables();
+    logic [51:0] pages[10];
+    logic [51:0] large_target = in_region(18'h03E80, 9'h061, 0, 38);
+    for (int k = 0; k < 10; k++) begin
+      pages[k] = address(6, 37, 27'h03_EA00 + 27'(k));
+      map_page(pages[k], REQ_LINEAR, translation(SIZE_4K, 40'h0_0D30_0000 + 40'(k)));
+    end
+    map_page(large_target, REQ_LINEAR, large_translation(SIZE_2M, 70));
+    command(command_config(16'hFFFF));
+    for (int k = 0; k < 10; k++) settle_one(k % 3, pages[k], REQ_LINEAR, EXPECT_MISS);
+    settle_one(0, large_target, REQ_LINEAR, EXPECT_MISS);
+    settle_one(1, large_target, REQ_LINEAR, EXPECT_HIT);
+    command(command_config(16'h00FF, 1));
+    for (int k = 0; k < 8; k++) lookup(k % 3, pages[k] | 52'h30, REQ_LINEAR, EXPECT_HIT);
+    wait_settled();
+    lookup(0, pages[8], REQ_LINEAR, EXPECT_MISS);
+    lookup(1, pages[9], REQ_LINEAR, EXPECT_MISS);
+    lookup(2, large_target, REQ_LINEAR, EXPECT_MISS);
+    wait_settled();
+    settle_one(2, large_target | 52'h50, REQ_LINEAR, EXPECT_MISS);
+    command(command_config(16'hFFFF));
+    settle_one(0, large_target | 52'h60, REQ_LINEAR, EXPECT_MISS);
+    settle_one(1, large_target | 52'h70, REQ_LINEAR, EXPECT_HIT);
+  endtask
+
+  // Commands whose words have bit 16 set for a field of their own leave the array on, and so does a
+  // configuration with bits 57:17 set and bit 16 clear.
+  task automatic large_off_other_commands();
+    tlb_context_t c = sb.model.current_context();
+    logic [51:0] large_target = in_region(18'h03F00, 9'h062, 4, 39);
+    map_page(large_target, REQ_LINEAR, large_translation(SIZE_2M, 80));
+    command(command_config(16'hFFFF));
+    settle_one(0, large_target, REQ_LINEAR, EXPECT_MISS);
+    settle_one(1, large_target, REQ_LINEAR, EXPECT_HIT);
+    command(command_config(16'hFFFF) | CONFIG_IGNORED);
+    settle_one(2, large_target, REQ_LINEAR, EXPECT_HIT);
+    command(command_pcid(CMD_PCID_SWITCH, c.pcid | 12'h001));
+    command(command_pcid(CMD_PCID_SWITCH, c.pcid));
+    settle_one(0, large_target, REQ_LINEAR, EXPECT_HIT);
+    command(command_invvpid_address(16'h0777, 48'h0000_1000_0000));
+    command(command_invept_context(40'h00_0001_0000));
+    command(command_plain(4'hB) | 64'h1_0000);
+    settle_one(1, large_target, REQ_LINEAR, EXPECT_HIT);
+    command(command_config(16'hFFFF, 1) | CONFIG_IGNORED);
+    settle_one(2, large_target, REQ_LINEAR, EXPECT_MISS);
+    command(command_config(16'hFFFF));
+  endtask
+
+  // Every root slot in use, the least recently used one holding guest-physical, combined and large-page
+  // entries. With the array off, a VM entry with a new root recycles that slot: its bank entries go, and
+  // would otherwise hit under the new root, since guest-physical entries carry only the slot.
+  task automatic large_off_recycle();
+    logic [51:0] physical = address(5, 47, 27'h03_F500) | {4'h2, 48'h0};
+    logic [51:0] physical_large = address(6, 48, 27'h03_F600) | {4'h2, 48'h0};
+    logic [51:0] combined = address(7, 49, 27'h03_F700);
+    logic [51:0] fresh_large = address(1, 49, 27'h03_F800) | {4'h2, 48'h0};
+    command(command_config(16'hFFFF));
+    for (int k = 0; k < ROOT_SLOTS; k++) begin
+      vm_entry(16'h0ACE, 12'h0A1, 1'b1, eptp_of(200 + k));
+      if (k == 0) begin
+        map_page(physical, REQ_GUEST_PHYSICAL, translation(SIZE_4K, 40'h0_0D40_0000));
+        map_page(physical_large, REQ_GUEST_PHYSICAL, large_translation(SIZE_2M, 90));
+        map_page(combined, REQ_LINEAR, translation(SIZE_4K, 40'h0_0D40_0001));
+        lookup(0, physical, REQ_GUEST_PHYSICAL, EXPECT_MISS);
+        lookup(1, physical_large, REQ_GUEST_PHYSICAL, EXPECT_MISS);
+        lookup(2, combined, REQ_LINEAR, EXPECT_MISS);
+        wait_settled();
+        lookup(1, physical, REQ_GUEST_PHYSICAL, EXPECT_HIT);
+        lookup(2, physical_large, REQ_GUEST_PHYSICAL, EXPECT_HIT);
+        lookup(0, combined, REQ_LINEAR, EXPECT_HIT);
+        wait_settled();
+      end
+    end
+    command(command_config(16'hFFFF, 1));
+    vm_entry(16'h0ACE, 12'h0A1, 1'b1, eptp_of(200 + ROOT_SLOTS));
+    expect_true(sb.model.current_context().slot == 4'd0, "the VM entry did not recycle slot 0");
+    lookup(0, physical, REQ_GUEST_PHYSICAL, EXPECT_MISS);
+    lookup(1, combined, REQ_LINEAR, EXPECT_MISS);
+    lookup(2, physical_large, REQ_GUEST_PHYSICAL, EXPECT_MISS);
+    wait_settled();
+    command(command_config(16'hFFFF));
+    map_page(fresh_large, REQ_GUEST_PHYSICAL, large_translation(SIZE_2M, 91));
+    settle_one(0, fresh_large, REQ_GUEST_PHYSICAL, EXPECT_MISS);
+    settle_one(1, fresh_large, REQ_GUEST_PHYSICAL, EXPECT_HIT);
+  endtask
+
+  // Reset clears the array and the bit, so the array is on after a reset taken with it on or off. The
+  // entries are made in the host context, which is the one that reset leaves, so a kept entry would hit.
+  task automatic large_off_reset();
+    logic [51:0] large_target = in_region(18'h03F80, 9'h063, 1, 52);
+    command(command_pcid(CMD_VM_EXIT, 12'd0));
+    map_page(large_target, REQ_LINEAR, large_translation(SIZE_2M, 100));
+    command(command_config(16'hFFFF));
+    settle_one(0, large_target, REQ_LINEAR, EXPECT_MISS);
+    settle_one(1, large_target, REQ_LINEAR, EXPECT_HIT);
+    apply_reset();
+    map_page(large_target, REQ_LINEAR, large_translation(SIZE_2M, 101));
+    settle_one(2, large_target, REQ_LINEAR, EXPECT_MISS);
+    settle_one(0, large_target, REQ_LINEAR, EXPECT_HIT);
+    command(command_config(16'hFFFF, 1));
+    settle_one(1, large_target, REQ_LINEAR, EXPECT_MISS);
+    apply_reset();
+    settle_one(2, large_target, REQ_LINEAR, EXPECT_MISS);
+    settle_one(0, large_target, REQ_LINEAR, EXPECT_HIT);
   endtask
 
   // WALKER STALLS
diff -ruN orig/tb/tlb_reset_x_tb.sv src/tb/tlb_reset_x_tb.sv
--- orig/tb/tlb_reset_x_tb.sv	2026-12-25 14:00:34.633474050 +0000
+++ src/tb/tlb_reset_x_tb.sv	2026-12-25 14:00:34.813761774 +0000
@@ -4,6 +4,7 @@
 
   logic clk = 1'b0;
   logic rst_n = 1'b0;
+  logic scan_en = 1'b0;
   logic settled = 1'b0;
   int errors = 0;
 
@@ -28,7 +29,7 @@
 
   fleabane_tlb dut (
     .clk (clk), .rst_n (rst_n),
-    .scan_en (1'b0), .scan_in (20'b0), .scan_out (scan_out),
+    .scan_en (scan_en), .scan_in (20'b0), .scan_out (scan_out),
     .ls0_req_valid (ls0_req_valid), .ls0_req_ready (ls0_req_ready), .ls0_req_addr (ls0_req_addr),
     .ls0_req_type (ls0_req_type), .ls0_req_tag (ls0_req_tag),
     .ls0_rsp_valid (ls0_rsp_valid), .ls0_rsp_tag (), .ls0_rsp_status (), .ls0_rsp_walk (),
@@ -81,6 +82,20 @@
     wk_fill_size = 'x;
     wk_fill_data = 'x;
     cmd_data = 'x;
+
+    // SHIFT CLEAR
+    // Release 2.1's register for configuration bit 16 is on no chain, and shift must leave it known
+    // from an unknown start, with the reset pin high.
+    rst_n = 1'b1;
+    scan_en = 1'b1;
+    repeat (3) @(posedge clk);
+    #0.1;
+    if (dut.u_large_page.u_off.off !== 1'b0) begin
+      errors++;
+      $display("large-page off bit is %b after shift, expected 0", dut.u_large_page.u_off.off);
+    end
+    scan_en = 1'b0;
+    rst_n = 1'b0;
     repeat (2) @(posedge clk);
     settled <= 1'b1;
     repeat (6) @(posedge clk);
@@ -91,7 +106,7 @@
     if (errors == 0) begin
       $display("RESET X CHECK PASS");
     end else begin
-      $error("RESET X CHECK FAIL: %0d unknown control outputs", errors);
+      $error("RESET X CHECK FAIL: %0d unknown control outputs or registers", errors);
     end
     $finish;
   end
