===========================
Juneberry-SME specification
===========================

Juneberry-SME computes y = W·x for batch-one decode. W is pruned offline so that
every 16-weight chunk of a row holds exactly four nonzeros, and each nonzero is
sent as an INT8 value with a 4-bit position inside its chunk. The engine is built
on ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C) as two levels. The tile
(``sme_tile``) is a logic-only hard macro, built once and placed 16 times. The
engine (``sme_engine``) holds the control column and the 16 tile instances. A chip
carries 32 engines.

The lane count is the parameter ``LANES`` in the package ``sme_pkg``, which both
levels read. It is 7 (see Floorplan, Sizing). The formulas below are written in
``L`` for the lane count, and the figures are worked for ``L = 7``.

What you see at the engine's ports and registers is specified in the document
Interface. The Integration notes cover hand-off views, pins and what the chip must
provide.

Release 1.0 of the design stands on commit 7106cc6. Its figures come from the
release sign-off recorded in the run record *Release 1.0*. Release 1.1 adds early
and late timing views, a check of the engine's views, the turn-around clock
branch and spare cells in the control column. It stands on commit a42ee67, and
its figures come from its release run, one ``make signoff`` of that commit from
a clean checkout (run record *Release 1.1*), whose layouts are the same as the
working build's (run record *Release 1.1 working build*). Release 1.2 adds the
saturation flag STATUS.sat as a metal change on release 1.1's layout (see
Saturation flag and Release 1.2 metal change). It stands on commit ac77f63, and
its figures come from its release run, one ``make signoff`` of that commit from
a clean checkout (run record *Release 1.2*), whose layouts are the same as the
working build's (run record *Release 1.2 working build*).

Release 1.3 lowers the engine's power. Its RTL is release 1.2's, built in the
base layers of both levels, and the tile has a new clock tree (see Power and
Tile clock tree). Its release run, one ``make signoff`` of commit 31f2e9d from a
clean checkout (run record *Release 1.3*), gave SIGNOFF PASS at both levels, but
a later DRC draw found two markers of the kit's rule M6.W.3 on one jog of the
engine's clock spine (see Clock tree).

Release 1.4 is the current release. The core copies a configuration request only
once it has seen it low since its reset ended (see Resets), which changes the
ports' behaviour after a core reset that cuts off a configuration send, and the
hold-buffer share check counts the tile's port hold buffers. The tile's layout
is release 1.3's; the engine is laid out again from the mended RTL. Its release
run, one ``make signoff`` of commit d9c3c59 from a clean checkout (run record
*Release 1.4*), gave SIGNOFF PASS at both levels, and that record gives its
figures.


Function and pass protocol
==========================

A pass computes ``16L = 112`` output rows over one activation vector of K INT8
values. K is a multiple of 16 from 1,024 to 4,096. The vector arrives as K/16
windows of 16 activations, one window a cycle, and the register PASS_LEN holds
the number of windows a pass (64 to 256). Window j carries activations 16j to
16j+15.

Every output row has its own lane. For each window, the lane receives the four
nonzero weights of chunk j of its row, each with its position. It selects the four
matching activations from the window, multiplies each with its weight, adds the
four products and adds that sum into its INT32 accumulator. The first window of a
pass loads the accumulator and the last window moves the final value into a
shadow register. From there the result drains to the control column, which
requantizes it to INT8 and sends it out. A pass therefore returns 112 rows every
K/16 cycles when windows arrive every cycle.

The pass sequencer counts windows into passes and tags each window with valid,
first and last. It starts a pass only when it holds output credit for all of that
pass's results, so a pass never stalls inside the tiles once it has started.


Units and pipeline
==================

Tile
----

The tile is a row of seven lanes placed as vertical strips from west to east, lane 0
at the west. The window enters at the west pins and, in one cycle, is loaded into
the window copy of every lane and into the east register, which drives the east
pins. The window therefore moves one tile column a cycle. Each lane keeps its own
copy because a shared copy would fan every window bit out to 28 selectors across
the tile, while a lane's copy feeds only its own four.

.. list-table:: Tile units
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Reset register
     - Registers ``rst_in`` as the tile's synchronous reset and drives ``rst_out``.
   * - East register
     - Registers the window and its tags and drives the east pins.
   * - Lanes 0 to 6
     - Select, multiply, sum and accumulate (stages below).
   * - Drain chain
     - The seven shadow registers, shifting one lane west each cycle, with
       ``drain_in_*`` at lane 6 and ``drain_out_*`` from lane 0.

At the east end of each row, ``drain_in_*`` of column 7 is tied to 0, its scan
segments turn around, and its ``win_out_*`` and ``rst_out`` are left open.

Each lane is a five-stage pipeline and a shadow register.

.. list-table:: Lane stages
   :header-rows: 1
   :widths: 12 66 22

   * - Stage
     - Content
     - Data registers
   * - L0
     - Window copy (128 bits), weight register (48 bits), tags valid, first,
       last and weight valid
     - 176
   * - L1
     - Four 16:1 byte selects indexed by the positions, weight values carried
     - 64
   * - L2
     - Four signed 8 x 8 products, each as two carry-save rows of 16 bits
     - 128
   * - L3
     - Eight rows and a constant compressed and added to an 18-bit sum
     - 18
   * - L4
     - Accumulator (32 bits), loaded with the sum on first, added otherwise
     - 32
   * - Shadow
     - Result of the last pass, also a drain stage, with valid and error bits
     - 32

The accumulator's add is the only logic in its loop. L2 stops at carry-save rows
because a signed 8 x 8 multiply with its final add is close to a whole cycle at SS
with scan flops, 5% OCV and 30 ps of uncertainty. L3 then needs only the
compression and one 18-bit carry-propagate add.

A lane's window copy and weight register are loaded in the same cycle (see
Interface, Weight streams), so the lane works on matched pairs. On the last
window the final value (accumulator plus sum) is loaded into the shadow register,
and the accumulator takes the next pass's first window in the following cycle. A
lane also keeps an alignment error flag that marks its result when a window and a
weight beat arrive in different cycles (see Interface, Alignment marks).

