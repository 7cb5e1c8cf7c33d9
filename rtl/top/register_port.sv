// Register port

module register_port (
  input  logic         reg_clock,
  input  logic         reg_reset,
  input  logic         core_reset_in_reg,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         core_clock,
  input  logic         core_reset,
  output logic         control_run,
  output logic         frame_end_command,
  output logic         overrun_clear,
  output logic [31:0]  frame_period,
  output logic [15:0]  flux_scale,
  input  logic         readout_running,
  input  logic         stream_busy,
  input  logic         frame_end_waiting,
  input  logic [15:0]  overrun_count,
  input  logic [31:0]  frame_count,
  input  logic [127:0] lost_events,
  output logic         cal_request,
  output logic         cal_write,
  output logic         cal_select_dark,
  output logic [7:0]   cal_address,
  output logic [31:0]  cal_write_data,
  input  logic         cal_done,
  input  logic [31:0]  cal_read_data
);

  localparam logic [31:0] IDENTITY = 32'h4846_4531;
  localparam logic [31:0] MINIMUM_PERIOD = 32'd131072;
  localparam logic [15:0] DEFAULT_SCALE = 16'h0100;
  localparam logic [31:0] WINDOW_MASK = 32'h1F1F_1F1F;

  logic        forward_request;
  logic        forward_write;
  logic [11:0] forward_address;
  logic [31:0] forward_data;
  logic        forward_start;
  logic        core_busy_seen;
  logic        core_done_seen;

  logic        request_seen;
  logic        request_armed;
  logic        access_active;
  logic        access_done;
  logic        access_complete;
  logic        core_busy;
  logic [31:0] read_data;
  logic [31:0] register_value;
  logic        address_window;
  logic        address_dark;
  logic        address_calibration;
  logic        address_scale;
  logic        scale_waits;
  logic [15:0] lost_events_pin [8];

  // Forward a new request once the core side is idle and out of reset
  assign forward_start = reg_req
                       & ~reg_reset
                       & ~forward_request
                       & ~reg_ack
                       & ~core_reset_in_reg
                       & ~core_busy_seen
                       & ~core_done_seen;

  // Keep the handshake on reg_clk, outside the core reset
  // A core reset withdraws a forwarded request that has no acknowledge yet. Since reg_req
  // is still high, the request is forwarded again once the reset has ended.
  always_ff @(posedge reg_clock) begin
    if (reg_reset) begin
      forward_request <= 1'b0;
      reg_ack <= 1'b0;
    end else if (forward_request) begin
      if (core_reset_in_reg) begin
        forward_request <= 1'b0;
      end else if (core_done_seen) begin
        forward_request <= 1'b0;
        reg_ack <= 1'b1;
      end
    end else if (reg_ack) begin
      if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end else if (forward_start) begin
      forward_request <= 1'b1;
    end
  end

  // Hold the request fields for the core side
  always_ff @(posedge reg_clock) begin
    if (forward_start) begin
      forward_write <= reg_write;
      forward_address <= reg_addr;
      forward_data <= reg_wdata;
    end
  end

  // Capture read data with the acknowledge
  always_ff @(posedge reg_clock) begin
    if (forward_request && !core_reset_in_reg && core_done_seen) begin
      reg_rdata <= read_data;
    end
  end

  // Cross the handshake between the clocks
  sync_cell u_request_sync (
    .clk      (core_clock),
    .data_in  (forward_request),
    .data_out (request_seen)
  );

  sync_cell u_busy_sync (
    .clk      (reg_clock),
    .data_in  (core_busy),
    .data_out (core_busy_seen)
  );

  sync_cell u_done_sync (
    .clk      (reg_clock),
    .data_in  (access_done),
    .data_out (core_done_seen)
  );

  // Decode the held address
  assign address_window = forward_address[11:8] == 4'h4;
  assign address_dark = forward_address[11:8] == 4'h8;
  assign address_calibration = address_window | address_dark;
  assign address_scale = forward_address == 12'h004;

  // Finish a register access at once, a calibration access when the store answers
  // A FLUX_SCALE write waits for the readout like calibration, so that one frame
  // is converted with one scale.
  assign scale_waits = address_scale & forward_write & readout_running;
  assign access_complete = access_active & (address_calibration ? cal_done : ~scale_waits);

  // Serve requests on core_clk
  // After a core reset the request must be seen low once, so that a request served
  // before the reset is never executed again.
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      request_armed <= 1'b0;
      access_active <= 1'b0;
      access_done <= 1'b0;
    end else begin
      if (!request_seen) begin
        request_armed <= 1'b1;
      end

      if (request_seen && request_armed && !access_active && !access_done) begin
        access_active <= 1'b1;
      end else if (access_complete) begin
        access_active <= 1'b0;
        access_done <= 1'b1;
      end else if (access_done && !request_seen) begin
        access_done <= 1'b0;
      end
    end
  end

  // Report the core side busy until it has seen the request low
  always_ff @(posedge core_clock) begin
    core_busy <= request_seen | access_active | access_done;
  end

  // Register the lane counts at the pins
  always_ff @(posedge core_clock) begin
    for (int lane = 0; lane < 8; lane++) begin
      lost_events_pin[lane] <= lost_events[16*lane +: 16];
    end
  end

  // Select the register to read
  always_comb begin
    register_value = 32'd0;
    case (forward_address)
      12'h000: register_value = IDENTITY;
      12'h001: register_value = {31'd0, control_run};
      12'h002: register_value = {overrun_count, 13'd0, frame_end_waiting, stream_busy, readout_running};
      12'h003: register_value = frame_period;
      12'h004: register_value = {16'd0, flux_scale};
      12'h005: register_value = frame_count;
      12'h010: register_value = {16'd0, lost_events_pin[0]};
      12'h011: register_value = {16'd0, lost_events_pin[1]};
      12'h012: register_value = {16'd0, lost_events_pin[2]};
      12'h013: register_value = {16'd0, lost_events_pin[3]};
      12'h014: register_value = {16'd0, lost_events_pin[4]};
      12'h015: register_value = {16'd0, lost_events_pin[5]};
      12'h016: register_value = {16'd0, lost_events_pin[6]};
      12'h017: register_value = {16'd0, lost_events_pin[7]};
      default: register_value = 32'd0;
    endcase
  end

  // Load read data at completion, zero after a write
  // This register has no reset, so a core reset cannot change data being acknowledged.
  always_ff @(posedge core_clock) begin
    if (access_complete) begin
      if (forward_write) begin
        read_data <= 32'd0;
      end else if (address_calibration) begin
        read_data <= cal_read_data;
      end else begin
        read_data <= register_value;
      end
    end
  end

  // Write the control registers
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      control_run <= 1'b0;
      frame_period <= MINIMUM_PERIOD;
      flux_scale <= DEFAULT_SCALE;
      frame_end_command <= 1'b0;
      overrun_clear <= 1'b0;
    end else begin
      frame_end_command <= 1'b0;
      overrun_clear <= 1'b0;
      if (access_complete && forward_write) begin
        case (forward_address)
          12'h001: begin
            control_run <= forward_data[0];
            frame_end_command <= forward_data[1];
          end
          12'h002: begin
            overrun_clear <= 1'b1;
          end
          12'h003: begin
            if (forward_data < MINIMUM_PERIOD) begin
              frame_period <= MINIMUM_PERIOD;
            end else begin
              frame_period <= forward_data;
            end
          end
          12'h004: begin
            flux_scale <= forward_data[15:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Pass calibration accesses to the store
  // Unused window bits are stored as zero, so they read back as zero.
  assign cal_request = access_active & address_calibration;
  assign cal_write = forward_write;
  assign cal_select_dark = address_dark;
  assign cal_address = forward_address[7:0];
  assign cal_write_data = address_window ? (forward_data & WINDOW_MASK) : forward_data;

endmodule
