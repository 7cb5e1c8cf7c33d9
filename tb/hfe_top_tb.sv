// Watrous-HFE top-level testbench

`timescale 1ns/1ps

module hfe_top_tb;

  import top_model::*;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h001;
  localparam logic [11:0] ADDRESS_STATUS = 12'h002;
  localparam logic [11:0] ADDRESS_FRAME_PERIOD = 12'h003;
  localparam logic [11:0] ADDRESS_FLUX_SCALE = 12'h004;
  localparam logic [11:0] ADDRESS_FRAME_COUNT = 12'h005;
  localparam logic [11:0] ADDRESS_LOST_EVENTS = 12'h010;
  localparam logic [11:0] ADDRESS_CAL_WINDOW = 12'h400;
  localparam logic [11:0] ADDRESS_CAL_DARK = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h4846_4531;
  localparam int PERIOD_MINIMUM = 131072;
  localparam int READOUT_BOUND = 66000;
  localparam int FIRST_WORD_BOUND = 66010;
  localparam int WAITED_FIRST_WORD = 5;
  localparam int LANES = 8;
  localparam int SWEEP_CYCLES = 400;
  localparam int FLOOD_HOLD_CYCLES = 12000;
  localparam int RESET_WINDOW_START = 300;
  localparam int RESET_WINDOW_CYCLES = 20;

  // Minimum reset lengths in ns
  localparam real CORE_RESET_NS = 30.0;
  localparam real EVENT_RESET_NS = 8.0;
  localparam real REGISTER_RESET_NS = 20.0;

  // Design ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  wire [7:0] evt_clk;
  logic evt_rst_n = 1'b1;
  wire [431:0] evt_data;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire flux_valid;
  logic flux_ready = 1'b0;
  wire flux_last;
  wire [63:0] flux_data;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  hfe_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .evt_clk    (evt_clk),
    .evt_rst_n  (evt_rst_n),
    .evt_data   (evt_data),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .flux_valid (flux_valid),
    .flux_ready (flux_ready),
    .flux_last  (flux_last),
    .flux_data  (flux_data),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run selection
  string test_name = "workload";
  longint seed = 1;
  real core_period_ns = 0.88889;
  int errors = 0;
  longint core_cycle = 0;

  // Random numbers (xorshift64*), independent of the simulator's generator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned random_word();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % longint'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic real random_unit();
    return real'(random_word() >> 11) / 9007199254740992.0;
  endfunction

  // Progress and errors
  function automatic void note(string text);
    $display("[%0.1f ns, cycle %0d] %s", $realtime, core_cycle, text);
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR [%0.1f ns, cycle %0d] %s", $realtime, core_cycle, text);
    end
    if (errors == 30) begin
      $display("BENCH FAIL: too many errors, last at cycle %0d", core_cycle);
      $finish;
    end
  endfunction

  function automatic void fail(string text);
    $display("ERROR [%0.1f ns, cycle %0d] %s", $realtime, core_cycle, text);
    $display("BENCH FAIL: %s", text);
    $finish;
  endfunction

  // Clocks. In test mode the functional clocks stay low and scan_clk paces every bench process,
  // so each process waits on its functional clock or scan_clk.

  int core_high_ps = 444;
  int core_low_ps = 445;
  int register_period_ps = 10000;
  int scan_period_ps = 10000;
  int test_reset_cycles = 40;
  int test_traffic_cycles = 1000;
  int event_period_ps [LANES] = '{default: 2000};
  int event_phase_ps [LANES] = '{61, 198, 335, 472, 609, 746, 883, 1020};
  bit event_clock_enable [LANES] = '{default: 1'b1};
  bit release_probe = 1'b0;
  logic [26:0] probe_slot [LANES];

  initial begin : core_clock
    #0.2;
    wait (!test_mode);
    forever begin
      core_clk = 1'b1;
      #(real'(core_high_ps) / 1000.0);
      core_clk = 1'b0;
      #(real'(core_low_ps) / 1000.0);
    end
  end

  always @(posedge core_clk or posedge scan_clk) begin
    core_cycle <= core_cycle + 1;
  end

  initial begin : register_clock
    #3.3;
    wait (!test_mode);
    forever begin
      reg_clk = 1'b1;
      #(real'(register_period_ps / 2) / 1000.0);
      reg_clk = 1'b0;
      #(real'(register_period_ps - register_period_ps / 2) / 1000.0);
    end
  end

  initial begin : scan_clock
    #0.2;
    wait (test_mode);
    forever begin
      scan_clk = 1'b1;
      #(real'(scan_period_ps / 2) / 1000.0);
      scan_clk = 1'b0;
      #(real'(scan_period_ps - scan_period_ps / 2) / 1000.0);
    end
  end

  // Set every event clock near one period, each with its own offset and phase
  task automatic set_event_clocks(int period_ps);
    int offsets [LANES] = '{0, 2, -2, 4, -4, 6, -6, 8};
    for (int lane = 0; lane < LANES; lane++) begin
      event_period_ps[lane] = period_ps + offsets[lane] * period_ps / 1000;
    end
  endtask

  // Pixel model

  typedef enum int {
    TRAFFIC_OFF,
    TRAFFIC_FREE,
    TRAFFIC_NEUTRAL,
    TRAFFIC_CROSS,
    TRAFFIC_UNSURE,
    TRAFFIC_POISON,
    TRAFFIC_PATTERN
  } traffic_t;

  typedef enum int {
    PROFILE_EXPONENTIAL,
    PROFILE_UNIFORM,
    PROFILE_ONE_BIN,
    PROFILE_TWO_BINS
  } profile_t;

  traffic_t lane_mode [LANES];
  int lane_permille [LANES];
  int lane_bank [LANES];
  longint lane_sent [LANES];

  bit known_valid [PIXELS];
  bit unsure_valid [PIXELS];
  logic [19:0] last_time [PIXELS];
  longint unsigned counts [PIXELS][BINS];
  bit bin0_touched [PIXELS];

  profile_t profile_kind [PIXELS];
  real profile_mean [PIXELS];
  int profile_bin [PIXELS][2];
  int cross_low [PIXELS];
  int cross_high [PIXELS];

  // Fixed patterns: slot s of a lane repeats its pixel with alternating intervals, with no limit
  // while its pattern_left is -1, else for that many more events
  int pattern_pixel [LANES][2];
  int pattern_interval [LANES][2][2];
  int pattern_step [LANES][2];
  int pattern_left [LANES][2];
  bit pattern_on [LANES];

  // Pixels with a written calibration, which alone get traffic
  bit calibrated [PIXELS];
  bit heavy [PIXELS];
  int active_pixels [LANES][$];
  int active_bank_pixels [LANES][4][$];

  // Calibration and scale now in effect
  logic [4:0] calibration_first [PIXELS];
  logic [4:0] calibration_last [PIXELS];
  logic [15:0] calibration_dark [PIXELS];
  logic [15:0] flux_scale = 16'h0100;
  bit control_run = 1'b0;
  bit full_windows = 1'b0;

  // Split points of one frame end, with the updates whose side is open
  class boundary;
    int updates [PIXELS][$];
    int feasible [PIXELS][$];
  endclass

  class frame_record;
    int number;
    longint unsigned base [PIXELS][BINS];
    boundary opening;
    boundary closing;
    bit bin0_uncertain [PIXELS];
    logic [4:0] first [PIXELS];
    logic [4:0] last [PIXELS];
    logic [15:0] dark [PIXELS];
    logic [15:0] scale;
    bit dark_either [PIXELS];
    logic [15:0] dark_other [PIXELS];
    longint command_cycle;
    longint taken_cycle;
    bit late_reported;
    bit readout_done;
    bit measure_readout;
  endclass

  frame_record expected_frames [$];
  boundary open_boundary;
  boundary cross_target;
  int frames_closed = 0;
  int frames_at_reset = 0;

  // A bin 0 update of unknown count or frame, which may also land in the frame last closed while its readout runs
  function automatic void touch_bin0(int pixel);
    bin0_touched[pixel] = 1'b1;
    if (expected_frames.size() > 0 && !expected_frames[expected_frames.size() - 1].readout_done) begin
      expected_frames[expected_frames.size() - 1].bin0_uncertain[pixel] = 1'b1;
    end
  endfunction

  function automatic bit window_has_bin0(int pixel);
    return calibration_first[pixel] == 0 && calibration_last[pixel] >= calibration_first[pixel];
  endfunction

  function automatic logic [19:0] random_time();
    return 20'(random_word());
  endfunction

  // Interval drawn from a pixel's profile
  function automatic longint profile_interval(int pixel);
    int bin;
    case (profile_kind[pixel])
      PROFILE_EXPONENTIAL: begin
        return longint'(-profile_mean[pixel] * $ln(1.0 - random_unit()));
      end
      PROFILE_UNIFORM: begin
        return longint'(random_word() & 64'hF_FFFF);
      end
      PROFILE_ONE_BIN: begin
        bin = profile_bin[pixel][0];
      end
      default: begin
        bin = profile_bin[pixel][random_below(2)];
      end
    endcase
    return interval_low(bin) + longint'(random_word() % longint'(interval_width(bin)));
  endfunction

  function automatic longint bin_interval(int bin);
    return interval_low(bin) + longint'(random_word() % longint'(interval_width(bin)));
  endfunction

  // Resolve a pixel whose time may or may not have been taken
  function automatic bit settle_unsure(int pixel);
    if (unsure_valid[pixel]) begin
      unsure_valid[pixel] = 1'b0;
      known_valid[pixel] = 1'b1;
      touch_bin0(pixel);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // First event of a pixel only records its time
  function automatic bit take_first(int pixel);
    if (!known_valid[pixel]) begin
      known_valid[pixel] = 1'b1;
      last_time[pixel] = random_time();
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [19:0] counted_event(int pixel, longint interval);
    logic [19:0] time_value;
    time_value = last_time[pixel] + 20'(interval);
    counts[pixel][bin_of(time_value - last_time[pixel])]++;
    last_time[pixel] = time_value;
    return time_value;
  endfunction

  function automatic logic [19:0] free_event(int pixel);
    if (settle_unsure(pixel) || take_first(pixel)) begin
      return last_time[pixel];
    end
    return counted_event(pixel, profile_interval(pixel));
  endfunction

  // Events whose frame is open land in a bin outside the pixel's window
  function automatic logic [19:0] neutral_event(int pixel);
    if (settle_unsure(pixel) || take_first(pixel)) begin
      return last_time[pixel];
    end
    if (window_has_bin0(pixel) && calibration_last[pixel] != 31) begin
      last_time[pixel] = last_time[pixel] + 20'(bin_interval(31));
    end else begin
      touch_bin0(pixel);
    end
    return last_time[pixel];
  endfunction

  // Crossing events stay in one word so that the frame end splits them as a prefix
  function automatic logic [19:0] cross_event(int pixel);
    logic [19:0] time_value;
    int bin;
    if (cross_low[pixel] < 0) begin
      return neutral_event(pixel);
    end
    if (settle_unsure(pixel) || take_first(pixel)) begin
      return last_time[pixel];
    end
    bin = random_range(cross_low[pixel], cross_high[pixel]);
    time_value = last_time[pixel] + 20'(bin_interval(bin));
    cross_target.updates[pixel].push_back(bin);
    last_time[pixel] = time_value;
    return time_value;
  endfunction

  // Events that the design may or may not take carry the pixel's own last time
  function automatic logic [19:0] unsure_event(int pixel);
    touch_bin0(pixel);
    if (!known_valid[pixel] && !unsure_valid[pixel]) begin
      unsure_valid[pixel] = 1'b1;
      last_time[pixel] = random_time();
    end
    return last_time[pixel];
  endfunction

  function automatic logic [26:0] pattern_event(int lane, int slot);
    int pixel;
    int phase;
    logic [19:0] time_value;
    if (!pattern_on[lane] || pattern_left[lane][slot] == 0) begin
      return '0;
    end
    if (pattern_left[lane][slot] > 0) begin
      pattern_left[lane][slot]--;
    end
    pixel = pattern_pixel[lane][slot];
    phase = pattern_step[lane][slot];
    if (take_first(64 * lane + pixel)) begin
      time_value = last_time[64 * lane + pixel];
    end else begin
      time_value = counted_event(64 * lane + pixel, longint'(pattern_interval[lane][slot][phase]));
      pattern_step[lane][slot] = 1 - phase;
    end
    lane_sent[lane]++;
    return {1'b1, 6'(pixel), time_value};
  endfunction

  // Pixels of each lane and bank with a known calibration
  function automatic void refresh_active();
    for (int lane = 0; lane < LANES; lane++) begin
      active_pixels[lane].delete();
      for (int bank = 0; bank < 4; bank++) begin
        active_bank_pixels[lane][bank].delete();
      end
      for (int pixel = 0; pixel < 64; pixel++) begin
        if (calibrated[64 * lane + pixel]) begin
          active_pixels[lane].push_back(pixel);
          active_bank_pixels[lane][pixel % 4].push_back(pixel);
        end
      end
    end
  endfunction

  function automatic int pick_pixel(int lane);
    int bank;
    if (lane_bank[lane] < 0) begin
      if (active_pixels[lane].size() == 0) begin
        return -1;
      end
      return active_pixels[lane][random_below(active_pixels[lane].size())];
    end
    bank = lane_bank[lane];
    if (active_bank_pixels[lane][bank].size() == 0) begin
      return -1;
    end
    return active_bank_pixels[lane][bank][random_below(active_bank_pixels[lane][bank].size())];
  endfunction

  // One event slot of a lane
  function automatic logic [26:0] next_slot(int lane, int slot);
    int pixel;
    int global_pixel;
    logic [19:0] time_value;
    if (lane_mode[lane] == TRAFFIC_OFF) begin
      return '0;
    end
    if (lane_mode[lane] == TRAFFIC_PATTERN) begin
      return pattern_event(lane, slot);
    end
    if (random_below(1000) >= lane_permille[lane]) begin
      return '0;
    end
    pixel = pick_pixel(lane);
    if (pixel < 0) begin
      return '0;
    end
    global_pixel = 64 * lane + pixel;
    lane_sent[lane]++;
    case (lane_mode[lane])
      TRAFFIC_FREE: time_value = free_event(global_pixel);
      TRAFFIC_NEUTRAL: time_value = neutral_event(global_pixel);
      TRAFFIC_CROSS: time_value = cross_event(global_pixel);
      TRAFFIC_UNSURE: time_value = unsure_event(global_pixel);
      default: time_value = last_time[global_pixel] + 20'(bin_interval(random_range(2, 31)));
    endcase
    return {1'b1, 6'(pixel), time_value};
  endfunction

  // Event clocks and slot data, changed on the falling edge
  for (genvar lane = 0; lane < LANES; lane++) begin : event_lane
    logic clock = 1'b0;
    logic [53:0] data = '0;

    assign evt_clk[lane] = clock;
    assign evt_data[54 * lane +: 54] = data;

    initial begin
      #(real'(event_phase_ps[lane]) / 1000.0 + 0.1);
      forever begin
        wait (event_clock_enable[lane] && !test_mode);
        clock = 1'b1;
        #(real'(event_period_ps[lane] / 2) / 1000.0);
        clock = 1'b0;
        #(real'(event_period_ps[lane] - event_period_ps[lane] / 2) / 1000.0);
      end
    end

    // Count rising edges since evt_rst_n was released
    int release_edges = 0;

    always @(posedge clock) begin
      release_edges <= evt_rst_n ? release_edges + 1 : 0;
    end

    always @(negedge clock or negedge scan_clk) begin
      logic [26:0] older;
      logic [26:0] newer;
      if (release_probe) begin
        data <= (release_edges == 3) ? {27'b0, probe_slot[lane]} : '0;
      end else begin
        older = next_slot(lane, 0);
        newer = next_slot(lane, 1);
        data <= {newer, older};
      end
    end
  end

  function automatic void set_traffic(traffic_t mode, int permille);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_mode[lane] = mode;
      lane_permille[lane] = permille;
      lane_bank[lane] = -1;
    end
  endfunction

  function automatic void set_mode(traffic_t mode);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_mode[lane] = mode;
    end
  endfunction

  // Draw each pixel's interval profile
  function automatic void choose_profiles();
    real means [8] = '{8.0, 30.0, 100.0, 400.0, 2000.0, 10000.0, 60000.0, 300000.0};
    int choice;
    int first;
    int last;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      choice = random_below(100);
      first = int'(calibration_first[pixel]);
      last = int'(calibration_last[pixel]);
      profile_bin[pixel][0] = random_range(0, 31);
      profile_bin[pixel][1] = random_range(0, 31);
      profile_mean[pixel] = means[random_below(8)];

      // Most decays start inside the pixel's fit window
      if (last > first && random_below(4) != 0) begin
        profile_mean[pixel] = real'(center_of(random_range(first, last))) * (0.5 + random_unit());
        profile_bin[pixel][0] = random_range(first, last);
        profile_bin[pixel][1] = random_range(first, last);
      end
      if (choice < 70) begin
        profile_kind[pixel] = PROFILE_EXPONENTIAL;
      end else if (choice < 80) begin
        profile_kind[pixel] = PROFILE_UNIFORM;
      end else if (choice < 88) begin
        profile_kind[pixel] = PROFILE_ONE_BIN;
      end else begin
        profile_kind[pixel] = PROFILE_TWO_BINS;
      end
    end
  endfunction

  // Every pixel an exponential decay across several octaves
  function automatic void choose_decays();
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      profile_kind[pixel] = PROFILE_EXPONENTIAL;
      profile_mean[pixel] = real'(center_of(random_range(8, 14))) * (0.5 + random_unit());
    end
  endfunction

  // Pixels of one lane whose fit in a closed frame runs every divide step
  function automatic int count_longest_divides(frame_record frame, int lane);
    int count;
    count = 0;
    for (int pixel = 64 * lane; pixel < 64 * lane + 64; pixel++) begin
      if (longest_divide(frame.base[pixel], int'(frame.first[pixel]), int'(frame.last[pixel]))) begin
        count++;
      end
    end
    return count;
  endfunction

  // Pixels with a fit whose flux equals that of another pixel of the frame
  function automatic int count_shared_flux(frame_record frame);
    logic [31:0] flux [PIXELS];
    int pixels_with [logic [31:0]];
    int shared;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      flux[pixel] = flux_of(frame.base[pixel], int'(frame.first[pixel]), int'(frame.last[pixel]), frame.dark[pixel], frame.scale);
      if (flux[pixel] != NO_FIT) begin
        pixels_with[flux[pixel]] = pixels_with.exists(flux[pixel]) ? pixels_with[flux[pixel]] + 1 : 1;
      end
    end
    shared = 0;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      if (flux[pixel] != NO_FIT && pixels_with[flux[pixel]] > 1) begin
        shared++;
      end
    end
    return shared;
  endfunction

  // Pick for each pixel the bins of one word inside its window
  function automatic void choose_crossing_bins();
    int first;
    int last;
    int word;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      first = int'(calibration_first[pixel]);
      last = int'(calibration_last[pixel]);
      cross_low[pixel] = -1;
      cross_high[pixel] = -1;
      if (last - first >= 1) begin
        for (int attempt = 0; attempt < 8; attempt++) begin
          word = random_range(first / 4, last / 4);
          if ((first > 4 * word ? first : 4 * word) < (last < 4 * word + 3 ? last : 4 * word + 3)) begin
            cross_low[pixel] = first > 4 * word ? first : 4 * word;
            cross_high[pixel] = last < 4 * word + 3 ? last : 4 * word + 3;
            break;
          end
        end
      end
    end
  endfunction

  // Frames

  function automatic frame_record close_frame();
    frame_record frame;
    frame = new();
    frames_closed++;
    frame.number = frames_closed;
    frame.base = counts;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        counts[pixel][bin] = 0;
      end
    end
    frame.opening = open_boundary;
    frame.closing = new();
    open_boundary = frame.closing;
    cross_target = frame.closing;
    frame.bin0_uncertain = bin0_touched;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      bin0_touched[pixel] = 1'b0;
    end
    frame.first = calibration_first;
    frame.last = calibration_last;
    frame.dark = calibration_dark;
    frame.dark_other = calibration_dark;
    frame.dark_either = '{default: 1'b0};
    frame.scale = flux_scale;
    frame.command_cycle = -1;
    frame.taken_cycle = -1;
    frame.late_reported = 1'b0;
    frame.readout_done = 1'b0;
    frame.measure_readout = 1'b0;
    expected_frames.push_back(frame);
    return frame;
  endfunction

  // Mark the frame ends that a FRAME_COUNT value shows as taken
  function automatic void note_frames_taken(longint count);
    foreach (expected_frames[index]) begin
      if (expected_frames[index].number <= frames_at_reset + count && expected_frames[index].taken_cycle < 0) begin
        expected_frames[index].taken_cycle = core_cycle;
      end
    end
  endfunction

  // Forget every frame that a core reset cut off
  function automatic void discard_frames();
    if (expected_frames.size() > 0) begin
      note($sformatf("core reset: %0d expected frames dropped", expected_frames.size()));
    end
    expected_frames.delete();
    frames_at_reset = frames_closed;
    open_boundary = new();
    cross_target = open_boundary;
    frames_started = frames_closed;
    frames_done = frames_closed;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        counts[pixel][bin] = 0;
      end
      if (known_valid[pixel]) begin
        known_valid[pixel] = 1'b0;
        unsure_valid[pixel] = 1'b1;
      end
      bin0_touched[pixel] = 1'b0;
    end
  endfunction

  function automatic void add_updates(ref longint unsigned total [BINS], input int updates [$], input int from, input int to);
    for (int index = from; index < to; index++) begin
      total[updates[index]]++;
    end
  endfunction

  // Compare one pixel against every split of the updates around its frame ends
  function automatic void check_pixel(frame_record frame, int pixel, logic [31:0] observed);
    longint unsigned total [BINS];
    int opening_splits [$];
    int closing_count;
    int found [$];
    logic [31:0] predicted;
    logic [31:0] other_prediction;
    logic [31:0] first_prediction;
    bit first_taken;

    if (frame.bin0_uncertain[pixel] && frame.first[pixel] == 0 && frame.last[pixel] >= frame.first[pixel]) begin
      bin0_skipped++;
      for (int split = 0; split <= frame.closing.updates[pixel].size(); split++) begin
        frame.closing.feasible[pixel].push_back(split);
      end
      return;
    end
    opening_splits = frame.opening.feasible[pixel];
    if (opening_splits.size() == 0) begin
      opening_splits.push_back(frame.opening.updates[pixel].size());
    end
    closing_count = frame.closing.updates[pixel].size();
    first_taken = 1'b0;
    foreach (opening_splits[index]) begin
      total = frame.base[pixel];
      add_updates(total, frame.opening.updates[pixel], opening_splits[index], frame.opening.updates[pixel].size());
      for (int split = 0; split <= closing_count; split++) begin
        if (split > 0) begin
          total[frame.closing.updates[pixel][split - 1]]++;
        end
        predicted = flux_of(total, int'(frame.first[pixel]), int'(frame.last[pixel]), frame.dark[pixel], frame.scale);
        if (frame.dark_either[pixel] && predicted != observed) begin
          other_prediction = flux_of(total, int'(frame.first[pixel]), int'(frame.last[pixel]), frame.dark_other[pixel], frame.scale);
          if (other_prediction == observed) begin
            predicted = other_prediction;
          end
        end
        if (!first_taken) begin
          first_prediction = predicted;
          first_taken = 1'b1;
        end
        if (predicted == observed) begin
          found.push_back(split);
        end
      end
    end
    if (found.size() == 0) begin
      error($sformatf("frame %0d pixel %0d (lane %0d pixel %0d): flux %08h, expected %08h (window %0d..%0d, dark %0d, scale %0d, %0d and %0d updates open)",
                      frame.number, pixel, pixel / 64, pixel % 64, observed, first_prediction, frame.first[pixel], frame.last[pixel],
                      frame.dark[pixel], frame.scale, frame.opening.updates[pixel].size() - opening_splits[0], closing_count));
      for (int split = 0; split <= closing_count; split++) begin
        frame.closing.feasible[pixel].push_back(split);
      end
    end else begin
      frame.closing.feasible[pixel] = found.unique();
      if (closing_count > 0) begin
        crossing_pixels++;
        if (frame.closing.feasible[pixel].size() == 1) begin
          crossing_resolved++;
        end
        foreach (frame.closing.feasible[pixel][index]) begin
          if (frame.closing.feasible[pixel][index] > 0 && frame.closing.feasible[pixel][index] < closing_count) begin
            crossing_split++;
            break;
          end
        end
      end
    end
  endfunction

  int frames_checked = 0;
  int crossing_pixels = 0;
  int bin0_skipped = 0;
  int crossing_resolved = 0;
  int crossing_split = 0;
  int no_fit_seen = 0;
  int zero_seen = 0;

  // Check the two pixels of one streamed word against the oldest frame waiting
  function automatic void check_word(int word, logic [63:0] data);
    frame_record frame;
    logic [31:0] observed;
    int pixel;
    if (expected_frames.size() == 0) begin
      if (word == 0) begin
        error("a frame was streamed that no frame end produced");
      end
      return;
    end
    frame = expected_frames[0];
    for (int half = 0; half < 2; half++) begin
      pixel = 2 * word + half;
      observed = data[32 * half +: 32];
      if (observed == NO_FIT) begin
        no_fit_seen++;
      end
      if (observed == 0) begin
        zero_seen++;
      end
      check_pixel(frame, pixel, observed);
    end
    if (word == 255) begin
      void'(expected_frames.pop_front());
      frames_checked++;
      note($sformatf("frame %0d streamed and checked", frame.number));
    end
  endfunction

  // Flux stream (sampled and driven mid-cycle)

  int ready_permille = 1000;
  bit ready_hold_low = 1'b0;
  int beat = 0;
  int frames_started = 0;
  int frames_done = 0;
  longint valid_rise_cycle = -1;
  longint offer_cycle [$];
  longint readout_longest = 0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic previous_last = 1'b0;
  logic [63:0] previous_data = '0;
  longint core_reset_cycle = -100;
  bit core_in_reset = 1'b1;
  longint last_word_cycle = -1;
  longint first_word_deadline;
  frame_record waiting_frame;

  // Directed holds, in core cycles from the first offer of each beat
  int hold_schedule [256] = '{default: 0};
  int hold_remaining = 0;
  bit hold_started = 1'b0;

  always @(negedge core_clk or negedge scan_clk) begin
    logic ready_next;

    // Protocol: a word offered stays until taken
    if (!core_in_reset && core_cycle - core_reset_cycle > 4 && previous_valid && !previous_ready) begin
      if (!flux_valid || flux_data !== previous_data || flux_last !== previous_last) begin
        error("flux_valid, flux_data or flux_last changed while the word waited for flux_ready");
      end
    end
    if (core_in_reset && core_cycle - core_reset_cycle > 4 && flux_valid) begin
      error("flux_valid high while the core is in reset");
    end

    // Readout length from the frame end command to the first word offered
    if (flux_valid && beat == 0 && valid_rise_cycle < 0 && !core_in_reset) begin
      valid_rise_cycle = core_cycle;
      offer_cycle.push_back(core_cycle);
      if (expected_frames.size() > 0) begin
        expected_frames[0].readout_done = 1'b1;
      end
      if (expected_frames.size() > 0 && expected_frames[0].measure_readout) begin
        longint length;
        length = core_cycle - expected_frames[0].command_cycle;
        note($sformatf("readout of frame %0d took at most %0d cycles", expected_frames[0].number, length));
        if (length > readout_longest) begin
          readout_longest = length;
        end
        if (length > READOUT_BOUND) begin
          error($sformatf("readout of frame %0d took %0d cycles, over %0d", expected_frames[0].number, length, READOUT_BOUND));
        end
      end
    end

    // Check that a frame end known to be taken gives its word 0 within the bound
    if (!core_in_reset && expected_frames.size() > 0 && beat == 0 && valid_rise_cycle < 0) begin
      waiting_frame = expected_frames[0];
      if (waiting_frame.taken_cycle >= 0 && !waiting_frame.late_reported) begin
        first_word_deadline = waiting_frame.taken_cycle + FIRST_WORD_BOUND;
        if (last_word_cycle + WAITED_FIRST_WORD > first_word_deadline) begin
          first_word_deadline = last_word_cycle + WAITED_FIRST_WORD;
        end
        if (core_cycle > first_word_deadline + 4) begin
          waiting_frame.late_reported = 1'b1;
          error($sformatf("frame %0d: its frame end was taken by cycle %0d but word 0 was not offered by cycle %0d",
                          waiting_frame.number, waiting_frame.taken_cycle, first_word_deadline));
        end
      end
    end

    // Check flux_last on every offer
    if (flux_valid && !core_in_reset && flux_last !== (beat == 255)) begin
      error($sformatf("flux_last is %0b on beat %0d", flux_last, beat));
    end

    ready_next = !ready_hold_low && (core_in_reset || core_cycle - core_reset_cycle < 3 || random_below(1000) < ready_permille);

    // Hold the beat as scheduled. The hold overrides ready after the random draw, so that the
    // other runs draw exactly as before.
    if (flux_valid && !core_in_reset && !hold_started) begin
      hold_started = 1'b1;
      hold_remaining = hold_schedule[beat];
    end
    if (hold_remaining > 0) begin
      ready_next = 1'b0;
      hold_remaining--;
    end

    if (flux_valid && ready_next && !core_in_reset) begin
      hold_started = 1'b0;
      if (beat == 0) begin
        frames_started++;
      end
      check_word(beat, flux_data);
      beat++;
      if (beat == 256) begin
        beat = 0;
        valid_rise_cycle = -1;
        last_word_cycle = core_cycle + 1;
        frames_done++;
      end
    end
    previous_valid = flux_valid;
    previous_ready = ready_next;
    previous_last = flux_last;
    previous_data = flux_data;
    flux_ready <= ready_next;
  end

  // Register port master (driven and sampled mid-cycle of reg_clk)

  realtime acknowledge_rise_time = 0;
  realtime request_rise_time = 0;
  longint request_rise_cycle = 0;
  realtime last_register_sample = -1;
  realtime core_reset_fall_time = -1000;
  longint register_timeout_cycles = 150000;

  always @(posedge reg_ack) begin
    acknowledge_rise_time = $realtime;
  end

  // One four-phase access; completed is 0 when a register reset abandoned it
  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit completed, input int hold_cycles = 0);
    longint started;
    completed = 1'b0;
    read_data = '0;
    if ($realtime != last_register_sample) begin
      @(negedge reg_clk or negedge scan_clk);
    end
    while (!reg_rst_n || reg_ack) begin
      @(negedge reg_clk or negedge scan_clk);
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_rise_time = $realtime;
    request_rise_cycle = core_cycle;
    started = core_cycle;
    forever begin
      @(negedge reg_clk or negedge scan_clk);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack) begin
        break;
      end
      if (core_cycle - started > register_timeout_cycles) begin
        fail($sformatf("no reg_ack for the access to %03h", address));
      end
    end
    read_data = reg_rdata;
    for (int cycle = 0; cycle < hold_cycles; cycle++) begin
      @(negedge reg_clk or negedge scan_clk);
      if (reg_ack !== 1'b1 && reg_rst_n) begin
        break;
      end
    end
    reg_req = 1'b0;
    started = core_cycle;
    forever begin
      @(negedge reg_clk or negedge scan_clk);
      last_register_sample = $realtime;
      if (!reg_ack || !reg_rst_n) begin
        break;
      end
      if (core_cycle - started > 2000) begin
        fail($sformatf("reg_ack stays high after the access to %03h", address));
      end
    end
    completed = 1'b1;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    register_access(1'b1, address, data, unused, completed);
    if (!completed) begin
      fail($sformatf("write to %03h was abandoned", address));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit completed;
    register_access(1'b0, address, '0, data, completed);
    if (!completed) begin
      fail($sformatf("read of %03h was abandoned", address));
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      error($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  task automatic write_control(bit run, bit frame_end);
    control_run = run;
    write_register(ADDRESS_CONTROL, {30'b0, frame_end, run});
  endtask

  task automatic write_flux_scale(logic [15:0] scale);
    write_register(ADDRESS_FLUX_SCALE, {16'b0, scale});
    flux_scale = scale;
  endtask

  // Register port monitors
  logic previous_request = 1'b0;
  logic previous_acknowledge = 1'b0;
  logic previous_register_reset = 1'b0;
  logic [31:0] previous_read_data = '0;
  int register_reset_edges = 0;

  // Count register clock edges since reg_rst_n fell
  always @(posedge reg_clk or posedge scan_clk) begin
    register_reset_edges <= reg_rst_n ? 0 : register_reset_edges + 1;
  end

  always @(negedge reg_clk or negedge scan_clk) begin
    if (reg_rst_n && previous_register_reset && previous_request && previous_acknowledge && reg_req && !reg_ack) begin
      error("reg_ack withdrawn while reg_req is high");
    end
    if (previous_acknowledge && reg_ack && !reg_write && reg_req && reg_rst_n && reg_rdata !== previous_read_data) begin
      error("reg_rdata changed while reg_ack was high");
    end
    if (!reg_rst_n && register_reset_edges >= 2 && reg_ack) begin
      error("reg_ack high from the second reg_clk edge of a register port reset");
    end
    if (!previous_acknowledge && reg_ack && !core_rst_n && $realtime - core_reset_fall_time > 40.0) begin
      error("reg_ack rose while the core was in reset");
    end
    previous_request = reg_req;
    previous_acknowledge = reg_ack;
    previous_register_reset = reg_rst_n;
    previous_read_data = reg_rdata;
  end

  // Resets

  function automatic void on_core_reset();
    core_in_reset = 1'b1;
    core_reset_cycle = core_cycle;
    core_reset_fall_time = $realtime;
    beat = 0;
    valid_rise_cycle = -1;
    hold_started = 1'b0;
    hold_remaining = 0;
    discard_frames();
    flux_scale = 16'h0100;
    control_run = 1'b0;
  endfunction

  task automatic pulse_core_reset(real length_ns);
    core_rst_n = 1'b0;
    on_core_reset();
    #(length_ns);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_reset_cycle = core_cycle;
  endtask

  task automatic pulse_event_reset(real length_ns);
    evt_rst_n = 1'b0;
    #(length_ns);
    evt_rst_n = 1'b1;
  endtask

  task automatic pulse_register_reset(real length_ns);
    reg_rst_n = 1'b0;
    #(length_ns);
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk or posedge scan_clk);
  endtask

  real start_core_reset_ns = CORE_RESET_NS;

  // All three resets asserted together just after time zero, each released after its minimum length.
  // The pins fall rather than start low, so that the asynchronous assertion acts from any start state.
  task automatic start_up();
    #0.05;
    core_rst_n = 1'b0;
    evt_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    on_core_reset();
    fork
      begin
        #(EVENT_RESET_NS);
        evt_rst_n = 1'b1;
      end
      begin
        #(REGISTER_RESET_NS);
        reg_rst_n = 1'b1;
      end
      begin
        #(start_core_reset_ns);
        core_rst_n = 1'b1;
            core_in_reset = 1'b0;
        core_reset_cycle = core_cycle;
      end
    join
    note("resets released");
    wait_cycles(SWEEP_CYCLES);
  endtask

  // Stop the event clocks while the lanes have nothing to take
  task automatic events_off();
    set_traffic(TRAFFIC_OFF, 0);
    #10.0;
    for (int lane = 0; lane < LANES; lane++) begin
      event_clock_enable[lane] = 1'b0;
    end
  endtask

  task automatic events_on();
    for (int lane = 0; lane < LANES; lane++) begin
      event_clock_enable[lane] = 1'b1;
    end
    #10.0;
  endtask

  // Reset values and unmapped addresses
  task automatic check_reset_values();
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL after reset");
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after reset");
    expect_register(ADDRESS_FRAME_PERIOD, PERIOD_MINIMUM, "FRAME_PERIOD after reset");
    expect_register(ADDRESS_FLUX_SCALE, 32'h0100, "FLUX_SCALE after reset");
    expect_register(ADDRESS_FRAME_COUNT, 32'h0, "FRAME_COUNT after reset");
  endtask

  task automatic check_unmapped();
    write_register(12'h007, 32'hFFFF_FFFF);
    write_register(12'h3FF, 32'hFFFF_FFFF);
    write_register(12'hC00, 32'hFFFF_FFFF);
    expect_register(12'h007, 32'h0, "unmapped address");
    expect_register(12'h3FF, 32'h0, "unmapped address");
    expect_register(12'hC00, 32'h0, "unmapped address");
    expect_register(12'h018, 32'h0, "unmapped address");
  endtask

  // Calibration

  function automatic void draw_calibration(int pixel);
    int choice;
    int lowest;
    lowest = random_below(100) < 6 ? 0 : 1;
    choice = random_below(100);
    if (choice < 70) begin
      calibration_first[pixel] = 5'(random_range(lowest, 10));
      calibration_last[pixel] = 5'(random_range(int'(calibration_first[pixel]) + 3, 31));
    end else if (choice < 78) begin
      calibration_first[pixel] = 5'(random_range(lowest, 31));
      calibration_last[pixel] = calibration_first[pixel];
    end else if (choice < 83) begin
      calibration_first[pixel] = 5'(random_range(lowest + 1, 31));
      calibration_last[pixel] = 5'(random_range(0, int'(calibration_first[pixel]) - 1));
    end else begin
      calibration_first[pixel] = 5'(random_range(lowest, 31));
      calibration_last[pixel] = 5'(random_range(int'(calibration_first[pixel]), 31));
    end
    choice = random_below(100);
    if (choice < 60) begin
      calibration_dark[pixel] = 16'(random_below(256));
    end else if (choice < 90) begin
      calibration_dark[pixel] = 16'(random_below(20000));
    end else begin
      calibration_dark[pixel] = 16'(random_word());
    end
  endfunction

  function automatic logic [31:0] window_word(int word);
    return {3'b0, calibration_last[2 * word + 1], 3'b0, calibration_first[2 * word + 1],
            3'b0, calibration_last[2 * word], 3'b0, calibration_first[2 * word]};
  endfunction

  function automatic logic [31:0] dark_word(int word);
    return {calibration_dark[2 * word + 1], calibration_dark[2 * word]};
  endfunction

  // Draw and write the calibration of some words, with a wide window for full-scale pixels
  task automatic write_calibration(input int words [$]);
    note($sformatf("writing %0d words of the calibration store", words.size()));
    foreach (words[index]) begin
      for (int half = 0; half < 2; half++) begin
        draw_calibration(2 * words[index] + half);
        if (heavy[2 * words[index] + half]) begin
          calibration_first[2 * words[index] + half] = 5'd10;
          calibration_last[2 * words[index] + half] = 5'd31;
        end
        if (full_windows) begin
          calibration_first[2 * words[index] + half] = 5'd1;
          calibration_last[2 * words[index] + half] = 5'd31;
          calibration_dark[2 * words[index] + half] = 16'(random_below(256));
        end
      end
    end
    foreach (words[index]) begin
      write_register(ADDRESS_CAL_WINDOW + 12'(words[index]), window_word(words[index]));
      write_register(ADDRESS_CAL_DARK + 12'(words[index]), dark_word(words[index]));
    end
    foreach (words[index]) begin
      calibrated[2 * words[index]] = 1'b1;
      calibrated[2 * words[index] + 1] = 1'b1;
    end
    refresh_active();
    note("calibration written");
  endtask

  // Words not yet written
  function automatic void uncalibrated_words(ref int words [$]);
    words.delete();
    for (int word = 0; word < 256; word++) begin
      if (!calibrated[2 * word]) begin
        words.push_back(word);
      end
    end
  endfunction

  // A few words of each lane not yet written, half of them even, so that every bank of every lane has pixels
  function automatic void subset_words(input int per_lane, ref int words [$]);
    int candidates [$];
    int pick;
    words.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int parity = 0; parity < 2; parity++) begin
        candidates.delete();
        for (int word = 32 * lane + parity; word < 32 * lane + 32; word += 2) begin
          if (!calibrated[2 * word]) begin
            candidates.push_back(word);
          end
        end
        for (int count = 0; count < per_lane / 2; count++) begin
          pick = random_below(candidates.size());
          words.push_back(candidates[pick]);
          candidates.delete(pick);
        end
      end
    end
  endfunction

  function automatic int random_calibrated_word();
    int word;
    for (int attempt = 0; attempt < 10000; attempt++) begin
      word = random_below(256);
      if (calibrated[2 * word]) begin
        return word;
      end
    end
    return -1;
  endfunction

  // Read back a sample of written calibration words
  task automatic check_calibration_sample(int samples);
    int word;
    for (int index = 0; index < samples; index++) begin
      word = random_calibrated_word();
      if (word < 0) begin
        fail("bench assumption: no calibration word was written");
      end
      expect_register(ADDRESS_CAL_WINDOW + 12'(word), window_word(word), "CAL_WINDOW read back");
      expect_register(ADDRESS_CAL_DARK + 12'(word), dark_word(word), "CAL_DARK read back");
    end
  endtask

  // Frame sequences

  // Stop counted traffic, let it drain, and command a frame end
  task automatic frame_end_command(output frame_record frame, input bit crossing);
    traffic_t next_mode;
    bit free_writer;
    next_mode = crossing ? TRAFFIC_CROSS : TRAFFIC_NEUTRAL;
    if (crossing) begin
      choose_crossing_bins();
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_mode[lane] == TRAFFIC_FREE) begin
        lane_mode[lane] = next_mode;
      end
    end
    frame = close_frame();
    wait_cycles(300);
    frame.command_cycle = core_cycle;
    frame.measure_readout = frames_done == frames_closed - 1 && beat == 0;
    free_writer = frames_started == frames_closed - 1;
    note($sformatf("frame end command for frame %0d%s", frame.number, crossing ? " with traffic across it" : ""));
    write_control(control_run, 1'b1);

    // With every earlier readout done and no finished frame waiting, the command is taken before its acknowledge
    if (free_writer) begin
      frame.taken_cycle = core_cycle;
    end

    // Keep the crossing traffic 2,000 cycles into the readout
    if (crossing) begin
      wait_cycles(2000);
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_mode[lane] == TRAFFIC_CROSS) begin
          lane_mode[lane] = TRAFFIC_NEUTRAL;
        end
      end
    end
  endtask

  task automatic wait_frames_started(int count);
    longint started;
    started = core_cycle;
    while (frames_started < count) begin
      wait_cycles(1);
      if (core_cycle - started > 150000) begin
        fail($sformatf("frame %0d did not start streaming", count));
      end
    end
  endtask

  task automatic wait_frames_done(int count);
    longint started;
    started = core_cycle;
    while (frames_done < count) begin
      wait_cycles(1);
      if (core_cycle - started > 150000) begin
        fail($sformatf("frame %0d was not streamed", count));
      end
    end
  endtask

  // Poll until the readout of the frame end with this count has finished
  task automatic wait_readout_done(int frame_count, output longint taken_cycle);
    logic [31:0] count;
    logic [31:0] status;
    longint started;
    started = core_cycle;
    taken_cycle = -1;
    forever begin
      read_register(ADDRESS_FRAME_COUNT, count);
      note_frames_taken(count);
      if (taken_cycle < 0 && count >= frame_count) begin
        taken_cycle = core_cycle;
      end
      if (count > frame_count) begin
        break;
      end
      if (count == frame_count) begin
        read_register(ADDRESS_STATUS, status);
        if (!status[0]) begin
          break;
        end
      end
      if (core_cycle - started > 150000) begin
        fail($sformatf("readout after frame end %0d did not finish", frame_count));
      end
      wait_cycles(200);
    end
    foreach (expected_frames[index]) begin
      if (expected_frames[index].number <= frames_at_reset + frame_count) begin
        expected_frames[index].readout_done = 1'b1;
      end
    end
  endtask

  task automatic check_lost_events_zero();
    for (int lane = 0; lane < LANES; lane++) begin
      expect_register(ADDRESS_LOST_EVENTS + 12'(lane), 32'h0, $sformatf("LOST_EVENTS of lane %0d", lane));
    end
  endtask

  task automatic finish_stream();
    set_traffic(TRAFFIC_OFF, 0);
    ready_hold_low = 1'b0;
    wait_frames_done(frames_closed);
  endtask

  // Runs

  // Sustained traffic at peak input, every clock at its signed-off period
  task automatic test_workload();
    frame_record frame;
    longint taken;
    int words [$];
    start_up();
    check_reset_values();
    check_unmapped();

    // Calibrate every pixel with the event clocks stopped; the workload starts after
    events_off();
    write_flux_scale(16'(random_range(16'h0040, 16'h0400)));
    uncalibrated_words(words);
    write_calibration(words);
    check_calibration_sample(2);
    events_on();

    // Peak input on every pixel, on into the first readout with updates across its frame end
    set_traffic(TRAFFIC_FREE, 1000);
    choose_profiles();
    ready_permille = 900;
    $display("FIGURE traffic_start_ns %0.1f", $realtime);
    wait_cycles(6000);
    frame_end_command(frame, 1'b1);
    $display("FIGURE traffic_end_ns %0.1f", $realtime);
    check_lost_events_zero();
    events_off();

    // Frame 2 holds the updates that reached their words after the scan, and ends with the stream held
    wait_frames_started(frame.number);
    write_flux_scale(16'(random_word()));
    wait (beat >= 100);
    ready_hold_low = 1'b1;
    note("stream held in frame 1");
    frame_end_command(frame, 1'b0);
    wait_readout_done(2, taken);
    note("stream released");
    ready_hold_low = 1'b0;
    finish_stream();
    expect_register(ADDRESS_FRAME_COUNT, 2, "FRAME_COUNT after the workload");
    $display("FIGURE readout_cycles %0d", readout_longest);
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  // Lane throughput with every slot valid at 1.25 GHz, while no readout runs
  task automatic measure_throughput();
    logic [31:0] lost_start [LANES];
    logic [31:0] lost [LANES];
    logic [31:0] again;
    longint start_cycle;
    longint stop_cycle;
    real rate;
    real least;
    real full_fraction;
    real most_full;

    // Every pixel with traffic already holds a time, so that every event taken is an update
    set_traffic(TRAFFIC_NEUTRAL, 300);
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      if (calibrated[pixel] && !known_valid[pixel]) begin
        wait_cycles(1500);
        break;
      end
    end
    set_traffic(TRAFFIC_OFF, 0);
    wait_cycles(200);
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(ADDRESS_LOST_EVENTS + 12'(lane), lost_start[lane]);
      lane_sent[lane] = 0;
    end

    // Every slot valid; intervals of zero keep the bin fixed whatever is dropped
    note("input at 2.22 events per core cycle on every lane");
    set_event_clocks(800);
    #10.0;
    start_cycle = core_cycle;
    set_traffic(TRAFFIC_UNSURE, 1000);
    wait_cycles(5000);
    set_traffic(TRAFFIC_OFF, 0);
    stop_cycle = core_cycle;
    #10.0;
    set_event_clocks(2000);
    wait_cycles(200);

    // Updates retired are the events sent less those lost. The input outruns the lane within a
    // few cycles, so its FIFO is not empty from the start of input until drops stop with the
    // input. Up to 20 events (8 entries of two slots and the issue window) are still queued at
    // the stop; they are left out of the count.
    least = 1.0e9;
    most_full = 0.0;
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(ADDRESS_LOST_EVENTS + 12'(lane), lost[lane]);
      read_register(ADDRESS_LOST_EVENTS + 12'(lane), again);
      if (again !== lost[lane]) begin
        error($sformatf("LOST_EVENTS of lane %0d moved from %0d to %0d after the input stopped", lane, lost[lane], again));
      end
      if (lost[lane] <= lost_start[lane] || lost[lane] >= 65535) begin
        error($sformatf("LOST_EVENTS of lane %0d went from %0d to %0d; the run needs drops below saturation", lane, lost_start[lane], lost[lane]));
      end
      lost[lane] -= lost_start[lane];
      rate = real'(lane_sent[lane] - longint'(lost[lane]) - 20) / real'(stop_cycle - start_cycle);
      full_fraction = real'(lost[lane]) / real'(lane_sent[lane]);
      note($sformatf("lane %0d: %0d events sent, %0d lost, %0.4f updates per cycle, FIFO full at %0.4f of writes",
                     lane, lane_sent[lane], lost[lane], rate, full_fraction));
      if (rate < least) begin
        least = rate;
      end
      if (full_fraction > most_full) begin
        most_full = full_fraction;
      end
    end
    $display("FIGURE updates_per_cycle %0.4f", least);
    $display("FIGURE fifo_full_fraction %0.4f", most_full);
  endtask

  // Event reset alone at its minimum length in several phases, then a long one with events inside
  task automatic event_resets_alone();
    logic [31:0] lost [LANES];
    flood_all_lanes(lost);
    for (int phase = 0; phase < 4; phase++) begin
      wait_cycles(100);
      #(real'(phase) * 0.37);
      note("event reset");
      pulse_event_reset(EVENT_RESET_NS);
      wait_cycles(200);
    end
    check_lost_events_zero();
    note("long event reset with events presented");
    evt_rst_n = 1'b0;
    #20.0;
    set_mode(TRAFFIC_POISON);
    #60.0;
    set_mode(TRAFFIC_UNSURE);
    #20.0;
    evt_rst_n = 1'b1;
    wait_cycles(300);
    check_lost_events_zero();
  endtask

  // Present one event at the fourth evt_clk edge after an event reset ends, which every lane must
  // ignore. The scoreboard leaves it out, so the next frame fails if a lane takes it.
  task automatic event_reset_release_probe();
    int pixel;
    for (int lane = 0; lane < LANES; lane++) begin
      probe_slot[lane] = '0;
      foreach (active_pixels[lane][index]) begin
        pixel = 64 * lane + active_pixels[lane][index];
        if (known_valid[pixel] && !unsure_valid[pixel] && !heavy[pixel] && calibration_first[pixel] > 0
            && calibration_last[pixel] >= calibration_first[pixel] + 2) begin
          probe_slot[lane] = {1'b1, 6'(active_pixels[lane][index]), last_time[pixel] + 20'(bin_interval(int'(calibration_first[pixel]) + 1))};
          break;
        end
      end
      if (!probe_slot[lane][26]) begin
        error($sformatf("bench assumption: lane %0d has no pixel for the event reset probe", lane));
      end
    end
    release_probe = 1'b1;
    wait_cycles(100);
    note("event reset with an event at the fourth edge after its release");
    pulse_event_reset(EVENT_RESET_NS);
    #20.0;
    release_probe = 1'b0;
    wait_cycles(300);
  endtask

  // Register reset alone in several phases of an access
  task automatic register_resets_alone();
    logic [31:0] previous_period;
    logic [31:0] next_period;
    logic [31:0] data;
    bit completed;
    for (int phase = 0; phase < 6; phase++) begin
      read_register(ADDRESS_FRAME_PERIOD, previous_period);
      next_period = 32'(PERIOD_MINIMUM + random_below(100000));
      fork
        begin
          register_access(1'b1, ADDRESS_FRAME_PERIOD, next_period, data, completed, 2);
        end
        begin
          wait (reg_req === 1'b1);
          #(real'(phase) * 11.3 + 2.0);
          note("register reset");
          pulse_register_reset(REGISTER_RESET_NS);
        end
      join
      read_register(ADDRESS_FRAME_PERIOD, data);
      if (data !== previous_period && data !== next_period) begin
        error($sformatf("FRAME_PERIOD %0d after an abandoned write, expected %0d or %0d", data, previous_period, next_period));
      end
      write_register(ADDRESS_FRAME_PERIOD, PERIOD_MINIMUM);
    end
    expect_register(ADDRESS_ID, ID_VALUE, "ID after the register resets");
  endtask

  // Poll FRAME_COUNT until it reaches a value
  task automatic wait_frame_count(input int target, input int interval, output longint seen_cycle);
    logic [31:0] count;
    longint started;
    started = core_cycle;
    forever begin
      read_register(ADDRESS_FRAME_COUNT, count);
      note_frames_taken(count);
      if (count >= target) begin
        break;
      end
      if (core_cycle - started > 200000) begin
        fail($sformatf("FRAME_COUNT did not reach %0d", target));
      end
      wait_cycles(interval);
    end
    seen_cycle = core_cycle;
  endtask

  // Check that a calibration access waited for the readout of this frame
  task automatic check_waited(string what, longint acknowledged, int number);
    wait_frames_started(number);
    if (acknowledged < offer_cycle[offer_cycle.size() - 1] - 64) begin
      error($sformatf("%s acknowledged %0d cycles before readout %0d ended", what, offer_cycle[offer_cycle.size() - 1] - acknowledged, number));
    end
  endtask

  // Start one pixel in each of two lanes towards 6,000 counts in bins 12 and 31, beyond 64-bit products.
  // The pixel is taken from words about to be calibrated.
  function automatic void start_heavy_pixels(input int heavy_lanes [2], input int words [$]);
    int lane_words [$];
    foreach (heavy_lanes[index]) begin
      int lane;
      lane = heavy_lanes[index];
      lane_words = words.find(item) with (item / 32 == lane);
      pattern_pixel[lane][0] = 2 * lane_words[random_below(lane_words.size())] + random_below(2) - 64 * lane;
      pattern_pixel[lane][1] = pattern_pixel[lane][0];
      for (int slot = 0; slot < 2; slot++) begin
        pattern_interval[lane][slot][0] = 800000;
        pattern_interval[lane][slot][1] = 1200;
        pattern_step[lane][slot] = 0;
      end
      pattern_on[lane] = 1'b1;
      heavy[64 * lane + pattern_pixel[lane][0]] = 1'b1;
      lane_mode[lane] = TRAFFIC_PATTERN;
      event_clock_enable[lane] = 1'b1;
    end
    note("heavy pixels filling");
  endfunction

  task automatic wait_heavy_pixels(input int heavy_lanes [2]);
    bit heavy_done;
    int lane;
    int pixel;
    heavy_done = 1'b0;
    while (!heavy_done) begin
      wait_cycles(500);
      heavy_done = 1'b1;
      foreach (heavy_lanes[index]) begin
        lane = heavy_lanes[index];
        pixel = 64 * lane + pattern_pixel[lane][0];

        // Stop a lane's clock one poll after its last event, so that the event is taken first
        if (!pattern_on[lane]) begin
          event_clock_enable[lane] = 1'b0;
        end else if (counts[pixel][12] >= 6000 && counts[pixel][31] >= 6000) begin
          pattern_on[lane] = 1'b0;
        end else begin
          heavy_done = 1'b0;
        end
      end
    end
    note("heavy pixels filled");
  endtask

  // Frame ends that wait or merge, overrun, the stream held mid-frame across two frame ends, the
  // frame timer at its minimum period, calibration accesses during readouts, full-scale pixels,
  // one lane slowed by a flooded bank, and in the timer's wait the lanes' throughput with every
  // slot valid at 1.25 GHz
  task automatic test_saturation();
    frame_record frame_a;
    frame_record frame_b;
    frame_record frame_c;
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] data;
    longint taken;
    longint taken_b;
    longint waiting_cycle;
    longint started;
    longint issued;
    longint flood_end;
    longint write_cycle;
    longint dark_acknowledged;
    bit write_done;
    int words [$];
    int word;
    int window_word_index;
    int heavy_lanes [2] = '{2, 6};
    start_up();
    check_reset_values();
    events_off();

    // Frame period limits
    write_register(ADDRESS_FRAME_PERIOD, 200000);
    expect_register(ADDRESS_FRAME_PERIOD, 200000, "FRAME_PERIOD above the minimum");
    write_register(ADDRESS_FRAME_PERIOD, PERIOD_MINIMUM - 1);
    expect_register(ADDRESS_FRAME_PERIOD, PERIOD_MINIMUM, "FRAME_PERIOD below the minimum");
    write_register(ADDRESS_FRAME_PERIOD, 5);
    expect_register(ADDRESS_FRAME_PERIOD, PERIOD_MINIMUM, "FRAME_PERIOD below the minimum");
    write_flux_scale(16'(random_range(16'h0040, 16'h0400)));

    // Calibrate one pixel in eight for frames a and b, and as many more in the timer's wait
    subset_words(4, words);
    write_calibration(words);
    write_control(1'b1, 1'b0);
    expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL with RUN set");
    events_on();
    set_traffic(TRAFFIC_FREE, 1000);
    choose_profiles();
    wait_cycles(3000);
    ready_permille = 700;

    // Frame a by command; its updates in one word cross into frame b
    set_mode(TRAFFIC_NEUTRAL);
    choose_crossing_bins();
    frame_a = close_frame();
    wait_cycles(300);
    frame_a.command_cycle = core_cycle;
    frame_a.measure_readout = 1'b1;
    note("frame end command for frame a");
    write_control(1'b1, 1'b1);
    frame_a.taken_cycle = core_cycle;
    set_mode(TRAFFIC_CROSS);

    // Frame b commanded during readout a waits and counts as an overrun
    frame_b = close_frame();
    cross_target = frame_a.closing;
    note("frame end command for frame b during readout a");
    write_control(1'b1, 1'b1);
    read_register(ADDRESS_FRAME_COUNT, count);
    read_register(ADDRESS_STATUS, status);
    if (count != 1 || !status[0] || !status[2] || status[31:16] != 1) begin
      error($sformatf("frame end during a readout: FRAME_COUNT %0d and STATUS %08h, expected 1 with readout, waiting and OVERRUN 1",
                      count, status));
    end
    wait_cycles(1000);
    events_off();
    read_register(ADDRESS_FRAME_COUNT, count);
    if (count != 1) begin
      fail("bench assumption: readout a ended before its crossing traffic stopped");
    end

    // Write a dark rate during readout a. The write waits for the readout to end, when frame b is
    // taken too, so frame b may use either value.
    word = random_calibrated_word();
    for (int half = 0; half < 2; half++) begin
      frame_b.dark_either[2 * word + half] = 1'b1;
      frame_b.dark_other[2 * word + half] = half == 0 ? 16'd7 : 16'd40000;
    end
    calibration_dark[2 * word] = 16'd7;
    calibration_dark[2 * word + 1] = 16'd40000;
    issued = core_cycle;
    write_register(ADDRESS_CAL_DARK + 12'(word), dark_word(word));
    dark_acknowledged = core_cycle;
    note($sformatf("CAL_DARK write acknowledged %0d cycles after it was issued", dark_acknowledged - issued));

    // Frame b is taken as readout a ends
    wait_frame_count(2, 300, taken_b);
    check_waited("CAL_DARK write", dark_acknowledged, frame_a.number);
    wait (beat >= 100);
    ready_hold_low = 1'b1;
    note("stream held in frame a");
    read_register(ADDRESS_STATUS, status);
    if (!status[1] || status[31:16] != 1) begin
      error($sformatf("STATUS %08h after frame b was taken, expected stream busy and OVERRUN 1", status));
    end
    write_register(ADDRESS_STATUS, 0);
    read_register(ADDRESS_STATUS, status);
    if (status[31:16] != 0) begin
      error($sformatf("OVERRUN is %0d after a write to STATUS", status[31:16]));
    end

    // Lane 5 floods bank 0 at 1.25 GHz during readout b, and a window write waits for the readout
    note("lane 5 floods bank 0");
    event_period_ps[5] = 806;
    lane_bank[5] = 0;
    lane_permille[5] = 1000;
    lane_mode[5] = TRAFFIC_UNSURE;
    event_clock_enable[5] = 1'b1;
    do begin
      window_word_index = random_calibrated_word();
    end while (window_word_index == word);
    calibration_first[2 * window_word_index] = 5'd2;
    calibration_last[2 * window_word_index] = 5'd29;
    calibration_first[2 * window_word_index + 1] = 5'd1;
    calibration_last[2 * window_word_index + 1] = 5'd6;
    write_done = 1'b0;
    issued = core_cycle;
    fork
      begin
        write_register(ADDRESS_CAL_WINDOW + 12'(window_word_index), window_word(window_word_index));
        write_cycle = core_cycle;
        write_done = 1'b1;
      end
    join_none
    wait_cycles(6000);
    flood_end = core_cycle;
    events_off();
    set_event_clocks(2000);
    wait (write_done);
    note($sformatf("CAL_WINDOW write acknowledged %0d cycles after it was issued", write_cycle - issued));
    if (write_cycle < flood_end) begin
      error("a CAL_WINDOW write was acknowledged while lane 5 held the readout");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(ADDRESS_LOST_EVENTS + 12'(lane), data);
      if ((lane == 5) != (data != 0)) begin
        error($sformatf("LOST_EVENTS of lane %0d is %0d after lane 5 alone was flooded", lane, data));
      end
    end
    wait_readout_done(2, taken);

    // Calibrate another pixel in eight while two of them fill to full scale
    subset_words(4, words);
    start_heavy_pixels(heavy_lanes, words);
    fork
      wait_heavy_pixels(heavy_lanes);
      write_calibration(words);
    join
    events_off();
    check_calibration_sample(2);

    // Event resets alone while the timer runs; frame c then shows their events taken or ignored
    events_on();
    set_traffic(TRAFFIC_FREE, 1000);
    choose_profiles();
    wait_cycles(1000);
    event_resets_alone();
    event_reset_release_probe();

    // Frame c from free traffic; the timer ends it but no buffer is free
    set_traffic(TRAFFIC_FREE, 1000);
    wait_cycles(3500);
    set_mode(TRAFFIC_NEUTRAL);
    frame_c = close_frame();
    wait_cycles(300);
    measure_throughput();
    events_off();
    register_resets_alone();
    note("waiting for the frame timer");
    while (core_cycle < taken_b + PERIOD_MINIMUM - 1500) begin
      wait_cycles(1000);
    end
    started = core_cycle;
    waiting_cycle = -1;
    while (waiting_cycle < 0) begin
      read_register(ADDRESS_STATUS, status);
      if (status[2]) begin
        waiting_cycle = core_cycle;
      end else begin
        wait_cycles(100);
      end
      if (core_cycle - started > PERIOD_MINIMUM) begin
        fail("the frame timer raised no frame end");
      end
    end
    note($sformatf("timer frame end seen waiting %0d cycles after frame b was seen taken", waiting_cycle - taken_b));
    if (waiting_cycle - taken_b < PERIOD_MINIMUM - 800 || waiting_cycle - taken_b > PERIOD_MINIMUM + 800) begin
      error($sformatf("timer frame end %0d cycles after the last frame end taken, expected %0d", waiting_cycle - taken_b, PERIOD_MINIMUM));
    end
    if (status[31:16] != 1) begin
      error($sformatf("OVERRUN %0d with the timer's frame end waiting, expected 1", status[31:16]));
    end
    expect_register(ADDRESS_FRAME_COUNT, 2, "FRAME_COUNT with a frame end waiting");

    // A command merges into the waiting frame end
    write_control(1'b1, 1'b1);
    read_register(ADDRESS_STATUS, status);
    if (status[31:16] != 2 || !status[2]) begin
      error($sformatf("STATUS %08h after a command merged into a waiting frame end, expected OVERRUN 2", status));
    end
    expect_register(ADDRESS_FRAME_COUNT, 2, "FRAME_COUNT after a merged frame end");

    // Release the stream (a, b, then c) and read a window during readout c
    note("stream released after two frames");
    ready_hold_low = 1'b0;
    ready_permille = 500;
    wait_frames_done(2);
    wait_frame_count(3, 100, taken);
    read_register(ADDRESS_CAL_WINDOW + 12'(window_word_index), data);
    check_waited("CAL_WINDOW read", core_cycle, 3);
    if (data !== window_word(window_word_index)) begin
      error($sformatf("CAL_WINDOW %0d reads %08h, expected %08h", window_word_index, data, window_word(window_word_index)));
    end
    wait_readout_done(3, taken);
    write_control(1'b0, 1'b0);
    finish_stream();
    expect_register(ADDRESS_FRAME_COUNT, 3, "FRAME_COUNT at the end");
    read_register(ADDRESS_STATUS, status);
    if (status[2:0] != 0) begin
      error($sformatf("STATUS %08h at the end, expected idle", status));
    end
  endtask

  // Core reset in every phase of a register read and write
  task automatic test_register_reset();
    logic [31:0] data;
    logic [31:0] count;
    logic [31:0] scale;
    bit completed;
    realtime request_time;
    realtime acknowledge_time;
    realtime fall_time;
    realtime rise_time;
    real offset_ns;
    int hold;
    int iteration;
    int served_before;
    int served_during;
    int served_after;
    int commanded_frames;
    frame_record frame;
    start_up();
    check_reset_values();
    check_unmapped();
    iteration = 0;
    served_before = 0;
    served_during = 0;
    served_after = 0;
    commanded_frames = 0;
    // Offsets are dense over forwarding and execution, sparse after the acknowledge
    for (int step = 0; step < 20; step++) begin
      offset_ns = step < 13 ? real'(step) * 3.1 : 40.0 + real'(step - 13) * 12.5;
      for (int write = 1; write >= 0; write--) begin
        iteration++;
        hold = random_range(0, 6);
        events_off();
        if (write == 0) begin
          scale = 32'(random_range(16'h0200, 16'hFFFF));
          write_register(ADDRESS_FLUX_SCALE, scale);
        end
        events_on();
        fork
          begin
            register_access(write == 1, write == 1 ? ADDRESS_CONTROL : ADDRESS_FLUX_SCALE, 32'h2, data, completed, hold);
          end
          begin
            wait (reg_req === 1'b1);
            #(offset_ns);
            fall_time = $realtime;
            pulse_core_reset(CORE_RESET_NS + (iteration % 5 == 0 ? 25.0 : 0.0));
            rise_time = $realtime;
          end
        join
        request_time = request_rise_time;
        acknowledge_time = acknowledge_rise_time;
        note($sformatf("%s with a core reset %0.1f ns after reg_req: reg_ack %0.1f ns after reg_req, reset released at %0.1f ns",
                       write == 1 ? "frame end command" : "FLUX_SCALE read", fall_time - request_time, acknowledge_time - request_time,
                       rise_time - request_time));
        if (acknowledge_time < fall_time) begin
          served_before++;
        end else if (acknowledge_time < rise_time) begin
          served_during++;
        end else begin
          served_after++;
        end
        if (!completed) begin
          error("a register access was abandoned without a register reset");
        end

        // A command acknowledged after the reset was executed after it, so its readout streams a frame of empty histograms
        if (write == 1 && acknowledge_time >= rise_time) begin
          frame = close_frame();
          frame.taken_cycle = core_cycle;
          commanded_frames++;
        end
        wait_cycles(100);
        events_off();
        wait_cycles(100);
        if (write == 1) begin
          read_register(ADDRESS_FRAME_COUNT, count);
          if (count !== (acknowledge_time < rise_time ? 0 : 1)) begin
            error($sformatf("frame end command with a core reset %0.1f ns after reg_req: FRAME_COUNT %0d, reg_ack %0.1f ns after reg_req",
                            fall_time - request_time, count, acknowledge_time - request_time));
          end
          if (count == 1 && expected_frames.size() > 0) begin
            wait_frames_done(frames_closed);
          end
        end else begin
          if (data !== (acknowledge_time < rise_time ? scale : 32'h0100)) begin
            error($sformatf("FLUX_SCALE read with a core reset %0.1f ns after reg_req: %08h, reg_ack %0.1f ns after reg_req",
                            fall_time - request_time, data, acknowledge_time - request_time));
          end
        end
        events_on();
      end
    end
    note($sformatf("%0d accesses met a core reset: %0d acknowledged before it, %0d during it, %0d after it; %0d frames from commands executed after the reset",
                   iteration, served_before, served_during, served_after, commanded_frames));
    pulse_core_reset(CORE_RESET_NS);
    wait_cycles(SWEEP_CYCLES);
    expect_register(ADDRESS_FRAME_COUNT, 0, "FRAME_COUNT after the last core reset");
  endtask

  // Short input at 1.25 GHz, so that every lane drops events
  task automatic flood_all_lanes(output logic [31:0] lost [LANES]);
    set_traffic(TRAFFIC_UNSURE, 1000);
    set_event_clocks(800);
    wait_cycles(1500);
    set_event_clocks(2000);
    wait_cycles(300);
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(ADDRESS_LOST_EVENTS + 12'(lane), lost[lane]);
      if (lost[lane] == 0) begin
        error($sformatf("no events lost on lane %0d at 1.25 GHz", lane));
      end
    end
  endtask

  // All resets together in mid-stream, then the core reset alone in mid-traffic, at minimum length
  task automatic test_resets();
    frame_record frame;
    logic [31:0] data;
    logic [31:0] lost_before [LANES];
    bit completed;
    int words [$];
    start_up();
    check_reset_values();
    events_off();
    write_flux_scale(16'(random_range(16'h0040, 16'h0400)));

    // Give traffic to one pixel in eight, so that the rest read the no-fit code and readouts are short
    subset_words(4, words);
    write_calibration(words);
    events_on();
    set_traffic(TRAFFIC_FREE, 1000);
    choose_profiles();
    wait_cycles(3000);

    // Frame 1 streams; all resets hit its middle with events arriving and a write in flight
    ready_permille = 700;
    frame_end_command(frame, 1'b0);
    events_off();
    wait (beat >= 150);
    ready_hold_low = 1'b1;
    events_on();
    set_traffic(TRAFFIC_UNSURE, 1000);
    wait_cycles(100);
    #(real'(random_below(1000)) / 1000.0);
    note("all resets together");
    fork
      begin
        register_access(1'b1, ADDRESS_FLUX_SCALE, 32'h1234, data, completed);
      end
      begin
        wait (reg_req === 1'b1);
        #(real'(random_below(40000)) / 1000.0);
        fork
          pulse_core_reset(CORE_RESET_NS);
          pulse_event_reset(EVENT_RESET_NS);
          pulse_register_reset(REGISTER_RESET_NS);
          begin
            #1.0;
            ready_hold_low = 1'b0;
          end
        join
      end
    join
    expect_register(ADDRESS_ID, ID_VALUE, "ID read in the first cycle after all resets");
    wait_cycles(SWEEP_CYCLES);
    check_reset_values();
    check_lost_events_zero();
    check_calibration_sample(4);
    write_flux_scale(16'(random_range(16'h0040, 16'h0400)));

    // Frame 2; the core reset alone hits its readout with events arriving
    set_traffic(TRAFFIC_FREE, 1000);
    choose_profiles();
    wait_cycles(3000);
    frame_end_command(frame, 1'b0);
    flood_all_lanes(lost_before);
    wait_cycles(100);
    note("core reset");
    fork
      begin
        pulse_core_reset(CORE_RESET_NS);
      end
      begin
        #10.0;
        register_access(1'b0, ADDRESS_ID, 0, data, completed);
        if (data !== ID_VALUE) begin
          error($sformatf("ID read across a core reset returned %08h", data));
        end
      end
    join
    read_register(ADDRESS_FRAME_COUNT, data);
    if (data !== 0) begin
      error($sformatf("FRAME_COUNT %0d read in the first cycle after a core reset", data));
    end
    wait_cycles(SWEEP_CYCLES);
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(ADDRESS_LOST_EVENTS + 12'(lane), data);
      if (data < lost_before[lane]) begin
        error($sformatf("LOST_EVENTS of lane %0d fell from %0d to %0d across a core reset", lane, lost_before[lane], data));
      end
    end
    check_reset_values();
    write_flux_scale(16'(random_range(16'h0040, 16'h0400)));

    // Frame 3 after the resets
    set_traffic(TRAFFIC_FREE, 1000);
    choose_profiles();
    wait_cycles(3000);
    frame_end_command(frame, 1'b0);
    events_off();
    finish_stream();
    expect_register(ADDRESS_FRAME_COUNT, 1, "FRAME_COUNT after the resets");
  endtask

  // Frames streamed with flux_ready held on chosen beats. The holds on beats 254 and 255 put word 255
  // through the stream's spare register in frames 1 and 2, and keep it out of it in frames 3 and 4.
  task automatic test_stream();
    frame_record frame;
    int words [$];
    string text;
    int patterns [4][$] = '{
      '{254, 1, 255, 2},
      '{0, 3, 1, 1, 127, 2, 128, 2, 253, 1, 254, 4},
      '{250, 1, 251, 2, 252, 1, 253, 5, 254, 2, 255, 1},
      '{254, 0, 255, 4}
    };
    start_up();
    check_reset_values();
    events_off();
    write_flux_scale(16'(random_range(16'h0040, 16'h0400)));

    // Calibrate one pixel in eight
    subset_words(4, words);
    write_calibration(words);
    ready_permille = 1000;

    foreach (patterns[index]) begin
      // Set the holds for the next frame once the stream is idle
      wait_frames_done(frames_closed);
      hold_schedule = '{default: 0};
      text = "";
      for (int pair = 0; pair < patterns[index].size(); pair += 2) begin
        hold_schedule[patterns[index][pair]] = patterns[index][pair + 1];
        text = {text, $sformatf(" %0d:%0d", patterns[index][pair], patterns[index][pair + 1])};
      end
      note($sformatf("frame %0d streams with holds (beat:cycles)%s", frames_closed + 1, text));

      // Count a short burst of traffic and end the frame
      events_on();
      set_traffic(TRAFFIC_FREE, 1000);
      choose_profiles();
      wait_cycles(1500);
      frame_end_command(frame, 1'b0);
      events_off();
    end
    finish_stream();
    expect_register(ADDRESS_FRAME_COUNT, $size(patterns), "FRAME_COUNT after the held frames");
  endtask

  // Test mode without scan shift: scan_clk clocks the core, the register port and every lane's
  // event side, and each reset pin acts without its synchronizer
  task automatic test_test_mode();
    frame_record frame;
    logic [31:0] data;
    logic [31:0] lost [LANES];
    bit completed;
    int words [$];
    note("resets in test mode");
    #0.05;
    core_rst_n = 1'b0;
    evt_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    on_core_reset();
    wait_cycles(test_reset_cycles);
    evt_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_reset_cycle = core_cycle;
    wait_cycles(SWEEP_CYCLES);
    check_reset_values();

    // Calibrate two words of each lane and give their pixels traffic
    write_flux_scale(16'(random_range(16'h0040, 16'h0400)));
    expect_register(ADDRESS_FLUX_SCALE, {16'b0, flux_scale}, "FLUX_SCALE in test mode");
    subset_words(2, words);
    write_calibration(words);
    check_calibration_sample(2);
    set_traffic(TRAFFIC_FREE, 400);
    choose_profiles();
    wait_cycles(test_traffic_cycles);

    // One frame, streamed and checked
    frame_end_command(frame, 1'b0);
    set_traffic(TRAFFIC_OFF, 0);
    finish_stream();
    expect_register(ADDRESS_FRAME_COUNT, 1, "FRAME_COUNT in test mode");
    check_lost_events_zero();

    // Every slot valid, so that every lane drops events
    note("overflow in test mode");
    set_traffic(TRAFFIC_UNSURE, 1000);
    wait_cycles(test_traffic_cycles);
    set_traffic(TRAFFIC_OFF, 0);
    wait_cycles(100);
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(ADDRESS_LOST_EVENTS + 12'(lane), lost[lane]);
      if (lost[lane] == 0) begin
        error($sformatf("no events lost on lane %0d with every slot valid in test mode", lane));
      end
    end

    // The event reset clears the counts
    note("event reset in test mode");
    pulse_event_reset(real'(test_reset_cycles * scan_period_ps) / 1000.0);
    wait_cycles(100);
    check_lost_events_zero();

    // The core reset clears the register map
    write_flux_scale(16'h1234);
    write_register(ADDRESS_FRAME_PERIOD, PERIOD_MINIMUM + 1);
    note("core reset in test mode");
    pulse_core_reset(real'(test_reset_cycles * scan_period_ps) / 1000.0);
    check_reset_values();

    // The register reset withdraws an acknowledge held high
    note("register reset in test mode");
    fork
      register_access(1'b0, ADDRESS_ID, '0, data, completed, 8);
      begin
        wait (reg_ack === 1'b1);
        #(real'(2 * scan_period_ps) / 1000.0);
        pulse_register_reset(real'(test_reset_cycles * scan_period_ps) / 1000.0);
        if (reg_ack !== 1'b0) begin
          error("reg_ack high after a register reset in test mode");
        end
      end
    join
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a register reset in test mode");
  endtask

  // Worst-case readout: every pixel with a window over all bins above bin 0, a decay that runs every
  // divide step, and peak input on every lane until the readout ends. The frame timer ends the next
  // frame at the minimum period, which must be taken without an overrun. Its readout takes sums from
  // lanes 2 and 5 alone, in turn, since both wait behind a flooded bank until every other lane's sums
  // are taken. Every pixel with a fit has a flux of its own, so a pixel converted twice, lost or
  // written for the wrong lane changes a streamed word.
  task automatic test_readout();
    frame_record frame;
    logic [31:0] status;
    longint taken;
    longint first_taken;
    longint timer_taken;
    int words [$];
    int order_lanes [2] = '{2, 5};
    int longest;
    int shared;
    start_up();
    check_reset_values();
    events_off();

    // A large scale spreads the fluxes over about 25 bits, so that no two pixels share one
    write_flux_scale(16'(random_range(16'h4000, 16'hFFFF)));
    full_windows = 1'b1;
    uncalibrated_words(words);
    write_calibration(words);
    write_register(ADDRESS_FRAME_PERIOD, PERIOD_MINIMUM);
    write_control(1'b1, 1'b0);

    // Frame 1 from peak input on every pixel, ended by command
    events_on();
    set_traffic(TRAFFIC_FREE, 1000);
    choose_decays();
    ready_permille = 1000;
    wait_cycles(6000);
    frame_end_command(frame, 1'b0);
    first_taken = frame.taken_cycle;
    longest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      longest += count_longest_divides(frame, lane);
    end
    note($sformatf("%0d of %0d pixels take the longest divide", longest, PIXELS));
    if (longest != PIXELS) begin
      error($sformatf("bench assumption: only %0d of %0d pixels take the longest divide", longest, PIXELS));
    end
    shared = count_shared_flux(frame);
    if (shared != 0) begin
      error($sformatf("bench assumption: %0d pixels of frame 1 share their flux with another pixel", shared));
    end

    // Peak input goes on, outside the windows, until the readout has ended
    wait_readout_done(1, taken);
    events_off();
    wait_frames_done(frame.number);

    // Frame 2 from events on lanes 2 and 5 alone, ended by the timer
    while (core_cycle < first_taken + PERIOD_MINIMUM - 5000) begin
      wait_cycles(1000);
    end
    events_on();
    foreach (order_lanes[index]) begin
      lane_mode[order_lanes[index]] = TRAFFIC_FREE;
      lane_permille[order_lanes[index]] = 1000;
    end
    choose_decays();
    wait_cycles(3000);

    // Flood bank 0 of both lanes at 1.25 GHz with events outside the windows, so that their scans stall
    note("lanes 2 and 5 flood bank 0");
    foreach (order_lanes[index]) begin
      event_period_ps[order_lanes[index]] = 806;
      lane_bank[order_lanes[index]] = 0;
      lane_mode[order_lanes[index]] = TRAFFIC_UNSURE;
    end
    frame = close_frame();
    longest = count_longest_divides(frame, 2) + count_longest_divides(frame, 5);
    note($sformatf("%0d of 128 pixels of lanes 2 and 5 take the longest divide", longest));
    if (longest != 128) begin
      error($sformatf("bench assumption: only %0d of 128 pixels of lanes 2 and 5 take the longest divide", longest));
    end
    shared = count_shared_flux(frame);
    if (shared != 0) begin
      error($sformatf("bench assumption: %0d pixels of frame 2 with a fit share their flux with another pixel", shared));
    end

    // The timer's frame end comes at the minimum period after frame 1 was taken
    wait_frame_count(2, 20, timer_taken);
    note($sformatf("timer frame end seen %0d cycles after frame 1 was taken", timer_taken - first_taken));
    if (timer_taken - first_taken < PERIOD_MINIMUM || timer_taken - first_taken > PERIOD_MINIMUM + 200) begin
      error($sformatf("timer frame end %0d cycles after the last frame end taken, expected %0d", timer_taken - first_taken, PERIOD_MINIMUM + 2));
    end
    read_register(ADDRESS_STATUS, status);
    if (status[31:16] != 0 || status[2]) begin
      error($sformatf("STATUS %08h after back-to-back frames at the minimum period, expected no overrun and nothing waiting", status));
    end
    write_control(1'b0, 1'b0);

    // Release lanes 2 and 5 once every other lane's sums are taken. Those 384 pixels have no fit and
    // take about 20 cycles each in the slope unit.
    wait_cycles(FLOOD_HOLD_CYCLES);
    events_off();
    set_event_clocks(2000);
    wait_frames_done(frame.number);
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after back-to-back frames");
    expect_register(ADDRESS_FRAME_COUNT, 2, "FRAME_COUNT after back-to-back frames");

    $display("FIGURE readout_cycles %0d", readout_longest);
  endtask

  // Core reset in each cycle of a window during readouts of empty frames. Every pixel of an empty
  // frame is a no-fit, so the arbiter chooses entries at one steady pace, and a window as long as
  // one pixel's share of the readout puts a reset between a choice and the copy in the next cycle.
  // Each reset is followed by a frame with fits, checked word for word, before the next readout.
  task automatic test_readout_reset();
    frame_record frame;
    longint request_cycle;
    longint reference_length;
    longint length;
    int words [$];
    int pixel_share;
    int resets;
    real reset_ns;

    // Clock reg_clk at twelve core periods, so that every register access crosses into the core
    // on the same core_clk edge relative to its request and identical readouts run cycle for cycle
    register_period_ps = 12 * (core_high_ps + core_low_ps);
    reset_ns = real'(3 * register_period_ps + core_high_ps + core_low_ps) / 1000.0;
    start_core_reset_ns = reset_ns;
    start_up();
    check_reset_values();

    // Calibrate one word of each lane and its last word, which the readout writes last
    for (int lane = 0; lane < LANES; lane++) begin
      words.push_back(32 * lane + random_below(31));
      words.push_back(32 * lane + 31);
    end
    set_traffic(TRAFFIC_OFF, 0);
    write_calibration(words);

    // Time an empty readout from the request of its frame end to its first word
    empty_readout(1'b1, reset_ns, request_cycle);
    reference_length = offer_cycle[offer_cycle.size() - 1] - request_cycle;
    pixel_share = int'((reference_length + 511) / 512);
    note($sformatf("an empty readout offers its first word %0d cycles after its request, at most %0d cycles a pixel on average",
                   reference_length, pixel_share));
    if (RESET_WINDOW_START + RESET_WINDOW_CYCLES > reference_length / 2) begin
      error($sformatf("bench assumption: the reset window ends at cycle %0d, past the first half of the readout",
                      RESET_WINDOW_START + RESET_WINDOW_CYCLES));
    end

    // Reset each readout at the next cycle of the window, then check the next frame
    resets = 0;
    for (int offset = RESET_WINDOW_START; offset < RESET_WINDOW_START + RESET_WINDOW_CYCLES; offset++) begin
      empty_readout(1'b0, reset_ns, request_cycle);
      while (core_cycle < request_cycle + offset) begin
        @(negedge core_clk);
      end
      if (core_cycle != request_cycle + offset) begin
        fail($sformatf("bench assumption: the reset for cycle %0d after the request came at cycle %0d", offset, core_cycle - request_cycle));
      end
      note($sformatf("core reset %0d cycles after the frame end request", offset));
      pulse_core_reset(reset_ns);
      resets++;
      wait_cycles(SWEEP_CYCLES);
      write_flux_scale(16'(random_range(16'h0040, 16'hFFFF)));
      set_traffic(TRAFFIC_FREE, 1000);
      choose_profiles();
      wait_cycles(400);
      frame_end_command(frame, 1'b0);
      events_off();
      finish_stream();
    end
    note($sformatf("%0d core resets at consecutive cycles %0d to %0d after the request of identical readouts, against %0d cycles a pixel",
                   resets, RESET_WINDOW_START, RESET_WINDOW_START + resets - 1, pixel_share));
    if (resets < pixel_share) begin
      error($sformatf("%0d core resets at consecutive cycles cover less than a pixel's share of %0d cycles", resets, pixel_share));
    end

    // The readout still runs cycle for cycle as the first one
    empty_readout(1'b1, reset_ns, request_cycle);
    length = offer_cycle[offer_cycle.size() - 1] - request_cycle;
    if (length != reference_length) begin
      error($sformatf("an empty readout offered its first word %0d cycles after its request, the first one after %0d", length, reference_length));
    end
    expect_register(ADDRESS_FRAME_COUNT, 1, "FRAME_COUNT after the last empty readout");
  endtask

  // Start the readout of a frame with no counts from a fresh core reset. A whole readout is streamed
  // and checked like any other frame, with the event clocks stopped after the reset window.
  task automatic empty_readout(input bit whole, input real reset_ns, output longint request_cycle);
    frame_record frame;
    events_on();
    pulse_core_reset(reset_ns);
    wait_cycles(SWEEP_CYCLES);
    frame = close_frame();
    frame.measure_readout = whole;
    note($sformatf("frame end request for empty frame %0d", frame.number));
    write_control(1'b0, 1'b1);
    request_cycle = request_rise_cycle;
    frame.command_cycle = request_cycle;
    frame.taken_cycle = core_cycle;
    if (whole) begin
      wait_cycles(int'(request_cycle + RESET_WINDOW_START + RESET_WINDOW_CYCLES - core_cycle));
      events_off();
      finish_stream();
    end
  endtask

  // Fits at both ends of the slope unit's range in one frame, with FLUX_SCALE at its largest and
  // dark rates of zero so that no flux clamps at either end:
  // - steep pixels (even lanes): about 3,000 counts in bin 1, then one count in bin 2 on slot 0's
  //   pixel, whose quotient passes 2^32 - 1 and saturates, and two on slot 1's, whose quotient
  //   stays just under 2^32 and takes every quotient bit from the divide;
  // - wide pixels (odd lanes): about 3,350 counts in each of bins 29 and 31, which put Sx above
  //   2^32, so that the multiplier's most significant digit of Sx is not zero.
  // Each pixel's class is checked on its counts before the frame end.
  task automatic test_fit_range();
    frame_record frame;
    int word;
    int pixel;
    int steep_saturated [$];
    int steep_full [$];
    int wide [$];
    logic signed [127:0] denominator;
    logic signed [127:0] numerator;
    logic signed [127:0] quotient;
    logic [127:0] sum_x;
    longint started;
    bit sending;
    start_up();
    check_reset_values();
    events_off();
    write_flux_scale(16'hFFFF);

    // One word of each lane, its pixels given their windows, zero dark rates and their patterns
    for (int lane = 0; lane < LANES; lane++) begin
      word = 32 * lane + random_below(32);
      for (int half = 0; half < 2; half++) begin
        pixel = 2 * word + half;
        calibration_first[pixel] = lane % 2 == 0 ? 5'd1 : 5'(random_range(12, 29));
        calibration_last[pixel] = lane % 2 == 0 ? 5'd2 : 5'd31;
        calibration_dark[pixel] = 16'd0;
        calibrated[pixel] = 1'b1;
      end
      write_register(ADDRESS_CAL_WINDOW + 12'(word), window_word(word));
      write_register(ADDRESS_CAL_DARK + 12'(word), dark_word(word));
      for (int slot = 0; slot < 2; slot++) begin
        pattern_step[lane][slot] = 0;
        if (lane % 2 == 0) begin
          pattern_pixel[lane][slot] = 2 * word + slot - 64 * lane;
          pattern_interval[lane][slot][0] = int'(bin_interval(1));
          pattern_interval[lane][slot][1] = int'(bin_interval(1));
          pattern_left[lane][slot] = 3001;
        end else begin
          pattern_pixel[lane][slot] = 2 * word + 1 - 64 * lane;
          pattern_interval[lane][slot][slot] = int'(bin_interval(31));
          pattern_interval[lane][slot][1 - slot] = int'(bin_interval(29));
          pattern_left[lane][slot] = 3351;
        end
      end
      if (lane % 2 == 0) begin
        steep_saturated.push_back(2 * word);
        steep_full.push_back(2 * word + 1);
      end else begin
        wide.push_back(2 * word + 1);
      end
      pattern_on[lane] = 1'b1;
      lane_mode[lane] = TRAFFIC_PATTERN;
    end
    refresh_active();
    check_calibration_sample(2);
    events_on();

    // Fill, then give the steep pixels their counts in bin 2 while the other slots are idle
    for (int round = 0; round < 2; round++) begin
      started = core_cycle;
      do begin
        wait_cycles(200);
        sending = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (pattern_left[lane][0] != 0 || pattern_left[lane][1] != 0) begin
            sending = 1'b1;
          end
        end
        if (core_cycle - started > 20000) begin
          fail("bench assumption: the pattern slots did not send their events in 20,000 cycles");
        end
      end while (sending);
      if (round == 0) begin
        for (int lane = 0; lane < LANES; lane += 2) begin
          for (int slot = 0; slot < 2; slot++) begin
            pattern_interval[lane][slot][0] = int'(bin_interval(2));
            pattern_interval[lane][slot][1] = int'(bin_interval(2));
            pattern_left[lane][slot] = slot + 1;
          end
        end
      end
    end
    events_off();
    for (int lane = 0; lane < LANES; lane++) begin
      pattern_on[lane] = 1'b0;
      pattern_left[lane] = '{-1, -1};
    end
    check_lost_events_zero();

    // The class of each pixel from its own counts
    foreach (steep_saturated[index]) begin
      pixel = steep_saturated[index];
      fit_terms(counts[pixel], int'(calibration_first[pixel]), int'(calibration_last[pixel]), denominator, numerator);
      if (denominator == 0 || numerator >= 0 || ((-numerator) <<< 24) / denominator <= 128'sh0_FFFF_FFFF) begin
        fail($sformatf("bench assumption: pixel %0d (%0d counts in bin 1, %0d in bin 2) has no saturating quotient",
                       pixel, counts[pixel][1], counts[pixel][2]));
      end
      note($sformatf("pixel %0d: %0d counts in bin 1 and %0d in bin 2, quotient saturates, flux %08h expected",
                     pixel, counts[pixel][1], counts[pixel][2],
                     flux_of(counts[pixel], int'(calibration_first[pixel]), int'(calibration_last[pixel]), 16'd0, flux_scale)));
    end
    foreach (steep_full[index]) begin
      pixel = steep_full[index];
      fit_terms(counts[pixel], int'(calibration_first[pixel]), int'(calibration_last[pixel]), denominator, numerator);
      quotient = denominator == 0 || numerator >= 0 ? 128'sd0 : ((-numerator) <<< 24) / denominator;
      if (quotient < 128'sh0_8000_0000 || quotient > 128'sh0_FFFF_FFFE) begin
        fail($sformatf("bench assumption: pixel %0d (%0d counts in bin 1, %0d in bin 2) has quotient %0h, outside [2^31, 2^32 - 2]",
                       pixel, counts[pixel][1], counts[pixel][2], quotient));
      end
      note($sformatf("pixel %0d: %0d counts in bin 1 and %0d in bin 2, quotient %08h, flux %08h expected",
                     pixel, counts[pixel][1], counts[pixel][2], quotient[31:0],
                     flux_of(counts[pixel], int'(calibration_first[pixel]), int'(calibration_last[pixel]), 16'd0, flux_scale)));
    end
    foreach (wide[index]) begin
      pixel = wide[index];
      sum_x = 0;
      for (int bin = int'(calibration_first[pixel]); bin <= int'(calibration_last[pixel]); bin++) begin
        sum_x += 128'(counts[pixel][bin] > COUNTER_MAX ? COUNTER_MAX : counts[pixel][bin]) * 128'(center_of(bin));
      end
      if (sum_x < 128'h1_0000_0000 || flux_of(counts[pixel], int'(calibration_first[pixel]), int'(calibration_last[pixel]), 16'd0, flux_scale) == 0) begin
        fail($sformatf("bench assumption: pixel %0d (%0d counts in bin 29, %0d in bin 31) has Sx %0d, below 2^32, or a flux of zero",
                       pixel, counts[pixel][29], counts[pixel][31], sum_x));
      end
      note($sformatf("pixel %0d: %0d counts in bin 29 and %0d in bin 31, Sx %0d, flux %08h expected",
                     pixel, counts[pixel][29], counts[pixel][31], sum_x,
                     flux_of(counts[pixel], int'(calibration_first[pixel]), int'(calibration_last[pixel]), 16'd0, flux_scale)));
    end

    // One frame, streamed and checked
    ready_permille = 1000;
    frame_end_command(frame, 1'b0);
    finish_stream();
    expect_register(ADDRESS_FRAME_COUNT, 1, "FRAME_COUNT after the frame of full-range fits");
  endtask

  // Main

  initial begin : watchdog
    #400_000.0;
    fail("watchdog: the run took over 400 us of simulated time");
  end

  initial begin : main
    string text;
    if ($value$plusargs("test=%s", text)) begin
      test_name = text;
    end
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      core_high_ps = int'(core_period_ns * 500.0);
      core_low_ps = int'(core_period_ns * 1000.0) - core_high_ps;
    end
    test_mode = test_name == "test_mode";
    random_state ^= 64'(seed) * 64'h1000_0000_01B3;
    void'(random_word());
    for (int lane = 0; lane < LANES; lane++) begin
      event_phase_ps[lane] = 137 * lane + 61;
      lane_mode[lane] = TRAFFIC_OFF;
      lane_permille[lane] = 0;
      lane_bank[lane] = -1;
      lane_sent[lane] = 0;
      pattern_on[lane] = 1'b0;
      pattern_left[lane] = '{-1, -1};
    end
    set_event_clocks(2000);
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      calibration_first[pixel] = '0;
      calibration_last[pixel] = '0;
      calibration_dark[pixel] = '0;
      known_valid[pixel] = 1'b0;
      unsure_valid[pixel] = 1'b0;
      last_time[pixel] = '0;
      calibrated[pixel] = 1'b0;
      heavy[pixel] = 1'b0;
    end
    refresh_active();
    open_boundary = new();
    cross_target = open_boundary;
    note($sformatf("test %s, seed %0d, core_clk %0d ps", test_name, seed, core_high_ps + core_low_ps));

    case (test_name)
      "workload": test_workload();
      "saturation": test_saturation();
      "register_reset": test_register_reset();
      "resets": test_resets();
      "test_mode": test_test_mode();
      "stream": test_stream();
      "readout": test_readout();
      "readout_reset": test_readout_reset();
      "fit_range": test_fit_range();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(100);
    if (expected_frames.size() != 0) begin
      error($sformatf("%0d frames were never streamed", expected_frames.size()));
    end
    note($sformatf("%0d frames checked, %0d no-fit and %0d zero pixels seen; %0d pixels with bin 0 in the window left unchecked after events of unknown count",
                   frames_checked, no_fit_seen, zero_seen, bin0_skipped));
    if (crossing_pixels > 0) begin
      note($sformatf("%0d pixels had updates across a frame end: %0d with one split point that fits, %0d split inside their updates",
                     crossing_pixels, crossing_resolved, crossing_split));
    end
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
