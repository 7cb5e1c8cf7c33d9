# Lane partition (hfe_lane), eight instances in hfe_top
kind = "block"
kit = "asap7"

# Twice the planned 24,000 cells, since synthesis settings alone move the count by half
cells = 48000

[limits]
# The 3% static drop per rail is shared: 0.5% in the lane, 2.5% at the top
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.010, 0.02667]

[[timing.clock]]
name = "evt_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]
