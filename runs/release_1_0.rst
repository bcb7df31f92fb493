Release 1.0 run: both levels from a clean clone to sign-off
===========================================================

The release run is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 01ae4a1, with
an empty build folder, nothing copied in and eight threads (``NUM_CORES`` of the Makefile). It
started at 06:55 UTC on 2026-12-24 and ended with status 0 at 11:51 UTC. It is also the layout of
the third closure round, so it was not run twice. Both levels give ``SIGNOFF PASS`` in the same
build, and every own check that ``make signoff`` runs passes. ``make check-flat-slew``, written
after the run, fails on this layout (see Open below).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - tile, synthesis to views
     - 24 min
     - as the tile of 227cd2a (same figures)
   * - tile sign-off
     - 8 min
     - ``SIGNOFF PASS mscg_tile: 26 passed``
   * - top, synthesis to placement
     - 11 min 24 s
     -
   * - clock tree
     - 4 min 20 s
     - hold margin on 2,543 port register clock pins, 10,232 hold buffers (6,565 on the fourth layout)
   * - global route
     - 33 min 3 s
     - no overflow; flow repair 1,032 buffers; slew hook 797 buffers on 421 of the 600 worst long or
       wide nets (1,267 over 160 ps); hold buffers 1,496 and 17
   * - detailed route
     - about 2 h 14 min
     - 23,197, 3,441, 2,353, 74, 13 and 0 violations
   * - post-route stage and final report
     - 5 min 32 s
     - extracted setup +9.5 ps, hold +2.1 ps, no slew violation, no swap needed
   * - top sign-off
     - about 46 min
     - ``SIGNOFF PASS yapok_mscg: 29 passed``
   * - own checks and hand-off
     - about 29 min
     - all pass

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS mscg_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  electrical   13 of 13 items passed, 154 s
    PASS  slack        42 of 42 items passed, 160 s
    PASS  mutants      2 of 2 items passed, 1773 s
    PASS  drc          3 of 3 items passed, 2177 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... cell_area_um2=7927 wire_length_um=7.1769e+05 power_mw=449.65 period_ns=1 setup_slack_ns=0.00271 hold_slack_ns=0.002131 timed_endpoints=47405 ...
    SIGNOFF PASS yapok_mscg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's lock is not applicable because its sign-off ran before the clone could see the locked
limits; the top's lock passed. ``record`` wrote ``runs/signoff.csv`` in this run.

``signoff run --release`` then ran on each level of the same build, from the same clone, with its
own output folder (from 14:33 UTC, the tile on four threads in 20 min 24 s and the top on eight in
41 min 34 s, beside other runs):

.. code-block:: text

    SIGNOFF PASS mscg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS yapok_mscg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal the release run's: the tile's setup +15.8 ps and hold +8.3 ps, and the top's setup +2.7 ps, hold +2.1 ps,
power 449.65 mW, 47,405 timed endpoints and the same mutant draws (tile 26 of 30 and 19 of 20, top
29 of 30 and 16 of 20).
Under ``--release`` the lock and the record check, which compares the figures with
``runs/signoff.csv``, pass on both levels.

Hold at the ingress port registers
----------------------------------

Input budgets count from the register nearest the mean clock latency of the top's own registers
(tiles and macros left out), taken by sign-off at each corner. In this run that reference lies at
494.9 ps (SS), 393.0 ps (TT) and 341.3 ps (FF) for ``core_clk`` and at 246.8, 197.2 and 172.4 ps for
``fab_clk``. The fourth layout's 459.7 ps was the same reference read early, with the 5% derate, on
its worst hold path. ``check-clocks`` gives a different measure, the late latency of every flop of
tiles and top at SS (502.6 to 562.5 ps here).

The flow now gives the clock pins of every register behind a data input 15 ps more hold
uncertainty while it repairs at the clock tree and at global route (``top_port_hold.tcl``), since
sign-off read these paths 15 to 16 ps worse than the flow did on the fourth layout. Less padding on
the branch and LVT padding were not built. The ingress endpoints moved as follows.

.. list-table::
   :header-rows: 1

   * - Hold on ``u_ingress/word_data``
     - Fourth layout
     - Release run
   * - flow, global route
     - +10.0 ps
     - +10.2 ps with the margin (+25.2 ps without)
   * - sign-off SS, TT, FF
     - -6.4, -0.2, -5.2 ps
     - +32.0, +25.5, +17.0 ps
   * - flat hold, slow and fast
     - -12.5, -18.7 ps
     - +4.9, +2.1 ps (worst of all endpoints)

