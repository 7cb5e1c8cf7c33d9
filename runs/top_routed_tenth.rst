Top: unloaded clock buffers taken out on the routed database (run 43)
=====================================================================

Run 43 is top run 42's routed database (``top_routed_ninth.rst``) carried
on from its trunk stage in the main build folder through a new routed
stage, ``eco_unloaded`` (``flow/unloaded_clock.tcl``, commit b732a4d),
then the wide-spacing stage, fill and GDS again, on lane run 32's views.
Nothing before the trunk stage ran again. Figures are the flow's own
unless they name sign-off or an own check.

Why
---

Run 42's final database held clock buffers that drive nothing.
``scripts/unloaded_cells.py`` lists the cells whose outputs drive no load
(five at run 42's trunk stage, besides the tree builder's dummy loads),
and each was followed back along its input net:

- ``root_split_core_clock``, the buffer that the clock offsets stage
  splits off the core clock's root multiplexer, drove only a chain of
  seven BUFx12f buffers (``wire14406`` to ``wire14411`` and
  ``load_slew14405``) over 507 um of routed clock wire, and the last of
  them drove nothing. The repair after placement had put the chain on the
  root's net; at the clock tree stage its last buffer drove three column
  groups' roots, and the clock offsets stage moved those onto the column
  branches off the trunk and left the chain (read from run 41's stage
  databases, ``top_routed_ninth.rst``).
- The second feeders of columns 2, 3, 4 and 6 (``column_feed_2_2`` and so
  on, BUFx8) drove nothing: the clock offsets stage gives each column a
  branch and two feeders and then hangs each group's root on whichever
  suits its latency, and in those four columns none chose the second
  feeder.

Twelve clock buffers toggled at the core clock without a load. Five of
them also loaded nets of the clock path: ``root_split_core_clock`` sat on
the root multiplexer's output beside the first trunk repeater, and each
unused feeder hung 21 to 26 um of wire and a BUFx8 input on its column's
first feeder net. The rest of the cells with no output net are the tree
builder's dummy loads (``clkload*``, 150 at the top and 56 in the lane),
which balance the tree by design and stay. The same script finds no
other cell without a load in the lane's final database, nor in run 43's
top.

The clock offsets stage (``flow/clock_offsets.tcl``) does not take out
what it empties. It serves both levels, so a change there would rebuild
the lane and the top from their clock trees; this run mends the routed
database instead.

Change
------

The routed stage ``eco_unloaded`` after the trunk stage takes out every
buffer or inverter on a clock net whose output net has no load, again
until none is left, with its output net. Each net that lost a load has its
wire taken off and is routed again in detail within its own guides, with
the keep-out strips beside the trunk's wide wires, so that no wire ends in
a stub where a pin was. It stops on any router marker, any antenna
violation, an unrouted net, or an unloaded clock cell left. The gaps in
the rows are filled at the finish.

Run 43
------

==========================  ================================  ================================
stage                       run 42 (ps)                       run 43 (ps)
==========================  ================================  ================================
trunk stage                 +21.2 / +13.2                     the same database
unloaded stage              (none)                            12 cells removed, 5 nets routed
                                                              again (the root multiplexer's
                                                              output, 0.56 to 0.16 um; the four
                                                              first feeders, 26.6 to 1.2, 32.4
                                                              to 6.8, 29.2 to 3.3 and 53.7 to
                                                              32.5 um), 2 markers at the first
                                                              round, none at the end;
                                                              +17.4 / +11.1
wide-spacing stage          1 net routed again in one round   the same net (71 nm from a
                                                              ``block_clock_core_clock_out``
                                                              wire), one round, no clock net
                                                              changed; +17.4 / +11.1
final                       +21.2 / +13.2; 33,912 cells,      +17.4 / +11.1; 33,900 cells,
                            5,615 um2                         5,612 um2
lanes' pins from the        344.0 to 350.1 at SS,             336.7 to 342.8 at SS,
corner pin (skew schedule)  211.2 to 216.7 at FF              208.1 to 213.6 at FF
top SRAM clock pins         438.3 to 460.1 at SS              426.5 to 452.8 at SS; every SRAM
                                                              offset within 20 ps (cal_window
                                                              87.4 ps at SS against 100)
==========================  ================================  ================================

Setup and hold are the functional mode's with both corners loaded. The
stage took 11 minutes. With the root multiplexer's NAND2x2 driving one
BUFx12f in place of two, every sink comes earlier: the lanes' pins by
7.3 ps at SS, the two calibration SRAMs by 11.7 to 11.8 ps, whose columns
also lost a feeder's load. Setup fell by 3.8 ps in the flow's report: the
worst path, ``u_lane2/sum_valid`` into a cloned slot gate's enable, has
its launch 7.5 ps earlier and its capture 11.4 ps earlier.

Sign-off (commit f70b473, ``--record``)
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

