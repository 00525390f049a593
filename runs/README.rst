Runs
====

Each run that decided something has a record in this folder. Slack is in ps at
the SS corner, with 5% derates and 30 ps of setup uncertainty, and hold at the
corner named. A dash means that the stage reached does not give the figure.

.. list-table:: Runs
   :header-rows: 1
   :widths: 22 8 16 8 8 10 8 6 14

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - Tile at six lanes, placement
     - tile
     - placement, ideal clock
     - +76.5
     - 0
     - -36.5 (SS, before the tree)
     - -
     - -
     - 2,996 um2, 51%
   * - Tile at six lanes, trial tree
     - tile
     - clock tree, repaired
     - -7.3
     - -39.8
     - -0.1 (SS)
     - -
     - -
     - 3,259 um2, 55%
   * - Engine at six lanes, placement
     - engine
     - placement, ideal clock
     - +144.4
     - 0
     - +21.8 (SS)
     - -
     - -
     - 103,296 um2 with tiles
   * - Tile at seven lanes, placement
     - tile
     - placement, ideal clock
     - +74.0
     - 0
     - -36.0 (SS, before the tree)
     - -
     - -
     - 3,467 um2, 51%
   * - Tile at seven lanes, trial tree
     - tile
     - clock tree, repaired
     - -8.0
     - -26.1
     - -22.4 (SS)
     - -
     - -
     - -
   * - Engine at seven lanes, placement
     - engine
     - placement, ideal clock
     - -54.2
     - -158.0
     - +24.8 (SS)
     - -
     - -
     - 118,788 um2 with tiles
   * - Engine at seven lanes, skid buffer fix
     - engine
     - placement, ideal clock
     - +113.8
     - 0
     - +21.6 (SS)
     - -
     - -
     - 118,793 um2 with tiles
   * - Tile at seven lanes, routed and signed off
     - tile
     - GDS, whole sign-off (FAIL on hold and record)
     - +0.8
     - 0
     - -14.4 (FF)
     - 0
     - 0
     - 3,783 um2, 55.8%
   * - Tile hold ECO
     - tile
     - ECO on the routed database, extracted
     - -7.9
     - -15.1
     - -4.2 (FF)
     - 0
     - 0
     - hold buffers 3.80%
   * - Engine routed
     - engine
     - GDS, extracted
     - +34.0
     - 0
     - -40.2 (FF)
     - 0
     - 0
     - hold buffers 3.92%
   * - Engine balanced tree, first run
     - engine
     - clock tree, repaired
     - -39.7 (path delay group; clk +48.4)
     - -64.5
     - +1.2 (FF)
     - -
     - -
     - -
   * - Engine balanced tree, on the routed tile's views
     - engine
     - global route, repaired (insertion 596.9 ps, over)
     - +43.4
     - 0
     - +2.8 (FF)
     - 0
     - -
     - 3,501 um2 of engine cells
   * - Engine balanced tree, control branch ahead of the root
     - engine
     - global route, repaired (hold buffers 9.21%, over)
     - +52.3
     - 0
     - +3.0 (FF)
     - 0
     - -
     - 3,726 um2 of engine cells
   * - Engine balanced tree, hold delay cells admitted
     - engine
     - clock tree, repaired (hold buffers 10.49%, over)
     - +1.2
     - 0
     - +1.6 (FF)
     - -
     - -
     - 3,777 um2 of engine cells
   * - Engine balanced tree, control column 15 ps after the tiles
     - engine
     - detailed route, stopped (144 Rect Only violations on M5)
     - +39.3 (global route)
     - 0
     - +2.2 (FF, global route)
     - 0
     - 144
     - 3,531 um2 of engine cells
   * - Engine balanced tree, M5 at default width
     - engine
     - global route, repaired (insertion 598.9 ps, over)
     - +37.8
     - 0
     - +2.2 (FF)
     - 0
     - -
     - 3,532 um2 of engine cells
   * - Engine balanced tree, hold repair on global routes
     - engine
     - global route, repaired
     - +47.1
     - 0
     - +1.7 (FF)
     - 0
     - -
     - 3,506 um2 of engine cells
   * - Engine route, first ECO
     - engine
     - GDS, extracted; whole sign-off FAIL (crossings, electrical)
     - +58.7
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 3,548 um2 of engine cells
   * - Engine ECO with scan port buffers and slew margin
     - engine
     - GDS, extracted
     - +56.9
     - 0
     - -2.6 (FF)
     - 0
     - 0
     - 3,550 um2 of engine cells
   * - Engine ECO as above, 10 ps hold target
     - engine
     - GDS, extracted
     - +58.8
     - 0
     - -3.3 (FF)
     - 0
     - 0
     - 3,624 um2 of engine cells
   * - Engine ECO in two rounds
     - engine
     - GDS, extracted, whole sign-off PASS
     - +58.4
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 3,628 um2 of engine cells
   * - Tile port hold delay and setup ECO
     - tile
     - GDS after the ECO, whole sign-off PASS
     - +4.9
     - 0
     - +1.7 (FF)
     - 0
     - 0
     - 3,816 um2, 56%
   * - Engine on derated tile views, 10 ps hold target
     - engine
     - first ECO round; the second stopped (DPL-0036)
     - +31.2
     - 0
     - -3.9 (FF, routed)
     - 0
     - 0
     - 3,702 um2 of engine cells
   * - Engine on derated tile views, 5 ps hold target
     - engine
     - GDS, extracted, whole sign-off PASS
     - +30.1
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 3,555 um2 of engine cells
   * - Clean-checkout make signoff, tile
     - tile
     - GDS, whole sign-off PASS (slack from sign-off), same layout as the working build
     - +4.3
     - 0
     - +1.3 (FF)
     - 0
     - 0
     - 3,816 um2, 56%
   * - Clean-checkout make signoff, engine
     - engine
     - GDS, whole sign-off PASS (slack from sign-off); placement differs in one flop's orientation
     - +46.0
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 3,562 um2 of engine cells
   * - Engine with scan turn-around flops, working build
     - engine
     - GDS, extracted; sign-off slack, clocks, power and routing checks
     - +51.4
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 3,572 um2 of engine cells
   * - Release 1.0, tile
     - tile
     - GDS, release run: one ``make signoff`` of 7106cc6 in a clean clone (slack from sign-off)
     - +4.3
     - 0
     - +1.3 (FF)
     - 0
     - 0
     - 3,816 um2, 56%
   * - Release 1.0, engine
     - engine
     - GDS, release run: one ``make signoff`` of 7106cc6 in a clean clone (slack from sign-off)
     - +51.4
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 3,572 um2 of engine cells
   * - Release 1.1 working build, engine
     - engine
     - GDS, working build with early and late views, spare cells and the new turn-around branch (slack from sign-off)
     - +34.3
     - 0
     - +0.6 (FF)
     - 0
     - 0
     - 3,584 um2 of engine cells and 37.5 um2 of spares
   * - Release 1.1, tile
     - tile
     - GDS, release run: one ``make signoff`` of a42ee67 in a clean clone (slack from sign-off)
     - +4.3
     - 0
     - +1.3 (FF)
     - 0
     - 0
     - 3,816 um2, 56%
   * - Release 1.1, engine
     - engine
     - GDS, release run: one ``make signoff`` of a42ee67 in a clean clone (slack from sign-off)
     - +34.3
     - 0
     - +0.6 (FF)
     - 0
     - 0
     - 3,584 um2 of engine cells and 37.5 um2 of spares
   * - Release 1.2 working build, engine
     - engine
     - GDS, the patch on release 1.1's base in two rounds, signed off with ``--record`` (slack from sign-off)
     - +27.1
     - 0
     - +1.6 (FF)
     - 0
     - 0
     - 3,584 um2 of engine cells and 37.5 um2 of spares, 120 spares used
   * - Release 1.2, tile
     - tile
     - GDS, release run: one ``make signoff`` of ac77f63 in a clean clone (slack from sign-off), release 1.1's layout
     - +4.3
     - 0
     - +1.3 (FF)
     - 0
     - 0
     - 3,816 um2, 56%
   * - Release 1.2, engine
     - engine
     - GDS, release run: one ``make signoff`` of ac77f63 in a clean clone (slack from sign-off), the patch on release 1.1's base
     - +27.1
     - 0
     - +1.6 (FF)
     - 0
     - 0
     - 3,584 um2 of engine cells and 37.5 um2 of spares, 120 spares used
   * - Release 1.3 working build, tile
     - tile
     - GDS, the leaf clock tree and the ECO's port delay swaps, signed off with ``--record`` (slack from sign-off)
     - +9.3
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 3,645 um2, 54%
   * - Release 1.3 working build, tile, first tree
     - tile
     - GDS, pads on placement estimates, signed off with ``--record`` (slack from sign-off); the window inputs read +3.9 ps
     - +3.9
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - 3,667 um2, 54%
   * - Release 1.3 working build, engine
     - engine
     - GDS, built from the current RTL on the second tile, signed off with ``--record`` (slack from sign-off), 177.3 mW
     - +29.2
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 3,597 um2 of engine cells and spares, no spare used
   * - Release 1.3 release run, tile
     - tile
     - GDS, release run: one ``make signoff`` of 31f2e9d in a clean clone (slack from sign-off), the working build's layout
     - +9.3
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 3,645 um2, 54%
   * - Release 1.3 release run, engine
     - engine
     - GDS, release run: one ``make signoff`` of 31f2e9d in a clean clone (slack from sign-off), the working build's layout, 177.3 mW; a later draw (seed 3) found two M6.W.3 markers on one clock spine jog
     - +29.2
     - 0
     - +4.8 (FF)
     - 0
     - 0 in the release run's 304 windows; 2 in seed 3
     - 3,597 um2 of engine cells and spares, no spare used
   * - Engine, clock spine at triple width
     - engine
     - GDS on release 1.3's tile, spine M6 at 96 nm (slack from the final stage's extraction); sign-off failed routing (one M6 spacing miss) and static IR on VSS (4.03%)
     - +30.9
     - 0
     - +4.4 (FF)
     - 0
     - 1 M6 spacing miss (routing check)
     - hold buffers 6.51% of cell area
   * - Release 1.4 release run, tile
     - tile
     - GDS, release run: one ``make signoff`` of d9c3c59 in a clean clone (slack from sign-off), release 1.3's layout DEF for DEF
     - +9.3
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 3,645 um2, 54%
   * - Release 1.4 release run, engine
     - engine
     - GDS, release run: one ``make signoff`` of d9c3c59 in a clean clone (slack from sign-off), laid out again from the mended RTL, 177.3 mW
     - +21.1
     - 0
     - +3.5 (FF)
     - 0
     - 0 in the release run's 304 windows and in the further draws
     - 3,580 um2 of engine cells and spares, no spare used

