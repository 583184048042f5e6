// Delay sums and trigger decision for every gradient hypothesis
//
// Each pixel keeps its recent samples in a flip-flop line, and a crossbar
// reads every pixel at its own delay for each hypothesis and sample phase.
// The masked samples are summed over the patch, slid through a 4-sample
// window and compared across hypotheses. The best window against the patch
// threshold gives the primitive, held at 0 until the pair is a valid decision.
module delay_sum
  import maule_pkg::*;
#(
  parameter int N_HYP = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [303:0]          pair_in,
  input  logic [18:0]           mask_in,
  input  logic [N_HYP*19*3-1:0] delay_in,
  input  logic [3:0]            axis_in,
  input  logic [2:0]            tag_in,
  input  logic                  restart,
  input  logic [14:0]           patch_threshold,
  output logic [15:0]           primitive_out,
  output logic                  trigger_event
);

  localparam int COLUMNS = 5;
  localparam int LINE = 7;
  localparam int LEAVES = 8;

  // STAGES must equal DELAY_SUM_LATENCY in maule_pkg.
  localparam int STAGES = 5;

  // SRAM column that holds a pixel, so that the first sums stay local
  function automatic int column_of(int pixel);
    return pixel < 10 ? pixel / 2 : (pixel - 10) / 2;
  endfunction

  logic [14:0] patch_threshold_q;

  always_ff @(posedge clk) begin
    patch_threshold_q <= patch_threshold;
  end

  // Delay line: line_q[i][k] holds z(2t-1-k) while pair t is at the input.
  // With delays of 0 to 7 the oldest sample read is z(2t-7), so the line
  // stops one sample short of the four previous pairs.
  logic [7:0] line_q [PIXELS][LINE];

  always_ff @(posedge clk) begin
    for (int i = 0; i < PIXELS; i++) begin
      line_q[i][0] <= pair_in[16*i+8 +: 8];
      line_q[i][1] <= pair_in[16*i +: 8];
      for (int k = 2; k < LINE; k++) begin
        line_q[i][k] <= line_q[i][k-2];
      end
    end
  end

  // 1: crossbar, mask and column sums
  logic [7:0] tap [PIXELS][LINE+2];
  logic [2:0] delay;
  logic [7:0] selected;
  logic [2:0] column;
  logic [9:0] column_sum [N_HYP][2][COLUMNS];
  logic [9:0] column_sum_q [N_HYP][2][COLUMNS];

  // Sample s of pair t at delay d is z(2t+s-d), which is tap[1-s+d]. The
  // select is decoded to one line per delay with the mask folded in, which
  // both phases and all eight bits share.
  always_comb begin
    for (int i = 0; i < PIXELS; i++) begin
      tap[i][0] = pair_in[16*i+8 +: 8];
      tap[i][1] = pair_in[16*i +: 8];
      for (int k = 0; k < LINE; k++) begin
        tap[i][k+2] = line_q[i][k];
      end
    end
    for (int h = 0; h < N_HYP; h++) begin
      for (int s = 0; s < 2; s++) begin
        for (int c = 0; c < COLUMNS; c++) begin
          column_sum[h][s][c] = '0;
        end
        for (int i = 0; i < PIXELS; i++) begin
          delay = delay_in[3*(19*h+i) +: 3];
          selected = '0;
          for (int k = 0; k < 8; k++) begin
            if (mask_in[i] && delay == 3'(k)) begin
              selected = selected | tap[i][k+1-s];
            end
          end
          column = 3'(column_of(i));
          column_sum[h][s][column] += 10'(selected);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    column_sum_q <= column_sum;
  end

  // 2: patch sums per hypothesis and phase
  logic [12:0] phase_sum_q [N_HYP][2];

  always_ff @(posedge clk) begin
    for (int h = 0; h < N_HYP; h++) begin
      for (int s = 0; s < 2; s++) begin
        phase_sum_q[h][s] <= 13'(column_sum_q[h][s][0]) + 13'(column_sum_q[h][s][1]) + 13'(column_sum_q[h][s][2]) + 13'(column_sum_q[h][s][3]) + 13'(column_sum_q[h][s][4]);
      end
    end
  end

  // 3: 4-sample windows, better phase per hypothesis
  logic [13:0] pair_total_q [N_HYP];
  logic [12:0] odd_q [N_HYP][2];
  logic [14:0] window_even [N_HYP];
  logic [14:0] window_odd [N_HYP];
  logic [14:0] phase_best_q [N_HYP];

  // With sums e = sum(2t) and o = sum(2t+1), W(2t+1) = o + e + sum(2t-1) +
  // sum(2t-2) and W(2t) = e + sum(2t-1) + sum(2t-2) + sum(2t-3).
  always_comb begin
    for (int h = 0; h < N_HYP; h++) begin
      window_odd[h] = 15'(phase_sum_q[h][1]) + 15'(phase_sum_q[h][0]) + 15'(pair_total_q[h]);
      window_even[h] = 15'(phase_sum_q[h][0]) + 15'(pair_total_q[h]) + 15'(odd_q[h][1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < N_HYP; h++) begin
      pair_total_q[h] <= 14'(phase_sum_q[h][0]) + 14'(phase_sum_q[h][1]);
      odd_q[h][0] <= phase_sum_q[h][1];
      odd_q[h][1] <= odd_q[h][0];
      phase_best_q[h] <= window_odd[h] > window_even[h] ? window_odd[h] : window_even[h];
    end
  end

  // 4: best of each half of the hypotheses
  // Unused leaves hold 0 and come after every real hypothesis, so they never
  // win, and synthesis removes them.
  logic [14:0] leaf_value [LEAVES];
  logic [14:0] pair_value [LEAVES/2];
  logic [2:0] pair_index [LEAVES/2];
  logic [14:0] half_value_q [2];
  logic [2:0] half_index_q [2];

  always_comb begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      if (leaf < N_HYP) begin
        leaf_value[leaf] = phase_best_q[leaf];
      end else begin
        leaf_value[leaf] = '0;
      end
    end
    for (int p = 0; p < LEAVES / 2; p++) begin
      if (leaf_value[2*p+1] > leaf_value[2*p]) begin
        pair_value[p] = leaf_value[2*p+1];
        pair_index[p] = 3'(2*p+1);
      end else begin
        pair_value[p] = leaf_value[2*p];
        pair_index[p] = 3'(2*p);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (pair_value[2*half+1] > pair_value[2*half]) begin
        half_value_q[half] <= pair_value[2*half+1];
        half_index_q[half] <= pair_index[2*half+1];
      end else begin
        half_value_q[half] <= pair_value[2*half];
        half_index_q[half] <= pair_index[2*half];
      end
    end
  end

  // 5: best hypothesis, threshold and primitive
  logic [14:0] best;
  logic [2:0] best_hypothesis;
  logic trigger;

  always_comb begin
    best = half_value_q[0];
    best_hypothesis = half_index_q[0];
    if (half_value_q[1] > half_value_q[0]) begin
      best = half_value_q[1];
      best_hypothesis = half_index_q[1];
    end
    trigger = best >= patch_threshold_q;
  end

  // Warm-up and lane validity of pairs t-5 to t. pair_count_q holds t of the
  // next pair and stops at WARMUP_PAIRS. A restart of the alignment clears it
  // at once, so that pairs of the old alignment still in the pipeline leave
  // as invalid.
  logic active;
  logic first;
  logic all_valid;
  logic [6:0] pair_count_q;
  logic [4:0] all_valid_history_q;
  logic decision_valid;
  logic [STAGES-1:1] valid_q;
  logic [3:0] axis_q [1:STAGES-1];

  assign {all_valid, first, active} = tag_in;
  assign decision_valid = active && !first && pair_count_q == 7'(WARMUP_PAIRS) && all_valid && &all_valid_history_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count_q <= '0;
      all_valid_history_q <= '0;
      valid_q <= '0;
    end else begin
      if (restart || !active) begin
        pair_count_q <= '0;
      end else if (first) begin
        pair_count_q <= 7'd1;
      end else if (pair_count_q != 7'(WARMUP_PAIRS)) begin
        pair_count_q <= pair_count_q + 7'd1;
      end
      all_valid_history_q <= {all_valid_history_q[3:0], all_valid};
      valid_q <= {valid_q[STAGES-2:1], decision_valid};
    end
  end

  always_ff @(posedge clk) begin
    axis_q[1] <= axis_in;
    for (int s = 2; s < STAGES; s++) begin
      axis_q[s] <= axis_q[s-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primitive_out <= '0;
    end else if (valid_q[STAGES-1]) begin
      primitive_out <= {1'b1, trigger, best_hypothesis, axis_q[STAGES-1], best[14:8]};
    end else begin
      primitive_out <= '0;
    end
  end

  assign trigger_event = primitive_out[14];

endmodule
