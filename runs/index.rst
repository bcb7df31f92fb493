Runs
====

Each row is one run that decided something. Setup is at the slow corner (SS, 0.63 V, 100 C) and
hold at the fast corner, with 30 and 8 ps of uncertainty and 5% derate. Before the clock tree,
clocks are ideal and parasitics come from placement; routed runs are those of sign-off's own
extraction. Hold, overflow and DRC are given once the run reaches the stage that measures them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`fma_alone`
     - 8062688
     - ``mscg_fma`` alone
     - detailed placement
     - +140 (worst stage)
     - 0
     - not run
     - not run
     - not run
     - 827
   * - :doc:`tile_place`
     - 161847d
     - ``mscg_tile``
     - detailed placement
     - +22.8
     - 0
     - -7.2 (fast, ideal clocks)
     - not run
     - not run
     - 3,508.8
   * - :doc:`top_place`
     - ea95c5f
     - ``yapok_mscg``
     - detailed placement
     - +38.0 (``core_clk``), +104.9 (``fab_clk``)
     - 0
     - not run
     - none (trial global route)
     - not run
     - 5,880 (top's own cells)
   * - :doc:`tile_route`
     - 8c8b892
     - ``mscg_tile``
     - GDS and sign-off
     - +15.8
     - 0
     - +8.3
     - none
     - 0
     - 3,728.2
   * - :doc:`top_route`
     - 071e27e
     - ``yapok_mscg``
     - GDS and sign-off
     - -105.5
     - -288.9
     - -18.6
     - none
     - 0
     - 7,242.4 (top's own cells)
   * - :doc:`top_route_2`
     - ca1e1dc
     - ``yapok_mscg``
     - GDS and sign-off
     - -37.6
     - -470.9
     - -13.1
     - none
     - 0
     - 7,637.7
   * - :doc:`top_route_3`
     - ed935b7, post-route stage of eeb3907
     - ``yapok_mscg``
     - GDS and sign-off
     - +4.3
     - 0
     - +2.1
     - none
     - 0
     - 7,463.3
   * - :doc:`top_route_4`
     - f1d8c62 (tile of 227cd2a)
     - ``yapok_mscg``
     - GDS and sign-off
     - +28.0
     - 0
     - -6.4 (SS), 3 endpoints
     - none
     - 0
     - 7,502.2
   * - :doc:`flat_timing_sdc`
     - ed935b7 (layout), constraints of 99b6a93
     - both levels, flat
     - flat timing in both modes
     - -34.4 (slow func), setup met in the other sessions
     - -1,549.8 (slow func)
     - +2.1
     - not run
     - not run
     - not run
   * - :doc:`flat_shift`
     - 071e27e (layout)
     - both levels, flat
     - GDS, flat timing in both modes
     - -106.9 (func), -115.4 (shift)
     - -557.2 (func), -49,476.2 (shift)
     - -19.0 (both modes)
     - not run
     - not run
     - not run
   * - :doc:`release_1_0`
     - 01ae4a1
     - both levels
     - sign-off (SIGNOFF PASS at both levels)
     - +2.7
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - 7,927 (top's own cells)
   * - :doc:`top_route_5`
     - 31915dc, 7f0e37d (global route)
     - ``yapok_mscg``
     - partial sign-off (parasitics, electrical, slack)
     - +15.1 (+6.9 at global route)
     - 0
     - +4.4 (SS)
     - 0 (26 with the flow of 31915dc)
     - 0 (router)
     - not run
   * - :doc:`top_route_6`
     - 9b15922 (RTL), 878a91f (post-route stage)
     - ``yapok_mscg``
     - GDS and sign-off
     - +11.0
     - 0
     - +0.6 (FF)
     - 0
     - 0
     - 7,949 (top's own cells)
   * - :doc:`top_route_7`
     - 8d6727b (RTL), 7fd84a8 (post-route stage)
     - ``yapok_mscg``
     - GDS and sign-off
     - +8.6
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - 7,968 (top's own cells)

The surviving mutants of the FMA units, and the test that now catches the top's anticipator
mutant, are recorded in :doc:`mutant_survivors`, which has no layout figures.

The time of CI, and the checks that it leaves to the placed top, are recorded in :doc:`ci_time`.

The structural check of the reset crossings on the RTL, with its result before and after the
fabric sides took the core reset through ``mscg_sync``, is recorded in :doc:`reset_cones`.

The design of the top's clock tree, with its trials at the clock tree stage and its routed result,
is recorded in :doc:`top_clock_tree`, the comparison of the global-route estimate with sign-off's
extraction on the nets over the slew limit, with the hooks tried at global route, in
:doc:`top_slew_correlation`, and the trials of a post-route repair, the failed ones and
the threshold-voltage swaps that ``make`` now runs, in :doc:`top_eco_trial`.
