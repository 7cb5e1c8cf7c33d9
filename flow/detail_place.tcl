# Detailed placement

source [file dirname [file normalize [info script]]]/common.tcl
source $flow_dir/$design/config.tcl

open_checkpoint repair_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

# Put cells that repair added inside a region into its group, since the
# detailed placer keeps every other cell out of a region. A port buffer
# outside the core counts at the nearest point of the core.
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
  puts "$joined added cells joined region [$region getName]"
}

# Legalize and check
detailed_placement -max_displacement $detail_displacement
check_placement -verbose

save_checkpoint place
