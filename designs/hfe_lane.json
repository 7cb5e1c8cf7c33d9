{
  "top": "hfe_lane",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_cell.sv",
    "rtl/lane/hist_ram.sv",
    "rtl/lane/hist_bank.sv",
    "rtl/lane/event_capture.sv",
    "rtl/lane/event_fifo.sv",
    "rtl/lane/issue_window.sv",
    "rtl/lane/timestamp_rf.sv",
    "rtl/lane/interval_bin.sv",
    "rtl/lane/bank_router.sv",
    "rtl/lane/frame_scan.sv",
    "rtl/lane/hfe_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.88889, "target_ns": 0.88889},
    {"port": "evt_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_reset", "active": "high", "sync": true},
  "more_resets": [
    {"port": "evt_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hfe_lane_tb",
    "files": ["tb/lane_model_pkg.sv", "tb/hfe_lane_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=hazard +seed=2",
      "+test=hazard +seed=3 +verilator+rand+reset+1",
      "+test=hazard +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=hazard +seed=11 +ram_read_old",
      "+test=reset_core +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_evt +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_both +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_both +seed=8 +verilator+rand+reset+1",
      "+test=overflow +seed=9",
      "+test=saturation +seed=10",
      "+test=test_mode +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hfe_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/hfe_lane/config.tcl", "sdc": ["constraints/hfe_lane.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
