# Clock offsets and gated branches

source [file dirname [file normalize [info script]]]/common.tcl
source $flow_dir/$design/config.tcl
source $flow_dir/$design/backend.tcl

set ::clock_tree_built 1
open_checkpoint cts
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Latency of a pin at SS (late) and at FF (early)
proc slow_latency {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc fast_latency {pin_name} {
  return [get_property [get_pins $pin_name] arrival_min_rise]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walk a tree from its root net through the clock buffers
# Returns the tree's nets, with each driver's output latency and place,
# and the clock pins of its sinks.
proc walk_tree {root_name} {
  global block
  set nets {}
  set sinks {}
  set queue [list [$block findNet $root_name]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set latency 0.0
      set place [center [lindex [$net getBTerms] 0]]
    } else {
      set latency [slow_latency [iterm_name $driver]]
      set place [center [$driver getInst]]
    }
    # The blocks' own tree is balanced on its own and takes no taps
    if {![string match block_* [$net getName]]} {
      lappend nets [list $net $latency {*}$place]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        # The tree builder leaves some buffers unloaded as dummy loads
        set output_net [[$inst findITerm Y] getNet]
        if {$output_net ne "NULL"} {
          lappend queue $output_net
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $nets $sinks]
}

# Choose the tree net whose latency best gives a wanted arrival near a place
# Nets far from the place cost 1 ps for every 4 um, for the wire and
# the load that a long branch adds.
proc choose_tap {nets wanted place taps_taken} {
  upvar $taps_taken taken
  global dbu
  set best ""
  set best_cost 1e9
  foreach entry $nets {
    lassign $entry net latency x y
    set distance [expr {(abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / double($dbu)}]
    set cost [expr {abs($latency - $wanted) + $distance / 4.0}]
    if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 4} {
      continue
    }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  dict incr taken [$best getName]
  return $best
}

# Add a clock buffer and its output net
proc add_buffer {master_name name x y} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Build one level of the blocks' tree over pins sorted by x
# Each level halves the row, so that every pin sees the same number of
# buffers and nearly the same wire.
# The last level drives two pins without a buffer of their own, which
# took 27 ps for 4 um.
proc build_branch {pins y name} {
  global block_tree_buffer
  if {[llength $pins] == 1} {
    lassign [lindex $pins 0] iterm x
    set buffer [add_buffer $block_tree_buffer $name $x $y]
    $iterm connect [[$buffer findITerm Y] getNet]
    return $buffer
  }
  if {[llength $pins] == 2} {
    lassign [lindex $pins 0] left left_x
    lassign [lindex $pins 1] right right_x
    set buffer [add_buffer $block_tree_buffer $name [expr {($left_x + $right_x) / 2.0}] $y]
    $left connect [[$buffer findITerm Y] getNet]
    $right connect [[$buffer findITerm Y] getNet]
    return $buffer
  }
  set half [expr {[llength $pins] / 2}]
  set left [build_branch [lrange $pins 0 [expr {$half - 1}]] $y ${name}_0]
  set right [build_branch [lrange $pins $half end] $y ${name}_1]
  set x [expr {([lindex [center $left] 0] + [lindex [center $right] 0]) / 2.0}]
  set buffer [add_buffer $block_tree_buffer $name $x $y]
  connect_repeated [$buffer findITerm Y] $left ${name}_0
  connect_repeated [$buffer findITerm Y] $right ${name}_1
  return $buffer
}

# Connect a buffer's output to a child buffer through repeaters
# A node that drives two long branches unrepeated is slow: the tree's
# first level took 83 ps for 157 um. A branch longer than
# trunk_repeater_distance gets evenly spaced repeaters, and since the
# tree is symmetric every lane's path sees the same stages.
proc connect_repeated {output child name} {
  global block_tree_buffer trunk_repeater_distance dbu
  lassign [center [$output getInst]] start_x start_y
  lassign [center $child] end_x end_y
  set length [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / double($dbu)}]
  set repeaters [expr {int(floor($length / $trunk_repeater_distance))}]
  set net [$output getNet]
  for {set index 0} {$index < $repeaters} {incr index} {
    set fraction [expr {double($index + 1) / ($repeaters + 1)}]
    set repeater [add_buffer $block_tree_buffer ${name}_repeater_$index \
      [expr {$start_x + $fraction * ($end_x - $start_x)}] [expr {$start_y + $fraction * ($end_y - $start_y)}]]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm Y] getNet]
  }
  [$child findITerm A] connect $net
}

# Median latency of a root's registers, gated ones left out
proc register_median {root} {
  lassign [walk_tree $root] nets sinks
  set latencies {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]] \
      && [get_property [get_pins [iterm_name $iterm]] is_register_clock]} {
      lappend latencies [slow_latency [iterm_name $iterm]]
    }
  }
  return [median $latencies]
}

