Engine clock spine at triple width
==================================

Release 1.3's release run (run record *Release 1.3*) routed the engine's clock
spine on M6 at double width (64 nm), and a later DRC draw found two markers of
the kit's rule M6.W.3 on one 0.592 um jog of the spine. Commit e06895d routed
the spine's M6 at triple width (96 nm), an odd multiple of the 32 nm minimum,
and kept the tree's wire estimate at double width. This record covers one
engine built with it in the working build (``build/`` of the main checkout),
from the clock tree stage on, on release 1.3's tile, with four threads for the
stages and eight for the pinned routing stage.

Result: the spine no longer breaks M6.W.3, but the new layout fails two
sign-off checks: routing (one M6 spacing miss between two spine nets) and
static IR on VSS (4.03% against 2%) in the south strip under tile
``u_tile_r1_c7``, where the ECO rounds put hundreds of hold buffers. M6's width
table in the kit's LEF lists neither 64 nm nor 96 nm. The layout is not
recorded, ``runs/signoff.csv`` keeps the release run's figures, and the flow
went back to 64 nm, the release run's layout, with the fault noted in the
clock tree stage.

Build
-----

The clock tree stage's figures, which read the tree's own estimate, equal the
release run's. The spine's wider wire carries more capacitance, and on the
final extraction the tile clock pins come about 7 ps later at SS than in the
release run:

.. code-block:: text

   release run:  clock: extracted SS tile clock pins 343.2 to 352.1 ps, spread 8.9 ps
   release run:  clock: extracted SS insertion 534.3 ps, skew over all registers 76.9 ps
   triple width: clock: extracted SS tile clock pins 350.0 to 360.6 ps, spread 10.6 ps
   triple width: clock: extracted SS insertion 537.5 ps, skew over all registers 71.0 ps
   triple width: timing: extracted SS setup wns 30.9 tns 0.0 hold wns 12.2 tns 0.0
   triple width: timing: extracted FF setup wns 264.8 tns 0.0 hold wns 4.4 tns 0.0

The detailed route had 0 violations. The two ECO rounds took many more hold
buffers than the release run's:

.. list-table:: Engine ECO rounds
   :header-rows: 1
   :widths: 30 35 35

   * - Round
     - Release run (double width)
     - Triple width
   * - Hold at FF before round 1
     - -7.1 ps, TNS -99.9 ps
     - -5.2 ps, TNS -88.3 ps
   * - Round 1
     - 666 cells, 609 hold buffers, 9,150 nets rerouted
     - 1,270 cells, 1,211 hold buffers, 16,644 nets rerouted
   * - Round 2
     - 40 cells, 27 hold buffers
     - 271 cells, 255 hold buffers
   * - Hold buffer share (``make check-shares``)
     - 5.01%
     - 6.51% (3,228 cells, 235.3 um2)

The strips outside the tile rows hold 6,638 cells, against 5,847 in the release
run.

M6.W.3
------

A KLayout scan of the whole engine GDS, measuring merged M4 to M7 pieces shorter
than the deck's limits in the way M6.W.3 and its M4, M5 and M7 twins read them,
found none (two edges on the release run's GDS):

.. code-block:: text

   M4 W.3 edges 0 []
   M5 W.3 edges 0 []
   M6 W.3 edges 0 []
   M7 W.3 edges 0 []

The scan is a probe that locates shapes, not a check of the project; sign-off's
DRC of this layout is given below.

Sign-off
--------

``signoff run signoff/sme_engine.toml --record`` failed on static IR:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 751 s
           fail drop/VSS: 4.0284 % (at most 2), 28.2 mV at hold_eco8856 (705.429, 2.7)

The 345 instances over 14 mV all sit on the VSS rail at y = 2.7 um, from x =
670 to 740 um, in the south strip below ``u_tile_r1_c7``; the worst are hold
buffers of the ECO and the fillers beside them. In the release run that stretch
held few cells, and the engine's VSS drop was 0.835%.

The GDS shows why that rail is weak. Between x = 690 and 720 um the strip has
its M6 straps at y = 1.449 to 2.121 um and M5 straps every 5.4 um, but the M5
straps end at y = 2.183 and 2.453 um, short of the rail at 2.7 um, where the
tiles' grid halo (0.54 um below each tile, whose row 1 starts at 3.27 um) cuts
them. The rail at 2.7 um is then fed along M1 and M2 from the vertical
channels, tens of micrometres away. The north strip's rail next to row 0 has
the same halo; it was not examined.

Flat timing (``make flat-timing`` in ``make own-checks`` on this layout) met
both modes:

.. code-block:: text

   flat check: func  SS setup wns    31.28 tns       0.00  hold wns    12.21 tns       0.00
   flat check: func  FF setup wns   264.49 tns       0.00  hold wns     4.36 tns       0.00
   flat check: PASS

Routing
-------

Sign-off's routing check failed on one M6 spacing miss between two spine nets:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1071 s
           fail rules/Metal_Spacing/M6: 1 in build/signoff/sme_engine/routing/violations.txt: clock_control_repeater_1_out and clock_node_west_east_out at 258.516 100.240 um
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The kit's LEF gives M6 a width table and a spacing table:

.. code-block:: text

   PROPERTY LEF58_WIDTHTABLE " WIDTHTABLE 0.032 0.16 0.288 0.416 0.544 ; " ;
   SPACINGTABLE PARALLELRUNLENGTH 0.0 WIDTH 0.0 0.032 WIDTH 0.033 0.072 ;

So a wire wider than 33 nm needs 72 nm of space, more than the rule's 64 nm,
and the legal widths above the minimum start at 160 nm. The double-width spine
of the release run had the same 64 nm of spacing; its sign-off's routing check
found no pair that close. The detailed router
reported no violation on either, and neither the double-width spine nor this
one is a width of the table.

The whole run's verdict, with DRC on the default 304 windows clean:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2670 s
   SIGNOFF FAIL sme_engine (not signed off): 27 passed; failed: routing, ir; not applicable: frozen, antenna, rebuilt, faults, record

The run wrote this layout's figures to ``runs/signoff.csv``; that change was
not kept.

Next
----

- Route the spine's M6 at 160 nm with at least 72 nm of spacing, or at the
  minimum width, and weigh the spine's delay and the middle channel's room at
  global route first.
- Feed the strips' rails next to the tile rows (a grid halo that lets the M5
  straps reach them, or straps of their own), or keep the ECO's cells off the
  rows whose rail no strap reaches.
- Record the new layout's sign-off, then run ``make signoff`` of one commit
  from a clean checkout.
