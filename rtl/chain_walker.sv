// Completion port, completion checks, list walk lanes and next list pages.
module chain_walker
  import woodrush_psd_pkg::*;
#(
  parameter int ENTRIES = MATCH_ENTRIES
) (
  input  logic                       clock,
  input  logic                       reset,
  input  logic                       scan_enable,

  // COMPLETION PORTS
  input  logic                       cpl_valid,
  input  logic                       cpl_start,
  input  logic [127:0]               cpl_header,
  input  logic [511:0]               cpl_payload,

  // TAG TABLE
  output logic                       lookup_valid,
  output logic [9:0]                 lookup_tag,
  output logic                       lookup_last,
  input  logic                       record_valid,
  input  tag_record_t                record,
  input  logic                       record_stale,      // its entry has changed since the fetch

  // MATCH ENTRIES
  input  match_entry_t [ENTRIES-1:0] entries,

  // CONTEXT TABLE READ, STAGE 3
  output logic                       context_read,
  output logic [7:0]                 context_slot,
  input  logic [127:0]               context_data,

  // SQ BEATS FOR THE EXTRACTOR
  output logic [511:0]               port_payload,      // stage 1
  output logic                       sq_command,        // stage 3
  output logic [3:0]                 sq_queue,
  output logic                       sq_partial,
  output logic [511:0]               extract_payload,   // stage 5

  // WALK RESULT, STAGE 5
  output logic                       push_valid,
  output queue_beat_t                push_beat,
  output logic [4:0]                 push_entry,
  input  logic                       push_dropped,      // stage 6 beat found the queue full
  output logic [ENTRIES-1:0]         free_mask,
  output logic [ENTRIES-1:0]         release_mask,      // free_mask entries that the next page may take
  output logic                       segment_valid,     // next page of a segment or PRP list
  output list_pointer_t              segment,
  output flag_t                      walk_flag,

  // NEXT-ADDRESS TABLE
  output logic                       next_read,         // stage 4, a chain element may be in the beat
  output logic [7:0]                 next_read_slot,
  input  logic                       next_stored_valid, // stage 6
  input  logic [63:0]                next_stored,
  output logic                       next_taken,        // stage 6 chain element taken as new
  output logic                       next_own_entry,    // taken by the walked entry, no allocation
  output logic [7:0]                 next_taken_slot,
  output logic [63:0]                next_taken_address,

  // MATCH ENTRY UPDATE: WALK STATE OR NEXT SEGMENT
  output logic                       update_write,
  output logic [4:0]                 update_entry,
  output logic                       update_span,
  output logic [51:0]                update_frame,
  output logic [8:0]                 update_start_qword,
  output logic [8:0]                 update_end_qword,
  output logic [31:0]                update_offset,
  output logic [9:0]                 update_walked,

  // STAGE VALIDS FOR CLOCK ENABLES
  output logic                       stage3_valid,
  output logic                       stage5_valid,
  output logic                       walk_valid         // stage 6 walk result
);

  // COMPLETION INFORMATION CARRIED WITH THE BEATS
  typedef struct packed {
    logic        bad_header;    // status, poisoned or no data
    logic [12:0] byte_count;
    logic [12:0] length_bytes;
    logic [6:0]  lower_address;
  } header_info_t;

  typedef struct packed {
    fetch_kind_t kind;
    logic [3:0]  queue;
    logic [4:0]  entry;
    logic [2:0]  generation;
    logic        stale;         // the entry has changed since the fetch
    logic [8:0]  first_qword;
    logic [12:0] data_bytes;
    logic        bad;           // list fetch check failed
    logic        sq_good;       // SQ completion with data
    logic        sq_aligned;    // SQ data starts on an entry
  } fetch_info_t;

  // STAGE 1: PORT REGISTER
  // The beat is loaded only with its valid. Every reader of the port fields
  // and payload, here and in the extractor and tag table, qualifies them with
  // the valid of their stage.
  typedef struct packed {
    logic        start;
    logic [2:0]  format;
    logic [9:0]  tag;
    logic        poisoned;
    logic [9:0]  length;
    logic [2:0]  status;
    logic [11:0] byte_count;
    logic [6:0]  lower_address;
  } port_header_t;

  logic         port_valid;
  port_header_t cpl_fields;
  port_header_t port_header;

  assign cpl_fields.start         = cpl_start;
  assign cpl_fields.format        = cpl_header[31:29];
  assign cpl_fields.tag           = {cpl_header[23], cpl_header[19], cpl_header[79:72]};
  assign cpl_fields.poisoned      = cpl_header[14];
  assign cpl_fields.length        = cpl_header[9:0];
  assign cpl_fields.status        = cpl_header[47:45];
  assign cpl_fields.byte_count    = cpl_header[43:32];
  assign cpl_fields.lower_address = cpl_header[70:64];

  always_ff @(posedge clock) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= cpl_valid;
    end
  end

  gated_bank #(.WIDTH($bits(port_header_t))) u_port_header (
    .clock       (clock),
    .enable      (cpl_valid),
    .test_enable (scan_enable),
    .data_in     (cpl_fields),
    .data_out    (port_header)
  );

  gated_bank #(.WIDTH(512)) u_port_payload (
    .clock       (clock),
    .enable      (cpl_valid),
    .test_enable (scan_enable),
    .data_in     (cpl_payload),
    .data_out    (port_payload)
  );

  logic         port_first;
  header_info_t port_info;

  assign port_first   = port_valid & port_header.start;
  assign lookup_valid = port_first;
  assign lookup_tag   = port_header.tag;
  assign lookup_last  = (port_header.status != 3'b000) | (port_header.byte_count == {port_header.length, 2'b00});

  assign port_info.bad_header    = (port_header.status != 3'b000) | port_header.poisoned | (port_header.format != 3'b010);
  assign port_info.byte_count    = {port_header.byte_count == '0, port_header.byte_count};
  assign port_info.length_bytes  = {port_header.length == '0, port_header.length, 2'b00};
  assign port_info.lower_address = port_header.lower_address;

  // STAGE 2
  logic         beat2_valid;
  logic         beat2_first;
  logic [5:0]   beat2_index;
  header_info_t info2;
  logic [511:0] payload2;

  always_ff @(posedge clock) begin
    if (reset) begin
      beat2_valid <= 1'b0;
    end else begin
      beat2_valid <= port_valid;
    end
    if (port_valid) begin
      beat2_first <= port_header.start;
      beat2_index <= port_header.start ? 6'd0 : beat2_index + 6'd1;
    end
  end

  gated_bank #(.WIDTH($bits(header_info_t))) u_info2 (
    .clock       (clock),
    .enable      (port_first),
    .test_enable (scan_enable),
    .data_in     (port_info),
    .data_out    (info2)
  );

  gated_bank #(.WIDTH(512)) u_payload2 (
    .clock       (clock),
    .enable      (port_valid),
    .test_enable (scan_enable),
    .data_in     (port_payload),
    .data_out    (payload2)
  );

  // STAGE 3: TAG RECORD
  logic         beat3_valid;
  logic         beat3_first;
  logic [5:0]   beat3_index;
  header_info_t info3;
  logic [511:0] payload3;

  always_ff @(posedge clock) begin
    if (reset) begin
      beat3_valid <= 1'b0;
    end else begin
      beat3_valid <= beat2_valid;
    end
    beat3_first <= beat2_first;
    beat3_index <= beat2_index;
  end

  gated_bank #(.WIDTH($bits(header_info_t))) u_info3 (
    .clock       (clock),
    .enable      (beat2_valid & beat2_first),
    .test_enable (scan_enable),
    .data_in     (info2),
    .data_out    (info3)
  );

  gated_bank #(.WIDTH(512)) u_payload3 (
    .clock       (clock),
    .enable      (beat2_valid),
    .test_enable (scan_enable),
    .data_in     (payload2),
    .data_out    (payload3)
  );

  // Fetch checks, made once on the first beat from its record
  logic [13:0]  first_byte;
  logic [12:0]  data_bytes;
  logic         list_record;
  fetch_info_t  fetch3;
  fetch_info_t  info4;
  fetch_info_t  current3;

  assign first_byte  = {1'b0, record.end_offset} - {1'b0, info3.byte_count};
  assign data_bytes  = (info3.byte_count < info3.length_bytes) ? info3.byte_count : info3.length_bytes;
  assign list_record = record_valid & ((record.kind == FETCH_PRP) | (record.kind == FETCH_SGL));

  always_comb begin
    logic split;
    split = (record.kind == FETCH_SGL) ? ((first_byte[3:0] != '0) | (data_bytes[3:0] != '0))
                                       : ((first_byte[2:0] != '0) | (data_bytes[2:0] != '0));
    fetch3.kind        = record_valid ? record.kind : FETCH_NONE;
    fetch3.queue       = record.queue;
    fetch3.entry       = record.entry;
    fetch3.generation  = record.generation;
    fetch3.stale       = record_stale;
    fetch3.first_qword = first_byte[11:3];
    fetch3.data_bytes  = data_bytes;
    fetch3.bad         = info3.bad_header
                       | first_byte[13]
                       | (info3.lower_address != first_byte[6:0])
                       | split;
    fetch3.sq_good     = ~info3.bad_header;
    fetch3.sq_aligned  = info3.lower_address[5:0] == '0;
  end

  assign current3 = beat3_first ? fetch3 : info4;

  // SQ entries: one command in each whole aligned beat
  logic sq_beat;
  logic sq_whole;

  assign sq_beat    = beat3_valid & (current3.kind == FETCH_SQ) & current3.sq_good;
  assign sq_whole   = current3.sq_aligned
                    & (({1'b0, beat3_index, 6'd0} + 13'd64) <= {1'b0, current3.data_bytes});
  assign sq_command = sq_beat & sq_whole;
  assign sq_partial = sq_beat & ~sq_whole;
  assign sq_queue   = current3.queue;

  // Context read for a list fetch
  assign context_read = beat3_valid & beat3_first & list_record;
  assign context_slot = entries[record.entry].slot;

  // Beats that may hold a chain pointer or segment descriptor read the slot's
  // next address at stage 4, but only for a live entry of the beat's
  // generation: a stale beat must not take the table port from a waiting
  // write, nor read a slot that its entry has left.
  // The entry field is wider than the array needs; its upper bits are 0.
  localparam int ENTRY_BITS = $clog2(ENTRIES);

  logic [ENTRY_BITS-1:0] live_index3;
  logic                  read_live3;

  assign live_index3 = current3.entry[ENTRY_BITS-1:0];
  assign read_live3  = entries[live_index3].valid
                     & (entries[live_index3].generation == current3.generation)
                     & ~current3.stale;

  logic [9:0]  beat3_qword;
  logic [13:0] beat3_bytes_left;
  logic [7:0]  chain_lane3;
  logic [3:0]  segment_lane3;

  assign beat3_qword      = {1'b0, current3.first_qword} + {1'b0, beat3_index, 3'd0};
  assign beat3_bytes_left = {1'b0, current3.data_bytes} - {2'b00, beat3_index, 6'd0};

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      chain_lane3[l] = ~beat3_bytes_left[13] & (beat3_bytes_left[12:0] >= 13'(8 * (l + 1)))
                     & (beat3_qword + 10'(l) == 10'd511);
    end
    for (int d = 0; d < 4; d++) begin
      segment_lane3[d] = ~beat3_bytes_left[13] & (beat3_bytes_left[12:0] >= 13'(16 * (d + 1)))
                       & (payload3[128*d+125 +: 3] == 3'b001);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      next_read <= 1'b0;
    end else begin
      next_read <= beat3_valid & read_live3
                 & (((current3.kind == FETCH_PRP) & (|chain_lane3))
                  | ((current3.kind == FETCH_SGL) & (|segment_lane3)));
    end
    next_read_slot <= entries[current3.entry].slot;
  end

  // STAGE 4
  logic         beat4_valid;
  logic         beat4_first;
  logic [5:0]   beat4_index;
  logic [511:0] payload4;

  always_ff @(posedge clock) begin
    if (reset) begin
      beat4_valid <= 1'b0;
    end else begin
      beat4_valid <= beat3_valid;
    end
    beat4_first <= beat3_first;
    beat4_index <= beat3_index;
  end

  gated_bank #(.WIDTH($bits(fetch_info_t))) u_info4 (
    .clock       (clock),
    .enable      (beat3_valid & beat3_first),
    .test_enable (scan_enable),
    .data_in     (fetch3),
    .data_out    (info4)
  );

  gated_bank #(.WIDTH(512)) u_payload4 (
    .clock       (clock),
    .enable      (beat3_valid),
    .test_enable (scan_enable),
    .data_in     (payload3),
    .data_out    (payload4)
  );

  // Lane positions and the bytes of the beat that the completion carries
  logic [9:0]  beat_qword;
  logic [13:0] beat_bytes_left;
  logic [7:0]  prp_data_lanes;
  logic [3:0]  sgl_data_lanes;

  assign beat_qword      = {1'b0, info4.first_qword} + {1'b0, beat4_index, 3'd0};
  assign beat_bytes_left = {1'b0, info4.data_bytes} - {2'b00, beat4_index, 6'd0};

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      prp_data_lanes[l] = ~beat_bytes_left[13] & (beat_bytes_left[12:0] >= 13'(8 * (l + 1)));
    end
    for (int d = 0; d < 4; d++) begin
      sgl_data_lanes[d] = ~beat_bytes_left[13] & (beat_bytes_left[12:0] >= 13'(16 * (d + 1)));
    end
  end

  // STAGE 5: WALK
  // The entry is read in stage 4 and registered. Its walk state is taken from
  // the two updates that the register missed where they name the same entry;
  // a walk update also starts a waiting next page.
  logic         beat5_valid;
  logic         beat5_first;
  fetch_info_t  info5;
  logic [9:0]   qword5;
  logic [7:0]   prp_lanes5;
  logic [3:0]   sgl_lanes5;
  logic [31:0]  command_length;
  logic [4:0]   index4;
  logic [4:0]   index5;
  match_entry_t entry5;

  assign index4 = info4.entry;

  always_ff @(posedge clock) begin
    if (reset) begin
      beat5_valid <= 1'b0;
    end else begin
      beat5_valid <= beat4_valid;
    end
    beat5_first <= beat4_first;
    qword5      <= beat_qword;
    prp_lanes5  <= prp_data_lanes;
    sgl_lanes5  <= sgl_data_lanes;
    index5      <= index4;
  end

  gated_bank #(.WIDTH($bits(fetch_info_t))) u_info5 (
    .clock       (clock),
    .enable      (beat4_valid & beat4_first),
    .test_enable (scan_enable),
    .data_in     (info4),
    .data_out    (info5)
  );

  gated_bank #(.WIDTH(32)) u_command_length (
    .clock       (clock),
    .enable      (beat4_valid & beat4_first),
    .test_enable (scan_enable),
    .data_in     (context_data[31:0]),
    .data_out    (command_length)
  );

  // The walk reads the payload and the entry only for a valid beat.
  gated_bank #(.WIDTH(512)) u_extract_payload (
    .clock       (clock),
    .enable      (beat4_valid),
    .test_enable (scan_enable),
    .data_in     (payload4),
    .data_out    (extract_payload)
  );

  gated_bank #(.WIDTH($bits(match_entry_t))) u_entry5 (
    .clock       (clock),
    .enable      (beat4_valid),
    .test_enable (scan_enable),
    .data_in     (entries[index4]),
    .data_out    (entry5)
  );

  // Updates in flight: written at the next edge, and written at the last one
  typedef struct packed {
    logic [4:0]  entry;
    logic        span;            // new segment
    logic [9:0]  walked;
    logic [31:0] offset;
    logic [9:0]  next_pages;
    logic [63:0] pointer;         // chain pointer or segment address
    logic [31:0] segment_length;
    logic        has_successor;
    logic [4:0]  successor;
    logic [7:0]  slot;
    logic [15:0] command_id;
    logic [3:0]  queue;
    reason_t     reason;          // walk flag
  } walk_state_t;

  typedef struct packed {
    logic [4:0]  entry;
    logic        span;
    logic [9:0]  walked;
    logic [31:0] offset;
  } written_state_t;

  logic               walk6_valid;
  logic               walk6_chain;         // PRP chain pointer walked
  walk_state_t        walk6;
  logic [ENTRIES-1:0] free6;
  logic               flag6_valid;

  logic           written_valid;
  written_state_t update_state;
  written_state_t written;

  assign update_state.entry  = update_entry;
  assign update_state.span   = update_span;
  assign update_state.walked = update_walked;
  assign update_state.offset = update_offset;

  always_ff @(posedge clock) begin
    if (reset) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= update_write;
    end
  end

  gated_bank #(.WIDTH($bits(written_state_t))) u_written (
    .clock       (clock),
    .enable      (walk6_valid),
    .test_enable (scan_enable),
    .data_in     (update_state),
    .data_out    (written)
  );

  match_entry_t entry;
  logic         beat5_list;
  logic         pending_walk;
  logic         recent_walk;
  logic         pending_end;
  logic         entry_live;
  logic         list_beat;
  logic         drop_bad;
  logic         drop_order;
  logic         walking;
  logic [9:0]   span_length;
  logic [9:0]   next_qword;

  assign pending_walk = walk6_valid & ~walk6.span & (walk6.entry == index5);
  assign recent_walk  = written_valid & ~written.span & (written.entry == index5);

  // A beat whose entry ends or takes a new span at the next edge is behind its
  // fetch and is not walked.
  assign pending_end  = (walk6_valid & (walk6.entry == index5) & walk6.span)
                      | free6[index5];

  always_comb begin
    entry            = entry5;
    entry.valid      = entries[index5].valid;
    entry.generation = entries[index5].generation;
    if (pending_walk) begin
      entry.waiting = 1'b0;
      entry.walked  = walk6.walked;
      entry.offset  = walk6.offset;
    end else if (recent_walk) begin
      entry.waiting = 1'b0;
      entry.walked  = written.walked;
      entry.offset  = written.offset;
    end
  end

  assign beat5_list  = beat5_valid & ((info5.kind == FETCH_PRP) | (info5.kind == FETCH_SGL));
  assign span_length = {1'b0, entry.end_qword} - {1'b0, entry.start_qword} + 10'd1;
  assign next_qword  = {1'b0, entry.start_qword} + entry.walked;
  assign entry_live  = entry.valid
                     & (entry.generation == info5.generation)
                     & ~info5.stale
                     & ~pending_end
                     & (entry.sgl == (info5.kind == FETCH_SGL));

  // A beat behind one that found the queue full is dropped with it. The drop
  // frees its entries only at the next edge, so a first beat of either entry
  // is held back here as well.
  logic drop_behind;

  assign drop_behind = push_dropped
                     & (~beat5_first
                        | (walk6.entry == index5)
                        | (walk6.has_successor & (walk6.successor == index5)));

  assign list_beat  = beat5_list
                    & entry_live
                    & ~drop_behind;
  assign drop_bad   = list_beat & beat5_first & info5.bad;
  assign drop_order = list_beat & beat5_first & ~info5.bad & entry.sgl
                    & (entry.waiting | ({1'b0, info5.first_qword} != next_qword));
  assign walking    = list_beat & ~drop_bad & ~drop_order;

  // PRP LANES
  logic [7:0][9:0]  prp_qword;
  logic [7:0]       prp_in_span;
  logic [31:0]      prp_base;
  logic [31:0]      prp_left;         // command bytes from dword 0 of lane 0
  logic [31:0]      prp_left_last;
  logic [7:0]       prp_last;
  logic [7:0]       prp_chain;
  logic [7:0]       prp_data;
  logic [3:0]       prp_count;
  logic [9:0]       prp_tail_end;
  logic [63:0]      prp_pointer;
  logic [2:0]       prp_chain_lane;
  logic [20:0]      prp_pages_left;
  logic [9:0]       prp_next_pages;

  assign prp_base      = entry.offset + {10'd0, qword5, 12'd0};
  assign prp_left      = command_length - entry.offset - {10'd0, qword5, 12'd0};
  assign prp_left_last = prp_left - 32'd1;

  always_comb begin
    prp_count      = '0;
    prp_pointer    = '0;
    prp_chain_lane = '0;
    for (int l = 0; l < 8; l++) begin
      prp_qword[l]   = qword5 + 10'(l);
      prp_in_span[l] = prp_lanes5[l]
                     & (prp_qword[l] >= {1'b0, entry.start_qword})
                     & (prp_qword[l] <= {1'b0, entry.end_qword});
      prp_last[l]    = (prp_left > 32'(4096 * l)) & (prp_left <= 32'(4096 * (l + 1)));
      prp_chain[l]   = prp_in_span[l] & (prp_qword[l] == 10'd511) & (prp_left > 32'(4096 * (l + 1)));
      prp_data[l]    = prp_in_span[l] & ~prp_chain[l];
      prp_count      = prp_count + 4'(prp_in_span[l]);
      if (prp_chain[l]) begin
        prp_pointer    = extract_payload[64*l +: 64];
        prp_chain_lane = 3'(l);
      end
    end
    prp_tail_end = |(prp_data & prp_last) ? prp_left_last[11:2] : 10'd1023;
  end

  // List entries left at the chain pointer, at most one page of them
  assign prp_pages_left = {1'b0, prp_left[31:12]} + 21'(prp_left[11:0] != '0) - 21'(prp_chain_lane);
  assign prp_next_pages = (prp_pages_left > 21'd512) ? 10'd512 : prp_pages_left[9:0];

  // SGL LANES
  logic [3:0][9:0]  sgl_qword;
  logic [3:0]       sgl_in_span;
  logic [3:0][3:0]  sgl_type;
  logic [3:0][63:0] sgl_address;
  logic [3:0][31:0] sgl_length;
  logic [3:0]       sgl_end;          // segment or bad type
  logic [3:0]       sgl_taken;        // walked, the ending descriptor included
  logic [3:0]       sgl_content;      // data block or bit bucket
  logic [3:0]       sgl_bucket;
  logic [31:0]      sgl_offset;
  logic [3:0]       sgl_count;
  logic             sgl_segment;
  logic             sgl_bad_type;
  logic [63:0]      segment_address;
  logic [31:0]      segment_length;

  always_comb begin
    logic ended;
    ended           = 1'b0;
    sgl_count       = '0;
    sgl_segment     = 1'b0;
    sgl_bad_type    = 1'b0;
    segment_address = '0;
    segment_length  = '0;
    for (int d = 0; d < 4; d++) begin
      sgl_qword[d]   = qword5 + 10'(2 * d);
      sgl_type[d]    = extract_payload[128*d+124 +: 4];
      sgl_address[d] = extract_payload[128*d +: 64];
      sgl_length[d]  = extract_payload[128*d+64 +: 32];
      sgl_in_span[d] = sgl_lanes5[d]
                     & (sgl_qword[d] >= {1'b0, entry.start_qword})
                     & ((sgl_qword[d] + 10'd1) <= {1'b0, entry.end_qword});
      sgl_end[d]     = sgl_in_span[d] & (sgl_type[d] >= 4'd2);
      sgl_taken[d]   = sgl_in_span[d] & ~ended;
      sgl_content[d] = sgl_taken[d] & ~sgl_end[d];
      sgl_bucket[d]  = sgl_content[d] & (sgl_type[d] == 4'd1);
      sgl_count = sgl_count + 4'(sgl_taken[d]);
      if (sgl_taken[d] && sgl_end[d]) begin
        sgl_segment     = sgl_type[d] <= 4'd3;
        sgl_bad_type    = sgl_type[d] > 4'd3;
        segment_address = sgl_address[d];
        segment_length  = sgl_length[d];
      end
      ended = ended | sgl_end[d];
    end
  end

  // The lengths are summed as a tree, and the entry offset, which may come
  // from the update bypass, is added last.
  logic [3:0][31:0] sgl_content_length;
  logic [31:0]      sgl_length_sum;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      sgl_content_length[d] = sgl_content[d] ? sgl_length[d] : '0;
    end
  end

  assign sgl_length_sum = (sgl_content_length[0] + sgl_content_length[1])
                        + (sgl_content_length[2] + sgl_content_length[3]);
  assign sgl_offset     = entry.offset + sgl_length_sum;

  // WALK RESULT
  logic [9:0] walked_next;
  logic       walk_done;
  logic       prp_walk_chain;
  logic       sgl_finish;
  logic       prp_finish;
  logic       activate;
  logic       drop;

  assign walked_next    = entry.walked + (entry.sgl ? {5'd0, sgl_count, 1'b0} : {6'd0, prp_count});
  assign walk_done      = walked_next >= span_length;
  assign prp_walk_chain = walking & ~entry.sgl & (|prp_chain);
  assign drop           = drop_bad | drop_order | (walking & entry.sgl & sgl_bad_type);
  assign sgl_finish     = walking & entry.sgl & ~sgl_segment & ~sgl_bad_type & walk_done;
  assign prp_finish     = walking & ~entry.sgl & walk_done;
  assign activate       = sgl_finish & entry.has_successor;

  // Queue beat
  always_comb begin
    push_beat            = '0;
    push_beat.sgl        = entry.sgl;
    push_beat.command_id = entry.command_id;
    push_beat.queue      = entry.queue;
    push_beat.slot       = entry.slot;
    if (entry.sgl) begin
      push_beat.lane_valid       = {sgl_bucket, sgl_content};
      push_beat.base_offset      = entry.offset;
      push_beat.head_start_dword = '0;
      push_beat.tail_end_dword   = 10'd1023;
      for (int d = 0; d < 4; d++) begin
        push_beat.lanes[96*d +: 96] = {sgl_length[d], sgl_address[d]};
      end
    end else begin
      push_beat.lane_valid       = prp_data;
      push_beat.base_offset      = prp_base;
      push_beat.head_start_dword = '0;
      push_beat.tail_end_dword   = prp_tail_end;
      for (int l = 0; l < 8; l++) begin
        push_beat.lanes[52*l +: 52] = extract_payload[64*l+12 +: 52];
      end
    end
  end

  // Every SGL beat in the queue holds a data block of at least one byte.
  logic [3:0] sgl_block;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      sgl_block[d] = sgl_content[d] & ~sgl_bucket[d] & (sgl_length[d] != '0);
    end
  end

  assign push_valid = walking & (entry.sgl ? (|sgl_block) : (|prp_data));
  assign push_entry = info5.entry;

  // STAGE 6: ENTRY UPDATE
  // The walk state, frees and flags of a beat are registered and written at
  // the next edge; the span of a next segment or list page is worked out here.
  // The chain pointer or segment address is chosen by the entry's type before
  // the register, so the next-address compare and the allocation start from a
  // flop. Only the one that stage 6 acts on is ever used.
  always_ff @(posedge clock) begin
    if (reset) begin
      walk6_valid <= 1'b0;
      walk6_chain <= 1'b0;
      free6       <= '0;
      flag6_valid <= 1'b0;
    end else begin
      walk6_valid <= walking | activate;
      walk6_chain <= prp_walk_chain;
      free6       <= '0;
      if (drop || sgl_finish || prp_finish) begin
        free6[info5.entry] <= 1'b1;
      end
      if (drop && entry.has_successor) begin
        free6[entry.successor] <= 1'b1;
      end
      flag6_valid <= drop_bad | drop_order | (walking & entry.sgl & sgl_bad_type);
    end
  end

  walk_state_t walk_next;

  always_comb begin
    walk_next.entry          = activate ? entry.successor : info5.entry;
    walk_next.span           = ~activate & entry.sgl & sgl_segment;
    walk_next.walked         = activate ? 10'd0 : walked_next;
    walk_next.offset         = entry.sgl ? sgl_offset : entry.offset;
    walk_next.next_pages     = prp_next_pages;
    walk_next.pointer        = entry.sgl ? segment_address : prp_pointer;
    walk_next.segment_length = segment_length;
    walk_next.has_successor  = entry.has_successor;
    walk_next.successor      = entry.successor;
    walk_next.slot           = entry.slot;
    walk_next.command_id     = entry.command_id;
    walk_next.queue          = entry.queue;
    walk_next.reason         = drop_bad ? REASON_BAD_COMPLETION
                             : drop_order ? REASON_OUT_OF_ORDER
                             : REASON_BAD_DESCRIPTOR;
  end

  // Every reader of the stage 6 state qualifies it with walk6_valid,
  // walk6_chain or the flag valid, and each of them follows a valid beat at
  // stage 5.
  gated_bank #(.WIDTH($bits(walk_state_t))) u_walk6 (
    .clock       (clock),
    .enable      (beat5_valid),
    .test_enable (scan_enable),
    .data_in     (walk_next),
    .data_out    (walk6)
  );

  // Next segment span: one page, two pages, or two pages of a longer segment
  logic        segment_bad;
  logic [32:0] segment_last;
  logic        segment_cross;
  logic        retarget;

  assign segment_bad   = (walk6.pointer[3:0] != '0) | (walk6.segment_length == '0);
  assign segment_last  = {21'd0, walk6.pointer[11:0]} + {1'b0, walk6.segment_length} - 33'd1;
  assign segment_cross = segment_last[32:12] != '0;
  assign retarget      = walk6_valid & walk6.span & ~segment_bad;

  // Next list already given to the slot's entries
  logic repeated;
  logic span_repeated;

  assign repeated      = next_stored_valid & (walk6.pointer[63:3] == next_stored[63:3]);
  assign span_repeated = retarget & repeated;

  // A bad segment pointer ends the command's tracking; a new segment ends
  // the old one's linked next page. A repeated segment ends its entry as if
  // the segment were done.
  always_comb begin
    free_mask = free6;
    if ((walk6_valid && walk6.span && segment_bad) || span_repeated) begin
      free_mask[walk6.entry] = 1'b1;
    end
    if (walk6_valid && walk6.span && walk6.has_successor) begin
      free_mask[walk6.successor] = 1'b1;
    end
  end

  // The flag of a beat and that of a bad segment pointer name the same command.
  always_comb begin
    walk_flag.valid      = flag6_valid;
    walk_flag.reason     = walk6.reason;
    walk_flag.queue      = walk6.queue;
    walk_flag.command_id = walk6.command_id;
    if (walk6_valid && walk6.span && segment_bad) begin
      walk_flag.valid  = 1'b1;
      walk_flag.reason = REASON_BAD_DESCRIPTOR;
    end
  end

  // Next list page at a walked PRP chain pointer. Its entries run from the
  // pointer for the pages left there, to the end of the page at most.
  logic [9:0]  chain_end;
  logic [31:0] chain_offset;

  assign chain_end    = {1'b0, walk6.pointer[11:3]} + walk6.next_pages - 10'd1;
  assign chain_offset = walk6.offset + {11'd0, ~walk6.pointer[11:3], 12'd0};

  // Next page of a segment or of a PRP list
  // A chain pointer in a beat that found the queue full is dropped with it and
  // takes no entry. The entry of a page that ends with its chain pointer counts
  // as free, so a full array can still move the list on.
  always_comb begin
    segment            = '0;
    segment.slot       = walk6.slot;
    segment.command_id = walk6.command_id;
    segment.queue      = walk6.queue;
    segment.link_entry = walk6.entry;
    segment.frame      = walk6.pointer[63:12];
    if (walk6_chain) begin
      segment.start_qword = walk6.pointer[11:3];
      segment.end_qword   = chain_end[9] ? 9'd511 : chain_end[8:0];
      segment.offset      = chain_offset;
    end else begin
      segment.next_only      = 1'b1;
      segment.sgl            = 1'b1;
      segment.next_end_qword = (segment_last[32:13] != '0) ? 9'd511 : segment_last[11:3];
      segment.long_segment   = segment_last[32:13] != '0;
    end
  end

  assign segment_valid = ~repeated & ((retarget & segment_cross) | (walk6_chain & ~push_dropped));
  assign release_mask  = walk6_chain ? free6 : '0;

  // NEXT ADDRESS TAKEN
  assign next_taken         = ~repeated & (retarget | (walk6_chain & ~push_dropped));
  assign next_own_entry     = walk6.span;
  assign next_taken_slot    = walk6.slot;
  assign next_taken_address = {walk6.pointer[63:3], 3'b000};

  // UPDATE BUS
  assign update_write       = walk6_valid & (~walk6.span | ~segment_bad) & ~span_repeated;
  assign update_entry       = walk6.entry;
  assign update_span        = walk6.span;
  assign update_frame       = walk6.pointer[63:12];
  assign update_start_qword = walk6.pointer[11:3];
  assign update_end_qword   = segment_cross ? 9'd511 : segment_last[11:3];
  assign update_offset      = walk6.offset;
  assign update_walked      = walk6.walked;

  // STAGE VALIDS
  assign stage3_valid = beat3_valid;
  assign stage5_valid = beat5_valid;
  assign walk_valid   = walk6_valid;

endmodule
