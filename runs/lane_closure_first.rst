Lane: IR grid, clock-gate placement and wide nets (run 23)
=========================================================

Run 23 is the lane rebuilt from its power grid on with three changes, each
made at the cause that run 17's sign-off showed, in a build folder of its
own with the scripts of the commit that brought them. Figures are sign-off's
unless a row says otherwise.

Causes
------

* IR drop (0.93% VDD and 0.95% VSS in run 17, 0.917% and 0.954% under the
  limits that add no power to the banks): the worst drop sat at the east
  ends of the rows, which stopped 5 um short of an M5 strap, and under the
  east banks, which hung on a single M5 strap pair because the core strap
  next to them fell inside their halo. The banks' own current was not the
  cause.
* Clock-pin slew at TT (99.7 ps, 184 pins over 60 ps): the eight event FIFO
  low-half gates each drove 27 registers over 30 um from one end, a few
  register-file row gates stood away from their rows, and the tree builder
  left event-clock leaf buffers about 60 um from their synchronizers.
* Liberty slew in ``u_trf`` (19 to 24 pins over 320 ps): every miss sat on
  one net, where one repair buffer drove the 90 read-select pins of
  ``issue_pixel[7]`` over 16 x 23 um. The routed net had 55 um of wire but
  314 vias (8.4 kOhm), which the placement estimate cannot see: it predicted
  123 ps against 340 ps routed.

Changes
-------

* The M5 core straps start at an offset of 5.100 um, and each bank gets
  three pairs of 0.216 um M5 straps at a 2.7 um pitch, joined to M6.
* Each clock gate that drives its registers directly stands at their median,
  and a gate with more than 24 registers is split into a copy for each half
  (16 copies). A leaf buffer whose registers' median lies more than 20 um
  away moves to them, with a copy for a distant group (4 moved, 2 copies).
* Every data net with more than 32 loads gets a BUFx4 for each compact group
  of at most 32 loads by place (177 nets, 409 buffers). The tool's own
  fanout repair chained four BUFx2 in series and left +5.3 ps of setup at
  placement; a higher buffer gain added 6,570 buffers. Both were set aside.

Results
-------

========================================  ====================  ====================
figure                                    run 17                run 23
========================================  ====================  ====================
static IR drop, VDD / VSS                 0.917% / 0.954%       0.319% / 0.306%
clock-pin slew at TT                      99.7 ps, 184 over     57.2 ps, none over
Liberty slew, pins over 320 ps            19 to 24              none, worst 242 ps
setup at SS, functional                   +132.1 ps             +134.2 ps
hold, worst of every corner and mode      +1.4 ps               +4.4 ps
hold buffers                              5,490                 5,327
SRAM offsets at SS (plan 100 ps)          72.5 to 87.8 ps       80.1 to 85.1 ps
SRAM offsets at FF                        27.6 to 38.7 ps       33.9 to 37.2 ps
router markers, DRC                       0, clean              0, clean
utilization, floorplan to routed          52.4% to 58.0%        52.4% to 58.5%
========================================  ====================  ====================

Every sign-off group of the lane passed on run 23 except ``record``, which
compared the figures with run 17's: the power (43.1 to 35.4 mW, under the
limits that no longer add 2 mW a bank), the wire length and the excepted
endpoints (410 to 442) had moved. Sign-off with ``--record`` writes the new
figures.

Weak points
-----------

* The clock-pin slew at TT is 2.8 ps under its limit, on three register-file
  row gates.
* Bank 3's write clock is 19.9 ps off its planned offset, against 20 ps
  allowed. Banks 2 and 3 are still tapped from the tree's root net, whose
  SRAM wires slow every register by about 11 ps after the tap is chosen.
* The event clock's port skew rose from 31.4 to 45.5 ps at SS (100 ps
  allowed).
* Two M5.S.5 markers appear on signal wires at (45.1, 133.86). Sign-off does
  not judge that rule.
* The top has not been built on this lane's views. The lane's abstract
  changes with the M5 straps, so the top's next build takes them, and the
  flat own checks through the hierarchy wait for it.
