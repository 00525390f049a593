Release 1.3: release run of commit 31f2e9d
==========================================

A fresh clone of commit 31f2e9d ran one ``make -j3 signoff`` with an empty HOME
and only PATH, HOME, FLOW_HOME, PDK_ROOT and PYTHON_EXE in the environment, on
a machine whose build folder started empty, from 09:50:03 to 13:19:33 (210
minutes). The locked limits stood beside the clone, so both sign-offs compared
them. It built the tile from synthesis to GDS, the engine from synthesis of the
current RTL to GDS on the tile's views, ran the release sign-off of each level,
every own check of the project with its fault run, and then the hand-off
package, the pin check against release 1.2's abstracts, the hand-off SDC check
and the interface report. make exited 0. Nothing in the clone changed during
the run. This is the release run of commit 31f2e9d, made with ``signoff 1.6d``.

Both sign-offs gave SIGNOFF PASS. Four further DRC draws of the same engine
layout, run after it (section *Engine DRC draws*), found two markers of a
judged rule, M6.W.3, on one short piece of the engine's clock spine, in a
window that the release run's default draw did not take. Release 1.3's layout
therefore breaks one rule of the kit's deck, and the release is not clean; the
cause and its correction are in the section *Open*.

Layouts
-------

Each level was built once, with four threads for the stages and eight for the
pinned routing stages. The final DEFs equal the working build's (run record
*Release 1.3 working build*), whose tile was built twice from its clock tree
stage on as its scripts changed:

.. code-block:: text

   7cde47bd05598b41c3d3bc28b8aea436342601a366506a0968852a8ec94c1195  build/sme_tile/final.def
   08ca0ea0f508e2c09d70ef6108daaf6db7c48b110e66ff9d97d25a310a16ba41  build/sme_engine/final.def

So every layout figure of the working build repeats, and the routed pictures of
this run are pixel for pixel those committed with the working build
(ImageMagick ``compare -metric AE`` gives 0 for both):

.. image:: img/sme_engine_route_1_3.png
   :alt: Routed engine of release 1.3

The tile went from synthesis to GDS in 26 minutes (09:50 to 10:16) and signed
off by 10:35. The engine's synthesis started at 10:18, its final database and
GDS were written by 11:32, and its sign-off ended at 12:48. The hand-off
package and the checks after sign-off ran until 13:19.

Sign-off
--------

Both release sign-offs gave SIGNOFF PASS, with the lock compared and the main
figures equal to ``runs/signoff.csv``. The tile's:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        30 of 30 items passed, 77 s
   PASS  power        3 of 3 items passed, 740 s
   PASS  drc          3 of 3 items passed, 791 s
           note: the deck ran on 36 of the die's 80 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1046 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS sme_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The tile's mutants came out at 96.7% (29 of 30) and 75% in the control logic
(15 of 20), release 1.2's figures; the recorded run of the working build read
100% and 100% because it also ran the tile's own bench. The survivors are
mutants 19, 93, 96, 100, 101 and 103; the engine's bench reaches the tile only
through the engine's ports.

The engine's, its first full sign-off without the pending row of the power
goal:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 256 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  rtl          6 of 6 items passed, 528 s
   PASS  power        4 of 4 items passed, 508 s
   PASS  ir           2 of 2 items passed, 898 s
   PASS  mutants      2 of 2 items passed, 2660 s
           note: control: set aside by rule, without proof, and redrawn: 96, 99, 106. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 109 (control): rtl/sme_pass_tracker.sv:53: u_core_reset_sync.u_sync.stage2 stuck at 1 as the condition of 'if (reset) begin', in the logic of u_pass_tracker.valid_delay
   PASS  drc          3 of 3 items passed, 4587 s
           note: the deck ran on 304 of the die's 1520 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sme_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Main figures of ``build/signoff/*/report.json``:

.. list-table:: Sign-off figures of the release run
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``sme_tile``
     - ``sme_engine``
   * - Power on the workload at TT
     - 10.595 mW
     - 177.304 mW (goal 205.0)
   * - Setup at SS, hold at FF (``func``)
     - +9.281 ps, +5.922 ps
     - +29.240 ps, +4.822 ps
   * - Setup at SS (``shift``)
     - +5,659.3 ps
     - +684.3 ps
   * - Placed cells, cell area
     - 26,645, 3,645.1 um2
     - 24,767, 3,597.3 um2
   * - Signal wire length
     - 109,886 um
     - 160,004 um
   * - Static IR drop
     - 0.265%
     - 0.835%
   * - Clock transition at TT
     - 45.2 ps
     - 23.5 ps
   * - Line and branch coverage
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all and control logic
     - 96.7%, 75.0%
     - 100%, 95.0%

Project checks
--------------

Every own check and fault run passed:

