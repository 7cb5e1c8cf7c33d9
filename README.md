# Watrous-HFE

Watrous-HFE is the histogram flux estimator of a stacked SPAD imager's logic
tier, one block per 512-pixel region, in ASAP7 at 1.125 GHz. Photon
timestamps from the sensor tier are turned into per-pixel interval
histograms (32 log-spaced bins, four 128 x 64 SRAM banks a lane), and at each
frame end every histogram is read, cleared and reduced by a log-linear fit to
one flux value, which is streamed to the ISP. The block is built as eight
hardened lane partitions (`hfe_lane`, 64 pixels each) and the top
(`hfe_top`), with 36 SRAM macros in all.

![Routed top (run 35) with the eight lanes along the north side, fill left out](runs/pictures/hfe_top_final.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the design review table is `doc/design_review.rst`.
Runs and their records are in `runs/`.

## State

Figures are from the runs named in `runs/index.rst`. Runs 9 and 10 (scan
flops and chains, placed) were made from commit aa1d953. In the main build
folder, `make` built lane run 32 through the routed SRAM clock offset stage
(flow of commit 23a1362; from its routed database, which is lane run 25's
built again with the same figures) and top run 35 on its views, with the
routed repair of commit 0c6b207 (keep-out strips beside the trunk and slew
sizing, `runs/top_routed_fifth.rst`). Both levels' whole sign-off runs
with `--record`, the skew schedule, the simulations and the own checks
are from commit 7cb86db, which changes no script of the flow; the views,
the pictures and the integration guide's figures are from the same build.
Earlier runs are described in their records. `make ci` repeats the lane's
placement on a clean checkout. SRAM timing rests on typical-only Liberty,
and the top's sign-off timing rests on the lane's abstract; the flat
timing check reads both levels' netlists and extracted wires together.

| target | limit | measured | run |
|---|---|---|---|
| routed setup WNS at SS, lane, functional mode | 0 ps or better | +135.8 ps (sign-off) | runs 25, 32 |
| routed hold, lane, every corner and mode | 0 ps or better | +5.3 ps (sign-off), both modes at every corner | runs 25, 32 |
| routed setup WNS at SS, top, functional mode | 0 ps or better | +10.8 ps (sign-off), the readout arbiter's slot select into the registered entry (run 29: +13.4 ps) | run 35 |
| routed hold, top, every corner and mode | 0 ps or better | passes in both modes at every corner (sign-off): +2.9 ps on a lane's sum into a slot register at FF, +4.8 ps on the `reg_rdata` outputs in shift mode at FF | run 35 |
| lane cells, PIXELS = 64 | about 26,100 placed (the measured size, see the specification's size section) | 26,107 placed (run 9); 30,234 routed, with 3,238 hold buffers (run 25) | runs 9, 25 |
| top cells of its own | about 23,800 (the measured size) | 23,797 at the floorplan without the 432 port buffers (run 22); 32,710 routed, the 8 lanes and 4 SRAMs among them, with 2,158 hold buffers (run 35) | runs 22, 35 |
| lane utilization | 52% at the start | 52.4% at the floorplan, 56.9% routed (own check) | runs 25, 32 |
| top outline | about 3:1, channels of 10 um at most | 630.1 x 212.0 um (2.97:1), channels 8.42 um | run 35 |
| SLVT share | 35% of cells at most | 18.6% over all levels (own check) | runs 32, 35 |
| hold-buffer area | under 10% of cell area, all levels | 5.20% over all levels (own check; 9.06% on runs 17 and 22); the lane alone 5.57%, top run 35 alone 2.88% | runs 32, 35 |
| core_clk insertion delay | 600 ps from the corner pin | 633.9 ps at the latest sink, a register in lane 4, whose pin the routed trunk reaches 18 to 37 ps after the other lanes'; 2,478 sinks over (flat timing at SS); the lanes' registers reach a median of 564.2 ps, the top's slot registers 578.1 ps and its other registers 572.5 ps (`latency-table`) | own check, runs 32 and 35 |
| skew outside scheduled offsets | 100 ps flat, 80 ps in a lane | 129.7 ps through the hierarchy, to the same lane 4 registers; the routed trunk reaches the lanes' pins over 345.0 to 382.1 ps at SS | own check, runs 32 and 35 |
| scheduled SRAM offsets | within 20 ps of the plan | all 68 SRAM clock pins within 20 ps (worst error 11.5 ps) after the routed SRAM offset stage at both levels (`doc/skew_schedule.rst`); 17 were off in run 29 | own check, runs 32, 35 |
| clock-pin slew at TT | 60 ps | lane 57.2 ps, none over (run 23); the lane and top run 35 pass in sign-off (top 51.6 ps) | runs 23, 32, 35 |
| static IR drop | 0.5% lane, 2.5% top | lane 0.32% VDD, 0.31% VSS (run 32); top 1.19% VDD, 1.10% VSS with 384 bonding points on each rail (run 35) | runs 32, 35 |
| DRC | clean | lane clean in its sampled windows (runs 25, 32); top: the DRC group found 973 M4.W.3 markers in 282 of 1,408 windows, all on the lane grid's M4 to M5 via landings on the banks' supply pins, which sign-off's DRC does not draw at the top (a `tool:` item, own check `bank_landings` in its place), and sign-off's routing check found 1 spacing marker on M4 between the trunk and a signal net (run 35; 75 in run 29) | runs 32, 35 |
| scan chains | 4 a lane, 4 of the top's own | lane 1,455/1,455/1,456 core_clk and 544 evt_clk (the last on core_clk); top 2,141/2,142/2,142 core_clk and 85 reg_clk, stitched by clock gate (92 and 24 hops between gates); on lane run 32 and top run 35 the shift simulation through all 36 chains (45,790 flops) and the four-state runs pass | runs 32, 35 |
| updates per core cycle at saturation | 1.6 at least | 1.737 (top bench, `test=saturation`) | `make ci` |
| readout length | 66,000 core cycles at most | 43,795 in the workload run, 52,347 in the readout run with every window full and the longest divide (top bench) | `make ci` |
| coverage of lines and branches | 90% each | lane 100% and 99.4%, top 99.6% and 99.3% | `make ci` |
| mutants caught | 26 of 30 and 14 of 20 | lane 30 of 30 and 19 of 20, top 28 of 30 and 19 of 20, survivors listed in `runs/index.rst` | `make ci` |

Closed: RTL of every unit at full size; bit-true model; both testbenches pass
with the hazard, reset, review, worst-readout and reset-during-readout cases; coverage and mutants
at both levels in CI; both levels synthesized, scan-stitched, placed,
clock-tree built, routed and streamed to GDS at 888.9 ps on their designed
floorplans. The lane is signed off: lane run 32 gave SIGNOFF PASS with
`--record` in the main build folder on commit 7cb86db, and its scan shift
and four-state simulations pass. In top run 35 (`runs/top_routed_fifth.rst`)
setup and hold pass in both modes at every corner in sign-off (setup
+10.8 ps at SS, hold +2.9 ps at FF, output hold +4.8 ps at FF in shift
mode), the IR drop, the clock-pin slew, the port skew and the port buffers
pass, all 68 SRAM clock pins meet their scheduled offsets, the
hold-buffer area is 5.20% over all levels, and the scan shift simulation
through all 36 chains and the four-state run pass. The skew schedule, the
hand-off views (`make views`) and the integration guide
(`doc/integration.rst`, with run 35's port latencies) are built.

Open: the top is not signed off. Top run 35's whole sign-off with
`--record` on commit 7cb86db ended SIGNOFF OPEN: every group passes but
three, whose failures are all on the pending list: 18 pins over the
Liberty slew limit at SS (121 in run 29), 1 spacing marker between the
trunk and a signal net (75 in run 29), and 973 M4.W.3 markers that the DRC
group finds at the lane grid's via landings on the banks, which it does not
draw at the top (a `tool:` item; the own check `bank_landings` stands in
and passes). The own checks fail on insertion delay (633.9 ps), skew
through the hierarchy (129.7 ps), and flat timing in functional mode at SS
(setup -13.8 ps on lane 7's reset input, whose path inside the lane the
hierarchical sign-off does not see) and in shift mode at FF (hold -24.2 ps
on event data inputs into lane 4). See `signoff/pending`,
`runs/top_routed_fifth.rst` and `doc/design_review.rst`, fourth round.
Release 1.0 is not made: the lane's release run (`--release`) passed on
the build of commit 7497c22, and the top's sign-off is OPEN. Nothing at
the top is signed off.

### RTL freeze

The RTL was frozen at commit 98ea5ad. Each later RTL change needs a reason
from a report, a review or a failing test, and the bench, model agreement,
coverage and mutants pass again after it:

| commit | change | report that gave the reason |
|---|---|---|
| df1eb22 | the readout arbiter registers the selected entry one cycle after its choice, so that the 16-way slot multiplexer ends at a register | top run 20's sign-off: setup -144.9 ps at SS on the slot select through the entry multiplexer into the slope unit |

The change touches only the top, so the lane's outline stands, and the top's
floorplan stage gives the same outline. The outlines that the lane's 52%
starting utilization gives at this RTL are:

| level | core | die |
|---|---|---|
| `hfe_lane` | 68.904 x 137.970 um | 71.064 x 140.130 um |
| `hfe_top` | 627.480 x 209.250 um | 630.072 x 211.950 um |

The floorplan stage derives both from the frozen RTL's synthesis, so they
stay fixed while the RTL is frozen.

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

- The lanes' pins spread over 345.0 to 382.1 ps on the routed trunk of
  run 35 (368.5 to 416.1 in run 24), where the placement estimate had them
  within 4 ps; lane 4 comes 18 ps after lanes 0 to 3 and 5, and 37 ps
  after lanes 6 and 7. The global router gives the clock layers only to
  clock nets that drive no register, and the lane's Liberty makes its
  `core_clk` pin a register clock, so the trunk's last nets to the lane
  pins route as signals (lane 4's through a detour over M2 to M5). A
  buffer at each lane pin (run 28) narrowed the spread from 37.3 to
  24.9 ps but made the west lanes the latest and cost 27 ps of setup
  before the routed repair; it is not in the flow. Lane 4's late pin sets
  the insertion delay, the skew and the flat shift-mode hold misses.
- Sign-off's DRC at the top does not draw the lanes' banks, whose kit
  layout is empty, as their LEF pins, as it does in the lane's own run.
  The lane grid's M4 landings on the banks' supply pins then break
  M4.W.3. Every landing lies inside a supply pin of its own net (own check
  `bank_landings`), and the lane's own DRC windows never fell on a bank in
  three draws, so the lane's run does not judge them either.
- One spacing marker beside the trunk remains, on a net that the routed
  repair rerouted, 26 nm past a trunk wire's end. The keep-out strips that
  the routed repair puts along the trunk's wide wires took the other 74
  away; strips reaching past the wires' ends led the router to reroute two
  trunk nets (shift hold -47.8 ps). With the clock nets' wires held fixed
  during the repair's routing, those strips left 11 markers after the
  shift-mode stage, on signal nets moved off the strips' ends (run 33).
- The column groups of the top's own registers land up to 74 ps apart on
  routed wires (column 5's slot select at 577.7 ps, column 4's entry
  registers at 503.3 ps at SS in run 26), and the setup margin of 10.8 ps
  rests on the routed repair's sizing of that path.
- The routed repair sizes cells but does not rebuffer, since rebuffering on
  the routed top stopped on a net whose global route reached one of its
  three pins (RSZ-0074). Its Liberty-limit repair is off in make: its new
  nets come out of the incremental routing far out of their way (run 29: a
  split lane reset net at 81.5 and 121.8 fF; run 33: a 51 um net routed
  531 um long, setup -594 ps). It sizes the drivers of pins over their
  slew limit instead (57 of 68 mended in run 35). Each routed repair stage
  reroutes in about 10 to 20 minutes at the top.
- The slew misses left are on five repair buffers' nets of 130 um and
  more, routed 1.7 times their span over M2 and M3, on three OAI22x1 cells
  (the kit has no larger OAI22), and on three lanes' output pins. A
  maximum wire length of 80 um in the repair before the tree (run 34) cost
  75 ps of setup at global routing and is not in the flow.
- Flat timing sees lane 7's reset input path, from the top's reset
  register through three repair buffers into the lane's pin registers,
  13.8 ps short at SS (run 35); the hierarchical sign-off times the lane's
  side of it by the lane's port budget.
- The SRAM clock offset stage's tap for the dark calibration SRAM hangs on
  a column branch net whose clock slew at TT read 83.1 ps in the stage's
  trial (its own script); sign-off's clock-pin slew at TT, which judges
  register clock pins, passes on run 35 at 51.6 ps.
- The top bench's `test=stream` run covers the stream's spare word only
  while the stream reads at most two words ahead. A change to the stream's
  timing needs that run's hold pattern checked again.

## Using it

You need the installed tools: `signoff` (the project's sign-off command),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
Python 3, KLayout's Python module (`$PYTHON_EXE`) and the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`. The own checks in `make signoff` are
listed with their limits and bad cases in `doc/own_checks.rst`; they measure
what `signoff` does not, and none repeats a check of `signoff`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, coverage and mutants of both levels, the lane through global placement with the flow checks, the early sign-off runs and the floorplan check |
| `make lane-place`, `make top-place` | synthesis, floorplan, power grid and placement of a level; each stage writes a database under `build/` and reruns only when its inputs' content changes |
| `make lane-final`, `make lane-views`, `make top-final` | clock tree, SRAM clock offsets, repair, routing, the SRAM clock offsets again on the routed wires, the top's routed repair, fill and GDS of a level, and the lane's LEF and Liberty views for the top, one corner per session |
| `make skew-schedule` | the skew schedule from the routed databases, into `build/skew_schedule.rst` (`SKEW_SCHEDULE=doc/skew_schedule.rst` writes the committed copy, which sign-off compares with the built one) |
| `make views` | each level's GDS, LEF, netlist, Liberty and SPEF of each corner and SDC of each mode, under `build/views/` |
| `make signoff` | `signoff run` on both levels, then the project's own checks (flat timing in sta, insertion delay, skew, offsets, hold-buffer area, SLVT share, lane utilization, clock slew, bank landings), the skew schedule and the scan shift and four-state simulations on the final netlists |
| `make signoff-bad-cases`, `make gatesim-bad-cases` | each own check and simulation on its bad input, where it must fail |
| `make model` | the model's self-test and throughput estimate |

The build folder `build/` may be a link to a cache folder.