With 450 data registers a lane, seven lanes, the east register and the tags, a
tile holds about 3,300 flip-flops.

Control column
--------------

.. list-table:: Control column units
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Skid buffer
     - Two entries on the 128-bit valid/ready window input. ``win_ready`` is a
       register output.
   * - Pass sequencer
     - Counts windows into passes, tags first and last, holds the output credit
       and issues windows.
   * - Issue pipeline
     - The issue register (it drives ``win_issue``), lead stage 1 and lead stage
       2, one copy of lead stage 2 for each tile row.
   * - Requantizers
     - One for each tile row, four register stages from the drain pins of column 0
       to the FIFO write. From release 1.2 each also flags a row that it clips
       (see Saturation flag).
   * - Pass tracker
     - Counts the drain beats of each pass, delays their valid and last bits to
       the FIFO write, and keeps the alignment error of each pass, and from
       release 1.2 its saturation flag, until the pass completes.
   * - Output FIFO
     - 16 data bits and a last bit a beat, ``16L + 16 = 128`` beats deep, with
       registered valid/ready outputs.
   * - APB registers
     - Configuration and status on ``pclk``, with handshake crossings to the core
       domain.
   * - Reset and scan
     - Reset synchronizers for both domains, the row reset registers, the
       ``scan_en`` tree and the chain ends.

A pass starts in a cycle in which no pass is active, a window is waiting (in the
skid buffer or at a handshake), the core's copy of the configuration is loaded
and holds enable 1, no new PASS_LEN, RQ_SCALE or RQ_SHIFT waits to be loaded, and
the credit is at least ``8L = 56`` beats. While a pass is active the sequencer
issues every waiting window, and the window that brings the count to PASS_LEN is
tagged last and ends the pass. Clearing enable never stops a pass that has
started.

The issue register loads the skid buffer's head when the buffer is not empty,
otherwise the window of a handshake in the same cycle, otherwise a bubble. A
bubble travels through the array with its valid bit low and adds nothing.

Latency budget
--------------

The window path from the input handshake (cycle h) to the lane copies of column 7
may take at most 12 cycles.

.. list-table:: Window latency
   :header-rows: 1
   :widths: 50 25 25

   * - Point
     - Skid buffer empty
     - One window ahead in the skid buffer
   * - Input handshake
     - h
     - h
   * - Issue register (``win_issue`` high)
     - h+1
     - h+2
   * - Lead stage 1
     - h+2
     - h+3
   * - Lead stage 2
     - h+3
     - h+4
   * - Lane copies of column c
     - h+4+c
     - h+5+c
   * - Lane copies of column 7
     - h+11
     - h+12

While the sequencer runs it issues one window a cycle, so at most one window can
be ahead of a newly accepted one. A window that passes through the skid buffer
therefore arrives at h+12, which is the limit, and no stage can be added to the
window path without removing another. A window accepted while the sequencer is
stopped (disabled, without credit, or waiting for a configuration) waits in the
skid buffer. That wait is a stall, and its latency counts from the cycle it
issues. The same holds for a window accepted in the last running cycle of a pass
behind another window, when the next pass cannot start for lack of credit: it
waits in the skid buffer until the sequencer runs again.

Credit loop and FIFO depth
--------------------------

The sequencer holds a credit counter of free FIFO beats not yet reserved. It
resets to the FIFO depth of 128. A pass start subtracts 56 beats, and every
result handshake returns one. The tightest case is K = 1,024 (64 windows) with
windows every cycle and the consumer always ready. Cycle 0 is the cycle in which
pass p's first window is in the issue register.

.. list-table:: Pass p at K = 1,024
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Cycle
   * - First window in the issue register
     - 0
   * - Last window in the issue register
     - 63
   * - Last window in the lane copies of column c
     - 66+c
   * - Results in the shadow registers of column c
     - 70+c
   * - Beat n (tile c = n div 7, lane l = n mod 7) at the drain pins of column 0
     - 70+8c+l
   * - Last beat (tile 7, lane 6) at the drain pins
     - 132
   * - Last beat on the result port
     - 138

A beat reaches the result port 6 cycles after the drain pins (four requantizer
stages, the FIFO write and the registered output). Pass p+1 issues its first
window at cycle 64, and pass p+2 must do so at cycle 128 for one pass every 64
cycles. The sequencer decides that start in cycle 127 from a credit register that
counts the result handshakes up to cycle 126. Beats of pass p that reach the port
at cycle 127 or later left the drain pins at cycle 121 or later. Those are lanes
3 to 6 of tile 6 and all seven lanes of tile 7, so 11 beats of pass p are still
held.

At that moment the reservations are those 11 beats and the 56 of pass p+1, whose
first beat reaches the port only at cycle 140. The credit is
``128 - 56 - 11 = 61``, which is 5 beats more than pass p+2 needs. Pass p+2
therefore starts at cycle 128, and in steady state every pass starts 64 cycles
after the one before, which is one pass every 64 cycles. Pass p+2 would still
start on time with up to 16 beats of pass p held, so the path from the drain pins
to the result port could grow to 12 cycles. A FIFO of two passes (112 beats)
would leave 45 beats of credit, and each pass would start late.

When the consumer stalls, passes stop starting once the credit is used, and every
reserved beat still fits in the FIFO, so the tiles never stall.

Drain schedule
--------------

The shadow registers of a tile row form one drain chain of 56 stages that shifts
west every cycle. Tile c sees the last window one cycle after tile c-1, so each
tile boundary adds one empty slot. At the drain pins of column 0 the results
appear as tile 0 lanes 0 to 6, an empty slot, tile 1 lanes 0 to 6, and so on to
tile 7 lane 6. A full drain therefore takes ``8(L+1) - 1 = 63`` cycles. It ends
at cycle 132 in the table above, and pass p+1 loads the shadow registers of
column 0 at cycle 134. The drain thus fits the shortest pass of 64 cycles with
one cycle to spare, and it hides behind the next pass. With eight lanes it would
take 71 cycles and no longer fit.


Arithmetic
==========

