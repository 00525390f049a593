=============
Design review
=============

The specification was reviewed by working concrete cases through it and
recomputing its budgets. Each row below is a fault that was shown with a failing
case. The specification now contains each fix, and the last column
names the test or run that must show it. The scan turn-around flops that the
engine gained after the RTL freeze were reviewed in the same way, and rows T1 to
T6 hold those findings. Rows V1 to V8 come from reading release 1.0 as a chip
team would, and V9 from the first run of the engine view check. Release 1.1
holds their fixes, and its release run (one ``make signoff`` of commit a42ee67,
run record *Release 1.1*) ran and passed the checks that the last column names,
apart from the further DRC draws of V7, which ran on the working build's
layouts, the same DEF for DEF. Rows M1 to M5 come from release 1.2, the metal
change that adds STATUS.sat. Release 1.2 (commit ac77f63) holds their fixes, and
its release run (run record *Release 1.2*) ran and passed the checks that the
last column names. Release 1.3 builds the engine from its RTL again and has no
patch stage or frozen check, so rows M1, M2 and M5 stand as the record of
release 1.2. Rows R28 and R29 were found on release 1.3. Release 1.4 (commit
d9c3c59) holds their fixes, and its release run (run record *Release 1.4*) ran
and passed the checks that the last column names.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At K = 1,024 with the consumer always ready, an output FIFO of two passes
       (112 beats) still holds the tail of pass p when pass p+2 is due, so the
       passes start late and take 70 cycles each on average instead of 64.
     - Serious
     - FIFO of ``16L + 16 = 128`` beats, with the credit loop derived in the
       specification.
     - Bench run workload (FIGURE pass_cycles at most 64)
   * - R2
     - Settings cross one register at a time. With RQ_SCALE written 20 ns before
       RQ_SHIFT during streaming, a pass that starts between them runs the new
       scale with the old shift and saturates every row. A new PASS_LEN lands on
       an unknown pass.
     - Serious
     - PASS_LEN, RQ_SCALE and RQ_SHIFT can be written only while the engine is
       disabled and idle, otherwise the write ends with ``pslverr``. Every pass
       in flight uses one set.
     - Bench run config
   * - R3
     - A reset of one domain leaves the two copies of the configuration
       different. After ``rst_n`` alone the core holds enable 0 while CTRL reads
       1, and nothing sends it again. After ``presetn`` alone CTRL reads 0 while
       the core keeps running.
     - Serious
     - The APB side sends the whole configuration again after either domain
       leaves reset, and no pass starts before it arrives. STATUS shows the core
       reset.
     - Bench runs core_reset and apb_reset
   * - R4
     - ``win_ready`` is a register and stays high in the cycle the internal reset
       starts, so a window is taken and lost. ``pready`` answers a write that the
       registers, still in reset, drop.
     - Serious
     - ``win_ready``, ``res_valid`` and ``pready`` are gated by their domain's
       internal reset, and ``pready`` stays low until the APB reset has ended.
       The cycles from pin to internal reset are specified.
     - Bench runs core_reset, apb_reset and reset_min
   * - R5
     - Clock gates keep registers with a synchronous reset from being clocked in
       reset. With no APB write after power-up, CTRL and the configuration
       registers leave reset unknown.
     - Serious
     - Each domain's internal reset is ORed into the enable of every clock gate
       whose registers have a reset.
     - Four-state reset simulation, and gate-level bench runs from random starts
   * - R6
     - A signed 8 x 8 multiply with its final add in one stage leaves 805 to
       830 ps at SS after uncertainty, derate, clock to output and setup, for a
       multiply of 700 to 800 ps before any wire.
     - Serious
     - L2 keeps each product as two carry-save rows, and L3 compresses the eight
       rows and does one 18-bit add. The latency is unchanged.
     - Placed and routed timing of the tile at SS with scan flops, clock gates,
       OCV and uncertainty
   * - R7
     - An outline of 4.5:1 (792 x 176 um core) makes the clock route about
       800 um. At 55 ps per 100 um that is 440 ps, and with 180 ps of tile
       latency the insertion delay is 620 ps against 595 ps.
     - Serious
     - Outline near 4:1 with tiles of about 77 x 87 um and a 25 um control
       column, a spine budget of 47 ps per 100 um measured in a trial tree before
       the outline freezes, and a tile latency of 120 to 160 ps.
     - Trial clock tree on the first floorplan, and the clock latency and skew
       script on the built tree
   * - R8
     - Balancing the taps leaves hold exposure on the drain and scan hops. From
       column 7 lane 0 to column 6 lane 6, 5% OCV on about 310 ps of unshared tap
       padding costs about 50 ps of hold.
     - Minor
     - The tile carries a 50 ps hold margin on ``drain_in_*``, ``scan_e_in`` and
       ``scan_w_in``, extended by S3.
     - Hold timing of the tile, flat timing of the engine at both corners and in
       both modes, and the model-to-flat comparison
   * - R9
     - The latency table counted a window that passed through the skid buffer
       from its issue. Through the buffer's second entry after a stall, a window
       reaches column 7 at h+12, not h+11.
     - Minor
     - The issue register loads from the input when the skid buffer is empty.
       Latency counts from the handshake and is at most 12 cycles for every
       window accepted while the sequencer runs. A window that waits while the
       sequencer is stopped is a stall.
     - Window latency script, including a window through the second entry
   * - R10
     - At seven lanes and K = 1,024, the last beat of pass p is still in a
       requantizer when the first beat of pass p+1 enters, so settings that
       change per pass could mix.
     - Minor
     - No separate fix. The fix of R2 lets settings change only while idle, so
       every pass in flight uses one set.
     - Bench run config
   * - S1
     - An APB reset alone changes the settings of a pass in flight. With
       PASS_LEN 256 and ``presetn`` at window 100, the reset value 64 would hang
       a compare for equality or cut the pass, and rows still draining would use
       the reset scale and shift.
     - Serious
     - The core applies a cleared enable at once but loads PASS_LEN, RQ_SCALE
       and RQ_SHIFT only when no pass is in flight, and starts no pass until the
       load is done.
     - Bench run apb_reset
   * - S2
     - A stale idle flag lets PASS_LEN change during a pass. CTRL = 0 completes
       at 0 ns, a window starts a pass at 1 ns before the disable arrives, and a
       write of PASS_LEN = 64 between 10 and 20 ns sees enable 0 and an idle
       flag from before the disable.
     - Serious
     - STATUS.idle reads 1 only while the engine is disabled and two status
       reports, taken after the core applied every configuration sent, show
       the core's enable at 0 and no pass in flight. The write rule uses it.
     - Bench run config
   * - S3
     - The window and reset hops get no hold margin, although balancing exposes
       them in the same way. That is 132 bits on 14 hops, about 1,848 nets to pad
       at the top.
     - Serious
     - The tile carries the 50 ps hold margin on ``win_in_*`` and ``rst_in`` as
       well.
     - Hold timing of the tile, and flat timing of the engine on the routed
       design
   * - S4
     - The clock reference of the port budgets was not stated. Counted from the
       pin or from the registers, the budgets differ by about 500 ps, and the
       weight inputs would need hold padding.
     - Serious
     - Port delays count from the mean clock arrival at the engine's port
       registers in every corner, and the integration notes give that latency as
       the one the chip's connected registers must match.
     - Sign-off timing of the port budgets, and the integration notes
   * - S5
     - A stray weight beat between passes belongs to no result, so its error
       could be lost.
     - Minor
     - A beat without a window after a lane's last window marks that lane's next
       result, and ``first`` does not clear the mark.
     - Bench run align
   * - L1
     - A configuration write makes the engine busy until the core reports back,
       so a write of RQ_SCALE right after a write of PASS_LEN, with the engine
       disabled, would end with ``pslverr``.
     - Minor
     - Idle holds through sends made while CTRL.enable is 0, since each carries
       enable 0, and is cleared only by a write of CTRL = 1 or the APB reset.
     - Bench run config
   * - L2
     - Tiles flush with the core edge leave no rows for the buffers of the 5,392
       switching weight ports that sign-off requires.
     - Minor
     - Rows of 2.16 um along the north and south edges. The core is 4.3 um
       taller than the plan's.
     - Floorplan and scan target check
   * - L3
     - The 50 ps hold margin on the window inputs lands on the input net that
       all eight window registers of a bit share, which costs setup on the lane
       copies farthest from the pin.
     - Minor
     - Open. The tile's clock tree and repair must give each lane its own window
       branch or move the margin. Listed in signoff/pending.
     - Tile timing after the clock tree
   * - L4
     - A pass that completes shortly before a core reset may never reach
       PASS_COUNT, because the first report after the reset only sets a
       baseline.
     - Minor
     - The interface states that such a pass, from 200 ns before ``rst_n``
       falls until the internal core reset begins, may or may not be counted.
     - Bench run reset_min
   * - T1
     - One BUFx4 driving all eight turn-around flops, 17 to 85 um away, gave their
       clock pins 84 to 105 ps of slew at TT against the 60 ps limit of
       sign-off.
     - Serious
     - Each row's four flops have a BUFx8 of their own at their centre, fed by
       one buffer from the input of the column 7 tap.
     - Engine sign-off, clocks
   * - T2
     - Padding the turn-around branch up to the mean latency of the column 7
       registers overshot by 11.6 ps at SS and cut hold out of the tile to
       22.1 ps at FF, against about 55 ps without the pads.
     - Minor
     - The branch is padded only to the earliest column 7 tile register, inside
       the tiles' latency range, and hold both ways is reported in the run
       record.
     - Interface timing report, flat timing
   * - T3
     - The scan shift simulation counted any flop on a hop that leaves a tile as
       the turn-around, so a stray flop between columns 3 and 4 with the turn
       flop missing would pass its count.
     - Minor
     - Only flops on the column 7 hop from ``scan_e_out`` to ``scan_w_in`` count,
       and a flop on any other hop fails the run.
     - Scan shift simulation
   * - T4
     - The case against a lock-up latch did not hold. The data reaches the latch
       about 292 ps after the clock pin at SS, before a latch open on the low
       phase opens at 500 ps, so a latch ends the path as well.
     - Minor
     - The trade-offs are restated in the specification (Scan, Turn-around
       flops).
     - Specification
   * - T5
     - The floorplan check's fault run moved no turn-around flop, so the new
       check was never seen failing.
     - Minor
     - The fault case moves ``scan_turn_r0_2`` west of column 7 and expects the
       check to name it.
     - Floorplan and scan target fault run
   * - T6
     - The integration notes said the turn-around flop captures like any other
       flop of the chain, though its D input is the chain and it observes no
       logic.
     - Minor
     - The notes give what it captures and its place in each chain.
     - Integration notes
   * - V1
     - Each clock-to-output arc of the tile's views carried the latest arrival
       only, which served the hold analysis too. Hold across a tile boundary
       read up to 15.7 ps optimistic against flat timing on the scan hops and
       15.0 ps on the reset hop (release 1.0, ``make check-model-flat``).
     - Serious
     - Each corner has an early and a late view. The early view's
       clock-to-output arcs hold the earliest arrival, and you read it with
       ``read_liberty -min``.
     - ``make check-model-flat`` (hold at most 2 ps optimistic)
   * - V2
     - The views were timed from an ideal edge at the clock pin, so the
       tile's own latency read 133.3 ps at SS where the engine's 35 ps clock
       transition gives about 140 ps. A check at a tile pin read up to 7.5 ps
       optimistic on hold at an 80 ps clock transition, and the engine's clock
       tree padded the turn-around flops to the low figure.
     - Serious
     - Check, clock-to-output and clock tree path arcs are tables over the
       clock pin's transition.
     - ``make check-model-flat``, ``make check-engine-view``
   * - V3
     - No run compared the engine's own views with its timing, although the
       chip is timed against them, and the engine had no ``shift`` view.
     - Serious
     - Early and late engine views for ``func`` and ``shift`` at SS, TT and FF,
       and a check that times the engine as its view and as its netlists with
       the hand-off SDC's budgets.
     - ``make check-engine-view`` and its fault run
   * - V9
     - The first run of the engine view check failed on the two resets, 98.4
       and 490.9 ps optimistic on setup: the SDC bounds them with
       ``set_max_delay -ignore_clock_latency``, and the views' setup arcs had
       the engine's clock latency subtracted. It also failed on 26 inputs in
       ``shift``, up to 47.1 ps, because its netlist run kept the clock gates'
       enable checks, which the shift views rightly leave out.
     - Serious
     - The resets' setup arcs are written from the bound without the latency,
       and the check's netlist run holds the clock gates open in ``shift`` as
       the views are written.
     - ``make check-engine-view``
   * - V4
     - The turn-around flops came out 33 ps before the earliest tile register
       and set the block skew to 89.4 ps against 100 ps. Their branch had
       small drivers on two long nets, which the tree estimated at more than
       twice their extracted capacitance, and it was padded to the view's
       latency at an ideal clock edge.
     - Minor
     - Tap buffers drive the branch's long nets, and the target reads the
       view's latency at the tile pins' clock transition.
     - ``make check-clock``
   * - V5
     - The control column held no spare cell, so a late fix there could not
       be made in metal alone.
     - Minor
     - A field of spare flops and gates, about 2% of the column's cells, in
       clusters beside the requantizers, the sequencer, the APB registers and
       the result FIFO and along the column.
     - Floorplan and scan target check (spare cells)
   * - V6
     - Two sign-off runs of the same design drew different engine mutants (95%
       with one survivor, then 90% with two), and no document said why.
     - Minor
     - The draw is the same; the verdict on mutant 96 depends on whether
       sign-off's scan-mode proof ends within its 67 s CPU limit, which it
       needs about 56 s of. The verification plan gives the proof logs of
       eleven runs and lists every survivor with its reason and the test that
       kills it.
     - Verification plan, both sign-offs
   * - V7
     - Sign-off DRC checks a sample of windows (the engine 304 of 1,520, the
       tile 36 of 80), and the README said only that no marker was found.
     - Minor
     - Further draws with other seeds, and the windows covered are stated.
     - DRC runs with ``--seed``
   * - V8
     - In a clean build the tile ECO stopped twice on DRT-1231 at two scan
       pins and ran two extra sessions, about a third of the tile's build.
     - Minor
     - The ECO starts with the nets on those two pins released.
     - Clean tile build, one ECO session, same final DEF
   * - M1
     - The ECO rounds of the engine never read the last round's extraction.
       The second round of release 1.1 rerouted 4,549 nets for 31 hold buffers
       and moved a scan hop in the requantizer of row 0 from 5 ps to +0.6 ps of
       hold at FF, and no round saw it. A metal change routed on the released
       layout can do the same to its neighbours.
     - Minor
     - Each round of the release 1.2 patch reads the previous route's
       extraction and ends with a fresh extraction and a timing read against
       its targets (5 ps of hold at FF), then repeats or stops with the figure
       and its path. The first round buffers that scan hop from a spare.
     - The patch stage's log in release 1.2 (run record *Release 1.2 working
       build*)
   * - M2
     - Every spare flop was placed on ``clk``, so a late fix that needs a
       register among the APB registers (``pclk``) cannot use a spare as
       placed.
     - Minor
     - STATUS.sat takes a spare flop whose clock pin moves in metal to a
       ``pclk`` leaf net, listed as the frozen check's one exception with that
       reason. The next base-layer release should put ``pclk`` spare flops in
       the APB cluster.
     - Frozen check and spare listing of release 1.2, and R23 below from
       release 1.3 on
   * - M3
     - The verification plan said that the align run writes STATUS.align_err
       clear in the cycle of a set. No run did.
     - Minor
     - The sat run finds the report cycle by calibrated trials and writes
       clears one cycle before, in and after it, for sat and for both flags
       together.
     - Bench run sat
   * - M4
     - Sign-off takes at most 12 bench runs, and the bench already had 12, so
       the sat run did not fit.
     - Note
     - The golden cases and the requantizer test run one after the other in
       one run.
     - Design check (bench runs)
   * - M5
     - The first route of the patch left five of the eight new scan hops 7 to
       13 ps short of hold at FF, because each new flop sits on another clock
       leaf than the chain flop ahead of it, and the second round ran out of
       spare buffers within 20 um of one of them.
     - Minor
     - The first round puts two spare buffers in each new scan hop, and a round
       takes a spare buffer or a pair of spare inverters within 40 um where
       none is free within 20 um.
     - The patch stage's log in release 1.2 (run record *Release 1.2 working
       build*)