Records:

- *Tile synthesis and placement at six lanes* (tile_six_lanes.rst): the cell count that set ``LANES`` to 7.
- *Tile placement at seven lanes* (tile_seven_lanes.rst): the outline and the trial tree.
- *Engine placement and trial clock tree* (engine_trial_tree.rst): the spine's delay per 100 um and the skid buffer fix.
- *Tile clock tree, routing and first sign-off* (tile_first_signoff.rst): the first whole sign-off of the tile.
- *Tile hold ECO* (tile_hold_eco.rst): the scripted hold ECO on the routed tile.
- *Engine clock tree and first route* (engine_first_route.rst): the engine's top tree and routing.
- *Engine balanced tree* (engine_balanced_tree.rst): the balanced spine that matches the tile clock pins at both corners.
- *Tile port hold delay and setup ECO* (tile_port_hold.rst): hold delay ahead of the port buffers and the setup and hold ECO, met at SS and FF.
- *Engine route, ECO and first whole sign-off* (engine_route_signoff.rst): the engine's detailed route, its ECO rounds and its whole sign-off runs.
- *Tile views with derated check tables* (tile_views.rst): the tile's Liberty views against flat timing, and the engine built again on the new views.
- *Clean-checkout make signoff* (clean_signoff.rst): both levels built and signed off from a fresh clone at one commit, and why the engine's layout differs from the working build.
- *Release 1.0* (release_1_0.rst): the scan turn-around flops, the engine's layout repeated in two environments, the release run of both levels, the cause of the turn-around branch's early clock and the worst path of each interface group.
- *Release 1.1 working build* (release_1_1.rst): early and late views against flat timing, the engine's views against its netlists, the turn-around branch's new drivers, the spare cells, the tile ECO in one session, the tile's DRC windows and the mutant draw.
- *Release 1.1* (release_1_1_run.rst): the release run of release 1.1, one ``make signoff`` of a42ee67 from a clean checkout, its layouts against the working build and what changed from release 1.0.
- *Release 1.2 working build* (release_1_2_working.rst): STATUS.sat as a metal change on release 1.1's rebuilt base, the patch generated from the resynthesized RTL, its rounds, the layers it changed, the used spares and the engine's recorded sign-off.
- *Release 1.2* (release_1_2_run.rst): the release run of release 1.2, one ``make signoff`` of ac77f63 from a clean checkout, its layouts against the working build and what changed from release 1.1.
- *Release 1.3 power breakdown* (release_1_3_power.rst): release 1.2's sign-off power at TT split by group, unit, clock branch, Vt flavour and role at both levels.
- *Release 1.3 working build* (release_1_3_working.rst): the tile's leaf clock tree and its pads, the tile ECO's port delay swaps, the engine built from the current RTL with ``pclk`` spare flops, and the recorded sign-off of both levels against the power goal.
- *Release 1.3* (release_1_3_run.rst): the release run of commit 31f2e9d, one ``make signoff`` from a clean checkout, its layouts against the working build, four further DRC draws of the engine with the M6.W.3 markers that one of them found, and what changed from release 1.2.
- *Engine clock spine at triple width* (engine_spine_width.rst): the engine built again with its spine's M6 at triple width against M6.W.3, its ECO rounds, and the static IR miss on the south strip's rail that no M5 strap reaches.
- *Release 1.4* (release_1_4_run.rst): the release run of commit d9c3c59, one ``make signoff`` from a clean checkout, with the configuration crossing mended at a core reset and the share check counting port hold buffers; the engine's recorded sign-off, its further DRC draws and what changed from release 1.3.
- *Tile power at placement* (tile_placed_power.rst): the tile's power on the workload from a placed, clock tree or routed database, calibrated on release 1.2 against sign-off.

Pictures of the placed and routed tile and engine are in img/.
