Top: the repeated trunk routed again on M6 (run 42)
===================================================

Run 42 is top run 41's routed database (``top_routed_eighth.rst``) carried
on from its threshold swap in the main build folder through a new routed
stage, ``eco_trunk`` (``flow/trunk_reroute.tcl``, commits 54a5512 and
c0d78a4), then the wide-spacing stage, fill and GDS again, on lane run
32's views. Nothing before the threshold swap ran again. Figures are the
flow's own unless they name sign-off or an own check.

Why
---

Run 41 left one own check failing: insertion delay, 607.8 ps at SS at the
latest sink against 600 ps (344 sinks over, in lanes 0 to 5 and at the
top's slot registers, up to 601.9 ps there). The lanes' pins came at
361.9 to 368.0 ps and the lanes' own tree adds up to 239.8 ps.

Cause
-----

``scripts/clock_path_trace.tcl`` gives each stage of the clock path to a
lane pin at SS. Every sink of both levels hangs below the repeated trunk
that brings the clock from the root multiplexer at the die's south-west
corner to the middle of the blocks' tree (``block_trunk_core_clock_0`` to
``_3``, one net per repeater, about 93 um each); the lanes' pins and the
top's column branches leave it only after ``block_clock_core_clock``. Read
from run 41's final database (wire lengths by layer, M2 to M3 cuts):

======================================  =====================================  ===========  ==============
net                                     route                                  M2-M3 cuts   wire at SS (ps)
======================================  =====================================  ===========  ==============
``block_trunk_core_clock_0_out``        M4 73.4 um, M3 12.4, M2 4.7, M5 4.4    28           15.2
``block_trunk_core_clock_1_out``        M4 73.4 um, M3 16.5, M2 4.5            30           18.0
``block_trunk_core_clock_2_out``        M4 76.9 um, M5 13.5, M3 2.3            4            12.5
``block_trunk_core_clock_3_out``        M4 50.5, M6 27.4, M5 18.7, M7 5.3      2            16.3
======================================  =====================================  ===========  ==============

The first two ran on M4 among the top's cell rows. The top's grid joins
its M5 straps, 5.4 um apart, to the rails by via stacks at every rail,
and a wide trunk wire on M4 in the rows meets one at each strap: the
router hopped under each on M2 and M3 (the same pattern that run 41's
record found on ``block_clock_core_clock_out``). The third found a clear
M4 track and took 12.5 ps over the same length.

Trials
------

On run 41's last routed database (after the wide-spacing stage), in
folders of their own, 8 threads. Each gave the chosen nets guides for an
M6 run with M5 risers and the via stacks down at the pins, took their
wires off and routed them again in detail with the keep-out strips beside
the other wide trunk wires, then extracted and timed with both corners
loaded, as the flow's stages do.

=================================================  ==========================================================
trial                                              result
=================================================  ==========================================================
the five nets of the blocks' trunk and tree that   the two trunk nets came out on M6 (76.5 um each, 2 M2 to
hop: the two trunk nets above and                  M3 cuts); the three nets of the blocks' tree row did not
``block_clock_core_clock_out``,                    follow their guides and came out mostly on M2 (120.1,
``block_clock_core_clock_0_out`` and               86.7 and 41.1 um of M2, 158, 92 and 64 cuts); 1,738
``_1_out``, each with an M6 spine in the row of    markers at the router's first round, none at its end;
its pins                                           lanes' pins 353.8 / 353.7 / 392.5 / 391.6 / 371.3 / 370.9
                                                   / 366.2 / 366.1 ps for lanes 0 to 7; setup +21.0 ps,
                                                   hold -17.3 ps (TNS -274.4 ps). The trace on this database:
                                                   the two trunk nets' wire took 9.5 and 8.5 ps (15.2 and
                                                   18.0 ps before)
the two hopping nets of the repeated trunk alone   both on M6 (76.6 um, 2 cuts each), no other clock net
                                                   changed, 17 markers at the first round and none at the
                                                   end; lanes' pins 344.0 to 350.1 ps (361.9 to 368.0 ps),
                                                   each 17.9 ps earlier; setup +21.2 ps, hold +13.2 ps, as
                                                   before
=================================================  ==========================================================

M6 in the blocks' tree row is full: every M6 track between y = 63.0 and
68.4 um carries 250 to 430 um of other nets' wire over the 480 um that
the tree's nets span (read from run 41's database), so no wide wire fits
there without moving many nets, and the router chose M2. The nets of
the blocks' tree row are therefore left as they are. The repeated trunk
is shared by every sink, so moving it moves every sink of both levels by
the same amount; the flux and scan ports' budgets count from the port
registers' mean clock arrival, so they do not move either.

Change
------

