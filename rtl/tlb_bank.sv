// One bank partition: 64 sets of WAYS ways in eight SRAMs, with valid and pseudo-LRU state.
module tlb_bank
  import tlb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // SCAN
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  // OPERATION
  input  logic        op_valid,
  input  logic [1:0]  op_kind,
  input  logic [5:0]  op_set,
  input  logic [63:0] op_tag,
  input  logic [63:0] op_data,
  input  logic [2:0]  op_rule,

  // CONFIGURATION
  input  logic        cfg_valid,
  input  logic [15:0] cfg_way_en,

  // RESULT
  output logic        rsp_valid,
  output logic        rsp_hit,
  output logic [63:0] rsp_data
);

endmodule
