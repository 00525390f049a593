# Juneberry-SME

Juneberry-SME is a balanced-sparsity INT8 matrix-vector engine for batch-one LLM decode, built on ASAP7 for 1.0 GHz at the SS corner. Every 16-weight chunk of a row holds four nonzeros, each sent as an INT8 value with a 4-bit position. The engine (`sme_engine`) holds 16 copies of one hardened tile (`sme_tile`, seven lanes, one output row a lane) in two rows of eight, and a control column on the west with the window skid buffer, the pass sequencer, two requantizers, the output FIFO and the APB registers. It returns 112 INT8 rows every K/16 cycles.

<img src="runs/img/sme_tile_route_1_3.png" alt="Routed tile of releases 1.3 and 1.4" width="200" align="right">

Release 1.4 mends one fault of the configuration crossing and one of the share check, and changes nothing else. A configuration send that was in flight when a core reset began reached the core after the reset with its old contents: a pass could start after CTRL = 0 had been written during the reset, or use a scale replaced during it. The core now copies a configuration request only once it has seen the request low since its reset ended, so only a send made after the reset reaches it (the specification, Resets). The hold-buffer share check now also counts the tile's delay buffers ahead of its port buffers (`port_hold<number>`), which it counted as logic, so the tile's hold share reads 4.42% where release 1.3's check read 3.29%. The tile's RTL and layout are release 1.3's, DEF for DEF; the engine is laid out again from the mended RTL with release 1.3's scripts.

Release 1.4 ran its release run on commit d9c3c59: one `make signoff` from a clean checkout gave SIGNOFF PASS at both levels, with every own check and fault run passing (run record *Release 1.4*). The figures below are that run's. The engine's clock spine is still routed at 64 nm on M6, a width that M6's width table does not list, which broke the kit's rule M6.W.3 at one short jog in release 1.3's engine (see Open). In release 1.4's engine no M6 piece of the spine is shorter than 641 nm, and its default DRC windows and the further draws listed below found no marker on a judged rule.

Release 1.3, the previous release, stands on commit 31f2e9d: the tile's leaf clock tree, which lowered the engine's power on its workload from 228.0 mW to 177.3 mW, signed off by one `make signoff` from a clean checkout (run record *Release 1.3*); a later DRC draw found two M6.W.3 markers in its engine, so it is not DRC clean. Release 1.2 stands on commit ac77f63, release 1.1 on a42ee67 and release 1.0 on 7106cc6. Each stays buildable from its commit, and their figures are in their run records in [runs/](runs/README.rst).

## Targets and results

