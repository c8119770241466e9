// Reference model of the translation cache contents, context and root-slot table.
package tlb_ref_model_pkg;
  import tlb_pkg::*;

  // TYPES
  typedef struct packed {
    logic [15:0] vpid;
    logic [11:0] pcid;
    logic        ept_en;
    logic [3:0]  slot;
    logic [39:0] eptp;
  } tlb_context_t;

  typedef struct {
    logic [63:0] tag;
    logic [63:0] payload;
    int          way;          // -1 when the way is not known
    bit          maybe;        // may have been evicted or cleared
    bit          bad;          // parity wrong, never matches
  } tlb_entry_t;

  // A fault's removal waits in the queue of fills, so that it keeps its order against them.
  typedef struct {
    int          id;
    bit          removal;      // a fault's removal, not a fill
    bit          in_large;
    int          set_index;
    logic [63:0] tag;
    logic [63:0] payload;
    longint      handshake;
    longint      completion;   // first completion, -1 until it says filled (or fault, for a removal)
    int          epoch;        // epoch at the handshake
    logic [15:0] way_en;       // way enables acknowledged at the handshake
    bit          plru_ambiguous;
    logic [51:0] addr;         // removal: the walk's address
    logic [15:0] vpid;         // removal: the walk's VPID
    bit          victim_open;  // fill one or two slots behind a removal of its set, victim not known
  } tlb_pending_fill_t;

  // An entry that a removal took out, which lookups granted before the removal reached it may still hit. It
  // is kept as a possible hit, since whether such a lookup saw a fill that installed it is not always known.
  typedef struct {
    bit          in_large;
    int          set_index;
    tlb_entry_t  entry;
    longint      issued;
    int          epoch;
  } tlb_removed_t;

  typedef struct {
    logic [3:0]  opcode;
    logic [15:0] vpid;
    logic [47:0] va;
    int          slot;         // swept root slot, -1 for none
    logic [15:0] way_en;
    bit          large_off;    // configuration bit 16
  } tlb_rule_t;

  typedef struct packed {
    logic [39:0] frame;
    logic [4:0]  perm;
    logic [2:0]  memtype;
    logic [1:0]  size;
  } tlb_result_t;

  localparam int VICTIM_UNKNOWN = -1;
  localparam int VICTIM_DROPPED = -2;
  localparam int VICTIM_FREE_WAY = -3;    // an invalid way takes it, which one is not known

  localparam int RELATION_BEFORE = 0;
  localparam int RELATION_AMBIGUOUS = 1;
  localparam int RELATION_AFTER = 2;

  // A fault issued in cycle X removes its entries for every lookup accepted from cycle X + 3. By grant, the
  // large-page array misses on them from cycle X + 2 and the banks from X + 4.
  localparam int REMOVAL_BOUND = 3;
  localparam int REMOVAL_LARGE_GRANT = 2;
  localparam int REMOVAL_BANK_GRANT = 4;
  localparam int REMOVED_KEPT = 48;       // cycles in which an answer of an earlier grant can still come

  localparam int CONFIG_LARGE_OFF = 16;   // configuration bit that turns the large-page array off

  // ENTRY FIELDS
  function automatic bit parity_ok(logic [63:0] word);
    return word[63] == ^word[62:0];
  endfunction

  function automatic bit linear_kind(logic [63:0] tag);
    return tag[60:59] == ENTRY_LINEAR || tag[60:59] == ENTRY_COMBINED;
  endfunction

  function automatic bit slot_kind(logic [63:0] tag);
    return tag[60:59] == ENTRY_COMBINED || tag[60:59] == ENTRY_GUEST_PHYSICAL;
  endfunction

  function automatic int set_index_of(logic [51:0] addr);
    return int'(addr[14:12]) * SETS + int'(addr[20:15]);
  endfunction

  function automatic string result_text(tlb_result_t r);
    return $sformatf("frame %h perm %h memtype %0d size %0d", r.frame, r.perm, r.memtype, r.size);
  endfunction

  // ONE SET OR THE LARGE-PAGE ARRAY
  class tlb_set_state;
    tlb_entry_t entries[$];
    bit         exact;
    bit         plru_known;
    bit [31:0]  plru;
    int         ways;

    function new(int ways);
      this.ways = ways;
      clear();
    endfunction

    function void clear();
      entries.delete();
      exact = 1;
      plru_known = 1;
      plru = '0;
    endfunction

    function void settle();
      if (!exact && entries.size() == 0) exact = 1;
    endfunction

    function bit [31:0] leaves_under(int node);
      bit [31:0] mask = '0;
      for (int w = 0; w < ways; w++) begin
        int leaf = ways + w;
        while (leaf > node) leaf = leaf >> 1;
        if (leaf == node) mask[w] = 1'b1;
      end
      return mask;
    endfunction

    function int plru_victim(bit [31:0] enabled);
      int node = 1;
      while (node < ways) begin
        int lower = 2 * node;
        int upper = 2 * node + 1;
        int next = plru[node] ? upper : lower;
        if ((leaves_under(next) & enabled) == 0) next = plru[node] ? lower : upper;
        node = next;
      end
      return node - ways;
    endfunction

    function void plru_touch(int way);
      int leaf = ways + way;
      while (leaf > 1) begin
        plru[leaf >> 1] = leaf[0] ? 1'b0 : 1'b1;
        leaf = leaf >> 1;
      end
    endfunction

    function void touch(int way);
      if (plru_known && way >= 0) plru_touch(way);
      else plru_known = 0;
    endfunction
  endclass

  // MODEL
  class tlb_ref_model;
    tlb_set_state      banks[BANKS * SETS];
    tlb_set_state      large_array;
    tlb_context_t      context_of_epoch[$];
    tlb_rule_t         unapplied[$];
    tlb_rule_t         applied[$];
    tlb_pending_fill_t pending[$];
    tlb_removed_t      removed[$];
    logic [15:0]       way_en;           // as applied to the contents
    logic [15:0]       way_en_acked;     // as acknowledged
    bit                large_off;        // large-page array off, as applied to the contents
    bit                large_off_acked;  // as acknowledged
    bit                slot_used[ROOT_SLOTS];
    logic [39:0]       slot_eptp[ROOT_SLOTS];
    longint            slot_stamp[ROOT_SLOTS];
    longint            stamp;
    int                next_fill_id;
    int                epoch_base;       // epoch of the last reset
    longint            checks;
    longint            loose_checks;     // lookups that met a fill of open timing
    string             detail;

    function new();
      foreach (banks[i]) banks[i] = new(WAYS);
      checks = 0;
      loose_checks = 0;
      large_array = new(LARGE_ENTRIES);
      context_of_epoch.delete();
      reset();
    endfunction

    function logic [15:0] all_ways();
      return 16'((32'd1 << WAYS) - 1);
    endfunction

    function tlb_context_t host_context();
      tlb_context_t c = '0;
      return c;
    endfunction

    // Reset starts a new epoch with the host context.
    function void reset();
      foreach (banks[i]) banks[i].clear();
      large_array.clear();
      unapplied.delete();
      applied.delete();
      pending.delete();
      removed.delete();
      way_en = all_ways();
      way_en_acked = all_ways();
      large_off = 0;
      large_off_acked = 0;
      foreach (slot_used[i]) begin
        slot_used[i] = 0;
        slot_eptp[i] = '0;
        slot_stamp[i] = 0;
      end
      stamp = 0;
      next_fill_id = 0;
      context_of_epoch.push_back(host_context());
      epoch_base = epoch();
    endfunction

    function int epoch();
      return context_of_epoch.size() - 1;
    endfunction

    function tlb_context_t current_context();
      return context_of_epoch[context_of_epoch.size() - 1];
    endfunction

    function int commands_applied();
      return applied.size();
    endfunction

    // MATCHING
    function bit entry_matches(tlb_entry_t e, bit is_large, logic [51:0] addr, logic req_type, tlb_context_t c);
      logic [63:0] tag = e.tag;
      bit one_gig = is_large && e.payload[49:48] == SIZE_1G;
      if (e.bad) return 0;
      if (req_type == REQ_LINEAR) begin
        if (c.ept_en) begin
          if (tag[60:59] != ENTRY_COMBINED) return 0;
          if (tag[58:55] != c.slot) return 0;
        end else if (tag[60:59] != ENTRY_LINEAR) begin
          return 0;
        end
        if (tag[42:27] != c.vpid) return 0;
        if (!tag[61] && tag[54:43] != c.pcid) return 0;
        if (one_gig) return tag[26:9] == addr[47:30];
        return tag[26:0] == addr[47:21];
      end
      if (!c.ept_en) return 0;
      if (tag[60:59] != ENTRY_GUEST_PHYSICAL) return 0;
      if (tag[58:55] != c.slot) return 0;
      if (one_gig) return tag[30:9] == addr[51:30];
      return tag[30:0] == addr[51:21];
    endfunction

    function tlb_result_t result_of(tlb_entry_t e, bit is_large, logic [51:0] addr);
      tlb_result_t r;
      r.frame = e.payload[39:0];
      r.perm = e.payload[44:40];
      r.memtype = e.payload[47:45];
      r.size = SIZE_4K;
      if (is_large) begin
        r.size = e.payload[49:48];
        if (r.size == SIZE_1G) r.frame = {e.payload[39:18], addr[29:12]};
        else r.frame = {e.payload[39:9], addr[20:12]};
      end
      return r;
    endfunction

    // CLEAR RULES
    function bit rule_clears(tlb_rule_t rule, logic [63:0] tag, bit is_large, int set_index);
      bit linear = linear_kind(tag);
      bit slotted = slot_kind(tag);
      case (rule.opcode)
        CMD_INVVPID_ADDRESS: begin
          if (!linear || tag[42:27] != rule.vpid) return 0;
          if (is_large) return tag[26:9] == rule.va[47:30];
          if (tag[26:0] == rule.va[47:21] && set_index == set_index_of({4'b0, rule.va})) return 1;
          return tag[62] && tag[26:9] == rule.va[47:30];
        end
        CMD_INVVPID_CONTEXT: return linear && tag[42:27] == rule.vpid;
        CMD_INVVPID_ALL:     return linear && tag[42:27] != 16'd0;
        CMD_INVVPID_LOCAL:   return linear && tag[42:27] == rule.vpid && !tag[61];
        CMD_INVEPT_CONTEXT:  return rule.slot >= 0 && slotted && int'(tag[58:55]) == rule.slot;
        CMD_INVEPT_ALL:      return slotted;
        CMD_VM_ENTRY:        return rule.slot >= 0 && slotted && int'(tag[58:55]) == rule.slot;
        CMD_CONFIG:          return is_large && rule.large_off;
        default:             return 0;
      endcase
    endfunction

    function bit rule_sweeps(tlb_rule_t rule);
      case (rule.opcode)
        CMD_INVVPID_ADDRESS, CMD_INVVPID_CONTEXT, CMD_INVVPID_ALL, CMD_INVVPID_LOCAL, CMD_INVEPT_ALL: return 1;
        CMD_INVEPT_CONTEXT, CMD_VM_ENTRY: return rule.slot >= 0;
        default: return 0;
      endcase
    endfunction

    // FAULT REMOVAL
    // Every linear and combined entry of the walk's VPID at the walk's set in every bank, and every linear
    // and combined entry of the large-page array, whatever their VPID, PCID or slot.
    function bit removal_clears(tlb_pending_fill_t r, logic [63:0] tag, bit is_large, int set_index);
      if (!linear_kind(tag)) return 0;
      if (is_large) return 1;
      return set_index % SETS == r.set_index % SETS && tag[42:27] == r.vpid;
    endfunction

    // The removal reads the set in every bank, so it also clears the entries there with bad parity.
    function void remove_now(tlb_pending_fill_t r, bit is_large, int set_index);
      tlb_set_state s = structure(is_large, set_index);
      for (int k = s.entries.size() - 1; k >= 0; k--) begin
        tlb_removed_t gone;
        if (s.entries[k].bad && !is_large) begin
          s.entries.delete(k);
          continue;
        end
        if (!removal_clears(r, s.entries[k].tag, is_large, set_index)) continue;
        gone.in_large = is_large;
        gone.set_index = set_index;
        gone.entry = s.entries[k];
        gone.entry.maybe = 1;
        gone.issued = r.handshake + 1;
        gone.epoch = r.epoch;
        if (!s.entries[k].bad) removed.push_back(gone);
        s.entries.delete(k);
      end
      s.settle();
    endfunction

    // The grant is seven cycles ahead of the aligned response.
    function int removal_relation(longint issued, int removal_epoch, bit is_large, longint responded, int lookup_epoch);
      longint granted = responded - 7;
      if (removal_epoch > lookup_epoch) return RELATION_BEFORE;
      if (granted >= issued + (is_large ? REMOVAL_LARGE_GRANT : REMOVAL_BANK_GRANT)) return RELATION_AFTER;
      return RELATION_BEFORE;
    endfunction

    // 0 cleared, 1 kept, 2 maybe cleared (a way-enable change)
    function int survives(tlb_pending_fill_t p);
      int verdict = 1;
      for (int k = p.epoch - epoch_base; k < applied.size(); k++) begin
        if (rule_clears(applied[k], p.tag, p.in_large, p.set_index)) return 0;
        if (applied[k].opcode == CMD_CONFIG && applied[k].way_en != all_ways()) verdict = 2;
      end
      return verdict;
    endfunction

    // ROOT SLOTS AND CONTEXT
    function int slot_of(logic [39:0] eptp);
      for (int s = 0; s < ROOT_SLOTS; s++) if (slot_used[s] && slot_eptp[s] == eptp) return s;
      return -1;
    endfunction

    // Called at the acknowledge: context and root slots change here, the contents later.
    function bit command_acked(logic [63:0] first, logic [63:0] second);
      tlb_context_t c = current_context();
      tlb_rule_t rule;
      bit recycled = 0;
      rule.opcode = first[63:60];
      rule.vpid = first[55:40];
      rule.va = {first[35:0], 12'b0};
      rule.slot = -1;
      rule.way_en = way_en_acked;
      rule.large_off = 0;
      case (rule.opcode)
        CMD_INVEPT_CONTEXT: rule.slot = slot_of(first[39:0]);
        CMD_VM_ENTRY: begin
          c.vpid = first[55:40];
          c.pcid = first[27:16];
          c.ept_en = first[0];
          if (c.ept_en) begin
            int s = slot_of(second[39:0]);
            if (s < 0) begin
              for (int k = ROOT_SLOTS - 1; k >= 0; k--) if (!slot_used[k]) s = k;
            end
            if (s < 0) begin
              s = 0;
              for (int k = 1; k < ROOT_SLOTS; k++) if (slot_stamp[k] < slot_stamp[s]) s = k;
              rule.slot = s;
              recycled = 1;
            end
            slot_used[s] = 1;
            slot_eptp[s] = second[39:0];
            stamp++;
            slot_stamp[s] = stamp;
            c.slot = 4'(s);
            c.eptp = second[39:0];
          end
        end
        CMD_VM_EXIT: begin
          c.vpid = '0;
          c.ept_en = 0;
          c.pcid = first[27:16];
        end
        CMD_PCID_SWITCH: c.pcid = first[27:16];
        CMD_CONFIG: begin
          way_en_acked = first[15:0] & all_ways();
          large_off_acked = first[CONFIG_LARGE_OFF];
          rule.way_en = way_en_acked;
          rule.large_off = large_off_acked;
        end
        default: ;
      endcase
      context_of_epoch.push_back(c);
      unapplied.push_back(rule);
      return recycled;
    endfunction

    function bit has_unapplied();
      return unapplied.size() > 0;
    endfunction

    // Contents change once every lookup ordered ahead of the command has been checked.
    function void apply_next_command();
      tlb_rule_t rule = unapplied.pop_front();
      bit sweeps = rule_sweeps(rule);
      foreach (banks[i]) clear_by_rule(banks[i], rule, 0, i, sweeps);
      clear_by_rule(large_array, rule, 1, 0, sweeps);
      if (rule.opcode == CMD_CONFIG) begin
        way_en = rule.way_en;
        foreach (banks[i]) begin
          tlb_set_state s = banks[i];
          for (int k = s.entries.size() - 1; k >= 0; k--) begin
            int w = s.entries[k].way;
            if (w >= 0 && !way_en[w]) s.entries.delete(k);
            else if (w < 0 && way_en != all_ways()) s.entries[k].maybe = 1;
          end
          s.settle();
        end
        // The specification leaves open whether way enables reach the large-page array.
        if (way_en != all_ways()) begin
          foreach (large_array.entries[k]) large_array.entries[k].maybe = 1;
          large_array.exact = 0;
          large_array.settle();
        end

        // Turned off, or on again, the array is as at reset. Every lookup that could still see its
        // earlier fills or removed entries has been checked by now.
        if (rule.large_off || large_off) begin
          large_array.clear();
          for (int k = pending.size() - 1; k >= 0; k--) if (pending[k].in_large && !pending[k].removal) pending.delete(k);
          for (int k = removed.size() - 1; k >= 0; k--) if (removed[k].in_large) removed.delete(k);
        end
        large_off = rule.large_off;
      end
      applied.push_back(rule);
    endfunction

    function void clear_by_rule(tlb_set_state s, tlb_rule_t rule, bit is_large, int set_index, bit sweeps);
      for (int k = s.entries.size() - 1; k >= 0; k--) begin
        if (rule_clears(rule, s.entries[k].tag, is_large, set_index)) s.entries.delete(k);
        else if (sweeps && s.entries[k].bad) s.entries.delete(k);
      end
      s.settle();
    endfunction

    // REPLACEMENT
    function int predict_victim(tlb_set_state s, logic [63:0] tag, bit is_large, bit plru_ambiguous);
      bit [31:0] enabled;
      bit [31:0] valid_good = '0;
      bit [31:0] valid_bad = '0;
      int n_enabled = 0;
      int first_free;
      int first_free_bad;
      bit plru_ok = s.plru_known && !plru_ambiguous;
      if (is_large) begin
        if (way_en != all_ways()) return VICTIM_UNKNOWN;
        enabled = 32'hFFFF;
      end else begin
        enabled = 32'(way_en);
        if (enabled == 0) return VICTIM_DROPPED;
      end
      for (int w = 0; w < s.ways; w++) if (enabled[w]) n_enabled++;

      // duplicate
      foreach (s.entries[k]) begin
        if (s.entries[k].tag[62:0] == tag[62:0]) begin
          if (s.entries[k].bad || s.entries[k].maybe || s.entries[k].way < 0) return VICTIM_UNKNOWN;
          if (enabled[s.entries[k].way]) return s.entries[k].way;
        end
      end

      if (!s.exact) return s.entries.size() < n_enabled ? VICTIM_FREE_WAY : VICTIM_UNKNOWN;

      // invalid way, then the tree
      foreach (s.entries[k]) begin
        if (s.entries[k].bad) valid_bad[s.entries[k].way] = 1'b1;
        else valid_good[s.entries[k].way] = 1'b1;
      end
      first_free = lowest(enabled & ~valid_good & ~valid_bad);
      first_free_bad = lowest(enabled & ~valid_good);
      if (first_free < 0 && !plru_ok) return VICTIM_UNKNOWN;
      if (first_free < 0) first_free = s.plru_victim(enabled);
      if (first_free_bad < 0) first_free_bad = plru_ok ? s.plru_victim(enabled) : VICTIM_UNKNOWN;
      return first_free == first_free_bad ? first_free : VICTIM_UNKNOWN;
    endfunction

    function int lowest(bit [31:0] mask);
      for (int w = 0; w < 32; w++) if (mask[w]) return w;
      return -1;
    endfunction

    // Writes a fill into the committed state.
    function void install(tlb_set_state s, logic [63:0] tag, logic [63:0] payload, bit is_large, bit plru_ambiguous);
      int victim = predict_victim(s, tag, is_large, plru_ambiguous);
      tlb_entry_t e;
      if (victim == VICTIM_DROPPED) return;
      e.tag = tag;
      e.payload = payload;
      e.way = victim >= 0 ? victim : -1;
      e.maybe = 0;
      e.bad = !parity_ok(tag) || !parity_ok(payload);
      for (int k = s.entries.size() - 1; k >= 0; k--) begin
        if (s.entries[k].bad) s.entries.delete(k);
        else if (victim >= 0 && s.entries[k].way == victim) s.entries.delete(k);
        else if (victim < 0 && s.entries[k].tag[62:0] == tag[62:0]) s.entries.delete(k);
        else if (victim == VICTIM_UNKNOWN) s.entries[k].maybe = 1;
      end
      s.entries.push_back(e);
      if (victim >= 0) begin
        if (plru_ambiguous) s.plru_known = 0;
        else s.touch(victim);
      end else begin
        s.exact = 0;
        s.plru_known = 0;
      end
    endfunction

    // A fill taken before a command but written into the model after it, or one whose victim is not known.
    function void install_late(tlb_set_state s, tlb_pending_fill_t p);
      int verdict = survives(p);
      tlb_entry_t e;
      foreach (s.entries[k]) s.entries[k].maybe = 1;
      s.exact = 0;
      s.plru_known = 0;
      if (verdict == 0) return;
      if (!p.in_large && p.way_en == 0) return;
      e.tag = p.tag;
      e.payload = p.payload;
      e.way = -1;
      e.maybe = verdict == 2;
      e.bad = !parity_ok(p.tag) || !parity_ok(p.payload);
      s.entries.push_back(e);
    endfunction

    // PENDING FILLS
    function int fill_taken(bit is_large, int set_index, logic [63:0] tag, logic [63:0] payload, bit physical_without_ept,
                            longint now);
      tlb_pending_fill_t p;
      p.id = next_fill_id++;

      // with the large-page array off a large fill completes as filled and leaves no trace
      if (is_large && large_off_acked) return p.id;

      // A guest-physical walk made with EPT off has no root to tag its entry with, so its fill is installed
      // neither in a bank nor in the large-page array, whatever slot the walker put in the tag.
      if (physical_without_ept) return p.id;
      p.in_large = is_large;
      p.set_index = set_index;
      p.tag = tag;
      p.payload = payload;
      p.handshake = now;
      p.completion = -1;
      p.epoch = epoch();
      p.way_en = way_en_acked;
      p.plru_ambiguous = 0;
      p.removal = 0;
      p.addr = '0;
      p.vpid = '0;
      p.victim_open = 0;

      // a 4 KB fill taken within three cycles of a fault is issued one or two slots behind its removal
      foreach (pending[k])
        if (pending[k].removal && now <= pending[k].handshake + 3 && !is_large && same_structure(pending[k], 0, set_index))
          p.victim_open = 1;
      pending.push_back(p);
      return p.id;
    endfunction

    // A fault of a linear walk, taken in cycle now and so issued in cycle now + 1. It waits for its
    // completion, which says whether the walk was stale.
    function int fault_taken(logic [51:0] addr, logic [15:0] vpid, longint now);
      tlb_pending_fill_t p;
      p.id = next_fill_id++;
      p.removal = 1;
      p.in_large = 0;
      p.set_index = set_index_of(addr);
      p.tag = '0;
      p.payload = '0;
      p.handshake = now;
      p.completion = -1;
      p.epoch = epoch();
      p.way_en = way_en_acked;
      p.plru_ambiguous = 0;
      p.addr = addr;
      p.vpid = vpid;
      p.victim_open = 0;
      pending.push_back(p);
      return p.id;
    endfunction

    function void fill_completed(int id, bit installed, longint now);
      for (int k = 0; k < pending.size(); k++) begin
        if (pending[k].id == id) begin
          if (installed) pending[k].completion = now;
          else pending.delete(k);
          return;
        end
      end
    endfunction

    function tlb_set_state structure(bit is_large, int set_index);
      return is_large ? large_array : banks[set_index];
    endfunction

    // A removal acts on its set in every bank and on the large-page array.
    function bit same_structure(tlb_pending_fill_t p, bit is_large, int set_index);
      if (p.removal) return is_large || p.set_index % SETS == set_index % SETS;
      return p.in_large == is_large && (is_large || p.set_index == set_index);
    endfunction

    function bit blocked_by(tlb_pending_fill_t earlier, tlb_pending_fill_t p);
      if (p.removal && earlier.removal) return 1;
      if (p.removal) return same_structure(p, earlier.in_large, earlier.set_index);
      return same_structure(earlier, p.in_large, p.set_index);
    endfunction

    // Commits fills that every later lookup sees, keeping the order of fills to one structure.
    function void commit_due(longint now);
      int k = 0;
      for (int j = removed.size() - 1; j >= 0; j--)
        if (now > removed[j].issued + REMOVAL_BOUND + REMOVED_KEPT) removed.delete(j);
      while (k < pending.size()) begin
        tlb_pending_fill_t p = pending[k];
        int ahead = p.epoch - epoch_base;
        bit blocked = 0;
        for (int j = 0; j < k; j++) if (blocked_by(pending[j], p)) blocked = 1;

        // a removal is committed once its completion says fault, behind the fills taken before it
        if (p.removal) begin
          if (!blocked && p.completion >= 0 && applied.size() >= ahead) begin
            for (int b = 0; b < BANKS; b++) remove_now(p, 0, b * SETS + p.set_index % SETS);
            remove_now(p, 1, 0);
            pending.delete(k);
          end else begin
            k++;
          end
          continue;
        end
        if (!blocked && p.completion >= 0 && now >= p.completion + 10 && applied.size() >= ahead) begin
          if (applied.size() > ahead || p.victim_open) install_late(structure(p.in_large, p.set_index), p);
          else install(structure(p.in_large, p.set_index), p.tag, p.payload, p.in_large, p.plru_ambiguous);
          structure(p.in_large, p.set_index).settle();
          pending.delete(k);
        end else begin
          k++;
        end
      end
    endfunction

    function int relation(tlb_pending_fill_t p, longint accepted, longint responded, int lookup_epoch, bit is_large);
      if (p.removal) return removal_relation(p.handshake + 1, p.epoch, is_large, responded, lookup_epoch);
      if (p.epoch > lookup_epoch || responded <= p.handshake + 3) return RELATION_BEFORE;
      if (p.completion >= 0 && (accepted >= p.completion + 1 || responded >= p.completion + 10)) return RELATION_AFTER;
      return RELATION_AMBIGUOUS;
    endfunction

    // LOOKUP CHECK
    function void candidates(bit is_large, int set_index, logic [51:0] addr, logic req_type, int lookup_epoch,
                             longint accepted, longint responded,
                             output tlb_entry_t definite[$], output tlb_entry_t possible[$], output bit ambiguous);
      tlb_set_state s = structure(is_large, set_index);
      tlb_context_t c = context_of_epoch[lookup_epoch];
      tlb_entry_t work[$];
      int seen = 0;
      bit pending_match = 0;
      work = s.entries;
      ambiguous = 0;
      definite.delete();
      possible.delete();
      foreach (pending[i]) begin
        tlb_pending_fill_t p = pending[i];
        int rel;
        int victim;
        int verdict;
        tlb_entry_t e;
        if (!same_structure(p, is_large, set_index)) continue;
        rel = relation(p, accepted, responded, lookup_epoch, is_large);
        if (rel == RELATION_BEFORE) continue;

        // a removal takes out what it covers
        if (p.removal) begin
          bit covered = 0;
          for (int k = work.size() - 1; k >= 0; k--) begin
            if (work[k].bad || !removal_clears(p, work[k].tag, is_large, set_index)) continue;
            covered = 1;
            work.delete(k);
          end
          if (covered) begin
            ambiguous = 1;
            seen++;
          end
          continue;
        end

        // A 4 KB fill taken with no way enabled installs nothing, as install_late() has it, even when a
        // command since then leaves its victim unknown.
        if (!p.in_large && p.way_en == 0) continue;
        ambiguous = 1;
        victim = predict_victim(s, p.tag, is_large, p.plru_ambiguous);
        if (p.epoch - epoch_base != applied.size() || seen > 0 || p.victim_open) victim = VICTIM_UNKNOWN;
        seen++;
        verdict = survives(p);
        for (int k = work.size() - 1; k >= 0; k--) begin
          bit hit_by_fill = 0;
          if (victim >= 0) hit_by_fill = work[k].way == victim;
          else if (victim == VICTIM_FREE_WAY || victim == VICTIM_UNKNOWN) hit_by_fill = work[k].tag[62:0] == p.tag[62:0];
          if (hit_by_fill) begin
            if (rel == RELATION_AFTER) work.delete(k);
            else work[k].maybe = 1;
          end else if (victim == VICTIM_UNKNOWN) begin
            work[k].maybe = 1;
          end
        end
        if (victim == VICTIM_DROPPED || verdict == 0) continue;
        e.tag = p.tag;
        e.payload = p.payload;
        e.way = -1;
        e.maybe = rel != RELATION_AFTER || verdict == 2;
        e.bad = !parity_ok(p.tag) || !parity_ok(p.payload);
        if (entry_matches(e, is_large, addr, req_type, c)) pending_match = 1;
        work.push_back(e);
      end
      foreach (removed[k]) begin
        if (removed[k].in_large != is_large || (!is_large && removed[k].set_index != set_index)) continue;
        if (removal_relation(removed[k].issued, removed[k].epoch, is_large, responded, lookup_epoch) != RELATION_BEFORE)
          continue;
        ambiguous = 1;
        work.push_back(removed[k].entry);
      end
      foreach (work[k]) begin
        if (!entry_matches(work[k], is_large, addr, req_type, c)) continue;
        if (work[k].maybe) possible.push_back(work[k]);
        else definite.push_back(work[k]);
      end

      // pending fills that neither match nor evict a matching entry leave the outcome as it was
      if (ambiguous && !pending_match) begin
        int committed_definite = 0;
        int committed_possible = 0;
        foreach (s.entries[k]) begin
          if (!entry_matches(s.entries[k], is_large, addr, req_type, c)) continue;
          if (s.entries[k].maybe) committed_possible++;
          else committed_definite++;
        end
        ambiguous = committed_definite != definite.size() || committed_possible != possible.size();
      end
    endfunction

    function void outcomes(bit is_large, logic [51:0] addr, tlb_entry_t definite[$], tlb_entry_t possible[$],
                           output tlb_result_t hits[$], output bit may_miss);
      hits.delete();
      if (definite.size() >= 2) begin
        may_miss = 1;
      end else if (definite.size() == 1) begin
        hits.push_back(result_of(definite[0], is_large, addr));
        may_miss = possible.size() > 0;
      end else begin
        may_miss = 1;
        foreach (possible[k]) hits.push_back(result_of(possible[k], is_large, addr));
      end
    endfunction

    function bit result_in(tlb_result_t r, tlb_result_t list[$]);
      foreach (list[k]) if (list[k] == r) return 1;
      return 0;
    endfunction

    // Checks one response and learns from it. Returns 0 and sets detail when the response is not allowed.
    function bit check_lookup(logic [51:0] addr, logic req_type, int lookup_epoch, longint accepted, longint responded,
                              bit hit, tlb_result_t observed);
      tlb_context_t c = context_of_epoch[lookup_epoch];
      int set_index = set_index_of(addr);
      tlb_entry_t bank_definite[$], bank_possible[$], large_definite[$], large_possible[$];
      bit bank_ambiguous, large_ambiguous;
      tlb_result_t bank_hits[$], large_hits[$];
      bit bank_may_miss, large_may_miss;
      bit from_large, from_bank;
      bit allowed;

      candidates(0, set_index, addr, req_type, lookup_epoch, accepted, responded, bank_definite, bank_possible, bank_ambiguous);
      candidates(1, 0, addr, req_type, lookup_epoch, accepted, responded, large_definite, large_possible, large_ambiguous);
      checks++;
      if (bank_ambiguous || large_ambiguous || bank_possible.size() > 0 || large_possible.size() > 0) loose_checks++;
      outcomes(0, addr, bank_definite, bank_possible, bank_hits, bank_may_miss);
      outcomes(1, addr, large_definite, large_possible, large_hits, large_may_miss);

      from_large = hit && result_in(observed, large_hits);
      from_bank = hit && large_may_miss && result_in(observed, bank_hits);
      if (hit) allowed = from_large || from_bank;
      else allowed = large_may_miss && bank_may_miss;

      if (!allowed) begin
        string options = "";
        if (large_may_miss && bank_may_miss) options = " miss;";
        foreach (large_hits[k]) options = {options, " large ", result_text(large_hits[k]), ";"};
        if (large_may_miss) foreach (bank_hits[k]) options = {options, " bank ", result_text(bank_hits[k]), ";"};
        detail = $sformatf("%s, expected%s", hit ? {"hit ", result_text(observed)} : "miss", options);
        return 0;
      end

      learn(large_array, 1, 0, addr, req_type, c, lookup_epoch, large_definite, large_possible, large_ambiguous,
            hit && from_large && !from_bank, !hit || !from_large, observed, accepted, responded);
      learn(banks[set_index], 0, set_index, addr, req_type, c, lookup_epoch, bank_definite, bank_possible, bank_ambiguous,
            hit && from_bank && !from_large, !hit, observed, accepted, responded);
      return 1;
    endfunction

    function void learn(tlb_set_state s, bit is_large, int set_index, logic [51:0] addr, logic req_type, tlb_context_t c,
                        int lookup_epoch, tlb_entry_t definite[$], tlb_entry_t possible[$], bit ambiguous,
                        bit hit_here, bit missed_here, tlb_result_t observed, longint accepted, longint responded);
      int hit_count = 0;
      int hit_index = -1;

      // a hit moves the tree in an order against pending fills that is not known
      if (!missed_here) begin
        foreach (pending[i]) begin
          if (same_structure(pending[i], is_large, set_index) &&
              relation(pending[i], accepted, responded, lookup_epoch, is_large) != RELATION_BEFORE)
            pending[i].plru_ambiguous = 1;
        end
      end
      if (ambiguous) begin
        if (missed_here) begin
          foreach (s.entries[k]) if (entry_matches(s.entries[k], is_large, addr, req_type, c)) s.entries[k].maybe = 1;
        end else begin
          s.plru_known = 0;
        end
        return;
      end

      // the lookup read the set, so bad entries are gone
      for (int k = s.entries.size() - 1; k >= 0; k--) if (s.entries[k].bad) s.entries.delete(k);

      if (missed_here || definite.size() >= 2) begin
        for (int k = s.entries.size() - 1; k >= 0; k--)
          if (entry_matches(s.entries[k], is_large, addr, req_type, c)) s.entries.delete(k);
      end else if (hit_here) begin
        foreach (s.entries[k]) begin
          if (entry_matches(s.entries[k], is_large, addr, req_type, c) &&
              result_of(s.entries[k], is_large, addr) == observed) begin
            hit_count++;
            hit_index = k;
          end
        end
        if (hit_count == 1) begin
          int way = s.entries[hit_index].way;
          s.entries[hit_index].maybe = 0;
          for (int k = s.entries.size() - 1; k >= 0; k--)
            if (k != hit_index && entry_matches(s.entries[k], is_large, addr, req_type, c)) s.entries.delete(k);
          s.touch(way);
        end else begin
          s.plru_known = 0;
        end
      end else if (definite.size() == 1 && possible.size() == 0) begin
        s.touch(definite[0].way);
      end else if (definite.size() + possible.size() > 0) begin
        s.plru_known = 0;
      end
      s.settle();
    endfunction

    // True when no entry of the structure can match, used by directed checks.
    function int entries_in(bit is_large, int set_index);
      return structure(is_large, set_index).entries.size();
    endfunction
  endclass

endpackage
