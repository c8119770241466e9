// Sizes, encodings and entry layouts shared by every unit of the translation cache.
package tlb_pkg;

  // SIZES
  localparam int WAYS = 16;                  // ways per bank, 8 to 16, even
  localparam int SRAMS = WAYS / 2;           // two ways share one SRAM word
  localparam int SETS = 64;
  localparam int BANKS = 8;
  localparam int WALKS = 16;
  localparam int ROOT_SLOTS = 16;
  localparam int LARGE_ENTRIES = 16;
  localparam int SCAN_CHAINS_BANK = 2;
  localparam int SCAN_CHAINS_TOP = 4;
  localparam int SCAN_CHAINS = SCAN_CHAINS_TOP + BANKS * SCAN_CHAINS_BANK;

  // LOOKUP TYPE
  localparam logic REQ_LINEAR = 1'b0;
  localparam logic REQ_GUEST_PHYSICAL = 1'b1;

  // RESPONSE STATUS
  localparam logic [1:0] RSP_HIT = 2'd0;
  localparam logic [1:0] RSP_MISS_WALK = 2'd1;    // walk outstanding, its ID in rsp_walk
  localparam logic [1:0] RSP_MISS_BUSY = 2'd2;    // no walk slot free, retry

  // COMPLETION STATUS
  localparam logic [1:0] CPL_FILLED = 2'd0;
  localparam logic [1:0] CPL_FAULT = 2'd1;
  localparam logic [1:0] CPL_RETRY = 2'd2;        // walk went stale, translation not returned

  // WALKER FILL STATUS
  localparam logic [1:0] FILL_ENTRY = 2'd0;
  localparam logic [1:0] FILL_FAULT = 2'd1;

  // PAGE SIZE
  localparam logic [1:0] SIZE_4K = 2'd0;
  localparam logic [1:0] SIZE_2M = 2'd1;
  localparam logic [1:0] SIZE_1G = 2'd2;

  // ENTRY TYPE
  localparam logic [1:0] ENTRY_LINEAR = 2'd1;     // EPT off, VPID and PCID tagged
  localparam logic [1:0] ENTRY_COMBINED = 2'd2;   // EPT on, VPID, PCID and root slot tagged
  localparam logic [1:0] ENTRY_GUEST_PHYSICAL = 2'd3;

  // STORED TAG FIELDS
  localparam int TAG_PAGE_LSB = 0;                // VA[47:21] in [26:0], GPA[51:21] in [30:0]
  localparam int TAG_VPID_LSB = 27;
  localparam int TAG_PCID_LSB = 43;
  localparam int TAG_SLOT_LSB = 55;
  localparam int TAG_TYPE_LSB = 59;
  localparam int TAG_GLOBAL = 61;
  localparam int TAG_SPLINTERED = 62;
  localparam int TAG_PARITY = 63;

  // PAYLOAD FIELDS
  localparam int PAY_FRAME_LSB = 0;               // HPA[51:12] in [39:0]
  localparam int PAY_PERM_LSB = 40;               // read, write, user, execute supervisor, execute user
  localparam int PAY_MEMTYPE_LSB = 45;
  localparam int PAY_SIZE_LSB = 48;
  localparam int PAY_PARITY = 63;

  // BANK OPERATION KIND
  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_FILL = 2'd1;
  localparam logic [1:0] OP_SWEEP = 2'd2;

  // SWEEP RULE
  localparam logic [2:0] SWEEP_ADDRESS = 3'd0;       // VPID and page, and splintered entries of VPID with VA[47:30]
  localparam logic [2:0] SWEEP_VPID = 3'd1;          // linear and combined entries of VPID
  localparam logic [2:0] SWEEP_VPID_LOCAL = 3'd2;    // the same, globals kept
  localparam logic [2:0] SWEEP_ALL_GUESTS = 3'd3;    // linear and combined entries of every VPID but 0
  localparam logic [2:0] SWEEP_SLOT = 3'd4;          // combined and guest-physical entries of root slot
  localparam logic [2:0] SWEEP_ALL_SLOTS = 3'd5;     // every combined and guest-physical entry

  // COMMAND WORD
  localparam int CMD_OPCODE_LSB = 60;
  localparam int CMD_BEAT_LSB = 58;
  localparam int CMD_VPID_LSB = 40;
  localparam int CMD_PCID_LSB = 16;

  localparam logic [1:0] BEAT_SINGLE = 2'd0;
  localparam logic [1:0] BEAT_FIRST = 2'd1;
  localparam logic [1:0] BEAT_SECOND = 2'd2;

  localparam logic [3:0] CMD_INVVPID_ADDRESS = 4'h1;
  localparam logic [3:0] CMD_INVVPID_CONTEXT = 4'h2;
  localparam logic [3:0] CMD_INVVPID_ALL = 4'h3;
  localparam logic [3:0] CMD_INVVPID_LOCAL = 4'h4;
  localparam logic [3:0] CMD_INVEPT_CONTEXT = 4'h5;
  localparam logic [3:0] CMD_INVEPT_ALL = 4'h6;
  localparam logic [3:0] CMD_VM_ENTRY = 4'h7;
  localparam logic [3:0] CMD_VM_EXIT = 4'h8;
  localparam logic [3:0] CMD_PCID_SWITCH = 4'h9;
  localparam logic [3:0] CMD_CONFIG = 4'hA;

  // BANK TAG COMPARE
  localparam int TAG_LINEAR_PAGE_MSB = 26;       // VA[47:21]
  localparam int TAG_REGION_LSB = 9;             // VA[47:30], matched for splintered entries

endpackage