.. code-block:: text

   targets: tile, 12 checks, 0 failed
   targets: engine, 35 checks, 0 failed
   PASS sme_tile hold buffers: 1645 cells, 119.9 um2, 3.29% of 3645.1 um2 of cell area (under 8%)
   PASS sme_tile SLVT: 459 of 26645 cells, 1.72% (at most 28%)
   PASS sme_engine hold buffers: 2446 cells, 178.3 um2, 5.01% of 3559.7 um2 of cell area (under 8%)
   PASS sme_engine SLVT: 5336 of 24461 cells, 21.81% (at most 28%)
   xreset: PASS
   latency: worst 12 cycles for windows accepted while running, limit 12
   scan: engine chain 8 (scan_in[8] through 0 tile segments and 0 turn-around flops): 1880 flops, 0 inverters, reads back true, 4681 bits match
   scan: engine chain 9 (scan_in[9] through 0 tile segments and 0 turn-around flops): 1881 flops, 0 inverters, reads back inverted, 4680 bits match
   scan: engine chain 10 (scan_in[10] through 0 tile segments and 0 turn-around flops): 171 flops, 0 inverters, reads back inverted, 6390 bits match
   scan: PASS
   flat check: func  SS setup wns    27.98 tns       0.00  hold wns    10.83 tns       0.00
   flat check: func  FF setup wns   262.82 tns       0.00  hold wns     4.82 tns       0.00
   flat check: shift SS setup wns   684.32 tns       0.00  hold wns    10.83 tns       0.00
   flat check: shift FF setup wns   811.17 tns       0.00  hold wns     4.82 tns       0.00
   flat check: PASS
   compare: func setup 10620 pins compared, 356 without a path in either, worst difference 2.78 ps
   compare: func hold 10620 pins compared, 356 without a path in either, worst difference 0.94 ps
   clock check: PASS insertion 547.6 ps at u_core_config/u_sync_ack/stage1$_DFF_P_/CLK, limit 595 ps
   clock check: PASS skew 83.0 ps over all clk registers, limit 100 ps
   clock check: PASS tile u_tile_r0_c1 latency 129.4 to 154.4 ps, limit 120 to 200 ps
   engine view: PASS, every port within 20.0 ps and hold at most 2.0 ps optimistic
   handoff: 46 files in build/handoff, listed in build/handoff/MANIFEST.txt
   PASS sme_tile outline 79.650 x 90.450 um and signal pins: 687 compared, equal to release 1.2
   PASS sme_engine outline 759.888 x 199.260 um and signal pins: 5650 compared, equal to release 1.2
   handoff sdc: 36 passed, 0 failed
   interfaces: PASS sme_tile, every group timed and the worst slack of each corner within 1.0 ps of sign-off
   interfaces: PASS sme_engine, every group timed and the worst slack of each corner within 1.0 ps of sign-off

Each fault run failed as it should: the target check on damaged copies of both
final databases, the share check, the scan flush with one scan input tied, flat
timing with one tile's parasitics left out, model-to-flat with a view moved by
50 ps, the clock check with one tile's latency moved, the engine view with one
hold arc lowered by 25 ps, the hand-off LEF and SDC checks, the pin check (a
pin moved by one track, a pin on another layer, a pin removed, an unreadable
line, a missing file) and the interface report. Every tile instance read 129.4
to 154.4 ps of latency at SS.

Engine DRC draws
----------------

Sign-off's DRC draws 304 of the engine's 1,520 windows (76 by 20). Four further
draws ran on the working build's engine, whose DEF is the release run's, with
``signoff run signoff/sme_engine.toml --only drc --seed N`` (N = 1 to 4), each in
its own output folder. Each window was located from the middle of its small
shapes, as for the tile.

.. list-table:: Engine DRC windows
   :header-rows: 1
   :widths: 40 20 20 20

   * - Draw
     - Windows
     - Union
     - Markers on judged rules
   * - Recorded sign-off (no seed)
     - 304
     - 304
     - 0
   * - Seed 1
     - 304
     - 483
     - 0
   * - Seed 2
     - 304
     - 621
     - 0
   * - Seed 3
     - 304
     - 742
     - 2 (M6.W.3)
   * - Seed 4
     - 304
     - 841
     - 0

Seed 3 failed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3793 s
           fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (477.68, 99.98) in sme_engine, (478.27, 99.98) in sme_engine; stock blocks have none

The two markers are the ends of one wire of the clock net
``clock_node_east_west_out`` in the middle channel, between its two M5 vias:

.. code-block:: text

   NEW M6 ( 477708 99984 32 ) ( 478236 * 32 )

The net carries the non-default rule ``clock_spine`` of the engine's clock tree
stage, which routes the spine's M6 at double width (64 nm, twice the minimum
of 32 nm). The deck flags a piece of M6 shorter than 641 nm whose width is an
even multiple of the minimum, and this jog is 592 nm long. A scan of the whole engine GDS with KLayout, measuring
the widths of merged M4 to M7 pieces shorter than the deck's limits in the way
the rule reads them, found these two edges and no other; the same scan found
none in the tile's GDS nor in release 1.2's engine GDS, whose spine had no such
jog. That scan is a probe to locate the shape, not a check of the project.

