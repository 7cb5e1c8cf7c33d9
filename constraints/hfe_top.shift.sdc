# Top level, scan shift mode

# Units are ps and fF, as in the ASAP7 Liberty
set scan_period 10000.0

# Scan clock
# The core and register root multiplexers select scan_clk, and each lane
# passes its core_clk on to its event registers.
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 10.0 [get_clocks scan_clk]

# Propagated clock once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test_mode selects scan_clk at every clock root and bypasses the reset synchronizers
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

# The calibration and flux map SRAMs have a typical view only, so they get twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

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
# them to the same budget as the chains. The functional clock pins are
# deselected at their roots and are listed only so that every input has
# a bound.
set data_inputs [get_ports {core_clk evt_clk reg_clk evt_data reg_req reg_write reg_addr reg_wdata flux_ready}]
set data_outputs [get_ports {reg_ack reg_rdata flux_valid flux_last flux_data}]
set_input_delay {*}$scan_outside -max $scan_budget $data_inputs
set_input_delay {*}$scan_outside -min 0.0 $data_inputs
set_output_delay {*}$scan_outside -max $scan_budget $data_outputs
set_output_delay {*}$scan_outside -min 0.0 $data_outputs

# Resets
# With test_mode set, each reset pin bypasses its synchronizer and drives
# its registers' reset logic directly. The pins are asynchronous to
# scan_clk and held still while the chains shift, so their paths get the
# tester's port budget as a bound. The input delay only gives the pins
# an arrival.
set_input_delay {*}$scan_outside 0.0 [get_ports {core_rst_n evt_rst_n reg_rst_n}]
set_max_delay $scan_budget -ignore_clock_latency -from [get_ports {core_rst_n evt_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n evt_rst_n reg_rst_n}]
