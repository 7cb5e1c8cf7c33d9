# Hold the wires of chosen nets through an incremental detailed route
#
# The detailed router moves neighbours to mend its markers, the clock
# trunk's nets among them; a wire of type FIXED or a net set dont_touch
# keeps nothing. On run 38 the routed repair's incremental routing took
# the blocks' trunk net in the middle of the lane row off its M4 run onto
# 78 um of M2, and the lanes east of the middle came 14 ps later. The
# router leaves special nets alone and routes around their shapes, so each
# held net becomes special for the route: its wire's shapes are copied
# into a special wire and the wire and its guides are taken off, and after
# the route the special wire is taken off, the net made a signal net again
# and its guides and wire written back as they were, opcode by opcode.

# A wire's opcodes as a list, for writing it back
proc wire_ops {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while 1 {
    set op [$decoder next]
    switch -- $op {
      0 { lappend ops [list PATH [$decoder getLayer] [$decoder getWireType]] }
      1 { lappend ops [list JUNCTION [$decoder getJunctionValue] [$decoder getWireType]] }
      2 { lappend ops [list SHORT [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
      3 { lappend ops [list VWIRE [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
      4 { lappend ops [list POINT [$decoder getJunctionId] {*}[lrange [$decoder getPoint] 0 1]] }
      5 { lappend ops [list POINT_EXT [$decoder getJunctionId] {*}[lrange [$decoder getPoint_ext] 0 2]] }
      6 { lappend ops [list VIA [$decoder getJunctionId] [$decoder getVia]] }
      7 { lappend ops [list TECH_VIA [$decoder getJunctionId] [$decoder getTechVia]] }
      8 {
        # A patch rectangle: its four offsets from the point before it are
        # the data of its opcode and the three operands after it
        set id [$decoder getJunctionId]
        lappend ops [list RECT [$wire getData $id] [$wire getData [expr {$id + 1}]] \
          [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
      }
      9 { lappend ops [list ITERM [$decoder getITerm]] }
      10 { lappend ops [list BTERM [$decoder getBTerm]] }
      11 { lappend ops [list RULE [$decoder getRule]] }
      12 { break }
      default { error "wire opcode $op not handled" }
    }
  }
  return $ops
}

# Write a wire from its opcodes
proc write_wire_ops {net ops} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set ids {}
  set count [llength $ops]
  for {set index 0} {$index < $count} {incr index} {
    set op [lindex $ops $index]
    set kind [lindex $op 0]
    set rule ""
    if {$kind in {PATH JUNCTION SHORT VWIRE} && $index + 1 < $count && [lindex $ops [expr {$index + 1}] 0] eq "RULE"} {
      set rule [lindex $ops [expr {$index + 1}] 1]
      incr index
    }
    set rule_arg [expr {$rule ne "" ? [list $rule] : {}}]
    switch -- $kind {
      PATH { $encoder newPath [lindex $op 1] [lindex $op 2] {*}$rule_arg }
      JUNCTION { $encoder newPath [dict get $ids [lindex $op 1]] [lindex $op 2] {*}$rule_arg }
      SHORT { $encoder newPathShort [dict get $ids [lindex $op 1]] [lindex $op 2] [lindex $op 3] {*}$rule_arg }
      VWIRE { $encoder newPathVirtualWire [dict get $ids [lindex $op 1]] [lindex $op 2] [lindex $op 3] {*}$rule_arg }
      POINT { dict set ids [lindex $op 1] [$encoder addPoint [lindex $op 2] [lindex $op 3]] }
      POINT_EXT { dict set ids [lindex $op 1] [$encoder addPoint [lindex $op 2] [lindex $op 3] [lindex $op 4]] }
      VIA { dict set ids [lindex $op 1] [$encoder addVia [lindex $op 2]] }
      TECH_VIA { dict set ids [lindex $op 1] [$encoder addTechVia [lindex $op 2]] }
      RECT { $encoder addRect {*}[lrange $op 1 4] }
      ITERM { $encoder addITerm [lindex $op 1] }
      BTERM { $encoder addBTerm [lindex $op 1] }
      RULE { error "a rule without a path in the wire of [$net getName]" }
    }
  }
  $encoder end
}

# Make each named net special with its wire's shapes, and return what
# release_wires needs to write the wires back
proc hold_wires {block names} {
  set held {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    set ops [wire_ops $wire]
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set path [odb::dbWirePath]
    set boxes 0
    while {[$itr getNextPath $path]} {
      set path_shape [odb::dbWirePathShape]
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          set tech_via [$shape getTechVia]
          if {$tech_via ne "NULL"} {
            odb::dbSBox_create $swire $tech_via [$point getX] [$point getY] NONE
          } else {
            odb::dbSBox_create $swire [$shape getVia] [$point getX] [$point getY] NONE
          }
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
      }
    }
    # The router reads a special net's guides and stops on them
    # (DRT-0218), so they are kept aside too
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    dict set held $name [list $ops $boxes $guides]
  }
  return $held
}

proc release_wires {block held} {
  dict for {name entry} $held {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach guide [lindex $entry 2] {
      lassign $guide layer via_layer x0 y0 x1 y1 congested at_term
      set restored [odb::dbGuide_create $net $layer $via_layer [odb::Rect x $x0 $y0 $x1 $y1] $congested]
      $restored setIsConnectedToTerm $at_term
    }
    write_wire_ops $net [lindex $entry 0]
    if {[wire_ops [$net getWire]] ne [lindex $entry 0]} {
      error "the wire of $name did not come back as it was"
    }
  }
}

# Take the preferred access points off the pins of the held nets
# The detailed router writes every access point of the block anew, but
# not the pins of special nets, which keep the ids of their old points.
# In run 46's stage of edits, whose new cells brought new points, those
# ids then named points of top-level ports (the trunk buffers' pins got
# points on M5 at the die's edge), the session ended on heap corruption,
# and sign-off's routing check stopped on them (DRT-1011). Without a
# point of its own, a pin's access is found afresh by the next router.
# Called after hold_wires and before the route.
proc clear_held_access_points {block held} {
  set cleared_pins 0
  dict for {name entry} $held {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[llength [$iterm getPrefAccessPoints]]} {
        $iterm clearPrefAccessPoints
        incr cleared_pins
      }
    }
  }
  puts "Preferred access points taken off $cleared_pins pins of the held nets"
}

# Every preferred access point must be a point of a master pin of its
# own pin's name (a threshold swap keeps the old master's points, which
# the router matches); the stage stops on any other
proc check_access_points {block} {
  set stray {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      foreach point [$iterm getPrefAccessPoints] {
        set mpin [$point getMPin]
        if {$mpin eq "NULL" || [[$mpin getMTerm] getName] ne [[$iterm getMTerm] getName]} {
          lappend stray "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {[llength $stray]} {
    error "[llength $stray] preferred access points are not of their own pin: [lrange $stray 0 9]"
  }
  puts "Every preferred access point is of its own pin"
}

# The metal of a net's wire as boxes {layer x0 y0 x1 y1}, with each via's
# metal on the layers above and below its cut
proc wire_metal_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  while {[$itr getNextPath $path]} {
    set path_shape [odb::dbWirePathShape]
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
          }
          lappend boxes [list [$layer getName] [expr {[$box xMin] + [$point getX]}] [expr {[$box yMin] + [$point getY]}] \
            [expr {[$box xMax] + [$point getX]}] [expr {[$box yMax] + [$point getY]}]]
        }
      } else {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

# Nets among candidates whose metal stands corner to corner with a held
# net's metal on one layer, nearer than reach (um)
# The incremental detailed router keeps the spacing along a special wire's
# shapes, but not the corner spacing to its vias: in run 39 the routed
# repair left two M3 corner-spacing markers, each between a signal via
# that it had placed and a via of a held net about 20 nm away, corner to
# corner. Such nets are routed again once the held nets are signal nets
# again, which the router then sees in full.
proc held_corner_neighbours {block held_names candidates reach} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach * $dbu)}]
  set bin [expr {2 * $dbu}]
  set bins {}
  set held {}
  foreach name $held_names {
    dict set held $name 1
    foreach entry [wire_metal_boxes [$block findNet $name]] {
      lassign $entry layer x0 y0 x1 y1
      for {set bx [expr {($x0 - $reach) / $bin}]} {$bx <= ($x1 + $reach) / $bin} {incr bx} {
        for {set by [expr {($y0 - $reach) / $bin}]} {$by <= ($y1 + $reach) / $bin} {incr by} {
          dict lappend bins $layer,$bx,$by [list $x0 $y0 $x1 $y1 $name]
        }
      }
    }
  }
  set near {}
  foreach name $candidates {
    if {[dict exists $held $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set found ""
    foreach entry [wire_metal_boxes $net] {
      lassign $entry layer x0 y0 x1 y1
      for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin && $found eq ""} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin && $found eq ""} {incr by} {
          if {![dict exists $bins $layer,$bx,$by]} {
            continue
          }
          foreach other [dict get $bins $layer,$bx,$by] {
            lassign $other hx0 hy0 hx1 hy1 held_name
            set gap_x [expr {max($hx0 - $x1, $x0 - $hx1)}]
            set gap_y [expr {max($hy0 - $y1, $y0 - $hy1)}]
            if {$gap_x > 0 && $gap_y > 0 && hypot($gap_x, $gap_y) < $reach} {
              set found [format "%s %s at (%.3f, %.3f), %.0f nm from %s" $name $layer \
                [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
                [expr {hypot($gap_x, $gap_y) * 1000.0 / $dbu}] $held_name]
              break
            }
          }
        }
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found ne ""} {
      lappend near $net
      puts "Corner beside a held net: $found"
    }
  }
  return $near
}
