// Core side of the apply and snapshot handshakes. An apply request loads the
// applied configuration from the frozen shadow and turns the command bits into
// one-cycle pulses. A snapshot request copies the status into registers that stay
// still until the next request. After reset a channel answers only once it has
// seen its request low.
module core_ctrl
  import maule_pkg::*;
#(
  parameter int N_HYP = 4,
  localparam int CONFIG_BITS = 45 + 8 * N_HYP,
  localparam int STATUS_BITS = PAIR_BITS + 30
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // apply channel
  input  logic                   apply_request,
  input  logic [CONFIG_BITS-1:0] shadow_config,
  input  logic [2:0]             shadow_command,
  output logic                   apply_acknowledge,

  // snapshot channel
  input  logic                   snapshot_request,
  output logic                   snapshot_acknowledge,
  output logic [STATUS_BITS-1:0] snapshot,

  // applied configuration and commands
  output logic [10:0]            pixel_threshold,
  output logic [14:0]            patch_threshold,
  output logic [2:0]             shift,
  output logic [7:0]             margin,
  output logic [7:0]             training_pattern,
  output logic [N_HYP*8-1:0]     gradient,
  output logic                   realign,
  output logic                   clear_status,

  // status
  input  logic                   aligned,
  input  logic [LANES-1:0]       overflow,
  input  logic                   frame_error,
  input  logic [PAIR_BITS-1:0]   mismatch_mask,
  input  logic [7:0]             align_count,
  input  logic                   trigger_event
);

  function automatic logic [CONFIG_BITS-1:0] default_config();
    logic [N_HYP*8-1:0] gradients;
    for (int h = 0; h < N_HYP; h++) begin
      gradients[8*h +: 8] = default_gradient(h, N_HYP);
    end
    return {DEFAULT_PIXEL_THRESHOLD, DEFAULT_PATCH_THRESHOLD, DEFAULT_SHIFT, DEFAULT_MARGIN,
            DEFAULT_TRAINING, gradients};
  endfunction

  // apply handshake
  logic apply_sync;
  logic apply_ready_q;
  logic apply_acknowledge_q;
  logic apply_take;

  // The chain resets to 1 so that the request reads high until its real level
  // has passed through, and the ready flag then waits for it to be low.
  sync_bit #(.RESET_VALUE(1'b1)) u_apply_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (apply_request),
    .data_out (apply_sync)
  );

  assign apply_take = apply_ready_q && apply_sync && !apply_acknowledge_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_ready_q <= 1'b0;
      apply_acknowledge_q <= 1'b0;
    end else begin
      apply_ready_q <= apply_ready_q || !apply_sync;
      if (apply_take) begin
        apply_acknowledge_q <= 1'b1;
      end else if (!apply_sync) begin
        apply_acknowledge_q <= 1'b0;
      end
    end
  end

  assign apply_acknowledge = apply_acknowledge_q;

  // Applied configuration. The gate also opens during reset, so that a simulator
  // that sees no reset edge at time zero still loads the defaults.
  logic                   config_clk;
  logic [CONFIG_BITS-1:0] config_q;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      ((apply_take && shadow_command[0]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_q <= default_config();
    end else begin
      config_q <= shadow_config;
    end
  end

  assign {pixel_threshold, patch_threshold, shift, margin, training_pattern, gradient} = config_q;

  // command pulses
  logic realign_q;
  logic clear_status_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      realign_q <= 1'b0;
      clear_status_q <= 1'b0;
    end else begin
      realign_q <= apply_take && shadow_command[2];
      clear_status_q <= apply_take && shadow_command[1];
    end
  end

  assign realign = realign_q;
  assign clear_status = clear_status_q;

  // trigger counter, saturating
  logic [15:0] trigger_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_count_q <= 16'd0;
    end else if (clear_status_q) begin
      trigger_count_q <= {15'd0, trigger_event};
    end else if (trigger_event && trigger_count_q != 16'hFFFF) begin
      trigger_count_q <= trigger_count_q + 16'd1;
    end
  end

  // snapshot handshake
  logic snapshot_sync;
  logic snapshot_ready_q;
  logic snapshot_acknowledge_q;
  logic snapshot_take;

  sync_bit #(.RESET_VALUE(1'b1)) u_snapshot_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (snapshot_request),
    .data_out (snapshot_sync)
  );

  assign snapshot_take = snapshot_ready_q && snapshot_sync && !snapshot_acknowledge_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_ready_q <= 1'b0;
      snapshot_acknowledge_q <= 1'b0;
    end else begin
      snapshot_ready_q <= snapshot_ready_q || !snapshot_sync;
      if (snapshot_take) begin
        snapshot_acknowledge_q <= 1'b1;
      end else if (!snapshot_sync) begin
        snapshot_acknowledge_q <= 1'b0;
      end
    end
  end

  assign snapshot_acknowledge = snapshot_acknowledge_q;

  // snapshot registers
  logic                   snapshot_clk;
  logic [STATUS_BITS-1:0] snapshot_q;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_take),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= {trigger_count_q, align_count, frame_error, overflow, aligned, mismatch_mask};
  end

  assign snapshot = snapshot_q;

endmodule
