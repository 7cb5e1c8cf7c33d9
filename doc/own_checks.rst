Own sign-off checks
===================

The ``signoff`` command judges each level on its own. The checks below cover
what it leaves out: timing across the hierarchy, with every lane's netlist and
parasitics in the top, and the targets that it does not measure. They read
the run folders that ``signoff run`` leaves for each level (``layout/final.v``,
``layout/final.odb`` and ``parasitics/CORNER.spef``), so they always judge the
layout that ``signoff`` judged.

``make signoff`` builds both levels to GDS, runs ``signoff`` on the lane and
then on the top, runs every check below and the two gate-level simulations,
and prints a summary table. It fails when a check fails or a level's verdict
is ``SIGNOFF FAIL``. A check that cannot read an input, finds a report section
missing or crashes counts as failed. ``make own-checks`` runs the checks alone
on the run folders as they stand, and ``make signoff-checks`` adds the
summary. You can point the checks at other folders with ``LANE_RUN``,
``TOP_RUN``, ``LANE_SCHEDULE``, ``TOP_SCHEDULE`` and ``LANE_START``.

Checks
------

=======================  ========================  ===========================  =============================  ===================================
check                    limit (specification)     script                       bad case                       reads
=======================  ========================  ===========================  =============================  ===================================
flat timing              no negative setup, hold,  ``flat_timing.tcl``          ``bad_flat_timing.sdc``        both final netlists and SPEFs, the
                         recovery or removal                                                                   top's SDC of each mode, at SS, TT
                         slack (Clocks and modes)                                                              and FF
core_clk insertion       600 ps at SS (Clock       ``insertion_delay.py``       ``bad_insertion_delay.py``     clock sinks of the flat session,
delay                    plan)                                                                                 func at SS
clock skew               100 ps through the        ``clock_skew.py``            ``bad_clock_skew.py``          clock sinks of the flat session and
                         hierarchy, 80 ps within                                                               both levels' skew schedules
                         a lane (Clock plan)
scheduled offsets        each within 20 ps of its  ``clock_offsets.py``         ``bad_clock_offsets.py``       offsets measured in the flat session
                         plan (Clock plan)                                                                     and both skew schedules
hold-buffer area         under 10% of standard-    ``hold_buffers.py``          ``bad_hold_buffers.py``        both final netlists, the kit's LEFs
                         cell area, all levels
                         (Clock plan)
SLVT share               35% of cells at most,     ``slvt.py``                  ``bad_slvt.py``                both final netlists, the kit's LEFs
                         each level and overall
                         (Clock plan)
lane utilization         52% at the start          ``lane_utilization.tcl``     ``bad_lane_utilization.tcl``   the lane's floorplan database and
                         (Floorplan)                                                                           its final database
clock-path slew          the SDC's clock-path      ``clock_slew.py``            ``bad_clock_slew.sdc``         every committed SDC and the clock
                         limit, where one is set                                                               pins of every flat session
lane input slew          no pin inside a lane      ``lane_input_slew.py``       ``bad_lane_input_slew/``       the pins over their slew limit in
                         over its Liberty slew                                                                 every flat session
                         limit (the kit's
                         Liberty)
bank landings            each M4.W.3 marker of     ``bank_landings.tcl``        ``bad_bank_landings.tcl``,     the lane's final database, the
                         the top on a bank                                      ``bad_bank_landings_drc.py``,  banks' LEF pins, the top's final
                         landing, and no M4                                     ``bad_bank_landings/``         database and ``drc/violations.txt``
                         landing of an even
                         multiple of the minimum
                         width off a bank's
                         supply pin (DRC, M4.W.3)
=======================  ========================  ===========================  =============================  ===================================

Scripts are in ``scripts/checks`` and bad cases in ``tests/cases``.
``make signoff-bad-cases`` runs each check on its bad input and fails unless
each check fails there for the reason planted.

Flat timing
-----------

The top's final netlist is linked with the lane's, each lane's SPEF is read
under its instance, and the mode's committed SDC is read with the tree built.
One session runs for each mode (``func``, ``shift``) and corner (SS, TT, FF).
Clocks are propagated, with on-chip variation and recovery, removal and
clock-gating checks on. A loaded net without parasitics fails the session.

The top's SDC sees each lane through its Liberty view, which has no path
between the lane's clocks. In ``func`` each lane's event-to-core and
core-to-event crossings are therefore bounded to one core period, with hold
left out, as in the lane's own SDC, and the register files get the lane's 10%
derate in both modes. A clock gate held open by ``scan_en`` passes no rising
edge in OpenSTA through the kit's Liberty, so each session reads a copy of the
sequential libraries without the condition on the gate's falling arc.

Each session writes ``slack.txt``, the worst paths, ``clock_sinks.tsv`` (the
late and early rising-edge latency of every register, SRAM and clock-gate
clock pin, with the derates applied), ``clock_slew.tsv`` (the worst slew at
every pin of every clock network), ``data_slew.tsv`` (every pin over its
Liberty slew limit) and, in ``func``, ``clock_offsets.tsv``.

