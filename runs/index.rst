Runs
====

Each row is one flow run of a level, in the order they were made. Timing is
at SS (0.63 V, 100 C) with ideal clocks, 5% OCV on cells and nets, 10% on
the SRAMs and 3% setup uncertainty, read by the flow's own report at the end
of the stage. Hold is at FF. Clocks are ideal up to placement, and
propagated through the built tree from run 11 on, where routed figures use
the flow's own extraction. Scan flops were not swapped in for runs 1 to 5.
The DRC count is the detailed router's markers left at its end. Area is the
standard-cell area without the SRAMs. The records below the table describe the runs that decided something.

===  =====  ==================  ===========  ========  ========  ========  =======  ===========  ============
run  level  stage reached       WNS (ps)     TNS (ps)  hold WNS  overflow  DRC      cells        area (um2)
===  =====  ==================  ===========  ========  ========  ========  =======  ===========  ============
1    lane   detailed placement  +135.3       0         -10.8     not run   not run  25,825       3,428
2    top    detailed placement  failed       -         -         not run   not run  -            -
3    top    detailed placement  +9.4         0         -19.7     not run   not run  26,980       -
4    lane   detailed placement  +170.1       0         -11.0     not run   not run  26,054       3,467
5    top    detailed placement  +13.6        0         -18.8     not run   not run  26,614       4,100
6    lane   detailed placement  +167.9       0         -7.3      not run   not run  26,106       3,828
7    top    detailed placement  -452.4       -6,683    -14.1     not run   not run  26,588       4,519
8    top    detailed placement  +54.8        0         -13.8     not run   not run  26,506       4,514
9    lane   detailed placement  +167.9       0         -7.3      not run   not run  26,107       3,828
10   top    detailed placement  +54.8        0         -13.8     not run   not run  26,506       4,514
11   lane   GDS                 +138.0       0         -8.6      0         3        28,350       4,020
12   lane   GDS, sign-off       +140.3       0         +2.5      0         0        31,258       4,289
13   lane   repair after CTS    +83.5        0         -171.2    not run   not run  26,865       4,008
14   lane   GDS, sign-off       +132.4       0         +5.9      0         0        32,048       4,347
15   top    clock tree          -351.4       -1,415.6  -224.5    not run   not run  27,491       4,760
16   top    repair after CTS    -279.6       -2,010.9  -93.6     stopped   not run  34,073       5,245
17   lane   GDS, sign-off       +132.1       0         +1.4      0         0        32,048       4,347
18   top    clock offsets       -379.4       -21,839   -119.1    not run   not run  27,619       4,817
19   top    global routing      +2.6         0         -38.0     stopped   not run  34,410       5,309
20   top    GDS, sign-off       -144.9       -3,129    -72.0     0         32       34,887       5,386
21   top    clock offsets       -404.1       -21,025   -66.2     not run   not run  28,631       4,957
22   top    GDS, sign-off       -18.0        -70       +0.3      0         0        34,868       5,436
23   lane   GDS, sign-off       +134.2       0         +3.7      0         0        32,323       4,391
24   top    GDS, sign-off       -14.3        -34       +4.4      0         0        35,594       5,523
25   lane   GDS, sign-off       +135.8       0         +4.6      0         0        30,234       4,238
26   top    GDS, sign-off       -23.0        -122      +6.4      0         0        32,777       5,461
27   top    routed repair       stopped      -         -         -         -        -            -
28   top    detailed routing    -103.4       -         -10.9     -         -        -            -
29   top    GDS, sign-off       +13.4        0         +10.1     0         0        32,798       5,463
30   lane   GDS                 +135.8       0         +4.6      0         0        30,234       4,238
31   top    SRAM offsets        -76.3        -3,900    -14.3     -         0        32,536       5,443
32   lane   GDS, sign-off       +135.8       0         +4.6      0         0        30,234       4,238
33   top    routed repair       -25.3        -25       +9.0      -         0        32,709       5,458
34   top    global routing      -126.1       -10,609   -24.2     0         -        34,933       5,773
35   top    GDS, sign-off       +10.8        0         +10.3     0         0        32,710       5,459
36   top    GDS                 -24.8        -25       +9.2      0         0        32,772       5,464
37   top    GDS, sign-off       +10.9        0         +9.2      0         0        32,772       5,464
38   top    GDS, sign-off       +16.9        0         +5.5      0         0        33,396       5,577
39   top    GDS, sign-off       +21.3        0         +5.6      0         0        33,448       5,581
41   top    GDS, sign-off       +21.2        0         +13.2     0         0        33,912       5,615
42   top    GDS, sign-off       +21.2        0         +13.2     0         0        33,912       5,615
43   top    GDS, sign-off       +17.4        0         +11.1     0         0        33,900       5,612
44   top    GDS, sign-off       +27.5        0         +11.1     0         0        33,900       5,612
45   lane   GDS, sign-off       +142.2       0         +5.4      0         0        30,279       4,244
46   top    GDS, sign-off       +25.3        0         +10.6     0         0        33,812       5,609
47   top    GDS, sign-off       +25.3        0         +8.8      0         0        33,812       5,609
48   lane   GDS                 +135.5       0         +3.7      0         0        30,172       4,238
===  =====  ==================  ===========  ========  ========  ========  =======  ===========  ============

