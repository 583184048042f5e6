// We align the four lanes on the frame marker. A search loads every read pointer
// from its synchronized write pointer, and each lane then advances until it reads
// a frame word and stops there. Once all four have stopped, those words are pair 0
// and the lanes advance together. Overflow, frame and window errors and a REALIGN
// command drop the alignment and start a new search.
module lane_align
  import maule_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [8*114-1:0]     ring_words0,
  input  logic [8*66-1:0]      ring_words1,
  input  logic [8*66-1:0]      ring_words2,
  input  logic [8*66-1:0]      ring_words3,
  input  logic [3:0]           write_pointer_gray0,
  input  logic [3:0]           write_pointer_gray1,
  input  logic [3:0]           write_pointer_gray2,
  input  logic [3:0]           write_pointer_gray3,
  input  logic [7:0]           training_pattern,
  input  logic                 realign,
  input  logic                 clear_status,
  output logic [PAIR_BITS-1:0] pair_out,
  output logic [LANES-1:0]     lane_valid_out,
  output logic                 active_out,
  output logic                 first_out,
  output logic                 restart_out,
  output logic                 aligned,
  output logic [LANES-1:0]     overflow,
  output logic                 frame_error,
  output logic [PAIR_BITS-1:0] mismatch_mask,
  output logic [7:0]           align_count
);

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    ALIGNED
  } state_t;

  state_t state_q;

  logic [LANES-1:0] started;
  logic [LANES-1:0] recent_frame;
  logic [LANES-1:0] frame;
  logic [LANES-1:0] ahead;
  logic [LANES-1:0] out_of_window;
  logic [LANES-1:0] valid;
  logic [LANES-1:0] advance;
  logic [LANES-1:0] locked_q;
  logic [LANES-1:0] locked;

  logic load;
  logic record;
  logic check;

  // lane readers
  lane_reader #(.WIDTH(112)) u_lane0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_words         (ring_words0),
    .write_pointer_gray (write_pointer_gray0),
    .load               (load),
    .advance            (advance[0]),
    .record             (record),
    .check              (check),
    .training_pattern   (training_pattern),
    .clear_status       (clear_status),
    .started            (started[0]),
    .recent_frame       (recent_frame[0]),
    .frame              (frame[0]),
    .ahead              (ahead[0]),
    .out_of_window      (out_of_window[0]),
    .data_out           (pair_out[111:0]),
    .valid_out          (valid[0]),
    .mismatch_mask      (mismatch_mask[111:0])
  );

  lane_reader #(.WIDTH(64)) u_lane1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_words         (ring_words1),
    .write_pointer_gray (write_pointer_gray1),
    .load               (load),
    .advance            (advance[1]),
    .record             (record),
    .check              (check),
    .training_pattern   (training_pattern),
    .clear_status       (clear_status),
    .started            (started[1]),
    .recent_frame       (recent_frame[1]),
    .frame              (frame[1]),
    .ahead              (ahead[1]),
    .out_of_window      (out_of_window[1]),
    .data_out           (pair_out[175:112]),
    .valid_out          (valid[1]),
    .mismatch_mask      (mismatch_mask[175:112])
  );

  lane_reader #(.WIDTH(64)) u_lane2 (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_words         (ring_words2),
    .write_pointer_gray (write_pointer_gray2),
    .load               (load),
    .advance            (advance[2]),
    .record             (record),
    .check              (check),
    .training_pattern   (training_pattern),
    .clear_status       (clear_status),
    .started            (started[2]),
    .recent_frame       (recent_frame[2]),
    .frame              (frame[2]),
    .ahead              (ahead[2]),
    .out_of_window      (out_of_window[2]),
    .data_out           (pair_out[239:176]),
    .valid_out          (valid[2]),
    .mismatch_mask      (mismatch_mask[239:176])
  );

  lane_reader #(.WIDTH(64)) u_lane3 (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_words         (ring_words3),
    .write_pointer_gray (write_pointer_gray3),
    .load               (load),
    .advance            (advance[3]),
    .record             (record),
    .check              (check),
    .training_pattern   (training_pattern),
    .clear_status       (clear_status),
    .started            (started[3]),
    .recent_frame       (recent_frame[3]),
    .frame              (frame[3]),
    .ahead              (ahead[3]),
    .out_of_window      (out_of_window[3]),
    .data_out           (pair_out[303:240]),
    .valid_out          (valid[3]),
    .mismatch_mask      (mismatch_mask[303:240])
  );

  // lock and error conditions of this cycle
  logic all_locked;
  logic lock_overflow;
  logic window_error;
  logic frame_mismatch;
  logic searching;
  logic restart;
  logic found;
  logic present;

  assign searching = state_q == SEARCH;
  assign locked = locked_q | frame;
  assign all_locked = &locked;
  assign lock_overflow = |(locked & ahead);
  assign window_error = |out_of_window;
  assign frame_mismatch = !(&frame || !(|frame));

  // A search starts only when no lane has a frame marker among its three newest
  // words. Otherwise an early lane could already have passed the marker that a
  // late lane is about to read, and the late lane would wait a whole frame.
  assign load = state_q == IDLE && &started && !(|recent_frame);
  assign restart = (state_q != IDLE && realign)
                || (searching && lock_overflow)
                || (state_q == ALIGNED && (window_error || frame_mismatch));

  assign found = searching && all_locked && !restart;
  assign present = found || (state_q == ALIGNED && !restart);

  assign record = found;
  assign check = state_q != IDLE;

  for (genvar l = 0; l < LANES; l++) begin : g_advance
    assign advance[l] = state_q == ALIGNED || found || (searching && !locked[l]);
  end

  // state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      locked_q <= '0;
    end else if (restart) begin
      state_q <= IDLE;
      locked_q <= '0;
    end else if (load) begin
      state_q <= SEARCH;
    end else if (found) begin
      state_q <= ALIGNED;
    end else if (searching) begin
      locked_q <= locked;
    end
  end

  // pair tags, registered with the words
  logic             active_q;
  logic             first_q;
  logic             restart_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      first_q <= 1'b0;
      restart_q <= 1'b0;
    end else begin
      active_q <= present;
      first_q <= found;
      restart_q <= restart;
    end
  end

  assign active_out = active_q;
  assign first_out = first_q;
  assign restart_out = restart_q;
  assign lane_valid_out = valid & {LANES{active_q}};

  // sticky status
  logic [LANES-1:0] overflow_q;
  logic             frame_error_q;
  logic [7:0]       align_count_q;
  logic [LANES-1:0] lane_overflow;

  assign lane_overflow = searching ? (locked & ahead) : (state_q == ALIGNED ? out_of_window : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_q <= '0;
      frame_error_q <= 1'b0;
      align_count_q <= 8'd0;
    end else begin
      overflow_q <= (clear_status ? '0 : overflow_q) | lane_overflow;
      frame_error_q <= (clear_status ? 1'b0 : frame_error_q) | (state_q == ALIGNED && frame_mismatch);
      if (clear_status) begin
        align_count_q <= {7'd0, found};
      end else if (found && align_count_q != 8'd255) begin
        align_count_q <= align_count_q + 8'd1;
      end
    end
  end

  assign aligned = state_q == ALIGNED;
  assign overflow = overflow_q;
  assign frame_error = frame_error_q;
  assign align_count = align_count_q;

endmodule
