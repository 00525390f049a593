# Juneberry-SME

Juneberry-SME is a balanced-sparsity INT8 matrix-vector engine for batch-one LLM decode, built on ASAP7 for 1.0 GHz at the SS corner. Every 16-weight chunk of a row holds four nonzeros, each sent as an INT8 value with a 4-bit position. The engine (`sme_engine`) holds 16 copies of one hardened tile (`sme_tile`, seven lanes, one output row a lane) in two rows of eight, and a control column on the west with the window skid buffer, the pass sequencer, two requantizers, the output FIFO and the APB registers. It returns 112 INT8 rows every K/16 cycles.

<img src="runs/img/sme_tile_route_1_3.png" alt="Routed tile of release 1.3" width="200" align="right">

Release 1.3 lowers the engine's power on its sustained workload, with the RTL, ports, outline, pins and clock of release 1.2. A breakdown of release 1.2's sign-off power found a third of each tile's power in its clock tree, where the tree builder had put one BUFx16f on every eight registers (run record *Release 1.3 power breakdown*). The tile's clock tree stage now drives equal groups of at most 24 registers from BUFx4f leaf buffers, with small pads that balance the leaves on global route estimates. The engine is built again from the same RTL, with STATUS.sat synthesized like any other logic and two spare flops on `pclk` beside the APB registers.

Release 1.3 ran its release run on commit 31f2e9d: one `make signoff` from a clean checkout gave SIGNOFF PASS at both levels, with 177.3 mW on the workload at TT against release 1.2's 228.0 mW (-22.2%), under the goal of 205.0 mW, and every other bar of release 1.2 met in that run (run record *Release 1.3*). After it, four further DRC draws of the same engine layout found two markers of the kit's rule M6.W.3 in one window that the release run did not draw: a 0.592 um jog of the engine's clock spine, routed at double width, an even multiple of M6's minimum width. So release 1.3's layout is not DRC clean, and release 1.3 is not a clean release; release 1.2 stays the last clean release. 64 nm is not in M6's width table, and a spine at 96 nm, tried after the run, is not either and failed sign-off's routing and IR checks, so the flow still builds the release run's layout. The figures below are those of the release run of 31f2e9d.

Release 1.2, the previous release, stands on commit ac77f63 and stays buildable from it: STATUS.sat as a metal-only change on release 1.1's layout, signed off by one `make signoff` from a clean checkout (run record *Release 1.2*). Release 1.1 stands on commit a42ee67 and release 1.0 on 7106cc6. Their figures are in their run records in [runs/](runs/README.rst).

## Targets and results

