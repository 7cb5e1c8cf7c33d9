# Block views for the level above

source [file dirname [file normalize [info script]]]/common.tcl

set view_dir $out_dir/abstract
file mkdir $view_dir
read_db $out_dir/place.odb
source $platform_dir/setRC.tcl

# Write the abstract LEF
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

# Time the block from a copy of its SDC without set_driving_cell, since
# the timing model would count the port driver into every arc
set source_sdc [open $::env(SDC_FUNC)]
set view_sdc $view_dir/$design.[lindex $corners 0].sdc
set copy [open $view_sdc w]
while {[gets $source_sdc line] >= 0} {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $copy $line
  }
}
close $source_sdc
close $copy
read_constraints $view_sdc
estimate_parasitics -placement

# Write the one corner of this session
set corner [lindex $corners 0]
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $view_dir/$design.$corner.lib
