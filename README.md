# Juneberry-SME

Juneberry-SME is a balanced-sparsity INT8 matrix-vector engine for batch-one LLM decode, built on ASAP7 for 1.0 GHz at the SS corner. Every 16-weight chunk of a row holds four nonzeros, each sent as an INT8 value with a 4-bit position. The engine (`sme_engine`) holds 16 copies of one hardened tile (`sme_tile`, seven lanes, one output row a lane) in two rows of eight, and a control column on the west with the window skid buffer, the pass sequencer, two requantizers, the output FIFO and the APB registers. It returns 112 INT8 rows every K/16 cycles.

<img src="runs/img/sme_engine_route.png" alt="Routed engine: control column on the west, 16 tiles, the clock tree in the middle channel" width="640">

Release 1.0 stands on commit 7106cc6. In a fresh clone of that commit with an empty HOME and a bare environment, one `make signoff` built both levels from synthesis to GDS, gave SIGNOFF PASS in the release sign-off (`signoff run --release`) of both levels, passed every check of the project and every fault run, and built the hand-off package (make exit 0). Later commits change only documents and add `make report-turn-clock`, a report that only reads the build. The figures below come from that run, the *Release 1.0* run in [runs/](runs/README.rst).

## Targets and results

| Target | Limit | Measured in release 1.0 | Check |
|---|---|---|---|
| Sustained pass interval at K = 1,024 | at most 64 cycles | 64 cycles (`FIGURE pass_cycles 64`) | testbench run `workload`, both release sign-offs |
| Tile routed timing | setup and hold met at SS and FF | setup +4.3 ps at SS, hold +1.3 ps at FF | tile release sign-off |
| Engine routed timing, `func` | setup and hold met at SS and FF | setup +51.4 ps at SS, hold +4.7 ps at FF | engine release sign-off |
| Engine routed timing, `shift` | setup and hold met at SS and FF | setup +690.5 ps at SS, hold +4.7 ps at FF | engine release sign-off |
| Flat timing of both netlists | met in both modes at SS and FF | `func` setup +51.4 ps, hold +4.2 ps; `shift` setup +690.5 ps, hold +4.2 ps | `make flat-timing` |
| Tile view against flat timing | within 20 ps on every tile pin | setup within 4.6 ps, hold within 15.7 ps, on 10,620 pins (`func`) and 10,628 (`shift`) | `make check-model-flat` |
| Tile clock latency | 120 to 200 ps at SS | 146.9 to 165.1 ps in each of the 16 tiles | `make check-clock` |
| Insertion delay | at most 595 ps | 554.0 ps at SS | `make check-clock` |
| Block skew | at most 100 ps | 89.4 ps at SS, set by the scan turn-around flops | `make check-clock` |
| Hold buffers | under 8% of cell area | tile 3.41%, engine 5.08% | `make check-shares` |
| SLVT cells | at most 28% | tile 2.30%, engine 22.36% | `make check-shares` |
| Static IR drop | 1% in the tile, 2% at the top, 3% a rail | tile 0.31%, engine 1.08% (worst rail of each) | release sign-offs |
| DRC and LVS | clean | no marker at either level on the judged rules, LVS clean | release sign-offs |
| Power on the workload | reported | 228.1 mW at TT, of which 220.3 mW in the 16 tiles | engine release sign-off |
| Die area | tile 7,205 um2, engine 151,420 um2 at most | 7,204.3 um2 (79.65 x 90.45 um), 151,415.3 um2 (759.9 x 199.3 um) | release sign-offs, goals |
| Block size | 431,000 cells planned | 381,234 logic cells (22,920 a tile, 14,514 in the engine); 459,291 placed cells with taps and buffers | release sign-offs, size and placement |
| Window latency | at most 12 cycles | 11 cycles, or 12 behind a window in the skid buffer | `make sim-latency` |
| Scan chains | every chain shifts | 11 chains, 6,489 to 6,497 flops in the tile chains, 1,877 and 170 in the control column | `make sim-scan` |
| Line and branch coverage | at least 90% | tile 100% and 100%, engine 100% and 100% | release sign-offs |
| Mutants | 85% of 30 and 70% of 20 in control logic | tile 96.7% and 75.0%, engine 100% and 95%, on each level's testbench alone | release sign-offs |
| Hand-off SDC | within 2 ps of sign-off | all 12 SDCs (six a level) read without a warning, and every slack matches sign-off within 0.01 ps (36 items) | `make check-handoff-sdc` |

