# Registers on a clock tree's inner nets, moved to its leaf buffers
#
# The edits of the top's stage of routed edits (flow/eco_edits.tcl), found
# by rule rather than listed: every register or latch whose clock pin
# hangs on a clock net that also feeds leaf buffers of the tree
# (clkbuf_leaf_*) moves to the net of the nearest of those leaf buffers,
# where the registers of that part of the tree hang. The tree builder
# leaves a few registers so on its inner levels, and they come a whole
# leaf level early: in top run 49's SRAM clock offset stage, five
# registers of the column trees hung on level-two nets, and in flat timing
# at SS two of them came at 486.6 and 487.8 ps, 31.7 ps before any other
# register of the top (519.5 ps), which took the skew through the
# hierarchy to 114.2 ps against its limit of 100 ps. Clock gates, SRAMs,
# the lanes' clock pins and the tree's own cells stay where the clock
# stages put them.
#
# Returns the nets whose pins changed without a cell of theirs changing.

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers and latches of the kit: flip-flops, scan flip-flops, latches
proc branch_sink_master {master} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}

proc eco_edits {block} {
  set dbu [$block getDbUnitsPerMicron]
  set moves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaves {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaves $iterm
      } elseif {[branch_sink_master [$inst getMaster]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
    }
    if {![llength $leaves]} {
      continue
    }
    foreach sink $sinks {
      lassign [iterm_xy $sink] x y
      set best {}
      foreach leaf $leaves {
        lassign [iterm_xy $leaf] lx ly
        set distance [expr {hypot($lx - $x, $ly - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance [$leaf getInst]]
        }
      }
      lappend moves [list $sink $net {*}$best]
    }
  }
  set nets {}
  foreach move $moves {
    lassign $move sink net distance leaf
    set leaf_net ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_net [$iterm getNet]
      }
    }
    if {$leaf_net eq "" || $leaf_net eq "NULL"} {
      error "leaf buffer [$leaf getName] drives no net"
    }
    set name [[$sink getInst] getName]
    $sink disconnect
    $sink connect $leaf_net
    puts [format "Clock pin of %s moved from %s to %s (leaf buffer %s, %.1f um away)" \
      $name [$net getName] [$leaf_net getName] [$leaf getName] [expr {$distance / $dbu}]]
    lappend nets $net $leaf_net
  }
  puts "[llength $moves] registers moved from inner clock nets to leaf buffers"
  return [lsort -unique $nets]
}
