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

The top was built from its synthesis on lane run 45's views, with the flow
of commit b73fc9f up to its threshold swap and of commit 4408e93 from the
trunk stage on (the flow's figures; setup and hold with both corners
loaded, in the functional mode):

======================================  ==========  ==========  ===========
stage                                   setup (ps)  hold (ps)   cells
======================================  ==========  ==========  ===========
placement                               +50.9       -11.1       29,181
repair after CTS                        +26.7       +15.0       32,144
global routing (no overflow)            +35.7       +6.9        33,111
detailed routing (0 markers)            -8.4        -9.2        33,111
SRAM clock offsets (no net rerouted)    -8.3        -9.2        33,111
routed repair, shift mode               (shift)     (shift)     33,271
routed repair, functional mode          +21.1       -0.6        33,813
routed repair, setup round              +21.2       -0.6        33,821
threshold swap (0 swaps)                +21.2       -0.6        33,821
trunk stage (2 nets on M6)              +21.2       -0.6        33,821
unloaded clock cells (12 removed)       +18.4       -2.3        33,809
second threshold swap (50 swaps)        +25.3       -2.3        33,809
wide-spacing stage (0 nets)             +25.3       -2.3        33,809
final                                   +25.3       -2.3        33,809
======================================  ==========  ==========  ===========

Detailed routing took 75 minutes on 8 threads (0 markers at its end), the
routed repair's three rounds 41, 45 and 25 minutes. The SRAM clock offset
stage kept every wire: three of the four top SRAMs took BUFx24 in SLVT
and the fourth stayed, worst pin 14.7 ps off the plan. The shift round
ended at hold +0.1 ps in shift mode. The functional round found 55 slew
misses on the routed wires, 53 of them on one net of ``u_flux_stream``;
the setup round's sizing left none. The hold miss that the flow reads at
the end, -2.3 ps at FF, is a scan link: ``u_cal_store/register_read_data[16]``
into the SI pin of ``u_slope_unit/accumulator_carry[12]``, whose clock comes
60 ps later (302.0 against 362.5 ps). The setup round's hold repair started
from that endpoint at -0.6 ps, inserted one buffer and estimated +15.0 ps
for the worst endpoint before routing; on the routed wires the endpoint
read -0.6 ps again, and -2.3 ps after the unloaded-cell stage. Sign-off judges each mode and corner alone (below).

The trunk stage stopped twice before it ran through:

- With its earlier test (more than two M2 to M3 cuts a pin), it took the
  third trunk net as well as the first two. That net had 6 cuts, all
  within 1.8 um of its load's pin, and its 77 um run lay on one clear M4
  track. Its M6 run in the load's row met that row's M6, 342 um of other
  nets' wire along the 77 um run, and the router took the net down to M2
  (36.8 um of M2, 54 cuts). The stage stopped on it.
- With the M6 run in the less crowded of the driver's and the load's row
  (the driver's: 72 um of other M6 wire), the net came out on M6 (67.3 um)
  with 8 cuts near its pins, and the stage stopped again.
- The test now counts only cuts more than 2.7 um (half the straps' pitch)
  from each of the net's pins. It takes the first two nets (18 and 28
  such cuts) and leaves the third and fourth (none). Both came out on M6
  (76.7 and 76.6 um, 2 cuts each, none away from the pins), with no
  router marker and no other clock net changed.

The unloaded-cell stage removed the same twelve buffers as in run 43
(``root_split_core_clock``, its chain of seven and four column feeders),
and the wide-spacing stage found no net too near a trunk wire.

The routed trunk now reaches the lanes' pins at 318.9 to 338.9 ps at SS
(run 44: 336.7 to 342.8 ps); lanes 6 and 7 come about 19 ps before lanes 0
to 3 (the skew schedule, commit 18e193c). Every one of the 68 SRAM clock
pins lies within 20 ps of its planned offset, and no loop half has
negative slack.

Sign-off of both levels (commit 18e193c)
----------------------------------------

With the skew schedule written from the routed top, the lane's sign-off
with ``--record`` (signoff 1.6d, 4 jobs) ran again on lane run 45's
unchanged layout:

::

  PASS  rebuilt      1 of 1 items passed
  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS hfe_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures are those of the first run on this layout (setup +142.2 ps,
hold +6.3 ps, 35.455 mW), and ``runs/signoff.csv`` is unchanged.

The top's first sign-off with ``--record`` (8 jobs), on run 46 as the
flow above left it, failed three groups:

::

  FAIL  electrical   11 of 13 items passed
          fail slew/func/FF: 21 pins over; worst u_flux_stream/_0859_/A1 0.3251 ns (at most 0.32) ...
  FAIL  slack        39 of 42 items passed
          fail hold/func/FF: -0.001657 ns (at least 0), u_cal_store/register_read_data[16]$_DFFE_PP_/QN
               to u_slope_unit/accumulator_carry[12]$_SDFFE_PP0P_/SI; 1 of 14380 endpoints miss
          fail hold/shift/SS: -0.004219 ns (at least 0), u_register_port/access_done$_SDFFE_PP0P_/QN
               to u_register_port/u_done_sync.first_stage$_DFF_P_/D; 1 of 13942 endpoints miss
          fail hold/shift/FF: -0.001657 ns ... (the first path again)
  FAIL  clocks       11 of 13 items passed
          fail slew/func/TT: 88.873 ps (at most 60), u_slope_unit/multiplicand_double[3]$_SDFF_PN0_/CLK; 1 of 6515 pins over

Every other group that had ended by then passed, among them equivalence,
the bench, crossings, coverage, gate-level simulation, LVS, the grid,
parasitics, corners, power, macros, constraints, mutants and IR drop.

What each failure is, read from sign-off's reports and the database:

- The clock pin at 88.9 ps hangs on ``clknet_3_1__leaf_column_clock_3``, a
  net of the column tree's third level (BUFx12 driver, four leaf buffers,
  a load cell and this one register). Its route is 106 um, 91 um of it on
  M2 and M3, and it has been the same since detailed routing; the
  register sits at its far end. No flow stage limits a register clock
  pin's slew; sign-off does, at 60 ps at TT.
