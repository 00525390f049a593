Release 1.3 power breakdown
===========================

Release 1.2's engine draws 228.03 mW at TT on the sustained workload, the
engine bench's run ``+test=workload`` in mode ``func`` (2,604.7 ns at 1.0 GHz).
Sign-off computed that figure as the control column's own 7.94 mW plus 16 times
the tile's own run of 13.756 mW, whose activity comes from the engine bench at
instance ``dut.u_tile_r0_c0``. The locked goal of the next release is 205.0 mW,
23.03 mW lower. This record splits release 1.2's figure by group, unit, clock
branch, Vt flavour and role at both levels, so that each measure can point to
its line. Every figure here comes from the sign-off power run of the release
1.2 release run (run record *Release 1.2*), read by ``make power-breakdown``
on this commit. Nothing was built or signed off again.

How the tables are made
-----------------------

``make power-breakdown POWER_RUN=FOLDER`` reads ``FOLDER/sme_tile`` and
``FOLDER/sme_engine``, the sign-off folders that ``make signoff`` writes to
``build/signoff``. For each level, ``flow/power/netlist.tcl`` reads the TT
Liberty that sign-off's power script lists, the final database, the TT
extraction, the port loads and the activity of the workload. It sorts every
instance into a kind and writes one line for each to ``build/power``:

- Clock cells are the buffers and inverters reached by walking forward from
  each clock port. A clock gate starts the branch of the register group it
  clocks, and the named root, trunk and ungated buffers start branches of
  their own. Balance buffers are listed as a branch of their own, although
  they sit at the root of another. A clock buffer whose output is open is a
  dummy load of the tree builder.
- Each flop belongs to a register group by its name (``flow/power/rules.tcl``).
  A spare flop that the patch put to use belongs to the group named by the
  net it drives, and an unused one to the spares.
- Each logic cell belongs to the cone of the groups whose data pins it reaches,
  walking back from those pins to registers, clock cells, blocks and ports. The
  enable cone of a clock gate goes to the group it clocks, and the cone of an
  output port or of a tile input pin to the group of the port's or pin's
  name. A cell in the cones of two or more groups is shared, and a cell that
  reaches only scan inputs and scan enables is in the scan cone.
- The timer then computes each flop's power again, as sign-off did. It holds
  the flops' scan inputs at their duty cycle, computes again, then holds their
  data pins and outputs too and computes once more. What is left of a flop's
  internal power at the end is what its clock pin costs in the Liberty's
  tables. What the scan inputs freed is their share.

``flow/power/breakdown.tcl`` joins those lines with sign-off's
``power/instances.tsv`` and prints the tables below. It fails when an input is
missing, when a line of either table cannot be read, when the two tables do not
list the same instances, when a table's lines do not add up to the level's
cells, area and power within 0.1%, when the flops' power of its own timer run
differs from sign-off's by more than 0.1%, and when a total differs from
``report.json`` by more than 0.1%. The engine counts each tile at the power,
internal, switching and leakage figures of the tile's own ``report.json``.

Commands
--------

.. code-block:: text

   make power-breakdown POWER_RUN=RELEASE_BUILD/signoff
   make power-breakdown-fault POWER_RUN=RELEASE_BUILD/signoff

``RELEASE_BUILD`` is the build folder of the release 1.2 release run. You can
point ``POWER_RUN`` at the sign-off folders of any run, and without it the
targets read ``build/signoff``. The first command took about 3 minutes, with
the two netlist walks side by side on one thread each (tile 46 s, engine about
2 minutes) and both tables in 1 minute. It ended with:

.. code-block:: text

   power: PASS sme_tile breakdown, 13.755806 mW against 13.755806 mW in the report
   power: PASS sme_engine breakdown, 228.034466 mW against 228.034468 mW in the report

Tile
----

Tile figures are in mW to three decimals, for one tile. Each counts 16 times in
the engine's figure.

.. table:: sme_tile by group

   ================================ ===== ======== =========== ============ ========== ======== =======
   Group                            Cells Area um2 Internal mW Switching mW Leakage mW Total mW Share %
   ================================ ===== ======== =========== ============ ========== ======== =======
   clock tree buffers and inverters   815    202.0       3.129        1.247      0.034    4.409    32.1
   clock gates                         50     15.3       0.086        0.034      0.002    0.121     0.9
   flops, clock pins                    -        -       2.092        0.000      0.000    2.092    15.2
   flops, scan inputs                   -        -       0.002        0.000      0.000    0.002     0.0
   flops, data and outputs           3247   1183.5       1.241        0.892      0.009    2.142    15.6
   combinational logic              23058   2415.4       2.503        2.481      0.004    4.988    36.3
   fill, decap and tap cells        32393   3025.4       0.000        0.000      0.000    0.000     0.0
   total                            59563   6841.6       9.052        4.654      0.049   13.756   100.0
   ================================ ===== ======== =========== ============ ========== ======== =======

