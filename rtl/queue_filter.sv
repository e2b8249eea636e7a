// Submission-queue range match of device reads, for SQ fetch tag records.
module queue_filter
  import woodrush_psd_pkg::*;
(
  input  logic             clock,
  input  logic             reset,
  input  config_t          configuration,
  input  tracked_request_t request,

  // STAGE 3
  output logic             read_valid,
  output logic [9:0]       read_tag,
  output logic             sq_hit,
  output logic [3:0]       sq_queue
);

  // OWN COPY OF THE REQUEST
  // A range spans at most 2^16 lines, so the read's line splits into a low
  // half and a high half that must equal the base's high half, or exceed it
  // by one when the low half borrows.
  logic        copy_read;
  logic [9:0]  copy_tag;
  logic [15:0] copy_low;
  logic [41:0] copy_high;
  logic [41:0] copy_high_less;

  always_ff @(posedge clock) begin
    if (reset) begin
      copy_read <= 1'b0;
    end else begin
      copy_read <= request.valid & ~request.write;
    end
    copy_tag       <= request.tag;
    copy_low       <= request.address[21:6];
    copy_high      <= request.address[63:22];
    copy_high_less <= request.address[63:22] - 42'd1;
  end

  // RANGE COMPARE
  logic [SQ_RANGES-1:0] range_hit;

  always_comb begin
    for (int q = 0; q < SQ_RANGES; q++) begin
      logic [16:0] low_distance;
      logic        high_match;
      low_distance = {1'b0, copy_low} - {1'b0, configuration.sq_base[q][21:6]};
      high_match   = low_distance[16] ? (copy_high_less == configuration.sq_base[q][63:22])
                                      : (copy_high == configuration.sq_base[q][63:22]);
      range_hit[q] = configuration.enable
                   & configuration.sq_valid[q]
                   & high_match
                   & (low_distance[15:0] < configuration.sq_entries[q]);
    end
  end

  logic                 compare_read;
  logic [9:0]           compare_tag;
  logic [SQ_RANGES-1:0] compare_hit;

  always_ff @(posedge clock) begin
    if (reset) begin
      compare_read <= 1'b0;
      compare_hit  <= '0;
    end else begin
      compare_read <= copy_read;
      compare_hit  <= copy_read ? range_hit : '0;
    end
    compare_tag <= copy_tag;
  end

  // LOWEST RANGE
  logic [3:0] lowest;

  always_comb begin
    lowest = '0;
    for (int q = SQ_RANGES - 1; q >= 0; q--) begin
      if (compare_hit[q]) begin
        lowest = 4'(q);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 1'b0;
      sq_hit     <= 1'b0;
    end else begin
      read_valid <= compare_read;
      sq_hit     <= |compare_hit;
    end
    read_tag <= compare_tag;
    sq_queue <= lowest;
  end

endmodule
