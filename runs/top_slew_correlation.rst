Data slew of the third top layout: global-route estimate against extraction
===========================================================================

The third top layout (flow of ed935b7, post-route stage of eeb3907) is open at sign-off only on
data slew. The sign-off run of 23:32 UTC on 2026-12-23 lists 14 pins over the 320 ps limit at the
slow corner, 1 at the typical corner and 33 at the fast corner, 47 pins in all. The flow repairs
slew once, after global routing, on the global-route estimate with a 20% slew margin, so it aims at
256 ps. This record compares that estimate with the extraction on exactly these nets.

The figures below were taken from the build of that layout without writing into it. The sign-off
side was read with OpenSTA from sign-off's netlist (``layout/final.v``) and SPEF
(``parasitics/SS.spef``, ``TT.spef``, ``FF.spef``) by ``scripts/slew_signoff_nets.tcl``, which
gives the same 14, 1 and 33 pins and slews as sign-off's ``max_slew.rpt``. The flow side was read
with ``scripts/slew_flow_nets.tcl`` in the flow's own session (both corners, ``top_rc.tcl``), and R
and C were summed from each SPEF by ``scripts/spef_net_rc.py``. None of these scripts writes into
the repository.

Pins over the limit
-------------------

Slews in ps from sign-off's SPEF. The drivers are as in ``6_final.odb``. Every driver of the pair
wires was LVT until the post-route stage swapped it to SLVT.

.. list-table::
   :header-rows: 1

   * - Load pin
     - Net
     - Driver
     - Fanout
     - SS
     - TT
     - FF
   * - ``u_pair_channel_4/out_data[42]$_DFF_P_/D``
     - ``net8468``
     - ``place8469`` BUFx2 SLVT
     - 1
     - 361.2
     - 331.7
     - 316.4
   * - ``u_pair_channel_4/out_data[44]$_DFF_P_/D``
     - ``net8470``
     - ``place8471`` BUFx2 SLVT
     - 1
     - 337.3
     - 305.3
     - 289.0
   * - ``g_update_channel_8.u_update_channel_8/place9781/A``
     - ``net9781`` (same scope)
     - ``place9782`` BUFx3 SLVT
     - 1
     - 332.0
     - 309.9
     - 298.3
   * - ``u_fifo_out_1/write_data[10]$_DFF_P_/D``
     - ``update_data[650]``
     - ``u_tile_1/vout_data[10]``
     - 1
     - 330.1
     - 259.5
     - 226.1
   * - ``u_fifo_in_8/_0885_/A``
     - ``u_fifo_in_8/net9488``
     - ``place9489`` BUFx2 SLVT
     - 1
     - 329.5
     - 300.3
     - 284.8
   * - ``u_pair_channel_1/out_data[47]$_DFF_P_/D``
     - ``net8534``
     - ``place8535`` BUFx2 SLVT
     - 1
     - 329.1
     - 299.4
     - 283.9
   * - ``u_pair_channel_5/_108_/A``
     - ``u_pair_channel_5/net9319``
     - ``place9320`` BUFx2 SLVT
     - 1
     - 325.6
     - 284.6
     - 264.5
   * - ``u_pair_channel_8/_095_/A``
     - ``u_pair_channel_8/net9245``
     - ``place9246`` BUFx2 SLVT
     - 1
     - 325.6
     - 295.5
     - 279.5
   * - ``u_pair_channel_4/out_data[55]$_DFF_P_/D``
     - ``net8481``
     - ``place8482`` BUFx2 SLVT
     - 1
     - 324.6
     - 266.7
     - 239.8
   * - ``u_status/_1144_/B1``
     - ``u_status/net8733``
     - ``place8734`` BUFx2 SLVT
     - 1
     - 323.0
     - 281.8
     - 262.1
   * - ``u_fifo_in_8/_0886_/A``
     - ``u_fifo_in_8/net9489``
     - ``place9490`` BUFx2 SLVT
     - 1
     - 323.0
     - 293.5
     - 278.2
   * - ``u_fifo_in_7/_0889_/A``
     - ``u_fifo_in_7/net9529``
     - ``place9530`` BUFx2 SLVT
     - 1
     - 322.3
     - 279.6
     - 258.8
   * - ``u_pair_channel_1/out_data[50]$_DFF_P_/D``
     - ``net8537``
     - ``place8538`` BUFx2 SLVT
     - 1
     - 322.2
     - 280.2
     - 259.7
   * - ``g_shift_10.u_pair_channel_10/out_data[36]$_DFF_P_/D``
     - ``net8686``
     - ``place8687`` BUFx2 SLVT
     - 1
     - 321.3
     - 287.5
     - 270.4
   * - 33 of the 132 loads, worst ``u_fifo_out_0/_1563_/B``
     - ``u_fifo_out_0/net9456``
     - ``place9457`` BUFx24 SLVT
     - 132
     - 291.0 to 303.1
     - 299.3 to 312.2
     - 320.4 to 334.6