The clock line of ``report.json`` is the clock tree with the clock gates, and
its sequential line the flops. Leakage is its own column (0.049 mW, 0.4%).

.. table:: sme_tile against its report

   ====================== ========= ============ ============
   Figure                 Report mW Breakdown mW Difference %
   ====================== ========= ============ ============
   power_mw                  13.756       13.756       -0.000
   internal_power_mw          9.052        9.052        0.000
   switching_power_mw         4.654        4.654       -0.000
   leakage_power_mw           0.049        0.049        0.000
   clock_power_mw             4.531        4.531       -0.000
   sequential_power_mw        4.237        4.237       -0.000
   combinational_power_mw     4.988        4.988       -0.000
   macro_power_mw             0.000        0.000        0.000
   ====================== ========= ============ ============

Each register group has a line for its flops and one for its cone. The cone of
``stage2_rows`` is the multipliers, the cone of ``stage3_sum`` the carry-save
adder tree, and the cone of ``stage1_activation`` and ``stage1_value`` the
crossbar. The accumulator adder lies in the line shared by the accumulator and
the drain, because the drain loads ``accumulator_next`` at the last beat of a
pass. The window input buffers and their hold buffers lie in the line shared by
the window copies and the window hop, because each input bit feeds the east
register and all seven lane copies.

.. table:: sme_tile by unit

   ================================================ ===== ======== ======== =======
   Unit                                             Cells Area um2 Power mW Share %
   ================================================ ===== ======== ======== =======
   window hop, registers                              131     47.7    0.154     1.1
   window hop, cone (window input and output ports)   265     15.6    0.112     0.8
   window copies, registers                           896    326.6    1.162     8.5
   window copies, cone (window input path)             52      3.8    0.015     0.1
   weights, registers                                 336    122.5    0.457     3.3
   weights, cone (weight input path)                 1288     93.9    0.464     3.4
   L1 byte selects, registers                         448    163.3    0.801     5.8
   L1 byte selects, cone (crossbar)                  6155    563.9    1.217     8.8
   L2 carry-save rows, registers                      728    265.4    0.847     6.2
   L2 carry-save rows, cone (multipliers)            7101    834.0    1.437    10.4
   product sum, registers                             126     45.9    0.194     1.4
   product sum, cone (carry-save adder tree)         3094    398.1    0.699     5.1
   accumulator, registers                             224     81.6    0.237     1.7
   accumulator, cone (accumulator adder)               14      1.0    0.000     0.0
   drain, registers                                   224     81.6    0.217     1.6
   drain, cone (drain mux and ports)                  904     66.4    0.148     1.1
   tags, registers                                    133     48.5    0.166     1.2
   tags, cone (tag logic)                             186     16.5    0.002     0.0
   reset, registers                                     1      0.4    0.001     0.0
   reset, cone                                          7      0.5    0.000     0.0
   shared by accumulator and drain                   2581    274.9    0.417     3.0
   shared by window copies and window hop             831     70.1    0.400     2.9
   shared by drain and tags                            29      2.1    0.003     0.0
   shared by tags and window hop                        8      0.7    0.000     0.0
   shared by three or more groups                       3      0.3    0.000     0.0
   shared by tags and weights                           1      0.1    0.000     0.0
   shared by reset and tags                             1      0.1    0.000     0.0
   clock tree and gates                               865    217.3    4.531    32.9
   fill, decap and tap cells                        32393   3025.4    0.000     0.0
   scan, cone                                         538     73.3    0.075     0.5
   total                                            59563   6841.6   13.756   100.0
   ================================================ ===== ======== ======== =======

A gated branch is named by the register group that its gate clocks, so the
window copies' branch is that of the seven window gates and the window hop's
that of the east gate. The ungated branch clocks the tags, the reset register
and the window hop's valid, first and last flops.

.. table:: sme_tile clock tree by branch

   ================== ===== ================= ======== ======== =========== ==============
   Branch             Cells Registers clocked Area um2 Power mW Dummy loads Dummy loads mW
   ================== ===== ================= ======== ======== =========== ==============
   accumulator           59               224     14.8    0.280          17          0.012
   balance buffers      103                 0     27.0    0.471           0          0.000
   drain                 59               224     14.6    0.224          17          0.006
   L1 byte selects      117               448     28.5    0.578          47          0.060
   L2 carry-save rows   118               728     30.8    0.600          48          0.040
   product sum           34               126      9.2    0.157           6          0.001
   trunk and root        10                 0      3.2    0.210           0          0.000
   ungated               38               137     10.9    0.375          14          0.046
   weights               63               336     15.5    0.299          21          0.006
   window copies        230               896     53.6    1.153         104          0.118
   window hop            34               128      9.1    0.184           8          0.006
   total                865              3247    217.3    4.531         282          0.295
   ================== ===== ================= ======== ======== =========== ==============

