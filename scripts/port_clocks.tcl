# Clock latency at the flux and register ports

source [file dirname [file normalize [info script]]]/../flow/common.tcl

# Read the routed top with its extracted wires at one corner
set ::clock_tree_built 1
read_db $out_dir/final.odb
source $platform_dir/setRC.tcl
read_spef $::env(SPEF)
read_constraints $::env(SDC_FUNC)
set corner [lindex $corners 0]
set tag [dict get $corner_tags $corner]

# Find the worst slack of the paths that a port starts or ends
proc worst_slack {side direction ports} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -$direction $ports -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no timed path $direction [get_full_name [lindex $ports 0]]"
  }
  return $worst
}

# Measure each interface's reference latency and its window
# The outside clock may arrive early by the smaller of the outputs' setup
# slack and the inputs' hold slack, and late by the smaller of the
# outputs' hold slack and the inputs' setup slack.
set report [open $::env(REPORT) w]
puts $report [join {corner interface clock reference_pin reference_latency_ps mean_latency_ps output_setup_ps output_hold_ps input_setup_ps input_hold_ps early_ps late_ps} "\t"]
foreach {interface clock outputs inputs} {
  flux core_clk {flux_valid flux_last flux_data*} {flux_ready}
  register reg_clk {reg_ack reg_rdata*} {reg_req reg_write reg_addr* reg_wdata*}
} {
  set chosen [array names ::clock_arrival::chosen $clock,*]
  if {[llength $chosen] != 1} {
    error "the SDC chose [llength $chosen] reference registers for $clock"
  }
  set reference [string range [lindex $chosen 0] [string length $clock,] end]
  set pin $::clock_arrival::chosen([lindex $chosen 0])
  set reference_latency [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  set mean_latency [mean_clock_arrival $clock]
  set output_setup [worst_slack max to [get_ports $outputs]]
  set output_hold [worst_slack min to [get_ports $outputs]]
  set input_setup [worst_slack max from [get_ports $inputs]]
  set input_hold [worst_slack min from [get_ports $inputs]]
  set early [expr {min($output_setup, $input_hold)}]
  set late [expr {min($output_hold, $input_setup)}]
  puts $report [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $tag $interface $clock $reference \
    $reference_latency $mean_latency $output_setup $output_hold $input_setup $input_hold $early $late]
  puts [format "%s %s ports: %s latency %.1f ps at %s (mean %.1f ps), early by at most %.1f ps, late by at most %.1f ps" \
    $tag $interface $clock $reference_latency $reference $mean_latency $early $late]
}
close $report
