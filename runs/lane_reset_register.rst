Both levels: the registered resets (lane run 45, top run 46)
============================================================

The RTL of commit 989b55b registers each reset synchronizer's output in its
own domain before any logic sees it: ``evt_reset`` in each lane and
``reg_reset`` at the top. That changes both levels' synthesis, so nothing
built before it stands. The build folder of the earlier runs was not
available, and both levels were built again in a new one from their
synthesis, with the flow of commit b73fc9f. Figures are the flow's own
unless they name sign-off.

Why
---

``reset_sync`` clears both of its stages when the pin falls, at any time
relative to the clock. The lane's ``evt_reset`` and the top's ``reg_reset``
were that output inverted, and they fed D and enable logic directly: the
FIFO's flush state, write pointer and entry clock-gate enables in the lane,
and ``forward_start`` with the forwarded request and its held fields at the
top. A fall near an edge could make one domain's registers take the reset on
different edges. The benches in ``tb/reset_split`` give one endpoint the
fall before the edge and the others after it (a force whose value is probed
from the design), and on the earlier RTL they fail as the case predicts:

::

  lane:     FAIL: pixel 4's event at time 04004 was issued 2 times
  register: FAIL: FLUX_SCALE holds 5aa5, which the master never sent

On this RTL both pass, and ``make sim-reset-split-bad`` runs them on the
earlier RTL (``tests/cases/reset_unregistered.patch``) and requires both to
fail.

Lane run 45
-----------

The lane's core now has a fixed outline, the frozen RTL's 68.904 x
137.970 um (``flow/hfe_lane/config.tcl``), so that the top's floorplan
stands. The new synthesis would have given the same outline (3,812.2 um2
of cells and 1,123.6 um2 of SRAMs at 52%).

The routed SRAM clock offset stage stopped on its first try:

::

  u_bank2/u_ram.u_macro: BUFx16f_ASAP7_75t_SL replaces BUFx24_ASAP7_75t_L, at most 11.6 ps off the plan
  ...
  u_bank2/u_ram.u_macro/rclk   BUFx24_ASAP7_75t_L   BUFx16f_ASAP7_75t_SL   77.8   76.3 ...
  Error: sram_offset_eco.tcl, 522 2 SRAM clock pins are more than 20 ps off their planned offset

Banks 2 and 3 hang on ``clknet_0_core_clk``. The x16f cell moves the
buffer's pins, so the stage took the wires off the whole tap net and routed
it again, and bank 2's pins came out 13 ps later than the cell's figure on
the old wires (75.4 ps against 88.4 ps, plan 100 ps). A cell of the same
size and another threshold has the same pins, and its figure on the kept
wires is exact. The stage now keeps such a cell whenever it lands within
20 ps, swaps it before the incremental router starts (that router takes the
wires off every net of a cell changed while it runs, which a trial on the
routed database showed for all six of the buffers' nets) and skips detailed
routing when no net changed. A second try without the last of these ran the
detailed router over the whole lane and was stopped.

======================  ================  ================  ===============
bank, SS offset (ps)    before the stage  first try         kept wires
======================  ================  ================  ===============
0 (rclk / wclk)         86.5 / 85.5       95.8 / 94.9       94.0 / 93.1
1                       84.0 / 83.0       93.7 / 92.7       91.7 / 90.7
2                       77.8 / 76.8       76.3 / 75.4       86.8 / 85.8
3                       72.1 / 72.0       83.0 / 82.9       81.7 / 81.6
======================  ================  ================  ===============

All four banks took BUFx24_ASAP7_75t_SL, no net was rerouted, and the
router's marker count stayed 0. The worst pin is bank 3's, 18.4 ps short of
the plan, inside its 20 ps.

==================================  ==========  ==========  ===========
stage                               setup (ps)  hold (ps)   cells
==================================  ==========  ==========  ===========
placement                           +167.4      -6.9        26,755
repair after CTS                    +123.4      +14.3       29,448
global routing                      +109.7      +1.0        30,279
detailed routing (0 markers)        +142.4      +5.4        30,279
SRAM clock offsets                  +142.2      +5.4        30,279
==================================  ==========  ==========  ===========

Detailed routing took 21 minutes on 8 threads.

Sign-off of lane run 45 with ``--record`` (signoff 1.6d, on the benches of
commit 1b77928) ended SIGNOFF FAIL with 28 groups passed and one failed:

::

  ERROR rebuilt      0 of 1 items passed, 0 s
          error run: rebuilt.built: there is no file build/skew_schedule.rst
  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  crossings    7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  figures: ... power_mw=35.455 ... setup_slack_ns=0.14222 hold_slack_ns=0.00632 ...

The skew schedule is built from both levels' routed databases and the flat
design, so it cannot be made before the top is routed on this RTL. Setup
is +142.2 ps at SS and hold +6.3 ps (run 32: +135.8 and +5.3), static IR
drop 0.349%, 35.5 mW. The crossings group passes with the event reset's
synchronizer into core_clk now starting at ``evt_reset``. An earlier run on
the same layout, with the reset split tests still inside sign-off's bench,
failed the design group on them (13 runs, and the bench reaching inside the
design) and could not build the mutant, gate-level and activity benches, so
the tests moved to ``tb/reset_split``.

The top bench's release probe now sends its event on the fourth evt_clk
edge after an event reset (the last edge that must be ignored), since on
this RTL the third is ignored whatever the synchronizer does, and a mutant
that holds the synchronizer's first stage at 1 survived there. With the
probe on the fourth edge that mutant is caught again; the survivors are
the same as before the change (lane 90; top 6, 8 and 103).

Top run 46
----------

The top was started from its synthesis on lane run 45's views at the same
time. It reached detailed routing in 53 minutes: setup +50.9 ps after
placement, +26.7 ps after the repair after CTS and +35.7 ps at global
routing, hold +6.9 ps there, with no overflow. Its detailed routing was
still running when this record was written; the stages it finishes stay in
the build folder. Nothing of it is signed off, and the top's sign-off, own
checks, skew schedule, views and pictures have not been made on this RTL.
