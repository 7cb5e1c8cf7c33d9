# Session setup

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
file mkdir $out_dir/reports

# Pin the thread count so that runs repeat exactly
set_thread_count 8

# Corners
# SS is 0.63 V and 100 C, FF is 0.77 V and 25 C, TT is 0.70 V and 25 C.
# A stage loads slow and fast, and a block view loads only its own corner.
set corners {slow fast}
if {[info exists ::env(CORNERS)] && [string trim $::env(CORNERS)] ne ""} {
  set corners [string trim $::env(CORNERS)]
}
set corner_tags {}
foreach corner $corners {
  lappend corner_tags $corner [dict get {slow SS fast FF typical TT} $corner]
}
define_corners {*}$corners

# The kit's fast libraries have more arcs than the slow ones, and a few
# timing groups on outputs, which OpenSTA reports for every cell.
suppress_message STA 1111
suppress_message STA 1212

# Pins are put on tracks on purpose, so their snapping needs no message
suppress_message PPL 70

# Cell libraries of each corner
# The SRAMs have one typical view, which serves every corner.
foreach {corner tag} $corner_tags {
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      foreach lib [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] {
        read_liberty -corner $corner $lib
        break
      }
    }
  }
}
set macro_masters [split [string trim $::env(MACROS)]]
foreach {corner tag} $corner_tags {
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Hardened blocks read as abstracts, one Liberty file for each corner
foreach block [split [string trim $::env(BLOCKS)]] {
  foreach {corner tag} $corner_tags {
    read_liberty -corner $corner $::env(BLOCK_DIR)/$block.$corner.lib
  }
}

# Physical views
proc read_physical_views {} {
  global platform_dir macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach block [split [string trim $::env(BLOCKS)]] {
    read_lef $::env(BLOCK_DIR)/$block.lef
  }
}

# Cells the repairs may not use
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Start a stage from the synthesized netlist
proc open_netlist {} {
  global design out_dir platform_dir
  read_physical_views
  read_verilog $out_dir/synth.v
  link_design $design
  source $platform_dir/setRC.tcl
  read_constraints $::env(SDC_FUNC)
}

# Start a stage from the previous stage's database
proc open_checkpoint {stage} {
  global out_dir platform_dir
  read_db $out_dir/$stage.odb
  source $platform_dir/setRC.tcl
  read_constraints $::env(SDC_FUNC)
}

# Read the mode's SDC and stop at any name that matches nothing
proc read_constraints {sdc} {
  rename ::sta::sta_warn ::sta::sta_warn_lenient
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      error "SDC names an object that does not exist: $message"
    }
    ::sta::sta_warn_lenient $id $message
  }
  set failed [catch {read_sdc $sdc} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_lenient ::sta::sta_warn
  if {$failed} {
    error $result
  }
}

# Find the standard-cell site
proc core_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "site asap7sc7p5t not found"
}

# Place a list of pins evenly along the north or south edge
proc place_edge_pins {edge names left right die_height} {
  set count [llength $names]
  set step [expr {($right - $left) / $count}]
  set index 0
  foreach name $names {
    place_edge_pin $edge $name [expr {$left + ($index + 0.5) * $step}] $die_height
    incr index
  }
}

# Place one pin on the north or south edge, on the nearest vertical track
proc place_edge_pin {edge name x die_height} {
  global pin_layer pin_size pin_track_offset pin_track_pitch
  set y [expr {$edge eq "north" ? $die_height : 0.0}]
  set x [expr {$pin_track_offset + round(($x - $pin_track_offset) / $pin_track_pitch) * $pin_track_pitch}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
}

# List a port's bits in index order
proc port_bits {name} {
  set block [ord::get_db_block]
  set bits {}
  foreach term [$block getBTerms] {
    set term_name [$term getName]
    if {$term_name eq $name} {
      return [list $name]
    }
    if {[string first "$name\[" $term_name] == 0 && [regexp {\[(\d+)\]$} $term_name -> index]} {
      lappend bits [list $index $term_name]
    }
  }
  if {![llength $bits]} {
    error "no port named $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Stop if any port was left off the edges
proc check_pins_placed {} {
  foreach term [[ord::get_db_block] getBTerms] {
    if {![llength [$term getBPins]]} {
      error "port [$term getName] was not placed"
    }
  }
}

# Connect the supply pins of added cells, report and write the stage's database
# Placed stages estimate their wires again after the connection, since
# changing the netlist leaves the earlier estimate stale.
proc save_checkpoint {stage {placed 1}} {
  global out_dir
  global_connect
  if {$placed} {
    estimate_parasitics -placement
  }
  report_stage $stage
  write_db $out_dir/$stage.odb
}

# Write slack figures and the worst paths of a stage
proc report_stage {stage} {
  global out_dir
  set report $out_dir/reports/$stage.timing.txt
  global corners
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  set cells 0
  set slvt_cells 0
  set cell_area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt_cells
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set figures [format "stage %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f cells %d slvt_pct %.1f cell_area_um2 %.0f" \
    $stage $setup_wns $setup_tns $hold_wns $hold_tns $cells [expr {100.0 * $slvt_cells / max($cells, 1)}] $cell_area]
  puts $figures
  set channel [open $out_dir/reports/$stage.figures.txt w]
  puts $channel $figures
  close $channel
  report_checks -path_delay max -scenes [lindex $corners 0] -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input fanout} -digits 1 > $report
  report_checks -path_delay min -scenes [lindex $corners end] -group_path_count 5 -endpoint_path_count 1 \
    -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_design_area >> $report
}
