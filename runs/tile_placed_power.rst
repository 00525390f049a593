Tile power at placement
=======================

``make power-placed-tile POWER_DB=DATABASE`` gives the tile's power at TT on
the workload's activity before routing, so that you can judge a power measure
on a placed or clock tree database. It writes the database's netlist, builds
the engine bench with that netlist for all 16 tiles, runs ``+test=workload
+period_ns=1`` and dumps the pins of ``dut.u_tile_r0_c0`` over the whole run.
openroad then reads the trace with ``read_vcd`` at TT with the Liberty of all
three Vt flavours, under the functional constraints. Parasitics come from
``POWER_SPEF`` when you give one, from global route estimates for a ``5_1_grt``
database, and from placement estimates otherwise. The clock is propagated when
the database has a clock tree and ideal before it. The run fails when the bench
does not end with BENCH PASS, when fewer than 95% of the pins take their
activity from the trace, or when any step fails. The report is in
``build/power/NAME/report.txt``.

``make power-placed-tile-fault`` reads the trace at a scope that names no tile
and passes only when the run fails for lack of activity:

.. code-block:: text

   power: pins_without_activity 92649
   power: activity_coverage_pct 0.00
   power: FAIL, 0.00% of the pins got activity from the trace, at least 95.0% needed
   power fault: PASS, the run failed without activity

Calibration
-----------

The script ran on release 1.2's tile databases in ``release_build/sme_tile``
and is compared with the release sign-off's power of the same tile.

.. list-table:: Tile power at TT on the workload, mW
   :header-rows: 1

   * - Figure
     - Sign-off, release 1.2
     - final.odb with final.spef
     - 4_cts.odb, placement estimate
     - 3_place.odb, placement estimate
   * - Total
     - 13.756
     - 13.749
     - 13.851
     - 9.151
   * - Internal
     - 9.052
     - 9.044
     - 9.048
     - 5.506
   * - Switching
     - 4.654
     - 4.656
     - 4.754
     - 3.632
   * - Leakage
     - 0.049
     - 0.049
     - 0.049
     - 0.013
   * - Clock, timer's group
     - 4.531
     - 4.53
     - 4.60
     - 0.45
   * - Sequential, timer's group
     - 4.237
     - 4.22
     - 4.23
     - 4.30
   * - Combinational, timer's group
     - 4.988
     - 4.99
     - 5.02
     - 4.40
   * - Against sign-off
     - 0
     - -0.05%
     - +0.69%
     - -33.5%

The groups below are the script's. The sign-off column sorts sign-off's
instance table by name with the same rules, which puts 4 clock path buffers
among the repair buffers that the script's walk of the clock tree finds.
Together the two rows agree to 1 uW.

.. list-table:: Power by group, mW
   :header-rows: 1

   * - Group
     - Sign-off, release 1.2
     - final.odb with final.spef
     - 4_cts.odb
     - 3_place.odb
   * - Clock tree cells
     - 4.357
     - 4.411
     - 4.472
     - 0
   * - Clock gates
     - 0.121
     - 0.121
     - 0.127
     - 0.453
   * - Flops
     - 4.237
     - 4.223
     - 4.235
     - 4.295
   * - Hold buffers
     - 0.487
     - 0.487
     - 0.490
     - 0
   * - Port hold buffers
     - 0.114
     - 0.114
     - 0.113
     - 0
   * - Input and output buffers
     - 0.515
     - 0.515
     - 0.520
     - 0.509
   * - Repair buffers
     - 0.530
     - 0.477
     - 0.469
     - 0.468
   * - Other logic
     - 3.396
     - 3.401
     - 3.427
     - 3.425

On the routed database the script is 7 uW (0.05%) below sign-off. Sign-off
reads its own TT extraction, which differs from the flow's ``final.spef``, and
drives the input ports with a zero input transition, while the script reads
the functional constraints. Of 92,930 pins, 91,634 take their activity from
the trace and 281 from the clock definition, which the timer gives to pins on
an ungated branch ahead of the trace. The other 1,015 take the activity of
their driver. 273 of them are on 135 cells named ``_N_``, which Verilator
leaves out of the trace, and 742 are on clock buffers whose flat names hold a
``/`` after a bracket (``clkbuf_0_g_lane[0].u_lane/accumulator_clk``), which
the trace reader does not map to the instance. Each of these is a buffer or an
inverter whose input net carries a traced driver, so in a zero delay run the
driver's activity is the pin's own.

The clock tree database with placement estimates is 0.69% above the routed
figure, mostly in switching power (+0.10 mW) of the clock tree and the logic.
The placed database is 33.5% below, because it has no clock tree (4.41 mW at
the end) and no hold buffers (0.60 mW), and its clock is ideal. The groups
that it has (flops, port buffers, repair buffers and other logic) add up to
8.697 mW against 8.616 mW routed, 0.9% above, while its clock gates drive the
unbuffered gated nets and show 0.45 mW. Judge a measure's total power on
``4_cts.odb``, and on ``3_place.odb`` only by the groups that exist there.

Cell models and run time
------------------------

The bench uses cell models that yosys writes from the TT Liberty of the three
Vt flavours, with each clock gate modelled as a latch that opens on ENA or SE,
as the scan simulation does. The kit's Verilog models hold only RVT cells,
and with them Verilator did not finish checking the engine bench with 16 tile
netlists in 6.7 minutes, nor building it in 30 minutes. With the Liberty
models and tracing limited to the first tile, the build took 15 to 17 minutes
on a loaded machine (Verilator 5.046), the workload ran in 14 s with a 76 MB
trace, and openroad took about a minute. The build is kept under
``build/power/bench`` for each netlist, so a second run on the same database
takes about 40 s. The trace is deleted once it is read.

Not run: the global route estimate on a whole ``5_1_grt`` run (only its
``estimate_parasitics -global_routing`` step was tried on release 1.2's
database, where it worked), and the script on the current working build's
databases.
