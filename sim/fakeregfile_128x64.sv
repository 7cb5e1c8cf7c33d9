// Register file simulation model

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  logic        read_old;

  // Choose the same-edge read outcome, unknown unless asked for old data
  initial begin
    read_old = $test$plusargs("ram_read_old");
  end

  // Write under the bit mask
  always @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int word = 0; word < 128; word++) begin
        memory[word] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read, unknown when the word is written on the same edge
  // The design ties rclk and wclk together, so a high wclk at a read edge
  // means both clocks rose together and the write is still under way.
  always @(posedge rclk) begin
    if ($isunknown(ren_in) || (ren_in && $isunknown(raddr_in))) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      if (wclk === 1'b1 && wen_in !== 1'b0 && waddr_in == raddr_in) begin
        rdata_out <= read_old ? memory[raddr_in] : 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