.. table:: sme_tile clock tree by cell

   ============== ===== ======== =========== ============ ========
   Cell           Count Area um2 Internal mW Switching mW Total mW
   ============== ===== ======== =========== ============ ========
   BUFx10_SL          3      0.6       0.021        0.004    0.025
   BUFx12f_SL       103     27.0       0.391        0.076    0.471
   BUFx16f_SL       469    150.4       2.660        1.167    3.856
   CKINVDCx5p33_L    27      8.7       0.014        0.000    0.014
   CKINVDCx8_R        1      0.3       0.001        0.000    0.001
   ICGx4_SL          50     15.3       0.086        0.034    0.121
   INVx1_R           28      1.2       0.003        0.000    0.003
   INVx2_L           43      2.5       0.006        0.000    0.006
   INVx2_R           44      2.6       0.005        0.000    0.005
   INVx3_R           53      3.9       0.011        0.000    0.011
   INVx5_L           29      3.0       0.012        0.000    0.012
   INVx6_R           14      1.6       0.006        0.000    0.006
   INVx8_R            1      0.1       0.000        0.000    0.000
   total            865    217.3           -            -    4.531
   ============== ===== ======== =========== ============ ========

.. table:: sme_tile standard cells by Vt

   ======= ===== ======= ======== =========== ============ ========== ========
   Flavour Cells Cells % Area um2 Internal mW Switching mW Leakage mW Total mW
   ======= ===== ======= ======== =========== ============ ========== ========
   RVT     20821    76.6   2121.6       2.181        2.044      0.002    4.227
   LVT      5724    21.1   1501.2       3.714        1.330      0.012    5.055
   SLVT      625     2.3    193.4       3.157        1.280      0.036    4.473
   ======= ===== ======= ======== =========== ============ ========== ========

Roles come from the names that the flow gives its cells (``hold*``,
``port_hold*``, ``place*``, ``load_slew*``, ``wire*``, ``input*`` and
``output*``). The hold buffers are the 1,699 of the hold repair (0.473 mW),
the 79 inside the lanes (0.013 mW) and the 9 of the hold ECO (0.001 mW). The
scan mux of each flop is inside its SDFHx1 cell, so the role table cannot list
it apart from the flop.

.. table:: sme_tile by role

   ================================ ===== ======== ======== =======
   Role                             Cells Area um2 Power mW Share %
   ================================ ===== ======== ======== =======
   clock gates                         50     15.3    0.121     0.9
   clock tree buffers and inverters   815    202.0    4.409    32.1
   fill, decap and tap cells        32393   3025.4    0.000     0.0
   flops with their scan muxes       3247   1183.5    4.237    30.8
   hold buffers                      1787    130.3    0.487     3.5
   input port buffers                 512     47.3    0.383     2.8
   other logic                      19623   2117.2    3.396    24.7
   output port buffers                174     12.7    0.132     1.0
   port hold buffers                  542     39.5    0.114     0.8
   repair buffers                     420     68.4    0.477     3.5
   total                            59563   6841.6   13.756   100.0
   ================================ ===== ======== ======== =======

.. table:: sme_tile buffers of the flow by unit

   ================================================ ==== ======= ========= ============ ====== ========= ===== ======== ====== =========
   Unit                                             Hold Hold mW Port hold Port hold mW Repair Repair mW Input Input mW Output Output mW
   ================================================ ==== ======= ========= ============ ====== ========= ===== ======== ====== =========
   window hop, cone (window input and output ports)    -       -         -            -      -         -     -        -    131     0.104
   window copies, cone (window input path)            52   0.015         -            -      -         -     -        -      -         -
   weights, cone (weight input path)                 952   0.342         -            -      -         -   336    0.122      -         -
   L1 byte selects, cone (crossbar)                   22   0.005         -            -    211     0.379     -        -      -         -
   L2 carry-save rows, cone (multipliers)              -       -         -            -     69     0.078     -        -      -         -
   drain, cone (drain mux and ports)                 154   0.023         -            -      1     0.000    32    0.005     32     0.023
   tags, cone (tag logic)                             11   0.000         -            -      3     0.000     1    0.000      2     0.000
   reset, cone                                         5   0.000         -            -      -         -     1    0.000      1     0.000
   shared by accumulator and drain                     -       -         -            -     29     0.019     -        -      -         -
   shared by window copies and window hop            166   0.033       537        0.114      -         -   128    0.254      -         -
   shared by drain and tags                            2   0.000         -            -      6     0.001     1    0.000      -         -
   shared by tags and window hop                       2   0.000         4        0.000      -         -     2    0.000      -         -
   shared by three or more groups                      2   0.000         -            -      -         -     1    0.000      -         -
   shared by tags and weights                          -       -         -            -      -         -     1    0.000      -         -
   scan, cone                                        419   0.068         1        0.000    101     0.000     9    0.002      8     0.005
   ================================================ ==== ======= ========= ============ ====== ========= ===== ======== ====== =========

