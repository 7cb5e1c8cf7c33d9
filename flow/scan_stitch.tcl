# Scan chain stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock gate of a register, traced back through buffers
# A register behind no gate, on the free tree, gets an empty name.
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      return [$driver getName]
    }
    if {![string match BUF* $master_name]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Chain unit of registers with their centre
proc chain_unit {flops} {
  set sum_x 0
  set sum_y 0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list $flops [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}

# Order units along a loop through their area, by their centres
# The west half of the registers is taken northward and the east half
# back southward, in rows of four cell heights, so that both ends of the
# chain lie at the south edge next to the scan pins.
proc loop_order {units} {
  global dbu
  set units [lsort -integer -index 1 $units]
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 0]]
  }
  set row [expr {round(4 * 0.27 * $dbu)}]
  set keyed {}
  set taken 0
  foreach unit $units {
    lassign $unit flops x y
    set direction [expr {$taken < $count / 2 ? 1 : -1}]
    set band [expr {$direction * ($y / $row)}]
    set along [expr {($band % 2 == 0) ? $x : -$x}]
    lappend keyed [list $unit $direction $band $along]
    incr taken [llength $flops]
  }
  set keyed [lsort -integer -index 3 $keyed]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -decreasing -index 1 $keyed]
  return [lmap entry $keyed {lindex $entry 0}]
}

# Order a gate's registers by halving
# Each half is cut along the longer side of the registers' spread, as the
# clock tree stage cuts a large gate into copies, so that the registers
# of each copy stay together in the chain.
proc halving_order {flops} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set keyed [lmap inst $flops {list $inst [lindex [$inst getLocation] $axis]}]
  set sorted [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]
  set half [expr {[llength $sorted] / 2}]
  set first [halving_order [lrange $sorted 0 [expr {$half - 1}]]]
  set second [halving_order [lrange $sorted $half end]]

  # Join the halves at their nearest ends
  set best {}
  foreach head [list $first [lreverse $first]] {
    foreach tail [list $second [lreverse $second]] {
      set distance [flop_distance [lindex $head end] [lindex $tail 0]]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance [concat $head $tail]]
      }
    }
  }
  return [lindex $best 1]
}

# Distance between two registers in database units
proc flop_distance {first second} {
  lassign [$first getLocation] first_x first_y
  lassign [$second getLocation] second_x second_y
  return [expr {abs($first_x - $second_x) + abs($first_y - $second_y)}]
}

# Remove the buffers and tie that drove a scan_out port in the RTL
# Each is removed only once nothing else reads its output.
proc remove_old_driver {net} {
  while {$net ne "NULL"} {
    set driver "NULL"
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads} {
      return
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(BUF|TIE)} $master_name]} {
      return
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    puts "Removed $master_name [$inst getName], which drove a scan_out port low"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Sort the scan flops by clock domain
set domain_of {}
foreach {clock ports} $scan_chains {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set domain_of [$inst getName] $clock
    }
  }
}
set domain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $domain_of [$inst getName]]} {
    error "scan flop [$inst getName] is on none of the chain clocks [dict keys $scan_chains]"
  }
  dict lappend domain_flops [dict get $domain_of [$inst getName]] $inst
}

