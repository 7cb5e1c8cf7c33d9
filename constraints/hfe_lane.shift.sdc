# Lane partition, scan shift mode

# Units are ps and fF, as in the ASAP7 Liberty
set scan_period 10000.0

# Scan clock
# The top drives scan_clk into the lane's core_clk port, and the event
# root multiplexer passes it to the event registers as well.
create_clock -name scan_clk -period $scan_period [get_ports core_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 10.0 [get_clocks scan_clk]

# Propagated clock once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test_mode selects core_clk at the event root and bypasses the reset synchronizer
set_case_analysis 1 [get_ports test_mode]

# scan_en selects the scan input of every register and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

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

# Scan chain ports
set scan_outside [at_mean_arrival scan_clk]
set scan_budget 3000.0
set_input_delay {*}$scan_outside -max $scan_budget [get_ports scan_in]
set_input_delay {*}$scan_outside -min 0.0 [get_ports scan_in]
set_output_delay {*}$scan_outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$scan_outside -min 0.0 [get_ports scan_out]

# Functional ports
# Their registers shift on scan_clk in this mode, so the tester holds
# them to the same budget as the chains. evt_clk is deselected at the
# event root and is listed only so that every input has a bound.
set data_inputs [get_ports {core_reset evt_clk evt_data fit_valid fit_pixel fit_first fit_last sum_credit}]
set data_outputs [get_ports {fit_credit sum_valid sum_pixel sum_count sum_x sum_xx sum_y sum_xy lost_events}]
set_input_delay {*}$scan_outside -max $scan_budget $data_inputs
set_input_delay {*}$scan_outside -min 0.0 $data_inputs
set_output_delay {*}$scan_outside -max $scan_budget $data_outputs
set_output_delay {*}$scan_outside -min 0.0 $data_outputs

# Event reset
# With test_mode set, evt_rst_n bypasses its synchronizer and drives the
# D input of the event reset register evt_reset directly. It is asynchronous to scan_clk
# and held still while the chains shift, so its paths get the tester's
# port budget as a bound. The input delay only gives the pin an arrival.
set_input_delay {*}$scan_outside 0.0 [get_ports evt_rst_n]
set_max_delay $scan_budget -ignore_clock_latency -from [get_ports evt_rst_n]
set_false_path -hold -from [get_ports evt_rst_n]
