// Shared sizes, word layouts and unit boundaries of the block.
package woodrush_psd_pkg;

  // SIZES
  localparam int MATCH_ENTRIES      = 24;
  localparam int INSERT_QUEUE_BEATS = 32;
  localparam int SQ_RANGES          = 16;
  localparam int NAMESPACES         = 16;
  localparam int FLAG_LOG_DEPTH     = 16;
  localparam int RECORD_LATENCY     = 6;

  // FLAG AND EVENT REASONS
  typedef enum logic [3:0] {
    REASON_NONE             = 4'd0,
    REASON_QUEUE_FULL       = 4'd1,
    REASON_ARRAY_FULL       = 4'd2,
    REASON_DOUBLE_HIT       = 4'd3,
    REASON_BAD_COMPLETION   = 4'd4,
    REASON_OUT_OF_ORDER     = 4'd5,
    REASON_BAD_DESCRIPTOR   = 4'd6,
    REASON_LOST_FETCH       = 4'd7,
    REASON_SLOT_REUSED      = 4'd8,
    REASON_TAG_ALIAS        = 4'd9,
    REASON_BUFFER_FULL      = 4'd10,
    REASON_SQ_PARTIAL       = 4'd11,
    REASON_UNTRACKED_OPCODE = 4'd12,
    REASON_LONG_SEGMENT     = 4'd13
  } reason_t;

  // INTERVAL ENTRY
  typedef struct packed {
    logic [43:0] page_tag;      // page frame [51:8]
    logic [15:0] command_id;
    logic [3:0]  queue;
    logic [7:0]  slot;
    logic [31:0] offset;        // command byte offset at start_dword
    logic [9:0]  start_dword;
    logic [9:0]  end_dword;     // inclusive
    logic [3:0]  reserved;
  } interval_entry_t;

  // ATTRIBUTION RECORD
  typedef struct packed {
    logic [31:0] offset;
    logic [9:0]  length_dwords;
    logic        write;
    logic        hit;
    logic [3:0]  queue;
    logic [15:0] command_id;
    logic [63:0] timestamp;
  } record_t;

  // CONFIGURATION FROM THE REGISTER BANK
  typedef struct packed {
    logic                          enable;
    logic [SQ_RANGES-1:0]          sq_valid;
    logic [SQ_RANGES-1:0][63:6]    sq_base;
    logic [SQ_RANGES-1:0][15:0]    sq_entries;
    logic [NAMESPACES-1:0]         namespace_valid;
    logic [NAMESPACES-1:0][31:0]   namespace_id;
    logic [NAMESPACES-1:0][3:0]    namespace_shift;
    logic [3:0]                    default_shift;
  } config_t;

  // REQUEST AS DECODED AT THE PORT REGISTER
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [63:2] address;
    logic [9:0]  length_dwords; // 0 means 1024
    logic [9:0]  tag;
  } tracked_request_t;

  // PAGE INSERT CANDIDATE, IN QUEUE ORDER
  typedef struct packed {
    logic            valid;
    logic [7:0]      set_index;
    interval_entry_t entry;
  } insert_candidate_t;

  // FLAG LOG PUSH
  typedef struct packed {
    logic        valid;
    reason_t     reason;
    logic [3:0]  queue;
    logic [15:0] command_id;
  } flag_t;

  function automatic logic [7:0] set_index_of(input logic [51:0] frame);
    return frame[7:0] ^ frame[15:8];
  endfunction

endpackage
