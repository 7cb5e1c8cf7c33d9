# Lane settings

# Floorplan
# The core was sized from the synthesized cell and SRAM area at 52%
# utilization and an aspect of 2.0 until the RTL freeze, which fixed it
# as core_size {width height}: the outline that the frozen RTL gave, kept
# through the later RTL changes so that the top's floorplan stands.
set utilization 0.52
set aspect_height_over_width 2.0
set core_size {68.904 137.970}
set core_margin 1.08
set bank_gap 1.08
set macro_grid 0.048
set macro_halo 1.08
set pin_channel 8.0
set pin_channel_density 30
set tap_distance 25

# Pins
set pin_layer M5
set pin_size {0.024 0.240}
set pin_track_offset 0.012
set pin_track_pitch 0.048
set pin_edge_clearance 4.0

# Power grid
set rail_width 0.018
set m5_strap_width 0.120
set m5_strap_spacing 0.072
set m5_strap_pitch 5.400
# The rows stop a halo short of each bank, so the rails in the east
# banks' pin channel, which feed the banks' clock buffers, end there.
# This offset puts an M5 pair just inside that row end (60.544 um).
set m5_strap_offset 5.100
set bank_strap_width 0.216
set bank_strap_pitch 2.700
set bank_strap_offset 1.332
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.400

# Scan chains of each clock, by the scan_in and scan_out bit of each
set scan_chains {core_clk {0 1 2} evt_clk {3}}
# The event chain leaves the lane through one more flop on core_clk
set scan_retime {evt_clk core_clk}

# Placement and repair
set direct_ports {}
set detail_displacement {27 27}
set place_density 0.64
set split_fanout 32
set setup_margin 0.0
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6
