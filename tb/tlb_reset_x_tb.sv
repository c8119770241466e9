// Four-state reset check: no control output of the top is unknown once reset has acted.
`timescale 1ns/1ps
module tlb_reset_x_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic settled = 1'b0;
  int errors = 0;

  // LOOKUP, WALKER AND COMMAND INPUTS
  logic          ls0_req_valid, ls1_req_valid, if_req_valid;
  logic [51:0]   ls0_req_addr, ls1_req_addr, if_req_addr;
  logic          ls0_req_type, ls1_req_type, if_req_type;
  logic [5:0]    ls0_req_tag, ls1_req_tag, if_req_tag;
  logic          wk_req_ready, wk_fill_valid;
  logic [3:0]    wk_fill_walk;
  logic [1:0]    wk_fill_status, wk_fill_size;
  logic [127:0]  wk_fill_data;
  logic          cmd_valid;
  logic [63:0]   cmd_data;

  // CONTROL OUTPUTS
  wire ls0_req_ready, ls1_req_ready, if_req_ready;
  wire ls0_rsp_valid, ls1_rsp_valid, if_rsp_valid;
  wire ls0_cpl_valid, ls1_cpl_valid, if_cpl_valid;
  wire wk_req_valid, wk_fill_ready, cmd_ready, cmd_ack;
  wire [19:0] scan_out;

  fleabane_tlb dut (
    .clk (clk), .rst_n (rst_n),
    .scan_en (scan_en), .scan_in (20'b0), .scan_out (scan_out),
    .ls0_req_valid (ls0_req_valid), .ls0_req_ready (ls0_req_ready), .ls0_req_addr (ls0_req_addr),
    .ls0_req_type (ls0_req_type), .ls0_req_tag (ls0_req_tag),
    .ls0_rsp_valid (ls0_rsp_valid), .ls0_rsp_tag (), .ls0_rsp_status (), .ls0_rsp_walk (),
    .ls0_rsp_frame (), .ls0_rsp_perm (), .ls0_rsp_memtype (), .ls0_rsp_size (),
    .ls0_cpl_valid (ls0_cpl_valid), .ls0_cpl_walk (), .ls0_cpl_status (), .ls0_cpl_frame (),
    .ls0_cpl_perm (), .ls0_cpl_memtype (), .ls0_cpl_size (),
    .ls1_req_valid (ls1_req_valid), .ls1_req_ready (ls1_req_ready), .ls1_req_addr (ls1_req_addr),
    .ls1_req_type (ls1_req_type), .ls1_req_tag (ls1_req_tag),
    .ls1_rsp_valid (ls1_rsp_valid), .ls1_rsp_tag (), .ls1_rsp_status (), .ls1_rsp_walk (),
    .ls1_rsp_frame (), .ls1_rsp_perm (), .ls1_rsp_memtype (), .ls1_rsp_size (),
    .ls1_cpl_valid (ls1_cpl_valid), .ls1_cpl_walk (), .ls1_cpl_status (), .ls1_cpl_frame (),
    .ls1_cpl_perm (), .ls1_cpl_memtype (), .ls1_cpl_size (),
    .if_req_valid (if_req_valid), .if_req_ready (if_req_ready), .if_req_addr (if_req_addr),
    .if_req_type (if_req_type), .if_req_tag (if_req_tag),
    .if_rsp_valid (if_rsp_valid), .if_rsp_tag (), .if_rsp_status (), .if_rsp_walk (),
    .if_rsp_frame (), .if_rsp_perm (), .if_rsp_memtype (), .if_rsp_size (),
    .if_cpl_valid (if_cpl_valid), .if_cpl_walk (), .if_cpl_status (), .if_cpl_frame (),
    .if_cpl_perm (), .if_cpl_memtype (), .if_cpl_size (),
    .wk_req_valid (wk_req_valid), .wk_req_ready (wk_req_ready), .wk_req_walk (), .wk_req_addr (),
    .wk_req_type (), .wk_req_vpid (), .wk_req_pcid (), .wk_req_ept_en (), .wk_req_slot (), .wk_req_eptp (),
    .wk_fill_valid (wk_fill_valid), .wk_fill_ready (wk_fill_ready), .wk_fill_walk (wk_fill_walk),
    .wk_fill_status (wk_fill_status), .wk_fill_size (wk_fill_size), .wk_fill_data (wk_fill_data),
    .cmd_valid (cmd_valid), .cmd_ready (cmd_ready), .cmd_data (cmd_data), .cmd_ack (cmd_ack)
  );

  always #0.45 clk = ~clk;

  // Payloads stay unknown throughout, so only the valids and readies can keep the outputs known.
  // Assertions wait until the reset has passed the stations into the partitions, since their
  // disable conditions are unknown before that.
  initial begin
    $assertoff;
    ls0_req_valid = 1'b0;
    ls1_req_valid = 1'b0;
    if_req_valid = 1'b0;
    wk_fill_valid = 1'b0;
    cmd_valid = 1'b0;
    wk_req_ready = 1'b1;
    ls0_req_addr = 'x;
    ls1_req_addr = 'x;
    if_req_addr = 'x;
    ls0_req_type = 'x;
    ls1_req_type = 'x;
    if_req_type = 'x;
    ls0_req_tag = 'x;
    ls1_req_tag = 'x;
    if_req_tag = 'x;
    wk_fill_walk = 'x;
    wk_fill_status = 'x;
    wk_fill_size = 'x;
    wk_fill_data = 'x;
    cmd_data = 'x;

    // SHIFT CLEAR
    // Release 2.1's register for configuration bit 16 is on no chain, and shift must leave it known
    // from an unknown start, with the reset pin high.
    rst_n = 1'b1;
    scan_en = 1'b1;
    repeat (3) @(posedge clk);
    #0.1;
    if (dut.u_large_page.u_off.off !== 1'b0) begin
      errors++;
      $display("large-page off bit is %b after shift, expected 0", dut.u_large_page.u_off.off);
    end
    scan_en = 1'b0;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    settled <= 1'b1;
    repeat (6) @(posedge clk);
    $asserton;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (40) @(posedge clk);
    if (errors == 0) begin
      $display("RESET X CHECK PASS");
    end else begin
      $error("RESET X CHECK FAIL: %0d unknown control outputs or registers", errors);
    end
    $finish;
  end

  // CHECK AFTER THE FIRST RESET EDGE
  always @(negedge clk) begin
    if (settled) begin
      if ($isunknown({ls0_req_ready, ls1_req_ready, if_req_ready,
                      ls0_rsp_valid, ls1_rsp_valid, if_rsp_valid,
                      ls0_cpl_valid, ls1_cpl_valid, if_cpl_valid,
                      wk_req_valid, wk_fill_ready, cmd_ready, cmd_ack})) begin
        errors++;
        $display("unknown control output at %0t: ready %b%b%b rsp %b%b%b cpl %b%b%b wk %b%b cmd %b%b",
                 $time, ls0_req_ready, ls1_req_ready, if_req_ready,
                 ls0_rsp_valid, ls1_rsp_valid, if_rsp_valid,
                 ls0_cpl_valid, ls1_cpl_valid, if_cpl_valid,
                 wk_req_valid, wk_fill_ready, cmd_ready, cmd_ack);
      end
    end
  end

endmodule
