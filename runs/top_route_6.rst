Sixth layout: the repaired reset crossing and inbound discard
=============================================================

This run lays out the RTL of 9b15922, which repairs three faults of release 1.0: an inbound packet
whose first pair waits with ``fab_in_tready`` low when a core reset comes is now discarded up to its
``fab_in_tlast`` word, the fabric sides take the core reset through a 2-flop synchronizer
(``u_core_reset_fab_sync``, an ``mscg_sync``) in place of a reset synchronizer whose assertion
reached their state machines asynchronously, and the outbound FIFO's core side restarts its pointers
from its clear flag. The flow is that of the fifth layout (``top_route_5``) with the post-route
stage of 878a91f.

The run is the steps of ``make signoff`` in one clone on eight threads (``NUM_CORES`` of the
Makefile), started at 11:44 UTC on 2026-12-25 with an empty build folder. The clone was updated
along the way, and each stage ran at the commit named below. The stages' hashes of settings and file
contents (``flow/top.mk``) show that no stage's inputs changed after it ran, so ``make`` at 878a91f
rebuilds this layout: the tile's RTL, constraints and flow are the same from a4fa932 on, and the
top's from ef08d4e on, apart from the post-route stage.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - Wall time
     - Result
   * - tile, synthesis to views
     - a4fa932
     - 31 min
     - the tile of the fifth layout, views with the 300 ps input limit (142 pins)
   * - top, synthesis to detailed placement
     - ef08d4e
     - 15 min
     -
   * - clock tree
     - ef08d4e
     - 6 min 17 s
     - 48 macro clock pins joined to the register tree, 75 to 158 ps ahead of their nearest leaf at
       the fast corner
   * - global route
     - ef08d4e
     - 45 min 55 s
     - no overflow; flow repair 562 slew violations, 927 buffers in 551 nets, 1,416 hold buffers;
       slew hook 1,076 instances on the 600 worst long or wide nets; setup +7.5 ps, hold +9.6 ps,
       no slew violation
   * - detailed route
     - ef08d4e
     - 2 h 20 min 17 s
     - 22,563, 3,222, 2,247, 87, 8, 8 and 0 violations
   * - post-route stage, first
     - ef08d4e
     - 2 min 30 s
     - extracted setup +11.0 ps, hold -1.4 ps (1 endpoint), 1 slew violation, cleared by one
       LVT-to-SLVT swap (``u_pair_channel_5/place9339``, 326.2 to 312.4 ps)
   * - post-route stage, second
     - 878a91f
     - 3 min 4 s
     - two launch clock buffers to LVT, hold +0.6 ps, setup +11.0 ps, no slew violation
   * - final report and GDS
     - 878a91f
     - 5 min 6 s
     -
   * - tile sign-off
     - 5c29efd
     - 20 min 44 s (four threads)
     - ``SIGNOFF PASS mscg_tile: 28 passed``
   * - top sign-off
     - 878a91f
     - 46 min 37 s
     - ``SIGNOFF PASS yapok_mscg: 29 passed``

Hold at the fast corner
-----------------------

The first sign-off of the top, on the database of the first post-route stage, failed its slack check
on one endpoint and was stopped:

.. code-block:: text

    fail hold/func/FF: -0.001351 ns (at least 0), g_update_channel_8.u_update_channel_8/out_data[31]$_DFF_P_/QN
      to g_update_channel_5.u_update_channel_5/out_data[60]$_DFF_P_/SI; 1 of 22324 endpoints miss
    fail hold/shift/FF: -0.001351 ns (at least 0), same path; 1 of 22425 endpoints miss

The path is a scan hop between two clock zones, a wire with no cell from ``QN`` to ``SI``. At the
fast corner the launch clock reached 306.7 ps, through the gated clock of update channel 8, and the
capture clock 358.2 ps, through the gated clock of channel 5, so 51.5 ps of skew met 40.3 ps of
clock-to-output and 5.0 ps of wire. The post-route stage had no cell to swap on the data path, and
the capture side's pads were SLVT already. 878a91f adds a round that takes the launch clock later,
swapping the clock buffers between the launching register and its clock gate from SLVT to LVT when
the endpoint improves and every register below the buffer keeps its setup and hold floors:

