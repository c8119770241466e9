// Page tables, walker, lookup and command drivers of the bench.
package tlb_tb_agents_pkg;
  import tlb_pkg::*;
  import tlb_ref_model_pkg::*;

  // RANDOM NUMBERS
  class tlb_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 0) state = 64'd1;
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction
  endclass

  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] x = value;
    x = x ^ (x >> 33);
    x = x * 64'hFF51_AFD7_ED55_8CCD;
    x = x ^ (x >> 33);
    x = x * 64'hC4CE_B9FE_1A85_EC53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  // WALK REQUESTS AND TRANSLATIONS
  typedef struct packed {
    logic [51:0] addr;
    logic        req_type;
    logic [15:0] vpid;
    logic [11:0] pcid;
    logic        ept_en;
    logic [3:0]  slot;
    logic [39:0] eptp;
  } tlb_walk_request_t;

  typedef struct packed {
    logic        fault;
    logic [1:0]  size;
    logic        global_page;
    logic        splintered;
    logic [39:0] frame;
    logic [4:0]  perm;
    logic [2:0]  memtype;
  } tlb_translation_t;

  function automatic tlb_walk_request_t walk_request(logic [51:0] addr, logic req_type, tlb_context_t c);
    tlb_walk_request_t r;
    r.addr = addr;
    r.req_type = req_type;
    r.vpid = c.vpid;
    r.pcid = c.pcid;
    r.ept_en = c.ept_en;
    r.slot = c.slot;
    r.eptp = c.eptp;
    return r;
  endfunction

  // PAGE TABLE
  class tlb_page_table;
    int percent_1g = 3;
    int percent_2m = 8;
    int percent_splintered = 6;
    int percent_global = 10;
    int percent_fault = 0;
    tlb_translation_t overrides[string];

    function string key(logic req_type, tlb_context_t c, logic [51:0] addr);
      return $sformatf("%0d:%h:%h:%0d:%h:%h", req_type, c.vpid, c.pcid, c.ept_en, c.ept_en ? c.eptp : 40'd0,
                       req_type ? addr[51:12] : {4'b0, addr[47:12]});
    endfunction

    function void set_override(logic req_type, tlb_context_t c, logic [51:0] addr, tlb_translation_t t);
      overrides[key(req_type, c, addr)] = t;
    endfunction

    function void clear_overrides();
      overrides.delete();
    endfunction

    function tlb_translation_t translate(tlb_walk_request_t r);
      tlb_context_t c;
      tlb_translation_t t;
      logic [63:0] space;
      logic [63:0] region_1g;
      logic [63:0] region_2m;
      logic [63:0] page;
      logic [63:0] frame_key;
      logic [63:0] attributes;
      c = '0;
      c.vpid = r.vpid;
      c.pcid = r.pcid;
      c.ept_en = r.ept_en;
      c.eptp = r.eptp;
      if (overrides.exists(key(r.req_type, c, r.addr))) return overrides[key(r.req_type, c, r.addr)];

      t = '0;
      if (r.req_type == REQ_GUEST_PHYSICAL && !r.ept_en) begin
        t.fault = 1;
        return t;
      end
      if (r.req_type == REQ_GUEST_PHYSICAL) begin
        space = mix({24'h00_0001, r.eptp});
        region_1g = 64'(r.addr[51:30]);
        region_2m = 64'(r.addr[51:21]);
        page = 64'(r.addr[51:12]);
      end else begin
        space = mix({7'b0, r.ept_en, r.vpid, r.ept_en ? r.eptp : 40'd0});
        region_1g = 64'(r.addr[47:30]);
        region_2m = 64'(r.addr[47:21]);
        page = 64'(r.addr[47:12]);
      end

      // page size
      if (mix(space ^ mix(region_1g ^ 64'h1111)) % 100 < 64'(percent_1g)) begin
        t.size = SIZE_1G;
      end else begin
        logic [63:0] pick = mix(space ^ mix(region_2m ^ 64'h2222)) % 100;
        if (pick < 64'(percent_2m)) t.size = SIZE_2M;
        else if (r.req_type == REQ_LINEAR && pick < 64'(percent_2m + percent_splintered)) t.splintered = 1;
      end

      // global pages are shared by every PCID of the VPID
      if (r.req_type == REQ_LINEAR) begin
        logic [63:0] unit = t.size == SIZE_1G ? region_1g : (t.size == SIZE_2M || t.splintered) ? region_2m : page;
        t.global_page = mix(space ^ mix(unit ^ 64'h3333)) % 100 < 64'(percent_global);
      end

      frame_key = space ^ (t.global_page ? 64'd0 : mix(64'(r.pcid) ^ 64'h4444));
      if (t.size == SIZE_1G) begin
        frame_key = mix(frame_key ^ mix(region_1g ^ 64'h5555));
        t.frame = {frame_key[39:18], 18'b0};
      end else if (t.size == SIZE_2M || t.splintered) begin
        frame_key = mix(frame_key ^ mix(region_2m ^ 64'h6666));
        t.frame = {frame_key[39:9], 9'b0};
        if (t.splintered) t.frame[8:0] = r.addr[20:12];
      end else begin
        frame_key = mix(frame_key ^ mix(page ^ 64'h7777));
        t.frame = frame_key[39:0];
      end
      attributes = mix(frame_key ^ 64'h8888);
      t.perm = {attributes[3:0], 1'b1};
      t.memtype = attributes[6:4];
      t.fault = mix(space ^ mix(page ^ 64'h9999)) % 100 < 64'(percent_fault);
      return t;
    endfunction

    function logic [1:0] size_of(logic req_type, tlb_context_t c, logic [51:0] addr);
      tlb_translation_t t = translate(walk_request(addr, req_type, c));
      return t.fault ? 2'd3 : (t.splintered ? 2'd3 : t.size);
    endfunction
  endclass

  // STORED FORMAT
  function automatic logic [63:0] with_parity(logic [63:0] word);
    logic [63:0] w = word;
    w[63] = ^w[62:0];
    return w;
  endfunction

  function automatic logic [63:0] entry_tag(tlb_walk_request_t r, tlb_translation_t t);
    logic [63:0] tag = '0;
    if (r.req_type == REQ_GUEST_PHYSICAL) begin
      tag[30:0] = r.addr[51:21];
      tag[58:55] = r.slot;
      tag[60:59] = ENTRY_GUEST_PHYSICAL;
    end else begin
      tag[26:0] = r.addr[47:21];
      tag[42:27] = r.vpid;
      tag[54:43] = r.pcid;
      tag[58:55] = r.ept_en ? r.slot : 4'd0;
      tag[60:59] = r.ept_en ? ENTRY_COMBINED : ENTRY_LINEAR;
      tag[61] = t.global_page;
      tag[62] = t.splintered;
    end
    if (t.size == SIZE_1G) tag[8:0] = '0;
    return with_parity(tag);
  endfunction

  function automatic logic [63:0] entry_payload(tlb_translation_t t);
    logic [63:0] payload = '0;
    payload[39:0] = t.frame;
    payload[44:40] = t.perm;
    payload[47:45] = t.memtype;
    payload[49:48] = t.size;
    return with_parity(payload);
  endfunction

  // COMMAND WORDS
  function automatic logic [63:0] command_invvpid_address(logic [15:0] vpid, logic [47:0] va);
    return {CMD_INVVPID_ADDRESS, BEAT_SINGLE, 2'b0, vpid, 4'b0, va[47:12]};
  endfunction

  function automatic logic [63:0] command_invvpid(logic [3:0] opcode, logic [15:0] vpid);
    return {opcode, BEAT_SINGLE, 2'b0, vpid, 40'b0};
  endfunction

  function automatic logic [63:0] command_invept_context(logic [39:0] eptp);
    return {CMD_INVEPT_CONTEXT, BEAT_SINGLE, 18'b0, eptp};
  endfunction

  function automatic logic [63:0] command_plain(logic [3:0] opcode);
    return {opcode, BEAT_SINGLE, 58'b0};
  endfunction

  function automatic logic [63:0] command_entry_first(logic [15:0] vpid, logic [11:0] pcid, logic ept_en);
    return {CMD_VM_ENTRY, BEAT_FIRST, 2'b0, vpid, 12'b0, pcid, 15'b0, ept_en};
  endfunction

  function automatic logic [63:0] command_entry_second(logic [39:0] eptp, logic [3:0] opcode = CMD_VM_ENTRY);
    return {opcode, BEAT_SECOND, 18'b0, eptp};
  endfunction

  function automatic logic [63:0] command_pcid(logic [3:0] opcode, logic [11:0] pcid);
    return {opcode, BEAT_SINGLE, 30'b0, pcid, 16'b0};
  endfunction

  function automatic logic [63:0] command_config(logic [15:0] way_en, bit large_off = 0);
    return {CMD_CONFIG, BEAT_SINGLE, 41'b0, large_off, way_en};
  endfunction

  typedef struct {
    int          beats;
    logic [63:0] first;
    logic [63:0] second;
    bit          acked;        // a real command, else beats that must be dropped
    int          gap;          // idle cycles between the beats
    bit          after_fill;   // present in the cycle after the next fill handshake
  } tlb_command_t;

  // LOOKUP DRIVER
  typedef struct {
    logic [51:0] addr;
    logic        req_type;
    int          expect_result;   // 0 any, 1 hit, 2 miss
  } tlb_request_t;

  localparam int EXPECT_ANY = 0;
  localparam int EXPECT_HIT = 1;
  localparam int EXPECT_MISS = 2;

  class tlb_port_driver;
    tlb_request_t queue[$];
    bit           valid;
    tlb_request_t current;
    logic [5:0]   tag;
    bit [63:0]    tags_in_use;
    int           next_tag;

    function new();
      reset();
    endfunction

    function void reset();
      queue.delete();
      valid = 0;
      current = '{addr: '0, req_type: 1'b0, expect_result: EXPECT_ANY};
      tag = '0;
      tags_in_use = '0;
      next_tag = 0;
    endfunction

    function void accepted();
      tags_in_use[tag] = 1'b1;
      valid = 0;
    endfunction

    function void responded(logic [5:0] response_tag);
      tags_in_use[response_tag] = 1'b0;
    endfunction

    function bit idle();
      return !valid && queue.size() == 0;
    endfunction

    function void push(tlb_request_t r);
      queue.push_back(r);
    endfunction

    function int waiting();
      return queue.size();
    endfunction

    function void step();
      if (valid || queue.size() == 0) return;
      for (int k = 0; k < 64; k++) begin
        int candidate = (next_tag + k) % 64;
        if (!tags_in_use[candidate]) begin
          current = queue.pop_front();
          tag = 6'(candidate);
          next_tag = (candidate + 1) % 64;
          valid = 1;
          return;
        end
      end
    endfunction
  endclass

  // WALKER
  typedef struct {
    int                walk;
    tlb_walk_request_t request;
    longint            due;
  } tlb_walk_job_t;

  class tlb_walker_agent;
    tlb_random         random;
    tlb_page_table     pages;
    tlb_walk_job_t     jobs[$];
    int                release_order[$];
    int                min_delay = 4;
    int                max_delay = 20;
    int                percent_ready = 100;
    int                percent_fault = 0;
    int                percent_bad_parity = 0;
    bit                bad_tag_parity[int];   // walk IDs whose next entry carries a wrong tag parity
    bit                hold;            // no new fill is presented
    bit                request_hold;    // wk_req_ready stays low
    int                requests_seen;
    int                requests_by_page[string];

    // fill on the port
    bit                presenting;
    int                fill_walk;
    logic [1:0]        fill_status;
    logic [1:0]        fill_size;
    logic [127:0]      fill_data;
    bit                req_ready;

    function new(tlb_random random, tlb_page_table pages);
      this.random = random;
      this.pages = pages;
      reset();
    endfunction

    function void reset();
      jobs.delete();
      release_order.delete();
      bad_tag_parity.delete();
      presenting = 0;
      fill_walk = 0;
      fill_status = '0;
      fill_size = '0;
      fill_data = '0;
      req_ready = 0;
    endfunction

    function string page_name(tlb_walk_request_t r);
      return $sformatf("%0d:%h", r.req_type, r.req_type ? r.addr[51:12] : {4'b0, r.addr[47:12]});
    endfunction

    function void take_request(int walk, tlb_walk_request_t r, longint now);
      tlb_walk_job_t job;
      job.walk = walk;
      job.request = r;
      job.due = now + random.range(min_delay, max_delay);
      jobs.push_back(job);
      requests_seen++;
      if (requests_by_page.exists(page_name(r))) requests_by_page[page_name(r)]++;
      else requests_by_page[page_name(r)] = 1;
    endfunction

    function int requests_for(logic [51:0] addr, logic req_type);
      tlb_walk_request_t r = '0;
      r.addr = addr;
      r.req_type = req_type;
      return requests_by_page.exists(page_name(r)) ? requests_by_page[page_name(r)] : 0;
    endfunction

    function bit holds(int walk);
      foreach (jobs[k]) if (jobs[k].walk == walk) return 1;
      return 0;
    endfunction

    function void release_walk(int walk);
      release_order.push_back(walk);
    endfunction

    function void release_all();
      foreach (jobs[k]) release_order.push_back(jobs[k].walk);
    endfunction

    function bit idle();
      return jobs.size() == 0 && !presenting;
    endfunction

    function void fill_accepted();
      presenting = 0;
    endfunction

    // A fill for a walk ID that is not outstanding.
    function void present_spurious(int walk, logic [127:0] data);
      presenting = 1;
      fill_walk = walk;
      fill_status = FILL_ENTRY;
      fill_size = SIZE_4K;
      fill_data = data;
    endfunction

    function void present(tlb_walk_job_t job);
      tlb_translation_t t = pages.translate(job.request);
      logic [63:0] tag = entry_tag(job.request, t);
      logic [63:0] payload = entry_payload(t);
      presenting = 1;
      fill_walk = job.walk;
      fill_size = t.size;
      if (t.fault || random.chance(percent_fault)) begin
        fill_status = 2'(random.range(1, 3));
        fill_data = {tag, payload};
        return;
      end
      fill_status = FILL_ENTRY;
      if (bad_tag_parity.exists(job.walk)) begin
        tag[63] = !tag[63];
        bad_tag_parity.delete(job.walk);
      end else if (random.chance(percent_bad_parity)) begin
        if (random.chance(50)) tag[63] = !tag[63];
        else payload[63] = !payload[63];
      end
      fill_data = {tag, payload};
    endfunction

    function void step(longint now);
      int ready_jobs[$];
      req_ready = random.chance(percent_ready) && !request_hold;
      if (presenting) return;
      while (release_order.size() > 0) begin
        int walk = release_order.pop_front();
        foreach (jobs[k]) begin
          if (jobs[k].walk == walk) begin
            present(jobs[k]);
            jobs.delete(k);
            return;
          end
        end
      end
      if (hold) return;
      foreach (jobs[k]) if (jobs[k].due <= now) ready_jobs.push_back(k);
      if (ready_jobs.size() > 0) begin
        int pick = ready_jobs[random.below(ready_jobs.size())];
        present(jobs[pick]);
        jobs.delete(pick);
      end
    endfunction
  endclass

  // COMMAND DRIVER
  class tlb_command_driver;
    tlb_command_t queue[$];
    tlb_command_t current;
    bit           busy;
    bit           valid;
    logic [63:0]  data;
    int           beat;
    int           gap_left;
    bit           waiting_ack;
    int           cooldown;
    bit           presentation_due;    // first beat of an acknowledged command goes out now
    bit           dropped_due;         // first beat of beats that must be dropped goes out now

    function new();
      reset();
    endfunction

    function void reset();
      queue.delete();
      busy = 0;
      valid = 0;
      data = '0;
      beat = 0;
      gap_left = 0;
      waiting_ack = 0;
      cooldown = 0;
      presentation_due = 0;
      dropped_due = 0;
    endfunction

    function bit idle();
      return !busy && queue.size() == 0;
    endfunction

    function void beat_taken();
      if (beat == 0 && current.beats == 2) begin
        beat = 1;
        gap_left = current.gap > 0 ? current.gap + 1 : 0;
        valid = gap_left == 0;
        data = current.second;
        return;
      end
      valid = 0;
      if (current.acked) begin
        waiting_ack = 1;
      end else begin
        busy = 0;
        cooldown = 12;
      end
    endfunction

    function void acked();
      if (!waiting_ack) return;
      waiting_ack = 0;
      busy = 0;
    endfunction

    function void step(bit fill_taken_now);
      presentation_due = 0;
      dropped_due = 0;
      if (busy) begin
        if (!valid && !waiting_ack && gap_left > 0) begin
          gap_left--;
          valid = gap_left == 0;
        end
        return;
      end
      if (cooldown > 0) begin
        cooldown--;
        return;
      end
      if (queue.size() == 0) return;
      if (queue[0].after_fill && !fill_taken_now) return;
      current = queue.pop_front();
      busy = 1;
      beat = 0;
      valid = 1;
      data = current.first;
      presentation_due = current.acked;
      dropped_due = !current.acked;
    endfunction
  endclass

endpackage