.. list-table:: Widths
   :header-rows: 1
   :widths: 22 20 58

   * - Value
     - Width
     - Range and reason
   * - Product
     - 16 bits signed
     - -16,256 to 16,384 (-128 x 127 and -128 x -128)
   * - Product in L2
     - 2 x 16 bits unsigned
     - Carry-save rows s and c with s + c = U, U from 16,256 to 48,896
   * - Sum in L3
     - 18 bits signed
     - -65,024 to 65,536. The top value needs the 18th bit.
   * - Accumulator
     - 32 bits signed
     - At most 256 windows of 65,536, so at most 2^24 in magnitude
   * - Requantizer product
     - 48 bits signed
     - INT32 times an unsigned 16-bit scale stays below 2^47 in magnitude
   * - Requantizer output
     - 8 bits signed
     - Saturated to -128 to 127

The product uses the Baugh-Wooley form. For signed 8-bit a and b,
``p = U - 2^15 + 2^8``, where U is the sum of the nonnegative terms
``a_i b_j 2^(i+j)`` (i, j < 7), ``a_7 b_7 2^14``, ``~(a_7 b_j) 2^(7+j)`` (j < 7)
and ``~(a_i b_7) 2^(7+i)`` (i < 7). U lies between 16,256 and 48,896, so two
unsigned 16-bit rows whose sum is exactly U never overflow. The eight rows of a
window add up to the sum of the four products plus ``4(2^15 - 2^8)``. L3 adds the
constant ``2^17 + 2^10`` modulo 2^18, which cancels that offset and leaves the sum
as an 18-bit two's complement value.

The accumulator cannot overflow. K of at most 4,096 gives at most 256 windows,
each adding at most 65,536 in magnitude, so the accumulator stays within 2^24,
128 times inside the INT32 range.

Each requantizer multiplies the INT32 result by RQ_SCALE into a 48-bit product,
shifts it right by RQ_SHIFT (0 to 47) with rounding half to even, and saturates
it to INT8. The exact rule is in Interface, Result stream.

Saturation flag
---------------

The saturation flag is release 1.2's change of the specification, and every
other part of the design stays as released in release 1.1. It tells software
that a pass clipped a result, so that it can lower that layer's scale. The rule
and its timing at the registers are given in Interface, Saturation.

Each requantizer holds the shifted value and its round bit in its third register
stage, and there it flags the row when the rounded value lies outside -128 to
127. The rounded value is in range in three cases: bits 47 to 7 of the shifted
value are zero and the round carries nothing into bit 7 (0 to 127), bits 47 to 7
are all ones (-128 to -1, which the round can raise to 0 at most), or the shifted
value is -129 and the round carries into bit 7. In the third case the shift alone
gives -129, yet the result is -128, so the row is not flagged.

The pass tracker ORs the flags of both requantizers over the rows of a pass and
queues one flag a pass, in step with the pass's alignment error, so that the core
reads both when the pass completes. The core keeps one bit that a pass completed
with saturation since its last status snapshot. Each snapshot takes that bit
along as its 13th bit and clears it, so a pass's flag travels in the same
snapshot that first counts the pass. A pass that completes in the cycle of a
snapshot waits for the next one, as its count does. The APB side sets STATUS.sat
from each snapshot that it counts, in the same cycle as it adds that snapshot's
passes to PASS_COUNT and sets align_err, and a snapshot taken as a new baseline
sets nothing. A core reset clears the core's bit with the rest of the core
domain, so a saturation that has not been reported is dropped, as an alignment
mark is.


Resets
======

Every flip-flop has a synchronous reset or none. ``rst_n`` (core) and ``presetn``
(APB) are asynchronous, active low, and each is synchronized by two flip-flops in
its own domain into ``core_rst`` or ``apb_rst``. A register loaded from
``core_rst`` drives the west reset pin of each row's column 0. Each tile registers
``rst_in`` once and passes it on at ``rst_out``, so column c enters and leaves
reset ``c + 2`` cycles after ``core_rst``. Datapath registers (window copies,
weights, products, sums, accumulators and shadow data) have no reset. Tags, valid
and error bits, counters and control state are reset.

A clock gate whose registers have a reset gets its domain's synchronized reset
ORed into its enable. Without it, registers behind a gate that never opens at
power-up (the configuration registers, for example) would leave reset unknown.

Each domain can be reset alone. A core reset clears the whole core domain and the
core's copy of the configuration, and the APB side sends the whole configuration
again when it sees the core leave reset. The core copies a configuration request
only once it has seen the request low since its reset ended: a request still high
then belongs to a send that the reset cut off, which the core acknowledges without
a copy, so only a send made after the reset reaches the core. An APB reset clears the registers, and
the core keeps the settings of passes in flight until they finish. What each port
does, and what is discarded, is given in Interface, Resets.

Each reset pin must stay low for at least 50 ns. For ``rst_n`` that is 50 clk
periods, far more than the 3 edges of the synchronizer and the 9 cycles the reset
takes to reach column 7. It is also 5 pclk periods, enough for the APB side to see
the core reset through its own two-flop synchronizer (3 edges) and for the status
handshake to return to its idle state (2 more edges). For ``presetn`` the 5 pclk
periods cover the synchronizer and let both handshakes return to idle. After a
core reset no pass can start before the configuration has crossed again, which
takes at least two pclk periods, so the first window reaches column 7 long after
that column has left reset.


Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 28 30 30

   * - Clock
     - Entry
     - Period
     - Domain
   * - ``clk``
     - Northeast corner
     - 1.0 ns, 10 ns in shift
     - Tiles, sequencer, requantizers, FIFO
   * - ``pclk``
     - West edge
     - 10 ns
     - APB registers

The two clocks are asynchronous. Setup uncertainty is 30 ps and hold uncertainty
8 ps on both. Clock gates sit in both domains behind the wrapper
``sme_clock_gate``, whose test enable is ``scan_en``. Every crossing uses the
two-flop wrapper ``sme_sync2`` or the reset synchronizer ``sme_reset_sync``. The
configuration crosses from pclk to clk and the status from clk to pclk, each as a
four-phase handshake that holds its data stable while the request is high. The
core holds its status snapshot longer, until the acknowledge has returned low.
From release 1.2 the APB side relies on that, because it reads the saturation
bit of the snapshot one pclk cycle after it captures the rest.

