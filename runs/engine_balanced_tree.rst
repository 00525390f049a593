Engine balanced tree
====================

This run built the engine's clock tree with the balanced spine on the placed
database of the first route (*Engine clock tree and first route*), with the same
tile views from the seven-lane trial tree. It ran ``flow/sme_engine/cts.tcl``
alone and stopped after the tree's timing repair, to judge the tree before the
engine is placed again on the routed tile's views.

Clock tree
----------

The trunk runs 97.5 um down the east end and 366.3 um west along the middle
channel to the root, at the mean of the eight tap positions. The root drives a
branch to the middle of each half, each of those a branch to the middle of each
pair of columns, and each of those one tap. Branches of the same level have the
same length and the same number of BUFx12f repeaters. The control column hangs
from the root.

.. list-table:: Clock after repair, func
   :header-rows: 1

   * - Corner
     - Tile pin spread
     - Insertion
     - Skew, all registers
     - Control column
   * - SS
     - 2.2 ps (368.1 to 370.3)
     - 560.3 ps
     - 70.2 ps
     - 529.6 to 560.3 ps
   * - FF
     - 2.2 ps (220.8 to 223.0)
     - 340.1 ps
     - 36.7 ps
     - 320.3 to 340.1 ps

Against the first route's tree at the same stage (12.1 ps at SS and 9.1 ps at
FF, 46.0 ps at FF once extracted), the tile clock pins now match at both corners
without pad buffers on the taps.

Timing
------

After repair, hold is +13.9 ps at SS and +1.2 ps at FF. Setup in the ``clk``
group is +48.4 ps at SS. Setup in the path delay group is -39.7 ps, on two
chain heads in the result FIFO: the functional SDC started ``scan_in`` at zero
delay on the ideal clock, hold repair put about 500 ps of buffers on those paths
to reach the registers' 530 ps of clock latency, and the one-period bound of
``set_max_delay`` then failed. The functional SDC now gives ``scan_in`` the
stream inputs' budget from the mean register arrival of its chain's clock.

Second run on the routed tile's views
-------------------------------------

With the functional SDC's new ``scan_in`` budget and the views of the routed,
extracted tile (*Tile port hold delay and setup ECO*), the engine was synthesized
and placed again and the same tree built (``make global-route-engine``, stopped
here at the clock tree's figures). Tile clock pins spread 2.1 ps at SS (359.9 to
362.0 ps) and 2.2 ps at FF. Insertion is 560.3 ps at SS, and skew over all
registers 67.2 ps at SS and 31.5 ps at FF. Setup is +48.4 ps at SS and hold
+15.9 ps at SS and +2.0 ps at FF, with no path delay miss left. The engine's own
cells are 23,237 (3,470.1 um2), hold buffers 2.69% of their area and SLVT 23.65%
of them.

The same run went on through global routing with repair. There, the tile
clock pins spread 1.1 ps at SS and 1.4 ps at FF, and hold was +17.9 ps at SS
and +2.8 ps at FF after repair, setup +43.4 ps at SS. The control column came
out later than at the tree: 549.0 to 596.9 ps at SS against tile registers at
503.6 to 534.9 ps, so insertion was 596.9 ps, over the 595 ps limit, and skew
93.2 ps at SS (60.7 ps at FF). Hold buffers were 3.51% of the engine's cell
area and SLVT 23.23% of its cells. The control column branch now starts one
stage ahead of the tree's root.

Third run, control branch ahead of the root
-------------------------------------------

With the control branch taken from the trunk, the tree after repair gave tile
clock pins within 0.8 ps at SS (375.0 to 375.8 ps) and 0.7 ps at FF, tile
registers at 508.3 to 539.2 ps and the control column at 508.4 to 537.4 ps at
SS. Insertion is 539.2 ps at SS, and skew over all registers 31.0 ps at SS and
27.8 ps at FF. Setup is +52.5 ps at SS and hold +15.8 ps at SS and +2.0 ps at FF.

On global routes after repair, with no overflow, the tile clock pins spread
1.1 ps at SS and 1.0 ps at FF, the control column lay at 527.0 to 569.6 ps
against tile registers at 518.2 to 549.5 ps at SS, insertion was 569.6 ps and
skew 51.4 ps at SS (37.6 ps at FF). Setup was +52.3 ps at SS and hold +3.0 ps at
FF. Hold repair at global route raised hold buffers to 9.21% of the engine's
cell area, over the 8% limit (3.51% in the second run); the cause is not yet
read from the paths.

Hold misses of the third run
----------------------------

With the third run's hold buffers taken out of its clock tree database and the
clock wires estimated as in the tree stage, 2,298 endpoints missed hold at FF.
Of these, 1,411 were weight pins of the tiles, 415 scan inputs in the result
FIFO, 256 skid buffer data inputs and 128 issue queue data inputs. The worst
paths read:

