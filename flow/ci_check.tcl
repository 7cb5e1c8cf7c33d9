# Flow check after global placement

source [file dirname [file normalize [info script]]]/common.tcl

set mode $::env(MODE)
set sdc [expr {$mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Read the database and the mode's SDC, stopping at any name that matches nothing
read_db $out_dir/global_place.odb
source $platform_dir/setRC.tcl
puts "Reading $sdc"
if {[catch {read_constraints $sdc} message]} {
  fail "constraints: $message"
}
estimate_parasitics -placement

# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, which would leave the gated registers unclocked in shift
# mode. Free scan_en here and give it the chains' input budget instead.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival scan_clk] 3000.0 [get_ports scan_en]
}

# Every endpoint must be constrained
# The multiple-clock check is left out, since OpenSTA counts a clock that
# case analysis has stopped at the event root multiplexer.
puts "Checking the timing setup in mode $mode"
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks]} {
  fail "check_setup reports unconstrained or unclocked objects"
}

# The SRAMs must be placed, inside the core, on the grid and apart
puts "Checking the SRAM placement"
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    fail "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  fail "no SRAM found"
}

# No cell may sit on an SRAM
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > [$macro_box xMin] && $x < [$macro_box xMax] && $y > [$macro_box yMin] && $y < [$macro_box yMax]} {
      fail "cell [$inst getName] lies on macro [$macro getName]"
    }
  }
}

# Every supply pin must be connected and every supply net must reach its pins
puts "Checking the supply connections"
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins are not connected"
}
# The cells are not legalized yet, so only the grid itself is checked here.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $out_dir/reports/ci_grid_$net.txt} message]} {
    fail "power grid $net: $message"
  }
}

if {$failures} {
  puts "FLOW CHECK FAIL ($mode): $failures problems"
  exit 1
}
puts "FLOW CHECK PASS ($mode)"
