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

  logic                    bank_reset_n;
  logic                    inputs_unused;

  // SNAPSHOT
  logic [WAYS-1:0]         snap_valid;
  logic [WAYS-1:1]         snap_plru;
  logic [WAYS-1:0]         snap_way_en;

  // SRAM ACCESS
  logic [SRAMS-1:0]        sram_enable;
  logic [SRAMS-1:0]        sram_write;
  logic [5:0]              sram_address;
  logic [255:0]            sram_write_data;

  // COMPARE
  logic [62:0]             key;
  logic [WAYS-1:0]         way_live;
  logic [WAYS-1:0]         pick;
  logic                    sweep_linear;
  logic                    sweep_physical;
  logic                    sweep_vpid;
  logic                    sweep_address;
  logic                    sweep_local;
  logic                    sweep_guests;
  logic                    sweep_slot;
  logic [WAYS-1:0]         match;
  logic [WAYS-1:0]         duplicate;
  logic [WAYS-1:0]         clear;
  logic [SRAMS-1:0][127:0] selected;

  // STATE UPDATE
  logic                    update_valid;
  logic [5:0]              update_set;
  logic [WAYS-1:0]         clear_ways;
  logic [WAYS-1:0]         set_ways;
  logic [WAYS-1:1]         plru_mask;
  logic [WAYS-1:1]         plru_value;

  // RESET
  always_ff @(posedge clk) begin
    bank_reset_n <= rst_n;
  end

  // SCAN AND SPARE INPUTS
  // Chains are stitched after placement. Enable bits at and above WAYS are ignored.
  assign scan_out = '0;
  assign inputs_unused = ^{scan_in, cfg_way_en};

  // VALID AND PSEUDO-LRU STATE
  tlb_bank_state u_state (
    .clk          (clk),
    .reset_n      (bank_reset_n),
    .test_enable  (scan_en),
    .read_valid   (op_valid),
    .read_set     (op_set),
    .snap_valid   (snap_valid),
    .snap_plru    (snap_plru),
    .snap_way_en  (snap_way_en),
    .cfg_valid    (cfg_valid),
    .cfg_way_en   (cfg_way_en[WAYS-1:0]),
    .update_valid (update_valid),
    .update_set   (update_set),
    .clear_ways   (clear_ways),
    .set_ways     (set_ways),
    .plru_mask    (plru_mask),
    .plru_value   (plru_value)
  );

  // PIPELINE
  tlb_bank_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset_n         (bank_reset_n),
    .test_enable     (scan_en),
    .op_valid        (op_valid),
    .op_kind         (op_kind),
    .op_set          (op_set),
    .op_tag          (op_tag),
    .op_data         (op_data),
    .op_rule         (op_rule),
    .snap_valid      (snap_valid),
    .snap_plru       (snap_plru),
    .snap_way_en     (snap_way_en),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data),
    .key             (key),
    .way_live        (way_live),
    .pick            (pick),
    .sweep_linear    (sweep_linear),
    .sweep_physical  (sweep_physical),
    .sweep_vpid      (sweep_vpid),
    .sweep_address   (sweep_address),
    .sweep_local     (sweep_local),
    .sweep_guests    (sweep_guests),
    .sweep_slot      (sweep_slot),
    .match           (match),
    .duplicate       (duplicate),
    .clear           (clear),
    .selected        (selected),
    .update_valid    (update_valid),
    .update_set      (update_set),
    .clear_ways      (clear_ways),
    .set_ways        (set_ways),
    .plru_mask       (plru_mask),
    .plru_value      (plru_value),
    .rsp_valid       (rsp_valid),
    .rsp_hit         (rsp_hit),
    .rsp_data        (rsp_data)
  );

  // SRAMS AND COMPARES
  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_sram
    logic [255:0] read_data;

    tlb_sram u_sram (
      .clk        (clk),
      .enable     (sram_enable[sram]),
      .write      (sram_write[sram]),
      .address    (sram_address),
      .write_data (sram_write_data),
      .read_data  (read_data)
    );

    tlb_bank_compare u_compare (
      .read_data      (read_data),
      .key            (key),
      .way_live       (way_live[2*sram +: 2]),
      .pick           (pick[2*sram +: 2]),
      .sweep_linear   (sweep_linear),
      .sweep_physical (sweep_physical),
      .sweep_vpid     (sweep_vpid),
      .sweep_address  (sweep_address),
      .sweep_local    (sweep_local),
      .sweep_guests   (sweep_guests),
      .sweep_slot     (sweep_slot),
      .match          (match[2*sram +: 2]),
      .duplicate      (duplicate[2*sram +: 2]),
      .clear          (clear[2*sram +: 2]),
      .selected       (selected[sram])
    );
  end

endmodule
