Release 1.1 working build: early and late views, engine views, turn-around clock and spares
===========================================================================================

This record covers the working build of the release 1.1 flow on a machine whose
build folder started empty. The tile was built again from synthesis with its
release 1.0 scripts and gave the same final DEF (sha256 d6d10a75...). Its views
were then written by the new view writer. The engine was built from synthesis
to GDS on those views, with the new turn-around branch and the spare-cell
field. Each figure below names the run that gave it. The release run of
release 1.1, one ``make signoff`` of commit a42ee67 from a clean checkout, came
later and built the same layouts (run record *Release 1.1*).

Sign-off of the working build
-----------------------------

The tile's release sign-off (``signoff run signoff/sme_tile.toml --release``)
gave SIGNOFF PASS with 28 checks and its release 1.0 figures, since its layout
is unchanged. The engine's figures moved with the spares and the new tree, so
its sign-off ran with ``--record`` and wrote them to ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 340 s
   PASS  drc          3 of 3 items passed, 4003 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sme_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Engine sign-off figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1 working build
   * - Setup at SS, ``func``
     - +51.4 ps
     - +34.3 ps
   * - Hold at FF
     - +4.7 ps
     - +0.6 ps
   * - Setup at SS, ``shift``
     - +690.5 ps
     - +693.8 ps
   * - Cell area (spares included)
     - 3,572.0 um2
     - 3,621.5 um2
   * - Hold buffers, ``make check-shares``
     - 5.08%
     - 5.33%
   * - SLVT cells, ``make check-shares``
     - 22.36%
     - 22.22%
   * - Power at TT on the workload
     - 228.1 mW
     - 228.2 mW
   * - Worst static IR drop
     - 1.08%
     - 1.08%
   * - Timed endpoints
     - 32,339
     - 32,355
   * - Mutants, all and control logic
     - 100% and 95%
     - 100% and 95%

