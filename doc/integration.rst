Integration notes
=================

Yapok-MSCG is one hard block, ``yapok_mscg``, of 378.216 x 312.93 um. It sits beside a Wilson-kernel
engine, which drives its west ports on ``core_clk``, and is joined to the network-on-chip port over
its north ports on ``fab_clk``. The 12 tiles (``mscg_tile``) and the 24 ``fakeregfile_128x64``
macros are placed inside it. The behaviour at the ports is specified in the interface chapter.

The views and figures below are those of the seventh layout, built by the steps of ``make
signoff`` with the RTL of 8d6727b and the flow of 7fd84a8 (the layout run, from 23:36 UTC on
2026-12-25, whose post-route stage, final report and top sign-off last ran from 08:40 to 10:00 UTC
on 2026-12-26), on which both levels give ``SIGNOFF PASS``. The README
lists what stays open.

Run figures
-----------

Every figure that the layout sets is kept in the table below, so that a new run changes this table
only. "Sign-off" is the layout run's ``signoff run`` of the level named. "Flat clock runs" are the
project's clock tree script on the netlists and parasitics of both sign-off runs, linked flat, one
session a corner: ``make clock-figures`` at 9c445cd on the layout run's outputs. Its slow corner
equals ``make check-clocks`` of the layout run. "Scan run" is ``make check-scan-top`` and "hand-off"
is ``make handoff``, both at 9c445cd on the layout run's outputs.

Corners are slow (SS, 0.63 V, 100 C), typical (TT, 0.7 V) and fast (FF). Figures that rest on the
typical-only ``fakeregfile_128x64`` model are marked as estimates.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - Figure
     - Value
     - Run
   * - ``core_clk`` reference arrival of the port budgets (mean of the port registers)
     - slow 484.2 ps, typical 386.1 ps, fast 336.2 ps
     - top sign-off
   * - ``fab_clk`` reference arrival of the port budgets
     - slow 236.3 ps, typical 188.8 ps, fast 164.9 ps
     - top sign-off
   * - largest distance of a func-mode port register from that arrival
     - ``core_clk`` 9.8, 8.3, 9.5 ps, ``fab_clk`` 19.0, 17.5, 17.2 ps (slow, typical, fast)
     - top sign-off
   * - ``core_clk`` insertion delay, latest register of tiles and top
     - slow 545.5 ps, typical 436.0 ps, fast 380.1 ps
     - flat clock runs
   * - ``core_clk`` registers, earliest to latest
     - slow 495.0 to 545.5 ps, typical 390.4 to 436.0 ps, fast 332.9 to 380.1 ps
     - flat clock runs
   * - ``core_clk`` skew across tiles and top, registers alone
     - slow 50.5 ps, typical 45.7 ps, fast 47.2 ps
     - flat clock runs
   * - ``core_clk`` skew over every sink, macro clock pins included (limit 100 ps, not met)
     - slow 333.2 ps, typical 267.7 ps, fast 234.1 ps
     - flat clock runs
   * - ``fab_clk`` registers, earliest to latest
     - slow 234.5 to 275.9 ps, typical 183.9 to 222.8 ps, fast 158.2 to 196.4 ps
     - flat clock runs
   * - clock pins of the FIFO macros
     - ``core_clk`` slow 212.3 to 437.9 ps, typical 168.3 to 357.9 ps, fast 146.0 to 317.1 ps;
       ``fab_clk`` slow 93.2 to 220.7 ps, typical 71.6 to 184.2 ps, fast 60.3 to 165.1 ps
     - flat clock runs
   * - clock tree path of the top's Liberty views, rising edge, minimum to maximum
     - ``core_clk`` slow 182.0 to 504.3 ps, typical 145.8 to 400.9 ps, fast 128.1 to 354.6 ps.
       ``fab_clk`` slow 68.8 to 244.5 ps, typical 54.7 to 200.2 ps, fast 47.7 to 178.6 ps
     - hand-off
   * - worst setup slack in func mode
     - slow +8.6 ps (``fab_out_tready[1]`` into outbound FIFO 1), typical +125.9 ps, fast
       +172.6 ps
     - top sign-off
   * - worst hold slack in func mode
     - slow +12.4 ps, typical +14.5 ps, fast +4.2 ps (a scan hop from update channel 11 into
       the spine)
     - top sign-off
   * - static drop, tile
     - VDD 0.396%, VSS 0.379%
     - tile sign-off
   * - static drop, top (estimate)
     - VDD 1.668%, VSS 1.416%
     - top sign-off
   * - static drop, tile and top added (estimate)
     - VDD 2.064%, VSS 1.795%
     - ``make check-drop`` in the layout run
   * - power on the workload, typical corner (estimate)
     - 448.9 mW, of which the tiles take 182.8 mW (15.23 mW each), the FIFO macros 199.4 mW and the
       top's own cells 66.8 mW
     - top sign-off
   * - scan chain lengths
     - 1,214 flops in each of chains 0 to 23, and 2,671, 2,671, 2,106 and 2,105 flops in chains 24
       to 27, so 34,478 flops on ``core_clk`` and 4,211 on ``fab_clk``
     - scan run

