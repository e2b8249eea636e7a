// NVMe PRP and SGL walker and transfer attribution, top level.
module woodrush_psd
  import woodrush_psd_pkg::*;
(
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
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,
  input  logic         test_mode,
  input  logic         core_rst_n,
  input  logic         ring_rst_n
);

  // CLOCKS AND RESETS
  logic                    core_clk;
  logic                    clock_select;
  logic                    g5_enabled;
  logic                    g4_enabled;
  logic                    core_reset_n;
  logic                    core_reset;
  logic                    ring_reset_n;
  logic                    ring_reset;

  // MAILBOX
  logic                    mailbox_request;
  logic [7:0]              mailbox_address;
  logic [31:0]             mailbox_data;
  logic                    mailbox_write;
  logic                    mailbox_acknowledge;
  logic [31:0]             mailbox_read_data;

  // CONFIGURATION AND EVENTS
  config_t                 configuration;
  flag_t [FLAG_SOURCES-1:0] flag;
  logic [15:1]             event_pulse;
  logic                    command_pulse;
  logic [5:0]              match_entries_used;
  logic [5:0]              queue_beats_used;

  // REQUEST PATH
  logic                    lookup_valid;
  logic                    lookup_write;
  logic [9:0]              lookup_length_dwords;
  logic [63:0]             lookup_timestamp;
  logic [7:0]              lookup_set_index;
  logic [43:0]             lookup_page_tag;
  logic [9:0]              lookup_dword;
  tracked_request_t        tracked_request;
  insert_candidate_t [3:0] insert_candidate;
  logic [2:0]              insert_accept;
  logic                    result_valid;
  logic                    result_hit;
  logic [15:0]             result_command_id;
  logic [3:0]              result_queue;
  logic [31:0]             result_base_offset;
  logic [9:0]              result_dword_delta;

  // CLOCK MUX
  clock_mux u_clock_mux (
    .cap_g5_clk (cap_g5_clk),
    .cap_g4_clk (cap_g4_clk),
    .scan_clk   (scan_clk),
    .select_g4  (clock_select),
    .test_mode  (test_mode),
    .g5_enabled (g5_enabled),
    .g4_enabled (g4_enabled),
    .core_clk   (core_clk)
  );

  // RESET SYNCHRONIZERS
  reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_n_in  (core_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clock       (ring_clk),
    .reset_n_in  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (ring_reset_n)
  );

  assign core_reset = !core_reset_n;
  assign ring_reset = !ring_reset_n;

  // REGISTER RING
  ring_node u_ring_node (
    .clock               (ring_clk),
    .reset               (ring_reset),
    .core_reset_n        (core_reset_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .clock_select        (clock_select),
    .mailbox_request     (mailbox_request),
    .mailbox_address     (mailbox_address),
    .mailbox_data        (mailbox_data),
    .mailbox_write       (mailbox_write),
    .mailbox_acknowledge (mailbox_acknowledge),
    .mailbox_read_data   (mailbox_read_data)
  );

  register_bank u_register_bank (
    .clock               (core_clk),
    .reset               (core_reset),
    .scan_enable         (scan_enable),
    .mailbox_request     (mailbox_request),
    .mailbox_address     (mailbox_address),
    .mailbox_data        (mailbox_data),
    .mailbox_write       (mailbox_write),
    .mailbox_acknowledge (mailbox_acknowledge),
    .mailbox_read_data   (mailbox_read_data),
    .record_valid        (rec_valid),
    .record_hit          (rec_data[84]),
    .command_pulse       (command_pulse),
    .event_pulse         (event_pulse),
    .flag                (flag),
    .match_entries_used  (match_entries_used),
    .queue_beats_used    (queue_beats_used),
    .configuration       (configuration)
  );

  // REQUEST INGRESS
  request_ingress u_request_ingress (
    .clock                (core_clk),
    .reset                (core_reset),
    .req_valid            (req_valid),
    .req_header           (req_header),
    .req_timestamp        (req_timestamp),
    .lookup_valid         (lookup_valid),
    .lookup_write         (lookup_write),
    .lookup_length_dwords (lookup_length_dwords),
    .lookup_timestamp     (lookup_timestamp),
    .lookup_set_index     (lookup_set_index),
    .lookup_page_tag      (lookup_page_tag),
    .lookup_dword         (lookup_dword),
    .tracked_request      (tracked_request)
  );

  // LIST TRACKING
  list_tracker u_list_tracker (
    .clock              (core_clk),
    .reset              (core_reset),
    .scan_enable        (scan_enable),
    .configuration      (configuration),
    .request            (tracked_request),
    .cpl_valid          (cpl_valid),
    .cpl_start          (cpl_start),
    .cpl_end            (cpl_end),
    .cpl_header         (cpl_header),
    .cpl_payload        (cpl_payload),
    .insert_candidate   (insert_candidate),
    .insert_accept      (insert_accept),
    .flag               (flag),
    .event_pulse        (event_pulse),
    .command_pulse      (command_pulse),
    .match_entries_used (match_entries_used),
    .queue_beats_used   (queue_beats_used)
  );

  // INTERVAL TABLE
  interval_table u_interval_table (
    .clock              (core_clk),
    .reset              (core_reset),
    .scan_enable        (scan_enable),
    .lookup_valid       (lookup_valid),
    .lookup_set_index   (lookup_set_index),
    .lookup_page_tag    (lookup_page_tag),
    .lookup_dword       (lookup_dword),
    .insert_candidate   (insert_candidate),
    .insert_accept      (insert_accept),
    .result_valid       (result_valid),
    .result_hit         (result_hit),
    .result_command_id  (result_command_id),
    .result_queue       (result_queue),
    .result_base_offset (result_base_offset),
    .result_dword_delta (result_dword_delta)
  );

  // RECORD EGRESS
  record_egress u_record_egress (
    .clock                (core_clk),
    .reset                (core_reset),
    .scan_enable          (scan_enable),
    .lookup_write         (lookup_write),
    .lookup_length_dwords (lookup_length_dwords),
    .lookup_timestamp     (lookup_timestamp),
    .result_valid         (result_valid),
    .result_hit           (result_hit),
    .result_command_id    (result_command_id),
    .result_queue         (result_queue),
    .result_base_offset   (result_base_offset),
    .result_dword_delta   (result_dword_delta),
    .rec_valid            (rec_valid),
    .rec_data             (rec_data)
  );

  // SCAN
  // The chains are stitched after placement and drive these ports then.
  assign scan_out = '0;

endmodule
