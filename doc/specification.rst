Specification
=============

Yapok-MSCG is the multishift conjugate-gradient update engine for the overlap operator's sign
function. One conjugate-gradient solve on the squared kernel serves all shifts, and on each iteration
the block updates the solution vector x and the direction vector p of each shift from the new
residual and the step scalars. The residual and the scalars arrive from the neighbouring Wilson-kernel
engine on ``core_clk`` (1.0 GHz). The (x, p) pairs arrive from the fabric and return to it on
``fab_clk`` (1.1 GHz, asynchronous to ``core_clk``). The block sustains one residual element per
``core_clk`` cycle, which is 12 solution and 12 direction updates per cycle.

The block has two levels. The top, ``yapok_mscg``, holds the ingress, the spine register, 24 FIFOs on
``fakeregfile_128x64`` macros (one inbound and one outbound per shift) and the status egress. The tile,
``mscg_tile``, is a hardened partition placed once per shift (``u_tile_0`` to ``u_tile_11``). It holds
the coefficients of its shift and three FMA units. The shift count is ``NUM_SHIFTS`` in ``mscg_pkg``,
12 as planned, with 10 to 16 accepted, and trial synthesis sets the final tile and die size. The ports,
packets, arithmetic and resets as seen from outside are specified in the interface chapter, and the
rules for the neighbours are in the integration notes.

Data flow
---------

The ingress (``mscg_ingress``) parses the packets on ``ingress_data``. Configuration and step-scalar
words leave it as command words on a broadcast command bus with one select bit per tile. Residual
elements enter a 4-entry skid buffer, which covers the round trip of the registered ``ingress_ready``.

The spine (``mscg_spine``) sits in the middle of the tile array. It issues an element when the skid
buffer holds one and each inbound FIFO holds the matching pair. The pairs are counted as inbound
credits from the write count that each inbound FIFO returns through its synchronizer, so a slow fabric
produces bubbles and no FIFO is read while empty, and the end of a chunk needs no special case.
For each issued element the spine sends one read request to all inbound FIFO readers, and the residual
follows through a delay line as long as the reader, so that the residual and the 12 pairs reach the
tile ports in the same cycle. The spine register drives the residual with its valid bit, the stall
bit, the abort bit and the command bus to all tiles (``bcast_`` ports).

Each pair passes a channel register on its way from the logic row to the tile. For the third tile row
it is a pipeline stage in the channel, and for the first two rows it is a pad stage in the logic row,
so the inbound latency is the same for all positions. Each tile computes the updated pair with
``x' = fma(alpha_s, p, x)``, ``t = mul(beta_s, p)`` and ``p' = fma(zeta, r, t)`` on its three FMA
units. Inside the tile the residual waits 4 cycles to meet ``t``, and ``x'`` waits 4 cycles to meet
``p'``. The updated pair leaves the tile from its ``vout_`` register, passes a further channel register
for the third row, and is written to the outbound FIFO. The fabric side of the outbound FIFO counts
``fab_out_tlast`` against the chunk length, because a macro word has no spare bit for it.

A step-scalar packet starts the coefficient recursion in all tiles, and each tile then reports its new
zeta. ``mscg_status`` collects the reports and sends the status packets in shift order.

Stall and hold
--------------

The global stall comes from outbound backpressure only. Each outbound FIFO writer registers a flag when
fewer than 16 of its entries are free, and the spine registers the OR of the 12 flags into the stall
bit of the spine register (edge E0). The tiles, channel registers, FIFO readers and FIFO writers each
register the stall at their input (E1) and drive replicated hold registers (E2), whose outputs are the
enables of the clock gates. The element registers do not load at edge E3, 3 cycles after the stall
leaves the spine register. Every register that carries an element (the residual, a pair, a valid bit
or a value of the update pipeline) holds on that same edge, in the tiles and in the top, and all of
them resume together. An element is therefore neither lost nor repeated, including one that sits next
to an empty stage.

The stall and abort bits themselves are not held. The command path, from the ingress through the
spine to the tile's coefficient registers, is not held either, and neither is the recursion. The
header acceptance rule of the interface chapter keeps commands and elements apart in time, so the
recursion always starts on empty FMA units. In the tile, ``mscg_hold`` forces the FMA units' enables
while a recursion runs.

The threshold of 16 free entries follows from the words that can still be written after it is crossed.
The table counts edges from the write W that leaves 15 entries free.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Event
     - Words written
   * - W + 1
     - flag register in the FIFO writer
     - 1
   * - W + 2, W + 3
     - stall generation, spine input register and spine register (E0)
     - 2
   * - W + 4, W + 5
     - stall input register (E1) and hold registers (E2)
     - 2
   * - W + 6
     - first held edge (E3), writes masked
     - 0

