# Juneberry-SME

Juneberry-SME is a balanced-sparsity INT8 matrix-vector engine for batch-one LLM decode, built on ASAP7 for 1.0 GHz at the SS corner. Every 16-weight chunk of a row holds four nonzeros, each sent as an INT8 value with a 4-bit position. The engine (`sme_engine`) holds 16 copies of one hardened tile (`sme_tile`, seven lanes, one output row a lane) in two rows of eight, and a control column on the west with the window skid buffer, the pass sequencer, two requantizers, the output FIFO and the APB registers. It returns 112 INT8 rows every K/16 cycles.

![Routed engine: control column on the west, 16 tiles, the clock tree in the middle channel](runs/img/sme_engine_route.png)

Both hardened levels are signed off. The tile (`sme_tile`) and the engine (`sme_engine`) each gave SIGNOFF PASS in a whole sign-off run, every check in both modes at every corner: the tile with setup +4.3 ps at SS and hold +1.3 ps at FF, the engine with setup +30.2 ps at SS and hold +4.6 ps at FF. Their figures are in `runs/signoff.csv`. One own check still misses: the tile's Liberty view is 26 ps pessimistic against flat timing on the 4 pins of the scan turn-around at column 7 (see Status).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained pass interval at K = 1,024 | at most 64 cycles | 64 cycles | testbench run `workload` (signoff bench) |
| Tile size | 22,000 to 30,000 cells, planned 26,000 | 24,026 placed cells, 1,147 taps | *Tile placement at seven lanes* |
| Tile placed setup at SS | within about 50 ps of the 1,000 ps period | +74.0 ps | *Tile placement at seven lanes* |
| Engine placed setup at SS | within about 50 ps | +113.8 ps | *Engine placement and trial clock tree* |
| Spine delay | 47 ps per 100 um | 37.8 ps per 100 um | *Engine placement and trial clock tree* |
| Tile clock latency | 120 to 200 ps at SS | 146.9 to 165.1 ps on every one of the 16 instances, flat timing | `make check-clock` on the final layouts |
| Insertion delay | at most 595 ps | 552.2 ps at SS, flat timing without derate (538.0 ps in the flow's extraction) | `make check-clock` on the final layouts |
| Block skew | at most 100 ps | 56.0 ps at SS over all registers, flat timing without derate | `make check-clock` on the final layouts |
| Tile clock pins | within about 20 ps | 3.1 ps at SS and FF, extracted | *Tile views with derated check tables* |
| Tile routed timing | setup and hold met at SS and FF | +4.3 ps and +1.3 ps in sign-off | tile sign-off run in `runs/signoff.csv` |
| Engine routed timing | setup and hold met at SS and FF | setup +30.2 ps at SS, hold +4.6 ps at FF in sign-off | engine sign-off run in `runs/signoff.csv` |
| Flat timing | met in func and shift at SS and FF | func setup +32.9 ps at SS, hold +4.5 ps at FF; shift setup +706.9 ps, hold +4.5 ps | `make flat-timing` on the final layouts |
| Model against flat timing | within 20 ps on every tile pin | missed: 4 of 10,620 pins over 20 ps for setup at SS in each mode (26.1 ps, the view pessimistic, scan turn-around at column 7); hold within 15.7 ps on every pin | `make check-model-flat` on the final layouts |
| Hold buffers | under 8% of cell area | tile 3.41%, engine 4.77% | `make check-shares` on the final layouts |
| SLVT | at most 28% of cells | tile 2.30%, engine 22.53% | `make check-shares` on the final layouts |
| Static IR drop | 1% in the tile, 2% at the top, 3% a rail in total | tile 0.31% (VSS), 0.30% (VDD); engine 1.08% (VDD), 1.02% (VSS) | sign-off runs |
| DRC and LVS | clean | tile clean; engine clean | sign-off runs |
| Window latency | at most 12 cycles | 11 cycles (182 windows) or 12 with a window ahead in the skid buffer (496) | `make sim-latency` |
| Line and branch coverage | 90% | tile 94 of 94 lines, 20 of 20 branches; engine 100% of lines and branches | sign-off coverage |
| Mutants | 26 of 30 and 14 of 20 | tile: 30 of 30 and 20 of 20 with its own bench as an extra bench (29 and 15 with the engine bench alone); engine: 100% and 90% | tile and engine sign-off runs |

The runs are listed in [runs/README.rst](runs/README.rst), and the specification is in [doc/](doc/spec.rst).

## Status

The RTL and the outline are frozen (tile die 79.65 x 90.45 um, core 77.49 x 88.29 um; engine die 759.9 x 199.3 um, core 757.7 x 197.1 um; see the specification, Outline). A later RTL change needs a reason from a report, a review or a failing test.

Closed: the specification and reference model, the RTL at full size with `LANES = 7`, the testbench with twelve runs, coverage and mutants in CI, constraints for `func` and `shift` at both levels, both levels placed on their designed floorplans with scan stitched, the tile routed to GDS with a scripted setup and hold ECO stage and signed off (SIGNOFF PASS, every check), and the engine routed to GDS on the signed-off tile with its balanced clock tree and a two-round ECO stage, and signed off (SIGNOFF PASS, every check). On the final layouts, flat timing of both netlists meets setup and hold in both modes at SS and FF, and the clock check, the hold buffer and SLVT shares, the floorplan and scan targets, the four-state reset run, the window latency run and the scan shift run through all 11 chains pass. Each of these checks, and the model-to-flat comparison, fails on its fault input.

The tile's Liberty views carry the 5% derate of the tile's own paths in their setup and hold arcs, as tables over the input transition, and the tile also has shift mode views. The views without the derate had missed the model-to-flat bound on 2,657 pins for setup and 342 for hold. The engine was built again from synthesis on the new views, with its ECO hold target lowered from 10 to 5 ps, because the views no longer read the weight inputs 10 ps optimistic. See *Tile views with derated check tables*.

The engine's whole sign-off run (`signoff run signoff/sme_engine.toml --record`, on the final layout of commit b6c80f8) gave SIGNOFF PASS with 29 checks passed: setup +30.2 ps at SS and hold +4.6 ps at FF, coverage 100% of lines and branches, mutants 100% and 90% in control logic, DRC clean with 258 rules run, LVS clean, static IR drop 1.08%, 228 mW at TT on the workload run, port register skew 21.0 ps at SS. The tile's figures come from its whole sign-off run on the same tile layout. Both are in `runs/signoff.csv`.

Open: the model-to-flat comparison (`make check-model-flat`) misses the 20 ps bound on the 4 pins of the scan turn-around at column 7 in each mode, where the view reads 26.1 ps less slack than flat timing. That path leaves a tile and comes back into the same tile, and only flat timing removes the derate of the tile's shared clock path. The miss is listed in `signoff/pending`.

`make -j2 signoff` ran from a fresh clone of commit 72c2cf6 with an empty HOME, unchanged during the run (3 h 27 min). It built both levels to GDS, both whole sign-off runs gave SIGNOFF PASS with their record checks passed, every project check and fault run passed except the model-to-flat comparison (the same 4 pins, 26.1 ps), and the hand-off package was built (24 files). The tile came out identical to the working build. The engine did not: its placement differs in the orientation of one flop, which `optimize_mirroring` chooses differently in different process environments, and its sign-off slack is +46.0 ps at SS and +4.8 ps at FF against the working build's +30.2 and +4.6. A rebuild therefore repeats exactly only in the same environment, and each engine layout has to pass sign-off on its own. See *Clean-checkout make signoff* in runs/.

The figures in the table come from the working build, on the layouts of commit b6c80f8, and from `runs/signoff.csv`. The later commits change the fault inputs of two checks, the hand-off list, the order of the own checks under `make -j`, the shared harness of the reset and latency simulations (which CI runs, with their fault runs) and documents.

## Use

The test command, which CI runs:

    make ci

It runs the model tests, the tile bench and the requantizer test, then `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile and engine flows through placement with their gates, `signoff run --early` on both placed databases, and the floorplan and scan target check. Other targets: `make test`, `make place-tile`, `make gds-tile`, `make place-engine`, `make gds-engine`, `make abstract-tile`, `make sims`, `make check-shares`, `make flat-timing`, `make check-model-flat`, `make check-clock`, `make handoff`, and `make signoff`, which builds both levels to GDS, runs the whole sign-off of each, the project's own checks with their fault runs, and the hand-off package.

Build outputs go to `build/`, which you can make a link to a cache folder. A stage reruns only when the content of its inputs changes. Stages run with four threads unless `THREADS` is given, and a different thread count reruns them. A stage repeats exactly at the same thread count in the same environment; the engine's placement also follows the environment that OpenROAD starts in (see *Clean-checkout make signoff* in runs/), so rebuilds that must match have to start from the same environment.

## Tools

The project needs these tools on the path: the `signoff` command (the project's sign-off; its checks are configured in `signoff/`), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and ImageMagick. `.ci/run` installs the Debian packages that CI uses.