Clock edges and output changes are per flop and per ns. At 1.0 GHz, a clock
edge a ns means a flop clocked in every cycle.

.. table:: sme_tile flops by register group

   ================== ===== ================ =================== ================== ============= ============== =======
   Group              Flops Clock edges a ns Output changes a ns Changes per edge % Clock pins mW Scan inputs mW Rest mW
   ================== ===== ================ =================== ================== ============= ============== =======
   accumulator          224            0.541               0.151                 28         0.139          0.000   0.098
   drain                224            0.448               0.223                 50         0.115          0.000   0.101
   L1 byte selects      448            0.541               0.266                 49         0.280          0.000   0.521
   L2 carry-save rows   728            0.541               0.212                 39         0.463          0.000   0.384
   product sum          126            0.541               0.270                 50         0.079          0.000   0.115
   reset                  1            1.000               0.001                  0         0.001          0.000   0.000
   tags                 133            1.000               0.014                  1         0.162          0.000   0.004
   weights              336            0.541               0.257                 48         0.209          0.000   0.248
   window copies        896            0.541               0.270                 50         0.560          0.001   0.602
   window hop           131            0.551               0.264                 48         0.084          0.000   0.070
   ================== ===== ================ =================== ================== ============= ============== =======

Control column
--------------

Engine figures are in mW to two decimals. The tiles stand as hard blocks at 16
times the tile's own run.

.. table:: sme_engine by group

   ======================================= ====== ======== =========== ============ ========== ======== =======
   Group                                   Cells  Area um2 Internal mW Switching mW Leakage mW Total mW Share %
   ======================================= ====== ======== =========== ============ ========== ======== =======
   clock tree buffers and inverters           996    215.3        1.04         0.93       0.01     1.98     0.9
   clock gates                                154     46.9        0.14         0.00       0.01     0.16     0.1
   flops, clock pins                            -        -        0.96         0.00       0.00     0.96     0.4
   flops, scan inputs                           -        -        0.00         0.00       0.00     0.00     0.0
   flops, data and outputs                   3968   1445.8        0.72         0.18       0.01     0.91     0.4
   combinational logic                      19911   1913.5        2.09         1.76       0.08     3.93     1.7
   fill, decap and tap cells               877253  25484.9        0.00         0.00       0.00     0.00     0.0
   hard blocks, 16 x sme_tile at 13.756 mW     16 115269.5      144.84        74.46       0.79   220.09    96.5
   total                                   902298 144375.8      149.80        77.34       0.90   228.03   100.0
   ======================================= ====== ======== =========== ============ ========== ======== =======

.. table:: sme_engine against its report

   ====================== ========= ============ ============
   Figure                 Report mW Breakdown mW Difference %
   ====================== ========= ============ ============
   power_mw                  228.03       228.03       -0.000
   internal_power_mw           4.96         4.96       -0.000
   switching_power_mw          2.88         2.88       -0.000
   leakage_power_mw            0.10         0.10       -0.000
   clock_power_mw              2.14         2.14       -0.000
   sequential_power_mw         1.88         1.88        0.000
   combinational_power_mw      3.93         3.93       -0.000
   macro_power_mw            220.09       220.09       -0.000
   ====================== ========= ============ ============

The tile inputs' lines hold the cells that drive the tiles' pins, grouped by
the pin's name. The weight streams reach the tiles from the north and south
edges through one input port buffer for each bit.

