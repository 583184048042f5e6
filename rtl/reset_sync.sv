// Reset synchronizer: asynchronous assertion, release on the second clock edge
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic synced_rst_n
);

  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // scan drives the reset directly
  assign synced_rst_n = test_mode ? rst_n : stage_q[1];

endmodule
