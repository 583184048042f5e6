// Flip-flop chain for one bit entering a clock domain
module sync_bit #(
  parameter int STAGES = 2,
  parameter bit RESET_VALUE = 1'b0,
  // Reset the first stage alone, for a reset that the receiving domain's other
  // flip-flops do not take. The later stages then follow it on clock edges only.
  parameter bit FIRST_STAGE_RESET = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] stage_q;

  if (FIRST_STAGE_RESET) begin : g_first_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_q[0] <= RESET_VALUE;
      end else begin
        stage_q[0] <= data_in;
      end
    end

    always_ff @(posedge clk) begin
      stage_q[STAGES-1:1] <= stage_q[STAGES-2:0];
    end
  end else begin : g_all_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_q <= {STAGES{RESET_VALUE}};
      end else begin
        stage_q <= {stage_q[STAGES-2:0], data_in};
      end
    end
  end

  assign data_out = stage_q[STAGES-1];

endmodule
