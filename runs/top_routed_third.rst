Top: chains stitched by clock gate, wide trunk spacing and slew margin (run 26)
===============================================================================

Run 26 is the top rebuilt from its floorplan in the main build folder on
the views of lane run 25, with the scripts of commit 0b4eb83. Lane run 25
(the stitch by clock gate, first built in a build folder of its own, see
`Top: port buffer row, new grid and routed repair`) is the main build
folder's lane: ``make lane-views`` on commit 0b4eb83 found the inputs of
every lane stage unchanged except the clock tree step's script, whose new
settings the lane leaves off; the tree step ran again and wrote the same
database, so the later stages were kept. Figures are the flow's own unless
a row names sign-off.

Changes
-------

* Every scan chain of both levels is stitched clock gate by clock gate,
  then by place (lane run 25). At the top the gate hops fell from 3,715
  (run 22's placement) to 24.
* The trunk's non-default rule keeps the spacing that the layer's table
  asks of a wire of its width, 72 nm on M4 to M7, where the rule's double
  spacing gave 48 nm on M4 and M5 and 64 nm on M6 and M7. Sign-off's
  routing check holds wide wires to that table and found 20 M4 spacing
  markers against the trunk in run 24.
* The clock gates' test enables get further buffer levels, two drivers a
  buffer by place, until each level's drivers lie within 100 um. In run 24
  the last level's eight buffers lay along 290 um of one scan-enable net
  with its driver at the east end, 0.73 ns of slew at SS.
* The repair before the tree keeps 30% of margin on the slew and
  capacitance limits, since the routed slew of the lanes' sum nets and
  their repair buffers reached 0.45 to 0.55 ns in run 24.
* The clocks route on M4 to M7 in the level's settings (config.tcl), as
  run 24's global router already did through an override.

The lane leaves the new trunk spacing, enable levels and slew margin off,
so its databases are those of run 25.

Flow figures
------------

The flow's own figures at each stage of run 26, against run 24's. Setup is
at SS in functional mode, hold at FF in the stage's mode.

=====================  ============================  ============================
stage                  run 24 setup / hold (ps)      run 26 setup / hold (ps)
=====================  ============================  ============================
global placement       -96.0 / -13.5                 -116.8 / -12.5
placement              +57.9 / -14.3                 +39.5 / -12.7
clock tree             -218.7 / -94.9                -214.4 / -93.5
clock offsets          -445.8 / -63.4                -367.7 / -43.6
repair after the tree  +5.4 / +14.9                  +0.3 / +14.3
global routing         -35.2 / -28.7                 -50.7 / -24.2
detailed routing       -51.1 / -26.7                 -76.8 / -26.0
shift-mode repair      shift hold +3.9               shift hold +5.9
functional repair      -14.3 / +4.4                  -23.0 / +6.4
=====================  ============================  ============================

=========================================  ====================  ====================
figure (the flow's own)                    run 24                run 26
=========================================  ====================  ====================
cells after placement                      28,049                29,159
hold buffers inserted after the tree       5,321                 1,651
hold buffers inserted, shift-mode repair   374                   333
hold buffers inserted, routed repairs      13 and 2              32 and 44
hold buffers in the final netlist          6,085                 2,225
cells, final                               35,594                32,777
cell area, final (um2)                     5,523                 5,461
hold TNS after the tree step (ps)          -6,851.6              -2,262.7
global-routing extra rounds                11                    11
router markers                             0                     0
=========================================  ====================  ====================

The repair before the tree, now with its slew margin, added 1,978 cells
against run 24's 765, and placement ended at +39.5 ps against the
+40 ps asked. The stitch by clock gate took about two thirds of the hold
buffers away. The insertions are the repairs' own counts; the final
netlist's count takes every buffer named as a hold buffer.

The worst functional paths at the end of detailed routing ran from lane
1's ``sum_valid`` output into the enables of one slot gate's copies
(-76.8 ps), through a repair buffer whose routed net reached its far load
with 281 ps of slew, and from ``flux_ready`` into ``flux_data`` (-54.8 ps).
The functional repair's sizing (109 cells, 101 of them to a faster
threshold voltage) took the estimate to +1.8 ps, and after rerouting 472
nets the flow's extraction gave -23.0 ps on 11 endpoints: the readout
arbiter's slot select into the registered entry, launched by column 5's
registers at 577.7 ps and captured by column 4's at 503.3 ps, and lane 0's
``sum_valid`` into slot 0's gate enables.

Sign-off
--------

Run 26's sign-off run is whole, with ``--record``, on commit d176261, and
its verdict is FAIL. Lane run 25's whole sign-off run with ``--record`` on
the same commit gave SIGNOFF PASS, and the top's level check passed on it.

=====================================  ======================================  ======================================
group or item                          run 24                                  run 26
=====================================  ======================================  ======================================
setup at SS, functional                -14.3 ps, 4 endpoints, slot select      -23.0 ps, 11 endpoints, slot select
                                       into the registered entry               into the registered entry and lane 0's
                                                                               ``sum_valid`` into slot 0's gate
                                                                               enables
hold at FF, functional                 -3.8 ps, 1 endpoint, a scan hop         passes
                                       between slot registers
hold at FF, shift                      -3.8 ps, 3 endpoints                    passes
output hold at FF, shift               -5.8 ps, 6 ``reg_rdata`` outputs        -5.0 ps, 10 ``reg_rdata`` outputs
Liberty slew at SS                     367 pins over, worst 0.73 ns at the     119 pins over, worst 0.43 ns, on
                                       enable buffers of two gate groups       repair buffers and slot registers'
                                                                               data inputs at the lanes' sum nets
clock-pin slew, port skew, port        pass                                    pass
buffers, clocks
static IR drop, VDD / VSS              1.19% / 1.10%                           1.19% / 1.10%
gate-level simulations, equivalence,   pass (bench, coverage, mutants and      pass
LVS, crossings, bench, coverage,       faults in a run of their own)
mutants, faults
routing check                          20 M4 spacing markers at the trunk      73 M4, 2 M5 and 2 M6 spacing markers
                                                                               at the trunk
DRC                                    not run                                 973 M4.W.3 markers at the lanes' grid
                                                                               via arrays (282 of 1,408 windows);
                                                                               no M5.AUX.3 bend
=====================================  ======================================  ======================================

The wide spacing did not remove the trunk's spacing markers: the rule in
the database carries 72 nm on M4 to M7, and the detailed router left no
marker of its own, yet the 77 markers are signal wires 48 nm from trunk
wires, most of them beside the corner's branch (``block_clock_core_clock_out``,
50 markers). Written out in DEF and compared with the detailed-routing
database, every marker's signal net is one that the routed repair
created (28) or rerouted (49); the trunk's own wires are the same in
both. The repair's incremental detailed routing therefore does not keep
the trunk's spacing, and the detailed routing stage itself leaves none
of these markers.

