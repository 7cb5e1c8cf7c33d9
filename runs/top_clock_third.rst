Top: third clock tree, on one trunk
===================================

Run 21 is a series of trials of the top's clock stages (``flow/cts.tcl``
and ``flow/clock_offsets.tcl``) on run 20's placement, with the views of
lane run 17, in a build folder of its own. Run 22 is the top built from
commit b891145's scripts on the RTL of df1eb22, up to global routing, with
the same lane views. Latencies are at SS on placement wires with clock
wires estimated on M5, hold at FF before any hold repair, unless a row says
otherwise.

Why the tree was rebuilt
------------------------

In run 20 the top's own registers hung on a tree built from the corner pin
behind a chain of four BUFx4 delay cells, the slot gates on a tree of their
own fed from that chain through 300 um of unrepeated wire, and the SRAMs on
a branch from the corner with 400 um of unrepeated wire. The delay cells
shrink more from SS to FF than the lanes' repeated wire, the gates' wire
put the slot registers late at FF, and the SRAM branch gave ``u_buffer1``'s
clock a 532 ps slew and a 262 ps offset. Sign-off found hold misses of
-67.6 to -72.0 ps and the own checks a skew of 237.9 ps.

The top's own sinks are now split into groups: the registers and the clock
gates of each column under a lane, and the flux port's registers. Each
group has a local tree from the tree builder under a root buffer in the
row below the lanes' pins, and the root is fed from the lanes' trunk near
its sinks.

Trials on run 20's placement (run 21)
-------------------------------------

The target was the lanes' register median, the lanes' pins plus 206 ps in
trials a to d and plus 190 ps in e, and each group chose its tap and its
root size among BUFx4, BUFx8 and BUFx12.

=====  =================================================  ====================  ============
trial  how the groups are fed                             group medians (ps)    lanes' pins
=====  =================================================  ====================  ============
a      each root tapped straight from the trunk's nets    505.6 to 604.3        374.9 to 402.2
b      through a branch placed at the column and one      482.9 to 562.1        377.4 to 394.7
       SLVT feeder 30 um into it, each group from its
       own column
c      as b, the branch beside the lanes' leaf buffer,    499.2 to 563.8        378.7 to 385.6
       leaf clusters of 10 within 15 um
d      as c, branch and two feeders 25 um apart, all      563.4 to 596.3        375.3 to 379.4
       LVT BUFx8 (target 580.6 ps)
e      as d, target 190 ps after the pins (564.6 ps)      553.3 to 576.9        375.3 to 379.4
=====  =================================================  ====================  ============

In trial a the group roots loaded the lanes' last-level nets, which moved
the lanes' pins apart by 27 ps, and every group took the slowest root and
was still up to 76 ps early: a column's local tree is shallower than a
lane's own. Trial b placed the branch at the column, which pulled the
trunk's wire sideways and spread the pins by 18 ps; with the branch beside
the lanes' leaf buffer, fed at the same place, the pins stayed within
7 ps. Two LVT feeders gave the groups enough delay to reach the target.
The group delays first came from the root sizes measured on the root
net. On run 22's placement two slot-gate groups then landed 24 and 26 ps
late, since their input slew on a feeder differs. Each pass now measures
the groups' delays again at their taps, which brought one of them back to
554.3 ps; the gates of column 5 stayed at 588.2 ps.

Run 22
------

The placement repaired setup to 40 ps of margin and reached +38.9 ps (ideal
clocks). The clock stages then gave:

==========================================  ================================
figure                                      run 22
==========================================  ================================
lanes' core_clk pins                        373.3 to 375.9 ps alone, 375.3 to
                                            379.4 ps with the groups hung
group medians                               552.5 to 588.2 ps, target 564.6
top registers, earliest and latest          498.7 and 597.2 ps
flux port registers (148)                   557.2 to 561.6 ps
SRAM clock pins against their launching     93.9, 93.2, 93.6 and 100.4 ps at
registers (plan 100 ps)                     SS; 49.1, 49.0, 48.4 and 51.6 ps
                                            at FF
hold at the SRAM inputs at FF               +34.7 ps before repair
register port's delay chain                 16 BUFx4, its registers at
                                            555.5 ps
hold buffers after the tree                 5,330 (functional) and 387
                                            (shift), against 6,602 and 242
                                            in run 20
setup after the repairs                     +9.7 ps, hold +14.9 ps
==========================================  ================================

Most of the remaining hold buffers sit on scan hops between registers of
different groups, such as the readout arbiter's slots, since the kit's scan
flop keeps its scan-input hold check in functional mode. Stitching each
chain within a group would remove them; it is not done.

Global routing
--------------

Run 22 routed globally without overflow in 9 rounds. On the global routes
the clock moved: the lanes' pins spread to 331.4 to 368.5 ps and the group
roots' inputs to 353.4 to 436.9 ps, where the placement estimate had them
within 7 ps. Setup fell to -110.4 ps on two families of paths, 25
endpoints in all:

* ``u_frame_control/window_stage2_pixel[0]`` into ``fit_last``, whose
  register drives four loads over a long wire with a 377 ps slew, launched
  at 585.9 ps and captured at 540.0 ps, and
* ``flux_ready`` into the 64 ``flux_data`` registers, which the port budget
  times from the mean register arrival (565.3 ps) while the port group's
  registers came at about 490 ps on the global routes.

Hold was -11.3 ps. Detailed routing was started on this database, since
both families had a cause that a routed repair could reach.

Detailed routing and the routed repairs
---------------------------------------

