// We delay the prefiltered pairs through ten SRAMs so that each pair meets the fit
// result computed from it. Port 0 writes every cycle and port 1 reads RING_OFFSET
// words behind. Row A (banks 0 to 4) and row B (banks 5 to 9) see the same number
// of registers on write data and address, so both rows hold a pair at one address.
// Every band that faces address pins counts its own copy of the pointers.
module ring_buffer
  import maule_pkg::*;
#(
  parameter int DELAY = FIT_LATENCY
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [PAIR_BITS-1:0] pair_in,
  output logic [PAIR_BITS-1:0] pair_out
);

  localparam int BANKS = 10;
  localparam int ROW_BANKS = 5;
  localparam int ROW_A_BITS = 32 * ROW_BANKS;
  localparam int ROW_B_BITS = PAIR_BITS - ROW_A_BITS;

  // Write data take two registers before the pins and the macro registers its
  // inputs once more. Reads take the capture register and the output register.
  localparam int WRITE_STAGES = 2;
  localparam int READ_STAGES = 2;
  localparam int RING_OFFSET = DELAY - WRITE_STAGES - READ_STAGES - 1;
  localparam logic [7:0] READ_START = 8'(256 - RING_OFFSET);

  // write data, row B through the centre band
  logic [ROW_A_BITS-1:0] row_a_first_q;
  logic [ROW_A_BITS-1:0] row_a_write_q;
  logic [ROW_B_BITS-1:0] row_b_transport_q;
  logic [ROW_B_BITS-1:0] row_b_write_q;

  always_ff @(posedge clk) begin
    row_a_first_q <= pair_in[ROW_A_BITS-1:0];
    row_a_write_q <= row_a_first_q;
    row_b_transport_q <= pair_in[PAIR_BITS-1:ROW_A_BITS];
    row_b_write_q <= row_b_transport_q;
  end

  // Pointers per band. The south and north counters drive the write address and
  // read address bits 7:1 of their own row, and the centre band drives read bit 0
  // of both rows. They start RING_OFFSET apart, also during reset.
  logic [7:0] south_write_q;
  logic [7:0] north_write_q;
  logic [7:0] south_read_q;
  logic [7:0] north_read_q;
  logic       centre_read_low_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      south_write_q <= 8'd0;
      north_write_q <= 8'd0;
      south_read_q <= READ_START;
      north_read_q <= READ_START;
      centre_read_low_q <= READ_START[0];
    end else begin
      south_write_q <= south_write_q + 8'd1;
      north_write_q <= north_write_q + 8'd1;
      south_read_q <= south_read_q + 8'd1;
      north_read_q <= north_read_q + 8'd1;
      centre_read_low_q <= !centre_read_low_q;
    end
  end

  // banks
  logic [BANKS*32-1:0] read_data;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic [7:0]  write_address;
    logic [6:0]  read_high;
    logic [31:0] write_data;
    logic [3:0]  write_mask;

    if (k < ROW_BANKS) begin : g_row_a
      assign write_address = south_write_q;
      assign read_high = south_read_q[7:1];
      assign write_data = row_a_write_q[32*k +: 32];
      assign write_mask = 4'b1111;
    end else if (k < BANKS - 1) begin : g_row_b
      assign write_address = north_write_q;
      assign read_high = north_read_q[7:1];
      assign write_data = row_b_write_q[32*(k-ROW_BANKS) +: 32];
      assign write_mask = 4'b1111;
    end else begin : g_last
      // pixel 18 alone: the high half is masked off and never read
      assign write_address = north_write_q;
      assign read_high = north_read_q[7:1];
      assign write_data = {16'd0, row_b_write_q[ROW_B_BITS-1 -: 16]};
      assign write_mask = 4'b0011;
    end

    sram_256x32 u_sram (
      .clk           (clk),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask),
      .read_address  ({read_high, centre_read_low_q}),
      .read_data     (read_data[32*k +: 32])
    );
  end

  // output register toward the delay lines
  logic [PAIR_BITS-1:0] pair_out_q;

  always_ff @(posedge clk) begin
    pair_out_q <= read_data[PAIR_BITS-1:0];
  end

  assign pair_out = pair_out_q;

endmodule
