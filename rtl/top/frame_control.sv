// Frame timing and fit dispatch

module frame_control (
  input  logic        clock,
  input  logic        reset,
  input  logic        control_run,
  input  logic        frame_end_command,
  input  logic        overrun_clear,
  input  logic [31:0] frame_period,
  input  logic        writer_free,
  input  logic        readout_done,
  output logic        readout_running,
  output logic        frame_end_waiting,
  output logic [15:0] overrun_count,
  output logic [31:0] frame_count,
  output logic        window_read,
  output logic [7:0]  window_address,
  input  logic [31:0] window_data,
  output logic [7:0]  fit_valid,
  output logic [47:0] fit_pixel,
  output logic [39:0] fit_first,
  output logic [39:0] fit_last,
  input  logic [7:0]  fit_credit
);

  localparam logic [2:0] LANE_CREDITS = 3'd4;

  logic [31:0] frame_timer;
  logic        timer_expired;
  logic        timer_reached;
  logic        timer_request;
  logic        request_arrives;
  logic        both_arrive;
  logic        can_take;
  logic        frame_end_take;
  logic [1:0]  overrun_increment;
  logic [16:0] overrun_sum;
  logic [15:0] overrun_base;

  logic [2:0]  lane_pointer;
  logic [2:0]  lane_following;
  logic        lane_eligible;
  logic [6:0]  pixel_next [8];
  logic [2:0]  credit [8];
  logic [7:0]  fit_credit_pin;
  logic [5:0]  dispatch_pixel;
  logic        dispatch;
  logic [7:0]  dispatch_lane;
  logic        window_stage1_valid;
  logic [2:0]  window_stage1_lane;
  logic [5:0]  window_stage1_pixel;
  logic        window_stage2_valid;
  logic [2:0]  window_stage2_lane;
  logic [5:0]  window_stage2_pixel;
  logic [4:0]  window_first;
  logic [4:0]  window_last;

  // Raise the timer request
  // The comparison is registered to keep it off the frame-end paths, so the timer
  // passes the period by one cycle before it holds.
  assign timer_request = control_run & ~timer_expired & timer_reached;

  // Take a frame end only with no readout and a free buffer
  assign request_arrives = timer_request | frame_end_command;
  assign both_arrive = timer_request & frame_end_command;
  assign can_take = ~readout_running & writer_free;
  assign frame_end_take = (frame_end_waiting | request_arrives) & can_take;

  // Count requests that merge or must wait
  always_comb begin
    if (frame_end_waiting || !can_take) begin
      overrun_increment = {1'b0, timer_request} + {1'b0, frame_end_command};
    end else begin
      overrun_increment = {1'b0, both_arrive};
    end
  end

  assign overrun_base = overrun_clear ? 16'd0 : overrun_count;
  assign overrun_sum = {1'b0, overrun_base} + {15'd0, overrun_increment};

  always_ff @(posedge clock) begin
    if (reset) begin
      overrun_count <= 16'd0;
    end else if (overrun_sum[16]) begin
      overrun_count <= 16'hFFFF;
    end else begin
      overrun_count <= overrun_sum[15:0];
    end
  end

  // Run the frame timer and hold it at the period
  always_ff @(posedge clock) begin
    if (reset) begin
      frame_timer <= 32'd0;
      timer_expired <= 1'b0;
      timer_reached <= 1'b0;
    end else if (frame_end_take) begin
      frame_timer <= 32'd0;
      timer_expired <= 1'b0;
      timer_reached <= 1'b0;
    end else begin
      timer_reached <= frame_timer >= frame_period;
      if (timer_request) begin
        timer_expired <= 1'b1;
      end
      if (control_run && !timer_expired && !timer_reached) begin
        frame_timer <= frame_timer + 32'd1;
      end
    end
  end

  // Track waiting frame ends and the readout
  always_ff @(posedge clock) begin
    if (reset) begin
      frame_end_waiting <= 1'b0;
      readout_running <= 1'b0;
      frame_count <= 32'd0;
    end else begin
      frame_end_waiting <= (frame_end_waiting | request_arrives) & ~frame_end_take;
      if (frame_end_take) begin
        readout_running <= 1'b1;
        frame_count <= frame_count + 32'd1;
      end else if (readout_done) begin
        readout_running <= 1'b0;
      end
    end
  end

  // Register the lanes' credit pulses at the pins
  always_ff @(posedge clock) begin
    if (reset) begin
      fit_credit_pin <= 8'd0;
    end else begin
      fit_credit_pin <= fit_credit;
    end
  end

  // Visit one lane a cycle and send its next pixel if it has a credit
  // Eligibility is judged a cycle ahead. Only a dispatch lowers a lane's credit or
  // moves its pixel, and the pointer is then on another lane, so the early view can
  // only miss a credit just returned.
  assign lane_following = lane_pointer + 3'd1;
  assign dispatch_pixel = pixel_next[lane_pointer][5:0];
  assign dispatch = lane_eligible;

  always_ff @(posedge clock) begin
    if (reset) begin
      lane_eligible <= 1'b0;
    end else begin
      lane_eligible <= readout_running & ~pixel_next[lane_following][6] & (credit[lane_following] != 3'd0);
    end
  end

  always_comb begin
    dispatch_lane = 8'd0;
    dispatch_lane[lane_pointer] = dispatch;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      lane_pointer <= 3'd0;
    end else begin
      lane_pointer <= lane_pointer + 3'd1;
    end
  end

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (reset) begin
        pixel_next[lane] <= 7'd64;
        credit[lane] <= LANE_CREDITS;
      end else begin
        if (frame_end_take) begin
          pixel_next[lane] <= 7'd0;
        end else if (dispatch_lane[lane]) begin
          pixel_next[lane] <= pixel_next[lane] + 7'd1;
        end
        credit[lane] <= credit[lane] + {2'd0, fit_credit_pin[lane]} - {2'd0, dispatch_lane[lane]};
      end
    end
  end

  // Read the pixel's fit window
  assign window_read = dispatch;
  assign window_address = {lane_pointer, dispatch_pixel[5:1]};

  always_ff @(posedge clock) begin
    if (reset) begin
      window_stage1_valid <= 1'b0;
      window_stage2_valid <= 1'b0;
    end else begin
      window_stage1_valid <= dispatch;
      window_stage2_valid <= window_stage1_valid;
    end
  end

  always_ff @(posedge clock) begin
    window_stage1_lane <= lane_pointer;
    window_stage1_pixel <= dispatch_pixel;
    window_stage2_lane <= window_stage1_lane;
    window_stage2_pixel <= window_stage1_pixel;
  end

  // Send the fit command from the pin registers
  assign window_first = window_stage2_pixel[0] ? window_data[20:16] : window_data[4:0];
  assign window_last = window_stage2_pixel[0] ? window_data[28:24] : window_data[12:8];

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (reset) begin
        fit_valid[lane] <= 1'b0;
      end else begin
        fit_valid[lane] <= window_stage2_valid & (window_stage2_lane == lane[2:0]);
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (window_stage2_valid && window_stage2_lane == lane[2:0]) begin
        fit_pixel[6*lane +: 6] <= window_stage2_pixel;
        fit_first[5*lane +: 5] <= window_first;
        fit_last[5*lane +: 5] <= window_last;
      end
    end
  end

endmodule
