Seventh layout: the inbound discard at a closed port
=====================================================

This run lays out the RTL of 8d6727b, which repairs one fault of the sixth layout's RTL: a first
inbound pair that waits at a port still closed for a fabric reset's clear when a core reset comes
is now discarded with the rest of its packet, up to its ``fab_in_tlast`` word, instead of becoming
the first pair of the sweep configured after the reset. In ``mscg_fifo_in`` a word on offer and not
accepted opens its packet while the core reset reaches the fabric side, in whatever state the port
is, and not only when the port leaves RUN. The tile's RTL is unchanged, and the flow of both levels
is that of the sixth layout (:doc:`top_route_6`, flow of 878a91f), apart from the post-route
stage's slew round, which 04ede83 changes, and its flat round, which e1687e4 adds and 7fd84a8 extends
with a clock round (below).

The run is the steps of ``make signoff`` in one clone of 63f5b61 (the RTL of 8d6727b with its bench
test, the documents and the mutant record) on eight threads (``NUM_CORES`` of the Makefile),
started at 23:36 UTC on 2026-12-25 with an empty build folder: ``make tile-views``, then ``make
top-synth`` to ``make top-final`` one stage after the other, then ``signoff run`` on each level and
the project's own checks on their outputs. After the first sign-off of the top the clone was
updated to 04ede83, and the post-route stage, the final report and the top's sign-off ran again.
``make check-flat`` then failed on that database. On 2026-12-26 from 07:18 UTC the clone, updated to
e1687e4, ran the post-route stage, the final report and the top's sign-off a third time, and the
top's own checks after them, and from 08:40 UTC, updated to 7fd84a8, a fourth time; during that
run it was updated to 9c445cd, which adds a clock gate model that only the scan check reads. The
stages' hashes (``flow/top.mk``) show that only the post-route stage's inputs changed each time, so
``make`` at 7fd84a8 rebuilds this layout.

The bench test
--------------

The ``core_reset`` run of the bench now plays this case (``closed_port_pair_reset`` in
``tb/yapok_mscg_tb.sv``): chunk length 40, a finished sweep, step scalars sent and the residual
packet held back, the next sweep's 40 pairs held whole in every inbound FIFO, a fabric reset alone
(16 cycles) that clears them, each port offering the first pair of that packet again from the first
``fab_clk`` edge after the release while ``fab_in_tready`` is still 0, and a core reset 2.5 ns
after the release. The block is then configured, and the sweep after it must be computed from its
own pairs. A Verilator build of the bench at 63f5b61, with ``rtl/mscg_fifo_in.sv`` from a5c8865 (the
RTL before the repair) in place of the repaired one, and a build at 63f5b61 itself, ran the
``core_reset`` run on this machine before the layout's sign-off:

.. code-block:: text

    RTL of a5c8865:
    ERROR ... status round 4 shift 0 word 0: status_data 80000004, expected 80000000 (mask ffffffff, Interface, Status packets)
    ERROR ... shift 0 sweep 6 element 0: fab_out_tdata 40549bc3409d7027, expected 3f75b9ee3f63d19c (p=406620d6 x=bde0190e ...)
    BENCH FAIL: 492 errors

    RTL of 8d6727b:
    run core_reset: 9802 output words checked, 11 status rounds, 36 void words, 3276 core cycles
    BENCH PASS

On the old RTL every shift's fourth status round carries the tlast flag (bit 2), since the waiting
packet's words are taken after the clear, and every element of sweep 6 is paired with the wrong
(x, p).

