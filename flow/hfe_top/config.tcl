# Top settings

# Floorplan
# The core width is set by the row of eight lanes, and the height gives
# an outline of 3:1.
set width_over_height 3.0
set lane_channel 8.0
set channel_opening 10.8
set lane_grid 0.432
set core_margin_x 1.296
set core_margin_y 1.350
set lane_halo 1.08
set macro_halo 1.08
set macro_grid 0.048
set pin_channel 8.0
set west_region_width 60.0
set cluster_half_width 36.0
set flux_offset 112.0
set flux_half_width 12.0
set tap_distance 25

# Pins
set pin_layer M5
set pin_size {0.024 0.240}
set pin_track_offset 0.012
set pin_track_pitch 0.048
set west_pin_start 2.0
set west_pin_pitch 0.432
set flux_pin_pitch 0.288

# Power grid
# M7 joins the lanes' M6 supply pins, and M8 and M9 carry the supply over
# the whole die from the bonding pads.
set rail_width 0.018
set m5_strap_width 0.120
set m5_strap_spacing 0.072
set m5_strap_pitch 5.400
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.400
set m7_strap_width 0.544
set m7_strap_spacing 0.320
set m7_strap_pitch 10.800
set m8_strap_width 1.600
set m8_strap_spacing 3.400
set m8_strap_pitch 10.000
set m9_strap_width 1.600
set m9_strap_spacing 3.400
set m9_strap_pitch 10.000
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Scan chains of each clock, by the scan_in and scan_out bit of each
# The lanes' chains pass through bits 31 to 0 in the RTL.
set scan_chains {core_clk {32 33 34} reg_clk {35}}

# Placement and repair
# The event data pins sit 1.35 um above the lanes' own pins, so those
# nets stay unbuffered. evt_rst_n is buffered at the north ends of the
# channels, which are left open for it.
set direct_ports {evt_data*}
set detail_displacement {40 30}
set place_density 0.60
# Setup is repaired to 40 ps of margin at placement and after the tree,
# since run 20 lost its slack on the routed wires
set setup_margin 40.0
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
