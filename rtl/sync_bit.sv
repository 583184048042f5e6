// Flip-flop chain for one bit entering a clock domain
module sync_bit #(
  parameter int STAGES = 2,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= {STAGES{RESET_VALUE}};
    end else begin
      stage_q <= {stage_q[STAGES-2:0], data_in};
    end
  end

  assign data_out = stage_q[STAGES-1];

endmodule