A probe on a scratch copy of the bench, not committed, moved the core reset from 0 to 12 ns after
the fabric reset's release in steps of 0.5 ns up to 3 ns and 1 ns above it. On the old RTL the run
failed with 492 errors for every delay from 1.0 to 8.0 ns and passed at 9.0 and 10.0 ns, when the
ports open before the core reset reaches them and the old condition (the port leaving RUN) serves.
On 8d6727b it passed at every delay. At 0 and 0.5 ns no port offered its pair yet, and from 11 ns
every port had opened, so those delays do not play the case.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - tile, synthesis to views
     - 23 min
     - the tile of the sixth layout: its RTL, constraints and flow are those of a4fa932, and its
       sign-off figures below equal the committed record
   * - top, synthesis to detailed placement
     - 8 min 42 s
     -
   * - clock tree
     - 4 min 13 s
     - 48 macro clock pins joined to the register tree, 75.2 to 208.1 ps ahead of their nearest leaf
       at the fast corner
   * - global route
     - 52 min 31 s
     - no overflow; flow repair 602 slew violations, 990 buffers in 597 nets, 1,618 hold buffers;
       slew hook on the 600 worst long or wide nets, down to 198.4 ps; setup +0.9 ps, hold +8.6 ps,
       no slew violation
   * - detailed route
     - 2 h 28 min 6 s
     - 22,753, 3,152, 2,358, 89, 21, 18, 18 and 0 violations
   * - post-route stage, first (63f5b61)
     - 2 min 34 s
     - extracted setup -28.0 ps on 3 endpoints, hold +4.2 ps; 37 LVT-to-SLVT swaps on the paths
       through ``u_spine``, ``u_ingress`` and ``u_fifo_out_0``, then setup +8.3 ps, hold +4.2 ps,
       no slew violation; the hold, clock, launch and slew rounds swapped nothing
   * - final report and GDS, first
     - 4 min 22 s
     -
   * - top sign-off, first
     - 43 min
     - ``SIGNOFF FAIL``: 28 passed, electrical failed on one pin in shift mode at SS
   * - post-route stage, second (04ede83)
     - 2 min 58 s
     - the same 37 setup swaps, then 4 slew swaps with the shift mode's output load and a 304 ps
       target; setup +8.3 ps, hold +4.2 ps
   * - final report and GDS, second
     - 4 min 52 s
     -
   * - tile sign-off
     - 15 min 47 s (four threads)
     - ``SIGNOFF PASS mscg_tile: 28 passed``
   * - top sign-off, second
     - 37 min 34 s (nine threads)
     - ``SIGNOFF PASS yapok_mscg: 29 passed``
   * - post-route stage, third (e1687e4)
     - 16 min 32 s
     - the same 37 setup and 4 slew swaps through the views; the flat round's setup sessions 5 min
       47 s, its hold sessions 7 min 6 s, two side by side on four threads each; 9 swaps (below)
   * - final report and GDS, third
     - 4 min 32 s
     -
   * - top sign-off, third
     - 33 min 26 s (nine threads)
     - ``SIGNOFF PASS yapok_mscg: 29 passed``
   * - post-route stage, fourth (7fd84a8)
     - 16 min 9 s
     - the same 41 swaps through the views; flat setup sessions 5 min 49 s, hold sessions 6 min 25 s;
       the same 9 setup swaps and 6 clock swaps (below)
   * - final report and GDS, fourth
     - 3 min 52 s
     -
   * - top sign-off, fourth
     - 33 min 37 s (nine threads)
     - ``SIGNOFF PASS yapok_mscg: 29 passed``

The top's stages ran from 00:00 to 03:41 UTC, 3 h 41 min from synthesis to the first GDS. The tile's
sign-off ran twice. The first run, with ``--record``, found no locked limits beside the clone, so
its lock check was not applicable (26 passed), and it wrote figures equal to the committed record;
the second, with the locked limits in place and without ``--record``, passed all 28 checks,
the record check included.

Every stage gave the same result as a first run of the same commits on another machine, which
reached the final report and GDS before that machine was replaced and its build folder lost: the
same detailed-route violation counts, the same global-route repairs and the same 37 swaps. That run
was not signed off.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS mscg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=3728.2 wire_length_um=1.1408e+05 power_mw=15.23 period_ns=1
      setup_slack_ns=0.015845 hold_slack_ns=0.008329 timed_endpoints=9955 ...
    SIGNOFF PASS yapok_mscg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=7967.6 wire_length_um=7.0465e+05 power_mw=448.94 period_ns=1
      setup_slack_ns=0.008555 hold_slack_ns=0.004168 timed_endpoints=47442 ...

