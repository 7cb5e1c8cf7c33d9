# Routed repair of the spacing to the trunk's wide wires
#
# The layer's spacing table asks the wide spacing (72 nm on M4) between a
# wide wire of the trunk and any other metal, corner to corner too, and
# the detailed router keeps only the minimum spacing where it meets a
# trunk wire's end: run 41's functional routed repair left one signal
# net's M3 to M5 via stack 43 nm below and 52 nm beside the end of a
# wide M4 trunk wire (67 nm corner to corner), which sign-off's routing
# check found as an M4 spacing marker. The keep-out strips of the routed
# repair run along the wires and end with them, since strips past the
# ends made the router reroute the trunk (see flow/trunk_keepout.tcl).
#
# This stage reads the last routed repair's database, looks for metal of
# any other net that stands nearer than the wide spacing to a wide trunk
# wire on its layer, takes the wires off those nets, puts an obstruction
# of the layer's width on each offending shape, so that the router takes
# another track or via place, routes them again in detail with the
# keep-out strips beside the trunk, takes the obstructions and strips off
# and looks again, up to three rounds. A clock net is never taken off;
# one found near the trunk stops the stage. The stage then extracts the
# wires again and reports the clock nets that the routing changed.

source [file dirname [file normalize [info script]]]/common.tcl
source $flow_dir/parasitics.tcl
source $flow_dir/$design/config.tcl
source $flow_dir/$design/backend.tcl
source $flow_dir/trunk_keepout.tcl
source $flow_dir/hold_wires.tcl

# Metal of other nets nearer than the wide spacing to a wide trunk wire
# Returns a dict: net name -> list of {layer x0 y0 x1 y1 distance trunk}
proc wide_trunk_neighbours {block layer_names rule_name} {
  set tech [ord::get_db_tech]
  set bin [expr {2 * [$block getDbUnitsPerMicron]}]
  lassign [trunk_segments $block $layer_names $rule_name] segments own
  set bins {}
  set trunk_nets {}
  foreach segment $segments {
    lassign $segment layer_name x0 y0 x1 y1 net_name
    dict set trunk_nets $net_name 1
    set layer [$tech findLayer $layer_name]
    set wide [$layer getSpacing [expr {min($x1 - $x0, $y1 - $y0)}] 0]
    for {set bx [expr {($x0 - $wide) / $bin}]} {$bx <= ($x1 + $wide) / $bin} {incr bx} {
      for {set by [expr {($y0 - $wide) / $bin}]} {$by <= ($y1 + $wide) / $bin} {incr by} {
        dict lappend bins $layer_name,$bx,$by [list $x0 $y0 $x1 $y1 $net_name $wide]
      }
    }
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $trunk_nets [$net getName]]} {
      continue
    }
    set seen {}
    foreach entry [wire_metal_boxes $net] {
      lassign $entry layer x0 y0 x1 y1
      if {[lsearch -exact $layer_names $layer] < 0} {
        continue
      }
      for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
          if {![dict exists $bins $layer,$bx,$by]} {
            continue
          }
          foreach other [dict get $bins $layer,$bx,$by] {
            lassign $other tx0 ty0 tx1 ty1 trunk wide
            set gap_x [expr {max($tx0 - $x1, $x0 - $tx1)}]
            set gap_y [expr {max($ty0 - $y1, $y0 - $ty1)}]
            if {$gap_x > 0 && $gap_y > 0} {
              set distance [expr {hypot($gap_x, $gap_y)}]
            } else {
              set distance [expr {max($gap_x, $gap_y, 0)}]
            }
            set key "$layer $x0 $y0 $x1 $y1"
            if {$distance < $wide && ![dict exists $seen $key]} {
              dict set seen $key 1
              dict lappend found [$net getName] [list $layer $x0 $y0 $x1 $y1 $distance $trunk]
            }
          }
        }
      }
    }
  }
  return $found
}

set ::clock_tree_built 1
set eco_from $::env(ECO_FROM)
set eco_stage $::env(ECO_STAGE)
read_db $out_dir/$eco_from.odb
source $platform_dir/setRC.tcl
read_constraints $::env(SDC_FUNC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set clock_lengths [clock_wire_lengths $block]
set rounds 0
set routed 0
while 1 {
  set found [wide_trunk_neighbours $block $clock_ndr_layers clock_trunk]
  dict for {name boxes} $found {
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1 distance trunk
      puts [format "Round %d: %s %s at (%.3f, %.3f)-(%.3f, %.3f), %.0f nm from %s" $rounds $name $layer \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
        [expr {$distance * 1000.0 / $dbu}] $trunk]
    }
  }
  puts "Round $rounds: [dict size $found] nets nearer than the wide spacing to the trunk's wide wires"
  if {![dict size $found]} {
    break
  }
  if {$rounds >= 3} {
    error "[dict size $found] nets still stand nearer than the wide spacing to the trunk after $rounds rounds"
  }
  incr rounds
  set obstructions {}
  dict for {name boxes} $found {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
      error "clock net $name stands nearer than the wide spacing to the trunk"
    }
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set obstruction [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
      $obstruction setEffectiveWidth [[$tech findLayer $layer] getWidth]
      lappend obstructions $obstruction
    }
    odb::dbWire_destroy [$net getWire]
    incr routed
  }
  set strips [trunk_keepout_add $block $clock_ndr_layers clock_trunk]
  puts "Round $rounds: routing [dict size $found] nets again, with [llength $obstructions] obstructions on their old shapes"
  detailed_route -output_drc $out_dir/reports/$eco_stage.drc.rpt -verbose 1
  if {![design_is_routed]} {
    error "unrouted nets left after round $rounds"
  }
  trunk_keepout_remove $strips
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}
report_clock_reroutes $clock_lengths [clock_wire_lengths $block]
puts "$routed nets routed again in $rounds rounds"

write_db $out_dir/$eco_stage.odb
read_extracted_parasitics $out_dir/$eco_stage.spef
report_stage $eco_stage
