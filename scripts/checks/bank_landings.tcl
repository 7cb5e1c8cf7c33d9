# Grid landings on the banks' supply pins

# An M4 landing of the grid whose height is an even multiple of the
# layer's minimum width breaks M4.W.3 standing alone. Each must lie inside
# a bank's M4 supply pin on its own net, so that it adds no M4 edge of its
# own to the bank's layout. Sign-off's DRC of the top draws no bank pins,
# so there each M4.W.3 marker must be an edge of such a landing, placed
# as its lane is placed in the top.

set failures {}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable {path what} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "missing $what $path"
  }
  return $path
}

set lane_path [readable [setting LANE_DB] "lane database"]
set bank_master [setting BANK_MASTER]
set markers_path [readable [setting MARKERS] "DRC marker file"]

# Match edges within half a nanometre
set tolerance 0.0005

# Read the lane
read_db $lane_path
set block [ord::get_db_block]
set min_width [[[ord::get_db_tech] findLayer M4] getWidth]
set lane_dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set lane_width [expr {[$die dx] / $lane_dbu}]
set lane_height [expr {[$die dy] / $lane_dbu}]
puts [format "Lane %s: die %.3f x %.3f um" [$block getName] $lane_width $lane_height]

# Collect the banks' M4 supply pins
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  set origin_x [[$inst getBBox] xMin]
  set origin_y [[$inst getBBox] yMin]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    fail "bank [$inst getName] has orientation $orient"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        set rect [list [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]]
        lappend pins [list [$net getName] {*}$rect]
      }
    }
  }
}
puts "[llength $pins] M4 supply pin shapes on the banks"

# Find every grid via with an M4 landing
set landings 0
set off_pin 0
set bank_landings {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        continue
      }
      lassign [$sbox getViaXY] origin_x origin_y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        set x0 [expr {$origin_x + [$box xMin]}]
        set y0 [expr {$origin_y + [$box yMin]}]
        set x1 [expr {$origin_x + [$box xMax]}]
        set y1 [expr {$origin_y + [$box yMax]}]
        set multiple [expr {double($y1 - $y0) / $min_width}]
        if {$multiple != round($multiple) || int(round($multiple)) % 2 != 0} {
          continue
        }
        incr landings
        set found 0
        foreach pin $pins {
          lassign $pin pin_net px0 py0 px1 py1
          if {$pin_net eq [$net getName] && $x0 >= $px0 && $x1 <= $px1 && $y0 >= $py0 && $y1 <= $py1} {
            set found 1
            break
          }
        }
        if {$found} {
          lappend bank_landings [list [expr {($x0 - [$die xMin]) / $lane_dbu}] [expr {($y0 - [$die yMin]) / $lane_dbu}] \
            [expr {($x1 - [$die xMin]) / $lane_dbu}] [expr {($y1 - [$die yMin]) / $lane_dbu}]]
        } else {
          incr off_pin
          if {$off_pin <= 5} {
            puts "Not on a bank pin: [$via getName] of [$net getName] at M4 ($x0 $y0) ($x1 $y1)"
          }
        }
      }
    }
  }
}
puts "$landings M4 landings of grid vias at an even multiple of the minimum width, $off_pin of them not on a bank pin"
if {$landings == 0} {
  lappend failures "no M4 landing at an even multiple of the minimum width found"
}
if {$off_pin > 0} {
  lappend failures "$off_pin M4 landings not on a bank pin"
}

# Read the lanes' placement in the top
# Without a top database, a table gives each lane's lower-left corner in
# um and its orientation, one lane a line.
set placements {}
set top_given [expr {[info exists ::env(TOP_DB)] && $::env(TOP_DB) ne ""}]
set table_given [expr {[info exists ::env(LANE_PLACEMENT)] && $::env(LANE_PLACEMENT) ne ""}]
if {$top_given && $table_given} {
  fail "TOP_DB and LANE_PLACEMENT are both set"
} elseif {$top_given} {
  set top_path [readable $::env(TOP_DB) "top database"]
  set top_database [odb::dbDatabase_create]
  odb::read_db $top_database $top_path
  if {[$top_database getChip] eq "NULL"} {
    fail "$top_path holds no design"
  }
  set top_block [[$top_database getChip] getBlock]
  set top_dbu [expr {double([$top_block getDbUnitsPerMicron])}]
  set top_die [$top_block getDieArea]
  set die_box [list [expr {[$top_die xMin] / $top_dbu}] [expr {[$top_die yMin] / $top_dbu}] \
    [expr {[$top_die xMax] / $top_dbu}] [expr {[$top_die yMax] / $top_dbu}]]
  puts "Lane placement from [$top_block getName] in $top_path"
  foreach inst [$top_block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne [$block getName]} {
      continue
    }
    if {![$inst isPlaced]} {
      fail "lane [$inst getName] is not placed in the top"
    }
    set master_width [expr {[$master getWidth] / $top_dbu}]
    set master_height [expr {[$master getHeight] / $top_dbu}]
    if {abs($master_width - $lane_width) > $tolerance || abs($master_height - $lane_height) > $tolerance} {
      fail [format "the top's lane is %.3f x %.3f um, the lane database's die %.3f x %.3f um" \
        $master_width $master_height $lane_width $lane_height]
    }
    lappend placements [list [$inst getName] [expr {[[$inst getBBox] xMin] / $top_dbu}] \
      [expr {[[$inst getBBox] yMin] / $top_dbu}] [$inst getOrient]]
  }
} elseif {$table_given} {
  set table_path [readable $::env(LANE_PLACEMENT) "lane placement table"]
  puts "Lane placement from the table $table_path, not from a top database"
  set channel [open $table_path]
  set table_line 0
  while {[gets $channel line] >= 0} {
    incr table_line
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+(-?[0-9]+(?:\.[0-9]+)?)\s+(-?[0-9]+(?:\.[0-9]+)?)\s+(\S+)\s*$} $line -> name x y orient]} {
      fail "unparsed line $table_line of $table_path: $line"
    }
    lappend placements [list $name $x $y $orient]
  }
  close $channel
} else {
  fail "neither TOP_DB nor LANE_PLACEMENT is set"
}
if {[llength $placements] == 0} {
  fail "no instance of [$block getName] in the top"
}