The top's figures above are those of its second run, at 04ede83. The third run, at e1687e4 after
the flat round, and the fourth, at 7fd84a8 after the clock round, gave the same figures but for the
power's third decimal (448.944 against 448.943 mW), and the same worst setup and hold paths at every
corner and mode; the fourth moved the ``core_clk`` reference arrival at SS from 484.3 to 484.2 ps.
Both wrote their figures to ``runs/signoff.csv`` (``--record``), which equal. The third run's draw
caught 29 of 30 and 18 of 20 in control, with 107 proved equivalent by the command (survivors 20, 90
and 95, as in the draw of 53f40db in :doc:`mutant_survivors`). The fourth run's draw caught 29 of 30
and 17 of 20, with 107 proved equivalent, and listed a survivor 110: ``'!core_rst_n' stuck at 0 in
'!core_rst_n || abort_clear', in the logic of u_tile_9.u_update.residual_valid``, the mutant that
:doc:`mutant_survivors` argues as 108 (tile 9's residual valid bit, which under the interface's
16-cycle reset cannot reach an output). Its runs all passed. The RTL and the benches are the same in
both runs; the third run's ``mutants.csv`` was not kept, so whether 110 was in its draw is not
known. Both draws pass the control bar. ``make prove-mutants``, with the
``mutants.csv`` of this run's tile sign-off and of a partial top run on the same clone
(``--only lock,design,bench,coverage,mutants``, which passed with the same survivors), passed in
12 min 2 s: the top's rules proof and the proofs of tile mutants 12 and 100 and top mutant 90
passed, and their controls failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth layout
     - This layout
   * - top setup, SS
     - +11.0 ps
     - +8.6 ps (``fab_out_tready[1]`` into outbound FIFO 1)
   * - top hold, SS, TT, FF
     - +10.0, +13.1, +0.6 ps
     - +12.4, +14.5, +4.2 ps
   * - worst data slew in sign-off
     - 312.4 ps
     - 303.8 ps
   * - power on the workload (estimate)
     - 449.30 mW
     - 448.94 mW
   * - static drop of the top, VDD and VSS
     - 1.667%, 1.418%
     - 1.668%, 1.416%
   * - ``core_clk`` registers, SS (flat)
     - 498.8 to 552.1 ps
     - 495.0 to 545.5 ps (495.0 to 551.2 ps before the clock round)
   * - ``core_clk`` over every sink, SS (flat)
     - 215.4 to 552.1 ps (336.7 ps)
     - 212.3 to 545.5 ps (333.2 ps; 345.5 ps before the clock round)
   * - top's own cells, area
     - 7,949 um2
     - 7,968 um2

Own checks
----------

The top's checks below ran on the outputs of the fourth run (7fd84a8), the tile's on the tile's
sign-off at 63f5b61. ``check-scan-tile``, ``check-scan-top`` (28 chains, 38,689 flops, 44,097
shift cycles), ``check-reset``, ``check-layout-tile``, ``check-layout-top`` (SLVT 2,235 of 53,312
logic cells, 4.19%; 4.17% before the flat round), ``check-gate-enables``, ``check-drop`` (VDD
2.064%, VSS 1.795%) and ``check-flat`` pass. ``check-scan-top`` first stopped with ``scan_shift:
FAIL: no model for ICGx1_ASAP7_75t_SL``, since the clock round places that gate, and passed with the
model that 9c445cd adds. ``check-clocks`` fails on the skew over every sink, as on the sixth
layout:

.. code-block:: text

    core_clk: 34480 registers, latency 495.0 ps at u_spine/bcast_sel[11]$_DFF_P_/CLK to 545.5 ps at u_status/zeta_store[0][57]$_DFFE_PP_/CLK
      tile registers: 29136 clock pins, 498.2 to 543.0 ps
      top registers: 5344 clock pins, 495.0 to 545.5 ps
      macros: 24 clock pins, 212.3 to 437.9 ps
    core_clk skew of the registers alone 50.5 ps
    core_clk insertion delay 545.5 ps, limit 595 ps, pass
    core_clk skew 333.2 ps, limit 100 ps, FAIL
    fab_clk insertion delay 275.9 ps, limit 350 ps, pass

``check-flat`` passes:

.. code-block:: text

    flat yapok_mscg slow func: setup WNS 4.3 ps TNS 0.0 ps, hold WNS 12.4 ps TNS 0.0 ps, pass
    flat yapok_mscg slow shift: setup WNS 4454.5 ps TNS 0.0 ps, hold WNS 12.4 ps TNS 0.0 ps, pass
    flat yapok_mscg fast func: setup WNS 173.2 ps TNS 0.0 ps, hold WNS 3.7 ps TNS 0.0 ps, pass
    flat yapok_mscg fast shift: setup WNS 4964.1 ps TNS 0.0 ps, hold WNS 3.7 ps TNS 0.0 ps, pass

