Release 1.3 working build
=========================

Release 1.3 lowers the engine's power on its sustained workload, with the RTL,
the ports, the outline, the pins and the clock of release 1.2. The breakdown of
release 1.2's sign-off (run record *Release 1.3 power breakdown*) put a third
of the tile's power in its clock tree, so the measure is a new tree for the
tile. The engine is built again from the same RTL, with STATUS.sat synthesized
like any other logic and spare flops on ``pclk`` beside the APB registers.

This record covers the working build in ``build/`` of the main checkout, with
four threads for the stages and eight for the pinned routing stages. The tile
was built twice from its clock tree stage on; the engine once, on the second
tile. Each level's sign-off ran with ``--record`` and wrote
``runs/signoff.csv``.

.. image:: img/sme_tile_route_1_3.png
   :width: 300
   :alt: Routed tile of release 1.3

Tile clock tree
---------------

Release 1.2's tree builder made an H-tree below each of the tile's 53 clock
branches and clustered its sinks by the BUFx16f's load limit. Its log shows
the split of a lane's window copies down to eight registers a buffer:

.. code-block:: text

   [INFO CTS-0051] Sink buffer is BUFx16f_ASAP7_75t_SL.
   [INFO CTS-0010]  Clock net "g_lane\[0\].u_lane/u_window_gate.gated_clk" has 128 sinks.
       Sinks per sub-region: 8

That gave 469 BUFx16f for 3,247 registers, 103 BUFx12f balance buffers and 282
dummy loads, 4.409 mW of the tile's 13.756 mW. The new stage
(``flow/sme_tile/cts.tcl``) keeps the root, the trunk, the clock gates and the
three ungated stand-in buffers, and below each branch splits the registers by
halving into equal groups of at most 24, each driven by one BUFx4f at its
centre. Leaves below a gate that drives one leaf buffer come about 40 ps before
those below a gate that drives six across a lane, so small BUFx2 pads go
ahead of the early leaf buffers, one more on each pass, until every leaf is
within 6 ps of the latest.

Each try was judged on the clock tree stage's database with the workload's
activity carried over from release 1.2's sign-off power run (the method of
``make power-carried-tile``, which was committed after the first tries), and
with the stage's own timing read at SS and FF.

.. list-table:: Tile clock tree tries at the clock tree stage
   :header-rows: 1
   :widths: 34 12 12 14 14 14

   * - Tree
     - Power mW
     - Clock tree and gates mW
     - Latency at SS, ps
     - Setup at SS, ps
     - Hold at FF, ps
   * - Release 1.2, H-tree of BUFx16f
     - 13.445
     - 4.181
     - 173.8 to 189.7
     - -1.5
     - +10.0
   * - Leaves on k-means groups, BUFx12f balance buffers at branch roots
     - 10.777
     - 1.497
     - 151.9 to 181.6
     - -3.9
     - +8.9
   * - Leaves on equal groups, pads ahead of leaves on placement estimates
     - 10.483
     - 1.195
     - 164.0 to 182.2
     - +1.4
     - +9.7
   * - The same, pads on global route estimates (built)
     - 10.347
     - 1.130
     - 155.3 to 174.7
     - -6.0
     - +10.0

``make power-placed-tile``, which simulates the workload on each database's own
netlist (run record *Tile power at placement*), reads the built tree's clock
tree database at 10.677 mW against 13.851 mW for release 1.2's, a saving of
3.17 mW against 3.10 mW on carried-over activity.

K-means gave groups of 4 to 40 registers, and 122 balance buffers of the old
size at the branch roots. A first try of pads at the branch roots put a weak
BUFx2 in front of a gate's whole net and moved the latest registers from 171.7
to 200.0 ps. Pads ahead of each leaf buffer drive one short net.

The first routed tile, with pads on placement estimates, read 136.4 to 166.3 ps
at SS on its extraction, a spread of 30.0 ps against 18.2 ps on the estimates.
The leaves that had set the target, those below the gates of the L2 rows and
the window copies, came out first:

.. code-block:: text

   leaf clk_leaf_buffer_1281747 sinks 21 mean 137.1 gate g_lane[1].u_lane/u_stage2_gate.u_icg gatefan 5
   leaf clk_leaf_buffer_761695 sinks 21 mean 165.5 gate clk_pad_buffer_2762055 gatefan 1

Placement estimates read those long gate nets about 25 ps slower than the
extraction. The pad passes now read a global route of the placed tile, which
left 236 pads and a routed spread of 25.0 ps (134.9 to 159.9 ps at SS).

Window hop margins
------------------

Review finding R17 asks that a new tile keep the window hops' margins of
release 1.2, +4.3 ps of setup at SS and +1.3 ps of hold at FF. The first routed
tile's recorded sign-off read +3.9 ps and +6.2 ps. The worst path ran through
six RVT delay buffers that the clock tree stage and hold repair had put ahead
of the window input buffer:

.. code-block:: text

   0.0039 Startpoint: win_in_data[42] (input port clocked by clk) Endpoint: win_out_data[42]$_DFF_P_

