# Shift-mode hold repair

source [file dirname [file normalize [info script]]]/common.tcl
source $flow_dir/$design/config.tcl
source $flow_dir/$design/backend.tcl

# Time the shift mode with the built tree
# In shift mode the event registers take core_clk through the core tree
# and the event root multiplexer, so they are clocked later than in
# functional mode and their scan paths need hold repair of their own.
set ::clock_tree_built 1
read_db $out_dir/repair_post_cts.odb
source $platform_dir/setRC.tcl
read_constraints $::env(SDC_SHIFT)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Keep a margin on slew and capacitance for the routed wires
repair_design -slew_margin 10 -cap_margin 10

# Repair hold at both corners
repair_timing -hold -hold_margin $hold_margin

# Put new cells inside a region into its group, since the detailed
# placer keeps every other cell out of a region
set block [ord::get_db_block]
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

# Legalize and check
detailed_placement -max_displacement $detail_displacement
check_placement -verbose

save_checkpoint repair_shift