.. table:: sme_engine by unit

   ======================================= ====== ======== ======== =======
   Unit                                    Cells  Area um2 Power mW Share %
   ======================================= ====== ======== ======== =======
   sequencer, registers                        21      7.7     0.03     0.0
   sequencer, cone                            152     15.0     0.01     0.0
   skid buffer, registers                     259     94.4     0.19     0.1
   skid buffer, cone                          328     28.4     0.04     0.0
   issue pipe, registers                      522    190.3     0.64     0.3
   issue pipe, cone                           737     53.4     0.22     0.1
   requantizers, registers                    394    143.6     0.40     0.2
   requantizers, cone                        6949    808.4     0.83     0.4
   pass tracker, registers                     28     10.2     0.04     0.0
   pass tracker, cone                         118     10.8     0.01     0.0
   result FIFO, registers                    2439    889.0     0.49     0.2
   result FIFO, cone                         2212    277.8     0.24     0.1
   core config, registers                      96     35.0     0.03     0.0
   core config, cone                          189     17.2     0.00     0.0
   APB registers, registers                   169     61.6     0.01     0.0
   APB registers, cone                        597     51.2     0.00     0.0
   reset syncs, registers                       4      1.5     0.00     0.0
   reset syncs, cone                            4      0.3     0.00     0.0
   spares                                     144     14.2     0.00     0.0
   spares, registers                           28     10.2     0.04     0.0
   turn-around flops, registers                 8      2.3     0.01     0.0
   tile weight inputs, cone                  5644    411.4     2.18     1.0
   tile window inputs, cone                   270     12.1     0.10     0.0
   tile drain inputs, cone                      1      0.0     0.00     0.0
   tile reset inputs, cone                      4      0.3     0.00     0.0
   shared by issue pipe and skid buffer       652     47.5     0.22     0.1
   shared by pass tracker and requantizers     56      5.8     0.01     0.0
   shared by three or more groups              29      2.9     0.00     0.0
   shared by issue pipe and sequencer          11      1.0     0.00     0.0
   shared by core config and sequencer          1      0.1     0.00     0.0
   shared by core config and pass tracker       1      0.1     0.00     0.0
   shared by APB registers and core config      1      0.0     0.00     0.0
   clock tree and gates                      1150    262.2     2.14     0.9
   fill, decap and tap cells               877253  25484.9     0.00     0.0
   hard blocks, 16 x sme_tile at 13.756 mW     16 115269.5   220.09    96.5
   scan, cone                                1811    155.4     0.04     0.0
   total                                   902298 144375.8   228.03   100.0
   ======================================= ====== ======== ======== =======

.. table:: sme_engine clock tree by branch

   ==================== ===== ================= ======== ======== =========== ==============
   Branch               Cells Registers clocked Area um2 Power mW Dummy loads Dummy loads mW
   ==================== ===== ================= ======== ======== =========== ==============
   APB clock               12                31      3.1     0.01           0           0.00
   APB registers           34               140      9.0     0.00           0           0.00
   balance buffers        287                 0     29.3     0.05           0           0.00
   control column trunk    23                 0      6.1     0.44           0           0.00
   core config             16                74      4.3     0.00           0           0.00
   issue pipe              88               512     23.3     0.44           0           0.00
   requantizers            52               388     14.0     0.23           0           0.00
   result FIFO            556              2430    151.6     0.35           0           0.00
   skid buffer             36               256      9.5     0.10           0           0.00
   spine and tile taps     22                16      5.8     0.29           0           0.00
   turn-around flops        4                 8      0.9     0.03           0           0.00
   ungated                 20               129      5.2     0.20           0           0.00
   total                 1150              3984    262.2     2.14           0           0.00
   ==================== ===== ================= ======== ======== =========== ==============

.. table:: sme_engine clock tree by cell

   ========= ===== ======== =========== ============ ========
   Cell      Count Area um2 Internal mW Switching mW Total mW
   ========= ===== ======== =========== ============ ========
   BUFx4_L     288     29.4        0.04         0.02     0.06
   BUFx12f_L   707    185.5        1.00         0.91     1.92
   BUFx16f_L     1      0.3        0.01         0.00     0.01
   ICGx2_R       7      1.9        0.00         0.00     0.00
   ICGx4_SL    147     45.0        0.14         0.00     0.15
   total      1150    262.2           -            -     2.14
   ========= ===== ======== =========== ============ ========

.. table:: sme_engine standard cells by Vt

   ======= ===== ======= ======== =========== ============ ========== ========
   Flavour Cells Cells % Area um2 Internal mW Switching mW Leakage mW Total mW
   ======= ===== ======= ======== =========== ============ ========== ========
   RVT     13338    53.3   1122.5        1.70         1.36       0.00     3.05
   LVT      6197    24.8   1803.9        2.76         1.16       0.02     3.94
   SLVT     5494    22.0    695.1        0.50         0.36       0.08     0.94
   ======= ===== ======= ======== =========== ============ ========== ========