The routed stage ``eco_trunk`` after the threshold swap takes each net
of the repeated trunk (``block_trunk_*_out``, clock_trunk rule) whose
route has more than two M2 to M3 cuts a pin, gives it guides for one M6
run in the load's row of cells with an M5 riser in the driver's column,
takes its wire off and routes it again in detail with the keep-out strips.
It stops on any router marker, any antenna violation, an unrouted net, or
a net that still hops. The global routing stage still lays those nets on
M4; moving them to M6 there would rebuild the top from its global routing
(about 6 hours with run 41's detailed routing), which this run did not do.

Run 42
------

==========================  ================================  ================================
stage                       run 41 (ps)                       run 42 (ps)
==========================  ================================  ================================
threshold swap              0 swaps, +21.2 / +13.2            the same database
trunk stage                 (none)                            2 nets routed again on M6 (76.6 um
                                                              each, 2 M2 to M3 cuts, from 28 and
                                                              30), 2 of 1,070 clock nets changed,
                                                              17 markers at the first round, none
                                                              at the end; +21.2 / +13.2
wide-spacing stage          1 net routed again in one round   the same net (71 nm from the end of
                                                              a ``block_clock_core_clock_out``
                                                              wire), one round, no clock net
                                                              changed; +21.2 / +13.2
final                       +21.2 / +13.2; 33,912 cells,      +21.2 / +13.2; 33,912 cells,
                            5,615 um2                         5,615 um2
lanes' pins from the        361.9 to 368.0 at SS,             344.0 to 350.1 at SS,
corner pin (skew schedule)  225.5 to 231.0 at FF              211.2 to 216.7 at FF
top SRAM clock pins         456.1 to 478.0 at SS              438.3 to 460.1 at SS; every SRAM
                                                              offset as in run 41
==========================  ================================  ================================

Setup and hold are the functional mode's with both corners loaded. The
stage took 15 minutes, most of it the detailed router's full pass.

Sign-off (commit 7808d2d, ``--record``)
---------------------------------------

The tool's lines, abridged:

::

  PASS  slack        42 of 42 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  OPEN  drc          3 of 4 items passed
          fail rule/M4.W.3: 973 of 'M4 vertical width may not be an even
          integer multiple of its minimum width' ... [open: tool: ...]
  SIGNOFF OPEN hfe_top (not signed off): 30 passed; open: drc; not
  applicable: frozen, antenna, record

Setup +21.2 ps at SS (``u_lane2/sum_valid`` into a cloned slot gate's
enable), hold +8.0 ps at FF in both modes (``u_lane3/sum_y[22]`` into a
slot register), as in run 41; recovery of ``core_rst_n`` at SS +470.0 ps.
Clock slew 43.1 ps, sign-off's clock skew 94.9 ps and port skew 75.5 ps
(111.9 and 92.3 ps in run 41), IR drop 1.19% on VDD and 1.10% on VSS,
319.3 mW at TT on the workload, no routing marker. Open is the
``tool:`` row alone, retried once more with signoff 1.6d: 973 M4.W.3
markers, as in runs 26 to 41.

The port tables of the views (``make views``): the flux port's reference
latency 516.7 ps at SS, 410.9 ps at TT and 353.2 ps at FF (533.2, 427.6
and 370.2 ps in run 41), with 61.7, 38.5 and 19.8 ps early and 47.0, 60.1
and 43.7 ps late allowed; the register port's, on reg_clk, unchanged.

Own checks on run 42
--------------------

``make own-checks latency-table sim-scan-shift sim-four-state`` on the
sign-off run's folders. Insertion delay passes: 589.9 ps at the latest
sink, the same register of lane 2 as in run 41 (607.8 ps), none over
600 ps; the latest of each level:

=======  ==============  ==============
level    run 41 (ps)     run 42 (ps)
=======  ==============  ==============
top      601.9           584.0
u_lane0  602.2           584.3
u_lane1  601.9           584.0
u_lane2  607.8           589.9
u_lane3  606.3           588.4
u_lane4  604.4           586.5
u_lane5  603.9           586.1
u_lane6  599.3           581.4
u_lane7  599.1           581.2
=======  ==============  ==============

Flat timing passes in both modes at every corner: setup +7.0 ps at SS,
hold +5.3 ps at FF in both modes (run 41: +5.3 and +3.0 ps). Skew through
the hierarchy 86.2 ps and 77.5 ps within a lane, as in run 41; the
scheduled offsets (worst error 11.4 ps), hold buffers 5.31%, SLVT 18.5%,
the lane utilization, the clock slew, the lane input slew and the bank
landings pass. The scan shift simulation through all 36 chains and the
four-state runs pass on the final netlists.

Latency by sink class from the corner pin (``latency-table``), run 42:

====================  =====  ==========================  ==========================  ==========================
sink class            sinks  SS min / median / max (ps)  TT min / median / max (ps)  FF min / median / max (ps)
====================  =====  ==========================  ==========================  ==========================
lane SRAM clock pins  64     434.1 / 450.0 / 467.1       354.4 / 368.6 / 383.7       312.9 / 326.5 / 340.8
lane clock gates      520    403.2 / 509.8 / 525.8       330.5 / 414.1 / 429.5       293.1 / 364.1 / 379.6
lane registers        34936  503.7 / 547.0 / 589.9       404.2 / 438.3 / 478.9       351.5 / 380.4 / 420.8
top SRAM clock pins   4      438.3 / 451.1 / 460.1       354.5 / 364.9 / 368.8       309.6 / 317.6 / 320.4
top other registers   2875   515.4 / 552.6 / 564.2       410.8 / 438.9 / 449.7       353.3 / 376.9 / 388.2
top slot gates        512    498.1 / 519.0 / 537.5       399.5 / 414.8 / 430.0       346.0 / 358.1 / 372.1
top slot registers    3552   535.5 / 560.2 / 584.0       425.8 / 443.7 / 463.9       365.9 / 380.7 / 398.9
====================  =====  ==========================  ==========================  ==========================

What is left
------------

The insertion delay has 10.1 ps to spare at SS. The global routing stage
still lays the two trunk nets on M4 among the rows; the routed stage
repairs them. The three nets of the blocks' tree row still hop (63 to 66
M2 to M3 cuts each) and were left, for the reason above.
