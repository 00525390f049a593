=================
Integration notes
=================

Juneberry-SME is a hard block (``sme_engine``) with a die of 759.9 x 199.3 um and
a core of 757.7 x 197.1 um (see the specification, Floorplan). It contains 16
instances of one tile (``sme_tile``), which is itself a hard macro, in two rows of
eight, a control column on the west and no memory macros. The window input, the
result output, APB, the resets and the scan ports are on the west edge. Each
tile's weight stream enters on the north or south edge right above or below its
tile, and the clock enters at the northeast corner, where your clock spine ends.

The measured figures in these notes come from the release run of release 1.1
(one ``make signoff`` of commit a42ee67 from a clean checkout, run record
*Release 1.1*) unless they name release 1.0 or release 1.2, and each names the
run that made it. The layouts of that run are the same as the working build's,
DEF for DEF. Release 1.2 changed the engine in metal alone (the specification,
Release 1.2 metal change). Its scan chains and engine timing figures are given
from its release run (one ``make signoff`` of commit ac77f63 from a clean
checkout, run record *Release 1.2*).

Release 1.3 lowers the engine's power (the specification, Power). It builds
release 1.2's RTL again in the base layers of both levels with a new tile clock
tree, and keeps release 1.2's outline, pins and port behaviour (``make
check-pins`` holds both abstracts to release 1.2's). Its figures come from its
release run (one ``make signoff`` of commit 31f2e9d from a clean checkout, run
record *Release 1.3*). A DRC draw after that run found two markers of the kit's
rule M6.W.3 on one short jog of the engine's clock spine in the middle channel.

Release 1.4, the current release, mends the configuration crossing at a core
reset: a configuration send that a core reset cuts off no longer reaches the
core after the reset (the specification, Resets). Only that case changes at the
ports; the outline and pins are release 1.2's. The tile's layout is release
1.3's and the engine is laid out again. Its figures come from its release run
(one ``make signoff`` of commit d9c3c59 from a clean checkout, run record
*Release 1.4*). The engine timing figures quoted below from earlier releases
were not read again on releases 1.3 and 1.4.


Hand-off views
==============

.. list-table:: Views
   :header-rows: 1
   :widths: 18 18 64

   * - View
     - Levels
     - Content
   * - GDS
     - Tile, engine
     - Final layout. The engine's GDS references the tile's.
   * - LEF
     - Tile, engine
     - Abstract with the signal pins, obstructions on M1 to M7 (tile M1 to M6)
       and the supply pins on M8 and M9 (tile M6)
   * - Netlist
     - Tile, engine
     - Final Verilog netlist with scan stitched
   * - Liberty
     - Tile, engine
     - Functional and shift mode models at SS (0.63 V, 100 C), TT (0.7 V,
       25 C) and FF (0.77 V, 0 C), each as an early and a late view (see What
       the timing views model)
   * - SPEF
     - Tile, engine
     - Parasitics extracted from the final layout, one file that serves every
       corner
   * - SDC
     - Tile, engine
     - One file for each mode (``func`` and ``shift``) and corner, with the port
       delays as plain numbers
   * - Pin order
     - Tile, engine
     - ``pin_order.cfg`` of the engine and ``pins.csv`` of the tile, with the edge
       and layer of every pin
   * - Manifest
     - Package
     - ``MANIFEST.txt`` with the commit, and the digest, source and build log of
       every file

``make handoff`` builds the package from a clean checkout. ``make
check-handoff-sdc`` then reads each SDC alone in OpenSTA with only the package's
netlist, SPEF and Liberty, and compares its worst setup and hold slack with
sign-off. It fails on a file that differs from sign-off by more than 2 ps, and
``make signoff`` runs it. In the release run of release 1.0 every one of the
12 files read without a warning and matched sign-off within 0.01 ps. Read an SDC after
the block's netlist and SPEF, with the ASAP7 Liberty of its corner and, at the
engine, the tile's functional Liberty that sign-off reads at that corner (the
late view at SS and TT, the early view at FF).


