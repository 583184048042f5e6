// Maule-TRG top-level testbench
module maule_trg_tb;

  localparam int MAX_WORDS = 16384;
  localparam int MAX_LINES = 16384;
  localparam int MAX_EVENTS = 256;
  localparam int MAX_WRITES = 256;
  localparam int MAX_SEGMENTS = 256;
  localparam int MAX_FAILURES = 5;
  localparam int MAX_QUEUE = 64;
  localparam int EDGE_HISTORY = 512;

  // A segment that ends on a reset, a REALIGN or a lane error may lose the pairs still in the
  // pipeline, because trig_out is 0 during search. The 48-cycle latency bound plus the command
  // crossing limits how many of its last lines may be missing.
  localparam int TAIL_LIMIT = 64;
  localparam int DRAIN_CYCLES = 200;

  localparam real HCLK_PERIOD = 20.0;
  localparam real HCLK_PHASE = 3.1;
  localparam real DRIVE_DELAY = 2.0;
  localparam real SNAPSHOT_WAIT = 2000.0;

  // STATUS reads after rst_n, one per hclk cycle for 1 us
  localparam int RELEASE_READS = 50;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] PIXEL_THRESHOLD = 12'h010;
  localparam logic [11:0] PATCH_THRESHOLD = 12'h014;
  localparam logic [11:0] BASELINE = 12'h018;
  localparam logic [11:0] TRAINING = 12'h01C;
  localparam logic [11:0] GRADIENT0 = 12'h020;
  localparam logic [11:0] LANE_STATUS = 12'h040;
  localparam logic [11:0] TRIGGER_COUNT = 12'h044;
  localparam logic [11:0] MASK0_0 = 12'h080;
  localparam logic [11:0] MASK3_1 = 12'h0A4;

  localparam logic [31:0] APPLY = 32'h1;
  localparam logic [31:0] CLEAR_STATUS = 32'h2;
  localparam logic [31:0] REALIGN = 32'h4;
  localparam logic [31:0] STATUS_HOLD = 32'h100;

  localparam int EVENT_CORE_RESET = 1;
  localparam int EVENT_AHB_RESET = 2;
  localparam int EVENT_REALIGN = 3;
  localparam int EVENT_CLEAR_STATUS = 4;
  localparam int EVENT_APPLY = 5;
  localparam int EVENT_TEST_MODE_RESET = 6;
  localparam int EVENT_END = 15;

  localparam int STOPPED_EDGES = 4;

  // markers as close as allowed, which is also the ring depth
  localparam int SWEEP_FRAME = 8;

  // STATUS_HOLD trials. The offsets span two rounds of the 9-cycle snapshot loop, because the loop's
  // start alternates between the two hclk phases against clk_core.
  localparam int HOLD_READS_LONGEST = 8;
  localparam int HOLD_OFFSETS = 18;
  localparam int HOLD_RELEASE_READS = 14;

  // design ports
  logic clk_core = 0;
  logic rst_n = 1;
  logic [3:0] rx_clock = 0;
  logic [111:0] lane_word [4];
  logic [3:0] lane_valid = 0;
  logic [3:0] lane_frame = 0;
  logic hclk = 0;
  logic hresetn = 1;
  logic hsel = 0;
  logic [11:0] haddr = 0;
  logic [1:0] htrans = 0;
  logic hwrite = 0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = 0;
  logic hready_hold = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire [15:0] trig_out;
  wire [15:0] scan_out;

  // Only one slave sits on this bus, so its own hreadyout comes back as hready.
  assign hready = hreadyout & ~hready_hold;

  maule_trg dut (
    .rx_clk0(rx_clock[0]),
    .lane0_data(lane_word[0]),
    .lane0_valid(lane_valid[0]),
    .lane0_frame(lane_frame[0]),
    .rx_clk1(rx_clock[1]),
    .lane1_data(lane_word[1][63:0]),
    .lane1_valid(lane_valid[1]),
    .lane1_frame(lane_frame[1]),
    .rx_clk2(rx_clock[2]),
    .lane2_data(lane_word[2][63:0]),
    .lane2_valid(lane_valid[2]),
    .lane2_frame(lane_frame[2]),
    .rx_clk3(rx_clock[3]),
    .lane3_data(lane_word[3][63:0]),
    .lane3_valid(lane_valid[3]),
    .lane3_frame(lane_frame[3]),
    .clk_core(clk_core),
    .rst_n(rst_n),
    .trig_out(trig_out),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_list = "";
  string case_names [$];
  int case_index = 0;
  string failed_cases [$];
  bit run_over = 0;
  string cases_root = "tests/cases";
  string case_name = "";
  string step = "start";
  string case_folder = "";
  real period = 13.333;
  real lane_phase [4];
  bit lane2_jitter = 0;
  bit clocks_ready = 0;
  bit checks_on = 0;
  bit ahb_checks_on = 0;
  int failures = 0;
  bit finished = 0;
  real watchdog_limit = 5.0e6;

  longint core_edge = 0;
  real core_edge_time = 0.0;
  real hclk_next_rise = 0.0;
  longint hclk_edge = 0;
  longint lane_edge [4];
  real lane_edge_time [4][EDGE_HISTORY];
  longint lane_stop_from [4];

  bit traffic_on = 0;
  longint traffic_start = 0;
  logic [7:0] training_pattern = 8'hA5;
  longint inject_edge = -1;
  logic [111:0] inject_first [4];
  logic [111:0] inject_second [4];
  longint sweep_start = -1;
  int sweep_skew [4];

  // case contents
  logic [312:0] lanes_file [MAX_WORDS];
  logic [32:0] setup_file [8];
  logic [44:0] regs_file [MAX_WRITES];
  logic [32:0] events_file [MAX_EVENTS];
  logic [32:0] expect_file [MAX_LINES];

  int skew [4];
  int word_count = 0;
  int first_pair_word = 0;
  int segments_expected = 0;
  logic [31:0] case_flags = 0;
  int write_count = 0;
  int event_count = 0;
  int line_count = 0;
  int segment_count = 0;
  int segment_first [MAX_SEGMENTS];
  int segment_lines [MAX_SEGMENTS];
  int segment_valid [MAX_SEGMENTS];
  int segment_last_valid [MAX_SEGMENTS];
  bit ending_events = 0;
  bit masks_cleared = 0;

  // register copies
  int hypotheses = 0;
  logic [31:0] register_value [64];
  logic [31:0] applied_value [64];
  bit status_hold = 0;

  // trig_out monitor
  bit synced = 0;
  int current_segment = -1;
  int next_segment = 0;
  int line = 0;
  real segment_sync_time [MAX_SEGMENTS];
  int segment_sync_pair [MAX_SEGMENTS];
  bit segment_seen [MAX_SEGMENTS];
  bit segment_cut [MAX_SEGMENTS];
  int matched_valid = 0;
  real latency_cycles = -1.0;
  real latency_ns = -1.0;
  int segment_word [MAX_SEGMENTS];
  int ending_word [MAX_EVENTS];
  int ending_count = 0;
  int unlisted_valid = 0;
  bit restart_pending = 0;
  real quiet_from = 1.0e30;
  string restart_name = "";
  real trigger_time [$];
  real clear_begin = 0.0;
  real clear_end = 0.0;
  bit clear_pending = 0;

  // AHB master queue
  bit transfer_select [MAX_QUEUE];
  logic [1:0] transfer_trans [MAX_QUEUE];
  logic [11:0] transfer_address [MAX_QUEUE];
  bit transfer_write [MAX_QUEUE];
  logic [2:0] transfer_size [MAX_QUEUE];
  logic [31:0] transfer_wdata [MAX_QUEUE];
  bit transfer_expect_error [MAX_QUEUE];
  bit transfer_check [MAX_QUEUE];
  logic [31:0] transfer_expected [MAX_QUEUE];
  logic [31:0] transfer_rdata [MAX_QUEUE];
  bit transfer_error [MAX_QUEUE];
  int queue_length = 0;
  bit in_data_phase = 0;

  // reporting

  // Each case ends with its own verdict line. A run of several cases in which any failed ends with one more
  // BENCH FAIL line, so that its last line judges the whole run.
  task automatic close_case();
    if (finished) return;
    finished = 1;
    checks_on = 0;
    ahb_checks_on = 0;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      failed_cases.push_back(case_name);
      $display("BENCH FAIL %s: %0d failure(s), the first is above", case_name, failures);
    end
  endtask

  // The fifth failure of a case ends the run, and the cases after it are not run.
  task automatic finish_run();
    string names;
    if (run_over) return;
    run_over = 1;
    close_case();
    for (int i = case_index + 1; i < case_names.size(); i++) $display("NOTE %s not run", case_names[i]);
    if (case_names.size() > 1 && failed_cases.size() > 0) begin
      names = "";
      foreach (failed_cases[i]) names = {names, (i == 0) ? "" : ", ", failed_cases[i]};
      $display("BENCH FAIL %s: %0d of %0d cases failed (%s)", test_list, failed_cases.size(), case_names.size(), names);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    if (finished) return;
    failures++;
    $display("FAIL %s core cycle %0d (%0.3f ns) %s: %s", case_name, core_edge, $realtime, step, message);
    if (failures >= MAX_FAILURES) finish_run();
  endtask

  function automatic string register_name(input logic [11:0] address);
    logic [11:0] word;
    word = address & 12'hFFC;
    case (word)
      12'h000: return "ID";
      12'h004: return "CONTROL";
      12'h008: return "STATUS";
      12'h010: return "PIXEL_THRESHOLD";
      12'h014: return "PATCH_THRESHOLD";
      12'h018: return "BASELINE";
      12'h01C: return "TRAINING";
      12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034: return $sformatf("GRADIENT%0d", (word - 12'h020) / 4);
      12'h040: return "LANE_STATUS";
      12'h044: return "TRIGGER_COUNT";
      12'h080: return "MASK0_0";
      12'h084: return "MASK0_1";
      12'h088: return "MASK0_2";
      12'h08C: return "MASK0_3";
      12'h090: return "MASK1_0";
      12'h094: return "MASK1_1";
      12'h098: return "MASK2_0";
      12'h09C: return "MASK2_1";
      12'h0A0: return "MASK3_0";
      12'h0A4: return "MASK3_1";
      default: return "unused";
    endcase
  endfunction

  function automatic string describe(input logic [11:0] address);
    return $sformatf("%s (0x%03h)", register_name(address), address);
  endfunction

  // register model

  function automatic logic [31:0] writable_bits(input logic [11:0] address);
    logic [11:0] word;
    word = address & 12'hFFC;
    case (word)
      PIXEL_THRESHOLD: return 32'h0000_07FF;
      PATCH_THRESHOLD: return 32'h0000_7FFF;
      BASELINE: return 32'h0000_FF07;
      TRAINING: return 32'h0000_00FF;
      12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034:
        return ((word - GRADIENT0) / 4 < hypotheses) ? 32'h0000_00FF : 32'h0;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] default_value(input logic [11:0] address);
    int index;
    case (address & 12'hFFC)
      PIXEL_THRESHOLD: return 32'd100;
      PATCH_THRESHOLD: return 32'd2000;
      BASELINE: return 32'h0000_0C04;
      TRAINING: return 32'h0000_00A5;
      12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034: begin
        index = ((address & 12'hFFC) - GRADIENT0) / 4;
        if (index >= hypotheses) return 32'h0;
        return {24'h0, 8'((2 * index - hypotheses + 1) * 8)};
      end
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] id_value();
    return {16'h4D54, 8'h01, 4'h0, 4'(hypotheses)};
  endfunction

  function automatic bit is_configuration(input logic [11:0] address);
    return address >= PIXEL_THRESHOLD && address <= 12'h034;
  endfunction

  function automatic logic [31:0] model_value(input logic [11:0] address);
    logic [11:0] word;
    word = address & 12'hFFC;
    if (word == ID) return id_value();
    if (word == CONTROL) return status_hold ? STATUS_HOLD : 32'h0;
    if (is_configuration(word)) return register_value[word[7:2]];
    return 32'h0;
  endfunction

  // read value after a write
  function automatic logic [31:0] written_value(input logic [11:0] address, input logic [31:0] data);
    if ((address & 12'hFFC) == CONTROL) return data & STATUS_HOLD;
    return data & writable_bits(address);
  endfunction

  task automatic model_reset();
    for (int address = 'h10; address <= 'h34; address += 4) begin
      register_value[address[7:2]] = default_value(12'(address));
    end
    status_hold = 0;
  endtask

  task automatic model_write(input logic [11:0] address, input logic [31:0] data);
    logic [11:0] word;
    word = address & 12'hFFC;
    if (word == CONTROL) status_hold = data[8];
    if (is_configuration(word)) register_value[word[7:2]] = data & writable_bits(word);
  endtask

  task automatic model_apply();
    applied_value = register_value;
  endtask

  // clocks

  function automatic real lane_jitter(input int lane);
    int offset;
    if (lane != 2 || !lane2_jitter) return 0.0;
    offset = int'($urandom_range(1, 50));
    return ($urandom_range(0, 1) != 0) ? 0.001 * offset : -0.001 * offset;
  endfunction

  initial begin : core_clock
    longint number;
    wait (clocks_ready);
    number = 0;
    forever begin
      number++;
      #(number * period - $realtime);
      clk_core = 1;
      core_edge = number;
      core_edge_time = $realtime;
      #(number * period + period / 2.0 - $realtime);
      clk_core = 0;
    end
  end

  initial begin : fabric_clock
    longint number;
    wait (clocks_ready);
    number = 0;
    forever begin
      number++;
      #(number * HCLK_PERIOD + HCLK_PHASE - $realtime);
      hclk = 1;
      hclk_edge = number;
      hclk_next_rise = (number + 1) * HCLK_PERIOD + HCLK_PHASE;
      #(number * HCLK_PERIOD + HCLK_PHASE + HCLK_PERIOD / 2.0 - $realtime);
      hclk = 0;
    end
  end

  // lanes

  function automatic logic [111:0] training_word(input int lane);
    logic [111:0] word;
    word = {14{training_pattern}};
    if (lane != 0) word[111:64] = '0;
    return word;
  endfunction

  // The word driven after rx edge number - 1 is the one captured at edge number.
  task automatic drive_lane(input int lane, input longint number);
    longint index;
    logic [312:0] entry;
    logic [111:0] data;
    logic valid;
    logic frame;
    data = training_word(lane);
    valid = 0;
    frame = 0;
    if (traffic_on) begin
      index = number - traffic_start - skew[lane];
      if (index >= 0 && index < word_count) begin
        entry = lanes_file[index];
        valid = entry[304 + lane];
        frame = entry[308 + lane];
        data = (lane == 0) ? entry[111:0] : {48'h0, entry[112 + 64 * (lane - 1) +: 64]};
      end
    end
    if (sweep_start >= 0 && number >= sweep_start + sweep_skew[lane]) begin
      frame = (number - sweep_start - sweep_skew[lane]) % SWEEP_FRAME == 0;
    end
    if (inject_edge >= 0 && number == inject_edge) data = data ^ inject_first[lane];
    if (inject_edge >= 0 && number == inject_edge + 1) data = data ^ inject_second[lane];
    lane_word[lane] = data;
    lane_valid[lane] = valid;
    lane_frame[lane] = frame;
  endtask

  task automatic run_lane(input int lane);
    longint number;
    real rise;
    wait (clocks_ready);
    number = 0;
    forever begin
      number++;
      rise = number * period + lane_phase[lane] + lane_jitter(lane);

      // A later case of the run may move the phase earlier, and its first rise would then come too soon
      // after the last fall. That edge is skipped.
      if (rise < $realtime + period / 4.0) continue;
      #(rise - $realtime);

      // a stopped clock skips its edges and drives nothing new
      if (lane_stop_from[lane] >= 0 && number >= lane_stop_from[lane]
          && number < lane_stop_from[lane] + STOPPED_EDGES) begin
        #(rise + period / 2.0 - $realtime);
        continue;
      end

      rx_clock[lane] = 1;
      lane_edge[lane] = number;
      lane_edge_time[lane][number % EDGE_HISTORY] = $realtime;
      #(DRIVE_DELAY);
      drive_lane(lane, number + 1);
      #(rise + period / 2.0 - $realtime);
      rx_clock[lane] = 0;
    end
  endtask

  initial run_lane(0);
  initial run_lane(1);
  initial run_lane(2);
  initial run_lane(3);

  // watchdog

  initial begin : watchdog
    wait (clocks_ready);
    forever begin
      #(1000.0);
      if ($realtime > watchdog_limit) begin
        failures = MAX_FAILURES - 1;
        fail($sformatf("watchdog: the case did not finish by %0.0f ns", watchdog_limit));
      end
    end
  end

  // case files

  task automatic load_case();
    int index;
    logic [312:0] empty_word;
    logic [44:0] empty_write;
    logic [32:0] empty_line;
    empty_word = {1'b1, 312'h0};
    empty_write = {1'b1, 44'h0};
    empty_line = {1'b1, 32'h0};
    for (int i = 0; i < MAX_WORDS; i++) lanes_file[i] = empty_word;
    for (int i = 0; i < 8; i++) setup_file[i] = empty_line;
    for (int i = 0; i < MAX_WRITES; i++) regs_file[i] = empty_write;
    for (int i = 0; i < MAX_EVENTS; i++) events_file[i] = empty_line;
    for (int i = 0; i < MAX_LINES; i++) expect_file[i] = empty_line;

    $readmemh({case_folder, "/setup.hex"}, setup_file);
    $readmemh({case_folder, "/lanes.hex"}, lanes_file);
    $readmemh({case_folder, "/regs.hex"}, regs_file);
    $readmemh({case_folder, "/events.hex"}, events_file);
    $readmemh({case_folder, "/expect.hex"}, expect_file);

    for (int i = 0; i < 8; i++) begin
      if (setup_file[i][32]) begin
        failures = MAX_FAILURES - 1;
        fail($sformatf("%s/setup.hex has %0d lines, expected 8", case_folder, i));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      skew[lane] = int'(setup_file[lane][31:0]);
      if (skew[lane] > 4) fail($sformatf("setup.hex: skew of lane %0d is %0d, beyond 4", lane, skew[lane]));
    end
    word_count = int'(setup_file[4][31:0]);
    first_pair_word = int'(setup_file[5][31:0]);
    segments_expected = int'(setup_file[6][31:0]);
    case_flags = setup_file[7][31:0];
    lane2_jitter = case_flags[3];
    if (case_flags[0] != (case_flags[7:4] != 0) || !(case_flags[11:8] inside {4'h0, 4'h1, 4'h2, 4'h4, 4'h8})
        || case_flags[31:12] != 0) begin
      fail($sformatf("setup.hex: flags 0x%08h are not consistent", case_flags));
    end

    index = 0;
    while (index < MAX_WORDS && !lanes_file[index][312]) index++;
    if (word_count < 1 || word_count >= MAX_WORDS || index != word_count) begin
      failures = MAX_FAILURES - 1;
      fail($sformatf("%s/lanes.hex has %0d words, setup.hex says %0d (at most %0d)", case_folder, index, word_count,
                     MAX_WORDS - 1));
    end

    write_count = 0;
    while (write_count < MAX_WRITES && !regs_file[write_count][44]) write_count++;
    if (write_count < 1 || write_count >= MAX_WRITES) begin
      failures = MAX_FAILURES - 1;
      fail($sformatf("%s/regs.hex has %0d lines, expected 1 to %0d", case_folder, write_count, MAX_WRITES - 1));
    end

    event_count = 0;
    while (event_count < MAX_EVENTS && !events_file[event_count][32]
           && events_file[event_count][31:28] != 4'(EVENT_END)) begin
      if (events_file[event_count][31:28] inside {4'd1, 4'd3, 4'd6}) ending_events = 1;
      if (events_file[event_count][31:28] inside {4'd1, 4'd2, 4'd4, 4'd5, 4'd6}) masks_cleared = 1;
      if (!(events_file[event_count][31:28] inside {[4'd1 : 4'd6]})) begin
        fail($sformatf("events.hex line %0d: unknown kind %0h", event_count, events_file[event_count][31:28]));
      end
      if (event_count > 0 && events_file[event_count][27:0] < events_file[event_count - 1][27:0]) begin
        fail($sformatf("events.hex line %0d: words out of order", event_count));
      end
      event_count++;
    end
    if (event_count >= MAX_EVENTS || events_file[event_count][32]) begin
      failures = MAX_FAILURES - 1;
      fail($sformatf("%s/events.hex does not end with kind F", case_folder));
    end

    // segments of expect.hex
    line_count = 0;
    segment_count = 0;
    while (line_count < MAX_LINES && !expect_file[line_count][32]) begin
      if (expect_file[line_count][23:16] != 0) begin
        fail($sformatf("expect.hex line %0d: bits 23:16 are not 0", line_count));
      end
      if (line_count == 0 || expect_file[line_count][31:24] != expect_file[line_count - 1][31:24]) begin
        if (int'(expect_file[line_count][31:24]) != segment_count || segment_count >= MAX_SEGMENTS) begin
          failures = MAX_FAILURES - 1;
          fail($sformatf("expect.hex line %0d: segment %0d where %0d was due", line_count,
                         expect_file[line_count][31:24], segment_count));
        end
        segment_first[segment_count] = line_count;
        segment_lines[segment_count] = 0;
        segment_valid[segment_count] = -1;
        segment_last_valid[segment_count] = -1;
        segment_seen[segment_count] = 0;
        segment_cut[segment_count] = 0;
        segment_count++;
      end
      segment_lines[segment_count - 1]++;
      if (expect_file[line_count][15]) begin
        if (segment_valid[segment_count - 1] < 0) segment_valid[segment_count - 1] = line_count;
        segment_last_valid[segment_count - 1] = line_count;
      end
      line_count++;
    end
    if (line_count >= MAX_LINES) fail($sformatf("expect.hex has more than %0d lines", MAX_LINES - 1));

    // Pair 0 of segment s: the last segment ends with the last source word, and segment s >= 1 before it
    // ends at the s-th restarting event. A word without a frame marker on every lane means the guess failed.
    ending_count = 0;
    for (int i = 0; i < event_count; i++) begin
      if (events_file[i][31:28] inside {4'd1, 4'd3, 4'd6}) begin
        ending_word[ending_count] = int'(events_file[i][27:0]);
        ending_count++;
      end
    end
    for (int segment = 0; segment < segment_count; segment++) begin
      if (segment == 0) begin
        segment_word[segment] = first_pair_word;
      end else if (segment == segment_count - 1) begin
        segment_word[segment] = word_count - segment_lines[segment];
      end else if (segment < ending_count) begin
        segment_word[segment] = ending_word[segment] - segment_lines[segment];
      end else begin
        segment_word[segment] = -1;
      end
      if (segment_word[segment] < 0 || segment_word[segment] >= word_count
          || lanes_file[segment_word[segment]][311:308] != 4'hF) begin
        $display("NOTE %s segment %0d: pair 0 word not known, its start is not timed", case_name, segment);
        segment_word[segment] = -1;
      end
    end
    if (segment_count != segments_expected) begin
      fail($sformatf("expect.hex has %0d segments, setup.hex says %0d", segment_count, segments_expected));
    end
  endtask

  // AHB-Lite master

  task automatic queue_clear();
    queue_length = 0;
  endtask

  task automatic queue_transfer(input bit select, input logic [1:0] trans, input logic [11:0] address, input bit write,
                                input logic [2:0] size, input logic [31:0] data, input bit expect_error,
                                input bit check, input logic [31:0] expected);
    if (queue_length >= MAX_QUEUE) begin
      fail("AHB queue overflow in the bench");
      return;
    end
    transfer_select[queue_length] = select;
    transfer_trans[queue_length] = trans;
    transfer_address[queue_length] = address;
    transfer_write[queue_length] = write;
    transfer_size[queue_length] = size;
    transfer_wdata[queue_length] = data;
    transfer_expect_error[queue_length] = expect_error;
    transfer_check[queue_length] = check;
    transfer_expected[queue_length] = expected;
    transfer_rdata[queue_length] = 32'h0;
    transfer_error[queue_length] = 0;
    queue_length++;
  endtask

  task automatic queue_read(input logic [11:0] address, input logic [31:0] expected);
    queue_transfer(1, 2'b10, address, 0, 3'd2, 32'h0, 0, 1, expected);
  endtask

  task automatic queue_read_any(input logic [11:0] address);
    queue_transfer(1, 2'b10, address, 0, 3'd2, 32'h0, 0, 0, 32'h0);
  endtask

  task automatic queue_write(input logic [11:0] address, input logic [31:0] data);
    queue_transfer(1, 2'b10, address, 1, 3'd2, data, 0, 0, 32'h0);
  endtask

  task automatic queue_write_error(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size);
    queue_transfer(1, 2'b10, address, 1, size, data, 1, 0, 32'h0);
  endtask

  task automatic ahb_align();
    @(posedge hclk);
    #(1.0);
  endtask

  // Starts at a drive point, 1 ns after a rising hclk edge, and runs the queue back to back.
  task automatic ahb_issue_now();
    int next;
    int current;
    int stalls;
    bit first_error;
    bit ready;
    bit done;
    logic [31:0] data_bus;
    next = 0;
    current = -1;
    stalls = 0;
    first_error = 0;
    data_bus = 32'h0;
    forever begin
      if (next < queue_length) begin
        hsel = transfer_select[next];
        htrans = transfer_trans[next];
        haddr = transfer_address[next];
        hwrite = transfer_write[next];
        hsize = transfer_size[next];
      end else begin
        hsel = 0;
        htrans = 2'b00;
        haddr = 12'h0;
        hwrite = 0;
        hsize = 3'd2;
      end
      hwdata = data_bus;
      in_data_phase = current >= 0;

      @(negedge hclk);
      ready = hready;
      done = 0;
      if (current >= 0) begin
        if (!first_error && hreadyout && !hresp) begin
          done = 1;
        end else if (!first_error && !hreadyout && hresp) begin
          first_error = 1;
        end else if (first_error && hreadyout && hresp) begin
          done = 1;
          transfer_error[current] = 1;
        end else begin
          stalls++;
          fail($sformatf("%s: data phase with hreadyout %0d hresp %0d, neither OKAY without wait state nor the two-cycle ERROR",
                         transfer_name(current), hreadyout, hresp));
          if (hreadyout) begin
            done = 1;
            transfer_error[current] = hresp;
          end
          if (stalls > 4) begin
            hsel = 0;
            htrans = 2'b00;
            in_data_phase = 0;
            return;
          end
        end
        if (done) begin
          transfer_rdata[current] = hrdata;
          first_error = 0;
        end
      end
      if (ready) begin
        current = -1;
        data_bus = 32'h0;
        if (next < queue_length) begin
          if (transfer_select[next] && transfer_trans[next][1]) current = next;
          data_bus = transfer_write[next] ? transfer_wdata[next] : 32'h0;
          next++;
        end
      end
      if (current < 0 && next >= queue_length) break;
      @(posedge hclk);
      #(1.0);
    end
    hsel = 0;
    htrans = 2'b00;
    haddr = 12'h0;
    hwrite = 0;
    in_data_phase = 0;
    check_queue();
  endtask

  task automatic ahb_issue();
    ahb_align();
    ahb_issue_now();
  endtask

  function automatic string response_name(input bit error);
    if (error) return "ERROR";
    return "OKAY";
  endfunction

  function automatic string transfer_name(input int index);
    if (transfer_write[index]) return {"AHB write ", describe(transfer_address[index])};
    return {"AHB read ", describe(transfer_address[index])};
  endfunction

  function automatic bit is_command_write(input int index);
    return transfer_select[index] && transfer_trans[index][1] && transfer_write[index]
           && (transfer_address[index] & 12'hFFC) == CONTROL && transfer_wdata[index][2:0] != 3'b000;
  endfunction

  task automatic check_queue();
    string operation;
    for (int i = 0; i < queue_length; i++) begin
      if (!(transfer_select[i] && transfer_trans[i][1])) continue;
      operation = $sformatf("%s hsize %0d", transfer_name(i), transfer_size[i]);
      if (transfer_error[i] != transfer_expect_error[i]) begin
        fail($sformatf("%s: expected %s, got %s", operation, response_name(transfer_expect_error[i]),
                       response_name(transfer_error[i])));
      end else if (transfer_check[i] && transfer_rdata[i] !== transfer_expected[i]) begin
        fail($sformatf("%s: expected 0x%08h, got 0x%08h", operation, transfer_expected[i], transfer_rdata[i]));
      end

      // BUSY behind an OKAY command write
      if (i > 0 && is_command_write(i - 1) && !transfer_error[i - 1] && !transfer_write[i]
          && (transfer_address[i] & 12'hFFC) == STATUS && transfer_rdata[i][0] !== 1'b1) begin
        fail($sformatf("%s right after the OKAY write of 0x%08h to CONTROL: expected BUSY 1, got 0x%08h", operation,
                       transfer_wdata[i - 1], transfer_rdata[i]));
      end
      if (transfer_write[i] && !transfer_error[i]) model_write(transfer_address[i], transfer_wdata[i]);
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    queue_clear();
    queue_read_any(address);
    ahb_issue();
    data = transfer_rdata[0];
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    queue_clear();
    queue_write(address, data);
    ahb_issue();
  endtask

  task automatic check_configuration();
    queue_clear();
    for (int address = 'h10; address <= 'h34; address += 4) queue_read(12'(address), model_value(12'(address)));
    queue_read(CONTROL, model_value(CONTROL));
    ahb_issue();
  endtask

  // Polls STATUS until BUSY and CORE_RESET are both 0.
  task automatic wait_idle(input string why, output int polls, output bit saw_busy);
    logic [31:0] status;
    polls = 0;
    saw_busy = 0;
    forever begin
      ahb_read(STATUS, status);
      polls++;
      if (status[0]) saw_busy = 1;
      if (status[1:0] == 2'b00) break;
      if (polls > 100) begin
        fail($sformatf("%s: STATUS still 0x%08h after %0d reads", why, status, polls));
        break;
      end
    end
    if (clear_pending) begin
      clear_end = $realtime;
      clear_pending = 0;
    end
  endtask

  task automatic command(input logic [31:0] bits, input string why);
    int polls;
    bit saw_busy;
    wait_idle(why, polls, saw_busy);
    if (bits[1]) begin
      clear_begin = $realtime;
      clear_pending = 1;
    end
    ahb_write(CONTROL, bits | (status_hold ? STATUS_HOLD : 32'h0));
    if (bits[0]) model_apply();
    if (bits[0]) training_pattern = applied_value[TRAINING[7:2]][7:0];
  endtask

  // output checks

  // The read data phase is followed on the ports rather than in the master. hready is sampled at the falling
  // edge because hreadyout changes on the rising one.
  bit read_data_phase = 0;

  always @(negedge hclk) begin
    if (ahb_checks_on && !read_data_phase && hrdata !== 32'h0) begin
      fail($sformatf("hrdata 0x%08h outside the data phase of a read", hrdata));
    end
    if (!hresetn) begin
      read_data_phase <= 0;
    end else if (hready === 1'b1) begin
      read_data_phase <= hsel && htrans[1] && !hwrite;
    end
  end

  always @(negedge hclk) begin
    if (ahb_checks_on) begin
      if ($isunknown({hreadyout, hresp})) begin
        fail($sformatf("hreadyout %b hresp %b not known", hreadyout, hresp));
      end
      if (!hresetn) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0) begin
          fail($sformatf("during hresetn: expected hreadyout 1 hresp 0 hrdata 0, got %b %b 0x%08h",
                         hreadyout, hresp, hrdata));
        end
      end else if (!in_data_phase && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail($sformatf("no transfer in its data phase: expected hreadyout 1 hresp 0, got %b %b", hreadyout, hresp));
      end
    end
  end

  function automatic bit may_cut(input int segment);
    return segment < segment_count - 1 || ending_events || case_flags[1:0] != 0;
  endfunction

  // nominal time of the first rx edge that captures source word w on any lane
  function automatic real capture_time(input int word);
    real earliest;
    real moment;
    earliest = 1.0e30;
    for (int lane = 0; lane < 4; lane++) begin
      moment = (traffic_start + word + skew[lane]) * period + lane_phase[lane];
      if (moment < earliest) earliest = moment;
    end
    return earliest;
  endfunction

  task automatic note_latency(input int pair);
    longint number;
    real earliest;
    real capture;
    earliest = $realtime;
    for (int lane = 0; lane < 4; lane++) begin
      number = traffic_start + first_pair_word + pair + skew[lane];
      if (lane_edge[lane] - number >= EDGE_HISTORY - 2) begin
        capture = number * period + lane_phase[lane];
      end else begin
        capture = lane_edge_time[lane][number % EDGE_HISTORY];
      end
      if (capture < earliest) earliest = capture;
    end
    latency_cycles = $ceil((core_edge_time - earliest) / period - 1.0e-6);
    latency_ns = core_edge_time - capture_time(first_pair_word + pair);
  endtask

  // The pipeline is fixed, so a later segment starts where segment 0's latency puts its first VALID pair.
  function automatic real expected_start(input int segment);
    if (latency_ns < 0.0 || segment_word[segment] < 0) return -1.0;
    return capture_time(segment_word[segment] + segment_valid[segment] - segment_first[segment]) + latency_ns;
  endfunction

  // Until this moment a VALID primitive between two segments may still belong to pairs that the model
  // does not list: those after the last compared line and before the restart.
  function automatic real unlisted_until();
    if (restart_pending) return quiet_from;
    if (next_segment < segment_count && segment_word[next_segment] >= 0 && latency_ns >= 0.0) begin
      return capture_time(segment_word[next_segment] - 16) + latency_ns + period;
    end
    return 1.0e30;
  endfunction

  task automatic end_segment(input string how);
    synced = 0;
    if (how == "cut") begin
      segment_cut[current_segment] = 1;
      $display("NOTE %s segment %0d ended %0d lines early at core cycle %0d", case_name, current_segment,
               segment_first[current_segment] + segment_lines[current_segment] - line, core_edge);
    end
  endtask

  task automatic start_segment(input logic [15:0] value);
    logic [15:0] expected;
    current_segment = next_segment;
    next_segment++;
    line = segment_valid[current_segment];
    expected = expect_file[line][15:0];
    segment_seen[current_segment] = 1;
    segment_sync_time[current_segment] = $realtime;
    segment_sync_pair[current_segment] = line - segment_first[current_segment];
    restart_pending = 0;
    quiet_from = 1.0e30;
    if (value != expected) begin
      fail($sformatf("segment %0d: first VALID primitive (pair %0d) expected 0x%04h, got 0x%04h", current_segment,
                     segment_sync_pair[current_segment], expected, value));
    end else if (current_segment == 0) begin
      matched_valid++;
      note_latency(segment_sync_pair[0]);
    end
    synced = 1;
    line++;
    if (line == segment_first[current_segment] + segment_lines[current_segment]) end_segment("complete");
  endtask

  task automatic check_trigger();
    logic [15:0] value;
    logic [15:0] expected;
    int last;
    real due;
    value = trig_out;
    if ($isunknown(value)) begin
      fail($sformatf("trig_out is %b", value));
      return;
    end
    if (!value[15] && value != 16'h0) fail($sformatf("trig_out 0x%04h: VALID is 0 but the primitive is not 0", value));
    if (!rst_n && value != 16'h0) fail($sformatf("trig_out 0x%04h during rst_n", value));
    if (value[15] && value[14]) trigger_time.push_back($realtime);

    if (synced) begin
      expected = expect_file[line][15:0];
      last = segment_first[current_segment] + segment_lines[current_segment];
      if (value[15] && restart_pending && core_edge_time > quiet_from) begin
        fail($sformatf("segment %0d pair %0d: trig_out 0x%04h is VALID during the search after %s", current_segment,
                       line - segment_first[current_segment], value, restart_name));
        end_segment("cut");
      end else if (value == expected) begin
        if (current_segment == 0 && value[15]) matched_valid++;
        line++;
        if (line == last) end_segment("complete");
      end else if (value == 16'h0 && may_cut(current_segment) && last - line <= TAIL_LIMIT) begin
        end_segment("cut");
      end else begin
        fail($sformatf("segment %0d pair %0d: expected trig_out 0x%04h, got 0x%04h", current_segment,
                       line - segment_first[current_segment], expected, value));
        line++;
        if (line == last) end_segment("complete");
      end
    end else if (value[15]) begin
      while (next_segment < segment_count && segment_valid[next_segment] < 0) next_segment++;
      due = (next_segment < segment_count) ? expected_start(next_segment) : -1.0;
      if (next_segment < segment_count && (next_segment == 0 || due < 0.0 || (core_edge_time > due - 2.5 * period
                                                                            && core_edge_time < due + 2.5 * period))) begin
        start_segment(value);
      end else if (restart_pending && core_edge_time > quiet_from) begin
        fail($sformatf("trig_out 0x%04h is VALID during the search after %s", value, restart_name));
      end else if (core_edge_time < unlisted_until()) begin
        unlisted_valid++;
      end else if (next_segment >= segment_count) begin
        fail($sformatf("trig_out 0x%04h is VALID after the last expected segment", value));
      end else begin
        fail($sformatf("trig_out 0x%04h is VALID %0.1f cycles before segment %0d is due", value,
                       (due - core_edge_time) / period, next_segment));
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checks_on) check_trigger();
  end

  // start-up and resets

  task automatic power_up();
    logic [31:0] data;
    int polls;
    bit saw_busy;
    repeat (4) @(posedge hclk);
    #(1.0);
    hresetn = 1;

    // transfer in the first cycle after hresetn
    queue_clear();
    queue_read_any(ID);
    queue_read(CONTROL, 32'h0);
    ahb_issue_now();
    data = transfer_rdata[0];
    hypotheses = int'(data[3:0]);
    if (data[31:16] != 16'h4D54 || data[15:8] != 8'h01 || data[7:4] != 4'h0 || hypotheses < 2 || hypotheses > 6) begin
      fail($sformatf("ID in the first cycle after hresetn: expected 0x4D5401 with N_HYP 2 to 6, got 0x%08h", data));
      if (hypotheses < 2 || hypotheses > 6) hypotheses = 4;
    end
    model_reset();
    model_apply();

    // commands while the core is in reset
    repeat (4) @(posedge hclk);
    queue_clear();
    queue_read(STATUS, 32'h2);
    queue_write_error(CONTROL, APPLY | STATUS_HOLD, 3'd2);
    queue_read(CONTROL, 32'h0);
    if (case_name == "apply") begin
      queue_write_error(CONTROL, CLEAR_STATUS | STATUS_HOLD, 3'd2);
      queue_write_error(CONTROL, REALIGN | STATUS_HOLD, 3'd2);
      queue_read(CONTROL, 32'h0);
      queue_write_error(CONTROL, APPLY, 3'd2);
      queue_read(STATUS, 32'h2);
    end
    queue_read(LANE_STATUS, 32'h0);
    queue_read(TRIGGER_COUNT, 32'h0);
    ahb_issue();

    // release the core, then read STATUS in the first hclk cycle after
    @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_n = 1;
    queue_clear();
    queue_read(STATUS, 32'h2);
    ahb_issue();
    wait_idle("core leaving reset at power-up", polls, saw_busy);

    #(SNAPSHOT_WAIT);
    queue_clear();
    queue_read(LANE_STATUS, 32'h0);
    queue_read(TRIGGER_COUNT, 32'h0);
    ahb_issue();
  endtask

  task automatic core_reset_pulse(input int word, input bit in_test_mode);
    real release_time;
    int polls;
    bit saw_busy;
    int fall;
    string trace;
    logic [31:0] status;
    logic [15:0] previous;

    // While test_mode is 1 the clock muxes hand clk_core to the lane and AHB domains, so we raise it
    // only while clk_core and hclk are both low. No domain then sees a spurious edge.
    if (in_test_mode) begin
      do begin
        @(negedge clk_core);
      end while (hclk || hclk_next_rise - $realtime < 3.0);
      previous = trig_out;
      if (!previous[15]) fail("rst_n in test mode: trig_out carries no VALID primitive that the reset could clear");
      test_mode = 1;
      #(0.5);
      rst_n = 0;
      #(0.5);
      if (trig_out !== 16'h0) begin
        fail($sformatf("trig_out 0x%04h after rst_n fell with test_mode 1: the bypassed reset synchronizer did not act",
                       trig_out));
      end
      #(0.5);
      test_mode = 0;
    end

    rst_n = 0;
    restart_pending = 1;
    quiet_from = $realtime;
    restart_name = $sformatf("rst_n at word %0d", word);
    clear_begin = $realtime;
    clear_pending = 0;
    repeat (3) @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_n = 1;
    release_time = $realtime;
    clear_end = release_time + 3.0 * period;

    // STATUS back to back from the first hclk cycle after the release
    queue_clear();
    for (int i = 0; i < RELEASE_READS; i++) queue_read_any(STATUS);
    ahb_issue();
    if (!transfer_rdata[0][1]) fail("STATUS.CORE_RESET is 0 in the first hclk cycle after rst_n rose");

    // The reissue of the applied copy must show as BUSY once CORE_RESET has fallen.
    fall = -1;
    saw_busy = 0;
    trace = "";
    for (int i = 0; i < RELEASE_READS; i++) begin
      status = transfer_rdata[i];
      trace = {trace, $sformatf("%0h", status[1:0])};
      if (status[31:2] != 0) fail($sformatf("STATUS 0x%08h has unused bits set", status));
      if (fall < 0 && !status[1]) fall = i;
      if (fall >= 0 && status[1]) fail($sformatf("rst_n at word %0d: STATUS.CORE_RESET set again in read %0d", word, i));
      if (fall >= 0 && status[0]) saw_busy = 1;
    end
    $display("NOTE %s STATUS after rst_n at word %0d, one read per hclk cycle: %s", case_name, word, trace);
    if (fall < 0) begin
      fail($sformatf("rst_n at word %0d: STATUS.CORE_RESET still 1 %0.0f ns after rst_n rose", word,
                     $realtime - release_time));
    end else if (!saw_busy) begin
      fail($sformatf("rst_n at word %0d: STATUS.BUSY never seen after STATUS.CORE_RESET fell, so no reissued apply",
                     word));
    end else if (status[1:0] != 2'b00) begin
      fail($sformatf("rst_n at word %0d: STATUS still 0x%08h %0.0f ns after rst_n rose", word, status,
                     $realtime - release_time));
    end
    wait_idle($sformatf("rst_n at word %0d", word), polls, saw_busy);
    check_configuration();
  endtask

  // While the registers still equal the applied copy, an APPLY is left in flight across the pulse. Either
  // outcome the specification allows then leaves the core's configuration unchanged. reset_core sends no
  // command here, so only the applies before the pulse can bring the reissue after its last rst_n.
  task automatic ahb_reset_pulse(input int word);
    int polls;
    bit saw_busy;
    if (register_value == applied_value && case_name != "reset_core") begin
      wait_idle($sformatf("APPLY before hresetn at word %0d", word), polls, saw_busy);
      ahb_write(CONTROL, APPLY | STATUS_HOLD);
    end else begin
      ahb_write(CONTROL, STATUS_HOLD);
    end
    ahb_align();
    hresetn = 0;
    repeat (3) @(posedge hclk);
    #(1.0);
    hresetn = 1;
    model_reset();

    // transfer in the first cycle after hresetn
    queue_clear();
    queue_read(ID, id_value());
    queue_read(CONTROL, 32'h0);
    queue_write(CONTROL, STATUS_HOLD);
    queue_read(CONTROL, STATUS_HOLD);
    queue_write(CONTROL, 32'h0);
    queue_read(CONTROL, 32'h0);
    ahb_issue_now();
    check_configuration();
  endtask

  // register checks of the apply run

  task automatic check_registers();
    logic [11:0] unused [12];
    logic [11:0] read_only [14];
    logic [31:0] patterns [3];
    logic [31:0] status;
    int polls;
    bit saw_busy;
    int busy_reads;
    logic [11:0] status_address [11];
    logic [31:0] status_value [11];
    unused = '{12'h00C, 12'h038, 12'h03C, 12'h048, 12'h04C, 12'h07C, 12'h0A8, 12'h0AC, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
    read_only = '{ID, STATUS, LANE_STATUS, TRIGGER_COUNT, 12'h080, 12'h084, 12'h088, 12'h08C, 12'h090, 12'h094,
                  12'h098, 12'h09C, 12'h0A0, 12'h0A4};
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5A5A_5A5A};

    // reset values
    queue_clear();
    queue_read(ID, id_value());
    queue_read(CONTROL, 32'h0);
    queue_read(STATUS, 32'h0);
    for (int address = 'h10; address <= 'h34; address += 4) queue_read(12'(address), default_value(12'(address)));
    queue_read(LANE_STATUS, 32'h0);
    queue_read(TRIGGER_COUNT, 32'h0);
    ahb_issue();
    queue_clear();
    for (int address = MASK0_0; address <= MASK3_1; address += 4) queue_read(12'(address), 32'h0);
    ahb_issue();

    // configuration registers, each write read back in the next transfer
    for (int address = 'h10; address <= 'h34; address += 4) begin
      queue_clear();
      foreach (patterns[i]) begin
        queue_write(12'(address), patterns[i]);
        queue_read(12'(address), patterns[i] & writable_bits(12'(address)));
      end
      queue_write(12'(address), default_value(12'(address)));
      queue_read(12'(address), default_value(12'(address)));
      ahb_issue();
    end

    // read-only and unused addresses
    queue_clear();
    foreach (read_only[i]) begin
      queue_write(read_only[i], 32'hFFFF_FFFF);
      queue_read(read_only[i], read_only[i] == ID ? id_value() : 32'h0);
    end
    ahb_issue();
    queue_clear();
    foreach (unused[i]) begin
      queue_write(unused[i], 32'hFFFF_FFFF);
      queue_read(unused[i], 32'h0);
    end
    ahb_issue();
    check_configuration();

    // sub-word reads return the whole word, haddr[1:0] is ignored
    queue_clear();
    queue_transfer(1, 2'b10, 12'h001, 0, 3'd0, 32'h0, 0, 1, id_value());
    queue_transfer(1, 2'b10, 12'h002, 0, 3'd1, 32'h0, 0, 1, id_value());
    queue_transfer(1, 2'b10, 12'h003, 0, 3'd0, 32'h0, 0, 1, id_value());
    queue_transfer(1, 2'b10, 12'h016, 0, 3'd1, 32'h0, 0, 1, default_value(PATCH_THRESHOLD));
    ahb_issue();

    // transfers that must not be taken: hsel low, IDLE, BUSY
    queue_clear();
    queue_transfer(0, 2'b10, PIXEL_THRESHOLD, 1, 3'd2, 32'h111, 0, 0, 32'h0);
    queue_transfer(1, 2'b00, PIXEL_THRESHOLD, 1, 3'd2, 32'h222, 0, 0, 32'h0);
    queue_transfer(1, 2'b01, PIXEL_THRESHOLD, 1, 3'd2, 32'h333, 0, 0, 32'h0);
    queue_transfer(0, 2'b10, CONTROL, 1, 3'd2, APPLY, 0, 0, 32'h0);
    queue_read(PIXEL_THRESHOLD, default_value(PIXEL_THRESHOLD));
    queue_read(STATUS, 32'h0);
    ahb_issue();

    // an address phase held by hready low from another slave is taken only when hready rises
    ahb_align();
    hready_hold = 1;
    hsel = 1;
    htrans = 2'b10;
    haddr = PIXEL_THRESHOLD;
    hwrite = 1;
    hsize = 3'd2;
    hwdata = 32'h2AA;
    repeat (2) begin
      @(posedge hclk);
      #(1.0);
    end
    hready_hold = 0;
    queue_clear();
    queue_write(PIXEL_THRESHOLD, 32'h155);
    queue_read(PIXEL_THRESHOLD, 32'h155);
    queue_write(PIXEL_THRESHOLD, default_value(PIXEL_THRESHOLD));
    ahb_issue_now();

    // ERROR responses: writes that are not 32 bits
    queue_clear();
    queue_write_error(PIXEL_THRESHOLD, 32'h55, 3'd0);
    queue_read(PIXEL_THRESHOLD, default_value(PIXEL_THRESHOLD));
    queue_write_error(12'h038, 32'h55, 3'd1);
    queue_write_error(CONTROL, APPLY | STATUS_HOLD, 3'd1);
    queue_read(CONTROL, 32'h0);
    queue_read(STATUS, 32'h0);
    queue_write_error(TRAINING, 32'h3C, 3'd0);
    queue_write_error(TRAINING, 32'h3C, 3'd1);
    queue_read(TRAINING, default_value(TRAINING));
    ahb_issue();

    // CONTROL bits
    queue_clear();
    queue_write(CONTROL, STATUS_HOLD);
    queue_read(CONTROL, STATUS_HOLD);
    queue_write(CONTROL, 32'hFFFF_FEF8);
    queue_read(CONTROL, 32'h0);
    queue_read(STATUS, 32'h0);
    ahb_issue();

    // commands while BUSY get ERROR, configuration writes do not
    queue_clear();
    queue_write(CONTROL, APPLY);
    queue_write_error(CONTROL, CLEAR_STATUS, 3'd2);
    queue_write_error(CONTROL, REALIGN, 3'd2);
    queue_write_error(CONTROL, APPLY | STATUS_HOLD, 3'd2);
    queue_read(STATUS, 32'h1);
    queue_read(CONTROL, 32'h0);
    queue_write(PIXEL_THRESHOLD, 32'h0AB);
    queue_read(PIXEL_THRESHOLD, 32'h0AB);
    model_apply();
    ahb_issue();
    busy_reads = 0;
    forever begin
      ahb_read(STATUS, status);
      if (status != 32'h1) break;
      busy_reads++;
      if (busy_reads > 32) break;
    end
    if (status != 32'h0) fail($sformatf("STATUS after APPLY: expected 0 within 64 hclk cycles, got 0x%08h", status));
    $display("NOTE %s STATUS.BUSY read as 1 in %0d polls after APPLY", case_name, busy_reads + 1);
    ahb_write(PIXEL_THRESHOLD, default_value(PIXEL_THRESHOLD));

    // STATUS_HOLD freezes the snapshot, mismatch masks and CLEAR_STATUS
    ahb_write(CONTROL, STATUS_HOLD);
    #(SNAPSHOT_WAIT);
    for (int lane = 0; lane < 4; lane++) begin
      inject_first[lane] = '0;
      inject_second[lane] = '0;
    end
    inject_first[0][0] = 1;
    inject_first[0][45] = 1;
    inject_first[0][111] = 1;
    inject_second[0][7] = 1;
    inject_second[0][64] = 1;
    inject_second[0][100] = 1;
    inject_first[1][1] = 1;
    inject_first[1][63] = 1;
    inject_second[1][32] = 1;
    inject_first[2][2] = 1;
    inject_second[2][40] = 1;
    inject_second[2][41] = 1;
    inject_first[3][3] = 1;
    inject_first[3][31] = 1;
    inject_second[3][62] = 1;
    inject_edge = core_edge + 4;
    #(SNAPSHOT_WAIT);
    queue_clear();
    queue_read(LANE_STATUS, 32'h0);
    for (int address = MASK0_0; address <= MASK3_1; address += 4) queue_read(12'(address), 32'h0);
    ahb_issue();
    ahb_write(CONTROL, 32'h0);
    #(SNAPSHOT_WAIT);
    queue_clear();
    queue_read(LANE_STATUS, 32'h0000_03C0);
    queue_read(MASK0_0, 32'(inject_first[0] | inject_second[0]));
    queue_read(12'h084, 32'((inject_first[0] | inject_second[0]) >> 32));
    queue_read(12'h088, 32'((inject_first[0] | inject_second[0]) >> 64));
    queue_read(12'h08C, 32'((inject_first[0] | inject_second[0]) >> 96));
    for (int lane = 1; lane < 4; lane++) begin
      queue_read(12'(12'h090 + 8 * (lane - 1)), 32'(inject_first[lane] | inject_second[lane]));
      queue_read(12'(12'h094 + 8 * (lane - 1)), 32'((inject_first[lane] | inject_second[lane]) >> 32));
    end
    ahb_issue();

    // Writes to the status words are ignored. A write data phase that put a set mask on hrdata would show here.
    for (int i = 0; i < 11; i++) begin
      status_address[i] = transfer_address[i];
      status_value[i] = transfer_rdata[i];
    end
    queue_clear();
    for (int i = 0; i < 11; i++) begin
      queue_write(status_address[i], 32'hFFFF_FFFF);
      queue_read(status_address[i], status_value[i]);
    end
    ahb_issue();
    command(CLEAR_STATUS, "CLEAR_STATUS in the register checks");
    wait_idle("CLEAR_STATUS in the register checks", polls, saw_busy);
    #(SNAPSHOT_WAIT);
    queue_clear();
    queue_read(LANE_STATUS, 32'h0);
    for (int address = MASK0_0; address <= MASK3_1; address += 4) queue_read(12'(address), 32'h0);
    ahb_issue();
  endtask

  // back-to-back transfers of the apply run

  // The master runs each queue with no idle cycle, so every read's address phase is the data phase of
  // the write before it. Write data are inverted against the target's old value, or against the other
  // register where that is read behind the write, to make any bit taken from the wrong word show.
  task automatic check_back_to_back();
    logic [11:0] writable [$];
    logic [11:0] target;
    logic [11:0] other;
    logic [31:0] first;
    logic [31:0] second;
    int polls;
    bit saw_busy;

    for (int address = 'h10; address <= 'h34; address += 4) begin
      if (writable_bits(12'(address)) != 32'h0) writable.push_back(12'(address));
    end
    writable.push_back(CONTROL);

    // same register, then the next one, in the slot after a write
    foreach (writable[i]) begin
      target = writable[i];
      other = writable[(i + 1) % writable.size()];
      first = ~model_value(target);
      second = ~model_value(other);

      // Command bits are cleared for CONTROL, because each would start a transfer to the core.
      if (target == CONTROL) begin
        first &= ~32'h7;
        second &= ~32'h7;
      end

      queue_clear();
      queue_write(target, first);
      queue_read(target, written_value(target, first));
      queue_write(target, second);
      queue_read(other, model_value(other));
      queue_read(target, written_value(target, second));
      ahb_issue();
    end

    // other kinds of read after a write
    queue_clear();
    queue_write(PIXEL_THRESHOLD, 32'h0000_0123);
    queue_read(ID, id_value());
    queue_write(TRAINING, 32'h0000_003C);
    queue_read(STATUS, 32'h0);
    queue_write(CONTROL, STATUS_HOLD);
    queue_read(PIXEL_THRESHOLD, 32'h0000_0123);
    queue_write(GRADIENT0, 32'h0000_0081);
    queue_read(CONTROL, STATUS_HOLD);
    queue_write(PATCH_THRESHOLD, 32'h0000_1234);
    queue_read(LANE_STATUS, 32'h0);
    queue_write(BASELINE, 32'h0000_3305);
    queue_read(12'h038, 32'h0);
    queue_write(BASELINE, 32'h0000_4402);
    queue_write(CONTROL, 32'h0);
    queue_read(BASELINE, 32'h0000_4402);
    queue_read(CONTROL, 32'h0);
    queue_read(TRAINING, 32'h0000_003C);
    queue_read(GRADIENT0, 32'h0000_0081);
    queue_read(PATCH_THRESHOLD, 32'h0000_1234);
    ahb_issue();

    // defaults again
    queue_clear();
    foreach (writable[i]) queue_write(writable[i], (writable[i] == CONTROL) ? 32'h0 : default_value(writable[i]));
    ahb_issue();
    check_configuration();

    // STATUS in the slot after an APPLY
    wait_idle("APPLY before the STATUS read", polls, saw_busy);
    queue_clear();
    queue_write(CONTROL, APPLY);
    queue_read_any(STATUS);
    model_apply();
    ahb_issue();
    wait_idle("APPLY with a STATUS read behind it", polls, saw_busy);

    queue_clear();
    queue_write(CONTROL, APPLY | STATUS_HOLD);
    queue_read_any(STATUS);
    queue_read(CONTROL, STATUS_HOLD);
    ahb_issue();
    wait_idle("APPLY with STATUS_HOLD and a STATUS read behind it", polls, saw_busy);
    ahb_write(CONTROL, 32'h0);
  endtask

  // case set-up

  task automatic write_case_registers();
    logic [11:0] address;
    logic [31:0] other;
    int polls;
    bit saw_busy;
    for (int i = 0; i < write_count; i++) begin
      address = regs_file[i][43:32];
      if (address == 12'h0) continue;
      ahb_write(address, regs_file[i][31:0]);
    end
    check_configuration();

    // In the apply run, configuration written right behind APPLY must not reach the core.
    queue_clear();
    queue_write(CONTROL, APPLY);
    if (case_name == "apply") begin
      other = (register_value[PATCH_THRESHOLD[7:2]] == 32'h7FFF) ? 32'h0 : 32'h7FFF;
      queue_write(PATCH_THRESHOLD, other);
      queue_write(GRADIENT0, ~register_value[GRADIENT0[7:2]] & 32'hFF);
      queue_write(BASELINE, ~register_value[BASELINE[7:2]] & 32'hFF07);
      queue_read(STATUS, 32'h1);
    end
    model_apply();
    ahb_issue();
    wait_idle("APPLY of the case's registers", polls, saw_busy);
    if (case_name == "apply") begin
      queue_clear();
      queue_write(PATCH_THRESHOLD, applied_value[PATCH_THRESHOLD[7:2]]);
      queue_write(GRADIENT0, applied_value[GRADIENT0[7:2]]);
      queue_write(BASELINE, applied_value[BASELINE[7:2]]);
      ahb_issue();
      check_configuration();
    end
    training_pattern = applied_value[TRAINING[7:2]][7:0];

    // Training words sent under the old pattern may have set mask bits while the apply ran.
    command(CLEAR_STATUS, "CLEAR_STATUS before traffic");
    wait_idle("CLEAR_STATUS before traffic", polls, saw_busy);
    #(SNAPSHOT_WAIT);
    queue_clear();
    queue_read(LANE_STATUS, 32'h0);
    queue_read(TRIGGER_COUNT, 32'h0);
    ahb_issue();
  endtask

  // events

  // Once BUSY has fallen the core has taken the REALIGN, so the search is certainly running.
  task automatic realign(input int word);
    int polls;
    bit saw_busy;
    restart_pending = 1;
    quiet_from = 1.0e30;
    restart_name = $sformatf("REALIGN at word %0d", word);
    command(REALIGN, restart_name);
    wait_idle(restart_name, polls, saw_busy);
    quiet_from = $realtime;
  endtask

  task automatic perform_event(input int kind, input int word);
    case (kind)
      EVENT_CORE_RESET: core_reset_pulse(word, 0);
      EVENT_TEST_MODE_RESET: core_reset_pulse(word, 1);
      EVENT_AHB_RESET: ahb_reset_pulse(word);
      EVENT_REALIGN: realign(word);
      EVENT_CLEAR_STATUS: command(CLEAR_STATUS, $sformatf("CLEAR_STATUS at word %0d", word));
      EVENT_APPLY: command(APPLY, $sformatf("APPLY at word %0d", word));
      default: fail($sformatf("event kind %0d at word %0d is unknown", kind, word));
    endcase
  endtask

  task automatic run_events();
    int kind;
    int word;
    for (int i = 0; i < event_count; i++) begin
      kind = int'(events_file[i][31:28]);
      word = int'(events_file[i][27:0]);
      wait (core_edge >= traffic_start + word - 1);
      if (core_edge == traffic_start + word - 1) #(DRIVE_DELAY);
      step = $sformatf("event %0h at word %0d", kind, word);
      $display("NOTE %s event %0h at word %0d, core cycle %0d", case_name, kind, word, core_edge);
      perform_event(kind, word);
    end
  endtask

  // end of run

  function automatic int triggers_after(input real moment);
    int count;
    count = 0;
    foreach (trigger_time[i]) if (trigger_time[i] > moment) count++;
    return (count > 65535) ? 65535 : count;
  endfunction

  function automatic string flag_text(input bit set);
    if (set) return "a bit set";
    return "0000";
  endfunction

  task automatic check_status();
    logic [31:0] lane_status;
    logic [31:0] trigger_count;
    logic [31:0] masks [10];
    logic [111:0] expected_mask [4];
    logic [111:0] word;
    logic [3:0] overflow;
    logic [3:0] mismatch;
    bit exact_masks;
    int polls;
    bit saw_busy;
    int align_min;
    int align_max;
    int trigger_min;
    int trigger_max;
    real early;
    real late;
    real margin;

    wait_idle("end of run", polls, saw_busy);
    #(SNAPSHOT_WAIT);
    queue_clear();
    queue_read_any(LANE_STATUS);
    queue_read_any(TRIGGER_COUNT);
    for (int address = MASK0_0; address <= MASK3_1; address += 4) queue_read_any(12'(address));
    ahb_issue();
    lane_status = transfer_rdata[0];
    trigger_count = transfer_rdata[1];
    for (int i = 0; i < 10; i++) masks[i] = transfer_rdata[2 + i];
    overflow = lane_status[4:1];
    mismatch = lane_status[9:6];

    if (lane_status[31:24] != 0 || lane_status[15:10] != 0) begin
      fail($sformatf("LANE_STATUS 0x%08h has unused bits set", lane_status));
    end
    if (overflow != case_flags[7:4]) begin
      fail($sformatf("LANE_STATUS.OVERFLOW: expected %04b, got %04b", case_flags[7:4], overflow));
    end
    if (lane_status[5] != case_flags[1]) begin
      fail($sformatf("LANE_STATUS.FRAME_ERROR: expected %0d, got %0d", case_flags[1], lane_status[5]));
    end
    if ((mismatch != 0) != case_flags[2]) begin
      fail($sformatf("LANE_STATUS.TRAINING_MISMATCH: expected %s, got %04b", flag_text(case_flags[2]), mismatch));
    end
    if (mismatch != {masks[8] != 0 || masks[9] != 0, masks[6] != 0 || masks[7] != 0, masks[4] != 0 || masks[5] != 0,
                     masks[0] != 0 || masks[1] != 0 || masks[2] != 0 || masks[3] != 0}) begin
      fail($sformatf("LANE_STATUS.TRAINING_MISMATCH %04b does not match the masks that are not 0", mismatch));
    end
    if (masks[3][31:16] != 0) fail($sformatf("MASK0_3 0x%08h has bits above 15", masks[3]));

    // exact masks where no reset, clear or apply comes between the source words and the end
    exact_masks = !masks_cleared;
    if (exact_masks) begin
      for (int lane = 0; lane < 4; lane++) expected_mask[lane] = '0;
      for (int w = 0; w < word_count; w++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (!lanes_file[w][304 + lane]) begin
            word = (lane == 0) ? lanes_file[w][111:0] : {48'h0, lanes_file[w][112 + 64 * (lane - 1) +: 64]};
            expected_mask[lane] = expected_mask[lane] | (word ^ training_word(lane));
          end
        end
      end
      if ({masks[3], masks[2], masks[1], masks[0]} != {16'h0, expected_mask[0]}) begin
        fail($sformatf("lane 0 mismatch mask: expected 0x%028h, got 0x%04h%08h%08h%08h", expected_mask[0],
                       masks[3][15:0], masks[2], masks[1], masks[0]));
      end
      for (int lane = 1; lane < 4; lane++) begin
        if ({masks[3 + 2 * lane], masks[2 + 2 * lane]} != expected_mask[lane][63:0]) begin
          fail($sformatf("lane %0d mismatch mask: expected 0x%016h, got 0x%08h%08h", lane, expected_mask[lane][63:0],
                         masks[3 + 2 * lane], masks[2 + 2 * lane]));
        end
      end
    end

    // ALIGNED
    if (segment_count == 0 && lane_status[0]) fail("LANE_STATUS.ALIGNED is 1, but no alignment was expected");
    if (segment_count > 0 && case_flags[1:0] == 0 && !segment_cut[segment_count - 1] && !lane_status[0]) begin
      fail("LANE_STATUS.ALIGNED is 0 after the last segment");
    end

    // counts since the last clear, with the moments of the clear and of each alignment as windows
    margin = 2.0 * period;
    align_min = 0;
    align_max = 0;
    for (int s = 0; s < segment_count; s++) begin
      if (!segment_seen[s]) begin
        align_max++;
        continue;
      end
      late = segment_sync_time[s] - segment_sync_pair[s] * period;
      early = late - TAIL_LIMIT * period;
      if (early > clear_end + margin) align_min++;
      if (late > clear_begin - margin) align_max++;
    end
    if (align_min > 255) align_min = 255;
    if (align_max > 255) align_max = 255;
    if (lane_status[23:16] < align_min || lane_status[23:16] > align_max) begin
      if (align_min == align_max) begin
        fail($sformatf("LANE_STATUS.ALIGN_COUNT: expected %0d, got %0d", align_min, lane_status[23:16]));
      end else begin
        fail($sformatf("LANE_STATUS.ALIGN_COUNT: expected %0d to %0d, got %0d", align_min, align_max,
                       lane_status[23:16]));
      end
    end

    trigger_min = triggers_after(clear_end + margin);
    trigger_max = triggers_after(clear_begin - margin);
    if (trigger_count[31:16] != 0 || trigger_count < trigger_min || trigger_count > trigger_max) begin
      if (trigger_min == trigger_max) begin
        fail($sformatf("TRIGGER_COUNT: expected %0d as in the model's lines, got %0d", trigger_min, trigger_count));
      end else begin
        fail($sformatf("TRIGGER_COUNT: expected %0d to %0d as in the model's lines, got %0d", trigger_min,
                       trigger_max, trigger_count));
      end
    end
    $display("NOTE %s LANE_STATUS 0x%08h TRIGGER_COUNT %0d", case_name, lane_status, trigger_count);
    if (unlisted_valid > 0) begin
      $display("NOTE %s %0d VALID primitives of pairs after a segment's last line, before its restart", case_name,
               unlisted_valid);
    end
  endtask

  // Stopping one lane's rx_clk moves its read distance out of D-1..D+1. That lane alone must flag
  // OVERFLOW and the alignment must drop.
  task automatic stop_lane_clock(input int lane);
    logic [31:0] lane_status;
    longint stop_edge;
    int polls;
    bit saw_busy;
    step = $sformatf("rx_clk%0d stopped", lane);
    command(CLEAR_STATUS, "CLEAR_STATUS before the clock stop");
    wait_idle("CLEAR_STATUS before the clock stop", polls, saw_busy);
    #(SNAPSHOT_WAIT);
    ahb_read(LANE_STATUS, lane_status);
    if (lane_status != 32'h1) begin
      fail($sformatf("LANE_STATUS before the clock stop: expected 0x00000001, got 0x%08h", lane_status));
    end

    lane_stop_from[lane] = lane_edge[lane] + 2;
    stop_edge = core_edge;
    $display("NOTE %s rx_clk%0d stops for %0d cycles at core cycle %0d", case_name, lane, STOPPED_EDGES, core_edge);
    wait (core_edge >= stop_edge + STOPPED_EDGES + 32);
    #(SNAPSHOT_WAIT);
    ahb_read(LANE_STATUS, lane_status);
    if (lane_status != 32'h1 << (lane + 1)) begin
      fail($sformatf("LANE_STATUS after rx_clk%0d stopped: expected OVERFLOW of that lane alone (0x%08h), got 0x%08h",
                     lane, 32'h1 << (lane + 1), lane_status));
    end
  endtask

  // Lane 3 runs three words ahead of the others, with a marker every SWEEP_FRAME words. The markers ride on
  // training words, so no pair is VALID and trig_out stays 0. Each rst_n falls one word later in the marker
  // period than the one before, so in one of them lane 3 already holds a marker among its newest words when
  // the search may first start, and the other lanes do not. The search must wait until every lane has
  // passed that marker, and after every pulse the block must align once with no OVERFLOW.
  task automatic alignment_sweep();
    logic [31:0] lane_status;
    longint target;
    step = "alignment sweep";
    sweep_skew = '{3, 3, 3, 0};
    sweep_start = lane_edge[0] + 8;
    $display("NOTE %s alignment sweep from rx edge %0d, %0d rst_n pulses", case_name, sweep_start, SWEEP_FRAME);

    for (int offset = 0; offset < SWEEP_FRAME; offset++) begin
      target = sweep_start + offset;
      while (target < core_edge + 2 * SWEEP_FRAME) target += SWEEP_FRAME;
      wait (core_edge >= target);
      #(DRIVE_DELAY);
      core_reset_pulse(int'(target - sweep_start), 0);
      #(SNAPSHOT_WAIT);
      ahb_read(LANE_STATUS, lane_status);
      if (lane_status != 32'h0001_0001) begin
        fail($sformatf("LANE_STATUS after rst_n at offset %0d of the marker period: expected 0x00010001, got 0x%08h",
                       offset, lane_status));
      end
    end
  endtask

  // TRIGGER_COUNT rises every core cycle in the status_hold case, so no two snapshots read alike. Each trial
  // sets STATUS_HOLD, reads TRIGGER_COUNT back to back, clears the hold and reads on.
  task automatic status_hold_sweep();
    logic [31:0] value [MAX_QUEUE];
    logic [31:0] held;
    logic [31:0] opening_count;
    logic [31:0] closing_count;
    longint start_edge;
    longint hold_edge;
    longint clear_edge;
    int release_first;
    int kept;
    int worst;
    longint worst_edge;
    int worst_hold;
    int trials;
    int unseen;
    int kept_count [HOLD_RELEASE_READS];
    string histogram;
    step = "STATUS_HOLD trials";
    wait (segment_seen[0]);
    #(SNAPSHOT_WAIT);
    ahb_read(TRIGGER_COUNT, opening_count);
    if (opening_count == 32'h0) fail("TRIGGER_COUNT is 0 before the trials, so no two snapshots could differ");
    $display("NOTE %s %0d STATUS_HOLD trials from core cycle %0d, TRIGGER_COUNT %0d", case_name,
             (HOLD_READS_LONGEST + 1) * HOLD_OFFSETS, core_edge, opening_count);

    trials = 0;
    worst = -1;
    worst_edge = 0;
    worst_hold = 0;
    unseen = 0;
    foreach (kept_count[i]) kept_count[i] = 0;
    held = opening_count;
    for (int hold_reads = 0; hold_reads <= HOLD_READS_LONGEST; hold_reads++) begin
      for (int offset = 0; offset < HOLD_OFFSETS; offset++) begin
        repeat (offset) @(posedge hclk);
        queue_clear();
        queue_write(CONTROL, STATUS_HOLD);
        for (int i = 0; i < hold_reads; i++) queue_read_any(TRIGGER_COUNT);
        queue_write(CONTROL, 32'h0);
        for (int i = 0; i < HOLD_RELEASE_READS; i++) queue_read_any(TRIGGER_COUNT);
        ahb_align();
        start_edge = hclk_edge;
        ahb_issue_now();
        for (int i = 0; i < queue_length; i++) value[i] = transfer_rdata[i];
        trials++;

        // Transfer i has its address phase end at hclk edge start_edge + 1 + i.
        hold_edge = start_edge + 2;
        clear_edge = start_edge + hold_reads + 3;
        release_first = hold_reads + 2;

        // The first read under the hold may come from the snapshot before the held one.
        if (hold_reads >= 2) begin
          held = value[2];
          if (value[1] > held) begin
            fail($sformatf("STATUS_HOLD set at hclk edge %0d: TRIGGER_COUNT read at edge %0d is %0d, newer than %0d",
                           hold_edge, hold_edge, value[1], held));
          end
          for (int i = 3; i <= hold_reads; i++) begin
            if (value[i] != held) begin
              fail({$sformatf("STATUS_HOLD set at hclk edge %0d (offset %0d, %0d reads under it): ", hold_edge,
                              offset, hold_reads),
                    $sformatf("TRIGGER_COUNT read at edge %0d is %0d, at edge %0d it was %0d", hold_edge + i - 1,
                              value[i], hold_edge + 1, held)});
              break;
            end
          end
        end else begin
          held = value[release_first];
        end

        // reads after the clear that still return the held snapshot
        kept = -1;
        for (int i = release_first; i < queue_length && value[i] == held; i++) kept = i - release_first;
        if (kept == HOLD_RELEASE_READS - 1) unseen++;
        if (kept >= 0) kept_count[kept]++;
        if (kept > worst) begin
          worst = kept;
          worst_edge = clear_edge;
          worst_hold = hold_reads;
        end
      end
    end

    // The trials prove nothing unless TRIGGER_COUNT kept rising through them.
    #(SNAPSHOT_WAIT);
    ahb_read(TRIGGER_COUNT, closing_count);
    if (closing_count <= held) begin
      fail($sformatf("TRIGGER_COUNT %0d after the trials is not above the last held %0d", closing_count, held));
    end
    if (core_edge >= traffic_start + word_count) fail("the STATUS_HOLD trials outlasted the traffic");

    // The last read of the held snapshot after the clear is reported, not checked.
    histogram = "";
    foreach (kept_count[i]) begin
      if (kept_count[i] == 0) continue;
      histogram = {histogram, (histogram == "") ? "" : ", ", $sformatf("C+%0d %0d", i, kept_count[i])};
    end
    $display("NOTE %s held TRIGGER_COUNT read up to edge C+%0d after the clear at edge C, the worst of %0d trials",
             case_name, worst, trials);
    $display("NOTE %s worst trial: clear at hclk edge %0d after %0d reads under the hold", case_name, worst_edge,
             worst_hold);
    $display("NOTE %s trials by last held read: %s", case_name, histogram);
    if (unseen > 0) begin
      $display("NOTE %s %0d trials saw no new snapshot within %0d reads after the clear", case_name, unseen,
               HOLD_RELEASE_READS);
    end
  endtask

  task automatic check_segments();
    if (synced) begin
      fail($sformatf("segment %0d stopped at pair %0d of %0d", current_segment, line - segment_first[current_segment],
                     segment_lines[current_segment]));
    end
    for (int s = 0; s < segment_count; s++) begin
      if (segment_valid[s] >= 0 && !segment_seen[s]) begin
        fail($sformatf("segment %0d never started: no VALID primitive for its pair %0d", s,
                       segment_valid[s] - segment_first[s]));
      end
    end
  endtask

  task automatic report_figures();
    int window;
    real throughput;
    if (segment_count == 0 || segment_valid[0] < 0) begin
      fail("the workload has no VALID line to measure");
      return;
    end
    window = segment_last_valid[0] - segment_valid[0] + 1;
    throughput = 100.0 * matched_valid / window;
    $display("FIGURE throughput_pct %0.2f", throughput);
    if (latency_cycles < 0.0) begin
      fail("no latency measured: segment 0 never started");
    end else begin
      $display("FIGURE latency_cycles %0d", int'(latency_cycles));
    end
  endtask

  // case sequence

  // Everything that a case sets or accumulates starts again here, so that a case behind another in the
  // same run sees the bench as the first one does.
  task automatic clear_case();
    step = "start";
    lane2_jitter = 0;
    checks_on = 0;
    ahb_checks_on = 0;
    failures = 0;
    finished = 0;
    watchdog_limit = $realtime + 5.0e6;

    traffic_on = 0;
    traffic_start = 0;
    training_pattern = 8'hA5;
    inject_edge = -1;
    sweep_start = -1;
    for (int lane = 0; lane < 4; lane++) begin
      lane_stop_from[lane] = -1;
      inject_first[lane] = '0;
      inject_second[lane] = '0;
      sweep_skew[lane] = 0;
      skew[lane] = 0;
    end
    ending_events = 0;
    masks_cleared = 0;

    for (int i = 0; i < 64; i++) begin
      register_value[i] = 32'h0;
      applied_value[i] = 32'h0;
    end
    status_hold = 0;

    synced = 0;
    current_segment = -1;
    next_segment = 0;
    line = 0;
    matched_valid = 0;
    latency_cycles = -1.0;
    latency_ns = -1.0;
    ending_count = 0;
    unlisted_valid = 0;
    restart_pending = 0;
    quiet_from = 1.0e30;
    restart_name = "";
    trigger_time.delete();
    clear_begin = 0.0;
    clear_end = 0.0;
    clear_pending = 0;
    queue_length = 0;
    in_data_phase = 0;
  endtask

  task automatic run_case(input string name);
    longint last_word_edge;
    int largest_skew;
    clear_case();
    case_name = name;
    case_folder = {cases_root, "/", name};
    load_case();
    if (failures > 0) begin
      finish_run();
      return;
    end

    // Lanes 0, 1 and 3 sit at fixed phases between two core edges. The jittered case puts lane 2 on the
    // core edge itself, so its synchronized write pointer moves by one from cycle to cycle.
    lane_phase[0] = 0.16 * period;
    lane_phase[1] = 0.41 * period;
    lane_phase[2] = lane2_jitter ? 0.0 : 0.64 * period;
    lane_phase[3] = 0.87 * period;
    largest_skew = 0;
    for (int lane = 0; lane < 4; lane++) if (skew[lane] > largest_skew) largest_skew = skew[lane];
    watchdog_limit = $realtime + 200000.0 + 3.0 * (word_count + largest_skew + DRAIN_CYCLES) * period;
    $display("NOTE %s: %0d words, skews %0d %0d %0d %0d, %0d segments, flags %0h, %0d events", case_name, word_count,
             skew[0], skew[1], skew[2], skew[3], segment_count, case_flags, event_count);

    // Clocks run with both resets released before they are asserted. Flops on gated clocks see their
    // asynchronous reset only on a falling edge, and the reset synchronizers must release once to give one.
    clocks_ready = 1;
    repeat (4) @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_n = 0;
    hresetn = 0;
    @(posedge clk_core);
    checks_on = 1;
    @(posedge hclk);
    ahb_checks_on = 1;

    step = "power-up";
    power_up();
    if (case_name == "apply") begin
      step = "register checks";
      check_registers();
      step = "back-to-back transfers";
      check_back_to_back();
    end
    step = "case registers";
    write_case_registers();

    // traffic
    step = "traffic";
    @(posedge clk_core);
    traffic_start = core_edge + 4;
    traffic_on = 1;
    $display("NOTE %s traffic from core cycle %0d", case_name, traffic_start);
    run_events();
    if (case_name == "status_hold") status_hold_sweep();
    step = "traffic";
    last_word_edge = traffic_start + word_count + largest_skew;
    wait (core_edge >= last_word_edge + DRAIN_CYCLES);
    step = "end of run";
    check_segments();
    check_status();
    for (int lane = 0; lane < 4; lane++) if (case_flags[8 + lane]) stop_lane_clock(lane);
    if (case_name == "skew3") alignment_sweep();
    if (case_name == "workload") report_figures();
    close_case();
  endtask

  // +test= names one case or several, separated by commas, which run in that order.
  initial begin : main
    int first;
    bit empty_name;
    for (int lane = 0; lane < 4; lane++) begin
      lane_word[lane] = '0;
      lane_edge[lane] = 0;
    end

    if (!$value$plusargs("test=%s", test_list)) test_list = "";
    if (!$value$plusargs("period_ns=%f", period)) period = 13.333;
    if (!$value$plusargs("cases=%s", cases_root)) cases_root = "tests/cases";
    empty_name = 0;
    first = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i < test_list.len() && test_list[i] != ",") continue;
      if (i == first) empty_name = 1;
      else case_names.push_back(test_list.substr(first, i - 1));
      first = i + 1;
    end

    if (empty_name) begin
      $display("BENCH FAIL: +test= must name one case or several separated by commas, not \"%s\"", test_list);
      $finish;
    end else begin
      for (case_index = 0; case_index < case_names.size() && !run_over; case_index++) run_case(case_names[case_index]);
      finish_run();
    end
  end

endmodule