Timing is signed off in two modes. In ``func``, ``scan_en`` is 0 by case analysis,
and the scan outputs are gated by ``scan_en``, so the scan ports carry no timed
path. At-speed capture is timed by ``func``. In ``shift``, ``scan_en`` is 1 and
both clocks run at 100 MHz.


Scan
====

Scan is full scan with separate chains for each clock, so no chain crosses
between clocks. Each tile has four eastbound chain segments (``scan_e_in`` to
``scan_e_out``) and four westbound ones (``scan_w_in`` to ``scan_w_out``). At the
east end of each row, segment i of column 7's eastbound chain passes through a
turn-around flip-flop of the engine (``scan_turn_rR_i``) into segment i of its
westbound chain. Each row thus gives four chains through all eight tiles. The
control column adds two ``clk`` chains and one ``pclk`` chain, which makes 11.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 12 58 15 15

   * - Chain
     - Path
     - Clock
     - Length
   * - 0
     - Row 0, east through columns 0 to 7 on segment 0, ``scan_turn_r0_0``,
       and back west
     - ``clk``
     - 6,489
   * - 1 to 3
     - Row 0, likewise on segments 1 to 3
     - ``clk``
     - 6,497
   * - 4
     - Row 1, likewise on segment 0
     - ``clk``
     - 6,489
   * - 5 to 7
     - Row 1, likewise on segments 1 to 3
     - ``clk``
     - 6,497
   * - 8
     - Control column, one half
     - ``clk``
     - 1,877
   * - 9
     - Control column, the other half, with the seven ``clk`` flops of
       release 1.2
     - ``clk``
     - 1,884
   * - 10
     - Control column, with the ``pclk`` flop of release 1.2
     - ``pclk``
     - 171

A tile segment holds 405 or 406 flip-flops. The lengths above are counted on the
final engine of release 1.2 by the scan shift simulation (``make sim-scan``,
release run of release 1.2), and every flip-flop counts once. Release 1.1 had 1,877 in
each of chains 8 and 9 and 170 in chain 10. Release 1.3 stitches the control
column's chains again with the registers of STATUS.sat synthesized among the
others, and its lengths are given in the run record *Release 1.3 working build*,
those of release 1.4 in the run record *Release 1.4*.

ASAP7's scan flop (SDFH) has only a QN output, so every chain inverts between
cells. The turn-around flop is a plain flop with a QN output (DFFHQN) and
inverts as well. A chain of odd length, such as each of chains 0 to 8 and chain
10, therefore reads back inverted, and chain 9 reads back true. The flow's stock scan insertion does not work on ASAP7, so
the project's own script swaps in the scan flops and stitches the chains. In the
RTL the tile's scan outputs are tied to 0 and its scan inputs are unread, and
each control column chain passes from ``scan_in`` to ``scan_out`` with nothing
between but the gate by ``scan_en``.

Turn-around flops
-----------------

The turn-around flops were added after the RTL freeze, with the chain stitching.
Before them, the hop from ``scan_e_out`` to ``scan_w_in`` of each column 7 tile
was the only timing path that left a tile instance and came back into the same
instance. Flat timing removes the clock path that the two ends share inside the
tile from the derate, and the tile's Liberty view cannot, so the model-to-flat
comparison read the view 26.1 ps pessimistic on these pins in both modes, over
its 20 ps tolerance. An engine flop between the two pins ends every such path
at a register outside the tile.

A flop was chosen over a lock-up latch. A latch open while the clock is low
would also end these paths, since the data arrives well before the latch opens,
and it would keep the chain lengths and polarity and give half a cycle of hold
margin into the tile. The flop keeps every sequential cell of both levels an
edge-triggered flop, so the structure, equivalence and timing checks and the
pattern tools see no latch, and its hold at FF is met by its clock placement
alone. The cost is one shift cycle and one inversion more on chains 0 to 7.

Each turn-around flop is placed in the east end beside its two column 7 pins.
The flops take their clock from the input of the column 7 tap through a branch
of their own, so the tile clock pins stay balanced. In the east end a small
buffer takes the branch's padding, and a tap buffer (BUFx12f) behind it drives
the long net to one tap buffer for each row's four flops, which keeps the clock
slew low and the branch's delay nearly independent of its wire capacitance. The
clock tree pads the branch to the latency of the earliest column 7 tile
register at SS on its own estimate, the tile pin's arrival plus the tile view's
``min_clock_tree_path`` read at the pin's clock transition (see Timing views).
The flops then take the clock ahead of most tile registers, where the tile's
port paths leave hold margin both into and out of the tile. In release 1.1 they
come out 17.5 ps ahead of the earliest column 7 tile register
and 8.6 ps ahead of the block's earliest tile register, which makes the block
skew 65.8 ps at SS against the 100 ps limit. Hold across them is 35 to 69 ps at
FF with no hold buffer. The tree still estimates the branch's short nets and
padding buffers at the spine's wire capacitance, which leaves the branch about
18 ps earlier against the tile pins after routing than on the estimate. The
figures are in the run records *Release 1.1 working build* and *Release 1.1*.

In functional mode the flops capture the tile's scan outputs and drive only the
tile's scan inputs, which the tile ignores while ``scan_en`` is 0, so the
functional comparison holds those inputs.


Floorplan
=========

The engine is two rows of eight tiles with the control column on the west. Row 0
is the north row. Row r and column c index the tiles, and instance ``u_tile_rR_cC``
is tile (r, c).

Sizing
------

The lane count sets the size of the tile. Five to seven lanes are accepted, which
gives a tile of about 22,000 to 30,000 cells, and the plan is about 26,000 cells a
tile. The first synthesis of the tile was run at six lanes and is recorded in the
run record *Tile synthesis and placement at six lanes*.

