=========
Interface
=========

This document gives what you see at the ports and registers of ``sme_engine``.
The engine takes a stream of activation windows and one weight stream for each
tile, and returns a stream of INT8 results, two rows a beat. You configure it and
read its status over APB. The core domain runs on ``clk`` and the APB registers on
``pclk``, which is asynchronous to it. The engine has no parameters.

This document describes release 1.2. Its only change from release 1.1 is the
saturation flag STATUS.sat (bit [3]), which tells software that a pass clipped a
result, so that it can lower the scale of that layer. Everything else stays as
released in release 1.1.


Ports
=====

.. list-table:: Engine ports
   :header-rows: 1
   :widths: 16 7 12 9 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz, 100 MHz in shift mode
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``win_valid``
     - in
     - 1
     - clk
     - Window offered
   * - ``win_ready``
     - out
     - 1
     - clk
     - Window accepted when high with ``win_valid``
   * - ``win_data``
     - in
     - 128
     - clk
     - Window. Bits [8i+7:8i] hold activation 16j+i of window j.
   * - ``win_issue``
     - out
     - 1
     - clk
     - High in each cycle in which a window enters the array
   * - ``wgt_valid``
     - in
     - 16
     - clk
     - Bit 8r+c is the valid of tile (r, c)'s weight beat
   * - ``wgt_data``
     - in
     - 5,376
     - clk
     - Tile (r, c)'s slice is ``wgt_data[336*(8r+c) +: 336]``
   * - ``res_valid``
     - out
     - 1
     - clk
     - Result beat offered
   * - ``res_ready``
     - in
     - 1
     - clk
     - Result beat taken when high with ``res_valid``
   * - ``res_data``
     - out
     - 16
     - clk
     - [7:0] row 2n, [15:8] row 2n+1, INT8 each
   * - ``res_last``
     - out
     - 1
     - clk
     - High on the last beat of a pass
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - pclk
     - APB3 control
   * - ``paddr``
     - in
     - 12
     - pclk
     - Byte address
   * - ``pwdata``
     - in
     - 32
     - pclk
     - Write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - Read data, valid while ``pready`` is high
   * - ``pready``
     - out
     - 1
     - pclk
     - Transfer complete
   * - ``pslverr``
     - out
     - 1
     - pclk
     - Transfer error, valid while ``pready`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 11
     -
     - Chain inputs
   * - ``scan_out``
     - out
     - 11
     -
     - Chain outputs, 0 whenever ``scan_en`` is 0

``win_ready``, ``res_valid``, ``res_data``, ``res_last``, ``prdata``, ``pready``
and ``pslverr`` come from registers. ``win_ready`` and ``res_valid`` are also
gated by the internal core reset, and ``pready`` by the internal APB reset. The
scan chains and modes are described in the specification, Scan.


Window stream
=============

A window is transferred in every ``clk`` cycle in which ``win_valid`` and
``win_ready`` are both high. The engine does not need ``win_valid`` or
``win_data`` to stay unchanged until a transfer. ``win_ready`` is high in a cycle
when the two-entry skid buffer held fewer than two windows at the end of the
cycle before, and low in every cycle of the internal core reset.

Windows are counted into passes. The first window accepted after a core reset, or
after the last window of a pass, is the first window of the next pass, and the
PASS_LEN-th window is its last. You send the K/16 windows of one activation vector
in order, with PASS_LEN equal to K/16. Gaps between windows are allowed. They
travel through the array as bubbles and lengthen the pass.

Accepted windows wait in the skid buffer while no pass can start (enable 0, no
output credit, or a configuration still crossing). ``win_ready`` falls once two
windows wait. The latency from the handshake to the lanes of the last tile is
given in the specification, Latency budget.


Weight streams
==============

Each tile has its own valid-only weight stream without back-pressure. The engine
tells the weight feeders when each window enters the array. When ``win_issue`` is
high in cycle t, the weight beat for tile (r, c) must be at the engine's pins in
cycle ``t + 2 + c``, with ``wgt_valid[8r+c]`` high and its slice of ``wgt_data``.
In any other cycle ``wgt_valid[8r+c]`` must be low. The streams are therefore
skewed by one cycle per tile column, and the tile registers the beat in the same
cycle as its lane copies take the window.

Lane l of tile (r, c) computes output row ``2(7c + l) + r`` of the pass. Its
weights for window j are the four nonzeros of chunk j of that row.

.. list-table:: Weight slot layout within a tile's 336-bit slice
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Content
   * - ``48l + 12s + 7`` to ``48l + 12s``
     - Value of lane l, slot s (s = 0 to 3), INT8 two's complement
   * - ``48l + 12s + 11`` to ``48l + 12s + 8``
     - Position of that value in the window, 0 to 15

The order of the four slots is free. A chunk with fewer than four nonzeros is sent
with zero values in the spare slots. The weight inputs of a tile are ignored while
that tile is in reset.


Result stream
=============

A result beat is transferred in every ``clk`` cycle in which ``res_valid`` and
``res_ready`` are both high. Once ``res_valid`` is high, it stays high and
``res_data`` and ``res_last`` stay unchanged until the beat is taken, unless a
core reset begins. A pass gives 56 beats, in the order of the passes. While
beats wait in the FIFO, the next one is offered in the cycle after each
handshake.

.. list-table:: Beat n of a pass (n = 0 to 55)
   :header-rows: 1
   :widths: 22 20 58

   * - Bits
     - Output row
     - Source
   * - ``res_data[7:0]``
     - 2n
     - Tile (0, n div 7), lane n mod 7
   * - ``res_data[15:8]``
     - 2n+1
     - Tile (1, n div 7), lane n mod 7
   * - ``res_last``
     - none
     - High on beat 55 only

Each row's INT32 result x is the sum, over the windows of the pass and the four
slots of each, of the slot's value times the activation at its position. A window
whose weight beat did not arrive in its cycle contributes nothing. The engine
then returns ``y = sat8(rhe(x * RQ_SCALE / 2^RQ_SHIFT))``, where rhe rounds to the
nearest integer with ties to even, and sat8 clamps to -128 to 127. RQ_SCALE and
RQ_SHIFT are the values the pass started with. The widths are derived in the
specification, Arithmetic. The result port shows no clipping, but a pass in which
sat8 changed any row sets STATUS.sat (see Saturation).

A pass is complete when its beat 55 is taken. At K = 1,024, with windows every
cycle and ``res_ready`` always high, the engine completes one pass every 64
cycles.


Alignment marks
===============

A weight beat is aligned when it reaches the pins of tile (r, c) in cycle
``t + 2 + c`` for a window issued in cycle t. Each lane checks this in every
cycle, also between passes, and marks its result when they differ.

- A window issued in cycle t without a beat at the pins of tile (r, c) in cycle
  ``t + 2 + c`` contributes nothing in that tile and marks the pass's result in
  each of its lanes.
- A beat at the pins of tile (r, c) in cycle u without a window issued in cycle
  ``u - 2 - c`` is dropped. In each lane of that tile it marks the first result
  whose last window is issued in cycle ``u - 2 - c`` or later.
- A stray weight beat after a lane's last window therefore marks that lane's next
  result. The first window of the next pass does not clear the mark.
- Beats of a tile in reset are ignored and mark nothing. A core reset clears every
  mark.

A marked result is still delivered unchanged. There is no mark at the result port.
When a pass with at least one marked row completes, the core reports it and
STATUS.align_err is set.


APB access
==========

The APB port follows APB3 with byte addresses in ``paddr``. Every access has one
wait state. After the setup cycle, ``pready`` is low in the first access cycle and
high in the second. ``prdata`` and ``pslverr`` are valid while ``pready`` is high.
A read returns the value that the register holds in the first access cycle, and
a write's ``pslverr`` conditions are taken in that cycle too. A write takes effect at the end of the cycle in which ``pready`` is high, so a later
read sees it. A write with ``pslverr`` changes nothing.

An address with ``paddr[1:0]`` not zero, or an offset not listed below, is
unmapped. A read of an unmapped address returns 0 with ``pslverr``. Reads of
mapped registers never end with ``pslverr``.


Registers
=========

.. list-table:: Registers
   :header-rows: 1
   :widths: 9 13 10 9 59

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - RW
     - 0
     - [0] enable
   * - 0x04
     - PASS_LEN
     - RW
     - 64
     - [8:0] windows a pass, 64 to 256
   * - 0x08
     - RQ_SCALE
     - RW
     - 1
     - [15:0] unsigned scale
   * - 0x0C
     - RQ_SHIFT
     - RW
     - 0
     - [5:0] arithmetic right shift, 0 to 47
   * - 0x10
     - STATUS
     - RO, W1C
     - see below
     - [0] idle, [1] core_reset, [2] align_err, [3] sat
   * - 0x14
     - PASS_COUNT
     - RO
     - 0
     - [31:0] passes completed, wrapping at 2^32

Bits outside the fields read 0. The core works from its own copy of CTRL,
PASS_LEN, RQ_SCALE and RQ_SHIFT. Each accepted write to one of them sends the
whole set across, and so do the end of an APB reset and the end of a core reset
as seen in STATUS.core_reset. The core ends with the latest values even when
several writes follow each other. The core applies enable as soon as it arrives.
A send that no reset interrupts reaches the core at most 200 ns after the write
or reset end that makes it.
It loads PASS_LEN, RQ_SCALE and RQ_SHIFT only while no pass is in flight, and
starts no pass until they are loaded. A cleared enable stops new passes but
never a pass that has started.

STATUS has no reset value of its own. align_err and sat are 0 after the APB reset.
core_reset shows the core's internal reset through a two-flop synchronizer in the
``pclk`` domain. idle follows the rule below, so it reads 0 after the APB reset
until the core has confirmed the resent configuration, unless the core is in
reset.

.. list-table:: Writes that end with pslverr
   :header-rows: 1
   :widths: 25 75

   * - Register
     - Condition
   * - CTRL
     - Any of ``pwdata[31:1]`` set
   * - PASS_LEN
     - ``pwdata`` below 64 or above 256
   * - RQ_SCALE
     - Any of ``pwdata[31:16]`` set
   * - RQ_SHIFT
     - ``pwdata`` above 47
   * - PASS_LEN, RQ_SCALE, RQ_SHIFT
     - CTRL.enable is 1 or STATUS.idle is 0
   * - STATUS
     - Any bit other than [2] and [3] set
   * - PASS_COUNT
     - Every write
   * - Unmapped
     - Every write

Idle
----

STATUS.idle is 1 when STATUS.core_reset is 1. Otherwise it reads 1 only when the
engine is stopped, which means that CTRL.enable is 0 and the core has confirmed
it. The APB side sets idle after two consecutive status reports, both received
while no configuration send is in flight, that carry the sequence bit of the
latest send and show the core's copy of enable at 0, no pass in flight and no
setting waiting to load. A pass is in flight from its start until its beat 55 is
taken. Idle stays 1 through later sends, because every send made while CTRL.enable
is 0 carries enable 0, and it is cleared by a write of CTRL = 1 and by the APB
reset. While the engine is enabled, idle reads 0 even when no window arrives,
because a window can start a pass in any cycle.

After a write of CTRL = 0, idle therefore stays 0 until the core has taken the
cleared enable and then reported no pass in flight, which covers a pass that
started just before the enable arrived. From then on you can write PASS_LEN,
RQ_SCALE and RQ_SHIFT back to back. Idle also stays 0 while results wait for
``res_ready``, since their pass is still in flight. Once the engine is stopped,
idle rises at most 1 us after the latest of the last configuration write, the
completion of the last pass and the end of either reset.

Pass count and alignment error
------------------------------

The core reports its completed passes and its completed marked passes to the APB
side, which adds them to PASS_COUNT and sets STATUS.align_err. Both lag the result
port by at most 200 ns. A core reset clears neither. A write of 1 to bit [2] of
STATUS clears align_err.

Around resets the count is free. A pass that completes from 200 ns before
``rst_n`` falls until the internal core reset begins, or from 200 ns before
``presetn`` falls until 200 ns after it rises, may or may not be counted, and may
or may not set align_err or sat.

Saturation
----------

STATUS.sat is set when a pass completes that delivered at least one row whose
rounded value ``rhe(x * RQ_SCALE / 2^RQ_SHIFT)`` lay outside -128 to 127, which
is every row that sat8 changed (see Result stream). Any of the pass's 112 rows
counts, in either byte of any beat, and so does a marked row. A rounded value of
exactly 127 or -128 does not set sat, and 128 or -129 does.

The rule applies after rounding, so sat is set when the exact quotient
``x * RQ_SCALE / 2^RQ_SHIFT`` is 127.5 or more, or below -128.5. Note that a
quotient of at least -128.5 and below -128 is -129 after the shift alone, but it
rounds up to -128 and does not set sat. The output is -128 either way. Likewise a
quotient of at least 127.5 and below 128 is 127 after the shift alone, but it
rounds up to 128 and sets sat, although the output is 127 either way.

The core reports a pass's saturation with the completion of that pass. sat is set
by the same status report that adds the pass to PASS_COUNT, in the same ``pclk``
cycle and never before it, so it also lags the result port by at most 200 ns. A
read of STATUS made after a read of PASS_COUNT that includes a pass therefore
sees that pass's saturation. A pass without saturation leaves sat as it is, and
sat stays 1 until you write 1 to bit [3] of STATUS or the APB reset clears it. A
core reset does not clear sat. It drops the saturation of a pass that has not
completed, which is lost with its results, as it drops an alignment mark.


Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. You can assert
either alone or both, in any order, at any time. No port accepts a transfer while
the logic behind it is in reset.

.. list-table:: Reset timing
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - Minimum low time of ``rst_n``
     - 50 ns
   * - Minimum low time of ``presetn``
     - 50 ns
   * - ``rst_n`` edge to internal core reset
     - 2 or 3 ``clk`` edges
   * - ``rst_n`` edge to the reset of tile column c
     - c+4 or c+5 ``clk`` edges
   * - Internal core reset to STATUS.core_reset
     - 2 or 3 ``pclk`` edges
   * - ``presetn`` edge to internal APB reset
     - 2 or 3 ``pclk`` edges

Each delay holds for both the falling and the rising edge of the pin.

Core reset alone
----------------

.. list-table:: Ports around a core reset
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - During the internal core reset
     - First cycle after it
   * - ``win_ready``
     - Low
     - High. A window offered is accepted and waits in the skid buffer.
   * - ``win_issue``
     - Low
     - Low. No pass starts before the configuration has crossed again.
   * - ``wgt_valid``, ``wgt_data``
     - Ignored by each tile column in reset
     - Ignored until the tile column leaves reset. Later beats without a window
       mark the first pass.
   * - ``res_valid``
     - Low
     - Low
   * - APB
     - Normal. core_reset and idle read 1 once seen.
     - Normal

In the 2 or 3 cycles between ``rst_n`` falling and the internal reset, the ports
work as before, but a window accepted then is discarded. The core reset discards
every window in the skid buffer and the array, every result in the tiles,
requantizers and FIFO, the marks, the saturation flags not yet reported, the
credit and the core's copy of the configuration. A pass whose beat 55 has not been taken is lost. Beats of it that
were taken stay taken, and no ``res_last`` follows them. The APB registers keep
their values. When STATUS.core_reset falls, the APB side sends the whole
configuration again, and passes start once it has arrived. An APB write during
the core reset is accepted and reaches the core after the reset. Your activation
source and weight feeders restart the vector after a core reset.

APB reset alone
---------------

.. list-table:: Ports around an APB reset
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - During the internal APB reset
     - First cycle after it
   * - ``pready``
     - Low. An access in progress waits.
     - Low. This cycle counts as the first access cycle, so ``pready`` rises in
       the next one.
   * - ``prdata``, ``pslverr``
     - No meaning
     - No meaning
   * - Core ports
     - Normal
     - Normal

An access during the internal APB reset, or in the first cycle after it, is
therefore completed and never dropped. An access that completes in the 2 or 3
cycles before the internal reset begins takes effect and is then cleared.

The APB reset returns every register to its reset value and clears PASS_COUNT,
align_err, sat and any configuration send in flight. The core keeps its copy. Until
the configuration sent after the APB reset arrives, it can still start passes
with its old settings. Every pass that has started finishes with the settings it
started with and delivers its results. When the new configuration arrives, the
core applies the cleared enable at once and starts no new pass. It loads
PASS_LEN, RQ_SCALE and RQ_SHIFT only once no pass is in flight.

Both resets
-----------

With both pins low the engine behaves as under each reset alone. Each pin needs
its own minimum length, and the pins may rise in either order. After both resets
the configuration holds its reset values with enable 0, so no pass starts until
you write CTRL.enable = 1.


Requests that meet
==================

.. list-table:: Cases where two requests meet on one register or resource
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Write of 1 to STATUS.align_err in the cycle a marked pass is reported
     - align_err stays 1
   * - Write of 1 to STATUS.sat in the cycle a pass with saturation is reported
     - sat stays 1
   * - Write of 1 to STATUS.sat in the cycle a pass without saturation is
       reported
     - sat is cleared
   * - Read of PASS_COUNT or STATUS whose first access cycle is the cycle of an
       update
     - The read returns the value before the update
   * - Configuration write while an earlier send is in flight
     - A later send delivers it. The core ends with the latest values.
   * - Write of PASS_LEN, RQ_SCALE or RQ_SHIFT right after another such write
     - Accepted while STATUS.idle is 1. The core ends with the latest values.
   * - Write of CTRL during a core reset
     - Accepted, and delivered after the core leaves reset
   * - Write of PASS_LEN, RQ_SCALE or RQ_SHIFT during a core reset
     - Accepted if CTRL.enable is 0, since idle reads 1
   * - Cleared enable arriving in the cycle a pass starts
     - The pass starts and finishes. No later pass starts.
   * - Cleared enable during a pass
     - The pass finishes with all its windows. No new pass starts.
   * - New PASS_LEN, RQ_SCALE or RQ_SHIFT at the core while a pass is in flight
     - Held until no pass is in flight, and no pass starts before it is loaded
   * - APB reset during a pass
     - The pass finishes with the settings it started with
   * - Core reset during a configuration send
     - The send is lost with the core's copy. The APB side sends again after the
       reset.
   * - Window offered while the sequencer is stopped
     - Accepted while the skid buffer has room
   * - Window handshake in the cycle a pass ends
     - The window starts the next pass if it can start, otherwise it waits in
       the skid buffer
   * - Pass start and result handshake in the same cycle
     - Both change the credit. The FIFO never overflows.
   * - Weight beat and window in different cycles
     - Rules in Alignment marks
   * - Status report and the APB reset, or the first report after a core reset
     - Taken as a new baseline, and counts nothing
   * - Pass completing within 200 ns of a reset, as listed under Pass count and
       alignment error
     - The order is free. The pass may or may not be counted, and may or may
       not set align_err or sat.
   * - ``rst_n`` and ``presetn`` rising together or in either order
     - The order is free. The outcome is the same.
