# Setup repair after global placement

source [file dirname [file normalize [info script]]]/common.tcl
source $flow_dir/$design/config.tcl

open_checkpoint repair_design
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Fix setup at the slow corner
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

save_checkpoint repair_timing