- The 21 inputs over their slew limit at FF all hang on
  ``u_flux_stream/net12511`` (``place12511``, BUFx12, 103 loads): 22.5 ps
  at the driver and up to 325.1 ps at the loads at the box's south end,
  along 120 um of wire (106 um of M2 and M3) in a box of 19 x 11 um. The
  flow's slew sizing had sized that driver and read no pin over on its
  own extraction with both corners loaded.
- The hold misses are a scan link whose capture clock comes 60 ps after
  its launch clock, and the register port's done flag into its
  synchronizer's first stage in shift mode at SS, which no flow stage
  times after the shift round.

A routed stage of listed edits, ``eco_signoff`` (``flow/eco_edits.tcl``
with the list ``flow/hfe_top/eco_signoff.tcl``, commits cec5320 and
cc36c08), runs after the second threshold swap and before the
wide-spacing stage. It puts one BUFx2 in front of each hold pin, gives the
52 loads of ``net12511`` at or below y = 6 um a BUFx12 of their own at
their centre, and moves the register's clock pin to the nearest leaf
buffer's net on the same net (3.9 um away), and routes the changed nets as
the routed repair does.

Top run 46's second sign-off (commit cc36c08)
---------------------------------------------

The edits stage's openroad session ended on heap corruption at its exit
(``corrupted size vs. prev_size in fastbins``) after it had written its
database and extracted wires. Those files were kept, the stage's second
session had no net to route, and ``make top-final`` went on from the
wide-spacing stage (flow figures at the end: setup +25.3 ps, hold
+10.6 ps, 33,812 cells). The top's second sign-off with ``--record``
(10 jobs) on that build:

::

  PASS  slack        42 of 42 items passed
  PASS  electrical   13 of 13 items passed
  PASS  clocks       13 of 13 items passed
  ERROR routing      5 of 6 items passed
          error rules: openroad exited with 1: [ERROR DRT-1011] Access odb::Point not found for iterm block_trunk_core_clock_2/A
  OPEN  drc          3 of 4 items passed
          fail rule/M4.W.3: 973 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
  SIGNOFF FAIL hfe_top (not signed off): 29 passed; failed: routing; open: drc

The four edits had mended what they were for: setup +25.3 ps at SS, hold
+7.3 ps at SS in shift mode and +9.1 ps at FF, no pin over its slew limit,
no clock pin over 60 ps at TT; 319.33 mW, IR drop 1.19% and 1.10%. A
second routing run (``--only routing``, its own folder) stopped on the
same pin.

Read from the databases: in the edits stage's database ten pins of the
blocks' trunk buffers (``block_trunk_core_clock_1`` and ``_2``,
``block_clock_core_clock``, ``_0``, ``_0_0``, ``_0_1``, ``_1_0``,
``_1_1``) named preferred access points that are not points of their own
master pin; six of them named points of top-level ports on M5 at the die's
north edge (``block_trunk_core_clock_2/A`` named one of ``evt_data[108]``).
The detailed router writes every access point of the block anew, but it
skips the pins of special nets, and the routed stages hold the blocks'
tree as special nets through their routing. Those pins kept the ids of
their old points, and the stage's new cells brought new points, so the
ids came to name others. In the databases of the shift, functional and
setup rounds and of the trunk, unloaded-cell and threshold stages no pin
had a point without a master pin, though they hold the same nets. Run
46's database was not mended by hand.

The own checks on that build passed but one: clock skew, 122.4 ps
through the hierarchy (limit 100) and 82.9 to 83.0 ps within each lane
(limit 80). Run 44 read 86.2 and 77.5 ps. Read from the flat timing's
clock sinks at SS:

- Through the hierarchy, the earliest sink was
  ``u_readout_arbiter/sum_credit[7]`` at 456.5 ps, 31.5 ps before any
  other top register (488.0 ps): it hangs on a net of the column tree's
  second level (``clknet_2_3__leaf_column_clock_6``) beside six leaf
  buffers. Next came lanes 6 and 7's earliest registers at 472.5 ps,
  since the trunk reached their pins at 318.9 and 319.0 ps against 330.4
  to 338.9 ps for the others; their pins alone hang on
  ``block_clock_core_clock_1_1``. The latest sink is lane 2's
  ``u_trf/g_row[36].stored_time[2]`` at 578.9 ps.