# Group each domain's registers by clock gate
# The scan flop keeps its scan-input hold check in functional mode, and
# registers behind different gates are clocked apart, so every hop
# between two gates costs hold buffers. The registers of each gate form
# one unit of the chain, and each register on the free tree a unit of
# its own.
set scan_tie_net [$block findNet scan_input_tie]
set gate_of {}
foreach {clock ports} $scan_chains {
  set gate_flops {}
  set units {}
  foreach inst [dict get $domain_flops $clock] {
    set gate [clock_gate_of $inst]
    dict set gate_of $inst $gate
    if {$gate eq ""} {
      lappend units [chain_unit [list $inst]]
    } else {
      dict lappend gate_flops $gate $inst
    }
  }
  dict for {gate flops} $gate_flops {
    lappend units [chain_unit $flops]
  }

  # Cut the units into chains of equal length by x
  # A gate whose registers straddle a cut is split there by x.
  set count [llength [dict get $domain_flops $clock]]
  set chain_count [llength $ports]
  set chain_units [dict create]
  set chain 0
  set taken 0
  foreach unit [lsort -integer -index 1 $units] {
    set flops [lindex $unit 0]
    while {[llength $flops]} {
      set room [expr {($chain + 1) * $count / $chain_count - $taken}]
      if {$room <= 0} {
        incr chain
        continue
      }
      if {[llength $flops] > $room} {
        set flops [lmap entry [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [$inst getLocation] 0]}]] {lindex $entry 0}]
      }
      set part [lrange $flops 0 [expr {$room - 1}]]
      dict lappend chain_units $chain [chain_unit $part]
      incr taken [llength $part]
      set flops [lrange $flops [llength $part] end]
    }
  }

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    # Order the units by place, and each gate's registers within its unit
    # A gate's registers start at the end nearer the previous register.
    set order {}
    foreach unit [loop_order [dict get $chain_units $chain]] {
      set flops [halving_order [lindex $unit 0]]
      if {[llength $order] && [flop_distance [lindex $order end] [lindex $flops end]] < [flop_distance [lindex $order end] [lindex $flops 0]]} {
        set flops [lreverse $flops]
      }
      lappend order {*}$flops
    }

    # Move the last flop that is not a synchronizer's first stage to the end
    # A chain that ended on a first stage would join two clocks there.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![string match *first_stage* [[lindex $order $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "chain on scan_in\[[lindex $ports $chain]\] holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # Count the hops between registers of different gates
    set gate_hops 0
    foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
      if {[dict get $gate_of $previous] ne [dict get $gate_of $inst]} {
        incr gate_hops
      }
    }

    # Connect each scan input to the port or to the previous flop
    set port [lindex $ports $chain]
    set scan_in_term [$block findBTerm "scan_in\[$port\]"]
    set scan_out_term [$block findBTerm "scan_out\[$port\]"]
    if {$scan_in_term eq "NULL" || $scan_out_term eq "NULL"} {
      error "no scan_in\[$port\] or scan_out\[$port\] port"
    }
    set previous_net [$scan_in_term getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_in\[$port\]"]
      $scan_in_term connect $previous_net
    }
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous_net
      set output [$inst findITerm QN]
      set previous_net [$output getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "[$inst getName]_scan_output"]
        $output connect $previous_net
      }
    }

    # End a chain of a clock listed in scan_retime through one more scan
    # flop on the named port's clock. The lane's event chain so leaves the
    # partition on core_clk, which carries scan_clk in shift mode, and the
    # lane's timing view has no output arc from evt_clk. The flop's data
    # input is tied low: in functional mode scan_out stays constant.
    if {[info exists scan_retime] && [dict exists $scan_retime $clock]} {
      set retime_port [dict get $scan_retime $clock]
      set retime_term [$block findBTerm $retime_port]
      if {$retime_term eq "NULL" || [$retime_term getNet] eq "NULL"} {
        error "no $retime_port port with a net to retime chain $port"
      }
      set last_flop [lindex $order end]
      lassign [$last_flop getLocation] last_x last_y
      set retime_name "scan_retime_$port"
      set retime [odb::dbInst_create $block [$last_flop getMaster] $retime_name]
      set retime_tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] "${retime_name}_tie"]
      set retime_tie_net [odb::dbNet_create $block "${retime_name}_low"]
      $retime_tie_net setSigType SIGNAL
      [$retime_tie findITerm L] connect $retime_tie_net
      [$retime findITerm D] connect $retime_tie_net
      [$retime findITerm CLK] connect [$retime_term getNet]
      [$retime findITerm SE] connect [[$block findBTerm scan_en] getNet]
      [$retime findITerm SI] connect $previous_net
      set previous_net [odb::dbNet_create $block "${retime_name}_scan_output"]
      [$retime findITerm QN] connect $previous_net
      foreach inst [list $retime $retime_tie] {
        $inst setLocation $last_x $last_y
        $inst setPlacementStatus PLACED
      }
      lappend order $retime
    }

    # Drive the scan_out port from the chain's last flop
    set old_net [$scan_out_term getNet]
    if {$old_net ne "NULL"} {
      $scan_out_term disconnect
      remove_old_driver $old_net
    }
    $scan_out_term connect $previous_net
    puts "Chain scan_in\[$port\] to scan_out\[$port\] on $clock: [llength $order] flops, $gate_hops hops between clock gates, ending at [[lindex $order end] getName]"
  }
}

# Remove the temporary tie once no scan input uses it
if {$scan_tie_net eq "NULL"} {
  error "the scan input tie net is missing"
}
set left [llength [$scan_tie_net getITerms]]
if {$left != 1} {
  error "[expr {$left - 1}] scan inputs still on the temporary tie"
}
set scan_tie [$block findInst scan_input_tie]
odb::dbNet_destroy $scan_tie_net
odb::dbInst_destroy $scan_tie
