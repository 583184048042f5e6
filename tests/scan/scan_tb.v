// Scan shift through every chain of the maule_trg netlist
`timescale 1ns/1ps
module scan_tb;
  localparam integer CHAINS = 16;
  localparam integer MAX_CYCLES = 8192;
  localparam real PERIOD = 50.0;

  reg clk_core = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;
  wire [15:0] trig_out;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;

  reg [16:0] expected [0:CHAINS-1];
  reg [15:0] sent [0:MAX_CYCLES-1];
  reg [15:0] seen [0:MAX_CYCLES-1];
  reg [30:0] lfsr [0:CHAINS-1];
  reg [1023:0] chain_file;

  integer chain;
  integer cycle;
  integer cycles;
  integer longest;
  integer delay;
  integer measured;
  integer shift;
  integer unknown;
  integer wrong;
  integer failures;
  reg matched;
  reg inverted;

  always #(PERIOD / 2) clk_core = ~clk_core;

  // Other clocks stay low, since test_mode routes clk_core to every domain.
  maule_trg dut (
    .rx_clk0 (1'b0), .lane0_data (112'd0), .lane0_valid (1'b0), .lane0_frame (1'b0),
    .rx_clk1 (1'b0), .lane1_data (64'd0), .lane1_valid (1'b0), .lane1_frame (1'b0),
    .rx_clk2 (1'b0), .lane2_data (64'd0), .lane2_valid (1'b0), .lane2_frame (1'b0),
    .rx_clk3 (1'b0), .lane3_data (64'd0), .lane3_valid (1'b0), .lane3_frame (1'b0),
    .clk_core (clk_core), .rst_n (1'b1), .trig_out (trig_out),
    .hclk (1'b0), .hresetn (1'b1), .hsel (1'b0), .haddr (12'd0), .htrans (2'd0),
    .hwrite (1'b0), .hsize (3'd2), .hwdata (32'd0), .hready (1'b1),
    .hrdata (hrdata), .hreadyout (hreadyout), .hresp (hresp),
    .test_mode (1'b1), .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL: no +chains= file");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) expected[chain] = 17'bx;
    $readmemh(chain_file, expected);

    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (^expected[chain] === 1'bx) begin
        $display("SCAN FAIL: no traced delay for chain %0d", chain);
        $finish;
      end
      if (expected[chain][15:0] > longest) longest = expected[chain][15:0];
      lfsr[chain] = 31'h2545f491 ^ (31'h0101_0101 * (chain + 1));
    end

    // Every chain sees more fresh bits than its length after the first bit reaches its output.
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d shift cycles exceed the testbench limit of %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // shift
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(posedge clk_core);
      #(PERIOD / 4);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        scan_in[chain] = lfsr[chain][0];
      end
      sent[cycle] = scan_in;
      #(PERIOD * 5 / 8);
      seen[cycle] = scan_out;
    end

    // compare
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      delay = expected[chain][15:0];
      inverted = expected[chain][16];

      measured = -1;
      for (shift = 0; shift <= cycles - 64 && measured < 0; shift = shift + 1) begin
        matched = 1'b1;
        for (cycle = shift; cycle < cycles && matched; cycle = cycle + 1)
          if (seen[cycle][chain] !== (sent[cycle - shift][chain] ^ inverted)) matched = 1'b0;
        if (matched) measured = shift;
      end

      unknown = 0;
      wrong = 0;
      for (cycle = delay; cycle < cycles; cycle = cycle + 1) begin
        if (seen[cycle][chain] !== 1'b0 && seen[cycle][chain] !== 1'b1) unknown = unknown + 1;
        else if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ inverted)) wrong = wrong + 1;
      end

      if (measured == delay && unknown == 0 && wrong == 0) begin
        $display("chain %2d PASS  traced %4d  measured %4d  bits checked %4d", chain, delay, measured, cycles - delay);
      end else begin
        failures = failures + 1;
        if (measured < 0)
          $display("chain %2d FAIL  traced %4d  measured none  unknown %0d  wrong %0d of %0d bits", chain, delay, unknown, wrong, cycles - delay);
        else
          $display("chain %2d FAIL  traced %4d  measured %4d  unknown %0d  wrong %0d of %0d bits", chain, delay, measured, unknown, wrong, cycles - delay);
      end
    end

    if (failures == 0) $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    else $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end
endmodule
