# Juneberry-SME

Juneberry-SME is a balanced-sparsity INT8 matrix-vector engine for batch-one LLM decode, built on ASAP7 for 1.0 GHz at the SS corner. Every 16-weight chunk of a row holds four nonzeros, each sent as an INT8 value with a 4-bit position. The engine (`sme_engine`) holds 16 copies of one hardened tile (`sme_tile`, seven lanes, one output row a lane) in two rows of eight, and a control column on the west with the window skid buffer, the pass sequencer, two requantizers, the output FIFO and the APB registers. It returns 112 INT8 rows every K/16 cycles.

![Engine after placement, control column on the west](runs/img/sme_engine_place.png)

The design is not signed off as a whole. The tile (`sme_tile`) is signed off: its whole sign-off run gave SIGNOFF PASS, with setup +4.3 ps at SS and hold +1.3 ps at FF, and its figures are in `runs/signoff.csv`. The engine's flow now builds a balanced clock tree along the middle channel, which matched the tile clock pins within 2.2 ps at SS and FF after repair; the engine has not yet been routed again with it, and its last routed database misses hold at FF by 40.2 ps.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained pass interval at K = 1,024 | at most 64 cycles | 64 cycles | testbench run `workload` (signoff bench) |
| Tile size | 22,000 to 30,000 cells, planned 26,000 | 24,026 placed cells, 1,147 taps | *Tile placement at seven lanes* |
| Tile placed setup at SS | within about 50 ps of the 1,000 ps period | +74.0 ps | *Tile placement at seven lanes* |
| Engine placed setup at SS | within about 50 ps | +113.8 ps | *Engine placement and trial clock tree* |
| Spine delay | 47 ps per 100 um | 37.8 ps per 100 um | *Engine placement and trial clock tree* |
| Insertion delay | at most 595 ps | 548 ps at SS after extraction; 560.3 ps with the balanced tree after repair | *Engine clock tree and first route*, *Engine balanced tree* |
| Block skew | at most 100 ps | 96.9 ps at SS, 103.0 ps at FF after extraction, open; 70.2 ps at SS and 36.7 ps at FF with the balanced tree after repair | *Engine clock tree and first route*, *Engine balanced tree* |
| Tile clock latency | 120 to 200 ps | 152.5 to 172.1 ps at SS, extracted | *Tile port hold delay and setup ECO* |
| Tile routed timing | setup and hold met at SS and FF | setup +4.9 ps at SS, hold +1.7 ps at FF after the flow's extraction; +4.3 ps and +1.3 ps in sign-off | *Tile port hold delay and setup ECO*, `runs/signoff.csv` |
| Engine routed timing | setup and hold met at SS and FF | setup +34.0 ps at SS, hold -40.2 ps at FF, open, before the balanced tree | *Engine clock tree and first route* |
| Hold buffers | under 8% of cell area | tile 3.26% | *Tile port hold delay and setup ECO* |
| SLVT | at most 28% of cells | tile 2.30% | *Tile port hold delay and setup ECO* |
| Static IR drop | 1% in the tile, 2% at the top | tile 0.31% (VSS), 0.30% (VDD) | tile sign-off run in `runs/signoff.csv` |
| Tile DRC and LVS | clean | clean | tile sign-off run in `runs/signoff.csv` |
| Window latency | at most 12 cycles | 11 cycles (182 windows) or 12 with a window ahead in the skid buffer (496) | `make sim-latency` |
| Line and branch coverage | 90% | passed | signoff coverage |
| Mutants | 26 of 30 and 14 of 20 | tile: 29 of 30 and 15 of 20 caught | tile sign-off run |

The engine's hold buffers, SLVT share and IR drop, flat timing and the model-to-flat comparison have not been run yet. The runs are listed in [runs/README.rst](runs/README.rst), and the specification is in [doc/](doc/spec.rst).

## Status

The RTL and the outline are frozen (tile die 79.65 x 90.45 um, core 77.49 x 88.29 um; engine die 759.9 x 199.3 um, core 757.7 x 197.1 um; see the specification, Outline). A later RTL change needs a reason from a report, a review or a failing test.

Closed: the specification and reference model, the RTL at full size with `LANES = 7`, the testbench with twelve runs, coverage and mutants in CI, constraints for `func` and `shift` at both levels, both levels placed on their designed floorplans with scan stitched, and the tile routed to GDS with a scripted setup and hold ECO stage and signed off (SIGNOFF PASS, every check). The four-state reset run, the window latency run and the scan shift run through all 11 chains pass.

Open: the engine's detailed route on the signed-off tile with the balanced clock tree (on global routes its hold buffers reached 9.21% of the cell area, against 8%), its ECO stage and its whole sign-off; flat timing (`make flat-timing`) and the model-to-flat comparison (`make check-model-flat`) on that engine; the hand-off package (`make handoff`) from it. Each miss is listed in `signoff/pending`. `make signoff` rebuilds both levels and runs the sign-off and the project's own checks; it has not yet run whole from a clean checkout.

The figures in this file come from the runs named in the table, made from the commit that adds each run record.

## Use

The test command, which CI runs:

    make ci

It runs the model tests, the tile bench and the requantizer test, then `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile and engine flows through placement with their gates, `signoff run --early` on both placed databases, and the floorplan and scan target check. Other targets: `make test`, `make place-tile`, `make gds-tile`, `make place-engine`, `make cts-engine-trial`, `make abstract-tile`, `make sims`, `make check-shares`, `make signoff`.

Build outputs go to `build/`, which you can make a link to a cache folder. A stage reruns only when the content of its inputs changes. Stages run with four threads unless `THREADS` is given, and a different thread count reruns them.

## Tools

The project needs these tools on the path: the `signoff` command (the project's sign-off; its checks are configured in `signoff/`), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and ImageMagick. `.ci/run` installs the Debian packages that CI uses.
