Lane clock gates behind feed buffers (lane run 48, top run 49)
==============================================================

The own check ``clock_skew`` on top run 47 read 83.0 ps within each lane
(82.9 ps in lanes 1 and 5) against the limit of 80 ps, from
``u_trf/g_row[59].stored_time[10]`` to ``u_trf/g_row[36].stored_time[3]``.
Lane run 32, before the reset repair, had read 77.5 ps. This record gives
the cause read from lane run 45's databases, the change to the clock
offsets stage (commit b5db03f) and lane run 48 built with it. Figures are
the flow's own unless they name sign-off.

Cause
-----

The lane's clock gates of the timestamp register file (64 rows, 20
registers each) drive their registers directly, and the tree builder
takes each gate as a sink. The clock offsets stage then moved each gate
to the tree net whose latency, at the net's driver, was nearest the one
that lands the gate's registers on the median of the ungated registers,
with 1 ps of cost for every 4 um and four gates a net at most. Read from
lane run 45's final database (``scratch`` sessions, SS alone, the lane's
extracted wires):

- The level-four nets near the register file took their four gates each,
  and the remaining rows went to level-four nets at the lane's south end:
  ``clknet_4_7_0_core_clk`` (driver at 46.5, 43.2 um) feeds rows 35, 36,
  45 and 46 at x = 5 to 16 um, y = 113 um, about 110 um of wire, and
  ``clknet_4_6_0``, ``_4_0_0`` and ``_4_4_0`` do the same for eleven more
  rows. Those rows' gates see edges of 78 to 120 ps at SS (row 36's
  120.1 ps) against 26 to 55 ps for the rest, and their registers come
  last (252.9 ps).
- The 65th gate found no level-four net free and went to a level-two net,
  ``clknet_2_3_0_core_clk``: row 59's registers come first (169.9 ps),
  20 ps before any other register.
- The long wires load the level-four nets: the ungated registers' median
  latency went from 205.9 ps after the tree to 242.1 ps after the stage,
  so that the targets the stage had used no longer held.

The lane alone, timed at SS on its own extracted wires with each SRAM
clock pin taken at its planned offset, reads 169.9 to 252.9 ps, a spread
of 83.0 ps, the flat check's figure.

Change
------

A level that sets ``gate_feed_span`` (the lane: 20 um, at most eight
gates, ``flow/hfe_lane/backend.tcl``) hangs its clock gates in groups by
place behind a feed buffer at each group's centre. The stage measures
each feed's own delay (its input to its registers' median) for BUFx4,
BUFx8 and BUFx12, and then in three passes, with the ungated median taken
anew each pass, predicts each pair of tree net and size and times the
best four pairs in place, keeping the closest; a net feeds at most four
feeds. The top clones its gates by place and does not use this part of
the stage.

Trials of the stage alone on lane run 45's tree (scratch folders, the
stage's own timing on placement parasitics at SS):

==============================  ==================  ====================
stage version                   registers (ps)      spread (ps)
==============================  ==================  ====================
run 45's stage                  200.4 to 284.1      83.7
feeds, two feeds a net          feeds 211 to 278    (not read in full)
feeds, four feeds a net         234.3 to 274.5      40.3
==============================  ==================  ====================

With two feeds a net the level-two nets filled with single-gate feeds and
the larger groups went to level-four nets (their registers at 274 to
278 ps); four a net gave the result kept. The 65 core_clk gates stand
behind 18 feeds and the 32 event-clock gates behind 4. The stage took
about 45 minutes on 8 threads, most of it in the trials' timing updates.
The tree stage's database came out byte for byte equal to run 45's, so
the kept trial's database stands as run 48's clock offsets stage.

Lane run 48
-----------

Lane run 48 is lane run 45's placement and tree with the stage above, and
every later stage of the flow of commit b5db03f:

==================================  ==========  ==========  ===========
stage                               setup (ps)  hold (ps)   cells
==================================  ==========  ==========  ===========
clock offsets                       +138.8      -147.0      27,023
repair after CTS                    +138.8      +14.3       29,445
global routing                      +122.7      +4.4        30,172
detailed routing (0 markers)        +134.4      +2.9        30,172
SRAM clock offsets                  +135.5      +3.7        30,172
==================================  ==========  ==========  ===========

Detailed routing took 47 minutes on 8 threads (run 45: 21), 35 passes,
the last fourteen on 3 to 32 markers, 0 at its end. The SRAM clock offset
stage swapped the four banks' buffers in place (BUFx24 in SLVT, bank 3
BUFx16f in SLVT) with no net rerouted; bank 3's pins stand 18.8 ps short
of the planned 100 ps at SS, inside the 20 ps allowed, and the stage's
own test reads at most 20.0 ps off the plan.

