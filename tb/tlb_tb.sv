// Self-checking top-level bench of the translation cache, one test per run.
`timescale 1ns/1ps

module tlb_tb;
  import tlb_pkg::*;
  import tlb_ref_model_pkg::*;
  import tlb_tb_agents_pkg::*;
  import tlb_tb_scoreboard_pkg::*;

  // CLOCK
  logic clk;
  real  period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9;
    forever #(period_ns / 2.0) clk = !clk;
  end

  // DUT PORTS
  logic        rst_n;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  logic        req_valid [3];
  logic        req_ready [3];
  logic [51:0] req_addr [3];
  logic        req_type [3];
  logic [5:0]  req_tag [3];
  logic        rsp_valid [3];
  logic [5:0]  rsp_tag [3];
  logic [1:0]  rsp_status [3];
  logic [3:0]  rsp_walk [3];
  logic [39:0] rsp_frame [3];
  logic [4:0]  rsp_perm [3];
  logic [2:0]  rsp_memtype [3];
  logic [1:0]  rsp_size [3];
  logic        cpl_valid [3];
  logic [3:0]  cpl_walk [3];
  logic [1:0]  cpl_status [3];
  logic [39:0] cpl_frame [3];
  logic [4:0]  cpl_perm [3];
  logic [2:0]  cpl_memtype [3];
  logic [1:0]  cpl_size [3];

  logic         wk_req_valid;
  logic         wk_req_ready;
  logic [3:0]   wk_req_walk;
  logic [51:0]  wk_req_addr;
  logic         wk_req_type;
  logic [15:0]  wk_req_vpid;
  logic [11:0]  wk_req_pcid;
  logic         wk_req_ept_en;
  logic [3:0]   wk_req_slot;
  logic [39:0]  wk_req_eptp;
  logic         wk_fill_valid;
  logic         wk_fill_ready;
  logic [3:0]   wk_fill_walk;
  logic [1:0]   wk_fill_status;
  logic [1:0]   wk_fill_size;
  logic [127:0] wk_fill_data;

  logic        cmd_valid;
  logic        cmd_ready;
  logic [63:0] cmd_data;
  logic        cmd_ack;

  fleabane_tlb dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ls0_req_valid   (req_valid[0]),
    .ls0_req_ready   (req_ready[0]),
    .ls0_req_addr    (req_addr[0]),
    .ls0_req_type    (req_type[0]),
    .ls0_req_tag     (req_tag[0]),
    .ls0_rsp_valid   (rsp_valid[0]),
    .ls0_rsp_tag     (rsp_tag[0]),
    .ls0_rsp_status  (rsp_status[0]),
    .ls0_rsp_walk    (rsp_walk[0]),
    .ls0_rsp_frame   (rsp_frame[0]),
    .ls0_rsp_perm    (rsp_perm[0]),
    .ls0_rsp_memtype (rsp_memtype[0]),
    .ls0_rsp_size    (rsp_size[0]),
    .ls0_cpl_valid   (cpl_valid[0]),
    .ls0_cpl_walk    (cpl_walk[0]),
    .ls0_cpl_status  (cpl_status[0]),
    .ls0_cpl_frame   (cpl_frame[0]),
    .ls0_cpl_perm    (cpl_perm[0]),
    .ls0_cpl_memtype (cpl_memtype[0]),
    .ls0_cpl_size    (cpl_size[0]),
    .ls1_req_valid   (req_valid[1]),
    .ls1_req_ready   (req_ready[1]),
    .ls1_req_addr    (req_addr[1]),
    .ls1_req_type    (req_type[1]),
    .ls1_req_tag     (req_tag[1]),
    .ls1_rsp_valid   (rsp_valid[1]),
    .ls1_rsp_tag     (rsp_tag[1]),
    .ls1_rsp_status  (rsp_status[1]),
    .ls1_rsp_walk    (rsp_walk[1]),
    .ls1_rsp_frame   (rsp_frame[1]),
    .ls1_rsp_perm    (rsp_perm[1]),
    .ls1_rsp_memtype (rsp_memtype[1]),
    .ls1_rsp_size    (rsp_size[1]),
    .ls1_cpl_valid   (cpl_valid[1]),
    .ls1_cpl_walk    (cpl_walk[1]),
    .ls1_cpl_status  (cpl_status[1]),
    .ls1_cpl_frame   (cpl_frame[1]),
    .ls1_cpl_perm    (cpl_perm[1]),
    .ls1_cpl_memtype (cpl_memtype[1]),
    .ls1_cpl_size    (cpl_size[1]),
    .if_req_valid    (req_valid[2]),
    .if_req_ready    (req_ready[2]),
    .if_req_addr     (req_addr[2]),
    .if_req_type     (req_type[2]),
    .if_req_tag      (req_tag[2]),
    .if_rsp_valid    (rsp_valid[2]),
    .if_rsp_tag      (rsp_tag[2]),
    .if_rsp_status   (rsp_status[2]),
    .if_rsp_walk     (rsp_walk[2]),
    .if_rsp_frame    (rsp_frame[2]),
    .if_rsp_perm     (rsp_perm[2]),
    .if_rsp_memtype  (rsp_memtype[2]),
    .if_rsp_size     (rsp_size[2]),
    .if_cpl_valid    (cpl_valid[2]),
    .if_cpl_walk     (cpl_walk[2]),
    .if_cpl_status   (cpl_status[2]),
    .if_cpl_frame    (cpl_frame[2]),
    .if_cpl_perm     (cpl_perm[2]),
    .if_cpl_memtype  (cpl_memtype[2]),
    .if_cpl_size     (cpl_size[2]),
    .wk_req_valid    (wk_req_valid),
    .wk_req_ready    (wk_req_ready),
    .wk_req_walk     (wk_req_walk),
    .wk_req_addr     (wk_req_addr),
    .wk_req_type     (wk_req_type),
    .wk_req_vpid     (wk_req_vpid),
    .wk_req_pcid     (wk_req_pcid),
    .wk_req_ept_en   (wk_req_ept_en),
    .wk_req_slot     (wk_req_slot),
    .wk_req_eptp     (wk_req_eptp),
    .wk_fill_valid   (wk_fill_valid),
    .wk_fill_ready   (wk_fill_ready),
    .wk_fill_walk    (wk_fill_walk),
    .wk_fill_status  (wk_fill_status),
    .wk_fill_size    (wk_fill_size),
    .wk_fill_data    (wk_fill_data),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .cmd_ack         (cmd_ack)
  );

  // BENCH STATE
  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_POOL = 2;
  localparam int TRAFFIC_STALL = 3;
  localparam int TRAFFIC_BANK = 4;
  localparam int WORKLOAD_DEPTH = 24;

  typedef struct {
    longint       at;
    int           port;       // -1 releases a walk instead
    tlb_request_t request;
    int           walk;
  } tlb_action_t;

  typedef struct {
    int           port;
    longint       accepted;
    longint       responded;
    logic [51:0]  addr;
    logic [1:0]   status;
    int           walk;
    tlb_result_t  result;
  } tlb_answer_t;

  tlb_random         random;
  tlb_page_table     pages;
  tlb_walker_agent   walker;
  tlb_command_driver commander;
  tlb_port_driver    drivers[3];
  tlb_scoreboard     sb;

  string        test_name;
  longint       seed;
  longint       cycle;
  longint       max_cycles;
  int           reset_left;
  bit           rst_next;
  bit           in_reset;
  longint       reset_edge;
  longint       release_edge;
  bit           readies_due;
  bit [4:0]     readies_risen;     // ls0, ls1, if, walker fill, command
  bit           fill_taken_now;
  bit           trace;             // +trace prints every transfer
  tlb_action_t  actions[$];
  tlb_action_t  at_release[$];     // lookups presented in the cycle reset ends
  int           release_accept_due[3];
  bit           recording;         // answers are kept for a directed check
  tlb_answer_t  answers[$];

  int           traffic;
  int           traffic_percent;
  logic [39:0]  pool_pages[$];
  tlb_request_t workload_pages[$];  // WORKLOAD_DEPTH pages of bank 0, then of bank 1, and so on
  tlb_request_t workload_large[$];
  longint       window_start;
  longint       window_end;
  longint       window_accepted;
  int           fresh_percent;        // share of stall traffic sent to pages not seen before
  bit           stall_window;
  longint       stall_free_cycles;    // stall cycles outside every command, from presentation to ack + 1
  longint       stall_free_accepted;
  longint       last_ack_cycle;
  tlb_request_t bank_pages[$];        // pages of TRAFFIC_BANK, all in one bank

  // CYCLES SEEN AT THE PORTS
  longint       accepted_at[3];       // last lookup accepted
  longint       responded_at[3];      // last response
  longint       fill_at[WALKS];       // last fill handshake of each walk ID
  longint       completed_at[3][WALKS];
  logic [1:0]   completed_status[3][WALKS];

  // RESULTS
  function automatic void finish_run();
    sb.final_check();
    $display("lookups %0d, hits %0d (large %0d), misses %0d (no walk free %0d), walks %0d, fills %0d",
             sb.accepted_total, sb.hits, sb.large_hits, sb.misses, sb.busy_responses, sb.request_count, sb.fills_taken);
    $display("completions filled %0d, fault %0d, retry %0d; commands %0d; latency checked: %0d, worst %0d",
             sb.completions[CPL_FILLED], sb.completions[CPL_FAULT], sb.completions[CPL_RETRY], sb.commands_acked,
             sb.exact_latency_checks, sb.max_latency);
    $display("responses checked %0d, of which %0d allowed more than one outcome", sb.model.checks, sb.model.loose_checks);
    if (sb.errors > 0) $display("BENCH FAIL: %0d errors in test %s", sb.errors, test_name);
    else $display("BENCH PASS");
    $finish(0);
  endfunction

  // SAMPLING AND CHECKING
  function automatic void check_quiet(string when);
    for (int p = 0; p < 3; p++) begin
      if (req_ready[p] !== 1'b0) sb.fail($sformatf("%s_req_ready %b %s", port_name(p), req_ready[p], when));
      if (rsp_valid[p] !== 1'b0) sb.fail($sformatf("%s_rsp_valid %b %s", port_name(p), rsp_valid[p], when));
      if (cpl_valid[p] !== 1'b0) sb.fail($sformatf("%s_cpl_valid %b %s", port_name(p), cpl_valid[p], when));
    end
    if (wk_req_valid !== 1'b0) sb.fail($sformatf("wk_req_valid %b %s", wk_req_valid, when));
    if (wk_fill_ready !== 1'b0) sb.fail($sformatf("wk_fill_ready %b %s", wk_fill_ready, when));
    if (cmd_ready !== 1'b0) sb.fail($sformatf("cmd_ready %b %s", cmd_ready, when));
    if (cmd_ack !== 1'b0) sb.fail($sformatf("cmd_ack %b %s", cmd_ack, when));
  endfunction

  function automatic tlb_result_t response_result(int p);
    tlb_result_t r;
    r.frame = rsp_frame[p];
    r.perm = rsp_perm[p];
    r.memtype = rsp_memtype[p];
    r.size = rsp_size[p];
    return r;
  endfunction

  function automatic tlb_result_t completion_result(int p);
    tlb_result_t r;
    r.frame = cpl_frame[p];
    r.perm = cpl_perm[p];
    r.memtype = cpl_memtype[p];
    r.size = cpl_size[p];
    return r;
  endfunction

  function automatic void observe_response(int p);
    if (rsp_valid[p] === 1'b1) begin
      if (trace) $display("%0d %s rsp tag %0d status %0d walk %0d frame %h size %0d", cycle, port_name(p), rsp_tag[p],
                          rsp_status[p], rsp_walk[p], rsp_frame[p], rsp_size[p]);
      sb.response(p, rsp_tag[p], rsp_status[p], rsp_walk[p], response_result(p));
      if (recording)
        answers.push_back('{port: p, accepted: sb.answered[p].accepted, responded: cycle, addr: sb.answered[p].addr,
                            status: rsp_status[p], walk: int'(rsp_walk[p]), result: response_result(p)});
      drivers[p].responded(rsp_tag[p]);
      responded_at[p] = cycle;
    end else if (rsp_valid[p] !== 1'b0) begin
      sb.fail($sformatf("%s_rsp_valid is %b", port_name(p), rsp_valid[p]));
    end
  endfunction

  function automatic void observe_completion(int p);
    if (cpl_valid[p] === 1'b1 && trace)
      $display("%0d %s cpl walk %0d status %0d frame %h", cycle, port_name(p), cpl_walk[p], cpl_status[p], cpl_frame[p]);
    if (cpl_valid[p] === 1'b1) begin
      sb.completion(p, int'(cpl_walk[p]), cpl_status[p], completion_result(p));
      completed_at[p][cpl_walk[p]] = cycle;
      completed_status[p][cpl_walk[p]] = cpl_status[p];
    end else if (cpl_valid[p] !== 1'b0) sb.fail($sformatf("%s_cpl_valid is %b", port_name(p), cpl_valid[p]));
  endfunction

  function automatic void observe();
    bit command_free;
    sb.begin_cycle(cycle);
    fill_taken_now = 0;

    // reset
    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        if (trace) $display("%0d reset", cycle);
        in_reset = 1;
        reset_edge = cycle;
        sb.reset_seen();
        walker.reset();
        commander.reset();
        foreach (drivers[p]) drivers[p].reset();
        actions.delete();
      end else begin
        check_quiet($sformatf("%0d cycles into reset", cycle - reset_edge));
      end
      return;
    end
    if (in_reset) begin
      in_reset = 0;
      release_edge = cycle;
      readies_due = 1;
      readies_risen = '0;
      check_quiet("at the edge that releases reset");
    end
    if (readies_due) begin
      for (int p = 0; p < 3; p++) if (req_ready[p] === 1'b1) readies_risen[p] = 1'b1;
      if (wk_fill_ready === 1'b1) readies_risen[3] = 1'b1;
      if (cmd_ready === 1'b1) readies_risen[4] = 1'b1;
      if (cycle == release_edge + 9) begin
        readies_due = 0;
        for (int p = 0; p < 3; p++)
          if (!readies_risen[p]) sb.fail($sformatf("%s_req_ready did not rise within 9 cycles of reset", port_name(p)));
        if (!readies_risen[3]) sb.fail("wk_fill_ready did not rise within 9 cycles of reset");
        if (!readies_risen[4]) sb.fail("cmd_ready did not rise within 9 cycles of reset");
      end
    end
    for (int p = 0; p < 3; p++) begin
      if (release_accept_due[p] > 0 && cycle > release_edge + 9) begin
        sb.fail($sformatf("%s lookup presented as reset ended was not accepted within 9 cycles", port_name(p)));
        release_accept_due[p] = 0;
      end
    end

    // responses and completions, the fetch port's first since they are a cycle behind
    observe_response(FETCH_PORT);
    observe_completion(FETCH_PORT);
    sb.return_aligned();
    for (int p = 0; p < FETCH_PORT; p++) observe_response(p);
    for (int p = 0; p < FETCH_PORT; p++) observe_completion(p);

    // walker
    if (wk_req_ready) sb.request_ready_seen();
    if (wk_req_valid === 1'b1 && wk_req_ready) begin
      tlb_context_t seen;
      tlb_walk_request_t r;
      seen.vpid = wk_req_vpid;
      seen.pcid = wk_req_pcid;
      seen.ept_en = wk_req_ept_en;
      seen.slot = wk_req_slot;
      seen.eptp = wk_req_eptp;
      r.addr = wk_req_addr;
      r.req_type = wk_req_type;
      r.vpid = wk_req_vpid;
      r.pcid = wk_req_pcid;
      r.ept_en = wk_req_ept_en;
      r.slot = wk_req_slot;
      r.eptp = wk_req_eptp;
      if (trace) $display("%0d wk_req walk %0d addr %h type %0d vpid %0d pcid %0d ept %0d slot %0d", cycle, wk_req_walk,
                          wk_req_addr, wk_req_type, wk_req_vpid, wk_req_pcid, wk_req_ept_en, wk_req_slot);
      sb.walk_request(int'(wk_req_walk), seen, wk_req_addr, wk_req_type);
      walker.take_request(int'(wk_req_walk), r, cycle);
    end else if (wk_req_valid !== 1'b0 && wk_req_valid !== 1'b1) begin
      sb.fail($sformatf("wk_req_valid is %b", wk_req_valid));
    end
    if (wk_fill_valid && wk_fill_ready === 1'b1) begin
      if (trace) $display("%0d wk_fill walk %0d status %0d size %0d data %h", cycle, wk_fill_walk, wk_fill_status,
                          wk_fill_size, wk_fill_data);
      sb.fill_taken(int'(wk_fill_walk), wk_fill_status, wk_fill_size, wk_fill_data);
      walker.fill_accepted();
      fill_at[wk_fill_walk] = cycle;
      fill_taken_now = 1;
    end

    // commands
    sb.check_command_readies({req_ready[2] === 1'b1, req_ready[1] === 1'b1, req_ready[0] === 1'b1},
                             wk_fill_ready === 1'b1);
    if (cmd_ack === 1'b1) begin
      if (trace) $display("%0d cmd_ack", cycle);
      last_ack_cycle = cycle;
      sb.command_ack();
      commander.acked();
    end else if (cmd_ack !== 1'b0) begin
      sb.fail($sformatf("cmd_ack is %b", cmd_ack));
    end
    if (commander.presentation_due && cmd_valid) sb.command_presented(commander.current);
    if (commander.dropped_due && cmd_valid) sb.dropped_beat_presented();
    if (cmd_valid && cmd_ready === 1'b1) begin
      if (trace) $display("%0d cmd beat %h", cycle, cmd_data);
      sb.command_beat(cmd_data);
      commander.beat_taken();
    end

    // lookups
    command_free = sb.commands.size() == 0 && !cmd_valid && cycle > last_ack_cycle + 1;
    if (stall_window && command_free) stall_free_cycles++;
    for (int p = 0; p < 3; p++) begin
      if (req_valid[p] && req_ready[p] === 1'b1) begin
        if (trace) $display("%0d %s req tag %0d addr %h type %0d", cycle, port_name(p), req_tag[p], req_addr[p], req_type[p]);
        sb.lookup_accepted(p, req_tag[p], req_addr[p], req_type[p], drivers[p].current.expect_result);
        drivers[p].accepted();
        accepted_at[p] = cycle;
        release_accept_due[p] = 0;
        if (cycle >= window_start && cycle < window_end) window_accepted++;
        if (stall_window && command_free) stall_free_accepted++;
      end
    end
    sb.end_cycle();
  endfunction

  // STIMULUS
  function automatic logic [51:0] linear_junk(logic [51:0] addr);
    logic [51:0] a = addr;
    if (random.chance(20)) a[51:48] = 4'(random.below(16));
    return a;
  endfunction

  function automatic tlb_request_t pool_request();
    tlb_request_t r;
    tlb_context_t c = sb.model.current_context();
    logic [39:0] page = pool_pages[random.below(pool_pages.size())];
    r.expect_result = EXPECT_ANY;
    r.req_type = c.ept_en && random.chance(35) ? REQ_GUEST_PHYSICAL : REQ_LINEAR;
    if (r.req_type == REQ_GUEST_PHYSICAL) r.addr = {page, 12'(random.below(4096))};
    else r.addr = linear_junk({4'b0, page[35:0], 12'(random.below(4096))});
    return r;
  endfunction

  // Port p takes bank (cycle + 3p) mod 8, so the three ports never meet on a bank.
  function automatic tlb_request_t workload_request(int p);
    tlb_request_t r;
    int bank = int'((cycle + 1 + 3 * p) % BANKS);
    if (random.chance(12)) begin
      r = workload_large[random.below(workload_large.size())];
      r.addr[14:12] = 3'(bank);
    end else begin
      r = workload_pages[bank * WORKLOAD_DEPTH + random.below(WORKLOAD_DEPTH)];
    end
    r.addr[11:0] = 12'(random.below(4096));
    return r;
  endfunction

  // Workload traffic in which some lookups go to pages not seen before, so that walks keep starting.
  function automatic tlb_request_t stall_request(int p);
    tlb_request_t r = workload_request(p);
    if (random.chance(fresh_percent)) begin
      logic [63:0] bits = random.next();
      r.req_type = sb.model.current_context().ept_en && bits[63] ? REQ_GUEST_PHYSICAL : REQ_LINEAR;
      r.addr[51:15] = bits[36:0];
      if (r.req_type == REQ_LINEAR) r.addr[51:48] = 4'b0;
    end
    return r;
  endfunction

  function automatic void plan();
    // reset
    rst_next = 1;
    if (reset_left > 0) begin
      rst_next = 0;
      reset_left--;
    end else if (in_reset) begin
      while (at_release.size() > 0) begin
        tlb_action_t a = at_release.pop_front();
        drivers[a.port].push(a.request);
        release_accept_due[a.port] = 1;
      end
    end

    // scheduled lookups and releases
    for (int k = actions.size() - 1; k >= 0; k--) begin
      if (actions[k].at == cycle) begin
        if (actions[k].port < 0) walker.release_walk(actions[k].walk);
        else drivers[actions[k].port].push(actions[k].request);
        actions.delete(k);
      end
    end

    // background traffic
    for (int p = 0; p < 3; p++) begin
      if (traffic == TRAFFIC_NONE || drivers[p].waiting() > 0 || !random.chance(traffic_percent)) continue;
      if (traffic == TRAFFIC_WORKLOAD) drivers[p].push(workload_request(p));
      else if (traffic == TRAFFIC_STALL) drivers[p].push(stall_request(p));
      else if (traffic == TRAFFIC_BANK) drivers[p].push(bank_pages[random.below(bank_pages.size())]);
      else drivers[p].push(pool_request());
    end

    foreach (drivers[p]) drivers[p].step();
    walker.step(cycle);
    commander.step(fill_taken_now);
  endfunction

  task automatic drive();
    rst_n <= rst_next;
    for (int p = 0; p < 3; p++) begin
      req_valid[p] <= drivers[p].valid;
      req_addr[p] <= drivers[p].current.addr;
      req_type[p] <= drivers[p].current.req_type;
      req_tag[p] <= drivers[p].tag;
    end
    wk_req_ready <= walker.req_ready;
    wk_fill_valid <= walker.presenting;
    wk_fill_walk <= 4'(walker.fill_walk);
    wk_fill_status <= walker.fill_status;
    wk_fill_size <= walker.fill_size;
    wk_fill_data <= walker.fill_data;
    cmd_valid <= commander.valid;
    cmd_data <= commander.data;
  endtask

  // Outputs are sampled mid-cycle and inputs change just after the rising edge. Tests run at the rising edge
  // and only queue work, which the next falling edge picks up.
  always @(negedge clk) begin
    if (sb != null) begin
      cycle++;
      observe();
      if (sb.errors >= sb.error_limit) finish_run();
      if (cycle > max_cycles) begin
        sb.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
        finish_run();
      end
      plan();
    end
  end

  always @(posedge clk) begin
    if (sb != null) drive();
  end

  task automatic tick();
    @(posedge clk);
  endtask

  // TEST HELPERS
  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  function automatic bit lookups_done();
    foreach (drivers[p]) if (!drivers[p].idle()) return 0;
    return sb.lookups_quiet() && actions.size() == 0;
  endfunction

  task automatic wait_lookups(int limit = 400);
    int spent = 0;
    while (!lookups_done()) begin
      tick();
      spent++;
      if (spent > limit) begin
        sb.fail("lookups did not drain");
        finish_run();
      end
    end
  endtask

  task automatic wait_quiet(int limit = 600);
    int spent = 0;
    while (!(lookups_done() && sb.quiet() && walker.idle() && commander.idle())) begin
      tick();
      spent++;
      if (spent > limit) begin
        sb.fail("the block did not go quiet (lookups, walks or commands left)");
        finish_run();
      end
    end
  endtask

  // Leaves enough cycles after the last fill for exact latency checks.
  task automatic wait_settled();
    wait_quiet();
    while (cycle < sb.last_fill_handshake + 24) tick();
  endtask

  task automatic lookup(int port, logic [51:0] addr, logic req_type, int expect_result = EXPECT_ANY);
    tlb_request_t r;
    r.addr = addr;
    r.req_type = req_type;
    r.expect_result = expect_result;
    drivers[port].push(r);
  endtask

  task automatic lookup_at_release(int port, logic [51:0] addr, logic req_type, int expect_result = EXPECT_ANY);
    tlb_action_t a;
    a.at = 0;
    a.port = port;
    a.request.addr = addr;
    a.request.req_type = req_type;
    a.request.expect_result = expect_result;
    a.walk = 0;
    at_release.push_back(a);
  endtask

  task automatic lookup_at(longint at, int port, logic [51:0] addr, logic req_type, int expect_result = EXPECT_ANY);
    tlb_action_t a;
    a.at = at;
    a.port = port;
    a.request.addr = addr;
    a.request.req_type = req_type;
    a.request.expect_result = expect_result;
    a.walk = 0;
    actions.push_back(a);
  endtask

  task automatic release_at(longint at, int walk);
    tlb_action_t a;
    a.at = at;
    a.port = -1;
    a.request = '{addr: '0, req_type: 1'b0, expect_result: EXPECT_ANY};
    a.walk = walk;
    actions.push_back(a);
  endtask

  task automatic queue_command(logic [63:0] first, logic [63:0] second = '0, int beats = 1, bit acked = 1,
                               int gap = 0, bit after_fill = 0);
    tlb_command_t c;
    c.first = first;
    c.second = second;
    c.beats = beats;
    c.acked = acked;
    c.gap = gap;
    c.after_fill = after_fill;
    commander.queue.push_back(c);
  endtask

  task automatic wait_commands(int limit = 400);
    int spent = 0;
    while (!commander.idle() || sb.commands.size() > 0) begin
      tick();
      spent++;
      if (spent > limit) begin
        sb.fail("a command did not complete");
        finish_run();
      end
    end
  endtask

  task automatic command(logic [63:0] word);
    queue_command(word);
    wait_commands();
  endtask

  task automatic vm_entry(logic [15:0] vpid, logic [11:0] pcid, logic ept_en, logic [39:0] eptp, int gap = 0);
    queue_command(command_entry_first(vpid, pcid, ept_en), command_entry_second(eptp), 2, 1, gap);
    wait_commands();
  endtask

  task automatic apply_reset(int cycles = 16);
    reset_left = cycles;
    wait_cycles(cycles + 2);
  endtask

  // The walk ID most recently named for a page, from the walker's side.
  function automatic int walk_of(logic [51:0] addr, logic req_type);
    for (int k = walker.jobs.size() - 1; k >= 0; k--)
      if (page_key(walker.jobs[k].request.addr, walker.jobs[k].request.req_type) == page_key(addr, req_type))
        return walker.jobs[k].walk;
    return -1;
  endfunction

  function automatic logic [51:0] address(int bank, int set, logic [26:0] upper, logic [11:0] offset = 12'h0);
    return {4'b0, upper, 6'(set), 3'(bank), offset};
  endfunction

  function automatic tlb_context_t context_for(logic [15:0] vpid, logic [11:0] pcid, logic ept_en, logic [39:0] eptp);
    tlb_context_t c = '0;
    c.vpid = vpid;
    c.pcid = pcid;
    c.ept_en = ept_en;
    c.eptp = eptp;
    return c;
  endfunction

  function automatic tlb_translation_t translation(logic [1:0] size, logic [39:0] frame, bit global_page = 0,
                                                   bit splintered = 0, bit fault = 0);
    tlb_translation_t t;
    t.fault = fault;
    t.size = size;
    t.global_page = global_page;
    t.splintered = splintered;
    t.frame = frame;
    t.perm = 5'b10011;
    t.memtype = 3'd6;
    return t;
  endfunction

  function automatic void expect_true(bit condition, string message);
    if (!condition) sb.fail(message);
  endfunction

  // Picks a 4 KB page of the given bank that the page table maps as a plain 4 KB page.
  function automatic logic [51:0] plain_page(int bank, logic req_type, tlb_context_t c);
    for (int tries = 0; tries < 1000; tries++) begin
      logic [63:0] bits = random.next();
      logic [51:0] a = {bits[39:0], 12'h0};
      if (req_type == REQ_LINEAR) a[51:48] = 4'b0;
      a[14:12] = 3'(bank);
      if (pages.size_of(req_type, c, a) == SIZE_4K) return a;
    end
    return '0;
  endfunction

  function automatic logic [51:0] large_page(logic req_type, tlb_context_t c);
    for (int tries = 0; tries < 4000; tries++) begin
      logic [63:0] bits = random.next();
      logic [51:0] a = {bits[39:0], 12'h0};
      logic [1:0] size;
      if (req_type == REQ_LINEAR) a[51:48] = 4'b0;
      size = pages.size_of(req_type, c, a);
      if (size == SIZE_2M || size == SIZE_1G) return a;
    end
    return '0;
  endfunction

  // TESTS
  `include "tlb_tb_tests.sv"

  // MAIN
  initial begin
    rst_n = 1'b0;
    rst_next = 0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int p = 0; p < 3; p++) begin
      req_valid[p] = 1'b0;
      req_addr[p] = '0;
      req_type[p] = 1'b0;
      req_tag[p] = '0;
      release_accept_due[p] = 0;
      accepted_at[p] = -1;
      responded_at[p] = -1;
      for (int w = 0; w < WALKS; w++) begin
        completed_at[p][w] = -1;
        completed_status[p][w] = '0;
      end
    end
    for (int w = 0; w < WALKS; w++) fill_at[w] = -1;
    wk_req_ready = 1'b0;
    wk_fill_valid = 1'b0;
    wk_fill_walk = '0;
    wk_fill_status = '0;
    wk_fill_size = '0;
    wk_fill_data = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    random = new(seed * 7919 + test_name.len());
    pages = new();
    walker = new(random, pages);
    commander = new();
    foreach (drivers[p]) drivers[p] = new();
    sb = new();
    if (!$value$plusargs("error_limit=%d", sb.error_limit)) sb.error_limit = 8;
    cycle = 0;
    max_cycles = 40000;
    reset_left = 16;
    in_reset = 0;
    reset_edge = 0;
    release_edge = 0;
    readies_due = 0;
    fill_taken_now = 0;
    recording = 0;
    actions.delete();
    at_release.delete();
    traffic = TRAFFIC_NONE;
    traffic_percent = 100;
    window_start = -1;
    window_end = -1;
    window_accepted = 0;
    fresh_percent = 0;
    stall_window = 0;
    stall_free_cycles = 0;
    stall_free_accepted = 0;
    last_ack_cycle = -100;
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":    test_workload();
      "latency":     test_latency();
      "commands":    test_commands();
      "random":      test_random();
      "resets":      test_resets();
      "fills":       test_fills();
      "contexts":    test_contexts();
      "replacement": test_replacement();
      "roots":       test_roots();
      "large":       test_large();
      "stalls":      test_stalls();
      default: sb.fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet(2000);
    finish_run();
  end

endmodule
