// Event capture

module event_capture #(
  parameter int PIXELS = 64
) (
  input  logic        evt_clk,
  input  logic        evt_reset,
  input  logic [53:0] evt_data,
  output logic        write_request,
  output logic [53:0] write_entry
);

  logic [1:0]       capture_valid;
  logic [1:0][25:0] capture_event;
  logic [1:0]       slot_used;

  // Register the pins
  always_ff @(posedge evt_clk) begin
    if (evt_reset) begin
      capture_valid <= 2'b00;
    end else begin
      capture_valid <= {evt_data[53], evt_data[26]};
    end
  end

  always_ff @(posedge evt_clk) begin
    capture_event[0] <= evt_data[25:0];
    capture_event[1] <= evt_data[52:27];
  end

  // Drop pixels that the lane does not hold
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    if (PIXELS < 64) begin : g_limit
      assign slot_used[slot] = capture_valid[slot] & (capture_event[slot][25:20] < 6'(PIXELS));
    end else begin : g_full
      assign slot_used[slot] = capture_valid[slot];
    end
  end

  // Write an entry that holds an event
  assign write_request = |slot_used;
  assign write_entry = {slot_used[1], capture_event[1], slot_used[0], capture_event[0]};

endmodule
