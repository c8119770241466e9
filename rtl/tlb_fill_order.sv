// Walk table, fill acceptance, stale drop and walk completions.
module tlb_fill_order
  import tlb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,              // reset pin, taken by the ready and valid flops
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              open_next,

  // WALKER FILLS
  input  logic              fill_valid,
  output logic              fill_ready,
  input  logic [3:0]        fill_walk,
  input  logic [1:0]        fill_status,
  input  logic [1:0]        fill_size,
  input  logic [127:0]      fill_data,

  // ALLOCATION
  input  logic [2:0]        alloc_valid,
  input  logic [2:0][3:0]   alloc_walk,
  input  logic [2:0][51:0]  alloc_addr,
  input  logic [2:0]        alloc_type,
  input  logic [2:0]        named_valid,        // status-1 responses, one per port
  input  logic [2:0][3:0]   named_walk,
  input  logic [15:0]       ctx_vpid,
  input  logic [11:0]       ctx_pcid,
  input  logic              ctx_ept_en,
  input  logic [3:0]        ctx_slot,
  input  logic [39:0]       ctx_eptp,
  input  logic              mark_stale,
  input  logic              command_busy,

  // WALK TABLE VIEW
  output logic [15:0]       walk_free,
  output logic [15:0]       walk_matchable,
  output logic [15:0][51:0] walk_addr,
  output logic [15:0]       walk_type,
  input  logic [3:0]        request_walk,
  output logic [15:0]       request_vpid,
  output logic [11:0]       request_pcid,
  output logic              request_ept_en,
  output logic [3:0]        request_slot,
  output logic [39:0]       request_eptp,

  // ISSUE
  output logic              bank_fill_valid,
  output logic [2:0]        bank_fill_bank,
  output logic [5:0]        bank_fill_set,
  output logic [63:0]       bank_fill_tag,
  output logic [63:0]       bank_fill_data,
  input  logic              bank_fill_issue,
  output logic              large_fill_valid,
  output logic [63:0]       large_fill_tag,
  output logic [63:0]       large_fill_payload,
  output logic [1:0]        large_fill_size,
  output logic              buffer_empty,

  // FAULT REMOVAL
  output logic              purge_next,         // a linear walk's fault is decided
  output logic              purge_valid,        // its removal, a cycle later

  // COMPLETIONS
  output logic [2:0]        cpl_valid,
  output logic [3:0]        cpl_walk,
  output logic [1:0]        cpl_status,
  output logic [39:0]       cpl_frame,
  output logic [4:0]        cpl_perm,
  output logic [2:0]        cpl_memtype,
  output logic [1:0]        cpl_size
);

  localparam int CONTEXT_BITS = 16 + 12 + 1 + 4 + 40;
  localparam int RECORD_BITS = 4 + 2 + 50;   // walk, status, frame, permissions, memory type, size
  localparam int DELAY = 8;
  localparam int CONTEXT_EPT_EN = 4 + 40;   // above the slot and the EPTP

  // WALK STATE
  logic [15:0]                    in_use;
  logic [15:0]                    stale;
  logic [15:0]                    filled;      // fill decided, completion pending
  logic [15:0][2:0]               requesters;
  logic [15:0][CONTEXT_BITS-1:0]  walk_context;
  logic [15:0]                    alloc_hit;
  logic [15:0][52:0]              alloc_record;
  logic [15:0][2:0]               named_bits;

  // FILL BUFFER
  logic                           buffer_valid;
  logic                           buffer_take;
  logic [3:0]                     buffer_walk;
  logic [1:0]                     buffer_status;
  logic [1:0]                     buffer_size;
  logic [127:0]                   buffer_data;
  logic                           outstanding;
  logic                           large_entry;
  logic                           installable;
  logic                           decide;
  logic                           complete;
  logic [1:0]                     outcome;

  // COMPLETION DELAY LINE
  logic [DELAY:1]                 stage_valid;
  logic [DELAY:1][RECORD_BITS-1:0] stage_record;
  logic [RECORD_BITS-1:0]         record;
  logic [3:0]                     leaving_walk;
  logic [2:0]                     leaving_mask;
  logic [1:0]                     decided_status;

  // ALLOCATION DECODE
  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      alloc_hit[w] = 1'b0;
      alloc_record[w] = '0;
      named_bits[w] = 3'b000;
      for (int p = 0; p < 3; p++) begin
        if (alloc_valid[p] & (alloc_walk[p] == w[3:0])) begin
          alloc_hit[w] = 1'b1;
          alloc_record[w] = {alloc_addr[p], alloc_type[p]};
        end
        if (named_valid[p] & (named_walk[p] == w[3:0])) begin
          named_bits[w][p] = 1'b1;
        end
      end
    end
  end

  // WALK ENTRIES
  for (genvar w = 0; w < WALKS; w++) begin : g_walk
    tlb_top_gated_reg #(.WIDTH(53 + CONTEXT_BITS)) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (alloc_hit[w]),
      .d       ({alloc_record[w], ctx_vpid, ctx_pcid, ctx_ept_en, ctx_slot, ctx_eptp}),
      .q       ({walk_addr[w], walk_type[w], walk_context[w]})
    );
  end

  assign walk_free = ~in_use;
  assign walk_matchable = in_use & ~stale;
  assign {request_vpid, request_pcid, request_ept_en, request_slot, request_eptp} = walk_context[request_walk];

  // FILL BUFFER
  assign buffer_take = fill_valid & fill_ready;

  // The buffer loads in every cycle in which the port is ready, so that no input reaches its clock
  // gate. The ready is low while the buffer holds a fill.
  tlb_top_gated_reg #(.WIDTH(136)) u_buffer (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (fill_ready),
    .d       ({fill_walk, fill_status, fill_size, fill_data}),
    .q       ({buffer_walk, buffer_status, buffer_size, buffer_data})
  );

  // FILL DECISION
  // The stale check is made here, at issue, so a fill that waited for its bank is still dropped.
  assign outstanding = in_use[buffer_walk] & !filled[buffer_walk];
  assign large_entry = (buffer_size == SIZE_2M) | (buffer_size == SIZE_1G);

  always_comb begin
    if (stale[buffer_walk]) begin
      outcome = CPL_RETRY;
    end else if (buffer_status != FILL_ENTRY) begin
      outcome = CPL_FAULT;
    end else begin
      outcome = CPL_FILLED;
    end
  end

  // A guest-physical walk made with EPT off has no root to tag its entry with, so its fill is not
  // installed and completes without a bank slot.
  assign installable = (walk_type[buffer_walk] == REQ_LINEAR) | walk_context[buffer_walk][CONTEXT_EPT_EN];

  assign bank_fill_valid = buffer_valid & outstanding & (outcome == CPL_FILLED) & installable & !large_entry;
  assign bank_fill_bank = walk_addr[buffer_walk][14:12];
  assign bank_fill_set = walk_addr[buffer_walk][20:15];
  assign bank_fill_tag = buffer_data[127:64];
  assign bank_fill_data = buffer_data[63:0];
  assign large_fill_valid = buffer_valid & outstanding & (outcome == CPL_FILLED) & installable & large_entry;
  assign large_fill_tag = buffer_data[127:64];
  assign large_fill_payload = buffer_data[63:0];
  assign large_fill_size = buffer_size;

  assign decide = buffer_valid & (!bank_fill_valid | bank_fill_issue);
  assign complete = decide & outstanding;
  assign buffer_empty = !buffer_valid;

  always_comb begin
    record = '0;
    record[RECORD_BITS-1 -: 4] = buffer_walk;
    record[RECORD_BITS-5 -: 2] = outcome;
    if (outcome == CPL_FILLED) begin
      record[49:0] = {buffer_data[PAY_FRAME_LSB +: 40], buffer_data[PAY_PERM_LSB +: 5], buffer_data[PAY_MEMTYPE_LSB +: 3], buffer_size};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= buffer_take | (buffer_valid & !decide);
    end
  end

  always_ff @(posedge clk) begin
    fill_ready <= rst_n & open_next & !(buffer_take | (buffer_valid & !decide));
  end

  // COMPLETION DELAY LINE
  // A decided walk stays matchable for eight cycles, which covers every lookup that passed DS before
  // the fill was visible (it reaches SR seven cycles after the decision). The walk is then freed, and
  // its completion leaves together with the response of the last miss that merged into it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DELAY-1:1], complete};
    end
  end

  tlb_top_gated_reg #(.WIDTH(RECORD_BITS)) u_stage_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (complete),
    .d       (record),
    .q       (stage_record[1])
  );

  for (genvar s = 2; s <= DELAY; s++) begin : g_stage
    tlb_top_gated_reg #(.WIDTH(RECORD_BITS)) u_stage (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (stage_valid[s - 1]),
      .d       (stage_record[s - 1]),
      .q       (stage_record[s])
    );
  end

  // FAULT REMOVAL
  // A linear walk that faulted clears its set in the cycle after the decision. The buffer is reloaded
  // two cycles after a decision at the earliest, so it still names the walk, the set is the one that a
  // fill of the walk uses, and the buffer holds no fill.
  assign decided_status = stage_record[1][RECORD_BITS-5 -: 2];
  assign purge_next = complete & (outcome == CPL_FAULT) & (walk_type[buffer_walk] == REQ_LINEAR);
  assign purge_valid = stage_valid[1] & (decided_status == CPL_FAULT) & (walk_type[buffer_walk] == REQ_LINEAR);

