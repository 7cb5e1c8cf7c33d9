# Clock tree synthesis

source [file dirname [file normalize [info script]]]/common.tcl
source $flow_dir/$design/config.tcl
source $flow_dir/$design/backend.tcl

open_checkpoint place
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on M5
# The platform's clock figure of 51 ohm/um is far above the 19 ohm/um of
# the M4 to M6 wires that the tree is routed on.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move each pinned root multiplexer to its clock pin
# Placement spreads the multiplexer's gates like data logic, and the tree
# builder moves the output gate, the driver of the tree's root net, up
# to 60 um toward the sinks and repeats the wire behind it. That output
# gate then drove 220 um of wire to the tree's root buffer, which cost
# about 390 ps at SS ahead of the first tree buffer.
if {[info exists pinned_clock_roots]} {
  foreach root $pinned_clock_roots {
    set root_net [$block findNet $root]
    set output_gate [[$root_net getFirstOutput] getInst]
    set multiplexer [regsub {\.u_output_gate$} [$output_gate getName] {}]
    set func_gate [$block findInst $multiplexer.u_func_gate]
    set test_gate [$block findInst $multiplexer.u_test_gate]
    set select_inverter [$block findInst $multiplexer.u_select_inverter]
    set clock_port [lindex [[[$func_gate findITerm A] getNet] getBTerms] 0]
    set port_box [$clock_port getBBox]
    set pin_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set row_y [expr {[[$block getCoreArea] yMin] + $dbu}]
    set gates [list $select_inverter $func_gate $test_gate $output_gate]
    set column 0
    foreach inst $gates {
      $inst setLocation [expr {$pin_x + $column * $dbu}] $row_y
      $inst setPlacementStatus PLACED
      incr column
    }
    lappend pinned_gates {*}$gates
    puts "Moved $multiplexer to [$clock_port getName]"
  }

  # Legalize the gates and hold them at the pin
  detailed_placement -max_displacement $detail_displacement
  foreach inst $pinned_gates {
    $inst setPlacementStatus FIRM
  }
}

# Take the SRAM and block clock pins off the clock nets
# The tree builder would balance them with the registers. They are hung
# back on the finished tree (clock_offsets.tcl), so that each SRAM is
# clocked early and the blocks' registers meet the level's own, and each
# pin keeps the name of its clock net meanwhile.
set parked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [concat $sram_clock_pins $block_clock_pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    odb::dbStringProperty_create $inst clock_net_$pin [[$iterm getNet] getName]
    $iterm disconnect
    incr parked
  }
}
puts "Took $parked SRAM and block clock pins off the clock nets"

# Clone the large clock gates by place
# A gate over many registers needs a tree of its own, which the tree
# builder does not balance against the rest. A level that sets
# gate_clone_sinks splits each such gate's registers into compact groups
# of at most that many, halving the group along its longer side, and
# gives each group a copy of the gate with the same enables.
proc split_by_place {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list $iterm [lindex [[$iterm getInst] getLocation] $axis]]
  }
  set sorted [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_place [lrange $sorted $half end] $limit]]
}

# Half-perimeter of the places of a list of pins, in database units
proc pin_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# One level of enable buffers: the pins in groups of at most limit by
# place, each group behind a buffer at its centre on the enable net.
# Returns the new buffers' inputs.
proc buffer_enable_groups {iterms limit net_name level} {
  global block enable_master enable_buffers
  set drivers {}
  set index 0
  foreach group [split_by_place $iterms $limit] {
    set buffer [odb::dbInst_create $block $enable_master ${net_name}_enable_${level}_$index]
    set buffer_net [odb::dbNet_create $block ${net_name}_enable_${level}_${index}_out]
    [$buffer findITerm Y] connect $buffer_net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $buffer_net
    }
    [$buffer findITerm A] connect [$block findNet $net_name]
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
    incr index
    incr enable_buffers
  }
  return $drivers
}

# The registers behind a gate, through the buffers that the repairs put
# on its long net; the buffers are returned for removal
proc gated_sinks {net} {
  set sinks {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lassign [gated_sinks [[$inst findITerm Y] getNet]] more_sinks more_buffers
      lappend sinks {*}$more_sinks
      lappend buffers {*}$more_buffers
    } else {
      lappend sinks $iterm
    }
  }
  return [list $sinks $buffers]
}

