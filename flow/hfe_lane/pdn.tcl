# Lane power grid

set level_dir [file dirname [file normalize [info script]]]
source $level_dir/../common.tcl
source $level_dir/config.tcl

open_checkpoint floorplan

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6
# The M6 straps are the lane's supply pins, which the top reaches from M7.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid lane -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Strap each bank on M5 and drop onto its M4 supply pins
# A bank draws more current than one core strap pair carries within the
# drop limit, so each bank gets wide pairs of its own, tied to the M6
# straps above it.
define_pdn_grid -name banks -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid banks -layer M5 -width $bank_strap_width -spacing $m5_strap_spacing -pitch $bank_strap_pitch \
  -offset $bank_strap_offset
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# Every supply pin must reach the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out_dir/reports/pdn.$net.errors.txt
}

save_checkpoint pdn 0
