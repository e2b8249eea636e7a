// Two-stage synchronizer for one level signal.
module synchronizer #(
  parameter bit FALLING_EDGE = 1'b0,
  parameter bit RESET_VALUE  = 1'b0
) (
  input  logic clock,
  input  logic reset,        // synchronous, destination domain; tie low where unused
  input  logic data_in,
  output logic data_out
);

  logic stage1;
  logic stage2;

  generate
    if (FALLING_EDGE) begin : gen_falling
      always_ff @(negedge clock) begin
        stage1 <= data_in;
        stage2 <= stage1;
      end
    end else begin : gen_rising
      always_ff @(posedge clock) begin
        if (reset) begin
          stage1 <= RESET_VALUE;
          stage2 <= RESET_VALUE;
        end else begin
          stage1 <= data_in;
          stage2 <= stage1;
        end
      end
    end
  endgenerate

  assign data_out = stage2;

endmodule
