# Top floorplan

set level_dir [file dirname [file normalize [info script]]]
source $level_dir/../common.tcl
source $level_dir/config.tcl

# Read the netlist with the lanes as abstracts
open_netlist

# Swap in the scan flops
source $flow_dir/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [core_site]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Find the lanes and the SRAMs
set lanes {}
set srams {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^u_lane([0-7])$} $name -> lane]} {
    dict set lanes $lane $inst
  } elseif {[regexp {^u_cal_store/u_cal_(window|dark)[./]} $name -> role]} {
    dict set srams cal_$role $inst
  } elseif {[regexp {^u_flux_map/u_buffer([01])[./]} $name -> buffer]} {
    dict set srams flux_$buffer $inst
  }
}
if {[dict size $lanes] != 8 || [dict size $srams] != 4} {
  error "expected eight lanes and four SRAMs, found [dict size $lanes] and [dict size $srams]"
}
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]

# Size the core from the row of lanes
# Lane origins keep to a grid that is common to the M5 tracks and the
# sites, so that every lane's pins land on the top's tracks.
set lane_pitch [expr {ceil(($lane_width + $lane_channel) / $lane_grid) * $lane_grid}]
set channel [expr {$lane_pitch - $lane_width}]
set core_width [expr {7 * $lane_pitch + $lane_width}]
set core_height [expr {ceil($core_width / $width_over_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "Lane %.3f x %.3f um, channel %.3f um" $lane_width $lane_height $channel]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]

# Place the lanes in one row, below the port buffers' rows at the north
# core edge
set lane_bottom [expr {$core_top - $lane_halo - $port_buffer_rows * $row_height - $lane_height}]
puts [format "Lanes from %.3f to %.3f um, south strip %.3f um" \
  $lane_bottom [expr {$lane_bottom + $lane_height}] [expr {$lane_bottom - $core_bottom}]]
dict for {lane inst} $lanes {
  set x [expr {$core_left + $lane * $lane_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $lane_bottom] -orientation R0
  $inst setPlacementStatus FIRM
}

# The plain channels between lanes hold no cells, but for an opening at
# their north ends where evt_rst_n is buffered
set closed_channels {}
for {set lane 0} {$lane < 7} {incr lane} {
  set left [expr {$core_left + $lane * $lane_pitch + $lane_width}]
  lappend closed_channels [list $left $lane_bottom [expr {$left + $channel}] [expr {$core_top - $channel_opening}]]
}

# Place the SRAMs along the south edge
# The calibration RAMs face the arithmetic cluster under lanes 3 and 4
# from each side, and the flux maps face flux_stream from each side.
# An SRAM's pins are on its west edge, so MY turns them east.
set cluster_x [expr {($core_left + $core_right) / 2}]
set flux_x [expr {$cluster_x + $flux_offset}]
set sram_y [expr {ceil($core_bottom / $macro_grid) * $macro_grid}]
proc sram_width {inst} {
  global dbu
  return [expr {double([[$inst getMaster] getWidth]) / $dbu}]
}
set sram_places [dict create \
  cal_window [list [expr {$cluster_x - $cluster_half_width - $pin_channel - [sram_width [dict get $srams cal_window]]}] MY] \
  cal_dark [list [expr {$cluster_x + $cluster_half_width + $pin_channel}] R0] \
  flux_0 [list [expr {$flux_x - $flux_half_width - $pin_channel - [sram_width [dict get $srams flux_0]]}] MY] \
  flux_1 [list [expr {$flux_x + $flux_half_width + $pin_channel}] R0]]
dict for {role place} $sram_places {
  lassign $place x orientation
  set inst [dict get $srams $role]
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation
  $inst setPlacementStatus FIRM

  # Keep the pin channel mostly free of cells
  set box [$inst getBBox]
  set bottom [expr {double([$box yMin]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  if {$orientation eq "MY"} {
    set edge [expr {double([$box xMax]) / $dbu}]
    create_blockage -region [list $edge $bottom [expr {$edge + $pin_channel}] $top] -soft
  } else {
    set edge [expr {double([$box xMin]) / $dbu}]
    create_blockage -region [list [expr {$edge - $pin_channel}] $bottom $edge $top] -soft
  }
}

# Keep the register port and the clock and reset logic at the south-west
# corner, by their pins and the core clock's entry
# The region reaches as far into lane 0 as the lane's halo reaches out of
# it, over the lane's pins on its south edge. A repair buffer put on one
# of those pins then joins the region and is legalized just below the
# pin: in run 39 the repairs put three buffers of the scan enable net on
# lane 0's scan_en pin, just outside the region, and legalization moved
# them 141 um to the row above the lanes, which left the pin at the end
# of a 141 um M3 wire, over its slew limit at TT and FF.
set corner_region [odb::dbRegion_create $block west_corner]
$corner_region setRegionType INCLUSIVE
odb::dbBox_create $corner_region [expr {round($core_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
  [expr {round(($core_left + $west_region_width) * $dbu)}] [expr {round(($lane_bottom + $lane_halo) * $dbu)}]
set corner_group [odb::dbGroup_create $corner_region west_corner]
foreach inst [$block getInsts] {
  if {[regexp {^u_(register_port|clock_reset)/} [$inst getName]]} {
    $corner_group addInst $inst
  }
}
puts "[llength [$corner_group getInsts]] cells kept at the south-west corner"

# Cut the rows around the lanes and SRAMs and add taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $lane_halo

# Remove the rows of the closed channels with their end caps and taps
proc inside_channel {box} {
  global closed_channels dbu
  foreach channel $closed_channels {
    lassign $channel left bottom right top
    if {[$box xMin] >= round($left * $dbu) && [$box xMax] <= round($right * $dbu) &&
        [$box yMin] >= round($bottom * $dbu) - 1 && [$box yMax] <= round($top * $dbu) + 1} {
      return 1
    }
  }
  return 0
}
set removed_cells 0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]] && [inside_channel [$inst getBBox]]} {
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
set removed_rows 0
foreach row [$block getRows] {
  if {[inside_channel [$row getBBox]]} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
puts "Removed $removed_rows channel rows and $removed_cells end caps and taps"

# Put each lane's event pins straight above the lane's own
set occupied {}
dict for {lane inst} $lanes {
  for {set bit 0} {$bit < 54} {incr bit} {
    set box [[$inst findITerm "evt_data\[$bit\]"] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_edge_pin north "evt_data\[[expr {54 * $lane + $bit}]\]" $x $die_height
  }
  set box [[$inst findITerm evt_clk] getBBox]
  place_edge_pin north "evt_clk\[$lane\]" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $die_height
}
place_edge_pin north evt_rst_n $cluster_x $die_height

# Buffer each event data port in the top row, straight below its pin
# The buffers keep the pins' order, step over the row's taps and stay
# where they are put.
set top_rows {}
set row_cells {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] == round($core_top * $dbu)} {
    lappend top_rows $row
  }
}
set top_row_bottom [[[lindex $top_rows 0] getBBox] yMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box yMin] == $top_row_bottom} {
    lappend row_cells [list [$box xMin] [$box xMax]]
  }
}
set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set buffer_width [$buffer_master getWidth]
set site_width [$site getWidth]

proc row_space_free {left right} {
  global row_cells
  foreach cell $row_cells {
    if {$left < [lindex $cell 1] && $right > [lindex $cell 0]} {
      return 0
    }
  }
  return 1
}

set buffered 0
foreach port [port_bits evt_data] {
  regexp {\[(\d+)\]$} $port -> index
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  foreach row $top_rows {
    set row_box [$row getBBox]
    if {$pin_x >= [$row_box xMin] && $pin_x < [$row_box xMax]} {
      break
    }
  }
  set origin_x [lindex [$row getOrigin] 0]
  set left [expr {$origin_x + round(($pin_x - $buffer_width / 2.0 - $origin_x) / $site_width) * $site_width}]
  while {![row_space_free $left [expr {$left + $buffer_width}]]} {
    incr left $site_width
  }
  lappend row_cells [list $left [expr {$left + $buffer_width}]]

  # insert_buffer appends a number to the names that it is given, so the
  # buffer and its net are renamed after the port's bit
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets $port] \
    -buffer_name evt_data_buffer -net_name evt_data_lane \
    -location [list [expr {double($left) / $dbu}] [expr {double($top_row_bottom) / $dbu}]]]]
  $buffer rename "evt_data_buffer_$index"
  [[$buffer findITerm Y] getNet] rename "evt_data_lane_$index"
  $buffer setOrient [$row getOrient]
  $buffer setPlacementStatus FIRM
  incr buffered
}
puts "Buffered $buffered event data ports in the row at [expr {double($top_row_bottom) / $dbu}] um"

# Put each lane's scan pins straight below the lane's own
dict for {lane inst} $lanes {
  for {set bit 0} {$bit < 4} {incr bit} {
    foreach port {scan_in scan_out} {
      set box [[$inst findITerm "$port\[$bit\]"] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      place_edge_pin south "$port\[[expr {4 * $lane + $bit}]\]" $x $die_height
      lappend occupied $x
    }
  }
}

# Place a run of south pins at a pitch, stepping over pins already placed
proc occupied_near {x spacing} {
  global occupied
  foreach other $occupied {
    if {abs($other - $x) < $spacing} {
      return 1
    }
  }
  return 0
}

proc place_south_run {names x pitch} {
  global occupied die_height
  foreach name $names {
    while {[occupied_near $x $pitch]} {
      set x [expr {$x + $pitch}]
    }
    place_edge_pin south $name $x $die_height
    lappend occupied $x
    set x [expr {$x + $pitch}]
  }
}

# Clock, reset and register port at the south-west corner
set west_pins [list core_clk core_rst_n reg_clk reg_rst_n reg_req reg_write]
foreach name {reg_addr reg_wdata reg_ack reg_rdata} {
  lappend west_pins {*}[port_bits $name]
}
lappend west_pins scan_clk test_mode scan_en
place_south_run $west_pins [expr {$core_left + $west_pin_start}] $west_pin_pitch

# Flux stream below flux_stream
set flux_pins [list flux_valid flux_ready flux_last {*}[port_bits flux_data]]
set flux_start [expr {$flux_x - [llength $flux_pins] * $flux_pin_pitch / 2}]
place_south_run $flux_pins $flux_start $flux_pin_pitch

# The top's own chains east of the flux pins
set chain_pins {}
for {set bit 32} {$bit < 36} {incr bit} {
  lappend chain_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}
place_south_run $chain_pins [expr {$flux_start + [llength $flux_pins] * $flux_pin_pitch + 2.0}] $west_pin_pitch

check_pins_placed

# The root multiplexers of the core and register clocks take SLVT gates,
# as the blocks' tree does: every sink of the core clock, the lanes' pins
# among them, and of the register clock lies behind two of their NAND
# gates in either mode, which took 36.7 ps at SS in LVT in run 39.
set root_gates 0
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_reset/u_(core|reg)_clock_mux\.u_(func|test|output)_gate$} [$inst getName]]} {
    set master [regsub {_L$} [[$inst getMaster] getName] _SL]
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr root_gates
  }
}
if {$root_gates != 6} {
  error "found $root_gates of the clock multiplexers' six gates"
}
save_checkpoint floorplan 0
