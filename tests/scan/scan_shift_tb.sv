`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = 36;
  localparam int PERIOD_PS = 10_000;     // scan_clk and ring_clk, 100 MHz
  localparam int EXTRA_CYCLES = 100;     // compared bits after the longest chain fills

  // CLOCKS
  // The tester drives ring_clk with scan_clk, edge for edge.
  logic scan_clk = 1'b0;
  always #(PERIOD_PS / 2) scan_clk = !scan_clk;
  wire ring_clk = scan_clk;

  logic [35:0] scan_in = '0;
  wire  [35:0] scan_out;

  woodrush_psd u_dut (
    .cap_g5_clk     (1'b0),
    .cap_g4_clk     (1'b0),
    .req_valid      (1'b0),
    .req_header     (128'd0),
    .req_timestamp  (64'd0),
    .cpl_valid      (1'b0),
    .cpl_start      (1'b0),
    .cpl_end        (1'b0),
    .cpl_header     (128'd0),
    .cpl_payload    (512'd0),
    .rec_valid      (),
    .rec_data       (),
    .ring_clk       (ring_clk),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_clk       (scan_clk),
    .scan_enable    (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .test_mode      (1'b1),
    .core_rst_n     (1'b1),
    .ring_rst_n     (1'b1)
  );

  // CHAIN TABLE
  // One line a chain, from the netlist: index, flops, output inversion and
  // the shifts from scan_in to scan_out.
  int length[CHAINS];
  bit inverted[CHAINS];
  int latency[CHAINS];

  task automatic read_chains();
    string path;
    int handle;
    int chain;
    int flops;
    int inversion;
    int shifts;
    int lines;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan-shift: no +chains=FILE");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "scan-shift: cannot open %s", path);
    end
    while ($fscanf(handle, "%d %d %d %d\n", chain, flops, inversion, shifts) == 4) begin
      if (chain < 0 || chain >= CHAINS || flops < 1 || shifts < 1 || shifts > flops) begin
        $fatal(1, "scan-shift: bad line %0d %0d %0d %0d in %s", chain, flops, inversion, shifts,
               path);
      end
      length[chain] = flops;
      inverted[chain] = inversion[0];
      latency[chain] = shifts;
      lines++;
    end
    $fclose(handle);
    if (lines != CHAINS) begin
      $fatal(1, "scan-shift: %0d chains in %s, %0d expected", lines, path, CHAINS);
    end
  endtask

  // SHIFT
  // Bits are driven and scan_out sampled a quarter period after each rising
  // edge, clear of both edges. Bit b is driven in period b and seen in period
  // b + latency, complemented where the chain inverts.
  bit pattern[CHAINS][$];
  int faults;
  int compared;

  initial begin
    int longest;
    int lfsr;
    bit expected;

    read_chains();
    lfsr = 1;
    foreach (length[chain]) begin
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    @(posedge scan_clk);
    for (int period = 0; period <= longest + EXTRA_CYCLES; period++) begin
      #(PERIOD_PS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (period >= latency[chain]) begin
          expected = pattern[chain][period - latency[chain]] ^ inverted[chain];
          compared++;
          if (scan_out[chain] !== expected) begin
            faults++;
            if (faults <= 20) begin
              $error("scan-shift: chain %0d in period %0d: scan_out %b, expected %b", chain,
                     period, scan_out[chain], expected);
            end
          end
        end
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain].push_back(lfsr[0]);
        scan_in[chain] = lfsr[0];
      end
      @(posedge scan_clk);
    end

    $display("scan-shift: %0d chains, longest %0d flops, %0d bits compared", CHAINS, longest,
             compared);
    if (faults != 0 || compared == 0) begin
      $fatal(1, "scan-shift: FAIL, %0d wrong bits", faults);
    end
    $display("scan-shift: PASS");
    $finish;
  end

endmodule
