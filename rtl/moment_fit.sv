// Moment fit of the 19-pixel patch, from prefiltered pairs to delays and mask
//
// We integrate each pixel over its last 8 samples, clean the patch with the
// pixel threshold and the neighbour rule, and reduce the weights to raw
// moments. The axis is the best of 12 orientations scored from A and Bp, while
// two dividers find the centroid beside the products. Each pixel's projection
// on the axis, taken from the centroid, then sets its delay for every
// gradient hypothesis.
module moment_fit
  import maule_pkg::*;
#(
  parameter int N_HYP = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [303:0]          pair_in,
  input  logic [2:0]            tag_in,
  input  logic [10:0]           pixel_threshold,
  input  logic [N_HYP*8-1:0]    gradient,
  output logic [18:0]           mask_out,
  output logic [N_HYP*19*3-1:0] delay_out,
  output logic [3:0]            axis_out,
  output logic [2:0]            tag_out
);

  localparam int GROUPS = 3;
  localparam int WIDE = 36;

  // Stages at which values are registered. STAGE_OUT must equal FIT_LATENCY
  // in maule_pkg, because the ring buffer is read that far behind the fit.
  localparam int STAGE_MASK = 3;
  localparam int STAGE_AXIS = 9;
  localparam int STAGE_OUT = 12;

  // Multiply by a constant through signed binary digits, so that 28 costs two
  // terms and a negative factor no more than a positive one.
  function automatic logic signed [WIDE-1:0] times_constant(logic signed [WIDE-1:0] value, int factor);
    logic signed [WIDE-1:0] total;
    int rest;
    total = '0;
    rest = factor;
    for (int position = 0; position < 10; position++) begin
      if ((rest & 3) == 1) begin
        total = total + (value <<< position);
        rest = rest - 1;
      end else if ((rest & 3) == 3) begin
        total = total - (value <<< position);
        rest = rest + 1;
      end
      rest = rest >>> 1;
    end
    return total;
  endfunction

  function automatic int group_of(int pixel);
    return pixel < 7 ? 0 : pixel < 13 ? 1 : 2;
  endfunction

  // pixel positions along each axis, 16 entries per pixel
  function automatic logic [PIXELS*16*8-1:0] projection_table();
    logic [PIXELS*16*8-1:0] rows;
    rows = '0;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      for (int axis = 0; axis < 12; axis++) begin
        rows[8*(16*pixel+axis) +: 8] = 8'(pixel_projection(pixel, axis));
      end
    end
    return rows;
  endfunction

  localparam logic [PIXELS*16*8-1:0] PROJECTION = projection_table();

  function automatic logic [18:0] neighbours_of(int pixel);
    logic [18:0] found;
    for (int other = 0; other < PIXELS; other++) begin
      found[other] = is_neighbour(pixel, other);
    end
    return found;
  endfunction

  // delay limits
  function automatic int ceil_divide(int numerator, int denominator);
    int quotient;
    quotient = numerator / denominator;
    if (quotient * denominator < numerator) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  typedef logic [55:0] limit_row_t;

  // A delay of at least j means p G >= 128 j - 576. For a fixed G that is a
  // bound on p, so each hypothesis keeps seven bounds and no pixel multiplies.
  // With G < 0 the bound is an upper one and the compare is inverted. Since
  // |p| <= 64, bounds are clipped to -64 (always met) and 65 (never met).
  function automatic limit_row_t limits_for(int gain);
    limit_row_t row;
    int product;
    int limit;
    for (int j = 1; j <= 7; j++) begin
      product = 128 * j - 576;
      if (gain > 0) begin
        limit = ceil_divide(product, gain);
      end else if (gain < 0) begin
        limit = 1 - ceil_divide(product, -gain);
      end else begin
        limit = j <= 4 ? -64 : 65;
      end
      limit = limit < -64 ? -64 : limit > 65 ? 65 : limit;
      row[8*(j-1) +: 8] = 8'(limit);
    end
    return row;
  endfunction

  function automatic logic [256*56-1:0] limit_table();
    logic [256*56-1:0] rows;
    for (int code = 0; code < 256; code++) begin
      rows[56*code +: 56] = limits_for(code < 128 ? code : code - 256);
    end
    return rows;
  endfunction

  localparam logic [256*56-1:0] LIMITS = limit_table();

  // configuration
  logic [10:0] pixel_threshold_q;

  always_ff @(posedge clk) begin
    pixel_threshold_q <= pixel_threshold;
  end

  // One limit table serves the hypotheses in turn, one per cycle. The
  // gradients change only on an apply, so the new limits are all in place
  // N_HYP cycles after it.
  logic [2:0] refresh_q;
  logic [7:0] refresh_gradient;
  limit_row_t limits_q [N_HYP];
  logic [N_HYP-1:0] gradient_negative_q;

  assign refresh_gradient = gradient[8*refresh_q +: 8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_q <= '0;
    end else if (refresh_q == 3'(N_HYP - 1)) begin
      refresh_q <= '0;
    end else begin
      refresh_q <= refresh_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < N_HYP; h++) begin
      if (refresh_q == 3'(h)) begin
        limits_q[h] <= LIMITS[56*refresh_gradient +: 56];
        gradient_negative_q[h] <= refresh_gradient[7];
      end
    end
  end

  // 1: pair sums and history
  logic [8:0] pair_sum_q [PIXELS];
  logic [8:0] history_q [PIXELS][3];

  always_ff @(posedge clk) begin
    for (int i = 0; i < PIXELS; i++) begin
      pair_sum_q[i] <= 9'(pair_in[16*i +: 8]) + 9'(pair_in[16*i+8 +: 8]);
      history_q[i][0] <= pair_sum_q[i];
      history_q[i][1] <= history_q[i][0];
      history_q[i][2] <= history_q[i][1];
    end
  end

  // 2: integrals and pixel threshold
  logic [10:0] integral [PIXELS];
  logic [7:0] integral_high_q [PIXELS];
  logic [18:0] over_q;

  always_comb begin
    for (int i = 0; i < PIXELS; i++) begin
      integral[i] = 11'(pair_sum_q[i]) + 11'(history_q[i][0]) + 11'(history_q[i][1]) + 11'(history_q[i][2]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PIXELS; i++) begin
      integral_high_q[i] <= integral[i][10:3];
      over_q[i] <= integral[i] >= pixel_threshold_q;
    end
  end

  // 3: cleaning, weights and moments of three pixel groups
  logic [1:0] group;
  logic [18:0] cleaned;
  logic [7:0] weight [PIXELS];
  logic [12:0] group_s0 [GROUPS];
  logic signed [13:0] group_sx [GROUPS];
  logic signed [12:0] group_sy [GROUPS];
  logic signed [14:0] group_sxx_3syy [GROUPS];
  logic signed [12:0] group_sxy [GROUPS];
  logic [12:0] group_s0_q [GROUPS];
  logic signed [13:0] group_sx_q [GROUPS];
  logic signed [12:0] group_sy_q [GROUPS];
  logic signed [14:0] group_sxx_3syy_q [GROUPS];
  logic signed [12:0] group_sxy_q [GROUPS];

  // Sxx - 3 Syy is accumulated as one moment, because A needs only that
  // difference and it saves a product.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_s0[g] = '0;
      group_sx[g] = '0;
      group_sy[g] = '0;
      group_sxx_3syy[g] = '0;
      group_sxy[g] = '0;
    end
    for (int i = 0; i < PIXELS; i++) begin
      group = 2'(group_of(i));
      cleaned[i] = over_q[i] && (over_q & neighbours_of(i)) != '0;
      weight[i] = cleaned[i] ? integral_high_q[i] : '0;
      group_s0[group] += 13'(weight[i]);
      group_sx[group] += 14'(times_constant(WIDE'(weight[i]), PIXEL_X[i]));
      group_sy[group] += 13'(times_constant(WIDE'(weight[i]), PIXEL_Y[i]));
      group_sxx_3syy[group] += 15'(times_constant(WIDE'(weight[i]), PIXEL_X[i] * PIXEL_X[i] - 3 * PIXEL_Y[i] * PIXEL_Y[i]));
      group_sxy[group] += 13'(times_constant(WIDE'(weight[i]), PIXEL_X[i] * PIXEL_Y[i]));
    end
  end

  always_ff @(posedge clk) begin
    group_s0_q <= group_s0;
    group_sx_q <= group_sx;
    group_sy_q <= group_sy;
    group_sxx_3syy_q <= group_sxx_3syy;
    group_sxy_q <= group_sxy;
  end

  // 4: raw moments
  logic [12:0] s0_q;
  logic signed [13:0] sx_q;
  logic signed [12:0] sy_q;
  logic signed [14:0] sxx_3syy_q;
  logic signed [12:0] sxy_q;

  always_ff @(posedge clk) begin
    s0_q <= group_s0_q[0] + group_s0_q[1] + group_s0_q[2];
    sx_q <= group_sx_q[0] + group_sx_q[1] + group_sx_q[2];
    sy_q <= group_sy_q[0] + group_sy_q[1] + group_sy_q[2];
    sxx_3syy_q <= group_sxx_3syy_q[0] + group_sxx_3syy_q[1] + group_sxx_3syy_q[2];
    sxy_q <= group_sxy_q[0] + group_sxy_q[1] + group_sxy_q[2];
  end

  // 5: products, split at bit 7 of the second factor
  logic signed [13:0] s0_signed;
  logic [19:0] s0_sxx_3syy_low_q;
  logic signed [20:0] s0_sxx_3syy_high_q;
  logic signed [20:0] sx_sx_low_q;
  logic signed [20:0] sx_sx_high_q;
  logic signed [19:0] sy_sy_low_q;
  logic signed [18:0] sy_sy_high_q;
  logic [19:0] s0_sxy_low_q;
  logic signed [18:0] s0_sxy_high_q;
  logic signed [20:0] sx_sy_low_q;
  logic signed [19:0] sx_sy_high_q;

  assign s0_signed = $signed({1'b0, s0_q});

  always_ff @(posedge clk) begin
    s0_sxx_3syy_low_q <= s0_q * sxx_3syy_q[6:0];
    s0_sxx_3syy_high_q <= s0_signed * $signed(sxx_3syy_q[14:7]);
    sx_sx_low_q <= sx_q * $signed({1'b0, sx_q[6:0]});
    sx_sx_high_q <= sx_q * $signed(sx_q[13:7]);
    sy_sy_low_q <= sy_q * $signed({1'b0, sy_q[6:0]});
    sy_sy_high_q <= sy_q * $signed(sy_q[12:7]);
    s0_sxy_low_q <= s0_q * sxy_q[6:0];
    s0_sxy_high_q <= s0_signed * $signed(sxy_q[12:7]);
    sx_sy_low_q <= sx_q * $signed({1'b0, sy_q[6:0]});
    sx_sy_high_q <= sx_q * $signed(sy_q[12:7]);
  end

  // 6: covariance terms
  logic signed [26:0] s0_sxx_3syy;
  logic signed [26:0] sx_sx;
  logic signed [26:0] sy_sy;
  logic signed [24:0] s0_sxy;
  logic signed [24:0] sx_sy;
  logic signed [26:0] a_q;
  logic signed [24:0] bp_q;

  always_comb begin
    s0_sxx_3syy = (27'(s0_sxx_3syy_high_q) <<< 7) + 27'($signed({1'b0, s0_sxx_3syy_low_q}));
    sx_sx = (27'(sx_sx_high_q) <<< 7) + 27'(sx_sx_low_q);
    sy_sy = (27'(sy_sy_high_q) <<< 7) + 27'(sy_sy_low_q);
    s0_sxy = (25'(s0_sxy_high_q) <<< 7) + 25'($signed({1'b0, s0_sxy_low_q}));
    sx_sy = (25'(sx_sy_high_q) <<< 7) + 25'(sx_sy_low_q);
  end

  always_ff @(posedge clk) begin
    a_q <= s0_sxx_3syy - sx_sx + 3 * sy_sy;
    bp_q <= s0_sxy - sx_sy;
  end

  // 7: magnitudes of A and Bp
  logic [25:0] a_magnitude_q;
  logic [23:0] bp_magnitude_q;
  logic a_negative_q;
  logic bp_negative_q;

  always_ff @(posedge clk) begin
    a_magnitude_q <= 26'(a_q[26] ? -a_q : a_q);
    bp_magnitude_q <= 24'(bp_q[24] ? -bp_q : bp_q);
    a_negative_q <= a_q[26];
    bp_negative_q <= bp_q[24];
  end

  // 8: orientation values and first round of the axis pick
  // Orientations 1 and 5 differ only in the sign of the A term, so the larger
  // of the two magnitudes is 28|A| + 55|Bp|, held by 1 when A Bp >= 0 and by 5
  // otherwise. Orientations 2 and 4 pair up in the same way, and 0 and 3 stand
  // alone, so four values cover all six scores.
  logic same_sign;
  logic [30:0] value [4];
  logic [30:0] candidate_value [4];
  logic [2:0] candidate_index [4];
  logic candidate_negative [4];
  logic [30:0] finalist_value_q [2];
  logic [2:0] finalist_index_q [2];
  logic [1:0] finalist_negative_q;

  always_comb begin
    same_sign = a_negative_q == bp_negative_q || a_magnitude_q == '0 || bp_magnitude_q == '0;
    for (int k = 0; k < 4; k++) begin
      value[k] = 31'(times_constant(WIDE'(a_magnitude_q), SCORE_C[k]) + times_constant(WIDE'(bp_magnitude_q), SCORE_D[k]));
    end

    // Candidates go in order of orientation, so that a tie keeps the smaller one.
    candidate_value[0] = value[0];
    candidate_index[0] = 3'd0;
    candidate_negative[0] = a_negative_q;
    if (same_sign) begin
      candidate_value[1] = value[1];
      candidate_value[2] = value[2];
      candidate_value[3] = value[3];
      candidate_index[1] = 3'd1;
      candidate_index[2] = 3'd2;
      candidate_index[3] = 3'd3;
      candidate_negative[1] = a_negative_q || bp_negative_q;
      candidate_negative[2] = a_negative_q || bp_negative_q;
      candidate_negative[3] = bp_negative_q;
    end else begin
      candidate_value[1] = value[3];
      candidate_value[2] = value[2];
      candidate_value[3] = value[1];
      candidate_index[1] = 3'd3;
      candidate_index[2] = 3'd4;
      candidate_index[3] = 3'd5;
      candidate_negative[1] = bp_negative_q;
      candidate_negative[2] = bp_negative_q;
      candidate_negative[3] = bp_negative_q;
    end
  end

  // A later candidate wins only with a strictly larger value.
  always_ff @(posedge clk) begin
    for (int f = 0; f < 2; f++) begin
      if (candidate_value[2*f+1] > candidate_value[2*f]) begin
        finalist_value_q[f] <= candidate_value[2*f+1];
        finalist_index_q[f] <= candidate_index[2*f+1];
        finalist_negative_q[f] <= candidate_negative[2*f+1];
      end else begin
        finalist_value_q[f] <= candidate_value[2*f];
        finalist_index_q[f] <= candidate_index[2*f];
        finalist_negative_q[f] <= candidate_negative[2*f];
      end
    end
  end

  // 9: axis
  logic [2:0] winner_index;
  logic winner_negative;
  logic [3:0] axis_q [STAGE_AXIS:STAGE_OUT];

  always_comb begin
    winner_index = finalist_index_q[0];
    winner_negative = finalist_negative_q[0];
    if (finalist_value_q[1] > finalist_value_q[0]) begin
      winner_index = finalist_index_q[1];
      winner_negative = finalist_negative_q[1];
    end
  end

  always_ff @(posedge clk) begin
    axis_q[STAGE_AXIS] <= winner_negative ? 4'(winner_index) + 4'd6 : 4'(winner_index);
    for (int s = STAGE_AXIS + 1; s <= STAGE_OUT; s++) begin
      axis_q[s] <= axis_q[s-1];
    end
  end

  // 5 to 8: centroid dividers, then one stage to meet the axis
  logic signed [6:0] centroid_x;
  logic signed [5:0] centroid_y;
  logic signed [6:0] centroid_x_q;
  logic signed [5:0] centroid_y_q;

  centroid_divider #(
    .NUMERATOR_WIDTH(14),
    .QUOTIENT_BITS(6)
  ) u_divide_x (
    .clk(clk),
    .numerator(sx_q),
    .denominator(s0_q),
    .quotient(centroid_x)
  );

  centroid_divider #(
    .NUMERATOR_WIDTH(13),
    .QUOTIENT_BITS(5)
  ) u_divide_y (
    .clk(clk),
    .numerator(sy_q),
    .denominator(s0_q),
    .quotient(centroid_y)
  );

  always_ff @(posedge clk) begin
    centroid_x_q <= centroid_x;
    centroid_y_q <= centroid_y;
  end

  // 10: centroid along the axis, 6 more fraction bits than c
  logic signed [7:0] axis_cos;
  logic signed [7:0] axis_sin;
  logic signed [12:0] centroid_projection_q;

  assign axis_cos = 8'(AXIS_CT[axis_q[STAGE_AXIS]]);
  assign axis_sin = 8'(AXIS_ST[axis_q[STAGE_AXIS]]);

  always_ff @(posedge clk) begin
    centroid_projection_q <= 13'(centroid_x_q * axis_cos) + 13'(centroid_y_q * axis_sin);
  end

  // 11: pixel positions along the axis
  logic signed [6:0] centroid_offset;
  logic signed [7:0] position_q [PIXELS];

  assign centroid_offset = 7'(centroid_projection_q >>> 6);

  always_ff @(posedge clk) begin
    for (int i = 0; i < PIXELS; i++) begin
      position_q[i] <= $signed(PROJECTION[8*(16*i+int'(axis_q[STAGE_OUT-2])) +: 8]) - 8'(centroid_offset);
    end
  end

  // 12: delays, a binary search over each hypothesis' limits
  logic [2:0] delay [N_HYP][PIXELS];
  logic upper;
  logic middle;
  logic lower;

  always_comb begin
    for (int h = 0; h < N_HYP; h++) begin
      for (int i = 0; i < PIXELS; i++) begin
        upper = (position_q[i] >= $signed(limits_q[h][8*3 +: 8])) ^ gradient_negative_q[h];
        middle = (position_q[i] >= $signed(upper ? limits_q[h][8*5 +: 8] : limits_q[h][8*1 +: 8])) ^ gradient_negative_q[h];
        lower = (position_q[i] >= $signed(limits_q[h][16*{upper, middle} +: 8])) ^ gradient_negative_q[h];
        delay[h][i] = {upper, middle, lower};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < N_HYP; h++) begin
      for (int i = 0; i < PIXELS; i++) begin
        delay_out[3*(19*h+i) +: 3] <= delay[h][i];
      end
    end
  end

  // mask and tag alongside
  logic [18:0] mask_q [STAGE_MASK:STAGE_OUT-1];
  logic [2:0] tag_q [1:STAGE_OUT-1];

  always_ff @(posedge clk) begin
    mask_q[STAGE_MASK] <= cleaned;
    for (int s = STAGE_MASK + 1; s < STAGE_OUT; s++) begin
      mask_q[s] <= mask_q[s-1];
    end
    mask_out <= mask_q[STAGE_OUT-1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s < STAGE_OUT; s++) begin
        tag_q[s] <= '0;
      end
      tag_out <= '0;
    end else begin
      tag_q[1] <= tag_in;
      for (int s = 2; s < STAGE_OUT; s++) begin
        tag_q[s] <= tag_q[s-1];
      end
      tag_out <= tag_q[STAGE_OUT-1];
    end
  end

  assign axis_out = axis_q[STAGE_OUT];

endmodule
