# Clock path from the corner pin to the lanes' clock pins, stage by stage
#
# Prints the late arrival at SS of every pin on the clock path to each
# lane pin named in TRACE_PINS (default: lanes 2 and 7), from the
# database and SPEF in OUT_DIR (final.odb, final.spef), one corner
# loaded. Used to compare the routed trunk of two runs (see the run
# records); it judges nothing.
#
#   DESIGN=hfe_top OUT_DIR=build/hfe_top CORNERS=slow ... \
#     openroad -no_init -no_splash -exit scripts/clock_path_trace.tcl
source [file dirname [file normalize [info script]]]/../flow/common.tcl
set ::clock_tree_built 1
read_db $out_dir/final.odb
source $platform_dir/setRC.tcl
read_constraints $::env(SDC_FUNC)
read_spef $out_dir/final.spef
set targets {u_lane2/core_clk u_lane7/core_clk}
if {[info exists ::env(TRACE_PINS)]} {
  set targets $::env(TRACE_PINS)
}
foreach target $targets {
  puts "== $target"
  set pin [get_pins $target]
  set rows {}
  while 1 {
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    lappend rows [format "  %-60s %8.1f  net %s" [get_full_name $pin] [get_property $pin arrival_max_rise] [get_full_name $net]]
    if {[llength $drivers] == 0} { break }
    set drv [lindex $drivers 0]
    set cell [get_cells -of_objects $drv]
    lappend rows [format "  %-60s %8.1f  %s" [get_full_name $drv] [get_property $drv arrival_max_rise] [get_property $cell ref_name]]
    set ins [get_pins -of_objects $cell -filter "direction == input"]
    set best ""
    set best_arr -1e9
    foreach in $ins {
      set a [get_property $in arrival_max_rise]
      if {$a ne "" && $a > $best_arr && [llength [get_property $in clocks]] } { set best $in; set best_arr $a }
    }
    if {$best eq ""} { break }
    set pin $best
  }
  foreach r [lreverse $rows] { puts $r }
}
