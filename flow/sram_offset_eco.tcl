# SRAM clock offset ECO

source [file dirname [file normalize [info script]]]/common.tcl
source $flow_dir/parasitics.tcl
source $flow_dir/$design/config.tcl
source $flow_dir/$design/backend.tcl

set ::clock_tree_built 1
set script [file normalize [info script]]
set eco_from detail_route
set eco_stage sram_offsets

# Find the worst slack of one side at one corner, over the paths that the options select
proc worst_slack_at {side scene args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $side path at the $scene corner for $args"
  }
  return $worst
}

# Time setup at SS and hold at both corners, on the whole level and around the SRAMs
proc timing_figures {srams} {
  set sram_cells [get_cells $srams]
  set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
  return [dict create \
    setup_ss [worst_slack_at max slow] \
    hold_ss [worst_slack_at min slow] \
    hold_ff [worst_slack_at min fast] \
    sram_input_setup_ss [worst_slack_at max slow -to $sram_inputs] \
    sram_input_hold_ff [worst_slack_at min fast -to $sram_inputs] \
    sram_read_setup_ss [worst_slack_at max slow -from $sram_cells] \
    sram_read_hold_ff [worst_slack_at min fast -from $sram_cells]]
}

# Time one stage in shift mode and stop
# Each mode gets a session of its own, as in the routed repair, since the
# shift SDC puts scan_clk on the core_clk port. The main session starts
# this one for the database before and after the change.
if {[info exists ::env(SRAM_OFFSET_SHIFT_STAGE)]} {
  set stage $::env(SRAM_OFFSET_SHIFT_STAGE)
  read_db $out_dir/$stage.odb
  source $platform_dir/setRC.tcl
  read_constraints $::env(SDC_SHIFT)
  read_spef $out_dir/$stage.spef
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
      lappend srams [$inst getName]
    }
  }
  set channel [open $out_dir/reports/$eco_stage.shift_$stage.txt w]
  puts $channel [timing_figures $srams]
  close $channel
  exit
}

# Open the routed database with its extracted wires
# No placement estimate is made, so that the nets of a buffer whose cell
# is tried below keep their extracted wires.
read_db $out_dir/$eco_from.odb
source $platform_dir/setRC.tcl
read_constraints $::env(SDC_FUNC)
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $out_dir/$eco_from.spef
set block [ord::get_db_block]

# Read a pin's latency at SS (late) and FF (early), with the SDC's derates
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

# Measure the offset of each clock pin of an SRAM at SS and FF against its launching registers
proc offsets {sram} {
  global launch_pins sram_clock_pins
  set launch_ss [median [lmap pin [dict get $launch_pins $sram] {slow_latency $pin}]]
  set launch_ff [median [lmap pin [dict get $launch_pins $sram] {fast_latency $pin}]]
  set result {}
  foreach pin $sram_clock_pins {
    set pin_ss [slow_latency $sram/$pin]
    set pin_ff [fast_latency $sram/$pin]
    dict set result $pin [list $launch_ss $pin_ss [expr {$launch_ss - $pin_ss}] $launch_ff $pin_ff [expr {$launch_ff - $pin_ff}]]
  }
  return $result
}

# Find each SRAM's clock buffer and the registers that launch into the SRAM
# SRAMs are found by master, since the top's lanes are blocks too.
set srams {}
set launch_pins {}
set clock_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set sram [$inst getName]
  set data_pins [get_pins -of_objects [get_cells $sram] -filter "direction == input"]
  set pins {}
  foreach startpoint [get_fanin -to $data_pins -startpoints_only -flat] {
    if {![get_property $startpoint is_port]} {
      set pins [concat $pins [get_pins -of_objects [get_cells -of_objects $startpoint] -filter "is_register_clock"]]
    }
  }
  dict set launch_pins $sram [lsort -unique [lmap pin $pins {get_full_name $pin}]]
  set buffer ""
  foreach pin $sram_clock_pins {
    set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
    if {$buffer ne "" && [$driver getInst] ne $buffer} {
      error "the clock pins of $sram hang on different buffers"
    }
    set buffer [$driver getInst]
  }
  lappend srams $sram
  dict set clock_buffers $sram $buffer
}
if {![llength $srams]} {
  error "no SRAM in $design"
}

# Measure the offsets and timing before the change
set before_offsets {}
foreach sram $srams {
  dict set before_offsets $sram [offsets $sram]
}
set before_timing [timing_figures $srams]

