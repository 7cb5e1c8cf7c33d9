# Watrous-HFE

Watrous-HFE is the histogram flux estimator of a stacked SPAD imager's logic
tier, one block per 512-pixel region, in ASAP7 at 1.125 GHz. Photon
timestamps from the sensor tier are turned into per-pixel interval
histograms (32 log-spaced bins, four 128 x 64 SRAM banks a lane), and at each
frame end every histogram is read, cleared and reduced by a log-linear fit to
one flux value, which is streamed to the ISP. The block is built as eight
hardened lane partitions (`hfe_lane`, 64 pixels each) and the top
(`hfe_top`), with 36 SRAM macros in all.

![Routed top (run 47, with lane run 45) with the eight lanes along the north side, fill left out](runs/pictures/hfe_top_final.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the design review table is `doc/design_review.rst`.
Runs and their records are in `runs/`.

## State

The RTL registers each reset synchronizer's output in its own domain before
any logic sees it (`reg_reset` at the top, `evt_reset` in each lane), so
that every register of a domain takes an asynchronous reset assertion on
one edge (commit 989b55b). Both levels are laid out on this RTL and
streamed to GDS (`runs/lane_reset_register.rst`):

- Lane run 45: the lane from its synthesis, with the core outline kept
  (68.904 x 137.970 um), on the flow of commit b73fc9f.
- Top run 47: the top from its synthesis on lane run 45's views (run 46),
  on the flow of commit b73fc9f up to its threshold swap and of commit
  4408e93 from the trunk stage to the second threshold swap, carried on
  from there through the stage of listed edits (`eco_signoff`) of commit
  e959c79, the wide-spacing stage and finish. That stage makes the edits
  that top run 46's first sign-off and own checks asked for: a register
  clock pin over the clock slew limit and one on the column tree's second
  level moved to leaf buffers, 21 inputs over their Liberty slew limit on
  one net split onto a second buffer, two hold misses of 1.7 and 4.2 ps
  each given a buffer, and lanes 6 and 7's trunk buffer swapped from SLVT
  to RVT in place, which brings their clock pins 21.8 ps later.

The clock offsets stage has changed since (commit b5db03f): it hangs a
lane's clock gates in groups by place behind feed buffers, each feed's tap
and size chosen by timing them. Lane run 48 is built on it to GDS and
views; timed alone at SS on its extracted wires, its registers spread over
45.4 ps. Top run 49, on lane run 48's views, is routed and has run
through its routed stage that moves registers off the column trees' inner
clock nets (`flow/branch_sinks.tcl`, ahead of the routed repair) and the
shift-mode and first functional rounds of its routed repair (the flow's
own timing: setup +20.8 ps, hold +10.3 ps) on commit ffaf946; the second
functional round and every later stage have not run, and it is not
finished. Lane run 45 and top run 47 are therefore the last
layouts finished at both levels, no figure below comes from the present
flow, and the own checks, the skew schedule and both levels' sign-off on
lane run 48 and top run 49 are still to be run (`runs/lane_gate_feeds.rst`).
The routed edits stage (`flow/eco_edits.tcl`) now runs in `make` with that
rule in place of a list; its list of top run 47
(`flow/hfe_top/eco_signoff.tcl`) names objects of top run 46's database,
is not part of `make` and runs at commit da9c91e.

Every figure below is from lane run 45 and top run 47, unless it names
another. The
skew schedule (`doc/skew_schedule.rst`) is `make skew-schedule` on them
(commit ad36b77). The sign-off runs with `--record`: the lane on commit
ad36b77, SIGNOFF PASS (29 groups); the top on commit ad36b77, SIGNOFF OPEN
(30 groups passed, drc open on its `tool:` item). The
own checks, the scan shift and four-state simulations, the views and the
pictures are from the same build. `make ci` repeats the lane's placement
on a clean checkout. SRAM timing rests on typical-only Liberty, and the
top's sign-off timing rests on the lane's abstract; the flat timing check
reads both levels' netlists and extracted wires together.

| target | limit | measured | run |
|---|---|---|---|
| routed setup WNS at SS, lane, functional mode | 0 ps or better | +142.2 ps (sign-off) | run 45 |
| routed hold, lane, every corner and mode | 0 ps or better | +6.3 ps (sign-off), both modes at every corner | run 45 |
| routed setup WNS at SS, top, functional mode | 0 ps or better | +25.3 ps (sign-off); +16.9 ps in flat timing, from `u_lane0/u_scan/sum_valid` into a cloned slot gate's enable (own check) | run 47 |
| routed hold, top, every corner and mode | 0 ps or better | +7.3 ps at SS in shift mode, +9.1 ps at FF in both modes (sign-off); flat timing +6.3 ps at FF in both modes, inside the lanes (own check) | run 47 |
| lane cells, PIXELS = 64 | about 26,100 placed (the measured size, see the specification's size section) | 26,755 placed, 30,279 routed (run 45); 26,107 placed in run 9 on the frozen RTL | run 45 |
| top cells of its own | about 23,800 (the measured size) | 29,181 placed with the port buffers and repair, 33,812 routed, the 8 lanes and 4 SRAMs among them (run 47); 23,797 at the floorplan without the 432 port buffers in run 22 | runs 22, 47 |
| lane utilization | 52% at the start | 52.39% at the floorplan, 56.93% routed (own check) | run 45 |
| top outline | about 3:1, channels of 10 um at most | 630.1 x 212.0 um (2.97:1), channels 8.42 um | run 47 |
| SLVT share | 35% of cells at most | 18.4% over all levels; the lane 19.7%, the top's own 9.2% (own check) | runs 45, 47 |
| hold-buffer area | under 10% of cell area, all levels | 5.35% over all levels; the lane 5.63%, the top's own 3.62% (own check) | runs 45, 47 |
| core_clk insertion delay | 600 ps from the corner pin | 579.2 ps at the latest sink, a register of lane 6; none over (flat timing at SS); the routed trunk reaches the lanes' pins at 331.8 to 340.8 ps, the lanes' registers reach a median of 534.6 ps, the top's slot registers 544.4 ps (latest 575.0 ps) and its other registers 535.5 ps (`latency-table`) | own check, runs 45, 47 |
| skew outside scheduled offsets | 100 ps flat, 80 ps in a lane | **missed in the lanes**: 83.0 ps within each lane (82.9 in lanes 1 and 5), from `u_trf/g_row[59].stored_time[10]` to `u_trf/g_row[36].stored_time[3]`; through the hierarchy 91.7 ps, which passes (run 46: 122.4 ps); the lanes' pins within 9.0 ps at SS (own check) | own check, runs 45, 47 |
| scheduled SRAM offsets | within 20 ps of the plan | all 68 SRAM clock pins within 20 ps (worst error 18.3 ps) after the routed SRAM offset stage at both levels (`doc/skew_schedule.rst`) | own check, runs 45, 47 |
| clock-pin slew at TT | 60 ps | none over at either level (sign-off's clocks group; run 46: 88.9 ps at one top register before the edits stage) | runs 45, 47 |
| static IR drop | 0.5% lane, 2.5% top | lane 0.35% VDD, 0.33% VSS (sign-off); top 1.19% VDD, 1.10% VSS with 384 bonding points on each rail (sign-off) | runs 45, 47 |
| Liberty slew limits | none over | none at either level at any corner (sign-off; run 46: 21 pins at FF on one top net before the edits stage), and none inside the lanes in flat timing (own check) | runs 45, 47 |
| DRC | clean | lane clean in its sampled windows; top: the routing check passes (no marker), and the DRC group finds only 973 M4.W.3 markers in 282 of 1,408 windows, all on the lane grid's M4 to M5 via landings on the banks' supply pins, which sign-off's DRC does not draw at the top (a `tool:` item; own check `bank_landings` matches all 973 to landings) | runs 45, 47 |
| scan chains | 4 a lane, 4 of the top's own | lane 1,455/1,455/1,456 core_clk and 545 evt_clk (the last on core_clk); top 2,141/2,142/2,142 core_clk and 86 reg_clk, stitched by clock gate; the shift simulation through all 36 chains (45,799 flops) and the four-state runs pass on both levels' final netlists | runs 45, 47 |
| updates per core cycle at saturation | 1.6 at least | 1.743 (top bench, `test=saturation`, on commit 989b55b) | `make ci` |
| readout length | 66,000 core cycles at most | 43,795 in the workload run, 52,347 in the readout run with every window full and the longest divide (top bench) | `make ci` |
| coverage of lines and branches | 90% each | lane 100% and 99.4%; top 99.8% and 99.5% (1,079 of 1,081 lines, 438 of 440 branches, on commit bb7759f) | `make ci` |
| mutants caught | 26 of 30 and 14 of 20 | lane 30 of 30 and 19 of 20, top 28 of 30 and 19 of 20 (on commit bb7759f), survivors listed in `runs/index.rst`; the top's fault check catches its four planted faults (on commit bb7759f) | `make ci`; fault check in `make signoff` |

Closed: RTL of every unit at full size; bit-true model; both testbenches pass
with the hazard, reset, review, worst-readout, reset-during-readout and
full-range fit cases,
and the reset split benches pass; coverage and mutants at both levels in CI
(commit 989b55b). Lane run 45's sign-off ends SIGNOFF PASS with `--record`
on commit ad36b77 (29 groups passed), but the project's own skew check
fails inside it, so by the project's definition (SIGNOFF PASS at every
level and every own check passing) the lane is not signed off. In top run 47 sign-off with
`--record` on commit ad36b77 ends SIGNOFF OPEN: 30 groups pass
(setup +25.3 ps at SS, hold +7.3 ps at SS in shift mode and +9.1 ps at FF in
both modes, electrical with no pin over its slew limit, routing with no
marker, clock slew, port skew, IR drop, LVS, the bench, equivalence and
mutants among them), and only the drc group's `tool:` item is open. The
own checks pass but one: flat timing in both modes at every corner,
insertion delay, the scheduled offsets, hold-buffer area, SLVT share, lane
utilization, clock-path slew, lane input slew and bank landings pass, and
so do the scan shift simulation through all 36 chains and the four-state
runs. The skew schedule, the hand-off views (`make views`) and the
integration guide (`doc/integration.rst`) are built from lane run 45 and
top run 47.

Open: the design is not signed off. The top's sign-off ends SIGNOFF OPEN,
not PASS, on the `tool:` item alone: sign-off's DRC at the top does not
draw the lanes' SRAM banks as their LEF pins, and finds 973 M4.W.3 markers
on the lane grid's landings on the banks' supply pins (own check
`bank_landings` stands in, and matches every marker to a landing). See
`signoff/pending`, `runs/lane_reset_register.rst` and
`doc/design_review.rst`, fourth round. The own skew check misses the
80 ps limit within every lane on lane run 45 and top run 47: 83.0 ps
(82.9 ps in lanes 1 and 5), and stands in `signoff/pending` as
`clock_skew_within_lane`. Lane run 48 is built to mend it; the check reads
flat timing of both levels, so it waits for top run 49's end.

### RTL freeze

The RTL was frozen at commit 98ea5ad. Each later RTL change needs a reason
from a report, a review or a failing test, and the bench, model agreement,
coverage and mutants pass again after it:

| commit | change | report that gave the reason |
|---|---|---|
| df1eb22 | the readout arbiter registers the selected entry one cycle after its choice, so that the 16-way slot multiplexer ends at a register | top run 20's sign-off: setup -144.9 ps at SS on the slot select through the entry multiplexer into the slope unit |
| 989b55b | a register of each domain takes the event and register-port reset synchronizers' outputs before any logic sees them (`evt_reset` in the lane, `reg_reset` at the top) | the reset split benches (`make sim-reset-split`): on the earlier RTL the lane issued an event twice and the register port wrote a value that the master never sent |

The first change touches only the top, so the lane's outline stands, and
the top's floorplan stage gives the same outline. Since the second, which
adds one register to the lane, the lane's core is set to the outline below
rather than sized from its synthesis, which would give the same outline. The outlines that the lane's 52%
starting utilization gives at this RTL are:

| level | core | die |
|---|---|---|
| `hfe_lane` | 68.904 x 137.970 um | 71.064 x 140.130 um |
| `hfe_top` | 627.480 x 209.250 um | 630.072 x 211.950 um |

The floorplan stage derived both from the frozen RTL's synthesis; the
lane's is now fixed in its settings and the top's follows from it.

The lane came 8.8% over its first estimate of 24,000 cells at PIXELS = 64.
The nearest setting would be PIXELS = 48, at an estimated 23,860 cells, but
the imager's 32,768 pixels are served by 64 blocks of 512, so a block's
eight lanes must carry 64 pixels each. At 48 a quarter of the imager would
have no flux path, so PIXELS stays 64. The top's own logic came 65% over its
first estimate of 14,000 cells (70% with the registered entry), mostly in
the slope unit's 84-bit arithmetic (9,700 cells) and the readout arbiter's
two sum entries for each lane (6,400 cells, 2 x 8 x 222 bits). The
specification now plans the measured sizes, about 26,100 placed cells a lane
and 23,800 of the top's own, with that reason; nothing was added or removed
for size. Both stay within the locked size bars.

Other open items:

- Insertion delay passes with 20.8 ps to spare (579.2 ps at SS, runs 45 and 47)
  only because a routed stage repairs what global routing laid: the global
  router still puts the repeated trunk's first two nets on M4 among the
  top's cell rows, where they hop under the grid's via stacks on M2 and M3
  (28 and 30 hops, 15.2 and 18.0 ps of wire at SS), and the trunk stage
  (`flow/trunk_reroute.tcl`) routes them again on M6 (9.5 and 8.5 ps in a
  trial on run 41's database). Guides on M6 for those nets at global
  routing would take the cause away but rebuild the top from its global
  routing; that was not run. The three nets of the blocks' tree row
  (`block_clock_core_clock_out`, `_0_out`, `_1_out`) still hop, with 63
  to 66 M2 to M3 cuts each; M6 in that row carries 250 to 430 um of other wire on each
  track over their 480 um span, and a trial that gave them M6 guides saw
  the router take them down to M2 (`runs/top_routed_ninth.rst`). M7, the
  next clock layer, runs north to south and does not serve a row.
- The clock offsets stage (`flow/clock_offsets.tcl`) does not take out
  the buffers that it empties: in run 42's database the buffer that it
  splits off the core clock's root multiplexer (`root_split_core_clock`)
  drove only a chain of seven BUFx12f buffers that the repair after
  placement had put on the root's net, and the second feeders of columns
  2, 3, 4 and 6 drove nothing, twelve clock buffers in all. Since run 43 a
  routed stage (`flow/unloaded_clock.tcl`) takes them out and routes the
  five nets that fed them again; the stage's cause stays in the clock
  offsets stage, which serves both levels, so mending it there would
  rebuild the lane too (`runs/top_routed_tenth.rst`).
- The lane's timing views are written with no slew at their clock pins
  (`flow/abstract.tcl` drops the SDC's driving cell), and their
  clock-to-output arcs are indexed by load alone, while the top's trunk
  reaches the lanes' `core_clk` pins at about 54 ps at SS. The views
  therefore time the lanes' outputs about 14 ps early at SS and 7 to 9 ps
  at FF (for 40 to 54 ps there), and they check the lanes' inputs
  against a capture clock that is early by as much, so that their hold
  checks are optimistic (probe
  `scripts/view_clock_slew.tcl` on lane run 32: `sum_valid` 354.9 ps at
  0 ps and 369.4 ps at 53.9 ps at SS). In run 43 flat timing read
  +3.1 ps where sign-off read +17.4 ps, on `u_lane2/sum_valid` into a
  cloned slot gate's enable. Since run 44 a second threshold swap after
  the clock stages swaps the cells on every path short of 25 ps on the
  views (41 cells on 7 paths in run 44). In run 47 flat timing reads
  +16.9 ps at SS, again on `u_lane0/u_scan/sum_valid` into a cloned slot
  gate's enable, where sign-off reads +25.3 ps at worst; flat hold at FF
  is +6.3 ps, inside the lanes. Writing the views at the top's
  slew would take the cause away, but every top stage keys on the views,
  so the top would be built again from its floorplan; that was not run
  (`runs/top_routed_eleventh.rst`). The top's own views carry the same
  kind of error, smaller: 2.4 ps on the flux port and 5.9 ps on the
  register port for 60 ps at the clock pins (the integration guide's
  Views section).
- Sign-off's DRC at the top does not draw the lanes' banks, whose kit
  layout is empty, as their LEF pins, as it does in the lane's own run.
  The lane grid's M4 landings on the banks' supply pins then break
  M4.W.3. Every landing lies inside a supply pin of its own net (own check
  `bank_landings`), and the lane's own DRC windows never fell on a bank in
  three draws, so the lane's run does not judge them either. Since commit
  1b77928 the own check also matches each of the top's M4.W.3 markers to a
  landing as its lane is placed in the top, and fails on any other, so that
  the pending row covers only the landings. It fails on the made cases
  (`tests/cases/bad_bank_landings`) and passes on the markers of top run
  46 (before and after its edits stage) and run 47, 973 of 973 on a
  landing each time. Sign-off's DRC samples the top's windows, so a
  landing outside them is judged by the pin test alone.
- The routed stages hold the blocks' tree as special nets through their
  detailed routing, and the router then writes every access point of the
  block anew but leaves the held nets' pins naming their old ones. In top
  run 46's edits stage those ids came to name other points (top-level
  ports' among them), the session ended on heap corruption, and sign-off's
  routing check stopped on them (DRT-1011). Both stages that hold the tree,
  the edits stage (`flow/eco_edits.tcl`) and the routed repair
  (`flow/eco.tcl`), now take those pins' points off before the route and
  stop on any point not of its own pin afterwards (`flow/hold_wires.tcl`);
  the test read 10 such pins in run 46's crashed stage's database. The
  routed repair has had the test since top run 49's routed repair, which
  has not finished.
- Every routed stage of the top still runs in `make`, on every build; in
  runs 46 and 47 some changed nothing: the first threshold swap made no
  swap, the SRAM clock offset stage rerouted no net, and the wide-spacing
  stage found no net too near a trunk wire. None was taken out.
- The edits stage's list of top run 47 (`flow/hfe_top/eco_signoff.tcl`)
  names cells, nets and pins of top run 46's routed database, from that
  run's sign-off and own checks; on another run its names may not exist
  (the stage then stops) or may not be the cells that need mending. The
  list is out of `make` since commit b5db03f and runs at commit da9c91e.
  Of what its edits mended in run 47, the registers on the column trees'
  inner clock nets are now moved by rule (`flow/branch_sinks.tcl`); the
  clock pin over the clock slew limit, the two hold misses under 5 ps, the
  21 pins over their slew limit on one net and the lanes 6 and 7 trunk
  buffer's swap are repaired by no stage by name, so top run 49 may show
  such misses again.
- The routed repair holds the blocks' tree as special wires through its
  incremental routing, and the router keeps neither the corner spacing to
  the held vias nor the wide spacing at a trunk wire's end. Two later
  sessions mend what it leaves: the corner round (`flow/corner_round.tcl`)
  and the wide-spacing stage (`flow/wide_corner.tcl`); each names and
  reroutes the nets it finds, and stops if a clock net would be taken off.
  Both search by geometry, not by the kit's full rule deck; sign-off's
  routing check and DRC judge the result.
- Top run 41's detailed routing took 2 h 44 min (23 min in run 39). Its
  log, read again: the first five passes took 30 minutes (18,214 markers
  to 52), the next twelve 96 minutes (52 to 5), six of them guide-tile
  passes of 8.7 to 16.5 minutes with about one thread busy, and the last
  thirty 38 minutes on two M6 shorts that stayed from pass 18 to pass 42.
  The log and the router's report do not name the shorts' nets, so where
  they stood was not read (`runs/top_routed_tenth.rst`).
- The column groups of the top's own registers land up to 74 ps apart on
  routed wires (column 5's slot select at 577.7 ps, column 4's entry
  registers at 503.3 ps at SS in run 26). Run 39's threshold swap on the
  routed wires took the last path short of its 10 ps margin from +9.4 to
  +21.3 ps with 7 swaps.
- The routed repair sizes cells but does not rebuffer, since rebuffering on
  the routed top stopped on a net whose global route reached one of its
  three pins (RSZ-0074); its Liberty-limit repair is off in make, since its
  new nets came out of the incremental routing far out of their way (run
  29, run 33). Since run 38 the repair on the global routes inserts the
  buffers that the routed wires need: no pin of run 38 or 39 was over its
  slew limit on the routed wires in the flow's own timing.
- The lanes' Liberty view (OpenSTA's timing model) has scalar setup and
  hold constraints taken at a sharp input edge, so the top's sign-off does
  not see what a slow edge at a lane pin costs inside the lane; flat timing
  and `lane_input_slew` judge it.
- No top bench run is built to give a pixel more than 65,535 counts in
  its fit window (argued from the runs' traffic, not measured), so the
  digit `Sc[20:16]` is zero in every run, and so are the slope unit's
  products of `Sxx` and `Sxy` with it: a fault confined to them would pass
  every run. Reaching it takes over 65,536 events of one pixel in a frame,
  about 74,000 core cycles at one pixel's full rate in both slots. The
  `test=fit_range` run gives a saturated quotient, one just under 2^32, and
  `Sx` above 2^32, so that the top digit of `Sx` is not zero.
- The top bench's `test=stream` run covers the stream's spare word only
  while the stream reads at most two words ahead. A change to the stream's
  timing needs that run's hold pattern checked again.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its build is lane run 32 and top
run 37 as built by `make` from commit 88650fd; later commits up to the tag
change only records, documents and the pending rows' text. The hand-off
views are what `make views` writes from that build (listed in `Using it`
and in `doc/integration.rst`), with the skew schedule `doc/skew_schedule.rst`.

| level | `signoff run --release` | what is open |
|---|---|---|
| `hfe_lane` | SIGNOFF PASS (30 groups passed; frozen, antenna, levels and faults not applicable) | nothing |
| `hfe_top` | SIGNOFF FAIL (29 groups passed; electrical, routing and drc failed, since the release bars allow no open item) | 25 slew pins at SS, 6 routing spacing markers, 973 M4.W.3 markers (`tool:`) |

The design is not signed off. The lane is; the top fails its release run
on the three open items above, and the own checks fail on insertion delay,
flat hold at FF and the lanes' input slew. Both release runs are recorded
in `runs/top_routed_sixth.rst`. The top's release run on run 35's build
(the flow of commit 7cb86db) also ended SIGNOFF FAIL,
on the same three groups, with the `tool:` item's 973 markers again under
signoff 1.6d.

## Using it

You need the installed tools: `signoff` (the project's sign-off command),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
Python 3, KLayout's Python module (`$PYTHON_EXE`) and the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`. The own checks in `make signoff` are
listed with their limits and bad cases in `doc/own_checks.rst`; they measure
what `signoff` does not, and none repeats a check of `signoff`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, coverage and mutants of both levels, the reset split benches, the lane through global placement with the flow checks, the early sign-off runs and the floorplan check |
| `make lane-place`, `make top-place` | synthesis, floorplan, power grid and placement of a level; each stage writes a database under `build/` and reruns only when its inputs' content changes |
| `make lane-final`, `make lane-views`, `make top-final` | clock tree, SRAM clock offsets, repair, routing, the SRAM clock offsets again on the routed wires, the top's routed repair, fill and GDS of a level, and the lane's LEF and Liberty views for the top, one corner per session |
| `make skew-schedule` | the skew schedule from the routed databases, into `build/skew_schedule.rst` (`SKEW_SCHEDULE=doc/skew_schedule.rst` writes the committed copy, which sign-off compares with the built one) |
| `make views` | each level's GDS, LEF, netlist, Liberty and SPEF of each corner and SDC of each mode, under `build/views/` |
| `make signoff` | `signoff run` on both levels, then the project's own checks (flat timing in sta, insertion delay, skew, offsets, hold-buffer area, SLVT share, lane utilization, clock slew, lane input slew, bank landings), the skew schedule and the scan shift and four-state simulations on the final netlists |
| `make signoff-bad-cases`, `make gatesim-bad-cases` | each own check and simulation on its bad input, where it must fail |
| `make sim-reset-split`, `make sim-reset-split-bad` | the reset split benches of the lane and the register port (in `make ci`), and the same on the RTL with the reset synchronizers' outputs unregistered, where both must fail |
| `make probe-lane-timing` | RTL simulation of the lane at nominal clocks and twenty clock phases, which measures the acceptance, bank-operation and sweep figures of the interface specification; it judges nothing |
| `make model` | the model's self-test and throughput estimate |

The build folder `build/` may be a link to a cache folder.