The M4.W.3 markers all sit on one via array of the lane's grid, a 2 x 1
array from M4 to M5 whose M4 landing is 0.216 x 0.096 um, and 0.096 um is
four times the minimum width. Lane run 17 had no such array, and the DRC
trial on run 22 (lane run 17's views) found no M4.W.3 marker in its 80
windows. Lane run 23's grid has 1,050 of them a lane, in the columns of
its west and east straps. The lane's own DRC group passed on its 36 of 120
windows.

Own checks and simulations
--------------------------

``make own-checks latency-table`` and the four simulations ran on the two
sign-off folders of commit d176261.

===============================  =====================================  ======================================
check                            result                                 cause
===============================  =====================================  ======================================
flat timing, functional, SS      FAIL: setup -26.4 ps, TNS -348.8 ps    lane 0's ``sum_valid`` register into
                                                                        slot 0's gate copies, then the slot
                                                                        select path of the sign-off miss
flat timing, shift, FF           FAIL: hold -21.8 ps, TNS -718.8 ps     event data inputs into lane 4's
                                                                        capture registers, whose lane pin
                                                                        the trunk reaches late
flat timing, other four          pass
sessions
core_clk insertion delay         FAIL: 635.1 ps, 3,105 sinks over 600   lane 4's registers
skew through the hierarchy       FAIL: 130.1 ps                         the same lane 4 registers
scheduled clock offsets          FAIL: 17 of 68 pins more than 20 ps    each lane's bank 3 at 76.5 ps and the
                                 off                                    top's dark calibration SRAM at 57.8
                                                                        ps, against 100
hold-buffer area                 pass: 5.21% over all levels            (9.06% on runs 17 and 22)
SLVT share                       pass: 18.5%
lane utilization                 pass: 52.39% at the start, 56.87%
                                 routed
clock-path slew                  pass
scan shift, lane and top         pass: 36 chains, 45,790 flops
four-state reset, lane and top   pass
===============================  =====================================  ======================================

Latency by sink class, from the corner pin (``make latency-table``):

====================  =====  ==========================  ==========================  ==========================
sink class            sinks  SS min / median / max (ps)  TT min / median / max (ps)  FF min / median / max (ps)
====================  =====  ==========================  ==========================  ==========================
lane SRAM clock pins  64     445.5 / 474.4 / 522.3       362.1 / 388.3 / 429.6       318.3 / 343.0 / 380.2
lane clock gates      520    405.6 / 526.6 / 568.9       331.4 / 428.6 / 466.7       293.4 / 377.1 / 413.8
lane registers        34936  505.0 / 564.8 / 635.1       404.1 / 453.8 / 518.0       350.9 / 394.6 / 455.9
top SRAM clock pins   4      463.1 / 473.1 / 491.5       375.0 / 379.9 / 399.4       328.1 / 329.5 / 349.3
top other registers   2875   515.4 / 575.6 / 605.7       411.6 / 457.3 / 485.9       355.3 / 394.1 / 420.2
top slot gates        512    497.4 / 538.4 / 566.6       396.0 / 430.5 / 456.0       341.5 / 372.8 / 395.8
top slot registers    3552   534.6 / 579.6 / 611.3       423.1 / 460.4 / 487.8       361.9 / 396.0 / 420.5
====================  =====  ==========================  ==========================  ==========================

Lanes' clock pins
-----------------

From the skew schedule of lane run 25 in top run 26:

========  ===========  ===========  ==================
pin       SS (ps)      FF (ps)      run 24 at SS (ps)
========  ===========  ===========  ==================
u_lane0   365.1        224.9        381.7
u_lane1   364.9        224.8        388.2
u_lane2   366.2        227.0        390.9
u_lane3   363.4        224.6        391.3
u_lane4   383.0        240.8        416.1
u_lane5   364.7        225.0        382.2
u_lane6   346.4        210.6        368.9
u_lane7   346.2        210.4        368.5
========  ===========  ===========  ==================

The spread fell from 47.6 to 36.8 ps, and lane 4, on the same leaf net as
lane 5, still comes last by 18.3 ps against its neighbour. Lanes 6 and 7,
nearest the corner's east branch, come first. The pins' balance on routed
wires stays open.

Next steps
----------

* The lane's grid: one row of cuts, or a landing of odd width, for the
  M4 to M5 arrays at its straps; then the lane and the top again.
* The trunk's leaf nets to the lane pins on the rule, or a routed stage
  that measures the lane pins on extracted wires and retaps or resizes
  their last buffers.
* The trunk's spacing markers: make the routed repair's incremental
  detailed routing keep the trunk's spacing, or check its rerouted nets
  against the trunk and reroute them again.
* The column groups' landing on routed wires, which sets the setup miss.

Release runs
------------

``signoff run signoff/hfe_lane.toml --release`` on commit 845dccc, in a
folder of its own, gave SIGNOFF PASS at the lane (30 groups passed, none
open). No release run of the top was made, since its sign-off run above
already fails, and release 1.0 is not declared.
