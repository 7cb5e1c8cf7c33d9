# Lane partition, functional mode

# Units are ps and fF, as in the ASAP7 Liberty
set core_period 888.89
set event_period 2000.0

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 26.67 [get_clocks core_clk]
set_clock_uncertainty -hold 10.0 [get_clocks core_clk]

# Event clock
create_clock -name evt_clk -period $event_period [get_ports evt_clk]
set_clock_uncertainty -setup 60.0 [get_clocks evt_clk]
set_clock_uncertainty -hold 10.0 [get_clocks evt_clk]

# Propagated clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The event root multiplexer selects evt_clk and the scan enables are off in this mode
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

# The register file has a typical view only, so it gets twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# Core-domain ports
# Every core port is registered at the pin on both sides, and the top's
# side of each path gets 40% of the period.
set core_outside [at_mean_arrival core_clk]
set core_budget [expr {0.40 * $core_period}]
set core_inputs [get_ports {core_reset fit_valid fit_pixel fit_first fit_last sum_credit scan_in[0] scan_in[1] scan_in[2]}]
set core_outputs [get_ports {fit_credit sum_valid sum_pixel sum_count sum_x sum_xx sum_y sum_xy lost_events scan_out}]
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# The event chain starts on evt_clk registers, so its scan input is timed
# against evt_clk with the core ports' budget, as at the top
set event_outside [at_mean_arrival evt_clk]
set_input_delay {*}$event_outside -max $core_budget [get_ports {scan_in[3]}]
set_input_delay {*}$event_outside -min 0.0 [get_ports {scan_in[3]}]

# Event input, source-synchronous
# Data is valid from 900 ps after the evt_clk edge at the pin to 150 ps
# after the next one, so the budget counts from the pin, not the registers.
set_input_delay -clock evt_clk -max 900.0 [get_ports evt_data]
set_input_delay -clock evt_clk -min 150.0 [get_ports evt_data]

# Event reset
# evt_rst_n is asynchronous, at any time relative to evt_clk. It reaches
# only the clears of u_evt_reset_sync's two stages, which assert at once
# and release on evt_clk. The register evt_reset takes the synchronizer's
# output on the next evt_clk edge, and only it feeds the event logic, so
# every event register sees the reset on one edge. The input delay only
# gives the pin an arrival. The bound keeps the wire so short that
# assertion reaches both stages within a quarter of an event cycle.
set_input_delay -clock evt_clk 0.0 [get_ports evt_rst_n]
set_max_delay 500.0 -ignore_clock_latency -from [get_ports evt_rst_n]
set_false_path -hold -from [get_ports evt_rst_n]

# Event to core crossings
# The FIFO's Gray write pointer and the event-side reset and flush
# handshake enter core_clk through sync_cell, and the FIFO words and the
# lost-event snapshot are held until a synchronized qualifier selects
# them. Bound each path to one core period so that the pointer bits
# arrive within one cycle of each other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks evt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks evt_clk] -to [get_clocks core_clk]

# Core to event crossings
# The Gray read pointer, the core reset and the flush acknowledge and
# snapshot request enter evt_clk through sync_cell. The same bound keeps
# the pointer bits within one cycle of each other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks evt_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks evt_clk]
