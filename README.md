# Watrous-HFE

Watrous-HFE is the histogram flux estimator of a stacked SPAD imager's logic
tier, one block per 512-pixel region, in ASAP7 at 1.125 GHz. Photon
timestamps from the sensor tier are turned into per-pixel interval
histograms (32 log-spaced bins, four 128 x 64 SRAM banks a lane), and at each
frame end every histogram is read, cleared and reduced by a log-linear fit to
one flux value, which is streamed to the ISP. The block is built as eight
hardened lane partitions (`hfe_lane`, 64 pixels each) and the top
(`hfe_top`), with 36 SRAM macros in all.

![Routed top (run 20) with the eight lanes along the north side, fill left out](runs/pictures/hfe_top_final.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the design review table is `doc/design_review.rst`.
Runs and their records are in `runs/`.

## State

Figures are from the runs named in `runs/index.rst`. Runs 9 and 10 (scan
flops and chains, placed) were made from commit aa1d953, run 17 (the lane
routed, with a GDS and a whole sign-off run) from commit e717c4c's scripts,
and run 20 (the top routed, with a GDS and a whole sign-off run) from commit
0acba0c, all on the RTL of 98ea5ad. Run 17 reproduces run 14's lane,
whose scripts are unchanged in function since. `make ci` repeats the lane's
placement on a clean checkout with the same figures. SRAM timing rests on
typical-only Liberty, and the top's sign-off timing rests on the lane's
abstract; the flat timing check reads both levels' netlists and extracted
wires together and finds the same setup and hold misses.

| target | limit | measured | run |
|---|---|---|---|
| routed setup WNS at SS, lane, functional mode | 0 ps or better | +132.1 ps (sign-off) | run 17 |
| routed hold, lane, every corner and mode | 0 ps or better | +1.4 ps (sign-off), both modes at every corner | run 17 |
| routed setup WNS at SS, top, functional mode | 0 ps or better | -144.9 ps (sign-off), 109 endpoints, on the slot-select paths into the slope unit | run 20 |
| routed hold, top, every corner and mode | 0 ps or better | -67.6 ps at SS to -72.0 ps at FF (sign-off), 34 to 184 endpoints in each mode | run 20 |
| lane cells, PIXELS = 64 | about 24,000 | 26,107 placed (8.8% over); 32,048 routed, with 5,490 hold buffers | runs 9, 17 |
| top cells of its own | about 14,000 | 23,049 at synthesis (65% over); 34,887 routed, the 8 lanes and 4 SRAMs among them, with 6,844 hold buffers | runs 10, 20 |
| lane utilization | 52% at the start | 52.4% at the floorplan, 58.0% routed (own check), core 68.9 x 138.0 um | run 17 |
| top outline | about 3:1, channels of 10 um at most | 630.1 x 212.0 um (2.97:1), channels 8.42 um | run 10 |
| SLVT share | 35% of cells at most | 17.4% over both levels (lane 18.6%, top 8.7%) | own check, runs 17 and 20 |
| hold-buffer area | under 10% of cell area, all levels | 9.22% over both levels (3,700.7 of 40,158.6 um2) | own check, runs 17 and 20 |
| core_clk insertion delay | 600 ps from the corner pin | 689.7 ps to the top's latest register and 590.0 to 614.2 ps to the lanes' (flat timing at SS); 2,461 sinks over | own check, runs 17 and 20 |
| skew outside scheduled offsets | 100 ps flat, 80 ps in a lane | 237.9 ps flat, from `u_buffer1`'s SRAM clock; 70.5 ps within each lane | own check, runs 17 and 20 |
| scheduled SRAM offsets | within 20 ps of the plan | 6 of 12 miss (`doc/skew_schedule.rst`): the lanes' banks 2 and 3 by 20.1 to 27.5 ps, the top's flux map buffers by 23.1 and 162.3 ps; 27 of the 68 pins in the flat own check | runs 17, 20 |
| clock-pin slew at TT | 60 ps | lane 99.7 ps, 184 of 4,912 pins over; top 104.8 ps, 21 of 6,291 pins over | runs 17, 20 |
| static IR drop | 0.5% lane, 2.5% top | lane 0.93% VDD, 0.95% VSS; top 3.07% VDD, 5.51% VSS, worst inside lane 7 | runs 17, 20 |
| DRC | clean | lane clean; top: 32 router markers and 10 M5 bends at the lanes' clock pins, where the lanes' tree keeps its triple-width rule up to the pin | runs 17, 20 |
| scan chains | 4 a lane, 4 of the top's own | lane 1,455/1,455/1,456 core_clk and 544 evt_clk (the last on core_clk); top 2,067/2,067/2,068 core_clk and 85 reg_clk; the shift simulation passes on the routed lane; on the routed top through all 36 chains (45,567 flops), with the four-state run | runs 9, 10, 17, 20 |
| updates per core cycle at saturation | 1.6 at least | 1.737 (top bench, `test=saturation`) | `make ci` |
| readout length | 66,000 core cycles at most | 43,794 (top bench, `test=workload`) | `make ci` |
| coverage of lines and branches | 90% each | lane 100% and 99.4%, top 99.6% and 99.3% | `make ci` |
| mutants caught | 26 of 30 and 14 of 20 | lane 30 of 30 and 19 of 20, top 28 of 30 and 19 of 20, survivors listed in `runs/index.rst` | `make ci` |

Closed: RTL of every unit at full size; bit-true model; both testbenches pass
with the hazard, reset and review cases; coverage and mutants at both
levels in CI; both levels synthesized, scan-stitched, placed, clock-tree
built, routed and streamed to GDS at 888.9 ps on their designed
floorplans; the lane's views for the top; a whole sign-off run of each
level in both modes, whose misses stand in `signoff/pending`; the lane's
scan shift and four-state simulations on both levels' routed netlists.

Open: the top misses setup by 144.9 ps on the slot-select
paths and hold by up to 72 ps at every corner, and the flat timing check
finds the same; the core_clk insertion delay (689.7 ps), the skew through
the hierarchy (237.9 ps) and six scheduled offsets miss; Liberty slew,
clock-pin slew and IR drop miss at both levels, the top's router and DRC
markers at the lanes' clock pins stand, and the top's event data ports
have no buffer of their own (see `signoff/pending`,
`runs/top_routed_first.rst` and `doc/design_review.rst`, third round). Nothing is signed off.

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

The lane is 8.8% over its cell estimate at PIXELS = 64. The nearest setting
would be PIXELS = 48, at an estimated 23,860 cells, but the imager's
32,768 pixels are served by 64 blocks of 512, so a block's eight lanes must
carry 64 pixels each. At 48 a quarter of the imager would have no flux
path, so PIXELS stays 64 and the figure stands over the estimate. The
top's own logic is 65% over its 14,000-cell estimate, mostly in the slope
unit's 84-bit arithmetic (9,700 cells) and the readout arbiter's two sum
entries for each lane (6,400 cells, 2 x 8 x 222 bits). Both stay within the
locked size bars.

Other open items:

- The top's gates' tree starts at the corner, and its first wire, 300 um
  long and unrepeated, puts the slot registers late at FF against the
  lanes that launch into them. A hold repair on the global routes made
  no step in 14 minutes and is not in the flow (`runs/top_routed_first.rst`).
- The top's delay chains are nearly all cell delay, so the top's registers
  come early at FF against the lanes' (review finding C3).
- The top's own tree spreads about 100 ps, so its latest registers lie
  beyond the 600 ps insertion limit even where its median meets the lanes'.
- Hold repair puts most of its 5,490 lane buffers on scan hops between
  neighbouring registers on different clock gates. Stitching each chain
  gate by gate would need fewer.
- The flow's own hold repair on the routed database is not part of the
  flow: a trial crashed the detailed router, and the 15 ps margin before
  routing stands in for it.
- The flux port's clock reference is stated in the interface
  specification, but its clock latency at each corner, now that the tree
  is routed, is not written there yet.
- The top bench's `test=stream` run covers the stream's spare word only
  while the stream reads at most two words ahead. A change to the stream's
  timing needs that run's hold pattern checked again.
- The top's tightest paths run from the readout arbiter's slot select
  through the 16-way entry multiplexer into the slope unit, with about
  370 ps of fanout buffering, and miss setup by 145 ps after routing.
  Registering the selected entry would remove it; that is an RTL change,
  for which this report is the reason.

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
| `make lane-final`, `make lane-views`, `make top-final` | clock tree, SRAM clock offsets, repair, routing, fill and GDS of a level, and the lane's LEF and Liberty views for the top, one corner per session |
| `make skew-schedule` | `doc/skew_schedule.rst` from the routed databases |
| `make signoff` | `signoff run` on both levels, then the project's own checks (flat timing in sta, insertion delay, skew, offsets, hold-buffer area, SLVT share, lane utilization, clock slew), the skew schedule and the scan shift and four-state simulations on the final netlists |
| `make signoff-bad-cases`, `make gatesim-bad-cases` | each own check and simulation on its bad input, where it must fail |
| `make model` | the model's self-test and throughput estimate |

The build folder `build/` may be a link to a cache folder.