Pins and port budgets
=====================

.. list-table:: Engine ports
   :header-rows: 1
   :widths: 32 7 17 8 18 18

   * - Ports
     - Dir
     - Edge
     - Layer
     - Budget in ``func``
     - Budget in ``shift``
   * - ``clk``
     - in
     - North, at the east end
     - M5
     - Clock, 1.0 ns
     - Clock, 10 ns
   * - ``pclk``
     - in
     - West
     - M4
     - Clock, 10 ns
     - Clock, 10 ns
   * - ``rst_n``, ``presetn``
     - in
     - West
     - M4
     - Asynchronous
     - Asynchronous
   * - ``win_valid``, ``win_data``, ``res_ready``
     - in
     - West
     - M4
     - 400 ps
     - 4 ns
   * - ``win_ready``, ``win_issue``, ``res_valid``, ``res_data``,
       ``res_last``
     - out
     - West
     - M4
     - 400 ps
     - 4 ns
   * - ``wgt_valid[c]`` and slice c of ``wgt_data``, c = 0 to 7
     - in
     - North, above tile (0, c)
     - M5
     - 450 ps
     - 4 ns
   * - ``wgt_valid[8+c]`` and slice 8+c of ``wgt_data``
     - in
     - South, below tile (1, c)
     - M5
     - 450 ps
     - 4 ns
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - in
     - West
     - M4
     - 4 ns on ``pclk``
     - 4 ns on ``pclk``
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - West
     - M4
     - 4 ns on ``pclk``
     - 4 ns on ``pclk``
   * - ``scan_en``
     - in
     - West
     - M4
     - Held at 0
     - Held at 1
   * - ``scan_in[0]`` to ``scan_in[9]``
     - in
     - West
     - M4
     - 400 ps
     - 4 ns
   * - ``scan_in[10]``
     - in
     - West
     - M4
     - 4 ns on ``pclk``
     - 4 ns on ``pclk``
   * - ``scan_out[0]`` to ``scan_out[9]``
     - out
     - West
     - M4
     - None, held at 0
     - 4 ns
   * - ``scan_out[10]``
     - out
     - West
     - M4
     - None, held at 0
     - 4 ns on ``pclk``

Budgets without a clock named are on ``clk``. A budget is the part of the cycle
that your side of the path takes, counted from the clock edge at the engine's
port registers (see Clock). An input budget of 400 ps means that your data must
reach the engine's pin at most 400 ps after that edge. An output budget of 400 ps
leaves you 400 ps from the pin to your register, its setup included. The
minimum budgets are given in Hold at the boundary. The budgets assume a BUFx4
driver at every input and a load of 10 fF on every output. In ``func`` no flop
takes ``scan_in``, and its budget there only keeps hold repair off the chain
heads.

.. list-table:: West edge, north to south
   :header-rows: 1
   :widths: 14 56 30

   * - Group
     - Ports in order
     - Span from the south edge
   * - APB
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr``,
       ``pwdata``, ``prdata``, ``pready``, ``pslverr``
     - 177.7 to 130.4 um
   * - Window
     - ``win_valid``, ``win_ready``, ``win_issue``, ``win_data``
     - 127.5 to 52.7 um
   * - Result
     - ``res_valid``, ``res_ready``, ``res_last``, ``res_data``
     - 49.8 to 39.4 um
   * - Test
     - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 36.5 to 23.3 um

The west edge carries 257 pins at a pitch of 0.576 um, with 2.88 um between
groups and each bus from bit 0. Each weight pin lies directly above or below the
tile pin that it feeds, so every weight bit is a straight vertical route. The 337
weight pins of tile column c span 26.2 + 91.584c to 105.7 + 91.584c um from the
west edge. The positions are read from the engine abstract of the flow, whose
pins the flow places from ``pin_order.cfg``. The turn-around flops moved no pin.
The engine uses M1 to M7 for signals and M8 and M9 for its power straps, so you
route no signal over it.