.. list-table:: Tile at six lanes
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells after synthesis
     - 21,090
   * - Cell area after synthesis
     - 2,752.6 um2
   * - Flip-flops
     - 2,802
   * - Clock gates
     - 43
   * - Placed cells
     - 20,831, plus 914 tap cells
   * - Placed cell area
     - 2,996 um2 at 51% utilization
   * - One lane
     - About 3,470 cells and 451 um2

Six lanes fall about 5,000 cells short of the plan. Each lane adds about 3,470
cells, so seven lanes give about 24,300 placed cells, the accepted lane count
nearest to 26,000 cells. ``LANES`` is therefore 7. The drain of a pass still fits
the shortest pass (see Drain schedule), and the credit loop holds one pass every
64 cycles with a FIFO of 128 beats (see Credit loop and FIFO depth).

The seven-lane synthesis, recorded in the run record *Tile placement at seven
lanes*, gave 3,184.6 um2 with 3,247 flip-flops. Scan flops add 0.0729 um2 each, so
the tile holds 3,421 um2 of cells, and 50% utilization needs a core of 6,843 um2.
Keeping the height to width ratio of the six-lane tile, on the site and row grid,
sets the outline below. The engine outline follows from the tile and the channels,
and is recorded in the run record *Engine placement and trial clock tree*.

The plan put the block at about 431,000 cells, 16 tiles of 26,000 and an engine
of 15,000. As built in release 1.0, the tile has 22,920 logic cells and the
engine's own logic 14,514, which makes 381,234 logic cells for the block, 11.5%
under the plan. These counts leave out buffers and tie cells. With taps, port
and repair buffers and the clock tree, the final layouts place 27,170 cells a
tile and 24,571 in the engine, 459,291 in all. The planned size is therefore
corrected to about 381,000 logic cells, 22,900 a tile and 14,500 in the engine.

The RTL and this outline are frozen. Both levels were synthesized, placed,
routed and taken to GDS at this outline with the frozen RTL, and no report asked
for an RTL change. A later RTL change needs a reason from a report, a review or a
failing test, and is recorded with that reason.

.. list-table:: Outline
   :header-rows: 1
   :widths: 35 65

   * - Dimension
     - Value
   * - Tile core
     - 77.49 x 88.29 um (1,435 sites by 327 rows)
   * - Tile die
     - 79.65 x 90.45 um, with a margin of four rows a side for the edge pins
   * - Control column
     - 25.0 um wide
   * - Channels
     - 11.8 um between columns, 11.9 um between the rows, 12.0 um at the east end
   * - Port rows
     - 2.16 um along the north and south edges, for the weight port buffers
   * - Engine core
     - 757.7 x 197.1 um
   * - Engine die
     - 759.9 x 199.3 um
   * - Aspect ratio
     - 3.8 to 1

Channels and pins
-----------------

Channels between tiles are at most 12 um wide and hold only top-level buffers. The
middle channel, between the rows, carries the clock spine and the ``scan_en``
tree, and faces every tile's inner edge. The vertical channels carry the window,
reset, drain and scan hops of each row. The 12 um at the east end hold the clock
trunk and the scan turn-arounds.

Row 1 tiles are placed mirrored about the x axis (MX). Their outer edge faces south
and their inner edge faces the middle channel.

.. list-table:: Tile ports
   :header-rows: 1
   :widths: 46 10 14 15 15

   * - Port
     - Dir
     - Width
     - Edge
     - Layer
   * - ``win_in_data``
     - in
     - 128
     - West
     - M4
   * - ``win_in_valid``, ``win_in_first``, ``win_in_last``
     - in
     - 1 each
     - West
     - M4
   * - ``rst_in``
     - in
     - 1
     - West
     - M4
   * - ``drain_out_data``
     - out
     - 32
     - West
     - M4
   * - ``drain_out_valid``, ``drain_out_err``
     - out
     - 1 each
     - West
     - M4
   * - ``scan_e_in``
     - in
     - 4
     - West
     - M4
   * - ``scan_w_out``
     - out
     - 4
     - West
     - M4
   * - ``win_out_data``
     - out
     - 128
     - East
     - M4
   * - ``win_out_valid``, ``win_out_first``, ``win_out_last``
     - out
     - 1 each
     - East
     - M4
   * - ``rst_out``
     - out
     - 1
     - East
     - M4
   * - ``drain_in_data``
     - in
     - 32
     - East
     - M4
   * - ``drain_in_valid``, ``drain_in_err``
     - in
     - 1 each
     - East
     - M4
   * - ``scan_e_out``
     - out
     - 4
     - East
     - M4
   * - ``scan_w_in``
     - in
     - 4
     - East
     - M4
   * - ``wgt_valid``
     - in
     - 1
     - Outer
     - M5
   * - ``wgt_data``
     - in
     - 336
     - Outer
     - M5
   * - ``clk``, ``scan_en``
     - in
     - 1 each
     - Inner
     - M5

Each west pin has its east partner at the same offset and on the same layer, so
every hop between tiles is a straight route across the channel. The west and east
edges have 174 pins each on 87 um, about ten M4 tracks a pin, and the 337 outer
pins on 77 um have nearly five M5 tracks a pin. ``rst_in`` is an active-high
synchronous reset. The weight pins of each lane lie above its strip.

Inside the tile the window runs east in a horizontal band and is loaded into each
lane's copy on the way. This band and the lane copies are the most congested area,
near M6. In the control column the issue pipeline is placed between the two rows'
column 0 west pins, each requantizer beside its row's drain pins, and the FIFO
between them and the result pins.

Tiles route on M1 to M6 and carry their power straps up to M6. The top routes
signals on M1 to M7, reaches the tiles' M6 grid with M7 straps, and has an M8 and
M9 mesh for power. The engine's pins are listed in Integration notes, Pins.

Spare cells
-----------

The control column holds a field of spare cells, so that a late fix in the
column can be made in metal alone. The placement script adds them after global placement, once the scan chains are
stitched, and the detailed placer legalizes them inside the control column
fence with the rest of the column. The field holds 2% of the column's cells as
counted after global placement, in clusters of 17 cells. One tie cell in each
cluster holds every input of the cluster low, and every output is left open.

