diff -ruN orig/rtl/fleabane_tlb.sv src/rtl/fleabane_tlb.sv
--- orig/rtl/fleabane_tlb.sv	2026-12-25 11:10:11.359397619 +0000
+++ src/rtl/fleabane_tlb.sv	2026-12-25 11:10:14.578134968 +0000
@@ -218,6 +218,7 @@
   logic             clear_valid;
   logic             config_valid;
   logic [15:0]      config_way_en;
+  logic             config_large_off;
   logic             context_load;
   logic [15:0]      context_vpid;
   logic [11:0]      context_pcid;
@@ -386,7 +387,9 @@
     .clear_vpid      (sweep_key[TAG_VPID_LSB +: 16]),
     .clear_region    (sweep_key[26:9]),
     .clear_slot      (sweep_key[TAG_SLOT_LSB +: 4]),
-    .purge_valid     (purge_valid)
+    .purge_valid     (purge_valid),
+    .config_load     (spine_cfg_valid),
+    .config_off      (config_large_off)
   );
 
   // STATIONS
@@ -973,6 +976,7 @@
     .clear_valid      (clear_valid),
     .config_valid     (config_valid),
     .config_way_en    (config_way_en),
+    .config_large_off (config_large_off),
     .ctx_vpid         (ctx_vpid),
     .ctx_ept_en       (ctx_ept_en),
     .ctx_slot         (ctx_slot),
diff -ruN orig/rtl/tlb_inval_seq.sv src/rtl/tlb_inval_seq.sv
--- orig/rtl/tlb_inval_seq.sv	2026-12-25 11:10:11.360196077 +0000
+++ src/rtl/tlb_inval_seq.sv	2026-12-25 11:10:11.544460717 +0000
@@ -40,6 +40,7 @@
   output logic        clear_valid,
   output logic        config_valid,
   output logic [15:0] config_way_en,
+  output logic        config_large_off,
 
   // CONTEXT
   input  logic [15:0] ctx_vpid,
@@ -260,6 +261,7 @@
   assign clear_valid = sweep_valid & (set_count == 6'd0);
   assign config_valid = (state == DRAIN) & drained & do_config;
   assign config_way_en = word_low[15:0];
+  assign config_large_off = word_low[16];
 
   always_comb begin
     sweep_key = 64'd0;
diff -ruN orig/rtl/tlb_large_page.sv src/rtl/tlb_large_page.sv
--- orig/rtl/tlb_large_page.sv	2026-12-25 11:10:11.360307917 +0000
+++ src/rtl/tlb_large_page.sv	2026-12-25 11:34:33.622882840 +0000
@@ -34,7 +34,11 @@
   input  logic [3:0]       clear_slot,
 
   // FAULT REMOVAL
-  input  logic             purge_valid
+  input  logic             purge_valid,
+
+  // CONFIGURATION
+  input  logic             config_load,        // one cycle after the sequencer's configuration
+  input  logic             config_off
 );
 
   localparam int ENTRIES = LARGE_ENTRIES;
@@ -64,6 +68,8 @@
   logic [3:0][3:0]                    touch_way;
   logic                               install_parity_good;
   logic                               any_read;
+  logic                               large_off;         // configuration bit 16
+  logic                               array_reset_n;
 
   // ENTRY FIELDS
   always_comb begin
@@ -282,22 +288,43 @@
     end
   end
 
+  // DEFEATURE
+  tlb_large_page_off u_off (
+    .clk         (clk),
+    .reset_n     (reset_n),
+    .scan_en     (scan_en),
+    .config_load (config_load),
+    .config_off  (config_off),
+    .off         (large_off)
+  );
+
+  assign array_reset_n = reset_n & !large_off;
+
   always_ff @(posedge clk) begin
-    if (!reset_n) begin
+    if (!array_reset_n) begin
       entry_valid <= '0;
       clear_pending <= '0;
       tree <= '0;
-      touch_pending <= 4'b0000;
+      touch_pending[3] <= 1'b0;
       touch_way <= '0;
     end else begin
       entry_valid <= valid_next;
       clear_pending <= clear_next;
       tree <= tree_now;
-      touch_pending <= {install_valid, granted & hit};
+      touch_pending[3] <= install_valid;
       touch_way <= {encode(install_select), encode(match[2]), encode(match[1]), encode(match[0])};
     end
   end
 
+  // The lookup touch flags keep the plain reset, since no lookup hits an array held at reset.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      touch_pending[2:0] <= 3'b000;
+    end else begin
+      touch_pending[2:0] <= granted & hit;
+    end
+  end
+
   // ENTRIES
   assign install_parity_good = !(^install_tag) & !(^install_payload);
 
diff -ruN orig/rtl/tlb_large_page_off.sv src/rtl/tlb_large_page_off.sv
--- orig/rtl/tlb_large_page_off.sv	1970-01-01 00:00:00.000000000 +0000
+++ src/rtl/tlb_large_page_off.sv	2026-12-25 11:34:33.618848023 +0000
@@ -0,0 +1,21 @@
+// Configuration bit 16 of the large-page array: while it is set, the array is held at reset.
+module tlb_large_page_off (
+  input  logic clk,
+  input  logic reset_n,
+  input  logic scan_en,
+  input  logic config_load,
+  input  logic config_off,
+  output logic off
+);
+
+  // The register is on no scan chain. Shift clears it, so that a capture after shift finds the
+  // array's reset known.
+  always_ff @(posedge clk) begin
+    if (!reset_n || scan_en) begin
+      off <= 1'b0;
+    end else if (config_load) begin
+      off <= config_off;
+    end
+  end
+
+endmodule
