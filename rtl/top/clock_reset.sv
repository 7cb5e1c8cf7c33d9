// Clocks and resets

module clock_reset (
  input  logic       core_clk,
  input  logic       reg_clk,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       core_rst_n,
  input  logic       reg_rst_n,
  output logic       core_clock,
  output logic       reg_clock,
  output logic       core_reset,
  output logic [7:0] lane_reset,
  output logic       reg_reset,
  output logic       core_reset_in_reg
);

  logic core_rst_n_synchronized;
  logic reg_rst_n_synchronized;
  logic core_reset_root;

  // Select the scan clock at both roots in test mode
  clock_mux u_core_clock_mux (
    .clk_func    (core_clk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (core_clock)
  );

  clock_mux u_reg_clock_mux (
    .clk_func    (reg_clk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (reg_clock)
  );

  // Synchronize reset release
  reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_synchronized)
  );

  reset_sync u_reg_reset_sync (
    .clk       (reg_clock),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n_synchronized)
  );

  // Register the register-port reset in its own domain
  // The synchronizer asserts when the pin falls, at any time relative to
  // reg_clk. The port's registers reset synchronously, so all of them must
  // see the assertion on one edge: this register gives it to them one edge
  // after the synchronizer, as core_reset_root does for the core reset.
  always_ff @(posedge reg_clock) begin
    reg_reset <= ~reg_rst_n_synchronized;
  end

  // Pipeline the core reset, two stages to every destination
  // Each lane has its own second-stage register, placed by its pins, so that all lanes
  // leave reset on one edge. Keep stops synthesis from merging the copies.
  always_ff @(posedge core_clock) begin
    core_reset_root <= ~core_rst_n_synchronized;
  end

  (* keep *)
  always_ff @(posedge core_clock) begin
    core_reset <= core_reset_root;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_reset
    (* keep *)
    always_ff @(posedge core_clock) begin
      lane_reset[lane] <= core_reset_root;
    end
  end

  // Show the core reset to the register port
  sync_cell u_core_reset_to_reg (
    .clk      (reg_clock),
    .data_in  (core_reset),
    .data_out (core_reset_in_reg)
  );

endmodule