Run 1 is the lane's first synthesis and placement on the final floorplan
(`Lane: first synthesis and placement`). Run 2 stands for the three failed
top placements described in `Top: first synthesis and placement with the
lane abstract`, and run 3 is the first that completed. Runs 4 and 5 are the
same flow on the RTL of commit 98ea5ad, in which the frame scan's product
was split into four slices and the lane's pin registers reset from the pin.
Runs 6 to 8 are trial runs with scan flops and chains (`Both levels: scan
flops and chains at placement`), from a build folder of their own. Run 7
timed the lanes' event-clock chain ends against core_clk, and run 8 is the
same flow with that SDC corrected. The scan stage was taken out of the flow
again after the top's early sign-off run failed with it in shift mode.
Runs 9 and 10 bring it back with the lane's event chain ending on a core_clk
flop (commit aa1d953), and both early sign-off runs pass with it.
The flow check that CI runs is described in `Lane: flow check through
global placement`.

Run 17 is the lane rebuilt by ``make lane-final`` in the main build folder
from the scripts of commit e717c4c, which time the lane's last event-chain
scan input against evt_clk, and signed off with ``--record``. It places and
repairs exactly as run 14, and its hold slack fell from +5.9 to +1.4 ps with
the new routing. Run 18 stands for the top clock trials of
`Top: second clock tree`, on run 16's placement; its row is the last trial.
Runs 19 and 20 are the top in the main build folder (`Top: first routed
run`): run 19's row is its repair after the clock tree, since its global
routing was stopped, and run 20 is the first routed and signed-off top.

Run 21 stands for the top clock trials of `Top: third clock tree, on one
trunk`, on run 20's placement; its row is the last trial. Run 22 is the top
in the main build folder on the RTL of df1eb22, with the lanes' views of run
17: its row is the final stage after the two routed repair stages, whose
figures the record gives. Run 23 is the lane rebuilt from its power grid in
a build folder of its own, with the grid, clock-gate and wide-net changes of
`Lane: IR grid, clock-gate placement and wide nets`, and signed off with
``--record``; the top has not been built on its views yet.

Run 24 is the top in the main build folder on lane run 23's views, with
the port buffer row, the grid of commit 786d36a and the routed repair of
commit 24ba15d; its row is the final stage after both routed repair
stages. Lane run 23 was rebuilt in the main build folder from its clock
tree on with the same scripts, and its database, netlist and layout stream
came out byte for byte the same. Run 25 is a trial of the lane with its
scan chains stitched clock gate by clock gate, in a build folder of its
own, from the scripts of commit dd4ff84 and that change
(``top_routed_second.rst``). That change is in the main checkout's scripts
from commit 0b4eb83, and run 25's build is the main build folder's lane:
``make lane-views`` there reran only the tree step, whose database came
out the same, and the lane was signed off again with ``--record``.

Run 26 is the top in the main build folder on lane run 25's views, rebuilt
from its floorplan with the scripts of commit 0b4eb83
(``top_routed_third.rst``); its row is the final stage after both routed
repair stages.

