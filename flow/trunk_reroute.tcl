# Routed repair of the repeated trunk's hops under the power grid
#
# The repeated trunk brings the blocks' clock from the root multiplexer
# at the die's south-west corner to the middle of the blocks' tree, one
# net per repeater (block_trunk_<root>_<n>_out). Every sink of both
# levels, the lanes' clock pins and the top's column branches alike,
# hangs below it. In run 41 the detailed router laid the first two of
# those nets on M4 among the top's cell rows, where the grid's via stacks
# from the M5 straps down to the rails stand every 5.4 um, and each net
# hopped under 28 to 30 of them on M2 and M3 (15.2 and 18.0 ps of wire at
# SS over 93 um, against 12.5 ps on the next net, which found a clear M4
# track): the insertion delay check missed 600 ps by 7.8 ps.
#
# This stage reads the last routed repair's database and takes each net
# of the repeated trunk whose route has an M2 to M3 cut more than 2.7 um
# (half the straps' pitch) from each of its pins: a route that leaves its
# pins and stays up has its cuts only where it reaches down to a pin. (In
# run 46 the third net had 6 such cuts, all within 1.8 um of its load's
# pin, with its 77 um run on one clear M4 track; an earlier count of two
# cuts a pin took it, and its routing again came out no better.) It gives
# each such net guides for one M6 run in the load's or the driver's row
# of cells, whichever carries less M6 wire of other nets along the run,
# with an M5 riser in the other end's column and the via stacks down at
# the pins,
# where no grid via stands in the way (M6 carries the grid only on its
# straps, 5.4 um apart), takes its wire off and routes it again in
# detail with the keep-out strips beside the trunk's other wide wires.
# A net that still hops afterwards, or any routing marker, stops the
# stage. The nets of the blocks' tree itself are left alone: on a trial
# on run 41's database their row of cells had no M6 capacity for a wide
# wire, and the router took them down to M2.
#
# The trunk is shared by every sink, so the repair moves every sink's
# clock by the same amount, and the port budgets count from the port
# registers' mean clock arrival. The stage reports the clock nets that
# the routing changed, extracts the wires again and reports timing.

source [file dirname [file normalize [info script]]]/common.tcl
source $flow_dir/parasitics.tcl
source $flow_dir/$design/config.tcl
source $flow_dir/$design/backend.tcl
source $flow_dir/trunk_keepout.tcl

# Guides on the global routing cells, as at global routing
proc guide_cell {x y} {
  global guide_gcell_x guide_gcell_y
  set column [expr {[lsearch -sorted -integer -bisect $guide_gcell_x $x]}]
  set row [expr {[lsearch -sorted -integer -bisect $guide_gcell_y $y]}]
  return [list $column $row]
}

proc guide_box {column_a row_a column_b row_b} {
  global guide_gcell_x guide_gcell_y
  set x0 [lindex $guide_gcell_x [expr {min($column_a, $column_b)}]]
  set y0 [lindex $guide_gcell_y [expr {min($row_a, $row_b)}]]
  set x1 [lindex $guide_gcell_x [expr {max($column_a, $column_b) + 1}]]
  set y1 [lindex $guide_gcell_y [expr {max($row_a, $row_b) + 1}]]
  return [odb::Rect x $x0 $y0 $x1 $y1]
}

proc add_guide {net layer via_layer box {at_term 0}} {
  set tech [ord::get_db_tech]
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box 0]
  $guide setIsConnectedToTerm $at_term
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cuts of a net's route by the lower layer of each via, and wire length
# by layer in database units
proc route_profile {net} {
  set cuts {}
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $cuts $lengths]
  }
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  while {[$itr getNextPath $path]} {
    set path_shape [odb::dbWirePathShape]
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        dict incr cuts [[$via getBottomLayer] getName]
      } else {
        dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
  }
  return [list $cuts $lengths]
}

# Wire of a layer inside a box, in um, over every net's route
proc layer_wire_in_box {block layer box} {
  set length 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set path [odb::dbWirePath]
    while {[$itr getNextPath $path]} {
      set path_shape [odb::dbWirePathShape]
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} {
          continue
        }
        set x0 [expr {max([$shape xMin], [$box xMin])}]
        set x1 [expr {min([$shape xMax], [$box xMax])}]
        set y0 [expr {max([$shape yMin], [$box yMin])}]
        set y1 [expr {min([$shape yMax], [$box yMax])}]
        if {$x0 < $x1 && $y0 < $y1} {
          incr length [expr {max($x1 - $x0, $y1 - $y0)}]
        }
      }
    }
  }
  return [expr {double($length) / [$block getDbUnitsPerMicron]}]
}

proc profile_text {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [route_profile $net] cuts lengths
  set parts {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend parts [format "%s %.1f um" $layer [expr {double([dict get $lengths $layer]) / $dbu}]]
  }
  set m2_cuts [expr {[dict exists $cuts M2] ? [dict get $cuts M2] : 0}]
  return "[join $parts {, }]; $m2_cuts M2 to M3 cuts, [hop_cuts $net] of them away from the pins"
}