- ``win_data[84]`` to ``u_skid_buffer/entry1[84]``: -50.2 ps (required 360.8
  ps, arrival 310.6 ps). The input delay counts from the reference register
  at the control column's mean arrival, taken on the early path (294.9 ps),
  and the skid buffer register is one of the column's latest, taken on the
  late path. The 5% derate on each side, which the outside register does not
  share, and the skew within the column make up the difference.
- ``wgt_data[919]`` to ``u_tile_r0_c2/wgt_data[247]``: -7.2 ps at worst over
  the weight pins. The tile view asks for 58.1 ps of hold after the clock pin,
  and the column, balanced on the tile registers' mean at SS, lay 7.6 ps before
  them at FF (321.0 against 328.6 ps).

Hold delay cells
----------------

One clock tree run admitted the kit's HB1xp67 to HB4xp67 delay cells for hold
repair alone. The repair takes the single buffer with the most delay for its
area, so it put one HB4xp67 (34 ps at FF) on each endpoint, where most missed
by a few ps: 3,882 of them, 10.49% of the engine's cell area, against 8.46%
with BUFx2, and setup fell to +1.2 ps at SS. The delay cells stay barred.

Fourth run, column after the tiles
----------------------------------

The control column is now balanced to 15 ps after the tile registers' mean at
SS (``flow/sme_engine/cts.tcl``). At the tree, 1,247 endpoints missed hold
before repair (4,034 in the third run), and repair added 1,368 hold buffers,
2.74% of the engine's cell area. After repair, the control column lay at 524.8
to 554.3 ps at SS and 320.3 to 338.9 ps at FF, insertion was 554.3 ps and
setup +25.8 ps at SS.

On global routes after repair, with no overflow, setup was +39.3 ps at SS and
hold +2.2 ps at FF, and hold buffers 3.76% of the engine's cell area. The
column came out later than at the tree, as in the second and third runs:
544.5 to 589.4 ps at SS against tile registers at 518.2 to 549.5 ps, so
insertion was 589.4 ps, 5.6 ps under the 595 ps limit, and skew 71.2 ps at SS
(51.7 ps at FF). The tree stage estimates every clock wire as the spine's
double-width M6, which the column's short nets, routed on M5 to M7 from the
cells' M1 pins, do not match.

Detailed routing of this run ended after 64 iterations with 144 violations,
all of the type Rect Only on M5 and all on nets of the spine and the tree
(``clock_node_west_east_out`` 15, ``clock_root_out`` 12, and so on). The
count fell from 8,091 in the first iteration to 250 in the fourth and then
stayed between 159 and 229. ASAP7's M5 takes only rectangles, and the tree's
non-default rule gave M5 double width, so each wide wire that ended on a via
stack at a tree buffer made an L-shaped union. The rule now widens M6 alone
and keeps double spacing on both layers.

Fifth run, M5 at its default width
----------------------------------

With M5 at its default width and the same 15 ps offset, the tree stage gave
the same figures, and global routes after repair gave insertion 598.9 ps at
SS, over the 595 ps limit: the narrower M5 in the trunk and branches put the
tile clock pins at 393.9 to 395.6 ps (385.0 to 386.1 ps before) and the
control column at 554.0 to 598.9 ps. Hold buffers were 3.77% of the engine's
cell area, setup +37.8 ps at SS and hold +2.2 ps at FF.

The offset answered a mismatch of estimates, not of the tree: the column came
out 20 to 35 ps later on global routes than at the tree stage in every run,
which put it after the tiles' registers at FF with no offset at all (347.1
against 338.2 ps in the third run). Hold repair at the tree stage had
answered misses that the global routes no longer showed.

Sixth run, hold repair on global routes
---------------------------------------

The offset is gone, and the tree stage repairs setup alone; hold is repaired
once, on global routes, followed by another setup repair. Before repair on
global routes, hold was -66.0 ps at SS and -49.0 ps at FF, and 1,369
endpoints missed it; repair added 1,716 hold buffers. After repair, with no
overflow:

.. list-table:: Sixth run on global routes after repair, func
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Tile clock pins
     - Control column
     - Insertion
     - Skew
   * - SS
     - +47.1 ps
     - +12.6 ps
     - 393.9 to 395.6 ps
     - 536.6 to 579.0 ps
     - 579.0 ps
     - 51.8 ps
   * - FF
     - +262.9 ps
     - +1.7 ps
     - 244.0 to 245.5 ps
     - 338.4 to 374.6 ps
     - 374.6 ps
     - 38.1 ps

Hold buffers are 3.56% of the engine's 3,505.7 um2 of cells, and SLVT 23.18%
of its 23,709 cells.

Decision
--------

The balanced tree replaces the spine with padded taps in the engine flow.
