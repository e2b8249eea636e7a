// Shared sizes, word layouts and unit boundaries of the block.
package woodrush_psd_pkg;

  // SIZES
  localparam int MATCH_ENTRIES      = 16;
  localparam int INSERT_QUEUE_BEATS = 32;
  localparam int SQ_RANGES          = 16;
  localparam int NAMESPACES         = 16;
  localparam int FLAG_LOG_DEPTH     = 16;
  localparam int FLAG_SOURCES       = 9;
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

  // TAG RECORD, ONE PER TAG[7:0]
  typedef enum logic [1:0] {
    FETCH_NONE = 2'd0,
    FETCH_SQ   = 2'd1,
    FETCH_PRP  = 2'd2,
    FETCH_SGL  = 2'd3
  } fetch_kind_t;

  typedef struct packed {
    fetch_kind_t kind;
    logic [3:0]  queue;         // SQ fetches
    logic [4:0]  entry;         // list fetches
    logic [2:0]  generation;
    logic [12:0] end_offset;    // byte after the read, within its page (1 to 4096)
  } tag_record_t;

  // MATCH ENTRY: LIST SPAN, OWNER AND WALK STATE
  typedef struct packed {
    logic        valid;
    logic        sgl;
    logic [2:0]  generation;
    logic [51:0] frame;
    logic [8:0]  start_qword;
    logic [8:0]  end_qword;     // inclusive
    logic [7:0]  slot;
    logic [15:0] command_id;
    logic [3:0]  queue;
    logic        waiting;       // second page of a segment, walk not started
    logic        moving;        // list page walked, chain pointer pending
    logic        chained;       // chain pointer written to the next-address table
    logic [9:0]  walked;        // qwords walked
    logic [31:0] offset;        // PRP: command offset of qword 0 of the page; SGL: running offset
    logic [9:0]  next_pages;    // PRP: list entries left at the chain pointer, at most 512
    logic        has_successor;
    logic [4:0]  successor;
  } match_entry_t;

  // NEW LIST POINTER FOR THE MATCH ARRAY
  typedef struct packed {
    logic        pair;          // the next page of a segment too
    logic        next_only;     // the next page alone, linked after link_entry
    logic        sgl;
    logic [7:0]  slot;
    logic [15:0] command_id;
    logic [3:0]  queue;
    logic [51:0] frame;
    logic [8:0]  start_qword;
    logic [8:0]  end_qword;
    logic [8:0]  next_end_qword;
    logic [31:0] offset;
    logic [4:0]  link_entry;
    logic        long_segment;
  } list_pointer_t;

  // INSERT QUEUE BEAT
  // PRP: lanes holds eight page frames of 52 bits, lane l at command offset
  // base_offset + 4096 l from dword 0; lane 0 starts at head_start_dword and
  // the last valid lane ends at tail_end_dword.
  // SGL: lanes holds four {length[31:0], address[63:0]} descriptors, lane_valid[3:0]
  // data or bit bucket, lane_valid[7:4] bit bucket; base_offset is the running
  // offset at descriptor 0.
  typedef struct packed {
    logic         sgl;
    logic [15:0]  command_id;
    logic [3:0]   queue;
    logic [7:0]   slot;
    logic [7:0]   lane_valid;
    logic [31:0]  base_offset;
    logic [9:0]   head_start_dword;
    logic [9:0]   tail_end_dword;
    logic [415:0] lanes;
  } queue_beat_t;

  function automatic logic [7:0] set_index_of(input logic [51:0] frame);
    return frame[7:0] ^ frame[15:8];
  endfunction

endpackage
