// Command sequencer: decode, drain, sweeps, configuration and acknowledge, one command at a time.
module tlb_inval_seq
  import tlb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,            // reset pin, taken by cmd_ready and cmd_ack
  input  logic        reset_n,

  // COMMAND
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,
  output logic        cmd_ack,

  // ORDERING
  output logic        hold_next,        // lookups and fills are held in the next cycle
  output logic        mark_stale,       // every allocated walk goes stale
  output logic        busy,             // walks allocated now are stale
  input  logic        lookups_empty,
  input  logic        fills_quiet,
  input  logic        pipe_empty,

  // ROOT TABLE
  output logic [39:0] root_eptp,
  input  logic        root_hit,
  input  logic [3:0]  root_hit_slot,
  input  logic        root_free,
  input  logic [3:0]  root_free_slot,
  input  logic [3:0]  root_oldest_slot,
  output logic        root_write,
  output logic        root_touch,
  output logic [3:0]  root_slot,

  // OPERATIONS
  output logic        sweep_valid,
  output logic [5:0]  sweep_set,
  output logic [63:0] sweep_key,
  output logic [2:0]  sweep_rule,
  output logic [7:0]  sweep_exact,      // bank that holds the address, at its set
  output logic        clear_valid,
  output logic        config_valid,
  output logic [15:0] config_way_en,
  output logic        config_large_off,

  // CONTEXT
  input  logic [15:0] ctx_vpid,
  input  logic        ctx_ept_en,
  input  logic [3:0]  ctx_slot,
  input  logic [39:0] ctx_eptp,
  output logic        context_load,
  output logic [15:0] context_vpid,
  output logic [11:0] context_pcid,
  output logic        context_ept_en,
  output logic [3:0]  context_slot,
  output logic [39:0] context_eptp
);

  typedef enum logic [2:0] {
    IDLE,
    SECOND,
    LOOKUP,
    DRAIN,
    SWEEP,
    FINISH,
    ACK
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        accept;
  logic [1:0]  beat;
  logic [3:0]  word_opcode;
  logic [15:0] word_vpid;
  logic [35:0] word_low;             // VA[47:12], PCID, way enables or EPT enable
  logic        unused_reserved;
  logic        two_beat;
  logic [3:0]  opcode;
  logic        vm_entry;
  logic        ept_on;
  logic        plan_sweep;
  logic [2:0]  plan_rule;
  logic        plan_write;
  logic [3:0]  plan_slot;
  logic        do_sweep;
  logic        do_config;
  logic        do_write;
  logic [3:0]  slot_choice;
  logic [5:0]  set_count;
  logic [1:0]  finish_count;
  logic        drained;
  logic        finishing;            // last cycle of FINISH, the acknowledge follows

  assign accept = cmd_valid & cmd_ready;
  assign beat = cmd_data[CMD_BEAT_LSB +: 2];
  assign opcode = word_opcode;
  assign vm_entry = (opcode == CMD_VM_ENTRY) & two_beat;
  assign ept_on = word_low[0];
  assign unused_reserved = ^cmd_data[57:56];
  assign drained = lookups_empty & fills_quiet;

  // NEXT STATE
  // The acknowledge updates read the end of FINISH directly rather than the next state, whose select
  // also carries the command handshake and would put cmd_valid ahead of the EPT-root clock gates.
  assign finishing = (state == FINISH) & (finish_count == 2'd0) & pipe_empty;

  always_comb begin
    state_next = state;
    unique case (state)
      IDLE: begin
        if (accept & (beat != BEAT_SECOND)) begin
          state_next = (beat == BEAT_FIRST) ? SECOND : LOOKUP;
        end
      end
      SECOND: begin
        if (accept) begin
          state_next = (beat == BEAT_FIRST) ? SECOND : LOOKUP;
        end
      end
      LOOKUP: begin
        state_next = DRAIN;
      end
      DRAIN: begin
        if (drained) begin
          state_next = do_sweep ? SWEEP : FINISH;
        end
      end
      SWEEP: begin
        if (set_count == 6'd63) begin
          state_next = FINISH;
        end
      end
      FINISH: begin
        if (finishing) begin
          state_next = ACK;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // A beat waiting in the acknowledge cycle may count as presented there, so the hold is kept for it.
  assign hold_next = accept | (state_next != IDLE) | ((state == ACK) & cmd_valid);
  assign mark_stale = accept & !((state == IDLE) & (beat == BEAT_SECOND));
  assign busy = state != IDLE;

  // HANDSHAKE FLOPS
  always_ff @(posedge clk) begin
    cmd_ready <= rst_n & reset_n & ((state_next == IDLE) | (state_next == SECOND));
    cmd_ack <= rst_n & reset_n & finishing;
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      set_count <= 6'd0;
      finish_count <= 2'd0;
    end else begin
      state <= state_next;
      if (sweep_valid) begin
        set_count <= set_count + 6'd1;
      end
      if (state_next == FINISH & state != FINISH) begin
        finish_count <= 2'd3;
      end else if (finish_count != 2'd0) begin
        finish_count <= finish_count - 2'd1;
      end
    end
  end

  // COMMAND WORDS
  // A first beat followed by anything but a second beat is replaced by the new beat.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_opcode <= 4'd0;
      word_vpid <= 16'd0;
      word_low <= 36'd0;
      root_eptp <= 40'd0;
      two_beat <= 1'b0;
    end else if (accept & ((state == SECOND) | (beat != BEAT_SECOND))) begin
      if (beat == BEAT_SECOND) begin
        root_eptp <= cmd_data[39:0];
        two_beat <= 1'b1;
      end else begin
        word_opcode <= cmd_data[CMD_OPCODE_LSB +: 4];
        word_vpid <= cmd_data[CMD_VPID_LSB +: 16];
        word_low <= cmd_data[35:0];
        root_eptp <= cmd_data[39:0];
        two_beat <= 1'b0;
      end
    end
  end

  // PLAN
  always_comb begin
    plan_sweep = 1'b0;
    plan_rule = SWEEP_VPID;
    plan_write = 1'b0;
    plan_slot = root_hit_slot;
    unique case (opcode)
      CMD_INVVPID_ADDRESS: begin
        plan_sweep = 1'b1;
        plan_rule = SWEEP_ADDRESS;
      end
      CMD_INVVPID_CONTEXT: begin
        plan_sweep = 1'b1;
        plan_rule = SWEEP_VPID;
      end
      CMD_INVVPID_ALL: begin
        plan_sweep = 1'b1;
        plan_rule = SWEEP_ALL_GUESTS;
      end
      CMD_INVVPID_LOCAL: begin
        plan_sweep = 1'b1;
        plan_rule = SWEEP_VPID_LOCAL;
      end
      CMD_INVEPT_CONTEXT: begin
        plan_sweep = root_hit;
        plan_rule = SWEEP_SLOT;
      end
      CMD_INVEPT_ALL: begin
        plan_sweep = 1'b1;
        plan_rule = SWEEP_ALL_SLOTS;
      end
      CMD_VM_ENTRY: begin
        if (!root_hit) begin
          plan_write = vm_entry & ept_on;
          plan_slot = root_free ? root_free_slot : root_oldest_slot;
          plan_sweep = vm_entry & ept_on & !root_free;
          plan_rule = SWEEP_SLOT;
        end
      end
      default: begin
        plan_sweep = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      do_sweep <= 1'b0;
      do_config <= 1'b0;
      do_write <= 1'b0;
      sweep_rule <= SWEEP_VPID;
      slot_choice <= 4'd0;
    end else if (state == LOOKUP) begin
      do_sweep <= plan_sweep;
      do_config <= opcode == CMD_CONFIG;
      do_write <= plan_write;
      sweep_rule <= plan_rule;
      slot_choice <= plan_slot;
    end
  end

  // OPERATIONS
  // The first sweep leaves in the cycle the drain completes; the large-page array is cleared with it.
  assign sweep_valid = (state == SWEEP) | ((state == DRAIN) & drained & do_sweep);
  assign sweep_set = set_count;
  assign clear_valid = sweep_valid & (set_count == 6'd0);
  assign config_valid = (state == DRAIN) & drained & do_config;
  assign config_way_en = word_low[15:0];
  assign config_large_off = word_low[16];

  always_comb begin
    sweep_key = 64'd0;
    sweep_key[26:0] = word_low[35:9];
    sweep_key[TAG_VPID_LSB +: 16] = word_vpid;
    sweep_key[TAG_SLOT_LSB +: 4] = slot_choice;
    sweep_key[TAG_SPLINTERED] = sweep_rule == SWEEP_ADDRESS;
  end

  // EXACT ENTRY
  // An address sweep carries the splintered bit, which limits it to splintered entries, except in the
  // bank and set of the address, where the station clears the bit so that the entry itself goes too.
  always_comb begin
    sweep_exact = 8'd0;
    if ((sweep_rule == SWEEP_ADDRESS) & (set_count == word_low[8:3])) begin
      sweep_exact[word_low[2:0]] = 1'b1;
    end
  end

  // ACKNOWLEDGE UPDATES
  assign root_slot = slot_choice;
  assign root_touch = finishing & vm_entry & ept_on;
  assign root_write = root_touch & do_write;
  assign context_load = finishing & (vm_entry | (opcode == CMD_VM_EXIT) | (opcode == CMD_PCID_SWITCH));
  assign context_pcid = word_low[CMD_PCID_LSB +: 12];

  always_comb begin
    context_vpid = ctx_vpid;
    context_ept_en = ctx_ept_en;
    context_slot = ctx_slot;
    context_eptp = ctx_eptp;
    if (vm_entry) begin
      context_vpid = word_vpid;
      context_ept_en = ept_on;
      context_slot = ept_on ? slot_choice : 4'd0;
      context_eptp = ept_on ? root_eptp : 40'd0;
    end else if (opcode == CMD_VM_EXIT) begin
      context_vpid = 16'd0;
      context_ept_en = 1'b0;
      context_slot = 4'd0;
      context_eptp = 40'd0;
    end
  end

endmodule
