// Per-port tag delay line, merge of bank and large-page results, and the response register.
module tlb_egress
  import tlb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,             // reset pin, taken by rsp_valid
  input  logic             reset_n,
  input  logic             scan_en,

  // DS STAGE
  input  logic             ds_valid,
  input  logic [5:0]       ds_tag,
  input  logic [51:0]      ds_addr,
  input  logic             ds_type,
  input  logic             ds_large_hit,
  input  logic [39:9]      ds_large_frame,
  input  logic [4:0]       ds_large_perm,
  input  logic [2:0]       ds_large_memtype,
  input  logic [1:0]       ds_large_size,

  // BANK RESULTS AT SR
  input  logic [7:0]       return_hit,
  input  logic [7:0][47:0] return_data,

  // MISS RESOLUTION AT SR
  output logic             sr_miss,
  output logic [51:0]      sr_addr,
  output logic             sr_type,
  input  logic [1:0]       sr_status,
  input  logic [3:0]       sr_walk,
  output logic             busy,

  // RESPONSE
  output logic             rsp_valid,
  output logic [5:0]       rsp_tag,
  output logic [1:0]       rsp_status,
  output logic [3:0]       rsp_walk,
  output logic [39:0]      rsp_frame,
  output logic [4:0]       rsp_perm,
  output logic [2:0]       rsp_memtype,
  output logic [1:0]       rsp_size
);

  localparam int STAGES = 6;          // DS register to SR
  localparam int LINE_BITS = 6 + 52 + 1 + 1 + 31 + 5 + 3 + 2;

  logic [STAGES:1]                stage_valid;
  logic [STAGES:1][LINE_BITS-1:0] stage_line;
  logic [5:0]                     sr_tag;
  logic                           sr_large_hit;
  logic [39:9]                    sr_large_frame;
  logic [4:0]                     sr_large_perm;
  logic [2:0]                     sr_large_memtype;
  logic [1:0]                     sr_large_size;
  logic [2:0]                     sr_bank;
  logic                           bank_hit;
  logic [47:0]                    bank_data;
  logic [39:0]                    large_frame;

  // DELAY LINE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], ds_valid};
    end
  end

  tlb_top_gated_reg #(.WIDTH(LINE_BITS)) u_stage_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (ds_valid),
    .d       ({ds_tag, ds_addr, ds_type, ds_large_hit, ds_large_frame, ds_large_perm, ds_large_memtype, ds_large_size}),
    .q       (stage_line[1])
  );

  for (genvar s = 2; s <= STAGES; s++) begin : g_stage
    tlb_top_gated_reg #(.WIDTH(LINE_BITS)) u_stage (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (stage_valid[s - 1]),
      .d       (stage_line[s - 1]),
      .q       (stage_line[s])
    );
  end

  assign {sr_tag, sr_addr, sr_type, sr_large_hit, sr_large_frame, sr_large_perm, sr_large_memtype, sr_large_size} = stage_line[STAGES];
  assign busy = |stage_valid;

  // BANK SELECT
  assign sr_bank = sr_addr[14:12];
  assign bank_hit = return_hit[sr_bank];
  assign bank_data = return_data[sr_bank];
  assign sr_miss = stage_valid[STAGES] & !sr_large_hit & !bank_hit;

  // LARGE-PAGE FRAME
  // The response names the 4 KB frame inside the large page that holds the address.
  always_comb begin
    if (sr_large_size == SIZE_1G) begin
      large_frame = {sr_large_frame[39:18], sr_addr[29:12]};
    end else begin
      large_frame = {sr_large_frame[39:9], sr_addr[20:12]};
    end
  end

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    rsp_valid <= rst_n & reset_n & stage_valid[STAGES];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_tag <= 6'd0;
      rsp_status <= RSP_HIT;
      rsp_walk <= 4'd0;
      rsp_frame <= 40'd0;
      rsp_perm <= 5'd0;
      rsp_memtype <= 3'd0;
      rsp_size <= SIZE_4K;
    end else if (stage_valid[STAGES]) begin
      rsp_tag <= sr_tag;
      if (sr_large_hit) begin
        rsp_status <= RSP_HIT;
        rsp_walk <= 4'd0;
        rsp_frame <= large_frame;
        rsp_perm <= sr_large_perm;
        rsp_memtype <= sr_large_memtype;
        rsp_size <= sr_large_size;
      end else if (bank_hit) begin
        rsp_status <= RSP_HIT;
        rsp_walk <= 4'd0;
        rsp_frame <= bank_data[PAY_FRAME_LSB +: 40];
        rsp_perm <= bank_data[PAY_PERM_LSB +: 5];
        rsp_memtype <= bank_data[PAY_MEMTYPE_LSB +: 3];
        rsp_size <= SIZE_4K;
      end else begin
        rsp_status <= sr_status;
        rsp_walk <= sr_walk;
        rsp_frame <= 40'd0;
        rsp_perm <= 5'd0;
        rsp_memtype <= 3'd0;
        rsp_size <= SIZE_4K;
      end
    end
  end

endmodule