`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  removal_without_fill : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) purge_valid |-> !buffer_valid);
`endif

  assign leaving_walk = stage_record[DELAY][RECORD_BITS-1 -: 4];
  assign leaving_mask = requesters[leaving_walk] | named_bits[leaving_walk];

  // WALK STATE UPDATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_use <= '0;
      stale <= '0;
      filled <= '0;
      requesters <= '0;
    end else begin
      for (int w = 0; w < WALKS; w++) begin
        if (alloc_hit[w]) begin
          in_use[w] <= 1'b1;
          stale[w] <= mark_stale | command_busy;
          filled[w] <= 1'b0;
          requesters[w] <= named_bits[w];
        end else begin
          if (mark_stale) begin
            stale[w] <= 1'b1;
          end
          requesters[w] <= requesters[w] | named_bits[w];
          if (complete & (buffer_walk == w[3:0])) begin
            filled[w] <= 1'b1;
          end
          if (stage_valid[DELAY] & (leaving_walk == w[3:0])) begin
            in_use[w] <= 1'b0;
          end
        end
      end
    end
  end

  // COMPLETION OUTPUTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cpl_walk <= 4'd0;
      cpl_status <= 2'd0;
      cpl_frame <= 40'd0;
      cpl_perm <= 5'd0;
      cpl_memtype <= 3'd0;
      cpl_size <= 2'd0;
    end else if (stage_valid[DELAY]) begin
      {cpl_walk, cpl_status, cpl_frame, cpl_perm, cpl_memtype, cpl_size} <= stage_record[DELAY];
    end
  end

  always_ff @(posedge clk) begin
    cpl_valid <= {3{rst_n & reset_n & stage_valid[DELAY]}} & leaving_mask;
  end

endmodule
