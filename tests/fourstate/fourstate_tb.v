// Four-state reset check: no control output of maule_trg is unknown after reset
`timescale 1ns/1ps
module fourstate_tb;
  reg clk_core = 1'b0;
  reg hclk = 1'b0;
  reg [3:0] rx_clk = 4'b0;
  reg rst_n;
  reg hresetn;
  wire [15:0] trig_out;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire [15:0] scan_out;
  integer failures = 0;
  integer checks = 0;
  reg skip_reset;

  always #6.6665 clk_core = ~clk_core;
  always #10 hclk = ~hclk;
  always #6.6665 rx_clk[0] = ~rx_clk[0];
  always #6.6665 rx_clk[1] = ~rx_clk[1];
  always #6.6665 rx_clk[2] = ~rx_clk[2];
  always #6.6665 rx_clk[3] = ~rx_clk[3];

  maule_trg dut (
    .rx_clk0 (rx_clk[0]), .lane0_data (112'd0), .lane0_valid (1'b0), .lane0_frame (1'b0),
    .rx_clk1 (rx_clk[1]), .lane1_data (64'd0), .lane1_valid (1'b0), .lane1_frame (1'b0),
    .rx_clk2 (rx_clk[2]), .lane2_data (64'd0), .lane2_valid (1'b0), .lane2_frame (1'b0),
    .rx_clk3 (rx_clk[3]), .lane3_data (64'd0), .lane3_valid (1'b0), .lane3_frame (1'b0),
    .clk_core (clk_core), .rst_n (rst_n), .trig_out (trig_out),
    .hclk (hclk), .hresetn (hresetn), .hsel (1'b0), .haddr (12'd0), .htrans (2'd0),
    .hwrite (1'b0), .hsize (3'd2), .hwdata (32'd0), .hready (1'b1),
    .hrdata (hrdata), .hreadyout (hreadyout), .hresp (hresp),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (16'd0), .scan_out (scan_out)
  );

  // Both resets are asserted from time zero, so every flip-flop starts unknown.
  initial begin
    skip_reset = $test$plusargs("skip_reset");
    rst_n = skip_reset ? 1'b1 : 1'b0;
    hresetn = skip_reset ? 1'b1 : 1'b0;
    #200;
    rst_n = 1'b1;
    hresetn = 1'b1;
    #3000;
    if (checks == 0) begin
      $display("FOURSTATE FAIL: nothing was checked");
    end else if (failures != 0) begin
      $display("FOURSTATE FAIL: %0d unknown control outputs in %0d checks", failures, checks);
    end else begin
      $display("FOURSTATE PASS: %0d checks", checks);
    end
    $finish;
  end

  // control outputs, from the second edge after each reset ends
  always @(negedge clk_core) begin
    if ($time > 240) begin
      checks = checks + 1;
      if ((^trig_out[15:14]) === 1'bx) begin
        failures = failures + 1;
        if (failures < 4) $display("unknown trig_out[15:14] = %b at %0t ps", trig_out[15:14], $time);
      end
    end
  end

  always @(negedge hclk) begin
    if ($time > 240) begin
      checks = checks + 1;
      if ((^{hreadyout, hresp}) === 1'bx) begin
        failures = failures + 1;
        if (failures < 4) $display("unknown hreadyout/hresp = %b%b at %0t ps", hreadyout, hresp, $time);
      end
    end
  end
endmodule
