// Bank router

module bank_router (
  input  logic            clk,
  input  logic            reset,
  input  logic [1:0]      update_valid,
  input  logic [1:0][5:0] update_pixel,
  input  logic [1:0][4:0] update_bin,
  input  logic [3:0]      scan_request,
  input  logic [3:0][6:0] scan_address,
  input  logic            scan_keep,
  output logic [3:0]      scan_accept,
  output logic [3:0]      op_valid,
  output logic [3:0]      op_clear,
  output logic [3:0]      op_keep,
  output logic [3:0][6:0] op_address,
  output logic [3:0][1:0] op_counter
);

  // Word {pixel[5:2], bin[4:2]}, counter bin[1:0]
  logic [1:0][6:0] update_address;

  assign update_address[0] = {update_pixel[0][5:2], update_bin[0][4:2]};
  assign update_address[1] = {update_pixel[1][5:2], update_bin[1][4:2]};

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic hit0;
    logic hit1;
    logic update_hit;

    // Find the update for this bank
    // The issue rule never sends both slots to one bank.
    assign hit0 = update_valid[0] & (update_pixel[0][1:0] == 2'(bank));
    assign hit1 = update_valid[1] & (update_pixel[1][1:0] == 2'(bank));
    assign update_hit = hit0 | hit1;

    // Give an idle bank to the frame scan
    assign scan_accept[bank] = scan_request[bank] & ~update_hit;

    always_ff @(posedge clk) begin
      if (reset) begin
        op_valid[bank] <= 1'b0;
      end else begin
        op_valid[bank] <= update_hit | scan_request[bank];
      end
    end

    always_ff @(posedge clk) begin
      op_clear[bank] <= ~update_hit;
      op_keep[bank] <= ~update_hit & scan_keep;
      op_address[bank] <= hit0 ? update_address[0] : (hit1 ? update_address[1] : scan_address[bank]);
      op_counter[bank] <= hit0 ? update_bin[0][1:0] : update_bin[1][1:0];
    end
  end

endmodule
