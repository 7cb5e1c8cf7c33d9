# Top power grid

set level_dir [file dirname [file normalize [info script]]]
source $level_dir/../common.tcl
source $level_dir/config.tcl

open_checkpoint floorplan

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the event data port buffers as the floorplan put them
# global_connect skips cells marked so, so they are marked only now.
set_dont_touch [get_cells evt_data_buffer_*]

# Rails and straps of the top's own logic, and the mesh over the whole die
# The supply enters on the M9 straps at the bonding pads.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing -pitch $m9_strap_pitch -offset $m9_strap_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the M6 to M7 and M8 to M9 cuts wider than pdngen would, since
# its default arrays break the deck's via spacing on these layers
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Drop the M7 straps onto the lanes' M6 supply pins
define_pdn_grid -name lanes -macro -cells hfe_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Drop the M5 straps onto the SRAMs' M4 supply pins
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeram7_256x32} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# Every supply pin must reach the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out_dir/reports/pdn.$net.errors.txt
}

save_checkpoint pdn 0
