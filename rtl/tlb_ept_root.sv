// Sixteen-slot table from EPT root to root slot, with least-recently-used recycling.
module tlb_ept_root
  import tlb_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // LOOKUP
  input  logic [39:0] lookup_eptp,
  output logic        hit,
  output logic [3:0]  hit_slot,
  output logic        free,
  output logic [3:0]  free_slot,
  output logic [3:0]  oldest_slot,

  // UPDATE
  input  logic        write_valid,
  input  logic [3:0]  write_slot,
  input  logic [39:0] write_eptp,
  input  logic        touch_valid,
  input  logic [3:0]  touch_slot
);

  localparam int SLOTS = ROOT_SLOTS;

  logic [SLOTS-1:0]       slot_valid;
  logic [SLOTS-1:0][39:0] slot_eptp;
  logic [SLOTS-1:0][3:0]  age;          // 0 most recently used, a permutation of 0..15

  // LOOKUP
  always_comb begin
    hit = 1'b0;
    hit_slot = 4'd0;
    free = 1'b0;
    free_slot = 4'd0;
    oldest_slot = 4'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_valid[s] & (slot_eptp[s] == lookup_eptp)) begin
        hit = 1'b1;
        hit_slot = s[3:0];
      end
      if (!slot_valid[s]) begin
        free = 1'b1;
        free_slot = s[3:0];
      end
      if (age[s] == 4'd15) begin
        oldest_slot = s[3:0];
      end
    end
  end

  // VALID AND AGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        age[s] <= s[3:0];
      end
    end else begin
      if (write_valid) begin
        slot_valid[write_slot] <= 1'b1;
      end
      if (touch_valid) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (s[3:0] == touch_slot) begin
            age[s] <= 4'd0;
          end else if (age[s] < age[touch_slot]) begin
            age[s] <= age[s] + 4'd1;
          end
        end
      end
    end
  end

  // ROOTS
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    tlb_top_gated_reg #(.WIDTH(40)) u_eptp (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (write_valid & (write_slot == s)),
      .d       (write_eptp),
      .q       (slot_eptp[s])
    );
  end

endmodule
