Fourth top layout: SLVT clock network and mode constraints for the resets and scan inputs
=======================================================================================

The fourth layout takes the top through the flow of f1d8c62 on the tile of the third layout. Its
clock network is SLVT (trunk, padding, zone taps, macro clock buffers and the trees below the
taps), shift mode times ``core_rst_n`` and ``fab_rst_n`` as tester inputs, and functional mode
leaves the scan inputs untimed for setup (``runs/flat_timing_sdc.rst``). The tile's own tree was
tried in SLVT and went back to LVT because the tile then failed its drop limit
(``runs/top_clock_tree.rst``). The top was built with ``make tile-views top-cts`` and ``make
top-route`` on eight threads in a clean clone, and ``make top-final`` ran the post-route stage and
the final report. Sign-off ran with ``signoff run signoff/yapok_mscg.toml -j 8 --record`` at 05:03
UTC on 2026-12-24. A second route of the same clock-tree database, with a hook that resized weak
drivers of long nets, ran beside it and is recorded in ``runs/top_slew_correlation.rst``. That
second route ran at four threads in global routing and six in detailed routing, which slowed the
detailed route of this layout to about two hours.

.. image:: top_route_4.png
   :width: 600

The picture was written by ``make layout-picture`` and leaves out M8, M9 and the front-end,
implant and marker layers.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - tile
     - not run again
     - the third layout's tile database; its views were written again and equal the old ones
   * - top, synthesis to placement
     - about 12 minutes
     - 36 clock-gate copies (27 before)
   * - clock tree
     - 4 minutes
     - target 565.7 ps (612.3 before), 120 trunk and 740 padding buffers; 6,565 hold buffers
   * - global route
     - 23 min 24 s
     - no overflow after 10 congestion iterations; 705 slew violations mended with 1,012 buffers;
       no setup violation; 1,281 hold endpoints at -17.9 ps mended with 1,494 buffers
   * - detailed route
     - 1 h 59 min
     - 23,032, 3,363, 2,250, 107 and 0 violations after its iterations
   * - post-route stage
     - part of 6 min 50 s with the final report
     - setup -1.5 to +35.2 ps with 13 swaps, hold -0.1 ps on one endpoint with no swap available,
       slew violations 36 to 12 with 31 swaps
   * - final report and GDS
     - part of the same
     - the tile's GDS merged

Sign-off
--------

.. code-block:: text

    OPEN  electrical   7 of 13 items passed, 134 s
            fail slew/func/SS: 12 pins over; worst u_pair_channel_5/_094_/A 0.3643 ns (at most 0.32), u_fifo_out_4/write_data[14]$_DFF_P_/D 0.3575 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst u_pair_channel_5/_094_/A 0.3413 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst u_pair_channel_5/_094_/A 0.3292 ns (at most 0.32)
    FAIL  slack        36 of 42 items passed, 136 s
            fail hold/func/SS: -0.006448 ns (at least 0), ingress_data[6] to u_ingress/word_data[6]$_DFF_P_/D; 3 of 22307 endpoints miss, by 0.01367 ns in all
            fail hold/func/TT: -0.000247 ns (at least 0), ingress_data[21] to u_ingress/word_data[21]$_DFF_P_/D; 1 of 22307 endpoints miss, by 0.000247 ns in all
            fail hold/func/FF: -0.005215 ns (at least 0), ingress_data[21] to u_ingress/word_data[21]$_DFF_P_/D; 3 of 22307 endpoints miss, by 0.008681 ns in all
    FAIL  crossings    5 of 6 items passed, 259 s
            fail unlisted/func: 24 crossings with no [[crossing]] entry: scan_in[19] (asynchronous) to u_tile_9.scan_in[1] (core_clk). Mend the design, or list them
    FAIL  levels       0 of 1 items passed, 0 s
            fail mscg_tile: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  clocks       16 of 16 items passed, 674 s
    PASS  drc          3 of 3 items passed, 2469 s
    figures: ... cell_area_um2=7502.2 ... power_mw=264.94 period_ns=1 setup_slack_ns=0.027977 hold_slack_ns=-0.006448 timed_endpoints=47405 exceptions=13 excepted_endpoints=7976 ...
    SIGNOFF FAIL yapok_mscg (not signed off): 24 passed; failed: crossings, slack, levels; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The hold misses are at the ingress port registers. Their input delay refers to the mean arrival
of ``core_clk`` at the registers (459.7 ps on the worst path), while the trunk reaches their
capture clock 72 ps later (532.1 ps), through 23 padding buffers. On the third layout the post-route
stage mended the same kind of miss by swapping the capture clock's padding buffers to SLVT; here
they are SLVT already, so the stage found no swap. The crossings failure comes from the setup cut
on the scan inputs in functional mode, which makes sign-off take them as asynchronous inputs. They
are now listed as static in functional mode, with the reason, in ``signoff/yapok_mscg.toml``.