Clock
=====

``clk`` enters on the north edge on M5, 752.8 um from the west edge and 7.1 um
from the northeast corner, over the 12 um channel at the east end. The engine's
own balanced tree takes it to every register (see the specification, Clock
tree). ``pclk`` is the northernmost west pin, on M4, 177.7 um from the south edge
and 21.6 um below the northwest corner.

Every port budget counts from the clock arrival at the engine's port registers,
not from the clock pin. The two differ by the engine's insertion delay. Your
registers that drive or capture the engine's ports must therefore be clocked
with that latency, counted from the same edge at the engine's clock pin. These
are the activation buffer and the weight feeders on ``clk``, and the APB master
on ``pclk``. If they were clocked at the pin arrival instead, the weight inputs
would need hold padding, and the window and result paths would lose the
insertion delay from their setup.

.. list-table:: Clock latency of the engine's port registers (ps)
   :header-rows: 1
   :widths: 16 16 17 17 17

   * - Clock
     - Corner
     - Early
     - Late
     - Mean
   * - ``clk``
     - SS
     - 480.9
     - 557.7
     - 519.3
   * - ``clk``
     - TT
     - 378.2
     - 437.8
     - 408.0
   * - ``clk``
     - FF
     - 321.1
     - 370.1
     - 345.6
   * - ``pclk``
     - SS
     - 111.5
     - 134.9
     - 123.2
   * - ``pclk``
     - TT
     - 82.5
     - 98.7
     - 90.6
   * - ``pclk``
     - FF
     - 66.1
     - 78.2
     - 72.1

These figures come from the hand-off SDC headers of release 1.0, and are the
same in both modes. Early and late are the derated arrival at a reference
register, the port register nearest the mean arrival, and the mean is their
average. Clock your registers at the mean of each corner. The engine's 450
``clk`` port registers lie within 24.2 ps of that mean at SS (20.9 ps at TT,
19.3 ps at FF), and its 69 ``pclk`` port registers within 7.9 ps, against the
50 ps limit of sign-off on ``clk`` (engine sign-off clocks check on the release
1.0 layout). Releases 1.3 and 1.4 build the engine's tree again on the new tile,
so take its latency from the headers of the release's own hand-off SDCs, which
the run record *Release 1.3 working build* quotes for release 1.3.

Match the latency at every corner, not only at SS. The engine's latency falls by
a third from SS to FF, and a tree of yours that reaches it with cells in one
place and with wire in another will drift apart between the corners (see the
specification, Clock tree).

The hand-off SDCs state this latency in their header, as a table of the early,
late and mean arrival for each clock with the name of the reference register.
Below the header every port delay is a plain number against the clock at the
engine's pin. An input delay is the budget plus the late latency (``-max``) or
the minimum budget plus the early latency (``-min``). An output delay is the
budget less the late latency (``-max``) or the minimum budget less the early
latency (``-min``). At SS in ``func``, for example, ``win_data`` has
``-max 957.717`` (400 + 557.717) and ``-min 480.888``. The SDCs therefore time
your launching and capturing registers as if they were the reference register. A
register of yours that receives the clock later than that loses the difference
from the setup of the engine's inputs and from the hold of its outputs. One that
receives it earlier loses it from the hold of the inputs and the setup of the
outputs.


Hold at the boundary
====================

Every minimum budget at the engine is 0 ps. Your data at an input must not change
before the clock edge reaches the engine's reference register at its early
latency, and the engine's own hold repair covers everything after that. Your
register's clock-to-output delay and the wire to the pin are your margin. At the
outputs, the engine's data changes no earlier than the early latency, and the
wire from the pin to your register must cover that register's hold time.

The engine meets its budgets with these margins, which show how little hold is
left at its inputs at FF.