| Target | Limit | Release 1.4 (d9c3c59) | Release 1.3 (31f2e9d) | Check |
|---|---|---|---|---|
| Power on the workload at TT | at most 205.0 mW | 177.3 mW (control column 7.76 mW, each tile 10.595 mW) | 177.3 mW (7.78 mW, 10.595 mW) | engine and tile sign-offs |
| Sustained pass interval at K = 1,024 | at most 64 cycles | 64 cycles (`FIGURE pass_cycles 64`) | 64 cycles | testbench run `workload`, both sign-offs |
| Port behaviour | the interface | release 1.3's, but a configuration send cut off by a core reset no longer reaches the core; the locked bench's `core_reset` run passes (it fails on release 1.3's RTL); `equiv` and `rtl` prove the layouts against the RTL | release 1.2's, cycle for cycle | both sign-offs |
| Tile routed timing | setup and hold met at SS and FF | setup +9.3 ps at SS, hold +5.9 ps at FF | the same layout | tile sign-off |
| Tile window hops | no thinner than release 1.2's | setup +9.3 ps at SS, hold +6.4 ps at FF | the same layout | tile sign-off, `make report-interfaces` |
| Engine routed timing, `func` | setup and hold met at SS and FF | setup +21.1 ps at SS, hold +3.5 ps at FF | setup +29.2 ps, hold +4.8 ps | engine sign-off |
| Engine routed timing, `shift` | setup and hold met at SS and FF | setup +675.3 ps at SS, hold +3.5 ps at FF | setup +684.3 ps, hold +4.8 ps | engine sign-off |
| Flat timing of both netlists | met in both modes at SS and FF | `func` setup +19.9 ps, hold +3.5 ps; `shift` setup +675.3 ps, hold +3.5 ps | `func` setup +28.0 ps, hold +4.8 ps | `make flat-timing` |
| Tile view against flat timing | within 20 ps; hold at most 2 ps optimistic | setup within 2.8 ps, hold at most 0.9 ps optimistic, on 10,620 pins (`func`) | setup within 2.8 ps, hold at most 0.9 ps | `make check-model-flat` |
| Engine view against the engine's timing | within 20 ps; hold at most 2 ps optimistic | setup within 3.6 ps, hold at most 0.9 ps optimistic, on 5,634 to 5,647 of 5,648 ports | setup within 4.0 ps, hold at most 1.2 ps | `make check-engine-view` |
| Insertion delay and block skew | at most 595 and 100 ps | 548.0 and 83.2 ps at SS | 547.6 and 83.0 ps | `make check-clock` |
| Tile clock latency | 120 to 200 ps at SS on every instance | 129.4 to 154.5 ps | 129.4 to 154.4 ps | `make check-clock` |
| Hold buffers | under 8% of cell area | tile 4.42%, engine 4.42%, port hold buffers counted | tile 4.42% (3.29% without its port hold buffers), engine 5.01% | `make check-shares` |
| SLVT cells | at most 28% | tile 1.72%, engine 22.06% | 1.72%, 21.81% | `make check-shares` |
| Static IR drop | 1% in the tile, 2% at the top | tile 0.265%, engine 0.835% | 0.265%, 0.835% | sign-offs |
| DRC and LVS | clean | no marker on the judged rules in the release run's sign-offs (tile 36, engine 304 windows) nor in the engine's further draws with seeds 1 to 4 (843 of its 1,520 windows in all); LVS clean | two M6.W.3 markers in the engine's seed 3 draw | sign-offs, `--seed` draws |
| Outline and pins | release 1.2's | die areas 7,204.3 and 151,415.3 um2; tile 687 signal and 2 supply pins equal to release 1.2's abstract, engine 5,650 signal and 2 supply pins equal | the same | sign-offs, `make check-pins` |
| Spare cells | | 306 placed, none used, 2 flops on `pclk` | the same | engine placement, `make check-shares` |
| Scan chains | every chain shifts | 11 chains; control column 1,881, 1,881 and 171 flops | 1,880, 1,881 and 171 | `make sim-scan` |
| Line and branch coverage | at least 90% | tile 100% and 100%, engine 100% and 100% | the same | sign-offs |
| Mutants | 85% of 30 and 70% of 20 in control logic | tile 96.7% and 75.0%, engine 100% and 95% (survivor 110, the mutant numbered 109 in releases 1.2 and 1.3) | the same | sign-offs |

## Status

Closed in release 1.0: the specification and reference model, the RTL at full size with `LANES = 7`, the testbench, constraints for `func` and `shift` at both levels, both levels routed to GDS and signed off with the release bars, flat timing, the model-to-flat comparison, the clock, share, floorplan and scan checks, the reset, latency and scan shift simulations, the interface timing report and the hand-off package with stand-alone SDCs.

Closed in release 1.1: early and late views of both levels in both modes, the engine's views checked against its netlists, the `scan_en` tree measured, the turn-around branch driven by tap buffers, 306 spare cells, a tile ECO that routes in one session, further DRC draws, and the engine's mutant verdict explained.

Closed in release 1.2: STATUS.sat in the specification, interface, model, RTL and testbench, made in metal on release 1.1's layout and proved by sign-off's `equiv` and `rtl`.

Closed in release 1.3, in its release run of 31f2e9d: the power breakdown of release 1.2 (`make power-breakdown`), the tile's leaf clock tree, the tile ECO's port delay swaps that keep the window hops' margins, the engine built straight from its RTL, `pclk` spare flops, the share check's rule for a used spare, the target check on the final databases, the pin check against release 1.2's abstracts (`make check-pins`), two ways to judge a tile's power at placement (`make power-carried-tile` and `make power-placed-tile`), further DRC draws of the tile, and four further DRC draws of the engine.

Closed in release 1.4, in its release run of d9c3c59: a configuration send cut off by a core reset no longer reaches the core (the locked bench's `core_reset` run), and the share check counts the tile's port hold buffers, with a fault run that adds them (`make check-shares-fault`).

Open and known weaknesses:

- The engine's clock spine is routed on M6 at 64 nm (the non-default rule `clock_spine` of the engine's clock tree stage). M6's width table in the kit's LEF lists 32, 160, 288, 416 and 544 nm, so 64 nm is not a legal width, and the deck flags any M6 piece of an even multiple of 32 nm that is shorter than 641 nm (M6.W.3). Release 1.3's engine had one such piece, a 0.592 um jog of `clock_node_east_west_out`, found by a further DRC draw (run record *Release 1.3*). Release 1.4's engine has none: its DEF holds no M6 piece of a non-default-rule net shorter than 641 nm, and no DRC draw of it found a marker. But the flow does not prevent such a jog, and the non-default rule's spacing of 64 nm is under the LEF's 72 nm beside wires wider than 33 nm; sign-off's routing check, which holds such nets to the LEF's spacing, found no pair that close. An engine built with the spine at 96 nm (commit e06895d, run record *Engine clock spine at triple width*) failed sign-off's routing and IR checks. A spine at 160 nm with 72 nm of spacing, with a fed rail beside the tile rows for the hold buffers of the south and north strips, is the correction; it has not been built.
- The tile's clock latency at SS now reaches down to 129.4 ps against the floor of 120 ps (146.9 ps in release 1.2), and the block skew is 83.2 ps against the limit of 100 ps (65.9 ps in release 1.2). After routing, the tile's leaves spread over 25.0 ps, where the pads had matched them within 19 ps on global route estimates, and the tile's registers sit 12 ps earlier on average.
- The clock transition at the tile's registers reads 45.2 ps at TT against sign-off's limit of 60 ps (21.0 ps with the old tree), because each BUFx4f leaf drives up to 24 registers.
- DRC draws cover 843 of release 1.4's engine's 1,520 windows over five draws, and 74 of the tile's 80 over six draws of the same tile layout in release 1.3. The tile's six bottom-row windows at columns 0 and 3 to 7 were drawn by none of its draws.
- Further power measures were weighed and left: a gate for the tag flops, narrower L2 rows, a hold budget at the weight inputs and the top's weight port buffers (run record *Release 1.3 power breakdown*).
- The engine views' reset setup arcs, the engine's hold at SS through the tile's late view and the speed-dependent verdict on engine mutant 96 stand as in release 1.1 (see the *Release 1.1* record).

## Use

The test command, which CI runs:

    make ci

It runs the model tests, the tile bench, the requantizer test and a dry run of a clean release run (`make -n signoff` on an empty build folder must name no target without a rule, and fails on a copy that lacks the rule of the engine's final extraction), then `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile and engine flows through placement, `signoff run --early` on both placed databases, the floorplan and scan target check with its fault run, and the reset, latency and crossing handshake simulations with their fault runs.

`make signoff` builds both levels to GDS, runs each level's release sign-off, the project's own checks with their fault runs, and then the hand-off package (`make handoff`), the pin check against release 1.2's abstracts and the checks that read the sign-off reports (the interface timing report and the hand-off SDC check). A release run compares its main figures with `runs/signoff.csv`, so a change that moves them is recorded first with `signoff run signoff/NAME.toml --record`. The engine's rows hold release 1.4's figures, recorded on its release layout after the release run; the tile's are release 1.3's, whose layout release 1.4 repeats.

Other targets: `make test`, `make place-tile`, `make gds-tile`, `make place-engine`, `make gds-engine`, `make abstract-tile`, `make sims`, `make sim-handshake`, `make check-shares`, `make flat-timing`, `make check-model-flat`, `make check-clock`, `make check-engine-view`, `make report-interfaces`, `make check-handoff-sdc`, `make handoff`, `make report-turn-clock`, and these:

- `make power-breakdown` gives the sign-off power of both levels by group, unit, clock branch, Vt flavour and role, read from `POWER_RUN` (by default `build/signoff`), with its fault run `make power-breakdown-fault`.
- `make power-carried-tile POWER_DB=DATABASE` gives a tile database's power at TT with the activity of a sign-off power run on the same synthesized netlist (`POWER_ACTIVITY`, by default `build/signoff/sme_tile/activity/activity.tcl`). It takes a minute or two and suits a change of buffers alone. Its fault run is `make power-carried-tile-fault`.
- `make power-placed-tile POWER_DB=DATABASE` simulates the workload on the database's own netlist and gives its power at TT, with `POWER_SPEF` for a routed one. Its first build of a netlist takes about 15 minutes, and it suits any change. Its fault run is `make power-placed-tile-fault`.
- `make check-pins` holds both abstracts to release 1.2's outline and pins, from the committed tables `flow/handoff/pins_release_1_2_sme_tile.txt` and `flow/handoff/pins_release_1_2_sme_engine.txt` (written by `flow/handoff/pin_table.tcl`). It never rebuilds an abstract, so you build them first (`make abstract-tile` and `make handoff`). `make check-pins-fault` shows it failing on a pin moved by one track, a pin on another layer, a pin removed, an unreadable line and a missing file.

Build outputs go to `build/`, which you can make a link to a cache folder. A stage reruns only when the content of its inputs changes. Stages run with four threads unless `THREADS` is given, and a different thread count reruns them. A stage repeats exactly at the same thread count.

## Tools

The project needs these tools on the path: the `signoff` command (the project's sign-off; its checks are configured in `signoff/`), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest and NumPy, and ImageMagick. `.ci/run` installs the Debian packages that CI uses.