The tile's ECO now swaps the last RVT BUFx2 of such a chain for its LVT twin
of the same footprint where setup is short and hold allows it
(``eco_trade_port_hold`` in ``flow/common/eco.tcl``). In the second build it
swapped five:

.. code-block:: text

   eco: win_in_data[67] setup 0.9 hold 12.3, port_hold2414 swapped to BUFx2_ASAP7_75t_L
   eco: 20 new, resized or moved cells, 14 hold buffers, 5 port delay buffers swapped, 996 nets rerouted

The second tile's recorded sign-off reads +9.3 ps of setup at SS and +5.9 ps of
hold at FF over all paths, and +9.3 ps and +6.4 ps on the window inputs.

Tile against release 1.2
------------------------

Release 1.2's figures are its release run's; release 1.3's come from the
recorded sign-off of this build (``build/signoff/sme_tile``), the tile's final
stage log and ``make power-breakdown`` on that sign-off.

.. list-table:: Tile
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2
     - Release 1.3 working build
   * - Power on the workload at TT
     - 13.756 mW
     - 10.595 mW (-23.0%)
   * - Clock tree buffers and inverters
     - 815 cells, 4.409 mW
     - 409 cells, 1.251 mW
   * - Clock gates
     - 0.121 mW
     - 0.146 mW
   * - Flops, clock pins
     - 2.092 mW
     - 2.106 mW
   * - Flops, data and outputs
     - 2.142 mW
     - 2.144 mW
   * - Combinational logic
     - 4.988 mW
     - 4.945 mW
   * - Leakage
     - 0.049 mW
     - 0.021 mW
   * - Window copies with their clock branch
     - 1.162 + 1.153 mW
     - 1.167 + 0.293 mW
   * - L2 rows with their clock branch
     - 0.847 + 0.600 mW
     - 0.851 + 0.236 mW
   * - Cells, cell area (fill and taps apart)
     - 27,170, 3,816.2 um2
     - 26,645, 3,645.1 um2
   * - SLVT cells
     - 625 (2.30%), all in the clock
     - 459 (1.72%), all in the clock
   * - Hold buffers
     - 1,787 cells, 0.487 mW, 3.41% of cell area
     - 1,645 cells, 0.449 mW, 3.14% of cell area
   * - Port hold buffers
     - 542
     - 565
   * - Latency at SS, the tile's own reading
     - 152.5 to 172.1 ps
     - 134.9 to 159.9 ps
   * - Setup at SS, hold at FF
     - +4.3 ps, +1.3 ps
     - +9.3 ps, +5.9 ps
   * - Window inputs, setup at SS and hold at FF
     - +4.3 ps, +1.3 ps
     - +9.3 ps, +6.4 ps
   * - Signal wire length
     - 112,312 um
     - 109,886 um
   * - Static IR drop
     - 0.31%
     - 0.265%
   * - Pins against release 1.2's abstract
     -
     - 687 signal and 2 supply pins equal (``make check-pins``)

The clock tree's switching share rose (0.756 of 1.251 mW) because the leaf
nets are longer, but its internal power fell from 3.129 to 0.490 mW.

Tile DRC windows
----------------

Sign-off's DRC runs the kit's deck on 36 of the tile's 80 windows (a grid of 8
by 10). Five further draws ran with ``signoff run signoff/sme_tile.toml --only
drc --seed N`` (N = 1 to 5), each in its own output folder, and each window was
located from the middle of its small shapes. None found a marker on a judged
rule.

.. list-table:: Tile DRC windows
   :header-rows: 1
   :widths: 40 20 20 20

   * - Draw
     - Windows
     - Union
     - Markers on judged rules
   * - Recorded sign-off (no seed)
     - 36
     - 36
     - 0
   * - Seed 1
     - 36
     - 58
     - 0
   * - Seed 2
     - 36
     - 66
     - 0
   * - Seed 3
     - 36
     - 70
     - 0
   * - Seed 4
     - 36
     - 73
     - 0
   * - Seed 5
     - 36
     - 74
     - 0

The six windows that no draw took are those of the bottom row at columns 0
and 3 to 7, the same six as in release 1.1.

Engine
------

.. image:: img/sme_engine_route_1_3.png
   :width: 600
   :alt: Routed engine of release 1.3

The engine was built once, from synthesis of the current RTL to GDS, on the
second tile's views. Its flow is release 1.1's again, without the base and
patch stages of release 1.2. The spare field holds 306 cells in 18 clusters,
none used, and the two spare flops of the cluster beside the APB registers sit
on the ``pclk`` tree (``spare_apb_regs_flop_0`` and ``_1``, 173 ``pclk``
registers at 120.4 to 129.6 ps at SS after the clock tree stage).

The tile's registers now sit earlier behind its clock pin, so the engine's
tree reads a wider spread of tile latency. The final stage's log:

