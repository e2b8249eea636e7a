`timescale 1ps/1ps

module xprop_tb;

  localparam int RESET_PS = 200_000;         // both resets low, as at power-on
  localparam int CHECK_FROM_PS = 100_000;    // ten ring_clk edges into the reset
  localparam int END_PS = RESET_PS + 2_000_000;

  // CLOCKS
  logic cap_g5_clk = 1'b0;
  logic cap_g4_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #500 cap_g5_clk = !cap_g5_clk;
  always #1000 cap_g4_clk = !cap_g4_clk;
  always #5000 ring_clk = !ring_clk;

  // IDLE INPUTS
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  wire         rec_valid;
  wire [127:0] rec_data;
  wire         ring_out_valid;
  wire [7:0]   ring_out_data;
  wire [35:0]  scan_out;

  woodrush_psd u_dut (
    .cap_g5_clk     (cap_g5_clk),
    .cap_g4_clk     (cap_g4_clk),
    .req_valid      (1'b0),
    .req_header     (128'd0),
    .req_timestamp  (64'd0),
    .cpl_valid      (1'b0),
    .cpl_start      (1'b0),
    .cpl_end        (1'b0),
    .cpl_header     (128'd0),
    .cpl_payload    (512'd0),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .ring_clk       (ring_clk),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_clk       (scan_clk),
    .scan_enable    (1'b0),
    .scan_in        (36'd0),
    .scan_out       (scan_out),
    .test_mode      (1'b0),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n)
  );

  initial begin
    #(RESET_PS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  // CONTROL OUTPUTS
  wire [37:0] control = {rec_valid, ring_out_valid, scan_out};
  int faults;
  int checks;

  function automatic void check(string when);
    checks++;
    if ($isunknown(control)) begin
      faults++;
      if (faults <= 20) begin
        $error("xprop: %s at %0t ps: rec_valid %b, ring_out_valid %b, scan_out %b", when, $time,
               rec_valid, ring_out_valid, scan_out);
      end
    end
  endfunction

  initial begin
    #(CHECK_FROM_PS);
    check("start of check");
    forever begin
      @(control);
      check("change");
    end
  end

  always @(posedge cap_g5_clk) begin
    if ($time >= CHECK_FROM_PS) begin
      check("cap_g5_clk edge");
    end
  end

  // VERDICT
  initial begin
    #(END_PS);
    $display("xprop: %0d checks of rec_valid, ring_out_valid and scan_out[35:0] from %0d to %0d ps",
             checks, CHECK_FROM_PS, END_PS);
    if (faults != 0 || checks == 0) begin
      $fatal(1, "xprop: FAIL, %0d unknown samples", faults);
    end
    $display("xprop: PASS");
    $finish;
  end

endmodule