At most 5 words are written after W. The register stages between a tile's output and the macro write
(the third row's channel register and the writer's input register) hold their words and write them
when the hold ends, so they are counted as well, for 7 words in all. Of the 15 free entries, at least
8 remain, which is the margin for stages added to the stall path during implementation. The free count
is taken with the read pointer after its synchronizer, so it can only understate the room.

Coefficient recursion
---------------------

The recursion follows the operation order of the interface chapter. Each result is forwarded from the
unit's output to the issue registers, so a dependent operation waits one FMA latency of 4 cycles.
``c1 = mul(zeta_prev, alpha_prev)`` takes a free slot beside ``c2`` and ``c4``, and ``c3`` goes beside
``c5``. The longest chain is listed below, counted from the handshake of the last scalar word.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Operations
     - Cycles
   * - ingress parse, spine and tile command registers, operand issue register
     - \-
     - 6
   * - ``c1``, ``c2``, ``c4`` on the three units
     - 1 FMA
     - 4
   * - ``c5`` beside ``c3``
     - 1 FMA
     - 4
   * - ``den``
     - 1 FMA
     - 4
   * - reciprocal seed from the 128-entry table (``mscg_recip_seed``)
     - table
     - 1
   * - two Newton steps, ``e0``, ``y1``, ``e1``, ``y2``
     - 4 FMA
     - 16
   * - ``q``
     - 1 FMA
     - 4
   * - ``q2`` beside ``zeta_new`` and ``alpha_new``
     - 1 FMA
     - 4
   * - ``beta_new``, then the coefficients are written and ``stat_ready`` pulses
     - 1 FMA
     - 4
   * - total
     - 10 FMA
     - 47

New coefficients are ready in all tiles 47 cycles after the last scalar word, 13 cycles inside the
bound of 60. The report then takes 1 cycle to the top's register and up to 3 cycles to the status port,
so the first status word is presented after at most 51 cycles. The chain holds 10 dependent FMA
operations beside 7 fixed cycles, so each cycle of FMA latency costs 10 cycles of the bound. With a
latency of 5 the coefficients would take 57 cycles and the first status word 61, so the latency is
fixed at 4, and deeper pipelining cannot recover the bound. The recursion starts only on an idle block
and does not hold for the stall, so the count has no exception for stalls or fabric bubbles.

A frozen tile skips the recursion and reports at once. A tile whose ``c1`` is zero is frozen before
any result of the recursion reaches its coefficients.

Status unit
-----------

``mscg_status`` stores each tile's zeta and frozen bit on the tile's report and sends the round's
packets in shift order, two words per shift. A word is loaded into the status port
(``mscg_status_port``) when the head shift has reported and the port's skid register is empty. The
port is a registered-ready skid stage.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Register
     - Function
   * - ``status_data``, ``status_valid``
     - output register, which drives the port and holds its word until ``status_ready`` accepts it
   * - ``skid_data``, ``skid_valid``
     - skid register, which takes the loaded word while the output register is held and passes it
       on at the next handshake
   * - ``status_empty``
     - high when no round is active and the port holds no word, read by the ingress before it
       accepts a header

Because a word is loaded only while ``skid_valid`` is 0, the load condition depends on registers
alone. A word loaded while the output register is free goes straight to it. The skid register
therefore adds no cycle to the first word of a round, and with ``status_ready`` high the port sends
one word per cycle.

No input port may reach the enable of a clock gate through logic. An inferred gate's clock pin is
reached well ahead of the registers it gates, and an input that arrives after its input delay cannot
meet the enable's setup. The top's sign-off run on the layout of 071e27e missed setup by 105.5 ps at
the slow corner because ``status_ready`` reached such an enable through the load condition.
``status_ready`` now reaches the port's own registers only. The ingress packet counter, whose enable
``ingress_valid`` reaches, is kept in ``mscg_ingress_port``. Synthesis leaves both port modules out of
inferred clock gating, and ``make check-gate-enables`` holds the synthesized netlists of both levels
to the rule.

Tile
----

