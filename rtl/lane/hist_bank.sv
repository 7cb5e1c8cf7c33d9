// Histogram bank

module hist_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        op_valid,
  input  logic        op_clear,
  input  logic        op_keep,
  input  logic [6:0]  op_address,
  input  logic [1:0]  op_counter,
  output logic        result_valid,
  output logic [63:0] result_word
);

  // Read stage, the macro is read at this edge
  logic       read_valid;
  logic       read_result;
  logic [6:0] read_address;
  logic [3:0] read_increment;
  logic [3:0] read_pass;

  // Data stage
  logic        data_valid;
  logic        data_result;
  logic [6:0]  data_address;
  logic [3:0]  data_increment;
  logic [3:0]  data_pass;
  logic [63:0] data_word;
  logic        from_ram;
  logic        from_increment;
  logic        from_history1;
  logic        from_history2;

  // Increment stage, written to the macro at the next edge
  logic        increment_valid;
  logic [6:0]  increment_address;
  logic [3:0]  increment_mask;
  logic [63:0] increment_word;

  // History of the two previous writes
  logic        history1_valid;
  logic [6:0]  history1_address;
  logic [63:0] history1_word;
  logic [63:0] history2_word;

  logic [63:0] ram_data;
  logic [63:0] write_mask;
  logic [3:0]  op_select;
  logic        match_data;
  logic        match_increment;
  logic        match_history1;
  logic [63:0] selected_word;
  logic [63:0] merged_word;

  // Expand the counter mask
  assign write_mask = {{16{increment_mask[3]}}, {16{increment_mask[2]}}, {16{increment_mask[1]}}, {16{increment_mask[0]}}};

  hist_ram u_ram (
    .read_clk      (clk),
    .write_clk     (clk),
    .read_enable   (op_valid),
    .read_address  (op_address),
    .read_data     (ram_data),
    .write_enable  (increment_valid),
    .write_address (increment_address),
    .write_data    (increment_word),
    .write_mask    (write_mask)
  );

  // Decode the counter
  assign op_select = 4'b0001 << op_counter;

  // Track the operation read at this edge
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= op_valid;
    end
  end

  // A clear passes no counter and increments none, so it merges to zero
  always_ff @(posedge clk) begin
    read_result <= op_clear & op_keep;
    read_address <= op_address;
    read_increment <= op_clear ? 4'b0000 : op_select;
    read_pass <= op_clear ? 4'b0000 : ~op_select;
  end

  // Compare with the operations in flight, one stage early
  // Each match names where the older write will sit when this operation
  // reaches the increment stage: data stage to increment register, increment
  // register to first history, first history to second history.
  assign match_data = data_valid & (data_address == read_address);
  assign match_increment = increment_valid & (increment_address == read_address);
  assign match_history1 = history1_valid & (history1_address == read_address);

  // Register the read data and the forward selects
  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_result <= read_result;
    data_address <= read_address;
    data_increment <= read_increment;
    data_pass <= read_pass;
    data_word <= ram_data;
    from_increment <= match_data;
    from_history1 <= ~match_data & match_increment;
    from_history2 <= ~match_data & ~match_increment & match_history1;
    from_ram <= ~match_data & ~match_increment & ~match_history1;
  end

  // Select the newest copy of the whole word
  // The AND-OR form keeps unknown macro data out when it is not selected.
  assign selected_word = ({64{from_ram}} & data_word)
                       | ({64{from_increment}} & increment_word)
                       | ({64{from_history1}} & history1_word)
                       | ({64{from_history2}} & history2_word);

  // Increment every counter and keep the one selected
  for (genvar counter = 0; counter < 4; counter++) begin : g_counter
    logic [15:0] old_count;
    logic [15:0] new_count;

    assign old_count = selected_word[16 * counter +: 16];

    // Saturate at 65535
    assign new_count = (&old_count) ? old_count : old_count + 16'd1;

    assign merged_word[16 * counter +: 16] = ({16{data_increment[counter]}} & new_count)
                                           | ({16{data_pass[counter]}} & old_count);
  end

  // Load the increment register
  always_ff @(posedge clk) begin
    if (reset) begin
      increment_valid <= 1'b0;
    end else begin
      increment_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    increment_address <= data_address;
    increment_mask <= ~data_pass;
    increment_word <= merged_word;
  end

  // Return the old word of a kept clear
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= data_valid & data_result;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid & data_result) begin
      result_word <= selected_word;
    end
  end

  // Keep the last two writes
  // An operation reaches the second history one cycle after its match with
  // the first was taken, so the second needs no address of its own.
  always_ff @(posedge clk) begin
    if (reset) begin
      history1_valid <= 1'b0;
    end else begin
      history1_valid <= increment_valid;
    end
  end

  always_ff @(posedge clk) begin
    history1_address <= increment_address;
    history1_word <= increment_word;
    history2_word <= history1_word;
  end

endmodule