.. list-table:: Engine slack against the port budgets in ``func`` (ps)
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Setup at SS
     - Hold at FF
   * - Activation and result stream inputs
     - 48.8
     - 4.4
   * - Activation and result stream outputs
     - 222.2
     - 47.1
   * - Weight inputs, to the tile pins
     - 206.4
     - 5.0
   * - APB inputs
     - 5,521.3
     - 5.5
   * - APB outputs
     - 5,680.2
     - 53.4
   * - Scan chain heads (``scan_in``)
     - 34.3
     - 7.1

The table comes from ``make report-interfaces`` in the release run of release
1.1. A register of
yours that is clocked earlier than the early latency therefore needs hold delay
of its own to make up the difference.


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

The result port shows no clipping, but from release 1.2 STATUS.sat tells your
software that a pass clipped a result to -128 or 127, so that it can lower that
layer's scale. Write 1 to bit [3] of STATUS once PASS_COUNT has counted the
previous layer's passes, and read sat once it has counted this layer's (see
Interface, Saturation).


Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are active
low and asynchronous to every clock, so you can drive them from any source
without timing them. The engine needs no synchronizer outside.

.. list-table:: Reset timing
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``rst_n``
     - ``presetn``
   * - Minimum low time
     - 50 ns
     - 50 ns
   * - Pin edge to the internal reset, falling and rising alike
     - 2 or 3 ``clk`` edges
     - 2 or 3 ``pclk`` edges
   * - Pin edge to the reset of tile column c
     - c+4 or c+5 ``clk`` edges
     -
   * - Path inside the engine
     - At most 1 ns to the synchronizer, no hold check
     - At most 1 ns to the synchronizer, no hold check

Inside the engine each pin is sampled as data by a two-flop synchronizer in its
own domain, and every register behind it has a synchronous reset or none.
Assertion and release therefore both take effect 2 or 3 clock edges after the pin
changes, and the domain's clock must run while its reset is low. The 50 ns minimum
is 50 ``clk`` periods and 5 ``pclk`` periods at the functional rates. It covers
the synchronizers, the 9 cycles that the core reset takes to reach column 7, and
the return of both clock-crossing handshakes to idle (see the specification,
Resets). A shorter pulse is not allowed.

You can assert either reset alone or both, in any order and at any time, and
release them in either order. No port accepts a transfer while the logic behind
it is in reset. After a core reset the APB side sends the whole configuration
again, and your activation source and weight feeders start the vector again.
After both resets CTRL.enable is 0, and no pass starts until you write it. What
each port does around each reset is given in Interface, Resets.


Power
=====

The engine has a mesh of M8 and M9 straps over the whole block, which reaches
each tile's M6 grid through M7 straps (0.544 um wide every 10.8 um). You connect
VDD and VSS to the M9 straps.

.. list-table:: Engine supply straps
   :header-rows: 1
   :widths: 10 16 12 18 12 12 20

   * - Layer
     - Direction
     - Width
     - Spacing, VSS to VDD
     - Pitch
     - Offset
     - Straps
   * - M8
     - Horizontal
     - 1.6 um
     - 1.6 um
     - 21.6 um
     - 2.0 um
     - 10 VSS, 9 VDD
   * - M9
     - Vertical
     - 1.6 um
     - 1.6 um
     - 21.6 um
     - 2.0 um
     - 35 of each rail

The offset counts from the core's lower left corner, 1.08 um inside the die. In
the abstract's coordinates the first VSS strap of each layer spans 2.28 to
3.88 um and the first VDD strap 5.48 to 7.08 um. Sign-off took the supply as
ideal at each of the 35 M9 straps of a rail, so your grid must reach every one
of them.

The specification shares the 3% static IR-drop limit of each rail between the
tile (1%) and the engine's top level (2%), because a tile cell sees the top
level's drop at the tile's M6 grid plus the tile's own (see the specification,
Other budgets). Each level is measured with ideal supplies at its own supply
pins, so the drop of your grid down to the engine's M9 straps adds to both. The
specification's shares use the whole 3%, and your grid may take only what the
two levels leave below it.