Each tile input is registered at the port and each tile output comes from a register, so no path
crosses the tile boundary combinationally. The estimate is 26,000 cells, about 3,000 of them
flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Unit
     - Contents
   * - ``mscg_fma`` (3)
     - Binary32 FMA with 4 register ranks and no reset. Radix-4 modified Booth encoding of the 24-bit
       significands (``mscg_booth_encoder``), a Dadda tree (``mscg_dadda_tree``), a 3:2 row for the
       aligned addend, a parallel-prefix adder (``mscg_prefix_adder``) with leading-zero
       anticipation (``mscg_lza_predictor``), normalisation and rounding (``mscg_fma_round``). The
       multiplier follows "Framework-based Arithmetic Datapath Generation to Explore Parallel Binary
       Multipliers", Section II.
   * - ``mscg_recip_seed``
     - 128-entry seed table of the reciprocal, indexed by fraction bits 22:16
   * - ``mscg_recursion``
     - sequencer of the recursion schedule, with forwarding and the freeze checks
   * - ``mscg_update``
     - element issue, the 4-cycle delay lines and output pairing
   * - ``mscg_hold``
     - stall and abort input registers and the replicated hold registers
   * - ``mscg_coef``
     - command decode, shift value and coefficient registers, frozen state
   * - ``mscg_clock_gate``
     - clock gate wrapper of the ASAP7 integrated clock gate

.. list-table:: Tile ports
   :header-rows: 1
   :widths: 24 10 8 58

   * - Port
     - Width
     - Dir.
     - Function
   * - ``core_clk``, ``core_rst_n``
     - 1
     - in
     - clock, and the synchronized core reset from the top (synchronous, active low)
   * - ``bcast_valid``, ``bcast_data``
     - 1, 32
     - in
     - residual element and its valid bit
   * - ``bcast_stall``, ``bcast_abort``
     - 1
     - in
     - stall and abort bits from the spine register
   * - ``bcast_cmd_valid``, ``bcast_cmd_code``, ``bcast_cmd_data``
     - 1, 4, 32
     - in
     - command word (``CMD_*`` in ``mscg_pkg``)
   * - ``bcast_sel``
     - 1
     - in
     - this tile is addressed by the command (set in all tiles for the step scalars)
   * - ``vin_valid``, ``vin_data``
     - 1, 64
     - in
     - inbound pair {p, x}, in the same cycle as the residual
   * - ``vout_valid``, ``vout_data``
     - 1, 64
     - out
     - updated pair {p', x'}
   * - ``stat_ready``
     - 1
     - out
     - one-cycle pulse when the recursion has finished or was skipped
   * - ``stat_zeta``, ``stat_frozen``
     - 32, 1
     - out
     - zeta and frozen state after the recursion, valid from ``stat_ready`` on
   * - ``stat_busy``
     - 1
     - out
     - an element is in the tile up to its FMA outputs, or a recursion runs
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 2, 2
     - in, in, out
     - scan enable and the tile's 2 chains, stitched by the flow

A command is acted on only with ``bcast_cmd_valid`` and ``bcast_sel``. ``CMD_BETA_K`` latches
``beta_k`` and starts the recursion. ``CMD_INIT`` is followed by the six single-value commands when an
initial-coefficients packet carries values.

Top
---

The top estimate is 16,000 cells, for 328,000 in all (12 x 26,000 + 16,000).

The shift count is set by the cell count of both levels. The sign-off command counts 331,400 logic
cells at 12 shifts (24,962 in each tile and 31,856 in the top, without buffers, inverters and tie
cells), 1.0% over 328,000, and 11 shifts would give about 303,800. Both levels' placements of commit
8c8b892 hold 350,680 cells with the placer's buffers and ties, and the routed layouts 394,853 with the
clock trees and hold buffers. By those two counts 11 shifts would come nearer, but 11 shifts would
also give 22 FIFO macros against the 24 that the block is required to have, one inbound and one
outbound per shift. ``NUM_SHIFTS`` therefore stays at 12. Most of the excess over the estimate lies
in the top: each shift's FIFO pair takes 2,169 synthesized cells of control, port registers and held
macro stages, the macros' write masks take 1,536 tie cells, and hold repair on the routed top added
about 10,000 buffers.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Unit
     - Contents
   * - ``mscg_ingress``
     - packet parser, 4-entry skid buffer, ``ingress_ready``, chunk length register, packet
       counter (``mscg_ingress_port``)
   * - ``mscg_spine``
     - element issue, inbound credits, stall generation, abort, FIFO clear request, command bus,
       broadcast registers, idle tracking for header acceptance
   * - ``mscg_channel``
     - held pair register in the logic row or a channel
   * - ``mscg_fifo_in``, ``mscg_fifo_out`` (12 each)
     - macro wrapper, Gray pointers, synchronizers, clear handshake, AXI4-Stream port registers,
       read and write pipelines, tlast count
   * - ``mscg_status``
     - zeta collection, sticky flags, 24-word status buffer, skid stage at the status port
       (``mscg_status_port``)
   * - ``mscg_reset_sync``, ``mscg_sync``
     - 2-flop reset synchronizer with the scan bypass, and 2-flop synchronizer
   * - ``mscg_clock_gate``
     - clock gate wrapper
   * - ``mscg_regfile``
     - wrapper of ``fakeregfile_128x64``, with ``wmask_in`` tied to all ones

