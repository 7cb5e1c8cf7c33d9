# SRAM clock latency from the top's core_clk pin

set corner $::env(CORNER)
set lane_dir $::env(LANE_DIR)
set top_dir $::env(TOP_DIR)
set report $::env(REPORT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
puts "Flat clock latency of hfe_top at $corner"

# Read the corner's libraries
# The kit's libraries give a few timing groups on outputs, which OpenSTA
# reports for every cell.
sta::suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# Link the top with its lanes
read_verilog $lane_dir/final.v
read_verilog $top_dir/final.v
link_design hfe_top
set lane_instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == hfe_lane" *] {get_full_name $cell}]]
if {[llength $lane_instances] != 8} {
  error "found [llength $lane_instances] hfe_lane instances, not 8"
}

# Read each level's extracted wires
# The flow's SPEF names hierarchy with /, which the netlists keep inside
# their flat names, so a copy beside the report takes | as the divider.
foreach {level level_dir} [list top $top_dir lane $lane_dir] {
  set copy [file rootname $report].$level.spef
  exec sed -e {s/^\*DIVIDER \/$/*DIVIDER |/} $level_dir/reports/skew_schedule.spef > $copy
  dict set spef_copies $level $copy
}
read_spef [dict get $spef_copies top]
foreach lane $lane_instances {
  read_spef -path $lane [dict get $spef_copies lane]
}
puts "Read the extracted wires of the top and of $lane_instances"

# Read the functional constraints
set ::clock_tree_built 1
source $::env(SDC_FUNC)

# Pick the median of a list
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Take the late arrival at SS and the early one at FF
proc latency {pin} {
  global corner
  if {$corner eq "FF"} {
    return [get_property $pin arrival_min_rise]
  }
  return [get_property $pin arrival_max_rise]
}

# Measure each SRAM clock pin against the registers that launch into its SRAM
set table [open $report w]
puts $table [join {level instance pin path planned_offset_ps pin_latency_ps launch_latency_ps offset_ps} "\t"]
foreach {level prefixes} [list hfe_top {""} hfe_lane [lmap lane $lane_instances {string cat $lane /}]] {
  set level_dir [expr {$level eq "hfe_top" ? $top_dir : $lane_dir}]
  set channel [open $level_dir/reports/skew_schedule.tsv]
  gets $channel header
  set rows [split [string trim [read $channel]] \n]
  close $channel
  foreach row $rows {
    lassign [split $row \t] row_level pin_name path planned
    foreach prefix $prefixes {
      set pin [sta::find_pin $prefix$pin_name]
      if {$pin eq "NULL"} {
        error "no pin $prefix$pin_name in the flat netlist"
      }
      set data_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
      set launch {}
      foreach startpoint [get_fanin -to $data_pins -startpoints_only -flat] {
        if {![get_property $startpoint is_port]} {
          foreach clock_pin [get_pins -of_objects [get_cells -of_objects $startpoint] -filter "is_register_clock"] {
            lappend launch [latency $clock_pin]
          }
        }
      }
      set instance [expr {$prefix eq "" ? "hfe_top" : [string trimright $prefix /]}]
      set pin_latency [latency $pin]
      set launch_latency [median $launch]
      puts $table [format "%s\t%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $level $instance $pin_name $path $planned \
        $pin_latency $launch_latency [expr {$launch_latency - $pin_latency}]]
    }
  }
  puts "Measured the SRAM clock pins of $level"
}
close $table
puts "Wrote $report"