Every project check and fault run of ``make signoff``'s list passed on this
build except ``make check-engine-view`` (below): the floorplan and scan target
check, the shares, the reset, latency and scan shift simulations, flat timing
(``func`` setup +33.0 ps at SS, hold +0.6 ps at FF), the model-to-flat
comparison and the clock check. The hold at FF is thinner than in release 1.0
(+4.7 ps). The worst hold path is in the requantizer of row 0
(``out_data[7]`` to ``product[21]``) at +0.6 ps, under the ECO's own target of
5 ps. It is a scan hop (QN to SI, through the ECO's buffer ``hold_eco8239``)
from the stage 4 clock gate's branch to the stage 2 gate's branch, whose clock
arrives 67 ps later at FF (0.320 against 0.387 ns in the sign-off report). The
first ECO round read it at +1.1 ps and buffered it to its 5 ps target. The
second round read every hold path at 4.5 ps or more after the first round's
route, left this one alone, and then rerouted 4,549 nets for its 31 buffers;
the final extraction reads the path at +0.6 ps. The router moves neighbouring
wires, clock nets among them, in every ECO route, and no round rereads the
last one's extraction.

Views that are never optimistic on hold
---------------------------------------

``make check-model-flat`` had read hold across a tile boundary up to 15.7 ps
optimistic through the tile's views on release 1.0. Two faults of the views were
measured on the routed tile, each view against the tile's own netlist and
extraction in a scratch harness, at clock transitions of 0 to 80 ps.

The first is the clock-to-output arc. ``write_timing_model`` times the latest
and the earliest arrival at each output and writes only the latest, which then
serves the hold analysis. The two differ by 6.8 to 15.5 ps at FF even at
nominal delay, because the kit's Liberty gives each input pin a capacitance
range, which the timer reads at its low end on early paths and at its high end
on late paths. At a 0 ps clock transition the view was 6.4 to 14.6 ps optimistic
on the tile's outputs at FF, the most on the scan and reset hops.

The second is the ideal clock edge of the view session. The tile's own tree
grows slower with the transition at its clock pin, which the views did not
follow. The earliest register's latency at SS is 133.3 ps at 0 ps, 137.6 ps at
20 ps and 140.8 ps at 40 ps. On the capture side the views were up to 7.5 ps
optimistic on hold at 80 ps, and on the launch side as much the other way, so on
a hop between two tiles the two cancel to within 0.4 ps. The release 1.0
optimism on the tile hops was therefore the first fault alone.

Each corner now has an early and a late view (``sme_tile_ff_early.lib`` and
``sme_tile_ff.lib``), and every arc is a table over the clock pin's transition
(specification, Timing views). In the harness the early view at FF was never
more than 0.1 ps better on hold than the netlist, and the late view at SS within
1.1 ps on setup.

On the engine, ``make check-model-flat`` of the working build gives:

.. code-block:: text

   compare: func setup 10620 pins compared, 356 without a path in either, worst difference 2.85 ps
   compare: func hold 10620 pins compared, 356 without a path in either, worst difference 1.02 ps
   compare: shift setup 10628 pins compared, 348 without a path in either, worst difference 2.84 ps
   compare: shift hold 10628 pins compared, 348 without a path in either, worst difference 1.02 ps
   compare: shift hold worst u_tile_r1_c7/scan_e_out[0] flat 46.30 model 47.32 difference 1.02
   compare: PASS, every tile pin within 20.0 ps

.. list-table:: Tile views against flat timing, worst difference on any tile pin
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1 working build
   * - Setup at SS, ``func`` and ``shift``
     - 4.55 ps
     - 2.85 ps
   * - Hold at FF, ``func`` and ``shift``
     - 15.73 ps, view optimistic
     - 1.02 ps, view optimistic

The engine's sign-off takes one Liberty a corner for the tile. It reads the late
view at SS and TT and the early view at FF, so setup at SS and hold at FF are
judged on the right view.

The engine's views against its timing
-------------------------------------

``make check-engine-view`` is new. It times the engine against each hand-off
SDC twice, once as its early and late views in a one-cell wrapper and once as
its netlist with the 16 tile netlists and both extractions, and compares the
slack at all 5,648 engine ports.

Its first run failed on every output of both clocks, which left the views
12.9 to 14.9 ps later than the netlist at FF and up to 36.5 ps later at SS,
optimistic on hold and pessimistic on setup:

.. code-block:: text

   apb_out    worst pready real 81.41 view 96.25 difference +14.84 ps (34 optimistic)
   stream_out worst win_ready real 75.14 view 89.45 difference +14.31 ps (20 optimistic)
   FAIL func hold: 54 ports fail

At FF the early view's table gave ``win_ready`` about 438 ps after the clock
pin at the check's 8 ps clock transition and 10.2 fF load, while the netlist and
a session that reads the engine as the view writer does both gave 423.5 ps. In
that session ``set_load 0`` and ``set_load 1`` on ``win_ready`` left its load at
the SDC's 10.2 fF, while ``set_load 30`` took effect. The writer sets the port
loads aside, and the table procedures relied on ``set_load 0`` to time the
arrivals under the same load, so every output's delay into 10 fF was counted
twice. The engine's view session now reads its SDC without ``set_load``, as it
already read it without ``set_driving_cell``. A trial view at FF then gave
``win_ready`` 423.0 ps, and the engine's 12 views were written again on the same
layout. The tile's views, written by the same procedures, show no such offset at
the tile's pins (model-to-flat above), and were left as they are, because they
feed the engine's build.

The check then gives:

.. code-block:: text

   apb_out    worst pslverr real 77.78 view 78.48 difference +0.70 ps (34 ok)
   stream_out worst res_data[4] real 55.79 view 55.95 difference +0.16 ps (20 ok)
   over func setup rst_n (reset_in) real 947.72 view 1438.57 difference 490.85
   FAIL func setup: 2 ports fail
   FAIL shift setup: 28 ports fail

Hold passes on every port in both modes, no port more than 0.7 ps optimistic.
It still failed on two counts. The two resets are bounded by ``set_max_delay
-ignore_clock_latency``, and the views' setup arcs had the engine's clock
latency to the synchronisers subtracted, as for any other input, so the view
read them 98.4 and 490.9 ps optimistic. In ``shift`` the 26 inputs that reach a
clock gate's enable read up to 47.1 ps better in the view, because the check's
netlist run kept the gates' enable checks, which the shift view leaves out as a
high ``scan_en`` makes them void.

The view writer now writes the setup tables of an input that the SDC bounds
without clock latency as the bound less the derated slack, and the check's
netlist run of ``shift`` holds all 954 clock gates open (SE at 0, enable check
removed) as the shift views are written. The 12 engine views were written again
on the same layout; only the resets' tables changed (four lines in each file),
``rst_n`` at SS from -442.8 to +48.1 ps at the smallest transitions. The check
then passes (``make check-engine-view``, commit cf2337b on this build):

.. code-block:: text

   reset_in   worst presetn real 948.25 view 948.28 difference +0.03 ps (2 ok)
   weight_in  worst wgt_valid[1] real 5690.31 view 5693.20 difference +2.89 ps (5392 ok)
   apb_in     worst paddr[2] real 5551.62 view 5554.17 difference +2.55 ps (47 ok)
   scan_heads worst scan_in[5] real 5550.22 view 5553.91 difference +3.69 ps (11 ok)
   engine view: PASS, every port within 20.0 ps and hold at most 2.0 ps optimistic

Its fault run, which lowers the hold arc of ``paddr[2]`` by 25 ps in a copy of
the early FF view, fails on that port alone as it should, and
``signoff/pending`` has no row left.

The same check measures the ``scan_en`` tree with the mode's case analysis
removed, on 55,876 SE pins:

.. list-table:: ``scan_en`` tree, port to SE pins, derated (ps)
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - First SE pin, early
     - Last SE pin, late
   * - SS
     - 40.7
     - 2,491.5
   * - FF
     - 21.5
     - 1,797.6

The first pin is in the result FIFO and the last in ``u_tile_r0_c7``.

Turn-around branch clock
------------------------

The release 1.0 record found two causes for the turn-around flops standing
33 ps before the earliest tile register. The branch's long nets were driven by a
BUFx4 and two BUFx8, whose delays followed the tree's M6 estimate of their wire
capacitance, more than twice the extracted one. And the branch was padded to the
view's ``min_clock_tree_path``, which was timed from an ideal clock edge
(133.3 ps at SS) where the tile pins see about 35 ps of transition (about 140 ps).
The release 1.0 record had taken that figure for an early arrival.

The branch now has a small buffer for the padding, then a BUFx12f tap buffer
that drives the long net, and a BUFx12f for each row. The target reads the
view's clock tree table at the tile pins' transition, 137.8 ps at SS. A first
engine build with the new drivers alone, on the release 1.0 views, gave a block
skew of 65.4 ps. The working build gives:

.. code-block:: text

   clock: turn-around branch 449.7 ps, target 520.2 ps
   clock: SS turn-around flops 521.3 to 523.0 ps, column 7 tile registers 520.2 to 550.4 ps
   clock check: PASS insertion 554.8 ps at u_result_fifo/g_entry[23].entry[16]$_DFF_P_/CLK, limit 595 ps
   clock check: PASS skew 65.8 ps over all clk registers, limit 100 ps

.. list-table:: Block clock at SS, flat clock check
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1 working build
   * - Skew over all ``clk`` registers
     - 89.4 ps
     - 65.8 ps
   * - Earliest register
     - ``scan_turn_r0_2``, 464.5 ps
     - ``scan_turn_r1_1``, 488.9 ps
   * - Earliest column 7 tile register
     - 506.4 ps
     - 506.4 ps
   * - Insertion delay
     - 554.0 ps
     - 554.8 ps

The flops still come first, 17.5 ps before the earliest column 7 tile register
and 8.6 ps before the block's earliest tile register (497.5 ps in
``u_tile_r1_c3``). Without them the skew would read 57.3 ps. The branch still
loses about 18 ps against the tile pins between the tree's estimate and flat
timing, now on its short nets and its padding buffers, which the tree also
estimates at the spine's capacitance. It was not tried again in this build.

