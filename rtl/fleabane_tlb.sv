// Second-level TLB: eight bank partitions, crossbar, large-page array, invalidation and fill ordering.
module fleabane_tlb
  import tlb_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // SCAN
  input  logic           scan_en,
  input  logic [19:0]    scan_in,
  output logic [19:0]    scan_out,

  // LOAD-STORE PORT 0
  input  logic           ls0_req_valid,
  output logic           ls0_req_ready,
  input  logic [51:0]    ls0_req_addr,
  input  logic           ls0_req_type,
  input  logic [5:0]     ls0_req_tag,
  output logic           ls0_rsp_valid,
  output logic [5:0]     ls0_rsp_tag,
  output logic [1:0]     ls0_rsp_status,
  output logic [3:0]     ls0_rsp_walk,
  output logic [39:0]    ls0_rsp_frame,
  output logic [4:0]     ls0_rsp_perm,
  output logic [2:0]     ls0_rsp_memtype,
  output logic [1:0]     ls0_rsp_size,
  output logic           ls0_cpl_valid,
  output logic [3:0]     ls0_cpl_walk,
  output logic [1:0]     ls0_cpl_status,
  output logic [39:0]    ls0_cpl_frame,
  output logic [4:0]     ls0_cpl_perm,
  output logic [2:0]     ls0_cpl_memtype,
  output logic [1:0]     ls0_cpl_size,

  // LOAD-STORE PORT 1
  input  logic           ls1_req_valid,
  output logic           ls1_req_ready,
  input  logic [51:0]    ls1_req_addr,
  input  logic           ls1_req_type,
  input  logic [5:0]     ls1_req_tag,
  output logic           ls1_rsp_valid,
  output logic [5:0]     ls1_rsp_tag,
  output logic [1:0]     ls1_rsp_status,
  output logic [3:0]     ls1_rsp_walk,
  output logic [39:0]    ls1_rsp_frame,
  output logic [4:0]     ls1_rsp_perm,
  output logic [2:0]     ls1_rsp_memtype,
  output logic [1:0]     ls1_rsp_size,
  output logic           ls1_cpl_valid,
  output logic [3:0]     ls1_cpl_walk,
  output logic [1:0]     ls1_cpl_status,
  output logic [39:0]    ls1_cpl_frame,
  output logic [4:0]     ls1_cpl_perm,
  output logic [2:0]     ls1_cpl_memtype,
  output logic [1:0]     ls1_cpl_size,

  // FETCH PORT
  input  logic           if_req_valid,
  output logic           if_req_ready,
  input  logic [51:0]    if_req_addr,
  input  logic           if_req_type,
  input  logic [5:0]     if_req_tag,
  output logic           if_rsp_valid,
  output logic [5:0]     if_rsp_tag,
  output logic [1:0]     if_rsp_status,
  output logic [3:0]     if_rsp_walk,
  output logic [39:0]    if_rsp_frame,
  output logic [4:0]     if_rsp_perm,
  output logic [2:0]     if_rsp_memtype,
  output logic [1:0]     if_rsp_size,
  output logic           if_cpl_valid,
  output logic [3:0]     if_cpl_walk,
  output logic [1:0]     if_cpl_status,
  output logic [39:0]    if_cpl_frame,
  output logic [4:0]     if_cpl_perm,
  output logic [2:0]     if_cpl_memtype,
  output logic [1:0]     if_cpl_size,

  // WALKER
  output logic           wk_req_valid,
  input  logic           wk_req_ready,
  output logic [3:0]     wk_req_walk,
  output logic [51:0]    wk_req_addr,
  output logic           wk_req_type,
  output logic [15:0]    wk_req_vpid,
  output logic [11:0]    wk_req_pcid,
  output logic           wk_req_ept_en,
  output logic [3:0]     wk_req_slot,
  output logic [39:0]    wk_req_eptp,
  input  logic           wk_fill_valid,
  output logic           wk_fill_ready,
  input  logic [3:0]     wk_fill_walk,
  input  logic [1:0]     wk_fill_status,
  input  logic [1:0]     wk_fill_size,
  input  logic [127:0]   wk_fill_data,

  // COMMAND
  input  logic           cmd_valid,
  output logic           cmd_ready,
  input  logic [63:0]    cmd_data,
  output logic           cmd_ack
);

endmodule
