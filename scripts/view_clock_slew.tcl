# Clock-port slew against the timing views' clock-to-output arcs
#
# The views (flow/abstract.tcl) are written from the SDC without its
# driving cell, so each clock port has no slew, and write_timing_model
# indexes a clock-to-output arc by the output's load alone. This probe
# times one level at one corner from its database and SPEF with the
# views' SDC, sets the slews of PROBE_SLEWS (ps) at the clock ports of
# PROBE_CLOCKS in turn, and prints the late arrival at each output of
# PROBE_PORTS, with and without the SDC's derates. With
# PROBE_MODEL_CLOCK it also writes the level's timing model at each slew
# on that clock port and prints how far its setup and hold checks moved.
# Used for the run records; it judges nothing, and stops with an error if
# a port has no path or the model no check on the clock.
#
#   DESIGN=hfe_lane OUT_DIR=build/hfe_lane CORNERS=slow ... \
#     PROBE_DB=final PROBE_SDC=build/hfe_lane/abstract/hfe_lane.slow.sdc \
#     PROBE_SPEF=build/hfe_lane/abstract/hfe_lane.slow.spef \
#     PROBE_CLOCKS=core_clk PROBE_PORTS=sum_valid PROBE_LOAD=3.56 \
#     openroad -no_init -no_splash -exit scripts/view_clock_slew.tcl
source [file dirname [file normalize [info script]]]/../flow/common.tcl
set ::clock_tree_built 1
read_db $out_dir/$::env(PROBE_DB).odb
source $platform_dir/setRC.tcl
set sdc $::env(PROBE_SDC)
read_constraints $sdc
read_spef $::env(PROBE_SPEF)
set clocks [get_ports $::env(PROBE_CLOCKS)]
set slews {0 20 40 60}
if {[info exists ::env(PROBE_SLEWS)]} {
  set slews $::env(PROBE_SLEWS)
}

proc settle {slew derated} {
  global sdc clocks
  if {$derated} {
    read_sdc $sdc
  } else {
    foreach kind {-early -late} {
      set_timing_derate $kind -cell_delay 1.0
      set_timing_derate $kind -net_delay 1.0
    }
  }
  set_input_transition $slew $clocks
  if {[info exists ::env(PROBE_LOAD)]} {
    set_load $::env(PROBE_LOAD) [get_ports $::env(PROBE_PORTS)]
  }
}

puts [format "%-16s %10s %14s %14s" port "slew (ps)" "derated (ps)" "underated (ps)"]
set failed 0
foreach port $::env(PROBE_PORTS) {
  foreach slew $slews {
    set row {}
    foreach derated {1 0} {
      settle $slew $derated
      set path [find_timing_paths -path_delay max -to [get_ports $port]]
      if {[llength $path] == 0} {
        puts "no path to $port"
        set failed 1
        continue
      }
      lappend row [get_property [lindex [get_property $path points] end] arrival]
    }
    if {[llength $row] == 2} {
      puts [format "%-16s %10.1f %14.1f %14.1f" $port $slew {*}$row]
    }
  }
}
if {$failed} {
  error "a port had no path"
}

# With PROBE_MODEL_CLOCK set, write the timing model at each slew on that
# clock port alone, derated as the SDC has it, and print, for the setup
# and hold checks related to it, the largest change from the model at
# the first slew
proc model_checks {file clock} {
  set checks {}
  set pin ""
  set related ""
  set type ""
  set source [open $file]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> name]} {
      set related $name
    } elseif {[regexp {timing_type : (\w+);} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
      gets $source values
      if {$related eq $clock && [regexp {values\("([-0-9.]+)"\)} $values -> value]} {
        dict set checks "$pin $type $edge" $value
      }
    }
  }
  close $source
  return $checks
}
if {[info exists ::env(PROBE_MODEL_CLOCK)]} {
  set clock $::env(PROBE_MODEL_CLOCK)
  set corner [lindex $corners 0]
  set first ""
  foreach slew $slews {
    settle 0 1
    set_input_transition $slew [get_ports $clock]
    set file [file join /tmp probe_model_[pid].lib]
    write_timing_model -scene $corner -library_name probe -cell_name $design $file
    set checks [model_checks $file $clock]
    file delete $file
    if {![dict size $checks]} {
      error "no setup or hold check related to $clock in the model"
    }
    if {$first eq ""} {
      set first $checks
      puts [format "%s: %d checks in the model at %.1f ps" $clock [dict size $checks] $slew]
      continue
    }
    foreach kind {setup_rising hold_rising} {
      set worst 0.0
      set where ""
      dict for {key value} $checks {
        if {[lindex $key 1] ne $kind || ![dict exists $first $key]} {
          continue
        }
        set change [expr {$value - [dict get $first $key]}]
        if {abs($change) > abs($worst)} {
          set worst $change
          set where $key
        }
      }
      puts [format "%s at %.1f ps: %s moves by at most %.1f ps (%s)" $clock $slew $kind $worst $where]
    }
  }
}