The select net ``u_fifo_out_0/net9456`` has 132 loads (65 NOR2x1, 64 AO21x1 and three others),
of which 33 are over the limit at the fast corner. The README and the record of the
third layout give it 34 loads.

None of these nets was changed after the slew repair. Their drivers and the loads over the limit
are the same cells in ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_route_unrepaired.odb``
and ``6_final.odb`` (``scripts/slew_database_nets.tcl``), apart from the threshold voltage of the
drivers, and the fanouts are the same in the flow's databases and in sign-off's netlist. The
``place*`` buffers are in the database from placement on. Neither a hold buffer nor a post-route
change added a cell to these nets. Detailed placement
during the global-route stage moved six of the cells by up to 0.8 um (``place8469``, ``place8471``,
``place8535``, ``place9490``, ``u_fifo_in_8/_0885_``, ``u_pair_channel_8/_095_``), so those nets
were routed again after the repair had judged them.

Wires against their guides
--------------------------

Lengths in um from ``report_wire_length`` on ``5_route_unrepaired.odb`` with ``route.guide``.
The detailed routes keep to their guides. They use the same layers and 0.65 to 1.01 of the
guide's length, with no detour beyond it. The pair wires themselves are long for their span (the
driver of ``net8468`` is 93 um from its load, the wire 171 um), and that length was already in
the guides.

.. list-table::
   :header-rows: 1

   * - Net
     - Guide
     - Routed
   * - ``net8468``
     - 199.5 (M2 48, M3 127, M4 25)
     - 170.9 (M2 33, M3 111, M4 26)
   * - ``net8470``
     - 201.8 (M2 48, M3 120, M4 16, M5 to M7 18)
     - 167.5 (M2 33, M3 104, M4 16, M6 7, M7 7)
   * - ``net9781``
     - 196.7 (M2 22, M3 73, M4 71, M5 30)
     - 192.6 (M2 20, M3 74, M4 70, M5 29)
   * - ``update_data[650]``
     - 186.4 (M3 7, M4 56, M5 17, M6 22, M7 84)
     - 178.6 (M3 8, M4 55, M5 12, M6 20, M7 83)
   * - ``net8481``
     - 182.4 (M6 66, M7 97, 19 below M6)
     - 177.9 (M6 65, M7 96, 17 below M6)
   * - ``u_fifo_in_7/net9529``
     - 174.4 (M4 14, M5 100, M6 55)
     - 171.8 (M4 16, M5 98, M6 51)
   * - ``net8534``
     - 169.3 (M2 38, M3 107, M4 24)
     - 159.8 (M2 34, M3 101, M4 21)
   * - ``u_pair_channel_8/net9245``
     - 168.7 (M2 41, M3 114, M4 14)
     - 148.1 (M2 34, M3 102, M4 12)
   * - ``net8537``
     - 167.0 (M4 34, M5 92, M6 18)
     - 160.4 (M4 38, M5 91, M6 17)
   * - ``u_fifo_in_8/net9488``
     - 165.3 (M2 38, M3 119, M4 9)
     - 145.2 (M2 28, M3 107, M4 10)
   * - ``u_fifo_out_0/net9456``
     - 162.4 (M2 76, M3 86)
     - 106.1 (M2 31, M3 57, M4 16)
   * - ``u_pair_channel_5/net9319``
     - 161.9 (M4 57, M5 88)
     - 160.2 (M4 56, M5 87)
   * - ``u_status/net8733``
     - 160.7 (M3 34, M4 92, M5 34)
     - 162.8 (M3 37, M4 92, M5 33)
   * - ``u_fifo_in_8/net9489``
     - 157.9 (M2 22, M3 110, M4 26)
     - 146.5 (M2 12, M3 105, M4 29)
   * - ``net8686``
     - 153.3 (M2 26, M3 100, M4 27)
     - 151.9 (M2 26, M3 100, M4 26)