The worst path of each interface group, at both levels, is in the *Release 1.0* record.

## Status

Closed in release 1.0: the specification and reference model, the RTL at full size with `LANES = 7`, the testbench, constraints for `func` and `shift` at both levels, both levels routed to GDS and signed off with the release bars, flat timing, the model-to-flat comparison within 20 ps on every tile pin, the clock, share, floorplan and scan checks, the reset, latency and scan shift simulations, the interface timing report and the hand-off package with stand-alone SDCs. Every project check fails on its fault input. `signoff/pending` has no row.

The engine has a turn-around flop in each of its eight scan turn-arounds at column 7 (see the specification, Scan), so no timing path leaves a tile and returns into it. Its placement no longer runs `optimize_mirroring`, and the engine's placement and final DEF came out identical in two environments and checkout paths, and again in the clean clone of the release run.

The RTL and the outline are frozen (tile die 79.65 x 90.45 um, core 77.49 x 88.29 um; engine die 759.9 x 199.3 um, core 757.7 x 197.1 um). A later RTL change needs a reason from a report, a review or a failing test.

Open and known weaknesses:

- The turn-around flops come out 33 ps ahead of the earliest tile register after routing, which makes the block skew 89.4 ps against the 100 ps limit. The cause is read (`make report-turn-clock`, *Release 1.0* record): the clock tree's estimate gives the branch's two long nets more than twice their extracted capacitance, and the branch was padded to the tile view's early register latency where the clock check reads late arrivals. It is not fixed, since the fix changes the engine's layout.
- The tile's views carry one value for min and max on their clock-to-output arcs, so hold across a tile boundary reads up to 15.7 ps optimistic against flat timing, which is the arbiter and passes.
- The record figures for timed endpoints and exceptions were not written again after the turn-around flops; the release run compared them within the record's 2%.
- In a clean build the engine GDS stage takes its input digest before the tile's GDS exists, so the second `make` inside `make signoff` streams the engine GDS again; the output differs only in its dates.
- One engine mutant survives (the lost reset of the pass tracker's delay line), and the tile's control-mutant bar holds with one mutant to spare (75.0% against 70%); doc/verification.rst gives the survivors.
- The tile ECO recovers from DRT-1231 (a pin without access point, on nets it did not touch) by retrying with those nets' wires released.
- The tile has no TT view of its shift mode, no run compares the engine's own Liberty views with flat timing, and the delay of the scan_en tree is not measured (doc/integration.rst).

## Use

The test command, which CI runs:

    make ci

It runs the model tests, the tile bench and the requantizer test, then `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile and engine flows through placement, `signoff run --early` on both placed databases, the floorplan and scan target check with its fault run, and the reset and latency simulations with their fault runs.

`make signoff` builds both levels to GDS, runs each level's release sign-off, the project's own checks with their fault runs, and then the checks that read the sign-off reports (the interface timing report and the hand-off SDC check) and the hand-off package (`make handoff`). A release run compares its main figures with `runs/signoff.csv`, so a change that moves them is recorded first with `signoff run signoff/NAME.toml --record`. Other targets: `make test`, `make place-tile`, `make gds-tile`, `make place-engine`, `make gds-engine`, `make abstract-tile`, `make sims`, `make check-shares`, `make flat-timing`, `make check-model-flat`, `make check-clock`, `make report-interfaces`, `make check-handoff-sdc`, `make handoff` and `make report-turn-clock`.

Build outputs go to `build/`, which you can make a link to a cache folder. A stage reruns only when the content of its inputs changes. Stages run with four threads unless `THREADS` is given, and a different thread count reruns them. A stage repeats exactly at the same thread count.

## Tools

The project needs these tools on the path: the `signoff` command (the project's sign-off; its checks are configured in `signoff/`), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and ImageMagick. `.ci/run` installs the Debian packages that CI uses.
