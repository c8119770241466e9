// Sixteen-entry fully associative array of 2 MB and 1 GB translations, three lookups per cycle.
module tlb_large_page
  import tlb_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // LOOKUPS
  input  logic [2:0][51:0] head_addr,
  input  logic [2:0]       head_type,
  input  logic [2:0]       granted,
  input  logic [15:0]      ctx_vpid,
  input  logic [11:0]      ctx_pcid,
  input  logic             ctx_ept_en,
  input  logic [3:0]       ctx_slot,
  output logic [2:0]       hit,
  output logic [2:0][39:0] hit_frame,
  output logic [2:0][4:0]  hit_perm,
  output logic [2:0][2:0]  hit_memtype,
  output logic [2:0][1:0]  hit_size,

  // INSTALL
  input  logic             install_valid,
  input  logic [63:0]      install_tag,
  input  logic [63:0]      install_payload,
  input  logic [1:0]       install_size,

  // CLEAR
  input  logic             clear_valid,
  input  logic [2:0]       clear_rule,
  input  logic [15:0]      clear_vpid,
  input  logic [17:0]      clear_region,       // VA[47:30]
  input  logic [3:0]       clear_slot,

  // FAULT REMOVAL
  input  logic             purge_valid,

  // CONFIGURATION
  input  logic             config_load,        // one cycle after the sequencer's configuration
  input  logic             config_off
);

  localparam int ENTRIES = LARGE_ENTRIES;
  localparam int ENTRY_BITS = 63 + 48 + 2 + 1;

  logic [ENTRIES-1:0]                 entry_valid;
  logic [ENTRIES-1:0]                 valid_now;
  logic [ENTRIES-1:0]                 clear_pending;     // lookup clears of the last cycle
  logic [ENTRIES-1:0]                 clear_next;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] entry;
  logic [ENTRIES-1:0][62:0]           entry_tag;
  logic [ENTRIES-1:0][47:0]           entry_payload;
  logic [ENTRIES-1:0][1:0]            entry_size;
  logic [ENTRIES-1:0]                 entry_parity_good;
  logic [2:0][63:0]                   key;
  logic [2:0][ENTRIES-1:0]            match;
  logic [2:0]                         multiple;
  logic [ENTRIES-1:0]                 duplicate;
  logic [ENTRIES-1:0]                 install_select;
  logic [3:0]                         victim;
  logic [ENTRIES-1:0]                 rule_hit;
  logic [ENTRIES-1:0]                 purge_hit;
  logic [ENTRIES-1:0]                 valid_next;
  logic [ENTRIES-1:1]                 tree;
  logic [ENTRIES-1:1]                 tree_now;
  logic [3:0]                         touch_pending;     // hits of the three ports, then the install
  logic [3:0][3:0]                    touch_way;
  logic                               install_parity_good;
  logic                               any_read;
  logic                               large_off;         // configuration bit 16
  logic                               array_reset_n;

  // ENTRY FIELDS
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_tag[e] = entry[e][113:51];
      entry_payload[e] = entry[e][50:3];
      entry_size[e] = entry[e][2:1];
      entry_parity_good[e] = entry[e][0];
    end
  end

  // KEYS
  tlb_top_lookup_key u_key_0 (
    .page        (head_type[0] ? head_addr[0][51:21] : {4'b0000, head_addr[0][47:21]}),
    .lookup_type (head_type[0]),
    .vpid        (ctx_vpid),
    .pcid        (ctx_pcid),
    .ept_en      (ctx_ept_en),
    .slot        (ctx_slot),
    .key         (key[0])
  );

  tlb_top_lookup_key u_key_1 (
    .page        (head_type[1] ? head_addr[1][51:21] : {4'b0000, head_addr[1][47:21]}),
    .lookup_type (head_type[1]),
    .vpid        (ctx_vpid),
    .pcid        (ctx_pcid),
    .ept_en      (ctx_ept_en),
    .slot        (ctx_slot),
    .key         (key[1])
  );

  tlb_top_lookup_key u_key_2 (
    .page        (head_type[2] ? head_addr[2][51:21] : {4'b0000, head_addr[2][47:21]}),
    .lookup_type (head_type[2]),
    .vpid        (ctx_vpid),
    .pcid        (ctx_pcid),
    .ept_en      (ctx_ept_en),
    .slot        (ctx_slot),
    .key         (key[2])
  );

  // COMPARE
  // A 1 GB entry keeps page bits 8:0 at zero and leaves them out of the compare.
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        match[p][e] = valid_now[e]
                    & entry_parity_good[e]
                    & (entry_tag[e][60:55] == key[p][60:55])
                    & (entry_tag[e][42:9] == key[p][42:9])
                    & ((entry_size[e] == SIZE_1G) | (entry_tag[e][8:0] == key[p][8:0]))
                    & (entry_tag[e][TAG_GLOBAL] | (entry_tag[e][54:43] == key[p][54:43]));
      end
    end
  end

  // RESULT
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      multiple[p] = (match[p] & (match[p] - 16'd1)) != '0;
      hit[p] = (match[p] != '0) & !multiple[p];
      hit_frame[p] = '0;
      hit_perm[p] = '0;
      hit_memtype[p] = '0;
      hit_size[p] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (match[p][e]) begin
          hit_frame[p] = hit_frame[p] | entry_payload[e][PAY_FRAME_LSB +: 40];
          hit_perm[p] = hit_perm[p] | entry_payload[e][PAY_PERM_LSB +: 5];
          hit_memtype[p] = hit_memtype[p] | entry_payload[e][PAY_MEMTYPE_LSB +: 3];
          hit_size[p] = hit_size[p] | entry_size[e];
        end
      end
    end
  end

  // VICTIM
  // A valid entry with the same tag first, then the lowest invalid entry, then the pseudo-LRU entry.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      duplicate[e] = valid_now[e] & (entry_tag[e] == install_tag[62:0]);
    end
  end

  always_comb begin
    logic [3:0] node;
    node = 4'd1;
    for (int level = 0; level < 3; level++) begin
      node = {node[2:0], tree_now[node]};
    end
    victim = {node[2:0], tree_now[node]};
  end

  always_comb begin
    logic found;
    install_select = '0;
    found = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (duplicate[e] & !found) begin
        install_select[e] = 1'b1;
        found = 1'b1;
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (!valid_now[e] & !found) begin
        install_select[e] = 1'b1;
        found = 1'b1;
      end
    end
    if (!found) begin
      install_select[victim] = 1'b1;
    end
  end

  // CLEAR RULES
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic linear_entry;
      logic physical_entry;
      logic vpid_same;
      logic slot_same;
      logic region_same;
      linear_entry = (entry_tag[e][60:59] == ENTRY_LINEAR) | (entry_tag[e][60:59] == ENTRY_COMBINED);
      physical_entry = (entry_tag[e][60:59] == ENTRY_COMBINED) | (entry_tag[e][60:59] == ENTRY_GUEST_PHYSICAL);
      vpid_same = entry_tag[e][42:27] == clear_vpid;
      slot_same = entry_tag[e][58:55] == clear_slot;
      region_same = entry_tag[e][26:9] == clear_region;
      unique case (clear_rule)
        SWEEP_ADDRESS:    rule_hit[e] = linear_entry & vpid_same & region_same;
        SWEEP_VPID:       rule_hit[e] = linear_entry & vpid_same;
        SWEEP_VPID_LOCAL: rule_hit[e] = linear_entry & vpid_same & !entry_tag[e][TAG_GLOBAL];
        SWEEP_ALL_GUESTS: rule_hit[e] = linear_entry & (entry_tag[e][42:27] != 16'd0);
        SWEEP_SLOT:       rule_hit[e] = physical_entry & slot_same;
        SWEEP_ALL_SLOTS:  rule_hit[e] = physical_entry;
        default:          rule_hit[e] = 1'b0;
      endcase
    end
  end

  // FAULT REMOVAL
  // Every linear and combined entry goes. A compare per entry did not fit the routed array.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      purge_hit[e] = (entry_tag[e][60:59] == ENTRY_LINEAR) | (entry_tag[e][60:59] == ENTRY_COMBINED);
    end
  end

  // DEFERRED UPDATES
  // Lookup clears and pseudo-LRU touches are registered and applied at the start of the next cycle,
  // which keeps them off the fetch path from the west end; every reader sees the state with them applied.
  function automatic logic [ENTRIES-1:1] touch(input logic [ENTRIES-1:1] state, input logic [3:0] way);
    logic [ENTRIES-1:1] updated;
    logic [3:0]         node;
    updated = state;
    node = 4'd1;
    for (int level = 0; level < 4; level++) begin
      updated[node] = !way[3 - level];
      node = {node[2:0], way[3 - level]};
    end
    return updated;
  endfunction

  function automatic logic [3:0] encode(input logic [ENTRIES-1:0] one_hot);
    logic [3:0] index;
    index = 4'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (one_hot[e]) begin
        index = index | e[3:0];
      end
    end
    return index;
  endfunction

  assign valid_now = entry_valid & ~clear_pending;

  always_comb begin
    tree_now = tree;
    for (int k = 0; k < 4; k++) begin
      if (touch_pending[k]) begin
        tree_now = touch(tree_now, touch_way[k]);
      end
    end
  end

  // LOOKUP CLEARS
  // Entries that matched more than once and entries with bad parity go; an install wins over a clear.
  assign any_read = (|granted) | install_valid;

  always_comb begin
    clear_next = '0;
    for (int p = 0; p < 3; p++) begin
      if (granted[p] & multiple[p]) begin
        clear_next = clear_next | match[p];
      end
    end
    if (any_read) begin
      clear_next = clear_next | (valid_now & ~entry_parity_good);
    end
    if (install_valid) begin
      clear_next = clear_next & ~install_select;
    end
  end

  // VALID BITS
  always_comb begin
    valid_next = valid_now;
    if (clear_valid) begin
      valid_next = valid_next & ~rule_hit;
    end
    if (purge_valid) begin
      valid_next = valid_next & ~purge_hit;
    end
    if (install_valid) begin
      valid_next = valid_next | install_select;
    end
  end

  // DEFEATURE
  tlb_large_page_off u_off (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .config_load (config_load),
    .config_off  (config_off),
    .off         (large_off)
  );

  assign array_reset_n = reset_n & !large_off;

  always_ff @(posedge clk) begin
    if (!array_reset_n) begin
      entry_valid <= '0;
      clear_pending <= '0;
      tree <= '0;
      touch_pending[3] <= 1'b0;
      touch_way <= '0;
    end else begin
      entry_valid <= valid_next;
      clear_pending <= clear_next;
      tree <= tree_now;
      touch_pending[3] <= install_valid;
      touch_way <= {encode(install_select), encode(match[2]), encode(match[1]), encode(match[0])};
    end
  end

  // The lookup touch flags keep the plain reset, since no lookup hits an array held at reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      touch_pending[2:0] <= 3'b000;
    end else begin
      touch_pending[2:0] <= granted & hit;
    end
  end

  // ENTRIES
  assign install_parity_good = !(^install_tag) & !(^install_payload);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    tlb_top_gated_reg #(.WIDTH(ENTRY_BITS)) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (install_valid & install_select[e]),
      .d       ({install_tag[62:0], install_payload[47:0], install_size, install_parity_good}),
      .q       (entry[e])
    );
  end

endmodule
