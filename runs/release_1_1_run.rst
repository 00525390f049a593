Release 1.1: release run of commit a42ee67
==========================================

A fresh clone of commit a42ee67 ran one ``make -j3 signoff`` with an empty HOME
and only PATH, HOME, FLOW_HOME, PDK_ROOT and PYTHON_EXE in the environment, on
a machine whose build folder started empty, from 10:28:56 to 13:59:57 (211
minutes). The locked limits stood beside the clone, so both sign-offs compared
them. It built both levels from synthesis to GDS, ran the release sign-off of
each level, every own check of the project with its fault run (the engine view
check included), the interface report, the hand-off SDC check and the hand-off
package, and make exited 0. Nothing in the clone changed during the run. This
is the release run of release 1.1, made with ``signoff 1.6d``.

Layouts
-------

Both final databases came out as in the working build (run record *Release 1.1
working build*): the DEF of the tile's final database has sha256 d6d10a75...,
as in release 1.0, and the engine's 3bc458b4..., so every layout figure of the
working build repeats. The routed picture of this run is pixel for pixel the
one of the working build (ImageMagick ``compare -metric AE`` gives 0):

.. image:: img/sme_engine_route_1_1.png
   :alt: Routed engine of release 1.1

The tile went from synthesis to GDS in 47 minutes (10:29 to 11:16). Its ECO
routed in one session: the two nets that had stopped a clean build on DRT-1231
were released at the start, as ``flow/sme_tile/eco_release_pins.txt`` lists,
and no retry ran. The engine followed from 11:18 to 12:22.

Sign-off
--------

Both release sign-offs gave SIGNOFF PASS, with the lock compared and the main
figures equal to ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 736 s
           note: the deck ran on 36 of the die's 80 windows; --seed draws others
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS sme_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2298 s
           note: survivor 96 (control): rtl/sme_lane.sv:166: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_tile_r1_c3.g_lane[3].u_lane.stage2_valid
           note: survivor 109 (control): rtl/sme_pass_tracker.sv:46: u_core_reset_sync.u_sync.stage2 stuck at 1 as the condition of 'if (reset) begin', in the logic of u_pass_tracker.valid_delay
   PASS  drc          3 of 3 items passed, 3932 s
           note: the deck ran on 304 of the die's 1520 windows; --seed draws others
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sme_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The engine's control-logic mutants came out at 90% (18 of 20): the proof that
sets mutant 96 aside was cut by its CPU limit on log line 333 of 336, while the
project's own checks ran beside the sign-off. The verification plan (The draw)
explains the verdict and lists both survivors with their reasons.

Project checks
--------------

Every own check and fault run passed:

.. code-block:: text

   PASS sme_tile hold buffers: 1787 cells, 130.3 um2, 3.41% of 3816.2 um2 of cell area (under 8%)
   PASS sme_tile SLVT: 625 of 27170 cells, 2.30% (at most 28%)
   sme_engine spare cells, not counted: 306 cells, 37.5 um2 (18 TIELOx1, 36 SDFHx1, 54 NAND2x1, 54 NOR2x1, 18 AOI21x1, 18 OAI21x1, 18 AOI22x1, 18 OAI22x1, 36 INVx2, 36 BUFx2)
   PASS sme_engine hold buffers: 2621 cells, 191.1 um2, 5.33% of 3583.9 um2 of cell area (under 8%)
   PASS sme_engine SLVT: 5494 of 24723 cells, 22.22% (at most 28%)
   flat check: func  SS setup wns    32.98 tns       0.00  hold wns    14.76 tns       0.00
   flat check: func  FF setup wns   278.86 tns       0.00  hold wns     0.63 tns       0.00
   flat check: shift SS setup wns   693.78 tns       0.00  hold wns    14.76 tns       0.00
   flat check: shift FF setup wns   822.75 tns       0.00  hold wns     0.63 tns       0.00
   compare: func hold 10620 pins compared, 356 without a path in either, worst difference 1.02 ps
   compare: shift setup 10628 pins compared, 348 without a path in either, worst difference 2.84 ps
   compare: PASS, every tile pin within 20.0 ps
   clock check: PASS insertion 554.8 ps at u_result_fifo/g_entry[23].entry[16]$_DFF_P_/CLK, limit 595 ps
   clock check: PASS skew 65.8 ps over all clk registers, limit 100 ps
   engine view: PASS, every port within 20.0 ps and hold at most 2.0 ps optimistic
   engine view fault check: PASS, the comparison gives paddr[2] as over after a 25.0 ps shift, and no other port moved or changed its result (0 others fail before and after)
   handoff sdc: 36 passed, 0 failed
   interfaces: PASS sme_tile, every group timed and the worst slack of each corner within 1.0 ps of sign-off
   interfaces: PASS sme_engine, every group timed and the worst slack of each corner within 1.0 ps of sign-off
   handoff: 46 files in build/handoff, listed in build/handoff/MANIFEST.txt

