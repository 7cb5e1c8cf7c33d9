// Flux stream

module flux_stream (
  input  logic        clock,
  input  logic        reset,
  input  logic        start,
  output logic        busy,
  output logic        read,
  output logic [7:0]  read_address,
  input  logic [63:0] read_data,
  output logic        flux_valid,
  output logic        flux_last,
  output logic [63:0] flux_data,
  input  logic        flux_ready
);

  logic        reads_finished;
  logic        read_stage1;
  logic        read_stage2;
  logic        last_stage1;
  logic        last_stage2;
  logic [2:0]  outstanding;
  logic        spare_valid;
  logic        spare_last;
  logic [63:0] spare_data;
  logic        beat_taken;
  logic        output_free;

  // Read ahead while at most two words are in flight or held
  assign outstanding = {2'd0, read_stage1} + {2'd0, read_stage2} + {2'd0, flux_valid} + {2'd0, spare_valid};
  assign read = busy & ~reads_finished & (outstanding < 3'd2);

  always_ff @(posedge clock) begin
    if (reset) begin
      busy <= 1'b0;
      reads_finished <= 1'b1;
      read_address <= 8'd0;
    end else if (start) begin
      busy <= 1'b1;
      reads_finished <= 1'b0;
      read_address <= 8'd0;
    end else begin
      if (beat_taken && flux_last) begin
        busy <= 1'b0;
      end
      if (read) begin
        read_address <= read_address + 8'd1;
        if (read_address == 8'd255) begin
          reads_finished <= 1'b1;
        end
      end
    end
  end

  // Follow each read through the buffer's input register and the SRAM
  always_ff @(posedge clock) begin
    if (reset) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      read_stage1 <= read;
      read_stage2 <= read_stage1;
    end
  end

  always_ff @(posedge clock) begin
    last_stage1 <= read_address == 8'd255;
    last_stage2 <= last_stage1;
  end

  // Fill the output register first, the spare register behind it
  assign beat_taken = flux_valid & flux_ready;
  assign output_free = ~flux_valid | flux_ready;

  always_ff @(posedge clock) begin
    if (reset) begin
      flux_valid <= 1'b0;
      flux_last <= 1'b0;
      spare_valid <= 1'b0;
    end else if (output_free) begin
      if (spare_valid) begin
        flux_valid <= 1'b1;
        flux_last <= spare_last;
        spare_valid <= read_stage2;
      end else begin
        flux_valid <= read_stage2;
        flux_last <= read_stage2 & last_stage2;
      end
    end else if (read_stage2) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (output_free) begin
      if (spare_valid) begin
        flux_data <= spare_data;
      end else if (read_stage2) begin
        flux_data <= read_data;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (read_stage2 && (!output_free || spare_valid)) begin
      spare_data <= read_data;
      spare_last <= last_stage2;
    end
  end

endmodule
