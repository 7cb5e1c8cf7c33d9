# Top clock tree and routing settings

# Clock gates with at most gate_direct_sinks registers drive them
# directly as gate_cell. The rest get a tree of their own.
set clock_root_nets {core_clock reg_clock}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size 10
set clock_cluster_diameter 15
set clock_ndr_layers {M4 M5 M6 M7}
# The rule keeps the layer's spacing for a wire of its width (72 nm)
set clock_ndr_wide_spacing 1
set gate_cell ICGx5_ASAP7_75t_L
set gate_direct_sinks 32
# Larger gates are cloned into groups of at most gate_clone_sinks
# registers, each clone a sink of the tree like a register. The readout
# arbiter's 16 slot gates with about 200 registers each had trees of
# their own, which stood up to 300 ps apart. In run 22 a clone of 16
# with its 14 registers over 17 x 23 um gave 62.7 ps of clock slew at TT
# against 60, so a clone takes at most 12.
set gate_clone_sinks 12
set enable_buffer BUFx4_ASAP7_75t_L
set enable_group_size 8
# The gates' test enables get further levels until their drivers lie
# within 100 um: a BUFx4 takes about 0.2 ns of slew at SS over 150 um of
# M2 to M3 wire, and run 24's eight last-level buffers over 290 um saw
# 0.73 ns
set enable_max_span 100.0
set sram_clock_pins {clk}
set sram_clock_buffer BUFx24_ASAP7_75t_L
set sram_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set sram_clock_offset 100.0
set sram_tap_candidates 8
set sram_timed_pairs 3
# The repair before routing keeps this much hold margin, since the
# routed wires took 5 ps of margin and more at FF
set hold_margin 15.0
set routing_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# The lanes' clock pins hang on a balanced tree of their own, fed along
# the row below the pins from the corner. The top's own sinks hang on the
# same trunk in groups: the registers and the clock gates of each column
# under a lane, and the flux port registers. Each group lands its
# registers on the lanes' registers, which come block_register_latency
# after the lanes' pins: the median of lane run 17's registers after its
# pin at SS in flat timing of run 20.
set block_clock_pins {core_clk}
set block_register_latency 190.0
set column_clock_root core_clock
set group_root_depth 6.0
set column_feed_buffer BUFx8_ASAP7_75t_L
set column_feed_stages 2
set column_feed_depth 25.0
# Six root sizes give finer steps of latency than three: on run 39's
# placement the gated groups of column 5 came 22.4 ps after the target
# with three sizes and 14.6 ps with six
set group_root_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set port_group_ports {flux_valid flux_last flux_data flux_ready}

# The corner pin lies about 650 um of wire from the far lane's pin. In
# LVT the lanes' pins came 450 ps after the pin, which with the lanes'
# own 215 ps breaks the 600 ps insertion limit, so the blocks' tree
# alone uses SLVT (about 20 cells).
set block_tree_buffer BUFx12f_ASAP7_75t_SL
# A BUFx12f stage costs about 26 ps and its M5 wire 0.0016 ps/um2 at SS,
# which is least per um at about 120 um between repeaters
# On run 39's placement a tree of BUFx16f came 14 ps later at the lanes'
# pins and one of BUFx10 42 ps later, since the larger input loads each
# stage and the smaller drives its wire more slowly
set trunk_repeater_distance 120.0

# The core clock's root multiplexer stands at the corner pin
set pinned_clock_roots {core_clock}

# Only the lanes' tree keeps the triple-width rule
set tree_trunk_rule 0

# The register port's registers are delayed to the core's by a chain of
# buffers, for shift mode
set delay_to_first_root {reg_clock}
set delay_buffer BUFx4_ASAP7_75t_L

# The routed repair keeps this margin on the slew and capacitance limits,
# in percent, since its new nets are estimated on global routes
set eco_slew_margin 15
