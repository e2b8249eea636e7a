// Command, list and tag tracking that feeds page inserts to the interval table.
module list_tracker
  import woodrush_psd_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset,          // synchronous, active high
  input  logic                         scan_enable,

  // CONFIGURATION
  input  config_t                      configuration,

  // REQUESTS FROM THE PORT REGISTER
  input  tracked_request_t             request,

  // COMPLETION PORTS
  input  logic                         cpl_valid,
  input  logic                         cpl_start,
  input  logic                         cpl_end,
  input  logic [127:0]                 cpl_header,
  input  logic [511:0]                 cpl_payload,

  // PAGE INSERTS
  output insert_candidate_t [3:0]      insert_candidate,
  input  logic [2:0]                   insert_accept,  // leading candidates written at this edge

  // FLAGS, COUNTS AND STATUS
  output flag_t [FLAG_SOURCES-1:0]     flag,
  output logic [15:1]                  event_pulse,
  output logic                         command_pulse,
  output logic [5:0]                   match_entries_used,
  output logic [5:0]                   queue_beats_used
);

  localparam int ENTRIES = MATCH_ENTRIES;

  // REQUEST SIDE
  logic       read_valid;
  logic [9:0] read_tag;
  logic       sq_hit;
  logic [3:0] sq_queue;

  queue_filter u_queue_filter (
    .clock         (clock),
    .reset         (reset),
    .configuration (configuration),
    .request       (request),
    .read_valid    (read_valid),
    .read_tag      (read_tag),
    .sq_hit        (sq_hit),
    .sq_queue      (sq_queue)
  );

  logic                       lookup_hit;
  logic [4:0]                 lookup_entry;
  logic [2:0]                 lookup_generation;
  logic                       lookup_sgl;
  logic [12:0]                lookup_end_offset;
  logic                       lookup_double;
  logic [3:0]                 lookup_queue;
  logic [15:0]                lookup_command_id;
  logic [3:0]                 lookup_second_queue;
  logic [15:0]                lookup_second_command_id;
  logic                       alloc_valid;
  list_pointer_t              alloc;
  logic                       alloc_granted;
  logic                       update_write;
  logic [4:0]                 update_entry;
  logic                       update_span;
  logic [51:0]                update_frame;
  logic [8:0]                 update_start_qword;
  logic [8:0]                 update_end_qword;
  logic [31:0]                update_offset;
  logic [9:0]                 update_walked;
  logic [ENTRIES-1:0]         free_mask;
  logic [ENTRIES-1:0]         walk_free_mask;
  logic [ENTRIES-1:0]         release_mask;
  logic [ENTRIES-1:0]         reuse_free_mask;
  logic [ENTRIES-1:0]         drop_free_mask;
  logic [ENTRIES-1:0]         late_free_mask;
  match_entry_t [ENTRIES-1:0] entries;
  logic [ENTRIES-1:0]         advance_mask;

  match_array #(
    .ENTRIES (ENTRIES)
  ) u_match_array (
    .clock               (clock),
    .reset               (reset),
    .scan_enable         (scan_enable),
    .request             (request),
    .lookup_hit          (lookup_hit),
    .lookup_entry        (lookup_entry),
    .lookup_generation   (lookup_generation),
    .lookup_sgl          (lookup_sgl),
    .lookup_end_offset   (lookup_end_offset),
    .lookup_double       (lookup_double),
    .lookup_queue             (lookup_queue),
    .lookup_command_id        (lookup_command_id),
    .lookup_second_queue      (lookup_second_queue),
    .lookup_second_command_id (lookup_second_command_id),
    .alloc_valid         (alloc_valid),
    .alloc               (alloc),
    .release_mask        (release_mask),
    .alloc_granted       (alloc_granted),
    .update_write        (update_write),
    .update_entry        (update_entry),
    .update_span         (update_span),
    .update_frame        (update_frame),
    .update_start_qword  (update_start_qword),
    .update_end_qword    (update_end_qword),
    .update_offset       (update_offset),
    .update_walked       (update_walked),
    .free_mask           (free_mask),
    .late_free_mask      (late_free_mask),
    .entries             (entries),
    .advance_mask        (advance_mask),
    .used                (match_entries_used)
  );

  // An SQ fetch is never also a list fetch.
  logic        read_tracked;
  tag_record_t read_record;

  assign read_tracked = sq_hit | lookup_hit;

  always_comb begin
    read_record            = '0;
    read_record.end_offset = lookup_end_offset;
    if (sq_hit) begin
      read_record.kind  = FETCH_SQ;
      read_record.queue = sq_queue;
    end else begin
      read_record.kind       = lookup_sgl ? FETCH_SGL : FETCH_PRP;
      read_record.entry      = lookup_entry;
      read_record.generation = lookup_generation;
    end
  end

  // TAG TABLE
  logic        tag_lookup_valid;
  logic [9:0]  tag_lookup_tag;
  logic        tag_lookup_last;
  logic        record_valid;
  tag_record_t record;
  logic        record_stale;
  logic        lost_valid;
  logic        lost_sq;
  logic [3:0]  lost_queue;
  logic [3:0]  lost_entry;
  logic        lost_stale;
  logic        alias_pulse;
  logic        buffer_full_pulse;
  logic [ENTRIES-1:0] advanced;

  tag_table u_tag_table (
    .clock             (clock),
    .reset             (reset),
    .scan_enable       (scan_enable),
    .read_valid        (read_valid),
    .read_tag          (read_tag),
    .read_tracked      (read_tracked),
    .read_record       (read_record),
    .advance_mask      (advance_mask),
    .advanced          (advanced),
    .lookup_valid      (tag_lookup_valid),
    .lookup_tag        (tag_lookup_tag),
    .lookup_last       (tag_lookup_last),
    .record_valid      (record_valid),
    .record            (record),
    .record_stale      (record_stale),
    .lost_valid        (lost_valid),
    .lost_sq           (lost_sq),
    .lost_queue        (lost_queue),
    .lost_entry        (lost_entry),
    .lost_stale        (lost_stale),
    .alias_pulse       (alias_pulse),
    .buffer_full_pulse (buffer_full_pulse)
  );

  // COMPLETION SIDE
  logic         context_read;
  logic [7:0]   context_read_slot;
  logic         context_write;
  logic [7:0]   context_write_slot;
  logic [127:0] context_write_data;
  logic [127:0] context_read_data;
  logic [511:0] port_payload;
  logic         sq_command;
  logic [3:0]   sq_command_queue;
  logic         sq_partial;
  logic [511:0] extract_payload;
  logic         walk_push_valid;
  queue_beat_t  walk_push_beat;
  logic [4:0]   walk_push_entry;
  logic         push_dropped;
  logic         segment_valid;
  list_pointer_t segment;
  flag_t        walk_flag;
  logic         next_read;
  logic [7:0]   next_read_slot;
  logic         next_stored_valid;
  logic [63:0]  next_stored;
  logic         next_taken;
  logic         next_own_entry;
  logic [7:0]   next_taken_slot;
  logic [63:0]  next_taken_address;
  logic         stage3_valid;
  logic         stage5_valid;
  logic         walk_valid;

  chain_walker #(
    .ENTRIES (ENTRIES)
  ) u_chain_walker (
    .clock           (clock),
    .reset           (reset),
    .scan_enable     (scan_enable),
    .cpl_valid       (cpl_valid),
    .cpl_start       (cpl_start),
    .cpl_header      (cpl_header),
    .cpl_payload     (cpl_payload),
    .lookup_valid    (tag_lookup_valid),
    .lookup_tag      (tag_lookup_tag),
    .lookup_last     (tag_lookup_last),
    .record_valid    (record_valid),
    .record          (record),
    .record_stale    (record_stale),
    .entries         (entries),
    .context_read    (context_read),
    .context_slot    (context_read_slot),
    .context_data    (context_read_data),
    .port_payload    (port_payload),
    .sq_command      (sq_command),
    .sq_queue        (sq_command_queue),
    .sq_partial      (sq_partial),
    .extract_payload (extract_payload),
    .push_valid      (walk_push_valid),
    .push_beat       (walk_push_beat),
    .push_entry      (walk_push_entry),
    .push_dropped    (push_dropped),
    .free_mask       (walk_free_mask),
    .release_mask    (release_mask),
    .segment_valid   (segment_valid),
    .segment         (segment),
    .walk_flag       (walk_flag),
    .next_read          (next_read),
    .next_read_slot     (next_read_slot),
    .next_stored_valid  (next_stored_valid),
    .next_stored        (next_stored),
    .next_taken         (next_taken),
    .next_own_entry     (next_own_entry),
    .next_taken_slot    (next_taken_slot),
    .next_taken_address (next_taken_address),
    .update_write        (update_write),
    .update_entry        (update_entry),
    .update_span         (update_span),
    .update_frame        (update_frame),
    .update_start_qword  (update_start_qword),
    .update_end_qword    (update_end_qword),
    .update_offset       (update_offset),
    .update_walked       (update_walked),
    .stage3_valid        (stage3_valid),
    .stage5_valid        (stage5_valid),
    .walk_valid          (walk_valid)
  );

  logic         extract_push_valid;
  queue_beat_t  extract_push_beat;
  logic          extract_alloc_valid;
  list_pointer_t extract_alloc;
  flag_t        extract_flag;
  flag_t        reuse_flag;
  logic         new_command;
  logic         untracked_pulse;
  logic [1:0]       taken_valid;
  logic [1:0][7:0]  taken_slot;

  entry_extractor #(
    .ENTRIES (ENTRIES)
  ) u_entry_extractor (
    .clock           (clock),
    .reset           (reset),
    .configuration   (configuration),
    .port_payload    (port_payload),
    .sq_command      (sq_command),
    .sq_queue        (sq_command_queue),
    .extract_payload (extract_payload),
    .entries         (entries),
    .context_write   (context_write),
    .context_slot    (context_write_slot),
    .context_data    (context_write_data),
    .reuse_free_mask (reuse_free_mask),
    .reuse_flag      (reuse_flag),
    .command_pulse   (new_command),
    .untracked_pulse (untracked_pulse),
    .taken_valid     (taken_valid),
    .taken_slot      (taken_slot),
    .push_valid      (extract_push_valid),
    .push_beat       (extract_push_beat),
    .alloc_valid     (extract_alloc_valid),
    .alloc           (extract_alloc),
    .extract_flag    (extract_flag)
  );

  // CONTEXT TABLE
  // A beat is either an SQ entry or a list beat, so the extractor's write and
  // the walker's read never fall in the same cycle.
  sram_256x128 u_context_table (
    .clock        (clock),
    .enable       (context_write | context_read),
    .write_enable (context_write),
    .address      (context_write ? context_write_slot : context_read_slot),
    .write_data   (context_write_data),
    .read_data    (context_read_data)
  );

  // STAGE 6: QUEUE PUSH AND ALLOCATION
  // The walker and the extractor push from the same beat stage, and allocate
  // from the same stage one later, so at most one of them does so in a cycle.
  // The beat and the pointer are chosen by the extractor's early valids
  // rather than the walk result, which settles late. For the same reason they
  // are clocked on any valid beat at stage 5, since every push and allocation
  // comes from one.
  logic          push_valid;
  logic          push_from_walk;
  queue_beat_t   push_beat;
  logic [4:0]    push_entry;
  logic          queue_full;
  logic          extract_alloc_ready;
  list_pointer_t extract_pointer;

  always_ff @(posedge clock) begin
    if (reset) begin
      push_valid          <= 1'b0;
      extract_alloc_ready <= 1'b0;
    end else begin
      push_valid          <= walk_push_valid | extract_push_valid;
      extract_alloc_ready <= extract_alloc_valid;
    end
    push_from_walk <= walk_push_valid;
    push_entry     <= walk_push_entry;
  end

  gated_bank #(.WIDTH($bits(queue_beat_t))) u_push_beat (
    .clock       (clock),
    .enable      (stage5_valid),
    .test_enable (scan_enable),
    .data_in     (extract_push_valid ? extract_push_beat : walk_push_beat),
    .data_out    (push_beat)
  );

  gated_bank #(.WIDTH($bits(list_pointer_t))) u_extract_pointer (
    .clock       (clock),
    .enable      (stage5_valid),
    .test_enable (scan_enable),
    .data_in     (extract_alloc),
    .data_out    (extract_pointer)
  );

  assign alloc_valid = segment_valid | extract_alloc_ready;
  assign alloc       = extract_alloc_ready ? extract_pointer : segment;

  logic queue_drop;

  assign queue_drop   = push_valid & queue_full;
  assign push_dropped = queue_drop & push_from_walk;

  always_comb begin
    drop_free_mask = '0;
    if (push_dropped) begin
      drop_free_mask[push_entry] = 1'b1;
      if (entries[push_entry].has_successor) begin
        drop_free_mask[entries[push_entry].successor] = 1'b1;
      end
    end
  end

  assign free_mask = walk_free_mask | reuse_free_mask | drop_free_mask;

  insert_queue u_insert_queue (
    .clock            (clock),
    .reset            (reset),
    .scan_enable      (scan_enable),
    .push_valid       (push_valid),
    .push_beat        (push_beat),
    .full             (queue_full),
    .insert_candidate (insert_candidate),
    .insert_accept    (insert_accept),
    .beats_used       (queue_beats_used)
  );

  // NEXT-ADDRESS TABLE
  // Each slot holds the address of the list page or segment its entries were
  // given last. Reads come at a fixed stage and win the port; writes wait in
  // a one-word buffer for a free cycle.
  logic         address_write;
  logic [7:0]   address_write_slot;
  logic [63:0]  address_write_data;

  assign address_write      = (extract_alloc_ready & alloc_granted)
                            | (next_taken & (next_own_entry | alloc_granted));
  assign address_write_slot = extract_alloc_ready ? extract_pointer.slot : next_taken_slot;
  assign address_write_data = extract_alloc_ready ? {extract_pointer.frame, extract_pointer.start_qword, 3'b000}
                                                  : next_taken_address;

  logic         waiting_valid;
  logic [7:0]   waiting_slot;
  logic [63:0]  waiting_data;
  logic [255:0] address_valid;
  logic         waiting_hit;
  logic         table_read;
  logic         waiting_written;
  logic         waiting_lost;
  logic         address_update;    // an address write may come
  logic         valid_update;      // an address_valid bit may change

  // Address writes follow an allocation of the extractor or a walk result,
  // and a new command's slot comes with a beat at stage 3.
  assign address_update = extract_alloc_ready | walk_valid;
  assign valid_update   = reset | stage3_valid | address_update;

  assign waiting_hit     = waiting_valid & (waiting_slot == next_read_slot);
  assign table_read      = next_read & address_valid[next_read_slot] & ~waiting_hit;
  assign waiting_written = waiting_valid & ~table_read;
  assign waiting_lost    = address_write & waiting_valid & ~waiting_written
                         & (waiting_slot != address_write_slot);

  always_ff @(posedge clock) begin
    if (reset) begin
      waiting_valid <= 1'b0;
    end else if (address_write) begin
      waiting_valid <= 1'b1;
    end else if (waiting_written) begin
      waiting_valid <= 1'b0;
    end
  end

  // The write itself settles late, so the buffer holds its word by a select
  // and is clocked on the earlier condition.
  gated_bank #(.WIDTH(8)) u_waiting_slot (
    .clock       (clock),
    .enable      (address_update),
    .test_enable (scan_enable),
    .data_in     (address_write ? address_write_slot : waiting_slot),
    .data_out    (waiting_slot)
  );

  gated_bank #(.WIDTH(64)) u_waiting_data (
    .clock       (clock),
    .enable      (address_update),
    .test_enable (scan_enable),
    .data_in     (address_write ? address_write_data : waiting_data),
    .data_out    (waiting_data)
  );

  // A word is valid from its write until a new command takes the slot. A word
  // that lost its place in the buffer is dropped, so the slot takes its next
  // chain element as new.
  for (genvar g = 0; g < 16; g++) begin : gen_address_valid
    logic        group_clock;
    logic [15:0] group_valid;

    clock_gate u_gate (
      .clock       (clock),
      .enable      (valid_update),
      .test_enable (scan_enable),
      .gated_clock (group_clock)
    );

    always_ff @(posedge group_clock) begin
      for (int r = 0; r < 16; r++) begin
        if (reset || (context_write && context_write_slot == 8'(16 * g + r))) begin
          group_valid[r] <= 1'b0;
        end else if (address_write && address_write_slot == 8'(16 * g + r)) begin
          group_valid[r] <= 1'b1;
        end else if (waiting_lost && waiting_slot == 8'(16 * g + r)) begin
          group_valid[r] <= 1'b0;
        end
      end
    end

    assign address_valid[16*g +: 16] = group_valid;
  end

  logic [63:0] table_data;

  sram_256x64 u_next_address (
    .clock        (clock),
    .enable       (table_read | waiting_valid),
    .write_enable (~table_read),
    .address      (table_read ? next_read_slot : waiting_slot),
    .write_data   (waiting_data),
    .read_data    (table_data)
  );

  // Read result, kept current with the writes of the two cycles it takes
  logic        stored_pending;
  logic        stored_read;
  logic [7:0]  stored_slot;
  logic [63:0] stored_data;
  logic        write_here;
  logic        write_late;

  assign write_here = address_write & (address_write_slot == next_read_slot);
  assign write_late = address_write & (address_write_slot == stored_slot);

  always_ff @(posedge clock) begin
    if (reset) begin
      stored_pending    <= 1'b0;
      next_stored_valid <= 1'b0;
    end else begin
      stored_pending    <= next_read;
      next_stored_valid <= stored_pending
                         & ~(context_write & (context_write_slot == stored_slot))
                         & (write_late
                          | (address_valid[stored_slot] & ~(waiting_lost & (waiting_slot == stored_slot))));
    end
    stored_read <= table_read & ~write_here;
    stored_slot <= next_read_slot;
  end

  // The words are used only after a table read, so they are clocked with it.
  gated_bank #(.WIDTH(64)) u_stored_data (
    .clock       (clock),
    .enable      (next_read),
    .test_enable (scan_enable),
    .data_in     (write_here ? address_write_data : waiting_data),
    .data_out    (stored_data)
  );

  gated_bank #(.WIDTH(64)) u_next_stored (
    .clock       (clock),
    .enable      (stored_pending),
    .test_enable (scan_enable),
    .data_in     (write_late ? address_write_data : stored_read ? table_data : stored_data),
    .data_out    (next_stored)
  );

  // LATE FREES
  // Entries taken, or given a new span, at the last edge are freed at this
  // one in two cases. A walked Segment descriptor moved its own entry onto
  // the next segment, and the segment's second page found no free entry: a
  // segment is tracked whole or not at all, and the refusal is the only
  // ARRAY_FULL of that edge. Or a new command took the slot of those entries
  // one or two edges before: an old command's chain pointer or Segment
  // descriptor was walked ahead of that free, and its stage-6 result took
  // them at the free's own edge or one later. A new command's own entries
  // come three edges after it takes its slot. Every entry taken at an edge
  // comes with an address write at that edge, so the write buffer holds
  // their slot.
  logic late_free;

  assign late_free      = event_pulse[REASON_ARRAY_FULL]
                        | (taken_valid[0] & (waiting_slot == taken_slot[0]))
                        | (taken_valid[1] & (waiting_slot == taken_slot[1]));
  assign late_free_mask = advanced & {ENTRIES{late_free}};

  // REFUSED LIST FETCHES
  // The tag table reports an alias or a full write buffer one edge after the
  // read, so the command of the read's entry is kept for that edge. It is the
  // command the lookup registered with the entry and its generation, not a
  // command that takes the entry at that edge.
  logic        refused_list;
  logic [3:0]  refused_queue;
  logic [15:0] refused_command_id;

  always_ff @(posedge clock) begin
    refused_list       <= ~sq_hit;
    refused_queue      <= lookup_queue;
    refused_command_id <= lookup_command_id;
  end

  // SLOT REUSE FLAG
  // The slot compare and the flag select do not fit in one cycle, so the old
  // command's flag is registered first and reaches the log one edge later.
  flag_t reuse_flag_late;

  always_ff @(posedge clock) begin
    if (reset) begin
      reuse_flag_late <= '0;
    end else begin
      reuse_flag_late <= reuse_flag;
    end
  end

  // FLAGS
  flag_t [FLAG_SOURCES-1:0] flag_source;

  always_comb begin
    flag_source = '0;

    // The commands of the two entries as the lookup saw them.
    flag_source[0].valid      = read_valid & ~sq_hit & lookup_hit & lookup_double;
    flag_source[0].reason     = REASON_DOUBLE_HIT;
    flag_source[0].queue      = lookup_queue;
    flag_source[0].command_id = lookup_command_id;
    flag_source[1]            = flag_source[0];
    flag_source[1].queue      = lookup_second_queue;
    flag_source[1].command_id = lookup_second_command_id;

    // A list record whose entry has a new generation, or that is stale, no
    // longer names its command and is ignored.
    flag_source[2].reason = REASON_LOST_FETCH;
    if (lost_valid && lost_sq) begin
      flag_source[2].valid = 1'b1;
      flag_source[2].queue = lost_queue;
    end else if (lost_valid) begin
      flag_source[2].valid      = entries[lost_entry].valid
                                & ~advanced[lost_entry]
                                & ~lost_stale;
      flag_source[2].queue      = entries[lost_entry].queue;
      flag_source[2].command_id = entries[lost_entry].command_id;
    end

    flag_source[3] = reuse_flag_late;
    flag_source[4] = walk_flag;
    flag_source[5] = extract_flag;

    flag_source[6].valid      = queue_drop;
    flag_source[6].reason     = REASON_QUEUE_FULL;
    flag_source[6].queue      = push_beat.queue;
    flag_source[6].command_id = push_beat.command_id;

    flag_source[7].valid      = alloc_valid & (~alloc_granted | alloc.long_segment);
    flag_source[7].reason     = alloc_granted ? REASON_LONG_SEGMENT : REASON_ARRAY_FULL;
    flag_source[7].queue      = alloc.queue;
    flag_source[7].command_id = alloc.command_id;

    flag_source[8].valid      = (alias_pulse | buffer_full_pulse) & refused_list;
    flag_source[8].reason     = alias_pulse ? REASON_TAG_ALIAS : REASON_BUFFER_FULL;
    flag_source[8].queue      = refused_queue;
    flag_source[8].command_id = refused_command_id;
  end

  // EVENTS
  logic [15:1] event_next;

  always_comb begin
    event_next = '0;
    for (int i = 0; i < FLAG_SOURCES; i++) begin
      if (flag_source[i].valid) begin
        event_next[flag_source[i].reason] = 1'b1;
      end
    end
    event_next[REASON_TAG_ALIAS]        = alias_pulse;
    event_next[REASON_BUFFER_FULL]      = buffer_full_pulse;
    event_next[REASON_SQ_PARTIAL]       = sq_partial;
    event_next[REASON_UNTRACKED_OPCODE] = untracked_pulse;
  end

  // Every flag of a cycle goes to the log, which places them in source order.
  // Only the valid bits are reset, and the rest loads with a flag.
  logic [FLAG_SOURCES-1:0] flag_valid;
  flag_t [FLAG_SOURCES-1:0] flag_held;

  always_comb begin
    for (int i = 0; i < FLAG_SOURCES; i++) begin
      flag_valid[i] = flag_source[i].valid;
    end
  end

  gated_bank #(.WIDTH($bits(flag_source))) u_flag (
    .clock       (clock),
    .enable      (|flag_valid),
    .test_enable (scan_enable),
    .data_in     (flag_source),
    .data_out    (flag_held)
  );

  logic [FLAG_SOURCES-1:0] flag_held_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      flag_held_valid <= '0;
      event_pulse     <= '0;
      command_pulse   <= 1'b0;
    end else begin
      flag_held_valid <= flag_valid;
      event_pulse     <= event_next;
      command_pulse   <= new_command;
    end
  end

  always_comb begin
    for (int i = 0; i < FLAG_SOURCES; i++) begin
      flag[i]       = flag_held[i];
      flag[i].valid = flag_held_valid[i];
    end
  end

endmodule
