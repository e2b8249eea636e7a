// NVMe PRP and SGL walker and transfer attribution, top level.
module woodrush_psd (
  // CAPTURE CLOCKS, WEST
  input  logic         cap_g5_clk,
  input  logic         cap_g4_clk,

  // REQUEST STREAM, WEST
  input  logic         req_valid,
  input  logic [127:0] req_header,
  input  logic [63:0]  req_timestamp,

  // COMPLETION STREAM, WEST
  input  logic         cpl_valid,
  input  logic         cpl_start,
  input  logic         cpl_end,
  input  logic [127:0] cpl_header,
  input  logic [511:0] cpl_payload,

  // RECORD STREAM, EAST
  output logic         rec_valid,
  output logic [127:0] rec_data,

  // REGISTER RING, NORTH
  input  logic         ring_clk,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // TEST AND RESET, SOUTH
  input  logic         scan_clk,
  input  logic         scan_enable,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  input  logic         test_mode,
  input  logic         core_rst_n,
  input  logic         ring_rst_n
);

  // BODY TO FOLLOW

endmodule