Estimate against extraction
---------------------------

The guides give no parasitics when read back (``GRT-0008``), so ``5_1_grt.odb`` was routed again
with the flow's own settings (``pin_access``, ``global_route`` with ``GLOBAL_ROUTE_ARGS``, no
overflow, 790,519 um) and timed with ``estimate_parasitics -global_routing`` at both corners. That
routing is not the one in ``route.guide``. Its layers differ, and its R differs from the guides'
by up to 2.9 times either way. The guides' own R and C were therefore also computed by hand from
their layer lengths and the layer values of ``top_rc.tcl``, without vias. The extraction is the
flow's own ``extract_parasitics`` with ``rcx_patterns.rules`` on ``5_route_unrepaired.odb``. Its
R and C equal those of sign-off's SPEF on every one of these nets. R in ohm and C in fF are
totals over the net. Slews in ps are the worst of both corners at the driver's output and at the
load pin. They are given for the estimate on the routed ``5_1_grt.odb``, for the flow's timer on
the extraction with the LVT drivers of ``5_route_unrepaired.odb``, and for sign-off with its SLVT
drivers at its worst corner. For ``net9456`` the loads are the 33 pins over the limit.

.. list-table::
   :header-rows: 1

   * - Net
     - R, C on the guides
     - R, C estimated
     - R, C extracted (coupling)
     - slew estimated, driver and load
     - slew extracted with LVT, driver and load
     - slew at sign-off, driver and load
   * - ``net8468``
     - 7,319, 33.1
     - 4,967, 26.9
     - 6,708, 30.3 (20.3)
     - 180.8, 248.5
     - 205.0, 378.9
     - 172.9, 361.2 (SS)
   * - ``net8470``
     - 7,129, 33.2
     - 2,497, 25.8
     - 5,686, 31.4 (22.2)
     - 174.5, 195.5
     - 211.6, 356.6
     - 179.1, 337.3 (SS)
   * - ``net9781``
     - 5,708, 34.0
     - 4,524, 31.0
     - 5,959, 35.6 (24.6)
     - 142.1, 200.7
     - 159.5, 345.2
     - 132.7, 332.0 (SS)
   * - ``update_data[650]``
     - 3,038, 30.9
     - 5,242, 30.9
     - 3,183, 38.0 (24.7)
     - 217.6, 290.7
     - 268.8, 330.1
     - 268.8, 330.1 (SS)
   * - ``u_fifo_in_8/net9488``
     - 6,246, 26.9
     - 2,730, 23.3
     - 5,354, 28.9 (21.3)
     - 158.9, 182.8
     - 197.2, 347.0
     - 166.6, 329.5 (SS)
   * - ``net8534``
     - 6,144, 28.1
     - 3,388, 29.0
     - 5,596, 29.5 (21.9)
     - 195.9, 234.1
     - 200.3, 347.2
     - 168.8, 329.1 (SS)
   * - ``u_pair_channel_5/net9319``
     - 3,520, 28.7
     - 2,278, 25.8
     - 3,953, 35.6 (27.8)
     - 173.5, 189.7
     - 243.2, 349.5
     - 208.1, 325.6 (SS)
   * - ``u_pair_channel_8/net9245``
     - 6,316, 27.7
     - 5,460, 24.6
     - 5,181, 29.5 (22.2)
     - 165.8, 232.5
     - 201.6, 343.8
     - 170.2, 325.6 (SS)
   * - ``net8481``
     - 2,615, 29.2
     - 3,319, 28.2
     - 2,703, 42.8 (32.8)
     - 190.2, 221.2
     - 291.2, 357.8
     - 249.2, 324.6 (SS)
   * - ``u_status/net8733``
     - 3,778, 28.6
     - 4,114, 28.8
     - 4,529, 36.0 (29.0)
     - 193.9, 235.8
     - 244.1, 347.0
     - 209.7, 323.0 (SS)
   * - ``u_fifo_in_8/net9489``
     - 5,530, 25.9
     - 2,561, 22.2
     - 5,377, 29.1 (21.5)
     - 150.3, 167.9
     - 198.0, 340.8
     - 167.5, 323.0 (SS)
   * - ``u_fifo_in_7/net9529``
     - 3,127, 30.5
     - 2,463, 28.2
     - 3,898, 36.5 (27.9)
     - 189.6, 210.3
     - 247.9, 348.5
     - 210.3, 322.3 (SS)
   * - ``net8537``
     - 3,680, 29.4
     - 5,609, 26.8
     - 3,621, 36.3 (28.7)
     - 179.7, 249.0
     - 247.7, 347.7
     - 211.0, 322.2 (SS)
   * - ``net8686``
     - 5,400, 25.4
     - 3,283, 26.9
     - 4,849, 31.8 (26.2)
     - 181.9, 214.4
     - 216.1, 342.1
     - 182.5, 321.3 (SS)
   * - ``u_fifo_out_0/net9456``
     - 6,658, 27.3
     - 11,350, 22.4
     - 10,571, 19.6 (10.8)
     - 91.8, 167.2 to 192.4
     - 69.0, 322.0 to 336.1
     - 19.8, 320.4 to 334.6 (FF)

