Release 1.0: scan turn-around flops and a repeatable engine
===========================================================

This record covers the engine built again with a turn-around flop in each of
the eight scan turn-arounds and without ``optimize_mirroring`` in its placement,
the check that the engine's layout no longer follows the environment, and the
release sign-off of both levels on a clean checkout.

Turn-around flops
-----------------

The model-to-flat comparison had read the tile's view 26.1 ps pessimistic on
the four pins of the scan turn-around at column 7 in each mode (*Clean-checkout
make signoff*). That hop left a tile instance and came back into it, so flat
timing credited the clock path shared inside the tile and the view could not.
The placement script now puts a plain flop (``scan_turn_rR_S``, DFFHQNx1) between
``scan_e_out[S]`` and ``scan_w_in[S]`` of each column 7 tile, beside the two pins
in the east end, where the chains are stitched. The clock-tree script clocks
the eight flops from the input of the column 7 tap through a buffer in the east
end and a BUFx8 for each row, and pads that branch to the earliest column 7 tile
register on its estimate. The specification (Scan, Turn-around flops) gives the
choice of a flop over a lock-up latch, and the design review rows T1 to T6 hold
the review of the change.

Two trial trees came first. One BUFx4 for all eight flops gave them 84 to
105 ps of clock slew at TT, and padding them to the mean tile register latency
overshot by 11.6 ps and left 22 ps of hold out of the tile at FF. Row buffers on
the column 7 tap's own net spread the tile clock pins to 25.6 ps at SS. The
branch from the tap's input kept the pins at 7.2 ps.

On the final layout of the working build, flat timing gives these margins on
the turn-around paths. No hold buffer was put on them at any stage, so the hold
is met by the clock placement alone.

.. list-table:: Turn-around paths, flat timing of the final layout
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Hold at FF
     - Setup at SS (func)
   * - Column 7 tile to turn-around flop (``scan_e_out``)
     - +53.3 to +64.0 ps
     - +760.4 ps or more
   * - Turn-around flop to column 7 tile (``scan_w_in``)
     - +52.0 to +53.6 ps
     - +673.9 ps or more

The flat clock check reads the turn-around flops as the earliest ``clk``
registers after routing, at 464.5 ps at SS without derate (``scan_turn_r0_2``),
33 ps ahead of the earliest tile register at 497.5 ps. On the clock tree's own
estimate they had stood 4.5 ps behind the earliest tile register (513.0 against
508.5 ps), so the routed turn-around branch came out about 37 ps earlier
against the tiles than estimated. The skew over all ``clk`` registers is
therefore 89.4 ps at SS against the 100 ps limit, where it was 58.1 ps in the
clean run of 72c2cf6. The section *Turn-around branch clock* below gives the
cause.

Model against flat timing
-------------------------

.. code-block:: text

   compare: func setup 10620 pins compared, 356 without a path in either, worst difference 4.55 ps
   compare: func hold 10620 pins compared, 356 without a path in either, worst difference 15.73 ps
   compare: shift setup 10628 pins compared, 348 without a path in either, worst difference 4.55 ps

.. list-table:: Model-to-flat comparison, worst difference on any tile pin
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (clean run of 72c2cf6)
     - After (working build)
   * - Setup at SS, func and shift
     - 26.1 ps on 4 pins over 20 ps
     - 4.55 ps
   * - Hold at FF, func and shift
     - 15.7 ps
     - 15.73 ps

The worst hold difference stays on the westbound scan hops between tiles, where
the view's clock-to-output arc carries one value for min and max analysis.

Repeatable engine layout
------------------------

``optimize_mirroring`` had flipped one flop of the engine depending on the
process environment. Without it, the engine was built twice from the same
commit (6486b94) and the same tile views. One build ran in the working checkout
with 39 environment variables. The other ran in a clone at another path with
``env -i`` and only PATH, HOME (empty), FLOW_HOME, PDK_ROOT and PYTHON_EXE,
and synthesized and floorplanned the engine afresh. The DEF written from each
stage's database is identical between the two, and so is the final SPEF apart
from its date line.

.. list-table:: Engine stages of the two builds
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - DEF size
     - Result
   * - ``3_place``
     - 19,156,923 bytes
     - identical
   * - ``4_cts``
     - 17,576,421 bytes
     - identical
   * - ``5_1_grt``
     - 20,570,124 bytes
     - identical
   * - ``5_route``
     - 111,414,768 bytes
     - identical
   * - ``6_eco``, ``6_eco2``
     - 111,593,985 and 111,633,775 bytes
     - identical
   * - ``final``
     - 111,633,775 bytes (sha256 7e68c6a3...)
     - identical

