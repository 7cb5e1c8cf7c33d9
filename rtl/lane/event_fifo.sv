// Event FIFO between the event and core clocks

module event_fifo (
  input  logic        evt_clk,
  input  logic        evt_reset,
  input  logic        write_request,
  input  logic [53:0] write_entry,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        pop,
  output logic        head_valid,
  output logic [53:0] head_entry,
  output logic [15:0] lost_events,
  input  logic        scan_enable
);

  // Flush states of the write side, bit 1 is the flush request
  localparam logic [1:0] FLUSH_IDLE = 2'b00;
  localparam logic [1:0] FLUSH_RELEASE = 2'b01;
  localparam logic [1:0] FLUSH_REQUEST = 2'b10;
  localparam logic [1:0] FLUSH_HOLD = 2'b11;

  // Write side, event clock
  logic        core_reset_evt;
  logic        flush_ack_evt;
  logic        lost_ack_evt;
  logic [3:0]  read_gray_evt;
  logic        flush_start;
  logic [1:0]  flush_state;
  logic        flush_request;
  logic        hold_done;
  logic        clear_pointer;
  logic        write_open;
  logic        full;
  logic        write_now;
  logic        drop_now;
  logic [3:0]  write_binary;
  logic [3:0]  write_gray;
  logic [3:0]  write_next;
  logic [26:0] entry_low [8];
  logic [26:0] entry_high [8];
  logic [15:0] lost_count;
  logic [16:0] lost_sum;
  logic        lost_request;
  logic [15:0] lost_snapshot;

  // Read side, core clock
  logic        evt_reset_core;
  logic        flush_request_core;
  logic        lost_request_core;
  logic [3:0]  write_gray_core;
  logic        flush_seen;
  logic        flush_ack;
  logic        flushing;
  logic [3:0]  read_binary;
  logic [3:0]  read_gray;
  logic [3:0]  read_next;
  logic        empty;
  logic        lost_ack;

  // Synchronize into the event clock
  sync_cell u_core_reset_copy (
    .clk      (evt_clk),
    .data_in  (core_reset),
    .data_out (core_reset_evt)
  );

  sync_cell u_flush_ack_sync (
    .clk      (evt_clk),
    .data_in  (flush_ack),
    .data_out (flush_ack_evt)
  );

  sync_cell u_lost_ack_sync (
    .clk      (evt_clk),
    .data_in  (lost_ack),
    .data_out (lost_ack_evt)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_pointer
    sync_cell u_read_pointer_sync (
      .clk      (evt_clk),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_evt[bit_index])
    );
  end

  // Synchronize into the core clock
  sync_cell u_evt_reset_copy (
    .clk      (core_clk),
    .data_in  (evt_reset),
    .data_out (evt_reset_core)
  );

  sync_cell u_flush_request_sync (
    .clk      (core_clk),
    .data_in  (flush_request),
    .data_out (flush_request_core)
  );

  sync_cell u_lost_request_sync (
    .clk      (core_clk),
    .data_in  (lost_request),
    .data_out (lost_request_core)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_write_pointer
    sync_cell u_write_pointer_sync (
      .clk      (core_clk),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_core[bit_index])
    );
  end

  // Start a flush on either reset
  assign flush_start = evt_reset | core_reset_evt;
  assign flush_request = flush_state[1];

  // Clear the write pointer once the read side has flushed
  assign clear_pointer = ((flush_state == FLUSH_REQUEST) & flush_ack_evt)
                       | ((flush_state == FLUSH_HOLD) & flush_start);

  // Run the flush handshake
  // A new request waits until the old acknowledge is seen low, so that
  // the acknowledge it then gets is an answer to it. This also brings the
  // state out of its unknown power-up value while the resets are held.
  always_ff @(posedge evt_clk) begin
    if (flush_start & ~flush_ack_evt) begin
      flush_state <= FLUSH_REQUEST;
    end else begin
      case (flush_state)
        FLUSH_REQUEST: begin
          if (flush_ack_evt) begin
            flush_state <= FLUSH_HOLD;
          end
        end
        FLUSH_HOLD: begin
          if (~flush_start & hold_done) begin
            flush_state <= FLUSH_RELEASE;
          end
        end
        FLUSH_RELEASE: begin
          if (~flush_ack_evt) begin
            flush_state <= FLUSH_IDLE;
          end
        end
        default: begin
          flush_state <= FLUSH_IDLE;
        end
      endcase
    end
  end

  // Hold the request two cycles after the last pointer clear
  always_ff @(posedge evt_clk) begin
    hold_done <= (flush_state == FLUSH_HOLD) & ~flush_start;
  end

  // Write while no flush is pending
  assign write_open = ~flush_state[1] & ~flush_start;
  assign full = write_gray == {~read_gray_evt[3:2], read_gray_evt[1:0]};
  assign write_now = write_request & write_open & ~full;
  assign drop_now = write_request & write_open & full;

  // Advance the write pointer
  assign write_next = write_binary + 4'd1;

  always_ff @(posedge evt_clk) begin
    if (clear_pointer) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_now) begin
      write_binary <= write_next;
      write_gray <= write_next ^ {1'b0, write_next[3:1]};
    end
  end

  // Store the entries, two clock gates each
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic        entry_write;
    logic        low_clk;
    logic        high_clk;
    logic [26:0] low_half;
    logic [26:0] high_half;

    assign entry_write = write_now & (write_binary[2:0] == 3'(entry));

    clock_gate u_low_gate (
      .clk         (evt_clk),
      .enable      (entry_write),
      .test_enable (scan_enable),
      .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
      .clk         (evt_clk),
      .enable      (entry_write),
      .test_enable (scan_enable),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_half <= write_entry[26:0];
    end

    always_ff @(posedge high_clk) begin
      high_half <= write_entry[53:27];
    end

    assign entry_low[entry] = low_half;
    assign entry_high[entry] = high_half;
  end

  // Count the events of dropped entries, saturating
  assign lost_sum = {1'b0, lost_count} + {15'd0, write_entry[53] & write_entry[26], write_entry[53] ^ write_entry[26]};

  always_ff @(posedge evt_clk) begin
    if (evt_reset) begin
      lost_count <= 16'd0;
    end else if (drop_now) begin
      lost_count <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
    end
  end

  // Offer a new snapshot once the last one is acknowledged
  always_ff @(posedge evt_clk) begin
    if (evt_reset) begin
      lost_request <= 1'b0;
      lost_snapshot <= 16'd0;
    end else if (lost_ack_evt == lost_request) begin
      lost_request <= ~lost_request;
      lost_snapshot <= lost_count;
    end
  end

  // Acknowledge a flush request after the read side has cleared
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      flush_seen <= 1'b0;
      flush_ack <= 1'b0;
    end else begin
      flush_seen <= flush_request_core;
      flush_ack <= flush_seen & flush_request_core;
    end
  end

  assign flushing = core_reset | flush_request_core | flush_seen | flush_ack;

  // Advance the read pointer, held at zero while flushing
  assign read_next = read_binary + 4'd1;

  always_ff @(posedge core_clk) begin
    if (flushing) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end else if (pop) begin
      read_binary <= read_next;
      read_gray <= read_next ^ {1'b0, read_next[3:1]};
    end
  end

  // Show the oldest entry
  assign empty = read_gray == write_gray_core;
  assign head_valid = ~empty & ~flushing;
  assign head_entry = {entry_high[read_binary[2:0]], entry_low[read_binary[2:0]]};

  // Take each new snapshot of the lost-event count
  always_ff @(posedge core_clk) begin
    if (evt_reset_core) begin
      lost_ack <= 1'b0;
      lost_events <= 16'd0;
    end else if (lost_request_core != lost_ack) begin
      lost_ack <= lost_request_core;
      lost_events <= lost_snapshot;
    end
  end

endmodule
