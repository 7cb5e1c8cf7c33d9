# Edits of the top's last routed stage, from the sign-off of top run 46
#
# The sign-off of top run 46 (commit 18e193c) failed on three items that
# the flow's stages do not judge as sign-off does (one mode, both corners
# in one session, and no clock-pin slew limit):
#
# - Clock slew at TT, 88.9 ps against 60 ps, at the clock pin of
#   u_slope_unit/multiplicand_double[3]. The tree builder hung that
#   register on a net of the column tree's third level
#   (clknet_3_1__leaf_column_clock_3), beside four leaf buffers and a load
#   cell, and the register sits 18 um from the driver at the end of a
#   106 um route, 91 um of it on M2 and M3. The edit moves its clock pin to
#   the net of the nearest leaf buffer on the same net (3.7 um away), where
#   the other registers of that column hang, one buffer later.
# - Hold at FF, -1.7 ps in both modes, into the scan input of
#   u_slope_unit/accumulator_carry[12] from u_cal_store's
#   register_read_data[16], whose clock comes 60 ps earlier.
# - Hold at SS in shift mode, -4.2 ps, from u_register_port/access_done
#   into the first stage of u_register_port/u_done_sync.
# - Liberty slew at FF, up to 325.1 ps against 320 ps, at 21 inputs of
#   u_flux_stream on the net of place12511 (BUFx12, 103 loads, 120 um of
#   wire over a box of 19 x 11 um, 106 um of it on M2 and M3). The slew is
#   22.5 ps at the driver and grows along the wire to the loads at the
#   box's south end (y under 5 um, the driver at 11.6 um). The flow's
#   slew sizing, on its own extraction with both corners loaded, had read
#   none over after sizing that driver. The edit gives the loads in the
#   south half of the box (y at most 6 um) a buffer of their own, of the
#   driver's cell, placed at their centre.
#
# Each hold pin gets one buffer in front of it.
#
# The own clock skew check on run 46 read 122.4 ps through the hierarchy
# (limit 100) at SS in flat timing, for two causes:
#
# - u_readout_arbiter/sum_credit[7] hangs on a net of the column tree's
#   second level (clknet_2_3__leaf_column_clock_6, beside six leaf
#   buffers and a load cell), and its clock came at 456.5 ps, 31.5 ps
#   before any other register of the top (488.0 ps). Its clock pin goes
#   to the nearest leaf buffer's net, as above.
# - The routed trunk reached lanes 6 and 7 at 318.9 and 319.0 ps, 11.4 to
#   20.0 ps before the other lanes (330.4 to 338.9 ps), so their earliest
#   registers came at 472.5 ps. Their pins alone hang on
#   block_clock_core_clock_1_1 (BUFx12f in SLVT). The RVT cell of the same
#   footprint is 20.4 ps slower at SS on that net (27.0 against 47.4 ps,
#   rising), and its wires stay as they are. Timed on run 46's final
#   database with one corner loaded, the swap took the worst setup through
#   lanes 6 and 7 from +133.4 and +117.3 to +112.0 and +95.9 ps at SS,
#   and the worst hold into their inputs at FF from +46.7 and +41.5 to
#   +37.4 and +33.0 ps.
#
# The stage routes the changed nets as the routed repair does
# (flow/eco.tcl).

set eco_clock_sinks {
  {u_slope_unit/multiplicand_double\[3\]$_SDFF_PN0_}
  {u_readout_arbiter/sum_credit\[7\]$_SDFF_PP0_}
}
# Cells given another threshold voltage of their footprint, wires kept
set eco_vt_swaps {
  block_clock_core_clock_1_1 BUFx12f_ASAP7_75t_R
}
set eco_hold_pins {
  {u_slope_unit/accumulator_carry\[12\]$_SDFFE_PP0P_} SI
  {u_register_port/u_done_sync.first_stage$_DFF_P_} D
}
set eco_hold_cell BUFx2_ASAP7_75t_R
# Driver, and the highest load row (um) that goes to the new buffer
set eco_load_splits {
  u_flux_stream/place12511 6.0
}

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Returns the nets whose pins changed without a cell of theirs changing
proc eco_edits {block} {
  global eco_clock_sinks eco_hold_pins eco_hold_cell eco_load_splits eco_vt_swaps eco_same_footprint
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  # The buffers first: the timer's buffering stops on the parasitics
  # state (EST-0104) once a pin has been moved in the database
  set count 0
  foreach {name pin} $eco_hold_pins {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      error "no pin $pin on $name"
    }
    set sta_pin [get_pins $name/$pin]
    if {[llength $sta_pin] != 1} {
      error "pin $pin of $name not found in the timer"
    }
    lassign [iterm_xy [$inst findITerm $pin]] x y
    incr count
    insert_buffer -buffer_cell $eco_hold_cell -load_pins $sta_pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_signoff_hold_$count -net_name eco_signoff_hold_${count}_net
    puts "Hold buffer eco_signoff_hold_$count ($eco_hold_cell) in front of $name/$pin"
  }
  set count 0
  foreach {name y_limit} $eco_load_splits {
    set driver [$block findInst $name]
    if {$driver eq "NULL"} {
      error "no driver $name"
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    set pins {}
    set loads 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      lassign [iterm_xy $iterm] x y
      if {$y <= $y_limit * $dbu} {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {![llength $pins]} {
      error "no load of [$net getName] at or below $y_limit um"
    }
    incr count
    set cell [[$driver getMaster] getName]
    set n [llength $pins]
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [expr {double($sum_x) / $n / $dbu}] [expr {double($sum_y) / $n / $dbu}]] \
      -buffer_name eco_signoff_split_$count -net_name eco_signoff_split_${count}_net
    puts "Split buffer eco_signoff_split_$count ($cell) takes $n of the $loads loads of [$net getName] at or below $y_limit um"
  }
  foreach name $eco_clock_sinks {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no register $name"
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    lassign [iterm_xy $clock_pin] x y
    set best {}
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match clkbuf_leaf_* [$load getName]]} {
        continue
      }
      lassign [iterm_xy $iterm] lx ly
      set distance [expr {hypot($lx - $x, $ly - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $load]
      }
    }
    if {![llength $best]} {
      error "no leaf buffer on the clock net [$net getName] of $name"
    }
    lassign $best distance leaf
    set leaf_net ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_net [$iterm getNet]
      }
    }
    if {$leaf_net eq "" || $leaf_net eq "NULL"} {
      error "leaf buffer [$leaf getName] drives no net"
    }
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    puts [format "Clock pin of %s moved from %s to %s (leaf buffer %s, %.1f um away)" \
      $name [$net getName] [$leaf_net getName] [$leaf getName] [expr {$distance / $dbu}]]
    lappend nets $net $leaf_net
  }
  foreach {name cell} $eco_vt_swaps {
    if {[$block findInst $name] eq "NULL"} {
      error "no cell $name"
    }
    replace_cell $name $cell
    lappend eco_same_footprint $name
  }
  return $nets
}
