Top: lane 0's scan enable, SLVT root multiplexers, event port hold buffers and a corner round in the routed repair (run 41, unfinished)
====================================================================================================================================

Run 41 is the top rebuilt by make in the main build folder from its
floorplan on the flow of commit a1ee9a3, on lane run 32's views. It had
reached the functional stage of the routed repair when this record was
written; its final stages, its sign-off and the own checks on it were not
run, so no figure below is a sign-off figure. Figures are the flow's own.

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

Run 41 so far
-------------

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

Not done: the functional repairs, fill, GDS, the skew schedule, sign-off
and the own checks on run 41.
