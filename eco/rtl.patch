diff -ruN a/rtl/fleabane_tlb.sv b/rtl/fleabane_tlb.sv
--- a/rtl/fleabane_tlb.sv
+++ b/rtl/fleabane_tlb.sv
@@ -199,6 +199,8 @@
   logic [1:0]       large_fill_size;
   logic             fill_buffer_empty;
   logic             fills_quiet;
+  logic             purge_next;
+  logic             purge_valid;
   logic [2:0]       cpl_valid;
   logic [3:0]       cpl_walk;
   logic [1:0]       cpl_status;
@@ -324,6 +326,8 @@
     .fill_data        (bank_fill_data),
     .fill_issue       (bank_fill_issue),
     .banks_quiet      (banks_quiet),
+    .purge_next       (purge_next),
+    .purge_valid      (purge_valid),
     .sweep_valid      (sweep_valid),
     .sweep_set        (sweep_set),
     .sweep_key        (sweep_key),
@@ -381,7 +385,8 @@
     .clear_rule      (sweep_rule),
     .clear_vpid      (sweep_key[TAG_VPID_LSB +: 16]),
     .clear_region    (sweep_key[26:9]),
-    .clear_slot      (sweep_key[TAG_SLOT_LSB +: 4])
+    .clear_slot      (sweep_key[TAG_SLOT_LSB +: 4]),
+    .purge_valid     (purge_valid)
   );
 
   // STATIONS
@@ -867,6 +872,8 @@
     .large_fill_payload (large_fill_payload),
     .large_fill_size    (large_fill_size),
     .buffer_empty       (fill_buffer_empty),
+    .purge_next         (purge_next),
+    .purge_valid        (purge_valid),
     .cpl_valid          (cpl_valid),
     .cpl_walk           (cpl_walk),
     .cpl_status         (cpl_status),
diff -ruN a/rtl/tlb_dispatch.sv b/rtl/tlb_dispatch.sv
--- a/rtl/tlb_dispatch.sv
+++ b/rtl/tlb_dispatch.sv
@@ -21,6 +21,10 @@
   output logic             fill_issue,
   output logic             banks_quiet,   // no fill write outstanding
 
+  // FAULT REMOVAL
+  input  logic             purge_next,    // a removal comes in the next cycle
+  input  logic             purge_valid,   // a removal of the fill's set, in every bank
+
   // COMMAND OPERATIONS
   input  logic             sweep_valid,
   input  logic [5:0]       sweep_set,
@@ -65,6 +69,7 @@
   logic [7:0][2:0] bank_win;
   logic [7:0][2:0] last_grant;
   logic            maint_load;
+  logic [63:0]     purge_tag;
   logic [138:0]    maint_next;
 
   // ROUND ROBIN
@@ -112,12 +117,14 @@
         last_grant[b] <= 3'b100;
       end
     end else begin
+      // A fault's removal takes every bank in the cycle after its decision, which the banks then hold
+      // as a write slot, so that no lookup and no fill is issued with it.
       fill_stage_1 <= fill_take;
-      fill_stage_2 <= fill_stage_1;
+      fill_stage_2 <= fill_stage_1 | {BANKS{purge_next}};
       spine_cfg_valid <= config_valid;
       spine_exact <= sweep_valid ? sweep_exact : 8'd0;
       for (int b = 0; b < BANKS; b++) begin
-        spine_grant[b] <= {fill_take[b] | sweep_valid, bank_win[b]};
+        spine_grant[b] <= {fill_take[b] | sweep_valid | purge_valid, bank_win[b]};
         if (|bank_win[b]) begin
           last_grant[b] <= bank_win[b];
         end
@@ -151,11 +158,20 @@
   );
 
   // MAINTENANCE STREAM