# Note the latency of every core_clk register, the SRAMs left out
set register_clock_pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock"] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$clocks eq "core_clk" && [file dirname [get_full_name $pin]] ni $srams} {
    lappend register_clock_pins [get_full_name $pin]
  }
}
set before_registers [lmap pin $register_clock_pins {slow_latency $pin}]

# Show where each SRAM's clock latency comes from
# On the routed lane every buffer hangs on a net one buffer from the
# core_clk port. The port's own net is the only earlier one, and on the
# placement estimate bank 3's buffer tapped there made the lane's
# registers 42 ps later and the port net's edge 165 ps slow, not 70. So
# the taps stay and the buffers' cells change, unless no cell meets the
# plan, as at the top below.
foreach sram $srams {
  set buffer [dict get $clock_buffers $sram]
  set buffer_name [$buffer getName]
  set tap [[$buffer findITerm A] getNet]
  set tap_driver [$tap getFirstOutput]
  set tap_latency [slow_latency [[$tap_driver getInst] getName]/[[$tap_driver getMTerm] getName]]
  set tap_input [[[$tap_driver getInst] findITerm A] getNet]
  set input_latency [slow_latency $buffer_name/A]
  set pin_latency [slow_latency $sram/[lindex $sram_clock_pins 0]]
  puts [format "%s: tap %s at %.1f ps (its driver fed from %s), tap wire %.1f ps, %s and its output wire %.1f ps, %.1f ps late for the plan" \
    $sram [$tap getName] $tap_latency [$tap_input getName] [expr {$input_latency - $tap_latency}] [[$buffer getMaster] getName] \
    [expr {$pin_latency - $input_latency}] [expr {$pin_latency - [lindex [dict get $before_offsets $sram [lindex $sram_clock_pins 0]] 0] + $sram_clock_offset}]]
}