.. list-table:: Spare cells
   :header-rows: 1
   :widths: 28 36 18 18

   * - Cell
     - Master
     - In a cluster
     - In the field
   * - Scan flip-flop
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - 36
   * - NAND2
     - ``NAND2x1_ASAP7_75t_L``
     - 3
     - 54
   * - NOR2
     - ``NOR2x1_ASAP7_75t_L``
     - 3
     - 54
   * - AOI21
     - ``AOI21x1_ASAP7_75t_L``
     - 1
     - 18
   * - OAI21
     - ``OAI21x1_ASAP7_75t_L``
     - 1
     - 18
   * - AOI22
     - ``AOI22x1_ASAP7_75t_L``
     - 1
     - 18
   * - OAI22
     - ``OAI22x1_ASAP7_75t_L``
     - 1
     - 18
   * - Inverter
     - ``INVx2_ASAP7_75t_L``
     - 2
     - 36
   * - Buffer
     - ``BUFx2_ASAP7_75t_L``
     - 2
     - 36
   * - Tie low
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 18
   * - All
     -
     - 17
     - 306

The spare flip-flops are scan flops of the column's own kind, with D, SE and SI
tied low, so they belong to no scan chain. The two flops of the cluster beside
the APB registers are clocked by ``pclk``, so that a late fix in the APB
registers finds flops on ``pclk``, and the other 34 by ``clk``. Each clock
tree takes its spare flops as ungated sinks beside the cluster. Each cell is
named ``spare_CLUSTER_CELL`` (``spare_sequencer_nand2_1``, for example), and the
tie net of a cluster is ``spare_CLUSTER_low``.

Five clusters stand at the placed centre of the cells of a unit, which the
script finds by instance name after global placement. The other 13 are spread
along the middle of the column, one every 15.2 um.

.. list-table:: Spare clusters
   :header-rows: 1
   :widths: 34 36 30

   * - Cluster
     - Beside
     - Centre (um)
   * - ``requantizer_r0``
     - Requantizer of row 0
     - 15.7, 163.6
   * - ``requantizer_r1``
     - Requantizer of row 1
     - 13.9, 118.0
   * - ``sequencer``
     - Pass sequencer
     - 7.4, 171.1
   * - ``apb_regs``
     - APB registers
     - 3.1, 158.7
   * - ``result_fifo``
     - Output FIFO
     - 13.0, 46.2
   * - ``column_0`` to ``column_12``
     - Middle of the column
     - 13.1, from 8.7 to 190.6

The centres count from the die's lower left corner. The detailed placer puts
every cell of a cluster near its centre. Every spare cell belongs to the
control column group, so the detailed placer keeps it inside the fence. The tie
cells, the gates and the tie nets are dont_touch from placement on, so that
repair and the ECO rounds neither resize, buffer nor remove them. The spare
flip-flops stay free until the clock tree is built, because the tree moves every register's clock
pin onto its branch, and they are dont_touch from global routing on. The
placement, global routing and ECO stages stop unless every spare cell is still
there, tied and open, with each flop on its cluster's clock, and global
routing checks the clock tree's database before it starts.

The floorplan check (``make check-targets``) counts the spare cells apart from
the design's cells and prints them on a separate line. The share check
(``make check-shares``) counts an unused spare apart as well, so that it dilutes
neither share. A spare in use counts by its function. A used spare buffer, or a
used spare inverter that drives another used spare inverter, counts as a hold
buffer, because a metal fix puts one in only to delay a short path, and any
other used spare counts as logic. In releases 1.3 and 1.4 every spare cell is unused.
The field takes 37.5 um2, about 1% of the column's cell area, and every cluster
lies within 1.8 um of its centre in release 1.1.


Release 1.2 metal change
------------------------

Release 1.2 added STATUS.sat (see Saturation flag) in metal alone on release
1.1's layout. Spare cells of the control column took the new logic in place of
their tie nets, the changed nets were routed again on M1 to M7, and every cell,
pin and clock tree cell stayed where release 1.1 put it. All spare flops were
on ``clk`` then, so the flop that took STATUS.sat had its clock pin moved in
metal to the ``pclk`` leaf net of the APB registers. The patch scripts and the
copy of release 1.1's RTL that the base was built from are kept at commit
ac77f63, and the run record *Release 1.2 working build* describes them.

Release 1.3 builds the same RTL in the base layers of both levels, and release
1.4 builds its mended RTL the same way. STATUS.sat is synthesized with the rest
of the control column, no spare cell is used, and the flow has no base, patch or
frozen comparison any more.


Clock tree
==========

The clock enters at the northeast corner. A trunk runs about 98 um down the east
end to the middle channel and about 366 um west along it to the middle of the
tile columns. The spine is a balanced tree along the middle channel on M6, at
double width (64 nm) and double spacing. That width is not in M6's width table
(32, 160, 288, 416 and 544 nm), and the kit's rule M6.W.3 flags it on M6 pieces
shorter than 641 nm: the spine of release 1.3's release run breaks it on one
0.592 um jog (run record *Release 1.3*). Release 1.4's spine has no M6 piece that
short, but nothing in the flow prevents one (run record *Release 1.4*). A spine
at 96 nm is not in the table
either (run record *Engine clock spine at triple width*); the next legal width
is 160 nm, at 72 nm of spacing. Its root drives two branches to the middle of each
half, each of those drives two branches to the middle of each pair of columns,
and each of those drives one tap a column. Mirrored branches have equal wire and
equal stages, so the tile clock pins match at every corner. Each tap drives the
clock pins of the two tiles above and below it. The control column has its own
branch from the root, balanced to the tiles' registers. Balancing removes the
setup loss that an unbalanced east-to-west clock would put on every window hop.

A first spine tapped each column on its way west, and padded the near taps with
buffers to match the far ones at SS. That matched the tile clock pins within
10.9 ps at SS but spread them over 46.0 ps at FF, because the far columns' delay
is wire and the padding is cells, and only cell delay scales with the corner
(run record *Engine clock tree and first route*). The balanced tree matched the
tile clock pins within 2.2 ps at both corners after repair, with an insertion
delay of 560.3 ps at SS (run record *Engine balanced tree*).