The worst setup path at SS in func mode runs from tile 9's ``u_update/residual[30]`` through the
tile's scan output into the port ``scan_out[19]``, which func mode constrains as an output and the
top's sign-off reads at +12.9 ps through the view; its required time is 1.2 ps later than on the
third run's outputs, where the same path had +3.1 ps. On the second run's outputs the check had
failed; the flat round below is what changed.

``check-flat-slew``, on the netlists and parasitics of both sign-off runs, passes:

.. code-block:: text

    flat slew yapok_mscg slow: 0 pins over their transition limit, pass
    flat slew yapok_mscg fast: 0 pins over their transition limit, pass

The flat sessions report ten buffers of the top's repair that drive no load (``load_slew11246``,
``max_length11243``, ``wire11240``, ``wire11241``, ``wire11247``, ``wire11248``, ``wire11250``,
``wire11251``, ``wire11256`` and ``wire11257``), which were left in place.

Slew of the scan outputs in shift mode
--------------------------------------

The first sign-off of the top failed one item:

.. code-block:: text

    slew/shift/SS fail 1 pins over; worst scan_out_26_buffer/Y 0.3206 ns (at most 0.32)
    SIGNOFF FAIL yapok_mscg (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=7967.6 wire_length_um=7.0465e+05 power_mw=448.94 period_ns=1
      setup_slack_ns=0.008555 hold_slack_ns=0.004168 timed_endpoints=47442 ...

The shift mode loads every output with 8 fF, and the func mode the west and scan outputs with 4 fF.
The flow's constraints are those of the func mode, so no stage saw the scan outputs' drivers at 8
fF. ``scan_out_26_buffer`` (``BUFx2``, LVT) drives the port net across the block to the west edge.
ee31c83 and 04ede83 change the post-route stage's slew round: it sets the shift mode's 8 fF on every
output, holds pins to 304 ps (95% of the limit), because the stage's extraction read the buffer's
output at 294.3 ps where sign-off's read 320.6 ps, and it finds the drivers of a port through the
port's net in the database, whose name is not the port's (``scan_out_26_port``). With the load alone
(ee31c83) the stage still read no pin over the limit, and with the 304 ps target but without the
port lookup it swapped only ``u_fifo_in_8/place9736``. At 04ede83 it ran again from the routed
database that it keeps aside, with the same 37 setup swaps, and swapped four drivers to SLVT:

.. code-block:: text

    eco shift mode's output load, slew held to 304.0 ps: setup 8.3 ps, hold 4.2 ps, ... slew violations 4
    eco slew: output3274 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, ... worst load slew 199.0 to 169.1 ps
    eco slew: scan_out_24_buffer BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL, ... worst load slew 259.4 to 221.5 ps
    eco slew: scan_out_26_buffer BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, ... worst load slew 294.3 to 251.2 ps
    eco slew: u_fifo_in_8/place9736 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, ... worst load slew 311.3 to 284.7 ps
    eco after: setup 8.3 ps, hold 4.2 ps, setup endpoints 0, hold endpoints 0, slew violations 2

The two violations left are the port pins ``scan_out[24]`` and ``scan_out[26]`` themselves, at
387.2 and 353.5 ps against the stage's 304 ps target, at the end of the long wires from their
buffers. Sign-off judges the cells' pins, not the ports. The final report and GDS then ran again.

Flat round of the post-route stage
----------------------------------

On the second run's outputs ``make check-flat`` failed at the slow corner in func mode:

.. code-block:: text

    flat yapok_mscg slow func: setup WNS -20.4 ps TNS -612.5 ps, hold WNS 12.4 ps TNS 0.0 ps, FAIL
    flat yapok_mscg slow shift: setup WNS 4455.7 ps TNS 0.0 ps, hold WNS 12.4 ps TNS 0.0 ps, pass
    flat yapok_mscg fast func: setup WNS 173.2 ps TNS 0.0 ps, hold WNS 3.7 ps TNS 0.0 ps, pass
    flat yapok_mscg fast shift: setup WNS 4961.6 ps TNS 0.0 ps, hold WNS 3.7 ps TNS 0.0 ps, pass

The worst path starts at the core reset synchronizer's output (``u_core_reset_sync/sync_n``,
launched at 509.5 ps) and runs through nine LVT cells of the top (``u_core_reset_sync/_5_`` and
``_6_``, ``wire21470``, ``wire21469``, ``place8516``, ``place8514``, ``wire11155``, ``wire11154``,
``place8511``) into tile 11 at ``core_rst_n``, where ``hold2638``, ``input317`` and ``place2034``
(fanout 101) spread the reset to the synchronous resets of ``u_coef``; it arrives at ``beta_k[2]``
at 1,432.5 ps against 1,412.1 ps required. The 45 failing endpoints are all in tile 11's ``u_coef``;
tile 9's, through the same first four cells, had +4.0 ps and more.