.. table:: sme_engine by role

   ======================================= ====== ======== ======== =======
   Role                                    Cells  Area um2 Power mW Share %
   ======================================= ====== ======== ======== =======
   clock gates                                154     46.9     0.16     0.1
   clock tree buffers and inverters           996    215.3     1.98     0.9
   fill, decap and tap cells               877253  25484.9     0.00     0.0
   flops with their scan muxes               3932   1432.6     1.83     0.8
   hard blocks, 16 x sme_tile at 13.756 mW     16 115269.5   220.09    96.5
   hold buffers                              2621    191.1     0.31     0.1
   input port buffers                        5581    406.9     2.17     1.0
   other logic                              11187   1236.1     1.27     0.6
   output port buffers                         54      3.9     0.01     0.0
   repair buffers                             176     49.5     0.15     0.1
   scan port buffers                           22      1.6     0.00     0.0
   spare cells                                306     37.5     0.05     0.0
   total                                   902298 144375.8   228.03   100.0
   ======================================= ====== ======== ======== =======

.. table:: sme_engine buffers of the flow by unit

   ==================================== ==== ======= ========= ============ ====== ========= ===== ======== ====== =========
   Unit                                 Hold Hold mW Port hold Port hold mW Repair Repair mW Input Input mW Output Output mW
   ==================================== ==== ======= ========= ============ ====== ========= ===== ======== ====== =========
   skid buffer, cone                      18    0.01         -            -      -         -     -        -      1      0.00
   issue pipe, cone                      162    0.03         -            -     19      0.01     -        -      1      0.00
   requantizers, cone                      7    0.00         -            -      9      0.00     -        -      -         -
   result FIFO, cone                       2    0.00         -            -     61      0.13     -        -     18      0.01
   APB registers, cone                     3    0.00         -            -      1      0.00    46     0.00     34      0.00
   reset syncs, cone                       -       -         -            -      -         -     2     0.00      -         -
   tile weight inputs, cone              252    0.08         -            -      -         -  5392     2.10      -         -
   tile window inputs, cone                -       -         -            -      8      0.00     -        -      -         -
   tile reset inputs, cone                 -       -         -            -      2      0.00     -        -      -         -
   shared by issue pipe and skid buffer  524    0.17         -            -      -         -   128     0.05      -         -
   shared by three or more groups          1    0.00         -            -      3      0.00     2     0.00      -         -
   shared by core config and sequencer     -       -         -            -      1      0.00     -        -      -         -
   scan, cone                           1652    0.02         -            -     72      0.00    11     0.02      -         -
   ==================================== ==== ======= ========= ============ ====== ========= ===== ======== ====== =========

.. table:: sme_engine flops by register group

   ================= ===== ================ =================== ================== ============= ============== =======
   Group             Flops Clock edges a ns Output changes a ns Changes per edge % Clock pins mW Scan inputs mW Rest mW
   ================= ===== ================ =================== ================== ============= ============== =======
   APB registers       169            0.026               0.001                  6          0.01           0.00    0.00
   core config          96            0.240               0.002                  1          0.03           0.00    0.00
   issue pipe          522            0.549               0.265                 48          0.33           0.00    0.31
   pass tracker         28            1.000               0.056                  6          0.03           0.00    0.00
   requantizers        394            0.481               0.169                 35          0.22           0.00    0.18
   reset syncs           4            0.550               0.000                  0          0.00           0.00    0.00
   result FIFO        2439            0.062               0.004                  7          0.19           0.00    0.31
   sequencer            21            1.000               0.098                 10          0.02           0.00    0.01
   skid buffer         259            0.279               0.134                 48          0.08           0.00    0.10
   spares               28            1.000               0.000                  0          0.04           0.00    0.00
   turn-around flops     8            1.000               0.000                  0          0.01           0.00    0.00
   ================= ===== ================ =================== ================== ============= ============== =======

What stands out
---------------

Clock power is nearly half of the engine. The tile's clock tree and gates draw
4.531 mW (32.9% of the tile) and its flops' clock pins 2.092 mW (15.2%), so
every tile spends 6.623 mW, 48.1%, on the clock. At engine scale that is 105.97
mW of 228.03 mW (46.5%), and the control column's tree, gates and clock pins
add 3.10 mW.

The tile's tree has 575 buffers for 3,247 flops, one for 5.6 flops, all of
them SLVT and all but three of the two largest sizes. The 469 BUFx16f draw
3.856 mW (28.0% of the tile), the 103 BUFx12f balance buffers 0.471 mW and the
3 BUFx10 0.025 mW. The tree builder also left 282 dummy loads on the branches,
42 of the BUFx16f and 240 inverters (0.295 mW in all). Every SLVT cell of the
tile is a clock buffer or gate, so the SLVT line of the Vt table (625 cells,
2.3% of the cells, 4.473 mW) is the clock. Leakage is 0.049 mW, 0.4% of the
tile at TT, and the SLVT cells draw 0.036 mW of it.

