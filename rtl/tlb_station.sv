// Spine station of one partition pair: operation registers, return registers and reset stage.
module tlb_station
  import tlb_pkg::*;
(
  input  logic             clk,
  input  logic             reset_in,
  input  logic             scan_en,
  output logic             bank_rst_n,

  // SPINE
  input  logic [2:0][5:0]  spine_set,
  input  logic [2:0][30:0] spine_page,
  input  logic [2:0]       spine_type,
  input  logic [1:0][3:0]  spine_grant,   // grants of the even and the odd bank of the pair
  input  logic [1:0]       spine_kind,
  input  logic [5:0]       spine_maint_set,
  input  logic [63:0]      spine_tag,
  input  logic [63:0]      spine_data,
  input  logic [2:0]       spine_rule,
  input  logic [1:0]       spine_exact,
  input  logic             spine_cfg_valid,
  input  logic [15:0]      spine_cfg_way_en,
  input  logic [15:0]      ctx_vpid,
  input  logic [11:0]      ctx_pcid,
  input  logic             ctx_ept_en,
  input  logic [3:0]       ctx_slot,

  // PARTITION OPERATIONS
  output logic [1:0]       op_valid,
  output logic [1:0][1:0]  op_kind,
  output logic [1:0][5:0]  op_set,
  output logic [1:0][63:0] op_tag,
  output logic [1:0][63:0] op_data,
  output logic [1:0][2:0]  op_rule,
  output logic             cfg_valid,
  output logic [15:0]      cfg_way_en,

  // PARTITION RESULTS
  input  logic [1:0]       rsp_valid,
  input  logic [1:0]       rsp_hit,
  input  logic [1:0][63:0] rsp_data,
  output logic [1:0]       return_hit,
  output logic [1:0][47:0] return_data
);

  logic             reset_n;
  logic [1:0][5:0]  lookup_set;
  logic [1:0][30:0] lookup_page;
  logic [1:0]       lookup_type;
  logic [1:0][63:0] lookup_key;
  logic [1:0]       maint;
  logic [1:0]       issue;
  logic [1:0][63:0] maint_tag;

  // RESET STAGE
  always_ff @(posedge clk) begin
    reset_n <= reset_in;
  end

  assign bank_rst_n = reset_n;

  // PORT SELECT
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      lookup_set[i] = '0;
      lookup_page[i] = '0;
      lookup_type[i] = 1'b0;
      for (int p = 0; p < 3; p++) begin
        if (spine_grant[i][p]) begin
          lookup_set[i] = lookup_set[i] | spine_set[p];
          lookup_page[i] = lookup_page[i] | spine_page[p];
          lookup_type[i] = lookup_type[i] | spine_type[p];
        end
      end
      maint[i] = spine_grant[i][3];
      maint_tag[i] = spine_tag;
      maint_tag[i][TAG_SPLINTERED] = spine_tag[TAG_SPLINTERED] & !spine_exact[i];
      issue[i] = |spine_grant[i];
    end
  end

  tlb_top_lookup_key u_key_0 (
    .page        (lookup_page[0]),
    .lookup_type (lookup_type[0]),
    .vpid        (ctx_vpid),
    .pcid        (ctx_pcid),
    .ept_en      (ctx_ept_en),
    .slot        (ctx_slot),
    .key         (lookup_key[0])
  );

  tlb_top_lookup_key u_key_1 (
    .page        (lookup_page[1]),
    .lookup_type (lookup_type[1]),
    .vpid        (ctx_vpid),
    .pcid        (ctx_pcid),
    .ept_en      (ctx_ept_en),
    .slot        (ctx_slot),
    .key         (lookup_key[1])
  );

  // OPERATION REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_valid <= 2'b00;
      cfg_valid <= 1'b0;
    end else begin
      op_valid <= issue;
      cfg_valid <= spine_cfg_valid;
    end
  end

  tlb_top_gated_reg #(.WIDTH(139)) u_op_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (issue[0]),
    .d       ({maint[0] ? spine_kind : OP_LOOKUP, maint[0] ? spine_maint_set : lookup_set[0], maint[0] ? maint_tag[0] : lookup_key[0], spine_data, spine_rule}),
    .q       ({op_kind[0], op_set[0], op_tag[0], op_data[0], op_rule[0]})
  );

  tlb_top_gated_reg #(.WIDTH(139)) u_op_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (issue[1]),
    .d       ({maint[1] ? spine_kind : OP_LOOKUP, maint[1] ? spine_maint_set : lookup_set[1], maint[1] ? maint_tag[1] : lookup_key[1], spine_data, spine_rule}),
    .q       ({op_kind[1], op_set[1], op_tag[1], op_data[1], op_rule[1]})
  );

  tlb_top_gated_reg #(.WIDTH(16)) u_way_en (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (spine_cfg_valid),
    .d       (spine_cfg_way_en),
    .q       (cfg_way_en)
  );

  // RETURN REGISTERS
  tlb_top_gated_reg #(.WIDTH(49)) u_return_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (rsp_valid[0]),
    .d       ({rsp_hit[0], rsp_data[0][47:0]}),
    .q       ({return_hit[0], return_data[0]})
  );

  tlb_top_gated_reg #(.WIDTH(49)) u_return_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (rsp_valid[1]),
    .d       ({rsp_hit[1], rsp_data[1][47:0]}),
    .q       ({return_hit[1], return_data[1]})
  );

endmodule
