// Four-way page interval table with its lookup pipeline and insert port arbiter.
module interval_table
  import woodrush_psd_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset,             // synchronous, active high
  input  logic                    scan_enable,

  // LOOKUP FROM THE PORT REGISTER
  input  logic                    lookup_valid,
  input  logic [7:0]              lookup_set_index,
  input  logic [43:0]             lookup_page_tag,
  input  logic [9:0]              lookup_dword,

  // PAGE INSERTS
  input  insert_candidate_t [3:0] insert_candidate,
  output logic [2:0]              insert_accept,     // leading candidates written at this edge

  // RESULT AFTER THE FOURTH EDGE
  output logic                    result_valid,
  output logic                    result_hit,
  output logic [15:0]             result_command_id,
  output logic [3:0]              result_queue,
  output logic [31:0]             result_base_offset,  // entry offset at its start DW
  output logic [9:0]              result_dword_delta   // request DW less the start DW
);

  localparam int SETS = 256;

  // TABLE STATE
  logic [3:0][SETS-1:0]   entry_valid;
  logic [SETS-1:0][1:0]   next_way;            // replacement pointer plus set index bits 1:0

  // INSERT ACCEPTANCE
  logic                   insert_enable;
  logic [3:0][1:0]        candidate_way;
  logic [3:0]             candidate_accepted;
  logic [3:0][SETS-1:0]   candidate_set_decoded;
  logic [SETS-1:0]        set_accepted;
  logic [3:0]             way_claimed;
  logic [3:0][7:0]        way_claim_set;
  logic [3:0][127:0]      way_claim_data;

  // WRITE REGISTERS
  logic [3:0]             write_valid;
  logic [3:0][7:0]        write_set;
  logic [3:0][127:0]      write_data;
  logic [3:0][SETS-1:0]   write_set_decoded;

  // WAY PORTS
  logic [3:0]             way_enable;
  logic [3:0][7:0]        way_address;
  logic [3:0][127:0]      way_read_data;

  // STAGE 1: SET INDEX REGISTERED
  logic                   stage1_valid;
  logic [7:0]             stage1_set_index;
  logic [43:0]            stage1_page_tag;
  logic [9:0]             stage1_dword;

  // STAGE 2: WAYS READ, VALID AND POINTER OF THE SET
  logic                   stage2_valid;
  logic [43:0]            stage2_page_tag;
  logic [9:0]             stage2_dword;
  logic [3:0]             stage2_entry_valid;
  logic [1:0]             stage2_newest_way;

  // STAGE 3: READ REGISTERS AT THE WAY PINS
  logic                   stage3_valid;
  logic [43:0]            stage3_page_tag;
  logic [9:0]             stage3_dword;
  logic [3:0]             stage3_entry_valid;
  logic [1:0]             stage3_newest_way;
  interval_entry_t [3:0]  stage3_entry;

  // STAGE 4: COMPARE AND SELECT
  logic [3:0][3:0]        way_newer;           // [w][v]: way v was written after way w
  logic [3:0]             way_hit;
  logic [3:0][9:0]        way_dword_delta;
  logic [3:0]             way_selected;
  logic                   any_hit;
  logic [15:0]            selected_command_id;
  logic [3:0]             selected_queue;
  logic [31:0]            selected_offset;
  logic [9:0]             selected_dword_delta;

  // INSERT WAYS AND ACCEPTANCE
  // The pointers move at the edge that accepts, one edge ahead of the write.
  // A lookup reads them two edges after its header and nothing is accepted in
  // between, so it still sees the pointers that match the ways it reads.
  // Candidates of one set get one way, and only the first of them is taken.
  assign insert_enable = !reset && !lookup_valid;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      candidate_way[k] = next_way[insert_candidate[k].set_index];
    end
  end

  assign candidate_accepted[0] = insert_enable && insert_candidate[0].valid;

  assign candidate_accepted[1] = candidate_accepted[0] && insert_candidate[1].valid
                               && candidate_way[1] != candidate_way[0];

  assign candidate_accepted[2] = candidate_accepted[1] && insert_candidate[2].valid
                               && candidate_way[2] != candidate_way[0]
                               && candidate_way[2] != candidate_way[1];

  // Once three ways differ, the fourth candidate is free only on the way left.
  assign candidate_accepted[3] = candidate_accepted[2] && insert_candidate[3].valid
                               && candidate_way[3] == (candidate_way[0] ^ candidate_way[1] ^ candidate_way[2]);

  // The accepted candidates always lead the queue, and the count is decoded
  // from them without an adder.
  assign insert_accept[2] = candidate_accepted[3];
  assign insert_accept[1] = candidate_accepted[1] && !candidate_accepted[3];
  assign insert_accept[0] = (candidate_accepted[0] && !candidate_accepted[1])
                         || (candidate_accepted[2] && !candidate_accepted[3]);

  // Accepted candidates lead the queue and have distinct ways. The first
  // candidate aiming at a way is therefore the accepted one whenever that way
  // is claimed, and the data select waits only for the way.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_claimed[w]    = 1'b0;
      way_claim_set[w]  = insert_candidate[3].set_index;
      way_claim_data[w] = insert_candidate[3].entry;
      for (int k = 3; k >= 0; k--) begin
        if (candidate_way[k] == 2'(w)) begin
          way_claim_set[w]  = insert_candidate[k].set_index;
          way_claim_data[w] = insert_candidate[k].entry;
        end
      end
      for (int k = 0; k < 4; k++) begin
        way_claimed[w] |= candidate_accepted[k] && candidate_way[k] == 2'(w);
      end
    end
  end

  // POINTER ADVANCE
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      candidate_set_decoded[k] = SETS'(1) << insert_candidate[k].set_index;
    end
    for (int s = 0; s < SETS; s++) begin
      set_accepted[s] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        set_accepted[s] |= candidate_accepted[k] && candidate_set_decoded[k][s];
      end
    end
  end

  // The table state is clocked only when a candidate may be taken. Every
  // candidate's valid bit opens the gates, since the acceptance itself comes
  // too late for a gate.
  logic                   insert_offered;
  logic [SETS-1:0][1:0]   next_way_next;

  assign insert_offered = insert_enable && (insert_candidate[0].valid || insert_candidate[1].valid
                                          || insert_candidate[2].valid || insert_candidate[3].valid);

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      next_way_next[s] = reset ? 2'(s) : next_way[s] + 2'(set_accepted[s]);
    end
  end

  gated_bank #(.WIDTH(2 * SETS)) u_next_way_bank (
    .clock       (clock),
    .enable      (reset || insert_offered),
    .test_enable (scan_enable),
    .data_in     (next_way_next),
    .data_out    (next_way)
  );

  // WRITE REGISTERS
  always_ff @(posedge clock) begin
    if (reset) begin
      write_valid <= '0;
    end else begin
      write_valid <= way_claimed;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : gen_write_bank
    gated_bank #(.WIDTH(8 + 128)) u_bank (
      .clock       (clock),
      .enable      (insert_offered),
      .test_enable (scan_enable),
      .data_in     ({way_claim_set[w], way_claim_data[w]}),
      .data_out    ({write_set[w], write_data[w]})
    );
  end

  // WAY PORTS
  // An insert accepted at edge e is written at e + 1, and a lookup sampled at
  // edge h reads at h + 2. Nothing is accepted while the port register holds
  // a header, so the two never meet on a port.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_enable[w]  = stage1_valid || write_valid[w];
      way_address[w] = stage1_valid ? stage1_set_index : write_set[w];
    end
  end

  sram_256x128 u_way0 (
    .clock        (clock),
    .enable       (way_enable[0]),
    .write_enable (write_valid[0]),
    .address      (way_address[0]),
    .write_data   (write_data[0]),
    .read_data    (way_read_data[0])
  );

  sram_256x128 u_way1 (
    .clock        (clock),
    .enable       (way_enable[1]),
    .write_enable (write_valid[1]),
    .address      (way_address[1]),
    .write_data   (write_data[1]),
    .read_data    (way_read_data[1])
  );

  sram_256x128 u_way2 (
    .clock        (clock),
    .enable       (way_enable[2]),
    .write_enable (write_valid[2]),
    .address      (way_address[2]),
    .write_data   (write_data[2]),
    .read_data    (way_read_data[2])
  );

  sram_256x128 u_way3 (
    .clock        (clock),
    .enable       (way_enable[3]),
    .write_enable (write_valid[3]),
    .address      (way_address[3]),
    .write_data   (write_data[3]),
    .read_data    (way_read_data[3])
  );

  // VALID FLOPS
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      write_set_decoded[w] = write_valid[w] ? (SETS'(1) << write_set[w]) : '0;
    end
  end

  logic [3:0][SETS-1:0] entry_valid_next;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      entry_valid_next[w] = reset ? '0 : entry_valid[w] | write_set_decoded[w];
    end
  end

  gated_bank #(.WIDTH(4 * SETS)) u_entry_valid_bank (
    .clock       (clock),
    .enable      (reset || write_valid != '0),
    .test_enable (scan_enable),
    .data_in     (entry_valid_next),
    .data_out    (entry_valid)
  );

  // STAGE 1
  always_ff @(posedge clock) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= lookup_valid;
    end
  end

  gated_bank #(.WIDTH(8 + 44 + 10)) u_stage1_bank (
    .clock       (clock),
    .enable      (lookup_valid),
    .test_enable (scan_enable),
    .data_in     ({lookup_set_index, lookup_page_tag, lookup_dword}),
    .data_out    ({stage1_set_index, stage1_page_tag, stage1_dword})
  );

  // STAGE 2
  always_ff @(posedge clock) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  logic [3:0] stage1_entry_valid;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      stage1_entry_valid[w] = entry_valid[w][stage1_set_index];
    end
  end

  gated_bank #(.WIDTH(44 + 10 + 2 + 4)) u_stage2_bank (
    .clock       (clock),
    .enable      (stage1_valid),
    .test_enable (scan_enable),
    .data_in     ({stage1_page_tag, stage1_dword, 2'(next_way[stage1_set_index] - 2'd1), stage1_entry_valid}),
    .data_out    ({stage2_page_tag, stage2_dword, stage2_newest_way, stage2_entry_valid})
  );

  // STAGE 3
  // The macro output holds only in the cycle after the read. It is captured
  // here and used nowhere else.
  always_ff @(posedge clock) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  gated_bank #(.WIDTH(44 + 10 + 4 + 2 + 4 * $bits(interval_entry_t))) u_stage3_bank (
    .clock       (clock),
    .enable      (stage2_valid),
    .test_enable (scan_enable),
    .data_in     ({stage2_page_tag, stage2_dword, stage2_entry_valid, stage2_newest_way, way_read_data}),
    .data_out    ({stage3_page_tag, stage3_dword, stage3_entry_valid, stage3_newest_way, stage3_entry})
  );

  // STAGE 4: TAG COMPARES, BOUNDS CHECKS, NEWEST HIT
  // The DW distance from the entry's start is taken for every way alongside
  // the compares. The offset sum waits for the record stage.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_hit[w] = stage3_valid
                && stage3_entry_valid[w]
                && stage3_entry[w].page_tag == stage3_page_tag
                && stage3_entry[w].start_dword <= stage3_dword
                && stage3_dword <= stage3_entry[w].end_dword;
      way_dword_delta[w] = stage3_dword - stage3_entry[w].start_dword;
    end
  end

  // Way v is newer than way w when it is fewer steps back from the newest.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int v = 0; v < 4; v++) begin
        way_newer[w][v] = 2'(stage3_newest_way - 2'(v)) < 2'(stage3_newest_way - 2'(w));
      end
      way_selected[w] = way_hit[w] && (way_hit & way_newer[w]) == '0;
    end
  end

  assign any_hit = |way_hit;

  always_comb begin
    selected_command_id  = '0;
    selected_queue       = '0;
    selected_offset      = '0;
    selected_dword_delta = '0;
    for (int w = 0; w < 4; w++) begin
      selected_command_id  |= {16{way_selected[w]}} & stage3_entry[w].command_id;
      selected_queue       |= {4{way_selected[w]}}  & stage3_entry[w].queue;
      selected_offset      |= {32{way_selected[w]}} & stage3_entry[w].offset;
      selected_dword_delta |= {10{way_selected[w]}} & way_dword_delta[w];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage3_valid;
    end
  end

  gated_bank #(.WIDTH(1 + 16 + 4 + 32 + 10)) u_result_bank (
    .clock       (clock),
    .enable      (stage3_valid),
    .test_enable (scan_enable),
    .data_in     ({any_hit, selected_command_id, selected_queue, selected_offset, selected_dword_delta}),
    .data_out    ({result_hit, result_command_id, result_queue, result_base_offset, result_dword_delta})
  );

endmodule