# M2 to M3 cuts more than 2.7 um from each of the net's pins
proc hop_cuts {net} {
  set block [ord::get_db_block]
  set reach [expr {2.7 * [$block getDbUnitsPerMicron]}]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [iterm_center $iterm]
  }
  set count 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  while {[$itr getNextPath $path]} {
    set path_shape [odb::dbWirePathShape]
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[[$via getBottomLayer] getName] ne "M2"} {
        continue
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set near 0
      foreach pin $pins {
        lassign $pin px py
        if {hypot($x - $px, $y - $py) <= $reach} {
          set near 1
        }
      }
      if {!$near} {
        incr count
      }
    }
  }
  return $count
}

proc hops {net} {
  return [expr {[hop_cuts $net] > 0}]
}

set ::clock_tree_built 1
set eco_from $::env(ECO_FROM)
set eco_stage $::env(ECO_STAGE)
read_db $out_dir/$eco_from.odb
source $platform_dir/setRC.tcl
read_constraints $::env(SDC_FUNC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set grid [$block getGCellGrid]
set guide_gcell_x [$grid getGridX]
set guide_gcell_y [$grid getGridY]
lappend guide_gcell_x [[$block getDieArea] xMax]
lappend guide_gcell_y [[$block getDieArea] yMax]

# The repeated trunk's nets that hop
set clock_lengths [clock_wire_lengths $block]
set rerouted {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk" || ![string match block_trunk_*_out [$net getName]]} {
    continue
  }
  set hopping [hops $net]
  puts "Trunk net [$net getName]: [profile_text $net][expr {$hopping ? {, hops} : {}}]"
  if {!$hopping} {
    continue
  }
  set driver [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength $loads] != 1 || [llength [$net getBTerms]]} {
    error "trunk net [$net getName] is not one repeater driving one repeater"
  }
  lassign [guide_cell {*}[iterm_center $driver]] driver_column driver_row
  lassign [guide_cell {*}[iterm_center [lindex $loads 0]]] load_column load_row
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  # Up from each pin to M5, one M6 run in the row of the load or of the
  # driver, whichever carries less M6 wire of other nets along the run
  # (run 46: the load's row of the third net carried 348 um of M6 over
  # its 77 um, about all its tracks, and the router took the net down to
  # M2), and an M5 riser in the other end's column
  set load_row_m6 [layer_wire_in_box $block M6 [guide_box $driver_column $load_row $load_column $load_row]]
  set driver_row_m6 [layer_wire_in_box $block M6 [guide_box $driver_column $driver_row $load_column $driver_row]]
  if {$load_row_m6 <= $driver_row_m6} {
    set run_row $load_row
    set riser_column $driver_column
    set run_text "load's row"
  } else {
    set run_row $driver_row
    set riser_column $load_column
    set run_text "driver's row"
  }
  puts [format "Trunk net %s: M6 run in the %s (other nets' M6 wire along the run: %.1f um in the load's row, %.1f um in the driver's)" \
    [$net getName] $run_text $load_row_m6 $driver_row_m6]
  foreach {column row} [list $driver_column $driver_row $load_column $load_row] {
    set box [guide_box $column $row $column $row]
    add_guide $net M1 M2 $box 1
    add_guide $net M2 M3 $box
    add_guide $net M3 M4 $box
    add_guide $net M4 M5 $box
  }
  add_guide $net M5 M5 [guide_box $riser_column $driver_row $riser_column $load_row]
  add_guide $net M5 M6 [guide_box $driver_column $run_row $driver_column $run_row]
  add_guide $net M6 M6 [guide_box $driver_column $run_row $load_column $run_row]
  add_guide $net M5 M6 [guide_box $load_column $run_row $load_column $run_row]
  odb::dbWire_destroy [$net getWire]
  lappend rerouted $net
}
puts "[llength $rerouted] trunk nets to route again"

if {[llength $rerouted]} {
  set strips [trunk_keepout_add $block $clock_ndr_layers clock_trunk]
  detailed_route -output_drc $out_dir/reports/$eco_stage.drc.rpt -verbose 1
  trunk_keepout_remove $strips
  if {![design_is_routed]} {
    error "unrouted nets left after the trunk's routing"
  }
  set channel [open $out_dir/reports/$eco_stage.drc.rpt]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
  puts "Router markers after the trunk's routing: $markers"
  if {$markers} {
    error "$markers routing markers after the trunk's routing"
  }
  if {[check_antennas -report_file $out_dir/reports/$eco_stage.antenna.txt]} {
    error "antenna violations after the trunk's routing"
  }
  report_clock_reroutes $clock_lengths [clock_wire_lengths $block]
  foreach net $rerouted {
    puts "Trunk net [$net getName] routed again: [profile_text $net]"
    if {[hops $net]} {
      error "trunk net [$net getName] still hops after its routing"
    }
  }
}

write_db $out_dir/$eco_stage.odb
read_extracted_parasitics $out_dir/$eco_stage.spef
report_stage $eco_stage
