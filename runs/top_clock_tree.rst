Top clock tree: zones, trunk and balance
========================================

The routed top of 071e27e had a ``core_clk`` insertion delay of 762.5 ps at the slow corner (limit
595 ps) and 153.9 ps of skew across tiles and top (limit 100 ps). The table gives the late arrival
at the output of each group of stages, from ``scripts/clock_stages.tcl`` on that database with
sign-off's slow-corner SPEF and the tile's Liberty view. The tiles' registers follow their clock pin
by the view's 218 ps.

.. list-table:: Late arrival in ps after each group of stages, routed top of 071e27e
   :header-rows: 1

   * - Stages
     - far tile (``u_tile_5``)
     - near tile (``u_tile_1``)
     - band register
     - logic-row register
     - channel register
   * - port and the repair buffer on the port net (``wire10945``)
     - 90.1
     - 90.1
     - 90.1
     - 90.1
     - 90.1
   * - root buffer, or seven balancing buffers ahead of the register tree
     - 167.4
     - 167.4
     - 294.3
     - 294.3
     - 294.3
   * - register tree root and H-tree levels
     - 241.5
     - 241.5
     - 559.7
     - 575.2
     - 580.4
   * - balancing buffers
     - 365.4
     - 370.2
     - none
     - none
     - none
   * - repair buffers on leaf nets
     - none
     - none
     - none
     - 666.1
     - 662.4
   * - leaf buffer and wire to the sink
     - 499.1
     - 416.9
     - 732.9
     - 749.1
     - 762.5
   * - tile internal latency
     - 717.3
     - 635.1
     -
     -
     -

Two causes stand out. The tree builder put the tiles and the 62 clock gates on one macro tree and
balanced the register tree against it with seven buffers at its root (204 ps). Its H-tree then
treated the die as open: leaf buffers in the channels hung on branch points up to 230 um away,
across the tiles, and the repair buffers that those wires needed came on top of the balance.

Builder settings
----------------

Each trial ran the clock tree step alone on the placed top of 071e27e (``cts_exp``), with
parasitics from placement. Flat figures count a tile's registers at its pin plus 218 ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Tile pins (ps)
     - Top registers (ps)
     - Flat insertion (ps)
     - Flat spread (ps)
     - Hold buffers
   * - base
     - flow's settings
     - 368 to 442
     - 559 to 738
     - 738
     - 179
     - 7,406
   * - B
     - clusters of 20 within 30 um, buffers every 60 um, balanced levels
     - 332 to 372
     - 525 to 693
     - 693
     - 168
     - 7,530
   * - C
     - B, macro clusters of 2 within 30 um
     - 340 to 405
     - 523 to 746
     - 746
     - 223
     - 9,179
   * - F
     - B without obstruction awareness
     - 348 to 408
     - 540 to 669
     - 669
     - 129
     - 7,706
   * - G
     - clusters of 10 within 20 um, buffers every 40 um
     - 368 to 442
     - 561 to 747
     - 747
     - 186
     - 7,867

No setting of the builder came near the limits, so the tree was designed from the floorplan.

Zones, trunk and balance
------------------------

``flow/scripts/top_clock_zones.tcl`` runs before the tree is built. It moves every clock gate to the
register of its gated net nearest their center, legalizes, and assigns every sink of ``core_clk`` to a zone: a
vertical channel segment at the height of a row of tiles, a horizontal channel segment between two
tiles, or one eighth of the logic row and band. Each zone gets a tap buffer in its channel, clock
gates and plain registers get separate taps, and tile clock pins get their own. The builder builds
trees only below the taps of more than eight pins and below the clock gates, and ``fab_clk`` whole.

