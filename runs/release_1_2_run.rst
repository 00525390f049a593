Release 1.2: release run of commit ac77f63
==========================================

A fresh clone of commit ac77f63 ran one ``make -j3 signoff`` with an empty HOME
and only PATH, HOME, FLOW_HOME, PDK_ROOT and PYTHON_EXE in the environment, on
a machine whose build folder started empty, from 22:20:44 to 02:58:27 (278
minutes). The locked limits stood beside the clone, so both sign-offs compared
them. It built the tile from synthesis to GDS, the engine's base from synthesis
with release 1.1's RTL of the five changed units, compared both DEFs with
release 1.1's, made the release 1.2 patch on the base, and ran the release
sign-off of each level, every own check of the project with its fault run, the
interface report, the hand-off SDC check and the hand-off package. make exited 0.
Nothing in the clone changed during the run. This is the release run of
release 1.2, made with ``signoff 1.6d``.

A first release run, of commit ffd600d, was stopped 54 minutes in: make had
found no rule for the tile's final DEF, which the base comparison reads, and so
would never have reached the patch or the engine's sign-off. The working build
had not shown it, because its build folder already held the file. Commit
ac77f63 gives the DEF a rule of its own, as the extraction has, and ``make
test`` now runs ``make -n signoff`` on a copy with an empty build folder and
fails on any target without a rule (``tests/unit/check_clean_plan.sh``, with a
fault run on a copy that lacks this rule).

Layouts
-------

The tile's final DEF has sha256 d6d10a75..., release 1.1's, and the engine's
base DEF 3bc458b4..., release 1.1's, so the base check passed before the patch:

.. code-block:: text

   base: sme_engine DEF build/sme_engine/base.def equals release 1.1's (sha256 3bc458b4cbdb18294233f092449b46386ad1246eb3c0734a0a20eab1c8444239)
   base: sme_tile DEF build/sme_tile/final.def equals release 1.1's (sha256 d6d10a759c1a8ef8e758c0ef5b8bd376ddf5eceb82b4554382a8a51b89847f10)
   base: PASS

The patch stage ran the same two rounds as in the working build (run record
*Release 1.2 working build*), and the patched engine's final DEF has sha256
d8c848b2..., the working build's, so every layout figure of the working build
repeats:

.. code-block:: text

   patch: round 1 uses 114 spare cells, routes 206 nets again and 0 released
   patch timing: 7_patch_1 setup 27.1 ps at SS, hold 1.6 ps at FF, 7 pins below 5 ps, 6 of them fixable
   patch: round 2 uses 6 spare cells, routes 17 nets again and 0 released
   patch timing: u_apb_regs/pass_count[1]$_SDFF_PP0_/SI hold 1.6 ps, setup 9860.0 ps, no free spare buffer or inverter pair within 40 um
   patch timing: 7_patch_2 setup 27.1 ps at SS, hold 1.6 ps at FF, 1 pins below 5 ps, 0 of them fixable

The routed picture of this run and the picture of the control column with the
used spares (``make patch-report-engine``, 400 by 1,992 pixels, committed here
at half size) are pixel for pixel the working build's (ImageMagick ``compare
-metric AE`` gives 0 for both):

.. image:: img/sme_engine_route_1_2.png
   :alt: Routed engine of release 1.2

.. image:: img/sme_engine_column_1_2.png
   :width: 200
   :alt: Control column of release 1.2 with the 120 used spare cells marked in red

The layers whose shapes the patch changed (``make patch-report-engine``) are
those of the working build: M1 (the landings of new V1 vias) to M7 and V1 to
V6, with M8, M9 and V7 to V9 unchanged, so a respin of release 1.2 cuts the
masks of M1 to M7 and V1 to V6.

The tile went from synthesis to GDS in 46 minutes (22:21 to 23:07). The engine's
base followed from 23:09 to 00:21 and passed its check at 00:23, and the patch
stage ran its two rounds from 00:23 to 00:57 (34 minutes). The final database
and the GDS were written by 00:59, and the engine's sign-off started then.

Sign-off
--------

Both release sign-offs gave SIGNOFF PASS, with the lock compared and the main
figures equal to ``runs/signoff.csv``. The tile's:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        30 of 30 items passed, 64 s
   PASS  drc          3 of 3 items passed, 657 s
           note: the deck ran on 36 of the die's 80 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 887 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS sme_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The engine's, with ``frozen`` against the base database, ``equiv`` and ``rtl``