Clocks
------

``core_clk`` enters on the west edge and ``fab_clk`` on the north edge. The two clocks are
asynchronous, and every crossing between them lies inside the block. The block is specified at the
rated periods below, in both modes and at any phase between the two clocks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``core_clk``
     - ``fab_clk``
   * - period in func mode
     - 1,000 ps
     - 909 ps
   * - period in shift mode
     - 10,000 ps
     - 10,000 ps
   * - uncertainty, setup and hold
     - 30 ps, 8 ps
     - 30 ps, 8 ps
   * - driver at the clock port
     - ``BUFx4_ASAP7_75t_L``
     - ``BUFx4_ASAP7_75t_L``
   * - insertion delay limit at the slow corner
     - 595 ps (520 ps planned)
     - 350 ps (300 ps planned)
   * - skew limit across tiles and top
     - 100 ps
     -

Insertion delay counts from the clock port to the latest register, with the port's driver and the
5% late derate. At the slow corner the built ``core_clk`` tree reaches 545.5 ps, under its limit of
595 ps and 25.5 ps over the plan's 520 ps, with 50.5 ps of skew among the registers, and ``fab_clk``
reaches 275.9 ps (see Run figures). The FIFO macros' clock pins lead the registers for the macros'
hold, so the skew over every sink of ``core_clk`` is 333.2 ps, over the 100 ps limit, which is not
met.

The port budgets count from the mean clock arrival at the block's port registers, which sign-off
takes at each corner. The kernel engine's registers on the west streams must therefore be clocked
at the ``core_clk`` reference arrival of the run figures, and the fabric port's registers at the
``fab_clk`` reference arrival, at every corner. The constraints name one register's clock pin as
the reference for each clock: ``u_fifo_out_9/write_data[61]`` for ``core_clk`` and
``g_shift_11.u_fifo_in_11/in_data_q[2]`` for ``fab_clk`` in the hand-off SDC.

A chip tree builder that reads the top's Liberty views sees the block's clock pins with the clock
tree paths of the run figures. They are taken without the port's driver and derate, and their
minimum is set by the FIFO macros, whose clock pins the tree reaches first. The registers, which the
neighbours' registers are balanced to, lie at the flat figures.

Port timing
-----------

Input and output delays are the neighbours' share of the cycle, counted from the mean clock arrival
at the port registers. Every minimum delay is 0 ps. Every input, the clocks included, is driven by a
``BUFx4_ASAP7_75t_L``, and each output drives the load below. Pins alternate between the two layers
of their group.