-  assign maint_load = fill_issue | sweep_valid;
+  // A fault's removal is a VPID sweep of the fill's set. That rule reads only the VPID of its key and
+  // none of its data, so the rest of the word is the fill path's and unused.
+  assign maint_load = fill_issue | sweep_valid | purge_valid;
+
+  always_comb begin
+    purge_tag = fill_tag;
+    purge_tag[TAG_VPID_LSB +: 16] = ctx_vpid;
+  end
 
   always_comb begin
     if (sweep_valid) begin
       maint_next = {OP_SWEEP, sweep_set, sweep_key, 64'd0, sweep_rule};
+    end else if (purge_valid) begin
+      maint_next = {OP_SWEEP, fill_set, purge_tag, fill_data, SWEEP_VPID};
     end else begin
       maint_next = {OP_FILL, fill_set, fill_tag, fill_data, 3'd0};
     end
@@ -178,6 +194,18 @@
     .q       (spine_cfg_way_en)
   );
 
+`ifndef SYNTHESIS
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  removal_alone : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) purge_valid |-> !fill_valid && !sweep_valid && (&fill_stage_2));
+`endif
+
   // CURRENT CONTEXT
   always_ff @(posedge clk) begin
     if (!reset_n) begin
diff -ruN a/rtl/tlb_fill_order.sv b/rtl/tlb_fill_order.sv
--- a/rtl/tlb_fill_order.sv
+++ b/rtl/tlb_fill_order.sv
@@ -56,6 +56,10 @@
   output logic [1:0]        large_fill_size,
   output logic              buffer_empty,
 
+  // FAULT REMOVAL
+  output logic              purge_next,         // a linear walk's fault is decided
+  output logic              purge_valid,        // its removal, a cycle later
+
   // COMPLETIONS
   output logic [2:0]        cpl_valid,
   output logic [3:0]        cpl_walk,
@@ -99,6 +103,7 @@
   logic [RECORD_BITS-1:0]         record;
   logic [3:0]                     leaving_walk;
   logic [2:0]                     leaving_mask;
+  logic [1:0]                     decided_status;
 
   // ALLOCATION DECODE
   always_comb begin
@@ -226,6 +231,26 @@
     );
   end
 
+  // FAULT REMOVAL
+  // A linear walk that faulted clears its set in the cycle after the decision. The buffer is reloaded
+  // two cycles after a decision at the earliest, so it still names the walk, the set is the one that a
+  // fill of the walk uses, and the buffer holds no fill.
+  assign decided_status = stage_record[1][RECORD_BITS-5 -: 2];
+  assign purge_next = complete & (outcome == CPL_FAULT) & (walk_type[buffer_walk] == REQ_LINEAR);
+  assign purge_valid = stage_valid[1] & (decided_status == CPL_FAULT) & (walk_type[buffer_walk] == REQ_LINEAR);
+
+`ifndef SYNTHESIS
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  removal_without_fill : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) purge_valid |-> !buffer_valid);
+`endif
+
   assign leaving_walk = stage_record[DELAY][RECORD_BITS-1 -: 4];
   assign leaving_mask = requesters[leaving_walk] | named_bits[leaving_walk];
 
diff -ruN a/rtl/tlb_large_page.sv b/rtl/tlb_large_page.sv
--- a/rtl/tlb_large_page.sv
+++ b/rtl/tlb_large_page.sv
@@ -31,7 +31,10 @@
   input  logic [2:0]       clear_rule,
   input  logic [15:0]      clear_vpid,
   input  logic [17:0]      clear_region,       // VA[47:30]
-  input  logic [3:0]       clear_slot
+  input  logic [3:0]       clear_slot,
+
+  // FAULT REMOVAL
+  input  logic             purge_valid
 );
 
   localparam int ENTRIES = LARGE_ENTRIES;
@@ -53,6 +56,7 @@
   logic [ENTRIES-1:0]                 install_select;
   logic [3:0]                         victim;
   logic [ENTRIES-1:0]                 rule_hit;
+  logic [ENTRIES-1:0]                 purge_hit;
   logic [ENTRIES-1:0]                 valid_next;
   logic [ENTRIES-1:1]                 tree;
   logic [ENTRIES-1:1]                 tree_now;
@@ -200,6 +204,14 @@
     end
   end
 
+  // FAULT REMOVAL
+  // Every linear and combined entry goes. A compare per entry did not fit the routed array.
+  always_comb begin
+    for (int e = 0; e < ENTRIES; e++) begin
+      purge_hit[e] = (entry_tag[e][60:59] == ENTRY_LINEAR) | (entry_tag[e][60:59] == ENTRY_COMBINED);
+    end
+  end
+
   // DEFERRED UPDATES
   // Lookup clears and pseudo-LRU touches are registered and applied at the start of the next cycle,
   // which keeps them off the fetch path from the west end; every reader sees the state with them applied.
@@ -262,6 +274,9 @@
     if (clear_valid) begin
       valid_next = valid_next & ~rule_hit;
     end
+    if (purge_valid) begin
+      valid_next = valid_next & ~purge_hit;
+    end
     if (install_valid) begin
       valid_next = valid_next | install_select;
     end
