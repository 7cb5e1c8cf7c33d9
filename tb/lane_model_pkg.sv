// Lane scoreboard arithmetic

package lane_model_pkg;

  localparam int BINS = 32;
  localparam int COUNTER_MAX = 65535;
  localparam int TIME_MASK = 20'hFFFFF;

  typedef struct {
    longint count;
    longint x;
    longint xx;
    longint y;
    longint xy;
  } sums_t;

  // Bin of an interval
  function automatic int bin_of(int interval);
    int leading;
    int half;
    if (interval < 16) begin
      return 0;
    end
    leading = 19;
    while (((interval >> leading) & 1) == 0) begin
      leading--;
    end
    half = (interval >> (leading - 1)) & 1;
    return 2 * (leading - 4) + half;
  endfunction

  function automatic int bin_octave(int k);
    return 4 + k / 2;
  endfunction

  function automatic longint bin_center(int k);
    longint odd;
    odd = 5 + 2 * (k % 2);
    return odd << (bin_octave(k) - 2);
  endfunction

  // Lowest interval of a bin
  function automatic int bin_low(int k);
    int leading;
    if (k == 0) begin
      return 0;
    end
    leading = bin_octave(k);
    return (1 << leading) + (k % 2) * (1 << (leading - 1));
  endfunction

  function automatic int bin_span(int k);
    if (k == 0) begin
      return 24;
    end
    return 1 << (bin_octave(k) - 1);
  endfunction

  // Log count density in units of 1/256
  function automatic int log_density(int count, int k);
    int leading;
    int fraction;
    leading = 15;
    while (((count >> leading) & 1) == 0) begin
      leading--;
    end
    fraction = ((count << 8) >> leading) & 8'hFF;
    return 256 * (leading - (bin_octave(k) - 1)) + fraction;
  endfunction

  function automatic sums_t fit_sums(input int counts[BINS], input int first, input int last);
    sums_t total;
    longint x;
    longint y;
    total = '{0, 0, 0, 0, 0};
    for (int k = 0; k < BINS; k++) begin
      if (counts[k] != 0 && k >= first && k <= last) begin
        x = bin_center(k);
        y = longint'(log_density(counts[k], k));
        total.count += longint'(counts[k]);
        total.x += longint'(counts[k]) * x;
        total.xx += longint'(counts[k]) * x * x;
        total.y += longint'(counts[k]) * y;
        total.xy += longint'(counts[k]) * x * y;
      end
    end
    return total;
  endfunction

  function automatic int saturating_add(int count, int amount);
    return (count + amount > COUNTER_MAX) ? COUNTER_MAX : count + amount;
  endfunction

endpackage
