Second top layout: port modules, own clock trunk and stronger grid
===================================================================

The top was built again from synthesis with ``make top-final`` on eight threads: the RTL of
021ef2d (status and ingress port modules), the clock zones, trunk and chain order and the new grid
of ca1e1dc, and hold and slew margins of 10 ps and 20% at the clock tree and global routing. The
post-route stage that ran on it was replaced after the run (``runs/top_eco_trial.rst``, trials 4 and
5), and the final database is the routed one, finished again from ``5_route_unrepaired.odb`` with
``do-finish do-gds``. Sign-off ran on it with ``signoff run signoff/yapok_mscg.toml -j 8 --record``
from 12:27 UTC on 2026-12-23.

.. image:: top_route.png
   :width: 600

The picture leaves out M8 and M9, which cover the die.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 11 minutes
     - 79 slew buffers at placement
   * - clock tree
     - 2 min 51 s
     - 58 taps, 94 trunk buffers, 574 pads in three rounds to a target of 586.3 ps (placement
       estimate); 9,539 flops stitched again in tree order; 7,780 hold buffers
   * - global route
     - 43 min 31 s
     - no overflow after 10 extra iterations; 1,079 buffers for 726 slew violations at a margin of
       20%; 2,969 hold buffers; setup left at -19.0 ps on a scan input of ``u_tile_11``, which the
       flow times at 1 GHz with ``scan_en`` free
   * - detailed route
     - 63 min 34 s
     - 0 violations
   * - final report and GDS
     - 6 minutes
     - the tile's GDS merged; the FIFO macros have no GDS in the kit

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clocks``
     - ``core_clk`` insertion 673.6 ps (limit 595), skew 236.7 ps (limit 100), ``fab_clk`` 324.2 ps
       (limit 350); see ``runs/top_clock_tree.rst``
   * - ``make check-layout-top``
     - pass: SLVT 228 of 50,900 logic cells (0.45%), utilization 79.36%, aspect 1.209, channels
       11.699 to 11.902 um
   * - ``make check-scan-top``
     - pass: 28 chains, 38,675 scan flops, 44,083 shift cycles
   * - ``make check-gate-enables``
     - pass: no input port of either level reaches a clock gate's enable (13 and 60 gates)
