// Readout arbiter

module readout_arbiter (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [7:0]   sum_valid,
  input  logic [47:0]  sum_pixel,
  input  logic [167:0] sum_count,
  input  logic [327:0] sum_x,
  input  logic [495:0] sum_xx,
  input  logic [287:0] sum_y,
  input  logic [447:0] sum_xy,
  output logic [7:0]   sum_credit,
  output logic         entry_valid,
  output logic [2:0]   entry_lane,
  output logic [5:0]   entry_pixel,
  output logic [20:0]  entry_count,
  output logic [40:0]  entry_x,
  output logic [61:0]  entry_xx,
  output logic [35:0]  entry_y,
  output logic [55:0]  entry_xy,
  input  logic         entry_taken
);

  localparam int ENTRY_BITS = 222;

  logic [ENTRY_BITS-1:0] lane_word [8];
  logic [ENTRY_BITS-1:0] slot_word [16];
  logic [7:0]            write_pointer;
  logic [7:0]            read_pointer;
  logic [1:0]            occupancy [8];
  logic [7:0]            occupied;
  logic [7:0]            pop;
  logic [15:0]           slot_select;
  logic [2:0]            selected_lane;
  logic [7:0]            priority_mask;
  logic [7:0]            request_above;
  logic [7:0]            request_pick;
  logic [7:0]            request_before;
  logic [7:0]            choice;
  logic [2:0]            choice_lane;
  logic [ENTRY_BITS-1:0] selected_word;
  logic                  entry_pending;
  logic [ENTRY_BITS-1:0] entry_word;

  // Pack each lane's sum port
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign lane_word[lane] = {sum_pixel[6*lane +: 6],
                              sum_count[21*lane +: 21],
                              sum_x[41*lane +: 41],
                              sum_xx[62*lane +: 62],
                              sum_y[36*lane +: 36],
                              sum_xy[56*lane +: 56]};

    // Store sums straight from the pins in two gated slots
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic                  slot_clock;
      logic [ENTRY_BITS-1:0] stored_word;

      clock_gate u_slot_gate (
        .clk         (clock),
        .enable      (sum_valid[lane] & (write_pointer[lane] == slot[0])),
        .test_enable (scan_en),
        .gated_clk   (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        stored_word <= lane_word[lane];
      end

      assign slot_word[2*lane+slot] = stored_word;
    end
  end

  // Track slot use per lane
  always_ff @(posedge clock) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (reset) begin
        write_pointer[lane] <= 1'b0;
        read_pointer[lane] <= 1'b0;
        occupancy[lane] <= 2'd0;
      end else begin
        if (sum_valid[lane]) begin
          write_pointer[lane] <= ~write_pointer[lane];
        end
        if (pop[lane]) begin
          read_pointer[lane] <= ~read_pointer[lane];
        end
        occupancy[lane] <= occupancy[lane] + {1'b0, sum_valid[lane]} - {1'b0, pop[lane]};
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      occupied[lane] = occupancy[lane] != 2'd0;
    end
  end

  // Pick the next occupied lane after the last one served
  // The mask marks the lanes above the last one served. The lowest occupied lane among
  // them wins, else the lowest occupied lane of all.
  assign request_above = occupied & priority_mask;
  assign request_pick = (request_above != 8'd0) ? request_above : occupied;

  assign request_before[0] = 1'b0;

  for (genvar lane = 1; lane < 8; lane++) begin : g_before
    assign request_before[lane] = |request_pick[lane-1:0];
  end

  assign choice = request_pick & ~request_before;

  always_comb begin
    choice_lane = 3'd0;
    for (int lane = 0; lane < 8; lane++) begin
      if (choice[lane]) begin
        choice_lane = lane[2:0];
      end
    end
  end

  // Hold the chosen slot until the slope unit has read it
  // The slot stays stable meanwhile, since the lane writes only its other slot.
  // The selected entry is registered one cycle after the choice, so that the
  // 16-way slot multiplexer ends at a register instead of in the slope unit.
  always_ff @(posedge clock) begin
    if (reset) begin
      entry_pending <= 1'b0;
      entry_valid <= 1'b0;
      priority_mask <= 8'hFF;
    end else if (!entry_pending && !entry_valid && occupied != 8'd0) begin
      entry_pending <= 1'b1;
      priority_mask <= request_before;
    end else if (entry_pending) begin
      entry_pending <= 1'b0;
      entry_valid <= 1'b1;
    end else if (entry_taken) begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (!entry_pending && !entry_valid) begin
      selected_lane <= choice_lane;
      for (int lane = 0; lane < 8; lane++) begin
        slot_select[2*lane] <= choice[lane] & ~read_pointer[lane];
        slot_select[2*lane+1] <= choice[lane] & read_pointer[lane];
      end
    end
  end

  always_comb begin
    selected_word = '0;
    for (int slot = 0; slot < 16; slot++) begin
      selected_word = selected_word | (slot_word[slot] & {ENTRY_BITS{slot_select[slot]}});
    end
  end

  // Register the selected entry
  always_ff @(posedge clock) begin
    if (entry_pending) begin
      entry_word <= selected_word;
    end
  end

  // Free the slot and return its credit once read
  always_comb begin
    pop = 8'd0;
    pop[selected_lane] = entry_taken;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      sum_credit <= 8'd0;
    end else begin
      sum_credit <= pop;
    end
  end

  assign entry_lane = selected_lane;
  assign entry_pixel = entry_word[221:216];
  assign entry_count = entry_word[215:195];
  assign entry_x = entry_word[194:154];
  assign entry_xx = entry_word[153:92];
  assign entry_y = entry_word[91:56];
  assign entry_xy = entry_word[55:0];

endmodule
