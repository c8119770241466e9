// Return register of the fetch port, one stage on its responses and completions.
module tlb_top_fetch_return (
  input  logic        clk,
  input  logic        rst_n,             // reset pin, taken by the valid flops
  input  logic        reset_n,
  input  logic        scan_en,

  // FROM THE EGRESS AND THE FILL ORDERING
  input  logic        in_rsp_valid,
  input  logic [5:0]  in_rsp_tag,
  input  logic [1:0]  in_rsp_status,
  input  logic [3:0]  in_rsp_walk,
  input  logic [39:0] in_rsp_frame,
  input  logic [4:0]  in_rsp_perm,
  input  logic [2:0]  in_rsp_memtype,
  input  logic [1:0]  in_rsp_size,
  input  logic        in_cpl_valid,
  input  logic [3:0]  in_cpl_walk,
  input  logic [1:0]  in_cpl_status,
  input  logic [39:0] in_cpl_frame,
  input  logic [4:0]  in_cpl_perm,
  input  logic [2:0]  in_cpl_memtype,
  input  logic [1:0]  in_cpl_size,

  // FETCH PORT
  output logic        rsp_valid,
  output logic [5:0]  rsp_tag,
  output logic [1:0]  rsp_status,
  output logic [3:0]  rsp_walk,
  output logic [39:0] rsp_frame,
  output logic [4:0]  rsp_perm,
  output logic [2:0]  rsp_memtype,
  output logic [1:0]  rsp_size,
  output logic        cpl_valid,
  output logic [3:0]  cpl_walk,
  output logic [1:0]  cpl_status,
  output logic [39:0] cpl_frame,
  output logic [4:0]  cpl_perm,
  output logic [2:0]  cpl_memtype,
  output logic [1:0]  cpl_size
);

  // VALID FLOPS
  always_ff @(posedge clk) begin
    rsp_valid <= rst_n & reset_n & in_rsp_valid;
    cpl_valid <= rst_n & reset_n & in_cpl_valid;
  end

  // RESPONSE
  tlb_top_gated_reg #(.WIDTH(62)) u_response (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (in_rsp_valid),
    .d       ({in_rsp_tag, in_rsp_status, in_rsp_walk, in_rsp_frame, in_rsp_perm, in_rsp_memtype, in_rsp_size}),
    .q       ({rsp_tag, rsp_status, rsp_walk, rsp_frame, rsp_perm, rsp_memtype, rsp_size})
  );

  // COMPLETION
  tlb_top_gated_reg #(.WIDTH(56)) u_completion (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (in_cpl_valid),
    .d       ({in_cpl_walk, in_cpl_status, in_cpl_frame, in_cpl_perm, in_cpl_memtype, in_cpl_size}),
    .q       ({cpl_walk, cpl_status, cpl_frame, cpl_perm, cpl_memtype, cpl_size})
  );

endmodule