The window copies are the largest unit. Seven lanes hold the same 128-bit
window in 896 flops, and those flops (1.162 mW), their branch (1.153 mW),
their own cone (0.015 mW) and the input path they share with the window hop
(0.400 mW) come to 2.730 mW, 19.8% of the tile. Their branch has 223 clock
buffers and inverters and 7 gates for the 896 flops, and 104 of the buffers
and inverters are dummy loads.

Flops are clocked while they hold in two ways. Every gated group but the drain
is clocked in 54% of the cycles, the duty of ``win_valid`` and ``wgt_valid``,
and the drain in 45%. Most groups' data then changes on about half of the
edges, as random data does. The accumulator's flops change on 28% of their
edges, because the high bits rarely move. The 133 tag flops and the reset
register hang on the ungated branch, are clocked in every cycle and change on
1% of the edges. Their clock pins cost 0.163 mW and the ungated branch 0.375
mW. In the control column, the 28 unused spare flops are clocked in every cycle
and do not change (0.04 mW). The 8 spare flops that the release 1.2 patch used
count with the groups whose nets they drive. The result FIFO's 2,439 flops are
clocked in 6% of the cycles but draw 0.31 mW apart from their clock pins,
mostly through data pins that follow the write data while the entry holds.

Hold and repair buffers cost less than the clock. The tile's 1,787 hold
buffers draw 0.487 mW (3.5%), and 952 of them, 0.342 mW, delay the weight
inputs ahead of the weight registers. The 542 port hold buffers on the window
inputs draw 0.114 mW. Of the 420 repair buffers (0.477 mW), 211 sit in the
crossbar (0.379 mW), where each bit of a lane's window copy fans out to the
lane's four byte selects. The 128 window input buffers, each driving eight
copies, draw 0.254 mW of the input buffers' 0.383 mW.

Combinational logic draws 4.988 mW, led by the multipliers (1.437 mW), the
crossbar (1.217 mW) and the carry-save adder tree (0.699 mW). In the control
column the largest line is the weight streams' 5,392 input port buffers (2.10
mW), ahead of the clock tree and gates (2.14 mW in all), the requantizers (1.24
mW) and the issue pipe (0.87 mW), each counting its flops and its own cone.

What the breakdown cannot tell
------------------------------

- Sign-off counts zero-delay activity, so glitches are not in these figures.
  The multipliers and adder trees are the deepest logic, where glitches are
  most common, so their real share is likely larger than these lines show.
- The figures are those of one workload at TT. The tile's activity is that of
  ``dut.u_tile_r0_c0``, and the engine counts it for all 16 tiles, so a tile
  whose activity differs is not seen.
- The switching power of a net is charged to the cell that drives it. The
  clock pins' capacitance is in the clock tree's switching power, and a flop's
  output net, which also feeds the next scan input, is charged whole to the
  flop.
- The clock pin share is the internal power left when the flop's other pins
  are held at their duty, as the Liberty's tables give it. Its scan input share
  (0.002 mW in the tile) covers only the SI pin. The scan mux itself is inside
  the SDFHx1 cell and cannot be split from the flop.
- A cell in the cones of two groups is shared and not divided between them,
  so the accumulator adder and the window input path stand on shared lines.
  The enable cone of a clock gate counts with the group it clocks, and an
  output port's cone with the group of the port's name.
- Balance buffers and dummy loads hang on branches but are counted in their
  own line or column, and roles follow the names the flow gives its cells. A
  buffer that the flow named otherwise counts as other logic.
- The tiles inside the engine are their own run's figure. The engine's tables
  do not see the tile pins' load beyond what the tile's Liberty view gives.

Fault run
---------

``make power-breakdown-fault`` walks the tile's netlist and reads two damaged
copies of its power table, one cut inside a line and one that lost its second
half at a line end. The tables fail on both and name the fault:

.. code-block:: text

   power fault: cut RELEASE_BUILD/signoff/sme_tile/power/instances.tsv after 2588614 characters, in the line 'g_lane[5].u_lane/_6141_  OA211x2_ASAP7_75t_R  1.21'
   power: FAIL build/power/fault/cut/sme_tile/power/instances.tsv line 20248 has 3 fields, not 6: g_lane[5].u_lane/_6141_  OA211x2_ASAP7_75t_R  1.21
   power fault: the tables failed on a table cut in the middle of a line as expected
   power fault: kept 29782 of 59564 lines of RELEASE_BUILD/signoff/sme_tile/power/instances.tsv
   power: FAIL FILLER_305_197 of the netlist has no line in build/power/fault/lines/sme_tile/power/instances.tsv
   power: FAIL FILLER_305_195 of the netlist has no line in build/power/fault/lines/sme_tile/power/instances.tsv
   power: FAIL FILLER_305_179 of the netlist has no line in build/power/fault/lines/sme_tile/power/instances.tsv
   power fault: the tables failed on a table without its second half as expected

