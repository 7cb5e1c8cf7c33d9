// Lane timing probe

`timescale 1ns/1ps

module lane_timing_probe;

  // Ports
  logic core_clk = 1'b0;
  logic core_reset = 1'b1;
  logic evt_clk = 1'b0;
  logic evt_rst_n = 1'b0;
  logic [53:0] evt_data = '0;
  logic fit_valid = 1'b0;
  logic [5:0] fit_pixel = '0;
  logic sum_credit = 1'b0;
  logic fit_credit;
  logic sum_valid;
  logic [5:0] sum_pixel;
  logic [20:0] sum_count;
  logic [40:0] sum_x;
  logic [61:0] sum_xx;
  logic [35:0] sum_y;
  logic [55:0] sum_xy;
  logic [15:0] lost_events;
  logic [3:0] scan_out;

  hfe_lane dut (
    .core_clk(core_clk), .core_reset(core_reset), .evt_clk(evt_clk), .evt_rst_n(evt_rst_n),
    .evt_data(evt_data), .fit_valid(fit_valid), .fit_pixel(fit_pixel), .fit_first(5'd0),
    .fit_last(5'd31), .fit_credit(fit_credit), .sum_valid(sum_valid), .sum_pixel(sum_pixel),
    .sum_count(sum_count), .sum_x(sum_x), .sum_xx(sum_xx), .sum_y(sum_y), .sum_xy(sum_xy),
    .sum_credit(sum_credit), .lost_events(lost_events), .test_mode(1'b0), .scan_en(1'b0),
    .scan_in(4'd0), .scan_out(scan_out)
  );

  // Nominal clocks, evt_clk started at a chosen phase
  string probe;
  real phase;
  initial begin
    if (!$value$plusargs("phase=%f", phase)) phase = 0.3;
    #(phase);
    forever #1.0 evt_clk = ~evt_clk;
  end

  always #0.44444 core_clk = ~core_clk;

  longint core_cycle = 0;
  int evt_edge = 0;
  always @(posedge core_clk) core_cycle++;
  always @(posedge evt_clk) evt_edge++;

  // Event traffic
  // 0 none, 1 one slot on every eighth edge, 2 both slots in one bank,
  // 3 random slots and pixels, 4 every pixel once, 5 both slots on one pixel
  localparam int BANK = 1;
  int traffic = 0;
  int prime_index = 0;
  logic [53:0] next_data = '0;
  bit has_time [64];
  real sample_time [$];

  function automatic logic [26:0] slot(int pixel, int time_value);
    return {1'b1, 6'(pixel), 20'(time_value)};
  endfunction

  // Note each sampled event that will make an update
  task automatic note_sample(logic [26:0] event_slot);
    if (probe == "latency" && event_slot[26]) begin
      if (has_time[event_slot[25:20]]) sample_time.push_back($realtime);
      has_time[event_slot[25:20]] = 1'b1;
    end
  endtask

  always @(posedge evt_clk) begin
    note_sample(next_data[26:0]);
    note_sample(next_data[53:27]);
    #1.0;
    case (traffic)
      1: next_data = ($urandom_range(0, 7) == 0) ? {27'd0, slot($urandom_range(0, 63), $urandom)} : '0;
      2: next_data = {slot(4 * $urandom_range(0, 15) + BANK, $urandom), slot(4 * $urandom_range(0, 15) + BANK, $urandom)};
      3: next_data = {$urandom_range(0, 1) == 1 ? slot($urandom_range(0, 63), $urandom) : 27'd0,
                      $urandom_range(0, 1) == 1 ? slot($urandom_range(0, 63), $urandom) : 27'd0};
      4: begin
        next_data = {slot(prime_index + 1, 5), slot(prime_index, 5)};
        prime_index = (prime_index + 2) % 64;
      end
      5: next_data = {slot(BANK, $urandom), slot(BANK, $urandom)};
      default: next_data = '0;
    endcase
    if (traffic != 0) evt_data = next_data;
  end

  // Match each update with its event, in order
  real latency_least = 1.0e9;
  real latency_most = 0.0;
  real latency;
  bit measuring = 1'b0;
  always @(posedge core_clk) begin
    for (int slot_index = 0; slot_index < 2; slot_index++) begin
      if (probe == "latency" && dut.update_valid[slot_index]) begin
        latency = $realtime - sample_time.pop_front();
        if (measuring && latency < latency_least) latency_least = latency;
        if (measuring && latency > latency_most) latency_most = latency;
      end
    end
  end

  // Return each sum credit at once
  always @(posedge core_clk) sum_credit <= sum_valid;

  // Count a scan's clears from its fit_credit pulse
  longint credit_cycle = 0;
  int clears = 0;
  int clears_most = 0;
  always @(posedge core_clk) begin
    if (fit_credit) begin
      credit_cycle = core_cycle;
      clears = 0;
    end
    if (!dut.u_scan.sweep_active && dut.u_scan.fit_accept) begin
      clears++;
      if (clears == 8 && int'(core_cycle - credit_cycle) > clears_most) clears_most = int'(core_cycle - credit_cycle);
    end
  end

  // Issued events, by the low bits of their time
  int issued [4096];
  always @(posedge core_clk) begin
    if (dut.issue_valid[0]) issued[dut.issue_time[0][11:0]]++;
    if (dut.issue_valid[1]) issued[dut.issue_time[1][11:0]]++;
  end

  // Pop and flush times, for the samples around a fall
  real popped_at [4096];
  real flush_at = 0.0;
  logic flushing_before = 1'b0;
  always @(posedge core_clk) begin
    if (dut.pop) begin
      popped_at[dut.head_entry[11:0]] = $realtime;
      if (dut.head_entry[53]) popped_at[dut.head_entry[38:27]] = $realtime;
    end
    if (dut.u_fifo.flushing && !flushing_before) flush_at = $realtime;
    flushing_before = dut.u_fifo.flushing;
  end

  task automatic clear_issued();
    for (int tag = 0; tag < 4096; tag++) issued[tag] = 0;
  endtask

  task automatic core_reset_pulse();
    @(posedge core_clk);
    #0.1 core_reset = 1'b1;
    repeat (34 + $urandom_range(0, 3)) @(posedge core_clk);
    #0.1 core_reset = 1'b0;
  endtask

  task automatic evt_reset_pulse();
    #($urandom_range(0, 1999) * 0.001);
    evt_rst_n = 1'b0;
    #(8.0 + $urandom_range(0, 1999) * 0.001);
    evt_rst_n = 1'b1;
  endtask

  // Acceptance after a release: one event on each edge 1 to 13, pixels 2 to 14
  task automatic acceptance(string name, int first, int second);
    int first_taken;
    int gaps;
    int first_count [1:14];
    for (int edge_number = 1; edge_number <= 14; edge_number++) first_count[edge_number] = 0;
    gaps = 0;
    for (int trial = 0; trial < 200; trial++) begin
      clear_issued();
      for (int pixel = 0; pixel < 64; pixel++) has_time[pixel] = 1'b0;
      if (first == 1) evt_reset_pulse();
      if (first == 2) core_reset_pulse();
      if (second != 0) #($urandom_range(0, 20000) * 0.001);
      if (second == 1) evt_reset_pulse();
      if (second == 2) core_reset_pulse();
      evt_data = {27'd0, slot(2, 2)};
      for (int edge_number = 2; edge_number <= 13; edge_number++) begin
        @(posedge evt_clk);
        #1.0 evt_data = {27'd0, slot(edge_number + 1, edge_number + 1)};
      end
      @(posedge evt_clk);
      #1.0 evt_data = '0;
      repeat (200) @(posedge core_clk);
      first_taken = 14;
      for (int edge_number = 13; edge_number >= 1; edge_number--) begin
        if (issued[edge_number + 1] == 1) first_taken = edge_number;
      end
      for (int edge_number = first_taken; edge_number <= 13; edge_number++) begin
        if (issued[edge_number + 1] != 1) gaps++;
      end
      first_count[first_taken]++;
    end
    for (int edge_number = 1; edge_number <= 14; edge_number++) begin
      if (first_count[edge_number] != 0) begin
        $display("RESULT acceptance %s: first sample taken on edge %0d in %0d of 200", name, edge_number, first_count[edge_number]);
      end
    end
    $display("RESULT acceptance %s: %0d samples after the first taken were not issued once", name, gaps);
  endtask

  // Samples around an event reset's fall, both slots in one bank on every edge
  task automatic around_fall();
    int tag;
    int fall_edge;
    int relative;
    int sample_edge [4096];
    int taken [-4:3];
    int total [-4:3];
    real margin_least;
    margin_least = 1.0e9;
    for (int index = -4; index <= 3; index++) begin
      taken[index] = 0;
      total[index] = 0;
    end
    for (int trial = 0; trial < 300; trial++) begin
      clear_issued();
      tag = 0;
      fork
        begin
          for (int sample = 0; sample < 30; sample++) begin
            @(posedge evt_clk);
            #1.0 evt_data = {1'b1, 6'(4 + BANK), 8'd0, 12'(tag + 1), 1'b1, 6'(BANK), 8'd0, 12'(tag)};
            sample_edge[tag] = evt_edge + 1;
            sample_edge[tag + 1] = evt_edge + 1;
            tag += 2;
          end
          @(posedge evt_clk);
          #1.0 evt_data = '0;
        end
        begin
          repeat (20) @(posedge evt_clk);
          #($urandom_range(0, 1999) * 0.001);
          evt_rst_n = 1'b0;
          fall_edge = evt_edge;
          #(8.0 + $urandom_range(0, 1999) * 0.001);
          evt_rst_n = 1'b1;
        end
      join
      repeat (300) @(posedge core_clk);
      for (int index = 0; index < tag; index++) begin
        relative = sample_edge[index] - fall_edge;
        if (relative >= -4 && relative <= 3) begin
          total[relative]++;
          if (issued[index] == 1) taken[relative]++;
          if (issued[index] == 1 && relative == 0 && flush_at - popped_at[index] < margin_least) begin
            margin_least = flush_at - popped_at[index];
          end
        end
      end
    end
    for (int index = -4; index <= 3; index++) begin
      $display("RESULT fall: events sampled on edge %0d (0 is the last before the fall) issued %0d of %0d", index, taken[index], total[index]);
    end
    $display("RESULT fall margin: edge 0 samples popped at least %0.3f ns before the flush", margin_least);
  endtask

  // Run the chosen probe
  int seed;
  longint release_cycle;
  initial begin
    if (!$value$plusargs("probe=%s", probe)) probe = "latency";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int pixel = 0; pixel < 64; pixel++) has_time[pixel] = 1'b0;
    $display("probe %s at evt_clk phase %0.2f ns", probe, phase);
    repeat (40) @(posedge core_clk);
    evt_rst_n = 1'b1;
    if (probe == "sweep") traffic = 5;
    @(posedge core_clk);
    #0.1 core_reset = 1'b0;
    release_cycle = core_cycle;
    wait (!dut.u_scan.sweep_active);
    if (probe == "sweep") begin
      $display("RESULT sweep with both slots of every sample on one pixel: ended %0d core cycles after the release of core_reset",
               core_cycle - release_cycle);
    end else begin
      $display("RESULT sweep without events: ended %0d core cycles after the release of core_reset", core_cycle - release_cycle);
    end
    if (probe == "latency" || probe == "clears") begin
      traffic = 4;
      repeat (200) @(posedge evt_clk);
      measuring = 1'b1;
    end
    if (probe == "latency") begin
      traffic = 1;
      repeat (3000) @(posedge evt_clk);
      $display("RESULT latency isolated samples: %0.3f to %0.3f ns", latency_least, latency_most);
      latency_least = 1.0e9;
      latency_most = 0.0;
      traffic = 3;
      repeat (3000) @(posedge evt_clk);
      $display("RESULT latency random samples: %0.3f to %0.3f ns", latency_least, latency_most);
      latency_least = 1.0e9;
      latency_most = 0.0;
      traffic = 2;
      repeat (3000) @(posedge evt_clk);
      $display("RESULT latency both slots in one bank: %0.3f to %0.3f ns", latency_least, latency_most);
    end else if (probe == "clears") begin
      for (int loaded = 0; loaded < 2; loaded++) begin
        traffic = loaded ? 5 : 0;
        clears_most = 0;
        for (int command = 0; command < 40; command++) begin
          @(posedge core_clk);
          #0.1 fit_valid = 1'b1;
          fit_pixel = 6'(4 * (command % 16) + BANK);
          @(posedge core_clk);
          #0.1 fit_valid = 1'b0;
          wait (sum_valid);
          repeat (20) @(posedge core_clk);
        end
        if (loaded) begin
          $display("RESULT clears with every event on the scan's bank: eighth clear at most %0d core cycles after fit_credit", clears_most);
        end else begin
          $display("RESULT clears without events: eighth clear at most %0d core cycles after fit_credit", clears_most);
        end
      end
    end else if (probe == "acceptance") begin
      repeat (400) @(posedge core_clk);
      acceptance("evt_rst_n alone", 1, 0);
      acceptance("core_reset at the lane pin", 2, 0);
      acceptance("evt_rst_n after evt_rst_n", 1, 1);
      acceptance("evt_rst_n after core_reset", 2, 1);
      acceptance("core_reset after evt_rst_n", 1, 2);
    end else if (probe == "fall") begin
      repeat (400) @(posedge core_clk);
      around_fall();
    end
    $finish;
  end

endmodule
