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
# The lanes stand this many rows below the north core edge, beyond their
# halo, so that every event data port gets a buffer of the top's own in
# the top row, straight below its pin
set port_buffer_rows 2
# The event ports' buffers are hold buffers. In shift mode a lane's event
# registers run on the core clock through the lane's own multiplexer, 190
# ps after its core registers at FF, which the lanes' views, written in
# functional mode, do not show the top: run 39's flat timing found lanes 2
# and 3's event inputs 1.7 ps short of hold at FF behind a BUFx2 (13.4 ps
# at FF), where an HB2xp67 takes 20.5 ps; the inputs' setup has 485 ps.
set port_buffer_cell HB2xp67_ASAP7_75t_R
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
# the whole die from the bonding pads. An offset places the centre of a
# layer's first strap, which is VSS, from the core's lower-left corner.
set rail_width 0.018
set m5_strap_width 0.120
set m5_strap_spacing 0.072
set m5_strap_pitch 5.400
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.400
# One M6 pair runs between the lanes and the port buffers' rows
set m6_strap_offset 2.810
# A pair of M7 straps stands on every lane's centre line, a strap's width
# and spacing apart. The sign-off analysis draws a block's current from
# each supply pin at the block's centre, and in the first routed run the
# 6 um of lane pin between that point and the nearest strap made most of
# the drop. The pitch is an eighth of the lanes' pitch, so that every lane
# sees the same straps.
set m7_strap_width 0.544
set m7_strap_spacing 0.320
set m7_strap_pitch 9.936
set m7_strap_offset 5.292
# M8 follows the lanes' M6 supply pins at their pitch of 5.4 um, so that
# the M7 straps hop from each pin to M8 in at most 0.7 um. The VSS strap
# covers the VSS pin, and 1.0 um is the deck's spacing of wide M8.
set m8_strap_width 1.700
set m8_strap_spacing 1.000
set m8_strap_pitch 5.400
set m8_strap_offset 3.587
# At a pitch of 10 um, which divides the bonding pads' 50 um by an odd
# number, every pad of either rail covers two straps of its rail, so both
# rails get as many feed points. The deck allows M9 up to 2 um wide.
set m9_strap_width 1.900
set m9_strap_spacing 3.100
set m9_strap_pitch 10.000
set m9_strap_offset 3.704
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Scan chains of each clock, by the scan_in and scan_out bit of each
# The lanes' chains pass through bits 31 to 0 in the RTL.
set scan_chains {core_clk {32 33 34} reg_clk {35}}

# Placement and repair
# The floorplan buffers the event data ports in the north row, and the
# repairs leave those buffers and their nets as they are. evt_rst_n is
# buffered at the north ends of the channels, which are left open for it.
set direct_ports {evt_data*}
set detail_displacement {40 30}
set place_density 0.60
# Setup is repaired to 40 ps of margin at placement and after the tree,
# since run 20 lost its slack on the routed wires
set setup_margin 40.0
# The repair before the tree keeps 30% of margin on the slew and
# capacitance limits: in run 24 the routed slew of the lanes' sum nets
# across the strip and of their repair buffers reached 0.45 to 0.55 ns
# against the 0.32 ns limit, on wires that the placement estimate took
# at an average layer's resistance
set design_slew_margin 30
set signal_layers M2-M7
# The clocks route on M4 to M7. In run 22 the lanes' trunk, routed on
# M4 and M5 among the signal nets, jogged between them and kept 29
# spacing markers against signal nets; with M5 to M7 alone (run 24), the
# leaf nets of about 7,000 clock pins took their horizontal runs on M6
# and the global router was still removing overflow after 25 of its 50
# extra rounds, against 10 in run 22. The trunk's spacing markers are
# met by the rule's wide spacing instead (clock_ndr_wide_spacing).
set clock_layers M4-M7
set top_routing_layer M7
