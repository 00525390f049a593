Release 1.2 working build: STATUS.sat in metal on release 1.1's layout
======================================================================

This record covers the working build of release 1.2. The engine's base was
built again from synthesis with release 1.1's RTL of the five changed units
(``rtl/release_1_1``) and gave release 1.1's final DEF (sha256 3bc458b4...,
``make check-base``), and the tile's final DEF stayed release 1.1's (sha256
d6d10a75...). The patch was then made on that base by the patch stage, in two
rounds, and the patched engine was signed off with ``--record``. Each figure
below names the run that gave it. The release run of release 1.2, one ``make
signoff`` of commit ac77f63 from a clean checkout, came later and built the
same layouts (run record *Release 1.2*).

The change
----------

The functional patch comes from the synthesized netlist of the current RTL
(``make patch-plan-engine``). Its analysis found 8 new registers and 2
registers with a new next state, and 12 registers of the core's status snapshot
that synthesis had renamed (``status_snapshot`` to ``snapshot``), each proved
equal to its base register. The requantizers' product registers were left to
sign-off's proofs, since the change does not reach them. The new logic cut at
base nets came to 84 cells of the spare kit after mapping, and the two changed
registers each take their base next state with one term removed or added.

.. code-block:: text

   patch cones: base 25045 cells, 3968 registers; new 15275 cells, 3932 registers
   patch cones: 12 registers renamed, 8 new
   patch cones: 2 registers changed, 0 undecided, 296 proofs
   patch cones: 3120 vectors added around solver models
   patch plan: 84 gates and 8 flops on spares, about 3092 um of input wire

The patch stage ran two rounds. The first read the base's extraction, made the
functional change, buffered the nine pins that it read below 5 ps of hold at FF
(the scan hop in the requantizer of row 0 at +0.6 ps among them, now on
``spare_column_11_buf_0``), and put spare buffers in the new scan hops. The
second read the first round's extraction and buffered six more pins. It then
stopped, because the one pin left below 5 ps had no free spare within 40 um.

.. code-block:: text

   timing: round 1 start FF setup wns 281.2 tns 0.0 hold wns 0.6 tns 0.0
   patch: round 1 uses 114 spare cells, routes 206 nets again and 0 released
   patch timing: 7_patch_1 setup 27.1 ps at SS, hold 1.6 ps at FF, 7 pins below 5 ps, 6 of them fixable
   patch: round 2 uses 6 spare cells, routes 17 nets again and 0 released
   patch timing: u_apb_regs/pass_count[1]$_SDFF_PP0_/SI hold 1.6 ps, setup 9860.0 ps, no free spare buffer or inverter pair within 40 um
   patch timing: 7_patch_2 setup 27.1 ps at SS, hold 1.6 ps at FF, 1 pins below 5 ps, 0 of them fixable

The worst setup path at SS after the patch is the new saturation path: from
``shifted[0]`` of the requantizer of row 0 through its existing range logic into
six spare gates in four clusters (``requantizer_r1``, ``column_12``,
``requantizer_r0``, ``apb_regs``) to the queue flop on ``spare_column_10_flop_0``,
+27.1 ps. The nearest-spare placement took the first free gates cluster by
cluster, so the path runs from y = 118 um to 190 um and back. The worst hold pin
at FF is the ``pclk`` scan hop from the new STATUS.sat flop to
``pass_count[1]``, +1.6 ps, which has one spare buffer and no free spare left
within 40 um.

.. list-table:: Shapes by layer, base DEF against final DEF (``make patch-report-engine``)
   :header-rows: 1
   :widths: 20 20 30 30

   * - Layer
     - Shapes
     - Statements removed
     - Statements added
   * - M1 (via landings)
     - changed
     - 444
     - 561
   * - V1
     - changed
     - 444
     - 561
   * - M2
     - changed
     - 2,657
     - 3,802
   * - V2
     - changed
     - 1,157
     - 1,846
   * - M3
     - changed
     - 2,317
     - 4,543
   * - V3
     - changed
     - 189
     - 963
   * - M4
     - changed
     - 316
     - 2,151
   * - V4
     - changed
     - 6
     - 392
   * - M5
     - changed
     - 9
     - 636
   * - V5
     - changed
     - 0
     - 24
   * - M6
     - changed
     - 0
     - 43
   * - V6
     - changed
     - 0
     - 4
   * - M7
     - changed
     - 0
     - 6
   * - M8, M9
     - same
     - 0
     - 0

A respin of this change therefore cuts the masks of M1 to M7 and V1 to V6. The
M1 changes are the landings of new V1 vias on cell pins, and no placed component
differs. The frozen check confirms that M8, M9 and V7 to V9 are unchanged.

.. image:: img/sme_engine_column_1_2.png
   :width: 200
   :alt: Control column of the release 1.2 working build with the 120 used spare cells marked in red

The picture shows the control column (x from 0 to 40 um, the whole height of
the die) with its signal wiring, and each used spare cell boxed in red
(``make patch-report-engine``).

Sign-off of the working build
-----------------------------

