// Lane testbench

`timescale 1ns/1ps

module hfe_lane_tb;

  import lane_model_pkg::*;

  // Must equal the lane's PIXELS, which the bench may not override
  localparam int PIXELS = 64;
  localparam int FIT_DEPTH = 4;
  localparam int SUM_DEPTH = 2;
  localparam int QUIET_CYCLES = 64;
  localparam int CORE_RESET_CYCLES = 34;
  localparam int EVT_RESET_CYCLES = 4;

  localparam int STATE_NO = 0;
  localparam int STATE_YES = 1;
  localparam int STATE_MAYBE = 2;

  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_UNIFORM = 1;
  localparam int TRAFFIC_PAIR = 2;

  // Ports
  logic core_clk = 1'b0;
  logic core_reset = 1'b0;
  logic evt_clk = 1'b0;
  logic evt_rst_n = 1'b0;
  logic [53:0] evt_data = '0;
  logic fit_valid = 1'b0;
  logic [5:0] fit_pixel = '0;
  logic [4:0] fit_first = '0;
  logic [4:0] fit_last = '0;
  logic fit_credit;
  logic sum_valid;
  logic [5:0] sum_pixel;
  logic [20:0] sum_count;
  logic [40:0] sum_x;
  logic [61:0] sum_xx;
  logic [35:0] sum_y;
  logic [55:0] sum_xy;
  logic sum_credit = 1'b0;
  logic [15:0] lost_events;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  // Clock that the lane samples evt_data on, core_clk in test mode
  logic sample_clock;
  assign sample_clock = test_mode ? core_clk : evt_clk;

  hfe_lane dut (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .evt_clk(evt_clk),
    .evt_rst_n(evt_rst_n),
    .evt_data(evt_data),
    .fit_valid(fit_valid),
    .fit_pixel(fit_pixel),
    .fit_first(fit_first),
    .fit_last(fit_last),
    .fit_credit(fit_credit),
    .sum_valid(sum_valid),
    .sum_pixel(sum_pixel),
    .sum_count(sum_count),
    .sum_x(sum_x),
    .sum_xx(sum_xx),
    .sum_y(sum_y),
    .sum_xy(sum_xy),
    .sum_credit(sum_credit),
    .lost_events(lost_events),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Fit command with its expected outcome
  class Expectation;
    int pixel;
    int first;
    int last;
    int counts[BINS];
    int bin0_extra;
    bit split;
    bit after_reset;
    longint sent_cycle;
  endclass

  // Run settings
  string test_name = "workload";
  int seed = 1;
  int unsigned seeded_draw;
  int errors = 0;
  int core_period_ps = 889;
  real watchdog_us = 400.0;
  bit verbose = 1'b0;
  bit first_cycle_access = 1'b0;
  bit slow_sums = 1'b1;

  // Run lengths, held in variables so that Verilator keeps the loops rolled
  int pixels = PIXELS;
  int bin_count = BINS;
  int workload_frames = 4;
  int fill_rounds = 2;
  int hazard_segments = 20;
  int hazard_periods = 14;
  int hazard_period_cycles = 18;
  int reset_rounds = 3;
  int core_offsets = 10;
  int evt_offsets = 6;
  int both_rounds = 8;
  int overflow_bursts = 2;
  int pointer_span = 16;
  int test_rounds = 3;
  int test_overflow_entries = 200;

  // Clock controls
  int evt_period_ps = 2000;
  int evt_drift_ps = 0;
  bit evt_drift_on = 1'b1;
  longint core_cycle = 0;

  // Traffic controls
  int traffic_mode = TRAFFIC_IDLE;
  bit hold_mode = 1'b0;
  bit single_slots = 1'b0;
  bit pixel_open[PIXELS];
  bit pixel_held[PIXELS];
  longint last_presented[PIXELS];
  logic [53:0] manual_queue[$];
  int pair_pixel[2];
  int pair_bin[2];
  longint pair_entries_left = 0;

  // Scoreboard
  int counts[PIXELS][BINS];
  int bin0_extra[PIXELS];
  int valid_state[PIXELS];
  int last_time[PIXELS];
  longint presented_events = 0;
  longint hold_presented = 0;
  int target_pixel = -1;
  bit target_recording = 1'b0;
  int target_ops[$];
  int target_tags[$];
  int target_found = -1;
  int current_tag = 0;

  // Fit and sum channels
  int fit_queue_pixel[$];
  int fit_queue_first[$];
  int fit_queue_last[$];
  bit fit_queue_split[$];
  Expectation expect_queue[$];
  int fit_pending[PIXELS];
  int fit_credits = FIT_DEPTH;
  int sums_held = 0;
  longint credit_due[$];
  int core_reset_request = 0;
  bit core_reset_seen = 1'b0;
  int reset_edges = 0;
  bit armed = 1'b0;
  longint results_checked = 0;

  // Lost-event bookkeeping
  int lost_previous = 0;
  bit lost_may_fall = 1'b1;
  longint hold_accepted = 0;

  // Error report
  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR at core cycle %0d: %s", core_cycle, text);
    if (errors >= 20) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // Core clock from +period_ns
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period_ps = int'(period_ns * 1000.0);
    end
    forever begin
      #((core_period_ps / 2) / 1000.0);
      core_clk = 1'b1;
      #((core_period_ps - core_period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // Event clock with a drifting phase, stopped in test mode
  initial begin
    int period;
    #(0.137);
    forever begin
      period = evt_period_ps + evt_drift_ps;
      if (evt_drift_on) begin
        evt_drift_ps += int'($urandom_range(0, 2)) - 1;
        if (evt_drift_ps > 8) begin
          evt_drift_ps = 8;
        end
        if (evt_drift_ps < -8) begin
          evt_drift_ps = -8;
        end
      end
      #((period / 2) / 1000.0);
      evt_clk = !test_mode;
      #((period - period / 2) / 1000.0);
      evt_clk = 1'b0;
    end
  end

  // Watchdog
  initial begin
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL watchdog at %0.1f us, core cycle %0d", watchdog_us, core_cycle);
    $finish;
  end

  // Scoreboard events

  function automatic void record_update(int pixel, int k);
    if (pixel == target_pixel && target_recording) begin
      target_ops.push_back(k);
      target_tags.push_back(current_tag);
    end else begin
      counts[pixel][k] = saturating_add(counts[pixel][k], 1);
    end
  endfunction

  function automatic logic [26:0] slot_of(int pixel, int time_value);
    logic [26:0] slot;
    slot[26] = 1'b1;
    slot[25:20] = pixel[5:0];
    slot[19:0] = time_value[19:0];
    last_presented[pixel] = core_cycle;
    presented_events++;
    return slot;
  endfunction

  // Event in bin k, or a zero interval for a pixel whose time is uncertain
  function automatic logic [26:0] certain_event(int pixel, int k);
    int time_value;
    if (valid_state[pixel] == STATE_MAYBE) begin
      time_value = last_time[pixel];
      bin0_extra[pixel]++;
      valid_state[pixel] = STATE_YES;
    end else begin
      time_value = (last_time[pixel] + bin_low(k) + int'($urandom_range(0, bin_span(k) - 1))) & TIME_MASK;
      if (valid_state[pixel] == STATE_NO) begin
        valid_state[pixel] = STATE_YES;
      end else begin
        record_update(pixel, k);
      end
    end
    last_time[pixel] = time_value;
    return slot_of(pixel, time_value);
  endfunction

  // Event that may be dropped, with a zero interval so that only bin 0 is uncertain
  function automatic logic [26:0] hold_event(int pixel);
    if (valid_state[pixel] == STATE_NO) begin
      valid_state[pixel] = STATE_MAYBE;
    end else begin
      bin0_extra[pixel]++;
    end
    hold_presented++;
    return slot_of(pixel, last_time[pixel]);
  endfunction

  function automatic logic [26:0] idle_slot();
    logic [26:0] slot;
    slot = 27'($urandom());
    slot[26] = 1'b0;
    return slot;
  endfunction

  function automatic int random_bin();
    return int'($urandom_range(0, BINS - 1));
  endfunction

  function automatic int random_open_pixel();
    int pixel;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      pixel = int'($urandom_range(0, PIXELS - 1));
      if (pixel_open[pixel] && !pixel_held[pixel]) begin
        return pixel;
      end
    end
    return -1;
  endfunction

  function automatic logic [26:0] traffic_slot();
    int pixel;
    pixel = random_open_pixel();
    if (pixel < 0) begin
      return idle_slot();
    end
    if (hold_mode) begin
      return hold_event(pixel);
    end
    return certain_event(pixel, random_bin());
  endfunction

  function automatic logic [53:0] next_entry();
    logic [26:0] older;
    logic [26:0] newer;
    int shape;
    if (manual_queue.size() > 0) begin
      return manual_queue.pop_front();
    end
    if (traffic_mode == TRAFFIC_UNIFORM) begin
      shape = single_slots ? int'($urandom_range(0, 2)) : 0;
      older = (shape == 2) ? idle_slot() : traffic_slot();
      newer = (shape == 1) ? idle_slot() : traffic_slot();
      return {newer, older};
    end
    if (traffic_mode == TRAFFIC_PAIR && pair_entries_left > 0) begin
      pair_entries_left--;
      older = certain_event(pair_pixel[0], pair_bin[0]);
      newer = certain_event(pair_pixel[1], pair_bin[1]);
      return {newer, older};
    end
    return {idle_slot(), idle_slot()};
  endfunction

  // Event driver
  always @(posedge sample_clock) begin
    evt_data <= next_entry();
  end

  // Pixels lose their times and counts at a core reset
  function automatic void scoreboard_core_reset();
    for (int pixel = 0; pixel < pixels; pixel++) begin
      for (int k = 0; k < bin_count; k++) begin
        counts[pixel][k] = 0;
      end
      bin0_extra[pixel] = 0;
      valid_state[pixel] = STATE_NO;
      last_time[pixel] = int'($urandom_range(0, TIME_MASK));
    end
    target_pixel = -1;
    target_recording = 1'b0;
  endfunction

  // Sums check
  function automatic bit sums_equal(sums_t a, sums_t b);
    return a.count == b.count && a.x == b.x && a.xx == b.xx && a.y == b.y && a.xy == b.xy;
  endfunction

  function automatic string sums_text(sums_t value);
    return $sformatf("count %0d x %0d xx %0d y %0d xy %0d", value.count, value.x, value.xx, value.y, value.xy);
  endfunction

  function automatic void resolve_split(Expectation expected, sums_t got);
    int trial[BINS];
    int found;
    found = -1;
    for (int taken = 0; taken <= target_ops.size() && found < 0; taken++) begin
      trial = expected.counts;
      for (int index = 0; index < taken; index++) begin
        trial[target_ops[index]] = saturating_add(trial[target_ops[index]], 1);
      end
      if (sums_equal(fit_sums(trial, expected.first, expected.last), got)) begin
        found = taken;
      end
    end
    if (found < 0) begin
      fail($sformatf("pixel %0d: no order of its %0d word updates around the clear gives %s",
                     expected.pixel, target_ops.size(), sums_text(got)));
      found = target_ops.size();
    end
    for (int index = found; index < target_ops.size(); index++) begin
      counts[expected.pixel][target_ops[index]] = saturating_add(counts[expected.pixel][target_ops[index]], 1);
    end
    target_found = found;
    target_recording = 1'b0;
  endfunction

  function automatic void check_result(Expectation expected, sums_t got);
    int trial[BINS];
    sums_t rest;
    longint bin0;
    int high;
    if (expected.split) begin
      resolve_split(expected, got);
      return;
    end
    trial = expected.counts;
    if (expected.bin0_extra > 0 && expected.first == 0 && expected.last >= 0) begin
      trial[0] = 0;
      rest = fit_sums(trial, expected.first, expected.last);
      bin0 = got.count - rest.count;
      high = saturating_add(expected.counts[0], expected.bin0_extra);
      if (bin0 < expected.counts[0] || bin0 > high) begin
        fail($sformatf("pixel %0d window [%0d,%0d]: bin 0 count %0d outside %0d to %0d",
                       expected.pixel, expected.first, expected.last, bin0, expected.counts[0], high));
        return;
      end
      trial[0] = int'(bin0);
      hold_accepted += bin0 - longint'(expected.counts[0]);
    end
    if (!sums_equal(fit_sums(trial, expected.first, expected.last), got)) begin
      fail($sformatf("pixel %0d window [%0d,%0d]: got %s, expected %s", expected.pixel, expected.first, expected.last,
                     sums_text(got), sums_text(fit_sums(trial, expected.first, expected.last))));
    end
  endfunction

  // Report a command that the lane dropped in the first cycle after a core reset, then
  // return its counts and credit and send it again so that the run goes on
  function automatic void take_back(Expectation lost);
    fail($sformatf("fit command for pixel %0d, sent in the first cycle after core reset at core cycle %0d, was dropped",
                   lost.pixel, lost.sent_cycle));
    for (int k = 0; k < bin_count; k++) begin
      counts[lost.pixel][k] = saturating_add(counts[lost.pixel][k], lost.counts[k]);
    end
    bin0_extra[lost.pixel] += lost.bin0_extra;
    fit_credits++;
    fit_queue_pixel.push_back(lost.pixel);
    fit_queue_first.push_back(lost.first);
    fit_queue_last.push_back(lost.last);
    fit_queue_split.push_back(lost.split);
  endfunction

  function automatic Expectation take_expectation(int pixel, int first, int last, bit split);
    Expectation expected;
    expected = new();
    expected.pixel = pixel;
    expected.first = first;
    expected.last = last;
    expected.split = split;
    expected.sent_cycle = core_cycle;
    for (int k = 0; k < bin_count; k++) begin
      expected.counts[k] = counts[pixel][k];
      counts[pixel][k] = 0;
    end
    expected.bin0_extra = bin0_extra[pixel];
    bin0_extra[pixel] = 0;
    return expected;
  endfunction

  function automatic void release_pixel(int pixel);
    if (fit_pending[pixel] > 0) begin
      fit_pending[pixel]--;
    end
    if (fit_pending[pixel] == 0) begin
      pixel_open[pixel] = 1'b1;
    end
  endfunction

  // Hold a sum entry for a few cycles, and outside the workload sometimes for long enough
  // that the lane runs out of sum credits
  function automatic longint sum_hold();
    if (slow_sums && $urandom_range(0, 9) < 2) begin
      return longint'($urandom_range(50, 300));
    end
    return longint'($urandom_range(0, 3));
  endfunction

  // Core side: reset, fit commands, sums and credits
  always @(posedge core_clk) begin
    Expectation expected;
    sums_t got;
    bit next_reset;
    core_cycle++;
    fit_valid <= 1'b0;
    sum_credit <= 1'b0;

    if (core_reset) begin
      if (!core_reset_seen) begin
        scoreboard_core_reset();
      end
      core_reset_seen = 1'b1;
      armed = 1'b1;
      fit_credits = FIT_DEPTH;
      sums_held = 0;
      credit_due.delete();
      while (expect_queue.size() > 0) begin
        expected = expect_queue.pop_front();
        release_pixel(expected.pixel);
      end
    end else if (armed) begin
      core_reset_seen = 1'b0;

      // Count returned fit credits
      if (verbose && (fit_credit || sum_valid)) begin
        $display("  core cycle %0d: fit_credit %0d sum_valid %0d sum_pixel %0d", core_cycle, fit_credit, sum_valid, sum_pixel);
      end
      if (fit_credit) begin
        fit_credits++;
        assert (fit_credits <= FIT_DEPTH)
        else fail($sformatf("fit credits %0d above the depth %0d", fit_credits, FIT_DEPTH));
      end

      // Check sums in command order
      if (sum_valid) begin
        sums_held++;
        assert (sums_held <= SUM_DEPTH)
        else fail($sformatf("sum sent without a credit, %0d held", sums_held));
        got.count = longint'(sum_count);
        got.x = longint'(sum_x);
        got.xx = longint'(sum_xx);
        got.y = longint'($signed(sum_y));
        got.xy = longint'($signed(sum_xy));
        if (expect_queue.size() == 0) begin
          fail($sformatf("sums for pixel %0d with no fit command outstanding", sum_pixel));
        end else begin
          expected = expect_queue.pop_front();
          if (int'(sum_pixel) != expected.pixel && expected.after_reset && expect_queue.size() > 0) begin
            take_back(expected);
            expected = expect_queue.pop_front();
          end
          if (int'(sum_pixel) != expected.pixel) begin
            fail($sformatf("sums for pixel %0d, expected pixel %0d", sum_pixel, expected.pixel));
          end else begin
            check_result(expected, got);
          end
          results_checked++;
          release_pixel(expected.pixel);
        end
        credit_due.push_back(core_cycle + sum_hold());
      end

      // Free sum entries after a short random delay
      if (credit_due.size() > 0 && credit_due[0] <= core_cycle) begin
        void'(credit_due.pop_front());
        sums_held--;
        sum_credit <= 1'b1;
      end
    end

    // Quiet outputs once the reset has passed the pin registers
    reset_edges = core_reset ? reset_edges + 1 : 0;
    if (reset_edges > 3 && (sum_valid || fit_credit)) begin
      fail("sum_valid or fit_credit while core_reset is asserted");
    end

    // Drive the reset and the next fit command
    next_reset = core_reset_request > 0;
    if (next_reset) begin
      core_reset_request--;
    end
    core_reset <= next_reset;
    if (!next_reset && armed && (first_cycle_access || !core_reset) && fit_queue_pixel.size() > 0 && fit_credits > 0) begin
      expected = take_expectation(fit_queue_pixel[0], fit_queue_first[0], fit_queue_last[0], fit_queue_split[0]);
      expected.after_reset = core_reset;
      expect_queue.push_back(expected);
      fit_valid <= 1'b1;
      if (verbose) begin
        $display("  core cycle %0d: fit command for pixel %0d [%0d,%0d]", core_cycle, expected.pixel, expected.first, expected.last);
      end
      fit_pixel <= 6'(fit_queue_pixel.pop_front());
      fit_first <= 5'(fit_queue_first.pop_front());
      fit_last <= 5'(fit_queue_last.pop_front());
      void'(fit_queue_split.pop_front());
      fit_credits--;
      assert (fit_credits >= 0)
      else fail("fit credits below zero");
    end
  end

  // Lost-event count never falls outside a reset
  always @(posedge core_clk) begin
    if (!core_reset && armed && !lost_may_fall && int'(lost_events) < lost_previous) begin
      fail($sformatf("lost_events fell from %0d to %0d", lost_previous, lost_events));
    end
    lost_previous = int'(lost_events);
  end

  // Helpers

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_evt(int cycles);
    repeat (cycles) @(posedge sample_clock);
  endtask

  task automatic wait_manual_empty();
    while (manual_queue.size() > 0) begin
      @(posedge sample_clock);
    end
    @(posedge sample_clock);
  endtask

  task automatic wait_quiet(int first_pixel, int pixel_count);
    bit quiet;
    quiet = 1'b0;
    while (!quiet) begin
      @(posedge core_clk);
      quiet = 1'b1;
      for (int pixel = first_pixel; pixel < first_pixel + pixel_count; pixel++) begin
        if (core_cycle - last_presented[pixel] < QUIET_CYCLES) begin
          quiet = 1'b0;
        end
      end
    end
  endtask

  task automatic wait_results();
    bit pending;
    pending = 1'b1;
    while (pending) begin
      @(posedge core_clk);
      pending = fit_queue_pixel.size() > 0 || expect_queue.size() > 0;
    end
  endtask

  task automatic wait_pixel_result(int pixel);
    while (fit_pending[pixel] > 0) begin
      @(posedge core_clk);
    end
  endtask

  function automatic void queue_fit(int pixel, int first, int last, bit split);
    fit_queue_pixel.push_back(pixel);
    fit_queue_first.push_back(first);
    fit_queue_last.push_back(last);
    fit_queue_split.push_back(split);
    fit_pending[pixel]++;
    pixel_open[pixel] = 1'b0;
  endfunction

  // Window mix: full, single bin, empty (first > last) and random
  function automatic void random_window(output int first, output int last);
    int shape;
    int a;
    int b;
    shape = int'($urandom_range(0, 19));
    a = random_bin();
    b = random_bin();
    if (shape < 5) begin
      first = 0;
      last = BINS - 1;
    end else if (shape < 8) begin
      first = a;
      last = a;
    end else if (shape < 10) begin
      first = (a > b) ? a : b + 1;
      last = (a > b) ? b : a;
      if (first > BINS - 1) begin
        first = BINS - 1;
        last = 0;
      end
    end else begin
      first = (a < b) ? a : b;
      last = (a < b) ? b : a;
    end
  endfunction

  // Fit a group of pixels once they have been quiet
  task automatic fit_group(int first_pixel, int pixel_count, bit full_window);
    int first;
    int last;
    for (int pixel = first_pixel; pixel < first_pixel + pixel_count; pixel++) begin
      pixel_open[pixel] = 1'b0;
    end
    wait_quiet(first_pixel, pixel_count);
    for (int pixel = first_pixel; pixel < first_pixel + pixel_count; pixel++) begin
      if (full_window) begin
        first = 0;
        last = BINS - 1;
      end else begin
        random_window(first, last);
      end
      queue_fit(pixel, first, last, 1'b0);
    end
  endtask

  task automatic fit_one(int pixel, int first, int last);
    pixel_open[pixel] = 1'b0;
    wait_quiet(pixel, 1);
    queue_fit(pixel, first, last, 1'b0);
  endtask

  // Read and check every pixel, eight at a time, while traffic goes on
  task automatic fit_frame(bit full_window);
    for (int group = 0; group < pixels / 8; group++) begin
      fit_group(group * 8, 8, full_window);
    end
    wait_results();
  endtask

  task automatic check_lost(int expected, string when);
    wait_core(200);
    lost_may_fall = 1'b0;
    if (int'(lost_events) != expected) begin
      fail($sformatf("%s: lost_events %0d, expected %0d", when, lost_events, expected));
    end else begin
      $display("  lost_events %0d as expected (%s)", lost_events, when);
    end
  endtask

  // Core reset with a fit command waiting, which the reset tests send in the first cycle
  // after the reset and the others in the second
  task automatic core_reset_with_fit(int cycles, int probe_pixel);
    pixel_held[probe_pixel] = 1'b1;
    hold_mode = 1'b1;
    lost_may_fall = 1'b1;
    core_reset_request = cycles;
    wait (core_reset == 1'b1);
    @(posedge core_clk);
    queue_fit(probe_pixel, 0, BINS - 1, 1'b0);
    wait (core_reset == 1'b0);
    $display("  core reset of %0d cycles ended at core cycle %0d", cycles, core_cycle);
  endtask

  // Wait for the probe's sums, which come after the clearing sweep, then end the uncertainty
  task automatic settle_after_core_reset(int probe_pixel);
    int waited;
    waited = 0;
    while (fit_pending[probe_pixel] > 0 && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end

    // Take back a command that the lane never answered
    if (fit_pending[probe_pixel] > 0) begin
      for (int index = 0; index < expect_queue.size(); index++) begin
        if (expect_queue[index].after_reset) begin
          take_back(expect_queue[index]);
          expect_queue.delete(index);
          break;
        end
      end
      wait_pixel_result(probe_pixel);
    end
    pixel_held[probe_pixel] = 1'b0;
    $display("  sweep finished before core cycle %0d", core_cycle);
    wait_core(40);
    hold_mode = 1'b0;
  endtask

  // Event reset, asserted off the clock edges and held for whole cycles
  task automatic evt_reset_pulse(int cycles);
    lost_may_fall = 1'b1;
    #(0.001 * $urandom_range(50, 1900));
    evt_rst_n = 1'b0;
    #(0.001 * (cycles * evt_period_ps + $urandom_range(0, 200)));
    evt_rst_n = 1'b1;
    $display("  event reset of %0d cycles ended at core cycle %0d", cycles, core_cycle);
  endtask

  // First resets, from time zero or from a random start state
  task automatic initial_reset(bit random_start, int probe_pixel);
    if (random_start) begin
      evt_rst_n = 1'b1;
      wait_core(int'($urandom_range(5, 40)));
      $display("  both resets from a random start at core cycle %0d", core_cycle);
      fork
        core_reset_with_fit(CORE_RESET_CYCLES, probe_pixel);
        begin
          wait_core(int'($urandom_range(0, 24)));
          evt_reset_pulse(EVT_RESET_CYCLES);
        end
      join
    end else begin
      fork
        core_reset_with_fit(CORE_RESET_CYCLES, probe_pixel);
        begin
          #(0.001 * (EVT_RESET_CYCLES * evt_period_ps + 200));
          evt_rst_n = 1'b1;
        end
      join
    end
    settle_after_core_reset(probe_pixel);
    check_lost(0, "after the first resets");
  endtask

  // Give every pixel a time, so that later events count
  task automatic prime_pixels();
    for (int pixel = 0; pixel < pixels; pixel += 2) begin
      manual_queue.push_back({certain_event(pixel + 1, 5), certain_event(pixel, 5)});
    end
    wait_manual_empty();
  endtask

  // Uniform traffic at peak input, with every pixel read each frame
  task automatic run_workload();
    longint start_cycle;
    initial_reset(1'b0, 0);
    start_cycle = core_cycle;
    traffic_mode = TRAFFIC_UNIFORM;
    for (int frame = 0; frame < workload_frames; frame++) begin
      $display("frame %0d at core cycle %0d", frame, core_cycle);
      fit_frame(1'b0);
    end
    traffic_mode = TRAFFIC_IDLE;
    wait_manual_empty();
    $display("closing frame at core cycle %0d", core_cycle);
    fit_frame(1'b1);
    $display("FIGURE cycles %0d", core_cycle - start_cycle);
    check_lost(0, "after the workload");
  endtask

  // A hazard segment keeps one bank busy except for a gap every 18 cycles, where the scan's
  // clears must go, and updates the target word at set distances from every gap.
  int hazard_in_gap = 0;

  function automatic int bank_pixel(int bank, int excluded);
    int pixel;
    do begin
      pixel = bank + 4 * int'($urandom_range(0, PIXELS / 4 - 1));
    end while (pixel == excluded);
    return pixel;
  endfunction

  task automatic hazard_segment(int segment);
    int bank;
    int target;
    int group;
    int before_distance;
    int before_counter;
    int after_distance;
    int after_counter;
    int pair_index;
    int pair_distance;
    int pair_first;
    int pair_second;
    int other;
    int third;
    logic [26:0] slots[$];
    int entries;
    int found;
    int tag_before;
    int tag_after;

    bank = segment % 4;
    target = 4 * (1 + 3 * (segment / 4)) + bank;
    group = segment % 8;
    before_distance = 1 + segment % 5;
    before_counter = (segment / 5) % 4;
    after_distance = 1 + (segment / 4) % 5;
    after_counter = segment % 4;
    other = (bank + 1) % 4;
    third = (bank + 2) % 4;
    $display("hazard segment %0d: pixel %0d word %0d, update %0d cycles before the gap (counter %0d), %0d after (counter %0d)",
             segment, target, group, before_distance, before_counter, after_distance, after_counter);

    // Build the stream
    target_pixel = target;
    target_recording = 1'b1;
    target_ops.delete();
    target_tags.delete();
    for (int period = 0; period < hazard_periods; period++) begin
      pair_index = (segment * hazard_periods + period) % 80;
      pair_distance = 1 + pair_index % 5;
      pair_first = (pair_index / 5) % 4;
      pair_second = (pair_index / 20) % 4;
      for (int slot = 1; slot < hazard_period_cycles; slot++) begin
        current_tag = period * 32 + slot;
        if (slot == after_distance && period > 0) begin
          slots.push_back(certain_event(target, 4 * group + after_counter));
        end else if (slot == hazard_period_cycles - before_distance) begin
          slots.push_back(certain_event(target, 4 * group + before_counter));
        end else if (slot == 7) begin
          slots.push_back(certain_event(target, 4 * group + pair_first));
        end else if (slot == 7 + pair_distance) begin
          slots.push_back(certain_event(target, 4 * group + pair_second));
        end else begin
          slots.push_back(certain_event(bank_pixel(bank, target), random_bin()));
        end
      end
      slots.push_back(certain_event(bank_pixel(other, -1), random_bin()));
      slots.push_back(certain_event(bank_pixel(other, -1), random_bin()));
      slots.push_back(certain_event(bank_pixel(third, -1), random_bin()));
    end
    entries = slots.size() / 2;

    // Present it at the rate the lane takes it, so the FIFO keeps the few entries that the
    // crossing latency leaves in it and neither empties nor fills
    evt_drift_on = 1'b0;
    evt_drift_ps = 0;
    evt_period_ps = core_period_ps * hazard_period_cycles * 998 / 10000;
    for (int index = 0; index < entries; index++) begin
      manual_queue.push_back({slots[2 * index + 1], slots[2 * index]});
    end

    // Ask for the fit once the bank is busy
    wait (manual_queue.size() <= entries - 20);
    fit_queue_pixel.push_back(target);
    fit_queue_first.push_back(0);
    fit_queue_last.push_back(BINS - 1);
    fit_queue_split.push_back(1'b1);
    fit_pending[target]++;
    wait_manual_empty();
    evt_period_ps = 2000;
    evt_drift_on = 1'b1;
    wait_pixel_result(target);
    if (lost_events != 0) begin
      fail($sformatf("hazard segment %0d dropped events (lost_events %0d), so the stream outran the lane", segment, lost_events));
    end

    // Say where the word's clear fell
    found = target_found;
    if (found > 0 && found < target_ops.size()) begin
      tag_before = target_tags[found - 1];
      tag_after = target_tags[found];
      if (tag_before % 32 == hazard_period_cycles - before_distance && tag_after % 32 == after_distance
          && tag_after / 32 == tag_before / 32 + 1) begin
        hazard_in_gap++;
        $display("  clear in the gap after period %0d: update %0d cycles before it, %0d after", tag_before / 32,
                 before_distance, after_distance);
      end else begin
        $display("  clear between updates at period %0d slot %0d and period %0d slot %0d", tag_before / 32, tag_before % 32,
                 tag_after / 32, tag_after % 32);
      end
    end else begin
      $display("  clear outside the stream (%0d of %0d updates before it)", found, target_ops.size());
    end
    target_pixel = -1;
  endtask

  // Same-word updates and clears at distances 1 to 5, at every counter
  task automatic run_hazard();
    initial_reset(1'b0, 0);

    // Put counts in every bin of every pixel
    $display("filling every bin at core cycle %0d", core_cycle);
    evt_period_ps = 1300;
    for (int round = 0; round < fill_rounds; round++) begin
      for (int k = 0; k < bin_count; k++) begin
        for (int pixel = 0; pixel < pixels; pixel += 2) begin
          manual_queue.push_back({certain_event(pixel + 1, (k + 7) % BINS), certain_event(pixel, k)});
        end
      end
    end
    wait_manual_empty();
    wait_core(QUIET_CYCLES);

    for (int segment = 0; segment < hazard_segments; segment++) begin
      hazard_segment(segment);
    end
    $display("%0d of %0d clears fell in a gap between set-distance updates", hazard_in_gap, hazard_segments);
    if (hazard_in_gap < hazard_segments / 2) begin
      fail("fewer than half the word clears met the set distances, so the stream timing did not hold");
    end

    $display("reading every pixel at core cycle %0d", core_cycle);
    fit_frame(1'b1);
    check_lost(0, "after the hazard streams");
  endtask

  // Core reset alone in mid-traffic, during a readout and at each offset of a FIFO transfer
  task automatic run_reset_core();
    int probe;
    int first_pixel;
    int second_pixel;
    initial_reset(1'b0, 0);
    traffic_mode = TRAFFIC_UNIFORM;
    fit_frame(1'b0);

    for (int round = 0; round < reset_rounds; round++) begin
      probe = int'($urandom_range(0, PIXELS - 1));
      if (round == 1) begin
        $display("core reset during a readout");
        fork
          fit_frame(1'b0);
          begin
            wait_core(int'($urandom_range(100, 300)));
            core_reset_with_fit(CORE_RESET_CYCLES, probe);
          end
        join
      end else begin
        wait_core(int'($urandom_range(100, 400)));
        $display("core reset in mid-traffic");
        core_reset_with_fit(CORE_RESET_CYCLES, probe);
      end
      settle_after_core_reset(probe);
      wait_core(200);
      fit_frame(1'b0);
      check_lost(0, "after a core reset");
    end

    traffic_mode = TRAFFIC_IDLE;
    wait_manual_empty();
    wait_core(QUIET_CYCLES);
    for (int offset = 0; offset < core_offsets; offset++) begin
      probe = int'($urandom_range(0, PIXELS - 1));
      first_pixel = (probe + 1 + int'($urandom_range(0, 30))) % PIXELS;
      second_pixel = (first_pixel + 1 + int'($urandom_range(0, 30))) % PIXELS;
      if (second_pixel == probe) begin
        second_pixel = (second_pixel + 1) % PIXELS;
      end
      $display("core reset %0d cycles after an entry is presented", offset);
      manual_queue.push_back({certain_event(second_pixel, random_bin()), certain_event(first_pixel, random_bin())});
      wait (manual_queue.size() == 0);
      wait_core(offset);
      core_reset_with_fit(CORE_RESET_CYCLES, probe);
      settle_after_core_reset(probe);

      // First event of a pixel only records its time
      manual_queue.push_back({certain_event(second_pixel, 3), certain_event(first_pixel, 3)});
      manual_queue.push_back({certain_event(second_pixel, random_bin()), certain_event(first_pixel, random_bin())});
      wait_manual_empty();
      fit_group(first_pixel, 1, 1'b1);
      fit_group(second_pixel, 1, 1'b1);
      wait_results();
    end
    check_lost(0, "after the transfer offsets");
  endtask

  // Event reset alone in mid-traffic, with the FIFO empty and its pointers away from zero,
  // and at each offset of a FIFO transfer
  task automatic run_reset_evt();
    int pixel;
    initial_reset(1'b0, 0);
    traffic_mode = TRAFFIC_UNIFORM;
    fit_frame(1'b0);

    for (int round = 0; round < reset_rounds; round++) begin
      wait_core(int'($urandom_range(100, 400)));
      $display("event reset in mid-traffic");
      hold_mode = 1'b1;
      wait_evt(30);
      evt_reset_pulse(EVT_RESET_CYCLES);
      wait_evt(40);
      hold_mode = 1'b0;
      fit_frame(1'b0);
      check_lost(0, "after an event reset");
    end

    // Empty FIFO with the pointers away from zero
    traffic_mode = TRAFFIC_IDLE;
    wait_manual_empty();
    wait_core(QUIET_CYCLES);
    evt_reset_pulse(EVT_RESET_CYCLES);
    wait_evt(40);
    for (int written = 1; written < pointer_span; written += 4) begin
      $display("event reset with the FIFO empty after %0d entries", written);
      for (int entry = 0; entry < written; entry++) begin
        pixel = int'($urandom_range(0, PIXELS / 2 - 1)) * 2;
        manual_queue.push_back({certain_event(pixel + 1, random_bin()), certain_event(pixel, random_bin())});
      end
      wait_manual_empty();
      wait_core(QUIET_CYCLES);
      evt_reset_pulse(EVT_RESET_CYCLES);
      wait_evt(40);
      traffic_mode = TRAFFIC_UNIFORM;
      wait_core(300);
      fit_frame(1'b1);
      traffic_mode = TRAFFIC_IDLE;
      wait_manual_empty();
      check_lost(0, "after an event reset with the FIFO empty");
    end

    // Reset at each evt cycle of a transfer
    for (int offset = 0; offset < evt_offsets; offset++) begin
      pixel = int'($urandom_range(0, PIXELS / 2 - 1)) * 2;
      $display("event reset %0d cycles after an entry is presented", offset);
      manual_queue.push_back({hold_event(pixel + 1), hold_event(pixel)});
      wait (manual_queue.size() == 0);
      wait_evt(offset);
      evt_reset_pulse(EVT_RESET_CYCLES);
      wait_evt(40);
      manual_queue.push_back({certain_event(pixel + 1, random_bin()), certain_event(pixel, random_bin())});
      wait_manual_empty();
      fit_group(pixel, 2, 1'b1);
      wait_results();
      check_lost(0, "after an event reset in a transfer");
    end
  endtask

  // Both resets together, from a random start, in mid-traffic and in a transfer
  task automatic run_reset_both();
    int probe;
    int pixel;
    initial_reset(1'b1, int'($urandom_range(0, PIXELS - 1)));
    traffic_mode = TRAFFIC_UNIFORM;
    fit_frame(1'b0);

    for (int round = 0; round < both_rounds; round++) begin
      probe = int'($urandom_range(0, PIXELS - 1));
      if (round < 2) begin
        wait_core(int'($urandom_range(100, 400)));
        $display("both resets in mid-traffic");
      end else begin
        traffic_mode = TRAFFIC_IDLE;
        wait_manual_empty();
        wait_core(QUIET_CYCLES);
        pixel = int'($urandom_range(0, PIXELS / 2 - 1)) * 2;
        $display("both resets %0d evt cycles after an entry is presented", round - 2);
        manual_queue.push_back({certain_event(pixel + 1, random_bin()), certain_event(pixel, random_bin())});
        wait (manual_queue.size() == 0);
        wait_evt(round - 2);
      end
      fork
        core_reset_with_fit(CORE_RESET_CYCLES, probe);
        begin
          wait_core(int'($urandom_range(0, 24)));
          evt_reset_pulse(EVT_RESET_CYCLES);
        end
      join
      traffic_mode = TRAFFIC_UNIFORM;
      settle_after_core_reset(probe);
      wait_core(200);
      fit_frame(1'b0);
      check_lost(0, "after both resets");
    end
  endtask

  // FIFO overflow, where the lost-event count must equal the events dropped
  task automatic run_overflow();
    int lost;
    initial_reset(1'b0, 0);
    prime_pixels();
    traffic_mode = TRAFFIC_UNIFORM;
    wait_core(500);
    fit_frame(1'b1);

    for (int burst = 0; burst < overflow_bursts; burst++) begin
      $display("overflow burst %0d at core cycle %0d", burst, core_cycle);
      hold_presented = 0;
      hold_accepted = 0;
      hold_mode = 1'b1;
      single_slots = burst == 1;
      evt_drift_on = 1'b0;
      evt_drift_ps = 0;
      evt_period_ps = 500;
      wait_evt(1500);
      traffic_mode = TRAFFIC_IDLE;
      wait_manual_empty();
      evt_period_ps = 2000;
      evt_drift_on = 1'b1;
      single_slots = 1'b0;
      wait_core(300);
      lost = int'(lost_events);
      fit_frame(1'b1);
      hold_mode = 1'b0;
      $display("  presented %0d events, %0d counted, lost_events %0d", hold_presented, hold_accepted, lost);
      if (longint'(lost) != hold_presented - hold_accepted) begin
        fail($sformatf("lost_events %0d, but %0d events were dropped", lost, hold_presented - hold_accepted));
      end
      if (hold_presented - hold_accepted < 300) begin
        fail("the burst dropped too few events to test the count");
      end

      // An event reset clears the count
      lost_may_fall = 1'b1;
      evt_reset_pulse(EVT_RESET_CYCLES);
      wait_evt(40);
      check_lost(0, "after the event reset that follows an overflow");
      traffic_mode = TRAFFIC_UNIFORM;
    end
    traffic_mode = TRAFFIC_IDLE;
    wait_manual_empty();
  endtask

  // Counter saturation at 65535
  task automatic run_saturation();
    initial_reset(1'b0, 0);
    pair_pixel[0] = 22;
    pair_pixel[1] = 47;
    pair_bin[0] = 9;
    pair_bin[1] = 30;
    manual_queue.push_back({certain_event(47, 0), certain_event(22, 0)});
    wait_manual_empty();
    $display("saturating two counters from core cycle %0d", core_cycle);
    evt_period_ps = core_period_ps + 60;
    pair_entries_left = 65600;
    traffic_mode = TRAFFIC_PAIR;
    while (pair_entries_left > 0) begin
      wait_core(1000);
    end
    traffic_mode = TRAFFIC_IDLE;
    evt_period_ps = 2000;
    wait_manual_empty();
    if (counts[22][9] != COUNTER_MAX || counts[47][30] != COUNTER_MAX) begin
      fail("the bench did not reach saturation");
    end
    fit_one(22, 9, 9);
    fit_one(47, 0, BINS - 1);
    wait_results();
    $display("  saturated counters read back as 65535");

    // Counting restarts from zero after the clear
    manual_queue.push_back({certain_event(47, 30), certain_event(22, 9)});
    manual_queue.push_back({certain_event(47, 31), certain_event(22, 9)});
    wait_manual_empty();
    fit_group(22, 1, 1'b1);
    fit_group(47, 1, 1'b1);
    wait_results();
  endtask

  // Test mode without scan shift, where the event side runs on core_clk and evt_rst_n
  // bypasses its synchronizer
  task automatic run_test_mode();
    int pixel;
    int lost;
    initial_reset(1'b0, 0);
    prime_pixels();

    // Present events every other cycle, two banks at a time
    $display("events on core_clk from core cycle %0d", core_cycle);
    for (int round = 0; round < test_rounds; round++) begin
      for (pixel = 0; pixel < pixels; pixel += 2) begin
        manual_queue.push_back({certain_event(pixel + 1, random_bin()), certain_event(pixel, random_bin())});
        manual_queue.push_back({idle_slot(), idle_slot()});
      end
    end
    wait_manual_empty();
    fit_frame(1'b0);

    // Overflow the FIFO with one bank
    $display("overflow on core_clk from core cycle %0d", core_cycle);
    hold_presented = 0;
    hold_accepted = 0;
    for (int entry = 0; entry < test_overflow_entries; entry++) begin
      manual_queue.push_back({hold_event(bank_pixel(0, -1)), hold_event(bank_pixel(0, -1))});
    end
    wait_manual_empty();
    wait_core(300);
    lost = int'(lost_events);
    fit_frame(1'b1);
    $display("  presented %0d events, %0d counted, lost_events %0d", hold_presented, hold_accepted, lost);
    if (longint'(lost) != hold_presented - hold_accepted) begin
      fail($sformatf("lost_events %0d in test mode, but %0d events were dropped", lost, hold_presented - hold_accepted));
    end
    if (hold_presented - hold_accepted < 100) begin
      fail("the overflow in test mode dropped too few events to test the count");
    end

    // Clear the count with evt_rst_n acting directly
    evt_reset_pulse(EVT_RESET_CYCLES);
    wait_evt(40);
    check_lost(0, "after an event reset in test mode");

    // Events still reach the banks after the reset
    for (pixel = 0; pixel < pixels; pixel += 2) begin
      manual_queue.push_back({certain_event(pixel + 1, random_bin()), certain_event(pixel, random_bin())});
      manual_queue.push_back({idle_slot(), idle_slot()});
    end
    wait_manual_empty();
    fit_frame(1'b1);
  endtask

  // Run
  initial begin
    for (int pixel = 0; pixel < pixels; pixel++) begin
      pixel_open[pixel] = 1'b1;
      pixel_held[pixel] = 1'b0;
      last_presented[pixel] = 0;
      fit_pending[pixel] = 0;
      bin0_extra[pixel] = 0;
      valid_state[pixel] = STATE_NO;
      last_time[pixel] = 0;
      for (int k = 0; k < bin_count; k++) begin
        counts[pixel][k] = 0;
      end
    end
    if ($value$plusargs("test=%s", test_name)) begin
      $display("test %s", test_name);
    end
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    seeded_draw = $urandom(seed);
    $display("hfe_lane bench: test %s, seed %0d, core period %0d ps", test_name, seed, core_period_ps);
    test_mode = test_name == "test_mode";
    first_cycle_access = test_name.substr(0, 5) == "reset_";
    slow_sums = test_name != "workload";

    case (test_name)
      "workload": run_workload();
      "hazard": run_hazard();
      "reset_core": run_reset_core();
      "reset_evt": run_reset_evt();
      "reset_both": run_reset_both();
      "overflow": run_overflow();
      "saturation": run_saturation();
      "test_mode": run_test_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (int'(lost_events) != 0 && test_name != "overflow") begin
      fail($sformatf("lost_events %0d at the end of the run", lost_events));
    end
    $display("checked %0d fit results, presented %0d events", results_checked, presented_events);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
