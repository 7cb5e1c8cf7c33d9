# Second session of a routed repair stage: the nets beside the held wires
#
# The routed repair holds the blocks' tree as special wires through its
# detailed routing (flow/hold_wires.tcl), and the router keeps the spacing
# along a special wire's shapes but not the corner spacing to its vias: in
# run 39 the routed repair left two M3 corner-spacing markers, each
# between a signal via that it had placed and a held net's via. The stage's
# first session names the nets that it rerouted whose metal stands corner
# to corner with a held net's metal, nearer than 100 nm, in
# reports/<stage>.corner_nets.txt. This session reads the stage's
# database, in which the held nets are signal nets again, takes the wires
# off those nets and routes them again in detail, with the keep-out strips
# of the first session beside the trunk's wide wires, and extracts the
# wires again. A trial on run 39's last routed repair that routed its two
# such nets again in this way ended with no marker and no clock net
# changed.

source [file dirname [file normalize [info script]]]/common.tcl
source $flow_dir/parasitics.tcl
source $flow_dir/$design/config.tcl
source $flow_dir/$design/backend.tcl
source $flow_dir/trunk_keepout.tcl

set eco_stage $::env(ECO_STAGE)
set list_file $out_dir/reports/$eco_stage.corner_nets.txt
if {![file exists $list_file]} {
  error "no list of nets beside the held wires: $list_file"
}
set file [open $list_file]
set names [split [string trim [read $file]] "\n"]
close $file
if {![llength $names]} {
  puts "No net stands corner to corner with the held wires"
  exit
}

set ::clock_tree_built 1
read_db $out_dir/$eco_stage.odb
source $platform_dir/setRC.tcl
read_constraints $::env(ECO_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set keepout {}
if {[info exists clock_ndr_wide_spacing] && $clock_ndr_wide_spacing} {
  set keepout [trunk_keepout_add $block $clock_ndr_layers clock_trunk]
}
# Pins that a previous try of this session found without an access point
# (DRT-1231, on nets that the round had not touched): their nets' wires
# are taken off too, and the round is run again (mk/backend.mk).
set pins_file $out_dir/reports/$eco_stage.access_pins.txt
if {[file exists $pins_file]} {
  set file [open $pins_file]
  foreach pin [split [string trim [read $file]] "\n"] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "pin $pin of the access list has no net"
    }
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      error "pin $pin of the access list is on clock net [[$iterm getNet] getName]"
    }
    set name [[$iterm getNet] getName]
    if {[lsearch -exact $names $name] < 0} {
      lappend names $name
      puts "Net $name of pin $pin, which had no access point, is routed again too"
    }
  }
  close $file
}
set clock_lengths [clock_wire_lengths $block]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "net $name of the list has no wire"
  }
  odb::dbWire_destroy [$net getWire]
}
puts "Routing [llength $names] nets again beside the blocks' tree"
detailed_route -output_drc $out_dir/reports/$eco_stage.corner.drc.rpt -verbose 1
if {![design_is_routed]} {
  error "unrouted nets left after the second round"
}
trunk_keepout_remove $keepout
report_clock_reroutes $clock_lengths [clock_wire_lengths $block]

write_db $out_dir/$eco_stage.odb
read_extracted_parasitics $out_dir/$eco_stage.spef
report_stage $eco_stage
