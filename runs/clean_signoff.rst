Clean-checkout make signoff
===========================

``make -j2 signoff`` ran in a fresh clone of commit 72c2cf6 with an empty
HOME and only PATH, HOME, FLOW_HOME, PDK_ROOT and PYTHON_EXE in the
environment, from synthesis of both levels to the hand-off package, without
any change to the clone during the run. It took 3 hours 27 minutes
(04:43 to 08:10), with up to eight threads busy.

Results
-------

Both whole sign-off runs gave SIGNOFF PASS, each with its record check passed
against ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS sme_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sme_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` reads not applicable in a clone outside the project's working
folder, where the locked limits have nothing to be compared with. The
project's copies of the limits are read by every check all the same.

The project's own checks ran one after another under ``make -j2``. Every
check and every fault run passed except the model-to-flat comparison, and
``make`` ended with an error for that one check, as it should. The hand-off
package was built (24 files).

.. list-table:: Figures of the clean build
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Clean build
     - Working build (README)
   * - Tile setup at SS, hold at FF (sign-off)
     - +4.3 ps, +1.3 ps
     - +4.3 ps, +1.3 ps
   * - Engine setup at SS, hold at FF (sign-off)
     - +46.0 ps, +4.8 ps
     - +30.2 ps, +4.6 ps
   * - Engine setup and hold in shift mode (sign-off)
     - +704.6 ps at SS, +4.8 ps at FF
     - +706.9 ps at SS, +4.6 ps at FF
   * - Engine cell area, power at TT, IR drop
     - 3,561.5 um2, 228.0 mW, 1.08%
     - 3,554.8 um2, 228.0 mW, 1.08%
   * - Engine port register skew at SS (sign-off)
     - 21.1 ps
     - 21.0 ps
   * - Engine mutants, all and control logic (sign-off)
     - 100% and 95%
     - 100% and 90%
   * - Flat timing, func
     - setup +48.7 ps at SS, hold +4.9 ps at FF
     - +32.9 ps, +4.5 ps
   * - Flat timing, shift
     - setup +704.6 ps at SS, hold +4.9 ps at FF
     - +706.9 ps, +4.5 ps
   * - Tile clock latency, insertion delay, skew (clock check, SS)
     - 146.9 to 165.1 ps, 553.8 ps, 58.1 ps
     - 146.9 to 165.1 ps, 552.2 ps, 56.0 ps
   * - Engine hold buffers, SLVT
     - 4.95%, 22.45%
     - 4.77%, 22.53%
   * - Model against flat timing
     - 4 pins over 20 ps in each mode (26.1 ps), hold within 15.7 ps
     - the same
   * - Window latency
     - 11 cycles (182 windows), 12 (496)
     - the same

The tile is the same layout in both builds: its final netlist and its
Liberty views at SS, TT and FF are identical files. The engine is not.

.. image:: img/sme_engine_route_clean.png
   :alt: Routed engine of the clean build

Why the engine differs
----------------------

The engine's placed databases differ in one cell: the scan flop
``u_skid_buffer/entry1[28]`` is placed at the same site with orientation FS in
the clean build and S in the working build. The floorplan databases of the two
builds are identical. From that flop on, the clock tree, the routes and the
ECO rounds diverge (routed setup at SS before the ECO was -20.7 ps in the
clean build against +31.2 ps in the working build), and both ECO stages end
with setup and hold met.

The placement step ``flow/sme_engine/place.tcl`` was run again five times from
the clean build's floorplan database, with four threads, and compared by DEF.
With only the clean run's variables in the environment it gave the clean
build's placement; with any one variable added to that environment (a single
``D1=x`` was enough) it gave the working build's placement, and so did the
working shell's environment, three times in a row. The result depends on the
process environment, not on the run. With ``optimize_mirroring`` left out
of a scratch copy of the script (the tile's flow does not run it), both
environments gave one and the same placement, so the difference comes from
that command. Why it depends on the environment was not traced in the source;
a likely cause is that the environment, which the process copies at start-up,
shifts the heap addresses of later objects, and a choice between two equal
orientations follows the order of those addresses.

So a build repeats exactly only in the same environment. A chip team that
rebuilds the engine gets one of these layouts or another one, each of which
must pass sign-off on its own. The working build and the clean build both do.
The figures in the README come from the working build and ``runs/signoff.csv``;
this record gives those of the clean build.

Not done
--------

- The later commits (the shared harness of the reset and latency
  simulations, documents) were not part of this run. CI ran the two
  simulations and their fault runs at commit e5ffe85 and passed.
- The engine's flow still runs ``optimize_mirroring``. Leaving it out
  changes the engine's placement, and so needs a rebuild and a whole sign-off
  of the engine, which did not fit in this run.