A pin's uncertainty replaces the clock's for setup as well, so in this run the port registers were
repaired with no setup uncertainty. Global route read setup +24.5 ps with the margin set and
-5.5 ps without it. Sign-off reads +2.7 ps (+28.0 ps on the fourth layout). Commit 8f16f9f sets
the setup uncertainty on the same pins. A route of that flow from this run's placement, at six
threads, read +7.1 ps at global route. It was stopped in detailed routing and is not part of the
release.

Data slew
---------

After the flow's own repair, ``top_grt_post.tcl`` repairs the 600 worst signal nets that span 60 um
or more or have 48 or more loads, with a target of 160 ps, half the limit, which covers the measured
ratio of extraction to estimate (``runs/top_slew_correlation.rst``). Sign-off finds no pin over
320 ps at any corner (12 at SS on the fourth layout).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-clocks``
     - pass: ``core_clk`` insertion 562.5 ps, skew 59.8 ps, tile registers 507.4 to 552.0 ps, top
       registers 502.6 to 562.5 ps; ``fab_clk`` 244.6 to 286.1 ps
   * - ``check-flat``
     - pass: slow func setup +3.2 ps, hold +4.9 ps; slow shift +4,464.5 and +4.9 ps; fast func
       +143.0 and +2.1 ps; fast shift +5,100.6 and +2.1 ps
   * - ``check-drop``
     - pass: VDD 0.396% + 1.669% = 2.065%, VSS 0.379% + 1.631% = 2.010%
   * - ``check-scan-top``
     - pass: 28 chains, 38,675 scan flops, 44,083 shift cycles
   * - ``check-layout-tile``, ``check-layout-top``
     - pass: SLVT 0.24% and 4.17% (2,206 of 52,844 logic cells)
   * - ``check-reset``, ``check-gate-enables``
     - pass at both levels
   * - ``check-flat-slew`` (written after the run, run on its sign-off netlists and SPEF)
     - fail: 269 pins over 320 ps at SS, 199 at FF

Open
----

The tile's timing view sets no transition limit on its input pins, so neither the top's repair nor
sign-off judges the slew that a top net brings into a tile. The broadcast nets from the spine to a
column of four tiles reach the tiles' input hold buffers with up to 1,186 ps at SS
(``u_tile_9/hold2326/A``, on ``bcast_valid``), and 269 such pins at SS and 199 at FF are over the
320 ps limit. The fix is a limit on the view's input pins, or on the tile pins in the top's
constraints, so that the repair at global route drives these nets. It is not in the release.

Commit 31915dc writes the tile's views with a 300 ps limit on every data input pin. With that slow
view, OpenSTA on the release layout's top netlist and parasitics finds 296 tile pins over the
limit, so the limit makes these nets visible to the top's repair and to sign-off. No layout has
been finished with it.

Hand-off and figures
--------------------

``make handoff`` wrote ``build/handoff`` at the end of the run; its manifest names commit 01ae4a1
and 22 files. The folder was read through afterwards. The top's GDS holds 12 instances of
``mscg_tile`` with the tile's full layout and 24 empty ``fakeregfile_128x64`` cells, and nothing
but the outline layer in the strips that the top's LEF leaves unblocked (1.08 um on the east, 0.9
um on the south). Each netlist holds one module. The three SPEF files of a level differ only in
their date line. The top's Liberty gives ``area`` 59,286 um2, the placed instances' area, not the
outline. The hand-off SDC names ``u_fifo_out_8/u_sync_read_pointer/q[0]`` and
``u_fifo_out_5/remaining_one`` as the reference registers of ``core_clk`` and ``fab_clk``.

``make clock-figures`` on the run's sign-off outputs (flat scripts of commit 1922eec, from 14:43 UTC)
gave the clock figures of the integration notes:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` registers
     - ``core_clk`` skew
     - ``fab_clk`` registers
   * - slow
     - 502.6 to 562.5 ps
     - 59.8 ps
     - 244.6 to 286.1 ps
   * - typical
     - 395.7 to 445.9 ps
     - 50.2 ps
     - 193.1 to 233.5 ps
   * - fast
     - 336.8 to 387.5 ps
     - 50.7 ps
     - 166.4 to 207.7 ps

``make layout-picture`` on the run's GDS wrote ``runs/top_route.png``.
