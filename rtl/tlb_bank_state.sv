// Valid bits, pseudo-LRU trees and way enables of one bank, with the snapshot taken at P0.
module tlb_bank_state
  import tlb_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,
  input  logic            test_enable,

  // SNAPSHOT
  input  logic            read_valid,
  input  logic [5:0]      read_set,
  output logic [WAYS-1:0] snap_valid,
  output logic [WAYS-1:1] snap_plru,
  output logic [WAYS-1:0] snap_way_en,

  // CONFIGURATION
  input  logic            cfg_valid,
  input  logic [WAYS-1:0] cfg_way_en,

  // UPDATE AT P2
  input  logic            update_valid,
  input  logic [5:0]      update_set,
  input  logic [WAYS-1:0] clear_ways,
  input  logic [WAYS-1:0] set_ways,
  input  logic [WAYS-1:1] plru_mask,
  input  logic [WAYS-1:1] plru_value
);

  logic [WAYS-1:0] way_en_q;
  logic [WAYS-1:0] keep_ways;
  logic [WAYS-1:0] target_keep;
  logic [WAYS-1:0] target_set;
  logic [WAYS-1:0] other_keep;
  logic [WAYS-1:1] target_plru_keep;
  logic [WAYS-1:1] target_plru_set;
  logic [WAYS-1:0] valid_all [SETS];
  logic [WAYS-1:1] plru_all [SETS];
  logic            snap_clk;

  // WAY ENABLES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      way_en_q <= '1;
    end else if (cfg_valid) begin
      way_en_q <= cfg_way_en;
    end
  end

  // SHARED NEXT-STATE TERMS
  // A configuration and a P2 update can meet at one edge. Both are masked by the enables
  // that hold after it, to avoid a fill setting a way that the configuration disables.
  assign keep_ways = cfg_valid ? cfg_way_en : way_en_q;
  assign target_keep = keep_ways & ~clear_ways & {WAYS{reset_n}};
  assign target_set = keep_ways & set_ways & {WAYS{reset_n}};
  assign other_keep = keep_ways & {WAYS{reset_n}};
  assign target_plru_keep = ~plru_mask & {(WAYS-1){reset_n}};
  assign target_plru_set = plru_value & {(WAYS-1){reset_n}};

  // PER-SET STATE
  for (genvar set = 0; set < SETS; set++) begin : g_set
    logic            target;
    logic            set_enable;
    logic            set_clk;
    logic [WAYS-1:0] valid_q;
    logic [WAYS-1:1] plru_q;

    assign target = update_valid & (update_set == 6'(set));
    assign set_enable = target | cfg_valid | ~reset_n;

    tlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (set_enable),
      .test_enable (test_enable),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      if (target) begin
        valid_q <= (valid_q & target_keep) | target_set;
        plru_q <= (plru_q & target_plru_keep) | target_plru_set;
      end else begin
        valid_q <= valid_q & other_keep;
        plru_q <= plru_q & {(WAYS-1){reset_n}};
      end
    end

    assign valid_all[set] = valid_q;
    assign plru_all[set] = plru_q;
  end

  // SNAPSHOT REGISTERS
  tlb_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_valid <= valid_all[read_set];
    snap_plru <= plru_all[read_set];
    snap_way_en <= way_en_q;
  end

endmodule
