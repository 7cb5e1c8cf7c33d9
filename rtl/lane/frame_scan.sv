// Frame scan and regression sums

module frame_scan (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_enable,
  input  logic             fit_valid,
  input  logic [5:0]       fit_pixel,
  input  logic [4:0]       fit_first,
  input  logic [4:0]       fit_last,
  output logic             fit_credit,
  output logic [3:0]       scan_request,
  output logic [3:0][6:0]  scan_address,
  output logic             scan_keep,
  input  logic [3:0]       scan_accept,
  input  logic [3:0]       result_valid,
  input  logic [3:0][63:0] result_word,
  input  logic             sum_credit,
  output logic             sum_valid,
  output logic [5:0]       sum_pixel,
  output logic [20:0]      sum_count,
  output logic [40:0]      sum_x,
  output logic [61:0]      sum_xx,
  output logic [35:0]      sum_y,
  output logic [55:0]      sum_xy
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_SCAN = 2'd1;
  localparam logic [1:0] STATE_DRAIN = 2'd2;
  localparam logic [1:0] STATE_SEND = 2'd3;

  // Fit queue
  logic [15:0] queue_entry [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        start;

  // Reset sweep
  logic       sweep_active;
  logic [3:0] sweep_done;
  logic [6:0] sweep_word [4];

  // Command in progress
  logic [1:0] state;
  logic [5:0] command_pixel;
  logic [4:0] command_first;
  logic [4:0] command_last;
  logic [1:0] command_bank;
  logic [3:0] words_issued;
  logic [1:0] words_reserved;
  logic       fit_request;
  logic       fit_accept;
  logic [1:0] credit_count;
  logic       send;

  // Word being summed, one counter a cycle
  logic        word_loaded;
  logic        word_pending;
  logic [2:0]  word_index;
  logic [1:0]  counter_index;
  logic [63:0] word;
  logic        word_done;
  logic        word_free;
  logic        final_counter;
  logic        new_result;
  logic [15:0] count;
  logic [4:0]  bin;
  logic        in_window;

  // Stage 1, one counter
  logic        stage1_valid;
  logic        stage1_last;
  logic [15:0] stage1_count;
  logic [4:0]  stage1_bin;

  // Stage 2, log count and bin constants
  logic        stage2_valid;
  logic        stage2_last;
  logic [15:0] stage2_count;
  logic [13:0] stage2_y;
  logic [18:0] stage2_x_base;
  logic [21:0] stage2_xx_base;
  logic [3:0]  stage2_octave;
  logic        stage2_half;

  // Stage 3, partial products and shifted terms
  logic               stage3_valid;
  logic               stage3_last;
  logic [19:0]        stage3_product0;
  logic [19:0]        stage3_product1;
  logic [19:0]        stage3_product2;
  logic signed [17:0] stage3_product3;
  logic [15:0]        stage3_term_count;
  logic [35:0]        stage3_term_x;
  logic [55:0]        stage3_term_xx;
  logic [3:0]         stage3_octave;
  logic               stage3_half;

  // Stage 4, count times y
  logic               stage4_valid;
  logic               stage4_last;
  logic signed [29:0] stage4_product;
  logic [24:0]        stage4_xx_high;
  logic               stage4_xx_carry;
  logic [14:0]        stage4_x_high;
  logic               stage4_x_carry;
  logic [3:0]         stage4_octave;
  logic               stage4_half;

  // Stage 5, count times y times the bin's odd factor
  logic               stage5_valid;
  logic               stage5_last;
  logic signed [32:0] stage5_xy_base;
  logic [3:0]         stage5_octave;

  // Stage 6, shifted xy term
  logic        stage6_valid;
  logic        stage6_last;
  logic [49:0] stage6_term_xy;

  // Stage 7, upper xy half
  logic               stage7_valid;
  logic               stage7_last;
  logic signed [21:0] stage7_xy_high;
  logic               stage7_xy_carry;

  logic stage8_last;

  // Accumulators, behind the clock gate
  logic        accumulate_enable;
  logic        accumulate_clk;
  logic [20:0] sum_count_accumulator;
  logic [20:0] sum_x_low;
  logic [19:0] sum_x_high;
  logic [30:0] sum_xx_low;
  logic [30:0] sum_xx_high;
  logic [35:0] sum_y_accumulator;
  logic [27:0] sum_xy_low;
  logic [27:0] sum_xy_high;

  logic [15:0]        higher_ones;
  logic [15:0]        leading_one;
  logic [3:0]         exponent;
  logic [7:0]         fraction;
  logic [5:0]         log_integer;
  logic [18:0]        x_base;
  logic [21:0]        xx_base;
  logic [19:0]        product0;
  logic [19:0]        product1;
  logic [19:0]        product2;
  logic signed [1:0]  y_top;
  logic signed [16:0] count_signed;
  logic signed [17:0] product3;
  logic signed [29:0] product;
  logic signed [32:0] product_wide;
  logic signed [32:0] xy_base;
  logic [21:0]        x_low_sum;
  logic [31:0]        xx_low_sum;
  logic [28:0]        xy_low_sum;

  // Queue fit commands
  assign start = (state == STATE_IDLE) & ~sweep_active & (queue_count != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_write <= queue_write + {1'b0, fit_valid};
      queue_read <= queue_read + {1'b0, start};
      queue_count <= queue_count + {2'b00, fit_valid} - {2'b00, start};
    end
  end

  always_ff @(posedge clk) begin
    if (fit_valid) begin
      queue_entry[queue_write] <= {fit_pixel, fit_first, fit_last};
    end
  end

  // Return a credit for each command taken
  always_ff @(posedge clk) begin
    if (reset) begin
      fit_credit <= 1'b0;
    end else begin
      fit_credit <= start;
    end
  end

  // Sweep every word of every bank after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_done <= 4'd0;
      for (int bank = 0; bank < 4; bank++) begin
        sweep_word[bank] <= 7'd0;
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (sweep_active & scan_accept[bank]) begin
          sweep_word[bank] <= sweep_word[bank] + 7'd1;
          if (sweep_word[bank] == 7'd127) begin
            sweep_done[bank] <= 1'b1;
          end
        end
      end
      if (&sweep_done) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // Request clears, two words ahead of the sums at most
  assign command_bank = command_pixel[1:0];
  assign fit_request = (state == STATE_SCAN) & ~words_issued[3] & (words_reserved != 2'd2);
  assign fit_accept = fit_request & scan_accept[command_bank];
  assign scan_keep = ~sweep_active;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign scan_request[bank] = (sweep_active & ~sweep_done[bank]) | (fit_request & (command_bank == 2'(bank)));
    assign scan_address[bank] = sweep_active ? sweep_word[bank] : {command_pixel[5:2], words_issued[2:0]};
  end

  // Step through the command
  assign send = (state == STATE_SEND) & (credit_count != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_SCAN;
          end
        end
        STATE_SCAN: begin
          if (final_counter) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (stage8_last) begin
            state <= STATE_SEND;
          end
        end
        default: begin
          if (send) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      {command_pixel, command_first, command_last} <= queue_entry[queue_read];
    end
  end

  // Track the words issued and held
  // The bank keeps its last result, so one word can wait there while the
  // word register is being summed. The command registers have no reset,
  // so the result select is qualified by the state.
  assign new_result = (state == STATE_SCAN) & result_valid[command_bank];
  assign word_done = word_loaded & (counter_index == 2'd3);
  assign word_free = ~word_loaded | word_done;
  assign final_counter = word_done & (word_index == 3'd7);

  always_ff @(posedge clk) begin
    if (reset) begin
      words_issued <= 4'd0;
      words_reserved <= 2'd0;
      word_loaded <= 1'b0;
      word_pending <= 1'b0;
      word_index <= 3'd0;
      counter_index <= 2'd0;
    end else begin
      if (start) begin
        words_issued <= 4'd0;
      end else if (fit_accept) begin
        words_issued <= words_issued + 4'd1;
      end
      words_reserved <= words_reserved + {1'b0, fit_accept} - {1'b0, word_done};
      if (word_free) begin
        word_loaded <= word_pending | new_result;
        word_pending <= 1'b0;
      end else if (new_result) begin
        word_pending <= 1'b1;
      end
      if (word_loaded) begin
        counter_index <= counter_index + 2'd1;
      end
      if (word_done) begin
        word_index <= word_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_free & (word_pending | new_result)) begin
      word <= result_word[command_bank];
    end
  end

  // Pick one counter and test it against the window
  assign count = word[16 * counter_index +: 16];
  assign bin = {word_index, counter_index};
  assign in_window = word_loaded & (bin >= command_first) & (bin <= command_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage1_last <= 1'b0;
    end else begin
      stage1_valid <= in_window & (count != 16'd0);
      stage1_last <= final_counter;
    end
  end

  // Zero the count of a bin outside the window
  // Every term is then zero, so the accumulators add each stage's term
  // without a hold multiplexer.
  always_ff @(posedge clk) begin
    stage1_count <= in_window ? count : 16'd0;
    stage1_bin <= bin;
  end

  // Find the leading one of the count
  assign higher_ones[15] = 1'b0;
  for (genvar bit_index = 0; bit_index < 15; bit_index++) begin : g_higher
    assign higher_ones[bit_index] = |stage1_count[15:bit_index + 1];
  end
  assign leading_one = stage1_count & ~higher_ones;

  // Take e and the eight bits below the leading one
  always_comb begin
    exponent = 4'd0;
    fraction = 8'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      exponent = exponent | ({4{leading_one[bit_index]}} & 4'(bit_index));
      fraction = fraction | ({8{leading_one[bit_index]}} & 8'({stage1_count, 8'd0} >> bit_index));
    end
  end

  // Form y = 256 (e - (m - 1)) + f with m = 4 + bin / 2
  assign log_integer = {2'b00, exponent} - 6'd3 - {2'b00, stage1_bin[4:1]};

  // Multiply the count by the odd factors of x and x squared
  // Only one operand depends on h: 5 = 4 + 1 and 7 = 4 + 2 + 1, 25 = 16 + 8 + 1
  // and 49 = 16 + 32 + 1.
  assign x_base = 19'({stage1_count, 2'd0}) + 19'(stage1_count)
                + (stage1_bin[0] ? 19'({stage1_count, 1'd0}) : 19'd0);
  assign xx_base = 22'({stage1_count, 4'd0}) + 22'(stage1_count)
                 + (stage1_bin[0] ? 22'({stage1_count, 5'd0}) : 22'({stage1_count, 3'd0}));

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
      stage2_last <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_last <= stage1_last;
    end
  end

  always_ff @(posedge clk) begin
    stage2_count <= stage1_count;
    stage2_y <= {log_integer, fraction};
    stage2_x_base <= x_base;
    stage2_xx_base <= xx_base;
    stage2_octave <= stage1_bin[4:1];
    stage2_half <= stage1_bin[0];
  end

  // Multiply count by y, four bits of y at a time
  assign y_top = stage2_y[13:12];
  assign count_signed = {1'b0, stage2_count};
  assign product0 = 20'(stage2_count) * 20'(stage2_y[3:0]);
  assign product1 = 20'(stage2_count) * 20'(stage2_y[7:4]);
  assign product2 = 20'(stage2_count) * 20'(stage2_y[11:8]);
  assign product3 = 18'(count_signed) * 18'(y_top);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
      stage3_last <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_last <= stage2_last;
    end
  end

  // Shift the x and x squared terms by the octave
  always_ff @(posedge clk) begin
    stage3_product0 <= product0;
    stage3_product1 <= product1;
    stage3_product2 <= product2;
    stage3_product3 <= product3;
    stage3_term_count <= stage2_count;
    stage3_term_x <= 36'({stage2_x_base, 2'd0}) << stage2_octave;
    stage3_term_xx <= 56'({stage2_xx_base, 4'd0}) << {stage2_octave, 1'b0};
    stage3_octave <= stage2_octave;
    stage3_half <= stage2_half;
  end

  // Add the partial products of count times y
  assign product = 30'(stage3_product0)
                 + (30'(stage3_product1) << 4)
                 + (30'(stage3_product2) << 8)
                 + (30'(stage3_product3) << 12);

  // Add the lower halves of the x and x squared terms
  assign x_low_sum = {1'b0, sum_x_low} + {1'b0, stage3_term_x[20:0]};
  assign xx_low_sum = {1'b0, sum_xx_low} + {1'b0, stage3_term_xx[30:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      stage4_valid <= 1'b0;
      stage4_last <= 1'b0;
      stage4_xx_carry <= 1'b0;
      stage4_x_carry <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
      stage4_last <= stage3_last;
      stage4_xx_carry <= xx_low_sum[31];
      stage4_x_carry <= x_low_sum[21];
    end
  end

  always_ff @(posedge clk) begin
    stage4_product <= product;
    stage4_xx_high <= stage3_term_xx[55:31];
    stage4_x_high <= stage3_term_x[35:21];
    stage4_octave <= stage3_octave;
    stage4_half <= stage3_half;
  end

  // Multiply count times y by 5 or 7
  assign product_wide = 33'(stage4_product);
  assign xy_base = (product_wide <<< 2) + product_wide + (stage4_half ? product_wide <<< 1 : 33'sd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage5_valid <= 1'b0;
      stage5_last <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
      stage5_last <= stage4_last;
    end
  end

  always_ff @(posedge clk) begin
    stage5_xy_base <= xy_base;
    stage5_octave <= stage4_octave;
  end

  // Shift the xy term by the octave
  always_ff @(posedge clk) begin
    if (reset) begin
      stage6_valid <= 1'b0;
      stage6_last <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
      stage6_last <= stage5_last;
    end
  end

  always_ff @(posedge clk) begin
    stage6_term_xy <= (50'(stage5_xy_base) << 2) << stage5_octave;
  end

  // Add the lower half of the xy term
  assign xy_low_sum = {1'b0, sum_xy_low} + {1'b0, stage6_term_xy[27:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      stage7_valid <= 1'b0;
      stage7_last <= 1'b0;
      stage7_xy_carry <= 1'b0;
      stage8_last <= 1'b0;
    end else begin
      stage7_valid <= stage6_valid;
      stage7_last <= stage6_last;
      stage7_xy_carry <= xy_low_sum[28];
      stage8_last <= stage7_last;
    end
  end

  always_ff @(posedge clk) begin
    stage7_xy_high <= stage6_term_xy[49:28];
  end

  // Gate the accumulators
  assign accumulate_enable = start | stage3_valid | stage4_valid | stage6_valid | stage7_valid;

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (scan_enable),
    .gated_clk   (accumulate_clk)
  );

  // Accumulate, the 41, 62 and 56 bit sums in two halves a cycle apart
  always_ff @(posedge accumulate_clk) begin
    if (start) begin
      sum_count_accumulator <= 21'd0;
      sum_x_low <= 21'd0;
      sum_x_high <= 20'd0;
      sum_xx_low <= 31'd0;
      sum_xx_high <= 31'd0;
      sum_y_accumulator <= 36'd0;
      sum_xy_low <= 28'd0;
      sum_xy_high <= 28'd0;
    end else begin
      sum_count_accumulator <= sum_count_accumulator + 21'(stage3_term_count);
      sum_x_low <= x_low_sum[20:0];
      sum_x_high <= sum_x_high + 20'(stage4_x_high) + 20'(stage4_x_carry);
      sum_xx_low <= xx_low_sum[30:0];
      sum_y_accumulator <= sum_y_accumulator + 36'(stage4_product);
      sum_xx_high <= sum_xx_high + 31'(stage4_xx_high) + 31'(stage4_xx_carry);
      sum_xy_low <= xy_low_sum[27:0];
      sum_xy_high <= sum_xy_high + 28'(stage7_xy_high) + 28'(stage7_xy_carry);
    end
  end

  // Send the sums when the top has room
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= 2'd2;
    end else begin
      credit_count <= credit_count + {1'b0, sum_credit} - {1'b0, send};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= send;
    end
  end

  // The sums are stable from the end of the drain until the next command,
  // so the output registers load every cycle and need no enable.
  always_ff @(posedge clk) begin
    sum_pixel <= command_pixel;
    sum_count <= sum_count_accumulator;
    sum_x <= {sum_x_high, sum_x_low};
    sum_xx <= {sum_xx_high, sum_xx_low};
    sum_y <= sum_y_accumulator;
    sum_xy <= {sum_xy_high, sum_xy_low};
  end

endmodule
