// Queue of walked list beats and their expansion into page inserts.
module insert_queue
  import woodrush_psd_pkg::*;
(
  input  logic                     clock,
  input  logic                     reset,
  input  logic                     scan_enable,

  // PUSH
  input  logic                     push_valid,
  input  queue_beat_t              push_beat,
  output logic                     full,

  // PAGE INSERTS
  output insert_candidate_t [3:0]  insert_candidate,
  input  logic [2:0]               insert_accept,

  output logic [5:0]               beats_used
);

  // The beat in expansion counts as one of the queue's beats, so the storage
  // holds one beat fewer.
  localparam int DEPTH = INSERT_QUEUE_BEATS - 1;

  // STORAGE
  queue_beat_t       storage [DEPTH];
  logic [4:0]        write_pointer;
  logic [DEPTH-1:0]  read_select;       // one-hot
  logic [5:0]        stored;
  logic              active;
  logic              take;
  logic              load;

  assign beats_used = stored + 6'(active);
  assign full       = beats_used == 6'(INSERT_QUEUE_BEATS);
  assign take       = push_valid & ~full;

  for (genvar i = 0; i < DEPTH; i++) begin : gen_beat
    logic        beat_clock;
    queue_beat_t beat;

    clock_gate u_gate (
      .clock       (clock),
      .enable      (take & (write_pointer == 5'(i))),
      .test_enable (scan_enable),
      .gated_clock (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      beat <= push_beat;
    end

    assign storage[i] = beat;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_select   <= DEPTH'(1);
      stored        <= '0;
    end else begin
      if (take) begin
        write_pointer <= (write_pointer == 5'(DEPTH - 1)) ? '0 : write_pointer + 5'd1;
      end
      if (load) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      stored <= stored + 6'(take) - 6'(load);
    end
  end

  // Head beat, read by a one-hot select
  queue_beat_t head;
  logic        head_present;

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (storage[i] & {$bits(queue_beat_t){read_select[i]}});
    end
  end

  assign head_present = stored != '0;

  // BEAT IN EXPANSION
  // A PRP beat gives its pages from the lanes, from a cursor on. An SGL beat
  // gives one data block at a time to the block registers, so that the next
  // block is decoded in the cycle that the last page of the current one goes.
  logic               beat_sgl;
  logic [15:0]        beat_command_id;
  logic [3:0]         beat_queue;
  logic [7:0]         beat_slot;
  logic [415:0]       beat_lanes;       // PRP frames, or SGL descriptors in the low 384 bits
  logic [7:0]         beat_valid;       // PRP lanes; SGL descriptors left and bit buckets
  logic [3:0]         lane_cursor;      // PRP lane of the first candidate
  logic [2:0]         lane_last;        // PRP last valid lane
  logic [31:0]        lane_offset;      // PRP: offset at dword 0 of the cursor lane; SGL: running offset
  logic [31:0]        lane_first_offset;
  logic [9:0]         lane_start;
  logic [9:0]         lane_end;

  logic               block_valid;
  logic [15:0]        block_command_id;
  logic [3:0]         block_queue;
  logic [7:0]         block_slot;
  logic [51:0]        block_frame;
  logic [20:0]        block_pages;      // pages after block_frame
  logic [9:0]         block_start;
  logic [9:0]         block_end;
  logic [31:0]        block_offset;     // offset at dword 0 of block_frame
  logic [31:0]        block_first_offset;

  // CANDIDATES
  logic             from_lanes;
  logic [3:0][51:0] candidate_frame;
  logic [3:0]       candidate_valid;
  logic [3:0]       candidate_last;
  logic [31:0]      candidate_offset;

  assign from_lanes       = ~block_valid & active & ~beat_sgl;
  assign candidate_offset = block_valid ? block_offset : lane_offset;

  // ACCEPTED PAGES
  // The accept comes late in the cycle, so it only selects among results that
  // are ready without it, one for each count of pages taken.
  logic [2:0]       accept;
  logic [4:0][3:0]  accept_lane;
  logic [4:0][31:0] accept_offset;
  logic [4:0][51:0] accept_frame;
  logic [4:0][20:0] accept_pages;
  logic [4:0]       accept_lanes_done;
  logic [4:0]       accept_block_done;
  logic             block_free;
  logic             lanes_done;

  always_comb begin
    for (int a = 0; a <= 4; a++) begin
      accept_lane[a]       = lane_cursor + 4'(a);
      accept_offset[a]     = candidate_offset + {20'(a), 12'd0};
      accept_frame[a]      = block_frame + 52'(a);
      accept_pages[a]      = block_pages - 21'(a);
      accept_lanes_done[a] = accept_lane[a][3] | ~beat_valid[accept_lane[a][2:0]];
      accept_block_done[a] = block_pages == 21'(a - 1);
    end
  end

  assign accept     = insert_accept;
  assign block_free = ~block_valid | ((accept != '0) & accept_block_done[accept]);
  assign lanes_done = from_lanes & accept_lanes_done[accept];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [3:0] lane;
      lane = lane_cursor + 4'(k);
      if (block_valid) begin
        candidate_valid[k] = block_pages >= 21'(k);
        candidate_frame[k] = accept_frame[k];
        candidate_last[k]  = block_pages == 21'(k);
      end else begin
        candidate_valid[k] = from_lanes & ~lane[3] & beat_valid[lane[2:0]];
        candidate_frame[k] = beat_lanes[52*lane[2:0] +: 52];
        candidate_last[k]  = lane[2:0] == lane_last;
      end

      insert_candidate[k].valid             = candidate_valid[k];
      insert_candidate[k].set_index         = set_index_of(candidate_frame[k]);
      insert_candidate[k].entry.page_tag    = candidate_frame[k][51:8];
      insert_candidate[k].entry.command_id  = block_valid ? block_command_id : beat_command_id;
      insert_candidate[k].entry.queue       = block_valid ? block_queue : beat_queue;
      insert_candidate[k].entry.slot        = block_valid ? block_slot : beat_slot;
      insert_candidate[k].entry.offset      = (k != 0) ? accept_offset[k]
                                            : block_valid ? block_first_offset
                                            : lane_first_offset;
      insert_candidate[k].entry.start_dword = (k != 0) ? 10'd0 : block_valid ? block_start : lane_start;
      insert_candidate[k].entry.end_dword   = ~candidate_last[k] ? 10'd1023
                                            : block_valid ? block_end
                                            : lane_end;
      insert_candidate[k].entry.reserved    = '0;
    end
  end

  // SGL STEPS
  // The next data block comes from the beat in expansion, or from the head
  // beat when that one has none left. Bit buckets and empty blocks ahead of
  // it only move the running offset.
  typedef struct packed {
    logic        found;
    logic        more;          // blocks left after this one
    logic [7:0]  valid_after;
    logic [31:0] running_after;
    logic [51:0] frame;
    logic [20:0] pages;         // pages after the first
    logic [9:0]  start_dword;
    logic [9:0]  end_dword;
    logic [31:0] page_offset;   // offset at dword 0 of the first page
    logic [31:0] first_offset;  // offset at start_dword
  } sgl_step_t;

  function automatic sgl_step_t sgl_step(input logic [415:0] lanes, input logic [7:0] valid,
                                         input logic [31:0] running);
    logic [3:0]  block;
    logic [1:0]  lane;
    logic [31:0] skipped;
    logic [63:0] address;
    logic [31:0] length;
    logic [31:0] offset;
    logic [32:0] last;
    for (int d = 0; d < 4; d++) begin
      block[d] = valid[d] & ~valid[4+d] & (lanes[96*d+64 +: 32] != '0);
    end
    lane = '0;
    for (int d = 3; d >= 0; d--) begin
      if (block[d]) begin
        lane = 2'(d);
      end
    end
    skipped = '0;
    for (int d = 0; d < 3; d++) begin
      if (valid[d] && 2'(d) < lane) begin
        skipped = skipped + lanes[96*d+64 +: 32];
      end
    end
    address = lanes[96*lane +: 64];
    length  = lanes[96*lane+64 +: 32];
    offset  = running + skipped;
    last    = {21'd0, address[11:0]} + {1'b0, length} - 33'd1;

    sgl_step.found         = block != '0;
    sgl_step.more          = (block & ~(4'd1 << lane)) != '0;
    sgl_step.valid_after   = valid & ~(8'h11 << lane) & {4'hF, ~(4'hF >> (3 - lane))};
    sgl_step.running_after = offset + length;
    sgl_step.frame         = address[63:12];
    sgl_step.pages         = last[32:12];
    sgl_step.start_dword   = address[11:2];
    sgl_step.end_dword     = last[11:2];
    sgl_step.page_offset   = offset - {20'd0, address[11:0]};
    sgl_step.first_offset  = offset - {30'd0, address[1:0]};
  endfunction

  sgl_step_t beat_step;
  sgl_step_t head_step;
  logic      beat_has_block;
  logic      step_beat;
  logic      step_head;

  assign beat_step      = sgl_step(beat_lanes, beat_valid, lane_offset);
  assign head_step      = sgl_step(head.lanes, head.lane_valid, head.base_offset);
  assign beat_has_block = active & beat_sgl & beat_step.found;
  assign step_beat      = block_free & beat_has_block;
  assign step_head      = block_free & ~beat_has_block & head_present & head.sgl
                        & (~active | beat_sgl | lanes_done);

  // LOAD FROM THE HEAD
  logic       beat_free;
  logic [2:0] head_first;
  logic [2:0] head_last;
  logic [31:0] head_offset;
  logic [9:0] head_start;

  always_comb begin
    head_first = '0;
    head_last  = '0;
    for (int l = 7; l >= 0; l--) begin
      if (head.lane_valid[l]) begin
        head_first = 3'(l);
      end
    end
    for (int l = 0; l < 8; l++) begin
      if (head.lane_valid[l]) begin
        head_last = 3'(l);
      end
    end
  end

  assign head_offset = head.base_offset + {17'd0, head_first, 12'd0};
  assign head_start  = (head_first == '0) ? head.head_start_dword : 10'd0;
  assign beat_free   = ~active
                     | lanes_done
                     | (beat_sgl & ~beat_has_block)
                     | (step_beat & ~beat_step.more);
  assign load        = beat_free & head_present;

  always_ff @(posedge clock) begin
    if (reset) begin
      active      <= 1'b0;
      block_valid <= 1'b0;
    end else begin
      active      <= load | (active & ~beat_free);
      block_valid <= step_beat | step_head | ~block_free;
    end
  end

  // Beat registers
  logic beat_clock;

  clock_gate u_beat_gate (
    .clock       (clock),
    .enable      (load),
    .test_enable (scan_enable),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_sgl        <= head.sgl;
    beat_command_id <= head.command_id;
    beat_queue      <= head.queue;
    beat_slot       <= head.slot;
    beat_lanes      <= head.lanes;
    lane_end        <= head.tail_end_dword;
    lane_last       <= head_last;
  end

  always_ff @(posedge clock) begin
    if (load) begin
      lane_cursor     <= {1'b0, head_first};
      if (step_head) begin
        beat_valid  <= head_step.valid_after;
        lane_offset <= head_step.running_after;
      end else if (head.sgl) begin
        beat_valid  <= head.lane_valid;
        lane_offset <= head.base_offset;
      end else begin
        beat_valid        <= head.lane_valid;
        lane_offset       <= head_offset;
        lane_first_offset <= head_offset + {20'd0, head_start, 2'b00};
        lane_start        <= head_start;
      end
    end else if (from_lanes) begin
      lane_cursor <= accept_lane[accept];
      lane_offset <= accept_offset[accept];
      if (accept != '0) begin
        lane_first_offset <= accept_offset[accept];
        lane_start        <= '0;
      end
    end else if (step_beat) begin
      beat_valid  <= beat_step.valid_after;
      lane_offset <= beat_step.running_after;
    end
  end

  // Block registers
  always_ff @(posedge clock) begin
    if (step_beat || step_head) begin
      block_command_id   <= step_head ? head.command_id : beat_command_id;
      block_queue        <= step_head ? head.queue      : beat_queue;
      block_slot         <= step_head ? head.slot       : beat_slot;
      block_frame        <= step_head ? head_step.frame        : beat_step.frame;
      block_pages        <= step_head ? head_step.pages        : beat_step.pages;
      block_start        <= step_head ? head_step.start_dword  : beat_step.start_dword;
      block_end          <= step_head ? head_step.end_dword    : beat_step.end_dword;
      block_offset       <= step_head ? head_step.page_offset  : beat_step.page_offset;
      block_first_offset <= step_head ? head_step.first_offset : beat_step.first_offset;
    end else if (block_valid) begin
      block_frame  <= accept_frame[accept];
      block_pages  <= accept_pages[accept];
      block_offset <= accept_offset[accept];
      if (accept != '0) begin
        block_first_offset <= accept_offset[accept];
        block_start        <= '0;
      end
    end
  end

endmodule
