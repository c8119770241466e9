// Tests of the bench, included into tlb_tb.

  localparam logic [39:0] EPTP_BASE = 40'h00_0010_0000;

  function automatic logic [39:0] eptp_of(int index);
    return EPTP_BASE + 40'(index * 40'h1000);
  endfunction

  function automatic void plain_pages_only();
    pages.percent_1g = 0;
    pages.percent_2m = 0;
    pages.percent_splintered = 0;
    pages.percent_global = 0;
    pages.percent_fault = 0;
  endfunction

  // Pages for background traffic: one hot set, scattered pages and a few shared regions.
  function automatic void build_pool();
    pool_pages.delete();
    for (int k = 0; k < 24; k++) begin
      logic [63:0] bits = random.next();
      pool_pages.push_back({bits[30:0], 6'd20, 3'd5});
    end
    for (int k = 0; k < 48; k++) begin
      logic [63:0] bits = random.next();
      pool_pages.push_back(bits[39:0]);
    end
    for (int region = 0; region < 6; region++) begin
      logic [63:0] bits = random.next();
      for (int k = 0; k < 4; k++) pool_pages.push_back({bits[30:0], 9'(random.below(512))});
    end
  endfunction

  // Waits until the walker holds the walk of a page and returns its ID.
  task automatic walk_for(logic [51:0] addr, logic req_type, output int walk);
    int spent = 0;
    walk = walk_of(addr, req_type);
    while (walk < 0 && spent < 40) begin
      tick();
      spent++;
      walk = walk_of(addr, req_type);
    end
    if (walk < 0) sb.fail($sformatf("no walk request reached the walker for addr %h", addr));
  endtask

  task automatic settle_one(int port, logic [51:0] addr, logic req_type, int expect_result = EXPECT_ANY);
    lookup(port, addr, req_type, expect_result);
    wait_settled();
  endtask

  // EXACT CYCLES
  // Maps a page as 4 KB in the current context, whatever the page table's sizes.
  function automatic void map_4k(logic [51:0] page, logic [39:0] frame);
    pages.set_override(REQ_LINEAR, sb.model.current_context(), page, translation(SIZE_4K, frame));
  endfunction

  // Starts the walk of a page that the given ports wait on, and keeps its fill back until it is released.
  // The walker stays held until the caller lets it go.
  task automatic held_walk(logic [51:0] page, bit [2:0] ports, output int walk);
    walker.hold = 1;
    for (int p = 0; p < 3; p++) if (ports[p]) lookup(p, page, REQ_LINEAR, EXPECT_MISS);
    wait_lookups();
    walk_for(page, REQ_LINEAR, walk);
    if (walk >= 0) for (int p = 0; p < 3; p++) completed_at[p][walk] = -1;
  endtask

  // Directed cases check that their stimulus met the block in the planned cycle.
  function automatic void expect_cycle(string what, longint seen, longint planned);
    if (seen != planned) sb.fail($sformatf("%s in cycle %0d, the case needs cycle %0d", what, seen, planned));
  endfunction

  // A cycle relative to another, as in "c - 3".
  function automatic string relative(string base, longint delta);
    return delta < 0 ? $sformatf("%s - %0d", base, -delta) : $sformatf("%s + %0d", base, delta);
  endfunction

  function automatic void expect_completion(string what, int walk, int port, longint at, logic [1:0] status);
    if (walk < 0) return;
    if (completed_at[port][walk] != at || completed_status[port][walk] != status)
      sb.fail($sformatf("%s: %s_cpl of walk %0d in cycle %0d with status %0d, expected in cycle %0d with status %0d",
                        what, port_name(port), walk, completed_at[port][walk], completed_status[port][walk], at,
                        status));
  endfunction

  // WORKLOAD
  // Pages of the workload traffic, WORKLOAD_DEPTH in each bank and eight large ones.
  function automatic void build_workload_pages(tlb_context_t guest);
    workload_pages.delete();
    workload_large.delete();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int k = 0; k < WORKLOAD_DEPTH; k++) begin
        tlb_request_t r;
        r.req_type = k % 3 == 2 ? REQ_GUEST_PHYSICAL : REQ_LINEAR;
        r.addr = plain_page(bank, r.req_type, guest);
        r.expect_result = EXPECT_ANY;
        workload_pages.push_back(r);
      end
    end
    for (int k = 0; k < 8; k++) begin
      tlb_request_t r;
      r.req_type = k % 2 == 1 ? REQ_GUEST_PHYSICAL : REQ_LINEAR;
      r.addr = large_page(r.req_type, guest);
      r.expect_result = EXPECT_ANY;
      workload_large.push_back(r);
    end
  endfunction

  task automatic test_workload();
    tlb_context_t guest = context_for(16'd1, 12'd1, 1'b1, eptp_of(0));
    walker.min_delay = 3;
    walker.max_delay = 8;
    pages.percent_1g = 3;
    pages.percent_2m = 8;
    pages.percent_splintered = 0;
    pages.percent_global = 10;
    wait_cycles(20);
    vm_entry(16'd1, 12'd1, 1'b1, eptp_of(0));
    build_workload_pages(guest);

    // warm-up, then the measured window
    traffic = TRAFFIC_WORKLOAD;
    traffic_percent = 100;
    wait_cycles(1500);
    window_start = cycle + 1;
    window_end = window_start + 2500;
    while (cycle < window_end) tick();
    traffic = TRAFFIC_NONE;
    wait_quiet();
    $display("FIGURE lookups_per_cycle %0.2f", real'(window_accepted) / real'(window_end - window_start));
  endtask

  // LATENCY
  // A fill issued in cycle X completes in cycle X + 9 at ls0 and ls1 and X + 10 at if. It is issued one
  // cycle after its handshake, or two when a 4 KB fill to the same bank was issued one cycle before that.
  task automatic latency_completions();
    tlb_context_t c = sb.model.current_context();
    logic [51:0] first = address(5, 21, 27'h0A_1001);
    logic [51:0] second = address(5, 22, 27'h0A_1002);
    logic [51:0] faulting = address(6, 23, 27'h0A_1003);
    logic [51:0] region = {4'b0, 27'h0A_1004, 21'h0};
    int first_walk;
    int second_walk;
    int fault_walk;
    int large_walk;
    longint at;
    map_4k(first, 40'h0_0A11_0001);
    map_4k(second, 40'h0_0A11_0002);
    pages.set_override(REQ_LINEAR, c, faulting, translation(SIZE_4K, 40'd0, 0, 0, 1));
    pages.set_override(REQ_LINEAR, c, region, translation(SIZE_2M, 40'h0_0A10_0000));

    // two 4 KB fills to one bank, handshakes two cycles apart
    held_walk(first, 3'b111, first_walk);
    held_walk(second, 3'b111, second_walk);
    at = cycle + 4;
    release_at(at, first_walk);
    release_at(at + 2, second_walk);
    while (cycle < at + 4) tick();
    walker.hold = 0;
    wait_settled();
    expect_cycle("first fill taken", fill_at[first_walk], at + 1);
    expect_cycle("second fill taken", fill_at[second_walk], at + 3);
    for (int p = 0; p < 3; p++) begin
      expect_completion("4 KB fill issued in the cycle after its handshake", first_walk, p,
                        at + 2 + 9 + return_delay(p), CPL_FILLED);
      expect_completion("4 KB fill issued two cycles after its handshake", second_walk, p,
                        at + 5 + 9 + return_delay(p), CPL_FILLED);
    end

    // a fault and a 2 MB fill, which take no bank slot
    held_walk(faulting, 3'b111, fault_walk);
    held_walk(region, 3'b111, large_walk);
    at = cycle + 4;
    release_at(at, fault_walk);
    release_at(at + 6, large_walk);
    while (cycle < at + 8) tick();
    walker.hold = 0;
    wait_settled();
    expect_cycle("fault taken", fill_at[fault_walk], at + 1);
    expect_cycle("2 MB fill taken", fill_at[large_walk], at + 7);
    for (int p = 0; p < 3; p++) begin
      expect_completion("fault", fault_walk, p, at + 2 + 9 + return_delay(p), CPL_FAULT);
      expect_completion("2 MB fill", large_walk, p, at + 8 + 9 + return_delay(p), CPL_FILLED);
    end
  endtask

  // A lookup accepted in cycle 0 behind a fill issued to its bank in cycle -1 waits out the fill's write
  // slot, and with a second fill to that bank issued in cycle 2 one more cycle, so a load-store response
  // comes in cycle 9 or 10 and a fetch response in cycle 10 or 11.
  task automatic latency_behind_fills();
    int round = 0;
    for (int port = 0; port < 3; port++) begin
      for (int fills = 1; fills <= 2; fills++) begin
        logic [51:0] target = address(2, 40 + round, 27'h0A_2000 + 27'(round));
        logic [51:0] first = address(2, 50 + round, 27'h0A_2100 + 27'(round));
        logic [51:0] second = address(2, 56 + round, 27'h0A_2200 + 27'(round));
        int first_walk;
        int second_walk = -1;
        longint at;
        map_4k(target, 40'h0_0A20_0000 + 40'(round));
        map_4k(first, 40'h0_0A21_0000 + 40'(round));
        map_4k(second, 40'h0_0A22_0000 + 40'(round));
        settle_one(port, target, REQ_LINEAR, EXPECT_MISS);
        held_walk(first, 3'b010, first_walk);
        if (fills == 2) held_walk(second, 3'b010, second_walk);
        at = cycle + 6;
        release_at(at - 3, first_walk);
        if (fills == 2) release_at(at, second_walk);
        lookup_at(at - 1, port, target, REQ_LINEAR, EXPECT_HIT);
        while (cycle < at + 2) tick();
        walker.hold = 0;
        wait_settled();
        expect_cycle("lookup accepted", accepted_at[port], at);
        expect_cycle("first fill taken", fill_at[first_walk], at - 2);
        if (fills == 2) expect_cycle("second fill taken", fill_at[second_walk], at + 1);
        expect_cycle($sformatf("%s_rsp of a lookup behind %0d fills to its bank", port_name(port), fills),
                     responded_at[port], at + LATENCY + return_delay(port) + fills);
        round++;
      end
    end
  endtask

  task automatic test_latency();
    tlb_context_t host = context_for(16'd0, 12'd0, 1'b0, 40'd0);
    tlb_context_t guest = context_for(16'd2, 12'd3, 1'b1, eptp_of(4));
    walker.min_delay = 4;
    walker.max_delay = 6;
    pages.percent_1g = 4;
    pages.percent_2m = 10;
    pages.percent_splintered = 0;
    pages.percent_global = 0;
    wait_cycles(20);

    for (int phase = 0; phase < 2; phase++) begin
      tlb_context_t c = phase == 0 ? host : guest;
      if (phase == 1) vm_entry(16'd2, 12'd3, 1'b1, eptp_of(4));
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int port = 0; port < 3; port++) begin
          logic req_type = phase == 1 && port == 2 ? REQ_GUEST_PHYSICAL : REQ_LINEAR;
          logic [51:0] page = plain_page(bank, req_type, c);
          wait_settled();
          lookup(port, page | 52'h123, req_type, EXPECT_MISS);
          wait_settled();
          lookup(port, page | 52'h456, req_type, EXPECT_HIT);
          wait_lookups();
        end
      end
      for (int port = 0; port < 3; port++) begin
        logic req_type = phase == 1 && port == 1 ? REQ_GUEST_PHYSICAL : REQ_LINEAR;
        logic [51:0] page = large_page(req_type, c);
        wait_settled();
        lookup(port, page, req_type, EXPECT_MISS);
        wait_settled();
        lookup(port, page | 52'h7000, req_type, EXPECT_HIT);
        wait_lookups();
      end
    end
    wait_quiet();
    latency_completions();
    latency_behind_fills();
    expect_true(sb.max_uncontended_hit_latency > 0, "no uncontended hit was measured");
    $display("FIGURE hit_latency_cycles %0d", sb.max_uncontended_hit_latency);
  endtask

  // COMMANDS
  // A configuration that disables way 3 is presented behind a fetch lookup that hits way 3. The lookup is
  // ordered ahead, so it hits and is answered no later than cmd_ack, and a lookup after the acknowledge
  // misses. The fetch lookup is accepted zero to two cycles before the presentation.
  task automatic commands_disable_behind_fetch();
    command(command_config(16'h0000));
    command(command_config(16'hFFFF));
    for (int ahead = 0; ahead < 3; ahead++) begin
      logic [51:0] held[4];
      longint at;
      for (int way = 0; way < 4; way++) begin
        held[way] = address(3, 40 + ahead, 27'h0C_0000 + 27'(ahead * 4 + way));
        map_4k(held[way], 40'h0_0C00_0000 + 40'(ahead * 4 + way));
        settle_one(way % 3, held[way], REQ_LINEAR, EXPECT_MISS);
      end
      at = cycle + 6;
      lookup_at(at - ahead - 1, FETCH_PORT, held[3], REQ_LINEAR, EXPECT_HIT);
      while (cycle < at - 2) tick();
      queue_command(command_config(16'hFFF7));
      wait_commands();
      wait_lookups();
      expect_cycle("configuration presented", sb.last_presentation, at);
      expect_cycle("fetch lookup accepted", accepted_at[FETCH_PORT], at - ahead);
      expect_true(responded_at[FETCH_PORT] <= last_ack_cycle,
                  $sformatf("if_rsp of the lookup ordered ahead in cycle %0d, after cmd_ack in cycle %0d",
                            responded_at[FETCH_PORT], last_ack_cycle));
      $display("way disable behind a fetch hit accepted in cycle %s: if_rsp in cycle %s, cmd_ack in cycle %s",
               relative("c", -ahead), relative("c", responded_at[FETCH_PORT] - at), relative("c", last_ack_cycle - at));
      settle_one(0, held[3], REQ_LINEAR, EXPECT_MISS);
      settle_one(2, held[2], REQ_LINEAR, EXPECT_HIT);
      command(command_config(16'hFFFF));
    end
  endtask

  // A fill issued in cycle X around a command presented in cycle c completes as filled when X <= c and as
  // retry after, in cycle X + 9 at ls0 and X + 10 at if. Behind the configuration the completion comes after
  // cmd_ack, behind the sweep before it.
  task automatic commands_fills_around_presentation();
    logic [63:0] words[2] = '{command_config(16'hFFFF), command_invvpid(CMD_INVVPID_CONTEXT, 16'h0777)};
    int round = 0;
    foreach (words[k]) begin
      logic [51:0] first = address(1, 62, 27'h0C_1100 + 27'(k));
      logic [51:0] second = address(1, 63, 27'h0C_1200 + 27'(k));
      int first_walk;
      int second_walk;
      longint at;
      for (int offset = -4; offset <= 0; offset++) begin
        logic [51:0] page = address(1, round, 27'h0C_1000 + 27'(round));
        int walk;
        longint issue;
        map_4k(page, 40'h0_0C10_0000 + 40'(round));
        held_walk(page, 3'b101, walk);
        at = cycle + 8;
        release_at(at + offset - 1, walk);
        while (cycle < at - 2) tick();
        queue_command(words[k]);
        wait_commands();
        walker.hold = 0;
        wait_quiet();
        issue = at + offset + 1;
        expect_cycle("command presented", sb.last_presentation, at);
        expect_cycle("fill taken", fill_at[walk], at + offset);
        for (int p = 0; p < 3; p += 2)
          expect_completion({"fill issued in cycle ", relative("c", offset + 1)}, walk, p, issue + 9 + return_delay(p),
                            issue <= at ? CPL_FILLED : CPL_RETRY);
        settle_one(1, page, REQ_LINEAR, issue <= at ? EXPECT_HIT : EXPECT_MISS);
        round++;
      end

      // the second of two fills to one bank waits for its slot until cycle c + 1, so it is stale
      map_4k(first, 40'h0_0C11_0000 + 40'(k));
      map_4k(second, 40'h0_0C12_0000 + 40'(k));
      held_walk(first, 3'b101, first_walk);
      held_walk(second, 3'b101, second_walk);
      at = cycle + 8;
      release_at(at - 4, first_walk);
      release_at(at - 2, second_walk);
      while (cycle < at - 2) tick();
      queue_command(words[k]);
      wait_commands();
      walker.hold = 0;
      wait_quiet();
      expect_cycle("command presented", sb.last_presentation, at);
      expect_cycle("first fill taken", fill_at[first_walk], at - 3);
      expect_cycle("second fill taken", fill_at[second_walk], at - 1);
      for (int p = 0; p < 3; p += 2) begin
        expect_completion("first fill issued in cycle c - 2", first_walk, p, at + 7 + return_delay(p), CPL_FILLED);
        expect_completion("second fill issued in cycle c + 1", second_walk, p, at + 10 + return_delay(p), CPL_RETRY);
      end
      settle_one(1, first, REQ_LINEAR, EXPECT_HIT);
      settle_one(1, second, REQ_LINEAR, EXPECT_MISS);
    end
  endtask

  // The longest command that the specification counts: a fill taken in cycle c - 1 passes DS at edge c + 1,
  // and the ingresses hold two, two and three lookups for its bank, so the first sweep passes DS at edge
  // c + 10 and cmd_ack comes in cycle c + 77. The round robin's position is not controlled, so the case
  // runs at six offsets and the longest is reported.
  task automatic commands_worst_case();
    int longest = 0;
    string lengths = "";
    bank_pages.delete();
    for (int k = 0; k < 8; k++) begin
      tlb_request_t r;
      r.addr = address(4, 8 + k, 27'h0C_2000 + 27'(k));
      r.req_type = REQ_LINEAR;
      r.expect_result = EXPECT_HIT;
      map_4k(r.addr, 40'h0_0C20_0000 + 40'(k));
      settle_one(k % 3, r.addr, REQ_LINEAR, EXPECT_MISS);
      bank_pages.push_back(r);
    end
    for (int offset = 0; offset < 6; offset++) begin
      logic [51:0] page = address(4, 30 + offset, 27'h0C_3000 + 27'(offset));
      int walk;
      longint at;
      map_4k(page, 40'h0_0C30_0000 + 40'(offset));
      held_walk(page, 3'b001, walk);
      traffic = TRAFFIC_BANK;
      traffic_percent = 100;
      at = cycle + 20 + offset;
      release_at(at - 2, walk);
      while (cycle < at - 2) tick();
      queue_command(command_invvpid(CMD_INVVPID_CONTEXT, 16'h0777));
      while (cycle < at) tick();
      traffic = TRAFFIC_NONE;
      wait_commands();
      walker.hold = 0;
      wait_quiet();
      expect_cycle("sweeping command presented", sb.last_presentation, at);
      expect_cycle("fill taken", fill_at[walk], at - 1);
      lengths = $sformatf("%s %0d", lengths, last_ack_cycle - at);
      if (last_ack_cycle - at > longest) longest = int'(last_ack_cycle - at);
    end
    expect_true(longest <= COMMAND_BOUND, $sformatf("the longest command took %0d cycles", longest));
    $display("longest command: cmd_ack in cycle c + %0d (offsets 0 to 5:%s), counted as c + 77 in the specification",
             longest, lengths);
  endtask

  task automatic test_commands();
    walker.min_delay = 3;
    walker.max_delay = 30;
    walker.percent_ready = 90;
    pages.percent_1g = 4;
    pages.percent_2m = 10;
    pages.percent_splintered = 6;
    pages.percent_global = 15;
    build_pool();
    traffic = TRAFFIC_POOL;
    traffic_percent = 70;
    wait_cycles(150);

    vm_entry(16'd1, 12'd1, 1'b0, 40'd0);
    wait_cycles(150);
    command(command_invvpid_address(16'd1, {pool_pages[30][35:0], 12'h0}));
    wait_cycles(120);
    command(command_invvpid(CMD_INVVPID_CONTEXT, 16'd1));
    wait_cycles(120);
    command(command_invvpid(CMD_INVVPID_LOCAL, 16'd1));
    wait_cycles(120);
    command(command_plain(CMD_INVVPID_ALL));
    wait_cycles(120);
    command(command_pcid(CMD_PCID_SWITCH, 12'd2));
    wait_cycles(120);
    command(command_pcid(CMD_VM_EXIT, 12'd0));
    wait_cycles(120);

    vm_entry(16'd2, 12'd1, 1'b1, eptp_of(0), 1);
    wait_cycles(150);
    command(command_invept_context(eptp_of(0)));
    wait_cycles(120);
    command(command_invept_context(40'hF_FFFF_F000));
    wait_cycles(60);
    command(command_plain(CMD_INVEPT_ALL));
    wait_cycles(120);

    // every root slot in use, then two recycles
    for (int k = 1; k < ROOT_SLOTS; k++) begin
      vm_entry(16'(2 + k % 3), 12'(k % 4), 1'b1, eptp_of(k));
      wait_cycles(40);
    end
    vm_entry(16'd3, 12'd2, 1'b1, eptp_of(16));
    wait_cycles(120);
    vm_entry(16'd2, 12'd1, 1'b1, eptp_of(0), 2);
    wait_cycles(120);

    command(command_config(16'h00FF));
    wait_cycles(150);
    command(command_config(16'hFFFF));
    wait_cycles(100);
    command(command_plain(4'hB));
    wait_cycles(60);
    vm_entry(16'd5, 12'd3, 1'b0, 40'd0);
    wait_cycles(100);
    command(command_pcid(CMD_VM_EXIT, 12'd0));
    wait_cycles(100);
    traffic = TRAFFIC_NONE;
    wait_quiet();
    commands_disable_behind_fetch();
    commands_fills_around_presentation();
    commands_worst_case();
    $display("FIGURE sweep_cycles %0d", sb.max_sweep_cycles);
  endtask

  // RANDOM
  // A lone second beat never follows a first beat cut short, since the two would make one command.
  int last_random_choice = 0;

  task automatic random_command();
    logic [39:0] page = pool_pages[random.below(pool_pages.size())];
    logic [15:0] vpid = 16'(random.range(1, 3));
    int choice = random.below(15);
    if (last_random_choice >= 13 && choice >= 13) choice = random.below(13);
    last_random_choice = choice;
    case (choice)
      0, 1: queue_command(command_invvpid_address(random.chance(50) ? sb.model.current_context().vpid : vpid,
                                                  {page[35:0], 12'h0}));
      2: queue_command(command_invvpid(CMD_INVVPID_CONTEXT, vpid));
      3: queue_command(command_plain(CMD_INVVPID_ALL));
      4: queue_command(command_invvpid(CMD_INVVPID_LOCAL, vpid));
      5: queue_command(command_invept_context(eptp_of(random.below(20))));
      6: queue_command(command_plain(CMD_INVEPT_ALL));
      7, 8, 9: queue_command(command_entry_first(vpid, 12'(random.below(3) * 5 % 11), random.chance(70)),
                             command_entry_second(eptp_of(random.below(20)), 4'(random.below(16))), 2, 1,
                             random.range(0, 2));
      10: queue_command(command_pcid(CMD_VM_EXIT, 12'(random.below(4))));
      11: queue_command(command_pcid(CMD_PCID_SWITCH, 12'(random.below(3) * 5 % 11)));
      12: queue_command(command_plain(random.chance(50) ? 4'hB : 4'h0));
      13: queue_command(command_entry_second(eptp_of(random.below(20))), '0, 1, 0);
      default: queue_command(command_entry_first(vpid, 12'd5, 1'b1), '0, 1, 0);
    endcase
  endtask

  // Some configurations turn the large-page array off, and some carry bits above 16 that the block ignores.
  task automatic random_config();
    logic [15:0] enables[4] = '{16'hFFFF, 16'hFFFF, 16'h00FF, 16'hF0F0};
    logic [63:0] word = command_config(enables[random.below(4)], random.chance(40));
    if (random.chance(30)) word[57:17] = 41'(random.next());
    queue_command(word);
  endtask

  task automatic test_random();
    logic [15:0] enables[4] = '{16'h00FF, 16'h0001, 16'h0000, 16'hFFFF};
    int round = 0;
    walker.min_delay = 2;
    walker.max_delay = 40;
    walker.percent_ready = 80;
    walker.percent_fault = 4;
    walker.percent_bad_parity = 3;
    pages.percent_1g = 4;
    pages.percent_2m = 10;
    pages.percent_splintered = 10;
    pages.percent_global = 12;
    pages.percent_fault = 2;
    build_pool();
    traffic = TRAFFIC_POOL;
    traffic_percent = 50;
    wait_cycles(100);
    while (cycle < 20000) begin
      wait_cycles(random.range(60, 220));
      wait_commands();
      round++;
      if (round % 5 == 0 && round / 5 <= 4) queue_command(command_config(enables[round / 5 - 1], round % 10 == 5));
      else if (round % 7 == 0) random_config();
      else random_command();
    end
    wait_commands();

    // A lone first beat leaves the block waiting for its second beat, so one more command drops it.
    if (last_random_choice == 14) command(command_plain(4'hB));
    traffic = TRAFFIC_NONE;
    wait_quiet(1000);
  endtask

  // RESETS
  task automatic wait_presented();
    longint start = cycle;
    while (sb.last_presentation <= start) tick();
  endtask

  task automatic test_resets();
    walker.min_delay = 3;
    walker.max_delay = 10;
    plain_pages_only();
    build_pool();

    // a lookup on every port in the cycle the first reset ends
    for (int p = 0; p < 3; p++) lookup_at_release(p, address(p, 10 + p, 27'h11_2233), REQ_LINEAR, EXPECT_MISS);
    wait_quiet();

    // mid-traffic, with walks out
    walker.min_delay = 30;
    walker.max_delay = 80;
    traffic = TRAFFIC_POOL;
    traffic_percent = 70;
    vm_entry(16'd1, 12'd5, 1'b1, eptp_of(1));
    wait_cycles(200);
    expect_true(sb.walks_in_use() > 0, "no walk was outstanding when reset was applied");
    for (int p = 0; p < 3; p++) lookup_at_release(p, address(p + 3, 20 + p, 27'h11_2233), REQ_LINEAR, EXPECT_MISS);
    apply_reset(16);
    wait_cycles(200);
    traffic = TRAFFIC_NONE;
    wait_quiet();

    // in each cycle of a two-beat command
    walker.min_delay = 3;
    walker.max_delay = 10;
    for (int offset = 0; offset < 10; offset++) begin
      traffic = TRAFFIC_POOL;
      traffic_percent = 50;
      wait_cycles(40);
      queue_command(command_entry_first(16'd2, 12'd7, 1'b1), command_entry_second(eptp_of(2)), 2, 1, 2);
      wait_presented();
      wait_cycles(offset);
      lookup_at_release(offset % 3, address(offset % 8, 30 + offset, 27'h11_2234), REQ_LINEAR, EXPECT_MISS);
      apply_reset(16);
      queue_command(command_entry_second(eptp_of(3)), '0, 1, 0);
      wait_cycles(40);
      traffic = TRAFFIC_NONE;
      wait_quiet();

      // the host context is back, which the walk request shows
      lookup(0, address(offset % 8, 40 + offset, 27'h11_2235), REQ_LINEAR, EXPECT_MISS);
      wait_quiet();
    end

    // during a sweep
    traffic = TRAFFIC_POOL;
    traffic_percent = 70;
    vm_entry(16'd1, 12'd5, 1'b0, 40'd0);
    wait_cycles(100);
    queue_command(command_plain(CMD_INVVPID_ALL));
    wait_presented();
    wait_cycles(20);
    apply_reset(16);
    wait_cycles(150);

    // back to back
    apply_reset(16);
    wait_cycles(100);
    traffic = TRAFFIC_NONE;
    wait_quiet();
  endtask

  // FILLS AGAINST LOOKUPS AND COMMANDS
  task automatic fills_slot_offsets();
    tlb_context_t host = context_for(16'd0, 12'd0, 1'b0, 40'd0);
    logic [51:0] page = address(2, 5, 27'h01_2345);
    pages.set_override(REQ_LINEAR, host, page, translation(SIZE_4K, 40'h0_000A_0000));
    settle_one(0, page, REQ_LINEAR, EXPECT_MISS);
    settle_one(0, page, REQ_LINEAR, EXPECT_HIT);
    for (int offset = 0; offset <= 6; offset++) begin
      int walk;
      longint at;
      command(command_invvpid_address(16'd0, page[47:0]));
      pages.set_override(REQ_LINEAR, host, page, translation(SIZE_4K, 40'h0_000A_0001 + 40'(offset)));
      walker.hold = 1;
      lookup(1, page, REQ_LINEAR, EXPECT_MISS);
      wait_lookups();
      walk_for(page, REQ_LINEAR, walk);
      expect_true(walk >= 0, "no walk for the invalidated page");
      at = cycle + 2;
      release_at(at, walk);
      lookup_at(at + offset, 2, page, REQ_LINEAR);
      walker.hold = 0;
      wait_quiet();
      settle_one(0, page, REQ_LINEAR, EXPECT_HIT);
    end
  endtask

  task automatic two_fills_one_bank(logic [51:0] first_page, logic [51:0] second_page, logic [63:0] invalidation);
    int first_walk;
    int second_walk;
    longint at;

    // the second fill races the command
    walker.hold = 1;
    lookup(0, first_page, REQ_LINEAR, EXPECT_MISS);
    lookup(1, second_page, REQ_LINEAR, EXPECT_MISS);
    wait_lookups();
    walk_for(first_page, REQ_LINEAR, first_walk);
    walk_for(second_page, REQ_LINEAR, second_walk);
    queue_command(invalidation, '0, 1, 1, 0, 1);
    at = cycle + 2;
    release_at(at, first_walk);
    release_at(at, second_walk);
    walker.hold = 0;
    wait_quiet();
    lookup(0, first_page, REQ_LINEAR, EXPECT_MISS);
    lookup(1, second_page, REQ_LINEAR, EXPECT_MISS);
    wait_settled();
    lookup(0, first_page, REQ_LINEAR, EXPECT_HIT);
    lookup(1, second_page, REQ_LINEAR, EXPECT_HIT);
    wait_settled();

    // the second fill after the acknowledge
    command(invalidation);
    walker.hold = 1;
    lookup(0, first_page, REQ_LINEAR, EXPECT_MISS);
    lookup(1, second_page, REQ_LINEAR, EXPECT_MISS);
    wait_lookups();
    walk_for(first_page, REQ_LINEAR, first_walk);
    walk_for(second_page, REQ_LINEAR, second_walk);
    queue_command(invalidation, '0, 1, 1, 0, 1);
    release_at(cycle + 2, first_walk);
    wait_commands();
    walker.release_walk(second_walk);
    walker.hold = 0;
    wait_quiet();
    lookup(0, first_page, REQ_LINEAR, EXPECT_MISS);
    lookup(1, second_page, REQ_LINEAR, EXPECT_MISS);
    wait_settled();
  endtask

  task automatic fills_around_recycling();
    logic [51:0] first_page = address(6, 12, 27'h03_3001);
    logic [51:0] second_page = address(6, 44, 27'h03_3002);
    int first_walk;
    int second_walk;
    vm_entry(16'd7, 12'd1, 1'b1, eptp_of(0));
    walker.hold = 1;
    lookup(0, first_page, REQ_LINEAR, EXPECT_MISS);
    lookup(2, second_page, REQ_LINEAR, EXPECT_MISS);
    wait_lookups();
    walk_for(first_page, REQ_LINEAR, first_walk);
    walk_for(second_page, REQ_LINEAR, second_walk);
    for (int k = 1; k < ROOT_SLOTS; k++) vm_entry(16'd7, 12'd1, 1'b1, eptp_of(k));

    // slot 0 is the least recently used and is recycled between the two fills
    queue_command(command_entry_first(16'd7, 12'd1, 1'b1), command_entry_second(eptp_of(16)), 2, 1, 0, 1);
    release_at(cycle + 2, first_walk);
    wait_commands();
    walker.release_walk(second_walk);
    walker.hold = 0;
    wait_quiet();
    lookup(0, first_page, REQ_LINEAR, EXPECT_MISS);
    lookup(2, second_page, REQ_LINEAR, EXPECT_MISS);
    wait_settled();
    lookup(0, first_page, REQ_LINEAR, EXPECT_HIT);
    lookup(2, second_page, REQ_LINEAR, EXPECT_HIT);
    wait_settled();

    // back-to-back lookups on every port while a VM entry recycles a slot
    traffic = TRAFFIC_POOL;
    traffic_percent = 100;
    wait_cycles(60);
    vm_entry(16'd8, 12'd2, 1'b1, eptp_of(17));
    wait_cycles(60);
    vm_entry(16'd7, 12'd1, 1'b1, eptp_of(1), 1);
    wait_cycles(60);
    traffic = TRAFFIC_NONE;
    wait_quiet();
  endtask

  task automatic fills_retried_page();
    tlb_context_t c = sb.model.current_context();
    logic [51:0] page = address(3, 40, 27'h04_4001);
    logic [51:0] region = address(1, 17, 27'h04_4002);
    int earlier;
    walker.min_delay = 12;
    walker.max_delay = 12;

    // 4 KB: every port retries the page while its one walk is out
    earlier = walker.requests_for(page, REQ_LINEAR);
    for (int k = 0; k < 30; k++) for (int p = 0; p < 3; p++) lookup(p, page, REQ_LINEAR);
    wait_quiet();
    expect_true(walker.requests_for(page, REQ_LINEAR) == earlier + 1, "retries to one 4 KB page started more than one walk");
    settle_one(0, page, REQ_LINEAR, EXPECT_HIT);

    // 2 MB
    pages.set_override(REQ_LINEAR, c, region, translation(SIZE_2M, 40'h0_0777_7000 & ~40'h1FF));
    earlier = walker.requests_for(region, REQ_LINEAR);
    for (int k = 0; k < 30; k++) for (int p = 0; p < 3; p++) lookup(p, region | 52'(k), REQ_LINEAR);
    wait_quiet();
    expect_true(walker.requests_for(region, REQ_LINEAR) == earlier + 1, "retries to one 2 MB page started more than one walk");
    for (int k = 0; k < 6; k++) lookup(k % 3, region + 52'(k * 52'h9000), REQ_LINEAR, EXPECT_HIT);
    wait_settled();
    walker.min_delay = 4;
    walker.max_delay = 10;
  endtask

  task automatic fills_stale_walk();
    logic [51:0] page = address(0, 3, 27'h05_5001);
    int old_walk;
    int new_walk;
    int spent = 0;
    walker.hold = 1;
    lookup(0, page, REQ_LINEAR, EXPECT_MISS);
    wait_lookups();
    walk_for(page, REQ_LINEAR, old_walk);
    command(command_invvpid(CMD_INVVPID_CONTEXT, sb.model.current_context().vpid));
    lookup(1, page, REQ_LINEAR, EXPECT_MISS);
    wait_lookups();
    while (walker.requests_for(page, REQ_LINEAR) < 2 && spent < 40) begin
      tick();
      spent++;
    end
    new_walk = walk_of(page, REQ_LINEAR);
    expect_true(new_walk >= 0 && new_walk != old_walk, "a miss after the invalidation did not start a new walk");
    walker.release_all();
    walker.hold = 0;
    wait_quiet();
    settle_one(2, page, REQ_LINEAR, EXPECT_HIT);
  endtask

  task automatic fills_invalidation_behind_fill();
    logic [51:0] page = address(5, 60, 27'h06_6001);
    int walk;
    walker.hold = 1;
    lookup(2, page, REQ_LINEAR, EXPECT_MISS);
    wait_lookups();
    walk_for(page, REQ_LINEAR, walk);
    queue_command(command_invvpid_address(sb.model.current_context().vpid, page[47:0]), '0, 1, 1, 0, 1);
    release_at(cycle + 2, walk);
    walker.hold = 0;
    wait_quiet();
    settle_one(0, page, REQ_LINEAR, EXPECT_MISS);
    settle_one(0, page, REQ_LINEAR, EXPECT_HIT);
  endtask

  // Two ports look a page up under one PCID, then the third starts a walk of the same page under
  // another, with 0 to 15 other walks out. The two whose last lookup was that page get no completion.
  task automatic fills_completion_ports();
    for (int others = 0; others < WALKS; others++) begin
      for (int missing = 0; missing < 3; missing++) begin
        int round = others * 3 + missing;
        logic [51:0] page = address(others % BANKS, (round * 5) % SETS, 27'h09_0000 + 27'(round));
        command(command_pcid(CMD_PCID_SWITCH, 12'h100 + 12'(round)));
        for (int p = 0; p < 3; p++) if (p != missing) lookup(p, page, REQ_LINEAR, EXPECT_MISS);
        wait_settled();
        command(command_pcid(CMD_PCID_SWITCH, 12'h200 + 12'(round)));
        walker.hold = 1;
        for (int k = 0; k < others; k++) lookup(missing, address(k % BANKS, 50 + k, 27'h09_8000), REQ_LINEAR, EXPECT_MISS);
        lookup(missing, page, REQ_LINEAR, EXPECT_MISS);
        wait_lookups();
        walker.release_all();
        walker.hold = 0;
        wait_settled();
      end
    end
  endtask

  // WALK REQUESTS AND RECORDED ANSWERS
  // Slot and EPTP of a request are checked only with EPT on, since with EPT off no root belongs to them.
  function automatic void expect_request(string what, int walk, logic req_type, tlb_context_t c, bit full_context);
    tlb_walk_request_t r = '0;
    bit found = 0;
    if (walk < 0) return;
    foreach (walker.jobs[k]) begin
      if (walker.jobs[k].walk == walk) begin
        r = walker.jobs[k].request;
        found = 1;
      end
    end
    if (!found) begin
      sb.fail($sformatf("%s: the walker holds no request of walk %0d", what, walk));
      return;
    end
    if (r.req_type != req_type || r.vpid != c.vpid || r.ept_en != c.ept_en ||
        (full_context && (r.pcid != c.pcid || r.slot != c.slot || r.eptp != c.eptp)))
      sb.fail($sformatf({"%s: wk_req of walk %0d with type %0d, VPID %0d, PCID %0d, EPT %0d, slot %0d, EPTP %h; ",
                         "expected type %0d, VPID %0d, PCID %0d, EPT %0d, slot %0d, EPTP %h"}, what, walk, r.req_type,
                        r.vpid, r.pcid, r.ept_en, r.slot, r.eptp, req_type, c.vpid, c.pcid, c.ept_en, c.slot, c.eptp));
  endfunction

  // Finds the recorded answer to a port's lookup accepted in a given cycle and checks its response cycle.
  function automatic bit answer_of(string what, int port, longint accepted, longint responded, output tlb_answer_t found);
    found = '{port: port, accepted: -1, responded: -1, addr: '0, status: '0, walk: -1, result: '0};
    foreach (answers[k]) begin
      if (answers[k].port == port && answers[k].accepted == accepted) begin
        found = answers[k];
        expect_cycle($sformatf("%s: %s_rsp", what, port_name(port)), found.responded, responded);
        return 1;
      end
    end
    sb.fail($sformatf("%s: no %s lookup accepted in cycle %0d was answered", what, port_name(port), accepted));
    return 0;
  endfunction

  // GUEST-PHYSICAL WALKS WITH EPT OFF
  // Such a walk has no root. The walker still builds an entry from its request, which carries slot 0 after
  // reset, and the fill must complete as filled without being installed or taking a bank slot. The 4 KB fill
  // is taken right behind a linear fill to its bank, which would hold a fill bound for the bank back one
  // cycle. A VM entry then takes slot 0, and both addresses must miss and walk with the guest's context.
  task automatic fills_physical_without_ept();
    tlb_context_t host = context_for(16'd0, 12'd0, 1'b0, 40'd0);
    tlb_context_t guest = context_for(16'd1, 12'd1, 1'b1, eptp_of(30));
    logic [51:0] physical = address(3, 20, 27'h0D_1000) | {4'h2, 48'h0};
    logic [51:0] physical_large = address(4, 21, 27'h0D_1001) | {4'h2, 48'h0};
    logic [51:0] linear = address(3, 22, 27'h0D_1002);
    string what = "guest-physical walk made with EPT off";
    int linear_walk;
    int physical_walk;
    int large_walk;
    longint taken;
    apply_reset(16);
    pages.set_override(REQ_GUEST_PHYSICAL, host, physical, translation(SIZE_4K, 40'h0_0D10_0000));
    pages.set_override(REQ_GUEST_PHYSICAL, host, physical_large, translation(SIZE_2M, 40'h0_0D20_0000));
    map_4k(linear, 40'h0_0D30_0000);
    held_walk(linear, 3'b010, linear_walk);
    held_walk_of(physical, REQ_GUEST_PHYSICAL, 3'b101, physical_walk);
    held_walk_of(physical_large, REQ_GUEST_PHYSICAL, 3'b101, large_walk);
    expect_request(what, physical_walk, REQ_GUEST_PHYSICAL, host, 0);
    expect_request(what, large_walk, REQ_GUEST_PHYSICAL, host, 0);

    // linear fill issued in cycle h - 1, guest-physical 4 KB fill taken in h and 2 MB fill in h + 2
    taken = cycle + 6;
    release_at(taken - 3, linear_walk);
    release_at(taken - 1, physical_walk);
    release_at(taken + 1, large_walk);
    while (cycle < taken + 4) tick();
    walker.hold = 0;
    wait_settled();
    expect_cycle("linear fill taken", fill_at[linear_walk], taken - 2);
    expect_cycle("4 KB guest-physical fill taken", fill_at[physical_walk], taken);
    expect_cycle("2 MB guest-physical fill taken", fill_at[large_walk], taken + 2);
    expect_completion("linear fill issued in cycle h - 1", linear_walk, 1, taken - 1 + 9, CPL_FILLED);
    for (int p = 0; p < 3; p += 2) begin
      expect_completion({what, ", 4 KB fill taken in cycle h"}, physical_walk, p, taken + 1 + 9 + return_delay(p),
                        CPL_FILLED);
      expect_completion({what, ", 2 MB fill taken in cycle h + 2"}, large_walk, p, taken + 3 + 9 + return_delay(p),
                        CPL_FILLED);
    end

    // the guest's walks
    vm_entry(16'd1, 12'd1, 1'b1, eptp_of(30));
    map_page(physical, REQ_GUEST_PHYSICAL, translation(SIZE_4K, 40'h0_0D40_0000));
    map_page(physical_large, REQ_GUEST_PHYSICAL, translation(SIZE_2M, 40'h0_0D50_0000));
    held_walk_of(physical | 52'h40, REQ_GUEST_PHYSICAL, 3'b010, physical_walk);
    held_walk_of(physical_large | 52'h40, REQ_GUEST_PHYSICAL, 3'b001, large_walk);
    expect_request("4 KB guest-physical walk after a VM entry to slot 0", physical_walk, REQ_GUEST_PHYSICAL, guest, 1);
    expect_request("2 MB guest-physical walk after a VM entry to slot 0", large_walk, REQ_GUEST_PHYSICAL, guest, 1);
    walker.release_all();
    walker.hold = 0;
    wait_settled();
    lookup(2, physical | 52'h80, REQ_GUEST_PHYSICAL, EXPECT_HIT);
    lookup(0, physical_large | 52'h80, REQ_GUEST_PHYSICAL, EXPECT_HIT);
    wait_settled();
    command(command_pcid(CMD_VM_EXIT, 12'd0));
  endtask

  // CLEARS ONE SLOT BEHIND A FILL
  // Both cases run in every bank, at complementary sets (30 and 33), so that each bank's sparing is seen with
  // every bit of the set at 0 and at 1.

  // Page P sits twice in set 30: a non-global entry under PCID 1 in way 0 and a global one under
  // PCID 2 in way 1. Other pages fill the remaining ways in order, so the tree points at way 0. The fill of N
  // is taken in cycle X - 1 and issued in X, and an ls1 lookup of P accepted in X is granted in X + 1, one
  // slot behind it. That lookup sees the set before the fill, finds two matches and clears them, and must
  // spare way 0, which then holds N. An ls0 lookup of P granted in X + 3 sees the fill but not yet those
  // clears, so it hits on the global entry only if N took way 0. An if lookup of set 29 is granted in
  // X - 1, so that the slot ahead of the fill goes to another set of the bank.
  task automatic fills_clear_behind_fill_pcid(int bank);
    tlb_context_t second_pcid = context_for(16'd0, 12'd2, 1'b0, 40'd0);
    logic [51:0] page = address(bank, 30, 27'h0E_0001);
    logic [51:0] incoming = address(bank, 30, 27'h0E_0002);
    logic [51:0] neighbour = address(bank, 29, 27'h0E_0003);
    logic [39:0] offset = 40'(bank * 40'h100);
    logic [39:0] global_frame = 40'h0_0E20_0001 + offset;
    logic [51:0] others[$];
    string what = $sformatf("double match one slot behind a fill in bank %0d", bank);
    tlb_answer_t found;
    int walk;
    longint at;
    command(command_pcid(CMD_PCID_SWITCH, 12'd1));
    map_4k(page, 40'h0_0E10_0001 + offset);
    settle_one(0, page, REQ_LINEAR, EXPECT_MISS);
    command(command_pcid(CMD_PCID_SWITCH, 12'd2));
    pages.set_override(REQ_LINEAR, second_pcid, page, translation(SIZE_4K, global_frame, 1));
    settle_one(1, page, REQ_LINEAR, EXPECT_MISS);
    command(command_pcid(CMD_PCID_SWITCH, 12'd1));
    for (int way = 2; way < WAYS; way++) begin
      others.push_back(address(bank, 30, 27'h0E_0100 + 27'(way)));
      map_4k(others[others.size() - 1], 40'h0_0E30_0000 + offset + 40'(way));
      settle_one(way % 3, others[others.size() - 1], REQ_LINEAR, EXPECT_MISS);
    end

    map_4k(incoming, 40'h0_0E40_0002 + offset);
    held_walk(incoming, 3'b001, walk);
    at = cycle + 6;
    release_at(at - 2, walk);
    answers.delete();
    recording = 1;
    lookup_at(at - 3, 2, neighbour, REQ_LINEAR);
    lookup_at(at - 1, 1, page | 52'h10, REQ_LINEAR, EXPECT_MISS);
    lookup_at(at, 0, page | 52'h20, REQ_LINEAR, EXPECT_HIT);
    while (cycle < at + 14) tick();
    recording = 0;
    expect_cycle({what, ": fill of page N taken"}, fill_at[walk], at - 1);
    expect_completion(what, walk, 0, at + 9, CPL_FILLED);
    void'(answer_of(what, 2, at - 2, at - 2 + LATENCY + return_delay(2), found));
    if (answer_of(what, 1, at, at + LATENCY, found))
      expect_true(found.status == RSP_MISS_WALK, $sformatf("%s: ls1 lookup of P granted in cycle X + 1 got status %0d",
                                                           what, found.status));
    if (answer_of(what, 0, at + 1, at + LATENCY + 2, found))
      expect_true(found.status == RSP_HIT && found.result.frame == global_frame,
                  $sformatf("%s: ls0 lookup of P granted in cycle X + 3 got status %0d, frame %h, so N is not in way 0",
                            what, found.status, found.result.frame));

    // The walk that the ls1 lookup started is held until N has been looked up, since the victim of its
    // fill is not known to the model and could be N.
    lookup(2, incoming, REQ_LINEAR, EXPECT_HIT);
    wait_lookups();
    walker.release_all();
    walker.hold = 0;
    wait_settled();
    expect_all(others, EXPECT_HIT);
  endtask

  // With way 0 alone enabled, page A is filled with a wrong tag parity. The fill of page B, taken in the
  // cycle after A's is issued, waits for the bank and is issued three cycles after A's, into the same way.
  // An ls1 lookup of B granted one slot behind it reads A's entry and clears the way for its parity, which
  // must spare B. A later lookup of B hits. Beforehand, A's fill is seen to evict page C, and at the end C's
  // fill evicts B, so A and B did share the one way.
  task automatic fills_clear_behind_fill_parity(int bank);
    logic [51:0] first = address(bank, 33, 27'h0E_1001);
    logic [51:0] second = address(bank, 33, 27'h0E_1002);
    logic [51:0] third = address(bank, 33, 27'h0E_1003);
    logic [39:0] offset = 40'(bank * 40'h100);
    string what = $sformatf("parity clear one slot behind a fill in bank %0d", bank);
    tlb_answer_t found;
    int first_walk;
    int second_walk;
    longint at;
    command(command_config(16'h0001));
    map_4k(first, 40'h0_0E50_0001 + offset);
    map_4k(second, 40'h0_0E50_0002 + offset);
    map_4k(third, 40'h0_0E50_0003 + offset);

    // a fill with a wrong tag parity takes the way
    settle_one(2, third, REQ_LINEAR, EXPECT_MISS);
    held_walk(first, 3'b001, first_walk);
    walker.bad_tag_parity[first_walk] = 1;
    walker.release_all();
    walker.hold = 0;
    wait_settled();
    settle_one(2, third, REQ_LINEAR, EXPECT_MISS);

    held_walk(first, 3'b001, first_walk);
    held_walk(second, 3'b010, second_walk);
    walker.bad_tag_parity[first_walk] = 1;

    // A issued in cycle X, B taken in X + 1 and issued in X + 3, the lookup accepted in X + 3
    at = cycle + 6;
    release_at(at - 2, first_walk);
    release_at(at, second_walk);
    answers.delete();
    recording = 1;
    lookup_at(at + 2, 1, second | 52'h30, REQ_LINEAR, EXPECT_MISS);
    while (cycle < at + 16) tick();
    recording = 0;
    walker.hold = 0;
    wait_settled();
    expect_cycle({what, ": fill of page A taken"}, fill_at[first_walk], at - 1);
    expect_cycle({what, ": fill of page B taken"}, fill_at[second_walk], at + 1);
    expect_completion({what, ", page A"}, first_walk, 0, at + 9, CPL_FILLED);
    expect_completion({what, ", page B"}, second_walk, 1, at + 12, CPL_FILLED);
    if (answer_of(what, 1, at + 3, at + 3 + LATENCY, found))
      expect_true(found.status == RSP_MISS_WALK && found.walk == second_walk,
                  $sformatf("%s: ls1 lookup of B granted in cycle X + 4 got status %0d, walk %0d; B's walk is %0d", what,
                            found.status, found.walk, second_walk));

    settle_one(2, second, REQ_LINEAR, EXPECT_HIT);

    // one way: C's fill evicts B
    settle_one(0, third, REQ_LINEAR, EXPECT_MISS);
    settle_one(1, second | 52'h50, REQ_LINEAR, EXPECT_MISS);
    command(command_config(16'hFFFF));
  endtask

  // FAULT REMOVAL
  localparam int WINDOW_BEFORE = 8;
  localparam int WINDOW_AFTER = 13;
  localparam logic [15:0] FAULT_VPID = 16'hC35A;
  localparam logic [15:0] OTHER_VPID = 16'hC35B;
  localparam logic [15:0] INVERSE_VPID = 16'h3CA5;    // every bit of the removal's VPID at both values
  localparam logic [15:0] SMALL_VPID = 16'h0005;      // equal to bits 51:48 of guest-physical addresses below

  bit bank_taken[longint];     // cycle * BANKS + bank, for the directed grant checks

  function automatic void take_bank(longint at, int bank);
    bank_taken[at * BANKS + bank] = 1;
  endfunction

  function automatic void take_every_bank(longint at);
    for (int b = 0; b < BANKS; b++) take_bank(at, b);
  endfunction

  function automatic void map_page(logic [51:0] addr, logic req_type, tlb_translation_t t);
    pages.set_override(req_type, sb.model.current_context(), addr, t);
  endfunction

  function automatic logic [26:0] upper(logic [17:0] region, logic [8:0] page);
    return {region, page};
  endfunction

  task automatic held_walk_of(logic [51:0] page, logic req_type, bit [2:0] ports, output int walk);
    walker.hold = 1;
    for (int p = 0; p < 3; p++) if (ports[p]) lookup(p, page, req_type, EXPECT_MISS);
    wait_lookups();
    walk_for(page, req_type, walk);
    if (walk >= 0) for (int p = 0; p < 3; p++) completed_at[p][walk] = -1;
  endtask

  // Puts pages into the block by a miss each, then checks that they hit.
  task automatic install(logic [51:0] addrs[$], logic req_type = REQ_LINEAR);
    foreach (addrs[k]) lookup(k % 3, addrs[k], req_type, EXPECT_MISS);
    wait_settled();
    foreach (addrs[k]) lookup((k + 1) % 3, addrs[k] | 52'h0AB0, req_type, EXPECT_HIT);
    wait_settled();
  endtask

  task automatic expect_all(logic [51:0] addrs[$], int expect_result);
    foreach (addrs[k]) lookup(k % 3, addrs[k] | 52'h0CD0, REQ_LINEAR, expect_result);
    wait_settled();
  endtask

  // Lookups on the three ports in every cycle from X - 8 to X + 13 around a fault issued in cycle X, with
  // their answers recorded. Each port keeps to one bank, so the ports never meet.
  task automatic fault_window(longint issued, logic [51:0] targets[3], logic types[3]);
    answers.delete();
    recording = 1;
    for (longint t = issued - WINDOW_BEFORE; t <= issued + WINDOW_AFTER; t++)
      for (int p = 0; p < 3; p++) lookup_at(t - 1, p, targets[p] | 52'((t * 24 + p * 8) % 4096), types[p]);
    while (cycle < issued + WINDOW_AFTER + 20) tick();
    recording = 0;
  endtask

  // A lookup is granted in the first cycle after its acceptance in which no earlier lookup of its port
  // waits and its bank is not taken, and is answered seven cycles later, eight at if.
  function automatic void check_grants(string what);
    longint granted[3] = '{-100, -100, -100};
    int count[3] = '{0, 0, 0};
    foreach (answers[k]) begin
      tlb_answer_t a = answers[k];
      int bank = int'(a.addr[14:12]);
      longint grant = a.accepted + 1;
      longint due;
      if (grant <= granted[a.port]) grant = granted[a.port] + 1;
      while (bank_taken.exists(grant * BANKS + bank)) grant++;
      granted[a.port] = grant;
      due = grant + LATENCY - 1 + return_delay(a.port);
      count[a.port]++;
      if (a.responded != due)
        sb.fail($sformatf("%s: %s_rsp in cycle %0d for the lookup accepted in cycle %0d (addr %h), expected in cycle %0d",
                          what, port_name(a.port), a.responded, a.accepted, a.addr, due));
    end
    for (int p = 0; p < 3; p++)
      expect_true(count[p] >= WINDOW_BEFORE + WINDOW_AFTER, $sformatf("%s: only %0d %s lookups answered", what, count[p],
                                                                       port_name(p)));
  endfunction

  // A removed entry still hits for lookups granted before the removal reaches it, from cycle X + 2 in the
  // large-page array and X + 4 in the banks, when it was there before, and misses for every later grant.
  // Kept entries hit throughout.
  function automatic void check_outcomes(string what, int port, longint issued, bit removed, bit in_large,
                                         bit there_before = 1);
    longint bound = issued + (in_large ? REMOVAL_LARGE_GRANT : REMOVAL_BANK_GRANT);
    longint last_hit = -1000;
    longint first_miss = -1000;
    foreach (answers[k]) begin
      tlb_answer_t a = answers[k];
      longint granted = a.responded - return_delay(port) - (LATENCY - 1);
      bit hit = a.status == RSP_HIT;
      if (a.port != port) continue;
      if (hit) last_hit = granted;
      else if (first_miss == -1000) first_miss = granted;
      if (!hit && (!removed || (there_before && granted < bound)))
        sb.fail($sformatf("%s: %s miss for the lookup granted in cycle %s (addr %h)", what, port_name(port),
                          relative("X", granted - issued), a.addr));
      if (hit && removed && granted >= bound)
        sb.fail($sformatf("%s: %s hit for the lookup granted in cycle %s (addr %h), after the removal", what,
                          port_name(port), relative("X", granted - issued), a.addr));
    end
    if (removed)
      $display("%s: %s hits when granted up to cycle %s, first miss granted in cycle %s", what, port_name(port),
               relative("X", last_hit - issued), relative("X", first_miss - issued));
  endfunction

  // Lookups accepted after the completion of a fill issued after the fault see the fill.
  function automatic void check_installed(string what, int port, longint fill_issued);
    foreach (answers[k])
      if (answers[k].port == port && answers[k].accepted > fill_issued + 9 && answers[k].status != RSP_HIT)
        sb.fail($sformatf("%s: %s miss for the lookup accepted in cycle %0d (addr %h), after the fill completed", what,
                          port_name(port), answers[k].accepted, answers[k].addr));
  endfunction

  // A 2 MB entry of the faulting page's region, installed by another walk while the faulting walk is
  // outstanding, with its fill issued 18 cycles or 2 cycles before the fault. A fill issued 2 cycles after
  // the fault stays. The last round installs a 1 GB entry instead, looked up in other 2 MB pages.
  task automatic faults_behind_large_fill();
    for (int round = 0; round < 4; round++) begin
      bit one_gig = round == 3;
      logic [1:0] size = one_gig ? SIZE_1G : SIZE_2M;
      logic [17:0] region = 18'h01F01 + 18'(round);
      logic [8:0] other = one_gig ? 9'h1A0 : 9'h011;
      logic [51:0] faulting = address(3, 17, upper(region, 9'h011));
      logic [51:0] filling = address(5, 9, upper(region, other));
      logic [51:0] targets[3];
      logic types[3] = '{REQ_LINEAR, REQ_LINEAR, REQ_LINEAR};
      logic [39:0] frame = one_gig ? 40'h0_4A00_0000 : 40'h0_0A1A_0000 + 40'(round * 40'h200);
      int fill_walk;
      int fault_walk;
      longint issued;
      longint fill_issued;
      string what;
      targets[0] = address(3, 40, upper(region, other));
      targets[1] = address(5, 41, upper(region, one_gig ? other + 9'd1 : other));
      targets[2] = address(7, 42, upper(region, one_gig ? other + 9'd2 : other));
      map_page(faulting, REQ_LINEAR, translation(SIZE_4K, 40'd0, 0, 0, 1));
      map_page(filling, REQ_LINEAR, translation(size, frame));
      held_walk(filling, 3'b010, fill_walk);
      held_walk(faulting, 3'b001, fault_walk);
      issued = cycle + 30;
      fill_issued = round == 1 ? issued - 2 : round == 2 ? issued + 2 : issued - 18;
      what = $sformatf("fault behind a %0s fill issued in cycle %s", one_gig ? "1 GB" : "2 MB",
                       relative("X", fill_issued - issued));
      if (round == 2) what = $sformatf("fault ahead of a 2 MB fill issued in cycle %s", relative("X", fill_issued - issued));
      release_at(fill_issued - 2, fill_walk);
      release_at(issued - 2, fault_walk);
      bank_taken.delete();
      take_every_bank(issued + 1);
      fault_window(issued, targets, types);
      expect_cycle("large fill taken", fill_at[fill_walk], fill_issued - 1);
      expect_cycle("fault taken", fill_at[fault_walk], issued - 1);
      expect_completion(what, fault_walk, 0, issued + 9, CPL_FAULT);
      expect_completion(what, fill_walk, 1, fill_issued + 9, CPL_FILLED);
      check_grants(what);
      for (int p = 0; p < 3; p++)
        if (round != 2) check_outcomes(what, p, issued, 1, 1, round != 1);
        else check_installed(what, p, fill_issued);

      // the region is mapped again, and its next walk installs the new frame
      foreach (targets[p]) map_page(targets[p], REQ_LINEAR, translation(size, frame + 40'h0_0100_0000));
      map_page(faulting, REQ_LINEAR, translation(size, frame + 40'h0_0100_0000));
      walker.release_all();
      walker.hold = 0;
      wait_settled();
      for (int p = 0; p < 3; p++) lookup(p, address(p, 50 + p, upper(region, other)), REQ_LINEAR, EXPECT_HIT);
      lookup(0, faulting | 52'h300, REQ_LINEAR, EXPECT_HIT);
      wait_settled();
    end
  endtask

  // The page's own 4 KB entry, installed by an earlier walk under another PCID, goes with every linear
  // entry of the VPID at the page's set in every bank, global and splintered ones included, and with every
  // large-page entry. Entries of other sets, and entries of the set under a VPID one bit away, stay.
  task automatic faults_earlier_walk();
    logic [17:0] region = 18'h01F05;
    logic [51:0] faulting = address(2, 21, upper(region, 9'h033));
    logic [51:0] splintered = address(2, 21, upper(region, 9'h0A7));
    logic [51:0] same_set = address(4, 21, upper(region, 9'h0A7));
    logic [51:0] other_set = address(6, 22, upper(region, 9'h0A7));
    logic [51:0] same_bank = address(2, 22, upper(18'h01F06, 9'h033));
    logic [51:0] region_page = address(6, 23, upper(region, 9'h0C3));
    logic [51:0] other_vpid_splintered = address(2, 21, upper(region, 9'h0A8));
    logic [51:0] other_vpid_region = address(0, 3, upper(18'h01F06, 9'h010));
    logic [51:0] every_bank[$];
    logic [51:0] targets[3];
    logic types[3] = '{REQ_LINEAR, REQ_LINEAR, REQ_LINEAR};
    string what = "fault of a 4 KB page under another PCID";
    int fault_walk;
    longint issued;
    targets[0] = splintered;
    targets[1] = same_set;
    targets[2] = other_set;
    for (int b = 0; b < BANKS; b++) if (b != 2 && b != 4) every_bank.push_back(address(b, 21, upper(region, 9'h0D0 + 9'(b))));

    vm_entry(OTHER_VPID, 12'd5, 1'b0, 40'd0);
    map_page(faulting, REQ_LINEAR, translation(SIZE_4K, 40'h0_0B20_0001));
    map_page(other_vpid_splintered, REQ_LINEAR, translation(SIZE_4K, 40'h0_0B31_00A8, 0, 1));
    map_page(other_vpid_region, REQ_LINEAR, translation(SIZE_2M, 40'h0_0B30_0000));
    install('{faulting, other_vpid_splintered, other_vpid_region});
    vm_entry(FAULT_VPID, 12'd6, 1'b0, 40'd0);
    map_page(faulting, REQ_LINEAR, translation(SIZE_4K, 40'h0_0B20_0002));
    map_page(splintered, REQ_LINEAR, translation(SIZE_4K, 40'h0_0B21_00A7, 1, 1));
    map_page(same_set, REQ_LINEAR, translation(SIZE_4K, 40'h0_0B21_20A7, 1));
    map_page(other_set, REQ_LINEAR, translation(SIZE_4K, 40'h0_0B21_30A7, 1));
    map_page(same_bank, REQ_LINEAR, translation(SIZE_4K, 40'h0_0B22_0033, 1));
    map_page(region_page, REQ_LINEAR, translation(SIZE_2M, 40'h0_0B40_0000, 1));
    foreach (every_bank[k]) map_page(every_bank[k], REQ_LINEAR, translation(SIZE_4K, 40'h0_0B23_0000 + 40'(k), 1));
    install('{faulting, splintered, same_set, other_set, same_bank, region_page});
    install(every_bank);

    command(command_pcid(CMD_PCID_SWITCH, 12'd7));
    map_page(faulting, REQ_LINEAR, translation(SIZE_4K, 40'd0, 0, 0, 1));
    held_walk(faulting, 3'b100, fault_walk);
    issued = cycle + 16;
    release_at(issued - 2, fault_walk);
    bank_taken.delete();
    take_every_bank(issued + 1);
    fault_window(issued, targets, types);
    expect_cycle("fault taken", fill_at[fault_walk], issued - 1);
    expect_completion(what, fault_walk, 2, issued + 10, CPL_FAULT);
    check_grants(what);
    check_outcomes(what, 0, issued, 1, 0);
    check_outcomes(what, 1, issued, 1, 0);
    check_outcomes(what, 2, issued, 0, 0);
    walker.release_all();
    walker.hold = 0;
    wait_settled();

    expect_all('{same_bank, other_set}, EXPECT_HIT);
    every_bank.push_back(region_page);
    expect_all(every_bank, EXPECT_MISS);
    command(command_pcid(CMD_PCID_SWITCH, 12'd6));
    settle_one(1, faulting, REQ_LINEAR, EXPECT_MISS);
    vm_entry(OTHER_VPID, 12'd5, 1'b0, 40'd0);
    expect_all('{faulting, other_vpid_splintered}, EXPECT_HIT);
    expect_all('{other_vpid_region}, EXPECT_MISS);
  endtask

  // With EPT on and a VPID equal to bits 51:48 of the guest-physical addresses, so that stored tags agree
  // in every field but the type. A guest-physical fault over the bits of linear entries removes none of
  // them and takes no bank slot. A linear fault then removes the combined entries of its set and the
  // combined 2 MB entry of its region, but not the guest-physical entries with the same tag bits.
  task automatic faults_guest_physical();
    logic [51:0] faulting = {4'h5, upper(18'h01F07, 9'h044), 6'd30, 3'd1, 12'h0};
    logic [51:0] splintered = {4'h0, upper(18'h01F07, 9'h0D2), 6'd30, 3'd1, 12'h0};
    logic [51:0] region_page = {4'h0, upper(18'h01F07, 9'h044), 6'd31, 3'd4, 12'h0};
    logic [51:0] physical = {4'h5, upper(18'h01F07, 9'h045), 6'd30, 3'd6, 12'h0};
    logic [51:0] linear_fault = {4'h0, upper(18'h01F07, 9'h046), 6'd33, 3'd2, 12'h0};
    logic [51:0] combined = {4'h0, upper(18'h01F07, 9'h046), 6'd34, 3'd5, 12'h0};
    logic [51:0] physical_region = {4'h5, upper(18'h01F07, 9'h046), 6'd35, 3'd6, 12'h0};
    logic [51:0] combined_same_set = {4'h0, upper(18'h01F07, 9'h048), 6'd33, 3'd4, 12'h0};
    logic [51:0] physical_same_set = {4'h5, upper(18'h01F07, 9'h048), 6'd33, 3'd3, 12'h0};
    logic [51:0] targets[3];
    logic types[3] = '{REQ_LINEAR, REQ_LINEAR, REQ_GUEST_PHYSICAL};
    string what = "guest-physical fault";
    int fill_walk;
    int fault_walk;
    longint issued;
    targets[0] = splintered;
    targets[1] = region_page;
    targets[2] = physical;
    vm_entry(SMALL_VPID, 12'd2, 1'b1, eptp_of(40));
    map_page(faulting, REQ_GUEST_PHYSICAL, translation(SIZE_4K, 40'd0, 0, 0, 1));
    map_page(splintered, REQ_LINEAR, translation(SIZE_4K, 40'h0_0B50_00D2, 1, 1));
    map_page(region_page, REQ_LINEAR, translation(SIZE_2M, 40'h0_0B60_0000));
    map_page(physical, REQ_GUEST_PHYSICAL, translation(SIZE_4K, 40'h0_0B70_0045));
    install('{splintered, region_page});
    install('{physical}, REQ_GUEST_PHYSICAL);
    held_walk_of(faulting, REQ_GUEST_PHYSICAL, 3'b001, fault_walk);
    issued = cycle + 16;
    release_at(issued - 2, fault_walk);
    bank_taken.delete();
    fault_window(issued, targets, types);
    expect_cycle("fault taken", fill_at[fault_walk], issued - 1);
    expect_completion(what, fault_walk, 0, issued + 9, CPL_FAULT);
    check_grants(what);
    for (int p = 0; p < 3; p++) check_outcomes(what, p, issued, 0, 0);
    walker.release_all();
    walker.hold = 0;
    wait_settled();

    // the linear fault
    what = "linear fault beside guest-physical entries";
    targets[0] = {4'h0, upper(18'h01F07, 9'h046), 6'd36, 3'd2, 12'h0};
    targets[1] = {4'h5, upper(18'h01F07, 9'h046), 6'd37, 3'd4, 12'h0};
    targets[2] = {4'h0, upper(18'h01F07, 9'h046), 6'd38, 3'd7, 12'h0};
    types[1] = REQ_GUEST_PHYSICAL;
    types[2] = REQ_LINEAR;
    map_page(linear_fault, REQ_LINEAR, translation(SIZE_4K, 40'd0, 0, 0, 1));
    map_page(combined, REQ_LINEAR, translation(SIZE_2M, 40'h0_0B71_0000));
    map_page(physical_region, REQ_GUEST_PHYSICAL, translation(SIZE_2M, 40'h0_0B72_0000));
    map_page(combined_same_set, REQ_LINEAR, translation(SIZE_4K, 40'h0_0B73_0048));
    map_page(physical_same_set, REQ_GUEST_PHYSICAL, translation(SIZE_4K, 40'h0_0B74_0048));
    install('{physical_region, physical_same_set}, REQ_GUEST_PHYSICAL);
    install('{combined_same_set});
    held_walk(linear_fault, 3'b010, fault_walk);
    held_walk(combined, 3'b001, fill_walk);
    walker.release_walk(fill_walk);
    wait_cycles(30);
    issued = cycle + 16;
    release_at(issued - 2, fault_walk);
    bank_taken.delete();
    take_every_bank(issued + 1);
    fault_window(issued, targets, types);
    expect_cycle("fault taken", fill_at[fault_walk], issued - 1);
    expect_completion(what, fault_walk, 1, issued + 9, CPL_FAULT);
    check_grants(what);
    check_outcomes(what, 0, issued, 1, 1);
    check_outcomes(what, 1, issued, 0, 1);
    check_outcomes(what, 2, issued, 1, 1);
    walker.release_all();
    walker.hold = 0;
    wait_settled();
    settle_one(0, physical_same_set, REQ_GUEST_PHYSICAL, EXPECT_HIT);
    settle_one(1, combined_same_set, REQ_LINEAR, EXPECT_MISS);
  endtask

  // A fault that completes with retry, since a command made its walk stale, removes nothing and takes no
  // bank slot.
  task automatic faults_stale();
    logic [17:0] region = 18'h01F08;
    logic [51:0] faulting = address(0, 12, upper(region, 9'h055));
    logic [51:0] filling = address(3, 13, upper(region, 9'h055));
    logic [51:0] splintered = address(0, 12, upper(region, 9'h0E0));
    logic [51:0] targets[3];
    logic types[3] = '{REQ_LINEAR, REQ_LINEAR, REQ_LINEAR};
    string what = "stale fault";
    int fill_walk;
    int fault_walk;
    longint issued;
    targets[0] = splintered;
    targets[1] = address(4, 14, upper(region, 9'h055));
    targets[2] = address(6, 15, upper(region, 9'h055));
    vm_entry(FAULT_VPID, 12'd7, 1'b0, 40'd0);
    map_page(faulting, REQ_LINEAR, translation(SIZE_4K, 40'd0, 0, 0, 1));
    map_page(filling, REQ_LINEAR, translation(SIZE_2M, 40'h0_0B80_0000));
    map_page(splintered, REQ_LINEAR, translation(SIZE_4K, 40'h0_0B90_00E0, 0, 1));
    install('{splintered});
    held_walk(faulting, 3'b001, fault_walk);
    held_walk(filling, 3'b010, fill_walk);
    walker.release_walk(fill_walk);
    wait_cycles(30);
    command(command_plain(4'hB));
    issued = cycle + 16;
    release_at(issued - 2, fault_walk);
    bank_taken.delete();
    fault_window(issued, targets, types);
    expect_cycle("fault taken", fill_at[fault_walk], issued - 1);
    expect_completion(what, fault_walk, 0, issued + 9, CPL_RETRY);
    check_grants(what);
    for (int p = 0; p < 3; p++) check_outcomes(what, p, issued, 0, 0);
    walker.release_all();
    walker.hold = 0;
    wait_settled();
  endtask

  // A fault issued in cycle c - 1 or c of a command's presentation removes its page, and one issued in
  // cycle c + 1 is stale and removes nothing. The command sweeps another VPID.
  task automatic faults_around_presentation();
    for (int offset = -1; offset <= 1; offset++) begin
      logic [17:0] region = 18'h01F0C + 18'(offset + 1);
      logic [51:0] faulting = address(5, 20, upper(region, 9'h066));
      logic [51:0] filling = address(1, 20, upper(region, 9'h066));
      int fill_walk;
      int fault_walk;
      longint at;
      string what = $sformatf("fault issued in cycle %s", relative("c", offset));
      map_page(faulting, REQ_LINEAR, translation(SIZE_4K, 40'd0, 0, 0, 1));
      map_page(filling, REQ_LINEAR, translation(SIZE_2M, 40'h0_0BA0_0000 + 40'((offset + 1) * 40'h200)));
      held_walk(faulting, 3'b100, fault_walk);
      held_walk(filling, 3'b001, fill_walk);
      walker.release_walk(fill_walk);
      wait_cycles(30);
      at = cycle + 8;
      release_at(at + offset - 2, fault_walk);
      while (cycle < at - 2) tick();
      queue_command(command_invvpid(CMD_INVVPID_CONTEXT, 16'h0F9));
      wait_commands();
      walker.release_all();
      walker.hold = 0;
      wait_quiet();
      expect_cycle("command presented", sb.last_presentation, at);
      expect_cycle("fault taken", fill_at[fault_walk], at + offset - 1);
      expect_completion(what, fault_walk, 2, at + offset + 10, offset <= 0 ? CPL_FAULT : CPL_RETRY);
      for (int p = 0; p < 3; p++)
        lookup(p, address(p + 2, 30 + p, upper(region, 9'h066)), REQ_LINEAR, offset <= 0 ? EXPECT_MISS : EXPECT_HIT);
      wait_settled();
    end
  endtask

  // A fault issued in the write slot of a 4 KB fill to its bank, the fill being an entry of the fault's set,
  // so that it is written and then removed. In the second round a second 4 KB fill to the bank waits a cycle
  // for its slot, and wk_fill_ready holds the fault back until that fill is issued.
  task automatic faults_write_slot();
    for (int round = 0; round < 2; round++) begin
      logic [17:0] region = 18'h01F10 + 18'(round);
      logic [51:0] faulting = address(6, 40, upper(region, 9'h072));
      logic [51:0] splintered = address(6, 40, upper(region, 9'h071));
      logic [51:0] second = address(6, 41, upper(18'h01F20 + 18'(round), 9'h001));
      logic [51:0] targets[3];
      logic types[3] = '{REQ_LINEAR, REQ_LINEAR, REQ_LINEAR};
      string what = "fault in the write slot of a fill";
      int splintered_walk;
      int second_walk = -1;
      int fault_walk;
      longint first_issued;
      longint issued;
      if (round == 1) what = "fault behind two fills to its bank";
      targets[0] = splintered;
      targets[1] = address(0, 41, upper(region, 9'h0F0));
      targets[2] = address(2, 42, upper(region, 9'h0F1));
      map_page(faulting, REQ_LINEAR, translation(SIZE_4K, 40'd0, 0, 0, 1));
      map_page(splintered, REQ_LINEAR, translation(SIZE_4K, 40'h0_0BB0_0071 + 40'(round), 0, 1));
      map_page(second, REQ_LINEAR, translation(SIZE_4K, 40'h0_0BC0_0001 + 40'(round)));
      map_page(targets[1], REQ_LINEAR, translation(SIZE_4K, 40'h0_0BD0_00F0 + 40'(round)));
      map_page(targets[2], REQ_LINEAR, translation(SIZE_4K, 40'h0_0BE0_00F1 + 40'(round)));
      install('{targets[1], targets[2]});
      held_walk(splintered, 3'b010, splintered_walk);
      if (round == 1) held_walk(second, 3'b010, second_walk);
      held_walk(faulting, 3'b010, fault_walk);
      first_issued = cycle + 16;
      release_at(first_issued - 2, splintered_walk);
      if (round == 1) release_at(first_issued, second_walk);
      release_at(first_issued + 2 * round, fault_walk);
      issued = first_issued + 2 + 3 * round;
      bank_taken.delete();
      take_bank(first_issued, 6);
      take_bank(first_issued + 2, 6);
      if (round == 1) begin
        take_bank(first_issued + 3, 6);
        take_bank(first_issued + 5, 6);
      end
      take_every_bank(issued + 1);
      fault_window(issued, targets, types);
      expect_cycle("splintered fill taken", fill_at[splintered_walk], first_issued - 1);
      if (round == 1) expect_cycle("second fill taken", fill_at[second_walk], first_issued + 1);
      expect_cycle("fault taken", fill_at[fault_walk], issued - 1);
      expect_completion(what, splintered_walk, 1, first_issued + 9, CPL_FILLED);
      if (round == 1) expect_completion(what, second_walk, 1, first_issued + 12, CPL_FILLED);
      expect_completion(what, fault_walk, 1, issued + 9, CPL_FAULT);
      check_grants(what);
      check_outcomes(what, 0, issued, 1, 0, 0);
      check_outcomes(what, 1, issued, 0, 0);
      check_outcomes(what, 2, issued, 0, 0);
      walker.release_all();
      walker.hold = 0;
      wait_settled();
      if (round == 1) settle_one(0, second, REQ_LINEAR, EXPECT_HIT);
    end
  endtask

  // A 4 KB fill of the fault's set taken right behind the fault is issued in cycle X + 2, one slot behind
  // the removal, and stays, while an entry that the set held before goes. The set is full of another
  // VPID's entries and one of the fault's, so the fill, which sees the set before the removal, evicts
  // exactly one entry of the other VPID.
  task automatic faults_fill_behind();
    logic [17:0] region = 18'h01F18;
    logic [51:0] faulting = address(1, 50, upper(region, 9'h011));
    logic [51:0] filling = address(1, 50, upper(region, 9'h012));
    logic [51:0] held = address(0, 50, upper(region, 9'h013));
    logic [51:0] kept = address(2, 51, upper(region, 9'h014));
    logic [51:0] resident = address(1, 50, upper(region, 9'h015));
    logic [51:0] crowd[$];
    logic [51:0] targets[3];
    logic types[3] = '{REQ_LINEAR, REQ_LINEAR, REQ_LINEAR};
    string what = "fill issued one slot behind a removal of its set";
    int fill_walk;
    int fault_walk;
    int evicted = 0;
    longint issued;
    targets[0] = filling;
    targets[1] = held;
    targets[2] = kept;
    for (int k = 0; k < WAYS - 1; k++) crowd.push_back(address(1, 50, upper(18'h01F19, 9'(k))));
    vm_entry(OTHER_VPID, 12'd5, 1'b0, 40'd0);
    foreach (crowd[k]) map_page(crowd[k], REQ_LINEAR, translation(SIZE_4K, 40'h0_0BF1_0000 + 40'(k)));
    install(crowd);
    vm_entry(INVERSE_VPID, 12'd9, 1'b0, 40'd0);
    map_page(faulting, REQ_LINEAR, translation(SIZE_4K, 40'd0, 0, 0, 1));
    map_page(filling, REQ_LINEAR, translation(SIZE_4K, 40'h0_0BF0_0012));
    map_page(held, REQ_LINEAR, translation(SIZE_4K, 40'h0_0BF0_0013));
    map_page(kept, REQ_LINEAR, translation(SIZE_4K, 40'h0_0BF0_0014));
    map_page(resident, REQ_LINEAR, translation(SIZE_4K, 40'h0_0BF0_0015));
    install('{held, kept, resident});
    held_walk(faulting, 3'b100, fault_walk);
    held_walk(filling, 3'b100, fill_walk);
    issued = cycle + 16;
    release_at(issued - 2, fault_walk);
    release_at(issued - 1, fill_walk);
    bank_taken.delete();
    take_every_bank(issued + 1);
    take_bank(issued + 2, 1);
    take_bank(issued + 4, 1);
    fault_window(issued, targets, types);
    expect_cycle("fault taken", fill_at[fault_walk], issued - 1);
    expect_cycle("fill taken", fill_at[fill_walk], issued + 1);
    expect_completion(what, fault_walk, 2, issued + 10, CPL_FAULT);
    expect_completion(what, fill_walk, 2, issued + 12, CPL_FILLED);
    check_grants(what);
    check_installed(what, 0, issued + 2);
    check_outcomes(what, 1, issued, 1, 0);
    check_outcomes(what, 2, issued, 0, 0);
    walker.release_all();
    walker.hold = 0;
    wait_settled();
    settle_one(1, filling, REQ_LINEAR, EXPECT_HIT);
    settle_one(2, resident, REQ_LINEAR, EXPECT_MISS);

    vm_entry(OTHER_VPID, 12'd5, 1'b0, 40'd0);
    answers.delete();
    recording = 1;
    foreach (crowd[k]) lookup(k % 3, crowd[k], REQ_LINEAR);
    wait_settled();
    recording = 0;
    foreach (answers[k]) if (answers[k].status != RSP_HIT) evicted++;
    expect_true(evicted == 1, $sformatf("%s: %0d entries of another VPID in the full set were lost, expected 1", what,
                                        evicted));
  endtask

  task automatic fills_fault_removal();
    vm_entry(FAULT_VPID, 12'd5, 1'b0, 40'd0);
    faults_behind_large_fill();
    faults_earlier_walk();
    faults_guest_physical();
    faults_stale();
    vm_entry(INVERSE_VPID, 12'd9, 1'b0, 40'd0);
    faults_around_presentation();
    faults_write_slot();
    faults_fill_behind();
  endtask

  task automatic test_fills();
    tlb_context_t host = context_for(16'd0, 12'd0, 1'b0, 40'd0);
    walker.min_delay = 4;
    walker.max_delay = 10;
    plain_pages_only();
    build_pool();
    wait_cycles(20);
    fills_slot_offsets();

    two_fills_one_bank(address(4, 1, 27'h02_2222), address(4, 9, 27'h02_2223),
                       command_invvpid(CMD_INVVPID_CONTEXT, 16'd0));
    pages.set_override(REQ_LINEAR, host, address(4, 2, 27'h02_3000), translation(SIZE_2M, 40'h0_0123_4000 & ~40'h1FF));
    pages.set_override(REQ_LINEAR, host, address(4, 3, 27'h02_3008), translation(SIZE_2M, 40'h0_0234_5000 & ~40'h1FF));
    two_fills_one_bank(address(4, 2, 27'h02_3000), address(4, 3, 27'h02_3008),
                       command_invvpid(CMD_INVVPID_CONTEXT, 16'd0));
    fills_retried_page();
    fills_stale_walk();
    fills_invalidation_behind_fill();
    fills_around_recycling();
    fills_completion_ports();
    fills_physical_without_ept();
    for (int bank = 0; bank < BANKS; bank++) begin
      fills_clear_behind_fill_pcid(bank);
      fills_clear_behind_fill_parity(bank);
    end
    fills_fault_removal();
  endtask

  // CONTEXTS, WAY ENABLES, MULTIPLE MATCHES
  task automatic contexts_way_enables();
    logic [51:0] page[20];
    for (int k = 0; k < 20; k++) page[k] = address(6, 33, 27'h00_4000 + 27'(k));
    command(command_config(16'h00FF));
    for (int k = 0; k < 10; k++) settle_one(0, page[k], REQ_LINEAR, EXPECT_MISS);
    for (int k = 0; k < 10; k++) settle_one(k % 3, page[k], REQ_LINEAR);
    command(command_config(16'h0001));
    for (int k = 0; k < 10; k++) settle_one(k % 3, page[k], REQ_LINEAR);
    for (int k = 10; k < 13; k++) begin
      settle_one(1, page[k], REQ_LINEAR, EXPECT_MISS);
      settle_one(2, page[k], REQ_LINEAR, EXPECT_HIT);
    end
    command(command_config(16'h0000));
    for (int k = 13; k < 15; k++) begin
      settle_one(0, page[k], REQ_LINEAR, EXPECT_MISS);
      settle_one(0, page[k], REQ_LINEAR, EXPECT_MISS);
    end
    command(command_config(16'hFFFF));
    for (int k = 0; k < 20; k++) settle_one(k % 3, page[k], REQ_LINEAR);
    for (int k = 0; k < 20; k++) settle_one(k % 3, page[k], REQ_LINEAR);
  endtask

  task automatic contexts_splintered();
    tlb_context_t c = context_for(16'd3, 12'd0, 1'b0, 40'd0);
    logic [51:0] region = {4'b0, 27'h01_5A5A, 21'h0};
    logic [51:0] other = {4'b0, 27'h01_5A5B, 21'h0};
    vm_entry(16'd3, 12'd0, 1'b0, 40'd0);
    for (int k = 0; k < 12; k++) begin
      logic [51:0] a = region + 52'((k * 37 % 512) * 4096);
      pages.set_override(REQ_LINEAR, c, a, translation(SIZE_4K, 40'h0_0999_9000 + 40'(k * 37 % 512), 0, 1));
      lookup(k % 3, a, REQ_LINEAR, EXPECT_MISS);
    end
    pages.set_override(REQ_LINEAR, c, other, translation(SIZE_4K, 40'h0_0888_8000));
    lookup(0, other, REQ_LINEAR, EXPECT_MISS);
    wait_settled();
    for (int k = 0; k < 12; k++) lookup(k % 3, region + 52'((k * 37 % 512) * 4096), REQ_LINEAR, EXPECT_HIT);
    wait_settled();

    command(command_invvpid_address(16'd3, region[47:0]));
    walker.hold = 1;
    for (int k = 0; k < 512; k++) lookup(k % 3, region + 52'(k * 4096), REQ_LINEAR, EXPECT_MISS);
    wait_lookups(2000);
    lookup(0, other, REQ_LINEAR, EXPECT_HIT);
    wait_lookups();
    walker.release_all();
    walker.hold = 0;
    wait_quiet(2000);

    // the individual-address scope leaves other 4 KB pages of the same 2 MB page alone
    settle_one(0, other + 52'h5000, REQ_LINEAR, EXPECT_MISS);
    settle_one(1, other + 52'h0A000, REQ_LINEAR, EXPECT_MISS);
    command(command_invvpid_address(16'd3, other[47:0] + 48'h5000));
    settle_one(2, other + 52'h0A000, REQ_LINEAR, EXPECT_HIT);
    settle_one(2, other + 52'h5000, REQ_LINEAR, EXPECT_MISS);
  endtask

  task automatic contexts_pcid_switch();
    tlb_context_t c = context_for(16'd4, 12'd5, 1'b0, 40'd0);
    logic [51:0] local_page = address(1, 2, 27'h00_5001);
    logic [51:0] global_page = address(1, 3, 27'h00_5002);
    vm_entry(16'd4, 12'd5, 1'b0, 40'd0);
    pages.set_override(REQ_LINEAR, c, local_page, translation(SIZE_4K, 40'h0_0050_0001));
    pages.set_override(REQ_LINEAR, c, global_page, translation(SIZE_4K, 40'h0_0050_0002, 1));
    lookup(0, local_page, REQ_LINEAR, EXPECT_MISS);
    lookup(1, global_page, REQ_LINEAR, EXPECT_MISS);
    wait_settled();
    lookup(0, local_page, REQ_LINEAR, EXPECT_HIT);
    lookup(1, global_page, REQ_LINEAR, EXPECT_HIT);
    wait_settled();
    command(command_pcid(CMD_PCID_SWITCH, 12'd7));
    lookup(0, local_page, REQ_LINEAR, EXPECT_MISS);
    lookup(1, global_page, REQ_LINEAR, EXPECT_HIT);
    wait_settled();
  endtask

  task automatic contexts_fault();
    tlb_context_t c = sb.model.current_context();
    logic [51:0] page = address(5, 7, 27'h00_6001);
    longint earlier = sb.completions[CPL_FAULT];
    pages.set_override(REQ_LINEAR, c, page, translation(SIZE_4K, 40'd0, 0, 0, 1));
    walker.min_delay = 10;
    walker.max_delay = 10;
    for (int p = 0; p < 3; p++) lookup(p, page | 52'(p * 8), REQ_LINEAR, EXPECT_MISS);
    wait_quiet();
    expect_true(sb.completions[CPL_FAULT] == earlier + 3, "a walker fault did not complete with status fault on every port");
    walker.min_delay = 4;
    walker.max_delay = 10;
  endtask

  task automatic contexts_two_matches();
    tlb_context_t pcid5 = context_for(16'd4, 12'd5, 1'b0, 40'd0);
    tlb_context_t pcid6 = context_for(16'd4, 12'd6, 1'b0, 40'd0);
    logic [51:0] page = address(7, 50, 27'h00_7001);
    logic [51:0] in_2m = {4'b0, 18'h0_0ABC, 9'h011, 9'h005, 12'h0};
    logic [51:0] in_1g = {4'b0, 18'h0_0ABC, 9'h100, 9'h007, 12'h0};

    // a non-global entry under PCID 5 and a global one under PCID 6
    command(command_pcid(CMD_PCID_SWITCH, 12'd5));
    pages.set_override(REQ_LINEAR, pcid5, page, translation(SIZE_4K, 40'h0_0051_0000));
    pages.set_override(REQ_LINEAR, pcid6, page, translation(SIZE_4K, 40'h0_0061_0000, 1));
    settle_one(0, page, REQ_LINEAR, EXPECT_MISS);
    settle_one(0, page, REQ_LINEAR, EXPECT_HIT);
    command(command_pcid(CMD_PCID_SWITCH, 12'd6));
    settle_one(1, page, REQ_LINEAR, EXPECT_MISS);
    settle_one(1, page, REQ_LINEAR, EXPECT_HIT);
    command(command_pcid(CMD_PCID_SWITCH, 12'd5));
    settle_one(2, page, REQ_LINEAR, EXPECT_MISS);
    settle_one(2, page, REQ_LINEAR, EXPECT_HIT);

    // a 2 MB and a 1 GB entry over one address
    pages.set_override(REQ_LINEAR, pcid5, in_2m, translation(SIZE_2M, 40'h0_0070_0000));
    pages.set_override(REQ_LINEAR, pcid5, in_1g, translation(SIZE_1G, 40'h0_0400_0000));
    settle_one(0, in_2m, REQ_LINEAR, EXPECT_MISS);
    settle_one(0, in_2m, REQ_LINEAR, EXPECT_HIT);
    settle_one(1, in_1g, REQ_LINEAR, EXPECT_MISS);
    settle_one(1, in_1g, REQ_LINEAR, EXPECT_HIT);
    settle_one(2, in_2m, REQ_LINEAR, EXPECT_MISS);
    settle_one(2, in_2m, REQ_LINEAR, EXPECT_HIT);
    settle_one(0, in_1g, REQ_LINEAR, EXPECT_MISS);
  endtask

  task automatic contexts_large_wins();
    tlb_context_t c = sb.model.current_context();
    logic [51:0] small_address = {4'b0, 27'h02_0C0C, 9'h003, 12'h0};
    logic [51:0] large_address = {4'b0, 27'h02_0C0C, 9'h007, 12'h0};
    pages.set_override(REQ_LINEAR, c, small_address, translation(SIZE_4K, 40'h0_00C0_0003));
    pages.set_override(REQ_LINEAR, c, large_address, translation(SIZE_2M, 40'h0_00D0_0000));
    settle_one(0, small_address, REQ_LINEAR, EXPECT_MISS);
    settle_one(0, small_address, REQ_LINEAR, EXPECT_HIT);
    settle_one(1, large_address, REQ_LINEAR, EXPECT_MISS);
    settle_one(1, large_address, REQ_LINEAR, EXPECT_HIT);
    settle_one(2, small_address, REQ_LINEAR, EXPECT_HIT);
  endtask

  task automatic contexts_command_protocol();
    tlb_context_t c = sb.model.current_context();
    logic [51:0] page = address(2, 61, 27'h00_8001);
    tlb_walk_request_t r = walk_request(page, REQ_LINEAR, c);
    tlb_translation_t t = pages.translate(r);

    // a fill for a walk that is not outstanding is taken and ignored
    walker.present_spurious(5, {entry_tag(r, t), entry_payload(t)});
    wait_quiet();
    settle_one(0, page, REQ_LINEAR, EXPECT_MISS);
    settle_one(0, page, REQ_LINEAR, EXPECT_HIT);

    // codes without a command, a lone second beat and a first beat cut short
    command(command_plain(4'hB));
    command(command_plain(4'h0));
    queue_command(command_entry_second(eptp_of(9)), '0, 1, 0);
    wait_commands();
    queue_command(command_entry_first(16'd9, 12'd9, 1'b1), '0, 1, 0);
    queue_command(command_pcid(CMD_PCID_SWITCH, 12'd3));
    wait_commands();
    wait_cycles(20);
    settle_one(1, address(2, 62, 27'h00_8002), REQ_LINEAR, EXPECT_MISS);
  endtask

  // The second beat of a VM entry carries another opcode, which the block ignores. The guest's page
  // hits after each entry, and the next walk request carries the guest's context.
  task automatic contexts_second_opcode();
    logic [3:0] others[5] = '{4'h0, CMD_INVVPID_ALL, CMD_VM_EXIT, CMD_CONFIG, 4'hF};
    logic [51:0] page = address(3, 45, 27'h00_9001);
    vm_entry(16'd9, 12'd4, 1'b1, eptp_of(5));
    settle_one(0, page, REQ_LINEAR, EXPECT_MISS);
    foreach (others[k]) begin
      command(command_pcid(CMD_VM_EXIT, 12'd0));
      queue_command(command_entry_first(16'd9, 12'd4, 1'b1), command_entry_second(eptp_of(5), others[k]), 2);
      wait_commands();
      settle_one(k % 3, page, REQ_LINEAR, EXPECT_HIT);
      settle_one((k + 1) % 3, address(3, 46, 27'h00_9100 + 27'(k)), REQ_LINEAR, EXPECT_MISS);
    end
  endtask

  task automatic test_contexts();
    walker.min_delay = 4;
    walker.max_delay = 10;
    plain_pages_only();
    wait_cycles(20);
    contexts_way_enables();
    contexts_splintered();
    contexts_pcid_switch();
    contexts_fault();
    contexts_two_matches();
    contexts_large_wins();
    contexts_command_protocol();
    contexts_second_opcode();
  endtask

  // REPLACEMENT, WAY ENABLES AND RESET OVER EVERY SET
  // Bit 13 of the VPID is set, so the stored VPID bits are compared at both values in some test.
  localparam logic [15:0] WIDE_VPID = 16'hA5C3;
  localparam logic [11:0] WIDE_PCID = 12'h5A6;

  function automatic logic [51:0] set_page(int set_index, int number);
    return address(set_index / SETS, set_index % SETS, 27'h05_0000 + 27'(number));
  endfunction

  // Set indices ordered so that neighbours fall in different banks.
  function automatic void interleaved_sets(output int order[$]);
    order.delete();
    for (int set = 0; set < SETS; set++)
      for (int bank = 0; bank < BANKS; bank++) order.push_back(bank * SETS + set);
  endfunction

  // Lookups and walks that could still claim a walk ID.
  function automatic int walks_claimed();
    int claimed = sb.walks_in_use();
    foreach (drivers[p]) claimed += drivers[p].waiting() + (drivers[p].valid ? 1 : 0) + sb.outstanding[p].size();
    return claimed;
  endfunction

  // Sends lookups of pages that are not held, never more than the free walk IDs can take,
  // so that every one starts a walk and none is answered with status 2.
  task automatic stream_misses(logic [51:0] pages_in[$], logic req_type = REQ_LINEAR);
    int next = 0;
    int port = 0;
    while (next < pages_in.size()) begin
      for (int k = 0; k < 3 && next < pages_in.size(); k++) begin
        if (walks_claimed() < WALKS - 1 && drivers[port].waiting() == 0) begin
          lookup(port, pages_in[next], req_type, EXPECT_MISS);
          next++;
        end
        port = (port + 1) % 3;
      end
      tick();
    end
    wait_lookups(2000);
    wait_settled();
  endtask

  // The 4 KB pages that the model holds in a bank set.
  function automatic void held_pages(int set_index, output logic [51:0] held[$]);
    tlb_set_state s = sb.model.banks[set_index];
    held.delete();
    foreach (s.entries[k]) held.push_back(address(set_index / SETS, set_index % SETS, s.entries[k].tag[26:0]));
  endfunction

  // Looks up every page that the model holds, three ports at a time, and expects each to hit.
  task automatic check_held();
    int order[$];
    int port = 0;
    longint loose = sb.model.loose_checks;
    interleaved_sets(order);
    foreach (order[i]) begin
      logic [51:0] held[$];
      held_pages(order[i], held);
      foreach (held[k]) begin
        lookup(port, held[k] | 52'(random.below(4096)), REQ_LINEAR, EXPECT_HIT);
        port = (port + 1) % 3;
      end
    end
    wait_lookups(20000);
    wait_settled();
    expect_true(sb.model.loose_checks == loose, "the model lost the exact contents of a set during a check");
  endtask

  task automatic replacement_fill_all();
    int order[$];
    logic [51:0] fresh[$];
    interleaved_sets(order);
    for (int way = 0; way < WAYS; way++)
      foreach (order[i]) fresh.push_back(set_page(order[i], way));
    stream_misses(fresh);
    foreach (order[i])
      expect_true(sb.model.entries_in(0, order[i]) == WAYS, $sformatf("set %0d was not filled", order[i]));
    check_held();
  endtask

  // Sixteen more pages per set, so that every pseudo-LRU node turns both ways.
  task automatic replacement_victims();
    int order[$];
    interleaved_sets(order);
    for (int round = 0; round < WAYS; round++) begin
      logic [51:0] fresh[$];
      foreach (order[i]) fresh.push_back(set_page(order[i], WAYS + round));
      stream_misses(fresh);
      if (round % 8 == 7) check_held();
    end
  endtask

  // Disabling ways clears them in every set, and they stay empty when enabled again.
  task automatic replacement_way_disable();
    int order[$];
    logic [51:0] held_before[$];
    int port = 0;
    interleaved_sets(order);
    foreach (order[i]) begin
      logic [51:0] held[$];
      held_pages(order[i], held);
      foreach (held[k]) held_before.push_back(held[k]);
    end
    command(command_config(16'h0001));
    command(command_config(16'hFFFF));
    walker.hold = 1;
    foreach (held_before[k]) begin
      lookup(port, held_before[k], REQ_LINEAR);
      port = (port + 1) % 3;
    end
    wait_lookups(20000);
    walker.release_all();
    walker.hold = 0;
    wait_settled();
  endtask

  // Reset leaves every entry invalid: the pages held before it all miss afterwards.
  task automatic replacement_reset();
    int order[$];
    logic [51:0] held_before[$];
    int port = 0;
    interleaved_sets(order);
    foreach (order[i]) begin
      logic [51:0] held[$];
      held_pages(order[i], held);
      foreach (held[k]) held_before.push_back(held[k]);
    end
    apply_reset(16);
    vm_entry(WIDE_VPID, WIDE_PCID, 1'b0, 40'd0);
    walker.hold = 1;
    foreach (held_before[k]) begin
      lookup(port, held_before[k], REQ_LINEAR, EXPECT_MISS);
      port = (port + 1) % 3;
    end
    wait_lookups(20000);
    walker.release_all();
    walker.hold = 0;
    wait_settled();
  endtask

  // Two matching entries in one set, a non-global one under one PCID at way 0 and a global one under
  // another PCID at way w, for every w from 1 to 15 in every bank.
  task automatic replacement_double_matches();
    tlb_context_t first_pcid = context_for(WIDE_VPID, WIDE_PCID, 1'b0, 40'd0);
    tlb_context_t second_pcid = context_for(WIDE_VPID, WIDE_PCID + 12'd1, 1'b0, 40'd0);
    logic [51:0] doubled[$];
    logic [51:0] fillers[$];
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int way = 1; way < WAYS; way++) begin
        logic [51:0] page = address(bank, 16 + way, 27'h06_0000 + 27'(bank * WAYS + way));
        pages.set_override(REQ_LINEAR, first_pcid, page, translation(SIZE_4K, 40'h0_0610_0000 + 40'(bank * WAYS + way)));
        pages.set_override(REQ_LINEAR, second_pcid, page, translation(SIZE_4K, 40'h0_0620_0000 + 40'(bank * WAYS + way), 1));
        doubled.push_back(page);
        for (int k = 1; k < way; k++) fillers.push_back(address(bank, 16 + way, 27'h06_1000 + 27'(k)));
      end
    end
    stream_misses(doubled);
    stream_misses(fillers);
    command(command_pcid(CMD_PCID_SWITCH, WIDE_PCID + 12'd1));
    stream_misses(doubled);
    command(command_pcid(CMD_PCID_SWITCH, WIDE_PCID));
    stream_misses(doubled);
    foreach (doubled[k]) lookup(k % 3, doubled[k], REQ_LINEAR, EXPECT_HIT);
    wait_lookups(2000);
    wait_settled();
  endtask

  task automatic test_replacement();
    walker.min_delay = 1;
    walker.max_delay = 3;
    plain_pages_only();
    max_cycles = 100000;
    wait_cycles(20);
    vm_entry(WIDE_VPID, WIDE_PCID, 1'b0, 40'd0);
    replacement_fill_all();
    replacement_victims();
    replacement_way_disable();
    replacement_reset();
    replacement_double_matches();
  endtask

  // ROOT SLOTS
  int root_visits = 0;

  // Enters the guest of one EPT root, looks up the pages it filled before and starts one new walk,
  // whose request shows the slot that the root holds now.
  task automatic root_visit(int root);
    logic [51:0] linear_page = address(root % BANKS, (root * 5) % SETS, 27'h07_0000 + 27'(root));
    logic [51:0] physical_page = address((root + 3) % BANKS, (root * 7) % SETS, 27'h07_0400 + 27'(root)) | {4'h3, 48'h0};
    logic [51:0] fresh_page = address(root_visits % BANKS, 60, 27'h07_1000 + 27'(root_visits));
    root_visits++;
    vm_entry(16'h2468, 12'd3, 1'b1, eptp_of(root));
    lookup(root % 3, linear_page, REQ_LINEAR);
    lookup((root + 1) % 3, physical_page, REQ_GUEST_PHYSICAL);
    lookup((root + 2) % 3, fresh_page, REQ_LINEAR, EXPECT_MISS);
    wait_settled();
  endtask

  task automatic test_roots();
    walker.min_delay = 1;
    walker.max_delay = 3;
    plain_pages_only();
    wait_cycles(20);

    // every slot taken in turn, then every slot but 15 used again, so that 15 is the least recently used
    for (int root = 0; root < ROOT_SLOTS; root++) root_visit(root);
    for (int k = 0; k < ROOT_SLOTS - 1; k++) root_visit((k * 7) % (ROOT_SLOTS - 1));

    // recycling, with roots that come back after their slot was taken
    root_visit(ROOT_SLOTS);
    for (int k = 0; k < 40; k++) root_visit(random.below(24));
  endtask

  // LARGE-PAGE REPLACEMENT
  function automatic logic [51:0] large_region(int k);
    if (k % 4 == 3) return {4'b0, 18'h2_0000 + 18'(k), 30'h0};
    return {4'b0, 18'h1_0000 + 18'(k), 9'(k * 37), 21'h0};
  endfunction

  function automatic logic [39:0] large_frame(int k);
    if (k % 4 == 3) return {22'h0_4000 + 22'(k), 18'h0};
    return {31'h0_0080_0000 + 31'(k), 9'h0};
  endfunction

  function automatic bit large_held(int k);
    tlb_context_t c = sb.model.current_context();
    tlb_set_state s = sb.model.large_array;
    foreach (s.entries[e]) if (sb.model.entry_matches(s.entries[e], 1, large_region(k), REQ_LINEAR, c)) return 1;
    return 0;
  endfunction

  // Looks up every region that the model holds, in a random order and anywhere inside it.
  task automatic check_large_held();
    int order[$];
    longint loose = sb.model.loose_checks;
    for (int k = 0; k < 24; k++) if (large_held(k)) order.push_back(k);
    for (int i = order.size() - 1; i > 0; i--) begin
      int j = random.below(i + 1);
      int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (order[i]) begin
      logic [51:0] target = large_region(order[i]);
      if (order[i] % 4 == 3) target[29:12] = 18'(random.below(1 << 18));
      else target[20:12] = 9'(random.below(512));
      lookup(i % 3, target, REQ_LINEAR, EXPECT_HIT);
    end
    wait_settled();
    expect_true(sb.model.loose_checks == loose, "the model lost the exact contents of the large-page array");
  endtask

  task automatic test_large();
    tlb_context_t c = context_for(16'h0F0F, 12'h0A0, 1'b0, 40'd0);
    logic [51:0] first[$];
    int next = WAYS;
    walker.min_delay = 1;
    walker.max_delay = 3;
    plain_pages_only();
    wait_cycles(20);
    vm_entry(16'h0F0F, 12'h0A0, 1'b0, 40'd0);
    for (int k = 0; k < 24; k++)
      pages.set_override(REQ_LINEAR, c, large_region(k), translation(k % 4 == 3 ? SIZE_1G : SIZE_2M, large_frame(k)));

    // sixteen entries, then one region at a time, each taking the victim that the pseudo-LRU tree names
    for (int k = 0; k < LARGE_ENTRIES; k++) first.push_back(large_region(k));
    stream_misses(first);
    check_large_held();
    for (int step = 0; step < 40; step++) begin
      while (large_held(next % 24)) next++;
      settle_one(step % 3, large_region(next % 24), EXPECT_MISS);
      next++;
      check_large_held();
    end

    large_off_refill();
    large_off_fill_window();
    large_off_lookup_window();
    large_off_fault();
    large_off_toggle();
    large_off_way_enables();
    large_off_other_commands();
    large_off_recycle();
    large_off_reset();
  endtask

  // LARGE-PAGE ARRAY OFF
  localparam logic [63:0] CONFIG_IGNORED = 64'h0300_0000_0000_0000 | (64'h7F_FFFF_FFFF << 17);  // bits 57:17

  function automatic logic [51:0] in_region(logic [17:0] region, logic [8:0] page, int bank, int set);
    return address(bank, set, upper(region, page));
  endfunction

  function automatic tlb_translation_t large_translation(logic [1:0] size, int k);
    return translation(size, size == SIZE_1G ? 40'h0_6000_0000 + 40'(k * 40'h4_0000) : 40'h0_0E00_0000 + 40'(k * 40'h200));
  endfunction

  // Off and on again the array is empty, and the regions that it held miss. The replacement steps
  // that follow start from a pseudo-LRU tree at zero.
  task automatic large_off_refill();
    logic [51:0] held[$];
    int next = 0;
    for (int k = 0; k < 24; k++) if (large_held(k)) held.push_back(large_region(k));
    expect_true(held.size() > 0, "the model holds no large-page entry before the array is turned off");
    command(command_config(16'hFFFF, 1));
    command(command_config(16'hFFFF));
    expect_true(sb.model.entries_in(1, 0) == 0, "the model kept large-page entries over a configuration with bit 16 set");
    stream_misses(held);
    check_large_held();
    for (int step = 0; step < 20; step++) begin
      while (large_held(next % 24)) next++;
      settle_one(step % 3, large_region(next % 24), REQ_LINEAR, EXPECT_MISS);
      next++;
      check_large_held();
    end
  endtask

  // A configuration presented in cycle c and acknowledged in cycle X. A 2 MB fill of a walk allocated before
  // it is issued in cycle c, and another walk's result (a 2 MB fill or a fault) is presented in cycle X +
  // offset. The fill channel is closed until X, so that result is taken in X + 1 at the earliest and issued
  // a cycle later. Its walk is stale, so it completes with status retry and installs or removes nothing.
  // The fill issued in cycle c is installed, and cleared with the 2 MB entry from before when bit 16 is set.
  // The first call measures X - c with no result presented.
  task automatic large_off_fill_round(bit large_off, bit fault, int offset, int index, inout int delay);
    logic [17:0] region = 18'h03A00 + 18'(index * 4);
    logic [51:0] kept = in_region(region, 9'h040, 2, 33);
    logic [51:0] ahead = in_region(region + 18'd1, 9'h041, 3, 34);
    logic [51:0] behind = in_region(region + 18'd2, 9'h042, 4, 35);
    logic [51:0] same_set = in_region(region + 18'd3, 9'h043, 6, 35);
    bit dry = delay < 0;
    int ahead_walk;
    int behind_walk;
    longint at;
    longint acked;
    longint taken;
    string what = $sformatf("%s presented in cycle %s, configuration with bit 16 %s", fault ? "fault" : "2 MB fill",
                            relative("X", offset), large_off ? "set" : "clear");
    command(command_config(16'hFFFF));
    map_page(kept, REQ_LINEAR, large_translation(SIZE_2M, 3 * index));
    map_page(ahead, REQ_LINEAR, large_translation(SIZE_2M, 3 * index + 1));
    if (fault) map_page(behind, REQ_LINEAR, translation(SIZE_4K, 40'd0, 0, 0, 1));
    else map_page(behind, REQ_LINEAR, large_translation(SIZE_2M, 3 * index + 2));
    map_page(same_set, REQ_LINEAR, translation(SIZE_4K, 40'h0_0D00_0000 + 40'(index)));
    settle_one(0, kept, REQ_LINEAR, EXPECT_MISS);
    settle_one(1, kept | 52'h1_3000, REQ_LINEAR, EXPECT_HIT);
    if (fault) begin
      settle_one(2, same_set, REQ_LINEAR, EXPECT_MISS);
      settle_one(0, same_set, REQ_LINEAR, EXPECT_HIT);
    end

    held_walk_of(ahead, REQ_LINEAR, 3'b001, ahead_walk);
    held_walk_of(behind, REQ_LINEAR, 3'b101, behind_walk);
    at = cycle + 8;
    release_at(at - 2, ahead_walk);
    if (!dry) release_at(at + delay + offset - 1, behind_walk);
    while (cycle < at - 2) tick();
    queue_command(command_config(16'hFFFF, large_off));
    wait_commands();
    acked = last_ack_cycle;
    if (dry) begin
      delay = int'(acked - at);
      walker.release_walk(behind_walk);
    end
    while (cycle < acked + 4) tick();
    walker.hold = 0;
    wait_quiet();

    expect_cycle("configuration presented", sb.last_presentation, at);
    expect_cycle("fill ahead taken", fill_at[ahead_walk], at - 1);
    expect_completion("2 MB fill issued in cycle c", ahead_walk, 0, at + 9, CPL_FILLED);
    if (!dry) begin
      expect_cycle("configuration acknowledged", acked, at + delay);
      taken = offset <= 1 ? acked + 1 : acked + offset;
      expect_cycle({what, ", taken"}, fill_at[behind_walk], taken);
      for (int p = 0; p < 3; p += 2)
        expect_completion(what, behind_walk, p, taken + 10 + return_delay(p), CPL_RETRY);
      $display("%s: taken in cycle %s, completed with status %0d in cycle %s", what, relative("X", taken - acked),
               completed_status[0][behind_walk], relative("X", completed_at[0][behind_walk] - acked));
    end

    lookup(2, kept | 52'h5A0, REQ_LINEAR, large_off ? EXPECT_MISS : EXPECT_HIT);
    lookup(1, ahead | 52'h6B0, REQ_LINEAR, large_off ? EXPECT_MISS : EXPECT_HIT);
    if (fault) lookup(0, same_set | 52'h10, REQ_LINEAR, EXPECT_HIT);
    else lookup(0, behind, REQ_LINEAR, EXPECT_MISS);
    wait_settled();
    if (large_off) begin
      int walks = walker.requests_for(ahead, REQ_LINEAR);
      settle_one(1, ahead | 52'h7C0, REQ_LINEAR, EXPECT_MISS);
      expect_true(walker.requests_for(ahead, REQ_LINEAR) == walks + 1,
                  "a 2 MB page filled while the array is off did not walk again");
    end
  endtask

  task automatic large_off_fill_window();
    int delay = -1;
    large_off_fill_round(1, 0, 0, 0, delay);
    $display("configuration behind a 2 MB fill issued in cycle c: cmd_ack in cycle c + %0d", delay);
    for (int offset = -2; offset <= 2; offset++) large_off_fill_round(1, 0, offset, 3 + offset, delay);
    for (int offset = -2; offset <= 2; offset++) large_off_fill_round(0, 0, offset, 8 + offset, delay);
    for (int offset = -1; offset <= 2; offset++) large_off_fill_round(1, 1, offset, 12 + offset, delay);
    command(command_config(16'hFFFF));
  endtask

  // Lookups on the three ports in every cycle from c - 6 to c + 50 around a configuration presented in
  // cycle c, each port in its own bank. Those accepted by cycle c look up the ahead pages and are granted by
  // X - 8; the rest wait until X + 1 and look up the behind pages, granted one a cycle from X + 2.
  task automatic config_window(longint at, logic [51:0] ahead[3], logic [51:0] behind[3], logic [63:0] word);
    answers.delete();
    recording = 1;
    for (longint t = at - 6; t <= at + 50; t++)
      for (int p = 0; p < 3; p++)
        lookup_at(t - 1, p, (t <= at ? ahead[p] : behind[p]) | 52'((t * 24 + p * 8) % 4096), REQ_LINEAR);
    while (cycle < at - 2) tick();
    queue_command(word);
    wait_commands();
    wait_lookups();
    recording = 0;
    wait_settled();
  endtask

  function automatic void check_config_grants(string what, longint presented, longint acked);
    longint granted[3] = '{-100, -100, -100};
    bit [2:0] early[3] = '{3'b000, 3'b000, 3'b000};
    foreach (answers[k]) begin
      tlb_answer_t a = answers[k];
      longint grant = a.accepted + 1;
      if (grant <= granted[a.port]) grant = granted[a.port] + 1;
      granted[a.port] = grant;
      if (a.responded != grant + LATENCY - 1 + return_delay(a.port))
        sb.fail($sformatf("%s: %s_rsp in cycle %s for the lookup accepted in cycle %s, expected in cycle %s", what,
                          port_name(a.port), relative("X", a.responded - acked), relative("X", a.accepted - acked),
                          relative("X", grant + LATENCY - 1 + return_delay(a.port) - acked)));
      if (a.accepted > presented && a.accepted <= acked)
        sb.fail($sformatf("%s: %s lookup accepted in cycle %s, while the command was open", what, port_name(a.port),
                          relative("X", a.accepted - acked)));
      if (grant > acked - 8 && grant < acked + 2)
        sb.fail($sformatf("%s: %s lookup granted in cycle %s", what, port_name(a.port), relative("X", grant - acked)));
      if (grant >= acked + 2 && grant <= acked + 4) early[a.port][grant - acked - 2] = 1'b1;
    end
    for (int p = 0; p < 3; p++)
      expect_true(early[p] == 3'b111, $sformatf("%s: %s lookups granted in cycles X + 2 to X + 4: %b", what,
                                                port_name(p), early[p]));
  endfunction

  // Grant cycle of an answer, on the load-store ports' time base.
  function automatic longint grant_of(tlb_answer_t a);
    return a.responded - return_delay(a.port) - (LATENCY - 1);
  endfunction

  task automatic large_off_lookup_window();
    logic [17:0] region = 18'h03C80;
    logic [51:0] large_pages[3];
    logic [51:0] plain_pages[3];
    logic [51:0] fresh[3];
    longint at;
    longint acked;
    longint first_fill;
    for (int p = 0; p < 3; p++) begin
      large_pages[p] = in_region(region, 9'h070, 2 * p + 1, 50 + p);
      plain_pages[p] = address(2 * p + 1, 53 + p, 27'h03_C900 + 27'(p));
      fresh[p] = in_region(region + 18'd1, 9'h071, 2 * p + 1, 56 + p);
      map_page(large_pages[p], REQ_LINEAR, large_translation(SIZE_2M, 40));
      map_page(plain_pages[p], REQ_LINEAR, translation(SIZE_4K, 40'h0_0D10_0000 + 40'(p)));
      map_page(fresh[p], REQ_LINEAR, large_translation(SIZE_2M, 41));
    end

    // bit set behind lookups that hit a 2 MB entry
    command(command_config(16'hFFFF));
    settle_one(0, large_pages[0], REQ_LINEAR, EXPECT_MISS);
    for (int p = 0; p < 3; p++) lookup(p, large_pages[p], REQ_LINEAR, EXPECT_HIT);
    wait_settled();
    at = cycle + 10;
    config_window(at, large_pages, large_pages, command_config(16'hFFFF, 1));
    acked = last_ack_cycle;
    check_config_grants("lookups around a configuration with bit 16 set", at, acked);
    foreach (answers[k]) begin
      tlb_answer_t a = answers[k];
      bit hit = a.status == RSP_HIT;
      if (hit != (a.accepted <= at))
        sb.fail($sformatf("bit 16 set: %s %s for the lookup granted in cycle %s", port_name(a.port), hit ? "hit" : "miss",
                          relative("X", grant_of(a) - acked)));
    end
    $display("lookups around a configuration with bit 16 set: cmd_ack in cycle c + %0d, %0d answers", acked - at,
             answers.size());

    // bit clear turns the array on, and the first fill after it is seen from the next grant on
    for (int p = 0; p < 3; p++) lookup(p, plain_pages[p], REQ_LINEAR, EXPECT_MISS);
    wait_settled();
    for (int p = 0; p < 3; p++) lookup(p, plain_pages[p] | 52'h20, REQ_LINEAR, EXPECT_HIT);
    wait_settled();
    at = cycle + 10;
    config_window(at, plain_pages, fresh, command_config(16'hFFFF));
    acked = last_ack_cycle;
    check_config_grants("lookups around a configuration with bit 16 clear", at, acked);
    first_fill = -1;
    foreach (answers[k])
      if (answers[k].accepted > at && answers[k].status == RSP_MISS_WALK) begin
        longint issued = fill_at[answers[k].walk] + 1;
        if (first_fill < 0 || issued < first_fill) first_fill = issued;
      end
    expect_true(first_fill > acked, "no 2 MB fill was issued after the configuration with bit 16 clear");
    foreach (answers[k]) begin
      tlb_answer_t a = answers[k];
      bit hit = a.status == RSP_HIT;
      bit expected = a.accepted <= at || grant_of(a) > first_fill;
      if (hit != expected)
        sb.fail($sformatf("bit 16 clear: %s %s for the lookup granted in cycle %s, first fill issued in cycle %s",
                          port_name(a.port), hit ? "hit" : "miss", relative("X", grant_of(a) - acked),
                          relative("X", first_fill - acked)));
    end
    $display("lookups around a configuration with bit 16 clear: cmd_ack in cycle c + %0d, first fill issued in cycle %s",
             acked - at, relative("X", first_fill - acked));
  endtask

  // A fault of a walk allocated after the array was turned off removes the VPID's entries at its set in every
  // bank as usual and finds nothing in the array. Lookups run in every cycle from X - 8 to X + 13.
  task automatic large_off_fault();
    logic [17:0] region = 18'h03D80;
    logic [51:0] faulting = in_region(region, 9'h050, 5, 44);
    logic [51:0] large_target = in_region(region + 18'd1, 9'h051, 3, 46);
    logic [51:0] targets[3];
    logic types[3] = '{REQ_LINEAR, REQ_LINEAR, REQ_LINEAR};
    int fault_walk;
    longint issued;
    string what = "fault with the array off";
    targets[0] = in_region(region + 18'd2, 9'h052, 1, 44);
    targets[1] = large_target;
    targets[2] = in_region(region + 18'd3, 9'h053, 7, 45);
    map_page(faulting, REQ_LINEAR, translation(SIZE_4K, 40'd0, 0, 0, 1));
    map_page(large_target, REQ_LINEAR, large_translation(SIZE_2M, 50));
    map_page(targets[0], REQ_LINEAR, translation(SIZE_4K, 40'h0_0D20_0000));
    map_page(targets[2], REQ_LINEAR, translation(SIZE_4K, 40'h0_0D20_0001));
    command(command_config(16'hFFFF));
    install('{targets[0], targets[2], large_target});
    command(command_config(16'hFFFF, 1));
    settle_one(1, large_target, REQ_LINEAR, EXPECT_MISS);

    held_walk_of(faulting, REQ_LINEAR, 3'b001, fault_walk);
    issued = cycle + 30;
    release_at(issued - 2, fault_walk);
    bank_taken.delete();
    take_every_bank(issued + 1);
    fault_window(issued, targets, types);
    expect_cycle("fault taken", fill_at[fault_walk], issued - 1);
    expect_completion(what, fault_walk, 0, issued + 9, CPL_FAULT);
    check_grants(what);
    check_outcomes(what, 0, issued, 1, 0);
    check_outcomes(what, 2, issued, 0, 0);
    foreach (answers[k])
      if (answers[k].port == 1 && answers[k].status == RSP_HIT)
        sb.fail($sformatf("%s: ls1 hit on the 2 MB page, granted in cycle %s", what,
                          relative("X", grant_of(answers[k]) - issued)));
    walker.release_all();
    walker.hold = 0;
    wait_settled();
    command(command_config(16'hFFFF));
  endtask

  // A 2 MB and a 1 GB page while the array is off, on, and off again.
  task automatic large_off_toggle();
    logic [51:0] page = in_region(18'h03E00, 9'h060, 2, 40);
    logic [51:0] giant = {4'b0, 18'h03E10, 30'h1234_5000};
    logic [51:0] giant_other = {4'b0, 18'h03E10, 30'h2765_4000};
    int walk;
    int walks;
    map_page(page, REQ_LINEAR, large_translation(SIZE_2M, 60));
    map_page(giant, REQ_LINEAR, large_translation(SIZE_1G, 1));
    map_page(giant_other, REQ_LINEAR, large_translation(SIZE_1G, 1));
    command(command_config(16'hFFFF, 1));

    // off: filled, not installed
    for (int k = 0; k < 2; k++) begin
      logic [51:0] target = k == 0 ? page : giant;
      held_walk_of(target, REQ_LINEAR, 3'b101, walk);
      walker.hold = 0;
      wait_settled();
      for (int p = 0; p < 3; p += 2)
        expect_completion(k == 0 ? "2 MB fill while off" : "1 GB fill while off", walk, p,
                          fill_at[walk] + 10 + return_delay(p), CPL_FILLED);
      walks = walker.requests_for(target, REQ_LINEAR);
      settle_one(1, target | 52'h0_0040, REQ_LINEAR, EXPECT_MISS);
      expect_true(walker.requests_for(target, REQ_LINEAR) == walks + 1,
                  $sformatf("a lookup of addr %h after its fill while off did not walk", target));
    end
    settle_one(0, giant_other, REQ_LINEAR, EXPECT_MISS);

    // on: installed and hit
    command(command_config(16'hFFFF));
    settle_one(2, page, REQ_LINEAR, EXPECT_MISS);
    settle_one(0, page | 52'h0_0040, REQ_LINEAR, EXPECT_HIT);
    settle_one(1, giant, REQ_LINEAR, EXPECT_MISS);
    settle_one(2, giant_other, REQ_LINEAR, EXPECT_HIT);

    // off again: cleared, and the pages walk
    command(command_config(16'hFFFF, 1));
    walks = walker.requests_for(page, REQ_LINEAR);
    settle_one(0, page | 52'h0_0080, REQ_LINEAR, EXPECT_MISS);
    expect_true(walker.requests_for(page, REQ_LINEAR) == walks + 1, "the 2 MB page did not walk after bit 16 was set again");
    settle_one(1, giant_other | 52'h0_0080, REQ_LINEAR, EXPECT_MISS);
    command(command_config(16'hFFFF));
  endtask

  // One configuration disables ways 8 to 15 and turns the array off, the next enables both again.
  task automatic large_off_way_enables();
    logic [51:0] pages[10];
    logic [51:0] large_target = in_region(18'h03E80, 9'h061, 0, 38);
    for (int k = 0; k < 10; k++) begin
      pages[k] = address(6, 37, 27'h03_EA00 + 27'(k));
      map_page(pages[k], REQ_LINEAR, translation(SIZE_4K, 40'h0_0D30_0000 + 40'(k)));
    end
    map_page(large_target, REQ_LINEAR, large_translation(SIZE_2M, 70));
    command(command_config(16'hFFFF));
    for (int k = 0; k < 10; k++) settle_one(k % 3, pages[k], REQ_LINEAR, EXPECT_MISS);
    settle_one(0, large_target, REQ_LINEAR, EXPECT_MISS);
    settle_one(1, large_target, REQ_LINEAR, EXPECT_HIT);
    command(command_config(16'h00FF, 1));
    for (int k = 0; k < 8; k++) lookup(k % 3, pages[k] | 52'h30, REQ_LINEAR, EXPECT_HIT);
    wait_settled();
    lookup(0, pages[8], REQ_LINEAR, EXPECT_MISS);
    lookup(1, pages[9], REQ_LINEAR, EXPECT_MISS);
    lookup(2, large_target, REQ_LINEAR, EXPECT_MISS);
    wait_settled();
    settle_one(2, large_target | 52'h50, REQ_LINEAR, EXPECT_MISS);
    command(command_config(16'hFFFF));
    settle_one(0, large_target | 52'h60, REQ_LINEAR, EXPECT_MISS);
    settle_one(1, large_target | 52'h70, REQ_LINEAR, EXPECT_HIT);
  endtask

  // Commands whose words have bit 16 set for a field of their own leave the array on, and so does a
  // configuration with bits 57:17 set and bit 16 clear.
  task automatic large_off_other_commands();
    tlb_context_t c = sb.model.current_context();
    logic [51:0] large_target = in_region(18'h03F00, 9'h062, 4, 39);
    map_page(large_target, REQ_LINEAR, large_translation(SIZE_2M, 80));
    command(command_config(16'hFFFF));
    settle_one(0, large_target, REQ_LINEAR, EXPECT_MISS);
    settle_one(1, large_target, REQ_LINEAR, EXPECT_HIT);
    command(command_config(16'hFFFF) | CONFIG_IGNORED);
    settle_one(2, large_target, REQ_LINEAR, EXPECT_HIT);
    command(command_pcid(CMD_PCID_SWITCH, c.pcid | 12'h001));
    command(command_pcid(CMD_PCID_SWITCH, c.pcid));
    settle_one(0, large_target, REQ_LINEAR, EXPECT_HIT);
    command(command_invvpid_address(16'h0777, 48'h0000_1000_0000));
    command(command_invept_context(40'h00_0001_0000));
    command(command_plain(4'hB) | 64'h1_0000);
    settle_one(1, large_target, REQ_LINEAR, EXPECT_HIT);
    command(command_config(16'hFFFF, 1) | CONFIG_IGNORED);
    settle_one(2, large_target, REQ_LINEAR, EXPECT_MISS);
    command(command_config(16'hFFFF));
  endtask

  // Every root slot in use, the least recently used one holding guest-physical, combined and large-page
  // entries. With the array off, a VM entry with a new root recycles that slot: its bank entries go, and
  // would otherwise hit under the new root, since guest-physical entries carry only the slot.
  task automatic large_off_recycle();
    logic [51:0] physical = address(5, 47, 27'h03_F500) | {4'h2, 48'h0};
    logic [51:0] physical_large = address(6, 48, 27'h03_F600) | {4'h2, 48'h0};
    logic [51:0] combined = address(7, 49, 27'h03_F700);
    logic [51:0] fresh_large = address(1, 49, 27'h03_F800) | {4'h2, 48'h0};
    command(command_config(16'hFFFF));
    for (int k = 0; k < ROOT_SLOTS; k++) begin
      vm_entry(16'h0ACE, 12'h0A1, 1'b1, eptp_of(200 + k));
      if (k == 0) begin
        map_page(physical, REQ_GUEST_PHYSICAL, translation(SIZE_4K, 40'h0_0D40_0000));
        map_page(physical_large, REQ_GUEST_PHYSICAL, large_translation(SIZE_2M, 90));
        map_page(combined, REQ_LINEAR, translation(SIZE_4K, 40'h0_0D40_0001));
        lookup(0, physical, REQ_GUEST_PHYSICAL, EXPECT_MISS);
        lookup(1, physical_large, REQ_GUEST_PHYSICAL, EXPECT_MISS);
        lookup(2, combined, REQ_LINEAR, EXPECT_MISS);
        wait_settled();
        lookup(1, physical, REQ_GUEST_PHYSICAL, EXPECT_HIT);
        lookup(2, physical_large, REQ_GUEST_PHYSICAL, EXPECT_HIT);
        lookup(0, combined, REQ_LINEAR, EXPECT_HIT);
        wait_settled();
      end
    end
    command(command_config(16'hFFFF, 1));
    vm_entry(16'h0ACE, 12'h0A1, 1'b1, eptp_of(200 + ROOT_SLOTS));
    expect_true(sb.model.current_context().slot == 4'd0, "the VM entry did not recycle slot 0");
    lookup(0, physical, REQ_GUEST_PHYSICAL, EXPECT_MISS);
    lookup(1, combined, REQ_LINEAR, EXPECT_MISS);
    lookup(2, physical_large, REQ_GUEST_PHYSICAL, EXPECT_MISS);
    wait_settled();
    command(command_config(16'hFFFF));
    map_page(fresh_large, REQ_GUEST_PHYSICAL, large_translation(SIZE_2M, 91));
    settle_one(0, fresh_large, REQ_GUEST_PHYSICAL, EXPECT_MISS);
    settle_one(1, fresh_large, REQ_GUEST_PHYSICAL, EXPECT_HIT);
  endtask

  // Reset clears the array and the bit, so the array is on after a reset taken with it on or off. The
  // entries are made in the host context, which is the one that reset leaves, so a kept entry would hit.
  task automatic large_off_reset();
    logic [51:0] large_target = in_region(18'h03F80, 9'h063, 1, 52);
    command(command_pcid(CMD_VM_EXIT, 12'd0));
    map_page(large_target, REQ_LINEAR, large_translation(SIZE_2M, 100));
    command(command_config(16'hFFFF));
    settle_one(0, large_target, REQ_LINEAR, EXPECT_MISS);
    settle_one(1, large_target, REQ_LINEAR, EXPECT_HIT);
    apply_reset();
    map_page(large_target, REQ_LINEAR, large_translation(SIZE_2M, 101));
    settle_one(2, large_target, REQ_LINEAR, EXPECT_MISS);
    settle_one(0, large_target, REQ_LINEAR, EXPECT_HIT);
    command(command_config(16'hFFFF, 1));
    settle_one(1, large_target, REQ_LINEAR, EXPECT_MISS);
    apply_reset();
    settle_one(2, large_target, REQ_LINEAR, EXPECT_MISS);
    settle_one(0, large_target, REQ_LINEAR, EXPECT_HIT);
  endtask

  // WALKER STALLS
  task automatic stall_command(int k);
    logic [51:0] hot = workload_pages[(k * 37) % workload_pages.size()].addr;
    case (k % 12)
      0:  queue_command(command_invvpid_address(16'd1, hot[47:0]));
      1:  queue_command(command_pcid(CMD_PCID_SWITCH, 12'd2));
      2:  queue_command(command_invvpid(CMD_INVVPID_CONTEXT, 16'd1));
      3:  queue_command(command_entry_first(16'd1, 12'd1, 1'b1), command_entry_second(eptp_of(1)), 2, 1, 1);
      4:  queue_command(command_config(16'h00FF));
      5:  queue_command(command_config(16'hFFFF));
      6:  queue_command(command_plain(CMD_INVEPT_ALL));
      7:  queue_command(command_pcid(CMD_PCID_SWITCH, 12'd1));
      8:  queue_command(command_pcid(CMD_VM_EXIT, 12'd0));
      9:  queue_command(command_entry_first(16'd1, 12'd1, 1'b1), command_entry_second(eptp_of(0)), 2, 1, 2);
      10: queue_command(command_invvpid(CMD_INVVPID_LOCAL, 16'd1));
      default: queue_command(command_plain(CMD_INVVPID_ALL));
    endcase
  endtask

  // Kind 0 holds requests and fills, kind 1 requests only, kind 2 fills only. Lookups keep their full
  // rate, and those that find no free walk ID are answered with status 2.
  task automatic walker_stall(int kind, int length, int first_command);
    longint busy_before = sb.busy_responses;
    longint stop = cycle + length;
    walker.request_hold = kind != 2;
    walker.hold = kind != 1;
    stall_window = 1;
    for (int k = 0; k < 2; k++) begin
      wait_cycles(length / 3);
      stall_command(first_command + k);
    end
    while (cycle < stop) tick();
    stall_window = 0;
    walker.request_hold = 0;
    walker.hold = 0;
    expect_true(sb.busy_responses > busy_before,
                $sformatf("no lookup was answered with status 2 in a stall of kind %0d over %0d cycles", kind, length));
  endtask

  task automatic test_stalls();
    tlb_context_t guest = context_for(16'd1, 12'd1, 1'b1, eptp_of(0));
    longint stalled = 0;
    walker.min_delay = 3;
    walker.max_delay = 12;
    pages.percent_1g = 3;
    pages.percent_2m = 8;
    pages.percent_splintered = 4;
    pages.percent_global = 10;
    wait_cycles(20);
    vm_entry(16'd1, 12'd1, 1'b1, eptp_of(0));
    build_workload_pages(guest);
    traffic = TRAFFIC_STALL;
    traffic_percent = 100;
    fresh_percent = 15;
    wait_cycles(400);

    for (int window = 0; window < 6; window++) begin
      int length = random.range(200, 600);
      walker_stall(window % 3, length, 2 * window);
      stalled += length;
      wait_cycles(150);
    end
    traffic = TRAFFIC_NONE;
    wait_quiet(3000);
    $display("walker stalls: %0d cycles held, %0d lookups in %0d cycles without a command, %0d answered with status 2",
             stalled, stall_free_accepted, stall_free_cycles, sb.busy_responses);
    // the workload's bar, which walker stalls must not lower
    expect_true(stall_free_cycles > 0 && real'(stall_free_accepted) >= 2.95 * real'(stall_free_cycles),
                $sformatf("lookups per cycle without a command fell to %0.2f while the walker stalled",
                          real'(stall_free_accepted) / real'(stall_free_cycles)));
  endtask
