// Scoreboard of the bench: responses, walks, completions and commands against the reference model.
package tlb_tb_scoreboard_pkg;
  import tlb_pkg::*;
  import tlb_ref_model_pkg::*;
  import tlb_tb_agents_pkg::*;

  typedef struct {
    logic [5:0]  tag;
    logic [51:0] addr;
    logic        req_type;
    int          expect_result;
    longint      accepted;
    int          epoch;
  } tlb_lookup_t;

  typedef struct {
    logic [63:0] first;
    logic [63:0] second;
    int          beats;
    int          beats_taken;
    longint      presented;
  } tlb_command_record_t;

  typedef struct {
    longint accepted;
    longint responded;
  } tlb_busy_check_t;

  typedef struct {
    longint request_order;
    longint allocated;
  } tlb_order_pair_t;

  // Each port keeps its lookups in an object of its own, since Verilator loses queue operations made
  // through an indexed array element.
  class tlb_lookup_queue;
    tlb_lookup_t items[$];

    function void push(tlb_lookup_t l);
      items.push_back(l);
    endfunction

    function tlb_lookup_t pop();
      return items.pop_front();
    endfunction

    function tlb_lookup_t front();
      return items[0];
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction

    function bit holds_tag(logic [5:0] tag);
      foreach (items[k]) if (items[k].tag == tag) return 1;
      return 0;
    endfunction

    function bit holds_epoch_up_to(int epoch);
      foreach (items[k]) if (items[k].epoch <= epoch) return 1;
      return 0;
    endfunction
  endclass

  localparam int WALK_FREE = 0;
  localparam int WALK_REQUESTED = 1;
  localparam int WALK_ACTIVE = 2;

  localparam int LATENCY = 8;
  localparam int MAX_LATENCY = 40;
  localparam int COMMAND_BOUND = 80;
  localparam int COMPLETION_BOUND = 16;
  localparam int REQUEST_BOUND = 60;
  localparam int FETCH_PORT = 2;
  localparam int FETCH_RETURN = 1;

  // Cycles by which a port's responses and completions trail those of a load-store port.
  function automatic int return_delay(int port);
    return port == FETCH_PORT ? FETCH_RETURN : 0;
  endfunction

  function automatic string port_name(int port);
    case (port)
      0: return "ls0";
      1: return "ls1";
      default: return "if";
    endcase
  endfunction

  function automatic logic [40:0] page_key(logic [51:0] addr, logic req_type);
    return req_type ? {1'b1, addr[51:12]} : {1'b0, 4'b0, addr[47:12]};
  endfunction

  class tlb_scoreboard;
    tlb_ref_model        model;
    longint              now;
    int                  errors;
    int                  error_limit = 8;

    // LOOKUPS
    tlb_lookup_queue     outstanding[3];
    longint              port_last_response[3];
    longint              port_last_seen[3];
    longint              bank_last_response[BANKS];
    longint              last_fill_handshake;
    longint              last_entry_handshake;   // fills that may take a bank slot
    longint              removal_takes[$];       // cycles in which a fault's removal takes every bank
    tlb_lookup_t         answered[3];            // the lookup of each port's last response
    tlb_busy_check_t     busy_checks[$];
    int                  in_use_history[64];

    // WALKS
    int                  walk_state[WALKS];
    logic [51:0]         walk_addr[WALKS];
    logic                walk_type[WALKS];
    int                  walk_epoch[WALKS];
    bit                  walk_requested[WALKS];
    tlb_context_t        walk_request_context[WALKS];
    longint              walk_first_seen[WALKS];
    longint              walk_allocated[WALKS];
    longint              walk_ready_mark[WALKS];
    longint              walk_request_order[WALKS];
    bit [2:0]            walk_waiting[WALKS];
    bit [2:0]            walk_completed[WALKS];
    bit                  walk_filled[WALKS];
    longint              walk_fill_cycle[WALKS];
    logic [1:0]          walk_fill_status[WALKS];
    logic [1:0]          walk_fill_size[WALKS];
    logic [127:0]        walk_fill_data[WALKS];
    int                  walk_fill_epoch[WALKS];
    int                  walk_fill_presented[WALKS];
    int                  walk_fill_id[WALKS];
    int                  walk_fault_id[WALKS];
    bit                  walk_fill_modelled[WALKS];
    bit                  walk_completion_seen[WALKS];
    longint              walk_completion_time[WALKS];
    bit                  walk_closing[WALKS];
    logic [1:0]          walk_completion_status[WALKS];
    tlb_result_t         walk_completion_result[WALKS];
    longint              request_count;
    tlb_order_pair_t     order_pairs[$];
    longint              epoch_start[int];
    longint              request_ready_cycles;

    // COMMANDS
    tlb_command_record_t commands[$];
    int                  commands_presented;
    longint              last_presentation;

    // FIGURES AND COUNTS
    longint              accepted_total;
    longint              accepted_port[3];
    longint              responses;
    longint              hits;
    longint              large_hits;
    longint              misses;
    longint              busy_responses;
    longint              fills_taken;
    longint              completions[4];
    longint              commands_acked;
    int                  max_uncontended_hit_latency;
    int                  max_latency;
    int                  max_sweep_cycles;
    int                  max_command_cycles;
    int                  exact_latency_checks;

    function new();
      model = new();
      foreach (outstanding[p]) outstanding[p] = new();
      errors = 0;
      now = 0;
      accepted_total = 0;
      foreach (accepted_port[p]) accepted_port[p] = 0;
      responses = 0;
      hits = 0;
      large_hits = 0;
      misses = 0;
      busy_responses = 0;
      fills_taken = 0;
      foreach (completions[k]) completions[k] = 0;
      commands_acked = 0;
      max_uncontended_hit_latency = 0;
      max_latency = 0;
      max_sweep_cycles = 0;
      max_command_cycles = 0;
      exact_latency_checks = 0;
      request_count = 0;
      request_ready_cycles = 0;
      clear();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit) $display("ERROR cycle %0d: %s", now, message);
    endfunction

    function void clear_walk(int w);
      walk_state[w] = WALK_FREE;
      walk_addr[w] = '0;
      walk_type[w] = 1'b0;
      walk_epoch[w] = 0;
      walk_requested[w] = 0;
      walk_request_context[w] = '0;
      walk_first_seen[w] = 0;
      walk_allocated[w] = 0;
      walk_ready_mark[w] = 0;
      walk_request_order[w] = 0;
      walk_waiting[w] = '0;
      walk_completed[w] = '0;
      walk_filled[w] = 0;
      walk_fill_cycle[w] = 0;
      walk_fill_status[w] = '0;
      walk_fill_size[w] = '0;
      walk_fill_data[w] = '0;
      walk_fill_epoch[w] = 0;
      walk_fill_presented[w] = 0;
      walk_fill_id[w] = -1;
      walk_fault_id[w] = -1;
      walk_fill_modelled[w] = 0;
      walk_completion_seen[w] = 0;
      walk_completion_time[w] = 0;
      walk_closing[w] = 0;
      walk_completion_status[w] = '0;
      walk_completion_result[w] = '0;
    endfunction

    function void clear();
      foreach (outstanding[p]) outstanding[p].clear();
      foreach (port_last_response[p]) port_last_response[p] = -100;
      foreach (port_last_seen[p]) port_last_seen[p] = -100;
      foreach (bank_last_response[b]) bank_last_response[b] = -100;
      last_fill_handshake = -100;
      last_entry_handshake = -100;
      removal_takes.delete();
      busy_checks.delete();
      foreach (in_use_history[k]) in_use_history[k] = 0;
      for (int w = 0; w < WALKS; w++) clear_walk(w);
      order_pairs.delete();
      commands.delete();
      last_presentation = -100;
    endfunction

    // Everything in flight is forgotten at the edge that first samples reset low.
    function void reset_seen();
      clear();
      model.reset();
      epoch_start[model.epoch()] = now;
    endfunction

    function int walks_in_use();
      int count = 0;
      for (int w = 0; w < WALKS; w++) if (walk_state[w] != WALK_FREE && !walk_closing[w]) count++;
      return count;
    endfunction

    function bit quiet();
      for (int p = 0; p < 3; p++) if (outstanding[p].size() > 0) return 0;
      return walks_in_use() == 0 && commands.size() == 0;
    endfunction

    function bit lookups_quiet();
      for (int p = 0; p < 3; p++) if (outstanding[p].size() > 0) return 0;
      return 1;
    endfunction

    // CYCLE START
    // The fetch port's responses and completions belong to the load-store ports' previous cycle. The
    // bench hands them over first and then calls return_aligned() before the load-store ones.
    function void begin_cycle(longint cycle);
      now = cycle;
      settle_commands(-1);
      check_timeouts();
    endfunction

    function void return_aligned();
      close_walks();
      model.commit_due(now);
    endfunction

    // A walk whose last completion came at a load-store port stays open for one more cycle, since a
    // fetch response of that cycle can still merge into it.
    function void close_walks();
      for (int w = 0; w < WALKS; w++) begin
        if (!walk_closing[w]) continue;
        if (walk_completed[w] == walk_waiting[w]) clear_walk(w);
        else walk_closing[w] = 0;
      end
    endfunction

    function void end_cycle();
      settle_commands(-1);
      in_use_history[now % 64] = walks_in_use();
      for (int k = busy_checks.size() - 1; k >= 0; k--) begin
        if (now >= busy_checks[k].responded + 4) begin
          int most = 0;
          for (longint t = busy_checks[k].accepted - 2; t <= busy_checks[k].responded + 4; t++)
            if (t >= 0 && in_use_history[t % 64] > most) most = in_use_history[t % 64];
          if (most < WALKS - 2)
            fail($sformatf("status 2 (no walk free) for the lookup accepted in cycle %0d, but at most %0d walks were in use",
                           busy_checks[k].accepted, most));
          busy_checks.delete(k);
        end
      end
    endfunction

    // Applies each acknowledged command once the lookups ordered ahead of it have been checked.
    function void settle_commands(int force_epoch);
      while (model.has_unapplied()) begin
        int boundary = model.epoch_base + model.commands_applied();
        bit older = 0;
        foreach (outstanding[p]) if (outstanding[p].holds_epoch_up_to(boundary)) older = 1;
        if (older && !(force_epoch > boundary)) return;
        if (older) fail("a lookup ordered ahead of a command was answered after one ordered behind it");
        model.apply_next_command();
      end
    endfunction

    function void check_timeouts();
      for (int p = 0; p < 3; p++) begin
        if (outstanding[p].size() > 0 && now - outstanding[p].front().accepted > MAX_LATENCY + return_delay(p)) begin
          tlb_lookup_t l = outstanding[p].pop();
          fail($sformatf("%s_rsp missing for the lookup accepted in cycle %0d (tag %0d, addr %h)", port_name(p),
                         l.accepted, l.tag, l.addr));
        end
      end
      for (int w = 0; w < WALKS; w++) begin
        if (walk_state[w] == WALK_FREE) continue;
        if (walk_filled[w] && now > walk_fill_cycle[w] + COMPLETION_BOUND && walk_completed[w] != walk_waiting[w]) begin
          fail($sformatf("walk %0d: completion missing on ports %b, fill taken in cycle %0d", w,
                         walk_waiting[w] & ~walk_completed[w], walk_fill_cycle[w]));
          clear_walk(w);
        end else if (walk_state[w] == WALK_REQUESTED && now > walk_first_seen[w] + 24) begin
          fail($sformatf("walk %0d requested in cycle %0d, but no response names it", w, walk_first_seen[w]));
          clear_walk(w);
        end else if (walk_state[w] == WALK_ACTIVE && !walk_requested[w] &&
                     request_ready_cycles > walk_ready_mark[w] + REQUEST_BOUND) begin
          fail($sformatf("walk %0d named in cycle %0d was not requested from the walker within %0d cycles of wk_req_ready",
                         w, walk_allocated[w], REQUEST_BOUND));
          clear_walk(w);
        end
      end
      if (commands.size() > 0 && now == commands[0].presented + COMMAND_BOUND + 1)
        fail($sformatf("no cmd_ack within %0d cycles of the command presented in cycle %0d (%h)", COMMAND_BOUND,
                       commands[0].presented, commands[0].first));
    endfunction

    // LOOKUPS
    function void lookup_accepted(int port, logic [5:0] tag, logic [51:0] addr, logic req_type, int expect_result);
      tlb_lookup_t l;
      if (outstanding[port].holds_tag(tag)) fail($sformatf("bench reused tag %0d on %s", tag, port_name(port)));
      l.tag = tag;
      l.addr = addr;
      l.req_type = req_type;
      l.expect_result = expect_result;
      l.accepted = now;
      l.epoch = model.epoch();
      outstanding[port].push(l);
      accepted_total++;
      accepted_port[port]++;
    endfunction

    function bit context_equal(tlb_context_t expected, tlb_context_t seen);
      if (seen.vpid != expected.vpid || seen.pcid != expected.pcid || seen.ept_en != expected.ept_en) return 0;
      if (seen.ept_en && (seen.slot != expected.slot || seen.eptp != expected.eptp)) return 0;
      return 1;
    endfunction

    function void response(int port, logic [5:0] tag, logic [1:0] status, logic [3:0] walk, tlb_result_t result);
      tlb_lookup_t l;
      longint aligned = now - return_delay(port);
      int latency;
      int expected;
      int bank;
      bit excused;
      string where;
      if (outstanding[port].size() == 0) begin
        fail($sformatf("%s_rsp_valid with no lookup outstanding (tag %0d)", port_name(port), tag));
        return;
      end
      l = outstanding[port].pop();
      where = $sformatf("%s lookup accepted in cycle %0d (tag %0d, %s addr %h)", port_name(port), l.accepted, l.tag,
                        l.req_type ? "guest-physical" : "linear", l.addr);
      if (tag != l.tag) fail($sformatf("%s_rsp_tag %0d, expected %0d for the %s", port_name(port), tag, l.tag, where));

      // latency, compared on the load-store ports' time base
      latency = int'(now - l.accepted);
      expected = LATENCY + return_delay(port);
      bank = int'(l.addr[14:12]);
      answered[port] = l;
      excused = last_entry_handshake >= l.accepted - 20 || bank_last_response[bank] >= l.accepted + LATENCY ||
                port_last_response[port] >= l.accepted + LATENCY || removal_delays(l.accepted, aligned);
      if (latency > max_latency) max_latency = latency;
      if (latency < expected || latency > MAX_LATENCY + return_delay(port))
        fail($sformatf("latency %0d for the %s", latency, where));
      else if (!excused && latency != expected)
        fail($sformatf("latency %0d without contention, expected %0d, for the %s", latency, expected, where));
      if (!excused) exact_latency_checks++;
      if (!excused && status == RSP_HIT && latency > max_uncontended_hit_latency) max_uncontended_hit_latency = latency;
      bank_last_response[bank] = aligned;
      port_last_response[port] = aligned;
      port_last_seen[port] = now;
      responses++;

      // contents
      settle_commands(l.epoch);
      if (status == 2'd3) fail($sformatf("%s_rsp_status 3 for the %s", port_name(port), where));
      if (!model.check_lookup(l.addr, l.req_type, l.epoch, l.accepted, aligned, status == RSP_HIT, result))
        fail($sformatf("%s_rsp %s for the %s", port_name(port), model.detail, where));
      if (l.expect_result == EXPECT_HIT && status != RSP_HIT)
        fail($sformatf("%s_rsp_status %0d, the case expects a hit, for the %s", port_name(port), status, where));
      if (l.expect_result == EXPECT_MISS && status == RSP_HIT)
        fail($sformatf("%s_rsp hit (%s), the case expects a miss, for the %s", port_name(port), result_text(result), where));
      if (status == RSP_HIT) begin
        hits++;
        if (result.size != SIZE_4K) large_hits++;
        if (walk != 0) fail($sformatf("%s_rsp_walk %0d on a hit, expected 0, for the %s", port_name(port), walk, where));
        return;
      end
      misses++;
      if (result != '0) fail($sformatf("%s_rsp fields not zero on a miss (%s) for the %s", port_name(port),
                                      result_text(result), where));
      if (status == RSP_MISS_BUSY) begin
        tlb_busy_check_t check;
        busy_responses++;
        check.accepted = l.accepted;
        check.responded = now;
        busy_checks.push_back(check);
      end else if (status == RSP_MISS_WALK) begin
        walk_named(port, l, int'(walk), aligned, where);
      end
    endfunction

    function void order_check(int w);
      tlb_order_pair_t pair;
      pair.request_order = walk_request_order[w];
      pair.allocated = walk_allocated[w];
      foreach (order_pairs[k]) begin
        if ((order_pairs[k].request_order < pair.request_order && order_pairs[k].allocated > pair.allocated) ||
            (order_pairs[k].request_order > pair.request_order && order_pairs[k].allocated < pair.allocated))
          fail($sformatf("walk %0d: walk requests left out of allocation order", w));
      end
      order_pairs.push_back(pair);
      if (order_pairs.size() > 32) void'(order_pairs.pop_front());
    endfunction

    function void walk_named(int port, tlb_lookup_t l, int w, longint aligned, string where);
      logic [40:0] key = page_key(l.addr, l.req_type);
      case (walk_state[w])
        WALK_FREE: begin
          // A command presented while the miss was in flight marks the walks stale before its acknowledge.
          for (int x = 0; x < WALKS; x++) begin
            if (x != w && walk_state[x] == WALK_ACTIVE && walk_epoch[x] == l.epoch && !walk_completion_seen[x] &&
                page_key(walk_addr[x], walk_type[x]) == key && last_presentation < l.accepted)
              fail($sformatf("%s_rsp_walk %0d allocates a second walk, walk %0d is outstanding for addr %h (%s), for the %s",
                             port_name(port), w, x, walk_addr[x], walk_filled[x] ? $sformatf("fill taken in cycle %0d", walk_fill_cycle[x])
                                                                   : "no fill yet", where));
          end
          walk_state[w] = WALK_ACTIVE;
          walk_addr[w] = l.addr;
          walk_type[w] = l.req_type;
          walk_epoch[w] = l.epoch;
          walk_requested[w] = 0;
          walk_first_seen[w] = aligned;
          walk_allocated[w] = aligned;
          walk_ready_mark[w] = request_ready_cycles;
          walk_waiting[w] = 3'(1 << port);
          walk_completed[w] = '0;
        end
        WALK_REQUESTED: begin
          if (page_key(walk_addr[w], walk_type[w]) != key)
            fail($sformatf("%s_rsp_walk %0d, but walk %0d was requested for addr %h, for the %s", port_name(port), w, w,
                           walk_addr[w], where));
          if (!context_equal(model.context_of_epoch[l.epoch], walk_request_context[w]))
            fail($sformatf("wk_req of walk %0d carried the wrong context for the %s", w, where));
          walk_state[w] = WALK_ACTIVE;
          walk_epoch[w] = l.epoch;
          walk_allocated[w] = aligned;
          walk_waiting[w] = 3'(1 << port);
          order_check(w);
        end
        default: begin
          if (page_key(walk_addr[w], walk_type[w]) != key)
            fail($sformatf("%s_rsp_walk %0d names the walk of addr %h, for the %s", port_name(port), w, walk_addr[w], where));
          else if (walk_epoch[w] != l.epoch)
            fail($sformatf("%s_rsp_walk %0d merges into a walk allocated before a command, for the %s", port_name(port),
                           w, where));
          if (walk_completed[w][port] || (walk_completion_seen[w] && aligned > walk_completion_time[w]))
            fail($sformatf("%s_rsp_walk %0d names a walk after its completion, for the %s", port_name(port), w, where));
          walk_waiting[w] = walk_waiting[w] | 3'(1 << port);
          walk_closing[w] = 0;
        end
      endcase
    endfunction

    // A fault's removal takes every bank in the cycle after the fault is issued, which delays a lookup whose
    // grant would have fallen in that cycle. The grant is seven cycles ahead of the aligned response.
    function bit removal_delays(longint accepted, longint aligned);
      foreach (removal_takes[k]) if (removal_takes[k] >= accepted + 1 && removal_takes[k] <= aligned - 7) return 1;
      return 0;
    endfunction

    // WALKER
    function void request_ready_seen();
      request_ready_cycles++;
    endfunction

    function void walk_request(int w, tlb_context_t seen, logic [51:0] addr, logic req_type);
      request_count++;
      case (walk_state[w])
        WALK_FREE: begin
          walk_state[w] = WALK_REQUESTED;
          walk_addr[w] = addr;
          walk_type[w] = req_type;
          walk_requested[w] = 1;
          walk_request_context[w] = seen;
          walk_first_seen[w] = now;
          walk_request_order[w] = request_count;
          if (!context_equal(model.current_context(), seen) &&
              !(model.epoch() > 0 && context_equal(model.context_of_epoch[model.epoch() - 1], seen)))
            fail($sformatf("wk_req of walk %0d carries a context that is neither current nor previous", w));
        end
        WALK_REQUESTED: fail($sformatf("wk_req for walk %0d, which is already requested", w));
        default: begin
          if (walk_requested[w]) begin
            fail($sformatf("wk_req for walk %0d, which is already requested", w));
          end else begin
            if (page_key(walk_addr[w], walk_type[w]) != page_key(addr, req_type))
              fail($sformatf("wk_req of walk %0d for addr %h, but the response named it for addr %h", w, addr, walk_addr[w]));
            if (!context_equal(model.context_of_epoch[walk_epoch[w]], seen))
              fail($sformatf("wk_req of walk %0d carries the wrong context", w));
            walk_requested[w] = 1;
            walk_request_context[w] = seen;
            walk_request_order[w] = request_count;
            order_check(w);
          end
        end
      endcase
    endfunction

    // The context that a walk was made with, as its request carried it.
    function tlb_context_t walk_context(int w);
      return walk_requested[w] ? walk_request_context[w] : model.context_of_epoch[walk_epoch[w]];
    endfunction

    // A guest-physical walk made with EPT off installs nothing and takes no bank slot.
    function bit physical_without_ept(int w);
      tlb_context_t c = walk_context(w);
      return walk_state[w] != WALK_FREE && walk_type[w] == REQ_GUEST_PHYSICAL && !c.ept_en;
    endfunction

    function void fill_taken(int w, logic [1:0] status, logic [1:0] size, logic [127:0] data);
      last_fill_handshake = now;
      if (status == FILL_ENTRY && !physical_without_ept(w)) last_entry_handshake = now;
      fills_taken++;
      if (walk_state[w] == WALK_FREE || walk_filled[w]) return;
      walk_filled[w] = 1;
      walk_fill_cycle[w] = now;
      walk_fill_status[w] = status;
      walk_fill_size[w] = size;
      walk_fill_data[w] = data;
      walk_fill_epoch[w] = model.epoch();
      walk_fill_presented[w] = commands_presented;
      walk_fill_modelled[w] = 0;
      if (status == FILL_ENTRY) begin
        walk_fill_id[w] = model.fill_taken(size != SIZE_4K, set_index_of(walk_addr[w]), data[127:64], data[63:0],
                                           physical_without_ept(w), now);
        walk_fill_modelled[w] = 1;
      end else if (walk_type[w] == REQ_LINEAR && !fault_stale(w)) begin
        tlb_context_t c = walk_context(w);
        walk_fault_id[w] = model.fault_taken(walk_addr[w], c.vpid, now);
        removal_takes.push_back(now + 2);
        while (removal_takes[0] < now - MAX_LATENCY - 8) void'(removal_takes.pop_front());
      end
    endfunction

    // A walk allocated before the acknowledge of a command taken since then is stale for certain. Other
    // faults wait for their completion to say whether they remove anything.
    function bit fault_stale(int w);
      return walk_state[w] == WALK_ACTIVE && walk_epoch[w] < model.epoch() &&
             (!epoch_start.exists(walk_epoch[w] + 1) || walk_first_seen[w] < epoch_start[walk_epoch[w] + 1]);
    endfunction

    function void completion(int port, int w, logic [1:0] status, tlb_result_t result);
      longint aligned = now - return_delay(port);
      bit definitely_stale;
      bit maybe_stale;
      bit allowed;
      tlb_result_t filled;
      string where = $sformatf("%s_cpl walk %0d", port_name(port), w);
      if (walk_state[w] == WALK_FREE) begin
        fail($sformatf("%s, but the walk is not outstanding", where));
        return;
      end
      if (!walk_filled[w]) begin
        fail($sformatf("%s before its fill was taken", where));
        return;
      end
      if (!walk_waiting[w][port]) fail($sformatf("%s on a port that was not given the walk (ports %b)", where, walk_waiting[w]));
      if (walk_completed[w][port]) fail($sformatf("%s repeated", where));

      definitely_stale = walk_epoch[w] < walk_fill_epoch[w] &&
                         (!epoch_start.exists(walk_epoch[w] + 1) || walk_first_seen[w] < epoch_start[walk_epoch[w] + 1]);
      maybe_stale = walk_epoch[w] < walk_fill_epoch[w] || commands_presented > walk_fill_presented[w];
      if (walk_fill_status[w] == FILL_ENTRY)
        allowed = definitely_stale ? status == CPL_RETRY : maybe_stale ? (status == CPL_FILLED || status == CPL_RETRY)
                                                                        : status == CPL_FILLED;
      else
        allowed = definitely_stale ? status == CPL_RETRY : maybe_stale ? (status == CPL_FAULT || status == CPL_RETRY)
                                                                        : status == CPL_FAULT;
      if (!allowed)
        fail($sformatf("%s status %0d, fill status %0d, walk epoch %0d, epoch at fill %0d, commands since fill %0d", where,
                       status, walk_fill_status[w], walk_epoch[w], walk_fill_epoch[w],
                       commands_presented - walk_fill_presented[w]));
      if (status == CPL_FILLED) begin
        filled.frame = walk_fill_data[w][39:0];
        filled.perm = walk_fill_data[w][44:40];
        filled.memtype = walk_fill_data[w][47:45];
        filled.size = walk_fill_size[w];
        if (result != filled) fail($sformatf("%s %s, filled %s", where, result_text(result), result_text(filled)));
      end
      completions[status]++;

      if (walk_completion_seen[w]) begin
        if (status != walk_completion_status[w] || (status == CPL_FILLED && result != walk_completion_result[w]))
          fail($sformatf("%s differs from the completion of the walk on another port", where));
      end else begin
        walk_completion_seen[w] = 1;
        walk_completion_time[w] = aligned;
        walk_completion_status[w] = status;
        walk_completion_result[w] = result;
        if (walk_fill_modelled[w]) model.fill_completed(walk_fill_id[w], status == CPL_FILLED, now);
        if (walk_fault_id[w] >= 0) model.fill_completed(walk_fault_id[w], status == CPL_FAULT, now);
      end
      walk_completed[w][port] = 1'b1;
      if (walk_completed[w] == walk_waiting[w]) begin
        if (return_delay(port) == FETCH_RETURN) clear_walk(w);
        else walk_closing[w] = 1;
      end
    endfunction

    // COMMANDS
    function void command_presented(tlb_command_t c);
      tlb_command_record_t r;
      r.first = c.first;
      r.second = c.second;
      r.beats = c.beats;
      r.beats_taken = 0;
      r.presented = now;
      commands.push_back(r);
      commands_presented++;
      last_presentation = now;
    endfunction

    // The block cannot tell a beat that it will drop from a command, so walks may go stale behind it too.
    function void dropped_beat_presented();
      commands_presented++;
      last_presentation = now;
    endfunction

    function void command_beat(logic [63:0] data);
      if (commands.size() > 0 && commands[commands.size() - 1].beats_taken < commands[commands.size() - 1].beats)
        commands[commands.size() - 1].beats_taken++;
    endfunction

    // Readies stay low from the cycle after presentation until the cycle after the acknowledge.
    function void check_command_readies(bit [2:0] req_ready, bit fill_ready);
      if (commands.size() == 0 || now < commands[0].presented + 1) return;
      if (req_ready != 0 || fill_ready)
        fail($sformatf("readies %b (ls0 ls1 if) and wk_fill_ready %0d high %0d cycles after command %h was presented",
                       {req_ready[0], req_ready[1], req_ready[2]}, fill_ready, now - commands[0].presented,
                       commands[0].first));
    endfunction

    function void command_ack();
      tlb_command_record_t r;
      int cycles;
      bit recycled;
      logic [3:0] opcode;
      if (commands.size() == 0) begin
        fail("cmd_ack with no command waiting for it");
        return;
      end
      r = commands.pop_front();
      if (r.beats_taken < r.beats) fail($sformatf("cmd_ack before the last beat of command %h was taken", r.first));

      // lookups ordered ahead are answered before the acknowledge, or in its cycle at the fetch port
      for (int p = 0; p < 3; p++) begin
        if (outstanding[p].size() > 0)
          fail($sformatf("cmd_ack of command %h with the %s lookup accepted in cycle %0d still unanswered", r.first,
                         port_name(p), outstanding[p].front().accepted));
        if (return_delay(p) == 0 && port_last_seen[p] == now)
          fail($sformatf("%s_rsp of a lookup ordered ahead of command %h in the cycle of its cmd_ack", port_name(p),
                         r.first));
      end
      cycles = int'(now - r.presented);
      if (cycles > COMMAND_BOUND) fail($sformatf("cmd_ack %0d cycles after command %h was presented", cycles, r.first));
      recycled = model.command_acked(r.first, r.second);
      epoch_start[model.epoch()] = now;
      opcode = r.first[63:60];
      if (cycles > max_command_cycles) max_command_cycles = cycles;
      if ((opcode >= CMD_INVVPID_ADDRESS && opcode <= CMD_INVEPT_ALL) || recycled)
        if (cycles > max_sweep_cycles) max_sweep_cycles = cycles;
      commands_acked++;
    endfunction

    function void final_check();
      close_walks();
      for (int p = 0; p < 3; p++)
        if (outstanding[p].size() > 0) fail($sformatf("%s: %0d lookups never answered", port_name(p), outstanding[p].size()));
      for (int w = 0; w < WALKS; w++)
        if (walk_state[w] != WALK_FREE) fail($sformatf("walk %0d still outstanding at the end", w));
      if (commands.size() > 0) fail("a command was never acknowledged");
    endfunction
  endclass

endpackage
