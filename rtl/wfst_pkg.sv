// Wadi-WFST shared types

package wfst_pkg;

  // sizes
  localparam int LANES = 2;
  localparam int BANKS = 4;
  localparam int SLOT_BITS = 8;
  localparam int STATE_BITS = 24;
  localparam int COST_BITS = 16;
  localparam int WORD_BITS = 16;
  localparam int BP_BITS = 11;
  localparam int FRAME_BITS = 12;
  localparam int PDF_BITS = 12;
  localparam int PROBE_MAX = 8;
  localparam int BANK_CAP = 160;
  localparam int QUEUE_DEPTH = 16;
  localparam int HIST_BINS = 64;
  localparam int SCAN_CHAINS = 8;

  localparam logic [COST_BITS-1:0] COST_MAX = '1;

  // arc request, as sent on arcreq_data
  typedef struct packed {
    logic [1:0] lane;
    logic pass;
    logic [STATE_BITS-1:0] state;
    logic [1:0] bank;
    logic [SLOT_BITS-1:0] slot;
    logic split;
    logic [9:0] reserved;
  } arc_request_t;

  // arc beat, as received on arcN_data
  typedef struct packed {
    logic [STATE_BITS-1:0] dest;
    logic [PDF_BITS-1:0] pdf;
    logic [WORD_BITS-1:0] word;
    logic [COST_BITS-1:0] weight;
    logic last;
    logic empty;
    logic dest_eps;
    logic reserved;
  } arc_beat_t;

  // committed word, as sent on word_data
  typedef struct packed {
    logic [WORD_BITS-1:0] word;
    logic [FRAME_BITS-1:0] end_frame;
    logic final_word;
    logic [2:0] reserved;
  } word_record_t;

  // token table entry
  typedef struct packed {
    logic [STATE_BITS-1:0] state;
    logic [COST_BITS-1:0] cost;
    logic [BP_BITS-1:0] bp;
    logic [BP_BITS-1:0] parent;
    logic eps_pending;
    logic valid;
  } token_t;

  // backpointer store entry
  typedef struct packed {
    logic [WORD_BITS-1:0] word;
    logic [BP_BITS-1:0] parent;
    logic [FRAME_BITS-1:0] end_frame;
  } bp_entry_t;

  // reference byte states
  localparam logic [2:0] REF_FREE = 3'd0;
  localparam logic [2:0] REF_QUEUED = 3'd1;
  localparam logic [2:0] REF_ALLOCATED = 3'd2;

  typedef struct packed {
    logic [2:0] state;
    logic [4:0] count;
  } ref_byte_t;

  // candidate from a lane to a bank
  typedef struct packed {
    logic [STATE_BITS-1:0] state;
    logic [COST_BITS-1:0] cost;
    logic [BP_BITS-1:0] src_bp;
    logic [BP_BITS-1:0] src_parent;
    logic [WORD_BITS-1:0] word;
    logic dest_eps;
  } candidate_t;

  // token read out of a bank by a scan or the epsilon work list
  typedef struct packed {
    logic [1:0] bank;
    logic [SLOT_BITS-1:0] slot;
    token_t token;
  } bank_token_t;

  // outstanding request kept per lane
  typedef struct packed {
    logic pass;
    logic [COST_BITS-1:0] cost;
    logic [BP_BITS-1:0] bp;
    logic [BP_BITS-1:0] parent;
  } pending_request_t;

  // history side sizes
  localparam int BP_ENTRIES = 2048;
  localparam int FREE_LIST_DEPTH = 128;
  localparam int WORD_FIFO_DEPTH = 16;

  // committed reference state, tag in the low two bits
  localparam logic [2:0] REF_COMMITTED = 3'd4;

  // reference counter operations
  typedef enum logic [2:0] {
    REF_OP_ALLOC = 3'd1,
    REF_OP_COMMIT = 3'd2,
    REF_OP_INC = 3'd3,
    REF_OP_DEC = 3'd4,
    REF_OP_SWEEP = 3'd5,
    REF_OP_ROW = 3'd6
  } ref_op_kind_t;

  // One operation on a reference byte. The flags are used by SWEEP only, and
  // a ROW names its row in entry[10:4] and its count SRAM in entry[0].
  typedef struct packed {
    ref_op_kind_t kind;
    logic [BP_BITS-1:0] entry;
    logic [BP_BITS-1:0] parent;
    logic alloc_old;
    logic horizon_old;
  } ref_op_t;

  // hash of a state into bank and home slot
  function automatic logic [9:0] state_hash(input logic [STATE_BITS-1:0] s);
    state_hash = s[9:0] ^ s[19:10] ^ {s[23:20], s[23:18]};
  endfunction

  // saturating cost sum
  function automatic logic [COST_BITS-1:0] cost_add(input logic [COST_BITS-1:0] a, input logic [COST_BITS-1:0] b);
    logic [COST_BITS:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    cost_add = sum[COST_BITS] ? COST_MAX : sum[COST_BITS-1:0];
  endfunction

  // settings and commands sent from the AHB side to the core
  typedef struct packed {
    logic cmd_start;
    logic cmd_end;
    logic [COST_BITS-1:0] beam;
    logic [9:0] max_active;
    logic [2:0] hist_shift;
    logic [STATE_BITS-1:0] start_state;
  } settings_t;

  localparam settings_t SETTINGS_RESET = '{
    cmd_start: 1'b0,
    cmd_end: 1'b0,
    beam: 16'd200,
    max_active: 10'd512,
    hist_shift: 3'd3,
    start_state: '0
  };

  // status sent from the core to the AHB side
  typedef struct packed {
    logic [31:0] frame_load;
    logic stream_active;
    logic core_ready;
    logic pool_exhausted;
    logic core_reset_seen;
    logic [FRAME_BITS-1:0] frame;
    logic [15:0] drops_cap;
    logic [15:0] drops_probe;
    logic [15:0] lost_words;
    logic [15:0] words;
  } core_status_t;

endpackage