Run 27 stands for the routed repair trials on run 26's detailed-routing
database, none of which was carried to the end, and run 28 for a trial of a
buffer at each lane pin on the trunk, from run 26's placement in a build
folder of its own; its TNS, overflow, markers, cells and area were not
kept. Run 29 is the top rebuilt from its floorplan in the main build folder
of a new machine, on lane run 25 built again there with the same figures,
with the routed repair of commit 4fe9412 (``top_routed_fourth.rst``); its
row is the final stage after the three routed repair stages. Runs 30 and
31 try the SRAM clock offset stage on the routed database, on lane run
25's database and on run 29's detailed-routing database, in a build
folder of their own (``top_routed_fourth.rst``). Run 32 is the lane in the main build
folder through the routed SRAM offset stage of commit 23a1362, run 33
stands for the routed repair trials with keep-out strips beside the trunk
and with slew repair on the routed wires (its row is the functional stage
with the slew sizing), run 34 for a trial of a maximum wire length in the
top's repair before the tree, stopped at global routing in a build folder
of its own, and run 35 is the top in the main build folder with the routed
repair of commit 0c6b207 (``top_routed_fifth.rst``); its row is the final
stage. Run 36 is the top in the main build folder from its global routing
stage with guides for the nets at the lanes' clock pins (commit e10efc5),
and run 37 the same with the threshold swap on the routed wires of commit
8cfa9a6 (``top_routed_sixth.rst``); the trials at global routing before
them are described there and have no row. Run 38 is the top in the main
build folder from its global placement on the lane views with input slew
limits, with the repair on the global routes and the clock spines (commits
f7471c2, 1ff327d, 62fc710), and run 39 the same from its SRAM offset stage
with the blocks' tree held through the routed repair (commit f2623ff;
``top_routed_seventh.rst``, which describes the trials before them). Run
41 is the top in the main build folder from its floorplan on the flow of
commit a1ee9a3, finished on that of commit 8b40a34 (corner round retry
and wide-spacing stage; ``top_routed_eighth.rst``, with its trials). No
run has the number 40. Run 42 is run 41's routed database carried on from
its threshold swap through the trunk stage of commits 54a5512 and c0d78a4,
the wide-spacing stage and the finish (``top_routed_ninth.rst``, with its
trials). Run 43 is run 42's routed database carried on from its trunk stage
through the stage that takes out unloaded clock buffers (commit b732a4d),
the wide-spacing stage and the finish (``top_routed_tenth.rst``). Run 44 is
run 43's routed database carried on from that stage through a second
threshold swap after the clock stages (commit 78bc90c), the wide-spacing
stage and the finish (``top_routed_eleventh.rst``). Run 45 is the lane
built again from its synthesis on the RTL of commit 989b55b, with the flow
of commit b73fc9f, in a new build folder, and run 46 the top on its views,
carried to its GDS through a stage of listed edits (commits cec5320 and
cc36c08). Run 47 is run 46's routed database carried on from its second
threshold swap through that stage with a longer list (commit e959c79), the
wide-spacing stage and the finish (``lane_reset_register.rst``). Run 48
is lane run 45's tree with the clock offsets stage that hangs the clock
gates behind feed buffers (commit b5db03f), and every later lane stage;
run 49 is the top from its floorplan on run 48's views
(``lane_gate_feeds.rst``).

The top's cell count includes the eight lane instances and the four SRAMs
but not the cells inside the lanes.

Pictures
--------

