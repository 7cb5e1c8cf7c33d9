// Histogram flux estimator top

module hfe_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [7:0]   evt_clk,
  input  logic         evt_rst_n,
  input  logic [431:0] evt_data,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         flux_valid,
  input  logic         flux_ready,
  output logic         flux_last,
  output logic [63:0]  flux_data,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  logic         core_clock;
  logic         reg_clock;
  logic         core_reset;
  logic [7:0]   lane_reset;
  logic         reg_reset;
  logic         core_reset_in_reg;

  logic         control_run;
  logic         frame_end_command;
  logic         overrun_clear;
  logic [31:0]  frame_period;
  logic [15:0]  flux_scale;
  logic         readout_running;
  logic         frame_end_waiting;
  logic [15:0]  overrun_count;
  logic [31:0]  frame_count;
  logic         writer_free;
  logic         readout_done;

  logic         cal_request;
  logic         cal_write;
  logic         cal_select_dark;
  logic [7:0]   cal_address;
  logic [31:0]  cal_write_data;
  logic         cal_done;
  logic [31:0]  cal_read_data;
  logic         window_read;
  logic [7:0]   window_address;
  logic [31:0]  window_data;
  logic         dark_read;
  logic [7:0]   dark_address;
  logic [31:0]  dark_data;

  logic [7:0]   fit_valid;
  logic [47:0]  fit_pixel;
  logic [39:0]  fit_first;
  logic [39:0]  fit_last;
  logic [7:0]   fit_credit;
  logic [7:0]   sum_valid;
  logic [47:0]  sum_pixel;
  logic [167:0] sum_count;
  logic [327:0] sum_x;
  logic [495:0] sum_xx;
  logic [287:0] sum_y;
  logic [447:0] sum_xy;
  logic [7:0]   sum_credit;
  logic [127:0] lost_events;

  logic         entry_valid;
  logic [2:0]   entry_lane;
  logic [5:0]   entry_pixel;
  logic [20:0]  entry_count;
  logic [40:0]  entry_x;
  logic [61:0]  entry_xx;
  logic [35:0]  entry_y;
  logic [55:0]  entry_xy;
  logic         entry_taken;

  logic         result_valid;
  logic [8:0]   result_pixel;
  logic [31:0]  result_quotient;
  logic         result_no_fit;
  logic         result_ready;

  logic         converted_valid;
  logic [8:0]   converted_pixel;
  logic [31:0]  converted_flux;

  logic         stream_start;
  logic         stream_busy;
  logic         stream_read;
  logic [7:0]   stream_address;
  logic [63:0]  stream_data;

  clock_reset u_clock_reset (
    .core_clk          (core_clk),
    .reg_clk           (reg_clk),
    .scan_clk          (scan_clk),
    .test_mode         (test_mode),
    .core_rst_n        (core_rst_n),
    .reg_rst_n         (reg_rst_n),
    .core_clock        (core_clock),
    .reg_clock         (reg_clock),
    .core_reset        (core_reset),
    .lane_reset        (lane_reset),
    .reg_reset         (reg_reset),
    .core_reset_in_reg (core_reset_in_reg)
  );

  register_port u_register_port (
    .reg_clock         (reg_clock),
    .reg_reset         (reg_reset),
    .core_reset_in_reg (core_reset_in_reg),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .core_clock        (core_clock),
    .core_reset        (core_reset),
    .control_run       (control_run),
    .frame_end_command (frame_end_command),
    .overrun_clear     (overrun_clear),
    .frame_period      (frame_period),
    .flux_scale        (flux_scale),
    .readout_running   (readout_running),
    .stream_busy       (stream_busy),
    .frame_end_waiting (frame_end_waiting),
    .overrun_count     (overrun_count),
    .frame_count       (frame_count),
    .lost_events       (lost_events),
    .cal_request       (cal_request),
    .cal_write         (cal_write),
    .cal_select_dark   (cal_select_dark),
    .cal_address       (cal_address),
    .cal_write_data    (cal_write_data),
    .cal_done          (cal_done),
    .cal_read_data     (cal_read_data)
  );

  frame_control u_frame_control (
    .clock             (core_clock),
    .reset             (core_reset),
    .control_run       (control_run),
    .frame_end_command (frame_end_command),
    .overrun_clear     (overrun_clear),
    .frame_period      (frame_period),
    .writer_free       (writer_free),
    .readout_done      (readout_done),
    .readout_running   (readout_running),
    .frame_end_waiting (frame_end_waiting),
    .overrun_count     (overrun_count),
    .frame_count       (frame_count),
    .window_read       (window_read),
    .window_address    (window_address),
    .window_data       (window_data),
    .fit_valid         (fit_valid),
    .fit_pixel         (fit_pixel),
    .fit_first         (fit_first),
    .fit_last          (fit_last),
    .fit_credit        (fit_credit)
  );

  cal_store u_cal_store (
    .clock                (core_clock),
    .reset                (core_reset),
    .readout_running      (readout_running),
    .window_read          (window_read),
    .window_address       (window_address),
    .window_data          (window_data),
    .dark_read            (dark_read),
    .dark_address         (dark_address),
    .dark_data            (dark_data),
    .register_request     (cal_request),
    .register_write       (cal_write),
    .register_select_dark (cal_select_dark),
    .register_address     (cal_address),
    .register_write_data  (cal_write_data),
    .register_done        (cal_done),
    .register_read_data   (cal_read_data)
  );

  readout_arbiter u_readout_arbiter (
    .clock       (core_clock),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .sum_valid   (sum_valid),
    .sum_pixel   (sum_pixel),
    .sum_count   (sum_count),
    .sum_x       (sum_x),
    .sum_xx      (sum_xx),
    .sum_y       (sum_y),
    .sum_xy      (sum_xy),
    .sum_credit  (sum_credit),
    .entry_valid (entry_valid),
    .entry_lane  (entry_lane),
    .entry_pixel (entry_pixel),
    .entry_count (entry_count),
    .entry_x     (entry_x),
    .entry_xx    (entry_xx),
    .entry_y     (entry_y),
    .entry_xy    (entry_xy),
    .entry_taken (entry_taken)
  );

  slope_unit u_slope_unit (
    .clock           (core_clock),
    .reset           (core_reset),
    .entry_valid     (entry_valid),
    .entry_lane      (entry_lane),
    .entry_pixel     (entry_pixel),
    .entry_count     (entry_count),
    .entry_x         (entry_x),
    .entry_xx        (entry_xx),
    .entry_y         (entry_y),
    .entry_xy        (entry_xy),
    .entry_taken     (entry_taken),
    .result_valid    (result_valid),
    .result_pixel    (result_pixel),
    .result_quotient (result_quotient),
    .result_no_fit   (result_no_fit),
    .result_ready    (result_ready)
  );

  flux_convert u_flux_convert (
    .clock           (core_clock),
    .reset           (core_reset),
    .result_valid    (result_valid),
    .result_pixel    (result_pixel),
    .result_quotient (result_quotient),
    .result_no_fit   (result_no_fit),
    .result_ready    (result_ready),
    .flux_scale      (flux_scale),
    .dark_read       (dark_read),
    .dark_address    (dark_address),
    .dark_data       (dark_data),
    .flux_valid      (converted_valid),
    .flux_pixel      (converted_pixel),
    .flux_value      (converted_flux)
  );

  flux_map u_flux_map (
    .clock          (core_clock),
    .reset          (core_reset),
    .flux_valid     (converted_valid),
    .flux_pixel     (converted_pixel),
    .flux_value     (converted_flux),
    .readout_done   (readout_done),
    .writer_free    (writer_free),
    .stream_start   (stream_start),
    .stream_busy    (stream_busy),
    .stream_read    (stream_read),
    .stream_address (stream_address),
    .stream_data    (stream_data)
  );

  flux_stream u_flux_stream (
    .clock        (core_clock),
    .reset        (core_reset),
    .start        (stream_start),
    .busy         (stream_busy),
    .read         (stream_read),
    .read_address (stream_address),
    .read_data    (stream_data),
    .flux_valid   (flux_valid),
    .flux_last    (flux_last),
    .flux_data    (flux_data),
    .flux_ready   (flux_ready)
  );

  // Connect the lanes, west to east
  hfe_lane u_lane0 (
    .core_clk    (core_clock),
    .core_reset  (lane_reset[0]),
    .evt_clk     (evt_clk[0]),
    .evt_rst_n   (evt_rst_n),
    .evt_data    (evt_data[53:0]),
    .fit_valid   (fit_valid[0]),
    .fit_pixel   (fit_pixel[5:0]),
    .fit_first   (fit_first[4:0]),
    .fit_last    (fit_last[4:0]),
    .fit_credit  (fit_credit[0]),
    .sum_valid   (sum_valid[0]),
    .sum_pixel   (sum_pixel[5:0]),
    .sum_count   (sum_count[20:0]),
    .sum_x       (sum_x[40:0]),
    .sum_xx      (sum_xx[61:0]),
    .sum_y       (sum_y[35:0]),
    .sum_xy      (sum_xy[55:0]),
    .sum_credit  (sum_credit[0]),
    .lost_events (lost_events[15:0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  hfe_lane u_lane1 (
    .core_clk    (core_clock),
    .core_reset  (lane_reset[1]),
    .evt_clk     (evt_clk[1]),
    .evt_rst_n   (evt_rst_n),
    .evt_data    (evt_data[107:54]),
    .fit_valid   (fit_valid[1]),
    .fit_pixel   (fit_pixel[11:6]),
    .fit_first   (fit_first[9:5]),
    .fit_last    (fit_last[9:5]),
    .fit_credit  (fit_credit[1]),
    .sum_valid   (sum_valid[1]),
    .sum_pixel   (sum_pixel[11:6]),
    .sum_count   (sum_count[41:21]),
    .sum_x       (sum_x[81:41]),
    .sum_xx      (sum_xx[123:62]),
    .sum_y       (sum_y[71:36]),
    .sum_xy      (sum_xy[111:56]),
    .sum_credit  (sum_credit[1]),
    .lost_events (lost_events[31:16]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  hfe_lane u_lane2 (
    .core_clk    (core_clock),
    .core_reset  (lane_reset[2]),
    .evt_clk     (evt_clk[2]),
    .evt_rst_n   (evt_rst_n),
    .evt_data    (evt_data[161:108]),
    .fit_valid   (fit_valid[2]),
    .fit_pixel   (fit_pixel[17:12]),
    .fit_first   (fit_first[14:10]),
    .fit_last    (fit_last[14:10]),
    .fit_credit  (fit_credit[2]),
    .sum_valid   (sum_valid[2]),
    .sum_pixel   (sum_pixel[17:12]),
    .sum_count   (sum_count[62:42]),
    .sum_x       (sum_x[122:82]),
    .sum_xx      (sum_xx[185:124]),
    .sum_y       (sum_y[107:72]),
    .sum_xy      (sum_xy[167:112]),
    .sum_credit  (sum_credit[2]),
    .lost_events (lost_events[47:32]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  hfe_lane u_lane3 (
    .core_clk    (core_clock),
    .core_reset  (lane_reset[3]),
    .evt_clk     (evt_clk[3]),
    .evt_rst_n   (evt_rst_n),
    .evt_data    (evt_data[215:162]),
    .fit_valid   (fit_valid[3]),
    .fit_pixel   (fit_pixel[23:18]),
    .fit_first   (fit_first[19:15]),
    .fit_last    (fit_last[19:15]),
    .fit_credit  (fit_credit[3]),
    .sum_valid   (sum_valid[3]),
    .sum_pixel   (sum_pixel[23:18]),
    .sum_count   (sum_count[83:63]),
    .sum_x       (sum_x[163:123]),
    .sum_xx      (sum_xx[247:186]),
    .sum_y       (sum_y[143:108]),
    .sum_xy      (sum_xy[223:168]),
    .sum_credit  (sum_credit[3]),
    .lost_events (lost_events[63:48]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  hfe_lane u_lane4 (
    .core_clk    (core_clock),
    .core_reset  (lane_reset[4]),
    .evt_clk     (evt_clk[4]),
    .evt_rst_n   (evt_rst_n),
    .evt_data    (evt_data[269:216]),
    .fit_valid   (fit_valid[4]),
    .fit_pixel   (fit_pixel[29:24]),
    .fit_first   (fit_first[24:20]),
    .fit_last    (fit_last[24:20]),
    .fit_credit  (fit_credit[4]),
    .sum_valid   (sum_valid[4]),
    .sum_pixel   (sum_pixel[29:24]),
    .sum_count   (sum_count[104:84]),
    .sum_x       (sum_x[204:164]),
    .sum_xx      (sum_xx[309:248]),
    .sum_y       (sum_y[179:144]),
    .sum_xy      (sum_xy[279:224]),
    .sum_credit  (sum_credit[4]),
    .lost_events (lost_events[79:64]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  hfe_lane u_lane5 (
    .core_clk    (core_clock),
    .core_reset  (lane_reset[5]),
    .evt_clk     (evt_clk[5]),
    .evt_rst_n   (evt_rst_n),
    .evt_data    (evt_data[323:270]),
    .fit_valid   (fit_valid[5]),
    .fit_pixel   (fit_pixel[35:30]),
    .fit_first   (fit_first[29:25]),
    .fit_last    (fit_last[29:25]),
    .fit_credit  (fit_credit[5]),
    .sum_valid   (sum_valid[5]),
    .sum_pixel   (sum_pixel[35:30]),
    .sum_count   (sum_count[125:105]),
    .sum_x       (sum_x[245:205]),
    .sum_xx      (sum_xx[371:310]),
    .sum_y       (sum_y[215:180]),
    .sum_xy      (sum_xy[335:280]),
    .sum_credit  (sum_credit[5]),
    .lost_events (lost_events[95:80]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20])
  );

  hfe_lane u_lane6 (
    .core_clk    (core_clock),
    .core_reset  (lane_reset[6]),
    .evt_clk     (evt_clk[6]),
    .evt_rst_n   (evt_rst_n),
    .evt_data    (evt_data[377:324]),
    .fit_valid   (fit_valid[6]),
    .fit_pixel   (fit_pixel[41:36]),
    .fit_first   (fit_first[34:30]),
    .fit_last    (fit_last[34:30]),
    .fit_credit  (fit_credit[6]),
    .sum_valid   (sum_valid[6]),
    .sum_pixel   (sum_pixel[41:36]),
    .sum_count   (sum_count[146:126]),
    .sum_x       (sum_x[286:246]),
    .sum_xx      (sum_xx[433:372]),
    .sum_y       (sum_y[251:216]),
    .sum_xy      (sum_xy[391:336]),
    .sum_credit  (sum_credit[6]),
    .lost_events (lost_events[111:96]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24])
  );

  hfe_lane u_lane7 (
    .core_clk    (core_clock),
    .core_reset  (lane_reset[7]),
    .evt_clk     (evt_clk[7]),
    .evt_rst_n   (evt_rst_n),
    .evt_data    (evt_data[431:378]),
    .fit_valid   (fit_valid[7]),
    .fit_pixel   (fit_pixel[47:42]),
    .fit_first   (fit_first[39:35]),
    .fit_last    (fit_last[39:35]),
    .fit_credit  (fit_credit[7]),
    .sum_valid   (sum_valid[7]),
    .sum_pixel   (sum_pixel[47:42]),
    .sum_count   (sum_count[167:147]),
    .sum_x       (sum_x[327:287]),
    .sum_xx      (sum_xx[495:434]),
    .sum_y       (sum_y[287:252]),
    .sum_xy      (sum_xy[447:392]),
    .sum_credit  (sum_credit[7]),
    .lost_events (lost_events[127:112]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28])
  );

  // Drive the top's own chains low until the flow stitches them
  assign scan_out[35:32] = 4'd0;

endmodule
