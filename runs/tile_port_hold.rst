Tile port hold delay and setup ECO
==================================

This run took the tile from its placed database through the clock tree, global
and detailed routing, the ECO stage, extraction and GDS, with two changes from
*Tile hold ECO*: the hold delay of each shared input stands ahead of its port
buffer, and the ECO stage repairs setup as well as hold.

Cause
-----

In *Tile hold ECO*, the worst setup path at SS ran from ``win_in_data[31]``
through a BUFx2 hold buffer that drove all eight copies of the bit (seven lane
windows and the east register) with 24 fF. That net had 194 ps of slew, and the
path missed setup by 8.7 ps while the near copies still needed hold delay.

Changes
-------

- The clock tree stage puts BUFx2 RVT delay buffers between each input port and
  its port buffer when the buffer drives more than four cells. The count covers
  the FF hold slack up to 12 ps at 11 ps a buffer, and leaves 60 ps of setup at
  SS. It placed 543 buffers. Hold repair then runs with a margin of 10 ps.
- The ECO stage repairs setup on the extracted database, then puts one BUFx2 a
  10 ps step in front of each pin under 6 ps of hold at FF. It locks every cell
  that it did not change, and routes again every net within 1 um of a changed
  cell. When the detailed router stops with DRT-1231 on a pin without an access
  point, the stage runs again with that pin's net released. It stopped twice,
  on the SI pins of ``g_lane[4].u_lane/window[14]`` and
  ``g_lane[0].u_lane/stage2_rows[42]``, neither next to a changed cell, and the
  third session routed with no violation.

Results
-------

.. list-table:: Timing by stage, func, SS setup and FF hold
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - Clock tree, repaired
     - -1.5 ps
     - -2.1 ps
     - +10.0 ps
   * - Global route, repaired
     - -2.3 ps
     - -2.3 ps
     - +6.5 ps
   * - Routed, extracted
     - -2.9 ps
     - -4.6 ps
     - +1.2 ps
   * - ECO, routed extraction on unchanged nets
     - +4.4 ps
     - 0
     - +4.4 ps
   * - Final, extracted
     - +4.9 ps
     - 0
     - +1.7 ps

The ECO changed 13 cells, 9 of them new hold buffers, and routed 760 nets again.
Detailed routing and the ECO ended with no violation. The final tile has 27,170
cells with 3,816.2 um2 of cell area (56% of the core), hold buffers 3.26% of the
cell area and SLVT 2.30% of the cells. Register clock latency is 152.5 to 172.1
ps at SS and 101.7 to 114.5 ps at FF.

.. image:: img/sme_tile_route.png

Sign-off
--------

The whole sign-off run of this layout (``signoff run signoff/sme_tile.toml
--record``) gave SIGNOFF PASS with 26 checks passed, its figures in
runs/signoff.csv. Setup slack is +4.3 ps and hold slack +1.3 ps over both modes
and all corners, static IR drop 0.31% on VSS and 0.30% on VDD, power 13.8 mW,
line and branch coverage 100%, and 29 of 30 mutants caught (15 of 20 in the
control logic). DRC and LVS passed.