The lane alone, timed as above on run 48's final database: registers from
201.5 ps (``u_bank0/read_increment[3]``) to 246.9 ps
(``u_scan/sum_x_high[5]``, behind the accumulate gate's own tree), a
spread of 45.4 ps; the gated registers 205.7 to 235.2 ps, the ungated
201.5 to 246.9 ps. The own check reads this spread from flat timing of
both levels, which waits for the top built on run 48's views.

A working sign-off of lane run 48 (signoff 1.6d, 4 jobs, its own output
folder, without ``--record``) on commit aa21942:

::

  PASS  slack        42 of 42 items passed
  PASS  clocks       13 of 13 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  figures: ... power_mw=35.488 ... setup_slack_ns=0.13551 hold_slack_ns=0.003569 ...
  SIGNOFF PASS hfe_lane: 30 passed; not applicable: frozen, antenna, levels, faults

Setup is +135.5 ps at SS (``u_issue/issue_pixel[1]`` into row 8's gate
enable), hold +3.6 ps at FF in both modes, on a scan link
(``u_bank0/increment_word[59]`` into the scan input of
``u_trf/g_row[20].stored_time[16]``; run 45: +6.3 ps). Its ``rebuilt``
item compared the committed skew schedule with the one in the build,
both still of top run 47 on lane run 45, so it says nothing of run 48.
Flat timing of top run 47 had read hold inside the lanes no worse than
the lane alone; a lane hold margin of 3.6 ps leaves less room for the 4
to 6 ps that flat timing can read worse inside a block.

Top run 49
----------

Top run 49 is the top from its floorplan on lane run 48's views, with the
flow of commit b5db03f, in which the edits stage of top run 47 is no
longer part of ``make``. Its figures so far (the flow's, both corners
loaded, functional mode):

======================================  ==========  ==========  ===========
stage                                   setup (ps)  hold (ps)   cells
======================================  ==========  ==========  ===========
placement                               +42.2       -11.9       29,071
repair after CTS                        +19.5       +13.9       32,014
global routing (no overflow)            +18.7       +11.0       32,999
detailed routing (0 markers)            -23.2       -6.9        32,999
======================================  ==========  ==========  ===========

(Run 46 on lane run 45's views: +50.9, +26.7 and +35.7 ps.) The trunk
reaches the eight lanes' pins at 365.2 to 367.8 ps at SS on placement
parasitics. Detailed routing took 63 minutes on 8 threads (22 passes,
0 markers at the end); run 46 read -8.4 and -9.2 ps there, which its
routed repair stages mended. The SRAM clock offset stage then left its
four top SRAMs within 12.1 ps of the plan (one buffer swapped to SLVT).
The routed repair's shift round was running when the session's runs were
stopped, so it and every later stage, the skew schedule, the own checks
and both levels' sign-off follow from the SRAM clock offset stage's
database.

Both runs built again
---------------------

The build folder was gone at the start of the next session, so both runs
were built again from their synthesis on commit ff02240, on 8 threads.
Lane run 48 gave the figures of the table above at every stage (placement
26,755 cells; clock offsets +138.8 and -147.0 ps, 27,023 cells; 18 and 4
feed buffers; through the SRAM clock offsets +135.5 and +3.7 ps, 30,172
cells) and the same views, in 2 h 8 min to its views. The SRAM clock
offset stage's log names two nets routed again (``clknet_0_core_clk`` and
bank 3's buffer output), since bank 3's BUFx16f has other pins than the
BUFx24 it replaces; the other three banks' swaps kept their wires. The
scan shift simulation (4 chains, 4,911 flops) and the four-state run pass
on its final netlist. A second working sign-off of it (4 jobs, own output
folder, no ``--record``) gave the figures above (setup +135.5 ps, hold
+3.6 ps, 35.488 mW) and failed only its ``rebuilt`` item, since the build
held no skew schedule yet.

Top run 49 gave the figures of its table above again through the SRAM
clock offset stage (placement +42.2 and -11.9 ps, 29,071 cells; detailed
routing 0 markers, -23.2 and -6.9 ps), in 2 h 6 min from its floorplan.

Preview of the top's routed clock
---------------------------------

Before the routed repair, the SRAM clock offset stage's database was read
by a sign-off run of the timing groups alone (``-D layout=sram_offsets
--only parasitics,slack,electrical,clocks,corners``, 4 jobs, its own
output folder, no sign-off by its own terms) and flat timing of it with
the lane's working sign-off, with the own checks of clock skew, insertion
delay and scheduled offsets (build folder ``own_checks_pre``). Its
figures are not the finished layout's:

- The clocks group passes (no clock pin over 60 ps at TT); setup misses
  by 23.2 ps at SS and hold by 6.3 ps at FF, as the flow reads before the
  routed repair.
- Within each lane the registers spread over 45.4 to 45.5 ps (limit
  80 ps), from ``u_bank0/read_increment[3]`` to ``u_scan/sum_x_high[5]``,
  as the lane alone.
- Through the hierarchy 114.2 ps (limit 100 ps), from
  ``u_flux_map/even_flux[4][31]`` (486.6 ps) to
  ``u_lane0/u_scan/sum_x_high[5]`` (600.8 ps). That register and
  ``u_frame_control/fit_last[27]`` (487.8 ps) come 31.7 ps before any
  other register of the top (519.5 ps): both hang on level-two nets of
  column 6's tree (``clknet_2_1__leaf_column_clock_6`` and
  ``clknet_2_3__leaf_column_clock_6``, beside 8 and 5 leaf buffers), the
  cause that run 46's edits list mended by name for
  ``u_readout_arbiter/sum_credit[7]``. Three more registers hang on such
  nets in columns 2 and 5.
- Insertion delay: 10 sinks over 600 ps, the latest 600.8 ps in lane 0.
  The lanes' latest registers stand at 600.8, 600.6, 599.8 and 598.3 ps
  in lanes 0 to 3, 585.6 and 584.3 ps in lanes 4 and 5, and 576.1 and
  575.9 ps in lanes 6 and 7; the top's latest at 599.6 ps (slot
  registers). The repeated trunk's nets 0, 1 and 3 hop on M2 and M3
  (18, 28 and 26 cuts away from their pins), which the trunk stage routes
  again on M6 later in the flow; the blocks' tree nets of lanes 0 to 3
  hop more than those of lanes 4 to 7 (``block_clock_core_clock_0_out``
  56 cuts, its repeater's net 28, against 42 and 2 on the other side).
- Scheduled SRAM offsets: all 68 pins within 18.8 ps of the plan (lane
  bank 3 at 81.2 to 81.4 ps for 100).

Registers on inner clock nets
-----------------------------

The routed edits stage (``flow/eco_edits.tcl``) now runs in ``make`` as
``eco_sinks``, between the SRAM clock offset stage and the routed repair,
with a rule (``flow/branch_sinks.tcl``) in place of a list: every register
or latch whose clock pin hangs on a clock net that also feeds leaf
buffers moves to the nearest of those leaf buffers' nets. The repair
stages after it then see the moved clocks. On run 49 it moved five
registers (4.2 to 16.8 um to their leaf buffer) and routed 9 nets again;
on lane run 48's final database the same rule finds none. Top run 49 goes
on from its SRAM clock offset stage with this stage, on the flow of the
commit that adds it; the shift-mode round of the routed repair, which
had run on the earlier flow, runs again after it.

The stage on run 49 (flow of commit 34bc1a4), both corners loaded,
functional mode:

======================================  ==========  ==========  ===========
stage                                   setup (ps)  hold (ps)   cells
======================================  ==========  ==========  ===========
registers off inner clock nets          -23.3       -6.5        32,999
the same after its corner round         -23.2       -6.5        32,999
======================================  ==========  ==========  ===========

Its first session took about 28 minutes and named one net corner to corner
with the held wires, which its corner round routed again (18 minutes).
The routed repair's shift round was running when the session's runs
ended, so it and every later stage, the skew schedule, the own checks and
both levels' sign-off follow from this stage's database.

Third build of both runs
------------------------

The build folder was gone again at the start of a later session, so both
runs were built once more from their synthesis, on commit ffaf946 (whose
one change to the flow is that the routed repair takes the preferred
access points off the held nets' pins and tests them after its route, as
the edits stage does), on 8 threads. Lane run 48 gave the same figures at
every stage (clock offsets +138.8 and -147.0 ps, 27,023 cells; detailed
routing +134.4 and +2.9 ps; SRAM clock offsets +135.5 and +3.7 ps, 30,172
cells) in 2 h 10 min to its views. Top run 49 gave the same figures through
the SRAM clock offset stage (placement +42.2 and -11.9 ps, 29,071 cells;
detailed routing -23.2 and -6.9 ps, 0 markers), in 1 h 39 min from its
floorplan, and its ``eco_sinks`` stage moved the same five registers
(-23.2 and -6.5 ps after its corner round), in 46 minutes. That stage took
the preferred access points off 32 pins of the held nets and found every
point of its own pin after its route.

The routed repair's shift round then ran on it (flow of commit ffaf946,
the fast corner alone, shift mode): 54 hold buffers, then its route with
the points taken off 32 held pins, every point of its own pin after it,
one clock net rerouted (``clknet_3_2__leaf_reg_clock``, 16.19 um for
16.24), no net corner to corner with the held wires; hold +11.3 ps and
33,228 cells, in 32 minutes. The functional round followed (both corners
loaded): 293 hold buffers and 22 cells resized, then its route, every
point of its own pin after it, 13 of 1,069 clock nets changed by the
routing, and 2 nets corner to corner with the held wires routed again by
its corner round; setup +20.8 ps and hold +10.3 ps, 33,714 cells, in
37 minutes. The second functional round was running when the session's
runs ended, so it and every later stage, the skew schedule, the own checks
and both levels' sign-off follow from the first functional round's
database.