``flow/scripts/top_clock_trunk.tcl`` runs once the trees stand. Backbones run from the port up and
down the west strip and east along the two horizontal channels and the logic row, with a buffer
every 80 um. Each tap branches from the backbone node nearest to it, through a buffer at the node so
that the backbone carries no branch wire, and follows its channel. Tile clock pins hang on the end of
their branch. The script then measures the latest sink below each branch (a tile's registers at its
pin plus the view's internal latency) and pads each branch with buffers beside its tap, in three
rounds, until every zone is within one pad of the latest.

``flow/scripts/top_scan_order.tcl`` then stitches each of the top's chains again in the same flops,
ordered by the net that clocks them, so that consecutive flops share a leaf. The chain keeps its last
flop, since a chain never ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Tile pins (ps)
     - Top registers (ps)
     - Flat insertion (ps)
     - Flat spread (ps)
     - Hold buffers
   * - Z1
     - zone taps, builder on the whole tree
     - 421 to 458
     - 619 to 773
     - 773
     - 154
     - 5,409
   * - Z2
     - own trunk through a hub in the spine's channel, a buffer every 45 um
     - 518 to 538
     - 684 to 760
     - 760
     - 76
     - 10,515
   * - Z3
     - backbones, a buffer every 80 um
     - 430 to 453
     - 595 to 679
     - 679
     - 84
     - 11,417
   * - Z4
     - clock gates at their registers, small taps without a tree, hold margin 15 ps
     - 384 to 396
     - 555 to 620
     - 620
     - 66
     - 15,564
   * - Z5
     - branch buffer at each node, tile pins on the branch
     - 340 to 358
     - 513 to 580
     - 580
     - 67
     - 14,517
   * - Z6
     - Z5 and chains in tree order
     - 340 to 358
     - 513 to 580
     - 580
     - 67
     - 7,775

Z1 shows that taps alone do not help while the builder balances them: it padded every branch to its
own estimate of the deepest one. The own trunk balances on measured arrivals instead. The hold
buffers rose with the trunk because the location-ordered chains crossed zones every few flops; in
Z5, 3,805 of the buffers' loads were scan inputs. With the chains in tree order the count fell to
7,775 at a margin of 15 ps, against 7,406 for the flow's own tree at no margin.

Routed result
-------------

The top of commit ca1e1dc (RTL of 021ef2d, grid of ca1e1dc) was built with the zones, the trunk and
the chains in tree order, and routed to GDS. ``make check-clocks`` on sign-off's slow-corner
extraction::

    core_clk: 34480 registers, latency 436.9 ps at u_pair_channel_7/out_data[20]$_DFF_P_/CLK to 673.6 ps at g_shift_11.u_fifo_in_11/pair_data[37]$_DFF_P_/CLK
      tile registers: 29136 clock pins, 527.0 to 601.3 ps
      top registers: 5344 clock pins, 436.9 to 673.6 ps
    core_clk insertion delay 673.6 ps, limit 595 ps, FAIL
    core_clk skew 236.7 ps, limit 100 ps, FAIL
    fab_clk insertion delay 324.2 ps, limit 350 ps, pass

.. list-table::
   :header-rows: 1

   * - Figure
     - 071e27e, builder alone
     - ca1e1dc, zones and trunk
     - Limit
   * - ``core_clk`` insertion (flat, slow)
     - 762.5 ps
     - 673.6 ps
     - 595 ps
   * - skew across tiles and top (flat, slow)
     - 153.9 ps
     - 236.7 ps
     - 100 ps
   * - tiles' registers
     - 635 to 717 ps
     - 527.0 to 601.3 ps
     -
   * - hold buffers (clock tree, global route)
     - 7,406 and 2,688
     - 7,780 and 2,969
     -

The insertion delay fell by 89 ps and the tiles are balanced among themselves within 74 ps, but the
skew grew, because the balance was struck on placement estimates that routing did not keep. On the
logic-row backbone one 80 um stage with five branches took 111 ps routed (236.7 to 347.8 ps at
``clkspine_logic_3``) against about 55 ps estimated, so the branches behind it, padded for the
estimate, arrived late (``clktap_row5`` at 572.3 ps), while a branch off the upper backbone with one
pad reached ``u_pair_channel_7`` at 436.9 ps. Clock gates that the legalizer moved away from their
registers in the crowded band left leaf nets with a slew of 304.8 ps at the typical corner
(``u_fifo_in_7/pair_data[46]``). Two backbone buffers past the last branch and eight buffers of the
old chains were left without a load; the scripts now remove them (seen on the placed top of
071e27e: 2 and 23 removed).

The next layout needs the trunk's balance taken on global-route parasitics, after the clock nets are
routed, with buffers every 40 to 50 um and the trunk on M6 and M7, and the clock gates of the band
placed before the band fills.

Third layout: gate copies per zone, ``fab_clk`` taps and the core target
------------------------------------------------------------------------

The routed top of ca1e1dc showed three causes, read off its routed database with sign-off's
parasitics: the clock slew offenders (304.8 ps at the typical corner) were the gated trees of
``u_fifo_in_7``, ``u_fifo_in_8``, ``u_fifo_in_11``, ``u_fifo_out_7`` and ``u_pair_channel_2``,
``_5`` and ``_8``, whose registers lie in two zones up to 100 um apart under one clock gate; the
``fab_clk`` leaves arrived from 223 to 315 ps, the west end late, because one tree served the
whole band from the port; and the setup miss of -37.6 ps was launched from registers that the trunk
had padded by 13 stages against a capture register on another branch (103 ps of skew), while the
hold miss of -13.1 ps came from a tile pin that the trunk reached at 189 ps against a logic-row
register at 430 ps.

The flow of ed935b7 changes the tree as follows (``flow/scripts/top_clock_zones.tcl``,
``top_clock_trunk.tcl``, ``top_cts.tcl``):

- A clock gate whose registers lie in several zones is copied once for each further zone (27
  copies on this netlist); each copy takes the same clock, enable and test-enable nets and drives
  its own gated net, and is placed at the register nearest the centroid of its registers.
- ``fab_clk`` gets zone taps of its own: the band is cut into eight segments, each with a tap at
  the band's centre line, fed from the north port by a stem to the band's centre and two backbones
  running west and east.
- The trunk's buffers stand 50 um apart (80 um before), and the tree builder works only below the
  taps with more than eight loads and below every gated net.
- The balance takes the latest arrival of each zone's loads, a tile pin counting with the tile's
  internal 218 ps, pads each tap to the latest, and then pads each ``core_clk`` clock gate at its
  clock pin to the same target (two rounds); ``fab_clk`` is balanced on its own.
- The trunk and the tap nets (762 nets) are routed with double spacing. Double width as well left
  about 2,900 rectangle-only violations after three detailed-route iterations (28,620, 6,911,
  5,594), so width went back to the default.

At the clock tree stage (placement estimates): clock-pin slew at most 46.9 ps, none over 60 ps;
``fab_clk`` port registers 296.5 to 329.9 ps; ``core_clk`` registers about 500 to 607 ps (first to
99th percentile), clock-gate pins from 469 ps; target 612.3 ps, set by the east tiles (tile pins
359 to 370 ps plus 218 ps); 6,682 hold buffers.

Routed, with sign-off's slow-corner extraction (``make check-clocks`` on the layout of ed935b7 after
the post-route stage of eeb3907)::

    core_clk: 34480 registers, latency 531.1 ps at u_ingress/word_data[19]$_DFF_P_/CLK to 614.4 ps at u_ingress/cmd_data[21]$_DFFE_PP_/CLK
      tile registers: 29136 clock pins, 556.8 to 598.8 ps
      top registers: 5344 clock pins, 531.1 to 614.4 ps
      macros, not judged: 24 clock pins, 246.3 to 520.3 ps
    core_clk insertion delay 614.4 ps, limit 595 ps, FAIL
    core_clk skew 83.3 ps, limit 100 ps, pass
    fab_clk: 4201 registers, latency 289.8 ps at u_fifo_out_2/skid_data[20]$_DFFE_PP_/CLK to 327.2 ps at u_fifo_out_4/remaining[14]$_DFFE_PP_/CLK
    fab_clk insertion delay 327.2 ps, limit 350 ps, pass

