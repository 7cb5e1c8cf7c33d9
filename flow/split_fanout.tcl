# Wide nets split by place

# Halve a list of pins along the longer side of their spread until each
# part has at most limit pins
proc split_by_spread {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set places {}
  foreach iterm $iterms {
    lappend places [list $iterm {*}[[$iterm getInst] getLocation]]
  }
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap place [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $places] {lindex $place 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_spread [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_spread [lrange $sorted $half end] $limit]]
}

# Give each compact group of a wide net's loads a buffer of its own
# The routed resistance of a net with many pins lies mostly in its vias,
# which the placement estimate leaves out, so a buffer that the repair
# left on 90 pins over 16 x 23 um gave 340 ps at its far pins against
# 320 ps. Every data net with more than limit loads gets one buffer for
# each group of at most limit loads, at the group's median place.
proc split_wide_nets {limit buffer_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set split_nets 0
  set buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    if {[string match TIE* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
      continue
    }
    set loads {}
    set clock 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
    }
    if {$clock || [llength $loads] <= $limit} {
      continue
    }
    set index 0
    foreach group [split_by_spread $loads $limit] {
      set buffer [odb::dbInst_create $block $master [$net getName]_split_buffer_$index]
      set group_net [odb::dbNet_create $block [$net getName]_split_$index]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $group_net
      set xs {}
      set ys {}
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        $iterm disconnect
        $iterm connect $group_net
      }
      set middle [expr {[llength $group] / 2}]
      $buffer setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
      $buffer setPlacementStatus PLACED
      incr index
      incr buffers
    }
    incr split_nets
  }
  puts "Split $split_nets nets of more than $limit loads with $buffers buffers"
}
