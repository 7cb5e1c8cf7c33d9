# Top level sign-off
include = "signoff/hfe_top.limits.toml"
design = "designs/hfe_top.json"

# The layout judged; -D layout=place judges the placed database while the flow goes on
[vars]
layout = "final"
# The lane's views: -D lane_views=abstract_place takes those of the placed lane
lane_views = "abstract"

[files]
synth = "build/hfe_top/synth.v"
odb = "build/hfe_top/$layout.odb"
gds = "build/hfe_top/final.gds"

# The committed skew schedule against the one built from this layout by make skew-schedule
[[rebuilt]]
committed = "doc/skew_schedule.rst"
built = "build/skew_schedule.rst"

[[mode]]
name = "func"
sdc = ["constraints/hfe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hfe_top.shift.sdc"]

# SRAMs of the top and, inside each lane, the histogram banks
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# The hardened lane, with a timing view for each corner
[[macro]]
name = "hfe_lane"
lef = "build/hfe_lane/$lane_views/hfe_lane.lef"
gds = "build/hfe_lane/final.gds"
lib = { slow = "build/hfe_lane/$lane_views/hfe_lane.slow.lib", typical = "build/hfe_lane/$lane_views/hfe_lane.typical.lib", fast = "build/hfe_lane/$lane_views/hfe_lane.fast.lib" }

# Scan chains from the tester
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

# Functional ports in shift mode, held by the tester to the chains' budget
[[timing.port]]
name = ["core_clk", "evt_clk*", "reg_clk", "evt_data*", "reg_req", "reg_write", "reg_addr*", "reg_wdata*", "flux_ready"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata*", "flux_valid", "flux_last", "flux_data*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

# Scan ports carry no data in functional mode and keep the lanes' core budget
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.355]

