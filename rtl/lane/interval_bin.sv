// Interval binning

module interval_bin (
  input  logic        clk,
  input  logic        reset,
  input  logic        slot_valid,
  input  logic [5:0]  slot_pixel,
  input  logic [19:0] slot_time,
  input  logic [19:0] last_time,
  input  logic        last_valid,
  output logic        update_valid,
  output logic [5:0]  update_pixel,
  output logic [4:0]  update_bin
);

  logic        event_update;
  logic [5:0]  event_pixel;
  logic [19:0] event_time;
  logic [19:0] event_last;
  logic [19:0] interval;
  logic [19:4] higher_ones;
  logic [19:4] leading_one;
  logic [4:0]  bin;

  // Register the event and its last time
  // A pixel's first event after reset only records its time.
  always_ff @(posedge clk) begin
    if (reset) begin
      event_update <= 1'b0;
    end else begin
      event_update <= slot_valid & last_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_pixel <= slot_pixel;
    event_time <= slot_time;
    event_last <= last_time;
  end

  // Subtract modulo 2^20
  assign interval = event_time - event_last;

  // Find the leading one at bit 4 or above
  assign higher_ones[19] = 1'b0;
  for (genvar bit_index = 4; bit_index < 19; bit_index++) begin : g_higher
    assign higher_ones[bit_index] = |interval[19:bit_index + 1];
  end

  for (genvar bit_index = 4; bit_index < 20; bit_index++) begin : g_leading
    assign leading_one[bit_index] = interval[bit_index] & ~higher_ones[bit_index];
  end

  // Encode bin 2(m - 4) + h, and bin 0 below 16 ticks
  always_comb begin
    bin = 5'd0;
    for (int bit_index = 4; bit_index < 20; bit_index++) begin
      bin = bin | ({5{leading_one[bit_index]}} & {4'(bit_index - 4), interval[bit_index - 1]});
    end
  end

  // Register the update
  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= event_update;
    end
  end

  always_ff @(posedge clk) begin
    update_pixel <= event_pixel;
    update_bin <= bin;
  end

endmodule
