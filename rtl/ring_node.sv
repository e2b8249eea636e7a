// Register ring node with the clock select register and the ring side of the core mailbox.
module ring_node (
  input  logic        clock,
  input  logic        reset,                // synchronous, active high
  input  logic        core_reset_n,         // core_clk domain, after its synchronizer

  // RING PORTS
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // CLOCK SELECT
  output logic        clock_select,         // 0 Gen5, 1 Gen4

  // MAILBOX TO THE CORE
  output logic        mailbox_request,
  output logic [7:0]  mailbox_address,
  output logic [31:0] mailbox_data,
  output logic        mailbox_write,
  input  logic        mailbox_acknowledge,  // core_clk domain
  input  logic [31:0] mailbox_read_data     // core_clk domain, stable while acknowledged
);

  localparam logic [3:0] OPCODE_WRITE          = 4'h1;
  localparam logic [3:0] OPCODE_READ           = 4'h2;
  localparam logic [3:0] OPCODE_WRITE_RESPONSE = 4'h9;
  localparam logic [3:0] OPCODE_READ_RESPONSE  = 4'hA;

  // PORT REGISTER
  logic        in_valid;
  logic [7:0]  in_data;

  // PACKET PARSER
  logic [3:0]  header_opcode;
  logic [3:0]  header_hop;
  logic        header_is_request;
  logic [2:0]  header_last_position;
  logic        header_byte;
  logic        byte_local;
  logic        forward_valid;
  logic [7:0]  forward_data;
  logic [2:0]  position;                    // next byte's place in its packet
  logic [2:0]  last_position;
  logic        packet_local;
  logic        packet_write;
  logic [7:0]  receive_address;
  logic [31:0] receive_data;
  logic        request_complete;
  logic        request_write;

  // REQUEST HANDLING
  logic        core_active_seen;
  logic        acknowledge_seen;
  logic        power_on;
  logic        mailbox_pending;
  logic        idle;
  logic        accept_request;
  logic        ring_local;
  logic        refuse;
  logic        mailbox_start;
  logic        waiting;
  logic        responding;
  logic [15:0][31:0] local_view;

  // RESPONSE
  logic        response_read;
  logic        response_refused;
  logic [31:0] response_data;
  logic [2:0]  response_position;
  logic [2:0]  response_last_position;
  logic [5:0][7:0] response_bytes;

  // RING-LOCAL REGISTERS
  logic [15:0] refused_count;
  logic [15:0] dropped_count;
  logic        dropped;

  // CROSSINGS FROM THE CORE
  synchronizer u_core_state_sync (
    .clock    (clock),
    .reset    (1'b0),
    .data_in  (core_reset_n),
    .data_out (core_active_seen)
  );

  synchronizer u_acknowledge_sync (
    .clock    (clock),
    .reset    (1'b0),
    .data_in  (mailbox_acknowledge),
    .data_out (acknowledge_seen)
  );

  // The clock select and the mailbox request return to 0 only while both
  // resets are asserted. Neither reset alone may move core_clk or break a
  // core access that has already started.
  assign power_on        = reset && !core_active_seen;
  assign mailbox_pending = mailbox_request || acknowledge_seen;

  // PORT REGISTER
  always_ff @(posedge clock) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
    in_data <= ring_in_data;
  end

  // HEADER DECODE
  assign header_opcode     = in_data[3:0];
  assign header_hop        = in_data[7:4];
  assign header_is_request = header_opcode == OPCODE_WRITE || header_opcode == OPCODE_READ;

  always_comb begin
    case (header_opcode)
      OPCODE_WRITE, OPCODE_READ_RESPONSE: header_last_position = 3'd5;
      OPCODE_READ, OPCODE_WRITE_RESPONSE: header_last_position = 3'd1;
      default:                            header_last_position = 3'd0;
    endcase
  end

  assign header_byte = position == 3'd0;
  assign byte_local  = header_byte ? header_is_request && header_hop == 4'd0 : packet_local;

  // FORWARDING
  // Requests for a later node lose one hop, and everything else passes unchanged.
  assign forward_valid = in_valid && !byte_local;
  assign forward_data  = (header_byte && header_is_request) ? {header_hop - 4'd1, header_opcode} : in_data;

  // PACKET FRAMING
  always_ff @(posedge clock) begin
    if (reset) begin
      position         <= '0;
      request_complete <= 1'b0;
    end else begin
      if (in_valid) begin
        if (header_byte) begin
          position <= 3'(header_last_position != 3'd0);
        end else begin
          position <= (position == last_position) ? 3'd0 : position + 3'd1;
        end
      end
      request_complete <= in_valid && !header_byte && packet_local && position == last_position;
    end
  end

  always_ff @(posedge clock) begin
    if (in_valid && header_byte) begin
      last_position <= header_last_position;
      packet_local  <= header_is_request && header_hop == 4'd0;
      packet_write  <= header_opcode == OPCODE_WRITE;
    end
    if (in_valid && !header_byte && packet_local) begin
      if (position == 3'd1) begin
        receive_address <= in_data;
      end
      for (int b = 0; b < 4; b++) begin
        if (position == 3'(b + 2)) begin
          receive_data[8*b +: 8] <= in_data;
        end
      end
    end
    if (in_valid && !header_byte && position == last_position) begin
      request_write <= packet_write;
    end
  end

  // REQUEST DECISION
  assign idle           = !waiting && !responding;
  assign accept_request = !reset && idle && request_complete;
  assign ring_local     = receive_address >= 8'hF0;
  assign refuse         = !core_active_seen || mailbox_pending;
  assign mailbox_start  = accept_request && !ring_local && !refuse;

  always_comb begin
    local_view     = '0;
    local_view[0]  = {31'd0, clock_select};
    local_view[1]  = {30'd0, mailbox_pending, !core_active_seen};
    local_view[2]  = {16'd0, refused_count};
    local_view[3]  = {16'd0, dropped_count};
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      waiting           <= 1'b0;
      responding        <= 1'b0;
      response_position <= '0;
    end else begin
      if (accept_request) begin
        waiting    <= mailbox_start;
        responding <= !mailbox_start;
      end else if (waiting && !mailbox_pending) begin
        waiting    <= 1'b0;
        responding <= 1'b1;
      end else if (responding) begin
        responding        <= response_position != response_last_position;
        response_position <= (response_position == response_last_position) ? 3'd0 : response_position + 3'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (accept_request) begin
      response_read    <= !request_write;
      response_refused <= !ring_local && refuse;
      response_data    <= ring_local ? local_view[receive_address[3:0]] : '0;
    end else if (waiting && acknowledge_seen) begin
      response_data <= mailbox_read_data;
    end
  end

  // MAILBOX, RING SIDE
  always_ff @(posedge clock) begin
    mailbox_request <= !power_on && !acknowledge_seen && (mailbox_request || mailbox_start);
    if (mailbox_start) begin
      mailbox_address <= receive_address;
      mailbox_data    <= receive_data;
      mailbox_write   <= request_write;
    end
  end

  // CLOCK SELECT
  always_ff @(posedge clock) begin
    if (power_on) begin
      clock_select <= 1'b0;
    end else if (accept_request && request_write && receive_address == 8'hF0) begin
      clock_select <= receive_data[0];
    end
  end

  // RESPONSE AND FORWARD OUTPUT
  assign response_last_position = response_read ? 3'd5 : 3'd1;
  assign response_bytes         = {response_data, 7'd0, response_refused,
                                   4'd0, response_read ? OPCODE_READ_RESPONSE : OPCODE_WRITE_RESPONSE};

  always_ff @(posedge clock) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (responding) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= response_bytes[response_position];
    end else begin
      ring_out_valid <= forward_valid;
      ring_out_data  <= forward_valid ? forward_data : '0;
    end
  end

  // COUNTS
  // A byte to be forwarded while a response holds the output is lost.
  assign dropped = forward_valid && responding;

  always_ff @(posedge clock) begin
    if (reset) begin
      refused_count <= '0;
      dropped_count <= '0;
    end else begin
      refused_count <= refused_count + 16'(accept_request && !ring_local && refuse && refused_count != 16'hFFFF);
      dropped_count <= dropped_count + 16'(dropped && dropped_count != 16'hFFFF);
    end
  end

endmodule
