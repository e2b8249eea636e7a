// Core registers, counters and flag log behind the core side of the ring mailbox.
module register_bank
  import woodrush_psd_pkg::*;
(
  input  logic              clock,
  input  logic              reset,               // synchronous, active high
  input  logic              scan_enable,

  // MAILBOX, HELD BY THE RING NODE
  input  logic              mailbox_request,     // ring_clk domain
  input  logic [7:0]        mailbox_address,
  input  logic [31:0]       mailbox_data,
  input  logic              mailbox_write,
  output logic              mailbox_acknowledge,
  output logic [31:0]       mailbox_read_data,   // stable while acknowledged

  // EVENTS AND STATUS
  input  logic              record_valid,
  input  logic              record_hit,
  input  logic              command_pulse,
  input  logic [15:1]       event_pulse,
  input  flag_t [FLAG_SOURCES-1:0] flag,
  input  logic [5:0]        match_entries_used,
  input  logic [5:0]        queue_beats_used,

  // CONFIGURATION
  output config_t           configuration
);

  localparam int EVENTS = 13;

  typedef struct packed {
    reason_t     reason;
    logic [3:0]  queue;
    logic [15:0] command_id;
  } logged_flag_t;

  // MAILBOX
  logic                                request_seen;
  logic                                access_active;
  logic [7:0]                          access_address;
  logic [31:0]                         access_data;
  logic                                access_write;
  logic                                access_start;
  logic [255:0]                        write_select;
  logic                                read_strobe;

  // REGISTERS
  logic                                control_enable;
  logic [3:0]                          default_shift;
  logic [SQ_RANGES-1:0][63:6]          sq_base;
  logic [SQ_RANGES-1:0][15:0]          sq_entries;
  logic [SQ_RANGES-1:0]                sq_valid;
  logic [NAMESPACES-1:0][31:0]         namespace_id;
  logic [NAMESPACES-1:0][3:0]          namespace_shift;
  logic [NAMESPACES-1:0]               namespace_valid;

  // COUNTERS
  logic                                record_pulse;
  logic                                hit_pulse;
  logic [2:0]                          count_pulse;
  logic [2:0][31:0]                    wide_count;
  logic [2:0]                          low_half_full;   // low 16 bits of wide_count all ones
  logic [31:0]                         record_count;
  logic [31:0]                         hit_count;
  logic [31:0]                         command_count;
  logic [EVENTS:1][15:0]               event_count;

  // FLAG LOG
  logged_flag_t [FLAG_LOG_DEPTH-1:0]   log_entry;
  logic [3:0]                          log_read_pointer;
  logic [3:0]                          log_write_pointer;
  logic [4:0]                          log_count;
  logic [FLAG_SOURCES-1:0]             log_push;
  logic [FLAG_SOURCES-1:0][3:0]        log_place;       // places after the write pointer
  logic [3:0]                          log_pushes;
  logic                                log_pop;
  logic [31:0]                         log_head;

  // READ MUX
  logic [255:0][31:0]                  register_view;

  // MAILBOX HANDSHAKE
  // The ring node holds address, data and direction while its request is
  // high. They are captured here one cycle after the request is seen.
  synchronizer u_request_sync (
    .clock    (clock),
    .reset    (1'b0),
    .data_in  (mailbox_request),
    .data_out (request_seen)
  );

  assign access_start = request_seen && !mailbox_acknowledge && !access_active;

  always_ff @(posedge clock) begin
    if (reset) begin
      access_active       <= 1'b0;
      mailbox_acknowledge <= 1'b0;
    end else begin
      access_active       <= access_start;
      mailbox_acknowledge <= access_active || (mailbox_acknowledge && request_seen);
    end
  end

  always_ff @(posedge clock) begin
    if (access_start) begin
      access_address <= mailbox_address;
      access_data    <= mailbox_data;
      access_write   <= mailbox_write;
    end
  end

  assign write_select = (access_active && access_write) ? (256'd1 << access_address) : '0;
  assign read_strobe  = access_active && !access_write;

  always_ff @(posedge clock) begin
    if (read_strobe) begin
      mailbox_read_data <= register_view[access_address];
    end
  end

  // CONFIGURATION REGISTERS
  // The ring writes them seldom, so they are clocked only at reset and at a
  // mailbox write.
  typedef struct packed {
    logic                        control_enable;
    logic [3:0]                  default_shift;
    logic [SQ_RANGES-1:0][63:6]  sq_base;
    logic [SQ_RANGES-1:0][15:0]  sq_entries;
    logic [SQ_RANGES-1:0]        sq_valid;
    logic [NAMESPACES-1:0][31:0] namespace_id;
    logic [NAMESPACES-1:0][3:0]  namespace_shift;
    logic [NAMESPACES-1:0]       namespace_valid;
  } settings_t;

  settings_t settings;
  settings_t settings_next;
  logic      settings_write;

  assign settings_write = access_active && access_write;

  always_comb begin
    settings_next = settings;
    if (reset) begin
      settings_next               = '0;
      settings_next.default_shift = 4'd9;
    end else begin
      if (write_select[8'h00]) begin
        settings_next.control_enable = access_data[0];
      end
      if (write_select[8'h02]) begin
        settings_next.default_shift = access_data[3:0];
      end
      for (int q = 0; q < SQ_RANGES; q++) begin
        if (write_select['h10 + 4*q]) begin
          settings_next.sq_base[q][31:6] = access_data[31:6];
        end
        if (write_select['h11 + 4*q]) begin
          settings_next.sq_base[q][63:32] = access_data;
        end
        if (write_select['h12 + 4*q]) begin
          settings_next.sq_entries[q] = access_data[15:0];
          settings_next.sq_valid[q]   = access_data[31];
        end
      end
      for (int n = 0; n < NAMESPACES; n++) begin
        if (write_select['h50 + 2*n]) begin
          settings_next.namespace_id[n] = access_data;
        end
        if (write_select['h51 + 2*n]) begin
          settings_next.namespace_shift[n] = access_data[3:0];
          settings_next.namespace_valid[n] = access_data[31];
        end
      end
    end
  end

  gated_bank #(.WIDTH($bits(settings_t))) u_settings_bank (
    .clock       (clock),
    .enable      (reset || settings_write),
    .test_enable (scan_enable),
    .data_in     (settings_next),
    .data_out    (settings)
  );

  assign control_enable  = settings.control_enable;
  assign default_shift   = settings.default_shift;
  assign sq_base         = settings.sq_base;
  assign sq_entries      = settings.sq_entries;
  assign sq_valid        = settings.sq_valid;
  assign namespace_id    = settings.namespace_id;
  assign namespace_shift = settings.namespace_shift;
  assign namespace_valid = settings.namespace_valid;

  assign configuration.enable          = control_enable;
  assign configuration.sq_valid        = sq_valid;
  assign configuration.sq_base         = sq_base;
  assign configuration.sq_entries      = sq_entries;
  assign configuration.namespace_valid = namespace_valid;
  assign configuration.namespace_id    = namespace_id;
  assign configuration.namespace_shift = namespace_shift;
  assign configuration.default_shift   = default_shift;

  // COUNTERS
  // The record port sits at the far edge of the block. Its pulses are
  // registered here first and counted one cycle later.
  always_ff @(posedge clock) begin
    if (reset) begin
      record_pulse <= 1'b0;
      hit_pulse    <= 1'b0;
    end else begin
      record_pulse <= record_valid;
      hit_pulse    <= record_valid && record_hit;
    end
  end

  // Each 32-bit count is kept as two 16-bit halves. The carry into the upper
  // half comes from a flag registered one cycle ahead, so neither half sees
  // a 32-bit carry chain and the sum read back is the same.
  assign count_pulse = {command_pulse, hit_pulse, record_pulse};

  // A count and its carry flag are clocked only at reset and on a pulse. The
  // flag always equals a low half of all ones, so holding both is exact.
  for (genvar c = 0; c < 3; c++) begin : gen_wide_count
    logic [31:0] count_next;
    logic        full_next;

    always_comb begin
      count_next = wide_count[c];
      full_next  = low_half_full[c];
      if (reset) begin
        count_next = '0;
        full_next  = 1'b0;
      end else begin
        count_next[15:0]  = wide_count[c][15:0] + 16'(count_pulse[c]);
        count_next[31:16] = wide_count[c][31:16] + 16'(count_pulse[c] && low_half_full[c]);
        full_next         = count_pulse[c] ? wide_count[c][15:0] == 16'hFFFE
                                           : wide_count[c][15:0] == 16'hFFFF;
      end
    end

    gated_bank #(.WIDTH(33)) u_bank (
      .clock       (clock),
      .enable      (reset || count_pulse[c]),
      .test_enable (scan_enable),
      .data_in     ({count_next, full_next}),
      .data_out    ({wide_count[c], low_half_full[c]})
    );
  end

  assign record_count  = wide_count[0];
  assign hit_count     = wide_count[1];
  assign command_count = wide_count[2];

  for (genvar r = 1; r <= EVENTS; r++) begin : gen_event_count
    gated_bank #(.WIDTH(16)) u_bank (
      .clock       (clock),
      .enable      (reset || event_pulse[r]),
      .test_enable (scan_enable),
      .data_in     (reset ? 16'd0 : event_count[r] + 16'(event_count[r] != 16'hFFFF)),
      .data_out    (event_count[r])
    );
  end

  // FLAG LOG
  // The flags of a cycle are taken in port order while there is room, and a
  // pop in the same cycle makes no room until the next one.
  always_comb begin
    logic [4:0] ahead;
    ahead      = '0;
    log_pushes = '0;
    for (int i = 0; i < FLAG_SOURCES; i++) begin
      log_place[i] = ahead[3:0];
      log_push[i]  = flag[i].valid && (log_count + ahead) < 5'(FLAG_LOG_DEPTH);
      ahead        = ahead + 5'(flag[i].valid);
      log_pushes   = log_pushes + 4'(log_push[i]);
    end
  end

  assign log_pop = read_strobe && access_address == 8'h07 && log_count != '0;

  always_ff @(posedge clock) begin
    if (reset) begin
      log_read_pointer  <= '0;
      log_write_pointer <= '0;
      log_count         <= '0;
    end else begin
      log_read_pointer  <= log_read_pointer + 4'(log_pop);
      log_write_pointer <= log_write_pointer + log_pushes;
      log_count         <= log_count + 5'(log_pushes) - 5'(log_pop);
    end
  end

  logged_flag_t [FLAG_LOG_DEPTH-1:0] log_next;

  // At most one flag lands in each place, so the select is an AND-OR.
  always_comb begin
    for (int e = 0; e < FLAG_LOG_DEPTH; e++) begin
      logic         taken;
      logged_flag_t landing;
      logic [3:0]   place;
      taken   = 1'b0;
      landing = '0;
      place   = 4'(e) - log_write_pointer;
      for (int i = 0; i < FLAG_SOURCES; i++) begin
        if (log_push[i] && log_place[i] == place) begin
          taken   = 1'b1;
          landing = landing | {flag[i].reason, flag[i].queue, flag[i].command_id};
        end
      end
      log_next[e] = taken ? landing : log_entry[e];
    end
  end

  gated_bank #(.WIDTH($bits(log_entry))) u_log_bank (
    .clock       (clock),
    .enable      (|log_push),
    .test_enable (scan_enable),
    .data_in     (log_next),
    .data_out    (log_entry)
  );

  assign log_head = (log_count != '0)
                  ? {1'b1, 3'd0, log_entry[log_read_pointer].reason, 4'd0,
                     log_entry[log_read_pointer].queue, log_entry[log_read_pointer].command_id}
                  : '0;

  // REGISTER MAP
  always_comb begin
    register_view        = '0;
    register_view[8'h00] = {31'd0, control_enable};
    register_view[8'h01] = {18'd0, queue_beats_used, 2'd0, match_entries_used};
    register_view[8'h02] = {28'd0, default_shift};
    register_view[8'h04] = record_count;
    register_view[8'h05] = hit_count;
    register_view[8'h06] = command_count;
    register_view[8'h07] = log_head;
    for (int q = 0; q < SQ_RANGES; q++) begin
      register_view['h10 + 4*q] = {sq_base[q][31:6], 6'd0};
      register_view['h11 + 4*q] = sq_base[q][63:32];
      register_view['h12 + 4*q] = {sq_valid[q], 15'd0, sq_entries[q]};
    end
    for (int n = 0; n < NAMESPACES; n++) begin
      register_view['h50 + 2*n] = namespace_id[n];
      register_view['h51 + 2*n] = {namespace_valid[n], 27'd0, namespace_shift[n]};
    end
    for (int r = 1; r <= EVENTS; r++) begin
      register_view['h70 + r] = {16'd0, event_count[r]};
    end
  end

endmodule
