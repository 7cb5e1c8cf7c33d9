// Last-timestamp register file

module timestamp_rf #(
  parameter int PIXELS = 64
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_enable,
  input  logic [1:0]       slot_valid,
  input  logic [1:0][5:0]  slot_pixel,
  input  logic [1:0][19:0] slot_time,
  output logic [1:0][19:0] last_time,
  output logic [1:0]       last_valid
);

  logic [19:0]       row_time [PIXELS];
  logic [PIXELS-1:0] row_write;
  logic [PIXELS-1:0] row_valid;
  logic [19:0]       read_table [64];
  logic [63:0]       valid_table;

  // Write each row behind its own clock gate
  // Two slots never carry one pixel, so at most one port writes a row.
  for (genvar row = 0; row < PIXELS; row++) begin : g_row
    logic        write0;
    logic        write1;
    logic        row_clk;
    logic [19:0] stored_time;

    assign write0 = slot_valid[0] & (slot_pixel[0] == 6'(row));
    assign write1 = slot_valid[1] & (slot_pixel[1] == 6'(row));
    assign row_write[row] = write0 | write1;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_write[row]),
      .test_enable (scan_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored_time <= write0 ? slot_time[0] : slot_time[1];
    end

    assign row_time[row] = stored_time;
  end

  // Mark pixels that hold a time, outside the row gates
  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= '0;
    end else begin
      row_valid <= row_valid | row_write;
    end
  end

  // Pad the rows to the pixel field
  for (genvar row = 0; row < 64; row++) begin : g_table
    if (row < PIXELS) begin : g_used
      assign read_table[row] = row_time[row];
      assign valid_table[row] = row_valid[row];
    end else begin : g_unused
      assign read_table[row] = 20'd0;
      assign valid_table[row] = 1'b0;
    end
  end

  // Read both ports
  for (genvar port = 0; port < 2; port++) begin : g_read
    assign last_time[port] = read_table[slot_pixel[port]];
    assign last_valid[port] = valid_table[slot_pixel[port]];
  end

endmodule
