# Fill and final views

source [file dirname [file normalize [info script]]]/common.tcl
source $flow_dir/parasitics.tcl
source $flow_dir/$design/config.tcl
source $flow_dir/$design/backend.tcl

# A level with a routed repair stage finishes from its last one
set ::clock_tree_built 1
set finish_from detail_route
if {[info exists ::env(FINISH_FROM)]} {
  set finish_from $::env(FINISH_FROM)
}
open_checkpoint $finish_from

# Fill the free sites
# Decap cells are left out, since added after routing they can break
# spacing to the wires above them.
filler_placement $filler_cells
check_placement -verbose
global_connect

# Write the final database, netlist and DEF before extraction
write_db $out_dir/final.odb
write_verilog -remove_cells $filler_cells $out_dir/final.v
write_def $out_dir/final.def

# Report timing on extracted wires
read_extracted_parasitics $out_dir/final.spef
report_stage final
