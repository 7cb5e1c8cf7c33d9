# Clock gates placed at their registers

# Registers on a clock gate's output net
proc gate_registers {gate} {
  set registers {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend registers $iterm
    }
  }
  return $registers
}

# Move a cell to the median place of a list of pins
proc place_at_median {inst iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set middle [expr {[llength $xs] / 2}]
  $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
  $inst setPlacementStatus PLACED
}

# Split the direct clock gates and place each at its registers
# Placement leaves a gate beside its enable logic, often at one end of its
# registers: a FIFO entry's gate drove 27 registers over 30 um from one
# end, 99.7 ps at TT against 60. A gate with more than limit registers
# gets copies with the same enables, each over one compact group cut
# along the longer side, and every gate stands at the median of its
# registers.
proc place_direct_gates {direct_limit limit} {
  global block
  set split 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set registers [gate_registers $inst]
    if {![llength $registers] || [llength $registers] > $direct_limit} {
      continue
    }
    set groups [list $registers]
    if {[llength $registers] > $limit} {
      set groups [split_group $registers [expr {int(ceil(double([llength $registers]) / $limit))}]]
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set index 0
    foreach group $groups {
      if {$index == 0} {
        place_at_median $inst $group
        incr moved
        incr index
        continue
      }
      set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split_$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block [$gated_net getName]_split_$index]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $copy_net
      }
      place_at_median $copy $group
      incr split
      incr moved
      incr index
    }
  }
  puts "Placed $moved direct clock gates at their registers, $split of them copies of split gates"
}

# Cut a group of pins into parts along the longer side of its spread
proc split_group {iterms parts} {
  set places {}
  foreach iterm $iterms {
    lappend places [list $iterm {*}[[$iterm getInst] getLocation]]
  }
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set places [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $places]
  set count [llength $places]
  set groups {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend groups [lmap place [lrange $places $first $last] {lindex $place 0}]
  }
  return $groups
}

# Halve a list of pins along the longer side of their spread until no
# part spreads over more than size (half perimeter, database units)
proc split_by_size {iterms size} {
  set places {}
  foreach iterm $iterms {
    lappend places [list $iterm {*}[[$iterm getInst] getLocation]]
  }
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] < 2 || $width + $height <= $size} {
    return [list $iterms]
  }
  set sorted [lmap place [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $places] {lindex $place 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_size [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_size [lrange $sorted $half end] $size]]
}

# Bring the tree builder's leaf buffers to their registers
# The builder can leave a leaf on a branch point far from its registers:
# an event-clock leaf in the middle of the lane drove eight FIFO
# synchronizers 60 um north of it, 63 ps at TT on placement parasitics.
# A leaf whose registers' median lies farther than reach from it is
# moved to the median of the nearest group of its registers, with its
# dummy loads, and a copy of it on the same input drives each other
# group. Groups spread over at most twice reach.
proc place_leaf_buffers {reach} {
  global block dbu
  set limit [expr {round($reach * $dbu)}]
  set moved 0
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output_net [[$inst findITerm Y] getNet]
    if {$output_net eq "NULL"} {
      continue
    }
    set registers {}
    set dummies {}
    set leaf 1
    foreach iterm [$output_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match clkload* [$load getName]]} {
        lappend dummies $load
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [[$load getMaster] getName]]} {
        lappend registers $iterm
      } else {
        set leaf 0
      }
    }
    if {!$leaf || ![llength $registers]} {
      continue
    }
    lassign [$inst getLocation] buffer_x buffer_y
    set middle [expr {[llength $registers] / 2}]
    set x [lindex [lsort -integer [lmap iterm $registers {lindex [[$iterm getInst] getLocation] 0}]] $middle]
    set y [lindex [lsort -integer [lmap iterm $registers {lindex [[$iterm getInst] getLocation] 1}]] $middle]
    if {abs($x - $buffer_x) + abs($y - $buffer_y) <= $limit} {
      continue
    }
    set groups [split_by_size $registers [expr {2 * $limit}]]
    set group_places {}
    foreach group $groups {
      set xs [lsort -integer [lmap iterm $group {lindex [[$iterm getInst] getLocation] 0}]]
      set ys [lsort -integer [lmap iterm $group {lindex [[$iterm getInst] getLocation] 1}]]
      set middle [expr {[llength $group] / 2}]
      set x [lindex $xs $middle]
      set y [lindex $ys $middle]
      lappend group_places [list $group $x $y [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]]
    }
    set group_places [lsort -integer -index 3 $group_places]
    set index 0
    foreach entry $group_places {
      lassign $entry group x y
      if {$index == 0} {
        $inst setLocation $x $y
        foreach dummy $dummies {
          $dummy setLocation $x $y
        }
        incr moved
      } else {
        set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split_$index]
        set copy_net [odb::dbNet_create $block [$output_net getName]_split_$index]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $copy_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
      }
      incr index
    }
  }
  puts "Moved $moved leaf clock buffers to their registers and added $copies copies for distant groups"
}
