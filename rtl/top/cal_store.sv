// Calibration store

module cal_store (
  input  logic        clock,
  input  logic        reset,
  input  logic        readout_running,
  input  logic        window_read,
  input  logic [7:0]  window_address,
  output logic [31:0] window_data,
  input  logic        dark_read,
  input  logic [7:0]  dark_address,
  output logic [31:0] dark_data,
  input  logic        register_request,
  input  logic        register_write,
  input  logic        register_select_dark,
  input  logic [7:0]  register_address,
  input  logic [31:0] register_write_data,
  output logic        register_done,
  output logic [31:0] register_read_data
);

  logic        register_issue;
  logic        register_stage1;
  logic        register_stage2;
  logic        register_busy;
  logic        window_enable;
  logic        window_write;
  logic [7:0]  window_ram_address;
  logic        dark_enable;
  logic        dark_write;
  logic [7:0]  dark_ram_address;
  logic [31:0] ram_write_data;

  // Let a register access in only between readouts
  // A frame end taken on the issue edge reads the window RAM one edge later at the
  // earliest, so the two never meet on one SRAM edge.
  assign register_issue = register_request & ~register_busy & ~readout_running;

  always_ff @(posedge clock) begin
    if (reset) begin
      register_busy <= 1'b0;
      register_stage1 <= 1'b0;
      register_stage2 <= 1'b0;
      register_done <= 1'b0;
    end else begin
      register_stage1 <= register_issue;
      register_stage2 <= register_stage1;
      register_done <= register_stage2;
      if (register_issue) begin
        register_busy <= 1'b1;
      end else if (register_done) begin
        register_busy <= 1'b0;
      end
    end
  end

  // Register the SRAM inputs
  always_ff @(posedge clock) begin
    if (reset) begin
      window_enable <= 1'b0;
      window_write <= 1'b0;
      dark_enable <= 1'b0;
      dark_write <= 1'b0;
    end else begin
      window_enable <= window_read | (register_issue & ~register_select_dark);
      window_write <= register_issue & ~register_select_dark & register_write;
      dark_enable <= dark_read | (register_issue & register_select_dark);
      dark_write <= register_issue & register_select_dark & register_write;
    end
  end

  always_ff @(posedge clock) begin
    if (readout_running) begin
      window_ram_address <= window_address;
      dark_ram_address <= dark_address;
    end else begin
      window_ram_address <= register_address;
      dark_ram_address <= register_address;
    end
  end

  always_ff @(posedge clock) begin
    if (register_issue) begin
      ram_write_data <= register_write_data;
    end
  end

  cal_ram u_cal_window (
    .clock      (clock),
    .enable     (window_enable),
    .write      (window_write),
    .address    (window_ram_address),
    .write_data (ram_write_data),
    .read_data  (window_data)
  );

  cal_ram u_cal_dark (
    .clock      (clock),
    .enable     (dark_enable),
    .write      (dark_write),
    .address    (dark_ram_address),
    .write_data (ram_write_data),
    .read_data  (dark_data)
  );

  // Return the read word with the done pulse
  always_ff @(posedge clock) begin
    if (register_stage2) begin
      if (register_select_dark) begin
        register_read_data <= dark_data;
      end else begin
        register_read_data <= window_data;
      end
    end
  end

endmodule
