// DS stage: bank decode, per-bank arbitration, fill scoreboard and the current context.
module tlb_dispatch
  import tlb_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // PORT HEADS
  input  logic [2:0]       head_valid,
  input  logic [2:0][51:0] head_addr,
  input  logic [2:0]       head_type,
  output logic [2:0]       granted,

  // FILLS
  input  logic             fill_valid,
  input  logic [2:0]       fill_bank,
  input  logic [5:0]       fill_set,
  input  logic [63:0]      fill_tag,
  input  logic [63:0]      fill_data,
  output logic             fill_issue,
  output logic             banks_quiet,   // no fill write outstanding

  // FAULT REMOVAL
  input  logic             purge_next,    // a removal comes in the next cycle
  input  logic             purge_valid,   // a removal of the fill's set, in every bank

  // COMMAND OPERATIONS
  input  logic             sweep_valid,
  input  logic [5:0]       sweep_set,
  input  logic [63:0]      sweep_key,
  input  logic [2:0]       sweep_rule,
  input  logic [7:0]       sweep_exact,
  input  logic             config_valid,
  input  logic [15:0]      config_way_en,

  // CONTEXT UPDATE
  input  logic             context_load,
  input  logic [15:0]      context_vpid,
  input  logic [11:0]      context_pcid,
  input  logic             context_ept_en,
  input  logic [3:0]       context_slot,
  input  logic [39:0]      context_eptp,

  // SPINE
  output logic [2:0][5:0]  spine_set,
  output logic [2:0][30:0] spine_page,
  output logic [2:0]       spine_type,
  output logic [7:0][3:0]  spine_grant,   // per bank: maintenance, fetch, load-store 1, load-store 0
  output logic [1:0]       spine_kind,
  output logic [5:0]       spine_maint_set,
  output logic [63:0]      spine_tag,
  output logic [63:0]      spine_data,
  output logic [2:0]       spine_rule,
  output logic [7:0]       spine_exact,
  output logic             spine_cfg_valid,
  output logic [15:0]      spine_cfg_way_en,
  output logic [15:0]      ctx_vpid,
  output logic [11:0]      ctx_pcid,
  output logic             ctx_ept_en,
  output logic [3:0]       ctx_slot,
  output logic [39:0]      ctx_eptp
);

  logic [7:0]      fill_take;
  logic [7:0]      fill_stage_1;    // fill issued one cycle ago
  logic [7:0]      fill_stage_2;    // fill issued two cycles ago, its write slot is now
  logic [7:0][2:0] want;
  logic [7:0][2:0] bank_win;
  logic [7:0][2:0] last_grant;
  logic            maint_load;
  logic [63:0]     purge_tag;
  logic [138:0]    maint_next;

  // ROUND ROBIN
  function automatic logic [2:0] pick(input logic [2:0] request, input logic [2:0] last);
    logic [2:0] grant;
    unique case (last)
      3'b001:  grant = request[1] ? 3'b010 : (request[2] ? 3'b100 : (request[0] ? 3'b001 : 3'b000));
      3'b010:  grant = request[2] ? 3'b100 : (request[0] ? 3'b001 : (request[1] ? 3'b010 : 3'b000));
      default: grant = request[0] ? 3'b001 : (request[1] ? 3'b010 : (request[2] ? 3'b100 : 3'b000));
    endcase
    return grant;
  endfunction

  // ARBITRATION
  // A fill takes its bank ahead of lookups, and nothing is issued to a bank in its fill write slot.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fill_take[b] = fill_valid & (fill_bank == b[2:0]) & !fill_stage_1[b] & !fill_stage_2[b] & !sweep_valid;
      for (int p = 0; p < 3; p++) begin
        want[b][p] = head_valid[p] & (head_addr[p][14:12] == b[2:0]) & !fill_stage_2[b] & !fill_take[b] & !sweep_valid;
      end
      bank_win[b] = pick(want[b], last_grant[b]);
    end
  end

  always_comb begin
    granted = 3'b000;
    for (int b = 0; b < BANKS; b++) begin
      granted = granted | bank_win[b];
    end
  end

  assign fill_issue = |fill_take;
  assign banks_quiet = !(|fill_stage_1) & !(|fill_stage_2);

  // GRANTS AND SCOREBOARD
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_stage_1 <= '0;
      fill_stage_2 <= '0;
      spine_cfg_valid <= 1'b0;
      spine_exact <= 8'd0;
      for (int b = 0; b < BANKS; b++) begin
        spine_grant[b] <= 4'b0000;
        last_grant[b] <= 3'b100;
      end
    end else begin
      // A fault's removal takes every bank in the cycle after its decision, which the banks then hold
      // as a write slot, so that no lookup and no fill is issued with it.
      fill_stage_1 <= fill_take;
      fill_stage_2 <= fill_stage_1 | {BANKS{purge_next}};
      spine_cfg_valid <= config_valid;
      spine_exact <= sweep_valid ? sweep_exact : 8'd0;
      for (int b = 0; b < BANKS; b++) begin
        spine_grant[b] <= {fill_take[b] | sweep_valid | purge_valid, bank_win[b]};
        if (|bank_win[b]) begin
          last_grant[b] <= bank_win[b];
        end
      end
    end
  end

  // PORT STREAMS
  tlb_top_gated_reg #(.WIDTH(38)) u_stream_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (granted[0]),
    .d       ({head_addr[0][20:15], head_type[0] ? head_addr[0][51:21] : {4'b0000, head_addr[0][47:21]}, head_type[0]}),
    .q       ({spine_set[0], spine_page[0], spine_type[0]})
  );

  tlb_top_gated_reg #(.WIDTH(38)) u_stream_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (granted[1]),
    .d       ({head_addr[1][20:15], head_type[1] ? head_addr[1][51:21] : {4'b0000, head_addr[1][47:21]}, head_type[1]}),
    .q       ({spine_set[1], spine_page[1], spine_type[1]})
  );

  tlb_top_gated_reg #(.WIDTH(38)) u_stream_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (granted[2]),
    .d       ({head_addr[2][20:15], head_type[2] ? head_addr[2][51:21] : {4'b0000, head_addr[2][47:21]}, head_type[2]}),
    .q       ({spine_set[2], spine_page[2], spine_type[2]})
  );

  // MAINTENANCE STREAM
  // A fault's removal is a VPID sweep of the fill's set. That rule reads only the VPID of its key and
  // none of its data, so the rest of the word is the fill path's and unused.
  assign maint_load = fill_issue | sweep_valid | purge_valid;

  always_comb begin
    purge_tag = fill_tag;
    purge_tag[TAG_VPID_LSB +: 16] = ctx_vpid;
  end

  always_comb begin
    if (sweep_valid) begin
      maint_next = {OP_SWEEP, sweep_set, sweep_key, 64'd0, sweep_rule};
    end else if (purge_valid) begin
      maint_next = {OP_SWEEP, fill_set, purge_tag, fill_data, SWEEP_VPID};
    end else begin
      maint_next = {OP_FILL, fill_set, fill_tag, fill_data, 3'd0};
    end
  end

  tlb_top_gated_reg #(.WIDTH(139)) u_maint (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (maint_load),
    .d       (maint_next),
    .q       ({spine_kind, spine_maint_set, spine_tag, spine_data, spine_rule})
  );

  // WAY ENABLES
  tlb_top_gated_reg #(.WIDTH(16)) u_way_en (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (config_valid),
    .d       (config_way_en),
    .q       (spine_cfg_way_en)
  );

`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  removal_alone : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) purge_valid |-> !fill_valid && !sweep_valid && (&fill_stage_2));
`endif

  // CURRENT CONTEXT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctx_vpid <= 16'd0;
      ctx_pcid <= 12'd0;
      ctx_ept_en <= 1'b0;
      ctx_slot <= 4'd0;
      ctx_eptp <= 40'd0;
    end else if (context_load) begin
      ctx_vpid <= context_vpid;
      ctx_pcid <= context_pcid;
      ctx_ept_en <= context_ept_en;
      ctx_slot <= context_slot;
      ctx_eptp <= context_eptp;
    end
  end

endmodule