# Delay a root's registers by a chain of buffers ahead of its tree
# The chain is lengthened one buffer at a time until the registers'
# median latency comes within one buffer of the target. The tree
# builder repeats a long root wire, so the first buffer of the
# registers' tree can be a repeater as well as a clkbuf.
proc delay_registers {root target} {
  global block delay_buffer
  set root_net [$block findNet $root]
  set tree_roots {}
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] \
      && ![string match block_* [$inst getName]]} {
      lappend tree_roots $iterm
    }
  }
  if {![llength $tree_roots]} {
    error "no tree root buffer on $root to delay"
  }
  set chain {}
  lassign [center [[lindex $tree_roots 0] getInst]] chain_x chain_y
  for {set step 0} {$step < 40} {incr step} {
    set latency [register_median $root]
    puts [format "Registers on %s at %.1f ps with %d delay buffers, target %.1f ps" $root $latency [llength $chain] $target]
    if {$latency > $target - 25.0} {
      break
    }
    set delay [add_buffer $delay_buffer delay_${root}_[llength $chain] $chain_x $chain_y]
    if {[llength $chain]} {
      [$delay findITerm A] connect [[[lindex $chain end] findITerm Y] getNet]
    } else {
      [$delay findITerm A] connect $root_net
    }
    foreach iterm $tree_roots {
      $iterm disconnect
      $iterm connect [[$delay findITerm Y] getNet]
    }
    lappend chain $delay
    estimate_parasitics -placement
  }
  return [list $chain $latency]
}

# Feed the blocks' clock pins from a tree of their own
# The tree stands in a row just below the blocks' clock pins, and a
# repeated trunk brings the clock to its middle from the root.
set block_pins {}
foreach inst [$block getInsts] {
  foreach pin $block_clock_pins {
    set property [odb::dbStringProperty_find $inst clock_net_$pin]
    if {$property ne "NULL"} {
      set iterm [$inst findITerm $pin]
      dict lappend block_pins [$property getValue] [list $iterm [lindex [center $iterm] 0]]
    }
  }
}
# Split each pinned root at its multiplexer
# The multiplexer's output gate (NAND2x2) drove the blocks' trunk, the
# registers' tree and the SRAM branch over 14.5 fF with an 81 ps slew.
# The registers' tree and every other load now hang on a buffer of their
# own beside it, so that the gate drives two buffers at its side.
if {[info exists pinned_clock_roots]} {
  foreach root $pinned_clock_roots {
    set root_net [$block findNet $root]
    set loads {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    lassign [center [[$root_net getFirstOutput] getInst]] split_x split_y
    set split [add_buffer $block_tree_buffer root_split_$root $split_x $split_y]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect [[$split findITerm Y] getNet]
    }
    [$split findITerm A] connect $root_net
    puts "Split $root: [llength $loads] loads moved to root_split_$root"
  }
  estimate_parasitics -placement
}

