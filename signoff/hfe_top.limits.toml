# Top level (hfe_top) with eight hardened hfe_lane partitions
kind = "block"
kit = "asap7"

# Twice the planned 14,000 cells of the top's own logic, since synthesis settings alone move the count by half
cells = 28000

[limits]
# The 3% static drop per rail is shared: 0.5% in the lane, 2.5% at the top
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Added to each macro's own Liberty power, so that the IR analysis charges
# each top SRAM at least the 3 mW that it takes per macro
[power]
macro_mw.fakeram7_256x32 = 3.0
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.010, 0.02667]

[[timing.clock]]
name = "evt_clk*"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Event input, source-synchronous: valid from 0.9 ns after the evt_clk edge to 0.15 ns after the next
[[timing.port]]
name = ["evt_data*"]
modes = ["func"]
input_ns = [0.15, 0.9]
against = "pin"

# Flux stream to the ISP
[[timing.port]]
name = ["flux_valid", "flux_last", "flux_data*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["flux_ready"]
modes = ["func"]
input_ns = [0.0, 0.4]

# Register port on reg_clk
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["func"]
output_ns = [0.0, 4.5]

# Drive and load of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained update rate of a lane on uniform traffic, from the top bench's saturation run
[[goal]]
figure = "bench_updates_per_cycle"
min = 1.6

# Outline fixed at RTL freeze: 630.072 x 211.950 um, about 3:1
[[goal]]
figure = "die_area_um2"
max = 133550

[[goal]]
figure = "top_aspect"
value = "die_width_um / die_height_um"
min = 2.8
max = 3.2