``estimate_parasitics -placement`` on the routed database gives 101.6 to 171.7 ps on the same
pins.

Cause
-----

On every one of the 47 pins the estimate that the flow repairs on is far below the extraction.
Sign-off's slew is 1.14 to 1.92 times the estimate on the fanout-1 wires (1.45 on
``out_data[42]``) and 1.70 to 1.99 times on the loads of ``net9456``. The margin of 20% covers a
ratio of 1.25. The estimate put 46 of the 47 pins under the repair's 256 ps. The other,
``update_data[650]`` from a tile output, reads 290.7 ps only in the routing done here, whose R for
it is 5,242 ohm against 3,038 ohm on the guides.

The difference is not in the detailed routes, which keep to their guides, nor in cells added later,
nor in the layer values. On the guides of the 14 fanout-1 wires the layer values of ``top_rc.tcl``
give R within 0.80 to 1.25 and C within 0.92 to 1.47 of the extraction. The estimate that the repair
sees has less C on every one of them, 0.66 to 0.98 of the extracted C, which carries 65% to 82% as
coupling to the neighbouring bus wires (20 to 33 fF). Its R ranges from 0.44 to 1.65 of the
extracted R with the layers that the route of the moment took. Six of the nets were routed again
after the repair, because detailed placement moved one of their cells (up to 0.8 um). The timer
turns this into far less wire degradation. On ``net8468`` the estimate goes from 180.8 ps at the
driver to 248.5 ps at the load, and the extraction from 205.0 to 378.9 ps with the same LVT driver.

``net9456`` is a comb of 132 inputs on M2 and M3. Its total R and C are close in both views, but
the resistance from the driver to the farthest load is 1,147 ohm in the estimate and 2,279 ohm in
the extraction, so the slew at the far loads is about twice the estimate. The driver's own slew
(20 ps at FF, 54 ps at SS) hardly matters there.

Why the fast corner has more pins
---------------------------------

The limit is the same 320 ps at every corner. It comes from the cells' ``max_transition`` in the
SS, TT and FF libraries alike (the INVBUF and SEQ libraries also default to 320 ps), and neither
the SDC nor sign-off's configuration sets another. The fast libraries give larger input pins. The
NOR2x1 input B is 0.985 fF at SS and 1.154 fF at FF, the AO21x1 input A2 0.548 and 0.663 fF, which
is 17% and 21% more on most of the 132 loads of ``net9456``. On a net where the wire sets the slew,
the fast corner is therefore the worst (303.1 ps at SS, 312.2 at TT, 334.6 at FF). The pair
wires are set by their BUFx2 drivers, whose slew falls from 173 ps at SS to 64 ps at FF on
``place8469``, so they fail at the slow corner.

