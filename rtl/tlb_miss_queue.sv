// Miss resolution at SR: merge into an outstanding walk or allocate one, and send walk requests in order.
module tlb_miss_queue
  import tlb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,            // reset pin, taken by wk_req_valid
  input  logic              reset_n,
  input  logic              scan_en,

  // MISSES AT SR
  input  logic [2:0]        miss,
  input  logic [2:0][51:0]  miss_addr,
  input  logic [2:0]        miss_type,
  output logic [2:0][1:0]   miss_status,
  output logic [2:0][3:0]   miss_walk,

  // WALK TABLE
  input  logic [15:0]       walk_free,
  input  logic [15:0]       walk_matchable,
  input  logic [15:0][51:0] walk_addr,
  input  logic [15:0]       walk_type,
  output logic [2:0]        alloc_valid,
  output logic [2:0][3:0]   alloc_walk,
  output logic [2:0]        named_valid,
  output logic [2:0][3:0]   named_walk,

  // WALK REQUESTS
  output logic [3:0]        request_walk,
  input  logic [15:0]       request_vpid,
  input  logic [11:0]       request_pcid,
  input  logic              request_ept_en,
  input  logic [3:0]        request_slot,
  input  logic [39:0]       request_eptp,
  output logic              wk_req_valid,
  input  logic              wk_req_ready,
  output logic [3:0]        wk_req_walk,
  output logic [51:0]       wk_req_addr,
  output logic              wk_req_type,
  output logic [15:0]       wk_req_vpid,
  output logic [11:0]       wk_req_pcid,
  output logic              wk_req_ept_en,
  output logic [3:0]        wk_req_slot,
  output logic [39:0]       wk_req_eptp
);

  localparam int REQUEST_BITS = 4 + 52 + 1 + 16 + 12 + 1 + 4 + 40;   // walk, address, type, context
  localparam int SELECT_COPIES = 8;

  logic [2:0][15:0] merge_hit;
  logic [2:0]       merged;
  logic [2:0][3:0]  merged_walk;
  logic             same_01;
  logic             same_02;
  logic             same_12;
  logic [2:0]       fresh;             // misses with no walk to merge into
  logic [2:0]       need;              // fresh misses that start a walk
  logic [2:0]       share_0;           // fresh misses on the page of port 0's new walk
  logic             share_2_1;
  logic [2:0][3:0]  free_walk;         // lowest three free walk IDs
  logic [2:0]       free_found;
  logic [2:0][1:0]  order;
  logic [2:0]       granted_walk;
  logic [2:0][3:0]  new_walk;
  logic [1:0]       push_count;

  logic [15:0][3:0] queue;
  logic [3:0]       queue_head;
  logic [3:0]       queue_tail;
  logic [4:0]       queue_count;
  logic             send;

  logic                         buffer_full;
  logic [REQUEST_BITS-1:0]      request;
  logic [1:0][REQUEST_BITS-1:0] entry;
  logic [REQUEST_BITS-1:0]      head;
  logic [1:0]                   write_select;      // one-hot, entry that the next send loads
  logic [1:0]                   write_phase;       // toggled by every send into the entry
  logic [1:0]                   write_phase_next;
  logic [1:0]                   read_select;       // one-hot, entry at the port
  logic [1:0]                   read_select_next;
  logic [1:0]                   read_phase;        // toggled by every pop from the entry
  logic [1:0]                   read_phase_next;
  logic                         pop;
  logic                         valid_if_pop;
  logic                         valid_if_kept;
  logic [SELECT_COPIES-1:0]     head_second;       // copies of read_select[1]

  // PAGE COMPARE
  // Bits 51:48 of a linear address are ignored.
  function automatic logic same_page(input logic [51:12] page_a, input logic type_a, input logic [51:12] page_b, input logic type_b);
    return (type_a == type_b) & (page_a[47:12] == page_b[47:12]) & ((type_a == REQ_LINEAR) | (page_a[51:48] == page_b[51:48]));
  endfunction

  function automatic logic [3:0] lowest(input logic [15:0] vector);
    logic [3:0] index;
    index = 4'd0;
    for (int w = WALKS - 1; w >= 0; w--) begin
      if (vector[w]) begin
        index = w[3:0];
      end
    end
    return index;
  endfunction

  // MERGE
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      for (int w = 0; w < WALKS; w++) begin
        merge_hit[p][w] = walk_matchable[w] & same_page(walk_addr[w][51:12], walk_type[w], miss_addr[p][51:12], miss_type[p]);
      end
      merged[p] = |merge_hit[p];
      merged_walk[p] = lowest(merge_hit[p]);
      fresh[p] = miss[p] & !merged[p];
    end
  end

  assign same_01 = same_page(miss_addr[0][51:12], miss_type[0], miss_addr[1][51:12], miss_type[1]);
  assign same_02 = same_page(miss_addr[0][51:12], miss_type[0], miss_addr[2][51:12], miss_type[2]);
  assign same_12 = same_page(miss_addr[1][51:12], miss_type[1], miss_addr[2][51:12], miss_type[2]);

  // SHARING
  // Ports that miss on one page in one cycle share the walk of the lowest such port.
  assign need[0] = fresh[0];
  assign share_0[0] = 1'b0;
  assign share_0[1] = fresh[1] & fresh[0] & same_01;
  assign need[1] = fresh[1] & !share_0[1];
  assign share_0[2] = fresh[2] & fresh[0] & same_02;
  assign share_2_1 = fresh[2] & need[1] & same_12 & !share_0[2];
  assign need[2] = fresh[2] & !share_0[2] & !share_2_1;

  // FREE WALK IDS
  always_comb begin
    logic [15:0] remaining;
    remaining = walk_free;
    for (int i = 0; i < 3; i++) begin
      free_found[i] = |remaining;
      free_walk[i] = lowest(remaining);
      remaining[free_walk[i]] = 1'b0;
    end
  end

  // ALLOCATION
  always_comb begin
    order[0] = 2'd0;
    order[1] = {1'b0, need[0]};
    order[2] = {1'b0, need[0]} + {1'b0, need[1]};
    for (int p = 0; p < 3; p++) begin
      granted_walk[p] = need[p] & free_found[order[p]];
      new_walk[p] = free_walk[order[p]];
    end
    push_count = {1'b0, granted_walk[0]} + {1'b0, granted_walk[1]} + {1'b0, granted_walk[2]};
  end

  assign alloc_valid = granted_walk;
  assign alloc_walk = new_walk;

  // STATUS
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      miss_status[p] = RSP_MISS_WALK;
      miss_walk[p] = merged_walk[p];
      if (fresh[p]) begin
        if (share_0[p]) begin
          miss_status[p] = granted_walk[0] ? RSP_MISS_WALK : RSP_MISS_BUSY;
          miss_walk[p] = granted_walk[0] ? new_walk[0] : 4'd0;
        end else if ((p == 2) & share_2_1) begin
          miss_status[p] = granted_walk[1] ? RSP_MISS_WALK : RSP_MISS_BUSY;
          miss_walk[p] = granted_walk[1] ? new_walk[1] : 4'd0;
        end else begin
          miss_status[p] = granted_walk[p] ? RSP_MISS_WALK : RSP_MISS_BUSY;
          miss_walk[p] = granted_walk[p] ? new_walk[p] : 4'd0;
        end
      end
      named_valid[p] = miss[p] & (miss_status[p] == RSP_MISS_WALK);
      named_walk[p] = miss_walk[p];
    end
  end

  // REQUEST QUEUE
  // New walks enter in port order, which is their allocation order. A walk moves on to the output
  // buffer whenever the buffer has room, as the buffer's registered phases show it.
  assign buffer_full = &(write_phase ^ read_phase);
  assign send = (queue_count != 5'd0) & !buffer_full;
  assign request_walk = queue[queue_head];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head <= 4'd0;
      queue_tail <= 4'd0;
      queue_count <= 5'd0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (i < push_count) begin
          queue[queue_tail + i[3:0]] <= free_walk[i];
        end
      end
      queue_tail <= queue_tail + {2'b00, push_count};
      queue_count <= queue_count + {3'b000, push_count} - {4'b0000, send};
      if (send) begin
        queue_head <= queue_head + 4'd1;
      end
    end
  end

  // OUTPUT BUFFER
  // wk_req_ready moves only the read select, the read phases, the output select copies and
  // wk_req_valid, so that these few flops can stand by the walker pins. The entries load on the write select and the queue's send,
  // which depend on registered state only, and the queue sees each pop one cycle late.
  assign request = {request_walk, walk_addr[request_walk], walk_type[request_walk], request_vpid,
                    request_pcid, request_ept_en, request_slot, request_eptp};

  for (genvar i = 0; i < 2; i++) begin : g_request
    tlb_top_gated_reg #(.WIDTH(REQUEST_BITS)) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (send & write_select[i]),
      .d       (request),
      .q       (entry[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select <= 2'b01;
      write_phase <= 2'b00;
    end else if (send) begin
      write_select <= {write_select[0], write_select[1]};
      write_phase <= write_phase ^ write_select;
    end
  end

  assign pop = wk_req_valid & wk_req_ready;
  assign write_phase_next = send ? write_phase ^ write_select : write_phase;
  assign read_phase_next = pop ? read_phase ^ read_select : read_phase;
  assign read_select_next = pop ? {read_select[0], read_select[1]} : read_select;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_select <= 2'b01;
      read_phase <= 2'b00;
    end else begin
      read_select <= read_select_next;
      read_phase <= read_phase_next;
    end
  end

  // REQUEST PORT
  // The next valid is prepared for both outcomes from registered state and the send, so that the
  // late walker ready only picks one of them.
  assign valid_if_pop = (({read_select[0], read_select[1]} & (write_phase_next ^ read_phase ^ read_select)) != 2'b00);
  assign valid_if_kept = ((read_select & (write_phase_next ^ read_phase)) != 2'b00);

  always_ff @(posedge clk) begin
    wk_req_valid <= rst_n & reset_n & (pop ? valid_if_pop : valid_if_kept);
  end

  // The output select is kept in several copies, each driving a share of the request bits, because
  // the outputs cross a partition to their pins and cannot also carry a buffer tree for one select.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_second <= '0;
    end else begin
      head_second <= {SELECT_COPIES{read_select_next[1]}};
    end
  end

  always_comb begin
    for (int b = 0; b < REQUEST_BITS; b++) begin
      head[b] = head_second[b * SELECT_COPIES / REQUEST_BITS] ? entry[1][b] : entry[0][b];
    end
  end

  assign {wk_req_walk, wk_req_addr, wk_req_type, wk_req_vpid, wk_req_pcid, wk_req_ept_en, wk_req_slot,
          wk_req_eptp} = head;

endmodule
