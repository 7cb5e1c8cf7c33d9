# Keep-out strips beside the clock trunk's wide wires for an incremental route
#
# The layer's spacing table asks 72 nm between a wide wire and any other,
# but the incremental detailed router holds a new wire to the minimum
# spacing beside a trunk wire that it does not route itself: on a track two
# pitches from a trunk wire the new wire's edge stands 48 nm (M4, M5) or
# 64 nm (M6, M7) from the trunk's. Each strip covers that band, from the
# wide spacing less the layer's width to the wide spacing from the trunk
# wire's edge, along the wire's length, so that the nearest track the new
# wire can take is the first one that keeps the wide spacing. A strip
# keeps the wide spacing from every clock net's wires and vias and from
# the blocks' pins on its layer, and it carries the layer's minimum width
# as its effective width, so that the router keeps only the minimum
# spacing to it. A strip that came nearer a trunk wire's corner gave the
# router a marker that it mended by rerouting the trunk net, 47 um longer,
# which cost the shift-mode stage of a trial 44 ps of hold. The strips
# end with the trunk wire: strips that reached 54 nm past each wire's end,
# where a wire on the band still stands nearer than the wide spacing to
# the end's corner, led the router to reroute two trunk nets (10 and
# 12 um longer, shift hold -47.8 ps on run 35's first try). The strips are
# taken off again before the database is written.

proc trunk_segments {block layer_names rule_name} {
  set segments {}
  set own {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    set trunk [expr {$rule ne "NULL" && [$rule getName] eq $rule_name}]
    if {!$trunk && [$net getSigType] ne "CLOCK"} {
      continue
    }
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
        if {[$shape isVia]} {
          # A via's outline stands for its metal on both its layers
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
            if {[lsearch -exact $layer_names [$layer getName]] >= 0} {
              dict lappend own [$layer getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
            }
          }
          continue
        }
        set layer [$shape getTechLayer]
        set layer_name [$layer getName]
        if {[lsearch -exact $layer_names $layer_name] < 0} {
          continue
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        dict lappend own $layer_name [list {*}$box [$net getName]]
        if {$trunk && min([$shape getDX], [$shape getDY]) > [$layer getWidth]} {
          lappend segments [list $layer_name {*}$box [$net getName]]
        }
      }
    }
  }
  return [list $segments $own]
}

# Cut the range [lo, hi] of a strip by the boxes it would come near
proc strip_pieces {lo hi cuts} {
  set pieces [list [list $lo $hi]]
  foreach cut $cuts {
    lassign $cut cut_lo cut_hi
    set kept {}
    foreach piece $pieces {
      lassign $piece piece_lo piece_hi
      if {$cut_hi <= $piece_lo || $cut_lo >= $piece_hi} {
        lappend kept $piece
        continue
      }
      if {$cut_lo > $piece_lo} {
        lappend kept [list $piece_lo $cut_lo]
      }
      if {$cut_hi < $piece_hi} {
        lappend kept [list $cut_hi $piece_hi]
      }
    }
    set pieces $kept
  }
  return $pieces
}

