// Register bank clocked through one clock gate for each slice of its bits.
module gated_bank #(
  parameter int WIDTH = 16,
  parameter int SLICE = 16      // flops behind one gate
) (
  input  logic             clock,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    localparam int LOW  = s * SLICE;
    localparam int BITS = (WIDTH - LOW < SLICE) ? WIDTH - LOW : SLICE;

    logic            gated_clock;
    logic [BITS-1:0] slice;

    clock_gate u_gate (
      .clock       (clock),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      slice <= data_in[LOW +: BITS];
    end

    assign data_out[LOW +: BITS] = slice;
  end

endmodule