[power]
mode = "func"
# Bonding pad sources, written by scripts/pad_sources.tcl
sources.VDD = [
  ["M9", 30.000, 19.000],
  ["M9", 30.000, 23.000],
  ["M9", 30.000, 27.000],
  ["M9", 30.000, 31.000],
  ["M9", 20.000, 19.000],
  ["M9", 20.000, 23.000],
  ["M9", 20.000, 27.000],
  ["M9", 20.000, 31.000],
  ["M9", 80.000, 19.000],
  ["M9", 80.000, 23.000],
  ["M9", 80.000, 27.000],
  ["M9", 80.000, 31.000],
  ["M9", 70.000, 19.000],
  ["M9", 70.000, 23.000],
  ["M9", 70.000, 27.000],
  ["M9", 70.000, 31.000],
  ["M9", 130.000, 19.000],
  ["M9", 130.000, 23.000],
  ["M9", 130.000, 27.000],
  ["M9", 130.000, 31.000],
  ["M9", 120.000, 19.000],
  ["M9", 120.000, 23.000],
  ["M9", 120.000, 27.000],
  ["M9", 120.000, 31.000],
  ["M9", 180.000, 19.000],
  ["M9", 180.000, 23.000],
  ["M9", 180.000, 27.000],
  ["M9", 180.000, 31.000],
  ["M9", 170.000, 19.000],
  ["M9", 170.000, 23.000],
  ["M9", 170.000, 27.000],
  ["M9", 170.000, 31.000],
  ["M9", 230.000, 19.000],
  ["M9", 230.000, 23.000],
  ["M9", 230.000, 27.000],
  ["M9", 230.000, 31.000],
  ["M9", 220.000, 19.000],
  ["M9", 220.000, 23.000],
  ["M9", 220.000, 27.000],
  ["M9", 220.000, 31.000],
  ["M9", 280.000, 19.000],
  ["M9", 280.000, 23.000],
  ["M9", 280.000, 27.000],
  ["M9", 280.000, 31.000],
  ["M9", 270.000, 19.000],
  ["M9", 270.000, 23.000],
  ["M9", 270.000, 27.000],
  ["M9", 270.000, 31.000],
  ["M9", 330.000, 19.000],
  ["M9", 330.000, 23.000],
  ["M9", 330.000, 27.000],
  ["M9", 330.000, 31.000],
  ["M9", 320.000, 19.000],
  ["M9", 320.000, 23.000],
  ["M9", 320.000, 27.000],
  ["M9", 320.000, 31.000],
  ["M9", 380.000, 19.000],
  ["M9", 380.000, 23.000],
  ["M9", 380.000, 27.000],
  ["M9", 380.000, 31.000],
  ["M9", 370.000, 19.000],
  ["M9", 370.000, 23.000],
  ["M9", 370.000, 27.000],
  ["M9", 370.000, 31.000],
  ["M9", 430.000, 19.000],
  ["M9", 430.000, 23.000],
  ["M9", 430.000, 27.000],
  ["M9", 430.000, 31.000],
  ["M9", 420.000, 19.000],
  ["M9", 420.000, 23.000],
  ["M9", 420.000, 27.000],
  ["M9", 420.000, 31.000],
  ["M9", 480.000, 19.000],
  ["M9", 480.000, 23.000],
  ["M9", 480.000, 27.000],
  ["M9", 480.000, 31.000],
  ["M9", 470.000, 19.000],
  ["M9", 470.000, 23.000],
  ["M9", 470.000, 27.000],
  ["M9", 470.000, 31.000],
  ["M9", 530.000, 19.000],
  ["M9", 530.000, 23.000],
  ["M9", 530.000, 27.000],
  ["M9", 530.000, 31.000],
  ["M9", 520.000, 19.000],
  ["M9", 520.000, 23.000],
  ["M9", 520.000, 27.000],
  ["M9", 520.000, 31.000],
  ["M9", 580.000, 19.000],
  ["M9", 580.000, 23.000],
  ["M9", 580.000, 27.000],
  ["M9", 580.000, 31.000],
  ["M9", 570.000, 19.000],
  ["M9", 570.000, 23.000],
  ["M9", 570.000, 27.000],
  ["M9", 570.000, 31.000],
  ["M9", 30.000, 69.000],
  ["M9", 30.000, 73.000],
  ["M9", 30.000, 77.000],
  ["M9", 30.000, 81.000],
  ["M9", 20.000, 69.000],
  ["M9", 20.000, 73.000],
  ["M9", 20.000, 77.000],
  ["M9", 20.000, 81.000],
  ["M9", 80.000, 69.000],
  ["M9", 80.000, 73.000],
  ["M9", 80.000, 77.000],
  ["M9", 80.000, 81.000],
  ["M9", 70.000, 69.000],
  ["M9", 70.000, 73.000],
  ["M9", 70.000, 77.000],
  ["M9", 70.000, 81.000],
  ["M9", 130.000, 69.000],
  ["M9", 130.000, 73.000],
  ["M9", 130.000, 77.000],
  ["M9", 130.000, 81.000],
  ["M9", 120.000, 69.000],
  ["M9", 120.000, 73.000],
  ["M9", 120.000, 77.000],
  ["M9", 120.000, 81.000],
  ["M9", 180.000, 69.000],
  ["M9", 180.000, 73.000],
  ["M9", 180.000, 77.000],
  ["M9", 180.000, 81.000],
  ["M9", 170.000, 69.000],
  ["M9", 170.000, 73.000],
  ["M9", 170.000, 77.000],
  ["M9", 170.000, 81.000],
  ["M9", 230.000, 69.000],
  ["M9", 230.000, 73.000],
  ["M9", 230.000, 77.000],
  ["M9", 230.000, 81.000],
  ["M9", 220.000, 69.000],
  ["M9", 220.000, 73.000],
  ["M9", 220.000, 77.000],
  ["M9", 220.000, 81.000],
  ["M9", 280.000, 69.000],
  ["M9", 280.000, 73.000],
  ["M9", 280.000, 77.000],
  ["M9", 280.000, 81.000],
  ["M9", 270.000, 69.000],
  ["M9", 270.000, 73.000],
  ["M9", 270.000, 77.000],
  ["M9", 270.000, 81.000],
  ["M9", 330.000, 69.000],
  ["M9", 330.000, 73.000],
  ["M9", 330.000, 77.000],
  ["M9", 330.000, 81.000],
  ["M9", 320.000, 69.000],
  ["M9", 320.000, 73.000],
  ["M9", 320.000, 77.000],
  ["M9", 320.000, 81.000],
  ["M9", 380.000, 69.000],
  ["M9", 380.000, 73.000],
  ["M9", 380.000, 77.000],
  ["M9", 380.000, 81.000],
  ["M9", 370.000, 69.000],
  ["M9", 370.000, 73.000],
  ["M9", 370.000, 77.000],
  ["M9", 370.000, 81.000],
  ["M9", 430.000, 69.000],
  ["M9", 430.000, 73.000],
  ["M9", 430.000, 77.000],
  ["M9", 430.000, 81.000],
  ["M9", 420.000, 69.000],
  ["M9", 420.000, 73.000],
  ["M9", 420.000, 77.000],
  ["M9", 420.000, 81.000],
  ["M9", 480.000, 69.000],
  ["M9", 480.000, 73.000],
  ["M9", 480.000, 77.000],
  ["M9", 480.000, 81.000],
  ["M9", 470.000, 69.000],
  ["M9", 470.000, 73.000],
  ["M9", 470.000, 77.000],
  ["M9", 470.000, 81.000],
  ["M9", 530.000, 69.000],
  ["M9", 530.000, 73.000],
  ["M9", 530.000, 77.000],
  ["M9", 530.000, 81.000],
  ["M9", 520.000, 69.000],
  ["M9", 520.000, 73.000],
  ["M9", 520.000, 77.000],
  ["M9", 520.000, 81.000],
  ["M9", 580.000, 69.000],
  ["M9", 580.000, 73.000],
  ["M9", 580.000, 77.000],
  ["M9", 580.000, 81.000],
  ["M9", 570.000, 69.000],
  ["M9", 570.000, 73.000],
  ["M9", 570.000, 77.000],
  ["M9", 570.000, 81.000],
  ["M9", 30.000, 119.000],
  ["M9", 30.000, 123.000],
  ["M9", 30.000, 127.000],
  ["M9", 30.000, 131.000],
  ["M9", 20.000, 119.000],
  ["M9", 20.000, 123.000],
  ["M9", 20.000, 127.000],
  ["M9", 20.000, 131.000],
  ["M9", 80.000, 119.000],
  ["M9", 80.000, 123.000],
  ["M9", 80.000, 127.000],
  ["M9", 80.000, 131.000],
  ["M9", 70.000, 119.000],
  ["M9", 70.000, 123.000],
  ["M9", 70.000, 127.000],
  ["M9", 70.000, 131.000],
  ["M9", 130.000, 119.000],
  ["M9", 130.000, 123.000],
  ["M9", 130.000, 127.000],
  ["M9", 130.000, 131.000],
  ["M9", 120.000, 119.000],
  ["M9", 120.000, 123.000],
  ["M9", 120.000, 127.000],
  ["M9", 120.000, 131.000],
  ["M9", 180.000, 119.000],
  ["M9", 180.000, 123.000],
  ["M9", 180.000, 127.000],
  ["M9", 180.000, 131.000],
  ["M9", 170.000, 119.000],
  ["M9", 170.000, 123.000],
  ["M9", 170.000, 127.000],
  ["M9", 170.000, 131.000],
  ["M9", 230.000, 119.000],
  ["M9", 230.000, 123.000],
  ["M9", 230.000, 127.000],
  ["M9", 230.000, 131.000],
  ["M9", 220.000, 119.000],
  ["M9", 220.000, 123.000],
  ["M9", 220.000, 127.000],
  ["M9", 220.000, 131.000],
  ["M9", 280.000, 119.000],
  ["M9", 280.000, 123.000],
  ["M9", 280.000, 127.000],
  ["M9", 280.000, 131.000],
  ["M9", 270.000, 119.000],
  ["M9", 270.000, 123.000],
  ["M9", 270.000, 127.000],
  ["M9", 270.000, 131.000],
  ["M9", 330.000, 119.000],
  ["M9", 330.000, 123.000],
  ["M9", 330.000, 127.000],
  ["M9", 330.000, 131.000],
  ["M9", 320.000, 119.000],
  ["M9", 320.000, 123.000],
  ["M9", 320.000, 127.000],
  ["M9", 320.000, 131.000],
  ["M9", 380.000, 119.000],
  ["M9", 380.000, 123.000],
  ["M9", 380.000, 127.000],
  ["M9", 380.000, 131.000],
  ["M9", 370.000, 119.000],
  ["M9", 370.000, 123.000],
  ["M9", 370.000, 127.000],
  ["M9", 370.000, 131.000],
  ["M9", 430.000, 119.000],
  ["M9", 430.000, 123.000],
  ["M9", 430.000, 127.000],
  ["M9", 430.000, 131.000],
  ["M9", 420.000, 119.000],
  ["M9", 420.000, 123.000],
  ["M9", 420.000, 127.000],
  ["M9", 420.000, 131.000],
  ["M9", 480.000, 119.000],
  ["M9", 480.000, 123.000],
  ["M9", 480.000, 127.000],
  ["M9", 480.000, 131.000],
  ["M9", 470.000, 119.000],
  ["M9", 470.000, 123.000],
  ["M9", 470.000, 127.000],
  ["M9", 470.000, 131.000],
  ["M9", 530.000, 119.000],
  ["M9", 530.000, 123.000],
  ["M9", 530.000, 127.000],
  ["M9", 530.000, 131.000],
  ["M9", 520.000, 119.000],
  ["M9", 520.000, 123.000],
  ["M9", 520.000, 127.000],
  ["M9", 520.000, 131.000],
  ["M9", 580.000, 119.000],
  ["M9", 580.000, 123.000],
  ["M9", 580.000, 127.000],
  ["M9", 580.000, 131.000],
  ["M9", 570.000, 119.000],
  ["M9", 570.000, 123.000],
  ["M9", 570.000, 127.000],
  ["M9", 570.000, 131.000],
  ["M9", 30.000, 169.000],
  ["M9", 30.000, 173.000],
  ["M9", 30.000, 177.000],
  ["M9", 30.000, 181.000],
  ["M9", 20.000, 169.000],
  ["M9", 20.000, 173.000],
  ["M9", 20.000, 177.000],
  ["M9", 20.000, 181.000],
  ["M9", 80.000, 169.000],
  ["M9", 80.000, 173.000],
  ["M9", 80.000, 177.000],
  ["M9", 80.000, 181.000],
  ["M9", 70.000, 169.000],
  ["M9", 70.000, 173.000],
  ["M9", 70.000, 177.000],
  ["M9", 70.000, 181.000],
  ["M9", 130.000, 169.000],
  ["M9", 130.000, 173.000],
  ["M9", 130.000, 177.000],
  ["M9", 130.000, 181.000],
  ["M9", 120.000, 169.000],
  ["M9", 120.000, 173.000],
  ["M9", 120.000, 177.000],
  ["M9", 120.000, 181.000],
  ["M9", 180.000, 169.000],
  ["M9", 180.000, 173.000],
  ["M9", 180.000, 177.000],
  ["M9", 180.000, 181.000],
  ["M9", 170.000, 169.000],
  ["M9", 170.000, 173.000],
  ["M9", 170.000, 177.000],
  ["M9", 170.000, 181.000],
  ["M9", 230.000, 169.000],
  ["M9", 230.000, 173.000],
  ["M9", 230.000, 177.000],
  ["M9", 230.000, 181.000],
  ["M9", 220.000, 169.000],
  ["M9", 220.000, 173.000],
  ["M9", 220.000, 177.000],
  ["M9", 220.000, 181.000],
  ["M9", 280.000, 169.000],
  ["M9", 280.000, 173.000],
  ["M9", 280.000, 177.000],
  ["M9", 280.000, 181.000],
  ["M9", 270.000, 169.000],
  ["M9", 270.000, 173.000],
  ["M9", 270.000, 177.000],
  ["M9", 270.000, 181.000],
  ["M9", 330.000, 169.000],
  ["M9", 330.000, 173.000],
  ["M9", 330.000, 177.000],
  ["M9", 330.000, 181.000],
  ["M9", 320.000, 169.000],
  ["M9", 320.000, 173.000],
  ["M9", 320.000, 177.000],
  ["M9", 320.000, 181.000],
  ["M9", 380.000, 169.000],
  ["M9", 380.000, 173.000],
  ["M9", 380.000, 177.000],
  ["M9", 380.000, 181.000],
  ["M9", 370.000, 169.000],
  ["M9", 370.000, 173.000],
  ["M9", 370.000, 177.000],
  ["M9", 370.000, 181.000],
  ["M9", 430.000, 169.000],
  ["M9", 430.000, 173.000],
  ["M9", 430.000, 177.000],
  ["M9", 430.000, 181.000],
  ["M9", 420.000, 169.000],
  ["M9", 420.000, 173.000],
  ["M9", 420.000, 177.000],
  ["M9", 420.000, 181.000],
  ["M9", 480.000, 169.000],
  ["M9", 480.000, 173.000],
  ["M9", 480.000, 177.000],
  ["M9", 480.000, 181.000],
  ["M9", 470.000, 169.000],
  ["M9", 470.000, 173.000],
  ["M9", 470.000, 177.000],
  ["M9", 470.000, 181.000],
  ["M9", 530.000, 169.000],
  ["M9", 530.000, 173.000],
  ["M9", 530.000, 177.000],
  ["M9", 530.000, 181.000],
  ["M9", 520.000, 169.000],
  ["M9", 520.000, 173.000],
  ["M9", 520.000, 177.000],
  ["M9", 520.000, 181.000],
  ["M9", 580.000, 169.000],
  ["M9", 580.000, 173.000],
  ["M9", 580.000, 177.000],
  ["M9", 580.000, 181.000],
  ["M9", 570.000, 169.000],
  ["M9", 570.000, 173.000],
  ["M9", 570.000, 177.000],
  ["M9", 570.000, 181.000],
]
sources.VSS = [
  ["M9", 55.000, 19.000],
  ["M9", 55.000, 23.000],
  ["M9", 55.000, 27.000],
  ["M9", 55.000, 31.000],
  ["M9", 45.000, 19.000],
  ["M9", 45.000, 23.000],
  ["M9", 45.000, 27.000],
  ["M9", 45.000, 31.000],
  ["M9", 105.000, 19.000],
  ["M9", 105.000, 23.000],
  ["M9", 105.000, 27.000],
  ["M9", 105.000, 31.000],
  ["M9", 95.000, 19.000],
  ["M9", 95.000, 23.000],
  ["M9", 95.000, 27.000],
  ["M9", 95.000, 31.000],
  ["M9", 155.000, 19.000],
  ["M9", 155.000, 23.000],
  ["M9", 155.000, 27.000],
  ["M9", 155.000, 31.000],
  ["M9", 145.000, 19.000],
  ["M9", 145.000, 23.000],
  ["M9", 145.000, 27.000],
  ["M9", 145.000, 31.000],
  ["M9", 205.000, 19.000],
  ["M9", 205.000, 23.000],
  ["M9", 205.000, 27.000],
  ["M9", 205.000, 31.000],
  ["M9", 195.000, 19.000],
  ["M9", 195.000, 23.000],
  ["M9", 195.000, 27.000],
  ["M9", 195.000, 31.000],
  ["M9", 255.000, 19.000],
  ["M9", 255.000, 23.000],
  ["M9", 255.000, 27.000],
  ["M9", 255.000, 31.000],
  ["M9", 245.000, 19.000],
  ["M9", 245.000, 23.000],
  ["M9", 245.000, 27.000],
  ["M9", 245.000, 31.000],
  ["M9", 305.000, 19.000],
  ["M9", 305.000, 23.000],
  ["M9", 305.000, 27.000],
  ["M9", 305.000, 31.000],
  ["M9", 295.000, 19.000],
  ["M9", 295.000, 23.000],
  ["M9", 295.000, 27.000],
  ["M9", 295.000, 31.000],
  ["M9", 355.000, 19.000],
  ["M9", 355.000, 23.000],
  ["M9", 355.000, 27.000],
  ["M9", 355.000, 31.000],
  ["M9", 345.000, 19.000],
  ["M9", 345.000, 23.000],
  ["M9", 345.000, 27.000],
  ["M9", 345.000, 31.000],
  ["M9", 405.000, 19.000],
  ["M9", 405.000, 23.000],
  ["M9", 405.000, 27.000],
  ["M9", 405.000, 31.000],
  ["M9", 395.000, 19.000],
  ["M9", 395.000, 23.000],
  ["M9", 395.000, 27.000],
  ["M9", 395.000, 31.000],
  ["M9", 455.000, 19.000],
  ["M9", 455.000, 23.000],
  ["M9", 455.000, 27.000],
  ["M9", 455.000, 31.000],
  ["M9", 445.000, 19.000],
  ["M9", 445.000, 23.000],
  ["M9", 445.000, 27.000],
  ["M9", 445.000, 31.000],
  ["M9", 505.000, 19.000],
  ["M9", 505.000, 23.000],
  ["M9", 505.000, 27.000],
  ["M9", 505.000, 31.000],
  ["M9", 495.000, 19.000],
  ["M9", 495.000, 23.000],
  ["M9", 495.000, 27.000],
  ["M9", 495.000, 31.000],
  ["M9", 555.000, 19.000],
  ["M9", 555.000, 23.000],
  ["M9", 555.000, 27.000],
  ["M9", 555.000, 31.000],
  ["M9", 545.000, 19.000],
  ["M9", 545.000, 23.000],
  ["M9", 545.000, 27.000],
  ["M9", 545.000, 31.000],
  ["M9", 605.000, 19.000],
  ["M9", 605.000, 23.000],
  ["M9", 605.000, 27.000],
  ["M9", 605.000, 31.000],
  ["M9", 595.000, 19.000],
  ["M9", 595.000, 23.000],
  ["M9", 595.000, 27.000],
  ["M9", 595.000, 31.000],
  ["M9", 55.000, 69.000],
  ["M9", 55.000, 73.000],
  ["M9", 55.000, 77.000],
  ["M9", 55.000, 81.000],
  ["M9", 45.000, 69.000],
  ["M9", 45.000, 73.000],
  ["M9", 45.000, 77.000],
  ["M9", 45.000, 81.000],
  ["M9", 105.000, 69.000],
  ["M9", 105.000, 73.000],
  ["M9", 105.000, 77.000],
  ["M9", 105.000, 81.000],
  ["M9", 95.000, 69.000],
  ["M9", 95.000, 73.000],
  ["M9", 95.000, 77.000],
  ["M9", 95.000, 81.000],
  ["M9", 155.000, 69.000],
  ["M9", 155.000, 73.000],
  ["M9", 155.000, 77.000],
  ["M9", 155.000, 81.000],
  ["M9", 145.000, 69.000],
  ["M9", 145.000, 73.000],
  ["M9", 145.000, 77.000],
  ["M9", 145.000, 81.000],
  ["M9", 205.000, 69.000],
  ["M9", 205.000, 73.000],
  ["M9", 205.000, 77.000],
  ["M9", 205.000, 81.000],
  ["M9", 195.000, 69.000],
  ["M9", 195.000, 73.000],
  ["M9", 195.000, 77.000],
  ["M9", 195.000, 81.000],
  ["M9", 255.000, 69.000],
  ["M9", 255.000, 73.000],
  ["M9", 255.000, 77.000],
  ["M9", 255.000, 81.000],
  ["M9", 245.000, 69.000],
  ["M9", 245.000, 73.000],
  ["M9", 245.000, 77.000],
  ["M9", 245.000, 81.000],
  ["M9", 305.000, 69.000],
  ["M9", 305.000, 73.000],
  ["M9", 305.000, 77.000],
  ["M9", 305.000, 81.000],
  ["M9", 295.000, 69.000],
  ["M9", 295.000, 73.000],
  ["M9", 295.000, 77.000],
  ["M9", 295.000, 81.000],
  ["M9", 355.000, 69.000],
  ["M9", 355.000, 73.000],
  ["M9", 355.000, 77.000],
  ["M9", 355.000, 81.000],
  ["M9", 345.000, 69.000],
  ["M9", 345.000, 73.000],
  ["M9", 345.000, 77.000],
  ["M9", 345.000, 81.000],
  ["M9", 405.000, 69.000],
  ["M9", 405.000, 73.000],
  ["M9", 405.000, 77.000],
  ["M9", 405.000, 81.000],
  ["M9", 395.000, 69.000],
  ["M9", 395.000, 73.000],
  ["M9", 395.000, 77.000],
  ["M9", 395.000, 81.000],
  ["M9", 455.000, 69.000],
  ["M9", 455.000, 73.000],
  ["M9", 455.000, 77.000],
  ["M9", 455.000, 81.000],
  ["M9", 445.000, 69.000],
  ["M9", 445.000, 73.000],
  ["M9", 445.000, 77.000],
  ["M9", 445.000, 81.000],
  ["M9", 505.000, 69.000],
  ["M9", 505.000, 73.000],
  ["M9", 505.000, 77.000],
  ["M9", 505.000, 81.000],
  ["M9", 495.000, 69.000],
  ["M9", 495.000, 73.000],
  ["M9", 495.000, 77.000],
  ["M9", 495.000, 81.000],
  ["M9", 555.000, 69.000],
  ["M9", 555.000, 73.000],
  ["M9", 555.000, 77.000],
  ["M9", 555.000, 81.000],
  ["M9", 545.000, 69.000],
  ["M9", 545.000, 73.000],
  ["M9", 545.000, 77.000],
  ["M9", 545.000, 81.000],
  ["M9", 605.000, 69.000],
  ["M9", 605.000, 73.000],
  ["M9", 605.000, 77.000],
  ["M9", 605.000, 81.000],
  ["M9", 595.000, 69.000],
  ["M9", 595.000, 73.000],
  ["M9", 595.000, 77.000],
  ["M9", 595.000, 81.000],
  ["M9", 55.000, 119.000],
  ["M9", 55.000, 123.000],
  ["M9", 55.000, 127.000],
  ["M9", 55.000, 131.000],
  ["M9", 45.000, 119.000],
  ["M9", 45.000, 123.000],
  ["M9", 45.000, 127.000],
  ["M9", 45.000, 131.000],
  ["M9", 105.000, 119.000],
  ["M9", 105.000, 123.000],
  ["M9", 105.000, 127.000],
  ["M9", 105.000, 131.000],
  ["M9", 95.000, 119.000],
  ["M9", 95.000, 123.000],
  ["M9", 95.000, 127.000],
  ["M9", 95.000, 131.000],
  ["M9", 155.000, 119.000],
  ["M9", 155.000, 123.000],
  ["M9", 155.000, 127.000],
  ["M9", 155.000, 131.000],
  ["M9", 145.000, 119.000],
  ["M9", 145.000, 123.000],
  ["M9", 145.000, 127.000],
  ["M9", 145.000, 131.000],
  ["M9", 205.000, 119.000],
  ["M9", 205.000, 123.000],
  ["M9", 205.000, 127.000],
  ["M9", 205.000, 131.000],
  ["M9", 195.000, 119.000],
  ["M9", 195.000, 123.000],
  ["M9", 195.000, 127.000],
  ["M9", 195.000, 131.000],
  ["M9", 255.000, 119.000],
  ["M9", 255.000, 123.000],
  ["M9", 255.000, 127.000],
  ["M9", 255.000, 131.000],
  ["M9", 245.000, 119.000],
  ["M9", 245.000, 123.000],
  ["M9", 245.000, 127.000],
  ["M9", 245.000, 131.000],
  ["M9", 305.000, 119.000],
  ["M9", 305.000, 123.000],
  ["M9", 305.000, 127.000],
  ["M9", 305.000, 131.000],
  ["M9", 295.000, 119.000],
  ["M9", 295.000, 123.000],
  ["M9", 295.000, 127.000],
  ["M9", 295.000, 131.000],
  ["M9", 355.000, 119.000],
  ["M9", 355.000, 123.000],
  ["M9", 355.000, 127.000],
  ["M9", 355.000, 131.000],
  ["M9", 345.000, 119.000],
  ["M9", 345.000, 123.000],
  ["M9", 345.000, 127.000],
  ["M9", 345.000, 131.000],
  ["M9", 405.000, 119.000],
  ["M9", 405.000, 123.000],
  ["M9", 405.000, 127.000],
  ["M9", 405.000, 131.000],
  ["M9", 395.000, 119.000],
  ["M9", 395.000, 123.000],
  ["M9", 395.000, 127.000],
  ["M9", 395.000, 131.000],
  ["M9", 455.000, 119.000],
  ["M9", 455.000, 123.000],
  ["M9", 455.000, 127.000],
  ["M9", 455.000, 131.000],
  ["M9", 445.000, 119.000],
  ["M9", 445.000, 123.000],
  ["M9", 445.000, 127.000],
  ["M9", 445.000, 131.000],
  ["M9", 505.000, 119.000],
  ["M9", 505.000, 123.000],
  ["M9", 505.000, 127.000],
  ["M9", 505.000, 131.000],
  ["M9", 495.000, 119.000],
  ["M9", 495.000, 123.000],
  ["M9", 495.000, 127.000],
  ["M9", 495.000, 131.000],
  ["M9", 555.000, 119.000],
  ["M9", 555.000, 123.000],
  ["M9", 555.000, 127.000],
  ["M9", 555.000, 131.000],
  ["M9", 545.000, 119.000],
  ["M9", 545.000, 123.000],
  ["M9", 545.000, 127.000],
  ["M9", 545.000, 131.000],
  ["M9", 605.000, 119.000],
  ["M9", 605.000, 123.000],
  ["M9", 605.000, 127.000],
  ["M9", 605.000, 131.000],
  ["M9", 595.000, 119.000],
  ["M9", 595.000, 123.000],
  ["M9", 595.000, 127.000],
  ["M9", 595.000, 131.000],
  ["M9", 55.000, 169.000],
  ["M9", 55.000, 173.000],
  ["M9", 55.000, 177.000],
  ["M9", 55.000, 181.000],
  ["M9", 45.000, 169.000],
  ["M9", 45.000, 173.000],
  ["M9", 45.000, 177.000],
  ["M9", 45.000, 181.000],
  ["M9", 105.000, 169.000],
  ["M9", 105.000, 173.000],
  ["M9", 105.000, 177.000],
  ["M9", 105.000, 181.000],
  ["M9", 95.000, 169.000],
  ["M9", 95.000, 173.000],
  ["M9", 95.000, 177.000],
  ["M9", 95.000, 181.000],
  ["M9", 155.000, 169.000],
  ["M9", 155.000, 173.000],
  ["M9", 155.000, 177.000],
  ["M9", 155.000, 181.000],
  ["M9", 145.000, 169.000],
  ["M9", 145.000, 173.000],
  ["M9", 145.000, 177.000],
  ["M9", 145.000, 181.000],
  ["M9", 205.000, 169.000],
  ["M9", 205.000, 173.000],
  ["M9", 205.000, 177.000],
  ["M9", 205.000, 181.000],
  ["M9", 195.000, 169.000],
  ["M9", 195.000, 173.000],
  ["M9", 195.000, 177.000],
  ["M9", 195.000, 181.000],
  ["M9", 255.000, 169.000],
  ["M9", 255.000, 173.000],
  ["M9", 255.000, 177.000],
  ["M9", 255.000, 181.000],
  ["M9", 245.000, 169.000],
  ["M9", 245.000, 173.000],
  ["M9", 245.000, 177.000],
  ["M9", 245.000, 181.000],
  ["M9", 305.000, 169.000],
  ["M9", 305.000, 173.000],
  ["M9", 305.000, 177.000],
  ["M9", 305.000, 181.000],
  ["M9", 295.000, 169.000],
  ["M9", 295.000, 173.000],
  ["M9", 295.000, 177.000],
  ["M9", 295.000, 181.000],
  ["M9", 355.000, 169.000],
  ["M9", 355.000, 173.000],
  ["M9", 355.000, 177.000],
  ["M9", 355.000, 181.000],
  ["M9", 345.000, 169.000],
  ["M9", 345.000, 173.000],
  ["M9", 345.000, 177.000],
  ["M9", 345.000, 181.000],
  ["M9", 405.000, 169.000],
  ["M9", 405.000, 173.000],
  ["M9", 405.000, 177.000],
  ["M9", 405.000, 181.000],
  ["M9", 395.000, 169.000],
  ["M9", 395.000, 173.000],
  ["M9", 395.000, 177.000],
  ["M9", 395.000, 181.000],
  ["M9", 455.000, 169.000],
  ["M9", 455.000, 173.000],
  ["M9", 455.000, 177.000],
  ["M9", 455.000, 181.000],
  ["M9", 445.000, 169.000],
  ["M9", 445.000, 173.000],
  ["M9", 445.000, 177.000],
  ["M9", 445.000, 181.000],
  ["M9", 505.000, 169.000],
  ["M9", 505.000, 173.000],
  ["M9", 505.000, 177.000],
  ["M9", 505.000, 181.000],
  ["M9", 495.000, 169.000],
  ["M9", 495.000, 173.000],
  ["M9", 495.000, 177.000],
  ["M9", 495.000, 181.000],
  ["M9", 555.000, 169.000],
  ["M9", 555.000, 173.000],
  ["M9", 555.000, 177.000],
  ["M9", 555.000, 181.000],
  ["M9", 545.000, 169.000],
  ["M9", 545.000, 173.000],
  ["M9", 545.000, 177.000],
  ["M9", 545.000, 181.000],
  ["M9", 605.000, 169.000],
  ["M9", 605.000, 173.000],
  ["M9", 605.000, 177.000],
  ["M9", 605.000, 181.000],
  ["M9", 595.000, 169.000],
  ["M9", 595.000, 173.000],
  ["M9", 595.000, 177.000],
  ["M9", 595.000, 181.000],
]
# End of bonding pad sources

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside pins, at any time relative to their clocks; each asserted at once and released through a reset_sync in its domain, whose output only one register of that domain reads (core_reset_root, reg_reset)"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers, and the pins are held still while the chains shift"