set trunk_rule [$block findNonDefaultRule clock_trunk]
dict for {root pins} $block_pins {
  set pins [lsort -integer -index 1 $pins]
  set row_y [expr {[[[lindex $pins 0 0] getBBox] yMin] - 4 * $dbu}]
  set tree_root [build_branch $pins $row_y block_clock_$root]
  set root_net [$block findNet $root]
  set driver [$root_net getFirstOutput]
  if {$driver eq "NULL"} {
    lassign [center [lindex [$root_net getBTerms] 0]] start_x start_y
  } else {
    lassign [center [$driver getInst]] start_x start_y
  }
  lassign [center $tree_root] end_x end_y
  set length [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / double($dbu)}]
  set repeaters [expr {int(ceil($length / $trunk_repeater_distance))}]
  set previous_net $root_net
  for {set index 0} {$index < $repeaters} {incr index} {
    set fraction [expr {double($index) / $repeaters}]
    set repeater [add_buffer $block_tree_buffer block_trunk_${root}_$index \
      [expr {$start_x + $fraction * ($end_x - $start_x)}] [expr {$start_y + $fraction * ($end_y - $start_y)}]]
    [$repeater findITerm A] connect $previous_net
    set previous_net [[$repeater findITerm Y] getNet]
  }
  [$tree_root findITerm A] connect $previous_net
  # The nets at the blocks' pins keep the default width, since a wide
  # wire at a pin broke the M5 shape rules there (run 20)
  foreach net [$block getNets] {
    if {![string match block_clock_${root}* [$net getName]] && ![string match block_trunk_${root}* [$net getName]]} {
      continue
    }
    set at_pin 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set at_pin 1
      }
    }
    if {!$at_pin} {
      $net setNonDefaultRule $trunk_rule
    }
  }
  estimate_parasitics -placement
  set block_latencies [lmap entry $pins {slow_latency [iterm_name [lindex $entry 0]]}]
  puts [format "Blocks on %s: %d pins from %.1f to %.1f ps through %d trunk repeaters" $root [llength $pins] \
    [tcl::mathfunc::min {*}$block_latencies] [tcl::mathfunc::max {*}$block_latencies] $repeaters]

  # Hang each group's tree on the trunk
  # The top's own trees are shallower than a block's, so each column's
  # groups are fed through more stages: a branch beside the blocks' leaf
  # buffer, fed from the same net at the same place so that every block
  # pin keeps its latency, and column_feed_stages feeders, each
  # column_feed_depth further into the column. Each
  # group's root buffer is then fed from the branch or a feeder, and
  # sized, so that its registers land nearest the blocks' registers,
  # which come block_register_latency after the blocks' pins. A group's
  # own delay, from its root buffer's input to its registers' median, is
  # measured once for each root size, so that the choice takes a few
  # timing updates, not one for each pair.
  set target [expr {[median $block_latencies] + $block_register_latency}]
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match column_*_root [$inst getName]] && ![string match port_*_root [$inst getName]]} {
      continue
    }
    lassign [walk_tree [[[$inst findITerm Y] getNet] getName]] group_nets group_sinks
    set register_pins {}
    foreach sink $group_sinks {
      set sink_inst [$sink getInst]
      if {[string match ICG* [[$sink_inst getMaster] getName]]} {
        lassign [walk_tree [[[$sink_inst findITerm GCLK] getNet] getName]] gated_nets gated_sinks
        foreach gated $gated_sinks {
          lappend register_pins [iterm_name $gated]
        }
      } else {
        lappend register_pins [iterm_name $sink]
      }
    }
    dict set groups [$inst getName] $register_pins
  }

  # A branch and a feeder for each column with groups
  set feeds {}
  dict for {group_buffer register_pins} $groups {
    if {![regexp {^column_\w+_(\d+)_root$} $group_buffer match column]} {
      continue
    }
    if {[dict exists $feeds $column]} {
      continue
    }
    lassign [center [$block findInst $group_buffer]] group_x group_y
    set nearest ""
    foreach entry $pins {
      lassign $entry iterm pin_x
      if {$nearest eq "" || abs($pin_x - $group_x) < abs([lindex $nearest 1] - $group_x)} {
        set nearest $entry
      }
    }
    set leaf [[[[lindex $nearest 0] getNet] getFirstOutput] getInst]
    lassign [center $leaf] leaf_x leaf_y
    set branch [add_buffer $column_feed_buffer column_branch_$column $leaf_x $leaf_y]
    [$branch findITerm A] connect [[$leaf findITerm A] getNet]
    set stages [list $branch]
    for {set index 1} {$index <= $column_feed_stages} {incr index} {
      set feeder [add_buffer $column_feed_buffer column_feed_${column}_$index $group_x \
        [expr {$row_y - $index * $column_feed_depth * $dbu}]]
      [$feeder findITerm A] connect [[[lindex $stages end] findITerm Y] getNet]
      lappend stages $feeder
    }
    dict set feeds $column $stages
  }
  set trunk_nets {}
  dict for {column stages} $feeds {
    foreach stage $stages {
      lappend trunk_nets [[$stage findITerm Y] getNet]
    }
  }
  set own_delay {}
  foreach size $group_root_buffers {
    dict for {group_buffer register_pins} $groups {
      [$block findInst $group_buffer] swapMaster [[ord::get_db] findMaster $size]
    }
    estimate_parasitics -placement
    dict for {group_buffer register_pins} $groups {
      set input_latency [slow_latency $group_buffer/A]
      dict set own_delay $group_buffer $size [expr {[median [lmap pin $register_pins {slow_latency $pin}]] - $input_latency}]
    }
  }
  # Three passes, since the taps' latencies move with the groups' load
  # and each group's delay with its input slew
  for {set pass 0} {$pass < 3} {incr pass} {
    set tap_latency {}
    foreach net $trunk_nets {
      dict set tap_latency [$net getName] [slow_latency [iterm_name [$net getFirstOutput]]]
    }
    dict for {group_buffer register_pins} $groups {
      set group_inst [$block findInst $group_buffer]
      lassign [center $group_inst] group_x group_y
      set best_error 1e9
      if {![regexp {^column_\w+_(\d+)_root$} $group_buffer match column]} {
        set column [lindex [lsort -real -index 1 [lmap {key stages} $feeds {
          list $key [expr {abs([lindex [center [lindex $stages 0]] 0] - $group_x)}]
        }]] 0 0]
      }
      foreach stage [dict get $feeds $column] {
        set net [[$stage findITerm Y] getNet]
        foreach size $group_root_buffers {
          set predicted [expr {[dict get $tap_latency [$net getName]] + [dict get $own_delay $group_buffer $size]}]
          if {abs($predicted - $target) < $best_error} {
            set best_error [expr {abs($predicted - $target)}]
            set best_net $net
            set best_size $size
          }
        }
      }
      set group_input [$group_inst findITerm A]
      $group_input disconnect
      $group_input connect $best_net
      $group_inst swapMaster [[ord::get_db] findMaster $best_size]
    }
    estimate_parasitics -placement

    # Take each group's own delay again at its tap, where the input slew
    # differs from the root's
    dict for {group_buffer register_pins} $groups {
      set group_inst [$block findInst $group_buffer]
      set input_latency [slow_latency $group_buffer/A]
      dict set own_delay $group_buffer [[$group_inst getMaster] getName] \
        [expr {[median [lmap pin $register_pins {slow_latency $pin}]] - $input_latency}]
    }
  }
  dict for {group_buffer register_pins} $groups {
    set group_inst [$block findInst $group_buffer]
    set latencies [lmap pin $register_pins {slow_latency $pin}]
    puts [format "Group %s: %d registers from %.1f to %.1f ps, median %.1f ps, from %s through %s, target %.1f ps" \
      $group_buffer [llength $register_pins] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
      [median $latencies] [[[$group_inst findITerm A] getNet] getName] [[$group_inst getMaster] getName] $target]
  }
  set block_latencies [lmap entry $pins {slow_latency [iterm_name [lindex $entry 0]]}]
  puts [format "Blocks on %s with the groups hung: pins from %.1f to %.1f ps" $root \
    [tcl::mathfunc::min {*}$block_latencies] [tcl::mathfunc::max {*}$block_latencies]]
}

