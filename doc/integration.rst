Watrous-HFE integration
=======================

``hfe_top`` is the histogram flux estimator of one 512-pixel region, and you
place it 64 times on the logic tier, once under each region. It is a hard
macro of 630.072 x 211.950 um with its eight lanes, its four SRAMs and its
power grid inside. You connect its signal pins on the north and south edges
and its supply on M9, and you clock it from the tier's PLL at its south-west
corner.

The figures below come from the routed top of run 47 with the routed lane of
run 45, read from the views that ``make views`` builds from them (build of
commit e959c79), unless a figure names another run (pins and grid: run 39,
on run 37's floorplan, which run 47 keeps).
Neither level is signed off: the lane's sign-off passes, but the
project's own clock skew check fails inside each lane, and the top's
sign-off is open. The open items are listed at the end. A lane with a new
clock tree (run 48) is built, and the top on it is not yet; until it is,
every figure here stays that of lane run 45 and top run 47.

Pins
----

Every signal pin is 0.024 x 0.240 um on M5 and reaches 0.240 um in from the
die edge (top run 39, on run 37's floorplan). The south edge holds the clock
entry, the register port, the flux stream and the test pins. Pins run west to east in the order below,
and a bus runs from its lowest bit up.

===================  =========================================================
x on the south edge  pins
(um)
===================  =========================================================
3.276                ``core_clk``
4.140 to 5.868       ``core_rst_n``, ``reg_clk``, ``reg_rst_n``, ``reg_req``,
                     ``reg_write``
6.300 to 9.756       ``reg_addr[0]`` to ``reg_addr[8]``
10.332 to 11.964     lane 0's chains, ``scan_in[0]`` to ``scan_in[3]`` then
                     ``scan_out[0]`` to ``scan_out[3]``
12.780 to 13.644     ``reg_addr[9]`` to ``reg_addr[11]``
14.076 to 35.676     ``reg_wdata[0]`` to ``reg_wdata[31]``
36.108               ``reg_ack``
36.540 to 49.932     ``reg_rdata[0]`` to ``reg_rdata[31]``
50.364 to 51.228     ``scan_clk``, ``test_mode``, ``scan_en``
417.372 to 436.380   ``flux_valid``, ``flux_ready``, ``flux_last``,
                     ``flux_data[0]`` to ``flux_data[63]``
438.684 to 441.708   the top's own chains, ``scan_in[32]``, ``scan_out[32]``
                     and so on to ``scan_out[35]``
===================  =========================================================

Lane l's chains (l = 1 to 7) sit below the lane, from
x = 10.332 + 79.488 l um to 11.964 + 79.488 l um, in the same order as lane
0's. The north edge holds each lane's event input straight above the lane,
with the lanes 79.488 um apart and the bits 1.126 um apart.

=====================================  =======================================
x on the north edge (um)               pins
=====================================  =======================================
5.868 to 35.148, plus 79.488 l         lane l's slot 0, ``evt_data[54l]`` to
                                       ``evt_data[54l+26]``
36.252, plus 79.488 l                  ``evt_clk[l]``
38.508 to 67.788, plus 79.488 l        lane l's slot 1, ``evt_data[54l+27]``
                                       to ``evt_data[54l+53]``
315.036                                ``evt_rst_n``, between lanes 3 and 4
=====================================  =======================================

The exact shape of every pin is in the abstract LEF. No pin lies on the east
or west edge.

Clocks
------

=============  ==========================  =========  =====================
clock          pin                         period     relation
=============  ==========================  =========  =====================
core_clk       south edge, x = 3.276 um    888.9 ps   from the tier's PLL
evt_clk[7:0]   north edge, one per lane    2.0 ns     asynchronous to every
                                                      other clock
reg_clk        south edge, x = 4.572 um    10 ns      asynchronous
scan_clk       south edge, x = 50.364 um   10 ns      shift mode only
=============  ==========================  =========  =====================

Each lane's ``evt_data`` is source-synchronous to its ``evt_clk[l]``. It
must be valid at the pins from 0.9 ns after an ``evt_clk[l]`` edge to 0.15 ns
after the next, measured at the block's own pins.

The flux stream and the register port count their budgets (400 ps and
4.5 ns) from a register of the block near the mean clock arrival, not from
the clock pin, as the interface specification states in its section Flux port
clock reference and the design review in finding S5. The ISP must therefore
sample ``flux_valid``, ``flux_last`` and ``flux_data`` and launch
``flux_ready`` with a clock that reaches its registers with that latency
after the edge at the ``core_clk`` pin, and the register master does the same
against ``reg_clk``. The interface specification gives that latency at each
corner and the window into which your clock must fall, in its section Flux
port clock reference. ``make views`` writes these figures again with the
views.

Inside the block, core_clk reaches the lanes' clock pins 331.8 to 340.8 ps
after the corner pin at SS and 201.7 to 210.2 ps at FF (top run 47). The skew
schedule lists every SRAM clock pin's latency from the corner pin.

Resets
------

The three resets are active low. Each is asserted asynchronously and released
through a synchronizer inside the block, whose output a register of the same
domain takes before any logic sees it, so you can assert and release it at
any time relative to the clocks. Hold each low at least as long as the
specification requires in its section Resets, with the clocks running.

==============  ==================  =========================================
pin             edge                minimum low time
==============  ==================  =========================================
``core_rst_n``  south, x = 4.140    30 ns (3 reg_clk, 34 core_clk and 15
                                    evt_clk cycles)
``evt_rst_n``   north, x = 315.036  8 ns (4 evt_clk and 9 core_clk cycles)
``reg_rst_n``   south, x = 5.004    20 ns (2 reg_clk cycles)
==============  ==================  =========================================

You can assert the resets alone or together, in any order. After each core
reset the lanes clear their histogram SRAMs, which takes 130 core cycles
without events and up to 983 under event input. After any reset the first
event samples are ignored while each lane's FIFO is flushed, as the interface
specification gives in its section Acceptance after a reset. In shift mode ``test_mode`` bypasses the
synchronizers, so hold the reset pins still while the chains shift.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 0.70 V (0.63 V at SS and
0.77 V at FF). Both pins are on M9, each 63 straps of 1.6 um that run the full
height of the core (y = 1.341 to 210.609 um) at a pitch of 10 um, the two nets
5 um apart (top run 39).
The block's IR analysis feeds each rail at 16 um bonding pads on a 50 um grid
over these straps, so your bonding points must be at least that dense.

=====  ========================================================  ==========
level  grid                                                      signals
=====  ========================================================  ==========
top    M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 at 10.8   M1 to M7
       um, M8 and M9 at 10 um over the whole die
lane   M1 and M2 rails, M5 and M6 straps at 5.4 um, supply pins  M1 to M6
       on M6, reached from the top's M7 by via stacks
=====  ========================================================  ==========

The static IR drop limit of 3% a rail is shared between the levels, since
their drops add. The two shares take all of it, counted from the bonding
pads, so nothing is budgeted for the drop ahead of the pads. The block draws 319.3 mW at
TT on the workload (top run 47 sign-off).

=====  ======  ===============================  =================
level  share   measured, VDD and VSS            run
=====  ======  ===============================  =================
lane   0.5%    0.35% and 0.33%                  lane run 45
top    2.5%    1.19% and 1.10%                  top run 47
=====  ======  ===============================  =================

Both levels meet their share. Adding each level's worst point, the block
uses at most 1.54% of the 3% on VDD and 1.43% on VSS, counted from the
bonding pads.

Test
----

The block has 36 scan chains. In shift mode you hold ``test_mode`` and
``scan_en`` at 1, which selects ``scan_clk`` at every clock root, opens every
clock gate and bypasses the reset synchronizers, and you shift at 100 MHz at
most. Inputs and outputs each have 3 ns outside the block, counted from the
reference register that the shift SDC names. Every scan flop passes its bit
on inverted, so a chain of odd length returns the complement of what you
shifted in. The lengths are those of the routed netlists (lane run 45, top
run 47, whose shift simulation passes through all 36 chains, 45,799 flops). Each chain is stitched clock gate by clock
gate, so that a hop between registers behind different gates is rare: 91
in each lane and 27 at the top.

===================  ==========  ============================  ============
chains               clock       flops                         inverts
===================  ==========  ============================  ============
4l, 4l+1, 4l+2       core_clk    1,455, 1,455 and 1,456        the first two
(lane l)
4l+3 (lane l)        evt_clk     545, the last on core_clk     yes
32, 33, 34           core_clk    2,141, 2,142 and 2,142        the first
35                   reg_clk     86                            no
===================  ==========  ============================  ============

In functional mode tie ``test_mode`` and ``scan_en`` to 0. The block is timed
in two modes, func and shift, and capture (``test_mode`` 1, ``scan_en`` 0) is
not a mode of its own.

Views
-----

``make views`` builds each level's views from its routed database into
``build/views/hfe_top`` and ``build/views/hfe_lane``. You place the top's.
The lane's serve a rebuild of the top.

====================================  ========================================
file                                  contents
====================================  ========================================
``hfe_top.gds``                       layout with the lanes' merged in. The
                                      SRAM cells stay empty, since the kit
                                      ships no layout for them.
``hfe_top.lef``                       abstract with pins and blockages
``hfe_top.v``                         final netlist, the lanes as instances
                                      of ``hfe_lane``
``hfe_top.slow.lib``, ``.typical``,   timing model of each corner, each
``.fast``                             written in a session of its own from the
                                      SDC without its driving cell. Every
                                      input pin has a slew limit: the kit's
                                      320 ps less the pin's rise to the worst
                                      cell on its net at that corner, with
                                      320 ps at every input.
``hfe_top.slow.spef``, ``.typical``,  extracted wires, the same at every
``.fast``                             corner, since the kit has one set of
                                      extraction rules. The divider is ``|``,
                                      since the netlist's flat names hold
                                      ``/``.
``hfe_top.func.sdc``, ``.shift``      constraints of each mode, which read
                                      without the sign-off tool and name
                                      each budget's reference register
``hfe_top.port_clocks.tsv``           the latencies and windows of the Clocks
                                      section, at each corner
====================================  ========================================

The timing models are written with no slew at the clock pins, and each
clock-to-output arc is indexed by the output's load alone, so a model does
not follow the slew that your clock arrives with. At the top's pins the
error is small, since each clock pin drives one small multiplexer gate: at
SS, with 60 ps at ``core_clk`` and ``reg_clk`` in place of none, the flux
port's outputs come 2.4 ps later and ``reg_rdata`` 5.9 ps later (top run
44, ``scripts/view_clock_slew.tcl`` on the views' SDC and SPEF). Take
that out of the flux port's and the register port's early and late
allowances in the Clocks section if your clock's slew is of that order.
The lane's models carry the same error, larger: about 14 ps at SS at the
54 ps that the top's trunk gives their ``core_clk`` pins. The top's models
are written on the lanes' models, so the ``evt_data`` checks in
``hfe_top.*.lib``, which end at the lanes' registers, carry that error on
each ``evt_clk[l]``. That error is small: flat timing reads 18.8 ps of
slew at SS and 9.6 ps at FF at each lane's event clock gate, and the
lane's model written at those slews in place of none moves its
``evt_data`` hold checks by at most 3.9 ps at SS and 1.4 ps at FF, and its
setup checks by as much the other way (lane run 32, the same script with
``PROBE_MODEL_CLOCK=evt_clk``), against the 150 ps that the input window
gives after the edge. The flux and register ports' figures do not cross a
lane's pins.

Note that OpenSTA with the kit's Liberty passes no clock edge through a clock
gate whose SE is held at 1, so in shift mode it leaves the registers behind
the gates untimed unless you read the gate cells without that condition.

Pending
-------

The views, pins and figures in this guide are those of lane run 45 and top
run 47, built from the present RTL. The lane's sign-off passes, the
top's ends SIGNOFF OPEN on its DRC item below, and the project's own skew
check misses its limit inside each lane: 83.0 ps between the lane's
registers, against 80 ps (91.7 ps through the whole block, against 100,
passes). Since the project signs off a level only when its sign-off
passes and every own check passes, neither level is signed off. Lane run
48 hangs the lane's clock gates behind feed buffers and reads 45.4 ps
alone; the block built on it has not been judged.

===============================  ============================  ==================================
item                             figure                        cause
===============================  ============================  ==================================
top DRC                          973 M4.W.3 markers in the     the lane grid's M4 landings on the
                                 sampled windows               banks' supply pins, which sign-off
                                                               does not draw at the top; each lies
                                                               inside a pin of its own net, and
                                                               the own check now matches each
                                                               marker to a landing
lane clock skew                  83.0 ps within each lane      lane run 45's clock gates hung on
                                 against 80 ps (own check)     taps up to 110 um away; mended in
                                                               lane run 48, not yet judged on the
                                                               block
===============================  ============================  ==================================

The block is not signed off. The SRAM timing in the views rests on the
SRAMs' typical-only Liberty, so treat it as an estimate.
