# Lane partition sign-off
include = "signoff/hfe_lane.limits.toml"
design = "designs/hfe_lane.json"

# The layout judged; -D layout=place judges the placed database while the flow goes on
[vars]
layout = "final"

[files]
synth = "build/hfe_lane/synth.v"
odb = "build/hfe_lane/$layout.odb"
gds = "build/hfe_lane/final.gds"

# The committed skew schedule against the one built from this layout by make skew-schedule
[[rebuilt]]
committed = "doc/skew_schedule.rst"
built = "build/skew_schedule.rst"

[[mode]]
name = "func"
sdc = ["constraints/hfe_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hfe_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Core-domain ports, registered at the pin on both sides, with 40% of the period outside the lane
[[timing.port]]
name = ["core_reset", "fit_valid", "fit_pixel*", "fit_first*", "fit_last*", "sum_credit", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["fit_credit", "sum_valid", "sum_pixel*", "sum_count*", "sum_x*", "sum_xx*", "sum_y*", "sum_xy*", "lost_events*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.355]

# Event input, as at the top: valid from 0.9 ns after the evt_clk edge at the pin to 0.15 ns after the next
[[timing.port]]
name = ["evt_data*"]
modes = ["func"]
input_ns = [0.15, 0.9]
against = "pin"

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
name = ["core_reset", "evt_clk", "evt_data*", "fit_valid", "fit_pixel*", "fit_first*", "fit_last*", "sum_credit"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["fit_credit", "sum_valid", "sum_pixel*", "sum_count*", "sum_x*", "sum_xx*", "sum_y*", "sum_xy*", "lost_events*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

# Drive and load of every port, as at the top
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The lane is fed over its M6 straps, which are its supply pins
[power]
mode = "func"

# Event reset
[[crossing]]
scheme = "reset"
from = ["evt_rst_n"]
modes = ["func"]
reason = "outside pin, at any time relative to evt_clk; asserted at once and released through u_evt_reset_sync, whose output only the register evt_reset reads"

[[crossing]]
scheme = "other"
from = ["evt_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizer, and the pin is held still while the chains shift"

# Event to core synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.g_write_pointer[*].u_write_pointer_sync.data_in", "u_fifo.flush_request", "u_fifo.lost_request", "evt_reset"]
reason = "Gray write pointer, flush request, lost-event snapshot request and the event reset, each through sync_cell"

# Core to event synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.g_read_pointer[*].u_read_pointer_sync.data_in", "u_fifo.flush_ack", "u_fifo.lost_ack", "core_reset_q"]
reason = "Gray read pointer, flush acknowledge, snapshot acknowledge and the core reset, each through sync_cell"

# Held data
[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry_low", "u_fifo.entry_high", "u_fifo.lost_snapshot"]
reason = "FIFO words are read only behind the synchronized write pointer, and the snapshot only after its request is seen"

# Scan flops are swapped in at the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis; the RTL ties scan_out low"