# Delay the registers of the other clocks to the first clock's
# In shift mode every register runs on scan_clk through its clock's
# multiplexer, and the register port's registers came 450 ps before the
# core's. Hold repair in shift mode then put chains of buffers on the
# paths between them, which in functional mode cross clocks under a
# 888.9 ps path delay limit and broke it by 1,015 ps (run 19).
if {[info exists delay_to_first_root]} {
  set first_latency [register_median [lindex $clock_root_nets 0]]
  foreach root $delay_to_first_root {
    delay_registers $root $first_latency
  }
}

# Balance the gated branches
# Each clock gate is moved to the tree net from which its registers land
# on the median latency of the clock's ungated registers.
# A level whose gates were cloned into small groups keeps them where the
# tree builder put them, as sinks next to the registers. Their registers
# come one gate delay late, about 40 ps at SS. Moving the gates up a level
# loaded the upper nets with up to 96 gates (run 18).
#
# A level that sets gate_feed_span feeds its gates in groups by place,
# each group from a feed buffer at its centre. Hung one by one with four
# gates a tap at most, the lane's 64 timestamp-row gates overran the taps
# near them: rows went to taps up to 110 um away, whose long wires slowed
# every register under those taps by 36 ps, and the gate at their end
# saw a 120 ps edge at SS. The lane's registers then spread over 83 ps
# within a lane (lane run 45). A feed buffer puts each group's long wire
# on its input, driven by a tree buffer, and drives its gates over a few
# microns; the tap and the feed buffer's size are chosen by timing them.
set taken {}
set gate_roots $clock_root_nets
if {[info exists gate_clone_sinks]} {
  set gate_roots {}
}