.. list-table:: Static IR drop and the share left for your grid
   :header-rows: 1
   :widths: 30 15 15 15 25

   * - Level
     - VDD
     - VSS
     - Limit
     - Run
   * - Tile
     - 0.30%
     - 0.31%
     - 1%
     - Tile sign-off run
   * - Engine top level
     - 1.08%
     - 1.02%
     - 2%
     - Engine sign-off ir check on release 1.0
   * - Both levels
     - 1.38%
     - 1.33%
     - 3%
     - Sum of the above
   * - Left for your grid
     - 1.62%
     - 1.67%
     -
     - 3% less the sum

The tile's figures come from the tile sign-off run in ``runs/signoff.csv``, and
the engine's from the engine sign-off ir check on release 1.0. The engine's
worst points are in ``u_tile_r0_c6`` (VDD, 7.59 mV) and ``u_tile_r1_c3`` (VSS,
7.12 mV) at the 0.7 V of the analysis. The sum adds the worst point of each
level, although they lie in different places, so it bounds the total drop from
above. Keep the static drop of your grid at the engine's M9 straps within 1.62%
on VDD (11.3 mV) and 1.67% on VSS (11.7 mV). The engine draws 228.05 mW at TT on
the sustained workload, 220.26 mW of it in the 16 tiles, each counted with the
13.77 mW of the tile's own run (engine sign-off power check on release 1.0).
Release 1.3 lowers the tile's power, and the run records *Release 1.3* and
*Release 1.4* give the engine's figure (177.3 mW in both).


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
   * - 8
     - ``clk``
     - 1,877
     - Inverted
   * - 9
     - ``clk``
     - 1,884
     - True
   * - 10
     - ``pclk``
     - 171
     - Inverted

The lengths are counted through every chain by the scan shift simulation
(``make sim-scan``) on the final engine of release 1.2 (its release run). Release
1.2 added seven flops to chain 9 and one to chain 10. Release 1.3 stitches the
control column's chains 8 to 10 again from synthesis, and the run records
*Release 1.3 working build* and *Release 1.4* give their lengths. A full load of the longest
chain takes 6,497 shift cycles, or 65.0 us at 100 MHz. In ``shift`` the
scan ports have 4 ns in and out on their chain's clock, counted from the latency
in Clock.

Every cell of a chain inverts, the turn-around flop at the east end of chains 0
to 7 included, and your pattern tool reads this from the netlist. The turn-around
flop is a plain flop without a scan multiplexer, which your pattern tool traces as
a chain cell. Counted from ``scan_in``, it is cell 3,241 of chains 0 and 4 and
cell 3,249 of the other tile chains. Its D input is the chain itself, so in the
capture cycle it loads the inverted value of the cell before it and observes no
logic.

