# Top level, functional mode

# Units are ps and fF, as in the ASAP7 Liberty
set core_period 888.89
set event_period 2000.0
set register_period 10000.0
set lanes 8

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 26.67 [get_clocks core_clk]
set_clock_uncertainty -hold 10.0 [get_clocks core_clk]

# Event clocks, one for each lane, asynchronous to each other
for {set lane 0} {$lane < $lanes} {incr lane} {
  create_clock -name evt_clk$lane -period $event_period [get_ports "evt_clk\[$lane\]"]
}
set_clock_uncertainty -setup 60.0 [get_clocks evt_clk*]
set_clock_uncertainty -hold 10.0 [get_clocks evt_clk*]

# Register port clock
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 300.0 [get_clocks reg_clk]
set_clock_uncertainty -hold 10.0 [get_clocks reg_clk]

# Propagated clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The root multiplexers select the functional clocks and the scan enables are off in this mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The calibration and flux map SRAMs have a typical view only, so they get twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl

# Event inputs, source-synchronous
# Data is valid from 900 ps after the lane's evt_clk edge at the pin to
# 150 ps after the next one, so the budget counts from the pin.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_bits {}
  for {set bit [expr {54 * $lane}]} {$bit < 54 * ($lane + 1)} {incr bit} {
    lappend lane_bits "evt_data\[$bit\]"
  }
  set_input_delay -clock evt_clk$lane -max 900.0 [get_ports $lane_bits]
  set_input_delay -clock evt_clk$lane -min 150.0 [get_ports $lane_bits]
}

# Flux stream
# The budget counts from the mean clock arrival at the port registers,
# so the ISP's clock must arrive with that latency. The interface
# specification gives the latency and its tolerance at each corner.
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 400.0 [get_ports {flux_valid flux_last flux_data}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {flux_valid flux_last flux_data}]
set_input_delay {*}$core_outside -max 400.0 [get_ports flux_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports flux_ready]

# Scan ports
# The chains carry no data in this mode. They keep the lanes' core
# budget so that every port has a bound. Bits on other clocks are left
# out here, since a delay set against a reference pin can't be replaced
# once the tree is built.
set core_budget [expr {0.40 * $core_period}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 35} {incr bit} {
  if {$bit >= 32 || $bit % 4 != 3} {
    lappend core_scan_inputs "scan_in\[$bit\]"
  }
  lappend core_scan_outputs "scan_out\[$bit\]"
}
set_input_delay {*}$core_outside -max $core_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max $core_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_outputs]

# Each lane's event chain starts on evt_clk registers, so its scan input
# is timed against that lane's event clock, not across to core_clk. The
# chain leaves the lane through a core_clk flop, so its scan output keeps
# the core budget above.
for {set lane 0} {$lane < 8} {incr lane} {
  set event_bit [expr {4 * $lane + 3}]
  set event_outside [at_mean_arrival evt_clk$lane]
  set_input_delay {*}$event_outside -max $core_budget [get_ports "scan_in\[$event_bit\]"]
  set_input_delay {*}$event_outside -min 0.0 [get_ports "scan_in\[$event_bit\]"]
}

# Register port
set register_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr reg_wdata}]
set register_outputs [get_ports {reg_ack reg_rdata}]
set_input_delay {*}$register_outside -max 4500.0 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set_output_delay {*}$register_outside -max 4500.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# The top's own fourth chain runs on reg_clk from end to end, so its
# scan bits are timed against reg_clk with the same budget.
set_input_delay {*}$register_outside -max $core_budget [get_ports {scan_in[35]}]
set_input_delay {*}$register_outside -min 0.0 [get_ports {scan_in[35]}]
set_output_delay {*}$register_outside -max $core_budget [get_ports {scan_out[35]}]
set_output_delay {*}$register_outside -min 0.0 [get_ports {scan_out[35]}]

# Resets
# The three reset pins are asynchronous, at any time relative to their
# clocks. Each reaches only the clears of a reset_sync in its own domain,
# which asserts at once and releases on the clock, and a register of that
# domain takes the synchronizer's output on the next edge before any logic
# sees it (core_reset_root, reg_reset, each lane's evt_reset), so only the
# wire to the synchronizers is bounded. The input delays only give the pins an
# arrival, at the clock edge on the pin rather than at the registers'
# mean arrival, which would put the tree's latency into the bound.
# evt_rst_n crosses the whole row of lanes.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]
set_input_delay -clock evt_clk0 0.0 [get_ports evt_rst_n]
set_max_delay 500.0 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Event reset bound across the row of lanes
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports evt_rst_n]
set_false_path -hold -from [get_ports evt_rst_n]

# Register port to core crossings
# The request enters core_clk through sync_cell. Address, write data and
# the write flag are held stable while it is high, so they are bounded to
# one core period and not synchronized.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Core to register port crossings
# The acknowledge and the synchronized core reset enter reg_clk through
# sync_cell, and the read data is held until reg_req falls.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