The top's sign-off and the post-route stage time this path through the tile's Liberty view, which
gives ``core_rst_n`` one scalar setup value, 119.6 ps for a falling input: in the tile alone, on
either the flow's or sign-off's parasitics, the data reaches ``beta_k[2]`` 300.3 ps after an ideal
edge at the pin, the clock 200.5 ps after it, and the flop needs 19.8 ps. In the flat netlist the
top brings a 53.2 ps transition to the pin, so ``hold2638`` (``BUFx2``) takes 40.8 ps where it took
17.9, and the 1.05 late derate reaches the tile's cells, which the view's value leaves out: the same
cells need 338.0 - 204.0 + 19.8 = 153.8 ps, 34.2 ps more than the view. The view thus reads any
path into a tile better than flat timing by what a real transition and the derate add to the
tile's first cells, and the flow's repair before sign-off, which reads only the views, cannot see
it.

e1687e4 ends the post-route stage with a flat round (``flow/scripts/top_flat_eco.tcl``): both
levels' netlists linked flat in ``sta`` as ``make check-flat`` links them, on the flow's own
parasitics (the tile's final SPEF and the stage's extraction of the top), which read the failing
path exactly as sign-off's did (-20.4 ps, TNS -612.5 ps). A setup session at SS in each mode swaps
the top's cells on paths under 3 ps from LVT to SLVT; a hold session at FF in each mode then
makes those swaps one at a time and keeps those that leave hold through the cell and the drivers
of its inputs at 2 ps or more, or no worse; a swap is made on the routed database when both hold
sessions keep it. No wire changes. On this layout:

.. code-block:: text

    flat eco slow func before: setup WNS -20.4 ps, TNS -612.5 ps
    flat eco setup: u_core_reset_sync/_5_ NOR2x1_ASAP7_75t_L to NOR2x1_ASAP7_75t_SL, through the cell -20.4 ps to -18.2 ps
    flat eco setup: u_core_reset_sync/_6_ AO21x2_ASAP7_75t_L to AO21x2_ASAP7_75t_SL, through the cell -18.2 ps to -10.3 ps
    flat eco setup: wire21470 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL, through the cell -10.3 ps to -4.8 ps
    flat eco setup: wire21469 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL, through the cell -4.8 ps to 3.0 ps
    flat eco setup: place8516 BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL, through the cell 3.0 ps to 14.5 ps
    ...
    flat eco setup: place8511 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, through the cell 36.5 ps to 46.6 ps
    flat eco slow func round 1 (9 swaps): setup WNS 3.1 ps, TNS 0.0 ps
    flat eco slow shift round 1 (0 swaps): setup WNS 4455.7 ps, TNS 0.0 ps
    flat eco fast func after: hold WNS 3.7 ps, TNS 0.0 ps
    flat eco fast shift after: hold WNS 3.7 ps, TNS 0.0 ps
    flat eco apply after 9 swaps, through the views: setup 8.3 ps, hold 4.2 ps, slew violations 0

Like the view round, the setup session takes as candidates every cell of the paths under the target
at the start of a round and keeps each swap that improves setup through the cell, so it swapped all
nine cells of the path, where the first four had lifted the worst path to the +3.1 ps of
``scan_out[19]``; the reset broadcast now has 46.6 ps through its last top cell. Hold through the
swapped cells at FF stayed 61.7 ps or more. The top's SLVT share went from 2,222 to 2,231 of
53,312 logic cells.

Clock round
-----------

On the third run's outputs ``make check-clocks`` read the ``core_clk`` spread over every sink at
345.5 ps, 8.8 ps over the sixth layout's 336.7 ps: the earliest macro clock pin
(``u_fifo_in_0/u_regfile/u_macro/rclk``) at 205.7 ps, against 215.4 ps, and the latest register at
551.2 ps. A flat session listing the latest sinks found the tiles' registers at 498.2 to 543.0 ps
and, after them, only top registers: the 33 below the clock gate of ``u_status`` (``_1528_``, net
``_0968_``) at 550.6 to 551.2 ps and registers below four gates of ``u_ingress`` at up to 544.7 ps.
Every buffer on those branches is SLVT, and the gates, ``ICGx1_ASAP7_75t_L``, are their only LVT
cells. Each macro clock pin has a clock buffer of its own (``clkbuf_macro_*``, ``BUFx6f``, SLVT).

