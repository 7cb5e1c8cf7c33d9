# Listed edits on the routed database
#
# The stage makes the edits of the file that ECO_EDITS names (a procedure
# eco_edits, which returns the nets whose pins it changed without changing
# a cell of theirs) in place of a repair, and routes them as the routed
# repair (flow/eco.tcl) routes its changes: new and resized cells are
# legalized around the others, the wires of every net of a changed or
# moved cell are taken off, the blocks' tree is held, and the detailed
# router runs with the keep-out strips beside the trunk. The second
# session (flow/corner_round.tcl) follows as for the repair.

source [file dirname [file normalize [info script]]]/common.tcl
source $flow_dir/parasitics.tcl
source $flow_dir/$design/config.tcl
source $flow_dir/$design/backend.tcl

set ::clock_tree_built 1
set eco_from $::env(ECO_FROM)
set eco_stage $::env(ECO_STAGE)
read_db $out_dir/$eco_from.odb
source $platform_dir/setRC.tcl
read_constraints $::env(ECO_SDC)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Routed wires from the extraction, new and changed nets on placement
# The placement estimate comes first, so that the repairs estimate every
# net they change by it. Without it they took a changed net as a wire
# load model of no wire: a trial limit repair on run 22 then placed
# buffers whose routed wires cost an enable path 333 ps.
estimate_parasitics -placement
read_spef $out_dir/$eco_from.spef

# Note each cell's master and place
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set level_routing $flow_dir/$design/routing.tcl
if {[file exists $level_routing]} {
  source $level_routing
  dict for {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -start_incremental
source $::env(ECO_EDITS)
set eco_same_footprint {}
set edited_nets [eco_edits $block]

# A cell that an edit gave another master of the same footprint (a
# threshold swap, listed in eco_same_footprint) keeps its place and its
# wires, so it counts as unchanged below
foreach name $eco_same_footprint {
  set inst [$block findInst $name]
  lassign [dict get $before $name] master x y
  set old [[ord::get_db] findMaster $master]
  set new [$inst getMaster]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] || [$old getSite] ne [$new getSite]} {
    error "$name went from $master to [$new getName], another footprint"
  }
  if {[list {*}[$inst getLocation]] ne [list $x $y]} {
    error "$name moved in its swap"
  }
  dict set before $name [list [$new getName] $x $y]
  puts "$name swapped from $master to [$new getName] in place, wires kept"
}

# Put new cells inside a region into its group, since the detailed
# placer keeps every other cell out of a region
set core [$block getCoreArea]
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "$joined new cells joined region [$region getName]"
}

# Legalize the new and resized cells around the others
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement $detail_displacement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
puts "[llength $changed] new or resized cells"

# Take the wires off every net of a changed or moved cell
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved 1
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master x y
    lassign [$inst getLocation] new_x new_y
    set moved [expr {$master ne [[$inst getMaster] getName] || $x != $new_x || $y != $new_y}]
  }
  if {!$moved} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
# Nets whose pins an edit changed without changing a cell of theirs
foreach net $edited_nets {
  dict set rerouted [$net getName] $net
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[dict size $rerouted] nets to route again"

# The incremental router counts the routed wires against its own room,
# and on run 24 they left it congested (GRT-0116), though the detailed
# router had left no marker. The detailed router and the routing check
# judge the result.
global_route -end_incremental -allow_congestion

# Keep the rerouted nets off the band beside the trunk's wide wires
# The incremental detailed router holds new wires to the minimum spacing
# beside the trunk's wide wires, where the layer's table asks 72 nm. A
# level with clock_ndr_wide_spacing set puts keep-out strips over that
# band for the routing and takes them off after it.
source $flow_dir/trunk_keepout.tcl
set keepout {}
if {[info exists clock_ndr_wide_spacing] && $clock_ndr_wide_spacing} {
  set keepout [trunk_keepout_add $block $clock_ndr_layers clock_trunk]
}
set clock_lengths [clock_wire_lengths $block]

# Hold the wires of the blocks' tree through the routing
# The clock tree stage names the nets of the tree to the blocks' clock
# pins block_*, trunk and leaves; a level without blocks has none. A net
# that a change of its own took off is routed again.
source $flow_dir/hold_wires.tcl
set names {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [string match block_* [$net getName]] && ![dict exists $rerouted [$net getName]]} {
    lappend names [$net getName]
  }
}
set held [hold_wires $block $names]
puts "Holding the wires of [dict size $held] clock nets of the blocks' tree through the routing"

# Take the preferred access points off the held nets' pins
# (flow/hold_wires.tcl)
clear_held_access_points $block $held

# Route the changed nets
# The router can stop on a pin without an access point (DRT-1231) on a
# net whose wire was kept, as it did on run 22's limit repair. The wires
# of every net of such a pin's cell are then taken off and the routing
# runs again.
set attempts 0
while 1 {
  incr attempts
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out_dir/reports/$eco_stage.drc.rpt -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set blocked [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$attempts >= 3 || ![llength $blocked]} {
    error "detailed routing failed after $attempts attempts: $message"
  }
  set cleared 0
  foreach {line pin_name} $blocked {
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst eq "NULL"} {
      error "no cell for the pin $pin_name without an access point"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "No access point at $pin_name: took the wires off $cleared nets of its cell"
  }
}
if {![design_is_routed]} {
  error "unrouted nets left after the edits"
}
release_wires $block $held

# Name the nets that stand corner to corner with the held wires
# The stage's second session (flow/corner_round.tcl) routes them again
# once the held nets are signal nets again. In this session the router
# stopped on the restored guides of the blocks' tree (DRT-0218) when it
# was called a second time.
set corner_nets [held_corner_neighbours $block [dict keys $held] [dict keys $rerouted] 0.1]
set corner_file [open $out_dir/reports/$eco_stage.corner_nets.txt w]
foreach net $corner_nets {
  puts $corner_file [$net getName]
}
close $corner_file
puts "[llength $corner_nets] nets stand corner to corner with the held wires"
trunk_keepout_remove $keepout
report_clock_reroutes $clock_lengths [clock_wire_lengths $block]

# Every preferred access point must be of its own pin (flow/hold_wires.tcl)
check_access_points $block

write_db $out_dir/$eco_stage.odb
read_extracted_parasitics $out_dir/$eco_stage.spef
report_stage $eco_stage
