Tile views with derated check tables
====================================

The model-to-flat comparison (``make check-model-flat``) times the engine with
the tile's Liberty view and compares every tile pin's worst slack with flat
timing of both netlists. On the signed-off layouts of commit 22edb4d it missed
the 20 ps bound on 2,657 of 10,620 pins for setup at SS (worst 65.9 ps) and on
342 for hold at FF (worst 25.0 ps), with the view optimistic on both.

Cause
-----

OpenSTA's ``write_timing_model`` sets the SDC's derates aside while it times
the block, and writes one scalar setup and hold value for each input. The
engine's SDC derates cell and net delays, which reaches the view's clock to
output arcs but not its check arcs. A tile input's setup and hold arcs
therefore held neither the 5% derate of the tile's own data path nor that of
its capture clock. Writing the view with and without the derate gave
identical files.

The worst pins were column 0 window inputs, driven from the issue pipeline
through long nets. The engine brings 266.7 ps of transition to
``u_tile_r1_c0/win_in_data[97]`` (an INVx1 on 17.0 fF), while the scalar
arcs were timed at the 14 ps that the view SDC's BUFx4 driver gives.

Fix
---

``flow/common/view_checks.tcl`` rewrites each setup and hold arc of a view as
a table over the input transition (5, 25, 50, 100, 200 and 320 ps). Each
input is launched at the clock edge, so that its slack holds only the block's
data path and capture clock, and each table value is the writer's margin
raised by the nominal slack at zero transition less the derated slack at that
transition. The view SDC is read without input drivers. The engine's views
in the hand-off package are written the same way.

The functional view is written from the flow SDC, with ``scan_en`` free, and
so carries the clock gates' enable checks. The engine's shift mode read
``wgt_valid`` 34.5 ps pessimistic against it, because a high ``scan_en``
makes those checks void. The tile now also has shift mode views at SS and
FF, written from its shift SDC with the gates held open as in flat timing,
and the comparison reads them in the shift mode.

Result on the same layouts
--------------------------

Timed on the engine and tile layouts of commit 22edb4d, against the flat pin
tables of that commit:

.. list-table:: Pins over 20 ps, worst difference
   :header-rows: 1

   * - View
     - func setup (SS)
     - func hold (FF)
     - shift setup (SS)
     - shift hold (FF)
   * - Scalar, no derate
     - 2,657, 65.9 ps
     - 342, 25.0 ps
     - alike
     - alike
   * - Scalar with the derate
     - 111, 47.1 ps
     - 2, 23.3 ps
     - 127, 47.1 ps
     - 2, 23.3 ps
   * - Tables over transition
     - 4, 26.1 ps
     - 0, 15.7 ps
     - 20, 34.6 ps
     - 0, 15.7 ps
   * - Tables, shift views in shift
     - 4, 26.1 ps
     - 0, 15.7 ps
     - 4, 26.1 ps
     - 0, 15.7 ps

The four remaining pins are the scan turn-around at column 7
(``scan_e_out[2]`` to ``scan_w_in[2]`` of ``u_tile_r0_c7`` and
``u_tile_r1_c7``), where the view is pessimistic. That path leaves a tile and
comes back into the same tile, and flat timing removes the derate of the
whole shared clock path inside the tile, which no Liberty view can carry:

.. code-block:: text

   flat:   72.6   1501.5   clock reconvergence pessimism      slack 615.6
   model:  45.5   1336.7   clock reconvergence pessimism      slack 589.6

The miss stays listed in ``signoff/pending``.

Engine on the new views
-----------------------

The engine's flow reads the tile's SS and FF views, so it was built again from
synthesis on the new views, with the tile layout unchanged. On global routes
after repair, setup was +20.0 ps at SS (+47.1 ps on the previous views) and
hold +1.7 ps at FF, with hold buffers at 3.60% of the engine's cell area.
After detailed routing (no violation), setup was +31.2 ps at SS and hold
-3.9 ps at FF.

The first ECO round found 2,591 pins below its hold target of 10 ps at FF,
1,062 of them tile weight inputs (``wgt_data``), and its buffers raised the
hold buffers to 8.56% of the engine's cell area, over the 8% limit. The second round then stopped:

.. code-block:: text

   timing: routed SS setup wns -1097.1 tns -303703.4 hold wns 16.5 tns 0.0
   hold_eco10244/A                       320.00 1407.21 -1087.21 (VIOLATED)
   [INFO RSZ-0034] Found 1211 slew violations.
   [ERROR DPL-0036] Detailed placement failed.

