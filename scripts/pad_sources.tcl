# Bonding pad sources for the top

# Each rail's bonding points are taken as 16 um pads on a 50 um grid,
# the VSS grid offset from the VDD grid by half a pitch in x. A pad feeds
# the M9 straps of its rail under it, so every such strap gets points
# across the pad. The result replaces the generated block of the top's
# sign-off configuration.
set pad_size 16.0
set pad_pitch 50.0
set point_step 4.0
set configuration signoff/hfe_top.toml

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]
puts [format "Die %.3f x %.3f um" $die_width $die_height]

# Collect the M9 strap centre lines of each rail
proc strap_lines {net_name} {
  global block dbu
  set lines {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend lines [list [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}] \
        [expr {[$shape yMin] / $dbu}] [expr {[$shape yMax] / $dbu}]]
    }
  }
  return $lines
}

# Points on the rail's straps under each pad of its grid
proc pad_points {net_name x_offset y_offset} {
  global pad_size pad_pitch point_step die_width die_height
  set half [expr {$pad_size / 2}]
  set lines [strap_lines $net_name]
  set points {}
  set pads 0
  for {set y $y_offset} {$y + $half <= $die_height} {set y [expr {$y + $pad_pitch}]} {
    for {set x $x_offset} {$x + $half <= $die_width} {set x [expr {$x + $pad_pitch}]} {
      set covered 0
      foreach line $lines {
        lassign $line line_x bottom top
        if {abs($line_x - $x) > $half} {
          continue
        }
        for {set point_y [expr {$y - $half + $point_step / 2}]} {$point_y < $y + $half} {set point_y [expr {$point_y + $point_step}]} {
          if {$point_y >= $bottom && $point_y <= $top} {
            lappend points [format {["M9", %.3f, %.3f]} $line_x $point_y]
            set covered 1
          }
        }
      }
      if {!$covered} {
        error [format "no %s strap under the pad at %.1f %.1f" $net_name $x $y]
      }
      incr pads
    }
  }
  puts "$net_name: $pads pads, [llength $points] points"
  return $points
}

set vdd_points [pad_points VDD [expr {$pad_pitch / 2}] [expr {$pad_pitch / 2}]]
set vss_points [pad_points VSS $pad_pitch [expr {$pad_pitch / 2}]]

# Both rails are fed alike
if {[llength $vdd_points] != [llength $vss_points]} {
  error "VDD has [llength $vdd_points] feed points and VSS [llength $vss_points]"
}

# Replace the generated block in the configuration
set begin_marker "# Bonding pad sources, written by scripts/pad_sources.tcl"
set end_marker "# End of bonding pad sources"
set channel [open $configuration]
set text [read $channel]
close $channel
set begin [string first $begin_marker $text]
set end [string first $end_marker $text]
if {$begin < 0 || $end < 0} {
  error "$configuration has no generated pad block"
}
set block_text "$begin_marker\n"
append block_text "sources.VDD = \[\n  [join $vdd_points ",\n  "],\n\]\n"
append block_text "sources.VSS = \[\n  [join $vss_points ",\n  "],\n\]\n"
set text "[string range $text 0 [expr {$begin - 1}]]$block_text[string range $text $end end]"
set channel [open $configuration w]
puts -nonewline $channel $text
close $channel
puts "Wrote the pad sources into $configuration"