# Time each SRAM's pins with each buffer cell that can drive them
# The routed wires stay as they are while the cells are tried, so each
# pin's latency is read on them. The stage delay grows with the slow edge
# that the long tap wire gives the buffer's input (45 to 70 ps at SS),
# where SLVT cells gain most, and x16f was faster than x24 on that edge.
# The cell whose worse pin lands nearest the plan is kept.
# A level that sized its SRAM buffers at the clock offsets also tries
# those sizes, so that its present cells stay among the choices.
set buffer_cells {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
if {[info exists sram_clock_buffers]} {
  foreach cell $sram_clock_buffers {
    if {$cell ni $buffer_cells} {
      lappend buffer_cells $cell
    }
  }
}
# A cell of another threshold has the same pins, so the wires stay and
# its figure is exact. It is kept whenever it lands within 20 ps of the
# plan. Any other cell moves the buffer's pins, and the whole tap net is
# routed again: on lane run 45 that rerouted clknet_0_core_clk and put
# bank 2's pins 13 ps later than the cell's figure, 24 ps off the plan.
proc same_pins {first second} {
  if {[$first getWidth] != [$second getWidth] || [$first getHeight] != [$second getHeight]} {
    return 0
  }
  foreach mterm [$first getMTerms] {
    set other [$second findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set shapes [lsort [lmap box [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]
    set other_shapes [lsort [lmap box [concat {*}[lmap mpin [$other getMPins] {$mpin getGeometry}]] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]
    if {$shapes ne $other_shapes} {
      return 0
    }
  }
  return 1
}

set chosen_cells {}
set best_misses {}
set trials {}
foreach sram $srams {
  set buffer [dict get $clock_buffers $sram]
  set original [[$buffer getMaster] getName]
  set original_master [$buffer getMaster]
  set best_miss 1e9
  set kept_miss 1e9
  foreach cell $buffer_cells {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    set miss 0.0
    set line {}
    set pin_figures [offsets $sram]
    dict set trials $sram $cell [list [slow_latency [$buffer getName]/A] $pin_figures]
    dict for {pin figures} $pin_figures {
      set offset [lindex $figures 2]
      set miss [expr {max($miss, abs($offset - $sram_clock_offset))}]
      lappend line [format "%s %.1f ps" $pin $offset]
    }
    puts [format "  %s with %s: %s" $sram $cell [join $line ", "]]
    if {$miss < $best_miss} {
      set best_miss $miss
      set best_cell $cell
    }
    if {$miss < $kept_miss && [same_pins $original_master [[ord::get_db] findMaster $cell]]} {
      set kept_miss $miss
      set kept_cell $cell
    }
  }
  if {$kept_miss <= 20.0} {
    set best_miss $kept_miss
    set best_cell $kept_cell
  }
  $buffer swapMaster [[ord::get_db] findMaster $original]
  dict set chosen_cells $sram $best_cell
  dict set best_misses $sram $best_miss
  puts [format "%s: %s replaces %s, at most %.1f ps off the plan" $sram $best_cell $original $best_miss]
}

# Feed a buffer from one level nearer the root where no cell meets the plan
# On the routed top, cal_dark's buffer hangs on a column feeder 4 um away,
# whose own stage of 51 ps at SS puts the pin 43 ps late for the plan,
# and the best cell gains 13. The net that drives the feeder reaches the
# feeder's input beside the buffer, so each cell is predicted there as the
# latency at that input plus the cell's own delay on the present tap. The
# prediction leaves out the slower edge at that input and the branch's new
# route: BUFx8 was predicted at 102.3 ps and routed at 99.7, its stage
# 16 ps slower behind an 87 ps edge and the rerouted branch 12 ps earlier.
# The blocks' tree keeps its balance and feeds no SRAM.
set new_taps {}
dict for {sram miss} $best_misses {
  if {$miss <= 20.0} {
    continue
  }
  set buffer [dict get $clock_buffers $sram]
  set tap_driver [[[$buffer findITerm A] getNet] getFirstOutput]
  set driver_input [[$tap_driver getInst] findITerm A]
  if {$driver_input eq "NULL" || [$driver_input getNet] eq "NULL" || [string match block_* [[$driver_input getNet] getName]]} {
    continue
  }
  set upstream [$driver_input getNet]
  set upstream_latency [slow_latency [[$tap_driver getInst] getName]/A]
  set best_cell ""
  foreach cell $buffer_cells {
    lassign [dict get $trials $sram $cell] input_latency pin_figures
    set cell_miss 0.0
    set line {}
    dict for {pin figures} $pin_figures {
      lassign $figures launch_ss pin_ss
      set offset [expr {$launch_ss - $upstream_latency - ($pin_ss - $input_latency)}]
      set cell_miss [expr {max($cell_miss, abs($offset - $sram_clock_offset))}]
      lappend line [format "%s %.1f ps" $pin $offset]
    }
    puts [format "  %s from %s with %s: %s predicted" $sram [$upstream getName] $cell [join $line ", "]]
    if {$cell_miss < $miss} {
      set miss $cell_miss
      set best_cell $cell
    }
  }
  if {$best_cell ne ""} {
    dict set new_taps $sram $upstream
    dict set chosen_cells $sram $best_cell
    puts [format "%s: fed from %s (%.1f ps at the feeder's input) through %s, predicted at most %.1f ps off the plan" \
      $sram [$upstream getName] $upstream_latency $best_cell $miss]
  }
}

# Note each cell's master and place
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Change the buffers and their taps under the incremental router
# A level's own layer adjustments are taken as its global routing stage
# takes them, as in the routed repair.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set level_routing $flow_dir/$design/routing.tcl
if {[file exists $level_routing]} {
  source $level_routing
  dict for {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
# A cell of another threshold is swapped before the incremental router
# starts, since the router takes the wires off every net of a cell that
# changes while it runs.
dict for {sram cell} $chosen_cells {
  set buffer [dict get $clock_buffers $sram]
  if {![dict exists $new_taps $sram] && [same_pins [$buffer getMaster] [[ord::get_db] findMaster $cell]]} {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
  }
}
global_route -start_incremental
dict for {sram cell} $chosen_cells {
  set buffer [dict get $clock_buffers $sram]
  if {[[$buffer getMaster] getName] ne $cell} {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
  }
}
set old_taps {}
dict for {sram tap} $new_taps {
  set input [[dict get $clock_buffers $sram] findITerm A]
  dict set old_taps $sram [$input getNet]
  $input disconnect
  $input connect $tap
}

# Legalize the resized buffers around the other cells
set locked {}
foreach inst [$block getInsts] {
  if {[lindex [dict get $before_cells [$inst getName]] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $detail_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net of a changed or moved cell
# A buffer's pins move with its master, so both its tap and its output
# net are routed again, the tap with its own non-default rule. A cell of
# another threshold in the same place keeps its wires.
set rerouted {}
foreach inst [$block getInsts] {
  lassign [dict get $before_cells [$inst getName]] master x y
  lassign [$inst getLocation] new_x new_y
  if {$x == $new_x && $y == $new_y && ($master eq [[$inst getMaster] getName]
      || [same_pins [[ord::get_db] findMaster $master] [$inst getMaster]])} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
# A moved tap's old net still reaches the buffer's input, so it is routed again too
dict for {sram tap} $new_taps {
  set buffer [dict get $clock_buffers $sram]
  foreach net [list [dict get $old_taps $sram] $tap [[$buffer findITerm Y] getNet]] {
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[dict size $rerouted] nets to route again: [dict keys $rerouted]"

# Route the changed nets globally
# The incremental router counts the routed wires against its own room,
# so congestion is left for the detailed router to judge.
global_route -end_incremental -allow_congestion

# Keep the rerouted nets near the trunk at its wide spacing
# The incremental router holds a new wire to the minimum spacing beside
# the trunk's wide wires, which sign-off's routing check flags. A moved
# tap on a column branch runs along the trunk's row. The routed repair
# gives no such rule, since on its hundreds of nets the router did not
# converge, but this stage reroutes only a few.
if {[info exists clock_ndr_wide_spacing] && $clock_ndr_wide_spacing} {
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set spacing_widths {}
  set spacing_values {}
  foreach layer_name $clock_ndr_layers {
    set layer [$tech findLayer $layer_name]
    lappend spacing_widths $layer_name [expr {double([$layer getWidth]) / $dbu}]
    lappend spacing_values $layer_name [expr {double([$layer getSpacing [expr {3 * [$layer getWidth]}] 0]) / $dbu}]
  }
  if {[$block findNonDefaultRule eco_spacing] eq "NULL"} {
    create_ndr -name eco_spacing -width $spacing_widths -spacing $spacing_values
  }
  set spacing_rule [$block findNonDefaultRule eco_spacing]
  set reach [expr {2 * $dbu}]
  set trunk_boxes {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      set box [$net getTermBBox]
      lappend trunk_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  set near {}
  dict for {name net} $rerouted {
    if {[$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    foreach trunk_box $trunk_boxes {
      lassign $trunk_box x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        $net setNonDefaultRule $spacing_rule
        lappend near $name
        break
      }
    }
  }
  puts "[llength $near] of [dict size $rerouted] rerouted nets come near the trunk and keep its spacing: $near"
}

# Route the changed nets in detail
# A pin without an access point (DRT-1231) can stop the router on a net
# whose wire was kept. The wires of every net of that pin's cell are then
# taken off and the routing runs again.
# With no net changed, the router is not run, since it would route the
# whole level again.
set drc_report $out_dir/reports/$eco_stage.drc.rpt
file delete -force $drc_report
set attempts 0
if {![dict size $rerouted]} {
  puts "No net changed, so the detailed router is not run and every wire stands"
}
while {[dict size $rerouted]} {
  incr attempts
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set blocked [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$attempts >= 3 || ![llength $blocked]} {
    error "detailed routing failed after $attempts attempts: $message"
  }
  foreach {line pin_name} $blocked {
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "No access point at $pin_name: took the wires off the nets of its cell"
  }
}
if {![design_is_routed]} {
  error "unrouted nets left after the ECO"
}
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "Router markers after the ECO: $markers"
if {[check_antennas -report_file $out_dir/reports/$eco_stage.antenna.txt]} {
  error "antenna violations after the ECO"
}

# Take the spacing rule off again, since a later repair that buffers a
# net with it stops (ODB-0445)
if {[info exists spacing_rule]} {
  dict for {name net} $rerouted {
    if {[$net getNonDefaultRule] eq $spacing_rule} {
      $net setNonDefaultRule NULL
    }
  }
}

# Write the database before extraction, which drops the router's patches
write_db $out_dir/$eco_stage.odb
read_extracted_parasitics $out_dir/$eco_stage.spef
report_stage $eco_stage

# Measure the offsets and timing after the change
set after_offsets {}
foreach sram $srams {
  dict set after_offsets $sram [offsets $sram]
}
set after_timing [timing_figures $srams]
set after_registers [lmap pin $register_clock_pins {slow_latency $pin}]

# Time shift mode before and after in sessions of their own
set shift_timing {}
foreach stage [list $eco_from $eco_stage] {
  set ::env(SRAM_OFFSET_SHIFT_STAGE) $stage
  puts [exec openroad -no_init -no_splash -exit $script 2>@1]
  set channel [open $out_dir/reports/$eco_stage.shift_$stage.txt]
  dict set shift_timing $stage [read -nonewline $channel]
  close $channel
}
unset ::env(SRAM_OFFSET_SHIFT_STAGE)

# Write the report
set report [open $out_dir/reports/$eco_stage.txt w]
set table [open $out_dir/reports/$eco_stage.tsv w]
puts $table [join {pin planned_offset_ps buffer_before buffer_after pin_ss_before_ps pin_ss_after_ps offset_ss_before_ps offset_ss_after_ps offset_ff_before_ps offset_ff_after_ps} "\t"]
puts $report "SRAM clock offsets, planned $sram_clock_offset ps at SS, on extracted wires"
puts $report "Latencies of the launching registers (median) and of the pin are at SS after the change."
puts $report [format "%-28s %-22s %-22s %9s %9s %9s %9s %9s %9s" pin "buffer before" "buffer after" "SS before" "SS after" "FF before" "FF after" launch pin]
set misses 0
foreach sram $srams {
  set buffer [dict get $clock_buffers $sram]
  set original [lindex [dict get $before_cells [$buffer getName]] 0]
  foreach pin $sram_clock_pins {
    lassign [dict get $before_offsets $sram $pin] launch_ss pin_ss offset_ss launch_ff pin_ff offset_ff
    lassign [dict get $after_offsets $sram $pin] new_launch_ss new_pin_ss new_offset_ss new_launch_ff new_pin_ff new_offset_ff
    if {abs($new_offset_ss - $sram_clock_offset) > 20.0} {
      incr misses
    }
    puts $report [format "%-28s %-22s %-22s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $sram/$pin $original [[$buffer getMaster] getName] \
      $offset_ss $new_offset_ss $offset_ff $new_offset_ff $new_launch_ss $new_pin_ss]
    puts $table [format "%s\t%.0f\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $sram/$pin $sram_clock_offset $original [[$buffer getMaster] getName] \
      $pin_ss $new_pin_ss $offset_ss $new_offset_ss $offset_ff $new_offset_ff]
  }
}
dict for {sram tap} $new_taps {
  puts $report "$sram: buffer fed from [$tap getName], was [[dict get $old_taps $sram] getName]"
}
puts $report [format "\nLatency of the %d core_clk registers at SS (earliest, median, latest): %.1f, %.1f, %.1f ps before, %.1f, %.1f, %.1f ps after" \
  [llength $register_clock_pins] [tcl::mathfunc::min {*}$before_registers] [median $before_registers] [tcl::mathfunc::max {*}$before_registers] \
  [tcl::mathfunc::min {*}$after_registers] [median $after_registers] [tcl::mathfunc::max {*}$after_registers]]
puts $report "\nWorst slack (ps)                before     after"
foreach {mode before after} [list func $before_timing $after_timing shift [dict get $shift_timing $eco_from] [dict get $shift_timing $eco_stage]] {
  dict for {figure value} $before {
    puts $report [format "%-5s %-24s %9.1f %9.1f" $mode $figure $value [dict get $after $figure]]
  }
}
puts $report "\nRouter markers: $markers, rerouted nets: [dict size $rerouted]"
close $table
close $report
set channel [open $out_dir/reports/$eco_stage.txt]
puts [read $channel]
close $channel

# Stop on a missed offset, a router marker or a slack that the change made negative
# The routed top is negative before its routed repair, so a slack that
# was negative already stops the stage only when it lost more than
# slack_tolerance. The SRAM inputs' setup and hold must stay positive.
if {$misses} {
  error "$misses SRAM clock pins are more than 20 ps off their planned offset"
}
if {$markers} {
  error "$markers router markers after the ECO"
}
set slack_tolerance 5.0
foreach {mode before after} [list func $before_timing $after_timing shift [dict get $shift_timing $eco_from] [dict get $shift_timing $eco_stage]] {
  dict for {figure value} $after {
    set previous [dict get $before $figure]
    if {$value > 0.0} {
      continue
    }
    if {$previous <= 0.0 && $value >= $previous - $slack_tolerance && ![string match sram_input_* $figure]} {
      continue
    }
    error "$figure in $mode mode is $value ps after the ECO, $previous ps before"
  }
}
