// Centroid coordinate trunc(8 numerator / denominator), 0 for a zero denominator
module centroid_divider #(
  parameter int NUMERATOR_WIDTH = 14,
  parameter int QUOTIENT_BITS = 6
) (
  input  logic                              clk,
  input  logic signed [NUMERATOR_WIDTH-1:0] numerator,
  input  logic [12:0]                       denominator,
  output logic signed [QUOTIENT_BITS:0]     quotient
);

  localparam int DIVIDEND_WIDTH = NUMERATOR_WIDTH + 2;
  localparam int STAGES = 4;

  // Bit 0 is decided in the last stage and two bits in each stage before it,
  // so a sixth quotient bit shares the first stage with the magnitude.
  function automatic int stage_of(int bit_index);
    return STAGES - 1 - (bit_index + 1) / 2;
  endfunction

  logic [DIVIDEND_WIDTH-1:0] remainder_q [STAGES-1];
  logic [12:0] denominator_q [STAGES-1];
  logic [QUOTIENT_BITS-1:0] bits_q [STAGES-1];
  logic [STAGES-2:0] negative_q;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [DIVIDEND_WIDTH-1:0] dividend;
    logic [DIVIDEND_WIDTH-1:0] remainder;
    logic [12:0] divisor;
    logic [QUOTIENT_BITS-1:0] bits_in;
    logic [QUOTIENT_BITS-1:0] bits;
    logic negative;
    logic [DIVIDEND_WIDTH:0] trial;

    // The magnitude drops the top bit, because |numerator| never reaches
    // 2**(NUMERATOR_WIDTH-1) for a centroid.
    if (s == 0) begin : g_magnitude
      logic [NUMERATOR_WIDTH-2:0] magnitude;
      assign magnitude = (NUMERATOR_WIDTH-1)'(numerator[NUMERATOR_WIDTH-1] ? -numerator : numerator);
      assign dividend = {magnitude, 3'b000};
      assign divisor = denominator;
      assign bits_in = '0;
      assign negative = numerator[NUMERATOR_WIDTH-1];
    end else begin : g_carry
      assign dividend = remainder_q[s-1];
      assign divisor = denominator_q[s-1];
      assign bits_in = bits_q[s-1];
      assign negative = negative_q[s-1];
    end

    always_comb begin
      remainder = dividend;
      bits = bits_in;

      // restoring steps on the part of the remainder above bit j
      trial = '0;
      for (int j = QUOTIENT_BITS - 1; j >= 0; j--) begin
        if (stage_of(j) == s) begin
          trial = (DIVIDEND_WIDTH+1)'(remainder >> j) - (DIVIDEND_WIDTH+1)'(divisor);
          if (!trial[DIVIDEND_WIDTH]) begin
            remainder = (trial[DIVIDEND_WIDTH-1:0] << j) | (remainder & DIVIDEND_WIDTH'((1 << j) - 1));
            bits[j] = 1'b1;
          end
        end
      end
    end

    if (s < STAGES - 1) begin : g_register
      always_ff @(posedge clk) begin
        remainder_q[s] <= remainder;
        denominator_q[s] <= divisor;
        bits_q[s] <= bits;
        negative_q[s] <= negative;
      end
    end else begin : g_output
      always_ff @(posedge clk) begin
        if (divisor == '0) begin
          quotient <= '0;
        end else if (negative) begin
          quotient <= -$signed({1'b0, bits});
        end else begin
          quotient <= $signed({1'b0, bits});
        end
      end
    end
  end

endmodule