Hold on the turn-around paths at FF, flat timing of the working build:

.. list-table:: Turn-around paths at FF
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - Release 1.0
     - Release 1.1 working build
   * - Column 7 tile to turn-around flop (``scan_e_out``)
     - +53.3 to +64.0 ps
     - +35.5 to +46.3 ps
   * - Turn-around flop to column 7 tile (``scan_w_in``)
     - +52.0 to +53.6 ps
     - +67.0 to +68.9 ps

Spare cells
-----------

The placement script adds 306 spare cells in 18 clusters of 17 to the control
column, 2% of its 15,264 cells after global placement (specification, Spare
cells). The floorplan and scan target check counts them apart and passes:

.. code-block:: text

   PASS engine spare cells: 306 spare cells, 37.5 um2 (18 TIELOx1, 36 SDFHx1, 54 NAND2x1, 54 NOR2x1, 18 AOI21x1, 18 OAI21x1, 18 AOI22x1, 18 OAI22x1, 36 INVx2, 36 BUFx2), counted apart from the cells above, all in the control column, tied and open

Its fault run moves one spare NAND2 into a channel and opens an input of a spare
NOR2, and the check names both. The placed engine below shows the spares in
magenta along the column, and the routed engine follows.

.. image:: img/sme_engine_place_1_1.png