In functional operation you hold ``scan_en`` at 0, and ``scan_out`` is then 0.
The constraints come in two modes, ``func`` for functional operation and at-speed
capture, and ``shift`` for scan shift. ``scan_en`` is a static mode pin in both.
``func`` holds it at 0 and ``shift`` at 1 by case analysis, so no path from it is
timed. Its buffer tree takes up to 2.49 ns at SS and 1.80 ns at FF to reach the
farthest scan flop (see The engine's views against its timing). Change ``scan_en`` only
while the clocks run at the shift rate or are stopped, never between at-speed
capture pulses, and leave a whole 10 ns shift period before the next clock edge.
The tile's flow builds the tile's part of the tree to that rate. In the
``shift`` SDC the constant is held at the loads of the ``scan_en`` buffer tree,
and the clock gates' SE pins are left free, because OpenSTA passes no rising edge
through the kit's clock gate when its SE is held at 1.


Spare cells
===========

The engine carries 306 spare cells in 18 clusters of 17 in the control column (see the specification, Spare
cells). One cluster stands beside each requantizer, the pass sequencer, the APB
registers and the output FIFO, and 13 more are spread along the column every
15.2 um. Each cell is named ``spare_CLUSTER_CELL``, its inputs are on the tie
net ``spare_CLUSTER_low`` and its outputs are open. For a metal-only fix you
take the inputs of the cells that you need off the tie net, connect them and
the outputs to the design's nets and route the changed nets again, so the base
layers stay as delivered. In OpenROAD you must first clear dont_touch on each
changed cell and tie net (``setDoNotTouch 0``), because the database refuses to
reconnect a dont_touch cell. A spare flip-flop is already clocked, so you
change only its D input and its output. The two flip-flops of the ``apb_regs``
cluster are on ``pclk`` beside the APB registers, and the other 34 are on
``clk``. A spare flip-flop is in no scan chain, and your pattern tool sees it
as a scan flop with SE and SI tied low. The spares take 37.5 um2 (release 1.1
release run).

In releases 1.3 and 1.4 every spare cell is unused, because STATUS.sat, which release
1.2 made from 120 of them, is synthesized with the rest of the column. The
floorplan check (``make check-targets``) counts the spares apart from the
design's cells. The share check (``make check-shares``) counts an unused spare
apart too, and a used one by its function. A used spare buffer, or a pair of
used spare inverters in series, counts as a hold buffer, and any other used
spare counts as logic.


What the timing views model
===========================

.. list-table:: Liberty views
   :header-rows: 1
   :widths: 22 18 16 44

   * - View
     - Modes
     - Corners
     - Scope
   * - Tile, functional
     - ``func``, and ``shift`` if you do not use the shift views
     - SS, TT, FF
     - ``scan_en`` left free, so the clock gates' enable checks stay in
   * - Tile, shift
     - ``shift``
     - SS, TT, FF
     - ``scan_en`` held at 1, clock gates held open as in flat timing
   * - Engine, functional
     - ``func``
     - SS, TT, FF
     - ``scan_en`` held at 0
   * - Engine, shift
     - ``shift``
     - SS, TT, FF
     - ``scan_en`` held at 1, clock gates held open as in flat timing

Each view is a pair of files, an early view such as ``sme_engine_ff_early.lib``
and a late view such as ``sme_engine_ff.lib``. They differ only in their
clock-to-output arcs, where the early view gives each output its earliest
arrival and the late view its latest. Read both at each corner, the early view
for the minimum analysis and the late view for the maximum:

.. code-block:: tcl

   read_liberty -corner SS -min sme_engine_ss_early.lib
   read_liberty -corner SS -max sme_engine_ss.lib
   read_liberty -corner FF -min sme_engine_ff_early.lib
   read_liberty -corner FF -max sme_engine_ff.lib

Hold is then timed with the earliest launch from the block and setup with the
latest. If your tool takes one Liberty per corner, give it the late view where
you judge setup and the early view where you judge hold. The engine's own
sign-off does this with the tile, with the late views at SS and TT and the early
view at FF. Its hold check at SS therefore reads the tile's outputs at their
latest arrival. On the routed tile the SS view session reports that arrival
12.1 to 32.9 ps after the earliest, at nominal delay, so hold at SS across the
tile's outputs reads optimistic by up to that much.

Every clock-to-output arc is a table over the transition at the clock pin and
the output load, and every setup and hold arc a table over the transition at the
clock pin and at the data pin. The clock pin's axis runs from 5 to 120 ps and
the data pin's from 5 to 320 ps. The transition that your clock tree gives at
the clock pin therefore moves the launch and the capture inside the block as it
does in the block's own timing. The clock tree path arcs give the nominal
latency from the clock pin to the earliest (``min_clock_tree_path``) and the
latest register (``max_clock_tree_path``) as tables over the same axis, and
``report_clock_latency -include_internal_latency`` reads them at your
transition.

Each view holds the 5% OCV derate of the block's own paths in its setup and hold
arcs. Its clock-to-output arcs are nominal. Apply your derate to cell and net
delays only (``set_timing_derate -cell_delay`` and ``-net_delay``), so that it
reaches the clock-to-output arcs and not the checks again. The tile's
functional views are pessimistic in ``shift`` on inputs that reach a clock
gate's enable (34.5 ps on ``wgt_valid``, see the run record *Tile views with
derated check tables*), and its shift views leave those checks out.

