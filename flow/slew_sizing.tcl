# Liberty slew repair on the routed wires by sizing the drivers alone
#
# A buffer that the repair inserts on a routed net makes a new net, and
# the incremental router took such nets far out of their way in the row
# of lane pins beside the trunk: on run 29 a lane reset net split in two
# came out at 81.5 and 121.8 fF, and on run 32's trial a sum net from a
# lane pin to its new buffer, 51 um apart, came out 531 um long (97.6 fF),
# so that its path missed setup by 594 ps. Sizing keeps every net as it
# is. Each driver of a pin over its slew limit takes the smallest cell of
# its own function, drive family and threshold voltage that brings every
# pin of its net within the limit on the extracted wires; a driver that no
# size mends is left as it is and reported. A driver of a family that the
# repairs may not use, such as a scan flop, may take another size of its
# own family. Larger inputs load the drivers
# before them, so the pass runs again on what is left, up to three times.

proc slew_violating_pins {} {
  with_output_to_variable report { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  return [dict keys $pins]
}

proc cell_is_usable {name dont_use} {
  foreach pattern $dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc size_for_slew {dont_use} {
  set unmended {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set pins [slew_violating_pins]
    if {![llength $pins]} {
      break
    }
    set drivers {}
    foreach pin_name $pins {
      set net [get_nets -of_objects [get_pins $pin_name]]
      set driver [get_pins -of_objects $net -filter "direction==output"]
      if {![llength $driver]} {
        continue
      }
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $net]
    }
    set sized 0
    dict for {inst_name net_name} $drivers {
      set inst [get_cells $inst_name]
      set master [get_property $inst ref_name]
      if {![regexp {^([A-Z0-9]+?)x([0-9p]+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> family drive fast vt]} {
        continue
      }
      set candidates {}
      foreach lib_cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
        set name [get_name $lib_cell]
        if {$name ne $master && [regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_${vt}\$" $name]
            && ([cell_is_usable $name $dont_use] || ![cell_is_usable $master $dont_use])
            && [get_property $lib_cell area] >= [get_property [lindex [get_lib_cells */$master] 0] area]} {
          dict set candidates $name [get_property $lib_cell area]
        }
      }
      set net_pins [get_pins -of_objects [get_nets $net_name]]
      set mended 0
      foreach {name area} [lsort -real -stride 2 -index 1 $candidates] {
        replace_cell $inst $name
        set over 0
        set left [slew_violating_pins]
        foreach pin $net_pins {
          if {[lsearch -exact $left [get_full_name $pin]] >= 0} {
            set over 1
            break
          }
        }
        if {!$over} {
          set mended 1
          incr sized
          break
        }
      }
      if {!$mended} {
        replace_cell $inst $master
      }
    }
    puts "Slew sizing pass $pass: $sized of [dict size $drivers] drivers sized, [llength [slew_violating_pins]] pins over"
    if {!$sized} {
      break
    }
  }
  foreach pin_name [slew_violating_pins] {
    set net [get_nets -of_objects [get_pins $pin_name]]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver]} {
      set cell [get_cells -of_objects $driver]
      dict set unmended "[get_full_name $cell] ([get_property $cell ref_name])" 1
    } else {
      dict set unmended "port of [get_full_name $net]" 1
    }
  }
  foreach item [dict keys $unmended] {
    puts "Slew over its limit on the net of $item"
  }
}