against the resynthesized release 1.2 RTL, and the new crossing from the core's
held saturation bit to STATUS.sat:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 139 s
   PASS  equiv        6 of 6 items passed, 139 s
   PASS  frozen       11 of 11 items passed, 279 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  crossings    9 of 9 items passed, 454 s
   PASS  slack        30 of 30 items passed, 504 s
   PASS  rtl          6 of 6 items passed, 630 s
   PASS  mutants      2 of 2 items passed, 3005 s
           note: control: set aside by rule, without proof, and redrawn: 96, 99, 106. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 109 (control): rtl/sme_pass_tracker.sv:53: u_core_reset_sync.u_sync.stage2 stuck at 1 as the condition of 'if (reset) begin', in the logic of u_pass_tracker.valid_delay
   PASS  drc          3 of 3 items passed, 4892 s
           note: the deck ran on 304 of the die's 1520 windows; --seed draws others
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sme_engine: 31 passed; not applicable: antenna, rebuilt, faults

The engine's mutants came out at 100% (30 of 30) and 95% in the control logic
(19 of 20), as in the working build: mutant 109 survives for the reason in the
verification plan (The draw), and the draw set 96, 99 and 106 aside by rule.
The frozen check's one allowed change is the clock pin of
``spare_sequencer_flop_0``, moved to the ``pclk`` leaf net to hold STATUS.sat.

Project checks
--------------

Every own check and fault run passed:

.. code-block:: text

   PASS sme_tile hold buffers: 1787 cells, 130.3 um2, 3.41% of 3816.2 um2 of cell area (under 8%)
   PASS sme_tile SLVT: 625 of 27170 cells, 2.30% (at most 28%)
   sme_engine spare cells, not counted: 306 cells, 37.5 um2 (18 TIELOx1, 36 SDFHx1, 54 NAND2x1, 54 NOR2x1, 18 AOI21x1, 18 OAI21x1, 18 AOI22x1, 18 OAI22x1, 36 INVx2, 36 BUFx2)
   PASS sme_engine hold buffers: 2621 cells, 191.1 um2, 5.33% of 3583.9 um2 of cell area (under 8%)
   PASS sme_engine SLVT: 5494 of 24723 cells, 22.22% (at most 28%)
   scan: engine chain 8 (scan_in[8] through 0 tile segments and 0 turn-around flops): 1877 flops, 0 inverters, reads back inverted, 4684 bits match
   scan: engine chain 9 (scan_in[9] through 0 tile segments and 0 turn-around flops): 1884 flops, 0 inverters, reads back true, 4677 bits match
   scan: engine chain 10 (scan_in[10] through 0 tile segments and 0 turn-around flops): 171 flops, 0 inverters, reads back inverted, 6390 bits match
   scan: PASS
   flat check: func  SS setup wns    27.07 tns       0.00  hold wns    14.72 tns       0.00
   flat check: func  FF setup wns   278.12 tns       0.00  hold wns     1.59 tns       0.00
   flat check: shift SS setup wns   692.49 tns       0.00  hold wns    14.72 tns       0.00
   flat check: shift FF setup wns   821.76 tns       0.00  hold wns     1.59 tns       0.00
   flat check: PASS
   compare: func setup 10620 pins compared, 356 without a path in either, worst difference 2.85 ps
   compare: func hold 10620 pins compared, 356 without a path in either, worst difference 1.02 ps
   clock check: PASS insertion 554.9 ps at u_result_fifo/g_entry[23].entry[16]$_DFF_P_/CLK, limit 595 ps
   clock check: PASS skew 65.9 ps over all clk registers, limit 100 ps
   engine view: PASS, every port within 20.0 ps and hold at most 2.0 ps optimistic
   engine view fault check: PASS, the comparison gives pwdata[1] as over after a 25.0 ps shift, and no other port moved or changed its result (0 others fail before and after)
   patch cones: 2 registers changed, 0 undecided, 296 proofs
   patch plan: PASS, flow/sme_engine/patch_1_2.tcl equals the script written from the resynthesized RTL
   patch plan fault: PASS, the comparison fails on a script with one gate output renamed
   placed components that differ: 0
   layers whose shapes changed: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   handoff: 46 files in build/handoff, listed in build/handoff/MANIFEST.txt
   handoff sdc: 36 passed, 0 failed
   handoff sdc fault: the check failed as expected on each fault
   interfaces: PASS sme_tile, every group timed and the worst slack of each corner within 1.0 ps of sign-off
   interfaces: PASS sme_engine, every group timed and the worst slack of each corner within 1.0 ps of sign-off
   interfaces fault: the table failed on a results file with an unreadable slack as expected