``make check-model-flat`` times the engine once with the tile's views and once
flat with both netlists, and compares the slack at every tile pin. In the
release run of release 1.1 it gave these differences, the view's slack less
the flat slack over both modes on all 16 instances, so a positive figure means
the view is optimistic. On release 1.0, whose views gave the latest arrival to
the minimum analysis too and were timed from an ideal clock edge, hold had read
up to 15.7 ps optimistic on the scan hops.

.. list-table:: Tile views against flat timing, release 1.1 release run (ps)
   :header-rows: 1
   :widths: 50 25 25

   * - Tile pins
     - Setup at SS
     - Hold at FF
   * - Window hops (``win_*``)
     - +0.5 to +2.9
     - -0.8 to +0.7
   * - Reset hop (``rst_in``, ``rst_out``)
     - +0.8 to +2.0
     - -0.6 to +0.6
   * - Drain hops (``drain_*``)
     - -0.7 to +1.1
     - -0.2 to +0.9
   * - Scan hops between tiles
     - -0.8 to +2.5
     - -0.9 to +1.0
   * - Scan turn-around at column 7
     - -0.9 to +1.4
     - -0.1 to +1.0
   * - Weight inputs (``wgt_*``)
     - +1.0 to +1.5
     - -0.4 to -0.1

Hold through the tile's views is therefore never more than 1.0 ps optimistic,
and you need no extra hold margin for the views at a tile boundary.

A Liberty view cannot carry clock reconvergence pessimism removal inside the
block, so a path that leaves a tile and returns into the same tile is timed
pessimistically. The engine has no such path, because a turn-around flop of the
engine (``scan_turn_r0_0`` to ``scan_turn_r1_3``, eight in all) sits between the
scan output and scan input of each column 7 tile. The turn-around hop therefore
ends at the engine's flop, and the worst setup difference on any tile pin is
4.55 ps, over 10,620 pins in ``func`` and 10,628 in ``shift``
(``make check-model-flat`` on release 1.0).


The engine's views against its timing
=====================================

``make check-engine-view`` times the engine against the hand-off SDC of each
mode and corner twice. One run places the engine's early and late views alone
in a wrapper netlist whose ports carry the view's pin names. The other reads the
engine's final netlist with the 16 tile netlists and the extraction of both
levels. Both runs take the SDC's port delays, drivers, loads, clocks and
exceptions. The check compares the slack at all 5,648 engine ports, setup at SS
and hold at FF, in ``func`` and ``shift``, and fails when a port differs by more
than 20 ps, when the view's hold slack exceeds the netlist's by more than 2 ps,
or when a port has a path in one run only. It writes every port with both
slacks to ``build/engine_view/engine_view.txt``. The ``shift`` SDC holds
``scan_en`` at the loads of its buffer tree, which the view has no pins for, so
the view run leaves out those four ``set_case_analysis`` commands.

In ``shift`` the netlist run holds every clock gate of the top and of the tiles
open, with its SE pin at 0 and its enable check removed, as the shift views are
written: a high ``scan_en`` holds the gates open and makes their enable checks
void, and OpenSTA passes no rising edge through the kit's ICG with SE held at
1. The hand-off SDC leaves the gates' SE pins free, so a netlist run that
reads it alone also times those void checks.

The check passes in the release run of release 1.1. The figures are the
view's slack less the netlist's, so a positive figure means the view is
optimistic.