.. image:: img/sme_engine_route_1_1.png

Tile ECO in one session
-----------------------

A clean tile build had stopped twice in its ECO on DRT-1231, at
``g_lane[4].u_lane/window[14]`` and then ``g_lane[0].u_lane/stage2_rows[42]``
(SI pins), and run the ECO three times, as it did again at the start of this
build (about an hour). The ECO now starts with the nets on both pins released
(``flow/sme_tile/eco_release_pins.txt``). In a clone with the same routed
database the stage ran once, without DRT-1231, and gave a byte-identical
``6_eco.odb`` and final DEF (sha256 d6d10a75...).

DRC windows
-----------

Sign-off's DRC runs the kit's deck on a sample of 10 um windows. Further draws
of the tile ran with ``signoff run signoff/sme_tile.toml --only drc --seed N``,
each in its own output folder, and each window was located from the median
position of its cell shapes. The release sign-off draws the same windows as a
run without ``--seed``.

.. list-table:: Tile DRC windows (80 in a grid of 8 by 10)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Draw
     - Windows
     - Union
     - Markers on judged rules
   * - Release draw (no seed)
     - 36
     - 36
     - 0
   * - Seed 1
     - 36
     - 52
     - 0
   * - Seed 2
     - 36
     - 66
     - 0
   * - Seed 3
     - 36
     - 71
     - 0
   * - Seed 4
     - 36
     - 73
     - 0
   * - Seed 5
     - 36
     - 74
     - 0

The six windows of the bottom row at columns 0 and 3 to 7 were drawn by none.

The engine's sign-off draw and one more (``--seed 1``, in
``build/signoff/drc_engine_seed1``) each checked 304 of the engine's 1,520
windows (a grid of 76 by 20), 484 windows in all, and neither found a marker on
a judged rule:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2350 s
           note: the deck ran on 304 of the die's 1520 windows; --seed draws others

Mutants
-------

The sign-off tool draws its mutants from the text of the RTL and from
``--seed`` alone. Eight runs in clones without a build folder, each changing one
condition (cores, output folder, a clone of 7106cc6, the clock, the environment,
file dates, the locked limits, CPU affinity) drew the same 53 mutants and gave
engine 100% of 30 and 90% of 20 in control logic, with two survivors. In this
build folder the engine's whole sign-off and two ``--only`` runs of the mutants
check each set mutant 96 (the reset value of ``stage2_valid`` in a tile lane)
aside as a change of scan mode only, and gave 95% with one survivor:

.. code-block:: text

   note: control: set aside by rule, without proof, and redrawn: 96, 99, 106. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   note: survivor 109 (control): rtl/sme_pass_tracker.sv:46: u_core_reset_sync.u_sync.stage2 stuck at 1 as the condition of 'if (reset) begin', in the logic of u_pass_tracker.valid_delay

The proof logs of all eleven runs (``mutants/proofs/spread96.log``) show why.
Sign-off runs the scan-mode proof of mutant 96 as ``pdr`` in ``yosys-abc``
under ``prlimit --cpu=67``. Every run writes the same log line for line, times
aside, and the proof ends on line 336 after about 54 to 57 s. The three runs in
this build folder reached line 230 at 33.7 to 37.3 s and proved it; the eight
clone runs reached line 230 at 38.5 to 109.2 s and were cut between lines 230
and 325. The verdict therefore
follows the speed of the run, which the load of the machine sets, and not the
build folder, which this record had first suspected.

doc/verification.rst lists the survivors, why each lives, and the tile bench
test that kills the ``stage2_valid`` reset value at the tile pins.

Not run
-------

- The interface timing report, the hand-off SDC check and the hand-off package
  on this build; they ran in the release run (run record *Release 1.1*).
- Another engine layout with the turn-around branch estimated as routed.
