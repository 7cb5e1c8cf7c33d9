// Histogram flux estimator lane

module hfe_lane #(
  parameter int PIXELS = 64
) (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        evt_clk,
  input  logic        evt_rst_n,
  input  logic [53:0] evt_data,
  input  logic        fit_valid,
  input  logic [5:0]  fit_pixel,
  input  logic [4:0]  fit_first,
  input  logic [4:0]  fit_last,
  output logic        fit_credit,
  output logic        sum_valid,
  output logic [5:0]  sum_pixel,
  output logic [20:0] sum_count,
  output logic [40:0] sum_x,
  output logic [61:0] sum_xx,
  output logic [35:0] sum_y,
  output logic [55:0] sum_xy,
  input  logic        sum_credit,
  output logic [15:0] lost_events,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // Pin registers
  logic       core_reset_q;
  logic       fit_valid_q;
  logic [5:0] fit_pixel_q;
  logic [4:0] fit_first_q;
  logic [4:0] fit_last_q;
  logic       sum_credit_q;

  // Event clock and reset
  logic evt_clock;
  logic evt_reset_n;
  logic evt_reset;

  // Event path
  logic             write_request;
  logic [53:0]      write_entry;
  logic             head_valid;
  logic [53:0]      head_entry;
  logic             pop;
  logic [1:0]       issue_valid;
  logic [1:0][5:0]  issue_pixel;
  logic [1:0][19:0] issue_time;
  logic [1:0][19:0] last_time;
  logic [1:0]       last_valid;
  logic [1:0]       update_valid;
  logic [1:0][5:0]  update_pixel;
  logic [1:0][4:0]  update_bin;

  // Bank operations
  logic [3:0]       scan_request;
  logic [3:0][6:0]  scan_address;
  logic             scan_keep;
  logic [3:0]       scan_accept;
  logic [3:0]       op_valid;
  logic [3:0]       op_clear;
  logic [3:0]       op_keep;
  logic [3:0][6:0]  op_address;
  logic [3:0][1:0]  op_counter;
  logic [3:0]       result_valid;
  logic [3:0][63:0] result_word;

  // Register the core inputs at the pins
  always_ff @(posedge core_clk) begin
    core_reset_q <= core_reset;
  end

  // Reset from the pin, so that a command or credit in the first cycle after
  // the reset is kept; the logic behind these registers leaves reset with it.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      fit_valid_q <= 1'b0;
      sum_credit_q <= 1'b0;
    end else begin
      fit_valid_q <= fit_valid;
      sum_credit_q <= sum_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    fit_pixel_q <= fit_pixel;
    fit_first_q <= fit_first;
    fit_last_q <= fit_last;
  end

  // Select the core clock for the event domain in test mode
  clock_mux u_evt_clock_mux (
    .clk_func    (evt_clk),
    .clk_test    (core_clk),
    .select_test (test_mode),
    .clk_out     (evt_clock)
  );

  reset_sync u_evt_reset_sync (
    .clk       (evt_clock),
    .rst_n_in  (evt_rst_n),
    .test_mode (test_mode),
    .rst_n_out (evt_reset_n)
  );

  // Register the synchronizer's output in the event domain
  // The synchronizer asserts when the pin falls, at any time relative to
  // evt_clk. Every event register resets synchronously, so all of them
  // must see the assertion on one edge: this register gives it to them
  // one edge after the synchronizer, as the core reset's own register does.
  always_ff @(posedge evt_clock) begin
    evt_reset <= ~evt_reset_n;
  end

  // Capture and cross the events
  event_capture #(
    .PIXELS (PIXELS)
  ) u_capture (
    .evt_clk       (evt_clock),
    .evt_reset     (evt_reset),
    .evt_data      (evt_data),
    .write_request (write_request),
    .write_entry   (write_entry)
  );

  event_fifo u_fifo (
    .evt_clk       (evt_clock),
    .evt_reset     (evt_reset),
    .write_request (write_request),
    .write_entry   (write_entry),
    .core_clk      (core_clk),
    .core_reset    (core_reset_q),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_entry    (head_entry),
    .lost_events   (lost_events),
    .scan_enable   (scan_en)
  );

  // Issue up to two events a cycle
  issue_window u_issue (
    .clk         (core_clk),
    .reset       (core_reset_q),
    .head_valid  (head_valid),
    .head_entry  (head_entry),
    .pop         (pop),
    .issue_valid (issue_valid),
    .issue_pixel (issue_pixel),
    .issue_time  (issue_time)
  );

  // Look up and record each pixel's last time
  timestamp_rf #(
    .PIXELS (PIXELS)
  ) u_trf (
    .clk         (core_clk),
    .reset       (core_reset_q),
    .scan_enable (scan_en),
    .slot_valid  (issue_valid),
    .slot_pixel  (issue_pixel),
    .slot_time   (issue_time),
    .last_time   (last_time),
    .last_valid  (last_valid)
  );

  // Bin the intervals
  interval_bin u_bin0 (
    .clk          (core_clk),
    .reset        (core_reset_q),
    .slot_valid   (issue_valid[0]),
    .slot_pixel   (issue_pixel[0]),
    .slot_time    (issue_time[0]),
    .last_time    (last_time[0]),
    .last_valid   (last_valid[0]),
    .update_valid (update_valid[0]),
    .update_pixel (update_pixel[0]),
    .update_bin   (update_bin[0])
  );

  interval_bin u_bin1 (
    .clk          (core_clk),
    .reset        (core_reset_q),
    .slot_valid   (issue_valid[1]),
    .slot_pixel   (issue_pixel[1]),
    .slot_time    (issue_time[1]),
    .last_time    (last_time[1]),
    .last_valid   (last_valid[1]),
    .update_valid (update_valid[1]),
    .update_pixel (update_pixel[1]),
    .update_bin   (update_bin[1])
  );

  // Route updates and scan operations to the banks
  bank_router u_router (
    .clk          (core_clk),
    .reset        (core_reset_q),
    .update_valid (update_valid),
    .update_pixel (update_pixel),
    .update_bin   (update_bin),
    .scan_request (scan_request),
    .scan_address (scan_address),
    .scan_keep    (scan_keep),
    .scan_accept  (scan_accept),
    .op_valid     (op_valid),
    .op_clear     (op_clear),
    .op_keep      (op_keep),
    .op_address   (op_address),
    .op_counter   (op_counter)
  );

  // Histogram banks
  hist_bank u_bank0 (
    .clk          (core_clk),
    .reset        (core_reset_q),
    .op_valid     (op_valid[0]),
    .op_clear     (op_clear[0]),
    .op_keep      (op_keep[0]),
    .op_address   (op_address[0]),
    .op_counter   (op_counter[0]),
    .result_valid (result_valid[0]),
    .result_word  (result_word[0])
  );

  hist_bank u_bank1 (
    .clk          (core_clk),
    .reset        (core_reset_q),
    .op_valid     (op_valid[1]),
    .op_clear     (op_clear[1]),
    .op_keep      (op_keep[1]),
    .op_address   (op_address[1]),
    .op_counter   (op_counter[1]),
    .result_valid (result_valid[1]),
    .result_word  (result_word[1])
  );

  hist_bank u_bank2 (
    .clk          (core_clk),
    .reset        (core_reset_q),
    .op_valid     (op_valid[2]),
    .op_clear     (op_clear[2]),
    .op_keep      (op_keep[2]),
    .op_address   (op_address[2]),
    .op_counter   (op_counter[2]),
    .result_valid (result_valid[2]),
    .result_word  (result_word[2])
  );

  hist_bank u_bank3 (
    .clk          (core_clk),
    .reset        (core_reset_q),
    .op_valid     (op_valid[3]),
    .op_clear     (op_clear[3]),
    .op_keep      (op_keep[3]),
    .op_address   (op_address[3]),
    .op_counter   (op_counter[3]),
    .result_valid (result_valid[3]),
    .result_word  (result_word[3])
  );

  // Scan the banks and form the sums
  frame_scan u_scan (
    .clk          (core_clk),
    .reset        (core_reset_q),
    .scan_enable  (scan_en),
    .fit_valid    (fit_valid_q),
    .fit_pixel    (fit_pixel_q),
    .fit_first    (fit_first_q),
    .fit_last     (fit_last_q),
    .fit_credit   (fit_credit),
    .scan_request (scan_request),
    .scan_address (scan_address),
    .scan_keep    (scan_keep),
    .scan_accept  (scan_accept),
    .result_valid (result_valid),
    .result_word  (result_word),
    .sum_credit   (sum_credit_q),
    .sum_valid    (sum_valid),
    .sum_pixel    (sum_pixel),
    .sum_count    (sum_count),
    .sum_x        (sum_x),
    .sum_xx       (sum_xx),
    .sum_y        (sum_y),
    .sum_xy       (sum_xy)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 4'd0;

endmodule