Swapping ``place9457`` back to LVT in the sign-off session (``SLEW_REPLACE`` of
``scripts/slew_signoff_nets.tcl``) moves the worst load from 303.1 to 307.9 ps at SS
and from 334.6 to 336.1 ps at FF. So the post-route swap did not cause the fast-corner violations.
Under ``set_delay_calculator arnoldi`` the same load reads 278.0 ps at SS and 296.4 ps at FF. The
fast corner stays the worse one, and the default calculator, which sign-off also uses, reads 9% and
13% higher on this load.

Fixes proposed from this comparison
-----------------------------------

The fix goes into the global-route stage, before detailed routing, as a hook that the flow already
offers. It bounds the wire length that ``repair_design`` accepts, since a wider margin on the
estimate cannot single out these nets. The figures come from ``scripts/slew_database_nets.tcl``,
from ``scripts/slew_repair_trial.tcl`` on ``5_1_grt.odb`` (no database written) and from the
sign-off session.

The wire-length bound is 80 um, for the 14 fanout-1 pins. The 13 of their nets with a cell driver
span 89 to 134 um from driver to load (routed 145 to 193 um), so 80 um puts one repeater on each
of them. Tried with the placement estimate on ``5_1_grt.odb``, the bound finds 2,526 long wires
and inserts 2,889 buffers (``RSZ-0065`` warns that lengths under 151 um add wire delay). A wider
slew margin would cost more and still miss pins. On the global-route estimate of ``5_1_grt.odb``
there are 644 pins over the present target of 256 ps, 1,187 over 224 ps (a 30% margin), 4,179
over 192 ps (40%) and 12,549 over 166 ps (48%, the first margin that reaches all 47 pins). A 40%
margin would still leave 3 of the 14 slow-corner pins and 31 of the 33 loads of ``net9456`` under
its target.

In ``flow/yapok_mscg/config.mk``, after the two margins::

    export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_grt_bounds.tcl

and a new ``flow/scripts/top_grt_bounds.tcl``::

    # The global-route estimate reads the slew of long bus wires 1.14 to 1.92 times too low, so
    # long wires get repeaters before routing.
    set_dont_use $::env(DONT_USE_CELLS)
    estimate_parasitics -placement
    repair_design -max_wire_length 80 -slew_margin $::env(SLEW_MARGIN) \
      -cap_margin $::env(CAP_MARGIN)

    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement

``PRE_GLOBAL_ROUTE_TCL`` is in the route stage's hash with the contents of its file, so ``make
top-route`` routes again from ``4_cts.odb``. ``SLEW_MARGIN`` and ``CAP_MARGIN`` are not in that
hash, so a change of the margins in ``config.mk`` alone would not rebuild the route.

``net9456`` is not mended by this. Its 33 loads over the limit lie within 4 by 10 um, 5 to 17 um
from the driver, so no length bound near 80 um reaches it, and a fanout bound of 64 alone was tried
and is not enough. 20 signal nets of ``5_1_grt.odb`` have more than 64 loads, 84 more than 48 and
269 more than 32. The nets just above 64 are those whose wire sets the slew. At FF
``u_fifo_out_3/net9439`` (66 loads) reaches 306.6 ps, ``u_fifo_out_9/net9381`` (66) 274.1 ps,
``u_fifo_out_7/net8321`` (65) 259.0 ps and ``u_fifo_out_0/net9455`` (66) 253.8 ps, while the nets of
57 to 64 loads reach at most 199.1 ps at SS and 208.5 ps at FF (``net8570``, 59 loads). With
``set_max_fanout 64`` the repair found the 20 nets and split ``net9456`` into two nets of 64 loads.
On the global route it drove them with BUFx2, whose loads then read 384 to 389 ps on the estimate.
On the placement estimate it drove them with BUFx3, at 238 to 243 ps, where the BUFx24 read 101.6 to
110.7 ps on the placement estimate of the routed database. The split trades the BUFx24 for weak
drivers, and the estimate, which reads this net about half of sign-off, cannot judge whether that
helps. A split into groups of at most 32 under strong drivers is the next thing to try, and it was
not tried here.