7fd84a8 adds a clock round to the flat round's setup session in func mode: the clock gates of the
top's registers that arrive after the tiles' latest register are swapped to SLVT, latest branch
first, each kept where the latest of its registers arrives earlier and setup at their data inputs
and at the gate's enable stays at the floor; then the earliest macro's clock buffer is swapped to
LVT, kept where setup through the macro stays at the floor, while the earliest macro can move. The
hold sessions judge a clock cell at the outputs of the registers and at the inputs of the macros
that it clocks. On this layout:

.. code-block:: text

    flat eco clock: tiles' latest register 543.0 ps, top's latest 551.2 ps
    flat eco clock: gate u_status/_1528_ ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_SL, its 33 registers' latest 551.2 to 545.5 ps, setup at their inputs and the enable 706.7 ps to 702.2 ps
    flat eco clock: gate u_ingress/_1401__h1_1 ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_SL, its 5 registers' latest 544.7 to 538.8 ps, ...
    flat eco clock: gate u_ingress/_1399__h1_1 ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_SL, its 4 registers' latest 544.4 to 538.5 ps, ...
    flat eco clock: gate u_ingress/_1401_ ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_SL, its 20 registers' latest 544.0 to 538.4 ps, ...
    flat eco clock: gate u_ingress/_1398__h1_1 ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_SL, its 4 registers' latest 543.3 to 537.3 ps, ...
    flat eco clock: macro buffer clkbuf_macro_9 BUFx6f_ASAP7_75t_SL to BUFx6f_ASAP7_75t_L, u_fifo_in_0/u_regfile/u_macro/rclk 205.7 to 212.3 ps, setup through the macro 747.2 ps to 740.5 ps
    flat eco clock: earliest macro clock pin u_fifo_in_0/u_regfile/u_macro/rclk, its buffer clkbuf_macro_9 (BUFx6f_ASAP7_75t_L) cannot move
    flat eco clock: core_clk registers' latest 545.5 ps, earliest macro clock pin 212.3 ps, spread over every sink 333.2 ps
    flat eco hold: clkbuf_macro_9 BUFx6f_ASAP7_75t_SL to BUFx6f_ASAP7_75t_L kept, hold through the cell and its drivers 10.5 ps to 10.5 ps
    flat eco hold: u_status/_1528_ ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_SL kept, hold through the cell and its drivers 5.2 ps to 7.1 ps

(the ``flat eco hold`` lines are the fast func session's; the four ``u_ingress`` gates were kept
there and in shift mode with hold of 11.3 ps or more after the swap). The ``u_status`` branch stays 2.5 ps after the
tiles' latest register, since its gate has no faster twin of the same footprint. The stage's
figures equal those of ``make check-clocks`` on sign-off's parasitics (333.2 ps over every sink,
50.5 ps among the registers, insertion delay 545.5 ps). A trial of the round on the third run's
sign-off netlists and parasitics, before it went into the stage, made the same six swaps with the
same figures.

Hand-off
--------

``make handoff`` at 9c445cd on the fourth run's final databases wrote 22 files in 3 min 58 s. The
clock tree paths of the top's Liberty views (rising edge, minimum to maximum) are ``core_clk`` slow
182.0 to 504.3 ps, typical 145.8 to 400.9 ps and fast 128.1 to 354.6 ps, and ``fab_clk`` slow 68.8
to 244.5 ps, typical 54.7 to 200.2 ps and fast 47.7 to 178.6 ps. Their ``core_clk`` maxima lie
below the flat latest registers (``make clock-figures`` at 9c445cd: 545.5, 436.0 and 380.1 ps) by
41.2, 35.1 and 25.5 ps at the slow, typical and fast corners, in step with the latency, as the
port's driver and the 5% derate, which the views leave out, would make them. The second run's
hand-off, at 04ede83, gave ``core_clk`` 175.7 to 509.7, 142.6 to 403.9 and 126.4 to 354.6 ps; the
sixth layout's gave typical and fast maxima of 230.1 and 205.6 ps, below the flat register
latencies, for a cause that was not found.
