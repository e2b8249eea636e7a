// Completion port, completion checks, list walk lanes and chain pointer moves.
module chain_walker
  import woodrush_psd_pkg::*;
#(
  parameter int ENTRIES = MATCH_ENTRIES
) (
  input  logic                       clock,
  input  logic                       reset,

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

  // MATCH ENTRIES
  input  match_entry_t [ENTRIES-1:0] entries,

  // CONTEXT TABLE READ, STAGE 3
  output logic                       context_read,
  output logic [7:0]                 context_slot,
  input  logic [127:0]               context_data,

  // NEXT-ADDRESS TABLE
  output logic                       next_enable,
  output logic                       next_write,
  output logic [7:0]                 next_address,
  output logic [63:0]                next_write_data,
  input  logic [63:0]                next_read_data,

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
  output logic                       segment_valid,     // next page of a new segment
  output list_pointer_t              segment,
  output flag_t                      walk_flag,

  // MATCH ENTRY UPDATE: WALK STATE, NEXT SEGMENT, OR NEXT LIST PAGE
  output logic                       update_write,
  output logic [4:0]                 update_entry,
  output logic                       update_span,
  output logic [51:0]                update_frame,
  output logic [8:0]                 update_start_qword,
  output logic [8:0]                 update_end_qword,
  output logic [31:0]                update_offset,
  output logic [9:0]                 update_walked,
  output logic                       update_chained,
  output logic                       update_moving,
  output logic [9:0]                 update_next_pages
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
    logic [8:0]  first_qword;
    logic [12:0] data_bytes;
    logic        bad;           // list fetch check failed
    logic        sq_good;       // SQ completion with data
    logic        sq_aligned;    // SQ data starts on an entry
  } fetch_info_t;

  // STAGE 1: PORT REGISTER
  logic         port_valid;
  logic         port_start;
  logic [2:0]   port_format;
  logic [9:0]   port_tag;
  logic         port_poisoned;
  logic [9:0]   port_length;
  logic [2:0]   port_status;
  logic [11:0]  port_byte_count;
  logic [6:0]   port_lower_address;

  always_ff @(posedge clock) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= cpl_valid;
    end
    port_start         <= cpl_start;
    port_format        <= cpl_header[31:29];
    port_tag           <= {cpl_header[23], cpl_header[19], cpl_header[79:72]};
    port_poisoned      <= cpl_header[14];
    port_length        <= cpl_header[9:0];
    port_status        <= cpl_header[47:45];
    port_byte_count    <= cpl_header[43:32];
    port_lower_address <= cpl_header[70:64];
    port_payload       <= cpl_payload;
  end

  logic         port_first;
  header_info_t port_info;

  assign port_first   = port_valid & port_start;
  assign lookup_valid = port_first;
  assign lookup_tag   = port_tag;
  assign lookup_last  = (port_status != 3'b000) | (port_byte_count == {port_length, 2'b00});

  assign port_info.bad_header    = (port_status != 3'b000) | port_poisoned | (port_format != 3'b010);
  assign port_info.byte_count    = {port_byte_count == '0, port_byte_count};
  assign port_info.length_bytes  = {port_length == '0, port_length, 2'b00};
  assign port_info.lower_address = port_lower_address;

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
      beat2_first <= port_start;
      beat2_index <= port_start ? 6'd0 : beat2_index + 6'd1;
    end
    if (port_first) begin
      info2 <= port_info;
    end
    payload2 <= port_payload;
  end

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
    if (beat2_valid && beat2_first) begin
      info3 <= info2;
    end
    payload3 <= payload2;
  end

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
    if (beat3_valid && beat3_first) begin
      info4 <= fetch3;
    end
    payload4 <= payload3;
  end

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
  logic [4:0]   mover_entry;
  logic         beat4_list;
  logic [4:0]   index4;
  logic [4:0]   index5;
  match_entry_t entry5;

  assign beat4_list = beat4_valid & ((info4.kind == FETCH_PRP) | (info4.kind == FETCH_SGL));
  assign index4     = beat4_list ? info4.entry : mover_entry;

  always_ff @(posedge clock) begin
    if (reset) begin
      beat5_valid <= 1'b0;
    end else begin
      beat5_valid <= beat4_valid;
    end
    beat5_first <= beat4_first;
    if (beat4_valid && beat4_first) begin
      info5          <= info4;
      command_length <= context_data[31:0];
    end
    qword5          <= beat_qword;
    prp_lanes5      <= prp_data_lanes;
    sgl_lanes5      <= sgl_data_lanes;
    extract_payload <= payload4;
    index5          <= index4;
    entry5          <= entries[index4];
  end

  // Updates in flight: written at the next edge, and written at the last one
  logic               walk6_valid;
  logic [4:0]         walk6_entry;
  logic               walk6_span;          // new segment
  logic [9:0]         walk6_walked;
  logic [31:0]        walk6_offset;
  logic               walk6_chained;
  logic               walk6_moving;
  logic [9:0]         walk6_next_pages;
  logic [63:0]        walk6_segment_address;
  logic [31:0]        walk6_segment_length;
  logic               walk6_has_successor;
  logic [4:0]         walk6_successor;
  logic [7:0]         walk6_slot;
  logic [15:0]        walk6_command_id;
  logic [3:0]         walk6_queue;
  logic [ENTRIES-1:0] free6;
  flag_t              flag6;

  logic        written_valid;
  logic [4:0]  written_entry;
  logic        written_span;
  logic [9:0]  written_walked;
  logic [31:0] written_offset;
  logic        written_chained;
  logic [9:0]  written_next_pages;

  always_ff @(posedge clock) begin
    if (reset) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= update_write;
    end
    written_entry      <= update_entry;
    written_span       <= update_span;
    written_walked     <= update_walked;
    written_offset     <= update_offset;
    written_chained    <= update_chained;
    written_next_pages <= update_next_pages;
  end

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

  assign pending_walk = walk6_valid & ~walk6_span & (walk6_entry == index5);
  assign recent_walk  = written_valid & ~written_span & (written_entry == index5);

  // A beat whose entry ends, moves or takes a new span at the next edge is
  // behind its fetch and is not walked.
  assign pending_end  = (walk6_valid & (walk6_entry == index5) & (walk6_span | walk6_moving))
                      | free6[index5];

  always_comb begin
    entry            = entry5;
    entry.valid      = entries[index5].valid;
    entry.generation = entries[index5].generation;
    entry.moving     = entries[index5].moving;
    if (pending_walk) begin
      entry.waiting    = 1'b0;
      entry.walked     = walk6_walked;
      entry.offset     = walk6_offset;
      entry.chained    = walk6_chained;
      entry.next_pages = walk6_next_pages;
    end else if (recent_walk) begin
      entry.waiting    = 1'b0;
      entry.walked     = written_walked;
      entry.offset     = written_offset;
      entry.chained    = written_chained;
      entry.next_pages = written_next_pages;
    end
  end

  assign beat5_list  = beat5_valid & ((info5.kind == FETCH_PRP) | (info5.kind == FETCH_SGL));
  assign span_length = {1'b0, entry.end_qword} - {1'b0, entry.start_qword} + 10'd1;
  assign next_qword  = {1'b0, entry.start_qword} + entry.walked;
  assign entry_live  = entry.valid
                     & (entry.generation == info5.generation)
                     & ~entry.moving
                     & ~pending_end
                     & (entry.sgl == (info5.kind == FETCH_SGL));

  // A beat behind one that found the queue full is dropped with it.
  assign list_beat  = beat5_list
                    & entry_live
                    & ~(push_dropped & ~beat5_first);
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
  logic       chained_next;
  logic       sgl_finish;
  logic       prp_finish;
  logic       activate;
  logic       drop;

  assign walked_next  = entry.walked + (entry.sgl ? {5'd0, sgl_count, 1'b0} : {6'd0, prp_count});
  assign walk_done    = walked_next >= span_length;
  assign chained_next = entry.chained | (|prp_chain);
  assign drop         = drop_bad | drop_order | (walking & entry.sgl & sgl_bad_type);
  assign sgl_finish   = walking & entry.sgl & ~sgl_segment & ~sgl_bad_type & walk_done;
  assign prp_finish   = walking & ~entry.sgl & walk_done & ~chained_next;
  assign activate     = sgl_finish & entry.has_successor;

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
  // the next edge; a segment descriptor's span is worked out here.
  always_ff @(posedge clock) begin
    if (reset) begin
      walk6_valid <= 1'b0;
      free6       <= '0;
      flag6       <= '0;
    end else begin
      walk6_valid <= walking | activate;
      free6       <= '0;
      if (drop || sgl_finish || prp_finish) begin
        free6[info5.entry] <= 1'b1;
      end
      if (drop && entry.has_successor) begin
        free6[entry.successor] <= 1'b1;
      end
      flag6.valid <= drop_bad | drop_order | (walking & entry.sgl & sgl_bad_type);
    end
    walk6_entry           <= activate ? entry.successor : info5.entry;
    walk6_span            <= ~activate & entry.sgl & sgl_segment;
    walk6_walked          <= activate ? 10'd0 : walked_next;
    walk6_offset          <= entry.sgl ? sgl_offset : entry.offset;
    walk6_chained         <= ~activate & chained_next;
    walk6_moving          <= ~entry.sgl & walk_done & chained_next;
    walk6_next_pages      <= (|prp_chain) ? prp_next_pages : entry.next_pages;
    walk6_segment_address <= segment_address;
    walk6_segment_length  <= segment_length;
    walk6_has_successor   <= entry.has_successor;
    walk6_successor       <= entry.successor;
    walk6_slot            <= entry.slot;
    walk6_command_id      <= entry.command_id;
    walk6_queue           <= entry.queue;
    flag6.reason          <= drop_bad ? REASON_BAD_COMPLETION
                           : drop_order ? REASON_OUT_OF_ORDER
                           : REASON_BAD_DESCRIPTOR;
    flag6.queue           <= entry.queue;
    flag6.command_id      <= entry.command_id;
  end

  // Next segment span: one page, two pages, or two pages of a longer segment
  logic        segment_bad;
  logic [32:0] segment_last;
  logic        segment_cross;
  logic        retarget;

  assign segment_bad   = (walk6_segment_address[3:0] != '0) | (walk6_segment_length == '0);
  assign segment_last  = {21'd0, walk6_segment_address[11:0]} + {1'b0, walk6_segment_length} - 33'd1;
  assign segment_cross = segment_last[32:12] != '0;
  assign retarget      = walk6_valid & walk6_span & ~segment_bad;

  // A bad segment pointer ends the command's tracking; a new segment ends
  // the old one's linked next page.
  always_comb begin
    free_mask = free6;
    if (walk6_valid && walk6_span && segment_bad) begin
      free_mask[walk6_entry] = 1'b1;
    end
    if (walk6_valid && walk6_span && walk6_has_successor) begin
      free_mask[walk6_successor] = 1'b1;
    end
  end

  always_comb begin
    walk_flag = flag6;
    if (walk6_valid && walk6_span && segment_bad) begin
      walk_flag.valid      = 1'b1;
      walk_flag.reason     = REASON_BAD_DESCRIPTOR;
      walk_flag.queue      = walk6_queue;
      walk_flag.command_id = walk6_command_id;
    end
  end

  // Next page of a new segment
  always_comb begin
    segment                = '0;
    segment.next_only      = 1'b1;
    segment.sgl            = 1'b1;
    segment.slot           = walk6_slot;
    segment.command_id     = walk6_command_id;
    segment.queue          = walk6_queue;
    segment.frame          = walk6_segment_address[63:12];
    segment.next_end_qword = (segment_last[32:13] != '0) ? 9'd511 : segment_last[11:3];
    segment.link_entry     = walk6_entry;
    segment.long_segment   = segment_last[32:13] != '0;
  end

  assign segment_valid = retarget & segment_cross;

  // CHAIN POINTER WRITE
  logic        chain_valid;
  logic [7:0]  chain_slot;
  logic [63:0] chain_pointer;

  always_ff @(posedge clock) begin
    if (reset) begin
      chain_valid <= 1'b0;
    end else begin
      chain_valid <= walking & ~entry.sgl & (|prp_chain);
    end
    chain_slot    <= entry.slot;
    chain_pointer <= prp_pointer;
  end

  // CHAIN MOVES
  // The lowest entry whose list page is walked reads its chain pointer back
  // and takes the next list page in place, with a new generation. Its entry is
  // read through stage 5 when no list beat is there, and it writes in stage 6
  // when no beat update is there.
  logic [ENTRIES-1:0] moving_vector;
  logic [4:0]         moving_index;
  logic               mover_issue;
  logic               mover_reading;
  logic               mover_ready;
  logic [2:0]         mover_generation;
  logic [63:0]        mover_pointer;
  logic               mover_current;
  logic               mover_go;
  logic [9:0]         mover_end;
  logic               move6_valid;
  logic [4:0]         move6_entry;
  logic [51:0]        move6_frame;
  logic [8:0]         move6_start_qword;
  logic [8:0]         move6_end_qword;
  logic [31:0]        move6_offset;

  always_comb begin
    moving_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      moving_vector[i] = entries[i].valid & entries[i].moving;
      if (moving_vector[i]) begin
        moving_index = 5'(i);
      end
    end
  end

  assign mover_current = entry.valid & entry.moving & (entry.generation == mover_generation)
                       & (index5 == mover_entry);
  assign mover_go      = mover_ready & ~beat5_list & mover_current;
  assign mover_issue   = ~mover_reading & ~mover_ready & ~move6_valid & (|moving_vector) & ~chain_valid;
  assign mover_end     = {1'b0, mover_pointer[11:3]} + entry.next_pages - 10'd1;

  always_ff @(posedge clock) begin
    if (reset) begin
      mover_reading <= 1'b0;
      mover_ready   <= 1'b0;
      move6_valid   <= 1'b0;
    end else begin
      mover_reading <= mover_issue;
      mover_ready   <= mover_reading | (mover_ready & ~mover_go & (beat5_list | mover_current | (index5 != mover_entry)));
      move6_valid   <= mover_go;
    end
    if (mover_issue) begin
      mover_entry      <= moving_index;
      mover_generation <= entries[moving_index].generation;
    end
    if (mover_reading) begin
      mover_pointer <= next_read_data;
    end
    move6_entry       <= mover_entry;
    move6_frame       <= mover_pointer[63:12];
    move6_start_qword <= mover_pointer[11:3];
    move6_end_qword   <= mover_end[9] ? 9'd511 : mover_end[8:0];
    move6_offset      <= entry.offset + {11'd0, 9'd511 - mover_pointer[11:3], 12'd0};
  end

  // UPDATE BUS
  // A mover stage 6 never meets a beat update: the mover passes stage 5 only
  // in a cycle without a list beat there.
  assign update_write       = (walk6_valid & (~walk6_span | ~segment_bad)) | move6_valid;
  assign update_entry       = move6_valid ? move6_entry : walk6_entry;
  assign update_span        = move6_valid | walk6_span;
  assign update_frame       = move6_valid ? move6_frame : walk6_segment_address[63:12];
  assign update_start_qword = move6_valid ? move6_start_qword : walk6_segment_address[11:3];
  assign update_end_qword   = move6_valid ? move6_end_qword
                            : segment_cross ? 9'd511 : segment_last[11:3];
  assign update_offset      = move6_valid ? move6_offset : walk6_offset;
  assign update_walked      = walk6_walked;
  assign update_chained     = walk6_chained;
  assign update_moving      = walk6_moving;
  assign update_next_pages  = walk6_next_pages;

  // NEXT-ADDRESS PORT
  assign next_enable     = chain_valid | mover_issue;
  assign next_write      = chain_valid;
  assign next_address    = chain_valid ? chain_slot : entries[moving_index].slot;
  assign next_write_data = chain_pointer;

endmodule
