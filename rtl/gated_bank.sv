// Register bank clocked through one integrated clock gate.
module gated_bank #(
  parameter int WIDTH = 16
) (
  input  logic             clock,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // The clock tree step copies a gate of more than 32 flops into gates of at
  // most 16, each beside the flops that it clocks, so a wide bank still gets
  // leaf-sized gates without slicing its bits here.
  logic gated_clock;

  clock_gate u_gate (
    .clock       (clock),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    data_out <= data_in;
  end

endmodule