# Place the landings' vertical edges in the top
# Edges are kept by their x in whole nanometres.
set edges {}
foreach placement $placements {
  lassign $placement name origin_x origin_y orient
  puts [format "%s at (%.3f, %.3f) %s" $name $origin_x $origin_y $orient]
  if {$orient ni {R0 MX MY R180}} {
    fail "lane $name has orientation $orient"
  }
  set index 0
  foreach landing $bank_landings {
    lassign $landing x0 y0 x1 y1
    if {$orient in {MY R180}} {
      lassign [list [expr {$lane_width - $x1}] [expr {$lane_width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$lane_height - $y1}] [expr {$lane_height - $y0}]] y0 y1
    }
    foreach x [list $x0 $x1] {
      set x [expr {$origin_x + $x}]
      dict lappend edges [expr {round($x * 1000)}] \
        [list $x [expr {$origin_y + $y0}] [expr {$origin_y + $y1}] $name $index]
    }
    incr index
  }
}
puts "[llength $bank_landings] landings on bank pins in each of [llength $placements] lanes"

# Read the top's DRC markers
# Each line is a rule name and its marker's box in um: left, bottom,
# right, top.
set number {-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?}
set channel [open $markers_path]
set text [read $channel]
close $channel
set lines [split $text "\n"]
if {[string index $text end] eq "\n"} {
  set lines [lrange $lines 0 end-1]
}
set markers {}
set other_rules {}
set line_number 0
foreach line $lines {
  incr line_number
  if {![regexp "^(\\S(?:.*\\S)?) ($number) ($number) ($number) ($number)\$" $line -> rule x0 y0 x1 y1]
      || $x0 > $x1 || $y0 > $y1} {
    fail "unparsed line $line_number of $markers_path: $line"
  }
  if {[info exists die_box]} {
    lassign $die_box die_left die_bottom die_right die_top
    if {$x0 < $die_left - $tolerance || $y0 < $die_bottom - $tolerance
        || $x1 > $die_right + $tolerance || $y1 > $die_top + $tolerance} {
      fail "line $line_number of $markers_path lies outside the die of [$top_block getName]: $line"
    }
  }
  if {$rule eq "M4.W.3"} {
    lappend markers [list $x0 $y0 $x1 $y1]
  } else {
    dict incr other_rules $rule
  }
}
puts "Read $line_number marker lines from $markers_path"
dict for {rule count} $other_rules {
  puts "  $rule: $count markers, not judged here"
}

# Match each M4.W.3 marker to a landing edge
set on_landing 0
set off_landing {}
set by_lane {}
set landings_hit {}
foreach marker $markers {
  lassign $marker x0 y0 x1 y1
  set found ""
  if {$x1 - $x0 <= $tolerance} {
    set key [expr {round($x0 * 1000)}]
    foreach near [list [expr {$key - 1}] $key [expr {$key + 1}]] {
      if {![dict exists $edges $near]} {
        continue
      }
      foreach edge [dict get $edges $near] {
        lassign $edge x bottom top lane index
        if {abs($x - $x0) <= $tolerance && abs($x - $x1) <= $tolerance
            && $y0 >= $bottom - $tolerance && $y1 <= $top + $tolerance} {
          set found [list $lane $index]
          break
        }
      }
      if {$found ne ""} {
        break
      }
    }
  }
  if {$found ne ""} {
    incr on_landing
    dict incr by_lane [lindex $found 0]
    dict set landings_hit $found 1
  } else {
    lappend off_landing $marker
  }
}
puts "[llength $markers] M4.W.3 markers read, $on_landing on a bank landing, [llength $off_landing] off every bank landing"
foreach placement $placements {
  set name [lindex $placement 0]
  puts "  $name: [expr {[dict exists $by_lane $name] ? [dict get $by_lane $name] : 0}] markers on its landings"
}
puts "[dict size $landings_hit] landings carry a marker"
foreach marker $off_landing {
  lassign $marker x0 y0 x1 y1
  puts "FAIL: M4.W.3 marker off every bank landing at ($x0 $y0) ($x1 $y1)"
}
if {[llength $off_landing] > 0} {
  lassign [lindex $off_landing 0] x0 y0 x1 y1
  lappend failures "[llength $off_landing] of [llength $markers] M4.W.3 markers lie off every bank landing (first at ($x0 $y0) ($x1 $y1))"
}

# Give the verdict
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
if {[llength $markers] == 0} {
  puts "PASS: no M4.W.3 marker in $markers_path, so none is left uncovered and a pending M4.W.3 row has nothing under it; every landing lies inside a bank's supply pin of its net"
} else {
  puts "PASS: each of the [llength $markers] M4.W.3 markers lies on a bank landing, and every landing inside a bank's supply pin of its net"
}
exit 0
