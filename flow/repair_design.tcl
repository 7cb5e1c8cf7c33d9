# Design repair after global placement

source [file dirname [file normalize [info script]]]/common.tcl
source $flow_dir/$design/config.tcl

open_checkpoint global_place
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Buffer the ports so that each switching port drives or sees one cell
if {[llength $direct_ports]} {
  set_dont_touch [get_nets $direct_ports]
}
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Fix slew, capacitance, fanout and long wires
# scan_en and test_mode are held by case analysis in this mode, so the
# repair would leave their nets unbuffered. It sees them switch here.
unset_case_analysis [get_ports {scan_en test_mode}]
# A level may repair with a margin on the slew and capacitance limits,
# in percent, where its routed wires run longer and higher in resistance
# than the placement estimate
if {[info exists design_slew_margin]} {
  repair_design -slew_margin $design_slew_margin -cap_margin $design_slew_margin
} else {
  repair_design
}

# Split the wide nets where the level asks for it
if {[info exists split_fanout]} {
  source $flow_dir/split_fanout.tcl
  split_wide_nets $split_fanout BUFx4_ASAP7_75t_L
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

save_checkpoint repair_design
