// Baseline subtraction for one pixel. The baseline is seeded from the first
// valid pair after an alignment and then follows the pair average through a
// leaky update, but only while both samples stay within MARGIN of it, so pulses
// never pull it up. Invalid pairs give zero signal and leave it alone.
module prefilter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] sample_in,
  input  logic        valid_in,
  input  logic        active_in,
  input  logic        first_in,
  input  logic [2:0]  shift,
  input  logic [7:0]  margin,
  output logic [15:0] sample_out
);

  // stage 1: input register
  logic [7:0] sample0_q;
  logic [7:0] sample1_q;
  logic       take_q;
  logic       restart_q;

  always_ff @(posedge clk) begin
    sample0_q <= sample_in[7:0];
    sample1_q <= sample_in[15:8];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_q <= 1'b0;
      restart_q <= 1'b0;
    end else begin
      take_q <= active_in && valid_in;
      restart_q <= active_in && first_in;
    end
  end

  // stage 2: baseline, 12 bits with 4 fraction bits
  logic [11:0]        baseline_q;
  logic               seeded_q;
  logic               seeded;
  logic [7:0]         base;
  logic [8:0]         above0;
  logic [8:0]         above1;
  logic               quiet;
  logic [8:0]         sum;
  logic signed [12:0] difference;
  logic signed [12:0] step;
  logic [11:0]        next_baseline;

  assign seeded = seeded_q && !restart_q;
  assign base = seeded ? baseline_q[11:4] : sample0_q;
  assign above0 = {1'b0, sample0_q} - {1'b0, base};
  assign above1 = {1'b0, sample1_q} - {1'b0, base};

  // max(x0, x1) <= base + MARGIN, taken from the same differences
  assign quiet = (above0[8] || above0[7:0] <= margin) && (above1[8] || above1[7:0] <= margin);

  // 8 (x0 + x1) - B never leaves 13 bits, and the moved baseline stays between B and 8 (x0 + x1)
  assign sum = {1'b0, sample0_q} + {1'b0, sample1_q};
  assign difference = $signed({1'b0, sum, 3'b000}) - $signed({1'b0, baseline_q});
  assign step = difference >>> shift;
  assign next_baseline = baseline_q + step[11:0];

  always_ff @(posedge clk) begin
    if (take_q) begin
      if (!seeded) begin
        baseline_q <= {sample0_q, 4'b0000};
      end else if (quiet) begin
        baseline_q <= next_baseline;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seeded_q <= 1'b0;
    end else if (take_q) begin
      seeded_q <= 1'b1;
    end else if (restart_q) begin
      seeded_q <= 1'b0;
    end
  end

  // clipped output
  logic [15:0] sample_out_q;

  always_ff @(posedge clk) begin
    sample_out_q[7:0] <= (take_q && !above0[8]) ? above0[7:0] : 8'd0;
    sample_out_q[15:8] <= (take_q && !above1[8]) ? above1[7:0] : 8'd0;
  end

  assign sample_out = sample_out_q;

endmodule
