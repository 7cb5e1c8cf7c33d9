Top: a second threshold swap after the clock stages (run 44)
============================================================

Run 44 is top run 43's routed database (``top_routed_tenth.rst``) carried
on from its unloaded-buffer stage in the main build folder through a new
routed stage, ``eco_vt_late`` (``flow/eco_vt.tcl`` with its own margin,
commit 78bc90c), then the wide-spacing stage, fill and GDS again, on lane
run 32's views. Nothing before the unloaded-buffer stage ran again.
Figures are the flow's own unless they name sign-off, an own check or the
probe ``scripts/view_clock_slew.tcl``.

Why
---

In run 43 flat timing (own check) read setup at SS +3.1 ps on the path
from ``u_lane2/sum_valid`` into a cloned slot gate's enable
(``u_readout_arbiter/g_lane[2].g_slot[1].u_slot_gate.u_icg_clone_160``),
where sign-off, timing the lanes from their views, read +17.4 ps. The two
agree on the top's own paths (``entry_x[2]``: +18.9 ps in both) and differ
by 12.3 to 14.3 ps on every path that leaves a lane's ``sum_valid`` among
the 220 that flat timing reports (13 endpoints, lanes 0 and 2).

The difference is in the lane's view:

- The view SDC (``flow/abstract.tcl``) drops ``set_driving_cell``, so
  ``core_clk`` has no slew when the view is written, and
  ``write_timing_model`` indexes each clock-to-output arc by the output's
  load alone (``hfe_lane.slow.lib``, pin ``sum_valid``: seven loads, no
  slew index).
