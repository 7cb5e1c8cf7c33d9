// Clock multiplexer cells

module clock_mux (
  input  clk_func,
  input  clk_test,
  input  select_test,
  output clk_out
);

  wire select_func;
  wire func_term;
  wire test_term;

  // Build the root multiplexer from NAND gates, so that the unselected
  // clock meets a gate with a constant input. Case analysis then stops it
  // there, which it does not do inside one AO22 cell.
  INVx2_ASAP7_75t_L u_select_inverter (
    .A(select_test),
    .Y(select_func)
  );

  NAND2x2_ASAP7_75t_L u_func_gate (
    .A(clk_func),
    .B(select_func),
    .Y(func_term)
  );

  NAND2x2_ASAP7_75t_L u_test_gate (
    .A(clk_test),
    .B(select_test),
    .Y(test_term)
  );

  NAND2x2_ASAP7_75t_L u_output_gate (
    .A(func_term),
    .B(test_term),
    .Y(clk_out)
  );

endmodule
