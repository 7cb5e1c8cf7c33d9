# Watrous-HFE

Watrous-HFE is the histogram flux estimator of a stacked SPAD imager's logic
tier, one block per 512-pixel region, in ASAP7 at 1.125 GHz. Photon
timestamps from the sensor tier are turned into per-pixel interval
histograms (32 log-spaced bins, four 128 x 64 SRAM banks a lane), and at each
frame end every histogram is read, cleared and reduced by a log-linear fit to
one flux value, which is streamed to the ISP. The block is built as eight
hardened lane partitions (`hfe_lane`, 64 pixels each) and the top
(`hfe_top`), with 36 SRAM macros in all.

![Placed top with the eight lanes along the north side](runs/pictures/hfe_top_place.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the design review table is `doc/design_review.rst`.
Runs and their records are in `runs/`.

## State

Figures are from the runs named in `runs/index.rst`, made from commit
FIGURES_COMMIT. SRAM timing rests on typical-only Liberty, and the top's
timing rests on the placed lane's abstract, so both are estimates.

| target | limit | measured | run |
|---|---|---|---|
TARGETS_TABLE

Closed: RTL of every unit at full size; bit-true model; both testbenches pass
with the hazard, reset and review cases; lane coverage and mutants; both
levels synthesized and placed at 888.9 ps on their designed floorplans.

Open: scan chains, clock trees with the skew schedule, routing, GDS, views
for hand-off and every sign-off check after placement. The top's own logic
is over its cell estimate (see below). Nothing is signed off.

OPEN_ITEMS

## Using it

You need the installed tools: `signoff` (the project's sign-off command),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
Python 3 and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, coverage and mutants of both levels, the lane through global placement with the flow checks, the early sign-off runs and the floorplan check |
| `make lane-place`, `make top-place` | synthesis, floorplan, power grid and placement of a level; each stage writes a database under `build/` and reruns only when its inputs' content changes |
| `make model` | the model's self-test and throughput estimate |

The build folder `build/` may be a link to a cache folder.