Rows R17 and R23 to R26 come from reading releases 1.0 to 1.2 as a chip team
would, after their release runs, and keep the numbers that those readings gave
them. Row R27 comes from the DRC draws after release 1.3's release run. R23 is the finding of row M2. The table gives the state of each after
release 1.3, with tile figures from the tile's recorded sign-off of the
release 1.3 working build.

.. list-table:: Findings read again in release 1.3
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - State after release 1.3
     - Covered by
   * - R17
     - In releases 1.0 to 1.2 the tile's window-hop inputs were signed off
       with 4.3 ps of setup at SS and 1.3 ps of hold at FF. No path fails, but
       hold inside a tile reads a few ps worse in flat timing than in the tile
       alone, so the margins are thin.
     - Note
     - Read again on the new tile layout. The tile ECO swaps an RVT delay
       buffer of a window input's chain for its LVT twin where setup at SS is
       short and hold at FF allows it (five in the working build). The window
       inputs now have 9.3 ps of setup at SS and 6.4 ps of hold at FF.
     - Tile sign-off, and flat timing in every release run
   * - R23
     - Every spare flop was on ``clk``, so a fix that needs a ``pclk`` register
       among the APB registers could take a spare only by moving its clock pin
       in metal.
     - Minor
     - Closed. The two spare flops of the ``apb_regs`` cluster are on
       ``pclk``, and the placement, clock tree, global routing and ECO stages
       stop unless each spare flop is on its cluster's clock.
     - Spare checks of the engine flow
   * - R24
     - The patched engine's DRC drew only the default windows (304 of 1,520),
       and no record showed which windows held the shapes of the 234 nets
       that the patch routed again.
     - Minor
     - Release 1.3 is not a metal-only release and holds no patch. DRC draws
       further seeds on both levels: the tile's six draws cover 74 of its 80
       windows, the engine's five 841 of its 1,520. Seed 3 of the engine found
       R27.
     - DRC runs with ``--seed``, run records *Release 1.3 working build* and
       *Release 1.3*
   * - R25
     - The share check counted the 28 spare buffers that delay hold paths
       apart from the hold buffers, and the floorplan and scan target check
       read the placed base (chain 10 at 170 flops against 171 on the patched
       engine).
     - Minor
     - Closed. The share check counts a used spare by its function, and
       ``make signoff`` runs the target check on the final databases.
     - ``make check-shares`` and its fault run, ``make check-targets`` in
       ``make signoff``
   * - R26
     - The patch planner filled the nearest free cluster gate by gate, so the
       saturation path ran through four clusters and took the engine's setup
       from +34.3 to +27.1 ps at SS.
     - Note
     - Not applicable. Release 1.3 synthesizes STATUS.sat with the rest of the
       column and has no patch. A later metal-only change should weigh a
       cone's wire length and slack when it maps the cone onto clusters.
     - Engine setup in the run record *Release 1.3 working build*
   * - R27
     - The engine's clock tree stage routed the spine's M6 at double width
       (64 nm). The kit's deck flags an M6 piece shorter than 641 nm whose
       width is an even multiple of the 32 nm minimum (M6.W.3), and one 0.592
       um jog of ``clock_node_east_west_out`` in the middle channel broke it in
       release 1.3's release run, in a window that sign-off's default draw did
       not take.
     - Major
     - Open. 64 nm is not in M6's width table (32, 160, 288, 416, 544 nm). A
       spine at 96 nm cleared the jog but is not in the table either, broke
       the LEF's 72 nm spacing for wide wires, and its ECO crowded a strip
       rail into an IR miss (run record *Engine clock spine at triple
       width*). The flow keeps 64 nm until a spine at 160 nm and 72 nm of
       spacing is built and signed off. Release 1.4's engine, laid out again,
       has no M6 piece of the spine shorter than 641 nm, and its DRC draws
       found no marker (run record *Release 1.4*).
     - DRC runs with ``--seed``, run record *Release 1.3*
   * - R28
     - A core reset that began while a configuration send was in flight left
       the APB side's request high through the reset, and the core copied it
       in the first cycle after the reset with its old contents: after CTRL
       = 0 was written during the reset a pass still started, and a scale
       written during the reset was not used by the first pass.
     - Serious
     - Closed. The core copies a request only once it has seen it low since
       its reset ended, and acknowledges a request held over the reset
       without a copy (the specification, Resets). The status handshake has
       no such case: after a core reset the core waits for the acknowledge to
       fall before it loads a snapshot, and after an APB reset the APB side
       captures a snapshot that the core still holds stable.
     - Bench run core_reset
   * - R29
     - The share check counted an instance as a hold buffer only by the names
       hold<number> and hold_eco<number>, so the tile's delay buffers ahead of
       its port buffers (port_hold<number>, 565 of them, 41.2 um2) counted as
       logic and the tile's hold share read 3.29% instead of 4.42%.
     - Minor
     - Closed. The check counts port_hold<number> as hold buffers, and its
       fault run fails a tile copy with port hold buffers added to 10% of the
       cell area.
     - ``make check-shares`` and ``make check-shares-fault``