``pictures/hfe_lane_place.png`` and ``pictures/hfe_top_place.png`` show the
placed lane and top of runs 17 and 20 (``make pictures``). Units are coloured
by module, SRAMs are dark and their keep-outs are outlined.
``pictures/hfe_lane_final.png`` and ``pictures/hfe_top_final.png`` show the
routed lane of run 32 and the routed top of runs 43 and 44, with the fill left out
(``make pictures-final``); run 42's top picture had come out byte for byte
the same as run 41's, since the outline picture does not draw the two
rerouted nets, and run 43's differs from it by the twelve buffers taken
out. Run 44's came out byte for byte the same as run 43's, since a
threshold swap keeps each cell's outline. ``pictures/hfe_lane_drop.png`` and
``pictures/hfe_top_drop.png`` are the static drop maps of each rail from
sign-off's voltage files of lane run 32 and top run 39
(``scripts/drop_map.py``, at 0.7 V with the level's share as the limit).

Records
-------

- ``lane_first_placement.rst``, Lane: first synthesis and placement
- ``top_first_placement.rst``, Top: first synthesis and placement with the
  lane abstract
- ``lane_flow_check.rst``, Lane: flow check through global placement
- ``scan_placement.rst``, Both levels: scan flops and chains at placement
- ``lane_backend_first.rst``, Lane: first clock tree, routing and GDS
- ``lane_signoff_first.rst``, Lane: routed through the flow and signed off
  for the first time
- ``lane_shift_hold.rst``, Lane: clock gates, trunk rule and shift-mode hold
- ``top_clock_first.rst``, Top: first clock tree
- ``top_clock_second.rst``, Top: second clock tree
- ``top_routed_first.rst``, Top: first routed run
- ``top_clock_third.rst``, Top: third clock tree, on one trunk
- ``lane_closure_first.rst``, Lane: IR grid, clock-gate placement and wide
  nets (run 23)
- ``top_routed_second.rst``, Top: port buffer row, new grid and routed
  repair (run 24), with the lane's stitch by clock gate (run 25)
- ``top_routed_third.rst``, Top: chains stitched by clock gate, wide trunk
  spacing and slew margin (run 26)
- ``top_routed_fourth.rst``, Top: routed repair rounds and the lane pins'
  balance (runs 27 to 29)
- ``top_routed_fifth.rst``, Top: keep-out beside the trunk and slew sizing
  in the routed repair (runs 32 to 35)
- ``top_routed_sixth.rst``, Top: guides at the lanes' clock pins and a
  threshold swap on the routed wires (runs 36 and 37), with the release
  runs of release 1.0
- ``top_routed_seventh.rst``, Top: slew limits at the lanes' pins, repair
  on the global routes and clock spines (runs 38 and 39)
- ``top_routed_eighth.rst``, Top: lane 0's scan enable, SLVT root
  multiplexers, event port hold buffers, a corner round in the routed
  repair, and a wide-spacing stage (run 41)
- ``top_routed_ninth.rst``, Top: the repeated trunk routed again on M6
  (run 42)
- ``top_routed_tenth.rst``, Top: unloaded clock buffers taken out on the
  routed database (run 43)
- ``top_routed_eleventh.rst``, Top: a second threshold swap after the
  clock stages, and the lanes' views at 0 ps clock slew (run 44)
- ``lane_reset_register.rst``, Both levels: the registered resets (lane run
  45, top runs 46 and 47)
- ``lane_gate_feeds.rst``, Lane clock gates behind feed buffers (lane run
  48, top run 49)

Mutants
-------

The mutant check passed at both levels on commit 5fc8f7a (``make ci``) and
again after the test-mode runs were added (the lane 100% of all drawn and
95% of control mutants, the top 90% and 95%). The test-mode runs catch the
survivors on the lane's event reset bypass and event clock multiplexer, the
top's core clock multiplexer, and the first stage of a lane's event reset
synchronizer. The top bench's ``test=stream`` run holds the flux stream on
chosen beats, around the spare word and the frame's last word, and checks
``flux_last`` on every offered word, which catches the mutant that holds
``flux_last`` low on the spare word (the top then caught 28 of 30 and 19 of
20). The survivors of the latest run are:

=====  ======================================================  ===========================================
level  mutant                                                  why no run catches it
=====  ======================================================  ===========================================
lane   ``u_bin1.event_update`` reset lost                      its input is cleared by the same reset one
                                                               stage earlier, so after the reset's first
                                                               cycle the register is zero either way
top    ``u_lane2.u_router.op_valid`` reset value inverted      the same argument: every source of the
                                                               register is in reset, so it is cleared one
                                                               cycle later
top    ``u_lane4.u_evt_reset_sync.second_stage`` never reset   the synchronized reset then asserts one
                                                               evt_clk cycle later, inside the minimum
                                                               reset length
top    ``u_lane1.u_fifo.flush_seen`` stuck at 1 in the flush   the acknowledge then rises one core cycle
       acknowledge                                             earlier, on the edge that clears the read
                                                               pointer, and the crossing into evt_clk
                                                               hides the difference
=====  ======================================================  ===========================================

The reasons in the right-hand column are argued from the RTL and were not
proved.

Three one-line faults of the slope unit passed every run of both benches
and were outside the mutant draw: the saturated quotient set in divide
phases 1 and 2 of step 1 instead of phase 0, the saturated quotient not
set at all, and the accumulator not shifted after the product of ``Sx``
with the top digit of ``Sx``. No earlier run streamed a saturated quotient
whose flux did not clamp to zero after the dark rate. The saturation run's
two full-scale pixels have ``Sx`` above 2^32, but their dark rates in that
run (8,660 and 10,934) are above their flux before the dark rate (about
350 at its ``FLUX_SCALE`` of 541), so both read zero with or without the
shift fault, as printing their words in a copy of that run with the fault
planted showed. The top bench's ``test=fit_range`` run gives, at
``FLUX_SCALE`` 0xFFFF and dark rates of zero, four pixels with 3,000 counts
in bin 1 and one in bin 2 (quotient saturated, flux 0xFFFEFFFF), four with
two in bin 2 (quotient 0xF4955555), and four with about 3,350 counts in
each of bins 29 and 31 (``Sx`` 4,610,916,352); it checks each pixel's
class on its counts before the frame end. The three faults are patches in
``tests/cases`` (``slope_saturation_phase``, ``slope_saturation_value``,
``slope_first_shift``) that the top's sign-off fault check plants; each
fails the run with four flux errors. ``signoff run signoff/hfe_top.toml
--only lock,design,bench,coverage,mutants,faults`` on commit bb7759f
passed every group: the bench's 9 runs (46 s together, over the 40 s that
the sign-off's bench note asks for), coverage 99.8% of lines and 99.5% of
branches, mutants 28 of 30 and 19 of 20 (the same draw and survivors as
above), and the fault check 4 of 4, the readout arbiter's fault among
them.
