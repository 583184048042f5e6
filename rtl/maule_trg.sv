// Maule-TRG trigger block
module maule_trg
  import maule_pkg::*;
#(
  parameter int N_HYP = 2
) (
  input  logic         rx_clk0,
  input  logic [111:0] lane0_data,
  input  logic         lane0_valid,
  input  logic         lane0_frame,
  input  logic         rx_clk1,
  input  logic [63:0]  lane1_data,
  input  logic         lane1_valid,
  input  logic         lane1_frame,
  input  logic         rx_clk2,
  input  logic [63:0]  lane2_data,
  input  logic         lane2_valid,
  input  logic         lane2_frame,
  input  logic         rx_clk3,
  input  logic [63:0]  lane3_data,
  input  logic         lane3_valid,
  input  logic         lane3_frame,
  input  logic         clk_core,
  input  logic         rst_n,
  output logic [15:0]  trig_out,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int CONFIG_BITS = 45 + 8 * N_HYP;
  localparam int STATUS_BITS = PAIR_BITS + 30;

  // clock roots
  logic [LANES-1:0] rx_clock;
  logic             ahb_clock;

  clock_mux u_rx_clock0_mux (.functional_clk(rx_clk0), .test_clk(clk_core), .test_mode(test_mode), .clk_out(rx_clock[0]));
  clock_mux u_rx_clock1_mux (.functional_clk(rx_clk1), .test_clk(clk_core), .test_mode(test_mode), .clk_out(rx_clock[1]));
  clock_mux u_rx_clock2_mux (.functional_clk(rx_clk2), .test_clk(clk_core), .test_mode(test_mode), .clk_out(rx_clock[2]));
  clock_mux u_rx_clock3_mux (.functional_clk(rx_clk3), .test_clk(clk_core), .test_mode(test_mode), .clk_out(rx_clock[3]));
  clock_mux u_hclk_mux (.functional_clk(hclk), .test_clk(clk_core), .test_mode(test_mode), .clk_out(ahb_clock));

  // The flow stitches the scan chains between scan_in and scan_out.
  assign scan_out = 16'd0;

  // resets
  logic             core_rst_n;
  logic [LANES-1:0] lane_rst_n;

  reset_sync u_core_reset (.clk(clk_core), .rst_n(rst_n), .test_mode(test_mode), .synced_rst_n(core_rst_n));

  for (genvar l = 0; l < LANES; l++) begin : g_lane_reset
    reset_sync u_reset (.clk(rx_clock[l]), .rst_n(rst_n), .test_mode(test_mode), .synced_rst_n(lane_rst_n[l]));
  end

  // lane receivers
  logic [8*114-1:0] ring_words0;
  logic [8*66-1:0]  ring_words1;
  logic [8*66-1:0]  ring_words2;
  logic [8*66-1:0]  ring_words3;
  logic [3:0]       write_pointer_gray [LANES];

  lane_rx #(.WIDTH(112)) u_lane_rx0 (
    .rx_clk             (rx_clock[0]),
    .rst_n              (lane_rst_n[0]),
    .scan_en            (scan_en),
    .lane_data          (lane0_data),
    .lane_valid         (lane0_valid),
    .lane_frame         (lane0_frame),
    .ring_words         (ring_words0),
    .write_pointer_gray (write_pointer_gray[0])
  );

  lane_rx #(.WIDTH(64)) u_lane_rx1 (
    .rx_clk             (rx_clock[1]),
    .rst_n              (lane_rst_n[1]),
    .scan_en            (scan_en),
    .lane_data          (lane1_data),
    .lane_valid         (lane1_valid),
    .lane_frame         (lane1_frame),
    .ring_words         (ring_words1),
    .write_pointer_gray (write_pointer_gray[1])
  );

  lane_rx #(.WIDTH(64)) u_lane_rx2 (
    .rx_clk             (rx_clock[2]),
    .rst_n              (lane_rst_n[2]),
    .scan_en            (scan_en),
    .lane_data          (lane2_data),
    .lane_valid         (lane2_valid),
    .lane_frame         (lane2_frame),
    .ring_words         (ring_words2),
    .write_pointer_gray (write_pointer_gray[2])
  );

  lane_rx #(.WIDTH(64)) u_lane_rx3 (
    .rx_clk             (rx_clock[3]),
    .rst_n              (lane_rst_n[3]),
    .scan_en            (scan_en),
    .lane_data          (lane3_data),
    .lane_valid         (lane3_valid),
    .lane_frame         (lane3_frame),
    .ring_words         (ring_words3),
    .write_pointer_gray (write_pointer_gray[3])
  );

  // alignment
  logic [PAIR_BITS-1:0] raw_pair;
  logic [LANES-1:0]     lane_valid;
  logic                 pair_active;
  logic                 pair_first;
  logic                 pair_restart;
  logic                 aligned;
  logic [LANES-1:0]     overflow;
  logic                 frame_error;
  logic [PAIR_BITS-1:0] mismatch_mask;
  logic [7:0]           align_count;
  logic [7:0]           training_pattern;
  logic                 realign;
  logic                 clear_status;

  lane_align u_lane_align (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .ring_words0         (ring_words0),
    .ring_words1         (ring_words1),
    .ring_words2         (ring_words2),
    .ring_words3         (ring_words3),
    .write_pointer_gray0 (write_pointer_gray[0]),
    .write_pointer_gray1 (write_pointer_gray[1]),
    .write_pointer_gray2 (write_pointer_gray[2]),
    .write_pointer_gray3 (write_pointer_gray[3]),
    .training_pattern    (training_pattern),
    .realign             (realign),
    .clear_status        (clear_status),
    .pair_out            (raw_pair),
    .lane_valid_out      (lane_valid),
    .active_out          (pair_active),
    .first_out           (pair_first),
    .restart_out         (pair_restart),
    .aligned             (aligned),
    .overflow            (overflow),
    .frame_error         (frame_error),
    .mismatch_mask       (mismatch_mask),
    .align_count         (align_count)
  );

  // pre-filters
  logic [PAIR_BITS-1:0] filtered_pair;
  logic [2:0]           shift;
  logic [7:0]           margin;

  for (genvar i = 0; i < PIXELS; i++) begin : g_pixel
    localparam int LANE = (i < 7) ? 0 : (i - 3) / 4;

    prefilter u_prefilter (
      .clk        (clk_core),
      .rst_n      (core_rst_n),
      .sample_in  (raw_pair[16*i +: 16]),
      .valid_in   (lane_valid[LANE]),
      .active_in  (pair_active),
      .first_in   (pair_first),
      .shift      (shift),
      .margin     (margin),
      .sample_out (filtered_pair[16*i +: 16])
    );
  end

  // pair tags {all_valid, first, active}, delayed alongside the pre-filters
  logic [2:0] tag_q [PREFILTER_LATENCY];
  logic [2:0] filtered_tag;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int s = 0; s < PREFILTER_LATENCY; s++) begin
        tag_q[s] <= 3'b000;
      end
    end else begin
      tag_q[0] <= {&lane_valid, pair_first, pair_active};
      for (int s = 1; s < PREFILTER_LATENCY; s++) begin
        tag_q[s] <= tag_q[s-1];
      end
    end
  end

  assign filtered_tag = tag_q[PREFILTER_LATENCY-1];

  // fit and ring buffer
  logic [10:0]              pixel_threshold;
  logic [14:0]              patch_threshold;
  logic [N_HYP*8-1:0]       gradient;
  logic [PIXELS-1:0]        fit_mask;
  logic [N_HYP*PIXELS*3-1:0] fit_delay;
  logic [3:0]               fit_axis;
  logic [2:0]               fit_tag;
  logic [PAIR_BITS-1:0]     delayed_pair;

  moment_fit #(.N_HYP(N_HYP)) u_moment_fit (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .pair_in         (filtered_pair),
    .tag_in          (filtered_tag),
    .pixel_threshold (pixel_threshold),
    .gradient        (gradient),
    .mask_out        (fit_mask),
    .delay_out       (fit_delay),
    .axis_out        (fit_axis),
    .tag_out         (fit_tag)
  );

  ring_buffer #(.DELAY(FIT_LATENCY)) u_ring_buffer (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .pair_in  (filtered_pair),
    .pair_out (delayed_pair)
  );

  // delay sums and decision
  logic trigger_event;

  delay_sum #(.N_HYP(N_HYP)) u_delay_sum (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .pair_in         (delayed_pair),
    .mask_in         (fit_mask),
    .delay_in        (fit_delay),
    .axis_in         (fit_axis),
    .tag_in          (fit_tag),
    .restart         (pair_restart),
    .patch_threshold (patch_threshold),
    .primitive_out   (trig_out),
    .trigger_event   (trigger_event)
  );

  // core control and the AHB side
  logic                   apply_request;
  logic                   apply_acknowledge;
  logic [CONFIG_BITS-1:0] shadow_config;
  logic [2:0]             shadow_command;
  logic                   snapshot_request;
  logic                   snapshot_acknowledge;
  logic [STATUS_BITS-1:0] snapshot;

  core_ctrl #(.N_HYP(N_HYP)) u_core_ctrl (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .apply_request        (apply_request),
    .shadow_config        (shadow_config),
    .shadow_command       (shadow_command),
    .apply_acknowledge    (apply_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot             (snapshot),
    .pixel_threshold      (pixel_threshold),
    .patch_threshold      (patch_threshold),
    .shift                (shift),
    .margin               (margin),
    .training_pattern     (training_pattern),
    .gradient             (gradient),
    .realign              (realign),
    .clear_status         (clear_status),
    .aligned              (aligned),
    .overflow             (overflow),
    .frame_error          (frame_error),
    .mismatch_mask        (mismatch_mask),
    .align_count          (align_count),
    .trigger_event        (trigger_event)
  );

  ahb_regs #(.N_HYP(N_HYP)) u_ahb_regs (
    .hclk                 (ahb_clock),
    .hresetn              (hresetn),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hrdata               (hrdata),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .core_in_reset        (!core_rst_n),
    .apply_request        (apply_request),
    .shadow_config        (shadow_config),
    .shadow_command       (shadow_command),
    .apply_acknowledge    (apply_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot             (snapshot)
  );

endmodule
