// Second-level TLB: eight bank partitions, crossbar, large-page array, invalidation and fill ordering.
module fleabane_tlb
  import tlb_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // SCAN
  input  logic           scan_en,
  input  logic [19:0]    scan_in,
  output logic [19:0]    scan_out,

  // LOAD-STORE PORT 0
  input  logic           ls0_req_valid,
  output logic           ls0_req_ready,
  input  logic [51:0]    ls0_req_addr,
  input  logic           ls0_req_type,
  input  logic [5:0]     ls0_req_tag,
  output logic           ls0_rsp_valid,
  output logic [5:0]     ls0_rsp_tag,
  output logic [1:0]     ls0_rsp_status,
  output logic [3:0]     ls0_rsp_walk,
  output logic [39:0]    ls0_rsp_frame,
  output logic [4:0]     ls0_rsp_perm,
  output logic [2:0]     ls0_rsp_memtype,
  output logic [1:0]     ls0_rsp_size,
  output logic           ls0_cpl_valid,
  output logic [3:0]     ls0_cpl_walk,
  output logic [1:0]     ls0_cpl_status,
  output logic [39:0]    ls0_cpl_frame,
  output logic [4:0]     ls0_cpl_perm,
  output logic [2:0]     ls0_cpl_memtype,
  output logic [1:0]     ls0_cpl_size,

  // LOAD-STORE PORT 1
  input  logic           ls1_req_valid,
  output logic           ls1_req_ready,
  input  logic [51:0]    ls1_req_addr,
  input  logic           ls1_req_type,
  input  logic [5:0]     ls1_req_tag,
  output logic           ls1_rsp_valid,
  output logic [5:0]     ls1_rsp_tag,
  output logic [1:0]     ls1_rsp_status,
  output logic [3:0]     ls1_rsp_walk,
  output logic [39:0]    ls1_rsp_frame,
  output logic [4:0]     ls1_rsp_perm,
  output logic [2:0]     ls1_rsp_memtype,
  output logic [1:0]     ls1_rsp_size,
  output logic           ls1_cpl_valid,
  output logic [3:0]     ls1_cpl_walk,
  output logic [1:0]     ls1_cpl_status,
  output logic [39:0]    ls1_cpl_frame,
  output logic [4:0]     ls1_cpl_perm,
  output logic [2:0]     ls1_cpl_memtype,
  output logic [1:0]     ls1_cpl_size,

  // FETCH PORT
  input  logic           if_req_valid,
  output logic           if_req_ready,
  input  logic [51:0]    if_req_addr,
  input  logic           if_req_type,
  input  logic [5:0]     if_req_tag,
  output logic           if_rsp_valid,
  output logic [5:0]     if_rsp_tag,
  output logic [1:0]     if_rsp_status,
  output logic [3:0]     if_rsp_walk,
  output logic [39:0]    if_rsp_frame,
  output logic [4:0]     if_rsp_perm,
  output logic [2:0]     if_rsp_memtype,
  output logic [1:0]     if_rsp_size,
  output logic           if_cpl_valid,
  output logic [3:0]     if_cpl_walk,
  output logic [1:0]     if_cpl_status,
  output logic [39:0]    if_cpl_frame,
  output logic [4:0]     if_cpl_perm,
  output logic [2:0]     if_cpl_memtype,
  output logic [1:0]     if_cpl_size,

  // WALKER
  output logic           wk_req_valid,
  input  logic           wk_req_ready,
  output logic [3:0]     wk_req_walk,
  output logic [51:0]    wk_req_addr,
  output logic           wk_req_type,
  output logic [15:0]    wk_req_vpid,
  output logic [11:0]    wk_req_pcid,
  output logic           wk_req_ept_en,
  output logic [3:0]     wk_req_slot,
  output logic [39:0]    wk_req_eptp,
  input  logic           wk_fill_valid,
  output logic           wk_fill_ready,
  input  logic [3:0]     wk_fill_walk,
  input  logic [1:0]     wk_fill_status,
  input  logic [1:0]     wk_fill_size,
  input  logic [127:0]   wk_fill_data,

  // COMMAND
  input  logic           cmd_valid,
  output logic           cmd_ready,
  input  logic [63:0]    cmd_data,
  output logic           cmd_ack
);


  logic             reset_n;
  logic             open_next;
  logic             hold_next;

  logic [2:0]       head_valid;
  logic [2:0][51:0] head_addr;
  logic [2:0]       head_type;
  logic [2:0][5:0]  head_tag;
  logic [2:0]       granted;
  logic [2:0]       ingress_empty;
  logic             lookups_empty;

  logic [2:0][5:0]  spine_set;
  logic [2:0][30:0] spine_page;
  logic [2:0]       spine_type;
  logic [7:0][3:0]  spine_grant;
  logic [1:0]       spine_kind;
  logic [5:0]       spine_maint_set;
  logic [63:0]      spine_tag;
  logic [63:0]      spine_data;
  logic [2:0]       spine_rule;
  logic [7:0]       spine_exact;
  logic [7:0]       sweep_exact;
  logic             spine_cfg_valid;
  logic [15:0]      spine_cfg_way_en;
  logic [15:0]      ctx_vpid;
  logic [11:0]      ctx_pcid;
  logic             ctx_ept_en;
  logic [3:0]       ctx_slot;
  logic [39:0]      ctx_eptp;

  logic [3:0]       station_reset_n;
  logic [7:0]       bank_rst_n;
  logic [7:0]       op_valid;
  logic [7:0][1:0]  op_kind;
  logic [7:0][5:0]  op_set;
  logic [7:0][63:0] op_tag;
  logic [7:0][63:0] op_data;
  logic [7:0][2:0]  op_rule;
  logic [3:0]       cfg_valid;
  logic [3:0][15:0] cfg_way_en;
  logic [7:0]       rsp_valid;
  logic [7:0]       rsp_hit;
  logic [7:0][63:0] rsp_data;
  logic [7:0]       return_hit;
  logic [7:0][47:0] return_data;

  logic [2:0]       large_hit;
  logic [2:0][39:0] large_frame;
  logic [2:0][4:0]  large_perm;
  logic [2:0][2:0]  large_memtype;
  logic [2:0][1:0]  large_size;

  logic [2:0]       sr_miss;
  logic [2:0][51:0] sr_addr;
  logic [2:0]       sr_type;
  logic [2:0][1:0]  sr_status;
  logic [2:0][3:0]  sr_walk;
  logic [2:0]       egress_busy;
  logic             fetch_rsp_valid;
  logic [5:0]       fetch_rsp_tag;
  logic [1:0]       fetch_rsp_status;
  logic [3:0]       fetch_rsp_walk;
  logic [39:0]      fetch_rsp_frame;
  logic [4:0]       fetch_rsp_perm;
  logic [2:0]       fetch_rsp_memtype;
  logic [1:0]       fetch_rsp_size;
  logic             pipe_empty;

  logic [2:0]       alloc_valid;
  logic [2:0][3:0]  alloc_walk;
  logic [2:0]       named_valid;
  logic [2:0][3:0]  named_walk;
  logic [15:0]      walk_free;
  logic [15:0]      walk_matchable;
  logic [15:0][51:0] walk_addr;
  logic [15:0]      walk_type;
  logic [3:0]       request_walk;
  logic [15:0]      request_vpid;
  logic [11:0]      request_pcid;
  logic             request_ept_en;
  logic [3:0]       request_slot;
  logic [39:0]      request_eptp;

  logic             bank_fill_valid;
  logic [2:0]       bank_fill_bank;
  logic [5:0]       bank_fill_set;
  logic [63:0]      bank_fill_tag;
  logic [63:0]      bank_fill_data;
  logic             bank_fill_issue;
  logic             banks_quiet;
  logic             large_fill_valid;
  logic [63:0]      large_fill_tag;
  logic [63:0]      large_fill_payload;
  logic [1:0]       large_fill_size;
  logic             fill_buffer_empty;
  logic             fills_quiet;
  logic             purge_next;
  logic             purge_valid;
  logic [2:0]       cpl_valid;
  logic [3:0]       cpl_walk;
  logic [1:0]       cpl_status;
  logic [39:0]      cpl_frame;
  logic [4:0]       cpl_perm;
  logic [2:0]       cpl_memtype;
  logic [1:0]       cpl_size;

  logic             mark_stale;
  logic             command_busy;
  logic             sweep_valid;
  logic [5:0]       sweep_set;
  logic [63:0]      sweep_key;
  logic [2:0]       sweep_rule;
  logic             clear_valid;
  logic             config_valid;
  logic [15:0]      config_way_en;
  logic             config_large_off;
  logic             context_load;
  logic [15:0]      context_vpid;
  logic [11:0]      context_pcid;
  logic             context_ept_en;
  logic [3:0]       context_slot;
  logic [39:0]      context_eptp;
  logic [39:0]      root_eptp;
  logic             root_hit;
  logic [3:0]       root_hit_slot;
  logic             root_free;
  logic [3:0]       root_free_slot;
  logic [3:0]       root_oldest_slot;
  logic             root_write;
  logic             root_touch;
  logic [3:0]       root_slot;

  // RESET
  tlb_reset_pipe u_reset_pipe (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (reset_n)
  );

  assign open_next = reset_n & !hold_next;

  // SCAN
  // The top's own chains are stitched after placement, so their pins are idle here.
  logic unused_scan_in;

  assign scan_out[3:0] = 4'b0000;
  assign unused_scan_in = ^scan_in[3:0];
  // INGRESS
  tlb_ingress u_ingress_ls0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .open_next  (open_next),
    .req_valid  (ls0_req_valid),
    .req_ready  (ls0_req_ready),
    .req_addr   (ls0_req_addr),
    .req_type   (ls0_req_type),
    .req_tag    (ls0_req_tag),
    .head_valid (head_valid[0]),
    .head_addr  (head_addr[0]),
    .head_type  (head_type[0]),
    .head_tag   (head_tag[0]),
    .pop        (granted[0]),
    .empty      (ingress_empty[0])
  );

  tlb_ingress u_ingress_ls1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .open_next  (open_next),
    .req_valid  (ls1_req_valid),
    .req_ready  (ls1_req_ready),
    .req_addr   (ls1_req_addr),
    .req_type   (ls1_req_type),
    .req_tag    (ls1_req_tag),
    .head_valid (head_valid[1]),
    .head_addr  (head_addr[1]),
    .head_type  (head_type[1]),
    .head_tag   (head_tag[1]),
    .pop        (granted[1]),
    .empty      (ingress_empty[1])
  );

  // The fetch entries may stand far west of DS, so their ready takes the pops from a register.
  tlb_ingress #(.REGISTERED_POP(1'b1)) u_ingress_if (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .open_next  (open_next),
    .req_valid  (if_req_valid),
    .req_ready  (if_req_ready),
    .req_addr   (if_req_addr),
    .req_type   (if_req_type),
    .req_tag    (if_req_tag),
    .head_valid (head_valid[2]),
    .head_addr  (head_addr[2]),
    .head_type  (head_type[2]),
    .head_tag   (head_tag[2]),
    .pop        (granted[2]),
    .empty      (ingress_empty[2])
  );

  assign lookups_empty = &ingress_empty;

  // DISPATCH
  tlb_dispatch u_dispatch (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_addr        (head_addr),
    .head_type        (head_type),
    .granted          (granted),
    .fill_valid       (bank_fill_valid),
    .fill_bank        (bank_fill_bank),
    .fill_set         (bank_fill_set),
    .fill_tag         (bank_fill_tag),
    .fill_data        (bank_fill_data),
    .fill_issue       (bank_fill_issue),
    .banks_quiet      (banks_quiet),
    .purge_next       (purge_next),
    .purge_valid      (purge_valid),
    .sweep_valid      (sweep_valid),
    .sweep_set        (sweep_set),
    .sweep_key        (sweep_key),
    .sweep_rule       (sweep_rule),
    .sweep_exact      (sweep_exact),
    .config_valid     (config_valid),
    .config_way_en    (config_way_en),
    .context_load     (context_load),
    .context_vpid     (context_vpid),
    .context_pcid     (context_pcid),
    .context_ept_en   (context_ept_en),
    .context_slot     (context_slot),
    .context_eptp     (context_eptp),
    .spine_set        (spine_set),
    .spine_page       (spine_page),
    .spine_type       (spine_type),
    .spine_grant      (spine_grant),
    .spine_kind       (spine_kind),
    .spine_maint_set  (spine_maint_set),
    .spine_tag        (spine_tag),
    .spine_data       (spine_data),
    .spine_rule       (spine_rule),
    .spine_exact      (spine_exact),
    .spine_cfg_valid  (spine_cfg_valid),
    .spine_cfg_way_en (spine_cfg_way_en),
    .ctx_vpid         (ctx_vpid),
    .ctx_pcid         (ctx_pcid),
    .ctx_ept_en       (ctx_ept_en),
    .ctx_slot         (ctx_slot),
    .ctx_eptp         (ctx_eptp)
  );

  // LARGE PAGES
  tlb_large_page u_large_page (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .head_addr       (head_addr),
    .head_type       (head_type),
    .granted         (granted),
    .ctx_vpid        (ctx_vpid),
    .ctx_pcid        (ctx_pcid),
    .ctx_ept_en      (ctx_ept_en),
    .ctx_slot        (ctx_slot),
    .hit             (large_hit),
    .hit_frame       (large_frame),
    .hit_perm        (large_perm),
    .hit_memtype     (large_memtype),
    .hit_size        (large_size),
    .install_valid   (large_fill_valid),
    .install_tag     (large_fill_tag),
    .install_payload (large_fill_payload),
    .install_size    (large_fill_size),
    .clear_valid     (clear_valid),
    .clear_rule      (sweep_rule),
    .clear_vpid      (sweep_key[TAG_VPID_LSB +: 16]),
    .clear_region    (sweep_key[26:9]),
    .clear_slot      (sweep_key[TAG_SLOT_LSB +: 4]),
    .purge_valid     (purge_valid),
    .config_load     (spine_cfg_valid),
    .config_off      (config_large_off)
  );

  // STATIONS
  tlb_station u_station_0 (
    .clk              (clk),
    .reset_in         (reset_n),
    .scan_en          (scan_en),
    .bank_rst_n       (station_reset_n[0]),
    .spine_set        (spine_set),
    .spine_page       (spine_page),
    .spine_type       (spine_type),
    .spine_grant      (spine_grant[1:0]),
    .spine_kind       (spine_kind),
    .spine_maint_set  (spine_maint_set),
    .spine_tag        (spine_tag),
    .spine_data       (spine_data),
    .spine_rule       (spine_rule),
    .spine_exact      (spine_exact[1:0]),
    .spine_cfg_valid  (spine_cfg_valid),
    .spine_cfg_way_en (spine_cfg_way_en),
    .ctx_vpid         (ctx_vpid),
    .ctx_pcid         (ctx_pcid),
    .ctx_ept_en       (ctx_ept_en),
    .ctx_slot         (ctx_slot),
    .op_valid         (op_valid[1:0]),
    .op_kind          (op_kind[1:0]),
    .op_set           (op_set[1:0]),
    .op_tag           (op_tag[1:0]),
    .op_data          (op_data[1:0]),
    .op_rule          (op_rule[1:0]),
    .cfg_valid        (cfg_valid[0]),
    .cfg_way_en       (cfg_way_en[0]),
    .rsp_valid        (rsp_valid[1:0]),
    .rsp_hit          (rsp_hit[1:0]),
    .rsp_data         (rsp_data[1:0]),
    .return_hit       (return_hit[1:0]),
    .return_data      (return_data[1:0])
  );

  tlb_station u_station_1 (
    .clk              (clk),
    .reset_in         (reset_n),
    .scan_en          (scan_en),
    .bank_rst_n       (station_reset_n[1]),
    .spine_set        (spine_set),
    .spine_page       (spine_page),
    .spine_type       (spine_type),
    .spine_grant      (spine_grant[3:2]),
    .spine_kind       (spine_kind),
    .spine_maint_set  (spine_maint_set),
    .spine_tag        (spine_tag),
    .spine_data       (spine_data),
    .spine_rule       (spine_rule),
    .spine_exact      (spine_exact[3:2]),
    .spine_cfg_valid  (spine_cfg_valid),
    .spine_cfg_way_en (spine_cfg_way_en),
    .ctx_vpid         (ctx_vpid),
    .ctx_pcid         (ctx_pcid),
    .ctx_ept_en       (ctx_ept_en),
    .ctx_slot         (ctx_slot),
    .op_valid         (op_valid[3:2]),
    .op_kind          (op_kind[3:2]),
    .op_set           (op_set[3:2]),
    .op_tag           (op_tag[3:2]),
    .op_data          (op_data[3:2]),
    .op_rule          (op_rule[3:2]),
    .cfg_valid        (cfg_valid[1]),
    .cfg_way_en       (cfg_way_en[1]),
    .rsp_valid        (rsp_valid[3:2]),
    .rsp_hit          (rsp_hit[3:2]),
    .rsp_data         (rsp_data[3:2]),
    .return_hit       (return_hit[3:2]),
    .return_data      (return_data[3:2])
  );

  tlb_station u_station_2 (
    .clk              (clk),
    .reset_in         (reset_n),
    .scan_en          (scan_en),
    .bank_rst_n       (station_reset_n[2]),
    .spine_set        (spine_set),
    .spine_page       (spine_page),
    .spine_type       (spine_type),
    .spine_grant      (spine_grant[5:4]),
    .spine_kind       (spine_kind),
    .spine_maint_set  (spine_maint_set),
    .spine_tag        (spine_tag),
    .spine_data       (spine_data),
    .spine_rule       (spine_rule),
    .spine_exact      (spine_exact[5:4]),
    .spine_cfg_valid  (spine_cfg_valid),
    .spine_cfg_way_en (spine_cfg_way_en),
    .ctx_vpid         (ctx_vpid),
    .ctx_pcid         (ctx_pcid),
    .ctx_ept_en       (ctx_ept_en),
    .ctx_slot         (ctx_slot),
    .op_valid         (op_valid[5:4]),
    .op_kind          (op_kind[5:4]),
    .op_set           (op_set[5:4]),
    .op_tag           (op_tag[5:4]),
    .op_data          (op_data[5:4]),
    .op_rule          (op_rule[5:4]),
    .cfg_valid        (cfg_valid[2]),
    .cfg_way_en       (cfg_way_en[2]),
    .rsp_valid        (rsp_valid[5:4]),
    .rsp_hit          (rsp_hit[5:4]),
    .rsp_data         (rsp_data[5:4]),
    .return_hit       (return_hit[5:4]),
    .return_data      (return_data[5:4])
  );

  tlb_station u_station_3 (
    .clk              (clk),
    .reset_in         (reset_n),
    .scan_en          (scan_en),
    .bank_rst_n       (station_reset_n[3]),
    .spine_set        (spine_set),
    .spine_page       (spine_page),
    .spine_type       (spine_type),
    .spine_grant      (spine_grant[7:6]),
    .spine_kind       (spine_kind),
    .spine_maint_set  (spine_maint_set),
    .spine_tag        (spine_tag),
    .spine_data       (spine_data),
    .spine_rule       (spine_rule),
    .spine_exact      (spine_exact[7:6]),
    .spine_cfg_valid  (spine_cfg_valid),
    .spine_cfg_way_en (spine_cfg_way_en),
    .ctx_vpid         (ctx_vpid),
    .ctx_pcid         (ctx_pcid),
    .ctx_ept_en       (ctx_ept_en),
    .ctx_slot         (ctx_slot),
    .op_valid         (op_valid[7:6]),
    .op_kind          (op_kind[7:6]),
    .op_set           (op_set[7:6]),
    .op_tag           (op_tag[7:6]),
    .op_data          (op_data[7:6]),
    .op_rule          (op_rule[7:6]),
    .cfg_valid        (cfg_valid[3]),
    .cfg_way_en       (cfg_way_en[3]),
    .rsp_valid        (rsp_valid[7:6]),
    .rsp_hit          (rsp_hit[7:6]),
    .rsp_data         (rsp_data[7:6]),
    .return_hit       (return_hit[7:6]),
    .return_data      (return_data[7:6])
  );

  assign bank_rst_n = {{2{station_reset_n[3]}}, {2{station_reset_n[2]}}, {2{station_reset_n[1]}}, {2{station_reset_n[0]}}};

  // PARTITIONS
  tlb_bank u_bank_0 (
    .clk        (clk),
    .rst_n      (bank_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4 +: 2]),
    .scan_out   (scan_out[4 +: 2]),
    .op_valid   (op_valid[0]),
    .op_kind    (op_kind[0]),
    .op_set     (op_set[0]),
    .op_tag     (op_tag[0]),
    .op_data    (op_data[0]),
    .op_rule    (op_rule[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_way_en (cfg_way_en[0]),
    .rsp_valid  (rsp_valid[0]),
    .rsp_hit    (rsp_hit[0]),
    .rsp_data   (rsp_data[0])
  );

  tlb_bank u_bank_1 (
    .clk        (clk),
    .rst_n      (bank_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[6 +: 2]),
    .scan_out   (scan_out[6 +: 2]),
    .op_valid   (op_valid[1]),
    .op_kind    (op_kind[1]),
    .op_set     (op_set[1]),
    .op_tag     (op_tag[1]),
    .op_data    (op_data[1]),
    .op_rule    (op_rule[1]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_way_en (cfg_way_en[0]),
    .rsp_valid  (rsp_valid[1]),
    .rsp_hit    (rsp_hit[1]),
    .rsp_data   (rsp_data[1])
  );

  tlb_bank u_bank_2 (
    .clk        (clk),
    .rst_n      (bank_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8 +: 2]),
    .scan_out   (scan_out[8 +: 2]),
    .op_valid   (op_valid[2]),
    .op_kind    (op_kind[2]),
    .op_set     (op_set[2]),
    .op_tag     (op_tag[2]),
    .op_data    (op_data[2]),
    .op_rule    (op_rule[2]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_way_en (cfg_way_en[1]),
    .rsp_valid  (rsp_valid[2]),
    .rsp_hit    (rsp_hit[2]),
    .rsp_data   (rsp_data[2])
  );

  tlb_bank u_bank_3 (
    .clk        (clk),
    .rst_n      (bank_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[10 +: 2]),
    .scan_out   (scan_out[10 +: 2]),
    .op_valid   (op_valid[3]),
    .op_kind    (op_kind[3]),
    .op_set     (op_set[3]),
    .op_tag     (op_tag[3]),
    .op_data    (op_data[3]),
    .op_rule    (op_rule[3]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_way_en (cfg_way_en[1]),
    .rsp_valid  (rsp_valid[3]),
    .rsp_hit    (rsp_hit[3]),
    .rsp_data   (rsp_data[3])
  );

  tlb_bank u_bank_4 (
    .clk        (clk),
    .rst_n      (bank_rst_n[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[12 +: 2]),
    .scan_out   (scan_out[12 +: 2]),
    .op_valid   (op_valid[4]),
    .op_kind    (op_kind[4]),
    .op_set     (op_set[4]),
    .op_tag     (op_tag[4]),
    .op_data    (op_data[4]),
    .op_rule    (op_rule[4]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_way_en (cfg_way_en[2]),
    .rsp_valid  (rsp_valid[4]),
    .rsp_hit    (rsp_hit[4]),
    .rsp_data   (rsp_data[4])
  );

  tlb_bank u_bank_5 (
    .clk        (clk),
    .rst_n      (bank_rst_n[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[14 +: 2]),
    .scan_out   (scan_out[14 +: 2]),
    .op_valid   (op_valid[5]),
    .op_kind    (op_kind[5]),
    .op_set     (op_set[5]),
    .op_tag     (op_tag[5]),
    .op_data    (op_data[5]),
    .op_rule    (op_rule[5]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_way_en (cfg_way_en[2]),
    .rsp_valid  (rsp_valid[5]),
    .rsp_hit    (rsp_hit[5]),
    .rsp_data   (rsp_data[5])
  );

  tlb_bank u_bank_6 (
    .clk        (clk),
    .rst_n      (bank_rst_n[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[16 +: 2]),
    .scan_out   (scan_out[16 +: 2]),
    .op_valid   (op_valid[6]),
    .op_kind    (op_kind[6]),
    .op_set     (op_set[6]),
    .op_tag     (op_tag[6]),
    .op_data    (op_data[6]),
    .op_rule    (op_rule[6]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_way_en (cfg_way_en[3]),
    .rsp_valid  (rsp_valid[6]),
    .rsp_hit    (rsp_hit[6]),
    .rsp_data   (rsp_data[6])
  );

  tlb_bank u_bank_7 (
    .clk        (clk),
    .rst_n      (bank_rst_n[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[18 +: 2]),
    .scan_out   (scan_out[18 +: 2]),
    .op_valid   (op_valid[7]),
    .op_kind    (op_kind[7]),
    .op_set     (op_set[7]),
    .op_tag     (op_tag[7]),
    .op_data    (op_data[7]),
    .op_rule    (op_rule[7]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_way_en (cfg_way_en[3]),
    .rsp_valid  (rsp_valid[7]),
    .rsp_hit    (rsp_hit[7]),
    .rsp_data   (rsp_data[7])
  );

  // EGRESS
  tlb_egress u_egress_ls0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .ds_valid         (granted[0]),
    .ds_tag           (head_tag[0]),
    .ds_addr          (head_addr[0]),
    .ds_type          (head_type[0]),
    .ds_large_hit     (large_hit[0]),
    .ds_large_frame   (large_frame[0][39:9]),
    .ds_large_perm    (large_perm[0]),
    .ds_large_memtype (large_memtype[0]),
    .ds_large_size    (large_size[0]),
    .return_hit       (return_hit),
    .return_data      (return_data),
    .sr_miss          (sr_miss[0]),
    .sr_addr          (sr_addr[0]),
    .sr_type          (sr_type[0]),
    .sr_status        (sr_status[0]),
    .sr_walk          (sr_walk[0]),
    .busy             (egress_busy[0]),
    .rsp_valid        (ls0_rsp_valid),
    .rsp_tag          (ls0_rsp_tag),
    .rsp_status       (ls0_rsp_status),
    .rsp_walk         (ls0_rsp_walk),
    .rsp_frame        (ls0_rsp_frame),
    .rsp_perm         (ls0_rsp_perm),
    .rsp_memtype      (ls0_rsp_memtype),
    .rsp_size         (ls0_rsp_size)
  );

  tlb_egress u_egress_ls1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .ds_valid         (granted[1]),
    .ds_tag           (head_tag[1]),
    .ds_addr          (head_addr[1]),
    .ds_type          (head_type[1]),
    .ds_large_hit     (large_hit[1]),
    .ds_large_frame   (large_frame[1][39:9]),
    .ds_large_perm    (large_perm[1]),
    .ds_large_memtype (large_memtype[1]),
    .ds_large_size    (large_size[1]),
    .return_hit       (return_hit),
    .return_data      (return_data),
    .sr_miss          (sr_miss[1]),
    .sr_addr          (sr_addr[1]),
    .sr_type          (sr_type[1]),
    .sr_status        (sr_status[1]),
    .sr_walk          (sr_walk[1]),
    .busy             (egress_busy[1]),
    .rsp_valid        (ls1_rsp_valid),
    .rsp_tag          (ls1_rsp_tag),
    .rsp_status       (ls1_rsp_status),
    .rsp_walk         (ls1_rsp_walk),
    .rsp_frame        (ls1_rsp_frame),
    .rsp_perm         (ls1_rsp_perm),
    .rsp_memtype      (ls1_rsp_memtype),
    .rsp_size         (ls1_rsp_size)
  );

  tlb_egress u_egress_if (
    .clk              (clk),
    .rst_n            (rst_n),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .ds_valid         (granted[2]),
    .ds_tag           (head_tag[2]),
    .ds_addr          (head_addr[2]),
    .ds_type          (head_type[2]),
    .ds_large_hit     (large_hit[2]),
    .ds_large_frame   (large_frame[2][39:9]),
    .ds_large_perm    (large_perm[2]),
    .ds_large_memtype (large_memtype[2]),
    .ds_large_size    (large_size[2]),
    .return_hit       (return_hit),
    .return_data      (return_data),
    .sr_miss          (sr_miss[2]),
    .sr_addr          (sr_addr[2]),
    .sr_type          (sr_type[2]),
    .sr_status        (sr_status[2]),
    .sr_walk          (sr_walk[2]),
    .busy             (egress_busy[2]),
    .rsp_valid        (fetch_rsp_valid),
    .rsp_tag          (fetch_rsp_tag),
    .rsp_status       (fetch_rsp_status),
    .rsp_walk         (fetch_rsp_walk),
    .rsp_frame        (fetch_rsp_frame),
    .rsp_perm         (fetch_rsp_perm),
    .rsp_memtype      (fetch_rsp_memtype),
    .rsp_size         (fetch_rsp_size)
  );

  assign pipe_empty = lookups_empty & !(|egress_busy);

  // MISSES AND WALK REQUESTS
  tlb_miss_queue u_miss_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .miss           (sr_miss),
    .miss_addr      (sr_addr),
    .miss_type      (sr_type),
    .miss_status    (sr_status),
    .miss_walk      (sr_walk),
    .walk_free      (walk_free),
    .walk_matchable (walk_matchable),
    .walk_addr      (walk_addr),
    .walk_type      (walk_type),
    .alloc_valid    (alloc_valid),
    .alloc_walk     (alloc_walk),
    .named_valid    (named_valid),
    .named_walk     (named_walk),
    .request_walk   (request_walk),
    .request_vpid   (request_vpid),
    .request_pcid   (request_pcid),
    .request_ept_en (request_ept_en),
    .request_slot   (request_slot),
    .request_eptp   (request_eptp),
    .wk_req_valid   (wk_req_valid),
    .wk_req_ready   (wk_req_ready),
    .wk_req_walk    (wk_req_walk),
    .wk_req_addr    (wk_req_addr),
    .wk_req_type    (wk_req_type),
    .wk_req_vpid    (wk_req_vpid),
    .wk_req_pcid    (wk_req_pcid),
    .wk_req_ept_en  (wk_req_ept_en),
    .wk_req_slot    (wk_req_slot),
    .wk_req_eptp    (wk_req_eptp)
  );

  // FILLS AND COMPLETIONS
  tlb_fill_order u_fill_order (
    .clk                (clk),
    .rst_n              (rst_n),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .open_next          (open_next),
    .fill_valid         (wk_fill_valid),
    .fill_ready         (wk_fill_ready),
    .fill_walk          (wk_fill_walk),
    .fill_status        (wk_fill_status),
    .fill_size          (wk_fill_size),
    .fill_data          (wk_fill_data),
    .alloc_valid        (alloc_valid),
    .alloc_walk         (alloc_walk),
    .alloc_addr         (sr_addr),
    .alloc_type         (sr_type),
    .named_valid        (named_valid),
    .named_walk         (named_walk),
    .ctx_vpid           (ctx_vpid),
    .ctx_pcid           (ctx_pcid),
    .ctx_ept_en         (ctx_ept_en),
    .ctx_slot           (ctx_slot),
    .ctx_eptp           (ctx_eptp),
    .mark_stale         (mark_stale),
    .command_busy       (command_busy),
    .walk_free          (walk_free),
    .walk_matchable     (walk_matchable),
    .walk_addr          (walk_addr),
    .walk_type          (walk_type),
    .request_walk       (request_walk),
    .request_vpid       (request_vpid),
    .request_pcid       (request_pcid),
    .request_ept_en     (request_ept_en),
    .request_slot       (request_slot),
    .request_eptp       (request_eptp),
    .bank_fill_valid    (bank_fill_valid),
    .bank_fill_bank     (bank_fill_bank),
    .bank_fill_set      (bank_fill_set),
    .bank_fill_tag      (bank_fill_tag),
    .bank_fill_data     (bank_fill_data),
    .bank_fill_issue    (bank_fill_issue),
    .large_fill_valid   (large_fill_valid),
    .large_fill_tag     (large_fill_tag),
    .large_fill_payload (large_fill_payload),
    .large_fill_size    (large_fill_size),
    .buffer_empty       (fill_buffer_empty),
    .purge_next         (purge_next),
    .purge_valid        (purge_valid),
    .cpl_valid          (cpl_valid),
    .cpl_walk           (cpl_walk),
    .cpl_status         (cpl_status),
    .cpl_frame          (cpl_frame),
    .cpl_perm           (cpl_perm),
    .cpl_memtype        (cpl_memtype),
    .cpl_size           (cpl_size)
  );

  assign fills_quiet = fill_buffer_empty & banks_quiet;

  assign ls0_cpl_valid = cpl_valid[0];
  assign ls0_cpl_walk = cpl_walk;
  assign ls0_cpl_status = cpl_status;
  assign ls0_cpl_frame = cpl_frame;
  assign ls0_cpl_perm = cpl_perm;
  assign ls0_cpl_memtype = cpl_memtype;
  assign ls0_cpl_size = cpl_size;

  assign ls1_cpl_valid = cpl_valid[1];
  assign ls1_cpl_walk = cpl_walk;
  assign ls1_cpl_status = cpl_status;
  assign ls1_cpl_frame = cpl_frame;
  assign ls1_cpl_perm = cpl_perm;
  assign ls1_cpl_memtype = cpl_memtype;
  assign ls1_cpl_size = cpl_size;

  // FETCH RETURN
  // The fetch responses and completions pass one more register, because the path from EG at the
  // centre to the west pins misses the output budget. The fetch latency is therefore 9.
  tlb_top_fetch_return u_fetch_return (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .in_rsp_valid   (fetch_rsp_valid),
    .in_rsp_tag     (fetch_rsp_tag),
    .in_rsp_status  (fetch_rsp_status),
    .in_rsp_walk    (fetch_rsp_walk),
    .in_rsp_frame   (fetch_rsp_frame),
    .in_rsp_perm    (fetch_rsp_perm),
    .in_rsp_memtype (fetch_rsp_memtype),
    .in_rsp_size    (fetch_rsp_size),
    .in_cpl_valid   (cpl_valid[2]),
    .in_cpl_walk    (cpl_walk),
    .in_cpl_status  (cpl_status),
    .in_cpl_frame   (cpl_frame),
    .in_cpl_perm    (cpl_perm),
    .in_cpl_memtype (cpl_memtype),
    .in_cpl_size    (cpl_size),
    .rsp_valid      (if_rsp_valid),
    .rsp_tag        (if_rsp_tag),
    .rsp_status     (if_rsp_status),
    .rsp_walk       (if_rsp_walk),
    .rsp_frame      (if_rsp_frame),
    .rsp_perm       (if_rsp_perm),
    .rsp_memtype    (if_rsp_memtype),
    .rsp_size       (if_rsp_size),
    .cpl_valid      (if_cpl_valid),
    .cpl_walk       (if_cpl_walk),
    .cpl_status     (if_cpl_status),
    .cpl_frame      (if_cpl_frame),
    .cpl_perm       (if_cpl_perm),
    .cpl_memtype    (if_cpl_memtype),
    .cpl_size       (if_cpl_size)
  );

  // COMMANDS
  tlb_inval_seq u_inval_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .reset_n          (reset_n),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .cmd_ack          (cmd_ack),
    .hold_next        (hold_next),
    .mark_stale       (mark_stale),
    .busy             (command_busy),
    .lookups_empty    (lookups_empty),
    .fills_quiet      (fills_quiet),
    .pipe_empty       (pipe_empty),
    .root_eptp        (root_eptp),
    .root_hit         (root_hit),
    .root_hit_slot    (root_hit_slot),
    .root_free        (root_free),
    .root_free_slot   (root_free_slot),
    .root_oldest_slot (root_oldest_slot),
    .root_write       (root_write),
    .root_touch       (root_touch),
    .root_slot        (root_slot),
    .sweep_valid      (sweep_valid),
    .sweep_set        (sweep_set),
    .sweep_key        (sweep_key),
    .sweep_rule       (sweep_rule),
    .sweep_exact      (sweep_exact),
    .clear_valid      (clear_valid),
    .config_valid     (config_valid),
    .config_way_en    (config_way_en),
    .config_large_off (config_large_off),
    .ctx_vpid         (ctx_vpid),
    .ctx_ept_en       (ctx_ept_en),
    .ctx_slot         (ctx_slot),
    .ctx_eptp         (ctx_eptp),
    .context_load     (context_load),
    .context_vpid     (context_vpid),
    .context_pcid     (context_pcid),
    .context_ept_en   (context_ept_en),
    .context_slot     (context_slot),
    .context_eptp     (context_eptp)
  );

  // ROOT SLOTS
  tlb_ept_root u_ept_root (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .lookup_eptp (root_eptp),
    .hit         (root_hit),
    .hit_slot    (root_hit_slot),
    .free        (root_free),
    .free_slot   (root_free_slot),
    .oldest_slot (root_oldest_slot),
    .write_valid (root_write),
    .write_slot  (root_slot),
    .write_eptp  (root_eptp),
    .touch_valid (root_touch),
    .touch_slot  (root_slot)
  );

endmodule
