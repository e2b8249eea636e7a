`timescale 1ps/1ps

package mode_switch_results;
  int scenarios;
  int switches;
  int failures;
  int shortest_pulse_ps = 1_000_000;
  int longest_switch_ps;
endpackage

// One clock mux with its own capture clock phases and select changes.
module switch_scenario #(
  parameter int G4_PHASE_PS = 0,        // first cap_g4_clk rising edge
  parameter int SWITCH_OFFSET_PS = 0,
  parameter int RETURN_OFFSET_PS = 0
) ();
  import mode_switch_results::*;

  localparam int SETTLE_PS = 30_000;
  localparam int SWITCH_PS = 40_000;
  localparam int RETURN_PS = 80_000;
  localparam int END_PS = 120_000;
  localparam int WINDOW_PS = 16_000;    // longest switch accepted
  localparam int MIN_PULSE_PS = 500;

  logic cap_g5_clk = 1'b0;
  logic cap_g4_clk = 1'b0;
  logic select_g4 = 1'b0;
  wire core_clk;

  int tolerance_ps;
  bit select_known;
  longint edge_time[$];

  clock_mux u_mux (
    .cap_g5_clk (cap_g5_clk),
    .cap_g4_clk (cap_g4_clk),
    .scan_clk   (1'b0),
    .select_g4  (select_g4),
    .test_mode  (1'b0),
    .g5_enabled (),
    .g4_enabled (),
    .core_clk   (core_clk)
  );

  // CAPTURE CLOCKS
  initial begin
    forever #500 cap_g5_clk = !cap_g5_clk;
  end

  initial begin
    #(G4_PHASE_PS);
    forever begin
      cap_g4_clk = 1'b1;
      #1000;
      cap_g4_clk = 1'b0;
      #1000;
    end
  end

  // SELECT CHANGES
  initial begin
    #(SWITCH_PS + SWITCH_OFFSET_PS);
    select_g4 = 1'b1;
    #(RETURN_PS + RETURN_OFFSET_PS - SWITCH_PS - SWITCH_OFFSET_PS);
    select_g4 = 1'b0;
  end

  // EDGE RECORD
  always @(core_clk) begin
    if ($time >= SETTLE_PS) begin
      if (core_clk !== 1'b0 && core_clk !== 1'b1) begin
        $error("phase %0d offsets %0d/%0d: core_clk is %b at %0t ps", G4_PHASE_PS,
               SWITCH_OFFSET_PS, RETURN_OFFSET_PS, core_clk, $time);
        failures++;
      end
      edge_time.push_back($time);
    end
  end

  function automatic void report(string message);
    $error("phase %0d offsets %0d/%0d: %s", G4_PHASE_PS, SWITCH_OFFSET_PS, RETURN_OFFSET_PS,
           message);
    failures++;
  endfunction

  // From the first regular edge after the change to the end of the span, every
  // pulse must be half a period of the newly selected clock. Returns the time
  // that the switch took.
  function automatic longint settled_after(longint change, longint finish, int half_ps);
    int first;
    first = -1;
    for (int i = 0; i + 1 < edge_time.size(); i++) begin
      if (edge_time[i] >= change && edge_time[i + 1] < finish) begin
        longint width = edge_time[i + 1] - edge_time[i];
        if (width < half_ps - tolerance_ps || width > half_ps + tolerance_ps) begin
          first = -1;
        end else if (first < 0) begin
          first = i;
        end
      end
    end
    if (first < 0) begin
      report($sformatf("no regular %0d ps pulses between %0d and %0d ps", half_ps, change, finish));
      return finish - change;
    end
    if (edge_time[first] > change + WINDOW_PS) begin
      report($sformatf("switch at %0d ps ends at %0d ps", change, edge_time[first]));
    end
    for (int i = edge_time.size() - 1; i >= 0; i--) begin
      if (edge_time[i] <= finish) begin
        if (edge_time[i] < finish - half_ps - tolerance_ps) begin
          report($sformatf("core_clk stops at %0d ps", edge_time[i]));
        end
        break;
      end
    end
    return edge_time[first] - change;
  endfunction

  // CHECKS
  task automatic check_edges();
    int initial_half_ps;
    int other_half_ps;
    longint switch_at = SWITCH_PS + SWITCH_OFFSET_PS;
    longint return_at = RETURN_PS + RETURN_OFFSET_PS;
    longint took;

    if (edge_time.size() < 4) begin
      report($sformatf("only %0d core_clk edges after %0d ps", edge_time.size(), SETTLE_PS));
      return;
    end

    // Shortest pulse anywhere after the mux has settled
    for (int i = 0; i + 1 < edge_time.size(); i++) begin
      int width = int'(edge_time[i + 1] - edge_time[i]);
      if (width < shortest_pulse_ps) begin
        shortest_pulse_ps = width;
      end
      if (width < MIN_PULSE_PS - tolerance_ps) begin
        report($sformatf("%s pulse of %0d ps at %0d ps", core_clk_level(i) ? "high" : "low", width,
                         edge_time[i]));
      end
    end

    // The select's polarity is learnt from the clock before the first switch
    initial_half_ps = int'(edge_time[1] - edge_time[0]);
    if (initial_half_ps != 500 && initial_half_ps != 1000) begin
      report($sformatf("first pulse after settling is %0d ps", initial_half_ps));
      return;
    end
    if (select_known && initial_half_ps != 500) begin
      report("select_g4 low does not give cap_g5_clk");
    end
    other_half_ps = 1500 - initial_half_ps;

    took = settled_after(SETTLE_PS, switch_at, initial_half_ps);
    took = settled_after(switch_at, return_at, other_half_ps);
    if (took > longest_switch_ps) begin
      longest_switch_ps = int'(took);
    end
    took = settled_after(return_at, END_PS, initial_half_ps);
    if (took > longest_switch_ps) begin
      longest_switch_ps = int'(took);
    end
    switches += 2;
  endtask

  // With zero-delay cell models every pulse is an exact half period, so the
  // default tolerance is 0. A run with annotated cell delays gives
  // +tolerance_ps=N, because the OR and gate rise and fall delays differ and
  // trim Gen5's own 500 ps phases without any switch.
  initial begin
    if (!$value$plusargs("tolerance_ps=%d", tolerance_ps)) begin
      tolerance_ps = 0;
    end
    select_known = $test$plusargs("select_known");
    #(END_PS);
    scenarios++;
    check_edges();
  end

  function automatic bit core_clk_level(int index);
    int later_edges = edge_time.size() - 1 - index;
    return (later_edges % 2 == 0) ? core_clk : !core_clk;
  endfunction
endmodule

module clock_mux_tb;
  import mode_switch_results::*;

  localparam int PHASES = 10;
  localparam int OFFSETS = 12;
  localparam int G4_PHASE_PS[PHASES] = '{0, 1, 125, 250, 499, 500, 750, 999, 1000, 1500};
  localparam int OFFSET_PS[OFFSETS] = '{0, 1, 250, 499, 500, 501, 750, 999, 1000, 1250, 1500, 1999};

  // SCENARIOS
  for (genvar phase = 0; phase < PHASES; phase++) begin : g_phase
    for (genvar offset = 0; offset < OFFSETS; offset++) begin : g_offset
      switch_scenario #(
        .G4_PHASE_PS      (G4_PHASE_PS[phase]),
        .SWITCH_OFFSET_PS (OFFSET_PS[offset]),
        .RETURN_OFFSET_PS (OFFSET_PS[(offset + 5) % OFFSETS])
      ) u_scenario ();
    end
  end

  // VERDICT
  initial begin
    #(130_000);
    $display("mode-switch: %0d scenarios, %0d switches, shortest core_clk pulse %0d ps, longest switch %0d ps",
             scenarios, switches, shortest_pulse_ps, longest_switch_ps);
    if (scenarios != PHASES * OFFSETS || switches != 2 * PHASES * OFFSETS || failures != 0) begin
      $fatal(1, "mode-switch: FAIL, %0d faults", failures);
    end
    $display("mode-switch: PASS");
    $finish;
  end
endmodule
