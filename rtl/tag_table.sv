// Tag records of tracked fetches, looked up by the completions.
module tag_table
  import woodrush_psd_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,

  // REQUEST SIDE
  input  logic        read_valid,
  input  logic [9:0]  read_tag,
  input  logic        read_tracked,
  input  tag_record_t read_record,

  // MATCH ENTRIES WHOSE GENERATION CHANGES AT THIS EDGE
  input  logic [MATCH_ENTRIES-1:0] advance_mask,
  output logic [MATCH_ENTRIES-1:0] advanced,      // changed at the last edge

  // COMPLETION SIDE, AT THE PORT REGISTER
  input  logic        lookup_valid,
  input  logic [9:0]  lookup_tag,
  input  logic        lookup_last,     // completion ends its request

  // TWO CYCLES AFTER THE LOOKUP
  output logic        record_valid,
  output tag_record_t record,
  output logic        record_stale,    // list record whose entry has changed since

  // LOST FETCHES, AT THE EDGE AFTER THE LOSS
  output logic        lost_valid,
  output logic        lost_sq,         // SQ fetch, else list fetch
  output logic [3:0]  lost_queue,      // SQ fetches
  output logic [3:0]  lost_entry,      // list fetches
  output logic        lost_stale,      // list record whose entry has changed since

  // COUNTED EVENTS
  output logic        alias_pulse,
  output logic        buffer_full_pulse
);

  localparam int BUFFER_DEPTH = 4;
  localparam int RECORD_BITS  = $bits(tag_record_t);

  // VALID AND TAG[9:8] FLOPS
  logic [255:0]      tag_valid;
  logic [255:0][1:0] tag_high;

  // WRITE BUFFER, ENTRY 0 OLDEST
  logic [2:0]                          buffer_count;
  logic [BUFFER_DEPTH-1:0][7:0]        buffer_address;
  tag_record_t [BUFFER_DEPTH-1:0]      buffer_record;

  // REQUEST SIDE CHECKS
  logic [7:0] read_index;
  logic       read_same;
  logic       read_lost;
  logic       read_alias;
  logic       read_full;
  logic       read_store;

  assign read_index = read_tag[7:0];
  assign read_same  = tag_valid[read_index] & (tag_high[read_index] == read_tag[9:8]);
  assign read_lost  = read_valid & read_same;
  assign read_alias = read_valid & read_tracked & tag_valid[read_index] & ~read_same;
  assign read_full  = read_valid & read_tracked & ~read_alias & (buffer_count == 3'(BUFFER_DEPTH));
  assign read_store = read_valid & read_tracked & ~read_alias & ~read_full;

  // COMPLETION SIDE CHECKS
  logic [7:0] lookup_index;
  logic       lookup_hit;

  assign lookup_index = lookup_tag[7:0];
  assign lookup_hit   = lookup_valid
                      & tag_valid[lookup_index]
                      & (tag_high[lookup_index] == lookup_tag[9:8]);

  // BUFFER FORWARDING, YOUNGEST MATCH
  logic        lookup_forward;
  tag_record_t lookup_forward_record;

  always_comb begin
    lookup_forward        = 1'b0;
    lookup_forward_record = buffer_record[0];
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (3'(i) < buffer_count && buffer_address[i] == lookup_index) begin
        lookup_forward        = 1'b1;
        lookup_forward_record = buffer_record[i];
      end
    end
  end

  // PORT ARBITRATION: COMPLETION READ, BUFFER DRAIN
  logic        lookup_read;
  logic        drain;
  logic        pop;
  logic [7:0]  port_address;
  logic [31:0] port_read_data;

  assign lookup_read  = lookup_hit & ~lookup_forward;
  assign drain        = ~lookup_read & (buffer_count != '0);
  assign pop          = drain;
  assign port_address = lookup_read ? lookup_index : buffer_address[0];

  sram_256x32 u_sram (
    .clock        (clock),
    .enable       (lookup_read | drain),
    .write_enable (drain),
    .address      (port_address),
    .write_data   ({{(32 - RECORD_BITS){1'b0}}, buffer_record[0]}),
    .read_data    (port_read_data)
  );

  logic lookup_clear;

  assign lookup_clear = lookup_hit & lookup_last;

  // ROW FLOPS
  // A tag's upper bits change only when a record is stored in its row, and so
  // do the kind and entry or queue that a lost fetch reports, which are kept
  // here so that a loss never waits for the SRAM port. Each group of 16 rows
  // has a clock gate, which layout copies like the other gates of many
  // registers.
  logic [255:0]      tag_sq;
  logic [255:0][3:0] tag_entry;       // queue of an SQ record

  for (genvar g = 0; g < 16; g++) begin : gen_rows
    logic             rows_clock;
    logic [15:0][1:0] group_high;
    logic [15:0]      group_sq;
    logic [15:0][3:0] group_entry;

    clock_gate u_gate (
      .clock       (clock),
      .enable      (read_store & (read_index[7:4] == 4'(g))),
      .test_enable (scan_enable),
      .gated_clock (rows_clock)
    );

    always_ff @(posedge rows_clock) begin
      for (int r = 0; r < 16; r++) begin
        if (read_index[3:0] == 4'(r)) begin
          group_high[r]       <= read_tag[9:8];
          group_sq[r]         <= read_record.kind == FETCH_SQ;
          group_entry[r]      <= (read_record.kind == FETCH_SQ) ? read_record.queue : read_record.entry[3:0];
        end
      end
    end

    assign tag_high[16*g +: 16]       = group_high;
    assign tag_sq[16*g +: 16]         = group_sq;
    assign tag_entry[16*g +: 16]      = group_entry;
  end

  // LIVE LIST RECORDS
  // A list record holds its match entry's 3-bit generation, which matches
  // again after eight new spans or owners. So a record stays live only until
  // its entry's generation first changes after the record is stored; the
  // completion or loss of a record that is no longer live is treated as one
  // of an older generation. The change is applied one edge late. A record of
  // the new generation is stored two edges after it at the earliest, so a
  // record stored at the edge after the change holds the old generation and
  // is stored as not live.
  logic [255:0]                  tag_live;
  logic [MATCH_ENTRIES-1:0]      advance_late;
  logic                          advance_any;       // some bit of advance_late
  logic                          read_list;

  assign read_list = (read_record.kind == FETCH_PRP) | (read_record.kind == FETCH_SGL);

  assign advanced = advance_late;

  always_ff @(posedge clock) begin
    if (reset) begin
      advance_late <= '0;
      advance_any  <= 1'b0;
    end else begin
      advance_late <= advance_mask;
      advance_any  <= |advance_mask;
    end
  end

  // VALID AND LIVE FLOPS
  // A row's valid and live bits change only at a read, a lookup, a change of
  // generation or a reset, and each group of 16 rows has its own clock gate.
  logic state_change;

  assign state_change = reset | read_valid | lookup_valid | advance_any;

  for (genvar g = 0; g < 16; g++) begin : gen_state
    logic        state_clock;
    logic [15:0] group_valid;
    logic [15:0] group_live;

    clock_gate u_gate (
      .clock       (clock),
      .enable      (state_change),
      .test_enable (scan_enable),
      .gated_clock (state_clock)
    );

    always_ff @(posedge state_clock) begin
      for (int r = 0; r < 16; r++) begin
        if (reset) begin
          group_valid[r] <= 1'b0;
          group_live[r]  <= 1'b0;
        end else begin
          if (lookup_clear && lookup_index == 8'(16 * g + r)) begin
            group_valid[r] <= 1'b0;
          end
          if (read_lost && read_index == 8'(16 * g + r)) begin
            group_valid[r] <= 1'b0;
          end
          if (read_store && read_index == 8'(16 * g + r)) begin
            group_valid[r] <= 1'b1;
          end
          if (read_store && read_index == 8'(16 * g + r)) begin
            group_live[r] <= read_list & ~advance_late[read_record.entry[3:0]];
          end else if (advance_late[tag_entry[16*g+r]]) begin
            group_live[r] <= 1'b0;
          end
        end
      end
    end

    assign tag_valid[16*g +: 16] = group_valid;
    assign tag_live[16*g +: 16]  = group_live;
  end

  // WRITE BUFFER
  logic [2:0] buffer_count_next;
  logic [2:0] push_slot;

  assign buffer_count_next = buffer_count - 3'(pop) + 3'(read_store);
  assign push_slot         = buffer_count - 3'(pop);

  always_ff @(posedge clock) begin
    if (reset) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count_next;
    end
  end

  logic [BUFFER_DEPTH-1:0][7:0]   buffer_address_next;
  tag_record_t [BUFFER_DEPTH-1:0] buffer_record_next;
  logic                           buffer_change;

  always_comb begin
    buffer_address_next = buffer_address;
    buffer_record_next  = buffer_record;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (read_store && push_slot == 3'(i)) begin
        buffer_address_next[i] = read_index;
        buffer_record_next[i]  = read_record;
      end else if (pop) begin
        if (i < BUFFER_DEPTH - 1) begin
          buffer_address_next[i] = buffer_address[i+1];
          buffer_record_next[i]  = buffer_record[i+1];
        end
      end
    end
  end

  // A store comes with a read, and a pop needs a word in the buffer.
  assign buffer_change = read_valid | (buffer_count != '0);

  gated_bank #(.WIDTH($bits(buffer_address))) u_buffer_address (
    .clock       (clock),
    .enable      (buffer_change),
    .test_enable (scan_enable),
    .data_in     (buffer_address_next),
    .data_out    (buffer_address)
  );

  gated_bank #(.WIDTH($bits(buffer_record))) u_buffer_record (
    .clock       (clock),
    .enable      (buffer_change),
    .test_enable (scan_enable),
    .data_in     (buffer_record_next),
    .data_out    (buffer_record)
  );

  // LOST OUTPUT
  // A list record is stale once its entry changes, and a change at the edge
  // before the loss has not yet reached the live flop. A change at the loss's
  // own edge is for the reader of lost_entry to see in advanced.
  always_ff @(posedge clock) begin
    if (reset) begin
      lost_valid <= 1'b0;
    end else begin
      lost_valid <= read_lost;
    end
    lost_sq    <= tag_sq[read_index];
    lost_queue <= tag_entry[read_index];
    lost_entry <= tag_entry[read_index];
    lost_stale <= ~tag_live[read_index] | advance_late[tag_entry[read_index]];
  end

  // COMPLETION RECORD
  // The walker reads the record and its stale bit only for the beat of a
  // lookup, two edges later, so both stages are clocked on the lookup.
  typedef struct packed {
    logic        stale;
    logic        forward;
    tag_record_t forward_record;
  } lookup_state_t;

  typedef struct packed {
    logic        stale;
    tag_record_t record;
  } record_state_t;

  logic          lookup_hit_delayed;
  logic          lookup_valid_delayed;
  lookup_state_t lookup_state;
  lookup_state_t lookup_delayed;
  record_state_t record_next;
  record_state_t record_state;

  always_ff @(posedge clock) begin
    if (reset) begin
      lookup_hit_delayed   <= 1'b0;
      lookup_valid_delayed <= 1'b0;
      record_valid         <= 1'b0;
    end else begin
      lookup_hit_delayed   <= lookup_hit;
      lookup_valid_delayed <= lookup_valid;
      record_valid         <= lookup_hit_delayed;
    end
  end

  assign lookup_state.stale          = ~tag_live[lookup_index];
  assign lookup_state.forward        = lookup_forward;
  assign lookup_state.forward_record = lookup_forward_record;

  gated_bank #(.WIDTH($bits(lookup_state_t))) u_lookup_delayed (
    .clock       (clock),
    .enable      (lookup_valid),
    .test_enable (scan_enable),
    .data_in     (lookup_state),
    .data_out    (lookup_delayed)
  );

  assign record_next.stale  = lookup_delayed.stale;
  assign record_next.record = lookup_delayed.forward ? lookup_delayed.forward_record
                                                     : tag_record_t'(port_read_data[RECORD_BITS-1:0]);

  gated_bank #(.WIDTH($bits(record_state_t))) u_record (
    .clock       (clock),
    .enable      (lookup_valid_delayed),
    .test_enable (scan_enable),
    .data_in     (record_next),
    .data_out    (record_state)
  );

  assign record       = record_state.record;
  assign record_stale = record_state.stale;

  // EVENTS
  always_ff @(posedge clock) begin
    if (reset) begin
      alias_pulse       <= 1'b0;
      buffer_full_pulse <= 1'b0;
    end else begin
      alias_pulse       <= read_alias;
      buffer_full_pulse <= read_full;
    end
  end

endmodule