Setup +17.4 ps at SS (the same path as in run 42, +21.2 ps there). Hold
+7.4 ps, at SS in shift mode (``u_register_port/core_busy`` into its
synchronizer's first stage); at FF +8.0 ps in both modes, the same path
as in run 42 (``u_lane3/sum_y[22]`` into a slot register). Clock slew
43.1 ps, sign-off's clock skew 90.8 ps and port skew 70.8 ps (94.9 and
75.5 ps in run 42), IR drop 1.19% on VDD and 1.10% on VSS, 319.1 mW at TT
on the workload (319.3 mW in run 42; the clock's share 6.23 mW), no
routing marker. Open is the ``tool:`` row alone: 973 M4.W.3 markers, as
in runs 26 to 42, and the same in a drc-only retry (signoff 1.6d)
started on run 42's layout before this run's GDS was written.

The port tables of the views (``make views``): the flux port's reference
latency 509.2 ps at SS, 405.4 ps at TT and 348.8 ps at FF (516.7, 410.9
and 353.2 ps in run 42), with 61.3, 39.3 and 22.3 ps early and 48.7, 60.6
and 42.1 ps late allowed; the register port's, on reg_clk, unchanged.

Run 41's detailed routing
-------------------------

Run 41's detailed routing took 2 h 44 min (``build/hfe_top/logs/
detail_route.log``, read again in this run). Its first five passes took
30 minutes and left 52 markers of 18,214. The next twelve (passes 5 to
16) took 96 minutes for 52 to 5: six of them were guide-tile passes that
ran 8.7 to 16.5 minutes each with about one thread busy (CPU time at
most 1.31 times the elapsed time, on 8 threads). Passes 17 to 46 took 38 minutes over two M6
shorts that stayed from pass 18 to pass 42. The log does not name the
shorts' nets, and the router's report holds only its end (no marker), so
where the shorts lay was not read; that would need the detailed routing
run again with a report at each pass.

Own checks on run 43
--------------------

``make own-checks latency-table sim-scan-shift sim-four-state`` on the
sign-off run's folders; the lane utilization and bank landings checks
read only the lane, which did not change, and were not run again.
Insertion delay passes: 582.6 ps at the latest sink, the same register of
lane 2 as in runs 41 and 42, none over 600 ps; the latest of each level:

=======  ==============  ==============
level    run 42 (ps)     run 43 (ps)
=======  ==============  ==============
top      584.0           576.7
u_lane0  584.3           576.9
u_lane1  584.0           576.7
u_lane2  589.9           582.6
u_lane3  588.4           581.1
u_lane4  586.5           579.2
u_lane5  586.1           578.7
u_lane6  581.4           574.1
u_lane7  581.2           573.9
=======  ==============  ==============

Flat timing passes in both modes at every corner: setup +3.1 ps at SS
(run 42: +7.0 ps), on the path of sign-off's worst setup, whose lane
register comes 7.5 ps earlier and whose slot gate 11.4 ps earlier; hold
+5.3 ps at FF in both modes and +7.4 ps at SS in shift mode. Skew through
the hierarchy 86.2 ps and 77.5 ps within a lane, as in run 42; the
scheduled offsets pass (worst error 12.6 ps, the top's ``u_cal_window``
SRAM at 87.4 ps against 100; 11.4 ps in run 42), and so do hold buffers
(5.31%), SLVT (18.5%), the clock slew and the lane input slew. The scan
shift simulation through all 36 chains and the four-state runs pass on
the final netlists.

Latency by sink class from the corner pin (``latency-table``), run 43:

====================  =====  ==========================  ==========================  ==========================
sink class            sinks  SS min / median / max (ps)  TT min / median / max (ps)  FF min / median / max (ps)
====================  =====  ==========================  ==========================  ==========================
lane SRAM clock pins  64     426.8 / 442.8 / 459.8       349.1 / 363.4 / 378.4       308.7 / 322.4 / 336.6
lane clock gates      520    395.9 / 502.4 / 518.5       325.2 / 408.8 / 424.2       288.9 / 359.9 / 375.4
lane registers        34936  496.4 / 539.7 / 582.6       398.9 / 433.0 / 473.7       347.4 / 376.2 / 416.6
top SRAM clock pins   4      426.5 / 441.6 / 452.8       346.3 / 358.1 / 363.5       303.4 / 312.4 / 316.3
top other registers   2875   508.0 / 545.3 / 556.9       405.5 / 433.6 / 444.5       349.1 / 372.7 / 384.0
top slot gates        512    486.3 / 511.6 / 530.1       390.5 / 407.9 / 424.7       338.9 / 353.2 / 368.0
top slot registers    3552   524.6 / 552.4 / 576.7       418.0 / 437.8 / 458.6       359.9 / 375.7 / 394.7
====================  =====  ==========================  ==========================  ==========================

What is left
------------

The cause stays in the clock offsets stage, which does not take out what
it empties; the routed stage mends its result at the top. Flat setup at
SS has 3.1 ps to spare. The insertion delay has 17.4 ps to spare at SS.
The global routing stage still lays the trunk's first two nets on M4 and
the three nets of the blocks' tree row still hop, as in run 42.