if {[info exists gate_clone_sinks]} {
  set cloned 0
  set removed 0
  set gate_master [[ord::get_db] findMaster $gate_cell]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    lassign [gated_sinks $gated_net] sinks buffers
    if {[llength $sinks] <= $gate_direct_sinks} {
      continue
    }

    # Take the registers off the gate and its buffers
    foreach iterm $sinks {
      $iterm disconnect
    }
    foreach buffer [lreverse $buffers] {
      set output_net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {$output_net ne "NULL" && $output_net ne $gated_net && [llength [$output_net getITerms]] == 0} {
        odb::dbNet_destroy $output_net
      }
      incr removed
    }

    # Give each group a gate at its centre, the first group the original
    set index 0
    foreach group [split_by_place $sinks $gate_clone_sinks] {
      if {$index == 0} {
        set gate $inst
        set group_net $gated_net
      } else {
        set gate [odb::dbInst_create $block $gate_master [$inst getName]_clone_$cloned]
        set group_net [odb::dbNet_create $block [$gated_net getName]_clone_$cloned]
        $group_net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$gate findITerm GCLK] connect $group_net
        incr cloned
      }
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm connect $group_net
      }
      $gate setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $gate setPlacementStatus PLACED
      incr index
    }
  }
  puts "Removed $removed buffers behind the large clock gates"
  puts "Cloned the large clock gates into $cloned more gates of at most $gate_clone_sinks registers"

  # Buffer the clock gates' enables by place
  # The copies share their original's enables. The test enable is held
  # by case analysis in both modes, so the repairs leave it unbuffered
  # (0.92 ns of slew in run 20), and one enable gate drove 16 copies with
  # 0.97 ns of slew. Each level of buffers drives at most
  # enable_group_size pins, grouped by place.
  set enable_master [[ord::get_db] findMaster $enable_buffer]
  set enable_nets {}
  set test_enable_nets {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach pin {SE ENA} {
        set enable_net [[$inst findITerm $pin] getNet]
        if {$enable_net ne "NULL"} {
          dict lappend enable_nets [$enable_net getName] [$inst findITerm $pin]
          if {$pin eq "SE"} {
            dict set test_enable_nets [$enable_net getName] 1
          }
        }
      }
    }
  }
  set enable_buffers 0
  dict for {net_name iterms} $enable_nets {
    set level 0
    while {[llength $iterms] > $enable_group_size} {
      set iterms [buffer_enable_groups $iterms $enable_group_size $net_name $level]
      incr level
    }
    # Test enables whose drivers spread wider than enable_max_span get
    # further levels of two by place, each buffer at the middle of its
    # pair. In run 24 the last level's eight buffers lay along 290 um of
    # one scan-enable net whose driver stood at its east end: 0.73 ns of
    # slew at SS. The functional enables are left to the timing repairs,
    # which see them switch.
    if {[info exists enable_max_span] && [dict exists $test_enable_nets $net_name]} {
      while {[llength $iterms] > 1 && [pin_span $iterms] > $enable_max_span * $dbu} {
        set iterms [buffer_enable_groups $iterms 2 $net_name $level]
        incr level
      }
    }
  }
  puts "Buffered the clock gates' enables with $enable_buffers buffers"

  # Split the level's own clock sinks into groups near their sinks
  # Each group gets a tree of its own under a root buffer in the row
  # below the blocks' clock pins: the registers and the clock gates of
  # each column under a block, and the port registers beside their pins.
  # The groups are hung on the blocks' trunk after this stage
  # (clock_offsets.tcl), so that every sink class sees about the same
  # repeated wire and buffers as the blocks' registers.
  set root_master [[ord::get_db] findMaster $clock_root_buffer]
  set root_net [$block findNet $column_clock_root]
  set block_xs {}
  foreach inst [$block getInsts] {
    foreach pin $block_clock_pins {
      if {[odb::dbStringProperty_find $inst clock_net_$pin] ne "NULL"} {
        set pin_box [[$inst findITerm $pin] getBBox]
        lappend block_xs [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set group_row_y [expr {[$pin_box yMin] - $group_root_depth * $dbu}]
      }
    }
  }
  set block_xs [lsort -integer $block_xs]
  set column_edges {}
  for {set index 1} {$index < [llength $block_xs]} {incr index} {
    lappend column_edges [expr {([lindex $block_xs [expr {$index - 1}]] + [lindex $block_xs $index]) / 2}]
  }

  # Port registers
  set port_registers {}
  foreach port [get_ports $port_group_ports] {
    if {[get_property $port direction] eq "output"} {
      set points [get_fanin -to $port -startpoints_only -flat]
    } else {
      set points [get_fanout -from $port -endpoints_only -flat]
    }
    foreach point $points {
      if {![get_property $point is_port]} {
        dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects $point]] getName] 1
      }
    }
  }

  # Sort the sinks into groups
  set groups {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set column 0
    foreach edge $column_edges {
      if {$x > $edge} {
        incr column
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set group column_gates_$column
    } elseif {[dict exists $port_registers [$inst getName]]} {
      set group port_clock
    } else {
      set group column_clock_$column
    }
    dict lappend groups $group $iterm
  }

  # Give each group its root buffer, fed from the root until the trunk exists
  set group_nets {}
  dict for {group iterms} $groups {
    set sum_x 0
    foreach iterm $iterms {
      incr sum_x [lindex [[$iterm getInst] getLocation] 0]
    }
    set group_buffer [odb::dbInst_create $block $root_master ${group}_root]
    set group_net [odb::dbNet_create $block $group]
    $group_net setSigType CLOCK
    [$group_buffer findITerm Y] connect $group_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $group_net
    }
    [$group_buffer findITerm A] connect $root_net
    $group_buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {int($group_row_y)}]
    $group_buffer setPlacementStatus PLACED
    lappend group_nets $group
    puts "Group $group: [llength $iterms] sinks"
  }
  set column_group_nets $group_nets
  detailed_placement -max_displacement $detail_displacement
}

