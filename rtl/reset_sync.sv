// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic stage1;
  logic stage2;
  logic test_mode_n;

  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // TEST BYPASS
  // The tester drives the reset straight from the pin in scan mode. The mux is
  // placed as cells so that synthesis adds no consensus term, which would keep a
  // path from the pin into every functional reset with test_mode at 0.
  INVx2_ASAP7_75t_SL u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_SL u_bypass (
    .A1 (stage2),
    .A2 (test_mode_n),
    .B1 (reset_n_in),
    .B2 (test_mode),
    .Y  (reset_n_out)
  );

endmodule
