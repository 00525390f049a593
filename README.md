# Juneberry-SME

Juneberry-SME is a balanced-sparsity INT8 matrix-vector engine for batch-one LLM decode, built on ASAP7 for 1.0 GHz at the SS corner. Every 16-weight chunk of a row holds four nonzeros, each sent as an INT8 value with a 4-bit position. The engine (`sme_engine`) holds 16 copies of one hardened tile (`sme_tile`, seven lanes, one output row a lane) in two rows of eight, and a control column on the west with the window skid buffer, the pass sequencer, two requantizers, the output FIFO and the APB registers. It returns 112 INT8 rows every K/16 cycles.

<img src="runs/img/sme_engine_column_1_2.png" alt="Control column of release 1.2, the 120 spare cells that the patch used marked in red" width="200" align="right">

Release 1.2 adds STATUS.sat, a flag that software reads to see that requantization clipped a row, as a metal-only change on release 1.1's layout. The engine's base is rebuilt from committed files (release 1.1's RTL of the five changed units in `rtl/release_1_1`) and compared with release 1.1's final DEF before the patch; the patch is generated from the resynthesized RTL and connects 120 spare cells of the control column in place of their tie nets. No cell, fill cell, pin or clock tree cell moves, and M8, M9 and the vias above M7 stay as released. The tile is release 1.1's, DEF for DEF.

Release 1.2 stands on commit ac77f63. In a fresh clone of that commit with an empty HOME and a bare environment, one `make signoff` (278 minutes on this machine) rebuilt release 1.1's base and found both DEFs equal to release 1.1's, made the patch, gave SIGNOFF PASS in the release sign-off of both levels with the locked limits compared (`frozen`, `equiv` and `rtl` passing at the engine), passed every check of the project and every fault run, and built the hand-off package (run record *Release 1.2*). Its layouts are the working build's, DEF for DEF (run record *Release 1.2 working build*). The figures below are the release run's.

Release 1.1, the previous release, stands on commit a42ee67 and stays buildable from it. In a fresh clone of that commit with an empty HOME and a bare environment, one `make signoff` (211 minutes on this machine) built both levels from synthesis to GDS, gave SIGNOFF PASS in the release sign-off of both levels with the locked limits compared, passed every check of the project and every fault run, and built the hand-off package (run record *Release 1.1*). Release 1.0 stands on commit 7106cc6. Their figures are in their run records in [runs/](runs/README.rst).

## Targets and results

| Target | Limit | Release 1.2 | Release 1.1 | Check |
|---|---|---|---|---|
| Sustained pass interval at K = 1,024 | at most 64 cycles | 64 cycles (`FIGURE pass_cycles 64`) | 64 cycles | testbench run `workload`, both sign-offs |
| STATUS.sat | set by a saturated row, W1C, reported with its pass | bench run `sat` passes; 10 of 12 runs fail on release 1.1's RTL | not in release 1.1 | engine sign-off bench |
| Base layers of release 1.1 | unchanged | 0 cells added, removed, resized or moved, 234 nets rerouted; one clock pin moved to `pclk` (listed) | | engine sign-off `frozen` |
| Patch against the new RTL | proved | `equiv` and `rtl` pass, 6 of 6 items each | | engine sign-off |
| Tile routed timing | setup and hold met at SS and FF | setup +4.3 ps at SS, hold +1.3 ps at FF (same layout) | the same | tile sign-off |
| Engine routed timing, `func` | setup and hold met at SS and FF | setup +27.1 ps at SS, hold +1.6 ps at FF | setup +34.3 ps, hold +0.6 ps | engine sign-off |
| Engine routed timing, `shift` | setup and hold met at SS and FF | setup +692.5 ps at SS, hold +1.6 ps at FF | setup +693.8 ps, hold +0.6 ps | engine sign-off |
| Flat timing of both netlists | met in both modes at SS and FF | `func` setup +27.1 ps, hold +1.6 ps; `shift` setup +692.5 ps, hold +1.6 ps | `func` setup +33.0 ps, hold +0.6 ps | `make flat-timing` |
| Tile view against flat timing | within 20 ps; hold at most 2 ps optimistic | setup within 2.9 ps, hold at most 1.0 ps optimistic, on 10,620 pins (`func`) | setup within 2.9 ps, hold at most 1.0 ps optimistic | `make check-model-flat` |
| Engine view against the engine's timing | within 20 ps; hold at most 2 ps optimistic | setup within 3.7 ps, hold at most 0.7 ps optimistic, on 5,634 to 5,647 of 5,648 ports | setup within 3.7 ps, hold at most 0.7 ps optimistic | `make check-engine-view` |
| Insertion delay and block skew | at most 595 and 100 ps | 554.9 and 65.9 ps at SS, tile clock latency 146.9 to 165.1 ps | 554.8 and 65.8 ps at SS | `make check-clock` |
| Hold buffers | under 8% of cell area | tile 3.41%, engine 5.33% (spares apart) | 3.41%, 5.33% | `make check-shares` |
| SLVT cells | at most 28% | tile 2.30%, engine 22.22% | 2.30%, 22.22% | `make check-shares` |
| Static IR drop | 1% in the tile, 2% at the top | tile 0.31%, engine 1.08% | 0.31%, 1.08% | sign-offs |
| DRC and LVS | clean | no marker on the judged rules in the tile's 36 and the engine's 304 default windows, LVS clean | the same | sign-offs |
| Power on the workload | reported | 228.0 mW at TT | 228.2 mW | engine sign-off |
| Spare cells | | 120 used, 168 left (tie cells aside) | 306 placed, none used | patch stage, integration notes |
| Die area | tile 7,205 um2, engine 151,420 um2 at most | 7,204.3 um2, 151,415.3 um2 (unchanged outline) | the same | sign-offs |
| Scan chains | every chain shifts | 11 chains; control column 1,877, 1,884 and 171 flops | 1,877, 1,877 and 170 | `make sim-scan` |
| Line and branch coverage | at least 90% | tile 100% and 100%, engine 100% and 100% | the same | sign-offs |
| Mutants | 85% of 30 and 70% of 20 in control logic | tile 96.7% and 75.0%, engine 100% and 95% | tile 96.7% and 75.0%, engine 100% and 90% | sign-offs |

## Status

Closed in release 1.0: the specification and reference model, the RTL at full size with `LANES = 7`, the testbench, constraints for `func` and `shift` at both levels, both levels routed to GDS and signed off with the release bars, flat timing, the model-to-flat comparison, the clock, share, floorplan and scan checks, the reset, latency and scan shift simulations, the interface timing report and the hand-off package with stand-alone SDCs.

Closed in release 1.1: early and late views of both levels in both modes, the engine's views checked against its netlists, the `scan_en` tree measured, the turn-around branch driven by tap buffers, 306 spare cells, a tile ECO that routes in one session, further DRC draws, and the engine's mutant verdict explained.

Closed in release 1.2: STATUS.sat in the specification, interface, model, RTL and testbench; the base rebuilt from committed files and compared with release 1.1's DEF; a patch generated from the resynthesized RTL (`flow/sme_engine/patch_1_2.tcl`, checked by `make check-patch-plan-engine`) and proved by sign-off's `equiv` and `rtl`; patch rounds that each read the previous route's extraction and end on a fresh one; the scan hop in the requantizer of row 0 buffered from a spare; the new flops in the scan chains; `[frozen]` against the base.

Open and known weaknesses:

- A first release run of release 1.2 (commit ffd600d) was stopped 54 minutes in, because make had no rule for the tile's final DEF that the base check reads; the working build already held the file. Commit ac77f63 adds the rule, and `make test` now checks the plan of a clean `make signoff`. The release run of ac77f63 is release 1.2.
- The new saturation path sets the engine's worst setup at SS (+27.1 ps, against +35.9 ps on the base in the same reading). The patch planner took the nearest free gate cluster by cluster, so the path runs through four clusters between y = 118 and 190 um.
- One pin stays below the 5 ps hold target at FF: the `pclk` scan hop from the new STATUS.sat flop to `pass_count[1]` (+1.6 ps), with no free spare within 40 um. Most spare buffers north of `column_8` went into hold delays.
- The flop that holds STATUS.sat had its clock pin moved from `clk` to the `pclk` leaf net in metal, the frozen check's one exception. The spare field has no `pclk` flop for a later fix in the APB registers.
- The bench takes at most 12 runs, so the golden cases and the requantizer test share one run. The align run never wrote a clear in the cycle of a set, as the verification plan said it did; the sat run now does this for both flags.
- The engine views' reset setup arcs, the turn-around flops' early clock (block skew 65.8 ps in release 1.1), the engine's hold at SS through the tile's late view, the DRC windows and the speed-dependent verdict on engine mutant 96 stand as in release 1.1 (see the *Release 1.1* record).

## Use

The test command, which CI runs:

    make ci

It runs the model tests, the tile bench, the requantizer test, the checks of the release 1.1 base (its RTL sums and DEF comparison, each also on a damaged input) and a dry run of a clean release run (`make -n signoff` on an empty build folder must name no target without a rule, and fails on a copy that lacks the tile's final DEF rule), then `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile and engine flows through placement, `signoff run --early` on both placed databases, the floorplan and scan target check with its fault run, and the reset and latency simulations with their fault runs.

`make signoff` builds both levels to GDS, the engine as release 1.1's base (`make check-base` compares its DEF with release 1.1's) and then the release 1.2 patch on it (`make patch-engine`), runs each level's release sign-off, the project's own checks with their fault runs, and then the checks that read the sign-off reports (the interface timing report and the hand-off SDC check) and the hand-off package (`make handoff`). A release run compares its main figures with `runs/signoff.csv`, so a change that moves them is recorded first with `signoff run signoff/NAME.toml --record`. Other targets: `make test`, `make place-tile`, `make gds-tile`, `make place-engine`, `make gds-engine`, `make abstract-tile`, `make sims`, `make check-shares`, `make flat-timing`, `make check-model-flat`, `make check-clock`, `make check-engine-view`, `make report-interfaces`, `make check-handoff-sdc`, `make handoff`, `make report-turn-clock`, `make power-breakdown` (the sign-off power of both levels by group, unit, clock branch, Vt flavour and role, read from `POWER_RUN`, by default `build/signoff`, with its fault run `make power-breakdown-fault`), and for the patch `make patch-plan-engine` (writes the patch script from the resynthesized RTL into `build/patch`), `make check-patch-plan-engine` (compares it with the committed `flow/sme_engine/patch_1_2.tcl`) and `make patch-report-engine` (the layers whose shapes changed and the picture of the used spares). A changed patch script is committed by copying `build/patch/patch_1_2.tcl` over it.

`make check-pins` holds both abstracts (`build/sme_tile/sme_tile.lef` and `build/sme_engine/sme_engine.lef`) to release 1.2's outline and pins. It writes a pin table of each abstract with `flow/handoff/pin_table.tcl` and compares it with the committed table of release 1.2's abstract (`flow/handoff/pins_release_1_2_sme_tile.txt` and `flow/handoff/pins_release_1_2_sme_engine.txt`): the size, and each pin's direction, use, layers and rectangles, with the supply pins on a line of their own. It never rebuilds an abstract, so you build them first (`make abstract-tile` and `make abstract-engine`). `make check-pins-fault` shows it failing on a copy of each abstract with a pin moved by one track, a pin on another layer and a pin removed, and on an unreadable line and a missing file. `make pins-release-1-2 RELEASE_1_2=FOLDER` writes the two tables again from release 1.2's abstracts in FOLDER.

Build outputs go to `build/`, which you can make a link to a cache folder. A stage reruns only when the content of its inputs changes. Stages run with four threads unless `THREADS` is given, and a different thread count reruns them. A stage repeats exactly at the same thread count.

## Tools

The project needs these tools on the path: the `signoff` command (the project's sign-off; its checks are configured in `signoff/`), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest and NumPy, the Z3 solver (`z3`, for the patch analysis), and ImageMagick. `.ci/run` installs the Debian packages that CI uses.