.. list-table::
   :header-rows: 1
   :widths: 26 14 12 16 16 16

   * - Ports
     - Edge, layers
     - Clock
     - func delay, load
     - shift delay, load
     - Neighbour
   * - ``ingress_data``, ``ingress_valid``, ``status_ready`` (in)
     - west, M4 M6
     - ``core_clk``
     - 400 ps
     - 4,000 ps
     - kernel engine
   * - ``ingress_ready``, ``status_data``, ``status_valid`` (out)
     - west, M4 M6
     - ``core_clk``
     - 400 ps, 4 fF
     - 4,000 ps, 8 fF
     - kernel engine
   * - ``fab_in_tdata``, ``fab_in_tvalid``, ``fab_in_tlast``, ``fab_out_tready`` (in)
     - north, M5 M7
     - ``fab_clk``
     - 450 ps
     - 4,000 ps
     - fabric port
   * - ``fab_in_tready``, ``fab_out_tdata``, ``fab_out_tvalid``, ``fab_out_tlast`` (out)
     - north, M5 M7
     - ``fab_clk``
     - 450 ps, 8 fF
     - 4,000 ps, 8 fF
     - fabric port
   * - ``scan_in[27:0]`` (in, M4), ``scan_out[27:0]`` (out, M6)
     - west, M4 M6
     - chains 0 to 25 ``core_clk``, 26 and 27 ``fab_clk``
     - 400 ps, 4 fF
     - 4,000 ps, 8 fF
     - tester
   * - ``scan_en`` (in)
     - west, M6
     - both
     - held at 0
     - 4,000 ps on each clock
     - tester
   * - ``scan_mode`` (in)
     - west, M4
     - static
     - held at 0
     - held at 1
     - tester
   * - ``core_rst_n``, ``fab_rst_n`` (in)
     - west M4, north M5
     - asynchronous
     - 909 ps inside, no hold check
     - 4,000 ps on each clock, with hold check
     - kernel engine, fabric port

In the layout run every port path meets its budget at every corner. The tightest are a tile's scan
output (``scan_out[19]``, 18.3 ps of setup slack at the slow corner) and ``fab_out_tready``, whose
path to the skid registers of the outbound FIFOs has 18.7 ps, so the fabric port must keep to its
450 ps. In func mode the reset ports are
asserted asynchronously and released through synchronizers, so their paths inside the block are
bounded by 909 ps from the port and have no hold check. In shift mode the constraints and the
hand-off SDC time both resets from both shift clocks with a 4,000 ps input delay and a hold check.

In the layout run's LEF the west pins lie at the height of the spine. From south to north they are the status group
(y = 116.2 to 132.1 um), ``core_clk``, ``core_rst_n``, ``scan_en`` and ``scan_mode`` (133.0 to
134.5 um), and the ingress group (135.4 to 151.3 um). The scan ports of each tile row lie beside the
row's lower half, and those of the top's own chains beside the logic row, over y = 5.3 to 277.4 um.
On the north edge the pins of shift ``s`` lie over its FIFO pair, at a pitch of about 30.8 um from
x = 7.5 um for shift 0 to x = 376.8 um for shift 11, with the inbound port in the pair's west half
and the outbound port in its east half. ``fab_clk`` (M7) and ``fab_rst_n`` (M5) lie at x = 192.0
and 192.2 um, between shifts 5 and 6. The LEF gives every pin's exact shape.

Stream rules
------------

After any core reset the kernel engine sends the shift values, the chunk length and the initial
coefficients before the first sweep. Each iteration is then a step-scalar packet followed by one
residual packet of chunk-length elements. The block accepts a packet header only when it is idle, so
the kernel engine can offer the next packet at once and needs no timer.

The spine issues an element only when every inbound FIFO holds its pair, and each inbound FIFO holds
128 pairs. The fabric must therefore keep the 12 inbound streams within 96 elements of each other,
counted in pairs accepted. A wider skew fills the FIFO of the leading shift while the spine waits
for the lagging one, and the block then waits for the fabric in every shift.

The fabric must deliver a sweep's pairs only after the previous sweep's updated pairs for the same
elements have been accepted at ``fab_out``. The block keeps no copy of the vectors, so the pair read
back must be the one that it wrote.

The chunk length reaches the fabric ports through a synchronizer, and each port takes it at the start
of a chunk. The first pair of the next chunk is transferred no earlier than 2 ``core_clk`` cycles plus
5 ``fab_clk`` cycles after the handshake of the chunk-length packet's payload word.

Resets
------

