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

Hold was -11.3 ps. Detailed routing was started on this database, with the
routed repair stages to follow.