Detailed routing ended with no marker after 63 minutes. On the flow's own
extraction the routed top missed setup by 178.8 ps, on the same
``window_stage2_pixel[0]`` family (launched at 610.4 ps, captured at
457.6 ps early, through a BUFx2 driving 42 fF with a 283 ps slew) and on
``slot_select`` into the new entry register (-95.0 ps), and hold by 15.6 ps.

========================  ===============================  ==========================
stage                     repair                           routed result
========================  ===============================  ==========================
``eco_func``              112 cells resized (92 to a       setup -18.0 ps, hold
                          faster Vt), 14 pin swaps, 2      +0.3 ps (functional mode)
                          hold buffers; 570 nets routed
                          again
``eco_shift``             10 hold buffers; 367 nets        hold -6.3 ps (shift mode),
                          routed again                     0 router markers
========================  ===============================  ==========================

The first attempt at ``eco_func`` stopped in setup repair: rebuffering
builds its trees from global routes, and one net's route reached one of its
three pins (RSZ-0074), even after a fresh global routing. Setup is now
repaired by sizing alone. The first attempt at ``eco_shift`` failed to
legalize six hold buffers inside the west corner's region, so new cells
there now join the region's group; ``eco_func``'s two hold buffers lie
outside any region, so its database stands as made before that change.
Each stage's incremental detailed routing ran all its iterations over the
die, about 30 to 40 minutes each on a loaded machine.

Sign-off (run 22)
-----------------

Sign-off ran every group but ``drc``, and ``rebuilt`` in a run of its own
after the skew schedule was built (it passed). The verdict is FAIL on
``slack`` and ``clocks``; ``routing``, ``ir``, ``electrical`` and ``levels``
are open under ``signoff/pending``.

===================================  =====================================  =====================================
item                                 run 20                                 run 22
===================================  =====================================  =====================================
setup, functional, SS                -144.9 ps, 109 endpoints               -18.0 ps, 4 of 14,136 endpoints
hold, functional, every corner       -67.6 to -72.0 ps                      +0.1 ps at FF, better elsewhere
hold, shift, FF                      -72.0 ps                               -12.2 ps, 20 endpoints; -8.3 ps on
                                                                            32 ``reg_rdata`` outputs
clock-pin slew at TT                 104.8 ps, 21 pins                      62.7 ps, 9 of 6,514 pins
port skew                            71.0 ps on ``u_flux_stream/busy``      passes
Liberty slew                         282 to 466 pins, the gates' test       62 to 316 pins, worst 0.54 ns, on
                                     enables (0.92 ns)                      the lanes' sum nets across the strip
router markers                       32, M5 at the lanes' clock pins        29, M4 and M5 spacing between the
                                                                            trunk and signal nets in the strip
IR drop                              3.07% / 5.51%                          3.07% / 5.51% (same grid)
cells, hold buffers                  34,887, 6,844                          34,868, 5,729
===================================  =====================================  =====================================

The SRAM clock pins came 84.3 to 96.4 ps before their launching registers
at SS on the routed top (43.3 to 54.7 ps at FF), all within 20 ps of the
planned 100 ps. The lanes' pins spread over 356.5 to 408.1 ps at SS on the
routed trunk (``doc/skew_schedule.rst``), where the placement estimate had
them within 4 ps: the balance is chosen on placement wires, and the routed
trunk's layers and widths differ from the estimate's single M5 wire.

Latency by sink class
---------------------

``make latency-table`` reads the flat timing of top run 22 with lane run
17's netlist and extracted wires (the own checks' sessions in functional
mode) and gives each sink class's core_clk latency from the corner pin.
The top's registers meet the lanes' at their medians at every corner (within
0.4 to 3.6 ps at SS, 5.0 to 7.7 ps at TT and 9.3 to 11.5 ps at FF, the top
a little early), and the top's own
spread at SS is 528.7 to 622.4 ps. The lanes' latest registers, in lane 1,
come 647.2 ps after the corner pin, since the routed trunk reaches lane 1's
pin 51.6 ps after lane 7's, and the skew through the hierarchy is 122.6 ps.

====================  =====  ==========================  ==========================  ==========================
sink class            sinks  SS min / median / max (ps)  TT min / median / max (ps)  FF min / median / max (ps)
====================  =====  ==========================  ==========================  ==========================
lane SRAM clock pins  64     460.0 / 501.7 / 539.0       375.6 / 412.3 / 448.2       331.0 / 365.4 / 400.6
lane clock gates      520    420.6 / 542.6 / 582.0       345.1 / 442.1 / 479.3       306.2 / 390.0 / 427.1
lane registers        34936  524.8 / 587.3 / 647.2       421.6 / 474.2 / 532.6       367.1 / 414.1 / 473.0
top SRAM clock pins   4      477.5 / 482.4 / 489.6       385.3 / 389.4 / 399.6       335.2 / 339.6 / 351.4
top other registers   2875   528.7 / 583.7 / 622.4       419.6 / 466.5 / 504.4       360.0 / 402.6 / 439.9
top slot gates        256    486.8 / 533.9 / 554.1       389.6 / 431.5 / 443.0       337.0 / 376.0 / 383.5
top slot registers    3552   524.6 / 587.7 / 615.1       416.3 / 469.2 / 486.2       357.6 / 404.8 / 418.4
====================  =====  ==========================  ==========================  ==========================

The own checks on the same pair: flat setup at SS -60.3 ps and flat hold
in shift mode at FF -26.3 ps; insertion delay, skew and 24 offsets through
the hierarchy miss; hold-buffer area (9.06%), SLVT share (17.4%), lane
utilization and clock slew pass.