.. list-table:: Engine views against the engine's timing, release 1.1 release run (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Setup at SS
     - Hold at FF
   * - Weight inputs (5,392)
     - +2.2 to +2.5, up to +2.9 in ``shift``
     - -0.2 to 0.0
   * - Stream inputs (130)
     - +0.8 to +1.3
     - +0.2 to +0.4
   * - APB inputs (47)
     - +2.3 to +2.6
     - -0.1 to +0.1
   * - ``scan_in`` (11)
     - +1.1 to +3.7
     - -0.7 to +0.3
   * - Stream outputs (20)
     - +0.2 to +0.6
     - -0.1 to +0.2
   * - APB outputs (34)
     - 0.0 to +0.4
     - +0.4 to +0.7
   * - ``scan_out`` (11, ``shift`` only)
     - -0.1 to +1.3
     - -0.4 to +0.7
   * - ``rst_n``, ``presetn``
     - 0.0
     - no hold check

The figures are the same in both modes unless the table says otherwise. The
resets are bounded in the SDC by ``set_max_delay -ignore_clock_latency``, and
their setup arcs hold the engine's data path and the synchroniser's setup
without the engine's clock latency (see the specification, Timing views). Time
them under the SDC's bound: against a plain setup check to ``clk`` or ``pclk``
they read about 490 and 98 ps late, which is pessimistic. Every port is within
3.7 ps, and on hold no port reads more than 0.7 ps optimistic, so you can time
the engine with its views.

The netlist run also measures the ``scan_en`` tree with the mode's case
analysis removed, from the port through the SDC's BUFx4 to every SE pin of the
55,876 scan flops, derated as the SDC asks.

.. list-table:: Delay of the ``scan_en`` tree, release 1.1 release run (ps)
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

The first pin is a flop of the result FIFO and the last is in tile
``u_tile_r0_c7`` at the east end. A change of ``scan_en`` therefore reaches
every scan flop within a quarter of the 10 ns shift period.


The tile on its own
===================

You can place the tile without the engine, with its own views. Its pins are
listed in the specification, Channels and pins, and in ``pins.csv``. ``clk`` and
``scan_en`` are on its inner edge (south in R0) on M5, 39.8 and 37.8 um from its
west edge. Its supply pins are 17 M6 straps of each rail, at a pitch of 5.4 um.

.. list-table:: Clock latency of the tile's registers, release 1.3 working build (ps)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Earliest
     - Mean
     - Latest
   * - SS
     - 134.9
     - 147.7
     - 159.9
   * - TT
     -
     - 111.9
     -
   * - FF
     - 84.2
     - 92.6
     - 101.1

The mean at each corner is the tile sign-off's mean clock arrival at the
registers, from which the tile's port budgets count. The earliest and latest
registers come from the tile's final timing session on the same layout, which
reports SS and FF only. Sign-off reads a spread of 25.0 ps over all registers
at SS, and the registers on port paths within 12.8 ps of the mean. Clock your
registers that drive or capture the tile's pins at the mean of each corner.
The tile's hand-off SDC headers state the latency of a reference port register,
as at the engine.

.. list-table:: Tile port budgets
   :header-rows: 1
   :widths: 46 8 16 15 15

   * - Pins
     - Dir
     - Edge
     - Budget in ``func``
     - Budget in ``shift``
   * - ``win_in_*``, ``rst_in``, ``drain_in_*``, ``scan_e_in``,
       ``scan_w_in``
     - in
     - West, east
     - 650 ps, minimum -50 ps
     - 4 ns, minimum -50 ps
   * - ``win_out_*``, ``rst_out``, ``drain_out_*``, ``scan_e_out``,
       ``scan_w_out``
     - out
     - East, west
     - 650 ps
     - 4 ns
   * - ``wgt_valid``, ``wgt_data``
     - in
     - Outer
     - 500 ps
     - 4 ns
   * - ``scan_en``
     - in
     - Inner
     - Held at 0
     - Held at 1

The minimum of -50 ps lets a neighbour's data change up to 50 ps before the
tile's early latency, which covers the clock padding that neighbouring columns
do not share (see the specification, Tile boundary budgets). Every other minimum
budget is 0 ps. The tile's static IR drop is in Power, measured with ideal
supplies on its M6 straps.
