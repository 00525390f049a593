# Juneberry-SME

Juneberry-SME is a balanced-sparsity INT8 matrix-vector engine for batch-one LLM decode, built on ASAP7 for 1.0 GHz at the SS corner. Every 16-weight chunk of a row holds four nonzeros, each sent as an INT8 value with a 4-bit position. The engine (`sme_engine`) holds 16 copies of one hardened tile (`sme_tile`, seven lanes, one output row a lane) in two rows of eight, and a control column on the west with the window skid buffer, the pass sequencer, two requantizers, the output FIFO and the APB registers. It returns 112 INT8 rows every K/16 cycles.

<img src="runs/img/sme_engine_route_1_1.png" alt="Routed engine of release 1.1: control column on the west, 16 tiles, the clock tree in the middle channel" width="640">

Release 1.1 stands on commit a42ee67. In a fresh clone of that commit with an empty HOME and a bare environment, one `make signoff` (211 minutes on this machine) built both levels from synthesis to GDS, gave SIGNOFF PASS in the release sign-off of both levels with the locked limits compared, passed every check of the project and every fault run, the new engine view check included, and built the hand-off package. `signoff/pending` holds no row. Release 1.1 writes early and late timing views that are never optimistic on hold at the tile's pins, checks the engine's own views against its netlist timing, clocks the scan turn-around flops so that the block skew falls from 89.4 to 65.8 ps, and puts 306 spare cells into the control column. The RTL and the tile layout are unchanged, and the engine's layout is the working build's, DEF for DEF. The figures below come from that release run (run record *Release 1.1*, with a table of what changed), whose layouts are those of the working build (run record *Release 1.1 working build*).

The previous release, 1.0, stands on commit 7106cc6 and stays buildable from it. Its figures are in the *Release 1.0* run record in [runs/](runs/README.rst).

## Targets and results

| Target | Limit | Release 1.1 | Release 1.0 | Check |
|---|---|---|---|---|
| Sustained pass interval at K = 1,024 | at most 64 cycles | 64 cycles (`FIGURE pass_cycles 64`) | 64 cycles | testbench run `workload`, both sign-offs |
| Tile routed timing | setup and hold met at SS and FF | setup +4.3 ps at SS, hold +1.3 ps at FF (same layout) | the same | tile release sign-off |
| Engine routed timing, `func` | setup and hold met at SS and FF | setup +34.3 ps at SS, hold +0.6 ps at FF | setup +51.4 ps, hold +4.7 ps | engine sign-off |
| Engine routed timing, `shift` | setup and hold met at SS and FF | setup +693.8 ps at SS, hold +0.6 ps at FF | setup +690.5 ps, hold +4.7 ps | engine sign-off |
| Flat timing of both netlists | met in both modes at SS and FF | `func` setup +33.0 ps, hold +0.6 ps; `shift` setup +693.8 ps, hold +0.6 ps | `func` +51.4 / +4.2 ps | `make flat-timing` |
| Tile view against flat timing | within 20 ps on every tile pin; hold at most 2 ps optimistic | setup within 2.9 ps, hold at most 1.0 ps optimistic, on 10,620 pins (`func`) and 10,628 (`shift`) | setup 4.6 ps, hold 15.7 ps optimistic | `make check-model-flat` |
| Engine view against the engine's timing | within 20 ps on every port; hold at most 2 ps optimistic | setup within 3.7 ps, hold at most 0.7 ps optimistic, on 5,634 to 5,647 of 5,648 ports | not checked | `make check-engine-view` |
| Tile clock latency | 120 to 200 ps at SS | 146.9 to 165.1 ps in each of the 16 tiles | the same | `make check-clock` |
| Insertion delay | at most 595 ps | 554.8 ps at SS | 554.0 ps | `make check-clock` |
| Block skew | at most 100 ps | 65.8 ps at SS, still set by the turn-around flops | 89.4 ps | `make check-clock` |
| Hold buffers | under 8% of cell area | tile 3.41%, engine 5.33% | 3.41%, 5.08% | `make check-shares` |
| SLVT cells | at most 28% | tile 2.30%, engine 22.22% | 2.30%, 22.36% | `make check-shares` |
| Static IR drop | 1% in the tile, 2% at the top, 3% a rail | tile 0.31%, engine 1.08% | 0.31%, 1.08% | sign-offs |
| DRC and LVS | clean | no marker on the judged rules, LVS clean at both levels | the same | sign-offs, DRC draws |
| DRC windows checked | | tile 74 of 80 over six draws, engine 484 of 1,520 over two, no marker in any | tile 36, engine 304 | sign-off DRC with `--seed` |
| Power on the workload | reported | 228.2 mW at TT, of which 220.3 mW in the 16 tiles | 228.1 mW at TT | engine sign-off |
| Spare cells | about 2% of the control column | 306 cells in 18 clusters, 37.5 um2, counted apart | none | `make check-targets` |
| Die area | tile 7,205 um2, engine 151,420 um2 at most | 7,204.3 um2, 151,415.3 um2 (unchanged outline) | the same | sign-offs, goals |
| Window latency | at most 12 cycles | 11 cycles, or 12 behind a window in the skid buffer | the same | `make sim-latency` |
| Scan chains | every chain shifts | 11 chains, 6,489 to 6,497 flops in the tile chains, 1,877 and 170 in the control column | the same | `make sim-scan` |
| Line and branch coverage | at least 90% | tile 100% and 100%, engine 100% and 100% | 100% at both | sign-offs |
| Mutants | 85% of 30 and 70% of 20 in control logic | tile 96.7% and 75.0%, engine 100% and 90% (95% when the scan-mode proof ends in time), on each level's testbench alone | tile 96.7% and 75.0%, engine 100% and 95% | sign-offs |