The patch script written again from the resynthesized RTL in the clean build
equals the committed ``flow/sme_engine/patch_1_2.tcl``, so the patch is made
from committed files and its generator agrees with it. The flat timing, the
tile views against flat timing and the clock figures equal the working
build's.

What changed from release 1.1
-----------------------------

.. list-table:: Release 1.2 against release 1.1, both from their release runs
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.1 (a42ee67)
     - Release 1.2 (ac77f63)
   * - STATUS
     - [0] idle, [1] core_reset, [2] align_err; a write with any bit other
       than [2] ends with pslverr
     - [3] sat added, W1C, reported with its pass; pslverr for any bit other
       than [2] and [3]
   * - Registers of the RTL
     - 3,924
     - 3,932: ``pass_sat``, ``sat_queue[0]`` to ``[3]``, ``sat_seen``,
       ``snapshot_sat`` on ``clk``, ``sat`` on ``pclk``
   * - Spare cells used
     - none of 306
     - 120 (8 flops, 84 gates of the change, 28 buffers as hold delays), 168
       left besides the 18 tie cells
   * - Masks changed
     -
     - M1 to M7 and V1 to V6 (the M1 changes are V1 landings); M8, M9, V7 to
       V9, every base layer and the whole tile unchanged
   * - Cells added, removed, resized or moved (``frozen``)
     -
     - none; 234 nets routed again, one spare flop's clock pin moved to the
       ``pclk`` leaf net
   * - Engine setup at SS, ``func`` (sign-off)
     - +34.3 ps
     - +27.1 ps (the new saturation path)
   * - Engine hold at FF (sign-off)
     - +0.6 ps (scan hop in the requantizer of row 0)
     - +1.6 ps (the ``pclk`` scan hop from the STATUS.sat flop to
       ``pass_count[1]``)
   * - Engine setup at SS, ``shift`` (sign-off)
     - +693.8 ps
     - +692.5 ps
   * - Power at TT on the workload
     - 228.2 mW
     - 228.0 mW
   * - Engine cell area, spares included
     - 3,621.5 um2
     - 3,621.5 um2 (no cell added)
   * - Die area
     - 151,415.3 um2
     - 151,415.3 um2
   * - Scan chains 8, 9 and 10
     - 1,877, 1,877 and 170 flops
     - 1,877, 1,884 and 171 flops
   * - Engine mutants, all and control logic
     - 100% and 90%
     - 100% and 95% (survivor 109)

Not run or left open
--------------------

- One pin stays below the patch stage's 5 ps hold target at FF: the ``pclk``
  scan hop from the STATUS.sat flop to ``pass_count[1]`` (+1.6 ps, met at
  sign-off), with no free spare buffer or inverter pair within 40 um. The APB
  cluster has no spare left, and the spare field has no ``pclk`` flop.
- The new saturation path sets the engine's worst setup at SS (+27.1 ps, against
  +34.3 ps in release 1.1). The patch planner took the nearest free gate
  cluster by cluster, so the path runs through four clusters.
- Sign-off DRC drew its default windows (tile 36 of 80, engine 304 of 1,520).
  No further draws ran on release 1.2's engine, whose M1 to M7 changed.
- The floorplan and scan target check reads the placed base, so its spare-cell
  figure and its length of chain 10 (170 flops) are release 1.1's; ``make
  sim-scan`` counts 171 on the patched engine. The share check counts every
  ``spare_*`` cell apart, so the 28 spare buffers that now delay hold paths are
  not in its hold-buffer share.
- ``make report-turn-clock`` is not part of ``make signoff`` and did not run
  here.
- The engine's sign-off reads the tile's late view at SS, so its hold at SS
  through the tiles is optimistic, as in release 1.1; flat timing covers it.