Release 1.2 against release 1.3
-------------------------------

Release 1.2's figures are its release run's, and the power by group and unit
that of ``make power-breakdown`` on both sign-offs (run records *Release 1.3
power breakdown* and *Release 1.3 working build*, whose sign-off figures this
run repeats).

.. list-table:: Release 1.3 against release 1.2, both from their release runs
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (ac77f63)
     - Release 1.3 (31f2e9d)
   * - Engine power on the workload at TT
     - 228.0 mW
     - 177.3 mW (-22.2%)
   * - Control column's own cells
     - 7.94 mW
     - 7.78 mW
   * - Each tile
     - 13.756 mW
     - 10.595 mW (-23.0%)
   * - Tile clock tree buffers and inverters
     - 815 cells, 4.409 mW
     - 409 cells, 1.251 mW
   * - Tile clock gates, flop clock pins
     - 0.121 mW, 2.092 mW
     - 0.146 mW, 2.106 mW
   * - Tile flops' data and outputs, combinational logic, leakage
     - 2.142, 4.988, 0.049 mW
     - 2.144, 4.945, 0.021 mW
   * - Tile window copies with their clock branch
     - 1.162 + 1.153 mW
     - 1.167 + 0.293 mW
   * - Tile L2 rows with their clock branch
     - 0.847 + 0.600 mW
     - 0.851 + 0.236 mW
   * - Tile cells, cell area
     - 27,170, 3,816.2 um2
     - 26,645, 3,645.1 um2
   * - Engine cells, cell area
     - 25,029, 3,621.5 um2
     - 24,767, 3,597.3 um2
   * - SLVT cells, tile and engine
     - 2.30%, 22.22%
     - 1.72%, 21.81%
   * - Hold buffers, tile and engine
     - 3.41%, 5.33%
     - 3.29%, 5.01%
   * - Tile setup at SS, hold at FF
     - +4.3 ps, +1.3 ps
     - +9.3 ps, +5.9 ps (window inputs +9.3 ps, +6.4 ps)
   * - Engine setup at SS, hold at FF, ``func``
     - +27.1 ps, +1.6 ps
     - +29.2 ps, +4.8 ps
   * - Engine setup at SS, ``shift``
     - +692.5 ps
     - +684.3 ps
   * - Flat timing, ``func``
     - +27.1 ps, +1.6 ps
     - +28.0 ps, +4.8 ps
   * - Insertion delay and block skew at SS
     - 554.9 ps, 65.9 ps
     - 547.6 ps, 83.0 ps
   * - Tile clock latency at SS, every instance
     - 146.9 to 165.1 ps
     - 129.4 to 154.4 ps
   * - Clock transition at the tile's registers at TT
     - 21.0 ps
     - 45.2 ps
   * - Static IR drop, tile and engine
     - 0.31%, 1.08%
     - 0.265%, 0.835%
   * - Tile view against flat timing
     - setup within 2.9 ps, hold at most 1.0 ps optimistic
     - setup within 2.8 ps, hold at most 0.9 ps optimistic
   * - Engine view against the engine's timing
     - setup within 3.7 ps, hold at most 0.7 ps optimistic
     - setup within 4.0 ps, hold at most 1.2 ps optimistic
   * - Scan chains 8, 9 and 10
     - 1,877, 1,884 and 171 flops
     - 1,880, 1,881 and 171 flops
   * - Spare cells
     - 120 used, 168 left besides the 18 tie cells
     - 306 placed, none used, two flops on ``pclk``
   * - Outline and pins
     - 
     - equal to release 1.2's (``make check-pins``)
   * - DRC windows drawn on judged rules
     - tile 36, engine 304, no marker
     - tile 74 of 80 over six draws, no marker; engine 841 of 1,520 over five
       draws, two M6.W.3 markers in one window

Open
----

- The engine breaks M6.W.3 at one clock spine jog. M6's width table in the
  kit's LEF (``LEF58_WIDTHTABLE 0.032 0.16 0.288 0.416 0.544``) does not list
  64 nm. An engine built with the spine at 96 nm is clear of M6.W.3, but 96 nm
  is not in the table either, and that layout fails sign-off's routing and
  static IR checks (run record *Engine clock spine at triple width*). The flow
  keeps 64 nm, so it still builds this run's layout. A spine at a width of the
  table (160 nm, with the LEF's 72 nm spacing for wires wider than 33 nm), its
  recorded sign-off and a new ``make signoff`` of one commit from a clean
  checkout are needed before release 1.3 is clean.
- Only 841 of the engine's 1,520 windows and 74 of the tile's 80 have been
  drawn. The scan of the whole GDS for this one rule covers the rest for
  M6.W.3 alone.
- The tile's latency floor margin (129.4 ps against 120 ps), the block skew
  (83.0 ps against 100 ps) and the tile's clock transition (45.2 ps at TT
  against 60 ps) stand as in the working build's record.
- ``make report-turn-clock`` is not part of ``make signoff`` and did not run
  here.
