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

Decision
--------

The balanced tree replaces the spine with padded taps in the engine flow.
