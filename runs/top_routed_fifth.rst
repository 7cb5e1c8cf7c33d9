Top: keep-out beside the trunk and slew sizing in the routed repair (runs 32 to 35)
===================================================================================

Run 32 is the lane built by make in the main build folder through the
routed SRAM clock offset stage (commit 23a1362). Run 33 is a series of
routed repair trials on the top's databases after that stage, run 34 a
trial of a maximum wire length in the top's repair before the tree, in a
build folder of its own, and run 35 the top built by make through the
routed repair of commit 0c6b207. Figures are the flow's own unless a row
names sign-off.

Run 32: the lane through the routed SRAM offset stage
-----------------------------------------------------

``make`` reran the lane from its detailed-routing database (lane run 25's,
built again on this machine with the same figures) through the SRAM clock
offset stage, and the top from its clock tree. The lane's bank offsets
read 88.5 to 94.5 ps (run 25: 76.4 to 85.3); setup +135.8 ps, hold
+4.6 ps, 30,234 cells and 4,238 um2, as lane run 25 and lane trial run 30.
The top's stages up to detailed routing wrote the databases of run 29
again, and its SRAM offset stage gave run 31's figures (all four SRAMs
98.1 to 102.0 ps from their launching registers, no marker).

Run 33: routed repair trials
----------------------------

Why markers stay beside the trunk: the trunk's wires are drawn on a
non-default rule, and the detailed router neither applies the layer's
wide-wire table to them nor routes them again in an incremental route, so
a new wire takes the track two pitches away, 48 nm from a 72 nm trunk wire
on M4 where the table asks 72 nm (``top_routed_fourth.rst``). The spacing
rule on the rerouted nets of run 29 asked 72 nm of every neighbour, and the
router did not converge.

Keep-out strips (``flow/trunk_keepout.tcl``). Before the routed repair's
detailed routing, an obstruction strip is put on each side of every trunk
wire wider than its layer's minimum, covering the band from the wide
spacing less the layer's width to the wide spacing from the wire's edge,
with the layer's minimum width as its effective width, so that a new wire
can take the third track but not the second. The strips are taken off
before the database is written. Three versions:

=====================================  ==============================================================
version                                result
=====================================  ==============================================================
strips along each wire's length, kept  functional stage from run 31's database with run 29's
the minimum spacing from the trunk's   shift-mode stage: no router marker, setup -31.2 ps, hold
own shapes                             +3.6 ps; sign-off's routing check (``--only routing``): 1 M4
                                       spacing marker, against 75 in run 29. On the shift-mode
                                       stage the router kept 2 markers for 40 rounds, then rerouted
                                       the corner's trunk net (166.9 to 213.6 um) and ended at shift
                                       hold -34.3 ps (TNS -3,232 ps). The router's own check on the
                                       strips found 3 corner-spacing markers between strip ends and
                                       trunk corners, which it mended on the trunk
strips also kept the wide spacing      shift-mode stage: no marker, 0 of 1,066 clock nets changed,
from every clock net's wires and the   shift hold +7.3 ps; functional stage -23.5 / +9.1 ps (2 slot
blocks' pins                           clock nets changed by 0.02 and 0.12 um); second functional
                                       stage +22.1 / +10.3 ps, no clock net changed. Sign-off's
                                       routing check on its final database: 1 M4 marker, between
                                       the lane-0 trunk and a readout net, 26 nm past the trunk
                                       wire's end
strips also reach past the wire's      the router's own check on run 31's database with the strips
ends as far as a wire on the band      finds markers with 25 signal nets' wires and none with a
comes nearer than the wide spacing     clock net; but in the shift-mode stage (commit d609acb) the
to the end's corner (54 nm on M4)      router rerouted two trunk nets, 12.3 and 9.9 um longer, and
                                       the stage ended at shift hold -47.8 ps (TNS -3,008 ps);
                                       reverted in commit 0c6b207