The tile's sign-off (``signoff run signoff/sme_tile.toml --record``) gave
SIGNOFF PASS with 27 checks. Only its power figure moved, from 13.77 to
13.76 mW, with the bench's new runs. The engine's sign-off ran with
``--record`` and wrote its figures to ``runs/signoff.csv``. It passed 29 checks
and failed ``crossings``, because the new bit from ``clk`` (the core's held
snapshot bit) to ``pclk`` (STATUS.sat) had no ``[[crossing]]`` entry. With the
entry added as a qualified crossing, ``--only crossings`` passed 9 of 9 items.
The full engine sign-off ran again in the release run (run record *Release
1.2*).

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 106 s
   PASS  frozen       11 of 11 items passed, 231 s
           note: clock_tree: frozen.except allows 1 changes
   FAIL  crossings    7 of 8 items passed, 421 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: spare_sequencer_flop_1 (clk) to spare_sequencer_flop_0 (pclk).
   PASS  slack        30 of 30 items passed, 521 s
   PASS  rtl          6 of 6 items passed, 560 s
   PASS  mutants      2 of 2 items passed, 2310 s
   PASS  drc          3 of 3 items passed, 4228 s
   SIGNOFF FAIL sme_engine (not signed off): 29 passed; failed: crossings; not applicable: antenna, rebuilt, faults, record

   PASS  crossings    9 of 9 items passed, 79 s

.. list-table:: Engine figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 working build
     - Release 1.2 working build
   * - Setup at SS, ``func``
     - +34.3 ps
     - +27.1 ps
   * - Hold at FF
     - +0.6 ps
     - +1.6 ps
   * - Setup at SS, ``shift``
     - +693.8 ps
     - +692.5 ps
   * - Cell area (spares included)
     - 3,621.5 um2
     - 3,621.5 um2
   * - Wire length
     - 161,622 um
     - 165,071 um
   * - Power at TT on the workload
     - 228.2 mW
     - 228.0 mW
   * - Worst static IR drop
     - 1.08%
     - 1.08%
   * - Timed endpoints
     - 32,355
     - 32,387
   * - Registers of the RTL
     - 3,924
     - 3,932
   * - Mutants, all and control logic
     - 100% and 95%
     - 100% and 95% (survivor 109)

The hold figure of release 1.1 was the scan hop in the requantizer of row 0,
which now reads above 5 ps behind ``spare_column_11_buf_0``. The mutants check
drew the same control-logic mutants as release 1.1 (mutant 109 survives for the
reason in the verification plan, and 96, 99 and 106 were set aside this time).

The project's checks on the patched engine
------------------------------------------

The project's own checks and their fault runs ran on the patched engine of the
working build, each from its ``make`` target:

.. list-table:: Own checks of the release 1.2 working build
   :header-rows: 1
   :widths: 34 46 20

   * - Check
     - Figure
     - Result
   * - ``make flat-timing``
     - ``func`` setup +27.07 ps at SS, hold +1.59 ps at FF; ``shift`` setup
       +692.49 ps, hold +1.59 ps
     - PASS
   * - ``make check-model-flat``
     - tile views within 2.85 ps on setup, hold at most 1.02 ps optimistic,
       10,620 pins in ``func``
     - PASS
   * - ``make check-engine-view``
     - setup within 3.7 ps, hold at most 0.7 ps optimistic, 5,634 to 5,647 of
       5,648 ports
     - PASS
   * - ``make check-clock``
     - insertion 554.9 ps, skew 65.9 ps, tile latency 146.9 to 165.1 ps at SS
     - PASS, 18 checks
   * - ``make sim-scan``
     - chains 8, 9 and 10 at 1,877, 1,884 and 171 flops, every chain reads back
     - PASS
   * - ``make check-targets``, ``make check-shares``, ``make sim-xreset``,
       ``make sim-latency``
     - as in release 1.1 (hold buffers 5.33% and SLVT 22.22% of the engine's
       cells, spares apart)
     - PASS
   * - ``make check-patch-plan-engine``
     - the committed patch script equals the one written again from the RTL
     - PASS
   * - Fault runs of each check above
     - each check failed on its damaged input
     - PASS

The floorplan and scan target check reads the placed base (``3_place.odb``), not
the patched engine, so its spare-cell figure is release 1.1's. The share check
counts every cell named ``spare_*`` apart, so the 28 spare buffers that
now delay hold paths are not in its hold-buffer share.

What changed from release 1.1
-----------------------------

.. list-table:: Release 1.1 against the release 1.2 working build
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.1
     - Release 1.2 working build
   * - Registers
     - 3,924 in the RTL
     - 3,932: ``pass_sat``, ``sat_queue[0]`` to ``[3]``, ``sat_seen``,
       ``snapshot_sat`` on ``clk``, ``sat`` on ``pclk``
   * - Spares used
     - none of 306
     - 120 (8 flops, 84 gates of the change, 28 buffers as hold
       delays), 168 left
   * - Masks changed
     -
     - M1 to M7 and V1 to V6; M8, M9 and V7 to V9 unchanged
   * - Engine setup at SS, ``func``
     - +34.3 ps
     - +27.1 ps
   * - Engine hold at FF
     - +0.6 ps
     - +1.6 ps
   * - Power on the workload at TT
     - 228.2 mW
     - 228.0 mW
   * - Cell area, spares included
     - 3,621.5 um2
     - 3,621.5 um2 (no cell added)
   * - Die area
     - 151,415.3 um2
     - 151,415.3 um2

The checks that read the sign-off reports ran on the two recorded sign-offs:
the interface timing report passed at both levels (the engine's worst setup at
SS and hold at FF equal sign-off's, +27.069 and +1.592 ps), the hand-off SDC
check passed 36 of 36, and the hand-off package holds 46 files, each with its
fault run failing as it must.