The engine view check gave the same port table as in the working build:
setup within 3.7 ps of the netlist on every port (the resets within 0.03 ps),
and hold at most 0.7 ps optimistic. The integration notes give it by port
group. It measured the ``scan_en`` tree from the port to 55,876 SE pins at
40.7 to 2,491.5 ps at SS and 21.5 to 1,797.6 ps at FF.

The block skew of 65.8 ps at SS is set by the turn-around flops, which still
take the clock 8.6 ps before the earliest tile register. The interface report
gives the turn-around hops 36.4 ps of hold at FF and 651.0 ps of setup at SS.

What changed from release 1.0
-----------------------------

.. list-table:: Release 1.1 against release 1.0, both from their release runs
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (7106cc6)
     - Release 1.1 (a42ee67)
   * - Block skew, insertion delay at SS (``make check-clock``)
     - 89.4 ps, 554.0 ps
     - 65.8 ps, 554.8 ps
   * - Tile views against flat timing, worst hold optimism and setup difference
     - 15.7 ps, 4.6 ps
     - 1.0 ps, 2.9 ps
   * - Engine views against the engine's netlist timing
     - not written for ``shift``, not checked
     - every port within 3.7 ps, hold at most 0.7 ps optimistic
   * - Spare cells in the control column
     - none
     - 306 cells, 37.5 um2, counted apart
   * - Engine setup at SS and hold at FF, ``func`` (sign-off)
     - +51.4 ps, +4.7 ps
     - +34.3 ps, +0.6 ps
   * - Engine setup at SS, ``shift`` (sign-off)
     - +690.5 ps
     - +693.8 ps
   * - Tile setup at SS and hold at FF (sign-off)
     - +4.3 ps, +1.3 ps
     - +4.3 ps, +1.3 ps (same layout)
   * - Engine cell area (sign-off, spares included)
     - 3,572.0 um2
     - 3,621.5 um2 (3,583.9 um2 without the spares)
   * - Engine hold buffers and SLVT cells (``make check-shares``)
     - 5.08%, 22.36%
     - 5.33%, 22.22%
   * - Power at TT on the workload, worst static IR drop
     - 228.1 mW, 1.08%
     - 228.2 mW, 1.08%
   * - Engine mutants, all and control logic
     - 100%, 95%
     - 100%, 90% (one verdict that follows the run's speed)
   * - Clean build time of the tile
     - two ECO retries on DRT-1231
     - 47 minutes, one ECO session

The engine's setup at SS fell by 17.1 ps with the new tree and the spares, and
its hold at FF is thin: the worst path, a scan hop in the requantizer of row 0,
is explained in the run record *Release 1.1 working build*.

Not run or left open
--------------------

- Sign-off DRC drew its default windows again (tile 36 of 80, engine 304 of
  1,520). The further draws of the working build on the same layouts bring the
  union to 74 of the tile's 80 windows and 484 of the engine's 1,520, with no
  marker in any.
- ``make report-turn-clock``, which reads the turn-around branch stage by stage,
  is not part of ``make signoff`` and did not run here.
- The engine's sign-off reads the tile's late view at SS, so its hold at SS
  through the tiles is up to 32.9 ps optimistic; flat timing (+14.76 ps at SS)
  covers it.
