Fifth top layout, to the post-route stage: transition limit on the tile's inputs
================================================================================

This run takes the top through the flow that follows release 1.0, to find whether the three fixes
made since then close the release's open items: the setup uncertainty on the port registers' clock
pins during repair (8f16f9f), the tile's timing views with a 300 ps transition limit on every data
input pin (31915dc), and the global-route adjustment of the horizontal layers (7f0e37d), which this
run itself led to. It is not a release run. The clone was of 31915dc, on eight threads, and the
tile's routed databases were taken from the release build, since the tile's RTL, constraints and
flow are the same; its views were written again by the new script, and the tile's sign-off on
them gave ``SIGNOFF PASS mscg_tile: 28 passed``. The top was built by ``make signoff`` from
synthesis on, at 14:43 UTC on 2026-12-24.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Flow
     - Result
   * - first
     - 31915dc
     - stopped by GRT-0116: 26 gcells one horizontal track over, all in the gcell column at
       x = 106.6 um, y = 173.3 to 186.4 um, the west corner of tile column 1 in the upper channel
       between tile rows. Nets there: broadcast, pair-channel, status and ingress wires.
   * - second
     - region adjustment of 0.15 on M2, M4 and M6 over both channels
     - stopped after 44 minutes: the region adjustment cut the channels' capacity further
       instead of replacing the platform's 0.25 (M2 derated by 33.3% in place of 28.1%), and the
       router was still in its second round of extra iterations
   * - third
     - 7f0e37d: M2, M4 and M6 at 0.20 over the die
     - no overflow (M2 derated by 23.4%, M6 by 23.0%), 42 min 10 s with the repairs

The placement was the same in all three. Its junction of the vertical channel and the upper
channel (x = 93.7 to 113 um, y = 172 to 188 um) holds 1,192 cells with 198.9 um2 of cell area after
the clock tree, against 1,232 cells and 195.7 um2 in the release run, so the release passed by a
narrow margin too.

The third attempt at global route read as follows (the flow's own estimate, slow corner):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - clock tree (4_1_cts)
     - 10,089 hold buffers (10,232 in the release run), 5 min 6 s
   * - the flow's repair after global routing
     - 614 slew violations found, 1,033 buffers in 602 nets, 54 cells resized; 1,287 and 27 hold
       buffers
   * - after the stage's own repairs
     - setup +5.3 ps, hold +5.8 ps, 1 slew violation
   * - slew hook (``top_grt_post.tcl``)
     - 1,088 cells on the 600 worst of 1,283 long or wide nets with a load at 160 ps or more
   * - end of the stage
     - setup +6.9 ps, hold +10.0 ps, no slew violation, 68,243 instances

The tile's data inputs were then timed on the global-route database at the slow corner with the
placement estimate of the wires and the new slow view, by an OpenSTA script outside the project:
the worst is 173.3 ps (``u_tile_7/bcast_data[20]``), and no pin is over 300 ps. The same script on
the release run's global-route database finds 212 of the 1,704 pins over 300 ps (worst 689.5 ps,
``g_shift_11.u_tile_11/bcast_cmd_data[8]``). The release layout's extracted worst was 1,186 ps.

Detailed route and post-route stage
-----------------------------------

Detailed routing ran from 17:40 UTC on eight threads and ended clean in 2 h 12 min 13 s, after
23,449, 3,703, 2,541, 140, 13, 7, 5 and 0 violations (the release run: 23,197 to 0 in 2 h 11 min
7 s). The post-route stage (``top_eco_extract.tcl``, ``top_eco.tcl``) read the flow's own
extraction at the slow corner:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup
     - Hold
     - Slew
   * - before the ECO
     - +1.1 ps
     - +4.4 ps
     - 1 pin over: ``u_fifo_in_7/pair_data[52]$_DFF_P_/D``, 361.5 ps
   * - after 15 LVT-to-SLVT swaps for setup and one for slew
     - +15.0 ps
     - +4.4 ps
     - the same pin still over

The slew swap, ``hold23460`` from ``BUFx6f`` LVT to SLVT, did not clear that pin, so the layout
goes to sign-off with one slew miss in the top's own logic, on a hold buffer chain into an inbound
FIFO's pair register.

Partial sign-off and flat transition check
------------------------------------------

``signoff run signoff/yapok_mscg.toml --only parasitics,electrical,slack -j 8`` on the final
database, with its own output folder, from 19:59 UTC (2 min 9 s), is no sign-off:

.. code-block:: text

    FAIL  electrical   7 of 13 items passed, 125 s
            fail slew/func/SS: 1 pins over; worst u_fifo_in_7/pair_data[52]$_DFF_P_/D 0.3615 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 127 s
    PASS  slack        42 of 42 items passed, 128 s
    figures: period_ns=1 setup_slack_ns=0.015097 hold_slack_ns=0.004351

Sign-off now judges the tiles' input pins against the view's 300 ps, and none is over. ``make
check-flat-slew`` on those netlists and parasitics, with the tile's sign-off outputs, finds 2 pins
over 320 ps at the slow corner and 1 at the fast corner, none inside a tile (269 and 199 on the
release layout):

.. code-block:: text

    u_fifo_in_7/pair_data[52]$_DFF_P_/D   320.0  361.5  -41.5 (VIOLATED)
    u_fifo_out_1/write_data[29]$_DFF_P_/D  320.0  326.0   -6.0 (VIOLATED)
    flat slew yapok_mscg slow: 2 pins over their transition limit, FAIL
    u_fifo_in_7/pair_data[52]$_DFF_P_/D   320.0  344.4  -24.4 (VIOLATED)
    flat slew yapok_mscg fast: 1 pins over their transition limit, FAIL

Sign-off, which times the tiles by their views, does not report the second slow-corner pin; why the
two timings differ there was not looked into.

Open
----

The full sign-off of this layout and ``make check-flat`` have not run. Both slew misses need an ECO
of their own on the routed database (a buffer or a larger driver on each chain). The first
attempt's overflow says that the upper channel's junction is near its capacity at the present
placement; the third attempt leaves the tiles' areas untouched and gives the channels more of their
tracks, which detailed routing found.
