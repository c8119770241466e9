// Lookup skid buffer with a registered ready, its push and pop sides kept apart.
module tlb_ingress
  import tlb_pkg::*;
#(
  parameter bit REGISTERED_POP = 1'b0  // pops reach the ready a cycle late, for a push side far from DS
) (
  input  logic        clk,
  input  logic        rst_n,          // reset pin, taken by the ready flop
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        open_next,      // lookups may be taken in the next cycle

  // REQUEST
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [51:0] req_addr,
  input  logic        req_type,
  input  logic [5:0]  req_tag,

  // HEAD
  output logic        head_valid,
  output logic [51:0] head_addr,
  output logic        head_type,
  output logic [5:0]  head_tag,
  input  logic        pop,
  output logic        empty
);

  // A ready that sees pops one cycle late needs a third entry to take one lookup every cycle.
  localparam int DEPTH = REGISTERED_POP ? 3 : 2;
  localparam int ENTRY_BITS = 59;

  logic                             push;
  logic [ENTRY_BITS-1:0]            request;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [ENTRY_BITS-1:0]            head;
  logic [DEPTH-1:0]                 write_select;    // one-hot, entry that the next push loads
  logic [DEPTH-1:0]                 write_phase;     // toggled by every push into the entry
  logic [DEPTH-1:0]                 read_select;     // one-hot, head entry
  logic [DEPTH-1:0]                 read_phase;      // toggled by every pop from the entry
  logic [DEPTH-1:0]                 read_phase_next;
  logic [DEPTH-1:0]                 read_phase_seen;
  logic [DEPTH-1:0]                 held;
  logic [2:0]                       held_count;

  assign push = req_valid & req_ready;
  assign request = {req_addr, req_type, req_tag};

  // ENTRIES
  // Entries load on the registered ready and write select alone; the phases say which hold a request.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    tlb_top_gated_reg #(.WIDTH(ENTRY_BITS)) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (req_ready & write_select[i]),
      .d       (request),
      .q       (entry[i])
    );
  end

  // PUSH SIDE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select <= DEPTH'(1);
      write_phase <= '0;
    end else if (push) begin
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      write_phase <= write_phase ^ write_select;
    end
  end

  // POP SIDE
  assign read_phase_next = pop ? read_phase ^ read_select : read_phase;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_select <= DEPTH'(1);
      read_phase <= '0;
    end else if (pop) begin
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      read_phase <= read_phase_next;
    end
  end

  // READY
  // The ready counts a push in every cycle that it is high, so its next state never waits for req_valid.
  // With REGISTERED_POP it reads the pop phases from their flops, so a pop at DS ends in a register
  // beside the arbitration and reaches the push side only in the next cycle.
  assign read_phase_seen = REGISTERED_POP ? read_phase : read_phase_next;
  assign held = write_phase ^ read_phase_seen;

  always_comb begin
    held_count = 3'd0;
    for (int i = 0; i < DEPTH; i++) begin
      held_count = held_count + 3'(held[i]);
    end
  end

  always_ff @(posedge clk) begin
    req_ready <= rst_n & open_next & (held_count + 3'(req_ready) < 3'(DEPTH));
  end

  // HEAD
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (read_select[i] ? entry[i] : '0);
    end
  end

  assign head_valid = (read_select & (write_phase ^ read_phase)) != '0;
  assign head_addr = head[58:7];
  assign head_type = head[6];
  assign head_tag = head[5:0];
  assign empty = write_phase == read_phase;

endmodule