.. list-table:: Clock budgets at SS
   :header-rows: 1
   :widths: 44 24 32

   * - Budget
     - Limit
     - Plan
   * - Top tree, pin to tile clock pin
     -
     - 47 ps per 100 um, taps included
   * - Tap matching at the tile clock pins
     -
     - 20 ps
   * - Tile latency, clock pin to every register
     - 120 to 200 ps
     - 120 to 160 ps
   * - Insertion delay, block pin to any register
     - 595 ps
     - 540 ps
   * - Skew over all registers of the engine
     - 100 ps
     - 60 ps

The insertion budget follows from the longest route. At 47 ps per 100 um, 760 um
of top tree takes about 360 ps. With 20 ps of tap matching and a tile latency of
160 ps, the latest register sees the clock at 540 ps. A tile at its limit of
200 ps would give 580 ps, still inside 595 ps. The skew is the tap matching plus
the spread of tile latency, 20 + 40 = 60 ps. The full tile range of 80 ps would
use the whole skew limit, which is why the tile is planned to 120 to 160 ps.

The trial tree of the six-lane tile gave a latency of 144 to 201 ps at SS, which
misses both the plan and the limit. The limit and the plan stay as they are, and
the tree of the seven-lane tile must meet the plan of 120 to 160 ps.

The spine's delay per 100 um is measured in a trial tree on the first floorplan,
before the outline is frozen. If it misses 47 ps, the spine layer, buffer size
and spacing change, not the limit. The trial on the seven-lane floorplan, recorded
in the run record *Engine placement and trial clock tree*, measured 37.8 ps per
100 um with BUFx12f repeaters every 100 um on a double-width M6 spine, and 344.7
ps from the clock pin to the column 0 tile pins, so the outline stands.

Tile clock tree
---------------

The tile's clock tree stage builds the tree from the placed registers without
the flow's tree builder. The clock pin drives one root buffer, and the root
drives nine trunk buffers, each at the centre of about six of the 53 branch
loads. These are the 50 clock gates and three buffers that stand in for a gate
ahead of the ungated registers of each quarter of the core that holds any, so
that every register sits the same number of stages from the pin. Below each
branch the registers are halved across the longer side of their box until each
group holds at most 24, and each group gets one leaf buffer at its centre.

.. list-table:: Tile clock tree cells, release 1.3 working build
   :header-rows: 1
   :widths: 40 40 20

   * - Stage
     - Cell
     - Count
   * - Root
     - ``BUFx16f_ASAP7_75t_SL``
     - 1
   * - Trunk
     - ``BUFx16f_ASAP7_75t_SL``
     - 9
   * - Clock gates
     - ``ICGx4_ASAP7_75t_SL``
     - 50
   * - Stand-ins for a gate
     - ``BUFx10_ASAP7_75t_SL``
     - 3
   * - Leaves
     - ``BUFx4f_ASAP7_75t_SL``
     - 160
   * - Pads ahead of early leaves
     - ``BUFx2_ASAP7_75t_SL``
     - 236

The leaves of a gate that drives one leaf buffer see the clock well before
those of a gate that drives six across a lane. Pads therefore go in ahead of the
early leaf buffers, one more on each pass, until the mean latency of every
leaf's registers at SS is within 6 ps of the latest leaf's. The passes read
the latencies on a global route of the placed tile, because placement estimates
read the long nets of the gates that drive six leaves too slow, and leaves
padded on them were no longer matched after routing. A pad drives one short net and
switches only with its gate, so it costs little power. The tree stays SLVT,
because LVT buffers put the latest registers past the limit of 200 ps at SS.
Every SLVT cell of the tile is one of the 459 cells above, 1.72% of its cells.