# Ungated registers of a root and its gates' pins
proc root_sinks {root} {
  lassign [walk_tree $root] nets sinks
  set register_latencies {}
  set gates {}
  foreach iterm $sinks {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master_name]} {
      lappend gates $iterm
    } elseif {[get_property [get_pins [iterm_name $iterm]] is_register_clock]} {
      lappend register_latencies [slow_latency [iterm_name $iterm]]
    }
  }
  return [list $nets $register_latencies $gates]
}

# Registers behind a list of gate pins
proc gated_registers {gate_iterms} {
  set pins {}
  foreach gate $gate_iterms {
    lassign [walk_tree [[[[$gate getInst] findITerm GCLK] getNet] getName]] gated_nets gated_sinks
    foreach iterm $gated_sinks {
      lappend pins [iterm_name $iterm]
    }
  }
  return $pins
}

if {![info exists gate_feed_span]} {
  foreach root $gate_roots {
    lassign [root_sinks $root] nets register_latencies gates
    set target [median $register_latencies]
    puts [format "Clock root %s: %d registers at a median of %.1f ps, %d gates" $root [llength $register_latencies] $target [llength $gates]]
    foreach gate $gates {
      set gate_inst [$gate getInst]
      lassign [walk_tree [[[$gate_inst findITerm GCLK] getNet] getName]] gated_nets gated_sinks
      set gated_latency [median [lmap iterm $gated_sinks {slow_latency [iterm_name $iterm]}]]
      set branch_delay [expr {$gated_latency - [slow_latency [iterm_name $gate]]}]
      set tap [choose_tap $nets [expr {$target - $branch_delay}] [center $gate_inst] taken]
      set net [$gate getNet]
      if {$tap ne $net} {
        $gate disconnect
        $gate connect $tap
      }
    }
  }
} else {
  source $flow_dir/gate_balance.tcl
  set span [expr {round($gate_feed_span * $dbu)}]
  set feeds {}
  foreach root $gate_roots {
    lassign [root_sinks $root] nets register_latencies gates
    puts [format "Clock root %s: %d registers at a median of %.1f ps, %d gates" $root [llength $register_latencies] \
      [median $register_latencies] [llength $gates]]
    if {![llength $gates]} {
      continue
    }
    # Groups by place: no wider than the span, no more than the limit
    set groups {}
    foreach group [split_by_size $gates $span] {
      if {[llength $group] > $gate_feed_limit} {
        lappend groups {*}[split_group $group [expr {int(ceil(double([llength $group]) / $gate_feed_limit))}]]
      } else {
        lappend groups $group
      }
    }
    set index 0
    foreach group $groups {
      set xs [lsort -integer [lmap iterm $group {lindex [center [$iterm getInst]] 0}]]
      set ys [lsort -integer [lmap iterm $group {lindex [center [$iterm getInst]] 1}]]
      set middle [expr {[llength $group] / 2}]
      set feed [add_buffer [lindex $gate_feed_buffers 0] gate_feed_${root}_$index [lindex $xs $middle] [lindex $ys $middle]]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect [[$feed findITerm Y] getNet]
      }
      [$feed findITerm A] connect [$block findNet $root]
      dict set feeds [$feed getName] [list $root [gated_registers $group]]
      incr index
    }
    puts "Clock root $root: [llength $gates] gates behind $index feed buffers"
  }

  # Choose each feed buffer's tap and size
  # Each pass takes the root's ungated median anew, since the feeds load
  # the tree, and predicts each pair from the tap's latency, the feed's
  # own delay (its input to its registers' median, taken at its present
  # tap) and 1 ps for every 4 um of wire to the tap. The best predicted
  # pairs of each feed are then timed in place, and the closest kept.
  # A tap feeds at most gate_feed_taps feeds.
  set own_delay {}
  foreach size $gate_feed_buffers {
    dict for {feed_name entry} $feeds {
      [$block findInst $feed_name] swapMaster [[ord::get_db] findMaster $size]
    }
    estimate_parasitics -placement
    dict for {feed_name entry} $feeds {
      set registers [lindex $entry 1]
      dict set own_delay $feed_name $size [expr {[median [lmap pin $registers {slow_latency $pin}]] - [slow_latency $feed_name/A]}]
    }
  }
  for {set pass 0} {$pass < 3} {incr pass} {
    set root_state {}
    foreach root $gate_roots {
      lassign [root_sinks $root] nets register_latencies gates
      set tap_nets {}
      foreach entry $nets {
        lassign $entry net latency x y
        if {[$net getFirstOutput] eq "NULL" || [string match gate_feed_* [$net getName]]} {
          continue
        }
        lappend tap_nets $entry
      }
      dict set root_state $root [list $tap_nets [median $register_latencies]]
    }
    set taken {}
    dict for {feed_name entry} $feeds {
      lassign $entry root registers
      lassign [dict get $root_state $root] tap_nets target
      set feed [$block findInst $feed_name]
      set place [center $feed]
      set pairs {}
      foreach tap_entry $tap_nets {
        lassign $tap_entry net latency x y
        if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $gate_feed_taps} {
          continue
        }
        set distance [expr {(abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / double($dbu)}]
        foreach size $gate_feed_buffers {
          set predicted [expr {$latency + [dict get $own_delay $feed_name $size] + $distance / 4.0}]
          lappend pairs [list $net $size [expr {abs($predicted - $target) + $distance / 4.0}]]
        }
      }
      set pairs [lrange [lsort -real -index 2 $pairs] 0 [expr {$gate_feed_trials - 1}]]
      set input [$feed findITerm A]
      set best_error 1e9
      foreach pair $pairs {
        lassign $pair net size
        $input disconnect
        $input connect $net
        $feed swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set error [expr {abs([median [lmap pin $registers {slow_latency $pin}]] - $target)}]
        if {$error < $best_error} {
          set best_error $error
          set best_net $net
          set best_size $size
        }
      }
      $input disconnect
      $input connect $best_net
      $feed swapMaster [[ord::get_db] findMaster $best_size]
      dict incr taken [$best_net getName]
    }
    estimate_parasitics -placement
    dict for {feed_name entry} $feeds {
      set feed [$block findInst $feed_name]
      dict set own_delay $feed_name [[$feed getMaster] getName] \
        [expr {[median [lmap pin [lindex $entry 1] {slow_latency $pin}]] - [slow_latency $feed_name/A]}]
    }
  }
  foreach root $gate_roots {
    lassign [root_sinks $root] nets register_latencies gates
    puts [format "Clock root %s: ungated registers from %.1f to %.1f ps, median %.1f ps" $root \
      [tcl::mathfunc::min {*}$register_latencies] [tcl::mathfunc::max {*}$register_latencies] [median $register_latencies]]
  }
  dict for {feed_name entry} $feeds {
    lassign $entry root registers
    set feed [$block findInst $feed_name]
    set latencies [lmap pin $registers {slow_latency $pin}]
    puts [format "Feed %s: %d registers from %.1f to %.1f ps, median %.1f ps, from %s through %s" $feed_name \
      [llength $registers] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [median $latencies] \
      [[[$feed findITerm A] getNet] getName] [[$feed getMaster] getName]]
  }
}
estimate_parasitics -placement