.. list-table::
   :header-rows: 1

   * - Figure
     - 071e27e, builder alone
     - ca1e1dc, zones and trunk
     - ed935b7, gate copies and ``fab_clk`` taps
     - Limit
   * - ``core_clk`` insertion (flat, slow)
     - 762.5 ps
     - 673.6 ps
     - 614.4 ps
     - 595 ps
   * - skew across tiles and top (flat, slow)
     - 153.9 ps
     - 236.7 ps
     - 83.3 ps
     - 100 ps
   * - tiles' registers
     - 635 to 717 ps
     - 527.0 to 601.3 ps
     - 556.8 to 598.8 ps
     -
   * - clock pins over 60 ps (sign-off, typical)
     - 68
     - 154
     - 0 (worst 43.6 ps)
     - 0
   * - ``fab_clk`` port skew (sign-off, slow)
     - passed
     - 58.8 ps
     - 20.9 ps
     - 45.5 ps
   * - hold buffers (clock tree, global route)
     - 7,406 and 2,688
     - 7,780 and 2,969
     - 6,682 and 1,099
     -

Sign-off's clocks check passes on this layout (port skew of both clocks, clock slew, the tree) and
the skew across tiles and top is within its limit. The insertion delay misses by 19.4 ps: the
balance target (612.3 ps at the clock tree) is set by the east tiles, whose clock pins the trunk
reaches at about 370 ps, plus the tile's internal 218 ps, and every other branch is padded to it.
Even the tiles' own registers reach 598.8 ps. The insertion can only fall with a faster path to the
far tiles, that is a trunk of SLVT buffers balanced again, or a tile with less internal latency;
both need the tree built again, and the first a new balance, since the tile's latency does not
scale with the trunk. The 16 padding buffers that the post-route stage swapped to SLVT for one
port register's hold took that branch from 574 to about 560 ps; the port skew of ``core_clk``
(40.4 ps, limit 50) includes it.

