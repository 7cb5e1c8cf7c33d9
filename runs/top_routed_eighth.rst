Top: lane 0's scan enable, SLVT root multiplexers, event port hold buffers, a corner round and a wide-spacing stage in the routed repair (run 41)
==============================================================================================================================================

Run 41 is the top rebuilt by make in the main build folder from its
floorplan on the flow of commit a1ee9a3, on lane run 32's views, carried
to its GDS on the flow of commit 5005f59 (the corner round's DRT-1231
retry) and then commit 8b40a34 (the wide-spacing stage), which change
only the routed repair's later sessions. Figures are the flow's own
unless they name sign-off or an own check.

Why
---

Run 39 (``top_routed_seventh.rst``) left, in sign-off, two M3 corner
spacing markers beside the held blocks' tree and lane 0's ``scan_en`` pin
over its slew limit at TT and FF, and in the own checks insertion delay
(610.6 ps), flat hold at FF (-0.7 ps in functional mode, -1.7 ps in shift
mode on lanes 2 and 3's event inputs) and lane 0's ``scan_en`` cells.

Causes found and changes
------------------------

* Lane 0's ``scan_en``: the repair after placement put a buffer on the
  lane's pin, at (10.09, 68.97) um, just inside the lane's outline and just
  outside the ``west_corner`` region, which ended 1.08 um below the lane.
  The legalizer keeps other cells out of a region and moved the buffer
  141.1 um to the row above the lanes (the stage's largest displacement);
  the repair on the global routes then added two more beside it, and the
  pin hung on 141.4 um of M3 (307.2 ps at FF). The region now reaches as
  far into lane 0 as the lane's halo reaches out of it (commit 4ea7549).
  Run 41's placement: largest displacement 8.1 um (141.1 um in run 39);
  the repair on the global routes: 10.2 um (141.5 um).
* Insertion delay: the two NAND gates of the core and register clocks'
  root multiplexers took 36.7 ps at SS in LVT ahead of every sink; they
  are now SLVT, swapped at the floorplan. The column groups' root buffer
  has six sizes to choose from instead of three.
* Flat hold in shift mode: a lane's event registers run on the core clock
  through the lane's own multiplexer in shift mode, which the lanes'
  functional views do not show the top. The event ports' buffers are
  HB2xp67 hold buffers (20.5 ps at FF against a BUFx2's 13.4 ps; the
  inputs' setup has 485 ps) (commit a1ee9a3).
* Flat hold in functional mode: the functional routed repair repairs hold
  to 15 ps instead of 10.
* Corner spacing: the routed repair names the nets that it rerouted whose
  metal stands corner to corner with a held net's metal nearer than
  100 nm, and a second session of the stage (``flow/corner_round.tcl``)
  routes them again once the held nets are signal nets again. A second
  detailed routing in the same session stopped on the tree's restored
  guides (DRT-0218), in a trial.

Trials
------

All in folders of their own at 6 threads.

=================================================  ==========================================================
trial                                              result
=================================================  ==========================================================
clock tree and offsets on run 39's placement with  lanes' pins 386.5 to 389.6 ps at SS on the placement
a BUFx16f SLVT blocks' tree                        estimate, against 372.4 to 375.1 ps with BUFx12f: kept
the same with BUFx10 SLVT                          414.4 to 416.4 ps: kept BUFx12f
six root sizes for the column groups (BUFx12f      column 5's gated groups 14.6 ps after the target median
tree)                                              (22.4 ps with three sizes), their latest register 585.5 ps
                                                   (593.3 ps)
run 39's functional routed repair from its shift   the first session named 5 nets, 56 to 97 nm corner to
stage with the corner round (first version in one  corner from held nets; the router's second call in the
session)                                           same session stopped on DRT-0218
the same with the corner round as a second         5 nets routed again: 2 router markers in its first round,
session                                            none after; no clock net changed; setup +15.1 ps, hold
                                                   +13.3 ps, as after the first session
=================================================  ==========================================================

Run 41
------

==========================  ================================  ================================
stage                       run 39 (ps)                       run 41 (ps)
==========================  ================================  ================================
clock tree, lanes' pins on  372.4 to 375.1                    365.2 to 367.8
the placement estimate
repair on the global        +27.6 / +1.1; 2 slew misses       +34.7 / +5.5; no slew miss
routes (new routes)
detailed routing            -22.7 / -5.4 (run 38)             -17.3 / +2.8
SRAM clock offsets          -23.2 / -5.6 (run 38)             -17.4 / +2.8
shift-mode repair           shift hold +10.4                  shift hold +11.6; 2 nets corner to
                                                              corner with the held wires routed
                                                              again, no clock net changed
functional repair           +9.4 / +5.6                       +21.2 / +13.2; 14 of the top's own
                                                              clock nets changed by the first
                                                              session, none of the blocks' tree;
                                                              corner round: 2 nets, and a third
                                                              after DRT-1231 (below); one leaf
                                                              clock net of a slot 0.65 um longer
second functional repair    nothing to repair                 nothing to repair (+21.2 / +13.2)
threshold swap              7 swaps, +21.3 / +5.6             0 swaps
wide-spacing stage          (none)                            1 net routed again in one round,
                                                              no clock net changed, +21.2 / +13.2
final                       +21.3 / +5.6; 33,448 cells,       +21.2 / +13.2; 33,912 cells,
                            5,581 um2                         5,615 um2
==========================  ================================  ================================

Detailed routing of run 41 took 2 h 44 min of the router's own time
(23 min in run 39). Its log shows where: from the 5th round on, rounds of
11 to 16 minutes in which the processor time about equals the elapsed
time, that is one worker running alone, while the markers were 13 to 2 M6
shorts (with 3 M4 "Rect Only" markers that run 39 also had, and 9 M4
spacing markers for a few rounds); the router then stayed at two markers,
M6 shorts, from about the 17th to the 43rd round before it ended with
none. Where the M6 shorts stood was not written by any round, so their
cause was not read; in run 39 the last M6 short was gone after the 5th round.

DRT-1231 in the corner round: the functional stage's corner round stopped
ten minutes in on a pin without an access point, the scan enable pin of
a slot register of the readout arbiter, on a net that the round had not
touched. The round now names such pins and runs again from the first
session's database with their nets' wires taken off too (commit
5005f59): the second try routed the 2 listed nets and the scan enable net
to no marker.

Sign-off, first run (build of commit 99f0b7f, ``--record``)
-----------------------------------------------------------

SIGNOFF FAIL: 28 groups pass. Setup +21.2 ps at SS, hold +8.0 ps at FF
(functional and shift mode; run 39: +21.3 and +0.6 ps), clock slew
43.1 ps, port skew 92.3 ps, IR drop 1.19%, 319.3 mW. Electrical passes
every item, lane 0's ``scan_en`` pin among them, and failed only because
its pending row had nothing left to cover. No M3 corner-spacing marker is
left (drc: the 973 M4.W.3 markers of the ``tool:`` row alone). Routing
found one M4 spacing marker, between the trunk net
``block_clock_core_clock_out`` and a signal net ``net16897`` at
(390.187, 58.944) um: the net's M3 to M5 via stack, placed by a corner
round's router beside the scan enable net that it routed again, stood
48 nm below and 52 nm beside the end of a wide M4 trunk wire, 71 nm
corner to corner against the table's 72 nm. The keep-out strips end with
the trunk wires, and the router keeps only the minimum spacing at a wide
wire's end.

Change: a routed stage after the threshold swap (``flow/wide_corner.tcl``,
commit 8b40a34) finds the metal of any other net nearer than the wide
spacing to a wide trunk wire, corner to corner or alongside, takes those
nets' wires off, puts an obstruction of the layer's width on each
offending shape and routes them again with the keep-out strips, up to
three rounds; a clock net found there stops it. On run 41 it found
exactly sign-off's one net and rerouted it in one round, no clock net
changed, slack unchanged.

Sign-off, second run (commit 6a0d167, ``--record``)
---------------------------------------------------

The build with the wide-spacing stage (flow of commit 8b40a34), finish and
GDS again, run on commit 6a0d167, which takes the pending rows of slew and
routing off. The tool's lines, abridged:

::

  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  OPEN  drc          3 of 4 items passed
          fail rule/M4.W.3: 973 of 'M4 vertical width may not be an even
          integer multiple of its minimum width' ... [open: tool: ...]
  PASS  routing      6 of 6 items passed
  SIGNOFF OPEN hfe_top (not signed off): 30 passed; open: drc; not
  applicable: frozen, antenna, record

Setup +21.2 ps at SS, hold +8.0 ps at FF in both modes, clock slew
43.1 ps, port skew 92.3 ps, IR drop 1.19% on VDD and 1.10% on VSS,
319.3 mW at TT on the workload, no router marker. What stays open is the
``tool:`` row alone: sign-off's DRC at the top does not draw the lanes'
SRAM banks as their LEF pins (973 M4.W.3 markers, as in runs 26, 29, 35,
37 and 39; retried here with signoff 1.6d).

Own checks on the first sign-off run's build
--------------------------------------------

Flat timing passes in both modes at every corner: setup +7.0 ps at SS,
hold +5.3 ps at FF in functional mode and +3.0 ps in shift mode (run 39:
-0.7 and -1.7 ps). The slew inside the lanes passes (run 39: 38 pins of
lane 0's ``scan_en``). Skew through the hierarchy 86.2 ps, hold buffers
5.31%, SLVT 18.5%, the offsets (worst 11.4 ps), the clock slew, the lane
utilization and the bank landings pass; the scan shift simulation through
all 36 chains and the four-state runs pass.

Insertion delay fails: 344 sinks over 600 ps, the latest 607.8 ps in lane
2 (run 39: 610.6 ps, 602 sinks). The routed trunk reaches the lanes' pins
at 361.9 to 368.0 ps at SS (run 39: 355.5 to 364.6 ps), so the gain at
the tree (7 ps earlier on the placement estimate) was lost in the routed
wires, while the top's slot registers came 8.7 ps earlier (latest 601.9
ps, 610.6 in run 39). The lanes' registers reach up to 239.8 ps after
their pin, so the lanes' pins need 360 ps at most.

Why the routed trunk came later (``scripts/clock_path_trace.tcl``, the
clock path to lanes 2 and 7 at SS on each run's final database and SPEF,
one session a run; wire lengths read from the databases):
the SLVT root multiplexers gave 6.2 ps (35.3 ps at the trunk's first
buffer against 41.5 ps), but the wires after ``block_clock_core_clock``
lost it and more: its output net reached the west repeater 22.0 ps after
the buffer (17.4 ps in run 39) and the east repeater 28.4 ps after it
(15.9 ps). In run 39 that net ran on one M4 track at y = 67.9 um, above
the standard-cell rows (M4 156 um, 8 VIA34); in run 41 it runs at y =
58.6 to 64.7 um among the rows, in 36 M4 pieces broken about every 5.4 um,
at the power grid's via stacks from its M5 straps down to the rails, and
hops under each on M2 and M3 (M2 18.4 um, 63 VIA23 and 63 VIA34). The
detailed routing stage wrote it so; no later stage changed it.

A trial on run 41's last routed database (in a folder of its own, not in
the flow) gave that net guides up on M3 at each of its three pins and one
M4 run in the channel above the rows (the cell row at y = 67.9 um), took
its wire off and routed it again with the keep-out strips: it came back
170.8 um long (185.0 um before), no other clock net changed, no marker,
and the lanes' pins at SS (both corners loaded, as the flow's stage)
moved to 371.0, 370.9, 374.1 and 373.1 ps for lanes 0 to 3 (6 ps later)
and 362.8, 362.5, 359.3 and 359.1 ps for lanes 4 to 7 (3 ps earlier).
Correction, read from that trial's database in the next session
(``top_routed_ninth.rst``): the router did not follow the channel guides.
The net came back with 155.1 um of M2, 10.8 um of M3 and 4.0 um of M4,
and 47 M2 to M3 cuts, so the trial did not try the channel route at all,
and its figures say nothing about it. The insertion delay was taken up in
run 42 on the repeated trunk before this net (``top_routed_ninth.rst``).