# Hang each SRAM's clock pins on a buffer of their own
# The buffer stands at the pins and is fed from the tree net that clocks
# the SRAM sram_clock_offset early against the registers that launch
# into it. A buffer at the tapped net's driver would leave the whole
# branch wire on its output, where the wire's delay hardly shrinks at FF.
set offsets {}
set branches {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_iterms {}
  set root ""
  foreach pin $sram_clock_pins {
    set property [odb::dbStringProperty_find $inst clock_net_$pin]
    if {$property ne "NULL"} {
      lappend clock_iterms [$inst findITerm $pin]
      set root [$property getValue]
    }
  }
  if {![llength $clock_iterms]} {
    continue
  }
  set inst_name [$inst getName]
  set data_pins [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]
  set launch_clock_pins {}
  foreach startpoint [get_fanin -to $data_pins -startpoints_only -flat] {
    if {[get_property $startpoint is_port]} {
      continue
    }
    set launch_clock_pins [concat $launch_clock_pins [get_pins -of_objects [get_cells -of_objects $startpoint] -filter "is_register_clock"]]
  }
  set launch_clock_pins [lsort -unique [lmap pin $launch_clock_pins {get_full_name $pin}]]
  set launch_latency [median [lmap pin $launch_clock_pins {slow_latency $pin}]]
  set target [expr {$launch_latency - $sram_clock_offset}]

  set buffer_name [string map {/ _ . _} $inst_name]_clock_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] $buffer_name]
  set clock_net [odb::dbNet_create $block ${buffer_name}_out]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  foreach iterm $clock_iterms {
    $iterm connect $clock_net
  }
  set buffer_input [$buffer findITerm A]
  set pin_box [[lindex $clock_iterms 0] getBBox]
  set macro_box [$inst getBBox]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set buffer_x [expr {[$macro_box xMin] - 3 * $dbu}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $dbu}]
  }
  $buffer setLocation $buffer_x [$pin_box yMin]
  $buffer setPlacementStatus PLACED

  # Try the tree nets nearest the SRAM with each buffer size, and keep the best
  # The offset is made by the sized buffer beside the macro, so that it
  # tracks the trunk across corners, not by a long branch from the root.
  # A level without sized SRAM buffers also tries a branch of its own
  # from the clock pin, once for each clock.
  set candidates {}
  if {[info exists sram_clock_buffers]} {
    set buffer_sizes $sram_clock_buffers
  } else {
    set buffer_sizes [list $sram_clock_buffer]
    if {![dict exists $branches $root]} {
      set root_net [$block findNet $root]
      set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] sram_branch_$root]
      set branch_net [odb::dbNet_create $block sram_branch_${root}_out]
      $branch_net setSigType CLOCK
      [$branch_buffer findITerm A] connect $root_net
      [$branch_buffer findITerm Y] connect $branch_net
      set root_driver [$root_net getFirstOutput]
      if {$root_driver eq "NULL"} {
        set root_box [[lindex [$root_net getBTerms] 0] getBBox]
      } else {
        set root_box [[$root_driver getInst] getBBox]
      }
      set core [$block getCoreArea]
      $branch_buffer setLocation [$root_box xMin] [expr {max([$root_box yMin], [$core yMin]) + $dbu}]
      $branch_buffer setPlacementStatus PLACED
      dict set branches $root $branch_net
    }
    lappend candidates [list [dict get $branches $root] 0]
  }
  lassign [walk_tree $root] nets sinks
  foreach net [$block getNets] {
    if {[string match block_clock_${root}*_out [$net getName]] || [string match block_trunk_${root}*_out [$net getName]]} {
      set driver_inst [[$net getFirstOutput] getInst]
      lappend nets [list $net [slow_latency [iterm_name [$net getFirstOutput]]] {*}[center $driver_inst]]
    }
  }
  foreach entry $nets {
    lassign $entry net latency x y
    if {[$net getFirstOutput] ne "NULL" && $latency < $target - 20.0} {
      set distance [expr {abs($x - $buffer_x) + abs($y - [$pin_box yMin])}]
      lappend candidates [list $net $distance $latency]
    }
  }
  set candidates [lrange [lsort -integer -index 1 $candidates] 0 [expr {$sram_tap_candidates - 1}]]

  # Rank the pairs of tap and size by their predicted latency
  # The buffer's own delay for each size is measured once on the nearest
  # tap, and the best predicted pairs are then timed in place.
  set pairs {}
  if {[llength $buffer_sizes] > 1} {
    if {[$buffer_input getNet] ne "NULL"} {
      $buffer_input disconnect
    }
    $buffer_input connect [lindex $candidates 0 0]
    foreach size $buffer_sizes {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set own [expr {[slow_latency [iterm_name [lindex $clock_iterms 0]]] - [slow_latency [iterm_name $buffer_input]]}]
      foreach candidate $candidates {
        lassign $candidate net distance latency
        lappend pairs [list $net $size [expr {abs($latency + $own - $target)}]]
      }
    }
    set pairs [lrange [lsort -real -index 2 $pairs] 0 [expr {$sram_timed_pairs - 1}]]
  } else {
    foreach candidate $candidates {
      lappend pairs [list [lindex $candidate 0] $sram_clock_buffer 0]
    }
  }
  set best_error 1e9
  foreach pair $pairs {
    lassign $pair net size
    if {[$buffer_input getNet] ne "NULL"} {
      $buffer_input disconnect
    }
    $buffer_input connect $net
    $buffer swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set pin_latency [slow_latency [iterm_name [lindex $clock_iterms 0]]]
    if {abs($pin_latency - $target) < $best_error} {
      set best_error [expr {abs($pin_latency - $target)}]
      set tap $net
      set tap_size $size
    }
  }
  $buffer_input disconnect
  $buffer_input connect $tap
  $buffer swapMaster [[ord::get_db] findMaster $tap_size]
  estimate_parasitics -placement
  set pin_latency [slow_latency [iterm_name [lindex $clock_iterms 0]]]
  dict set offsets $inst_name [list $clock_iterms $launch_clock_pins $target]
  puts [format "%s: launch %.1f ps, target %.1f ps, pins %.1f ps from %s through %s" $inst_name $launch_latency $target $pin_latency [$tap getName] $tap_size]
}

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

