# Stand-alone SDC of a routed level

source [file dirname [file normalize [info script]]]/../flow/common.tcl

set source_sdc $::env(SDC)
set view_sdc $::env(VIEW_SDC)

# Read the routed level with its extracted wires at every corner
set ::clock_tree_built 1
read_db $out_dir/final.odb
source $platform_dir/setRC.tcl
read_spef $::env(SPEF)

# Read the mode's SDC and collect each budget's reference register
read_constraints $source_sdc
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  set pin [string range $key [string length $clock,] end]
  if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
    error "$clock has two reference registers, [dict get $references $clock] and $pin"
  }
  dict set references $clock $pin
  puts "Port budgets of $clock count from $pin"
}

# Mark the clocks without a reference register
# Such a clock reaches no register of this level, as a lane's event
# clock does at the top.
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  if {![dict exists $references $clock] && ![llength [lindex [::clock_arrival::measure $clock] 1]]} {
    dict set references $clock ""
    puts "Port budgets of $clock count from its edge at the pin, since it reaches no register here"
  }
}

# Write the reference registers out in place of the sign-off procedures
# The delivered SDC must read without the sign-off tool, so its
# at_mean_arrival calls become a lookup of the registers chosen here.
set channel [open $source_sdc]
set lines [split [read $channel] \n]
close $channel
set propagate_condition "if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{"
set output {}
set replaced 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[string trim $line] eq "source /opt/signoff/sdc.tcl"} {
    lappend output "# Port budgets count from these registers, the nearest to each clock's"
    lappend output "# mean arrival at every corner on the routed level. A clock without one"
    lappend output "# reaches no register here, and its budgets count from its edge at the pin."
    lappend output "proc budget_reference {clock} {"
    lappend output "  set registers {"
    dict for {clock pin} $references {
      lappend output "    $clock {$pin}"
    }
    lappend output "  }"
    lappend output "  set register \[dict get \$registers \$clock\]"
    lappend output "  if \{\$register eq \"\"\} \{"
    lappend output "    return \[list -clock \$clock\]"
    lappend output "  \}"
    lappend output {  return [list -clock $clock -reference_pin [get_pins $register]]}
    lappend output "}"
    incr replaced
    continue
  }
  if {[string trim $line] eq $propagate_condition} {
    lappend output [string trim [lindex $lines [incr index]]]
    if {[string trim [lindex $lines [incr index]]] ne "\}"} {
      error "$source_sdc: the propagated clock block has more than one line"
    }
    continue
  }
  set line [string map {" once the tree exists" "" {[at_mean_arrival } {[budget_reference }} $line]
  if {[regexp {^\s*source\s} $line] || [string match */opt/signoff* $line] || [string match *at_mean_arrival* $line]} {
    error "$source_sdc: line [expr {$index + 1}] still needs the sign-off tool: $line"
  }
  lappend output $line
}
if {$replaced != 1} {
  error "$source_sdc sources the sign-off procedures $replaced times, not once"
}
set channel [open $view_sdc w]
puts -nonewline $channel [join $output \n]
close $channel
puts "Wrote $view_sdc with [dict size $references] reference registers"