Each reset must be held low for at least 16 cycles of ``core_clk`` and 16 cycles of ``fab_clk``
(16 ns in func mode, 160 ns in shift mode), with both clocks running, because every register except
the reset synchronizers is reset synchronously. Both resets may be applied together, in any order
and overlap. ``core_rst_n`` is shared with the kernel engine and ``fab_rst_n`` with the fabric port.
After the release each synchronizer adds 2 cycles of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - Core reset alone
     - Fabric reset alone
   * - ``ingress_ready``
     - 0 during the reset. It rises 5 ``core_clk`` cycles after the release (3 with ``scan_mode``
       at 1), before the FIFO clears end, and with a held outbound port long before its word on
       offer and its void word leave. No element is issued until every FIFO's clear has ended, so
       nothing is lost.
     - No header is accepted from 4 ``core_clk`` cycles after ``fab_rst_n`` falls until, at the
       latest, 3 ``fab_clk`` plus 9 ``core_clk`` cycles after it rises. The rest of a residual
       packet in progress is still accepted and discarded.
   * - ``status_valid``
     - 0 during the reset
     - unchanged, and the next status packets carry the aborted flag
   * - ``fab_in_tready``
     - 0 from the fourth ``fab_clk`` edge after ``core_rst_n`` falls until the FIFO is cleared,
       then the rest of an interrupted inbound packet, including a first word on offer and not
       accepted when the core reset reaches the port, whether the port is open or already closed
       for a fabric reset's clear, is accepted and discarded up to and including its
       ``fab_in_tlast`` word
     - 0 during the reset and until the FIFO is cleared
   * - ``fab_out_tvalid``
     - new words of the old sweep up to the fourth ``fab_clk`` edge after ``core_rst_n`` falls,
       then a word on offer stays on offer until accepted, an open packet is closed by one void
       word (``tdata`` 0, ``fab_out_tlast`` 1), and the FIFO is cleared
     - 0 during the reset

A core reset clears the shift values, the chunk length, the coefficients and the frozen states. A
fabric reset alone keeps them and aborts the sweep in progress. The neighbours must keep this order:

* After a core reset, the fabric starts no new inbound packet until the kernel engine has configured
  the block again.
* The fabric discards a void word together with the rest of the packet that it closes.
* After a fabric reset alone, the kernel engine learns of the abort from the aborted flag of the
  next status packets. By then the next recursion has run, and only the elements whose updated
  pairs the fabric accepted are updated, so the block cannot repeat an aborted sweep.

Power
-----

The block has two supply ports, ``VDD`` and ``VSS``, each made of M9 straps 1.6 um wide that run
over the full height of the block at a pitch of 21.6 um. The 17 ``VDD`` straps start at
x = 16.48 um and the 18 ``VSS`` straps at x = 5.68 um, so the two alternate every 10.8 um. M8 and M9
carry power only, and the block routes signals on M1 to M7. The tile's supply pins are M6 straps,
which the top's grid joins.

Of the 3% static drop allowed on each rail, 0.5% is the tile's and 2.5% the top's, because the drops
of the two levels add. The drops of the run figures were computed on the workload's power at the
typical corner and 0.7 V, with every M9 strap held at the supply along its whole length. Each
``fakeregfile_128x64`` counts with about 8.3 mW, its typical Liberty power on the workload and the
plan's 2.5 mW added. Both levels meet their shares, and the sum is 2.065% on ``VDD`` and 2.010% on
``VSS``. The worst ``VDD`` drop of the top lies at the north-east FIFO macro
(``g_shift_11.u_fifo_out_11``) and the worst ``VSS`` drop at a ``fab_clk`` clock buffer in the
north-west. The figures hold only when the chip's grid feeds every strap. The plan computes the
top's drop from feed points along the straps under each bump of the chip's bump map, which has not
been given, so the figures will change with the real feed.

The power of the run figures comes from the testbench's sustained workload (5,064 ns, 2,277 nJ), with
every tile counted at the power of its own sign-off run. Clock power is 32.4 mW of it and leakage
3.3 mW. The FIFO macros' share rests on the typical-only model, so the total is an estimate.

Test
----