proc trunk_keepout_add {block layer_names rule_name} {
  set tech [ord::get_db_tech]
  lassign [trunk_segments $block $layer_names $rule_name] segments own

  # The blocks' pins on the trunk's layers
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    # A pin's outline stands for its shapes on each of their layers
    foreach iterm [$inst getITerms] {
      set layers {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          if {$layer ne "NULL" && [lsearch -exact $layer_names [$layer getName]] >= 0} {
            dict set layers [$layer getName] 1
          }
        }
      }
      set box [$iterm getBBox]
      foreach layer_name [dict keys $layers] {
        dict lappend pins $layer_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set strips {}
  foreach segment $segments {
    lassign $segment layer_name x0 y0 x1 y1 segment_net
    set layer [$tech findLayer $layer_name]
    set width [$layer getWidth]
    set wide [$layer getSpacing [expr {min($x1 - $x0, $y1 - $y0)}] 0]
    set near [expr {$wide - $width}]
    set horizontal [expr {($x1 - $x0) > ($y1 - $y0)}]
    if {$horizontal} {
      set bands [list [list [expr {$y1 + $near}] [expr {$y1 + $wide}]] [list [expr {$y0 - $wide}] [expr {$y0 - $near}]]]
      set lo $x0
      set hi $x1
    } else {
      set bands [list [list [expr {$x1 + $near}] [expr {$x1 + $wide}]] [list [expr {$x0 - $wide}] [expr {$x0 - $near}]]]
      set lo $y0
      set hi $y1
    }
    foreach band $bands {
      lassign $band band_lo band_hi
      # Keep the wide spacing from every clock net's wires and vias and
      # from the blocks' pins, other than the trunk wire's own shapes that
      # lie inside it, so that the router has no marker to mend on a
      # clock net and keeps its wires as they are
      set cuts {}
      foreach kind {own pins} {
        set boxes [set $kind]
        if {![dict exists $boxes $layer_name]} {
          continue
        }
        foreach other [dict get $boxes $layer_name] {
          lassign $other ox0 oy0 ox1 oy1 other_net
          if {$kind eq "own" && $other_net eq $segment_net
              && $ox0 >= $x0 && $oy0 >= $y0 && $ox1 <= $x1 && $oy1 <= $y1} {
            continue
          }
          set margin $wide
          if {$horizontal} {
            lassign [list $oy0 $oy1 $ox0 $ox1] across_lo across_hi along_lo along_hi
          } else {
            lassign [list $ox0 $ox1 $oy0 $oy1] across_lo across_hi along_lo along_hi
          }
          if {$across_hi + $margin <= $band_lo || $across_lo - $margin >= $band_hi} {
            continue
          }
          lappend cuts [list [expr {$along_lo - $margin}] [expr {$along_hi + $margin}]]
        }
      }
      foreach piece [strip_pieces $lo $hi $cuts] {
        lassign $piece piece_lo piece_hi
        if {$piece_hi - $piece_lo < $wide} {
          continue
        }
        if {$horizontal} {
          set obstruction [odb::dbObstruction_create $block $layer $piece_lo $band_lo $piece_hi $band_hi]
        } else {
          set obstruction [odb::dbObstruction_create $block $layer $band_lo $piece_lo $band_hi $piece_hi]
        }
        $obstruction setEffectiveWidth $width
        lappend strips $obstruction
      }
    }
  }
  puts "[llength $strips] keep-out strips beside [llength $segments] wide trunk wires"
  return $strips
}

proc trunk_keepout_remove {strips} {
  foreach obstruction $strips {
    odb::dbObstruction_destroy $obstruction
  }
  puts "[llength $strips] keep-out strips taken off"
}

# Wire length of every clock net, in database units, to show which ones an
# incremental route changed
proc clock_wire_lengths {block} {
  set lengths {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    set length 0
    set itr [odb::dbWirePathItr]
    $itr begin [$net getWire]
    set path [odb::dbWirePath]
    while {[$itr getNextPath $path]} {
      set path_shape [odb::dbWirePathShape]
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          incr length [expr {max([$shape getDX], [$shape getDY])}]
        }
      }
    }
    dict set lengths [$net getName] $length
  }
  return $lengths
}

proc report_clock_reroutes {before after} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set changed 0
  dict for {name length} $before {
    set new_length [expr {[dict exists $after $name] ? [dict get $after $name] : 0}]
    if {$new_length != $length} {
      incr changed
      puts [format "Clock net %s rerouted: %.3f um, was %.3f um" $name \
        [expr {double($new_length) / $dbu}] [expr {double($length) / $dbu}]]
    }
  }
  puts "$changed of [dict size $before] clock nets changed by the routing"
}
