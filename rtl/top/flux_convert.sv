// Flux conversion

module flux_convert (
  input  logic        clock,
  input  logic        reset,
  input  logic        result_valid,
  input  logic [8:0]  result_pixel,
  input  logic [31:0] result_quotient,
  input  logic        result_no_fit,
  output logic        result_ready,
  input  logic [15:0] flux_scale,
  output logic        dark_read,
  output logic [7:0]  dark_address,
  input  logic [31:0] dark_data,
  output logic        flux_valid,
  output logic [8:0]  flux_pixel,
  output logic [31:0] flux_value
);

  localparam logic [31:0] NO_FIT = 32'hFFFF_FFFF;

  logic        busy;
  logic [4:0]  multiply_count;
  logic        multiply_done;
  logic [31:0] quotient;
  logic        no_fit;
  logic [31:0] scaled;
  logic [14:0] multiplier;
  logic [31:0] addend;
  logic [32:0] partial_sum;
  logic        dark_stage1;
  logic        dark_stage2;
  logic [15:0] dark_rate;
  logic [32:0] difference;

  // Accept a result when idle
  assign result_ready = ~busy;

  always_ff @(posedge clock) begin
    if (reset) begin
      busy <= 1'b0;
      multiply_count <= 5'd0;
    end else if (!busy) begin
      multiply_count <= 5'd0;
      if (result_valid) begin
        busy <= 1'b1;
      end
    end else if (multiply_done) begin
      busy <= 1'b0;
    end else begin
      multiply_count <= multiply_count + 5'd1;
    end
  end

  assign multiply_done = multiply_count == 5'd16;

  always_ff @(posedge clock) begin
    if (!busy && result_valid) begin
      quotient <= result_quotient;
      no_fit <= result_no_fit;
      flux_pixel <= result_pixel;
    end
  end

  // Read the pixel's dark rate
  always_ff @(posedge clock) begin
    if (reset) begin
      dark_read <= 1'b0;
      dark_stage1 <= 1'b0;
      dark_stage2 <= 1'b0;
    end else begin
      dark_read <= ~busy & result_valid;
      dark_stage1 <= dark_read;
      dark_stage2 <= dark_stage1;
    end
  end

  always_ff @(posedge clock) begin
    if (!busy && result_valid) begin
      dark_address <= {result_pixel[8:6], result_pixel[5:1]};
    end
  end

  always_ff @(posedge clock) begin
    if (dark_stage2) begin
      if (flux_pixel[0]) begin
        dark_rate <= dark_data[31:16];
      end else begin
        dark_rate <= dark_data[15:0];
      end
    end
  end

  // Multiply by the scale, one bit of it a cycle
  // Only the upper 32 bits of the product are kept, since the low 16 are dropped anyway.
  // The addend for the next bit is registered, so each cycle is one plain addition.
  assign partial_sum = {1'b0, scaled} + {1'b0, addend};

  always_ff @(posedge clock) begin
    if (!busy) begin
      scaled <= 32'd0;
      multiplier <= flux_scale[15:1];
      addend <= result_quotient & {32{flux_scale[0]}};
    end else if (!multiply_done) begin
      scaled <= partial_sum[32:1];
      multiplier <= {1'b0, multiplier[14:1]};
      addend <= quotient & {32{multiplier[0]}};
    end
  end

  // Subtract the dark rate and clamp at zero
  // The scaled quotient is at most 0xFFFEFFFF, so the upper clamp at 0xFFFFFFFE never acts.
  assign difference = {1'b0, scaled} - {17'd0, dark_rate};

  always_ff @(posedge clock) begin
    if (reset) begin
      flux_valid <= 1'b0;
    end else begin
      flux_valid <= busy & multiply_done;
    end
  end

  always_ff @(posedge clock) begin
    if (busy && multiply_done) begin
      if (no_fit) begin
        flux_value <= NO_FIT;
      end else if (difference[32]) begin
        flux_value <= 32'd0;
      end else begin
        flux_value <= difference[31:0];
      end
    end
  end

endmodule
