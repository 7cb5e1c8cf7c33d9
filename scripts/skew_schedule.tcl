# Skew schedule from the routed database

source [file dirname [file normalize [info script]]]/../flow/common.tcl
source $flow_dir/parasitics.tcl

set ::clock_tree_built 1
read_db $out_dir/final.odb
source $platform_dir/setRC.tcl
read_constraints $::env(SDC_FUNC)
read_extracted_parasitics $out_dir/reports/skew_schedule.spef

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Latency at SS (late) and FF (early), with the SDC's derates
proc latencies {pins} {
  set slow [median [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
  set fast [median [lmap pin $pins {get_property [get_pins $pin] arrival_min_rise}]]
  return [list $slow $fast]
}

# Read the planned offsets
set plan_file $out_dir/reports/clock_offsets.tsv
if {![file exists $plan_file]} {
  error "no offset plan at $plan_file"
}
set plan [open $plan_file]
gets $plan header
set rows {}
while {[gets $plan line] >= 0} {
  lappend rows [split $line "\t"]
}
close $plan
if {![llength $rows]} {
  error "the offset plan $plan_file lists no pin"
}

# Measure each offset against the registers that launch into its SRAM
set schedule [open $out_dir/reports/skew_schedule.tsv w]
puts $schedule [join {level pin path planned_offset_ps pin_ss_ps pin_ff_ps offset_ss_ps offset_ff_ps error_ps} "\t"]
set misses 0
foreach row $rows {
  lassign $row pin_name path planned
  set inst_name [file dirname $pin_name]
  set data_pins [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]
  set launch_pins {}
  foreach startpoint [get_fanin -to $data_pins -startpoints_only -flat] {
    if {![get_property $startpoint is_port]} {
      set launch_pins [concat $launch_pins [get_pins -of_objects [get_cells -of_objects $startpoint] -filter "is_register_clock"]]
    }
  }
  set launch_pins [lsort -unique [lmap pin $launch_pins {get_full_name $pin}]]
  lassign [latencies $launch_pins] launch_ss launch_ff
  lassign [latencies [list $pin_name]] pin_ss pin_ff
  set offset_ss [expr {$launch_ss - $pin_ss}]
  set offset_ff [expr {$launch_ff - $pin_ff}]
  set error [expr {$offset_ss - $planned}]
  if {abs($error) > 20.0} {
    incr misses
  }
  puts $schedule [format "%s\t%s\t%s\t%.0f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $design $pin_name $path $planned \
    $pin_ss $pin_ff $offset_ss $offset_ff $error]
  puts [format "%-36s planned %4.0f ps, routed %6.1f ps at SS (%6.1f at FF)" $pin_name $planned $offset_ss $offset_ff]
}
close $schedule
puts "Wrote $out_dir/reports/skew_schedule.tsv, $misses offsets off by more than 20 ps"

# Measure each hardened block's clock pin
set block_table [open $out_dir/reports/skew_block_pins.tsv w]
puts $block_table [join {level pin pin_ss_ps pin_ff_ps} "\t"]
foreach block [split [string trim $::env(BLOCKS)]] {
  foreach cell [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $block" *] {get_full_name $cell}]] {
    lassign [latencies [list $cell/core_clk]] pin_ss pin_ff
    puts $block_table [format "%s\t%s\t%.1f\t%.1f" $design $cell/core_clk $pin_ss $pin_ff]
    puts [format "%-36s %6.1f ps at SS, %6.1f ps at FF" $cell/core_clk $pin_ss $pin_ff]
  }
}
close $block_table

# Time the loops that take no offset
# Each row is one half of a loop, the paths from the registers that
# launch into it to the data pins of the registers that close it. Hold
# is read on the D pins alone, so that scan hops are left out.
set loops [dict create hfe_lane {
  "u_bank0 forward and increment" * u_bank0/increment_word*
  "u_bank1 forward and increment" * u_bank1/increment_word*
  "u_bank2 forward and increment" * u_bank2/increment_word*
  "u_bank3 forward and increment" * u_bank3/increment_word*
  "bank-conflict stall to the FIFO pop" u_issue/* u_fifo/*
  "FIFO head to the issue window" u_fifo/* u_issue/*
} hfe_top {}]

# Find the registers whose names match a pattern
proc registers {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no register matches $pattern"
  }
  return $found
}

# Find the worst slack of a loop half in one corner, on paths from core_clk
# The slack and endpoint are read at once, since the next search frees
# the paths that this one found.
proc worst_path {side scene from to} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $scene -from $from -to $to \
    -group_path_count 1 -endpoint_path_count 1] {
    if {[get_full_name [get_property $path startpoint_clock]] ne "core_clk"} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst eq ""} {
    error "no core_clk path in the loop half to [get_full_name [lindex $to 0]]"
  }
  return $worst
}

set loop_table [open $out_dir/reports/skew_loops.tsv w]
puts $loop_table [join {level path from to setup_ss_ps setup_endpoint hold_ff_ps hold_endpoint} "\t"]
foreach {name from_pattern to_pattern} [dict get $loops $design] {
  set from [registers $from_pattern]
  set to [get_pins -of_objects [registers $to_pattern] -filter "name == D"]
  lassign [worst_path max slow $from $to] setup setup_endpoint
  lassign [worst_path min fast $from $to] hold hold_endpoint
  puts $loop_table [format "%s\t%s\t%s\t%s\t%.1f\t%s\t%.1f\t%s" $design $name $from_pattern $to_pattern \
    $setup $setup_endpoint $hold $hold_endpoint]
  puts [format "%-40s setup %6.1f ps at SS, hold %6.1f ps at FF" $name $setup $hold]
}
close $loop_table
puts "Wrote $out_dir/reports/skew_loops.tsv"
