// Lane event reset split bench

`timescale 1ns/1ps

module lane_reset_split_tb;

  // Ports
  logic core_clk = 1'b0;
  logic core_reset = 1'b1;
  logic evt_clk = 1'b0;
  logic evt_rst_n = 1'b0;
  logic [53:0] evt_data = '0;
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
    .evt_data(evt_data), .fit_valid(1'b0), .fit_pixel(6'd0), .fit_first(5'd0), .fit_last(5'd31),
    .fit_credit(fit_credit), .sum_valid(sum_valid), .sum_pixel(sum_pixel), .sum_count(sum_count),
    .sum_x(sum_x), .sum_xx(sum_xx), .sum_y(sum_y), .sum_xy(sum_xy), .sum_credit(1'b0),
    .lost_events(lost_events), .test_mode(1'b0), .scan_en(1'b0), .scan_in(4'd0), .scan_out(scan_out)
  );

  // Clocks at 888 ps and 2 ns
  always #0.444 core_clk = ~core_clk;
  initial begin
    #0.3;
    forever #1.0 evt_clk = ~evt_clk;
  end

  // Count each issued event by pixel and time
  int old_issues = 0;
  int new_issues = 0;
  always @(posedge core_clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (dut.issue_valid[slot] && dut.issue_pixel[slot] == 6'd4 && dut.issue_time[slot] == 20'h04004) begin
        old_issues++;
        $display("  pixel 4, time 04004 issued at %0.3f ns", $realtime);
      end
      if (dut.issue_valid[slot] && dut.issue_pixel[slot] == 6'd40 && dut.issue_time[slot] == 20'h77777) begin
        new_issues++;
        $display("  pixel 40, time 77777 issued at %0.3f ns", $realtime);
      end
    end
  end

  // Present one sample, taken on the next evt_clk edge
  task automatic present(int pixel, int time_value);
    @(posedge evt_clk);
    #1.0 evt_data = {27'd0, 1'b1, 6'(pixel), 20'(time_value)};
  endtask

  logic enable_early;
  int errors = 0;

  initial begin
    // Resets and the sweep
    repeat (40) @(posedge core_clk);
    evt_rst_n = 1'b1;
    @(posedge core_clk);
    #0.1 core_reset = 1'b0;
    repeat (300) @(posedge core_clk);

    // Wrap the FIFO once, so that entry 4 holds pixel 4's event
    $display("twelve samples, pixels 0 to 11");
    for (int pixel = 0; pixel < 12; pixel++) begin
      present(pixel, 'h1000 * pixel + pixel);
    end
    @(posedge evt_clk);
    #1.0 evt_data = '0;
    #50.0;

    // Pixel 40 is taken at edge S and written into entry 4 at edge E
    $display("pixel 40, to be written into entry 4");
    present(40, 'h77777);
    @(posedge evt_clk);
    #1.0 evt_data = '0;

    // Probe entry 4's enable with the synchronizer's output low
    // The probe sits just after a core_clk edge and far from every evt_clk
    // edge, so no register samples the forced value.
    @(posedge core_clk);
    while (evt_clk !== 1'b0) @(posedge core_clk);
    #0.01;
    if (dut.u_fifo.g_entry[4].entry_write !== 1'b1) begin
      $display("FAIL: bench assumption, entry 4 is not written at the next evt_clk edge");
      errors++;
    end
    force dut.evt_reset_n = 1'b0;
    #0.01 enable_early = dut.u_fifo.g_entry[4].entry_write;
    release dut.evt_reset_n;
    #0.01;
    $display("entry 4's enable is %0b with the synchronizer's output low and 1 without", enable_early);

    // Give edge E the split view and drop the pin just after it
    force dut.u_fifo.g_entry[4].entry_write = enable_early;
    @(posedge evt_clk);
    #0.01 release dut.u_fifo.g_entry[4].entry_write;
    #0.04 evt_rst_n = 1'b0;
    $display("evt_rst_n falls 0.05 ns after edge E");
    #8.2 evt_rst_n = 1'b1;
    repeat (400) @(posedge core_clk);

    // Check that no event was issued twice
    if (old_issues != 1) begin
      $display("FAIL: pixel 4's event at time 04004 was issued %0d times", old_issues);
      errors++;
    end
    if (new_issues > 1) begin
      $display("FAIL: pixel 40's event was issued %0d times", new_issues);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS: pixel 4's old event issued once, pixel 40's event issued %0d times", new_issues);
    end
    $finish;
  end

endmodule