[[crossing]]
scheme = "other"
from = ["evt_rst_n"]
reason = "runs straight to each lane's evt_rst_n pin, and each lane's own sign-off judges its u_evt_reset_sync"

# Register port to core
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.forward_request"]
reason = "four-phase request through sync_cell"

# Core to register port
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.core_busy", "u_register_port.access_done", "u_clock_reset.core_reset"]
reason = "busy and done handshakes and the core reset, each through sync_cell"

# Held register port data
[[crossing]]
scheme = "qualified"
from = ["u_register_port.forward_address", "u_register_port.forward_data", "u_register_port.cal_address", "u_register_port.cal_write", "u_register_port.cal_write_data", "u_register_port.read_data"]
reason = "the request fields are held while the synchronized request is seen, and the read data until the synchronized done is seen"

# Scan flops are swapped in at the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis; the RTL ties the top's own scan_out bits low"

# Faults planted in a copy of the project
# A readout arbiter whose entry-pending flag survives a core reset must fail the run that resets
# the core between a choice and its copy.
[[fault]]
patch = "tests/cases/readout_pending_reset.patch"
fails = "bench:run/test=readout_reset,seed=9"

# A slope unit that sets its saturated quotient in the wrong divide phase, or not at all, must fail
# the run with quotients past 2^32 - 1; one that drops the accumulator's first shift must fail the
# run with Sx above 2^32.
[[fault]]
patch = "tests/cases/slope_saturation_phase.patch"
fails = "bench:run/test=fit_range,seed=10"

[[fault]]
patch = "tests/cases/slope_saturation_value.patch"
fails = "bench:run/test=fit_range,seed=10"

[[fault]]
patch = "tests/cases/slope_first_shift.patch"
fails = "bench:run/test=fit_range,seed=10"