Each FIFO uses one macro, with its write clock in the producer's domain and its read clock in the
consumer's. The pointers are 8 bits wide (7 address bits and a wrap bit) and cross the clock boundary
in Gray code through 2-flop synchronizers. The rules below keep the macro free of collisions and make
it a held stage.

* A word becomes readable only after its write pointer has crossed the synchronizer, so the macro never
  reads an address in the cycle in which it is written.
* During a hold the outbound writer masks its write, and the write pointer moves only on an unmasked
  write.
* During a hold the inbound reader repeats its last read address, so the macro output still presents
  the same word when the hold ends.
* A read slot of an inbound FIFO is released to the fabric side only after its word has been taken by
  the first register behind the macro on an edge that is not held.
* ``fab_in_tready`` falls when fewer than 4 entries are free, which covers the word being written, the
  word in the port register and the word that the registered ready still admits.
* The outbound reader stops while the macro output, two skid entries and the port register hold three
  words, so each word read has a place whatever ``fab_out_tready`` does.

The macro's only Liberty view is typical, so its timing is derated by 10% at sign-off, and figures
that rest on it are estimates.

Floorplan
---------

The die is a rectangle with a band of FIFO pairs along the north edge, a logic row under the band, and
the tiles in 4 columns and 3 rows below. Tile ``n`` stands in column ``n / 3`` and row ``n % 3``, row 0
being the one under the band. A 12 um strip on the west edge holds the ingress and the status unit, and
the spine lies in the middle vertical channel at the height of the middle row. The sizes are derived
as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Item
     - Derivation
     - Figure
   * - tile scan flops
     - 3,000 x 0.3645 um2
     - 1,094 um2
   * - other tile cells
     - 23,000 at 0.12 um2 on average (full adders, XOR, AOI cells, buffers)
     - 2,760 um2
   * - tile core
     - 3,854 um2 / 0.58 utilization
     - 6,650 um2, about 82 x 82 um
   * - FIFO pair width
     - 2 x 8.36 um + 14 um strip
     - 30.7 um
   * - column pitch
     - 82 um tile + 12 um channel, holding 3 pairs (92.2 um)
     - 94 um, pairs at 31.3 um
   * - core width
     - 12 um west strip + 4 x 94 um, less the half channel east of the last column
     - 382 um
   * - core height
     - 3 x 82 um + 2 x 12 um channels + 12 um logic row + 33.6 um band
     - 315.6 um
   * - aspect ratio
     - 382 / 315.6 (1.0 to 1.3 allowed)
     - 1.21
   * - spine to the outer tiles
     - 100 um across to the outer column, 94 um to the outer row, with detours in the channels
     - about 215 um

With a core margin of 1.08 um on each side the die is 384.4 x 317.8 um. Each column's 3 pairs lie above
it and span the column and half of each channel beside it. Channels are planned a little under 12 um,
because snapping the tiles to the routing tracks can move them by up to one pitch.

In a pair the inbound macro is mirrored so that its pins face east and the outbound macro faces west.
The strip of about 14 um between them holds the port registers and the hold buffers. The logic row of
about 12 um holds the pointers, synchronizers and read and write registers. The fabric pins of a pair
lie on M5 and M7 directly above it. ``ingress_*``, ``status_*``, ``core_clk``, ``core_rst_n`` and the
scan ports are on the west edge, and ``fab_*`` on the north edge.

The columns east of the spine are mirrored so that the ``bcast_`` pins of all tiles face the spine. The
``vin_`` and ``vout_`` pins lie on each tile's north edge. The tile routes on M1 to M6, so the only top
signal layer over a tile is M7, which is vertical. The buses to the second and third rows run on M7
over the tiles and through the channels, with their channel registers in the channels, and horizontal
top wiring runs in the channels. The top routes signals on M1 to M7, and M8 and M9 carry power.

Timing budgets
--------------

Setup and hold are checked in both modes at the slow corner (SS, 0.63 V, 100 C) and at the fast
corner, with 30 ps setup uncertainty, 8 ps hold uncertainty and a 5% OCV derate. The port budgets of the
block are in the integration notes. The budgets across the tile boundary are below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Path
     - Budget, of 1,000 ps
   * - spine register to tile port, about 215 um
     - 550 ps
   * - tile port to the first register
     - 250 ps
   * - uncertainty (30 ps), late derate on 800 ps (40 ps), skew (up to 100 ps), setup
     - 200 ps
   * - tile output register to tile port
     - 500 ps, leaving 500 ps for the wire to the channel register or FIFO writer
   * - spine to the farthest FIFO reader, about 300 um
     - 700 ps, in one cycle

