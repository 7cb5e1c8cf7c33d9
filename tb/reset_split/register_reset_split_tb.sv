// Register port reset split bench

`timescale 1ns/1ps

module register_reset_split_tb;

  localparam logic [11:0] ADDRESS_PERIOD = 12'h003;
  localparam logic [11:0] ADDRESS_SCALE = 12'h004;
  localparam logic [31:0] PERIOD_SENT = 32'h0002_5A3C;
  localparam logic [31:0] PERIOD_RESET = 32'd131072;
  localparam logic [31:0] SCALE_SENT = 32'h0000_00A5;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic core_clock;
  logic reg_clock;
  logic core_reset;
  logic [7:0] lane_reset;
  logic reg_reset;
  logic core_reset_in_reg;

  always #0.444 core_clk = ~core_clk;
  always #5.0 reg_clk = ~reg_clk;

  clock_reset u_clock_reset (
    .core_clk(core_clk), .reg_clk(reg_clk), .scan_clk(1'b0), .test_mode(1'b0),
    .core_rst_n(core_rst_n), .reg_rst_n(reg_rst_n), .core_clock(core_clock), .reg_clock(reg_clock),
    .core_reset(core_reset), .lane_reset(lane_reset), .reg_reset(reg_reset),
    .core_reset_in_reg(core_reset_in_reg)
  );

  // Register port with an idle core around it
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic control_run;
  logic frame_end_command;
  logic overrun_clear;
  logic [31:0] frame_period;
  logic [15:0] flux_scale;
  logic cal_request;
  logic cal_write;
  logic cal_select_dark;
  logic [7:0] cal_address;
  logic [31:0] cal_write_data;

  register_port u_register_port (
    .reg_clock(reg_clock), .reg_reset(reg_reset), .core_reset_in_reg(core_reset_in_reg),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata), .core_clock(core_clock), .core_reset(core_reset),
    .control_run(control_run), .frame_end_command(frame_end_command), .overrun_clear(overrun_clear),
    .frame_period(frame_period), .flux_scale(flux_scale), .readout_running(1'b0), .stream_busy(1'b0),
    .frame_end_waiting(1'b0), .overrun_count(16'd0), .frame_count(32'd0), .lost_events(128'd0),
    .cal_request(cal_request), .cal_write(cal_write), .cal_select_dark(cal_select_dark),
    .cal_address(cal_address), .cal_write_data(cal_write_data), .cal_done(1'b0), .cal_read_data(32'd0)
  );

  logic start_early;
  logic [2:0] address_kept;
  logic [7:0] data_kept;
  int errors = 0;

  initial begin
    // Resets
    #40.0;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (10) @(posedge reg_clk);

    // Previous access: FLUX_SCALE, which the held fields keep
    $display("write %08h to FLUX_SCALE", SCALE_SENT);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDRESS_SCALE;
    reg_wdata = SCALE_SENT;
    wait (reg_ack === 1'b1);
    @(negedge reg_clk);
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    repeat (5) @(posedge reg_clk);

    // Raise a FRAME_PERIOD write before edge P, the first to sample it
    $display("write %08h to FRAME_PERIOD, reg_rst_n falling just after edge P", PERIOD_SENT);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_addr = ADDRESS_PERIOD;
    reg_wdata = PERIOD_SENT;
    #1.0;

    // Probe forward_start with the synchronizer's output low
    // No reg_clk edge comes within the probe, and no core register reads
    // the register-port reset.
    if (u_register_port.forward_start !== 1'b1) begin
      $display("FAIL: bench assumption, the request is not forwarded at edge P");
      errors++;
    end
    force u_clock_reset.reg_rst_n_synchronized = 1'b0;
    #0.01 start_early = u_register_port.forward_start;
    release u_clock_reset.reg_rst_n_synchronized;
    #0.01;
    $display("forward_start is %0b with the synchronizer's output low and 1 without", start_early);

    // Keep the low held bits across edge P where they would not load
    // The high bits take what they load at P, so each field mixes the two accesses.
    address_kept = u_register_port.forward_address[2:0];
    data_kept = u_register_port.forward_data[7:0];
    if (!start_early) begin
      force u_register_port.forward_address = {ADDRESS_PERIOD[11:3], address_kept};
      force u_register_port.forward_data = {PERIOD_SENT[31:8], data_kept};
    end
    @(posedge reg_clk);
    #0.01;
    if (!start_early) begin
      release u_register_port.forward_address;
      release u_register_port.forward_data;
    end
    #0.04 reg_rst_n = 1'b0;
    #30.0 reg_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_req = 1'b0;
    repeat (20) @(posedge reg_clk);

    // Check that only what the master sent was written
    $display("FRAME_PERIOD %08h, FLUX_SCALE %04h", frame_period, flux_scale);
    if (frame_period !== PERIOD_SENT && frame_period !== PERIOD_RESET) begin
      $display("FAIL: FRAME_PERIOD holds %08h, neither the value sent nor its reset value", frame_period);
      errors++;
    end
    if (flux_scale !== SCALE_SENT[15:0]) begin
      $display("FAIL: FLUX_SCALE holds %04h, which the master never sent", flux_scale);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS: the FRAME_PERIOD write ran as sent or not at all, and no other register changed");
    end
    $finish;
  end

endmodule