=====================================  ==============================================================

The second version is the flow's (commits 8b5eecb and 0c6b207). The
routed repair reports every clock net whose wires its detailed routing
changed.

A last trial, from run 31's database in a folder of its own, took the
third version and held every routed clock net's wires fixed during the
detailed routing, by encoding them again with the FIXED wire type (the
router then leaves a net alone) and back to ROUTED after it. The
shift-mode stage ended at shift hold +7.3 ps and the first functional
stage at -25.4 / +7.5 ps, neither with a marker or a changed clock net;
the second functional stage left 18 markers that the router could not
mend (10 V5 cut-spacing markers on one signal net, M2 and M4 shorts, one
of them against a fixed slot clock net) and unrouted nets, and stopped.
Sign-off's routing check on the first functional stage's database found
4,767 markers, 4,708 of them minimum-area markers on 1,044 clock nets:
the trial's encoding had lost the clock nets' patch rectangles, so the
trial does not judge the idea. With the encoding corrected (the patches
taken from the wire's data; the router's own check then found the same 24
markers in a 100 x 40 um window before and after encoding every clock net
twice), the shift-mode stage held all 1,066 clock nets, changed none and
ended at shift hold +7.3 ps, but sign-off's routing check on its database
found 11 M4 spacing markers between the trunk nets and signal nets that
the router had moved off the strips' ends. The trial was stopped there,
and neither the fixed clock nets nor the strips past the ends are in the
flow.

A strip 26 nm wide, meant to escape the end-of-line rules of M4, gave the
router's own check 1,042 markers, among them the trunk nets', and was not
used.

Slew on the routed wires. Run 29's routed database has 122 pins over the
320 ps slew limit at SS, on 68 drivers. Two trials repaired them with the
limit repair (buffers) and one with sizing:

=====================================  ==============================================================
functional stage                       result
=====================================  ==============================================================
limit repair on the nets of paths      223 buffers on 230 nets, 17 pins over on the estimate; setup
more than 200 ps from setup (3,471     -594.3 ps on the rerouted wires: the new net from lane 4's
nets held)                             ``sum_xx[47]`` pin (361, 68 um) to its buffer (406, 62 um)
                                       came out 531 um long, 365 um of it on M3 (97.6 fF, 809 ps of
                                       wire delay)
the same, with the incremental         10,814 router markers in the first pass, 51 after 35 minutes;
global router's layer adjustments at   stopped
zero
sizing alone (``flow/slew_sizing.tcl``)  57 of 68 drivers sized in the first pass, 122 to 18 pins over
                                       on the extracted wires, none in a second; after the reroute
                                       setup -25.3 ps, hold +9.0 ps, and 35 pins over at SS
=====================================  ==============================================================

The sizing gives each driver the smallest cell of its own function, drive
family and threshold voltage that brings every pin of its net within the
limit on the extracted wires, and inserts nothing. Its first try stopped
in the setup repair with EST-0104, since the resizer's state no longer
matched the extracted wires; the stage now reads the estimate and the
extracted wires again after the sizing. The drivers that no size mends are
five BUFx3 repair buffers on nets of 130 um and more whose routes run 1.7
times their span on M2 and M3, three OAI22x1 cells (the kit has no larger
OAI22), and three lanes' output pins.

Run 34: maximum wire length before the tree
-------------------------------------------

The top's repair before the tree was given ``-max_wire_length 80`` (um),
so that the long sum nets get repeaters before routing. It added 2,550
cells (29,159 to 31,709) and 340 um2; placement setup read +40.7 ps (run
29: +39.5), but global routing -126.1 ps (TNS -10,609 ps) against -50.7 ps
(-3,227 ps): lane 1's ``sum_valid`` net to the slot gates' enables got two
more repeaters. The trial was stopped at global routing and is not in the
flow.

Run 35: the routed repair of commit 0c6b207
-------------------------------------------