SLVT clock network (fourth layout)
----------------------------------

On the third layout the target of the balance was set by the east tiles. Their clock pins were
reached by the trunk alone, with no padding, and every other branch was padded to them plus the
tile's internal 218.2 ps. The routed path to ``u_tile_3``, a tile beside the middle channel, shows where
the latency is spent (``scripts/clock_stages.tcl`` on each final database with sign-off's SS
extraction):

.. list-table::
   :header-rows: 1

   * - Part of the path to ``u_tile_3`` (SS)
     - Third layout, LVT (ps)
     - Fourth layout, SLVT (ps)
   * - port and stem buffer
     - 62.9
     - 58.5
   * - spine, four stages of 50 um
     - 148.5
     - 128.2
   * - branch head and branch buffer
     - 66.7
     - 57.9
   * - padding
     - 80.1 (four ``BUFx12f``)
     - 68.3 (four ``BUFx12f``)
   * - tile clock pin
     - 358.2
     - 312.9
   * - tile's own tree (Liberty view)
     - 218.2
     - 218.2

On the fourth layout the east tile ``u_tile_9`` takes no padding, and its pin is reached at
316.5 ps through the stem, six spine stages, a branch head and one branch buffer. All twelve tile
pins lie between 306.5 and 316.5 ps (357.2 to 364.0 ps on the third layout).

The trunk's stages were checked again for SLVT cells with ``scripts/trunk_spacing.py``, which
chains ``BUFx24`` at the flow's M5 clock wire and takes the table delays of the slow library. At
50 um a stage takes 29.4 ps in SLVT against 33.6 ps in LVT, and longer stages are cheaper per um in
both. The spacing stays at 50 um, because an 80 um stage of the logic row routed at 111 ps against
55 ps estimated on the second layout.

.. code-block:: text

   BUFx24_ASAP7_75t_L         50      33.6     29.2      4.4  0.672     21.7
   BUFx24_ASAP7_75t_SL        50      29.4     24.9      4.4  0.587     21.6
   BUFx24_ASAP7_75t_SL        80      39.3     29.5      9.8  0.491     37.3

The tile's tree was tried in SLVT first. On the placed tile of the third layout the tree builder
was run with several settings, and the mean late arrival at the 2,428 register clock pins was read
at the slow corner on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tile tree
     - Mean (ps)
     - Range (ps)
   * - stock builder, LVT (third layout)
     - 245.9
     - 227.1 to 254.8
   * - SLVT buffers
     - 210.9
     - 194.7 to 218.9
   * - SLVT, levels balanced
     - 209.8
     - 194.7 to 218.4
   * - SLVT, clusters of 30 within 40 um
     - 222.5
     - 207.7 to 230.7
   * - SLVT, the 13 clock gates in one cluster
     - 229.7
     - 220.8 to 244.9
   * - SLVT, no insertion delay for the clock gates
     - 199.0
     - 107.5 to 236.3