| Target | Limit | Release 1.3 (31f2e9d) | Release 1.2 | Check |
|---|---|---|---|---|
| Power on the workload at TT | at most 205.0 mW | 177.3 mW (control column 7.78 mW, each tile 10.595 mW) | 228.0 mW (7.94 mW, 13.756 mW) | engine and tile sign-offs |
| Sustained pass interval at K = 1,024 | at most 64 cycles | 64 cycles (`FIGURE pass_cycles 64`) | 64 cycles | testbench run `workload`, both sign-offs |
| Ports cycle for cycle as release 1.2 | unchanged | no RTL file changed; `equiv` and `rtl` prove the layouts against it | | both sign-offs |
| Tile routed timing | setup and hold met at SS and FF | setup +9.3 ps at SS, hold +5.9 ps at FF | setup +4.3 ps, hold +1.3 ps | tile sign-off |
| Tile window hops | no thinner than release 1.2's | setup +9.3 ps at SS, hold +6.4 ps at FF | setup +4.3 ps, hold +1.3 ps | tile sign-off |
| Engine routed timing, `func` | setup and hold met at SS and FF | setup +29.2 ps at SS, hold +4.8 ps at FF | setup +27.1 ps, hold +1.6 ps | engine sign-off |
| Engine routed timing, `shift` | setup and hold met at SS and FF | setup +684.3 ps at SS, hold +4.8 ps at FF | setup +692.5 ps, hold +1.6 ps | engine sign-off |
| Flat timing of both netlists | met in both modes at SS and FF | `func` setup +28.0 ps, hold +4.8 ps; `shift` setup +684.3 ps, hold +4.8 ps | `func` setup +27.1 ps, hold +1.6 ps | `make flat-timing` |
| Tile view against flat timing | within 20 ps; hold at most 2 ps optimistic | setup within 2.8 ps, hold at most 0.9 ps optimistic, on 10,620 pins (`func`) | setup within 2.9 ps, hold at most 1.0 ps | `make check-model-flat` |
| Engine view against the engine's timing | within 20 ps; hold at most 2 ps optimistic | setup within 4.0 ps, hold at most 1.2 ps optimistic, on 5,634 to 5,647 of 5,648 ports | setup within 3.7 ps, hold at most 0.7 ps | `make check-engine-view` |
| Insertion delay and block skew | at most 595 and 100 ps | 547.6 and 83.0 ps at SS | 554.9 and 65.9 ps | `make check-clock` |
| Tile clock latency | 120 to 200 ps at SS on every instance | 129.4 to 154.4 ps | 146.9 to 165.1 ps | `make check-clock` |
| Hold buffers | under 8% of cell area | tile 3.29%, engine 5.01% | 3.41%, 5.33% | `make check-shares` |
| SLVT cells | at most 28% | tile 1.72%, engine 21.81% | 2.30%, 22.22% | `make check-shares` |
| Static IR drop | 1% in the tile, 2% at the top | tile 0.265%, engine 0.835% | 0.31%, 1.08% | sign-offs |
| DRC and LVS | clean | **not met**: the release run's sign-offs found no marker on the judged rules (tile 36, engine 304 windows) and LVS clean; further draws cover 74 of the tile's 80 windows with no marker, and 841 of the engine's 1,520 with two M6.W.3 markers on one clock spine jog (seed 3) | tile 36, engine 304 windows, no marker | sign-offs, `--seed` draws |
| Outline and pins | release 1.2's | die areas 7,204.3 and 151,415.3 um2; tile 687 signal and 2 supply pins equal to release 1.2's abstract, engine 5,650 signal and 2 supply pins equal | | sign-offs, `make check-pins` |
| Spare cells | | 306 placed, none used, 2 flops on `pclk` | 120 used, 168 left | engine placement, `make check-shares` |
| Scan chains | every chain shifts | 11 chains; control column 1,880, 1,881 and 171 flops | 1,877, 1,884 and 171 | `make sim-scan` |
| Line and branch coverage | at least 90% | tile 100% and 100%, engine 100% and 100% | the same | sign-offs |
| Mutants | 85% of 30 and 70% of 20 in control logic | tile 96.7% and 75.0%, engine 100% and 95% (survivor 109, as in release 1.2) | the same | sign-offs |

## Status

Closed in release 1.0: the specification and reference model, the RTL at full size with `LANES = 7`, the testbench, constraints for `func` and `shift` at both levels, both levels routed to GDS and signed off with the release bars, flat timing, the model-to-flat comparison, the clock, share, floorplan and scan checks, the reset, latency and scan shift simulations, the interface timing report and the hand-off package with stand-alone SDCs.

Closed in release 1.1: early and late views of both levels in both modes, the engine's views checked against its netlists, the `scan_en` tree measured, the turn-around branch driven by tap buffers, 306 spare cells, a tile ECO that routes in one session, further DRC draws, and the engine's mutant verdict explained.

Closed in release 1.2: STATUS.sat in the specification, interface, model, RTL and testbench, made in metal on release 1.1's layout and proved by sign-off's `equiv` and `rtl`.

Closed in release 1.3, in its release run of 31f2e9d: the power breakdown of release 1.2 (`make power-breakdown`), the tile's leaf clock tree, the tile ECO's port delay swaps that keep the window hops' margins, the engine built straight from its RTL, `pclk` spare flops, the share check's rule for a used spare, the target check on the final databases, the pin check against release 1.2's abstracts (`make check-pins`), two ways to judge a tile's power at placement (`make power-carried-tile` and `make power-placed-tile`), further DRC draws of the tile, and four further DRC draws of the engine.

Open and known weaknesses:

