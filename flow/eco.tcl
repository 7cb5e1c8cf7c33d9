# Timing repair on the routed database

source [file dirname [file normalize [info script]]]/common.tcl
source $flow_dir/parasitics.tcl
source $flow_dir/$design/config.tcl
source $flow_dir/$design/backend.tcl

# One mode a stage, from the routed database or the previous repair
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

# Keep the database as it is when the routed wires miss nothing
# With ECO_REPAIR_LIMITS set to 1, the functional stage also repairs the
# Liberty slew and capacitance limits on the routed wires.
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set repair_limits [expr {$::env(ECO_MODE) eq "func" && [info exists ::env(ECO_REPAIR_LIMITS)] && $::env(ECO_REPAIR_LIMITS) == 1}]
set slew_sizing [expr {$::env(ECO_MODE) eq "func" && [info exists ::env(ECO_SLEW_SIZING)] && $::env(ECO_SLEW_SIZING) == 1}]
set slew_misses [expr {$repair_limits || $slew_sizing ? [sta::max_slew_violation_count] : 0}]
set cap_misses [expr {$repair_limits ? [sta::max_capacitance_violation_count] : 0}]
puts [format "Routed slack in %s mode: setup %.1f ps, hold %.1f ps; %d slew and %d capacitance misses" \
  $::env(ECO_MODE) $setup_slack $hold_slack $slew_misses $cap_misses]
if {$setup_slack >= 0.0 && $hold_slack >= 0.0 && $slew_misses == 0 && $cap_misses == 0} {
  puts "Nothing to repair"
  close [open $out_dir/reports/$eco_stage.corner_nets.txt w]
  write_db $out_dir/$eco_stage.odb
  file copy -force $out_dir/$eco_from.spef $out_dir/$eco_stage.spef
  exit
}

# Note each cell's master and place
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair on the routed wires
# Setup is repaired by sizing alone: rebuffering builds its trees from
# global routes, and on the routed top it stopped on a net whose route
# reached one of its three pins (RSZ-0074).
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# The level's own global-routing settings, as the global routing stage
# has them: without them the incremental router of run 24 saw less room
# than the routed wires took and stopped on congestion (GRT-0116)
set level_routing $flow_dir/$design/routing.tcl
if {[file exists $level_routing]} {
  source $level_routing
  dict for {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -start_incremental
if {$repair_limits && ($slew_misses > 0 || $cap_misses > 0)} {
  # Leave the nets of paths within ECO_LIMIT_GUARD of their setup limit to
  # the sizing below. On run 22 the limit repair took the slew misses from
  # 316 to 58, but the buffers that it put on a slot-gate enable net came
  # out 158 ps slower on their rerouted wires than on their estimate.
  set guarded {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $::env(ECO_LIMIT_GUARD) \
      -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set net [$pin net]
      if {$net ne "NULL"} {
        dict set guarded [get_full_name $net] $net
      }
    }
  }
  puts "[dict size $guarded] nets on paths within $::env(ECO_LIMIT_GUARD) ps of setup are left to the sizing"
  if {[dict size $guarded]} {
    set_dont_touch [dict values $guarded]
  }
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  if {[dict size $guarded]} {
    unset_dont_touch [dict values $guarded]
  }
  puts [format "After the limit repair: %d slew and %d capacitance misses on the estimate" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set setup_slack [worst_slack -max]
}
# With ECO_SLEW_SIZING set to 1, the functional stage sizes the drivers
# of pins over their Liberty slew limit on the routed wires, and leaves
# every net as it is
if {$slew_sizing && $slew_misses > 0} {
  source $flow_dir/slew_sizing.tcl
  size_for_slew $dont_use_cells
  # The sizing leaves the parasitics state behind it for the repairs
  # (EST-0104): the estimate and the extracted wires are read again
  estimate_parasitics -placement
  read_spef $out_dir/$eco_from.spef
  set setup_slack [worst_slack -max]
}
# The sizing keeps ECO_SETUP_MARGIN, since the nets that it reroutes come
# out slower than their placement estimate: run 26's sizing reached
# +1.8 ps on the estimate and -23.0 ps on the rerouted wires.
set setup_margin $::env(ECO_SETUP_MARGIN)
if {$setup_slack < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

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

# Take the wires off every other net for a whole detailed route
# With ECO_ROUTE set to full, the stage routes the whole level again from
# its global routes. The incremental detailed router holds new wires to
# the minimum spacing beside the trunk's wide wires, where the layer's
# table asks 72 nm: sign-off's routing check found 77 such markers in run
# 26, every one on a net that a routed repair had created or rerouted,
# while the whole detailed route leaves none. A rule of that spacing on
# the rerouted nets near the trunk left the router with 8,356 to 17,362
# markers after 20 minutes on run 27 and on run 29's first try.
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "full"} {
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "Took the wires off $cleared more nets for a whole detailed route"
}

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
  error "unrouted nets left after the repair"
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