Larger clusters and a single cluster for the clock gates added levels below the gates, and leaving
out the gates' insertion delay unbalanced the tree, so the SLVT buffers alone were kept. The tile
built with them (commit 0767941) had an internal latency of 188.9 ps at SS (218.2 before), 135.6 ps
at FF and 153.0 ps at TT. Its sign-off failed the static drop limit, however:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
   drop/VDD fail 0.52357 % (at most 0.5), 3.66 mV at clkbuf_4_0_0_u_update/delay_clk (25.65, 62.37)
   SIGNOFF FAIL mscg_tile (not signed off): 25 passed; failed: ir, record

The tile's power rose from 15.23 to 15.99 mW in the workload, and its 226 clock buffers took
3.84 mW against 3.05 mW for the 229 of the LVT tree (a leaf ``BUFx24`` draws 21.2 uW of internal
power in SLVT against 13.6 uW in LVT). The drop of 0.40% on the LVT tile leaves too little for
that, so the tile's tree went back to LVT (commit 55b9280), and the tile of the fourth layout is
the third layout's, whose views were written again and equal the old ones byte for byte.

The top keeps SLVT for every clock buffer it adds: the trunk, the padding, the zone taps, the
macros' clock buffers and the trees below the taps (commit 0767941). With the LVT tile the
balance target at the clock tree fell from 612.3 to 565.7 ps, with 120 trunk buffers and 740
padding buffers (621 before), and 6,565 hold buffers were added after the tree (6,682 before).

Routed, with sign-off's slow-corner extraction (``make check-clocks`` on the fourth layout, flow of
f1d8c62)::

    core_clk: 34480 registers, latency 502.5 ps at g_shift_11.g_update_channel_11.u_update_channel_11/out_valid$_SDFFE_PP0P_/CLK to 560.4 ps at u_spine/stage_data[0][64]$_DFF_P_/CLK
      tile registers: 29136 clock pins, 506.0 to 553.6 ps
      top registers: 5344 clock pins, 502.5 to 560.4 ps
      macros, not judged: 24 clock pins, 221.4 to 465.7 ps
    core_clk insertion delay 560.4 ps, limit 595 ps, pass
    core_clk skew 57.9 ps, limit 100 ps, pass
    fab_clk: 4201 registers, latency 244.6 ps at u_fifo_in_8/release_count_fab[7]$_SDFF_PN0_/CLK to 286.7 ps at u_fifo_in_7/in_data_q[35]$_DFF_P_/CLK
    fab_clk insertion delay 286.7 ps, limit 350 ps, pass

.. list-table::
   :header-rows: 1

   * - Figure
     - ed935b7, LVT trunk
     - f1d8c62, SLVT trunk
     - Limit or aim
   * - ``core_clk`` insertion (flat, slow)
     - 614.4 ps
     - 560.4 ps
     - 595 ps (570 aimed)
   * - skew across tiles and top (flat, slow)
     - 83.3 ps
     - 57.9 ps
     - 100 ps (80 aimed)
   * - ``fab_clk`` insertion (flat, slow)
     - 327.2 ps
     - 286.7 ps
     - 350 ps
   * - balance target at the clock tree
     - 612.3 ps
     - 565.7 ps
     -
   * - padding buffers
     - 621
     - 740
     -

The insertion delay and the skew now meet their limits and the aims. The padding chains, also in
SLVT, took away the post-route stage's means of mending hold at a port register: it swaps a capture
clock's padding buffers from LVT to SLVT, and none was left in LVT. Three endpoints of the ingress
port then missed hold at sign-off (-6.4 ps at SS, ``runs/top_route_4.rst``). The target is set by
the unpadded east tiles, so padding buffers in LVT would leave the insertion delay where it is and
give that means back.