# Legalize the new buffers
detailed_placement -max_displacement $detail_displacement
check_placement -verbose
estimate_parasitics -placement

# Write the offsets with the latencies they give at both corners
set table [open $out_dir/reports/clock_offsets.tsv w]
puts $table [join {pin path planned_offset_ps launch_ss_ps pin_ss_ps offset_ss_ps launch_ff_ps pin_ff_ps offset_ff_ps} "\t"]
dict for {inst_name entry} $offsets {
  lassign $entry clock_iterms launch_clock_pins target
  set launch_ss [median [lmap pin $launch_clock_pins {slow_latency $pin}]]
  set launch_ff [median [lmap pin $launch_clock_pins {fast_latency $pin}]]
  foreach iterm $clock_iterms {
    set pin_name [iterm_name $iterm]
    set pin_ss [slow_latency $pin_name]
    set pin_ff [fast_latency $pin_name]
    set path "[file dirname $inst_name] SRAM inputs and read data ([llength $launch_clock_pins] launching registers)"
    puts $table [format "%s\t%s\t%.0f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $pin_name $path $sram_clock_offset \
      $launch_ss $pin_ss [expr {$launch_ss - $pin_ss}] $launch_ff $pin_ff [expr {$launch_ff - $pin_ff}]]
  }
}
close $table

# Hold at the SRAM inputs at FF, before any hold repair
set sram_inputs {}
dict for {inst_name entry} $offsets {
  set sram_inputs [concat $sram_inputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]]
}
report_checks -path_delay min -scenes fast -to $sram_inputs -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  > $out_dir/reports/clock_offsets.sram_hold.txt
puts [format "Worst hold slack at the SRAM inputs at FF: %.1f ps" \
  [tcl::mathfunc::min {*}[lmap pin $sram_inputs {get_property $pin slack_min}]]]

report_clock_latency -scenes slow -digits 1 > $out_dir/reports/clock_offsets.latency.txt
save_checkpoint clock_offsets