.. code-block:: text

   clock: extracted SS tile clock pins 343.2 to 352.1 ps, spread 8.9 ps
   clock: extracted SS tile registers 464.3 to 508.9 ps (internal 121.1 to 156.8), mean 485.6 ps
   clock: extracted SS insertion 534.3 ps, skew over all registers 76.9 ps
   timing: extracted SS setup wns 29.6 tns 0.0 hold wns 10.8 tns 0.0
   timing: extracted FF setup wns 263.7 tns 0.0 hold wns 4.8 tns 0.0

The recorded sign-off (``signoff run signoff/sme_engine.toml --record``)
passed 28 checks and failed one item, the pending row of the power goal,
which nothing failed under any more:

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row sme_engine:goals:power_mw: remove the row
   figures: bench_pass_cycles=64 ... power_mw=177.3 period_ns=1 setup_slack_ns=0.02924 hold_slack_ns=0.004822
   SIGNOFF FAIL sme_engine (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults, record

The row was removed (``signoff/pending`` no longer exists), and a run of
``--only bench,size,placement,power,goals`` judged the goals again without
it:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s

The whole engine sign-off was not run again.

.. list-table:: Engine
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2
     - Release 1.3 working build
   * - Power on the workload at TT
     - 228.03 mW
     - 177.30 mW (-22.2%)
   * - Control column's own cells
     - 7.94 mW
     - 7.78 mW
   * - Tiles, 16 times each tile's own run
     - 220.09 mW
     - 169.52 mW
   * - Control column clock, sequential and combinational power
     - 2.14, 1.88, 3.93 mW
     - 2.08, 1.89, 3.81 mW
   * - Placed cells, cell area
     - 25,029, 3,621.5 um2
     - 24,767, 3,597.3 um2
   * - Hold buffers (``make check-shares``)
     - 5.33% of cell area, spares apart
     - 5.01%, no spare used
   * - SLVT cells
     - 22.22%
     - 21.81%
   * - Setup at SS, hold at FF, ``func``
     - +27.1 ps, +1.6 ps
     - +29.2 ps, +4.8 ps
   * - Setup at SS, hold at FF, ``shift``
     - +692.5 ps, +1.6 ps
     - +684.3 ps, +4.8 ps
   * - Flat timing, ``func``
     - +27.1 ps, +1.6 ps
     - +28.0 ps, +4.8 ps
   * - Insertion delay and block skew at SS (``make check-clock``)
     - 554.9 ps, 65.9 ps
     - 547.6 ps, 83.0 ps
   * - Tile clock latency at SS, every instance
     - 146.9 to 165.1 ps
     - 129.4 to 154.4 ps
   * - Tile view against flat timing (``func``)
     - setup within 2.9 ps, hold at most 1.0 ps optimistic
     - setup within 2.8 ps, hold at most 0.9 ps optimistic
   * - Engine view against the engine's timing
     - setup within 3.7 ps, hold at most 0.7 ps optimistic
     - setup within 4.0 ps, hold at most 1.2 ps optimistic
   * - Static IR drop
     - 1.08%
     - 0.835%
   * - Scan chains of the control column
     - 1,877, 1,884 and 171 flops
     - 1,880, 1,881 and 171 flops
   * - Coverage, mutants
     - 100% and 100%, 100% and 95%
     - 100% and 100%, 100% and 95% (survivor 109)
   * - DRC windows drawn, markers on judged rules
     - 304 of 1,520, none
     - 304 of 1,520, none

Every own check of ``make own-checks`` passed with its fault run (targets on
the final databases, shares, the reset, latency and scan simulations, flat
timing, model-to-flat, clock, engine view).

After the sign-offs, ``make after-signoff`` built the hand-off package (46
files), and the checks that read the sign-off reports passed with their fault
runs: the pin check (tile 687 signal and 2 supply pins, engine 5,650 and 2,
each equal to release 1.2's abstract), the hand-off SDC check (36 passed, 0
failed, every slack equal to sign-off's) and the interface report (both levels
within 1.0 ps of sign-off).

.. code-block:: text

   PASS sme_engine outline 759.888 x 199.260 um and signal pins: 5650 compared, equal to release 1.2
   handoff sdc: 36 passed, 0 failed
   interfaces: PASS sme_engine, every group timed and the worst slack of each corner within 1.0 ps of sign-off

What failed or went unchecked
-----------------------------

- No ``make signoff`` of one commit from a clean checkout ran for release
  1.3. The layouts here were built in steps in one build folder, the tile's
  clock tree and ECO stages twice as their scripts changed.
- The engine's full sign-off did not run again after the pending row was
  removed. The tile's recorded mutant figure (100% and 100%) counts its own
  bench, which a release run leaves out.
- The tile's latency floor margin is 9.4 ps (129.4 ps against 120 ps) and
  the block skew margin 17.0 ps. The leaves' routed spread (25.0 ps) is wider
  than the 19 ps that the pads matched on global route estimates.
- The clock transition at the tile's registers is 45.2 ps at TT against the
  sign-off limit of 60 ps, up from 21.0 ps.
- No further DRC draw ran on the engine.
