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

  // The head beat waits in its own register, and whenever the storage is full
  // another beat is out in expansion, so the storage holds two beats fewer.
  localparam int DEPTH = INSERT_QUEUE_BEATS - 2;

  // STORAGE
  queue_beat_t       storage [DEPTH];
  logic [4:0]        write_pointer;
  logic [DEPTH-1:0]  read_select;       // one-hot
  logic [5:0]        queued;            // storage and head register
  logic              active;
  logic              take;
  logic              load;
  logic              storage_empty;
  logic              bypass;            // push goes straight to the head register
  logic              pop;
  queue_beat_t       head;
  logic              head_present;

  assign beats_used    = queued + beats_out;
  assign full          = beats_used == 6'(INSERT_QUEUE_BEATS);
  assign take          = push_valid & ~full;
  assign storage_empty = queued[5:1] == '0;
  assign head_present  = queued != '0;
  assign bypass        = storage_empty & (load | ~head_present);
  assign pop           = ~storage_empty & load;

  // A push writes the slot at the write pointer even when it bypasses the
  // storage. The slot is free then, and the late load stays out of the enables.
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
      queued        <= '0;
    end else begin
      if (take && !bypass) begin
        write_pointer <= (write_pointer == 5'(DEPTH - 1)) ? '0 : write_pointer + 5'd1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      queued <= queued + 6'(take) - 6'(load);
    end
  end

  queue_beat_t storage_head;

  always_comb begin
    storage_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      storage_head = storage_head | (storage[i] & {$bits(queue_beat_t){read_select[i]}});
    end
  end

  // HEAD REGISTER
  // Nothing is computed on the storage read. The head takes the oldest stored
  // beat, or the push itself when the storage is empty, so that a beat pushed
  // into an idle queue still goes to expansion in the next cycle.
  logic head_clock;

  clock_gate u_head_gate (
    .clock       (clock),
    .enable      (pop | (take & bypass)),
    .test_enable (scan_enable),
    .gated_clock (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= storage_empty ? push_beat : storage_head;
  end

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
  logic [3:0]         lane_cursor;      // PRP lane of the first page
  logic [2:0]         lane_last;        // PRP last valid lane
  logic [31:0]        lane_offset;      // PRP: offset at dword 0 of the cursor lane; SGL: running offset
  logic [31:0]        lane_first_offset;
  logic [9:0]         lane_start;
  logic [9:0]         lane_end;

  logic               expanding;        // a beat or block in expansion, or a head beat
  logic               window_busy;

  logic               block_valid;
  logic               block_beat_last;  // last block of its beat
  logic [15:0]        block_command_id;
  logic [3:0]         block_queue;
  logic [7:0]         block_slot;
  logic [51:0]        block_frame;
  logic [20:0]        block_pages;      // pages after block_frame
  logic [9:0]         block_start;
  logic [9:0]         block_end;
  logic [31:0]        block_offset;     // offset at dword 0 of block_frame
  logic [31:0]        block_first_offset;

  // PAGES OF THIS CYCLE
  // The expansion gives the window as many pages as fit before any accept, up
  // to four, so its steps never wait for the accept. With eight places the
  // four pages accepted in a cycle are replaced in the next one.
  typedef struct packed {
    logic              beat_last;       // last page of its queue beat
    insert_candidate_t candidate;
  } window_slot_t;

  localparam int WINDOW = 8;

  window_slot_t [WINDOW-1:0] window;
  logic [WINDOW-1:0]         window_valid;
  logic [3:0]                window_count;
  logic                      room;
  logic                      from_lanes;
  logic                      give_lanes;
  logic                      give_block;
  logic [3:0][51:0]          page_frame;
  logic [3:0]                page_valid;
  logic [3:0]                page_last;
  logic [3:0][31:0]          page_offset;
  window_slot_t [3:0]        page;
  logic [2:0]                page_count;
  logic                      lanes_done;
  logic                      block_done;
  logic                      block_free;

  assign expanding   = active | block_valid | head_present;
  assign window_busy = expanding | (window_count != '0);

  assign room       = window_count < 4'(WINDOW);
  assign from_lanes = ~block_valid & active & ~beat_sgl;
  assign give_lanes = from_lanes & room;
  assign give_block = block_valid & room;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [3:0] lane;
      lane = lane_cursor + 4'(k);
      if (block_valid) begin
        page_valid[k] = give_block & (block_pages >= 21'(k)) & (window_count < 4'(WINDOW - k));
        page_frame[k] = block_frame + 52'(k);
        page_last[k]  = block_pages == 21'(k);
        page_offset[k] = (k == 0) ? block_first_offset : block_offset + {20'(k), 12'd0};
      end else begin
        page_valid[k] = give_lanes & ~lane[3] & beat_valid[lane[2:0]] & (window_count < 4'(WINDOW - k));
        page_frame[k] = beat_lanes[52*lane[2:0] +: 52];
        page_last[k]  = lane[2:0] == lane_last;
        page_offset[k] = (k == 0) ? lane_first_offset : lane_offset + {20'(k), 12'd0};
      end

      page[k].beat_last                       = page_last[k] & (~block_valid | block_beat_last);
      page[k].candidate.valid                 = page_valid[k];
      page[k].candidate.set_index             = set_index_of(page_frame[k]);
      page[k].candidate.entry.page_tag        = page_frame[k][51:8];
      page[k].candidate.entry.command_id      = block_valid ? block_command_id : beat_command_id;
      page[k].candidate.entry.queue           = block_valid ? block_queue : beat_queue;
      page[k].candidate.entry.slot            = block_valid ? block_slot : beat_slot;
      page[k].candidate.entry.offset          = page_offset[k];
      page[k].candidate.entry.start_dword     = (k != 0) ? 10'd0 : block_valid ? block_start : lane_start;
      page[k].candidate.entry.end_dword       = ~page_last[k] ? 10'd1023
                                              : block_valid ? block_end
                                              : lane_end;
      page[k].candidate.entry.reserved        = '0;
    end
  end

  // Pages are contiguous from the first, so the count is a thermometer decode.
  always_comb begin
    case (page_valid)
      4'b0001: page_count = 3'd1;
      4'b0011: page_count = 3'd2;
      4'b0111: page_count = 3'd3;
      4'b1111: page_count = 3'd4;
      default: page_count = 3'd0;
    endcase
  end

  assign lanes_done = from_lanes & |(page_valid & page_last);
  assign block_done = block_valid & |(page_valid & page_last);
  assign block_free = ~block_valid | block_done;

  // CANDIDATE WINDOW
  // The accept arrives late, so it only picks one of five shifts that are
  // ready without it. The new pages are placed behind the pages held.
  window_slot_t [WINDOW-1:0]      filled;
  logic [WINDOW-1:0]               filled_valid;
  window_slot_t [4:0][WINDOW-1:0]  shifted;
  logic [4:0][WINDOW-1:0]          shifted_valid;
  logic [4:0][3:0]                 count_after;
  logic [4:0][2:0]                 beats_after;  // window beats released by each accept

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      filled[i]       = window[i];
      filled_valid[i] = window_valid[i];
      for (int k = 0; k < 4; k++) begin
        if (i >= k && window_count == 4'(i - k)) begin
          filled[i]       = page[k];
          filled_valid[i] = page_valid[k];
        end
      end
    end
  end

  always_comb begin
    for (int a = 0; a <= 4; a++) begin
      for (int j = 0; j < WINDOW; j++) begin
        shifted[a][j]       = (j + a < WINDOW) ? filled[(j + a) % WINDOW] : filled[WINDOW - 1];
        shifted_valid[a][j] = (j + a < WINDOW) & filled_valid[(j + a) % WINDOW];
      end
      count_after[a] = window_count + 4'(page_count) - 4'(a);
      beats_after[a] = '0;
      for (int k = 0; k < a; k++) begin
        beats_after[a] = beats_after[a] + 3'(window[k].beat_last);
      end
    end
  end

  // Only the valid bits and the count are reset.
  always_ff @(posedge clock) begin
    if (reset) begin
      window_count <= '0;
      window_valid <= '0;
    end else begin
      case (insert_accept)
        3'd0:    window_count <= count_after[0];
        3'd1:    window_count <= count_after[1];
        3'd2:    window_count <= count_after[2];
        3'd3:    window_count <= count_after[3];
        default: window_count <= count_after[4];
      endcase
      for (int j = 0; j < WINDOW; j++) begin
        case (insert_accept)
          3'd0:    window_valid[j] <= shifted_valid[0][j];
          3'd1:    window_valid[j] <= shifted_valid[1][j];
          3'd2:    window_valid[j] <= shifted_valid[2][j];
          3'd3:    window_valid[j] <= shifted_valid[3][j];
          default: window_valid[j] <= shifted_valid[4][j];
        endcase
      end
    end
  end

  window_slot_t [WINDOW-1:0] window_next;

  always_comb begin
    for (int j = 0; j < WINDOW; j++) begin
      case (insert_accept)
        3'd0:    window_next[j] = shifted[0][j];
        3'd1:    window_next[j] = shifted[1][j];
        3'd2:    window_next[j] = shifted[2][j];
        3'd3:    window_next[j] = shifted[3][j];
        default: window_next[j] = shifted[4][j];
      endcase
    end
  end

  // An empty window with no beat or block in expansion stays empty, and then
  // holds its old places instead of loading unused pages. Every reader of a
  // place qualifies it with its valid bit.
  gated_bank #(.WIDTH($bits(window))) u_window (
    .clock       (clock),
    .enable      (window_busy),
    .test_enable (scan_enable),
    .data_in     (window_next),
    .data_out    (window)
  );

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      insert_candidate[k]       = window[k].candidate;
      insert_candidate[k].valid = window_valid[k];
    end
  end

  // BEATS OUT OF THE STORAGE
  // A beat counts against the queue from its load until the cycle after its
  // last page is accepted. The release is registered first, to keep the late
  // accept away from the counter.
  logic [5:0] beats_out;
  logic [2:0] beats_released;

  always_ff @(posedge clock) begin
    if (reset) begin
      beats_out      <= '0;
      beats_released <= '0;
    end else begin
      beats_out <= beats_out + 6'(load) - 6'(beats_released);
      case (insert_accept)
        3'd0:    beats_released <= beats_after[0];
        3'd1:    beats_released <= beats_after[1];
        3'd2:    beats_released <= beats_after[2];
        3'd3:    beats_released <= beats_after[3];
        default: beats_released <= beats_after[4];
      endcase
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
    logic [3:0]       block;
    logic [1:0]       lane;
    logic [3:0][31:0] skipped;
    logic [4:0][31:0] ahead;      // running offset at each descriptor
    logic [63:0]      address;
    logic [31:0]      length;
    logic [31:0]      offset;
    logic [32:0]      last;
    for (int d = 0; d < 4; d++) begin
      block[d]   = valid[d] & ~valid[4+d] & (lanes[96*d+64 +: 32] != '0);
      skipped[d] = valid[d] ? lanes[96*d+64 +: 32] : '0;
    end
    lane = '0;
    for (int d = 3; d >= 0; d--) begin
      if (block[d]) begin
        lane = 2'(d);
      end
    end

    // The offsets ahead of every descriptor are summed while the block is
    // still being found, so only a select waits for the lane. The offset
    // after the block is the one ahead of the next descriptor.
    ahead[0] = running;
    ahead[1] = running + skipped[0];
    ahead[2] = running + skipped[0] + skipped[1];
    ahead[3] = running + skipped[0] + skipped[1] + skipped[2];
    ahead[4] = running + skipped[0] + skipped[1] + skipped[2] + skipped[3];

    address = lanes[96*lane +: 64];
    length  = lanes[96*lane+64 +: 32];
    offset  = ahead[lane];
    last    = {21'd0, address[11:0]} + {1'b0, length} - 33'd1;

    sgl_step.found         = block != '0;
    sgl_step.more          = (block & ~(4'd1 << lane)) != '0;
    sgl_step.valid_after   = valid & ~(8'h11 << lane) & {4'hF, ~(4'hF >> (3 - lane))};
    sgl_step.running_after = ahead[3'(lane) + 3'd1];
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

  // Lane registers
  // They change only at a load, which needs a head beat, or while a beat is
  // in expansion, so they are clocked on expanding.
  typedef struct packed {
    logic [3:0]  cursor;
    logic [7:0]  valid;
    logic [31:0] offset;
    logic [31:0] first_offset;
    logic [9:0]  start;
  } lane_state_t;

  lane_state_t lane_state;
  lane_state_t lane_next;

  assign lane_cursor       = lane_state.cursor;
  assign beat_valid        = lane_state.valid;
  assign lane_offset       = lane_state.offset;
  assign lane_first_offset = lane_state.first_offset;
  assign lane_start        = lane_state.start;

  always_comb begin
    lane_next = lane_state;
    if (load) begin
      lane_next.cursor = {1'b0, head_first};
      if (step_head) begin
        lane_next.valid  = head_step.valid_after;
        lane_next.offset = head_step.running_after;
      end else if (head.sgl) begin
        lane_next.valid  = head.lane_valid;
        lane_next.offset = head.base_offset;
      end else begin
        lane_next.valid        = head.lane_valid;
        lane_next.offset       = head_offset;
        lane_next.first_offset = head_offset + {20'd0, head_start, 2'b00};
        lane_next.start        = head_start;
      end
    end else if (give_lanes) begin
      lane_next.cursor       = lane_cursor + 4'(page_count);
      lane_next.offset       = lane_offset + {17'd0, page_count, 12'd0};
      lane_next.first_offset = lane_offset + {17'd0, page_count, 12'd0};
      lane_next.start        = '0;
    end else if (step_beat) begin
      lane_next.valid  = beat_step.valid_after;
      lane_next.offset = beat_step.running_after;
    end
  end

  gated_bank #(.WIDTH($bits(lane_state_t))) u_lane (
    .clock       (clock),
    .enable      (expanding),
    .test_enable (scan_enable),
    .data_in     (lane_next),
    .data_out    (lane_state)
  );

  // Block registers
  typedef struct packed {
    logic        beat_last;
    logic [15:0] command_id;
    logic [3:0]  queue;
    logic [7:0]  slot;
    logic [51:0] frame;
    logic [20:0] pages;
    logic [9:0]  start;
    logic [9:0]  last;
    logic [31:0] offset;
    logic [31:0] first_offset;
  } block_state_t;

  block_state_t block_state;
  block_state_t block_next;

  assign block_beat_last    = block_state.beat_last;
  assign block_command_id   = block_state.command_id;
  assign block_queue        = block_state.queue;
  assign block_slot         = block_state.slot;
  assign block_frame        = block_state.frame;
  assign block_pages        = block_state.pages;
  assign block_start        = block_state.start;
  assign block_end          = block_state.last;
  assign block_offset       = block_state.offset;
  assign block_first_offset = block_state.first_offset;

  always_comb begin
    block_next = block_state;
    if (step_beat || step_head) begin
      block_next.beat_last    = step_head ? ~head_step.more : ~beat_step.more;
      block_next.command_id   = step_head ? head.command_id : beat_command_id;
      block_next.queue        = step_head ? head.queue      : beat_queue;
      block_next.slot         = step_head ? head.slot       : beat_slot;
      block_next.frame        = step_head ? head_step.frame        : beat_step.frame;
      block_next.pages        = step_head ? head_step.pages        : beat_step.pages;
      block_next.start        = step_head ? head_step.start_dword  : beat_step.start_dword;
      block_next.last         = step_head ? head_step.end_dword    : beat_step.end_dword;
      block_next.offset       = step_head ? head_step.page_offset  : beat_step.page_offset;
      block_next.first_offset = step_head ? head_step.first_offset : beat_step.first_offset;
    end else if (give_block) begin
      block_next.frame        = block_frame + 52'(page_count);
      block_next.pages        = block_pages - 21'(page_count);
      block_next.offset       = block_offset + {17'd0, page_count, 12'd0};
      block_next.first_offset = block_offset + {17'd0, page_count, 12'd0};
      block_next.start        = '0;
    end
  end

  // A step needs a beat in expansion or a head beat, and pages go only from a
  // valid block.
  gated_bank #(.WIDTH($bits(block_state_t))) u_block (
    .clock       (clock),
    .enable      (expanding),
    .test_enable (scan_enable),
    .data_in     (block_next),
    .data_out    (block_state)
  );

endmodule
