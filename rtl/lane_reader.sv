// Core side of one lane ring. The read pointer is loaded from the synchronized
// write pointer when a search starts and from then on only advances, one word per
// cycle, so pointer jitter never repeats or drops a word. The synchronized pointer
// serves only for the distance checks and, before a search, to look for a frame
// marker among the newest words. Training words feed a sticky per-bit mismatch mask.
module lane_reader #(
  parameter int WIDTH = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [8*(WIDTH+2)-1:0] ring_words,
  input  logic [3:0]             write_pointer_gray,
  input  logic                   load,
  input  logic                   advance,
  input  logic                   record,
  input  logic                   check,
  input  logic [7:0]             training_pattern,
  input  logic                   clear_status,
  output logic                   started,
  output logic                   recent_frame,
  output logic                   frame,
  output logic                   ahead,
  output logic                   out_of_window,
  output logic [WIDTH-1:0]       data_out,
  output logic                   valid_out,
  output logic [WIDTH-1:0]       mismatch_mask
);

  localparam int WORD_BITS = WIDTH + 2;

  // write pointer into the core domain
  logic [3:0] gray_sync;
  logic [3:0] write_pointer;

  for (genvar b = 0; b < 4; b++) begin : g_sync
    sync_bit u_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (write_pointer_gray[b]),
      .data_out (gray_sync[b])
    );
  end

  assign write_pointer[3] = gray_sync[3];
  assign write_pointer[2] = write_pointer[3] ^ gray_sync[2];
  assign write_pointer[1] = write_pointer[2] ^ gray_sync[1];
  assign write_pointer[0] = write_pointer[1] ^ gray_sync[0];

  // Once four words are published since reset, the three before the write
  // pointer hold data of this run.
  logic started_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q <= 1'b0;
    end else if (write_pointer[3:2] != 2'd0) begin
      started_q <= 1'b1;
    end
  end

  assign started = started_q;

  // read pointer, with a one-hot copy of its low bits for the read mux
  logic [3:0] read_pointer_q;
  logic [7:0] select_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_q <= 4'd0;
      select_q <= 8'd1;
    end else if (load) begin
      read_pointer_q <= write_pointer;
      select_q <= 8'd1 << write_pointer[2:0];
    end else if (advance) begin
      read_pointer_q <= read_pointer_q + 4'd1;
      select_q <= {select_q[6:0], select_q[7]};
    end
  end

  // distance checks
  logic [3:0] distance;
  logic [3:0] recorded_q;
  logic [3:0] drift;

  assign distance = write_pointer - read_pointer_q;
  assign ahead = distance > 4'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recorded_q <= 4'd0;
    end else if (record) begin
      recorded_q <= distance;
    end
  end

  assign drift = distance - recorded_q;
  assign out_of_window = !(drift == 4'd0 || drift == 4'd1 || drift == 4'd15);

  // read mux
  logic [WORD_BITS-1:0] words [8];
  logic [WORD_BITS-1:0] word;

  for (genvar k = 0; k < 8; k++) begin : g_word
    assign words[k] = ring_words[k*WORD_BITS +: WORD_BITS];
  end

  always_comb begin
    word = '0;
    for (int k = 0; k < 8; k++) begin
      word = word | (words[k] & {WORD_BITS{select_q[k]}});
    end
  end

  assign frame = word[WIDTH+1];

  // frame markers among the newest published words
  logic [7:0] frames;
  logic [7:0] newest;

  for (genvar k = 0; k < 8; k++) begin : g_frame
    logic [2:0] age;

    assign age = write_pointer[2:0] - 3'(k);
    assign frames[k] = words[k][WIDTH+1];
    assign newest[k] = age != 3'd0 && age <= 3'd3;
  end

  assign recent_frame = |(frames & newest);

  logic [WIDTH-1:0] data_q;
  logic             valid_q;
  logic             check_q;

  always_ff @(posedge clk) begin
    data_q <= word[WIDTH-1:0];
    valid_q <= word[WIDTH];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q <= 1'b0;
    end else begin
      check_q <= check;
    end
  end

  assign data_out = data_q;
  assign valid_out = valid_q;

  // training check, one sticky bit per data bit
  logic [WIDTH-1:0] expected;
  logic [WIDTH-1:0] mismatch;
  logic [WIDTH-1:0] mask_q;

  assign expected = {(WIDTH / 8){training_pattern}};
  assign mismatch = {WIDTH{check_q && !valid_q}} & (data_q ^ expected);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_q <= '0;
    end else begin
      mask_q <= (clear_status ? '0 : mask_q) | mismatch;
    end
  end

  assign mismatch_mask = mask_q;

endmodule
