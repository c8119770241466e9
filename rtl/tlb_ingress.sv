// Two-entry lookup skid buffer with a registered ready.
module tlb_ingress
  import tlb_pkg::*;
(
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

  localparam int ENTRY_BITS = 59;

  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  write_pointer;
  logic                  read_pointer;
  logic                  push;
  logic [ENTRY_BITS-1:0] request;
  logic [ENTRY_BITS-1:0] entry_0;
  logic [ENTRY_BITS-1:0] entry_1;
  logic [ENTRY_BITS-1:0] head;

  assign push = req_valid & req_ready;
  assign request = {req_addr, req_type, req_tag};

  always_comb begin
    count_next = count;
    if (push & !pop) begin
      count_next = count + 2'd1;
    end
    if (pop & !push) begin
      count_next = count - 2'd1;
    end
  end

  // ENTRIES
  // Entries load on the registered ready and write pointer alone; the count says which hold a request.
  tlb_top_gated_reg #(.WIDTH(ENTRY_BITS)) u_entry_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (req_ready & !write_pointer),
    .d       (request),
    .q       (entry_0)
  );

  tlb_top_gated_reg #(.WIDTH(ENTRY_BITS)) u_entry_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (req_ready & write_pointer),
    .d       (request),
    .q       (entry_1)
  );

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // READY
  always_ff @(posedge clk) begin
    req_ready <= rst_n & open_next & (count_next != 2'd2);
  end

  // HEAD
  assign head = read_pointer ? entry_1 : entry_0;
  assign head_valid = count != 2'd0;
  assign head_addr = head[58:7];
  assign head_type = head[6];
  assign head_tag = head[5:0];
  assign empty = count == 2'd0;

endmodule