The tile constraints set a 550 ps input delay and a 500 ps output delay at the mean clock arrival of
the tile's registers. The stall leaves the spine register on the same path as the residual. Inside the
tile, the fanout from the stall's port register to the clock-gate enables is split over the replicated
hold registers, which take one full cycle.

The top's flow times each tile through the tile's Liberty view of the corner. The view gives each
input pin one setup and one hold value, computed from an ideal transition at the pin and without the
derate on the tile's own cells, so a path into a tile whose first cells inside it are slow at the
transition that the top brings can read better through the view than in the flat netlist. The
post-route stage therefore ends with a flat round: both levels' netlists are linked flat on the
flow's parasitics, the top's cells on paths under 3 ps of setup at SS, in either mode, are swapped
from LVT to SLVT, and a swap is made only where hold at FF in both modes stays at 2 ps or more, or no
worse than it was, through the cell and the drivers of its inputs.

Clocks
------

``core_clk`` enters on the west edge and ``fab_clk`` on the north edge. The insertion delay is planned
at the slow corner, with the port's driver (``BUFx4_ASAP7_75t_L``) and the 5% late derate counted.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Planned
     - Limit
   * - ``core_clk``, port to each tile's clock pin
     - about 270 ps
     -
   * - ``core_clk``, inside the tile
     - about 230 ps
     -
   * - ``core_clk``, port driver
     - about 20 ps
     -
   * - ``core_clk``, total
     - 520 ps
     - 595 ps
   * - ``core_clk`` skew across tiles and top
     -
     - 100 ps
   * - ``fab_clk``, north band only
     - 300 ps
     - 350 ps

The top's registers lie in thin channels between the tiles, in the logic row and in the band, and
the tree builder's H-tree joined them across the tiles with long leaf wires. The top's ``core_clk``
tree is therefore built in three parts, and a flat timing run across both levels checks the result.

* Every sink of ``core_clk`` hangs on the tap buffer of its zone: a vertical channel segment at the
  height of a row of tiles, a horizontal channel segment between two tiles, or one eighth of the
  logic row and band. Clock gates stand at the register of their gated net nearest the center, and
  get taps apart from the plain registers of their zone. The tile clock pins of each channel and row
  form a zone of their own.
* The tree builder builds the trees below the taps of more than eight pins and below the clock
  gates. Smaller taps drive their pins directly.
* A trunk runs from the port up and down the west strip and east along the two horizontal channels
  and the logic row, with a buffer every 80 um. Each zone branches off the nearest trunk node through
  a buffer of its own and follows its channel. The latest sink of each branch is then measured (a
  tile's registers at its pin plus the internal latency of the tile's Liberty view), and each branch
  is padded with buffers beside its tap until it arrives with the latest branch.

Clock wires are estimated on M5 instead of with the platform's default resistance. Once the tree
stands, the top's scan chains are stitched again in the same flops, in the order of the nets that
clock them, so that consecutive flops share a leaf. The macro clock pins are joined to the tree after
it is built, so that the tree builder does not make a separate macro tree. The macro hold requirement
of 50 ps at every corner is met by clocking each macro ahead of its drivers, and by delay cells where
that lead falls short. The registers of the tiles and the top are held within the 100 ps skew limit,
and the macro clock pins are not: with them the skew of ``core_clk`` exceeds the limit (see the
integration notes, Run figures), and this requirement is not met. The post-route stage's flat round
narrows that spread from both ends: a register of the top that arrives after the tiles' latest
register has its clock gate, the one LVT cell of its branch, swapped to SLVT, and the earliest macro
clock pin is taken later by swapping its own clock buffer to LVT, each where setup and hold allow.

In the flow each macro clock pin gets a clock buffer of its own, placed beside the nearest branch of
the same clock whose fast-corner arrival is at least 75 ps earlier than that of the register leaf
nearest the macro. The buffer keeps the wire to the macro off the branch. Hung directly on a branch,
several macros added a long wire to it and delayed the registers below it by up to 1 ns. Hold repair
then adds delay cells wherever the lead does not cover the macro's hold.

Power and threshold voltage
---------------------------

The tile grid has M1 and M2 rails with M5 and M6 straps, and its supply pins are the M6 straps. The top
grid has M1 and M2 rails with M5 and M6 straps in the band, the logic row, the channels and the west
strip, M5 and M6 straps over each macro to reach its M4 supply pins, M7 straps over the tiles joined to
their M6 pins, and M8 and M9 from the bumps. The M5 pairs of the top stand 2.7 um apart, because a
pair that falls inside a macro's halo leaves the edge of a strip on its M1 and M2 rails alone. The M8
straps alternate between the rails every 5.4 um, so that both rails have four straps across the band.

