// AHB-Lite slave and the hclk side of the two handshakes with the core. A command
// write freezes the configuration in a shadow copy and raises the apply request,
// and status arrives through repeated snapshots, captured here unless STATUS_HOLD
// is set. hrdata comes from a register loaded at the end of the address phase.
// The synchronizers of core signals take rst_n, not hresetn, so they show the
// core's real state from the first cycle after hresetn. rst_n resets only their
// first stage, so every other hclk flip-flop sees it on an hclk edge.
module ahb_regs
  import maule_pkg::*;
#(
  parameter int N_HYP = 4,
  localparam int CONFIG_BITS = 45 + 8 * N_HYP,
  localparam int STATUS_BITS = PAIR_BITS + 30
) (
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // AHB-Lite
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp,

  // core side
  input  logic                   core_in_reset,
  output logic                   apply_request,
  output logic [CONFIG_BITS-1:0] shadow_config,
  output logic [2:0]             shadow_command,
  input  logic                   apply_acknowledge,
  output logic                   snapshot_request,
  input  logic                   snapshot_acknowledge,
  input  logic [STATUS_BITS-1:0] snapshot
);

  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CONTROL = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] PIXEL_THRESHOLD = 10'h004;
  localparam logic [9:0] PATCH_THRESHOLD = 10'h005;
  localparam logic [9:0] BASELINE = 10'h006;
  localparam logic [9:0] TRAINING = 10'h007;
  localparam logic [9:0] GRADIENT0 = 10'h008;
  localparam logic [9:0] LANE_STATUS = 10'h010;
  localparam logic [9:0] TRIGGER_COUNT = 10'h011;
  localparam logic [9:0] MASK0_0 = 10'h020;

  // core signals into hclk
  logic core_reset;
  logic apply_acknowledge_sync;
  logic snapshot_acknowledge_sync;

  sync_bit #(.RESET_VALUE(1'b1), .FIRST_STAGE_RESET(1'b1)) u_core_reset_sync (
    .clk      (hclk),
    .rst_n    (rst_n),
    .data_in  (core_in_reset),
    .data_out (core_reset)
  );

  sync_bit #(.FIRST_STAGE_RESET(1'b1)) u_apply_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (rst_n),
    .data_in  (apply_acknowledge),
    .data_out (apply_acknowledge_sync)
  );

  sync_bit #(.FIRST_STAGE_RESET(1'b1)) u_snapshot_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (rst_n),
    .data_in  (snapshot_acknowledge),
    .data_out (snapshot_acknowledge_sync)
  );

  // address phase
  logic       accept;
  logic [9:0] word;
  logic       busy;
  logic       command_write;
  logic       size_error;
  logic       write_q;
  logic       size_error_q;
  logic       command_guard_q;
  logic [9:0] address_q;

  assign accept = hsel && hready && htrans[1];
  assign word = haddr[11:2];
  assign size_error = accept && hwrite && hsize != 3'd2;

  // A command write whose data phase runs now makes the next one busy too.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_q <= 1'b0;
      size_error_q <= 1'b0;
      command_guard_q <= 1'b0;
    end else begin
      write_q <= accept && hwrite && hsize == 3'd2;
      size_error_q <= size_error;
      command_guard_q <= accept && hwrite && hsize == 3'd2 && word == CONTROL
                      && (busy || core_reset || command_write);
    end
  end

  always_ff @(posedge hclk) begin
    address_q <= word;
  end

  // data phase and response
  logic command_error;
  logic control_write;
  logic response_q;

  // A write to CONTROL is refused in its address phase whatever its data, so
  // that hresp and hreadyout come straight from flip-flops.
  assign command_error = command_guard_q;
  assign hreadyout = !(size_error_q || command_error);
  assign hresp = response_q || command_error;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      response_q <= 1'b0;
    end else begin
      response_q <= size_error || size_error_q || command_error;
    end
  end

  assign control_write = write_q && address_q == CONTROL && !command_error;
  assign command_write = control_write && |hwdata[2:0];

  // Configuration registers, one clock gate each. The gates also open during
  // hresetn, so that a simulator that sees no reset edge at time zero still loads
  // the defaults.
  logic [10:0]        pixel_threshold_q;
  logic [14:0]        patch_threshold_q;
  logic [2:0]         shift_q;
  logic [7:0]         margin_q;
  logic [7:0]         training_q;
  logic [N_HYP*8-1:0] gradients;
  logic               pixel_write;
  logic               patch_write;
  logic               baseline_write;
  logic               training_write;
  logic               pixel_clk;
  logic               patch_clk;
  logic               baseline_clk;
  logic               training_clk;

  assign pixel_write = write_q && address_q == PIXEL_THRESHOLD;
  assign patch_write = write_q && address_q == PATCH_THRESHOLD;
  assign baseline_write = write_q && address_q == BASELINE;
  assign training_write = write_q && address_q == TRAINING;

  clock_gate u_pixel_gate (
    .clk         (hclk),
    .enable      (pixel_write || !hresetn),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  clock_gate u_patch_gate (
    .clk         (hclk),
    .enable      (patch_write || !hresetn),
    .test_enable (scan_en),
    .gated_clk   (patch_clk)
  );

  clock_gate u_baseline_gate (
    .clk         (hclk),
    .enable      (baseline_write || !hresetn),
    .test_enable (scan_en),
    .gated_clk   (baseline_clk)
  );

  clock_gate u_training_gate (
    .clk         (hclk),
    .enable      (training_write || !hresetn),
    .test_enable (scan_en),
    .gated_clk   (training_clk)
  );

  always_ff @(posedge pixel_clk or negedge hresetn) begin
    if (!hresetn) begin
      pixel_threshold_q <= DEFAULT_PIXEL_THRESHOLD;
    end else begin
      pixel_threshold_q <= hwdata[10:0];
    end
  end

  always_ff @(posedge patch_clk or negedge hresetn) begin
    if (!hresetn) begin
      patch_threshold_q <= DEFAULT_PATCH_THRESHOLD;
    end else begin
      patch_threshold_q <= hwdata[14:0];
    end
  end

  always_ff @(posedge baseline_clk or negedge hresetn) begin
    if (!hresetn) begin
      shift_q <= DEFAULT_SHIFT;
      margin_q <= DEFAULT_MARGIN;
    end else begin
      shift_q <= hwdata[2:0];
      margin_q <= hwdata[15:8];
    end
  end

  always_ff @(posedge training_clk or negedge hresetn) begin
    if (!hresetn) begin
      training_q <= DEFAULT_TRAINING;
    end else begin
      training_q <= hwdata[7:0];
    end
  end

  // configuration values after this edge
  logic [10:0]        pixel_threshold_next;
  logic [14:0]        patch_threshold_next;
  logic [2:0]         shift_next;
  logic [7:0]         margin_next;
  logic [7:0]         training_next;
  logic [N_HYP*8-1:0] gradients_next;

  assign pixel_threshold_next = pixel_write ? hwdata[10:0] : pixel_threshold_q;
  assign patch_threshold_next = patch_write ? hwdata[14:0] : patch_threshold_q;
  assign shift_next = baseline_write ? hwdata[2:0] : shift_q;
  assign margin_next = baseline_write ? hwdata[15:8] : margin_q;
  assign training_next = training_write ? hwdata[7:0] : training_q;

  for (genvar h = 0; h < N_HYP; h++) begin : g_gradient
    logic       gradient_write;
    logic       gradient_clk;
    logic [7:0] gradient_q;

    assign gradient_write = write_q && address_q == GRADIENT0 + 10'(h);

    clock_gate u_gate (
      .clk         (hclk),
      .enable      (gradient_write || !hresetn),
      .test_enable (scan_en),
      .gated_clk   (gradient_clk)
    );

    always_ff @(posedge gradient_clk or negedge hresetn) begin
      if (!hresetn) begin
        gradient_q <= default_gradient(h, N_HYP);
      end else begin
        gradient_q <= hwdata[7:0];
      end
    end

    assign gradients[8*h +: 8] = gradient_q;
    assign gradients_next[8*h +: 8] = gradient_write ? hwdata[7:0] : gradient_q;
  end

  // STATUS_HOLD
  logic status_hold_q;
  logic status_hold_next;

  assign status_hold_next = control_write ? hwdata[8] : status_hold_q;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_hold_q <= 1'b0;
    end else begin
      status_hold_q <= status_hold_next;
    end
  end

  // Shadow copy. Its configuration is loaded only with APPLY, so that it always
  // holds the last applied values for the reissue after a core reset.
  logic                   shadow_clk;
  logic [CONFIG_BITS-1:0] shadow_config_q;
  logic [2:0]             shadow_command_q;
  logic                   shadow_valid_q;
  logic                   start_reissue;

  clock_gate u_shadow_gate (
    .clk         (hclk),
    .enable      (command_write && hwdata[0]),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_config_q <= {pixel_threshold_q, patch_threshold_q, shift_q, margin_q, training_q, gradients};
  end

  always_ff @(posedge hclk) begin
    if (command_write) begin
      shadow_command_q <= hwdata[2:0];
    end else if (start_reissue) begin
      shadow_command_q <= 3'b001;
    end
  end

  // Only resets of both sides at once (a power-on) forget the applied values.
  // hresetn alone keeps them, so that a later core reset still brings the
  // reissue. The overlap is seen at an hclk edge, two edges after rst_n falls.
  always_ff @(posedge hclk) begin
    if (!hresetn && core_reset) begin
      shadow_valid_q <= 1'b0;
    end else if (command_write && hwdata[0]) begin
      shadow_valid_q <= 1'b1;
    end
  end

  assign shadow_config = shadow_config_q;
  assign shadow_command = shadow_command_q;

  // apply handshake
  logic apply_request_q;
  logic apply_release_q;
  logic reissue_q;
  logic apply_request_next;
  logic apply_release_next;
  logic reissue_next;
  logic busy_next;

  assign busy = apply_request_q || apply_release_q || apply_acknowledge_sync || reissue_q;
  assign start_reissue = reissue_q && !core_reset && !apply_request_q && !apply_release_q
                      && !apply_acknowledge_sync;

  always_comb begin
    apply_request_next = apply_request_q;
    if (core_reset || apply_acknowledge_sync) begin
      apply_request_next = 1'b0;
    end else if (command_write || start_reissue) begin
      apply_request_next = 1'b1;
    end

    apply_release_next = apply_release_q;
    if (apply_request_q && apply_acknowledge_sync && !core_reset) begin
      apply_release_next = 1'b1;
    end else if (!apply_acknowledge_sync) begin
      apply_release_next = 1'b0;
    end

    reissue_next = reissue_q;
    if (core_reset && shadow_valid_q) begin
      reissue_next = 1'b1;
    end else if (start_reissue) begin
      reissue_next = 1'b0;
    end
  end

  // The acknowledge term is taken as it is now, because its next value is the
  // synchronizer's first stage. BUSY can then read one cycle late, but only when
  // a reset of one side alone cuts a transfer short.
  assign busy_next = apply_request_next || apply_release_next || apply_acknowledge_sync
                  || reissue_next;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      apply_request_q <= 1'b0;
      apply_release_q <= 1'b0;
      reissue_q <= 1'b0;
    end else begin
      apply_request_q <= apply_request_next;
      apply_release_q <= apply_release_next;
      reissue_q <= reissue_next;
    end
  end

  assign apply_request = apply_request_q;

  // snapshot handshake
  logic snapshot_request_q;
  logic snapshot_release_q;
  logic handshake;
  logic capture;
  logic capture_valid_q;

  // A snapshot already in flight when STATUS_HOLD is set completes its
  // four-phase handshake but is not captured, so that every read under the
  // hold returns the snapshot that stood when it was set.
  assign handshake = snapshot_request_q && snapshot_acknowledge_sync && !core_reset;
  assign capture = handshake && !status_hold_q;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      snapshot_request_q <= 1'b0;
      snapshot_release_q <= 1'b0;
      capture_valid_q <= 1'b0;
    end else begin
      if (core_reset || snapshot_acknowledge_sync) begin
        snapshot_request_q <= 1'b0;
      end else if (!snapshot_request_q && !snapshot_release_q && !status_hold_q) begin
        snapshot_request_q <= 1'b1;
      end

      if (handshake) begin
        snapshot_release_q <= 1'b1;
      end else if (!snapshot_acknowledge_sync) begin
        snapshot_release_q <= 1'b0;
      end

      if (core_reset) begin
        capture_valid_q <= 1'b0;
      end else if (capture) begin
        capture_valid_q <= 1'b1;
      end
    end
  end

  assign snapshot_request = snapshot_request_q;

  // capture registers
  logic                   capture_clk;
  logic [STATUS_BITS-1:0] capture_q;

  clock_gate u_capture_gate (
    .clk         (hclk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_q <= snapshot;
  end

  // status fields; they read 0 until a snapshot lands after a reset
  logic [STATUS_BITS-1:0] status;
  logic [LANES-1:0]       training_mismatch;

  assign status = (capture_valid_q && !core_reset) ? capture_q : '0;
  assign training_mismatch[0] = |status[111:0];
  assign training_mismatch[1] = |status[175:112];
  assign training_mismatch[2] = |status[239:176];
  assign training_mismatch[3] = |status[303:240];

  // Read words are taken at the end of the address phase as they will stand in
  // the data phase. The core's fields are the exception: CORE_RESET and the
  // snapshot words are taken as they are now, so that neither a synchronizer's
  // first stage nor the snapshot bus reaches the read logic.
  localparam int READ_WORDS = 19 + N_HYP;

  function automatic logic [9:0] read_address(int index);
    case (index)
      0: return ID;
      1: return CONTROL;
      2: return STATUS;
      3: return PIXEL_THRESHOLD;
      4: return PATCH_THRESHOLD;
      5: return BASELINE;
      6: return TRAINING;
      7: return LANE_STATUS;
      8: return TRIGGER_COUNT;
      default: return index < 19 ? MASK0_0 + 10'(index - 9) : GRADIENT0 + 10'(index - 19);
    endcase
  endfunction

  // read words
  logic [31:0] read_value [READ_WORDS];

  always_comb begin
    read_value[0] = {16'h4D54, 8'h01, 4'd0, 4'(N_HYP)};
    read_value[1] = {23'd0, status_hold_next, 8'd0};
    read_value[2] = {30'd0, core_reset, busy_next};
    read_value[3] = {21'd0, pixel_threshold_next};
    read_value[4] = {17'd0, patch_threshold_next};
    read_value[5] = {16'd0, margin_next, 5'd0, shift_next};
    read_value[6] = {24'd0, training_next};
    read_value[7] = {8'd0, status[317:310], 6'd0, training_mismatch, status[309:304]};
    read_value[8] = {16'd0, status[333:318]};
    read_value[9] = status[31:0];
    read_value[10] = status[63:32];
    read_value[11] = status[95:64];
    read_value[12] = {16'd0, status[111:96]};
    read_value[13] = status[143:112];
    read_value[14] = status[175:144];
    read_value[15] = status[207:176];
    read_value[16] = status[239:208];
    read_value[17] = status[271:240];
    read_value[18] = status[303:272];
    for (int h = 0; h < N_HYP; h++) begin
      read_value[19 + h] = {24'd0, gradients_next[8*h +: 8]};
    end
  end

  // read data register
  logic                  read;
  logic [READ_WORDS-1:0] read_select;
  logic [READ_WORDS-1:0] read_column [32];
  logic [31:0]           read_word;
  logic [31:0]           read_data_next;
  logic [31:0]           read_data_q;

  assign read = accept && !hwrite;

  // The address arrives 9 ns into the cycle, so each bit is a reduction OR over
  // the words rather than a running OR, which synthesis would keep as a chain.
  always_comb begin
    for (int k = 0; k < READ_WORDS; k++) begin
      read_select[k] = word == read_address(k);
    end

    for (int b = 0; b < 32; b++) begin
      for (int k = 0; k < READ_WORDS; k++) begin
        read_column[b][k] = read_value[k][b] && read_select[k];
      end
      read_word[b] = |read_column[b];
    end
  end

  assign read_data_next = read ? read_word : 32'd0;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      read_data_q <= 32'd0;
    end else begin
      read_data_q <= read_data_next;
    end
  end

  assign hrdata = read_data_q;

endmodule
