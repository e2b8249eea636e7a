// Attribution record assembly and the east port register.
module record_egress
  import woodrush_psd_pkg::*;
(
  input  logic         clock,
  input  logic         reset,                 // synchronous, active high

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

  side_fields_t [SIDE_STAGES-1:0] side_pipe;  // edges 1 to 4
  logic [12:0]                    offset_low;
  record_t                        record;
  logic                           assembled_valid;
  logic [127:0]                   assembled_data;
  logic                           assembled_carry;    // into offset bit 12

  // HEADER FIELDS ALONGSIDE THE LOOKUP
  always_ff @(posedge clock) begin
    side_pipe[0].write         <= lookup_write;
    side_pipe[0].length_dwords <= lookup_length_dwords;
    side_pipe[0].timestamp     <= lookup_timestamp;
    for (int i = 1; i < SIDE_STAGES; i++) begin
      side_pipe[i] <= side_pipe[i-1];
    end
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
  always_ff @(posedge clock) begin
    if (reset) begin
      assembled_valid <= 1'b0;
    end else begin
      assembled_valid <= result_valid;
    end
    assembled_data  <= result_valid ? record : '0;
    assembled_carry <= result_valid && offset_low[12];
  end

  // EAST PORT REGISTER
  always_ff @(posedge clock) begin
    if (reset) begin
      rec_valid <= 1'b0;
      rec_data  <= '0;
    end else begin
      rec_valid <= assembled_valid;
      rec_data  <= {assembled_data[127:108] + 20'(assembled_carry), assembled_data[107:0]};
    end
  end

endmodule
