// Lookup key in the stored tag format, built from an address and the current context.
module tlb_top_lookup_key
  import tlb_pkg::*;
(
  input  logic [30:0] page,           // address bits 51:21, 51:48 zero for linear lookups
  input  logic        lookup_type,
  input  logic [15:0] vpid,
  input  logic [11:0] pcid,
  input  logic        ept_en,
  input  logic [3:0]  slot,
  output logic [63:0] key
);

  logic       guest_physical;
  logic [1:0] entry_type;

  assign guest_physical = lookup_type == REQ_GUEST_PHYSICAL;

  // ENTRY TYPE
  // A guest-physical lookup with EPT off gets type 0, which no entry carries, so it misses and walks.
  always_comb begin
    if (guest_physical) begin
      entry_type = ept_en ? ENTRY_GUEST_PHYSICAL : 2'd0;
    end else begin
      entry_type = ept_en ? ENTRY_COMBINED : ENTRY_LINEAR;
    end
  end

  // FIELDS
  always_comb begin
    key = '0;
    key[TAG_TYPE_LSB +: 2] = entry_type;
    if (guest_physical) begin
      key[30:0] = page;
      key[TAG_SLOT_LSB +: 4] = slot;
    end else begin
      key[26:0] = page[26:0];
      key[TAG_VPID_LSB +: 16] = vpid;
      key[TAG_PCID_LSB +: 12] = pcid;
      if (ept_en) begin
        key[TAG_SLOT_LSB +: 4] = slot;
      end
    end
  end

endmodule
