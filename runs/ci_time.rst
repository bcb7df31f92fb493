CI time
=======

``bash .ci/run`` was run on a clean clone of d3a94a5 with the CI changes committed in the clone and
a build folder of its own, with ``CI_THREADS=8``, on the 15-core machine while other jobs ran beside
it (load average between 1.5 and 8). It passed all 13 steps in 12 min 58 s. A first run of the same steps with
the same threads took 13 min 35 s. Before, CI on a clean clone of 51207cd passed in 38 minutes on
15 cores, with every step in sequence and the top placed. Its step times were not kept.

Changes
-------

The steps run in three lanes side by side. The top's bench, coverage and mutants form one lane, as
the longest step. The own checks of the model and the FMA, the tile's bench and the reset
simulation form the second. The third places the tile, writes its views, takes the top to its
floorplan and runs the early sign-off and the floorplan and layout checks. The flow and the checks
take two threads each and the top's bench the rest of ``CI_THREADS`` (10 of the default 14, and 4
in the runs here). The tile's flow takes ``NUM_CORES`` from the Makefile, 8 unless given, so that CI
can give it two.

The top is no longer placed in CI. Its early sign-off runs on the floorplan as before, and
``check-floorplan`` and ``check-layout-top`` read the floorplan database. Placement in the last top
build changed none of the 1,740 port pins (placed and fixed by the floorplan's pin script), none of
the 36 macros and none of the 6,367 rows, and every flop is already a scan flop on ``scan_en``, so
the die, macro, channel, port, strap and scan-flop checks mean the same on the floorplan. The power
grid is checked with ``-floorplanning``, which leaves out the cells that are not placed yet.
The checks that need placement print that they were not run:

.. code-block:: text

   top: supply pins of the standard cells not run before placement
   top: 9506 scan flops, chains not run before placement
   yapok_mscg: SLVT share and core utilization not run before placement

Both scripts fail when a floorplan database is given as placed, the floorplan check with ``... is
given as placed, but 31.1% of its cells are placed`` and the layout check with ``... 33483 of its
cells are not placed``. The full checks still run on the placed and final databases outside CI.

Step times
----------

.. list-table::
   :header-rows: 1

   * - Lane
     - Steps in order, seconds
     - Lane done at (s)
   * - bench
     - ``signoff-top-function`` 776 (mutants 775)
     - 776
   * - checks
     - ``model`` 9, ``fma`` 6, ``signoff-tile-function`` 74, ``reset`` 95
     - 184
   * - flow
     - ``tile-place`` 193, ``tile-early`` 41, ``tile-abstract`` 24, ``top-floorplan`` 89,
       ``top-early`` 67, ``floorplan`` 8, ``layout-tile`` 0, ``layout-top`` 1
     - 423

The top's mutants decide the time. In the first run they took 13.5 minutes at 4 threads, of which
1.5 minutes went to reading the RTL and drawing the mutants, 2.3 minutes to building the mutated
bench, 7.6 minutes to the bench runs and 1.7 minutes to the proofs.

.. list-table::
   :header-rows: 1

   * - Item
     - Before (51207cd)
     - After
   * - time of ``bash .ci/run``
     - 38 minutes
     - 12 min 58 s
   * - steps passed
     - 13 of 13
     - 13 of 13
   * - top's database in CI
     - placed
     - floorplan
   * - threads
     - flow 8, sign-off 4 and 6, one step at a time
     - ``CI_THREADS``, 8 in this run

The default of 14 threads was not measured, since the runs here were held to 8.
