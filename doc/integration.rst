=================
Integration notes
=================

These notes are for you if you place Juneberry-SME in the chip. The engine is a
hard block of 757.7 x 197.1 um of core (see the specification, Floorplan), with
its window input, result output and APB on the west edge, the weight streams on
the north and south edges, and the clock at the northeast corner, where the chip's
clock spine ends. It contains 16 instances of one tile, which is itself a hard
macro, and no memory macros.


Hand-off views
==============

.. list-table:: Views
   :header-rows: 1
   :widths: 22 22 56

   * - View
     - Levels
     - Content
   * - GDS
     - Tile, engine
     - Final layout. The engine's GDS references the tile's.
   * - LEF
     - Tile, engine
     - Abstract with pins, obstructions on M1 to M7 and the M8 and M9 power mesh
   * - Netlist
     - Tile, engine
     - Final Verilog netlist with scan stitched
   * - Liberty
     - Tile, engine
     - Timing models at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V,
       0 C), and shift mode models of the tile at SS and FF
   * - SPEF
     - Tile, engine
     - Parasitics extracted from the final layout, one file for each corner
   * - SDC
     - Tile, engine
     - Constraints for each mode (``func`` and ``shift``)
   * - Pin order
     - Engine
     - Pin order on each edge, with layers, for the chip floorplan

The Makefile builds every view from a clean checkout.

Each Liberty model holds the 5% OCV derate of the block's own paths in its
setup and hold arcs, which are tables over the input transition up to 320 ps.
Apply your derate to cell and net delays only (``set_timing_derate
-cell_delay`` and ``-net_delay``), so that it reaches the models' clock to
output arcs and not their checks again. The functional models are written with
``scan_en`` free and also serve the shift mode, where they are pessimistic on
inputs that reach a clock gate's enable. The tile's shift mode models leave
those checks out.

A Liberty model cannot carry clock reconvergence pessimism removal inside the
block, so a path that leaves a tile and returns into the same tile would be timed
pessimistically. The engine has no such path, because a turn-around flop of the
engine sits between the scan output and scan input of each column 7 tile.


Pins
====

.. list-table:: Engine pins
   :header-rows: 1
   :widths: 28 26 10 36

   * - Pins
     - Edge
     - Layer
     - Budget in ``func``
   * - ``clk``
     - North edge, east corner
     - M5
     - Clock
   * - ``rst_n``, ``presetn``
     - West
     - M4
     - Asynchronous
   * - ``win_valid``, ``win_ready``, ``win_data``, ``win_issue``
     - West
     - M4
     - 400 ps in and out
   * - ``res_valid``, ``res_ready``, ``res_data``, ``res_last``
     - West
     - M4
     - 400 ps in and out
   * - ``wgt_valid[c]`` and its slice
     - North, above tile (0, c)
     - M5
     - 450 ps in
   * - ``wgt_valid[8+c]`` and its slice
     - South, below tile (1, c)
     - M5
     - 450 ps in
   * - ``pclk``, ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``,
       ``prdata``, ``pready``, ``pslverr``
     - West
     - M4
     - 4 ns in and out
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - West
     - M4
     - 4 ns in and out in ``shift``

The west edge carries about 260 pins. Each weight pin lies directly above or below
the matching pin of its tile, so every weight bit is a straight vertical route.
The engine uses M1 to M7 for signals and M8 and M9 for its power mesh, so the chip
routes no signal over it.


Clock and port timing
=====================

The clock enters at the northeast corner and is distributed by the engine's own
balanced tree (see the specification, Clock tree). ``pclk`` enters on the west
edge. The port budgets assume a BUFx4 driver at every input and a load of 10 fF on
every output.

Every port budget counts from the mean clock arrival at the engine's port
registers, at every corner, not from the clock pin. The two differ by the
engine's insertion delay. Your registers that drive or capture the engine's ports
must therefore be clocked with a latency that matches that arrival. If they were
clocked at the pin arrival instead, the weight inputs would need hold padding,
and the window and result paths would lose the insertion delay from their setup.
The engine's first clock tree sets this latency, and its sign-off run reports it
for each corner. Use that report as the value to match.


What the chip provides
======================

Activation source
-----------------

You send the windows of each activation vector in order over the valid/ready
port, PASS_LEN windows a vector. After a core reset you start the vector again
(see Interface, Resets).

Weight feeders
--------------

Each tile has its own weight feeder, 16 in all. A feeder that registers
``win_issue`` at the end of cycle t launches the beat for tile (r, c) from a
register at the start of cycle ``t + 2 + c``. The feeder counts ``win_issue``
pulses to know the window of the pass, starting from 0 after every core reset.
A beat in any other cycle is an alignment error. The engine still delivers the
results and sets STATUS.align_err. The exact rules are in Interface, Weight
streams and Interface, Alignment marks.

Result consumer
---------------

The consumer takes 56 beats a pass and may stall at any time. A stall stops new
passes once the output FIFO's credit is used, and never stalls a pass inside the
tiles. To sustain the full rate, ``res_ready`` must stay high.


Resets
======

``rst_n`` and ``presetn`` are asynchronous and active low. Each is synchronized
inside the engine, so you need no synchronizer outside. Either can be asserted
alone, and each must stay low for its minimum length (see Interface, Resets).


Scan and modes
==============

The engine has 11 scan chains (see the specification, Scan). Chains 0 to 9 shift
on ``clk`` and chain 10 on ``pclk``, both at 100 MHz with ``scan_en`` high.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chain
     - Clock
     - Length
     - Reads back
   * - 0, 4
     - ``clk``
     - 6,489
     - Inverted
   * - 1 to 3, 5 to 7
     - ``clk``
     - 6,497
     - Inverted
   * - 8, 9
     - ``clk``
     - 1,877
     - Inverted
   * - 10
     - ``pclk``
     - 170
     - True

Every cell of a chain inverts, the turn-around flop at the east end of chains 0
to 7 included, and your pattern tool reads this from the netlist. The turn-around
flop is a plain flop without a scan multiplexer, which your pattern tool traces as
a chain cell. It is cell 3,241 of chains 0 and 4 and cell 3,249 of the other tile
chains. Its D input is the chain itself, so in the capture cycle it loads the
inverted value of the cell before it and observes no logic.
In functional operation you hold ``scan_en`` at 0, and ``scan_out`` is then 0.
The constraints come in two modes, ``func`` for functional operation and
at-speed capture, and ``shift`` for scan shift.


Power
=====

The engine has an M8 and M9 mesh over the whole block, which reaches each tile's
M6 grid through M7 straps. You connect VDD and VSS to the M9 mesh. The engine's
static IR drop is at most 3% a rail inside the block, 1% in the tiles and 2% at
the top level. The drop of the chip's own grid down to M9 is not part of that
budget. The engine's power comes from its sign-off run on the sustained workload,
and the figure stands in the README.
