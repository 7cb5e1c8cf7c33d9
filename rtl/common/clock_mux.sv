// Clock multiplexer

module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // Select is static in each mode, so no glitch-free switching is needed
  assign clk_out = select_test ? clk_test : clk_func;

endmodule