- Release 1.3's engine breaks the kit's rule M6.W.3 at one place: a 0.592 um jog of the clock net `clock_node_east_west_out` in the middle channel, routed at the spine's double width (64 nm), which the rule forbids on M6 pieces shorter than 641 nm. Seed 3 of the further DRC draws found it; the release run's default windows did not take it (run record *Release 1.3*). M6's width table in the kit's LEF lists 32, 160, 288, 416 and 544 nm, so the spine's 64 nm is not a legal width. An engine built with the spine at 96 nm (commit e06895d, run record *Engine clock spine at triple width*) has no such piece left, but 96 nm is not in the table either: sign-off's routing check found one M6 spacing miss between two spine nets (the LEF asks 72 nm beside wires wider than 33 nm; the rule gave 64), and its ECO rounds put 1,466 hold buffers where the release run put 636, hundreds of them on the VSS rail at y = 2.7 um in the south strip below `u_tile_r1_c7`, which no M5 strap reaches, so static IR failed there (4.03% on VSS against 2%). The flow is back at 64 nm and builds the release run's layout, `runs/signoff.csv` keeps the release run's figures, and the fault is noted in the clock tree stage. A spine at 160 nm with 72 nm of spacing, a fed rail beside the tile rows, its recorded sign-off and a new release run are needed before release 1.3 is clean.
- The tile's clock latency at SS now reaches down to 129.4 ps against the floor of 120 ps (146.9 ps in release 1.2), and the block skew is 83.0 ps against the limit of 100 ps (65.9 ps). After routing, the tile's leaves spread over 25.0 ps, where the pads had matched them within 19 ps on global route estimates, and the tile's registers sit 12 ps earlier on average.
- The clock transition at the tile's registers reads 45.2 ps at TT against sign-off's limit of 60 ps (21.0 ps with the old tree), because each BUFx4f leaf drives up to 24 registers.
- DRC draws cover 841 of the engine's 1,520 windows over five draws and 74 of the tile's 80 over six. The tile's six bottom-row windows at columns 0 and 3 to 7 were drawn by none of its draws.
- Further power measures were weighed and left: a gate for the tag flops, narrower L2 rows, a hold budget at the weight inputs and the top's weight port buffers (run record *Release 1.3 power breakdown*).
- The engine views' reset setup arcs, the engine's hold at SS through the tile's late view and the speed-dependent verdict on engine mutant 96 stand as in release 1.1 (see the *Release 1.1* record).

## Use

The test command, which CI runs:

    make ci

It runs the model tests, the tile bench, the requantizer test and a dry run of a clean release run (`make -n signoff` on an empty build folder must name no target without a rule, and fails on a copy that lacks the rule of the engine's final extraction), then `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile and engine flows through placement, `signoff run --early` on both placed databases, the floorplan and scan target check with its fault run, and the reset and latency simulations with their fault runs.

`make signoff` builds both levels to GDS, runs each level's release sign-off, the project's own checks with their fault runs, and then the hand-off package (`make handoff`), the pin check against release 1.2's abstracts and the checks that read the sign-off reports (the interface timing report and the hand-off SDC check). A release run compares its main figures with `runs/signoff.csv`, so a change that moves them is recorded first with `signoff run signoff/NAME.toml --record`.

Other targets: `make test`, `make place-tile`, `make gds-tile`, `make place-engine`, `make gds-engine`, `make abstract-tile`, `make sims`, `make check-shares`, `make flat-timing`, `make check-model-flat`, `make check-clock`, `make check-engine-view`, `make report-interfaces`, `make check-handoff-sdc`, `make handoff`, `make report-turn-clock`, and these:

- `make power-breakdown` gives the sign-off power of both levels by group, unit, clock branch, Vt flavour and role, read from `POWER_RUN` (by default `build/signoff`), with its fault run `make power-breakdown-fault`.
- `make power-carried-tile POWER_DB=DATABASE` gives a tile database's power at TT with the activity of a sign-off power run on the same synthesized netlist (`POWER_ACTIVITY`, by default `build/signoff/sme_tile/activity/activity.tcl`). It takes a minute or two and suits a change of buffers alone. Its fault run is `make power-carried-tile-fault`.
- `make power-placed-tile POWER_DB=DATABASE` simulates the workload on the database's own netlist and gives its power at TT, with `POWER_SPEF` for a routed one. Its first build of a netlist takes about 15 minutes, and it suits any change. Its fault run is `make power-placed-tile-fault`.
- `make check-pins` holds both abstracts to release 1.2's outline and pins, from the committed tables `flow/handoff/pins_release_1_2_sme_tile.txt` and `flow/handoff/pins_release_1_2_sme_engine.txt` (written by `flow/handoff/pin_table.tcl`). It never rebuilds an abstract, so you build them first (`make abstract-tile` and `make handoff`). `make check-pins-fault` shows it failing on a pin moved by one track, a pin on another layer, a pin removed, an unreadable line and a missing file.

Build outputs go to `build/`, which you can make a link to a cache folder. A stage reruns only when the content of its inputs changes. Stages run with four threads unless `THREADS` is given, and a different thread count reruns them. A stage repeats exactly at the same thread count.

## Tools

The project needs these tools on the path: the `signoff` command (the project's sign-off; its checks are configured in `signoff/`), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest and NumPy, and ImageMagick. `.ci/run` installs the Debian packages that CI uses.
