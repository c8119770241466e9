// Tag compare, parity check, sweep match and entry select for the two ways of one SRAM.
module tlb_bank_compare
  import tlb_pkg::*;
(
  input  logic [255:0] read_data,        // even way in 127:0, odd way in 255:128
  input  logic [62:0]  key,
  input  logic [1:0]   way_live,         // valid and enabled at the snapshot
  input  logic [1:0]   pick,             // way whose entry goes to selected

  // SWEEP RULE TERMS
  input  logic         sweep_linear,     // linear and combined entries
  input  logic         sweep_physical,   // combined and guest-physical entries
  input  logic         sweep_vpid,
  input  logic         sweep_address,
  input  logic         sweep_local,
  input  logic         sweep_guests,
  input  logic         sweep_slot,

  output logic [1:0]   match,
  output logic [1:0]   duplicate,
  output logic [1:0]   clear,
  output logic [127:0] selected
);

  for (genvar side = 0; side < 2; side++) begin : g_way
    logic [63:0] stored_tag;
    logic [63:0] stored_payload;
    logic [62:0] same;
    logic        page_high_same;
    logic        page_low_same;
    logic        vpid_same;
    logic        pcid_same;
    logic        slot_same;
    logic        type_same;
    logic        tag_same;
    logic        parity_good;
    logic [1:0]  entry_type;
    logic        linear_entry;
    logic        physical_entry;
    logic        vpid_nonzero;
    logic        rule_type;
    logic        rule_hit;

    assign stored_tag = read_data[128*side+64 +: 64];
    assign stored_payload = read_data[128*side +: 64];

    // FIELD COMPARE
    assign same = ~(stored_tag[62:0] ^ key);
    assign page_high_same = &same[TAG_LINEAR_PAGE_MSB:TAG_REGION_LSB];
    assign page_low_same = &same[TAG_REGION_LSB-1:TAG_PAGE_LSB];
    assign vpid_same = &same[TAG_PCID_LSB-1:TAG_VPID_LSB];
    assign pcid_same = &same[TAG_SLOT_LSB-1:TAG_PCID_LSB];
    assign slot_same = &same[TAG_TYPE_LSB-1:TAG_SLOT_LSB];
    assign type_same = &same[TAG_GLOBAL-1:TAG_TYPE_LSB];
    assign tag_same = page_high_same & page_low_same & vpid_same & slot_same & type_same;
    assign parity_good = ~(^stored_tag | ^stored_payload);

    // LOOKUP AND FILL
    assign match[side] = way_live[side] & parity_good & tag_same & (pcid_same | stored_tag[TAG_GLOBAL]);
    assign duplicate[side] = way_live[side] & tag_same & pcid_same & same[TAG_GLOBAL] & same[TAG_SPLINTERED];

    // SWEEP
    // An address sweep with the splintered bit set in its key is not at the address's own set, so only
    // splintered entries of the region go there.
    assign entry_type = stored_tag[TAG_GLOBAL-1:TAG_TYPE_LSB];
    assign linear_entry = entry_type[0] ^ entry_type[1];
    assign physical_entry = entry_type[1];
    assign vpid_nonzero = |stored_tag[TAG_PCID_LSB-1:TAG_VPID_LSB];
    assign rule_type = (sweep_linear & linear_entry) | (sweep_physical & physical_entry);
    assign rule_hit = rule_type
                    & (~sweep_vpid | vpid_same)
                    & (~sweep_address | (page_high_same & ((page_low_same & ~key[TAG_SPLINTERED]) | stored_tag[TAG_SPLINTERED])))
                    & ~(sweep_local & stored_tag[TAG_GLOBAL])
                    & (~sweep_guests | vpid_nonzero)
                    & (~sweep_slot | slot_same);

    assign clear[side] = way_live[side] & (~parity_good | rule_hit);
  end

  // ENTRY SELECT
  assign selected = ({128{pick[0]}} & read_data[127:0]) | ({128{pick[1]}} & read_data[255:128]);

endmodule
