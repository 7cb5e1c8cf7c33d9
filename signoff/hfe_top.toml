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
  ["M9", 28.296, 19.000],
  ["M9", 28.296, 23.000],
  ["M9", 28.296, 27.000],
  ["M9", 28.296, 31.000],
  ["M9", 18.296, 19.000],
  ["M9", 18.296, 23.000],
  ["M9", 18.296, 27.000],
  ["M9", 18.296, 31.000],
  ["M9", 78.296, 19.000],
  ["M9", 78.296, 23.000],
  ["M9", 78.296, 27.000],
  ["M9", 78.296, 31.000],
  ["M9", 68.296, 19.000],
  ["M9", 68.296, 23.000],
  ["M9", 68.296, 27.000],
  ["M9", 68.296, 31.000],
  ["M9", 128.296, 19.000],
  ["M9", 128.296, 23.000],
  ["M9", 128.296, 27.000],
  ["M9", 128.296, 31.000],
  ["M9", 118.296, 19.000],
  ["M9", 118.296, 23.000],
  ["M9", 118.296, 27.000],
  ["M9", 118.296, 31.000],
  ["M9", 178.296, 19.000],
  ["M9", 178.296, 23.000],
  ["M9", 178.296, 27.000],
  ["M9", 178.296, 31.000],
  ["M9", 168.296, 19.000],
  ["M9", 168.296, 23.000],
  ["M9", 168.296, 27.000],
  ["M9", 168.296, 31.000],
  ["M9", 228.296, 19.000],
  ["M9", 228.296, 23.000],
  ["M9", 228.296, 27.000],
  ["M9", 228.296, 31.000],
  ["M9", 218.296, 19.000],
  ["M9", 218.296, 23.000],
  ["M9", 218.296, 27.000],
  ["M9", 218.296, 31.000],
  ["M9", 278.296, 19.000],
  ["M9", 278.296, 23.000],
  ["M9", 278.296, 27.000],
  ["M9", 278.296, 31.000],
  ["M9", 268.296, 19.000],
  ["M9", 268.296, 23.000],
  ["M9", 268.296, 27.000],
  ["M9", 268.296, 31.000],
  ["M9", 328.296, 19.000],
  ["M9", 328.296, 23.000],
  ["M9", 328.296, 27.000],
  ["M9", 328.296, 31.000],
  ["M9", 318.296, 19.000],
  ["M9", 318.296, 23.000],
  ["M9", 318.296, 27.000],
  ["M9", 318.296, 31.000],
  ["M9", 378.296, 19.000],
  ["M9", 378.296, 23.000],
  ["M9", 378.296, 27.000],
  ["M9", 378.296, 31.000],
  ["M9", 368.296, 19.000],
  ["M9", 368.296, 23.000],
  ["M9", 368.296, 27.000],
  ["M9", 368.296, 31.000],
  ["M9", 428.296, 19.000],
  ["M9", 428.296, 23.000],
  ["M9", 428.296, 27.000],
  ["M9", 428.296, 31.000],
  ["M9", 418.296, 19.000],
  ["M9", 418.296, 23.000],
  ["M9", 418.296, 27.000],
  ["M9", 418.296, 31.000],
  ["M9", 478.296, 19.000],
  ["M9", 478.296, 23.000],
  ["M9", 478.296, 27.000],
  ["M9", 478.296, 31.000],
  ["M9", 468.296, 19.000],
  ["M9", 468.296, 23.000],
  ["M9", 468.296, 27.000],
  ["M9", 468.296, 31.000],
  ["M9", 528.296, 19.000],
  ["M9", 528.296, 23.000],
  ["M9", 528.296, 27.000],
  ["M9", 528.296, 31.000],
  ["M9", 518.296, 19.000],
  ["M9", 518.296, 23.000],
  ["M9", 518.296, 27.000],
  ["M9", 518.296, 31.000],
  ["M9", 578.296, 19.000],
  ["M9", 578.296, 23.000],
  ["M9", 578.296, 27.000],
  ["M9", 578.296, 31.000],
  ["M9", 568.296, 19.000],
  ["M9", 568.296, 23.000],
  ["M9", 568.296, 27.000],
  ["M9", 568.296, 31.000],
  ["M9", 28.296, 69.000],
  ["M9", 28.296, 73.000],
  ["M9", 28.296, 77.000],
  ["M9", 28.296, 81.000],
  ["M9", 18.296, 69.000],
  ["M9", 18.296, 73.000],
  ["M9", 18.296, 77.000],
  ["M9", 18.296, 81.000],
  ["M9", 78.296, 69.000],
  ["M9", 78.296, 73.000],
  ["M9", 78.296, 77.000],
  ["M9", 78.296, 81.000],
  ["M9", 68.296, 69.000],
  ["M9", 68.296, 73.000],
  ["M9", 68.296, 77.000],
  ["M9", 68.296, 81.000],
  ["M9", 128.296, 69.000],
  ["M9", 128.296, 73.000],
  ["M9", 128.296, 77.000],
  ["M9", 128.296, 81.000],
  ["M9", 118.296, 69.000],
  ["M9", 118.296, 73.000],
  ["M9", 118.296, 77.000],
  ["M9", 118.296, 81.000],
  ["M9", 178.296, 69.000],
  ["M9", 178.296, 73.000],
  ["M9", 178.296, 77.000],
  ["M9", 178.296, 81.000],
  ["M9", 168.296, 69.000],
  ["M9", 168.296, 73.000],
  ["M9", 168.296, 77.000],
  ["M9", 168.296, 81.000],
  ["M9", 228.296, 69.000],
  ["M9", 228.296, 73.000],
  ["M9", 228.296, 77.000],
  ["M9", 228.296, 81.000],
  ["M9", 218.296, 69.000],
  ["M9", 218.296, 73.000],
  ["M9", 218.296, 77.000],
  ["M9", 218.296, 81.000],
  ["M9", 278.296, 69.000],
  ["M9", 278.296, 73.000],
  ["M9", 278.296, 77.000],
  ["M9", 278.296, 81.000],
  ["M9", 268.296, 69.000],
  ["M9", 268.296, 73.000],
  ["M9", 268.296, 77.000],
  ["M9", 268.296, 81.000],
  ["M9", 328.296, 69.000],
  ["M9", 328.296, 73.000],
  ["M9", 328.296, 77.000],
  ["M9", 328.296, 81.000],
  ["M9", 318.296, 69.000],
  ["M9", 318.296, 73.000],
  ["M9", 318.296, 77.000],
  ["M9", 318.296, 81.000],
  ["M9", 378.296, 69.000],
  ["M9", 378.296, 73.000],
  ["M9", 378.296, 77.000],
  ["M9", 378.296, 81.000],
  ["M9", 368.296, 69.000],
  ["M9", 368.296, 73.000],
  ["M9", 368.296, 77.000],
  ["M9", 368.296, 81.000],
  ["M9", 428.296, 69.000],
  ["M9", 428.296, 73.000],
  ["M9", 428.296, 77.000],
  ["M9", 428.296, 81.000],
  ["M9", 418.296, 69.000],
  ["M9", 418.296, 73.000],
  ["M9", 418.296, 77.000],
  ["M9", 418.296, 81.000],
  ["M9", 478.296, 69.000],
  ["M9", 478.296, 73.000],
  ["M9", 478.296, 77.000],
  ["M9", 478.296, 81.000],
  ["M9", 468.296, 69.000],
  ["M9", 468.296, 73.000],
  ["M9", 468.296, 77.000],
  ["M9", 468.296, 81.000],
  ["M9", 528.296, 69.000],
  ["M9", 528.296, 73.000],
  ["M9", 528.296, 77.000],
  ["M9", 528.296, 81.000],
  ["M9", 518.296, 69.000],
  ["M9", 518.296, 73.000],
  ["M9", 518.296, 77.000],
  ["M9", 518.296, 81.000],
  ["M9", 578.296, 69.000],
  ["M9", 578.296, 73.000],
  ["M9", 578.296, 77.000],
  ["M9", 578.296, 81.000],
  ["M9", 568.296, 69.000],
  ["M9", 568.296, 73.000],
  ["M9", 568.296, 77.000],
  ["M9", 568.296, 81.000],
  ["M9", 28.296, 119.000],
  ["M9", 28.296, 123.000],
  ["M9", 28.296, 127.000],
  ["M9", 28.296, 131.000],
  ["M9", 18.296, 119.000],
  ["M9", 18.296, 123.000],
  ["M9", 18.296, 127.000],
  ["M9", 18.296, 131.000],
  ["M9", 78.296, 119.000],
  ["M9", 78.296, 123.000],
  ["M9", 78.296, 127.000],
  ["M9", 78.296, 131.000],
  ["M9", 68.296, 119.000],
  ["M9", 68.296, 123.000],
  ["M9", 68.296, 127.000],
  ["M9", 68.296, 131.000],
  ["M9", 128.296, 119.000],
  ["M9", 128.296, 123.000],
  ["M9", 128.296, 127.000],
  ["M9", 128.296, 131.000],
  ["M9", 118.296, 119.000],
  ["M9", 118.296, 123.000],
  ["M9", 118.296, 127.000],
  ["M9", 118.296, 131.000],
  ["M9", 178.296, 119.000],
  ["M9", 178.296, 123.000],
  ["M9", 178.296, 127.000],
  ["M9", 178.296, 131.000],
  ["M9", 168.296, 119.000],
  ["M9", 168.296, 123.000],
  ["M9", 168.296, 127.000],
  ["M9", 168.296, 131.000],
  ["M9", 228.296, 119.000],
  ["M9", 228.296, 123.000],
  ["M9", 228.296, 127.000],
  ["M9", 228.296, 131.000],
  ["M9", 218.296, 119.000],
  ["M9", 218.296, 123.000],
  ["M9", 218.296, 127.000],
  ["M9", 218.296, 131.000],
  ["M9", 278.296, 119.000],
  ["M9", 278.296, 123.000],
  ["M9", 278.296, 127.000],
  ["M9", 278.296, 131.000],
  ["M9", 268.296, 119.000],
  ["M9", 268.296, 123.000],
  ["M9", 268.296, 127.000],
  ["M9", 268.296, 131.000],
  ["M9", 328.296, 119.000],
  ["M9", 328.296, 123.000],
  ["M9", 328.296, 127.000],
  ["M9", 328.296, 131.000],
  ["M9", 318.296, 119.000],
  ["M9", 318.296, 123.000],
  ["M9", 318.296, 127.000],
  ["M9", 318.296, 131.000],
  ["M9", 378.296, 119.000],
  ["M9", 378.296, 123.000],
  ["M9", 378.296, 127.000],
  ["M9", 378.296, 131.000],
  ["M9", 368.296, 119.000],
  ["M9", 368.296, 123.000],
  ["M9", 368.296, 127.000],
  ["M9", 368.296, 131.000],
  ["M9", 428.296, 119.000],
  ["M9", 428.296, 123.000],
  ["M9", 428.296, 127.000],
  ["M9", 428.296, 131.000],
  ["M9", 418.296, 119.000],
  ["M9", 418.296, 123.000],
  ["M9", 418.296, 127.000],
  ["M9", 418.296, 131.000],
  ["M9", 478.296, 119.000],
  ["M9", 478.296, 123.000],
  ["M9", 478.296, 127.000],
  ["M9", 478.296, 131.000],
  ["M9", 468.296, 119.000],
  ["M9", 468.296, 123.000],
  ["M9", 468.296, 127.000],
  ["M9", 468.296, 131.000],
  ["M9", 528.296, 119.000],
  ["M9", 528.296, 123.000],
  ["M9", 528.296, 127.000],
  ["M9", 528.296, 131.000],
  ["M9", 518.296, 119.000],
  ["M9", 518.296, 123.000],
  ["M9", 518.296, 127.000],
  ["M9", 518.296, 131.000],
  ["M9", 578.296, 119.000],
  ["M9", 578.296, 123.000],
  ["M9", 578.296, 127.000],
  ["M9", 578.296, 131.000],
  ["M9", 568.296, 119.000],
  ["M9", 568.296, 123.000],
  ["M9", 568.296, 127.000],
  ["M9", 568.296, 131.000],
  ["M9", 28.296, 169.000],
  ["M9", 28.296, 173.000],
  ["M9", 28.296, 177.000],
  ["M9", 28.296, 181.000],
  ["M9", 18.296, 169.000],
  ["M9", 18.296, 173.000],
  ["M9", 18.296, 177.000],
  ["M9", 18.296, 181.000],
  ["M9", 78.296, 169.000],
  ["M9", 78.296, 173.000],
  ["M9", 78.296, 177.000],
  ["M9", 78.296, 181.000],
  ["M9", 68.296, 169.000],
  ["M9", 68.296, 173.000],
  ["M9", 68.296, 177.000],
  ["M9", 68.296, 181.000],
  ["M9", 128.296, 169.000],
  ["M9", 128.296, 173.000],
  ["M9", 128.296, 177.000],
  ["M9", 128.296, 181.000],
  ["M9", 118.296, 169.000],
  ["M9", 118.296, 173.000],
  ["M9", 118.296, 177.000],
  ["M9", 118.296, 181.000],
  ["M9", 178.296, 169.000],
  ["M9", 178.296, 173.000],
  ["M9", 178.296, 177.000],
  ["M9", 178.296, 181.000],
  ["M9", 168.296, 169.000],
  ["M9", 168.296, 173.000],
  ["M9", 168.296, 177.000],
  ["M9", 168.296, 181.000],
  ["M9", 228.296, 169.000],
  ["M9", 228.296, 173.000],
  ["M9", 228.296, 177.000],
  ["M9", 228.296, 181.000],
  ["M9", 218.296, 169.000],
  ["M9", 218.296, 173.000],
  ["M9", 218.296, 177.000],
  ["M9", 218.296, 181.000],
  ["M9", 278.296, 169.000],
  ["M9", 278.296, 173.000],
  ["M9", 278.296, 177.000],
  ["M9", 278.296, 181.000],
  ["M9", 268.296, 169.000],
  ["M9", 268.296, 173.000],
  ["M9", 268.296, 177.000],
  ["M9", 268.296, 181.000],
  ["M9", 328.296, 169.000],
  ["M9", 328.296, 173.000],
  ["M9", 328.296, 177.000],
  ["M9", 328.296, 181.000],
  ["M9", 318.296, 169.000],
  ["M9", 318.296, 173.000],
  ["M9", 318.296, 177.000],
  ["M9", 318.296, 181.000],
  ["M9", 378.296, 169.000],
  ["M9", 378.296, 173.000],
  ["M9", 378.296, 177.000],
  ["M9", 378.296, 181.000],
  ["M9", 368.296, 169.000],
  ["M9", 368.296, 173.000],
  ["M9", 368.296, 177.000],
  ["M9", 368.296, 181.000],
  ["M9", 428.296, 169.000],
  ["M9", 428.296, 173.000],
  ["M9", 428.296, 177.000],
  ["M9", 428.296, 181.000],
  ["M9", 418.296, 169.000],
  ["M9", 418.296, 173.000],
  ["M9", 418.296, 177.000],
  ["M9", 418.296, 181.000],
  ["M9", 478.296, 169.000],
  ["M9", 478.296, 173.000],
  ["M9", 478.296, 177.000],
  ["M9", 478.296, 181.000],
  ["M9", 468.296, 169.000],
  ["M9", 468.296, 173.000],
  ["M9", 468.296, 177.000],
  ["M9", 468.296, 181.000],
  ["M9", 528.296, 169.000],
  ["M9", 528.296, 173.000],
  ["M9", 528.296, 177.000],
  ["M9", 528.296, 181.000],
  ["M9", 518.296, 169.000],
  ["M9", 518.296, 173.000],
  ["M9", 518.296, 177.000],
  ["M9", 518.296, 181.000],
  ["M9", 578.296, 169.000],
  ["M9", 578.296, 173.000],
  ["M9", 578.296, 177.000],
  ["M9", 578.296, 181.000],
  ["M9", 568.296, 169.000],
  ["M9", 568.296, 173.000],
  ["M9", 568.296, 177.000],
  ["M9", 568.296, 181.000],
]
sources.VSS = [
  ["M9", 53.296, 19.000],
  ["M9", 53.296, 23.000],
  ["M9", 53.296, 27.000],
  ["M9", 53.296, 31.000],
  ["M9", 43.296, 19.000],
  ["M9", 43.296, 23.000],
  ["M9", 43.296, 27.000],
  ["M9", 43.296, 31.000],
  ["M9", 103.296, 19.000],
  ["M9", 103.296, 23.000],
  ["M9", 103.296, 27.000],
  ["M9", 103.296, 31.000],
  ["M9", 93.296, 19.000],
  ["M9", 93.296, 23.000],
  ["M9", 93.296, 27.000],
  ["M9", 93.296, 31.000],
  ["M9", 153.296, 19.000],
  ["M9", 153.296, 23.000],
  ["M9", 153.296, 27.000],
  ["M9", 153.296, 31.000],
  ["M9", 143.296, 19.000],
  ["M9", 143.296, 23.000],
  ["M9", 143.296, 27.000],
  ["M9", 143.296, 31.000],
  ["M9", 203.296, 19.000],
  ["M9", 203.296, 23.000],
  ["M9", 203.296, 27.000],
  ["M9", 203.296, 31.000],
  ["M9", 193.296, 19.000],
  ["M9", 193.296, 23.000],
  ["M9", 193.296, 27.000],
  ["M9", 193.296, 31.000],
  ["M9", 253.296, 19.000],
  ["M9", 253.296, 23.000],
  ["M9", 253.296, 27.000],
  ["M9", 253.296, 31.000],
  ["M9", 243.296, 19.000],
  ["M9", 243.296, 23.000],
  ["M9", 243.296, 27.000],
  ["M9", 243.296, 31.000],
  ["M9", 303.296, 19.000],
  ["M9", 303.296, 23.000],
  ["M9", 303.296, 27.000],
  ["M9", 303.296, 31.000],
  ["M9", 293.296, 19.000],
  ["M9", 293.296, 23.000],
  ["M9", 293.296, 27.000],
  ["M9", 293.296, 31.000],
  ["M9", 353.296, 19.000],
  ["M9", 353.296, 23.000],
  ["M9", 353.296, 27.000],
  ["M9", 353.296, 31.000],
  ["M9", 343.296, 19.000],
  ["M9", 343.296, 23.000],
  ["M9", 343.296, 27.000],
  ["M9", 343.296, 31.000],
  ["M9", 403.296, 19.000],
  ["M9", 403.296, 23.000],
  ["M9", 403.296, 27.000],
  ["M9", 403.296, 31.000],
  ["M9", 393.296, 19.000],
  ["M9", 393.296, 23.000],
  ["M9", 393.296, 27.000],
  ["M9", 393.296, 31.000],
  ["M9", 453.296, 19.000],
  ["M9", 453.296, 23.000],
  ["M9", 453.296, 27.000],
  ["M9", 453.296, 31.000],
  ["M9", 443.296, 19.000],
  ["M9", 443.296, 23.000],
  ["M9", 443.296, 27.000],
  ["M9", 443.296, 31.000],
  ["M9", 503.296, 19.000],
  ["M9", 503.296, 23.000],
  ["M9", 503.296, 27.000],
  ["M9", 503.296, 31.000],
  ["M9", 493.296, 19.000],
  ["M9", 493.296, 23.000],
  ["M9", 493.296, 27.000],
  ["M9", 493.296, 31.000],
  ["M9", 553.296, 19.000],
  ["M9", 553.296, 23.000],
  ["M9", 553.296, 27.000],
  ["M9", 553.296, 31.000],
  ["M9", 543.296, 19.000],
  ["M9", 543.296, 23.000],
  ["M9", 543.296, 27.000],
  ["M9", 543.296, 31.000],
  ["M9", 53.296, 69.000],
  ["M9", 53.296, 73.000],
  ["M9", 53.296, 77.000],
  ["M9", 53.296, 81.000],
  ["M9", 43.296, 69.000],
  ["M9", 43.296, 73.000],
  ["M9", 43.296, 77.000],
  ["M9", 43.296, 81.000],
  ["M9", 103.296, 69.000],
  ["M9", 103.296, 73.000],
  ["M9", 103.296, 77.000],
  ["M9", 103.296, 81.000],
  ["M9", 93.296, 69.000],
  ["M9", 93.296, 73.000],
  ["M9", 93.296, 77.000],
  ["M9", 93.296, 81.000],
  ["M9", 153.296, 69.000],
  ["M9", 153.296, 73.000],
  ["M9", 153.296, 77.000],
  ["M9", 153.296, 81.000],
  ["M9", 143.296, 69.000],
  ["M9", 143.296, 73.000],
  ["M9", 143.296, 77.000],
  ["M9", 143.296, 81.000],
  ["M9", 203.296, 69.000],
  ["M9", 203.296, 73.000],
  ["M9", 203.296, 77.000],
  ["M9", 203.296, 81.000],
  ["M9", 193.296, 69.000],
  ["M9", 193.296, 73.000],
  ["M9", 193.296, 77.000],
  ["M9", 193.296, 81.000],
  ["M9", 253.296, 69.000],
  ["M9", 253.296, 73.000],
  ["M9", 253.296, 77.000],
  ["M9", 253.296, 81.000],
  ["M9", 243.296, 69.000],
  ["M9", 243.296, 73.000],
  ["M9", 243.296, 77.000],
  ["M9", 243.296, 81.000],
  ["M9", 303.296, 69.000],
  ["M9", 303.296, 73.000],
  ["M9", 303.296, 77.000],
  ["M9", 303.296, 81.000],
  ["M9", 293.296, 69.000],
  ["M9", 293.296, 73.000],
  ["M9", 293.296, 77.000],
  ["M9", 293.296, 81.000],
  ["M9", 353.296, 69.000],
  ["M9", 353.296, 73.000],
  ["M9", 353.296, 77.000],
  ["M9", 353.296, 81.000],
  ["M9", 343.296, 69.000],
  ["M9", 343.296, 73.000],
  ["M9", 343.296, 77.000],
  ["M9", 343.296, 81.000],
  ["M9", 403.296, 69.000],
  ["M9", 403.296, 73.000],
  ["M9", 403.296, 77.000],
  ["M9", 403.296, 81.000],
  ["M9", 393.296, 69.000],
  ["M9", 393.296, 73.000],
  ["M9", 393.296, 77.000],
  ["M9", 393.296, 81.000],
  ["M9", 453.296, 69.000],
  ["M9", 453.296, 73.000],
  ["M9", 453.296, 77.000],
  ["M9", 453.296, 81.000],
  ["M9", 443.296, 69.000],
  ["M9", 443.296, 73.000],
  ["M9", 443.296, 77.000],
  ["M9", 443.296, 81.000],
  ["M9", 503.296, 69.000],
  ["M9", 503.296, 73.000],
  ["M9", 503.296, 77.000],
  ["M9", 503.296, 81.000],
  ["M9", 493.296, 69.000],
  ["M9", 493.296, 73.000],
  ["M9", 493.296, 77.000],
  ["M9", 493.296, 81.000],
  ["M9", 553.296, 69.000],
  ["M9", 553.296, 73.000],
  ["M9", 553.296, 77.000],
  ["M9", 553.296, 81.000],
  ["M9", 543.296, 69.000],
  ["M9", 543.296, 73.000],
  ["M9", 543.296, 77.000],
  ["M9", 543.296, 81.000],
  ["M9", 53.296, 119.000],
  ["M9", 53.296, 123.000],
  ["M9", 53.296, 127.000],
  ["M9", 53.296, 131.000],
  ["M9", 43.296, 119.000],
  ["M9", 43.296, 123.000],
  ["M9", 43.296, 127.000],
  ["M9", 43.296, 131.000],
  ["M9", 103.296, 119.000],
  ["M9", 103.296, 123.000],
  ["M9", 103.296, 127.000],
  ["M9", 103.296, 131.000],
  ["M9", 93.296, 119.000],
  ["M9", 93.296, 123.000],
  ["M9", 93.296, 127.000],
  ["M9", 93.296, 131.000],
  ["M9", 153.296, 119.000],
  ["M9", 153.296, 123.000],
  ["M9", 153.296, 127.000],
  ["M9", 153.296, 131.000],
  ["M9", 143.296, 119.000],
  ["M9", 143.296, 123.000],
  ["M9", 143.296, 127.000],
  ["M9", 143.296, 131.000],
  ["M9", 203.296, 119.000],
  ["M9", 203.296, 123.000],
  ["M9", 203.296, 127.000],
  ["M9", 203.296, 131.000],
  ["M9", 193.296, 119.000],
  ["M9", 193.296, 123.000],
  ["M9", 193.296, 127.000],
  ["M9", 193.296, 131.000],
  ["M9", 253.296, 119.000],
  ["M9", 253.296, 123.000],
  ["M9", 253.296, 127.000],
  ["M9", 253.296, 131.000],
  ["M9", 243.296, 119.000],
  ["M9", 243.296, 123.000],
  ["M9", 243.296, 127.000],
  ["M9", 243.296, 131.000],
  ["M9", 303.296, 119.000],
  ["M9", 303.296, 123.000],
  ["M9", 303.296, 127.000],
  ["M9", 303.296, 131.000],
  ["M9", 293.296, 119.000],
  ["M9", 293.296, 123.000],
  ["M9", 293.296, 127.000],
  ["M9", 293.296, 131.000],
  ["M9", 353.296, 119.000],
  ["M9", 353.296, 123.000],
  ["M9", 353.296, 127.000],
  ["M9", 353.296, 131.000],
  ["M9", 343.296, 119.000],
  ["M9", 343.296, 123.000],
  ["M9", 343.296, 127.000],
  ["M9", 343.296, 131.000],
  ["M9", 403.296, 119.000],
  ["M9", 403.296, 123.000],
  ["M9", 403.296, 127.000],
  ["M9", 403.296, 131.000],
  ["M9", 393.296, 119.000],
  ["M9", 393.296, 123.000],
  ["M9", 393.296, 127.000],
  ["M9", 393.296, 131.000],
  ["M9", 453.296, 119.000],
  ["M9", 453.296, 123.000],
  ["M9", 453.296, 127.000],
  ["M9", 453.296, 131.000],
  ["M9", 443.296, 119.000],
  ["M9", 443.296, 123.000],
  ["M9", 443.296, 127.000],
  ["M9", 443.296, 131.000],
  ["M9", 503.296, 119.000],
  ["M9", 503.296, 123.000],
  ["M9", 503.296, 127.000],
  ["M9", 503.296, 131.000],
  ["M9", 493.296, 119.000],
  ["M9", 493.296, 123.000],
  ["M9", 493.296, 127.000],
  ["M9", 493.296, 131.000],
  ["M9", 553.296, 119.000],
  ["M9", 553.296, 123.000],
  ["M9", 553.296, 127.000],
  ["M9", 553.296, 131.000],
  ["M9", 543.296, 119.000],
  ["M9", 543.296, 123.000],
  ["M9", 543.296, 127.000],
  ["M9", 543.296, 131.000],
  ["M9", 53.296, 169.000],
  ["M9", 53.296, 173.000],
  ["M9", 53.296, 177.000],
  ["M9", 53.296, 181.000],
  ["M9", 43.296, 169.000],
  ["M9", 43.296, 173.000],
  ["M9", 43.296, 177.000],
  ["M9", 43.296, 181.000],
  ["M9", 103.296, 169.000],
  ["M9", 103.296, 173.000],
  ["M9", 103.296, 177.000],
  ["M9", 103.296, 181.000],
  ["M9", 93.296, 169.000],
  ["M9", 93.296, 173.000],
  ["M9", 93.296, 177.000],
  ["M9", 93.296, 181.000],
  ["M9", 153.296, 169.000],
  ["M9", 153.296, 173.000],
  ["M9", 153.296, 177.000],
  ["M9", 153.296, 181.000],
  ["M9", 143.296, 169.000],
  ["M9", 143.296, 173.000],
  ["M9", 143.296, 177.000],
  ["M9", 143.296, 181.000],
  ["M9", 203.296, 169.000],
  ["M9", 203.296, 173.000],
  ["M9", 203.296, 177.000],
  ["M9", 203.296, 181.000],
  ["M9", 193.296, 169.000],
  ["M9", 193.296, 173.000],
  ["M9", 193.296, 177.000],
  ["M9", 193.296, 181.000],
  ["M9", 253.296, 169.000],
  ["M9", 253.296, 173.000],
  ["M9", 253.296, 177.000],
  ["M9", 253.296, 181.000],
  ["M9", 243.296, 169.000],
  ["M9", 243.296, 173.000],
  ["M9", 243.296, 177.000],
  ["M9", 243.296, 181.000],
  ["M9", 303.296, 169.000],
  ["M9", 303.296, 173.000],
  ["M9", 303.296, 177.000],
  ["M9", 303.296, 181.000],
  ["M9", 293.296, 169.000],
  ["M9", 293.296, 173.000],
  ["M9", 293.296, 177.000],
  ["M9", 293.296, 181.000],
  ["M9", 353.296, 169.000],
  ["M9", 353.296, 173.000],
  ["M9", 353.296, 177.000],
  ["M9", 353.296, 181.000],
  ["M9", 343.296, 169.000],
  ["M9", 343.296, 173.000],
  ["M9", 343.296, 177.000],
  ["M9", 343.296, 181.000],
  ["M9", 403.296, 169.000],
  ["M9", 403.296, 173.000],
  ["M9", 403.296, 177.000],
  ["M9", 403.296, 181.000],
  ["M9", 393.296, 169.000],
  ["M9", 393.296, 173.000],
  ["M9", 393.296, 177.000],
  ["M9", 393.296, 181.000],
  ["M9", 453.296, 169.000],
  ["M9", 453.296, 173.000],
  ["M9", 453.296, 177.000],
  ["M9", 453.296, 181.000],
  ["M9", 443.296, 169.000],
  ["M9", 443.296, 173.000],
  ["M9", 443.296, 177.000],
  ["M9", 443.296, 181.000],
  ["M9", 503.296, 169.000],
  ["M9", 503.296, 173.000],
  ["M9", 503.296, 177.000],
  ["M9", 503.296, 181.000],
  ["M9", 493.296, 169.000],
  ["M9", 493.296, 173.000],
  ["M9", 493.296, 177.000],
  ["M9", 493.296, 181.000],
  ["M9", 553.296, 169.000],
  ["M9", 553.296, 173.000],
  ["M9", 553.296, 177.000],
  ["M9", 553.296, 181.000],
  ["M9", 543.296, 169.000],
  ["M9", 543.296, 173.000],
  ["M9", 543.296, 177.000],
  ["M9", 543.296, 181.000],
]
# End of bonding pad sources

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside pins, each asserted at once and released through a reset_sync in its domain"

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
