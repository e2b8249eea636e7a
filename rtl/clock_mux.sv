// Glitch-free select of the capture clocks, followed by the scan clock mux.
module clock_mux (
  input  logic cap_g5_clk,
  input  logic cap_g4_clk,
  input  logic scan_clk,
  input  logic select_g4,      // ring_clk domain
  input  logic test_mode,
  output logic g5_enabled,
  output logic g4_enabled,
  output logic core_clk
);

  logic g5_request;
  logic g4_request;
  logic functional_clock;
  logic g5_gated_clock;
  logic g4_gated_clock;
  logic test_mode_n;

  // BRANCH ENABLES
  // Each branch may open only once the other branch's synchronized enable is low.
  assign g5_request = !select_g4 && !g4_enabled;
  assign g4_request = select_g4 && !g5_enabled;

  synchronizer #(.FALLING_EDGE(1'b1)) u_sync_g5 (
    .clock    (cap_g5_clk),
    .reset    (1'b0),
    .data_in  (g5_request),
    .data_out (g5_enabled)
  );

  synchronizer #(.FALLING_EDGE(1'b1)) u_sync_g4 (
    .clock    (cap_g4_clk),
    .reset    (1'b0),
    .data_in  (g4_request),
    .data_out (g4_enabled)
  );

  // GATES AND OUTPUT STAGE
  clock_gate u_gate_g5 (
    .clock       (cap_g5_clk),
    .enable      (g5_enabled),
    .test_enable (1'b0),
    .gated_clock (g5_gated_clock)
  );

  clock_gate u_gate_g4 (
    .clock       (cap_g4_clk),
    .enable      (g4_enabled),
    .test_enable (1'b0),
    .gated_clock (g4_gated_clock)
  );

  OR2x2_ASAP7_75t_SL u_or (
    .A (g5_gated_clock),
    .B (g4_gated_clock),
    .Y (functional_clock)
  );

  INVx2_ASAP7_75t_SL u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_SL u_test_mux (
    .A1 (functional_clock),
    .A2 (test_mode_n),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (core_clk)
  );

endmodule
