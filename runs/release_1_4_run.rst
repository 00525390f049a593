Release 1.4: release run of commit d9c3c59
==========================================

Release 1.4 changes two things on release 1.3. In ``sme_core_config`` the core
copies a configuration request only once it has seen the request low since its
reset ended, so a send that a core reset cut off no longer reaches the core
after the reset. The hold-buffer share check (``flow/common/shares.tcl``) also
counts ``port_hold<number>``, the delay buffers that the tile's clock tree stage
puts ahead of its port buffers. Nothing else in the RTL, scripts or
constraints changed.

A fresh clone of commit d9c3c59 ran one ``make -j3 signoff`` with an empty HOME
and only PATH, HOME, FLOW_HOME, PDK_ROOT and PYTHON_EXE in the environment, on
a machine whose build folder started empty, from 22:24:20 to 01:26:12 (182
minutes). The locked limits, with the engine bench that now ends its
``core_reset`` run with a core reset during a configuration send, stood beside
the clone, so both sign-offs compared them. It built the tile from synthesis to
GDS, the engine from synthesis to GDS on the tile's views, ran the release
sign-off of each level, every own check of the project with its fault run, and
then the hand-off package, the pin check against release 1.2's abstracts, the
hand-off SDC check and the interface report. make exited 0. Nothing in the
clone changed during the run. This is the release run of commit d9c3c59, made
with ``signoff 1.6d``. Both sign-offs gave SIGNOFF PASS.

The two faults
--------------

On release 1.3's RTL the locked bench's ``core_reset`` run failed (``signoff
run signoff/sme_engine.toml --only bench``, before the change):

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 47 s
           fail run/test=core_reset,seed=6: BENCH FAIL, after: [4109.5 ns] ERROR a pass started after a core reset during which CTRL = 0 was written

With the change all 16 runs pass, and ``--only design,bench,coverage,mutants``
on the working tree gave 100% line and branch coverage and the mutant bars
(survivor 110, below) before the release run started.

The share check read release 1.3's tile, whose layout this run repeats, as
follows before and after the change:

.. code-block:: text

   before: PASS sme_tile hold buffers: 1645 cells, 119.9 um2, 3.29% of 3645.1 um2 of cell area (under 8%)
   after:  PASS sme_tile hold buffers: 2210 cells, 161.1 um2, 4.42% of 3645.1 um2 of cell area (under 8%)

The 565 cells between the two are the tile's ``port_hold`` buffers (41.2 um2).
The new part of the fault run adds ten BUFx2 cells named ``port_hold<number>``
behind each of them. The check fails on that copy (14.12%), and release 1.3's
check, run by hand on the same copy, passed it at 2.96%, so the fault run
catches the fault that it was written for.

Layouts
-------

Each level was built once, with four threads for the stages and eight for the
pinned routing stages. The tile's RTL and scripts are release 1.3's, and its
final DEF equals release 1.3's; the routed picture equals the committed one
pixel for pixel (ImageMagick ``compare -metric AE`` gives 0):

.. code-block:: text

   7cde47bd05598b41c3d3bc28b8aea436342601a366506a0968852a8ec94c1195  build/sme_tile/final.def
   3d2cd465ff1cd1dfad64e0af87100355a9631d799cee53c9d6e96cc68f8f8ed6  build/sme_engine/final.def

The engine was laid out again from the mended RTL (15,262 cells after
synthesis, 15,259 in release 1.3). Its first ECO round put in 565 hold buffers
and its second 23 (636 in release 1.3), and its final stage read setup +21.0
ps at SS and hold +5.0 ps at FF on its own extraction.

.. image:: img/sme_engine_route_1_4.png
   :alt: Routed engine of release 1.4

The tile went from synthesis to GDS in 18 minutes (22:25 to 22:43) and signed
off by 23:00. The engine's synthesis ended at 22:46, its final database and GDS
were written by 23:55, and its sign-off ended at 01:04. The hand-off package
and the checks after sign-off ran until 01:26.

Sign-off
--------

Both release sign-offs gave SIGNOFF PASS, with the lock compared and the main
figures within 2% of ``runs/signoff.csv`` (release 1.3's). The tile's:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        30 of 30 items passed, 61 s
   PASS  power        3 of 3 items passed, 569 s
   PASS  drc          3 of 3 items passed, 662 s
           note: the deck ran on 36 of the die's 80 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 906 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS sme_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The tile's mutants came out at 96.7% and 75% in the control logic, with
survivors 19, 93, 96, 100, 101 and 103, as in release 1.3.

The engine's:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 49 s
   PASS  bench        16 of 16 items passed, 158 s
   PASS  rtl          6 of 6 items passed, 384 s
   PASS  power        4 of 4 items passed, 434 s
   PASS  slack        30 of 30 items passed, 451 s
   PASS  ir           2 of 2 items passed, 744 s
   PASS  routing      6 of 6 items passed, 1155 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  mutants      2 of 2 items passed, 2712 s
           note: control: set aside by rule, without proof, and redrawn: 97, 100, 107. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 110 (control): rtl/sme_pass_tracker.sv:53: u_core_reset_sync.u_sync.stage2 stuck at 1 as the condition of 'if (reset) begin', in the logic of u_pass_tracker.valid_delay
   PASS  drc          3 of 3 items passed, 4099 s
           note: the deck ran on 304 of the die's 1520 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sme_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The new flag in ``sme_core_config`` moved the engine's mutant draw by one:
survivor 110 is the mutant that releases 1.2 and 1.3 numbered 109, for the
reason given in the *Release 1.1* record. The flag's own mutant (``armed`` stuck
at 0) was drawn and caught.

