// Attribution record assembly and the east port register.
module record_egress
  import woodrush_psd_pkg::*;
(
  input  logic         clock,
  input  logic         reset,                 // synchronous, active high
  input  logic         scan_enable,

  // HEADER FIELDS FROM THE PORT REGISTER
  input  logic         lookup_write,
  input  logic [9:0]   lookup_length_dwords,
  input  logic [63:0]  lookup_timestamp,

  // LOOKUP RESULT AFTER THE FOURTH EDGE
  input  logic         result_valid,
  input  logic         result_hit,
  input  logic [15:0]  result_command_id,
  input  logic [3:0]   result_queue,
  input  logic [31:0]  result_base_offset,
  input  logic [9:0]   result_dword_delta,

  // RECORD STREAM
  output logic         rec_valid,
  output logic [127:0] rec_data
);

  localparam int SIDE_STAGES = 4;

  typedef struct packed {
    logic        write;
    logic [9:0]  length_dwords;
    logic [63:0] timestamp;
  } side_fields_t;

  side_fields_t                   side_in;
  side_fields_t                   side_first;
  side_fields_t [SIDE_STAGES-1:0] side_pipe;  // edges 1 to 4
  logic [SIDE_STAGES-2:0]         side_moved; // stage may have changed at the last edge
  logic [12:0]                    offset_low;
  record_t                        record;
  logic                           assembled_valid;
  logic [127:0]                   assembled_data;
  logic                           assembled_carry;    // into offset bit 12

  // HEADER FIELDS ALONGSIDE THE LOOKUP
  // No lookup valid reaches this unit, so a stage is clocked only after the
  // stage before it took a new value. The first stage is loaded every cycle
  // and compared with its input; the compare stays off the gate enables. A
  // reset marks every stage as moved, which flushes the pipe behind it.
  assign side_in.write         = lookup_write;
  assign side_in.length_dwords = lookup_length_dwords;
  assign side_in.timestamp     = lookup_timestamp;

  always_ff @(posedge clock) begin
    side_first <= side_in;
    side_moved <= {side_moved[SIDE_STAGES-3:0], side_in != side_first} | {(SIDE_STAGES-1){reset}};
  end

  assign side_pipe[0] = side_first;

  for (genvar i = 1; i < SIDE_STAGES; i++) begin : gen_side
    gated_bank #(.WIDTH($bits(side_fields_t))) u_stage (
      .clock       (clock),
      .enable      (side_moved[i-1]),
      .test_enable (scan_enable),
      .data_in     (side_pipe[i-1]),
      .data_out    (side_pipe[i])
    );
  end

  // OFFSET
  // The DW distance only reaches the low 12 bits. Their sum is taken here, on
  // the run across the ways, and the carry into the upper bits is added at the
  // port register, which sits beside this one. A miss brings both terms as zero.
  assign offset_low = {1'b0, result_base_offset[11:0]} + {1'b0, result_dword_delta, 2'b00};

  // ASSEMBLY
  assign record.offset        = {result_base_offset[31:12], offset_low[11:0]};
  assign record.length_dwords = side_pipe[SIDE_STAGES-1].length_dwords;
  assign record.write         = side_pipe[SIDE_STAGES-1].write;
  assign record.hit           = result_hit;
  assign record.queue         = result_queue;
  assign record.command_id    = result_command_id;
  assign record.timestamp     = side_pipe[SIDE_STAGES-1].timestamp;

  // The data is held at zero between records to keep stale fields off the port.
  // It is clocked only to load a record or to clear the last one, and already
  // holds zero otherwise.
  always_ff @(posedge clock) begin
    if (reset) begin
      assembled_valid <= 1'b0;
    end else begin
      assembled_valid <= result_valid;
    end
    assembled_carry <= result_valid && offset_low[12];
  end

  gated_bank #(.WIDTH(128)) u_assembled_data (
    .clock       (clock),
    .enable      (reset | result_valid | assembled_valid),
    .test_enable (scan_enable),
    .data_in     (result_valid ? record : '0),
    .data_out    (assembled_data)
  );

  // EAST PORT REGISTER
  always_ff @(posedge clock) begin
    if (reset) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= assembled_valid;
    end
  end

  gated_bank #(.WIDTH(128)) u_rec_data (
    .clock       (clock),
    .enable      (reset | assembled_valid | rec_valid),
    .test_enable (scan_enable),
    .data_in     (reset ? '0 : {assembled_data[127:108] + 20'(assembled_carry), assembled_data[107:0]}),
    .data_out    (rec_data)
  );

endmodule