The levels failure and the power figure come from the way this clone was set up. Its tile folder
and the tile's sign-off folder were copied from the third layout's build, so no tile sign-off of
this clone had judged the tile's GDS, and the top's power left out the tiles (264.9 mW, against
440.5 mW on the third layout, whose 182.8 mW of tile power came from the tile's own run).
The tile's sign-off was then run in the clone (``SIGNOFF PASS mscg_tile: 26 passed``, lock not
applicable there), and ``signoff run --only levels,power,ir,crossings -j 8`` on the top, with the
crossing entry for the scan inputs, gave:

.. code-block:: text

    PASS  crossings    7 of 7 items passed, 81 s
    PASS  power        4 of 4 items passed, 181 s
            note: each mscg_tile counts with the 15.23 mW of its own run
    PASS  ir           2 of 2 items passed, 398 s
    PASS  levels       1 of 1 items passed, 0 s
    power total pass 447.7 mW on the run test=workload, mode func, corner TT
    ir drop/VDD pass 1.668 % (at most 2.5), 11.7 mV at g_shift_11.u_fifo_out_11/u_regfile/u_macro (372.647, 295.056)
    ir drop/VSS pass 1.6446 % (at most 2.5), 11.5 mV at clkbuf_2_3__f_clknet_tap_fab1 (70.47, 277.02)

The whole sign-off has not been run again, so its verdict stays the one above.

Clock figures: ``core_clk`` port skew 12.3 ps (limit 50), ``fab_clk`` 20.1 ps (limit 45.5), clock
slew 56.2 ps at the typical corner (limit 60, 0 of 9,545 pins over; 43.6 ps on the third
layout). DRC, LVS, routing,
equivalence, the bench, gate-level runs (24 of 24) and mutants pass.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clocks``
     - pass: ``core_clk`` insertion 560.4 ps (limit 595), skew 57.9 ps (limit 100), tile registers
       506.0 to 553.6 ps, top registers 502.5 to 560.4 ps; ``fab_clk`` 244.6 to 286.7 ps (limit 350)
   * - ``make check-flat``
     - fail on hold only: slow func and shift hold -12.5 ps (TNS -31.9 ps), fast func and shift
       hold -18.7 ps (TNS -133.9 ps), all on ``u_ingress/word_data``; setup passes in every
       session (slow func +17.7 ps, slow shift +4,456.4 ps, fast func +173.9 ps, fast shift
       +5,081.5 ps)
   * - ``make check-layout-top``
     - pass: SLVT 2,247 of 48,342 logic cells (4.65%), utilization 79.24%, aspect 1.209, channels
       11.699 to 11.902 um
   * - ``make check-scan-top``
     - pass: 28 chains, 38,675 scan flops, 44,083 shift cycles
   * - ``make check-gate-enables``
     - pass: 13 clock gates in the tile, 60 in the top, no input port reaches an enable
   * - ``make check-drop`` (top's figures from the partial run)
     - pass: VDD 0.396% + 1.668% = 2.064%, VSS 0.379% + 1.645% = 2.024% (limit 3%)

Against the third layout
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Third layout (ed935b7, stage of eeb3907)
     - Fourth layout (f1d8c62)
   * - setup (SS)
     - +4.3 ps
     - +28.0 ps
   * - hold
     - +2.1 ps
     - -6.4 ps (SS), 3 endpoints of the ingress port
   * - data pins over 320 ps
     - 14 (SS), worst 361.2 ps; 1 (TT); 33 (FF), worst 334.6 ps
     - 12 (SS), worst 364.3 ps; 1 (TT); 1 (FF), worst 329.2 ps
   * - ``core_clk`` insertion, ``check-clocks``
     - 614.4 ps
     - 560.4 ps
   * - ``core_clk`` skew, ``check-clocks``
     - 83.3 ps
     - 57.9 ps
   * - ``fab_clk`` insertion, ``check-clocks``
     - 327.2 ps
     - 286.7 ps
   * - hold buffers (clock tree and global route)
     - 6,682 and 1,099
     - 6,565 and 1,494
   * - clock pins over 60 ps (TT)
     - 0, worst 43.6 ps
     - 0, worst 56.2 ps
   * - power (workload, TT)
     - 440.5 mW
     - 447.7 mW
   * - cell area (top's own cells)
     - 7,463.3 um2
     - 7,502.2 um2

The fourth layout meets the clock limits and the aims of the second closure round, and the flat
sessions no longer miss on the scan inputs or the reset bound. It is worse than the third layout
on one check that passed there: hold at three ingress port registers, by 6.4 ps at sign-off.
Data slew is still open on 12 pins at the slow corner, all of them long wires whose drivers the
post-route stage had already made SLVT.
