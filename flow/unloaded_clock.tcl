# Routed removal of clock buffers that drive nothing
#
# The clock offsets stage splits the core clock's root multiplexer with a
# buffer (root_split_<root>) and gives each column a branch and two
# feeders (column_branch_<n>, column_feed_<n>_<stage>); it then hangs each
# group's root on the branch or feeder whose latency suits it best. It
# does not take out what it empties: in run 41's and run 42's databases
# root_split_core_clock drove only a chain of seven BUFx12f buffers that
# the repair after placement had put on its net, the last of them with no
# load, and the second feeders of columns 2, 3, 4 and 6 drove nothing.
# Twelve clock buffers toggled at the core clock without a load, and two
# of them loaded a net of the clock path (the root multiplexer's output
# and each of those columns' first feeder).
#
# This stage reads the last routed repair's database and takes out every
# buffer or inverter on a clock net whose output net has no load, again
# until none is left. The tree builder's dummy loads (clkload*) have no
# output net and stay: they balance the tree by design. Each removed
# cell's output net goes with it, and each net that lost a load has its
# wire taken off and is routed again in detail within its own guides,
# with the keep-out strips beside the trunk's wide wires, so that no wire
# ends in a stub where a pin was. Any routing marker, antenna violation
# or unrouted net stops the stage. The gaps left in the rows are filled
# at the finish, with the rest of the fill.

source [file dirname [file normalize [info script]]]/common.tcl
source $flow_dir/parasitics.tcl
source $flow_dir/$design/config.tcl
source $flow_dir/$design/backend.tcl
source $flow_dir/trunk_keepout.tcl

set ::clock_tree_built 1
set eco_from $::env(ECO_FROM)
set eco_stage $::env(ECO_STAGE)
read_db $out_dir/$eco_from.odb
source $platform_dir/setRC.tcl
read_constraints $::env(SDC_FUNC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# A net's loads: input pins of cells and output ports
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Buffers and inverters on clock nets whose output net has no load
proc unloaded_clock_cells {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore]} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
      continue
    }
    set input_net [[lindex $inputs 0] getNet]
    set output_net [[lindex $outputs 0] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL" || [$input_net getSigType] ne "CLOCK"} {
      continue
    }
    if {[net_loads $output_net] == 0} {
      lappend found $inst
    }
  }
  return $found
}

set clock_lengths [clock_wire_lengths $block]
set removed {}
set touched {}
while {1} {
  set cells [unloaded_clock_cells $block]
  if {![llength $cells]} {
    break
  }
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      }
    }
    set output_name [$output_net getName]
    set input_name [$input_net getName]
    puts "Unloaded clock cell [$inst getName] ($master): input $input_name, output $output_name"
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    dict set touched $input_name 1
    dict unset touched $output_name
  }
}
puts "[llength $removed] unloaded clock cells removed"

# Route again each remaining net that lost a load
set rerouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_loads $net] == 0} {
    continue
  }
  if {![llength [$net getGuides]]} {
    error "net $name lost a load and has no guides to be routed again"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $net
}
puts "[llength $rerouted] nets that lost a load to route again: [lmap net $rerouted {$net getName}]"

if {[llength $rerouted]} {
  set strips [trunk_keepout_add $block $clock_ndr_layers clock_trunk]
  detailed_route -output_drc $out_dir/reports/$eco_stage.drc.rpt -verbose 1
  trunk_keepout_remove $strips
  if {![design_is_routed]} {
    error "unrouted nets left after routing the nets that lost a load"
  }
  set channel [open $out_dir/reports/$eco_stage.drc.rpt]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
  puts "Router markers after the removal: $markers"
  if {$markers} {
    error "$markers routing markers after routing the nets that lost a load"
  }
  if {[check_antennas -report_file $out_dir/reports/$eco_stage.antenna.txt]} {
    error "antenna violations after routing the nets that lost a load"
  }
}
report_clock_reroutes $clock_lengths [clock_wire_lengths $block]
if {[llength [unloaded_clock_cells $block]]} {
  error "unloaded clock cells left after the removal"
}

write_db $out_dir/$eco_stage.odb
read_extracted_parasitics $out_dir/$eco_stage.spef
report_stage $eco_stage
