// Operation pipeline of one bank: decode, victim choice, fill write and result.
module tlb_bank_ctrl
  import tlb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,          // raw port, only to hold rsp_valid low
  input  logic                    reset_n,
  input  logic                    test_enable,

  // OPERATION
  input  logic                    op_valid,
  input  logic [1:0]              op_kind,
  input  logic [5:0]              op_set,
  input  logic [63:0]             op_tag,
  input  logic [63:0]             op_data,
  input  logic [2:0]              op_rule,

  // SNAPSHOT
  input  logic [WAYS-1:0]         snap_valid,
  input  logic [WAYS-1:1]         snap_plru,
  input  logic [WAYS-1:0]         snap_way_en,

  // SRAMS
  output logic [SRAMS-1:0]        sram_enable,
  output logic [SRAMS-1:0]        sram_write,
  output logic [5:0]              sram_address,
  output logic [255:0]            sram_write_data,

  // COMPARE
  output logic [62:0]             key,
  output logic [WAYS-1:0]         way_live,
  output logic [WAYS-1:0]         pick,
  output logic                    sweep_linear,
  output logic                    sweep_physical,
  output logic                    sweep_vpid,
  output logic                    sweep_address,
  output logic                    sweep_local,
  output logic                    sweep_guests,
  output logic                    sweep_slot,
  input  logic [WAYS-1:0]         match,
  input  logic [WAYS-1:0]         duplicate,
  input  logic [WAYS-1:0]         clear,
  input  logic [SRAMS-1:0][127:0] selected,

  // STATE UPDATE
  output logic                    update_valid,
  output logic [5:0]              update_set,
  output logic [WAYS-1:0]         clear_ways,
  output logic [WAYS-1:0]         set_ways,
  output logic [WAYS-1:1]         plru_mask,
  output logic [WAYS-1:1]         plru_value,

  // RESULT
  output logic                    rsp_valid,
  output logic                    rsp_hit,
  output logic [63:0]             rsp_data
);

  // P0 registers
  logic            p0_valid;
  logic [1:0]      p0_kind;
  logic [5:0]      p0_set;
  logic [63:0]     p0_tag;
  logic [63:0]     p0_data;
  logic [2:0]      p0_rule;
  logic            p0_clk;

  // P1 logic
  logic            p0_fill;
  logic            p0_sweep;
  logic [WAYS-1:0] free_ways;
  logic [WAYS-1:0] free_first;
  logic            free_any;
  logic [WAYS-1:0] plru_victim;
  logic [WAYS-1:0] fallback;
  logic [WAYS-1:0] duplicate_first;
  logic            duplicate_any;
  logic [WAYS-1:0] victim;
  logic [127:0]    selected_any;

  // P1 registers
  logic            p1_valid;
  logic [1:0]      p1_kind;
  logic [5:0]      p1_set;
  logic [WAYS-1:0] p1_ways;             // matches of a lookup, victim of a fill
  logic [WAYS-1:0] p1_clear;
  logic [127:0]    p1_selected;         // lookup payload in 63:0, or the fill's partner entry
  logic [127:0]    p1_entry;
  logic            p1_clk;
  logic            p1_entry_clk;

  // P2 logic
  logic            p1_lookup;
  logic            p1_fill;
  logic            ways_any;
  logic            ways_multiple;
  logic            lookup_hit;
  logic            fill_write;
  logic            victim_odd;
  logic [WAYS-1:0] touch_ways;
  logic [WAYS-1:0] written_ways;        // ways that the fill in the last P2 wrote
  logic [5:0]      written_set;
  logic [WAYS-1:0] spared_ways;
  logic            rsp_data_enable;
  logic            rsp_clk;

  // OPERATION REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p0_valid <= 1'b0;
    end else begin
      p0_valid <= op_valid;
    end
  end

  tlb_clock_gate u_p0_gate (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (test_enable),
    .gated_clk   (p0_clk)
  );

  always_ff @(posedge p0_clk) begin
    p0_kind <= op_kind;
    p0_set <= op_set;
    p0_tag <= op_tag;
    p0_data <= op_data;
    p0_rule <= op_rule;
  end

  // P1 DECODE
  assign p0_fill = p0_kind == OP_FILL;
  assign p0_sweep = p0_kind == OP_SWEEP;

  assign key = p0_tag[62:0];
  assign way_live = snap_valid & snap_way_en;

  assign sweep_linear = p0_sweep & (p0_rule == SWEEP_ADDRESS | p0_rule == SWEEP_VPID | p0_rule == SWEEP_VPID_LOCAL | p0_rule == SWEEP_ALL_GUESTS);
  assign sweep_physical = p0_sweep & (p0_rule == SWEEP_SLOT | p0_rule == SWEEP_ALL_SLOTS);
  assign sweep_vpid = p0_rule == SWEEP_ADDRESS | p0_rule == SWEEP_VPID | p0_rule == SWEEP_VPID_LOCAL;
  assign sweep_address = p0_rule == SWEEP_ADDRESS;
  assign sweep_local = p0_rule == SWEEP_VPID_LOCAL;
  assign sweep_guests = p0_rule == SWEEP_ALL_GUESTS;
  assign sweep_slot = p0_rule == SWEEP_SLOT;

  // FIRST FREE WAY
  assign free_ways = ~snap_valid & snap_way_en;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      free_first[way] = free_ways[way] & ~seen;
      seen = seen | free_ways[way];
    end
  end

  assign free_any = |free_ways;

  // MASKED PSEUDO-LRU WALK
  // Node n has children 2n and 2n + 1, and leaf WAYS + w is way w. The walk leaves the
  // pointed half wherever that half holds no enabled way.
  always_comb begin
    logic [2*WAYS-1:1] enabled_below;
    logic [WAYS-1:1]   upper;
    logic              on_path;
    for (int way = 0; way < WAYS; way++) begin
      enabled_below[WAYS+way] = snap_way_en[way];
    end
    for (int node = WAYS - 1; node >= 1; node--) begin
      enabled_below[node] = enabled_below[2*node] | enabled_below[2*node+1];
    end
    for (int node = 1; node < WAYS; node++) begin
      upper[node] = enabled_below[2*node+1] & (snap_plru[node] | ~enabled_below[2*node]);
    end
    for (int way = 0; way < WAYS; way++) begin
      on_path = snap_way_en[way];
      for (int node = WAYS + way; node > 1; node = node / 2) begin
        on_path = on_path & (upper[node/2] == (node % 2 == 1));
      end
      plru_victim[way] = on_path;
    end
  end

  assign fallback = free_any ? free_first : plru_victim;

  // DUPLICATE
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      duplicate_first[way] = duplicate[way] & ~seen;
      seen = seen | duplicate[way];
    end
  end

  assign duplicate_any = |duplicate;
  assign victim = duplicate_any ? duplicate_first : fallback;

  // ENTRY SELECT
  // A fill picks the partner way of its victim, so that the SRAM word can be rewritten whole.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      pick[way] = p0_fill ? victim[way^1] : match[way];
    end
  end

  always_comb begin
    selected_any = '0;
    for (int sram = 0; sram < SRAMS; sram++) begin
      selected_any = selected_any | selected[sram];
    end
  end

  // P1 REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
    end
  end

  tlb_clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (p0_valid),
    .test_enable (test_enable),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_kind <= p0_kind;
    p1_set <= p0_set;
    p1_ways <= p0_fill ? victim : match;
    p1_clear <= clear;
    p1_selected <= selected_any;
  end

  tlb_clock_gate u_p1_entry_gate (
    .clk         (clk),
    .enable      (p0_valid & p0_fill),
    .test_enable (test_enable),
    .gated_clk   (p1_entry_clk)
  );

  always_ff @(posedge p1_entry_clk) begin
    p1_entry <= {p0_tag, p0_data};
  end

  // P2 RESOLUTION
  assign p1_lookup = p1_kind == OP_LOOKUP;
  assign p1_fill = p1_kind == OP_FILL;

  always_comb begin
    logic seen;
    logic twice;
    seen = 1'b0;
    twice = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      twice = twice | (seen & p1_ways[way]);
      seen = seen | p1_ways[way];
    end
    ways_any = seen;
    ways_multiple = twice;
  end

  assign lookup_hit = p1_valid & p1_lookup & ways_any & ~ways_multiple;
  assign fill_write = p1_valid & p1_fill & ways_any;

  // STATE UPDATE
  assign update_valid = p1_valid;
  assign update_set = p1_set;
  assign clear_ways = (p1_clear | (p1_ways & {WAYS{p1_lookup & ways_multiple}})) & ~spared_ways;
  assign set_ways = p1_ways & {WAYS{p1_fill}};
  assign touch_ways = p1_ways & {WAYS{lookup_hit | fill_write}};

  // LAST FILL WRITE
  // An operation one slot behind a fill read its set before the fill's write, so its clears must
  // spare the way that the fill has just written. Without this, a double match or a parity clear
  // of the old entry removes the new one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written_ways <= '0;
    end else begin
      written_ways <= set_ways & {WAYS{fill_write}};
    end
  end

  always_ff @(posedge clk) begin
    if (fill_write) begin
      written_set <= p1_set;
    end
  end

  assign spared_ways = written_ways & {WAYS{written_set == p1_set}};

  // A hit or fill on way w turns every node on its path away from w.
  always_comb begin
    logic [2*WAYS-1:1] touched_below;
    for (int way = 0; way < WAYS; way++) begin
      touched_below[WAYS+way] = touch_ways[way];
    end
    for (int node = WAYS - 1; node >= 1; node--) begin
      touched_below[node] = touched_below[2*node] | touched_below[2*node+1];
    end
    for (int node = 1; node < WAYS; node++) begin
      plru_mask[node] = touched_below[node];
      plru_value[node] = touched_below[2*node];
    end
  end

  // SRAM CONTROL
  // The write of a fill is sampled at the end of P2. The top leaves that slot empty, so the
  // address comes from the fill and no read competes with it.
  always_comb begin
    logic odd;
    odd = 1'b0;
    for (int sram = 0; sram < SRAMS; sram++) begin
      sram_write[sram] = fill_write & (p1_ways[2*sram] | p1_ways[2*sram+1]);
      odd = odd | p1_ways[2*sram+1];
    end
    victim_odd = odd;
  end

  assign sram_enable = {SRAMS{op_valid}} | sram_write;
  assign sram_address = fill_write ? p1_set : op_set;
  assign sram_write_data = victim_odd ? {p1_entry, p1_selected} : {p1_selected, p1_entry};

  // RESULT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
      rsp_hit <= 1'b0;
    end else begin
      rsp_valid <= rst_n & p1_valid & p1_lookup;
      rsp_hit <= lookup_hit;
    end
  end

  assign rsp_data_enable = (p1_valid & p1_lookup) | ~reset_n;

  tlb_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (rsp_data_enable),
    .test_enable (test_enable),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data <= p1_selected[63:0] & {64{lookup_hit & reset_n}};
  end

  // A fill's write slot must stay empty. The check waits for the first reset, because a simulation
  // from a random start state has no meaningful operations before it.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  no_operation_in_write_slot : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) !(fill_write && op_valid));
`endif

endmodule