The static drop allowed on each rail is 3%, and since the drops of the two levels add, it is split as
0.5% for the tile and 2.5% for the top. Each macro is taken at 2.5 mW. A pair draws 5.0 mW from its
macros over a footprint of 30.7 x 33.6 um (1,032 um2), or 4.8 W/mm2, and the band's grid is planned for
5.4 W/mm2 per pair, which leaves about 0.6 mW for the strip's port registers and hold buffers. The top's
drop is computed from feed points along the straps under each bump of the chip's bump map. Until the
bump map is given, sign-off feeds the grid from all of its M9 pin shapes. Sign-off adds the 2.5 mW to
the power that the macro's typical model gives for the workload (5.8 mW), so its drop figures count
8.3 mW per macro and are estimates.

Cells are LVT, with SLVT on critical paths, up to 32% of the cells at each level. Flip-flops stay LVT,
and only the LVT and SLVT libraries are loaded. The clock buffers of the top's tree are SLVT: the
tree builder's buffers below the taps, the trunk, the taps, the pads and the macro clock buffers.
The post-route stage swaps a clock buffer below a clock gate to LVT only where a hold miss needs a
later launch clock (none in the current layout). Its clock round (see Clocks) swaps the clock gates
of the top's latest registers to SLVT and the earliest FIFO macro's clock buffer to LVT.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asserted asynchronously and released through ``mscg_reset_sync``,
a 2-flop synchronizer in the clock domain of that reset. The synchronizers' flops are the only
registers with an asynchronous reset. All other registers are reset synchronously, because no ASAP7
scan flop has an asynchronous reset, and pure data registers have no reset while their valid bits
do. Each domain also sees the other domain's synchronized reset through a 2-flop synchronizer
(``mscg_sync``), so a register of the other domain takes a reset's assertion only on a synchronous
input: the fabric sides of the FIFOs take the core reset from ``u_core_reset_fab_sync``, and the core
domain takes the fabric reset flag from ``u_sync_fabric_reset``. ``make check-reset-cones`` holds the
RTL to this rule. The tiles take the synchronized core reset from the top.

The outbound FIFO's core side restarts its pointers from its clear flag, one ``core_clk`` cycle after
a core reset sets the flag. The core reset and the clear flag therefore reach the fabric side before
the restarted write pointer does, and the fabric side has stopped reading when it sees the pointer
fall.

A fabric reset reaches the core domain as a level. The spine then drives ``bcast_abort`` through the
same three stages as the stall, which clears the valid bit of each element in the tiles, channel
registers, FIFO readers and FIFO writers. The spine clears its inbound credits, and the ingress
discards the rest of the residual packet. The spine holds the FIFO clear request until the abort has
passed the writers.

Each FIFO side leaves its clear through a handshake. The core side stays in clear, with its request
raised, until the fabric side has acknowledged through the synchronizers and the clear request has
fallen, so the two pointers restart together. The request is raised only after the acknowledge of the
previous handshake has fallen, so that a stale acknowledge cannot end a clear early. After a core reset
alone the outbound fabric side first completes the word on offer and, for an open packet, the void
word, and only then acknowledges.

The minimum reset length is set so that the reset is still asserted when the clear of each FIFO has
started on both sides. Each reset released on any cycle of a transfer between the clocks then leaves
the FIFOs in one state, whatever the order in which the two domains see the release. The longer chain
is that of a fabric reset.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Step of a fabric reset, worst phase
     - ``core_clk``
     - ``fab_clk``
   * - fabric reset synchronizer asserts, fabric-side registers clear at the next edge
     -
     - 1
   * - core domain's 2-flop synchronizer of the fabric reset, with 1 cycle of phase
     - 3
     -
   * - spine register drives ``bcast_abort``
     - 1
     -
   * - abort through the three stages to the last element valid bit
     - 3
     -
   * - FIFO clear request register, core-side clear, handshake request
     - 3
     -
   * - clear request through the fabric side's 2-flop synchronizer, with 1 cycle of phase
     -
     - 3
   * - total
     - 10
     - 4

The steps are added in series, although the spine raises the clear request beside the abort, so the
sum is an upper bound. A core reset clears the core registers, tiles included, at the first
``core_clk`` edge. It reaches the fabric sides through ``u_core_reset_fab_sync`` and closes the ports
with their state and port registers, 4 ``fab_clk`` cycles at most with 1 cycle of phase, or 3.6 ns in
functional mode. The fabric reset's chain is 13.6 ns in
functional mode, or 14 cycles when each step is counted in cycles of the slower clock. The minimum of
16 cycles of each clock leaves 2 cycles of margin. It is 16 ns in functional mode (16 cycles of
``fab_clk`` are 14.5 ns, also above the chain) and 160 ns in shift mode. After the release the reset
synchronizer adds 2 cycles, and the clear handshake then completes before ``fab_in_tready`` rises.