# Split the direct clock gates and place them at their registers
if {[info exists gate_split_sinks]} {
  source $flow_dir/gate_balance.tcl
  place_direct_gates $gate_direct_sinks $gate_split_sinks
}

# Size the clock gates to their load
# A gate with few registers drives them directly. A larger one keeps its
# output net, which is named to the tree builder below.
set tree_nets $clock_root_nets
set resized 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks [llength [$gated_net getITerms]]
  incr sinks -1
  if {$sinks <= $gate_direct_sinks} {
    $inst swapMaster [[ord::get_db] findMaster $gate_cell]
    incr resized
  } else {
    lappend tree_nets [$gated_net getName]
  }
}
if {[info exists column_group_nets]} {
  set tree_nets [lsearch -all -inline -not -exact $tree_nets $column_clock_root]
  lappend tree_nets {*}$column_group_nets
}
puts "Sized $resized clock gates as $gate_cell; trees on [join $tree_nets {, }]"

# Build the trees with LVT buffers
# Each clock gate is a sink of the tree above it, and the branches behind
# the gates are balanced after the tree (clock_offsets.tcl). The trunk
# rule is assigned below, since a rule applied by the tree builder stops
# the later timing repair (ODB-0445).
repair_clock_inverters
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -no_insertion_delay \
  -repair_clock_nets \
  -apply_ndr none

# Bring far leaf buffers to their registers
if {[info exists leaf_buffer_reach]} {
  source $flow_dir/gate_balance.tcl
  place_leaf_buffers $leaf_buffer_reach
}

# Give the trunk nets triple width and double spacing
# The deck forbids wires of an even multiple of the minimum width on M4
# and M5 (M4.W.3, M5.W.3), so the rule is three times as wide, not two.
# A trunk net drives only clock buffers and clock gates, no register.
# The net at the clock pin keeps the default rule, since a wide wire at
# the pin breaks the M5 shape rules there.
set tech [ord::get_db_tech]
set ndr_widths {}
set ndr_spacings {}
foreach layer_name $clock_ndr_layers {
  set layer [$tech findLayer $layer_name]
  lappend ndr_widths $layer_name [expr {3.0 * [$layer getWidth] / $dbu}]
  set spacing [expr {2 * [$layer getSpacing]}]
  # A level with clock_ndr_wide_spacing set also keeps the spacing that
  # the layer's table asks of a wire of the rule's width. On M4 to M7 a
  # wire wider than the minimum needs 72 nm to its neighbours, more than
  # twice the minimum spacing; the router held the rule's spacing and
  # sign-off's routing check found 20 M4 spacing markers against the
  # trunk in run 24.
  if {[info exists clock_ndr_wide_spacing] && $clock_ndr_wide_spacing} {
    set spacing [expr {max($spacing, [$layer getSpacing [expr {3 * [$layer getWidth]}] 0])}]
  }
  lappend ndr_spacings $layer_name [expr {double($spacing) / $dbu}]
}
create_ndr -name clock_trunk -width $ndr_widths -spacing $ndr_spacings
set trunk_rule [$block findNonDefaultRule clock_trunk]
# A level that sets tree_trunk_rule to 0 keeps the rule for the blocks'
# tree alone: at the top, the global router spent its iterations taking
# the rule off one congested tree net after another (run 19).
set trunk_nets 0
foreach net [$block getNets] {
  if {[info exists tree_trunk_rule] && !$tree_trunk_rule} {
    break
  }
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
    continue
  }
  if {[llength [$net getBTerms]]} {
    continue
  }
  set sinks 0
  set stages 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master_name] || [string match ICG* $master_name]} {
      incr stages
    } else {
      incr sinks
    }
  }
  if {$stages > 0 && $sinks == 0} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
puts "Assigned clock_trunk to $trunk_nets trunk nets"

# Put new cells inside a region into its group, since the detailed
# placer keeps every other cell out of a region. The tree builder's long
# wire repair put a buffer deep inside the top's west region in its
# first run on the port buffer row, which no legal place within the
# displacement limit could take.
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

# Legalize the tree buffers
detailed_placement -max_displacement $detail_displacement
check_placement -verbose

# Report the tree with propagated clocks
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
report_clock_latency -scenes slow -digits 1 > $out_dir/reports/cts.latency.txt
report_clock_skew -setup -scenes slow -digits 1 >> $out_dir/reports/cts.latency.txt
report_clock_skew -hold -scenes fast -digits 1 >> $out_dir/reports/cts.latency.txt

save_checkpoint cts
