// Lane receiver in its rx_clk domain. Each edge captures the lane pins, and the
// next edge writes that word into an 8-word ring at the write pointer. The writer
// never waits for the reader: the core reads behind the Gray write pointer, which
// is published one edge after the word it counts.
module lane_rx #(
  parameter int WIDTH = 64
) (
  input  logic                      rx_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [WIDTH-1:0]          lane_data,
  input  logic                      lane_valid,
  input  logic                      lane_frame,
  output logic [8*(WIDTH+2)-1:0]    ring_words,
  output logic [3:0]                write_pointer_gray
);

  localparam int WORD_BITS = WIDTH + 2;

  logic [WORD_BITS-1:0] capture_q;
  logic [3:0]           write_pointer_q;
  logic [3:0]           gray_q;

  // capture at the pins
  always_ff @(posedge rx_clk) begin
    capture_q <= {lane_frame, lane_valid, lane_data};
  end

  // write pointer, then its Gray copy
  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 4'd0;
      gray_q <= 4'd0;
    end else begin
      write_pointer_q <= write_pointer_q + 4'd1;
      gray_q <= write_pointer_q ^ (write_pointer_q >> 1);
    end
  end

  assign write_pointer_gray = gray_q;

  // ring storage, one clock gate per word
  for (genvar k = 0; k < 8; k++) begin : g_word
    logic                 word_clk;
    logic [WORD_BITS-1:0] word_q;

    clock_gate u_gate (
      .clk         (rx_clk),
      .enable      (rst_n && write_pointer_q[2:0] == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= capture_q;
    end

    assign ring_words[k*WORD_BITS +: WORD_BITS] = word_q;
  end

endmodule