Two faults met here. The views without the derate read the weight inputs'
hold 10.0 ps optimistic against flat timing, and the 10 ps target had made up
for that (flat hold was +2.7 ps at the weight inputs of the previous layout).
The derated views read them within 1.6 ps, so the same target now asked for
about 8 ps more at each of them. And the ECO put every buffer at its load
cell's origin, which for a tile pin is the tile's lower-left corner, so the
legalizer spread a tile's buffers far from their pins.

The ECO's hold target is now 5 ps, and a buffer in front of a tile pin
starts at that pin. The first round then added 557 hold buffers (4.70%), the
second found one pin at -1.4 ps and mended it, and both routed without a
violation. On the final extraction:

.. list-table:: Engine final layout, previous and derated tile views
   :header-rows: 1

   * - Figure
     - Previous views
     - Derated views
   * - Setup at SS
     - +58.4 ps
     - +30.1 ps
   * - Hold at FF
     - +9.2 ps
     - +4.4 ps
   * - Hold buffers
     - 6.68%
     - 4.76%
   * - SLVT
     - 21.65%
     - 22.53%
   * - Insertion and skew at SS
     - 538.1 ps, 62.6 ps
     - 538.0 ps, 62.5 ps
   * - Engine cells
     - 25,382, 3,627.9 um2
     - 24,380, 3,554.8 um2

Setup fell by 28 ps. The worst path in sign-off now ends at a tile input,
from ``scan_in[2]`` to ``scan_e_in[2]`` of ``u_tile_r0_c0``. The paths
before and after were not compared one by one.

Sign-off and the project's checks on the new layout
---------------------------------------------------

``signoff run signoff/sme_engine.toml -j 7 --record`` gave SIGNOFF PASS with
29 checks passed:

.. code-block:: text

   setup/func/SS pass 0.030249 ns (at least 0), scan_in[2] to u_tile_r0_c0/scan_e_in[2]
   hold/func/SS pass 0.016318 ns (at least 0), u_result_fifo/read_select[70]$_SDFF_PP0_/QN to u_result_fifo/g_entry[71].entry[9]$_DFF_P_/SI
   PASS  drc          3 of 3 items passed, 3690 s
   SIGNOFF PASS sme_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Hold at FF was +4.6 ps, static IR drop 1.08% (VDD) and 1.02% (VSS), and
power 228.0 mW at TT. The tile's layout and sign-off are unchanged.

On the same layouts, ``make own-checks`` gave flat timing func setup +32.9 ps
at SS and hold +4.5 ps at FF (shift +706.9 ps and +4.5 ps), the clock check
146.9 to 165.1 ps on every tile, insertion 552.2 ps and skew 56.0 ps, hold
buffers 4.77% and SLVT 22.53% of the engine, and the model-to-flat comparison
as in the table above (4 pins in each mode, hold within 15.7 ps).

Two fault runs failed there, each on a fault input that the new layout made
too weak. The share check's fault copy doubled the engine's ECO hold buffers,
which now gave 5.90% and passed; it now adds buffers named as ECO hold
buffers up to 10% of the cell area, and the check reads 15.03% and fails.
The model-to-flat fault shifted the setup arc of ``win_in_data[62]``, and the
neighbours' ``win_out_data[62]``, on the same path, moved with it, which the
fault check counts as movement without damage; the fault now takes a weight
input (``wgt_valid``, moved by 50 ps on all 16 tiles, no other pin moved).
Both fault runs were run again on the same layouts and pass.

Clean-clone run
---------------

``make -j2 signoff`` ran in a fresh clone with an empty HOME, started at
commit b6c80f8. The clone was moved forward to 45e31e5 during the tile's
sign-off and to 9d3094c before the engine's sign-off. Those commits change
the two fault inputs above, the hand-off list and its notes, and the
records, which the engine's sign-off compares its figures with. The make
process itself kept the makefiles of b6c80f8.

It built both levels to GDS with the same figures as the working build
(engine setup +30.1 ps at SS and hold +4.4 ps at FF after extraction, hold
buffers 4.76%), and the tile's sign-off gave SIGNOFF PASS with its recorded
figures matched. The engine's sign-off gave SIGNOFF PASS with 29 checks
passed and its 16 recorded figures matched. The hand-off step built the
package from the makefiles of b6c80f8 (22 files, without the tile's shift
views). The run ended with an error, for the checks below.

Under ``make -j2``, flat-timing and check-model-flat each started a sub-make
on the same flat sessions at once, and three of the four flat sessions
stopped on a report file that the other had removed. That sub-make was
stopped, the project's checks were set to run one after another (commit
0123507), and ``make -k own-checks`` ran again in the clone at that commit.
Every check and fault run passed except the model-to-flat comparison, with
the same figures as above (flat timing func +32.9 ps at SS and +4.5 ps at
FF, 4 pins over 20 ps in each mode).
