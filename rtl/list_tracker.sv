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
  output flag_t [1:0]                  flag,
  output logic [15:1]                  event_pulse,
  output logic                         command_pulse,
  output logic [5:0]                   match_entries_used,
  output logic [5:0]                   queue_beats_used
);

  // BODY TO FOLLOW

endmodule
