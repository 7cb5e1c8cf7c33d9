# Lane clock tree and routing settings

# Clock gates with at most gate_direct_sinks registers drive them
# directly as gate_cell. The rest get a tree of their own. A direct gate
# with more than gate_split_sinks registers is split by place, and every
# direct gate stands at its registers.
set clock_root_nets {core_clk evt_clock}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size 25
set clock_cluster_diameter 40
set clock_ndr_layers {M4 M5 M6}
set gate_cell ICGx5_ASAP7_75t_L
set gate_direct_sinks 32
set gate_split_sinks 24
set leaf_buffer_reach 20.0
set sram_clock_pins {rclk wclk}
set sram_clock_buffer BUFx24_ASAP7_75t_L
set sram_clock_offset 100.0
set sram_tap_candidates 4
# The repair before routing keeps this much hold margin, since the
# routed wires took 5 ps of margin and more at FF
set hold_margin 15.0
set routing_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set block_clock_pins {}
# The clock gates hang on the tree in groups by place, each group at most
# gate_feed_span um across (half perimeter) and gate_feed_limit gates,
# behind a feed buffer of one of gate_feed_buffers. A tap feeds at most
# gate_feed_taps feeds, and gate_feed_trials pairs of tap and size are
# timed for each feed (clock_offsets.tcl).
set gate_feed_span 20.0
set gate_feed_limit 8
set gate_feed_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set gate_feed_taps 4
set gate_feed_trials 4
