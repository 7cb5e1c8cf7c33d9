{
  "top": "hfe_top",
  "files": ["rtl/common/*.sv", "rtl/lane/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.88889, "target_ns": 0.88889},
    {"port": "evt_clk[0]", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "evt_clk[1]", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "evt_clk[2]", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "evt_clk[3]", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "evt_clk[4]", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "evt_clk[5]", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "evt_clk[6]", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "evt_clk[7]", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "evt_rst_n", "active": "low", "sync": false},
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hfe_top_tb",
    "files": ["tb/top_model.sv", "tb/hfe_top_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=saturation +seed=2",
      "+test=register_reset +seed=4 +verilator+rand+reset+1",
      "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=test_mode +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=stream +seed=7",
      "+test=readout +seed=8",
      "+test=readout_reset +seed=9",
      "+test=fit_range +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hfe_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64", "hfe_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/hfe_top/config.tcl", "sdc": ["constraints/hfe_top.func.sdc"]},
  "goal": {"figure": "bench_updates_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
