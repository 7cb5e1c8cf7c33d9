# Marker file for the bank landing case

# Both vertical edges of every 50th bank landing of each lane get an
# M4.W.3 marker, placed with odb's own transform rather than the check's,
# and one more edge stands in the top's own logic, off every landing.
read_db $::env(LANE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the M4 landings inside the banks' outlines
# The lane's grid lands 48 and 96 nm tall on the banks.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set landings {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} {
        continue
      }
      lassign [$wire getViaXY] x y
      foreach box [[$wire getBlockVia] getBoxes] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        lassign $rect x0 y0 x1 y1
        if {[expr {($y1 - $y0) * 1000 / $dbu}] ni {48 96}} {
          continue
        }
        foreach bank $banks {
          lassign $bank left bottom right top
          if {$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top} {
            lappend landings $rect
            break
          }
        }
      }
    }
  }
}
set landings [lsort -integer -index 1 [lsort -integer -index 0 $landings]]
puts "[llength $landings] M4 landings inside the banks' outlines"

# Place a lane point in the top
proc placed {transform offset x y} {
  global dbu die
  set point [odb::new_Point [expr {$x - [$die xMin]}] [expr {$y - [$die yMin]}]]
  $transform apply $point
  return [list [expr {double([$point x] + [lindex $offset 0]) / $dbu}] [expr {double([$point y] + [lindex $offset 1]) / $dbu}]]
}

# Write the markers of each lane
set out [open $::env(BAD_MARKERS) w]
puts $out "M1.S.2 100.0 30.0 100.024 30.1"
set count 0
set table [open $::env(LANE_PLACEMENT)]
while {[gets $table row] >= 0} {
  if {[regexp {^\s*(#|$)} $row]} {
    continue
  }
  lassign $row name x y orient
  set transform [odb::new_dbTransform]
  $transform setOrient $orient
  set low [odb::new_Point 0 0]
  set high [odb::new_Point [$die dx] [$die dy]]
  $transform apply $low
  $transform apply $high
  set offset [list [expr {round($x * $dbu) - min([$low x], [$high x])}] [expr {round($y * $dbu) - min([$low y], [$high y])}]]
  for {set index 0} {$index < [llength $landings]} {incr index 50} {
    lassign [lindex $landings $index] x0 y0 x1 y1
    lassign [placed $transform $offset $x0 $y0] ax ay
    lassign [placed $transform $offset $x1 $y1] bx by
    set bottom [expr {min($ay, $by)}]
    set top [expr {max($ay, $by)}]
    foreach edge [list [expr {min($ax, $bx)}] [expr {max($ax, $bx)}]] {
      puts $out "M4.W.3 $edge $bottom $edge $top"
      incr count
    }
  }
  puts "$name $orient at ($x, $y)"
}
close $table

# Plant one edge in the top's own logic
puts $out "M4.W.3 20.0 20.0 20.0 20.096"
close $out
puts "Wrote $count M4.W.3 markers on landings and one at (20.0 20.0) (20.0 20.096) to $::env(BAD_MARKERS)"
exit