A second repair on the final global routes would also cover nets that detailed placement moved and
routed again after the first repair (6 of the 15 nets here). It would go in
``POST_GLOBAL_ROUTE_TCL``, which runs after the stage's last ``estimate_parasitics`` and after
``route.guide`` is written::

    global_route -start_incremental
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    write_guides $::env(RESULTS_DIR)/route.guide

Trials at global route on the fourth layout
-------------------------------------------

The fixes were tried on the fourth layout's clock-tree database (commit 0767941 with the LVT tile
of 55b9280), each as a hook ahead of global routing, and judged at global route.

.. list-table::
   :header-rows: 1

   * - Hook before global routing
     - Cells added or changed by the hook
     - Global route
     - Slew repair at global route
     - Hold buffers at global route
   * - none (commit f1d8c62)
     - none
     - no overflow, 10 congestion iterations
     - 705 violations, 1,012 buffers
     - 1,494
   * - repeaters on wires over 80 um, fanout bound of 32 (commit c315351)
     - 3,560 buffers (2,648 long wires, 266 fanout violations)
     - 26 gcells over after 60 iterations (GRT-0116), at the channel crossings near x = 106 and
       260 um
     - not reached
     - not reached
   * - fanout bound of 48, weak buffers on nets over 80 um or 24 loads made ``BUFx6f``
     - 235 buffers, 2,031 buffers resized
     - no overflow, then GRT-0183 (heap underflow) on ``clknet_clkpad_row3_0_0`` in the
       incremental route after the repair
     - 329 violations, 508 buffers
     - not reached
   * - as above, with the spacing rule taken off the padding chains' nets
     - as above
     - no overflow
     - 356 violations, 537 buffers
     - 639

The repeaters crowd the channel crossings, where the bus wires already meet the trunk, so the
length bound was dropped. Resizing the weak drivers adds no nets and halves the slew repair that
follows. The padding chains' nets are a few micrometres long, so the trunk's double spacing does
nothing for them, and the router's incremental mode failed on one of them after detailed
placement had moved cells beside it.

Both the route without a hook and the route with resized drivers were taken through detailed
routing (0 violations each), the post-route stage and the final report, and sign-off's electrical
and slack checks were run on both:

.. list-table::
   :header-rows: 1

   * - Route
     - Pins over 320 ps (SS, TT, FF)
     - Worst pin
     - Hold (SS)
   * - no hook (the fourth layout, ``runs/top_route_4.rst``)
     - 12, 1, 1
     - 364.3 ps at ``u_pair_channel_5/_094_/A``
     - -6.4 ps, 3 endpoints
   * - resized drivers
     - 7, 3, 2
     - 387.7 ps at ``u_pair_channel_4/out_data[39]/D``
     - -12.5 ps, 3 endpoints

.. code-block:: text

   fail slew/func/SS: 7 pins over; worst u_pair_channel_4/out_data[39]$_DFF_P_/D 0.3877 ns (at most 0.32), wire10937/A 0.3597 ns (at most 0.32)
   fail hold/func/SS: -0.012548 ns (at least 0), ingress_data[21] to u_ingress/word_data[21]$_DFF_P_/D; 3 of 22307 endpoints miss, by 0.0291 ns in all

The resized drivers took the slew repair at global route from 705 to 356 violations and the pins
over the limit at the slow corner from 12 to 7, but the worst pin grew from 364.3 to 387.7 ps, the
typical and fast corners gained pins and hold lost 6 ps, so the hook was not taken into the flow. The route with resized drivers ran at four threads in global
routing and six in detailed routing, beside the fourth layout, and was not signed off in full.

Not checked
-----------

None of the changes was carried through routing or sign-off. The wire-length trial counted buffers
on the placement estimate only, and its effect on setup, which has 4.3 ps at sign-off, is not known.
The estimate is that of a fresh global route of ``5_1_grt.odb``, not of the routing on which the
flow repaired, which the database does not keep. On that fresh route 298 pins are over 320 ps (273
on the placement estimate). These pins were not examined, and the flow's log gives no count of its
own after its repair. The guide R and C leave out vias. The trial with the fanout bound on the
global route stopped with a Tcl error after it had printed its figures, because its script was
changed while it ran.