In a build folder without sign-off folders, ``make power-breakdown`` with its
default ``POWER_RUN`` stops on the missing inputs and exits 2:

.. code-block:: text

   power: FAIL cannot read build/signoff/sme_tile/layout/final.odb
   power: FAIL the netlist walk of sme_tile
   power: FAIL cannot read build/signoff/sme_engine/layout/final.odb
   power: FAIL the netlist walk of sme_engine
   power: FAIL cannot read build/signoff/sme_tile/power/instances.tsv
   power: FAIL cannot read build/signoff/sme_engine/power/instances.tsv

Plan
----

The goal asks for 23.03 mW less than release 1.2, 1.44 mW less in each tile
if the control column stays as it is. The clock tree is the one line of the
breakdown that holds that much in a cell group the flow alone decides, so it
is the measure taken. The others were weighed against it and are left for a
later release. Savings below are per tile and, in parentheses, for the engine.
None of them aims at glitches, which sign-off does not count.

.. list-table:: Measures weighed
   :header-rows: 1
   :widths: 22 20 16 26 16

   * - Measure
     - Breakdown line
     - Estimated saving
     - Cost
     - Decision
   * - Leaf buffers of about 24 registers in place of the tree builder's
       H-tree, with small pads in place of the balance buffers
     - clock tree 4.409 mW: 469 BUFx16f 3.856 mW, 103 BUFx12f 0.471 mW, 282
       dummy loads 0.295 mW
     - about 3.0 mW (48 mW): some 160 BUFx4f and 250 small pads in place of
       about 800 large buffers, each BUFx4f about a quarter of a BUFx16f
     - a wider latency spread than the builder's balanced tree, and hold
       repair that follows it; no RTL or test change
     - taken
   * - BUFx8 in place of the BUFx16f root and trunk
     - trunk and root 0.210 mW
     - 0.1 mW (1.6 mW)
     - about 10 ps more latency on every register
     - left, too small
   * - A clock gate for the tag flops, open while any stage holds a beat
     - ungated branch 0.375 mW and the tag flops' clock pins 0.163 mW, clocked
       every cycle, changing on 1% of edges
     - up to 0.25 mW (4 mW), the tile being idle in 46% of the workload's cycles
     - an RTL change in every lane with its lock-step check, a gate enable
       that the reset must open, coverage and mutants again
     - left
   * - Compress the eight 16-bit carry-save rows of a lane to two 18-bit rows
       before the L2 register
     - L2 rows 0.847 mW in 728 flops, and their clock branch
     - about 0.65 mW (10 mW): 476 flops fewer
     - four carry-save levels, about 120 to 160 ps at SS, move from L3 into
       L2; an RTL change with its lock-step check, coverage and mutants
     - left
   * - A hold budget at the weight inputs from the engine in place of hold
       buffers in the tile
     - 952 hold buffers ahead of the weight registers, 0.342 mW
     - about 0.3 mW (5 mW)
     - the tile's weight input budgets and the engine's weight paths change
     - left
   * - No port buffer on the weight streams at the top
     - 5,392 weight input buffers of the control column, 2.10 mW
     - about 1.5 mW at the engine
     - the engine's port buffering and its interface timing change
     - left
   * - RVT or LVT in place of faster cells, and smaller cells, off the
       critical paths
     - leakage 0.049 mW a tile; the SLVT cells draw 4.473 mW because they are
       the clock tree, not because of their Vt
     - under 0.05 mW a tile
     - none that pays
     - left

The measure is judged at placement with ``make power-carried-tile``
(``flow/power/carried_power.tcl``). It reads a tile database at TT with
placement estimates, or with its extraction, and sets each pin to the activity
that the workload gave it in a sign-off power run of the same synthesized
netlist. Each buffer or inverter that the run did not see takes the activity of
the nearest pin upstream that it did see, which in zero delay is exact for a
change that only adds, removes or resizes buffers. It fails when more than 5%
of the pins are left without activity (``make power-carried-tile-fault`` reads
a tenth of the activity file and fails on 73,947 of 92,130 pins). An RTL change
would need a new workload run first. Its guards are the tile's sign-off (power, timing at SS
and FF with the window hops read against release 1.2's +4.3 ps of setup and
+1.3 ps of hold), the engine's sign-off, ``make check-clock`` (tile latency
120 to 200 ps on every instance, insertion at most 595 ps, skew at most
100 ps), ``make check-shares`` (hold buffers, SLVT) and ``make
check-model-flat``. The outcome is in the run record *Release 1.3 working
build*.