``make top-final`` in the main build folder reran the three routed repair
stages and the finish on run 31's SRAM offset database:

=====================  ================================  ================================
stage                  run 29 setup / hold (ps)          run 35 setup / hold (ps)
=====================  ================================  ================================
detailed routing       -76.8 / -26.0                     -76.8 / -26.0
SRAM clock offsets     not run                           -76.3 / -14.3
shift-mode repair      shift hold +7.7 (FF alone)        shift hold +7.3; 103 hold buffers,
                                                         213 nets rerouted, no clock net
                                                         changed
functional repair      -24.0 / +7.2                      -25.3 / +9.0; slew sizing of 57 of
                                                         68 drivers, 137 cells resized for
                                                         setup, 64 hold buffers, 549 nets
                                                         rerouted, 2 slot clock nets changed
                                                         by 0.02 and 0.12 um
second functional      +13.4 / +10.1                     +10.8 / +10.3; slew sizing of 14 of
repair                                                   23 drivers, 2 cells resized, 1 hold
                                                         buffer, 38 nets rerouted, no clock
                                                         net changed
=====================  ================================  ================================

Final: 32,710 cells and 5,459 um2 of cell area (run 29: 32,798 and
5,463). The skew schedule built from run 35 and lane run 32
(``make skew-schedule``) puts all 68 SRAM clock pins within 20 ps of the
plan (run 29: 17 off); the lanes' pins read 345.0 to 382.1 ps at SS.

Sign-off of run 35 (whole run with ``--record``, commit 7cb86db, signoff
1.6d): SIGNOFF OPEN. Everything that fails is on the pending list, and
every other group passes:

* slack: setup +10.8 ps at SS (the readout arbiter's slot select into the
  registered entry), hold +2.9 ps at FF (a lane's sum into a slot
  register), output hold +4.8 ps on ``reg_rdata`` in shift mode at FF and
  +39.4 ps on ``flux_data`` in functional mode at FF; both modes at every
  corner pass.
* electrical: 18 pins over the Liberty slew limit at SS and 7 at TT and
  FF (run 29: 121 at SS), worst 0.448 ns at ``place11261/A``.
* routing: 1 M4 spacing marker (run 29: 75), between
  ``block_clock_core_clock_0_out`` and ``u_readout_arbiter/_05803_`` at
  (228.475, 64.368) um. Sign-off's routing check on the SRAM offset
  stage's database found none, so the marker comes from a routed repair
  stage.
* drc: the 973 M4.W.3 markers of the ``tool:`` item, as in run 29.
* clocks: clock-pin slew at TT 51.6 ps (60 allowed), port skew 12.5 ps
  (44.4 allowed); IR drop 1.19% VDD and 1.10% VSS (2.5% allowed); power
  319.2 mW at TT on the workload.

The own checks on run 35 and lane run 32 (``make own-checks latency-table
sim-scan-shift sim-four-state``):

=======================  ==========================  ==========================
own check                run 29                      run 35
=======================  ==========================  ==========================
insertion delay          635.0 ps, 3,087 sinks over  633.9 ps, 2,478 sinks over
skew through the         130.1 ps                    129.7 ps
hierarchy
scheduled SRAM offsets   17 pins off                 pass, worst error 11.5 ps
flat setup, func SS      -10.1 ps                    -13.8 ps (TNS -26.3 ps)
flat hold, shift FF      -21.6 ps (TNS -631.2)       -24.2 ps (TNS -692.0)
hold-buffer area         5.21%                       5.20% (top alone 2.88%,
                                                     2,158 buffers)
SLVT share               18.5%                       18.6%
scan shift, four-state   pass                        pass
=======================  ==========================  ==========================

Lane run 32's whole sign-off with ``--record`` on commit 7cb86db gave
SIGNOFF PASS (setup +135.8 ps, hold +5.3 ps), and its release run
(``--release``) on the build of commit 7497c22 passed all 30 groups.
