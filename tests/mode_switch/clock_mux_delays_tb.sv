`timescale 1ps/1fs

package mode_switch_delays_results;
  localparam int SETTLE_PS = 16_000;    // checks start here
  localparam int SWITCH_PS = 20_000;
  localparam int RETURN_PS = 44_000;
  localparam int END_PS = 68_000;

  int scenarios;
  int switches[2];                      // by direction, 0 is Gen5 to Gen4
  int failures;
  longint shortest_fs[2][2] = '{'{1e9, 1e9}, '{1e9, 1e9}};  // by direction and level
  longint steady_fs[2] = '{1e9, 1e9};   // shortest Gen5 pulse before a switch, by level
  longint longest_switch_fs;

  function automatic string direction_name(int direction);
    return direction == 0 ? "Gen5 to Gen4" : "Gen4 to Gen5";
  endfunction

  function automatic string ps(longint time_fs);
    return $sformatf("%.3f ps", time_fs / 1000.0);
  endfunction
endpackage

// One clock mux with annotated delays, its own capture clock phase and two
// select changes.
module delay_scenario #(
  parameter int G4_PHASE_PS = 0,        // first cap_g4_clk rising edge
  parameter int SWITCH_OFFSET_PS = 0,
  parameter int RETURN_OFFSET_PS = 0
) ();
  import mode_switch_delays_results::*;

  localparam longint WINDOW_FS = 16_000_000;  // longest switch accepted
  localparam longint MIN_PULSE_FS = 500_000;
  localparam longint REGULAR_FS = 25_000;  // a regular pulse is this close to its half period

  logic cap_g5_clk = 1'b0;
  logic cap_g4_clk = 1'b0;
  logic select_g4 = 1'b0;
  wire core_clk;

  longint edge_time[$];                 // fs
  logic edge_level[$];                  // core_clk after the edge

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
    if ($realtime >= SETTLE_PS) begin
      if (core_clk !== 1'b0 && core_clk !== 1'b1) begin
        report($sformatf("core_clk is %b at %.3f ps", core_clk, $realtime));
      end
      edge_time.push_back(longint'($realtime * 1000.0));
      edge_level.push_back(core_clk);
    end
  end

  function automatic void report(string message);
    $error("phase %0d offsets %0d/%0d: %s", G4_PHASE_PS, SWITCH_OFFSET_PS, RETURN_OFFSET_PS,
           message);
    failures++;
  endfunction

  function automatic longint width(int index);
    return edge_time[index + 1] - edge_time[index];
  endfunction

  function automatic bit regular(int index, longint half_fs);
    return width(index) >= half_fs - REGULAR_FS && width(index) <= half_fs + REGULAR_FS;
  endfunction

  // From the first regular edge after the change to the end of the span,
  // every pulse must be regular. Returns the time that the switch took.
  function automatic longint settled_after(longint change, longint finish, longint half_fs);
    int first = -1;
    for (int i = 0; i + 1 < edge_time.size(); i++) begin
      if (edge_time[i] >= change && edge_time[i + 1] < finish) begin
        if (!regular(i, half_fs)) begin
          first = -1;
        end else if (first < 0) begin
          first = i;
        end
      end
    end
    if (first < 0) begin
      report($sformatf("no regular %s pulses between %s and %s", ps(half_fs), ps(change), ps(finish)));
      return finish - change;
    end
    if (edge_time[first] > change + WINDOW_FS) begin
      report($sformatf("switch at %s ends at %s", ps(change), ps(edge_time[first])));
    end
    for (int i = edge_time.size() - 1; i >= 0; i--) begin
      if (edge_time[i] <= finish) begin
        if (edge_time[i] < finish - 2 * half_fs) begin
          report($sformatf("core_clk stops at %s", ps(edge_time[i])));
        end
        break;
      end
    end
    return edge_time[first] - change;
  endfunction

  // Last pulse of each level that ends before the time given
  function automatic void last_pulses(longint end_fs, output longint pulse_fs[2]);
    pulse_fs = '{0, 0};
    for (int i = 0; i + 1 < edge_time.size() && edge_time[i + 1] < end_fs; i++) begin
      pulse_fs[edge_level[i]] = width(i);
    end
  endfunction

  // CHECKS
  task automatic check_edges();
    longint switch_at = 1000 * longint'(SWITCH_PS + SWITCH_OFFSET_PS);
    longint return_at = 1000 * longint'(RETURN_PS + RETURN_OFFSET_PS);
    longint span_start[3] = '{1000 * longint'(SETTLE_PS), switch_at, return_at};
    longint span_end[3] = '{switch_at, return_at, 1000 * longint'(END_PS)};
    longint half_fs[3];
    longint steady[2];
    longint limit_fs[2];
    int span_direction[3];
    bit gen5_first;
    longint took;

    if (edge_time.size() < 4) begin
      report($sformatf("only %0d core_clk edges after %0d ps", edge_time.size(), SETTLE_PS));
      return;
    end

    // The select's polarity in the netlist is learnt from the first clock
    if (regular(0, 500_000)) begin
      gen5_first = 1'b1;
    end else if (regular(0, 1_000_000)) begin
      gen5_first = 1'b0;
    end else begin
      report($sformatf("first pulse after settling is %s", ps(width(0))));
      return;
    end
    half_fs = gen5_first ? '{500_000, 1_000_000, 500_000} : '{1_000_000, 500_000, 1_000_000};
    span_direction = gen5_first ? '{0, 0, 1} : '{1, 1, 0};

    // Steady Gen5 pulses, taken before the select leaves Gen5
    last_pulses(gen5_first ? switch_at : return_at, steady);
    for (int level = 0; level < 2; level++) begin
      if (steady[level] < MIN_PULSE_FS - REGULAR_FS) begin
        report($sformatf("no steady Gen5 %s pulse", level ? "high" : "low"));
        return;
      end
      if (steady[level] < steady_fs[level]) begin
        steady_fs[level] = steady[level];
      end
      limit_fs[level] = steady[level] < MIN_PULSE_FS ? steady[level] : MIN_PULSE_FS;
    end

    // Every pulse against 500 ps, less the steady shortfall of its level
    for (int i = 0; i + 1 < edge_time.size(); i++) begin
      int level = edge_level[i];
      int direction = edge_time[i] < switch_at ? span_direction[0]
                    : edge_time[i] < return_at ? span_direction[1] : span_direction[2];
      if (edge_time[i] >= switch_at && width(i) < shortest_fs[direction][level]) begin
        shortest_fs[direction][level] = width(i);
      end
      if (width(i) < limit_fs[level]) begin
        report($sformatf("%s, %s pulse of %s at %s, steady Gen5 %s pulse %s",
                         direction_name(direction), level ? "high" : "low", ps(width(i)),
                         ps(edge_time[i]), level ? "high" : "low", ps(steady[level])));
      end
    end

    // Each span settles on its own clock
    for (int span = 0; span < 3; span++) begin
      took = settled_after(span_start[span], span_end[span], half_fs[span]);
      if (span > 0) begin
        switches[span_direction[span]]++;
        if (took > longest_switch_fs) begin
          longest_switch_fs = took;
        end
      end
    end
  endtask

  initial begin
    #(END_PS);
    scenarios++;
    check_edges();
  end
endmodule

module clock_mux_delays_tb #(
  parameter int PHASE_STEP_PS = 5
);
  import mode_switch_delays_results::*;

  localparam int PHASES = 2000 / PHASE_STEP_PS;
  localparam int OFFSETS = 8;
  localparam int SCENARIOS = PHASES * OFFSETS;

  // The select lands on eight points of each capture clock's cycle, 125 ps
  // apart in a cap_g5_clk cycle.
  function automatic int offset_ps(int index);
    return (index % OFFSETS) * 375 % 2000;
  endfunction

  // SCENARIOS
  for (genvar index = 0; index < SCENARIOS; index++) begin : g_scenario
    delay_scenario #(
      .G4_PHASE_PS      ((index / OFFSETS) * PHASE_STEP_PS),
      .SWITCH_OFFSET_PS (offset_ps(index)),
      .RETURN_OFFSET_PS (offset_ps(index + 3))
    ) u_scenario ();
  end

  // VERDICT
  initial begin
    #(END_PS + 2_000);
    $display("mode-switch-delays: %0d scenarios checked from %0d ps, cap_g4_clk phase 0 to %0d ps in %0d ps steps, %0d select offsets",
             scenarios, SETTLE_PS, (PHASES - 1) * PHASE_STEP_PS, PHASE_STEP_PS, OFFSETS);
    $display("mode-switch-delays: steady Gen5 pulses %s high, %s low", ps(steady_fs[1]),
             ps(steady_fs[0]));
    for (int direction = 0; direction < 2; direction++) begin
      $display("mode-switch-delays: %s, %0d switches, shortest pulses %s high, %s low",
               direction_name(direction), switches[direction], ps(shortest_fs[direction][1]),
               ps(shortest_fs[direction][0]));
    end
    $display("mode-switch-delays: longest switch %s", ps(longest_switch_fs));
    if (scenarios != SCENARIOS || switches[0] != SCENARIOS || switches[1] != SCENARIOS
        || failures != 0) begin
      $fatal(1, "mode-switch-delays: FAIL, %0d faults", failures);
    end
    $display("mode-switch-delays: PASS");
    $finish;
  end
endmodule
