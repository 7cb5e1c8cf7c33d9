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

# No power is added to the banks: at the workload their Liberty already
# charges each bank more than the 2 mW that the IR analysis takes per macro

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

# Outline fixed at RTL freeze: 71.064 x 140.130 um, 1:2, from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 9960

[[goal]]
figure = "lane_aspect"
value = "die_width_um / die_height_um"
min = 0.45
max = 0.55