- At the top the trunk reaches ``u_lane2/core_clk`` at 53.9 ps of slew at
  SS (sign-off's path report), and the lane's first clock buffer sees 55 to
  66 ps at SS and 48 to 58 ps at FF (flat timing's ``clock_slew.tsv``).
- The probe timed lane run 32's final database with its view SDC and SPEF,
  3.56 fF on ``sum_valid`` (the top's load in run 43):

  ===========  ===================  ===================
  clock slew   SS, derated (ps)     FF, derated (ps)
  ===========  ===================  ===================
  0 ps         354.9                196.6
  20 ps        361.2                200.7
  40 ps        366.2                203.4
  53.9 ps      369.4                205.1
  60 ps        370.8                205.9
  ===========  ===================  ===================

  At SS the arc grows by 14.5 ps from 0 to 53.9 ps (13.9 ps without the
  derates), which is the 14.3 ps that flat timing and sign-off disagree
  by. The view's arc (333.9 ps at 3.56 fF, 350.1 ps with the top's 5%
  derate) is the 0 ps case.

So the views time every lane output early by about 14 ps at SS and 7 to 9 ps
at FF (40 to 53.9 ps of slew), and every lane input's capture clock early by as much (setup
on the safe side, hold not). The flat check times both netlists with the
real slews and is the judge of these paths; its worst hold, +5.3 ps at FF,
lies inside the lanes, where the lane's own sign-off reads the same.

The cause is the view. Writing it at the top's slew would change the
lane's views, and every top stage keys on them, so the top would be built
again from its floorplan (run 41 took six and a quarter hours from its
floorplan to its routed repair); that was not run. This run takes the margin on the routed
database instead. Also, the trunk and unloaded-buffer stages had moved the
clock after the first threshold swap, which had left that path at +21.2 ps
on the views (run 42).

Change
------

A second run of the threshold swap (``flow/eco_vt.tcl``: RVT to LVT, LVT
to SLVT one step a round on every path short of the margin at SS, no new
routing, the round undone if hold would fall below its floor) after the
unloaded-buffer stage, with the margin ``ECO_VT_LATE_MARGIN`` = 25 ps:
``ECO_VT_MARGIN``'s 10 ps and the 14.3 ps that the views misread, rounded
up. Registers, clock gates, macros, the lanes and the clock network are
left alone, as in the first swap.

Run 44
------

::

  Routed slack before the swap: setup 17.4 ps, hold 11.1 ps
  Round 0: 7 paths short of 25.0 ps, 41 cells swapped; setup 27.5 ps, hold 11.1 ps
  41 threshold swaps on the routed database

==========================  ============================  ============================
stage                       run 43 (ps)                   run 44 (ps)
==========================  ============================  ============================
unloaded stage              +17.4 / +11.1                 the same database
late threshold swap         (none)                        41 cells on 7 paths, one
                                                          round; +27.5 / +11.1
wide-spacing stage          1 net routed again            the same net, one round, no
                                                          clock net changed;
                                                          +27.5 / +11.1
final                       +17.4 / +11.1; 33,900 cells,  +27.5 / +11.1; 33,900 cells,
                            5,612 um2, SLVT 9.0%          5,612 um2, SLVT 9.1%
skew schedule               commit f70b473                the same file
==========================  ============================  ============================

Setup and hold are the functional mode's with both corners loaded. The
swap took under two minutes, the wide-spacing stage 19 minutes. On the path
into ``u_icg_clone_160`` seven cells changed threshold (the two BUFx3 and
the BUFx4 to SLVT, the two BUFx12f and the two BUFx16f wire buffers to
LVT; the INVx1 and NOR2x2 were SLVT already), and its arrival at SS came
77.7 ps earlier (1,251.8 to 1,174.1 ps): the wire buffers drive 20 to
25 fF each, and most of the gain is their lower drive resistance on that
wire. The worst path is now a top path that was already past the margin,
``u_readout_arbiter/slot_select[14]`` into ``entry_count[20]`` at +27.5 ps.

Sign-off (commit b3161b3, ``--record``)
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

Setup +27.5 ps at SS (+17.4 ps in run 43), on ``slot_select[14]`` into
``entry_count[20]``; the lane 2 path reads +96.2 ps. Hold +7.4 ps at SS in
shift mode and +8.0 ps at FF in both modes, the same paths as in run 43.
Clock slew 43.1 ps, clock skew 90.8 ps, port skew 70.8 ps, IR drop 1.19%
on VDD and 1.10% on VSS, 319.13 mW at TT on the workload (leakage
0.59 mW), no routing marker: all as in run 43. Open is the ``tool:`` row
alone, 973 M4.W.3 markers. A drc-only retry (signoff 1.6d,
``--only drc -j8``), started on run 43's layout before run 44's GDS was
written, gave the same 973 markers in its 282 windows.

Own checks on run 44
--------------------

``make -j2 own-checks latency-table sim-scan-shift sim-four-state`` on the
sign-off run's folders. Flat timing passes in both modes at every corner:
setup +27.5 ps at SS (run 43: +3.1 ps), on the same top path as sign-off,
so that the two now agree on the worst setup path; the lanes' ``sum_valid``
paths come next from lane 0 at +28.0 ps. Hold +5.3 ps at FF in both modes
and +7.4 ps at SS in shift mode, as in run 43. Every other own check gives
run 43's figures: insertion delay 582.6 ps, skew 86.2 ps through the
hierarchy and 77.5 ps within a lane, the scheduled offsets (worst error
12.6 ps), hold buffers 5.31%, SLVT 18.5% over all levels (the top's own
9.1%), the clock slew and the lane input slew; the lane utilization and
bank landings checks read only the lane, which did not change. The scan
shift simulation through all 36 chains and the four-state runs pass on the
final netlists. The latency table is run 43's, since no clock cell
changed.

The top's own views
-------------------

The same probe on run 44's final top with its views' SDC and SPEF at SS,
slew set on ``core_clk`` and ``reg_clk``:

==============  =========  ==========  ==========  ==========
port            0 ps       20 ps       40 ps       60 ps
==============  =========  ==========  ==========  ==========
``flux_valid``  801.6      803.2       803.4       804.0
``flux_data``   670.5      672.1       672.3       672.9
``reg_rdata``   800.7      803.2       804.9       806.6
==============  =========  ==========  ==========  ==========

The top's clock pins each drive one small multiplexer gate, so the top's
views move by 2.4 ps on the flux port and 5.9 ps on the register port for
60 ps at the pin; the integration guide gives these figures.

The top's views are written on the lanes' views, so their ``evt_data``
checks carry the lanes' error on each event clock. Flat timing reads
18.8 ps of slew at SS and 9.6 ps at FF at each lane's event clock gate
(``u_evt_clock_mux.u_func_gate/A``). The same script with
``PROBE_MODEL_CLOCK=evt_clk`` writes lane run 32's model at those slews
and compares its checks with the model at none:

::

  evt_clk at 18.8 ps: setup_rising moves by at most -4.0 ps (evt_data[25] setup_rising fall)
  evt_clk at 18.8 ps: hold_rising moves by at most 3.9 ps (evt_data[43] hold_rising fall)
  evt_clk at 9.6 ps: setup_rising moves by at most -1.6 ps (evt_data[21] setup_rising fall)
  evt_clk at 9.6 ps: hold_rising moves by at most 1.4 ps (evt_data[12] hold_rising rise)

The first two lines are at SS, the last two at FF, out of 221 checks
related to ``evt_clk``.

What is left
------------

The lanes' views are still written at 0 ps clock slew; flat timing
judges the paths across the lane boundary. A rebuilt top on views written
at the top's slew would take the cause away. The clock offsets stage still
leaves emptied buffers (mended at the top by the unloaded-buffer stage),
the global routing stage still lays the trunk's first two nets on M4, and
the blocks' tree row nets still hop, as in run 43.
