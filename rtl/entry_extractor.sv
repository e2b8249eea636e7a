// SQ entry fields, command slots, first page inserts and list pointers.
module entry_extractor
  import woodrush_psd_pkg::*;
#(
  parameter int ENTRIES = MATCH_ENTRIES
) (
  input  logic                       clock,
  input  logic                       reset,
  input  config_t                    configuration,

  // SQ BEATS
  input  logic [511:0]               port_payload,      // stage 1
  input  logic                       sq_command,        // stage 3
  input  logic [3:0]                 sq_queue,
  input  logic [511:0]               extract_payload,   // stage 5

  // MATCH ENTRIES
  input  match_entry_t [ENTRIES-1:0] entries,

  // SLOT ALLOCATION, STAGE 3
  output logic                       context_write,
  output logic [7:0]                 context_slot,
  output logic [127:0]               context_data,
  output logic [ENTRIES-1:0]         reuse_free_mask,
  output flag_t                      reuse_flag,
  output logic                       command_pulse,
  output logic                       untracked_pulse,
  output logic [1:0]                 taken_valid,       // a slot taken one and two edges ago
  output logic [1:0][7:0]            taken_slot,

  // FIRST INSERTS AND LIST POINTERS, STAGE 5
  output logic                       push_valid,
  output queue_beat_t                push_beat,
  output logic                       alloc_valid,
  output list_pointer_t              alloc,
  output flag_t                      extract_flag
);

  // STAGE 2: NAMESPACE MATCH
  logic [NAMESPACES-1:0] namespace_match;
  logic [15:0]           blocks2;
  logic [7:0]            opcode2;

  always_ff @(posedge clock) begin
    for (int i = 0; i < NAMESPACES; i++) begin
      namespace_match[i] <= configuration.namespace_valid[i]
                          & (configuration.namespace_id[i] == port_payload[63:32]);
    end
    blocks2      <= port_payload[399:384];
    opcode2      <= port_payload[7:0];
  end

  // STAGE 3: DATA LENGTH
  logic [3:0] shift;

  always_comb begin
    shift = configuration.default_shift;
    for (int i = NAMESPACES - 1; i >= 0; i--) begin
      if (namespace_match[i]) begin
        shift = configuration.namespace_shift[i];
      end
    end
  end

  logic [31:0] length3;
  logic [7:0]  opcode3;

  always_ff @(posedge clock) begin
    length3 <= {15'd0, {1'b0, blocks2} + 17'd1} << shift;
    opcode3 <= opcode2;
  end

  // SLOT ALLOCATION
  logic       tracked;
  logic [7:0] slot;

  assign tracked         = sq_command & ((opcode3 == 8'h01) | (opcode3 == 8'h02));
  assign untracked_pulse = sq_command & ~tracked;
  assign command_pulse   = tracked;

  always_ff @(posedge clock) begin
    if (reset) begin
      slot <= '0;
    end else if (tracked) begin
      slot <= slot + 8'd1;
    end
  end

  // The walker reads the data length back; the rest of the word is unused.
  assign context_write = tracked;
  assign context_slot  = slot;
  assign context_data  = {96'd0, length3};

  // Lists of the slot's previous command
  logic [4:0] reuse_lowest;

  always_comb begin
    reuse_lowest = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      reuse_free_mask[i] = tracked & entries[i].valid & (entries[i].slot == slot);
      if (reuse_free_mask[i]) begin
        reuse_lowest = 5'(i);
      end
    end
    reuse_flag            = '0;
    reuse_flag.valid      = |reuse_free_mask;
    reuse_flag.reason     = REASON_SLOT_REUSED;
    reuse_flag.queue      = entries[reuse_lowest].queue;
    reuse_flag.command_id = entries[reuse_lowest].command_id;
  end

  // STAGES 4 AND 5: COMMAND CARRIED TO THE WALK STAGE
  logic        tracked4;
  logic        tracked5;
  logic [7:0]  slot4;
  logic [7:0]  slot5;
  logic [31:0] length4;
  logic [31:0] length5;
  logic [3:0]  queue4;
  logic [3:0]  queue5;

  always_ff @(posedge clock) begin
    if (reset) begin
      tracked4 <= 1'b0;
      tracked5 <= 1'b0;
    end else begin
      tracked4 <= tracked;
      tracked5 <= tracked4;
    end
    slot4   <= slot;
    slot5   <= slot4;
    length4 <= length3;
    length5 <= length4;
    queue4  <= sq_queue;
    queue5  <= queue4;
  end

  assign taken_valid = {tracked5, tracked4};
  assign taken_slot  = {slot5, slot4};

  // ENTRY FIELDS
  logic [15:0]  command_id;
  logic [1:0]   transfer_type;
  logic [63:0]  prp1;
  logic [63:0]  prp2;
  logic [63:0]  descriptor_address;
  logic [31:0]  descriptor_length;
  logic [3:0]   descriptor_type;

  assign command_id         = extract_payload[31:16];
  assign transfer_type      = extract_payload[15:14];
  assign prp1               = extract_payload[255:192];
  assign prp2               = extract_payload[319:256];
  assign descriptor_address = extract_payload[255:192];
  assign descriptor_length  = extract_payload[287:256];
  assign descriptor_type    = extract_payload[319:316];

  // PRP: the first page, then a data page or a list
  logic [11:0] page_offset;
  logic [32:0] page_end;             // command end, counted from the first page
  logic [32:0] page_last;
  logic        prp_two_pages;
  logic        prp_list;
  logic [20:0] list_entries;
  logic [9:0]  list_end;

  assign page_offset   = {prp1[11:2], 2'b00};
  assign page_end      = {1'b0, length5} + {21'd0, page_offset};
  assign page_last     = page_end - 33'd1;
  assign prp_two_pages = (page_end > 33'd4096) & (page_end <= 33'd8192);
  assign prp_list      = page_end > 33'd8192;
  assign list_entries  = page_last[32:12];
  assign list_end      = {1'b0, prp2[11:3]} + list_entries[9:0] - 10'd1;

  // SGL: the first descriptor
  logic        sgl;
  logic        sgl_data;
  logic        sgl_segment;
  logic        sgl_bad;
  logic [32:0] segment_last;
  logic        segment_cross;
  logic        segment_long;

  assign sgl           = transfer_type != 2'b00;
  assign sgl_data      = descriptor_type == 4'd0;
  assign sgl_segment   = (descriptor_type == 4'd2) | (descriptor_type == 4'd3);
  assign sgl_bad       = (descriptor_type > 4'd3)
                       | (sgl_segment & ((descriptor_address[3:0] != '0) | (descriptor_length == '0)));
  assign segment_last  = {21'd0, descriptor_address[11:0]} + {1'b0, descriptor_length} - 33'd1;
  assign segment_cross = segment_last[32:12] != '0;
  assign segment_long  = segment_last[32:13] != '0;

  // FIRST INSERTS
  always_comb begin
    push_beat            = '0;
    push_beat.sgl        = sgl;
    push_beat.command_id = command_id;
    push_beat.queue      = queue5;
    push_beat.slot       = slot5;
    if (sgl) begin
      push_beat.lane_valid       = 8'b0000_0001;
      push_beat.tail_end_dword   = 10'd1023;
      push_beat.lanes[95:0]      = {descriptor_length, descriptor_address};
    end else begin
      push_beat.lane_valid       = {6'd0, prp_two_pages, 1'b1};
      push_beat.base_offset      = 32'd0 - {20'd0, page_offset};
      push_beat.head_start_dword = prp1[11:2];
      push_beat.tail_end_dword   = prp_list ? 10'd1023 : page_last[11:2];
      push_beat.lanes[51:0]      = prp1[63:12];
      push_beat.lanes[103:52]    = prp2[63:12];
    end
  end

  assign push_valid = tracked5 & (~sgl | (sgl_data & (descriptor_length != '0)));

  // LIST POINTER
  always_comb begin
    alloc            = '0;
    alloc.sgl        = sgl;
    alloc.slot       = slot5;
    alloc.command_id = command_id;
    alloc.queue      = queue5;
    if (sgl) begin
      alloc.pair           = segment_cross;
      alloc.frame          = descriptor_address[63:12];
      alloc.start_qword    = descriptor_address[11:3];
      alloc.end_qword      = segment_cross ? 9'd511 : segment_last[11:3];
      alloc.next_end_qword = segment_long ? 9'd511 : segment_last[11:3];
      alloc.long_segment   = segment_long;
    end else begin
      alloc.frame       = prp2[63:12];
      alloc.start_qword = prp2[11:3];
      alloc.end_qword   = (list_end[9] || list_entries[20:9] != '0) ? 9'd511 : list_end[8:0];
      alloc.offset      = 32'd4096 - {20'd0, page_offset} - {11'd0, prp2[11:3], 12'd0};
    end
  end

  assign alloc_valid = tracked5 & (sgl ? (sgl_segment & ~sgl_bad) : prp_list);

  always_comb begin
    extract_flag            = '0;
    extract_flag.valid      = tracked5 & sgl & sgl_bad;
    extract_flag.reason     = REASON_BAD_DESCRIPTOR;
    extract_flag.queue      = queue5;
    extract_flag.command_id = command_id;
  end

endmodule