.. code-block:: text

    eco launch: clkbuf_3_0__f_g_update_channel_8.u_update_channel_8/data_clk BUFx24_ASAP7_75t_SL to LVT,
      hold -1.4 to -0.2 ps; 11 register outputs below, setup 382.1 to 377.6 ps, their inputs' hold 15.6 to 15.4 ps
    eco launch: clkbuf_0_g_update_channel_8.u_update_channel_8/data_clk BUFx24_ASAP7_75t_SL to LVT,
      hold -0.2 to 0.6 ps; 64 register outputs below, setup 377.6 to 372.8 ps, their inputs' hold 9.4 to 8.2 ps

The stage reran alone from the routed database that it keeps aside, and the final stage after it.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS mscg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS yapok_mscg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=7949.2 wire_length_um=7.113e+05 power_mw=449.3 period_ns=1
      setup_slack_ns=0.010962 hold_slack_ns=0.000626 timed_endpoints=47427 ...

The top's run wrote its figures to ``runs/signoff.csv`` (``--record``). Its crossing check passed
with the new entry for the core reset into ``fab_clk``, and its mutant draw caught 29 of 30 and 17
of 20 in control with one proved equivalent (survivors 20, 90, 94 and 108, see
:doc:`mutant_survivors`).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This layout
   * - top setup, SS
     - +2.7 ps
     - +11.0 ps
   * - top hold, SS, TT, FF
     - +4.9, +12.8, +2.1 ps
     - +10.0, +13.1, +0.6 ps
   * - worst data slew in sign-off
     - under 320 ps
     - 312.4 ps
   * - power on the workload (estimate)
     - 449.65 mW
     - 449.30 mW
   * - static drop of the top, VDD and VSS
     - 1.669%, 1.631%
     - 1.667%, 1.418%
   * - ``core_clk`` registers, SS
     - 502.6 to 562.5 ps
     - 498.8 to 552.1 ps
   * - ``core_clk`` over every sink, SS
     - 220.4 to 562.5 ps (342.1 ps)
     - 215.4 to 552.1 ps (336.7 ps)

Own checks
----------

``check-scan-tile``, ``check-scan-top`` (28 chains, 38,689 flops), ``check-reset``,
``check-layout-tile``, ``check-layout-top`` (SLVT 4.12%), ``check-gate-enables`` and
``check-drop`` (VDD 2.063%, VSS 1.797%) pass. ``check-flat`` passes: slow func setup +11.0 ps and hold
+10.0 ps, slow shift hold +10.0 ps, fast func hold +0.6 ps. ``check-clocks`` fails, since it now
counts the FIFO macros' clock pins in the skew:

.. code-block:: text

    core_clk: 34480 registers, latency 498.8 ps at tile_ready[10]$_SDFF_PN0_/CLK to 552.1 ps at u_tile_9/u_update/delay[28]$_DFF_P_/CLK
      macros: 24 clock pins, 215.4 to 450.9 ps
    core_clk skew of the registers alone 53.2 ps
    core_clk insertion delay 552.1 ps, limit 595 ps, pass
    core_clk skew 336.7 ps, limit 100 ps, FAIL
    fab_clk insertion delay 270.1 ps, limit 350 ps, pass

``check-flat-slew``, on the netlists and parasitics of both sign-off runs, passes:

.. code-block:: text

    flat slew yapok_mscg slow: 0 pins over their transition limit, pass
    flat slew yapok_mscg fast: 0 pins over their transition limit, pass

On the release layout it found 269 pins over at SS inside the tiles, and on the fifth layout 2 pins
of the top's own logic. The flat sessions also report eight buffers of the top's repair that drive
no load (``load_slew11255``, ``wire11261`` to ``wire11273``), which were left in place.