## Status

Closed in release 1.0: the specification and reference model, the RTL at full size with `LANES = 7`, the testbench, constraints for `func` and `shift` at both levels, both levels routed to GDS and signed off with the release bars, flat timing, the model-to-flat comparison, the clock, share, floorplan and scan checks, the reset, latency and scan shift simulations, the interface timing report and the hand-off package with stand-alone SDCs.

Closed in release 1.1: early and late views of both levels in both modes at SS, TT and FF, hold through the tile's views at most 1.0 ps optimistic, the engine's views checked against its netlists (every port within 3.7 ps, the resets' setup arcs written from their latency-free bound), the `scan_en` tree measured (up to 2.49 ns at SS), the turn-around branch driven by tap buffers (skew 65.8 ps), 306 spare cells, a tile ECO that routes in one session (the tile built in 47 minutes), 74 of the tile's 80 and 484 of the engine's 1,520 DRC windows drawn without a marker, and the engine's mutant verdict explained.

Open and known weaknesses:

- The engine views' setup arcs of `rst_n` and `presetn` hold the engine's data path and the synchroniser's setup without the engine's clock latency, because the SDC bounds them with `set_max_delay -ignore_clock_latency`. Timed against a plain setup check instead of that bound, they read about 490 and 98 ps late, which is pessimistic. The engine view check's netlist run of `shift` holds the clock gates open as the shift views are written; the hand-off SDC leaves their SE pins free, so a netlist run with it alone also times their void enable checks.
- The turn-around flops still come 8.6 ps before the earliest tile register, because the tree estimates the branch's short nets and padding buffers at the spine's wire capacitance. Without them the skew would read 57.3 ps.
- The engine's sign-off takes one tile Liberty per corner: the late view at SS and TT and the early view at FF. Its hold check at SS therefore reads the tile's outputs at their latest arrival, up to 32.9 ps optimistic; flat timing covers hold at SS.
- Flat hold at FF is +0.6 ps on the engine (+4.2 ps in release 1.0): a scan hop in the requantizer of row 0 between two gated branches 67 ps apart, buffered to 5 ps by the first ECO round and moved by the second round's reroute.
- The engine's two DRC draws cover 484 of its 1,520 windows, and the tile's six draws left six windows of its bottom row unchecked.
- The engine's control-mutant figure depends on the speed of the run. Sign-off sets one mutant (the reset value of `stage2_valid` in one tile lane) aside as a change of scan mode only when its proof ends within a CPU limit of 67 s, and the proof needs about 56 s: quick runs give 95% with one survivor (the pass tracker's delay-line reset), slower ones count it as a second survivor and give 90%. The draw itself never moved, and the release run gave 90%. The bar is 70% either way. At a release the tile's control-mutant bar holds with one mutant to spare (75.0% against 70%). doc/verification.rst gives the proof logs of twelve runs and the survivors.

## Use

The test command, which CI runs:

    make ci

It runs the model tests, the tile bench and the requantizer test, then `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile and engine flows through placement, `signoff run --early` on both placed databases, the floorplan and scan target check with its fault run, and the reset and latency simulations with their fault runs.

`make signoff` builds both levels to GDS, runs each level's release sign-off, the project's own checks with their fault runs, and then the checks that read the sign-off reports (the interface timing report and the hand-off SDC check) and the hand-off package (`make handoff`). A release run compares its main figures with `runs/signoff.csv`, so a change that moves them is recorded first with `signoff run signoff/NAME.toml --record`. Other targets: `make test`, `make place-tile`, `make gds-tile`, `make place-engine`, `make gds-engine`, `make abstract-tile`, `make sims`, `make check-shares`, `make flat-timing`, `make check-model-flat`, `make check-clock`, `make check-engine-view`, `make report-interfaces`, `make check-handoff-sdc`, `make handoff` and `make report-turn-clock`.

Build outputs go to `build/`, which you can make a link to a cache folder. A stage reruns only when the content of its inputs changes. Stages run with four threads unless `THREADS` is given, and a different thread count reruns them. A stage repeats exactly at the same thread count.

## Tools

The project needs these tools on the path: the `signoff` command (the project's sign-off; its checks are configured in `signoff/`), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and ImageMagick. `.ci/run` installs the Debian packages that CI uses.
