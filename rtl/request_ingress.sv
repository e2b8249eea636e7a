// Request port registers and header decode for the lookup and the list tracker.
module request_ingress
  import woodrush_psd_pkg::*;
(
  input  logic             clock,
  input  logic             reset,               // synchronous, active high

  // REQUEST STREAM
  input  logic             req_valid,
  input  logic [127:0]     req_header,
  input  logic [63:0]      req_timestamp,

  // LOOKUP COPY
  output logic             lookup_valid,
  output logic             lookup_write,
  output logic [9:0]       lookup_length_dwords,
  output logic [63:0]      lookup_timestamp,
  output logic [7:0]       lookup_set_index,
  output logic [43:0]      lookup_page_tag,
  output logic [9:0]       lookup_dword,        // DW within the page

  // TRACKER COPY
  output tracked_request_t tracked_request
);

  logic [31:0] dword0;
  logic [31:0] dword1;
  logic [31:0] dword2;
  logic [31:0] dword3;
  logic        four_dword_header;
  logic [63:2] header_address;

  logic [63:2] lookup_address;
  logic [51:0] lookup_frame;

  // HEADER FIELDS
  assign dword0 = req_header[31:0];
  assign dword1 = req_header[63:32];
  assign dword2 = req_header[95:64];
  assign dword3 = req_header[127:96];

  assign four_dword_header = dword0[29];
  assign header_address    = four_dword_header ? {dword2, dword3[31:2]} : {32'd0, dword2[31:2]};

  // LOOKUP PORT REGISTER
  always_ff @(posedge clock) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= req_valid;
    end
    lookup_write         <= dword0[30];
    lookup_length_dwords <= dword0[9:0];
    lookup_timestamp     <= req_timestamp;
    lookup_address       <= header_address;
  end

  // Separate copy for the match array and queue filter, to keep their large
  // compare fanout off the path to the SRAM address pins.
  always_ff @(posedge clock) begin
    if (reset) begin
      tracked_request.valid <= 1'b0;
    end else begin
      tracked_request.valid <= req_valid;
    end
    tracked_request.write         <= dword0[30];
    tracked_request.address       <= header_address;
    tracked_request.length_dwords <= dword0[9:0];
    tracked_request.tag           <= {dword0[23], dword0[19], dword1[15:8]};
  end

  // PAGE FRAME, SET AND TAG
  assign lookup_frame     = lookup_address[63:12];
  assign lookup_set_index = set_index_of(lookup_frame);
  assign lookup_page_tag  = lookup_frame[51:8];
  assign lookup_dword     = lookup_address[11:2];

endmodule