.. list-table:: Tile clock latency, release 1.3 working build (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Corner
     - Earliest register
     - Mean
     - Latest register
     - Spread
   * - SS
     - 134.9
     - 147.7
     - 159.9
     - 25.0
   * - FF
     - 84.2
     - 92.6
     - 101.1
     - 17.0

The cell counts come from the clock tree stage of the working build, and the
latencies from its final timing session on the routed extraction, timed from an
ideal edge at the clock pin. The tile's recorded sign-off of the same layout
reads the same mean and spread at SS. Every register lies inside the plan of
120 to 160 ps at SS. Before the pads, the clock tree stage read the registers
from 117.5 to 171.7 ps at SS on placement estimates. Inside the engine the
tile's latency grows with the transition at its clock pin, and the engine's
clock figures of release 1.3 are given in the run record *Release 1.3 working
build*.


Tile boundary budgets
=====================

Every tile input reaches its flip-flops through at most one gate and every tile
output comes straight from a flip-flop, except the scan pins, which join scan
inputs and outputs after stitching. The gate is the reset gate of a tag, the
drain load multiplexer of the last lane, or a clock gate's enable. Each hop between tiles is therefore one
flip-flop to flip-flop path through two tiles and a channel. The tile's SDC
counts its port delays from the mean clock arrival at its port registers.

.. list-table:: Tile port budgets
   :header-rows: 1
   :widths: 52 16 16 16

   * - Pins
     - Max input
     - Min input
     - Max output
   * - ``win_in_*``, ``rst_in``, ``drain_in_*``, ``scan_e_in``, ``scan_w_in``
     - 0.65 ns
     - -0.05 ns
     -
   * - ``win_out_*``, ``rst_out``, ``drain_out_*``, ``scan_e_out``,
       ``scan_w_out``
     -
     -
     - 0.65 ns
   * - ``wgt_valid``, ``wgt_data``
     - 0.50 ns
     - 0 ns
     -

Setup on a hop has 1,000 ps less 30 ps of uncertainty, or 970 ps. Each tile keeps
320 ps for its side (clock to output through the output buffer on the launching
tile, input buffer and setup on the capturing one), which leaves 330 ps for the
channel, skew and OCV. The input delay is the launching side's 320 ps plus those
330 ps, and the output delay is the 330 ps plus the capturing side's 320 ps, so
both are 0.65 ns. A 12 um route, 20 ps of tap matching and about 50 ps of OCV use
a small part of the 330 ps.

The weight inputs get 0.50 ns at the tile. That is the engine's own weight budget
of 450 ps (see Integration notes, Pins) plus the port buffer and the straight
route to the tile's outer edge.

Balancing does not remove hold exposure on the hops. The padding on the taps
near the root is clock path that neighbouring tiles do not share. Between
columns 7 and 6 each path has about 310 ps of unshared padding, and each tile's
own latency of up to 200 ps is unshared too. With 5% OCV, early on the launching
path and late on the capturing one, the neighbour can launch up to 0.05 x 2 x
(310 + 200) ps, about 50 ps, before the mean arrival. Every tile is the same
design, so the tile carries that 50 ps hold margin on every input that a
neighbouring tile drives, as a min input delay of -0.05 ns. This covers the
window and reset hops as well as the drain and scan hops, so the top pads none
of the 132 window and reset bits on its 14 hops.


Timing views
============

The engine is placed, its clock tree is built and its routes are repaired with
the tile as a Liberty model, and the chip times the engine the same way. Each
level's views are written from its final layout and extraction at SS, TT and FF,
in ``func`` and in ``shift``, one corner a session. OpenSTA's
``write_timing_model`` gives each view its pins and arcs, and the flow then times
the block again and writes every arc as a table.

Each view is a pair of files. The early view (``sme_tile_ff_early.lib``) gives
each output the earliest arrival from the clock pin, and the late view
(``sme_tile_ff.lib``) the latest. The two differ even at nominal delay, because
the kit's Liberty gives each input pin a capacitance range, and the timer loads
early paths with its low end and late paths with its high end. A single value,
as ``write_timing_model`` writes it, is the latest arrival, and it made hold
across a tile boundary read optimistic. You read the early view with
``read_liberty -min`` and the late view with ``-max`` at each corner.

The tile's registers see the clock after its own tree, whose delay grows with
the transition that the engine's tree gives the tile's clock pin, while
``write_timing_model`` times the block from an ideal edge. A later clock inside
the tile delays its launch, which is its clock-to-output arcs, and its capture,
which is its setup and hold arcs, by the same amount. On a hop between two tiles
whose clock pins see the same transition the two cancel, but where a tile meets
a register of the engine they do not. Every clock-to-output arc is therefore a
table over the clock pin's transition and the output load, and every setup and
hold arc a table over the clock pin's transition and the data pin's transition.
The clock transitions run from 5 to 120 ps and the data transitions from 5 to
320 ps, which covers the engine's longest window nets.

The engine's constraints derate cell and net delays, which reaches the
clock-to-output arcs, so those hold nominal delays. No derate reaches a check
arc, so each setup and hold table holds the block's own 5% derate, early on the
data path and late on the capture clock for hold and the reverse for setup. The
minimum and maximum clock tree path arcs hold the nominal latency from the clock
pin to the earliest and the latest register, also as tables over the clock
transition. The engine's clock tree reads them at the transition of the tile
clock pins to place the tile registers (see Clock tree).

The engine's two reset inputs, ``rst_n`` and ``presetn``, reach only their
two-flop synchronisers, and the engine's SDC bounds them with ``set_max_delay
1000 -ignore_clock_latency`` and no hold check. A Liberty setup arc is timed
against the clock pin's edge with the latency of the level above, and the
writer's margin subtracts the engine's own latency to the synchroniser, which
such a bound leaves out. Their setup tables are therefore written as the bound
less the derated slack at each pair of transitions, the engine's data path and
the synchroniser's setup alone. Timed under the same bound, the view gives the
netlist's slack; timed against a plain setup check, these two arcs read late by
the engine's clock latency, which is pessimistic.


Other budgets
=============

.. list-table:: Budgets
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Limit
     - Split or scope
   * - Static IR drop
     - 3% a rail
     - 1% in the tile, 2% at the top
   * - Vt
     - SLVT at most 28% of cells
     - Each level, LVT open
   * - Hold buffers
     - Under 8% of cell area
     - Each level

The drops of the two levels add, because a tile cell sees the top's drop at the
tile's M6 grid plus the tile's own, so the 3% is shared out between them.


Power
=====

The specification's goal is at most 205.0 mW for the engine at TT on the
sustained workload, the bench's workload run in ``func``. Sign-off computes the
engine's figure as the control column's own power plus 16 times the tile's,
whose activity comes from the engine bench at tile (0, 0). Release 1.2 drew
228.0 mW. Release 1.3 must meet the goal and hold every other limit of
release 1.2.

In release 1.2 the 16 tiles drew 220.1 mW of the 228.0 mW, and in each tile
the clock drew nearly half (run record *Release 1.3 power breakdown*). The tree
and its gates took 4.531 mW of the tile's 13.756 mW (32.9%), and the flops'
clock pins 2.092 mW (15.2%). The flow's tree builder had put 469 BUFx16f on
the 3,247 registers, with 103 BUFx12f balance buffers and 282 dummy loads, and
the 469 BUFx16f alone drew 3.856 mW. The control column drew 7.94 mW.

The measure of release 1.3 is therefore the tile's clock tree (see Tile clock
tree). Each BUFx4f leaf drives about 20 registers, and the tree has 459 cells
with its gates in place of 865. The logic of the tile and the control column is
synthesized from the same RTL as before.

.. list-table:: Tile power at TT on the workload (mW)
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Release 1.2
     - Release 1.3 working build
   * - Clock tree and gates
     - 4.531
     - 1.397
   * - Flops
     - 4.237
     - 4.252
   * - Combinational logic
     - 4.988
     - 4.945
   * - Tile
     - 13.756
     - 10.595

The release 1.2 figures come from the sign-off of its release run, and the
release 1.3 figures from the tile's recorded sign-off of the working build.
The tile draws 3.161 mW less, 3.134 mW of it in the clock tree. The engine's
figure of release 1.3, against the goal, is given in the run record *Release
1.3 working build*.