The block has full scan with 28 chains, each in one clock domain, so no lockup latch is needed.
Chain ``2t + c`` is chain ``c`` of tile ``t``. Chains 24 and 25 hold the top's ``core_clk``
registers and chains 26 and 27 its ``fab_clk`` registers. The chain lengths are in the run figures:
38,689 scan flops in all, and a full load takes 2,671 shift cycles, the longest chain. Chains 24,
25 and 27 invert between ``scan_in`` and ``scan_out`` and the others do not, because the scan flop of
the kit has only an inverted output. ``make check-scan-top`` shifted every chain of the layout run's
netlist (44,097 shift cycles in all), and every chain passed with the length and sense given here.

In shift mode both clocks run at 10 ns (100 MHz), and ``scan_en`` and ``scan_mode`` are held at 1.
``scan_in`` is launched and ``scan_out`` sampled with the 4,000 ps budgets of the port timing table.
In func mode both scan controls are 0.

Every clock gate takes ``scan_en`` on its test-enable pin, so each gated clock runs while
``scan_en`` is 1. When ``scan_mode`` is 1, each reset synchronizer passes its reset port straight
through, so the tester controls the resets directly, and after a core reset ``ingress_ready`` rises
2 cycles earlier than in func mode.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff`` from the final databases of both
levels. ``manifest.txt`` lists every file with its size and SHA-256 sum and the commit of the
checkout that wrote it. The layout run wrote the folder at its end, and its manifest names commit
9c445cd, with uncommitted changes, and 22 files. The change was the run's own layout picture in
``runs/``, which 7ebef62 commits.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - File
     - Contents and use
     - Rests on
   * - ``yapok_mscg.gds``, ``mscg_tile.gds``
     - layout of each level. The top's contains the tile's, but not the ``fakeregfile_128x64``
       layout, which the kit does not have, so the chip merges the macro's own layout.
     - final databases
   * - ``yapok_mscg.lef``
     - abstract (``write_abstract_lef``), 378.216 x 312.93 um, with the signal pins on the north and
       west edges and the supply pins on M9. M1 to M9 are blocked from x = 0 to 377.483 um and
       y = 0.841 to 312.93 um, which leaves the outer 0.733 um on the east and 0.841 um on the south
       open. The top's GDS has no shape in those strips but the outline on layer 235.
     - top's final database
   * - ``mscg_tile.lef``
     - the tile's abstract, as the top was built with it
     - tile's final database
   * - ``yapok_mscg.v``, ``mscg_tile.v``
     - scan-inserted netlists. The top's holds the 12 tiles and the 24 macros as cells, and the
       tile's netlist defines ``mscg_tile``.
     - final databases
   * - ``yapok_mscg_CORNER.lib``
     - timing model of the top at the slow, fast and typical corners, for timing the chip with the
       block as one cell (estimate). Its ``area`` (59,327 um2) is the area of the placed
       instances, not the outline, which the LEF gives.
     - the tile's view of the same corner, and the macro's typical Liberty at every corner
   * - ``mscg_tile_CORNER.lib``
     - timing model of the tile at each corner, as the top was timed with it, with a 300 ps
       transition limit on every data input pin
     - tile's final database
   * - ``yapok_mscg_CORNER.spef``, ``mscg_tile_CORNER.spef``
     - parasitics of each level's own nets, for timing the chip with the netlists. The tile's file
       is read once for each tile instance, with ``read_spef -path``.
     - OpenROAD extraction with the kit's rules
   * - ``yapok_mscg_MODE.sdc``, ``mscg_tile_MODE.sdc``
     - constraints of the ``func`` and ``shift`` modes in ps and fF, for timing the netlists
     - the project's constraints of each mode

Each timing model is written by ``write_timing_model`` in a session of its own corner, because with
several corners loaded every view takes the slow clock-to-output. The session reads the clocks
alone, without driver, uncertainty, derate or exceptions, which the chip applies itself. The scan
controls are left free, so the arcs cover both modes. The top's arcs through the FIFO macros rest on
the macro's typical model, without the 10% derate that sign-off adds to it, so the top's views are
estimates.

The kit's extraction rules hold one process corner, so the three SPEF files of a level come from one
extraction and differ only in their date line. The SDC files are the mode constraints as read on
the final database with its parasitics at the slow corner and written out again. Their port delays
name as reference pin the clock pin of one port register, which the project's constraints choose to
stand for the mean clock arrival of the port registers.
