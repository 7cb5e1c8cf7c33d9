// Flux arithmetic for the top testbench

package top_model;

  localparam int PIXELS = 512;
  localparam int BINS = 32;
  localparam longint unsigned COUNTER_MAX = 65535;
  localparam logic [31:0] NO_FIT = 32'hFFFF_FFFF;

  // Leading one position of a nonzero value
  function automatic int leading_one(longint unsigned value);
    int position;
    position = 0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (value[bit_index]) begin
        position = bit_index;
      end
    end
    return position;
  endfunction

  // Bin of one interval in ticks
  function automatic int bin_of(logic [19:0] interval);
    int m;
    int h;
    if (interval < 16) begin
      return 0;
    end
    m = leading_one(longint'(interval));
    h = int'(interval[m - 1]);
    return 2 * (m - 4) + h;
  endfunction

  function automatic int octave_of(int bin);
    return 4 + bin / 2;
  endfunction

  // Bin centre in ticks
  function automatic longint center_of(int bin);
    int m;
    int h;
    m = octave_of(bin);
    h = bin % 2;
    return longint'(5 + 2 * h) << (m - 2);
  endfunction

  // Lowest interval of a bin and its width
  function automatic longint interval_low(int bin);
    int m;
    int h;
    if (bin == 0) begin
      return 0;
    end
    m = octave_of(bin);
    h = bin % 2;
    return longint'(2 + h) << (m - 1);
  endfunction

  function automatic longint interval_width(int bin);
    if (bin == 0) begin
      return 24;
    end
    return longint'(1) << (octave_of(bin) - 1);
  endfunction

  // Log count density in units of 1/256
  function automatic longint density_of(longint unsigned count, int bin);
    int e;
    longint unsigned fraction;
    e = leading_one(count);
    fraction = ((count << 8) >> e) & 255;
    return 256 * longint'(e - (octave_of(bin) - 1)) + longint'(fraction);
  endfunction

  // Full-width denominator and numerator of one pixel's fit
  function automatic void fit_terms(input longint unsigned counts[BINS], input int first, input int last,
                                    output logic signed [127:0] denominator, output logic signed [127:0] numerator);
    logic signed [127:0] sum_count;
    logic signed [127:0] sum_x;
    logic signed [127:0] sum_xx;
    logic signed [127:0] sum_y;
    logic signed [127:0] sum_xy;
    longint unsigned count;
    longint x;
    longint y;

    sum_count = 0;
    sum_x = 0;
    sum_xx = 0;
    sum_y = 0;
    sum_xy = 0;

    // Accumulate the regression sums
    for (int bin = first; bin <= last; bin++) begin
      count = counts[bin] > COUNTER_MAX ? COUNTER_MAX : counts[bin];
      if (count != 0) begin
        x = center_of(bin);
        y = density_of(count, bin);
        sum_count += 128'(count);
        sum_x += 128'(count) * 128'(x);
        sum_xx += 128'(count) * 128'(x) * 128'(x);
        sum_y += 128'(count) * 128'(signed'(y));
        sum_xy += 128'(count) * 128'(x) * 128'(signed'(y));
      end
    end

    // Slope from the full-width products
    denominator = sum_count * sum_xx - sum_x * sum_x;
    numerator = sum_count * sum_xy - sum_x * sum_y;
  endfunction

  // A fit with a falling histogram whose quotient does not saturate runs every divide step
  function automatic bit longest_divide(input longint unsigned counts[BINS], input int first, input int last);
    logic signed [127:0] denominator;
    logic signed [127:0] numerator;
    fit_terms(counts, first, last, denominator, numerator);
    if (denominator == 0 || numerator >= 0) begin
      return 1'b0;
    end
    return ((-numerator) <<< 24) / denominator < 128'sh0_FFFF_FFFF;
  endfunction

  // Flux of one pixel from its bin counts
  function automatic logic [31:0] flux_of(input longint unsigned counts[BINS], input int first, input int last,
                                          input logic [15:0] dark, input logic [15:0] scale);
    logic signed [127:0] denominator;
    logic signed [127:0] numerator;
    logic signed [127:0] quotient;
    logic signed [127:0] value;

    fit_terms(counts, first, last, denominator, numerator);
    if (denominator == 0) begin
      return NO_FIT;
    end
    if (numerator >= 0) begin
      quotient = 0;
    end else begin
      quotient = ((-numerator) <<< 24) / denominator;
      if (quotient > 128'sh0_FFFF_FFFF) begin
        quotient = 128'sh0_FFFF_FFFF;
      end
    end

    // Scale and subtract the dark rate
    value = ((quotient * 128'(scale)) >>> 16) - 128'(dark);
    if (value < 0) begin
      value = 0;
    end
    if (value > 128'sh0_FFFF_FFFE) begin
      value = 128'sh0_FFFF_FFFE;
    end
    return value[31:0];
  endfunction

endpackage