Scan and modes
--------------

The design has full scan and clock gating. Flip-flops are replaced by scan flops before floorplanning,
and the chains are stitched after global placement. Each chain lies in one clock domain, so no lockup
latch is needed. Each tile has 2 chains, and the top logic has 4 (2 on ``core_clk`` and 2 on
``fab_clk``), 28 in all. Clock gates take ``scan_en`` on their test-enable pin. When ``scan_mode`` is
1, each reset synchronizer passes its reset port straight through, so the tester controls the resets.

.. list-table::
   :header-rows: 1
   :widths: 12 28 12 12 36

   * - Mode
     - Clocks
     - ``scan_en``
     - ``scan_mode``
     - Port budgets
   * - ``func``
     - ``core_clk`` 1.0 ns, ``fab_clk`` 0.909 ns
     - 0
     - 0
     - as in the integration notes
   * - ``shift``
     - both 10 ns
     - 1
     - 1
     - 4 ns in and out, on all ports

The flow's constraints leave ``scan_en`` and ``scan_mode`` free, so that synthesis and repair see both
the functional and the shift paths, and because OpenSTA passes no clock edge through an ASAP7 clock
gate whose test enable is held at 1. The sign-off modes hold the scan controls by case analysis. In
``func`` both are 0. In ``shift`` the case value 1 is set on the enable pins of the scan flops, and the
clock gates' test enables are left free, so the shift paths are timed through the gated clocks.

Verification
------------

The reference model is the SystemVerilog package ``mscg_model_pkg``, a set of bit-exact functions for
the FMA, the multiply, the reciprocal seed, the recursion and the element update, which the testbench's
scoreboard calls. Its FMA is checked against the host C library's ``fmaf`` on the committed vector file
``tests/cases/fma_vectors.txt``, which ``tests/gen_fma_vectors.c`` generates. The same file checks
``mscg_fma`` by itself.

