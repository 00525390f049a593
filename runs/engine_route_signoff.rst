Engine route, ECO and first whole sign-off
==========================================

This record follows *Engine balanced tree*, sixth run: the engine with hold
repaired on global routes, taken through detailed routing, the ECO stage, the
final extraction and GDS, on the signed-off tile's views (``make gds-engine``),
and signed off whole with ``signoff run signoff/sme_engine.toml --record``.

Detailed route
--------------

Detailed routing converged in seven iterations (7,187, 1,107, 699, 10, 2, 2
and 0 violations) and left no violation, with the tree's rule on M6 alone.

First ECO and extraction
------------------------

On the routed extraction, setup was +59.5 ps at SS and hold -4.2 ps at FF
(TNS -48.3 ps), with 9 slew misses in the issue queue (up to 380.8 ps against
320 ps). The ECO stage repaired slew, then put 564 hold buffers in front of
each pin below 5 ps of hold at FF and routed the changed nets again without
a violation. The final extraction gave setup +58.7 ps at SS, hold +3.7 ps at
FF, insertion 537.1 ps and skew 61.6 ps at SS, hold buffers 4.68% of the
engine's cell area and SLVT 22.63% of its cells.

Whole sign-off of that layout
-----------------------------

``signoff run signoff/sme_engine.toml -j 5 --record`` ended in SIGNOFF FAIL
with 27 checks passed and two failed. Its lines:

.. code-block:: text

   FAIL  crossings    1 of 2 items passed, 360 s
           fail unlisted/func: 52 crossings with no [[crossing]] entry
   FAIL  electrical   10 of 13 items passed, 451 s
           fail slew/func/SS: 6 pins over; worst u_issue_pipe/g_row[0].row_data_q[107]$_DFF_P_/D 0.3423 ns (at most 0.32)
           fail port_buffers: 11 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
   PASS  slack        30 of 30 items passed, 452 s
   PASS  lvs          7 of 7 items passed, 686 s
   PASS  ir           2 of 2 items passed, 791 s
   PASS  clocks       16 of 16 items passed, 2042 s
   PASS  drc          3 of 3 items passed, 5099 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL sme_engine (not signed off): 27 passed; failed: crossings, electrical

Its figures: setup +57.2 ps at SS and hold +3.7 ps at FF (func and shift),
static IR drop 1.084% on VDD and 1.016% on VSS (limit 2%), 228 mW at TT on the
workload run, port register skew 21.2 ps at SS, clock slew 24.0 ps at TT.
DRC alone took 85 minutes, with the machine shared with other runs.

The fixes that followed:

- The configuration lists the crossings: the four handshake synchronizers,
  the core reset's status synchronizer, both reset synchronizers and the two
  held data buses (crossings then passed 8 of 8 items alone).
- The ECO stage puts a BUFx2 at each ``scan_out`` port, which ``buffer_ports``
  left out at placement because the chain end gates' outputs are constant
  under the functional case analysis, and repairs slew with a 20% margin.

Hold after the slew margin
--------------------------

With the slew margin, the final extraction missed hold at FF by 2.6 ps on one
pin, ``g_requantizer[0].u_requantizer/product[21]/SI``, and by 3.3 ps with the
hold target raised to 10 ps (1,576 hold buffers, 6.61% of the cell area).
On the routed extraction the path met hold by 26.4 ps: the register
``out_data[7]`` drove 18.9 fF with a 104.6 ps slew. The slew repair split
that net, which kept its extracted load in the ECO session, so the hold count
read the old slow edge; once extracted, the scan input saw a 20.3 ps edge.
The ECO now runs in two rounds, the second on the first round's extraction.

Two-round ECO, final layout
---------------------------

The second round extracted the first round's database, found 37 pins below
10 ps of hold at FF (``product[21]`` among them) and added 37 hold buffers;
detailed routing of the changed nets ended with no violation. The final
extraction gave:

.. list-table:: Final engine, flow extraction, func
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Tile clock pins
     - Insertion
     - Skew
   * - SS
     - +58.4 ps
     - +22.4 ps
     - 342.2 to 345.3 ps
     - 538.1 ps
     - 62.6 ps
   * - FF
     - +291.0 ps
     - +9.2 ps
     - 226.2 to 229.3 ps
     - 362.4 ps
     - 43.7 ps

The engine has 25,382 cells of its own (3,627.9 um2). The share check
(``make check-shares``) reads hold buffers at 6.69% of that area (3,329
cells, the ECO's included) and SLVT at 21.65% of the cells.

The project's checks on the final layouts (``make own-checks``):

.. code-block:: text

   flat check: func  SS setup wns    32.74 tns 0.00  hold wns 22.38 tns 0.00
   flat check: func  FF setup wns   275.88 tns 0.00  hold wns  2.67 tns 0.00
   flat check: shift SS setup wns   709.04 tns 0.00  hold wns 22.38 tns 0.00
   flat check: shift FF setup wns   836.81 tns 0.00  hold wns  2.67 tns 0.00
   flat check: PASS
   compare: FAIL func setup 2657 pins differ by more than 20.0 ps
   compare: FAIL func hold 342 pins differ by more than 20.0 ps
   clock check: PASS insertion 552.3 ps at u_result_fifo/g_entry[52].entry[15]$_DFF_P_/CLK, limit 595 ps
   clock check: PASS skew 56.1 ps over all clk registers, limit 100 ps
   clock check: PASS, 18 checks

Tile latency in the clock check is 146.9 to 165.1 ps at SS on every one of
the 16 instances. The clock check times without the derate and takes the
late arrival, which reads the insertion 14 ps above the flow's figure.

Whole sign-off of the final layout
----------------------------------

``signoff run signoff/sme_engine.toml -j 7 --record`` on this layout:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 266 s
   PASS  electrical   13 of 13 items passed, 285 s
   PASS  slack        30 of 30 items passed, 285 s
   PASS  ir           2 of 2 items passed, 566 s
   PASS  lvs          7 of 7 items passed, 569 s
   PASS  clocks       16 of 16 items passed, 1772 s
   PASS  mutants      2 of 2 items passed, 2019 s
   PASS  drc          3 of 3 items passed, 3247 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sme_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +57.2 ps at SS, hold +9.2 ps at FF in func and shift
(worst hold path ``u_issue_pipe/lead_data[49]`` to ``g_row[0].row_data_q[49]``),
static IR drop 1.084% on VDD and 1.016% on VSS, 228 mW at TT on the workload
run, clock slew 25.4 ps at TT, port register skew 21.5 ps at SS, coverage 100%
of lines and branches, mutants 100% and 90% in the control logic. The figures
it recorded are in ``runs/signoff.csv``.
