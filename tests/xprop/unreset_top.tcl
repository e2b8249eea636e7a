if {[llength $argv] != 2 || [lindex $argv 0] ni {reset noreset}} {
  puts stderr "usage: tclsh unreset_top.tcl reset|noreset OUT.sv"
  exit 2
}
lassign $argv variant out

# The real clock mux and reset synchronizers, and one register behind each
# control output. Only "reset" resets the register behind rec_valid.
if {$variant eq "reset"} {
  set record_valid {
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= req_valid;
    end
  end}
} else {
  set record_valid {
  always_ff @(posedge core_clk) begin
    record_valid <= record_valid | req_valid;
  end}
}

set handle [open $out w]
puts $handle [string map [list @RECORD_VALID@ $record_valid] {module woodrush_psd (
  input  logic         cap_g5_clk,
  input  logic         cap_g4_clk,
  input  logic         req_valid,
  input  logic [127:0] req_header,
  input  logic [63:0]  req_timestamp,
  input  logic         cpl_valid,
  input  logic         cpl_start,
  input  logic         cpl_end,
  input  logic [127:0] cpl_header,
  input  logic [511:0] cpl_payload,
  output logic         rec_valid,
  output logic [127:0] rec_data,
  input  logic         ring_clk,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_clk,
  input  logic         scan_enable,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,
  input  logic         test_mode,
  input  logic         core_rst_n,
  input  logic         ring_rst_n
);

  logic core_clk;
  logic core_reset_n;
  logic ring_reset_n;
  logic record_valid;
  logic ring_valid;

  clock_mux u_clock_mux (
    .cap_g5_clk (cap_g5_clk),
    .cap_g4_clk (cap_g4_clk),
    .scan_clk   (scan_clk),
    .select_g4  (1'b0),
    .test_mode  (test_mode),
    .g5_enabled (),
    .g4_enabled (),
    .core_clk   (core_clk)
  );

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
@RECORD_VALID@

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_valid <= 1'b0;
    end else begin
      ring_valid <= ring_in_valid;
    end
  end

  assign rec_valid = record_valid;
  assign rec_data = '0;
  assign ring_out_valid = ring_valid;
  assign ring_out_data = '0;
  assign scan_out = '0;

endmodule}]
close $handle