The lane input slew check reads ``data_slew.tsv`` and judges the pins inside
the lanes. Neither level's sign-off sees them with the top's nets driving
them: the lane's own run drives its inputs from a BUFx4 at the port, and the
lanes' Liberty view, written by OpenSTA's timing model writer, has scalar
constraints taken at a sharp input edge. The writer gives the lane's pins no
slew limit; since top run 38 the flow adds one to every input pin of the
view (the kit's 320 ps less the rise from the pin to the worst cell on its
net, with 320 ps at every input, in that corner's routed timing), so the
top's repairs and sign-off judge the slew that its long nets bring to a lane
pin. What that slew costs inside the lane only flat timing shows, and this
check judges it there.

Clock checks
------------

Insertion delay is the late arrival at each sink of ``core_clk``, counted
from the corner pin, with the 5% late derate. Skew is the spread between the
earliest and the latest ``core_clk`` latency over register and SRAM clock
pins, with clock gates left out. A sink in the skew schedule counts
at its latency plus its planned offset, so an SRAM pin clocked 100 ps early
as planned lines up with its registers. A scheduled offset is measured as the
median latency of the registers that launch into the SRAM minus the latency
of its clock pin, which is how the tree builder plans it.

The skew schedule of each level is ``reports/clock_offsets.tsv`` of its build
folder, a tab-separated table with at least these columns:

=====================  ======================================================
column                 contents
=====================  ======================================================
``pin``                instance and pin, as named in the level's database
``path``               the path that the offset serves
``planned_offset_ps``  how far the pin is clocked ahead of its launching
                       registers at SS
=====================  ======================================================

A lane's rows apply to every lane instance.

Cell checks
-----------

Hold buffers are the instances that ``repair_timing -hold`` adds, named
``hold`` and a number. Each must be a buffer or a delay cell. Areas come from
the kit's LEFs, SRAMs and lanes are not counted as standard cells, and every
lane counts once for each of its eight instances. The final netlists hold no
fill, decap or tap cells. An SLVT cell is one whose name ends in ``_SL``.

The lane's utilization is its standard-cell and SRAM area over its core area,
without fill and decap cells. The starting figure is read from the floorplan
database, where the cells are as synthesized with scan flops swapped in, and
must round to 52%. The final figure and the growth from the clock tree and
repairs are reported. The final core must have the floorplan's outline.

Clock-path slew
---------------

The check reads every committed SDC for a ``set_max_transition`` on clocks or
with ``-clock_path``. Where one is set, every clock network pin of every flat
session must be within it. Where none is set, the check reports the Liberty
limit and sign-off's own clock-pin limit at the typical corner, which
``signoff`` judges.

Bank landings
-------------

At the top, sign-off's DRC reads each lane's layout without the banks' pins,
since the banks have no layout of their own, while the lane's own run draws
them from their LEF. A grid via that lands on a bank's 96 nm supply pin on M4
then stands alone there and breaks M4.W.3, which forbids an M4 shape whose
height is an even multiple of the 24 nm minimum width. This check stands in
for the top's DRC on those landings. It reads every grid via of the lane's
final database whose M4 landing has such a height, and fails unless each lies
inside one of a bank's M4 supply pins on the same net, where the drawn layout
merges it into the pin.

The check then reads the top's markers from ``drc/violations.txt`` in the
top's run folder, and places every landing into the top as each lane instance
is placed and oriented in the top's final database. Each M4.W.3 marker must be
a vertical edge of one of those landings, or part of one, within 0.5 nm. A
marker of any other cause fails the check and is listed with its box, so the
pending M4.W.3 row covers only the landings. The log gives the markers read,
those on a landing in each lane and those off every landing. Markers of other
rules are counted and left to sign-off. A missing marker file or database, or
a line that is not a rule name followed by a box in um, fails the check. A
file without M4.W.3 markers passes with a note, since nothing is then left
uncovered, and the pending row has nothing under it.

Sign-off's DRC checks only a sample of the top's windows, so a landing
outside them is judged by the pin test alone. Without a top database, for example
before the top is routed, you can run the script with ``LANE_PLACEMENT`` in
place of ``TOP_DB``: a table with one lane a line, giving its name, the
lower-left corner of its outline in um and its orientation.

The check has three bad cases. The first copies one of the banks' grid vias
20 um toward the lane's middle. The second adds one M4.W.3 marker in the top's
south strip to a copy of the top's markers. The third writes markers on both
edges of every 50th bank landing of each lane, placed by
``bad_bank_landings/lanes.tsv`` with OpenDB's own transform, and the same
marker in the south strip, and runs the check on that table. The second and
third must fail on that one marker alone.

Latency by sink class
---------------------

``make latency-table`` writes ``latency_table.rst`` into the checks folder
from the flat sessions in functional mode at SS, TT and FF: the minimum,
median and maximum core_clk latency from the corner pin of each sink class
(the lanes' registers, clock gates and SRAM clock pins, and the top's slot
registers, slot gates, other registers and SRAM clock pins). It judges no
limit, but fails when a class has no sink at one of the corners, as on its
bad case, which drops the top's SRAM clock pins from the FF table.
