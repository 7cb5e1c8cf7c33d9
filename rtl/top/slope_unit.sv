// Slope unit

module slope_unit (
  input  logic        clock,
  input  logic        reset,
  input  logic        entry_valid,
  input  logic [2:0]  entry_lane,
  input  logic [5:0]  entry_pixel,
  input  logic [20:0] entry_count,
  input  logic [40:0] entry_x,
  input  logic [61:0] entry_xx,
  input  logic [35:0] entry_y,
  input  logic [55:0] entry_xy,
  output logic        entry_taken,
  output logic        result_valid,
  output logic [8:0]  result_pixel,
  output logic [31:0] result_quotient,
  output logic        result_no_fit,
  input  logic        result_ready
);

  typedef enum logic [1:0] {
    MULTIPLY_IDLE,
    MULTIPLY_ISSUE,
    MULTIPLY_DRAIN,
    MULTIPLY_HOLD
  } multiply_state_t;

  typedef enum logic [1:0] {
    DIVIDE_IDLE,
    DIVIDE_RUN,
    DIVIDE_OUTPUT
  } divide_state_t;

  multiply_state_t multiply_state;
  logic [3:0]      issue_step;
  logic            issue;
  logic [8:0]      multiply_pixel;

  logic [63:0] step_multiplicand;
  logic [15:0] step_digit;
  logic        step_negate;
  logic        step_shift;
  logic        step_capture_divisor;
  logic        step_capture_numerator;
  logic [18:0] digit_extended;
  logic [8:0]  step_one;
  logic [8:0]  step_two;
  logic [8:0]  step_neg;

  logic        op_valid;
  logic        op_negate;
  logic        op_shift;
  logic        op_capture_divisor;
  logic        op_capture_numerator;
  logic [63:0] op_multiplicand;
  logic [8:0]  op_one;
  logic [8:0]  op_two;
  logic [8:0]  op_neg;

  logic [83:0] multiplicand_single;
  logic [83:0] multiplicand_double;
  logic [83:0] booth_row [9];
  logic [83:0] level1_sum [3];
  logic [83:0] level1_carry [3];
  logic [83:0] level2_sum [2];
  logic [83:0] level2_carry [2];

  logic        tree_valid;
  logic        tree_negate;
  logic        tree_capture_divisor;
  logic        tree_capture_numerator;
  logic [83:0] tree_vector [4];

  logic [83:0] merge_a_sum;
  logic [83:0] merge_a_carry;
  logic [83:0] merge_b_sum;
  logic [83:0] merge_b_carry;
  logic [83:0] merge_c_sum;
  logic [83:0] merge_c_carry;
  logic [83:0] merge_sum;
  logic [83:0] merge_carry;
  logic        accumulate_shift;
  logic [83:0] accumulator_sum;
  logic [83:0] accumulator_carry;

  logic        resolve_active;
  logic        resolve_numerator;
  logic [1:0]  resolve_segment;
  logic [83:0] resolve_sum;
  logic [83:0] resolve_carry;
  logic        resolve_carry_in;
  logic [21:0] resolve_total;
  logic [83:0] divisor_product;
  logic [83:0] numerator_negated;
  logic        numerator_done;
  logic        products_ready;
  logic        products_taken;

  divide_state_t divide_state;
  logic        divisor_zero;
  logic        numerator_positive;
  logic [83:0] divisor;
  logic [84:0] remainder;
  logic        remainder_negative;
  logic [28:0] operand_part1;
  logic [27:0] operand_part2;
  logic [29:0] part0_plus;
  logic [29:0] part0_minus;
  logic [8:0]  dividend_bits;
  logic [5:0]  divide_step;
  logic [1:0]  divide_phase;
  logic [85:0] shifted_remainder;
  logic [29:0] part0_total;
  logic [29:0] part1_total;
  logic [27:0] part2_total;
  logic [28:0] part0;
  logic [28:0] part1;
  logic        part0_carry;
  logic        part1_carry;
  logic        step_negative;
  logic [31:0] quotient;
  logic        no_fit;
  logic [8:0]  divide_pixel;

  // Schedule the ten partial products, most significant digit first
  // The accumulator is shifted left by 16 before digits of the next lower weight, so
  // D = Sc Sxx - Sx^2 and -N = Sx Sy - Sc Sxy come out in two runs of five steps.
  // Each run starts from a cleared accumulator.
  always_comb begin
    step_multiplicand = 64'd0;
    step_digit = 16'd0;
    step_negate = 1'b0;
    step_shift = 1'b0;
    step_capture_divisor = 1'b0;
    step_capture_numerator = 1'b0;
    case (issue_step)
      4'd0: begin
        step_multiplicand = {23'd0, entry_x};
        step_digit = {7'd0, entry_x[40:32]};
        step_negate = 1'b1;
      end
      4'd1: begin
        step_multiplicand = {2'd0, entry_xx};
        step_digit = {11'd0, entry_count[20:16]};
        step_shift = 1'b1;
      end
      4'd2: begin
        step_multiplicand = {23'd0, entry_x};
        step_digit = entry_x[31:16];
        step_negate = 1'b1;
      end
      4'd3: begin
        step_multiplicand = {2'd0, entry_xx};
        step_digit = entry_count[15:0];
        step_shift = 1'b1;
      end
      4'd4: begin
        step_multiplicand = {23'd0, entry_x};
        step_digit = entry_x[15:0];
        step_negate = 1'b1;
        step_capture_divisor = 1'b1;
      end
      4'd5: begin
        step_multiplicand = {{28{entry_y[35]}}, entry_y};
        step_digit = {7'd0, entry_x[40:32]};
      end
      4'd6: begin
        step_multiplicand = {{8{entry_xy[55]}}, entry_xy};
        step_digit = {11'd0, entry_count[20:16]};
        step_negate = 1'b1;
        step_shift = 1'b1;
      end
      4'd7: begin
        step_multiplicand = {{28{entry_y[35]}}, entry_y};
        step_digit = entry_x[31:16];
      end
      4'd8: begin
        step_multiplicand = {{8{entry_xy[55]}}, entry_xy};
        step_digit = entry_count[15:0];
        step_negate = 1'b1;
        step_shift = 1'b1;
      end
      4'd9: begin
        step_multiplicand = {{28{entry_y[35]}}, entry_y};
        step_digit = entry_x[15:0];
        step_capture_numerator = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Recode the digit in radix 4
  assign digit_extended = {2'b00, step_digit, 1'b0};

  for (genvar group = 0; group < 9; group++) begin : g_encode
    logic [2:0] bits;

    assign bits = digit_extended[2*group +: 3];
    assign step_one[group] = bits[1] ^ bits[0];
    assign step_two[group] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    assign step_neg[group] = bits[2];
  end

  // Issue one step a cycle while the previous pixel divides
  // The previous -N and D stay in their registers until the divider has taken them.
  always_ff @(posedge clock) begin
    if (reset) begin
      multiply_state <= MULTIPLY_IDLE;
      issue_step <= 4'd0;
    end else begin
      case (multiply_state)
        MULTIPLY_IDLE: begin
          issue_step <= 4'd0;
          if (entry_valid) begin
            multiply_state <= MULTIPLY_ISSUE;
          end
        end
        MULTIPLY_ISSUE: begin
          issue_step <= issue_step + 4'd1;
          if (issue_step == 4'd9) begin
            multiply_state <= MULTIPLY_DRAIN;
          end
        end
        MULTIPLY_DRAIN: begin
          if (numerator_done) begin
            multiply_state <= MULTIPLY_HOLD;
          end
        end
        MULTIPLY_HOLD: begin
          if (products_taken) begin
            multiply_state <= MULTIPLY_IDLE;
          end
        end
        default: begin
          multiply_state <= MULTIPLY_IDLE;
        end
      endcase
    end
  end

  assign issue = multiply_state == MULTIPLY_ISSUE;
  assign entry_taken = issue && issue_step == 4'd9;
  assign products_ready = multiply_state == MULTIPLY_HOLD;

  always_ff @(posedge clock) begin
    if (multiply_state == MULTIPLY_IDLE) begin
      multiply_pixel <= {entry_lane, entry_pixel};
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue;
    end
  end

  always_ff @(posedge clock) begin
    op_negate <= step_negate;
    op_shift <= step_shift;
    op_capture_divisor <= step_capture_divisor;
    op_capture_numerator <= step_capture_numerator;
    op_multiplicand <= step_multiplicand;
    op_one <= step_one;
    op_two <= step_two;
    op_neg <= step_neg;
  end

  // Form the Booth rows modulo 2^84
  // Each row's +1 for a negative digit sits in the next row, where the low bits are free.
  assign multiplicand_single = {{20{op_multiplicand[63]}}, op_multiplicand};
  assign multiplicand_double = {multiplicand_single[82:0], 1'b0};

  for (genvar row = 0; row < 9; row++) begin : g_row
    logic [83:0] magnitude;
    logic [83:0] signed_row;

    assign magnitude = ({84{op_one[row]}} & multiplicand_single) | ({84{op_two[row]}} & multiplicand_double);
    assign signed_row = (magnitude ^ {84{op_neg[row]}}) << (2 * row);

    if (row == 0) begin : g_first
      assign booth_row[row] = signed_row;
    end else begin : g_next
      assign booth_row[row] = signed_row | ({83'd0, op_neg[row-1]} << (2 * row - 2));
    end
  end

  // Reduce nine rows to four
  for (genvar adder = 0; adder < 3; adder++) begin : g_level1
    assign level1_sum[adder] = booth_row[3*adder] ^ booth_row[3*adder+1] ^ booth_row[3*adder+2];
    assign level1_carry[adder] = {(booth_row[3*adder][82:0] & booth_row[3*adder+1][82:0])
                                | (booth_row[3*adder][82:0] & booth_row[3*adder+2][82:0])
                                | (booth_row[3*adder+1][82:0] & booth_row[3*adder+2][82:0]), 1'b0};
  end

  assign level2_sum[0] = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
  assign level2_carry[0] = {(level1_sum[0][82:0] & level1_carry[0][82:0])
                          | (level1_sum[0][82:0] & level1_sum[1][82:0])
                          | (level1_carry[0][82:0] & level1_sum[1][82:0]), 1'b0};
  assign level2_sum[1] = level1_carry[1] ^ level1_sum[2] ^ level1_carry[2];
  assign level2_carry[1] = {(level1_carry[1][82:0] & level1_sum[2][82:0])
                          | (level1_carry[1][82:0] & level1_carry[2][82:0])
                          | (level1_sum[2][82:0] & level1_carry[2][82:0]), 1'b0};

  // Invert the four vectors of a subtracted product
  always_ff @(posedge clock) begin
    if (reset) begin
      tree_valid <= 1'b0;
    end else begin
      tree_valid <= op_valid;
    end
  end

  always_ff @(posedge clock) begin
    tree_negate <= op_negate;
    tree_capture_divisor <= op_capture_divisor;
    tree_capture_numerator <= op_capture_numerator;
    tree_vector[0] <= level2_sum[0] ^ {84{op_negate}};
    tree_vector[1] <= level2_carry[0] ^ {84{op_negate}};
    tree_vector[2] <= level2_sum[1] ^ {84{op_negate}};
    tree_vector[3] <= level2_carry[1] ^ {84{op_negate}};
  end

  // Merge the product into the carry-save accumulator
  // A subtraction adds the four inverted vectors and 4, one in the free low bit of each
  // carry vector. No carry propagates here, and D and -N are resolved later.
  assign merge_a_sum = accumulator_sum ^ accumulator_carry ^ tree_vector[0];
  assign merge_a_carry = {(accumulator_sum[82:0] & accumulator_carry[82:0])
                        | (accumulator_sum[82:0] & tree_vector[0][82:0])
                        | (accumulator_carry[82:0] & tree_vector[0][82:0]), tree_negate};
  assign merge_b_sum = tree_vector[1] ^ tree_vector[2] ^ tree_vector[3];
  assign merge_b_carry = {(tree_vector[1][82:0] & tree_vector[2][82:0])
                        | (tree_vector[1][82:0] & tree_vector[3][82:0])
                        | (tree_vector[2][82:0] & tree_vector[3][82:0]), tree_negate};
  assign merge_c_sum = merge_a_sum ^ merge_a_carry ^ merge_b_sum;
  assign merge_c_carry = {(merge_a_sum[82:0] & merge_a_carry[82:0])
                        | (merge_a_sum[82:0] & merge_b_sum[82:0])
                        | (merge_a_carry[82:0] & merge_b_sum[82:0]), tree_negate};
  assign merge_sum = merge_c_sum ^ merge_c_carry ^ merge_b_carry;
  assign merge_carry = {(merge_c_sum[82:0] & merge_c_carry[82:0])
                      | (merge_c_sum[82:0] & merge_b_carry[82:0])
                      | (merge_c_carry[82:0] & merge_b_carry[82:0]), tree_negate};

  // Store what the next step needs: the sum, the sum shifted, or zero for a new run
  assign accumulate_shift = op_valid & op_shift;

  always_ff @(posedge clock) begin
    if (multiply_state == MULTIPLY_IDLE) begin
      accumulator_sum <= 84'd0;
      accumulator_carry <= 84'd0;
    end else if (tree_valid) begin
      if (tree_capture_divisor) begin
        accumulator_sum <= 84'd0;
        accumulator_carry <= 84'd0;
      end else if (accumulate_shift) begin
        accumulator_sum <= {merge_sum[67:0], 16'd0};
        accumulator_carry <= {merge_carry[67:0], 16'd0};
      end else begin
        accumulator_sum <= merge_sum;
        accumulator_carry <= merge_carry;
      end
    end
  end

  // Resolve D and -N in four 21-bit segments, low segment first
  always_ff @(posedge clock) begin
    if (reset) begin
      resolve_active <= 1'b0;
      resolve_segment <= 2'd0;
      numerator_done <= 1'b0;
    end else begin
      numerator_done <= resolve_active & resolve_numerator & (resolve_segment == 2'd3);
      if (tree_valid && (tree_capture_divisor || tree_capture_numerator)) begin
        resolve_active <= 1'b1;
        resolve_segment <= 2'd0;
      end else if (resolve_active) begin
        resolve_segment <= resolve_segment + 2'd1;
        if (resolve_segment == 2'd3) begin
          resolve_active <= 1'b0;
        end
      end
    end
  end

  assign resolve_total = {1'b0, resolve_sum[20:0]} + {1'b0, resolve_carry[20:0]} + {21'd0, resolve_carry_in};

  always_ff @(posedge clock) begin
    if (tree_valid && (tree_capture_divisor || tree_capture_numerator)) begin
      resolve_numerator <= tree_capture_numerator;
      resolve_sum <= merge_sum;
      resolve_carry <= merge_carry;
      resolve_carry_in <= 1'b0;
    end else if (resolve_active) begin
      resolve_sum <= {21'd0, resolve_sum[83:21]};
      resolve_carry <= {21'd0, resolve_carry[83:21]};
      resolve_carry_in <= resolve_total[21];
    end
  end

  always_ff @(posedge clock) begin
    if (resolve_active && !resolve_numerator) begin
      divisor_product <= {resolve_total[20:0], divisor_product[83:21]};
    end
  end

  always_ff @(posedge clock) begin
    if (resolve_active && resolve_numerator) begin
      numerator_negated <= {resolve_total[20:0], numerator_negated[83:21]};
    end
  end

  // Classify the pixel as the divider takes it
  assign divisor_zero = divisor_product == 84'd0;
  assign numerator_positive = ~numerator_negated[83] & (numerator_negated != 84'd0);
  assign products_taken = divide_state == DIVIDE_IDLE && products_ready;

  // Divide without restoring, three cycles a quotient bit
  // Step 0 forms -N / 2^8 - D, whose sign decides saturation. Steps 1 to 32 give the
  // quotient bits of -N * 2^24 / D, each the inverted sign of the new partial remainder,
  // which stays within [-D, D) and so fits 85 bits.
  assign shifted_remainder = {remainder, dividend_bits[8]};

  // Add or subtract D in three parts
  // The low part is formed both ways and chosen by the sign at the end, and the upper
  // parts take operands registered in the first phase, so the sign's fanout never sits
  // in series with an adder.
  assign part0_plus = {1'b0, shifted_remainder[28:0]} + {1'b0, divisor[28:0]};
  assign part0_minus = {1'b0, shifted_remainder[28:0]} + {1'b0, ~divisor[28:0]} + 30'd1;
  assign part0_total = remainder_negative ? part0_plus : part0_minus;
  assign part1_total = {1'b0, shifted_remainder[57:29]} + {1'b0, operand_part1} + {29'd0, part0_carry};
  assign part2_total = shifted_remainder[85:58] + operand_part2 + {27'd0, part1_carry};
  assign step_negative = part2_total[27];

  always_ff @(posedge clock) begin
    if (divide_phase == 2'd0) begin
      part0 <= part0_total[28:0];
      part0_carry <= part0_total[29];
      operand_part1 <= divisor[57:29] ^ {29{~remainder_negative}};
      operand_part2 <= {2'b00, divisor[83:58]} ^ {28{~remainder_negative}};
    end
    if (divide_phase == 2'd1) begin
      part1 <= part1_total[28:0];
      part1_carry <= part1_total[29];
    end
  end

  // Sequence the division
  // Each sign is used one cycle after it is stored, so no logic follows the adder. The
  // extra step 33 shifts in the last quotient bit.
  always_ff @(posedge clock) begin
    if (reset) begin
      divide_state <= DIVIDE_IDLE;
      divide_step <= 6'd0;
      divide_phase <= 2'd0;
    end else begin
      case (divide_state)
        DIVIDE_IDLE: begin
          divide_step <= 6'd0;
          divide_phase <= 2'd0;
          if (products_ready) begin
            if (divisor_zero || !numerator_positive) begin
              divide_state <= DIVIDE_OUTPUT;
            end else begin
              divide_state <= DIVIDE_RUN;
            end
          end
        end
        DIVIDE_RUN: begin
          if (divide_phase == 2'd2) begin
            divide_phase <= 2'd0;
            divide_step <= divide_step + 6'd1;
          end else if (divide_phase == 2'd0 && (divide_step == 6'd33 || (divide_step == 6'd1 && !remainder_negative))) begin
            divide_state <= DIVIDE_OUTPUT;
          end else begin
            divide_phase <= divide_phase + 2'd1;
          end
        end
        DIVIDE_OUTPUT: begin
          if (result_ready) begin
            divide_state <= DIVIDE_IDLE;
          end
        end
        default: begin
          divide_state <= DIVIDE_IDLE;
        end
      endcase
    end
  end

  // Load the operands, then build the remainder and quotient
  always_ff @(posedge clock) begin
    if (products_taken) begin
      divide_pixel <= multiply_pixel;
      no_fit <= divisor_zero;
      quotient <= 32'd0;
      divisor <= divisor_product;
      remainder <= {10'd0, numerator_negated[83:9]};
      remainder_negative <= 1'b0;
      dividend_bits <= numerator_negated[8:0];
    end else if (divide_state == DIVIDE_RUN) begin
      if (divide_phase == 2'd2) begin
        remainder <= {part2_total[26:0], part1, part0};
        remainder_negative <= step_negative;
        dividend_bits <= {dividend_bits[7:0], 1'b0};
      end
      if (divide_phase == 2'd0 && divide_step == 6'd1 && !remainder_negative) begin
        quotient <= 32'hFFFF_FFFF;
      end else if (divide_phase == 2'd0 && divide_step >= 6'd2) begin
        quotient <= {quotient[30:0], ~remainder_negative};
      end
    end
  end

  assign result_valid = divide_state == DIVIDE_OUTPUT;
  assign result_pixel = divide_pixel;
  assign result_quotient = quotient;
  assign result_no_fit = no_fit;

endmodule