The clean clones of both release runs below made the same engine a third and
a fourth time, the second on another machine.

Release run
-----------

A fresh clone of commit 7106cc6 ran one ``make -j2 signoff`` with an empty HOME
and only PATH, HOME, FLOW_HOME, PDK_ROOT and PYTHON_EXE in the environment, on
a machine whose build folder started empty (15:00 to 19:24, 264 minutes). It built both
levels from synthesis to GDS, ran the release sign-off of each level, every
own check with its fault run, the interface report, the hand-off SDC check
and the hand-off package, and make exited 0. Nothing in the clone changed
during the run. This is the release run of release 1.0.

The tile and the engine came out identical to the working build and to the
earlier release run below: the DEF of each final database is the same (engine
sha256 7e68c6a3..., tile d6d10a75...), so every figure of the layouts repeats.

.. image:: img/sme_engine_route.png
   :alt: Routed engine of release 1.0

Both release sign-offs gave SIGNOFF PASS:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS sme_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sme_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` reads not applicable in a clone outside the project's working folder.
The project's own checks and every fault run passed, and the checks that read
the sign-off reports and the hand-off package followed:

.. code-block:: text

   flat check: PASS
   compare: PASS, every tile pin within 20.0 ps
   clock check: PASS insertion 554.0 ps at u_result_fifo/g_entry[34].entry[15]$_DFF_P_/CLK, limit 595 ps
   clock check: PASS skew 89.4 ps over all clk registers, limit 100 ps
   scan: PASS
   handoff sdc: 36 passed, 0 failed
   interfaces: PASS sme_engine, every group timed and the worst slack of each corner within 1.0 ps of sign-off
   lef: build/handoff.tmp/sme_engine/sme_engine.lef matches the pin order, with supply pins on M8 and M9 and obstructions on M1 to M7

.. list-table:: Release 1.0 against the clean run of 72c2cf6
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - 72c2cf6
   * - Tile setup at SS, hold at FF (sign-off)
     - +4.3 ps, +1.3 ps
     - +4.3 ps, +1.3 ps
   * - Engine setup at SS, hold at FF, func (sign-off)
     - +51.4 ps, +4.7 ps
     - +46.0 ps, +4.8 ps
   * - Engine setup at SS, hold at FF, shift (sign-off)
     - +690.5 ps, +4.7 ps
     - +704.6 ps, +4.8 ps
   * - Flat timing, func and shift
     - +51.4 ps and +690.5 ps at SS, +4.2 ps at FF
     - +48.7 ps and +704.6 ps at SS, +4.9 ps at FF
   * - Model against flat timing, setup and hold
     - within 4.55 ps and 15.73 ps
     - 26.1 ps on 4 pins, 15.7 ps
   * - Engine cell area, power at TT, IR drop
     - 3,572.0 um2, 228.1 mW, 1.08%
     - 3,561.5 um2, 228.0 mW, 1.08%
   * - Engine hold buffers, SLVT
     - 5.08%, 22.36%
     - 4.95%, 22.45%
   * - Insertion delay, skew (clock check, SS)
     - 554.0 ps, 89.4 ps
     - 553.8 ps, 58.1 ps
   * - Tile coverage and mutants on its testbench alone
     - 100%, 100%, 96.7%, 75.0%
     - not run as a release
   * - Engine coverage and mutants
     - 100%, 100%, 100%, 95%
     - 100%, 100%, 100%, 95%

Earlier release run
~~~~~~~~~~~~~~~~~~~

A fresh clone of commit 8495cf1 ran ``make -j2 signoff`` with an empty HOME and
only PATH, HOME, FLOW_HOME, PDK_ROOT and PYTHON_EXE in the environment. It built
both levels from synthesis to GDS (10:20 to 12:55), and its sign-off step ended
at once on both levels with

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

because the Makefile passed ``--record`` to the release runs. The run was stopped
after the engine's GDS. Commit 5819aec drops ``--record`` from the release runs
and carries the engine's new figures in ``runs/signoff.csv``, written by
``signoff run signoff/sme_engine.toml --only bench,size,placement,routing,power,slack --record``
on the working build, whose final DEF is identical to the clone's. Between the
two commits only the Makefile's sign-off lines, the record and documents
changed. The clone was then moved to 5819aec and ran ``make -j2 signoff`` again
in the same bare environment (12:55 to 14:13, 77 minutes, make exit 0). No build stage ran again except
the engine's GDS stream, whose input digest had been taken before the tile's
GDS existed in the clean clone, and whose output differs only in its dates. So
release 1.0 was built and signed off in one clean clone, but not by one
``make signoff`` of one commit from start to end. The release run above
replaces it and gave the same figures.

Turn-around branch clock
------------------------

``make report-turn-clock`` prints the clock arrival at each pin of the
turn-around branch, from the input of the column 7 tap to the eight flops,
and the wire capacitance of each of its nets, once on the clock tree
database with the tree's own wire estimate and once on the final database
with its extraction. After the release run, its clone was moved to the
commit that adds the target, and ``make report-turn-clock`` ran there with
the same bare environment and rebuilt no stage. The two reports agree with
the tree's log and with the final stage's clock report. Arrivals are the mean of
early and late at SS with the SDC's derate, as the tree balanced them.

.. list-table:: Turn-around branch at SS, tree estimate against the final extraction (ps, fF)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Stage
     - Estimate
     - Routed
     - Change
   * - Trunk up to the column 7 tap input
     - 352.6
     - 324.1
     - -28.5
   * - Tap to the column 7 tile clock pins
     - 29.8
     - 28.2
     - -1.6
   * - Tap input through ``clock_turn`` and the first pad buffer (BUFx4)
     - 58.3
     - 57.8
     - -0.5
   * - Second pad buffer (BUFx4), driving ``clock_turn_out``
     - 50.4
     - 36.4
     - -14.0
   * - ``clock_turn_out`` wire, 102 um to the two row buffers
     - 2.9 (18.18 fF)
     - 3.3 (7.72 fF)
     - +0.4
   * - Row buffer (BUFx8)
     - 45.7
     - 34.8
     - -10.9
   * - Row net to the four flops, 68 um
     - 3.1 (12.08 fF)
     - 1.7 (5.28 fF)
     - -1.4
   * - Turn-around flops, ``scan_turn_r0_1``
     - 513.0
     - 458.1
     - -54.9
   * - Column 7 tile clock pin
     - 382.4
     - 352.3
     - -30.1

Against the column 7 tile registers, the flops moved by 39.2 ps: on the
estimate they stood 2.7 ps before the target (513.0 against 515.7 ps), and in
the flat clock check they stand 41.9 ps before the earliest column 7 tile
register (464.5 against 506.4 ps). Two causes make up the 39.2 ps.

First, the branch lost 24.8 ps against the column 7 tile clock pins, almost
all of it in two stages: the BUFx4 that drives ``clock_turn_out`` and the row
buffers behind it. The tree's estimate gives every clock wire the
capacitance of M6 (0.176 fF/um in the platform's layer table), chosen for the
spine, and the extraction gave these two isolated nets in the east end
0.076 to 0.078 fF/um, less than half. The tap's BUFx12f drives mostly the
10.7 fF of the two tile clock pins, so its delay hardly moved; the branch's
BUFx4 drives 102 um of wire, so its delay and the slew into the row buffers
follow the wire capacitance.

Second, 13.7 ps come from the target. The tree padded the branch to the
column 7 tile clock pin plus the tile view's ``min_clock_tree_path``
(133.3 ps at SS), the early arrival of the earliest tile register. The flat
clock check reads late arrivals at nominal delay, where the earliest column 7
tile register sits 147.0 ps below its pin (359.4 and 506.4 ps). The last
0.7 ps lie between the view's timing of the branch and flat timing. The
earliest tile register of the block is in ``u_tile_r1_c3`` at 497.5 ps, 33.0 ps
after the flops.

Had the flops come at the earliest tile register, the block skew would read
56.5 ps. A fix would estimate the branch's two long nets with the
capacitance that the extraction gives them, or drive them with BUFx12f as the
taps are, and pad to the tile's late register latency. Either changes the
engine's clock tree and layout, and needs a new engine build and sign-off; it
was not made for release 1.0, whose skew of 89.4 ps meets the 100 ps limit.

Interface groups
----------------

``make report-interfaces`` gives the worst setup path at SS and hold path at FF
of each interface group in ``func``, timed as sign-off times it. Its worst slack
of each level matches the sign-off report within 1 ps. The engine's worst
``func`` setup path is now a functional one, from the input ``res_ready`` to
``u_core_config/err_count[3]``, at +51.4 ps. The chain head ``scan_in[2]`` to
``u_tile_r0_c0/scan_e_in[2]``, the worst path before, follows at +53.1 ps. The
tables below come from the working build, whose layouts are the release
layouts, and the release run's tables are the same files.

.. list-table:: Tile, mode func, worst path of each interface group (ps)
   :header-rows: 1
   :widths: 22 9 30 9 30

   * - Group
     - Setup at SS
     - Setup path
     - Hold at FF
     - Hold path
   * - window hop inputs (win_in_*, rst_in)
     - +4.3
     - ``win_in_data[97]`` to ``g_lane[0].u_lane/window[97]/D``
     - +1.3
     - ``win_in_data[7]`` to ``g_lane[1].u_lane/window[7]/D``
   * - window hop outputs (win_out_*, rst_out)
     - +85.4
     - ``rst_out/QN`` to ``rst_out``
     - +48.7
     - ``win_out_data[57]/QN`` to ``win_out_data[57]``
   * - weight inputs (wgt_*)
     - +258.8
     - ``wgt_valid`` to ``g_lane[6].u_lane/u_weight_gate.u_icg/ENA``
     - +9.3
     - ``wgt_data[179]`` to ``g_lane[3].u_lane/weight[35]/D``
   * - drain hop inputs (drain_in_*)
     - +16.6
     - ``drain_in_data[16]`` to ``g_lane[6].u_lane/drain_data[16]/D``
     - +6.7
     - ``drain_in_data[7]`` to ``g_lane[6].u_lane/drain_data[7]/D``
   * - drain hop outputs (drain_out_*)
     - +151.2
     - ``g_lane[0].u_lane/drain_err/QN`` to ``drain_out_err``
     - +49.4
     - ``g_lane[0].u_lane/drain_data[14]/QN`` to ``drain_out_data[14]``
   * - scan inputs (scan_e_in, scan_w_in)
     - +11.4
     - ``scan_e_in[2]`` to ``g_lane[0].u_lane/window[83]/SI``
     - +7.4
     - ``scan_e_in[1]`` to ``g_lane[0].u_lane/stage1_value[5]/SI``
   * - scan outputs (scan_e_out, scan_w_out)
     - +139.4
     - ``g_lane[1].u_lane/window[101]/QN`` to ``scan_w_out[2]``
     - +49.2
     - ``win_out_data[106]/QN`` to ``scan_e_out[3]``
   * - register to register
     - +118.3
     - ``g_lane[6].u_lane/stage3_first/QN`` to ``g_lane[6].u_lane/drain_data[29]/D``
     - +5.5
     - ``g_lane[1].u_lane/stage2_rows[1]/QN`` to ``g_lane[1].u_lane/stage1_activation[22]/SI``
   * - clock domain crossings
     - none
     - one clock (clk), no crossing
     - none
     - -

.. list-table:: Engine, mode func, worst path of each interface group (ps)
   :header-rows: 1
   :widths: 22 9 30 9 30

   * - Group
     - Setup at SS
     - Setup path
     - Hold at FF
     - Hold path
   * - window hops between tiles
     - +479.6
     - ``u_tile_r0_c3/rst_out`` to ``u_tile_r0_c4/rst_in``
     - +96.1
     - ``u_tile_r0_c3/win_out_data[7]`` to ``u_tile_r0_c4/win_in_data[7]``
   * - window lead into column 0
     - +382.7
     - ``u_issue_pipe/g_row[1].row_data_q[107]/QN`` to ``u_tile_r1_c0/win_in_data[107]``
     - +92.9
     - ``u_issue_pipe/g_row[0].row_data_q[106]/QN`` to ``u_tile_r0_c0/win_in_data[106]``
   * - weight inputs to the tiles
     - +205.9
     - ``wgt_valid[11]`` to ``u_tile_r1_c3/wgt_valid``
     - +5.8
     - ``wgt_data[5290]`` to ``u_tile_r1_c7/wgt_data[250]``
   * - drain hops between tiles
     - +530.6
     - ``u_tile_r0_c4/drain_out_err`` to ``u_tile_r0_c3/drain_in_err``
     - +104.0
     - ``u_tile_r1_c4/drain_out_data[0]`` to ``u_tile_r1_c3/drain_in_data[0]``
   * - drain from column 0 into the control column
     - +359.5
     - ``u_tile_r1_c0/drain_out_data[2]`` to ``g_requantizer[1].u_requantizer/product_sum[7]/D``
     - +39.4
     - ``u_tile_r0_c0/drain_out_data[31]`` to ``g_requantizer[0].u_requantizer/product_carry[47]/D``
   * - control column, register to register on clk
     - +244.2
     - ``u_core_config/active[28]/QN`` to ``g_requantizer[1].u_requantizer/round_up/D``
     - +4.7
     - ``u_result_fifo/g_entry[10].entry[15]/QN`` to ``u_result_fifo/g_entry[85].entry[15]/SI``
   * - control column, register to register on pclk
     - +9499.0
     - ``u_apb_regs/last_pass[0]/QN`` to ``u_apb_regs/pass_count[21]/D``
     - +5.4
     - ``u_apb_regs/last_pass[2]/QN`` to ``u_apb_regs/config_hold[32]/SI``
   * - APB inputs
     - +5521.5
     - ``paddr[1]`` to ``u_apb_regs/u_gate_rq_scale/u_icg/ENA``
     - +6.0
     - ``pwdata[1]`` to ``u_apb_regs/rq_scale[1]/D``
   * - APB outputs
     - +5670.2
     - ``u_apb_reset_sync/u_sync/data_out/QN`` to ``pready``
     - +54.1
     - ``u_apb_regs/prdata[11]/QN`` to ``prdata[11]``
   * - activation and result stream inputs
     - +51.4
     - ``res_ready`` to ``u_core_config/err_count[3]/D``
     - +6.1
     - ``win_data[40]`` to ``u_skid_buffer/entry1[40]/D``
   * - activation and result stream outputs
     - +211.2
     - ``u_core_reset_sync/u_sync/data_out/QN`` to ``win_ready``
     - +47.0
     - ``u_result_fifo/out_beat[8]/QN`` to ``res_data[8]``
   * - asynchronous reset inputs (rst_n, presetn)
     - +946.0
     - ``rst_n`` to ``u_core_reset_sync/u_sync/stage1/D``
     - none
     - set_max_delay -ignore_clock_latency 1000, set_false_path -hold
   * - scan chain heads (scan_in)
     - +53.1
     - ``scan_in[2]`` to ``u_tile_r0_c0/scan_e_in[2]``
     - +5.9
     - ``scan_in[8]`` to ``u_result_fifo/g_entry[44].entry[14]/SI``
   * - scan hops between tiles
     - +521.9
     - ``u_tile_r1_c4/scan_w_out[2]`` to ``u_tile_r1_c3/scan_w_in[2]``
     - +101.9
     - ``u_tile_r0_c3/scan_e_out[1]`` to ``u_tile_r0_c4/scan_e_in[1]``
   * - scan turn-around at column 7
     - +671.3
     - ``scan_turn_r0_3/QN`` to ``u_tile_r0_c7/scan_w_in[3]``
     - +53.9
     - ``scan_turn_r1_1/QN`` to ``u_tile_r1_c7/scan_w_in[1]``
   * - scan chain tails (scan_out)
     - none
     - scan_out held at 0 by scan_en = 0
     - none
     - -
   * - crossing from clk to pclk
     - +690.5
     - ``u_core_reset_sync/u_sync/data_out/QN`` to ``u_apb_regs/u_sync_core_reset/stage1/D``
     - none
     - set_max_delay -ignore_clock_latency 1000, set_false_path -hold
   * - crossing from pclk to clk
     - +862.3
     - ``u_apb_regs/config_req/QN`` to ``u_core_config/u_sync_req/stage1/D``
     - none
     - set_max_delay -ignore_clock_latency 1000, set_false_path -hold

Not checked or left open
------------------------

- The record's timed endpoints and exceptions were not written again after the
  turn-around flops. The release run compared them within 2%.
- The turn-around flops stand 33.0 ps ahead of the earliest tile register, and
  the block skew is 89.4 ps against 100 ps. The cause is read (*Turn-around
  branch clock*) but not fixed, since the fix changes the engine's layout.
- The engine GDS stage takes its input digest before the tile's GDS exists in
  a clean build, so a second ``make`` streams the engine GDS again.
- One engine mutant survives, as before: the lost reset of the pass tracker's
  delay line (doc/verification.rst).