Main figures of ``build/signoff/*/report.json``:

.. list-table:: Sign-off figures of the release run
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``sme_tile``
     - ``sme_engine``
   * - Power on the workload at TT
     - 10.595 mW
     - 177.286 mW (goal 205.0)
   * - Setup at SS, hold at FF (``func``)
     - +9.281 ps, +5.922 ps
     - +21.097 ps, +3.527 ps
   * - Setup at SS (``shift``)
     - +5,659.3 ps
     - +675.3 ps
   * - Placed cells, cell area
     - 26,645, 3,645.1 um2
     - 24,503, 3,579.7 um2
   * - Signal wire length
     - 109,886 um
     - 160,591 um
   * - Static IR drop
     - 0.265%
     - 0.835%
   * - Clock transition at TT
     - 45.2 ps
     - 23.0 ps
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
   PASS sme_tile hold buffers: 2210 cells, 161.1 um2, 4.42% of 3645.1 um2 of cell area (under 8%)
   PASS sme_tile SLVT: 459 of 26645 cells, 1.72% (at most 28%)
   PASS sme_engine hold buffers: 2147 cells, 156.5 um2, 4.42% of 3542.2 um2 of cell area (under 8%)
   PASS sme_engine SLVT: 5337 of 24197 cells, 22.06% (at most 28%)
   xreset: PASS
   latency: worst 12 cycles for windows accepted while running, limit 12
   scan: engine chain 8 (scan_in[8] through 0 tile segments and 0 turn-around flops): 1881 flops, 0 inverters, reads back inverted, 4680 bits match
   scan: engine chain 9 (scan_in[9] through 0 tile segments and 0 turn-around flops): 1881 flops, 0 inverters, reads back inverted, 4680 bits match
   scan: engine chain 10 (scan_in[10] through 0 tile segments and 0 turn-around flops): 171 flops, 0 inverters, reads back inverted, 6390 bits match
   scan: PASS
   flat check: func  SS setup wns    19.85 tns       0.00  hold wns    17.48 tns       0.00
   flat check: func  FF setup wns   252.43 tns       0.00  hold wns     3.53 tns       0.00
   flat check: shift SS setup wns   675.27 tns       0.00  hold wns    17.48 tns       0.00
   flat check: shift FF setup wns   795.07 tns       0.00  hold wns     3.53 tns       0.00
   flat check: PASS
   compare: func setup 10620 pins compared, 356 without a path in either, worst difference 2.76 ps
   compare: func hold 10620 pins compared, 356 without a path in either, worst difference -0.95 ps
   clock check: PASS insertion 548.0 ps at u_result_fifo/g_entry[14].entry[13]$_DFF_P_/CLK, limit 595 ps
   clock check: PASS skew 83.2 ps over all clk registers, limit 100 ps
   clock check: PASS tile u_tile_r0_c7 latency 129.5 to 154.5 ps, limit 120 to 200 ps
   engine view: PASS, every port within 20.0 ps and hold at most 2.0 ps optimistic
   handoff: 46 files in build/handoff, listed in build/handoff/MANIFEST.txt
   PASS sme_tile outline 79.650 x 90.450 um and signal pins: 687 compared, equal to release 1.2
   PASS sme_engine outline 759.888 x 199.260 um and signal pins: 5650 compared, equal to release 1.2
   handoff sdc: 36 passed, 0 failed
   interfaces: PASS sme_tile, every group timed and the worst slack of each corner within 1.0 ps of sign-off
   interfaces: PASS sme_engine, every group timed and the worst slack of each corner within 1.0 ps of sign-off

The tile-view comparison's worst hold difference, -0.95 ps at
``u_tile_r0_c0/win_in_valid``, is pessimistic (the view gives less slack than
flat timing); the worst optimistic one is 0.94 ps. Every tile instance read
129.4 to 154.5 ps of latency at SS. The engine view's worst setup difference
is +3.62 ps (``scan_in[1]``) and its worst optimistic hold difference 0.93 ps
(``scan_out[6]`` in ``shift``), on 5,634 to 5,647 of the 5,648 ports.

Each fault run failed as it should: the target check on damaged copies of both
final databases, the share check (SLVT in the tile, port hold buffers in the
tile, ECO hold buffers and used spares in the engine), the scan flush with one
scan input tied, flat timing with one tile's parasitics left out, model-to-flat
with a view moved by 50 ps, the clock check with one tile's latency moved, the
engine view with one hold arc lowered by 25 ps, the hand-off LEF and SDC
checks, the pin check and the interface report.

Recorded figures
----------------

After the run, the engine's release layout, copied with its build folder into
another clone of the project, was signed off once more with ``signoff run
signoff/sme_engine.toml --record -j 7``, so that ``runs/signoff.csv`` holds
release 1.4's figures. It ran from 01:27 to 02:32 and gave SIGNOFF PASS (29
passed; record not applicable, since it wrote the figures), with the release
run's figures. The 14 engine rows of ``runs/signoff.csv`` now read 177.286 mW,
setup +21.097 ps, hold +3.527 ps, 3,579.71 um2 of cells, 15,262 cells after
synthesis, 32,391 timed endpoints and 160,591 um of wire, with the outline,
period and exception counts unchanged. The tile's rows stay as recorded, since
its layout is release 1.3's.

Engine DRC draws
----------------

Sign-off's DRC draws 304 of the engine's 1,520 windows. Further draws ran on a
copy of this run's engine GDS with ``signoff run signoff/sme_engine.toml --only
drc --seed N``, each in its own output folder:

.. list-table:: Engine DRC windows of release 1.4
   :header-rows: 1
   :widths: 40 20 20 20

   * - Draw
     - Windows
     - Union
     - Markers on judged rules
   * - Release run (no seed)
     - 304
     - 304
     - 0
   * - Seed 1
     - 304
     - 485
     - 0
   * - Seed 3, the draw that found release 1.3's markers
     - 304
     - 629
     - 0
   * - Seed 2
     - 304
     - 744
     - 0
   * - Seed 4
     - 304
     - 843
     - 0

Each window was located from the middle of its small top-level shapes, by a
short script written to count them and not part of the project.

The release 1.3 markers sat on a 0.592 um M6 jog of a spine net. A short
script, written to look and not part of the project, read every M6 wire of a
net with a non-default rule in this run's ``final.def`` (45 pieces over the 27
such nets) and found none shorter than 641 nm; given release 1.3's jog in a
made-up DEF, the same script reports it.

Release 1.3 against release 1.4
-------------------------------

.. list-table:: Release 1.4 against release 1.3, both from their release runs
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (31f2e9d)
     - Release 1.4 (d9c3c59)
   * - Engine power on the workload at TT
     - 177.3 mW
     - 177.3 mW
   * - Control column's own cells
     - 7.78 mW
     - 7.76 mW
   * - Engine cells after synthesis, placed, cell area
     - 15,259, 24,767, 3,597.3 um2
     - 15,262, 24,503, 3,579.7 um2
   * - Engine hold buffers from the ECO rounds
     - 636
     - 588
   * - Hold buffers, tile and engine
     - 4.42% (3.29% as release 1.3's check read it), 5.01%
     - 4.42%, 4.42%
   * - SLVT cells, engine
     - 21.81%
     - 22.06%
   * - Engine setup at SS, hold at FF, ``func``
     - +29.2 ps, +4.8 ps
     - +21.1 ps, +3.5 ps
   * - Engine setup at SS, ``shift``
     - +684.3 ps
     - +675.3 ps
   * - Flat timing, ``func``
     - +28.0 ps, +4.8 ps
     - +19.9 ps, +3.5 ps
   * - Insertion delay and block skew at SS
     - 547.6 ps, 83.0 ps
     - 548.0 ps, 83.2 ps
   * - Engine view against the engine's timing
     - setup within 4.0 ps, hold at most 1.2 ps optimistic
     - setup within 3.6 ps, hold at most 0.9 ps optimistic
   * - Scan chains 8, 9 and 10
     - 1,880, 1,881 and 171 flops
     - 1,881, 1,881 and 171 flops
   * - Static IR drop, engine
     - 0.835%
     - 0.835%
   * - Engine DRC
     - two M6.W.3 markers in the seed 3 draw
     - no marker on a judged rule in the draws above

The tile is the same layout in both.

Open
----

- The engine's spine is still routed at 64 nm on M6, which M6's width table
  does not list. This layout has no M6 piece of the spine shorter than 641 nm,
  but the flow does not prevent one, as release 1.3 showed. The correction
  (160 nm with 72 nm of spacing, and a fed rail beside the tile rows) has not
  been built.
- The engine's setup margin fell from +29.2 to +21.1 ps with the new
  placement; the worst paths were not compared with release 1.3's.
- Only 843 of the engine's 1,520 windows have been drawn on this layout. The
  tile's layout is release 1.3's, whose six draws covered 74 of its 80
  windows; its six bottom-row windows at columns 0 and 3 to 7 were drawn by
  none.
- The tile's latency floor margin (129.4 ps against 120 ps), the block skew
  (83.2 ps against 100 ps) and the tile's clock transition (45.2 ps at TT
  against 60 ps) stand.
- ``make report-turn-clock`` is not part of ``make signoff`` and did not run
  here.