- Within each lane the spread is lane run 45's own tree: from
  ``u_trf/g_row[59].stored_time[10]`` to ``u_trf/g_row[36].stored_time[3]``
  in every lane. Mending it changes the lane and its views, on which
  every top stage keys; that was not run.

Bank landings, on the second sign-off's markers: 973 of 973 M4.W.3
markers on a bank landing, 503 landings carrying one, none off.

Top run 47
----------

Run 47 is run 46's routed database carried on from its second threshold
swap through the edits stage of commit e959c79, the wide-spacing stage and
finish. The stage's list adds two edits for the skew:
``sum_credit[7]``'s clock pin moves to the nearest leaf buffer's net on
its net (``clknet_leaf_22_column_clock_6``, 16.9 um away), and
``block_clock_core_clock_1_1`` goes from BUFx12f in SLVT to RVT in place,
with its wires kept (20.4 ps slower at SS on that net, read by
``report_dcalc`` on run 46's final database). Timed there before the
stage, one corner loaded at a time, the swap took the worst setup through
lanes 6 and 7 from +133.4 and +117.3 ps to +112.0 and +95.9 ps at SS, and
the worst hold into their inputs from +46.7 and +41.5 ps to +37.4 and
+33.0 ps at FF; ``sum_credit[7]``'s own paths had +602.7 ps of setup from
it and +81.1 ps of hold into it at FF.

The stage now takes the preferred access points off the held nets' pins
before the route (25 pins), and stops if any pin's point is not a point
of a master pin of its own name after it. That test reads 10 such pins in
run 46's crashed stage's database and none in its threshold stage's.

The detailed router took 28 minutes (152 markers after its first pass, 0
after its ninth). The session ended normally, no net stood corner to
corner with the held wires, no clock net was changed by the routing, and
the wide-spacing stage found nothing.

======================================  ==========  ==========  ===========
stage                                   setup (ps)  hold (ps)   cells
======================================  ==========  ==========  ===========
second threshold swap (run 46)          +25.3       -2.3        33,809
edits (6 edits, 0 markers)              +25.3       +8.8        33,812
wide-spacing stage (0 nets)             +25.3       +8.8        33,812
final                                   +25.3       +8.8        33,812
======================================  ==========  ==========  ===========

The skew schedule of run 47 (commit ad36b77) puts lanes 6
and 7's pins at 340.8 and 340.7 ps at SS (201.8 and 201.7 ps at FF), all
eight lanes within 9.0 ps (331.8 to 340.8 ps); every one of the 68 SRAM
clock pins lies within 20 ps of its plan, and no loop half has negative
slack.

Sign-off of lane run 45 and top run 47 (commit ad36b77)
--------------------------------------------------------

With the skew schedule of run 47 committed, both levels' sign-off ran
with ``--record`` (signoff 1.6d; the top with 8 jobs, the lane with 4):

::

  SIGNOFF PASS hfe_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
  PASS  routing      6 of 6 items passed, 3777 s
  OPEN  drc          3 of 4 items passed, 5395 s
          fail rule/M4.W.3: 973 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
  figures: ... power_mw=319.32 ... setup_slack_ns=0.025291 hold_slack_ns=0.007336 ...
  SIGNOFF OPEN hfe_top (not signed off): 30 passed; open: drc; not applicable: frozen, antenna, record

The top's routing check now passes. Setup is +25.3 ps at SS, hold +7.3 ps
at SS in shift mode and +9.1 ps at FF in both modes, IR drop 1.19% on VDD
and 1.10% on VSS. The drc group's markers are the same 973 M4.W.3 markers
in 282 windows, all on bank landings (own check ``bank_landings``: 973 of
973, 503 landings carrying one).

The own checks (``make own-checks``) on that build: flat timing passes in
both modes at every corner (setup +16.9 ps at SS on
``u_lane0/u_scan/sum_valid`` into a cloned slot gate's enable, hold
+6.3 ps at FF inside lane 1, +7.3 ps at SS in shift mode); insertion
delay 579.2 ps at lane 6's ``u_trf/g_row[36].stored_time[2]``; offsets
within 18.3 ps; hold buffers 5.35%; SLVT 18.4%; lane utilization 52.39%
to 56.93%; lane input slew and clock-path slew pass. Clock skew fails:
91.7 ps through the hierarchy passes (run 46: 122.4 ps), but each lane
reads 82.9 to 83.0 ps against 80. The clock-path slew check reads the
slowest clock edge of the design at ``u_trf/g_row[36].u_row_gate.u_icg/CLK``
in each lane (115.8 ps at TT, 120.1 ps at SS), the row whose registers are
the latest sinks. The scan shift simulation passes through all 36 chains
(45,799 flops) and the four-state runs pass on the final netlists.
