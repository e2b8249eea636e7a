// Match entries of tracked list pages, compared with every device read.
module match_array
  import woodrush_psd_pkg::*;
#(
  parameter int ENTRIES    = MATCH_ENTRIES,
  parameter int GROUP_SIZE = 8
) (
  input  logic                       clock,
  input  logic                       reset,
  input  logic                       scan_enable,
  input  tracked_request_t           request,

  // LOOKUP, STAGE 3
  output logic                       lookup_hit,
  output logic [4:0]                 lookup_entry,
  output logic [2:0]                 lookup_generation,
  output logic                       lookup_sgl,
  output logic [12:0]                lookup_end_offset,
  output logic                       lookup_double,
  // commands of the lowest two hits, from the same view as the generation
  output logic [3:0]                 lookup_queue,
  output logic [15:0]                lookup_command_id,
  output logic [3:0]                 lookup_second_queue,
  output logic [15:0]                lookup_second_command_id,

  // ALLOCATION
  input  logic                       alloc_valid,
  input  list_pointer_t              alloc,
  input  logic [ENTRIES-1:0]         release_mask,   // ending at this edge, free for the allocation
  output logic                       alloc_granted,

  // WALK STATE, OR A NEW SPAN WITH A NEW GENERATION
  input  logic                       update_write,
  input  logic [4:0]                 update_entry,
  input  logic                       update_span,
  input  logic [51:0]                update_frame,
  input  logic [8:0]                 update_start_qword,
  input  logic [8:0]                 update_end_qword,
  input  logic [31:0]                update_offset,
  input  logic [9:0]                 update_walked,

  input  logic [ENTRIES-1:0]         free_mask,
  input  logic [ENTRIES-1:0]         late_free_mask, // taken at the last edge and freed now

  // STATE
  output match_entry_t [ENTRIES-1:0] entries,
  output logic [ENTRIES-1:0]         advance_mask,   // generation changes at this edge
  output logic [5:0]                 used
);

  localparam int GROUPS = (ENTRIES + GROUP_SIZE - 1) / GROUP_SIZE;

  // REQUEST COPIES, ONE PER GROUP OF ENTRIES
  logic [9:0]  request_length;
  logic [10:0] request_end_dword;

  assign request_length    = request.length_dwords;
  assign request_end_dword = {1'b0, request.address[11:2]} + {(request_length == '0), request_length};

  logic [GROUPS-1:0]       copy_read;
  logic [GROUPS-1:0][51:0] copy_frame;
  logic [GROUPS-1:0][8:0]  copy_first_qword;
  logic [GROUPS-1:0][8:0]  copy_last_qword;
  logic [12:0]             copy_end_offset;

  always_ff @(posedge clock) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (reset) begin
        copy_read[g] <= 1'b0;
      end else begin
        copy_read[g] <= request.valid & ~request.write;
      end
      copy_frame[g]       <= request.address[63:12];
      copy_first_qword[g] <= request.address[11:3];
      copy_last_qword[g]  <= 9'((request_end_dword - 11'd1) >> 1);
    end
    copy_end_offset <= {request_end_dword, 2'b00};
  end

  // SPAN COMPARE
  logic [ENTRIES-1:0] span_hit;
  logic [ENTRIES-1:0] renewed;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      span_hit[i] = copy_read[i / GROUP_SIZE]
                  & entries[i].valid
                  & (copy_frame[i / GROUP_SIZE] == entries[i].frame)
                  & (copy_first_qword[i / GROUP_SIZE] <= entries[i].end_qword)
                  & (copy_last_qword[i / GROUP_SIZE] >= entries[i].start_qword);
    end
  end

  // Entries given a new span at this edge drop out of the hit vector, because
  // their generation is read after the change.
  logic [ENTRIES-1:0] hit_vector;
  logic [12:0]        hit_end_offset;

  always_ff @(posedge clock) begin
    if (reset) begin
      hit_vector <= '0;
    end else begin
      hit_vector <= span_hit & ~renewed;
    end
    hit_end_offset <= copy_end_offset;
  end

  // LOWEST TWO HITS
  logic [4:0]         first_index;
  logic [4:0]         second_index;
  logic [ENTRIES-1:0] rest_vector;

  always_comb begin
    first_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (hit_vector[i]) begin
        first_index = 5'(i);
      end
    end
    rest_vector  = hit_vector & ~(ENTRIES'(1) << first_index);
    second_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (rest_vector[i]) begin
        second_index = 5'(i);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      lookup_hit    <= 1'b0;
      lookup_double <= 1'b0;
    end else begin
      lookup_hit    <= |hit_vector;
      lookup_double <= |rest_vector;
    end
    lookup_entry        <= first_index;
    lookup_generation   <= entries[first_index].generation;
    lookup_sgl          <= entries[first_index].sgl;
    lookup_end_offset   <= hit_end_offset;
    lookup_queue             <= entries[first_index].queue;
    lookup_command_id        <= entries[first_index].command_id;
    lookup_second_queue      <= entries[second_index].queue;
    lookup_second_command_id <= entries[second_index].command_id;
  end

  // The generation of an entry changes with each allocation and new span.
  assign advance_mask = renewed;

  // LOWEST FREE ENTRIES
  logic [ENTRIES-1:0] free_vector;
  logic [ENTRIES-1:0] free_rest;
  logic [4:0]         free_first;
  logic [4:0]         free_second;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      free_vector[i] = ~entries[i].valid | release_mask[i];
    end
    free_first = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (free_vector[i]) begin
        free_first = 5'(i);
      end
    end
    free_rest   = free_vector & ~(ENTRIES'(1) << free_first);
    free_second = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (free_rest[i]) begin
        free_second = 5'(i);
      end
    end
  end

  assign alloc_granted = alloc_valid & (|free_vector) & (~alloc.pair | (|free_rest));

  logic [51:0] next_frame;

  assign next_frame = alloc.frame + 52'd1;

  // ENTRY UPDATE
  // An allocation takes a free entry and an update reaches an entry in use.
  // Where an ending entry is taken again, the allocation wins over the walk
  // update of the same edge.
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic first_here;
    logic next_here;
    logic alloc_here;
    logic update_here;
    logic span_here;
    logic link_here;

    assign first_here = alloc_granted & ~alloc.next_only & (free_first == 5'(i));
    assign next_here  = alloc_granted & ((alloc.next_only & (free_first == 5'(i)))
                                       | (alloc.pair & (free_second == 5'(i))));
    assign alloc_here = first_here | next_here;
    assign update_here = update_write & (update_entry == 5'(i));
    assign span_here   = update_here & update_span;
    assign link_here  = alloc_granted & alloc.next_only & (alloc.link_entry == 5'(i));
    assign renewed[i] = alloc_here | span_here;

    // Fields are clocked by who writes them: the owner at allocation, the span
    // at allocation or a new span, the walk state at allocation or an update.
    logic owner_clock;
    logic span_clock;
    logic state_clock;

    clock_gate u_owner_gate (
      .clock       (clock),
      .enable      (alloc_here),
      .test_enable (scan_enable),
      .gated_clock (owner_clock)
    );

    clock_gate u_span_gate (
      .clock       (clock),
      .enable      (alloc_here | span_here),
      .test_enable (scan_enable),
      .gated_clock (span_clock)
    );

    clock_gate u_state_gate (
      .clock       (clock),
      .enable      (alloc_here | update_here),
      .test_enable (scan_enable),
      .gated_clock (state_clock)
    );

    logic        valid;
    logic [2:0]  generation;
    logic        has_successor;
    logic [4:0]  successor;
    logic        sgl;
    logic [7:0]  slot;
    logic [15:0] command_id;
    logic [3:0]  queue;
    logic [51:0] frame;
    logic [8:0]  start_qword;
    logic [8:0]  end_qword;
    logic [31:0] offset;
    logic        waiting;
    logic [9:0]  walked;

    always_ff @(posedge clock) begin
      if (reset) begin
        valid      <= 1'b0;
        generation <= '0;
      end else begin
        // An entry is never taken at the edge after it was taken, so the
        // late free comes first.
        if (late_free_mask[i]) begin
          valid <= 1'b0;
        end else if (alloc_here) begin
          valid <= 1'b1;
        end else if (free_mask[i]) begin
          valid <= 1'b0;
        end
        if (alloc_here || span_here) begin
          generation <= generation + 3'd1;
        end
      end

      // A new segment's span and the link to its next page come together.
      if (first_here) begin
        has_successor <= alloc.pair;
        successor     <= free_second;
      end else if (link_here) begin
        has_successor <= 1'b1;
        successor     <= free_first;
      end else if (next_here || span_here) begin
        has_successor <= 1'b0;
      end
    end

    always_ff @(posedge owner_clock) begin
      sgl        <= alloc.sgl;
      slot       <= alloc.slot;
      command_id <= alloc.command_id;
      queue      <= alloc.queue;
    end

    always_ff @(posedge span_clock) begin
      if (first_here) begin
        frame       <= alloc.frame;
        start_qword <= alloc.start_qword;
        end_qword   <= alloc.end_qword;
      end else if (next_here) begin
        frame       <= next_frame;
        start_qword <= '0;
        end_qword   <= alloc.next_end_qword;
      end else begin
        frame       <= update_frame;
        start_qword <= update_start_qword;
        end_qword   <= update_end_qword;
      end
    end

    // A new span or allocation restarts the walk state.
    always_ff @(posedge state_clock) begin
      offset <= alloc_here ? alloc.offset : update_offset;
      if (alloc_here || update_span) begin
        waiting <= next_here;
        walked  <= '0;
      end else begin
        waiting <= 1'b0;
        walked  <= update_walked;
      end
    end

    assign entries[i] = '{
      valid:         valid,
      sgl:           sgl,
      generation:    generation,
      frame:         frame,
      start_qword:   start_qword,
      end_qword:     end_qword,
      slot:          slot,
      command_id:    command_id,
      queue:         queue,
      waiting:       waiting,
      moving:        1'b0,
      chained:       1'b0,
      walked:        walked,
      offset:        offset,
      next_pages:    '0,
      has_successor: has_successor,
      successor:     successor
    };
  end

  // ENTRIES IN USE
  always_comb begin
    used = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      used = used + 6'(entries[i].valid);
    end
  end

endmodule
