// One ring buffer SRAM: port 0 writes, port 1 reads into a capture register
module sram_256x32 (
  input  logic        clk,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_mask,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_read;
  logic [31:0] read_data_q;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (1'b0),
    .web0   (1'b0),
    .wmask0 (write_mask),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (1'b0),
    .addr1  (read_address),
    .dout1  (macro_read)
  );

  // dout1 settles about 3 ns after the falling edge, so nothing may sit between it and this register
  always_ff @(posedge clk) begin
    read_data_q <= macro_read;
  end

  assign read_data = read_data_q;

endmodule