The self-checking testbench ``yapok_mscg_tb`` drives the top ports, checks each shift's output stream
and each status packet against the model, and checks the AXI4-Stream rules on all fabric ports with
assertions. A run is selected with ``+test=NAME``. Each run drives both resets low before the first
clock edge and releases them after the minimum length. The falling edge is needed because the reset
synchronizers clear asynchronously. With the resets low from time zero, a gate-level simulation from a
random state would keep the synchronizers at their start values until the first clock edge.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Coverage
   * - ``workload``
     - sustained sweeps with the fabric always ready, printing ``FIGURE elements_per_cycle``, and the
       activity for power analysis
   * - ``stalls``
     - stalls of 1 and 10 cycles on each shift with the inbound FIFOs full, inbound gaps of 4
       cycles just before each stall, and the same stalls in a sweep whose elements alternate
       between special operands (NaN residual, infinite ``p``) and finite ones
   * - ``bubbles``
     - fabric bubbles, one shift at one pair per 8 cycles at the end of a sweep, a step-scalar packet
       right behind its sweep, a 40-cycle stall across the end of a sweep
   * - ``chunks``
     - chunks of 1 and 8 elements back to back, ``status_ready`` low across two iterations
   * - ``converge``
     - a shift whose zeta underflows, a freeze command, the zero ``c1`` case loaded by an
       initial-coefficients packet, freeze and initial-coefficients packets right behind a sweep
   * - ``arith``
     - arithmetic limits (zeros, subnormals, infinities, NaN, overflow, ``den`` near
       2\ :sup:`126` and 2\ :sup:`-126`), recursions in which ``sigma * alpha_k`` is exactly
       -(192 + s)/256 on shift s, so that ``c2`` cancels to about 1/4, and 16 recursions from
       ``tests/cases/cancel_vectors.txt`` in which ``c2`` cancels about twelve places on every shift
   * - ``fma_corners``
     - operands aimed at the FMA units' corners in every tile (overflow boundary, massive
       cancellation, rounding decided by the sticky bit, long carry chains, every normalisation
       shift), an addend 68 or 69 places below the product whose lowest set bit alone decides the
       rounding, the reciprocal seed at the exponent limit, a missing ``fab_in_tlast`` on each
       shift, and stalls while every other shift is frozen
   * - ``core_reset``
     - core reset alone in mid-traffic at the minimum length, with a blocked outbound port, an
       inbound port in mid-packet, the first pair of the next inbound packet waiting with
       ``fab_in_tready`` low at an open port and at a port still closed for a fabric reset's clear
       (a core reset 2.5 ns after the fabric reset's release), and an access in the first cycle
       after the reset
   * - ``fab_reset``
     - fabric reset alone at the minimum length while streaming and during a stall, then a full sweep,
       and an access in the first cycle after the reset
   * - ``resets``
     - both resets together at the minimum length, in any order and overlap, from a random state and in
       each cycle of a transfer between the clocks, each reset in each of 24 cycles after the
       inbound handshake of a lone pair, a second core reset in each cycle of the FIFO clear
       handshake that follows the first, and a core reset with ``scan_mode`` set, in which
       ``ingress_ready`` must rise 2 cycles earlier than in functional mode because the
       synchronizers are bypassed
   * - ``status_stall``
     - step scalars during a stall longer than 60 cycles, and ``status_ready`` held low
   * - ``random``
     - random packets, chunk lengths, fabric gaps and backpressure, checked against the model

The reset tests are listed below against the rules of the Resets section. Every run starts with
both resets asserted before the first clock edge and held for the minimum length, and the gate-level
runs of the sign-off repeat every run from three random states and from all ones.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Test
     - Run
   * - core reset alone, in mid-traffic
     - ``core_reset``: during a sweep with an outbound port held, during a recursion, with full
       inbound FIFOs under a stall, and with the next inbound packet's first pair waiting at open
       ports and at ports still closed for a fabric reset's clear. In ``core_reset`` and ``resets``
       every core reset is checked against the latency of the Resets table of the interface:
       ``fab_in_tready`` 0 from the third ``fab_clk`` edge after ``core_rst_n`` falls, no new word
       loaded into an outbound port after that edge, one void word for an open packet, and no
       inbound port open before the ninth ``fab_clk`` edge after the release
   * - fabric reset alone, in mid-traffic
     - ``fab_reset``: while streaming, during a stall, and while idle
   * - access in the first cycle after a core reset
     - ``core_reset`` and ``resets``: the ingress offers the next packet in the first cycle after
       the release
   * - access in the first cycle after a fabric reset
     - ``fab_reset`` and ``resets``: every inbound port offers its next pair in the first
       ``fab_clk`` cycle after the release
   * - minimum length
     - every reset of every run is held for 16 cycles of each clock
   * - inbound ports after the clear
     - every run: after each release, every ``fab_in_tready`` must rise again on the same ``fab_clk``
       edge
   * - both resets together
     - ``resets``: at a random point of random traffic, in reset cases of kind 2, and in the lone
       pair's sweep
   * - random start state
     - ``resets``: both resets at a random point of random traffic, and the sign-off's gate-level
       runs from random states
   * - each cycle of a transfer between the clocks
     - ``resets``: each reset 0 to 7 cycles into a stream of Gray-coded pointer updates, each
       reset 0 to 23 cycles after the inbound handshake of a lone pair, and a second core reset in
       each cycle of the clear handshake. With the residual word waiting, the lone pair's output
       word raises ``fab_out_tvalid`` 30 to 32 ``fab_clk`` cycles (27 to 29 ns) after that
       handshake. The offsets of a core reset and of both resets count ``core_clk`` cycles and
       span the path from the write into the inbound FIFO to the write into the outbound FIFO.
       Those of a fabric reset count ``fab_clk`` cycles and end at the tile's output. No offset
       reaches the outbound pointer's crossing into ``fab_clk`` or the read to the port.

``FIGURE elements_per_cycle`` is the number of residual elements accepted at the ingress in a window of
4,000 consecutive ``core_clk`` cycles, divided by 4,000. The window starts 128 cycles after the
handshake of the residual header, in a sweep of at least 4,200 elements whose output words are all
checked. Every run that sends step scalars prints ``FIGURE recursion_cycles`` once, with the largest
count that it saw, measured at the ports from the handshake of the scalars' last word to the first word
of the status packets.

An assertion in ``mscg_update`` checks that every element register holds on the third edge after the
stall leaves the spine, and that it moves on each edge that is not held. Further assertions in the
tile check that a recursion never meets an element and that the FMA units hold with the element
registers.

The project's scripts cover the scan shift simulation through all chains, a short four-state
simulation in which no control output is unknown after reset, flat timing across both levels, the
insertion delay and skew across tiles and top, the sum of the two levels' static drops, and the rule
that no input port reaches a clock gate's enable.

RTL freeze
----------

The RTL is frozen at commit fb0a571, after both levels were routed to GDS and taken through the
whole sign-off run, the flat timing, the scan shift, the reset and the layout checks. Its last
changes were the Dadda tree's constant slots, which removed tie cells from the tile, and the reset
of the outbound FIFO's last flag, which the four-state reset simulation found unknown. A later RTL
change needs a reason from a report, a review or a failing test, and the top's setup miss at the
status unit's clock gates is the first candidate.
