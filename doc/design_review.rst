Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases
through it. A second review of the plan added six cases (S1 to S6), and cases that sign-off of the
layouts found later are numbered from L1. Each row gives the failing case, its severity, the fix that
is now in the specification, and the test or run that covers it. Bench runs are those of
``yapok_mscg_tb`` (selected by ``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Residual words queued in the skid buffer behind a stall or a slow inbound stream drain
       ahead of the recursion, so coefficients are ready 62 to 170 cycles after the scalars.
     - high
     - A packet header is accepted only when the block is idle (no element in any tile's FMA
       units, every recursion finished, status buffer empty). The recursion never holds, the skid
       buffer has 4 entries, and the bound counts from the last scalar word's handshake.
     - Runs ``bubbles`` and ``status_stall`` (scalars right behind a sweep, a 40-cycle stall across
       the sweep's end, one shift at one pair per 8 cycles), each printing
       ``FIGURE recursion_cycles``.
   * - R2
     - With 8-element chunks a second scalar packet overtakes the running recursion, and the second
       status round has no room while ``status_ready`` is low.
     - high
     - The acceptance rule of R1 waits for the previous recursion and for an empty status buffer.
     - Run ``chunks`` (chunks of 1 and 8 back to back, ``status_ready`` low across two
       iterations).
   * - R3
     - The FIFO macros keep reading and writing during a hold, so a pair is lost and the next one
       repeated, and a held write rewrites a slot that the fabric can already read.
     - high
     - Each macro is a held stage. Writes are masked, the reader repeats its address, a read slot
       is released only after its word is taken on a cycle that is not held, and the write pointer
       moves only on an unmasked write. The macro model keeps its output while ``ren_in`` is low.
     - Run ``stalls`` (stalls of 1 and 10 cycles on each shift with the inbound FIFOs full),
       checked element by element.
   * - R4
     - Holding only the FMA units that contain an element lets empty units load the next element
       twice, so every stream gains an element.
     - high
     - Every element register of a tile holds on the same edge. The recursion never shares the
       units with an element.
     - Run ``stalls`` with inbound gaps of 4 cycles just before each stall, and the RTL assertion
       on the 3-cycle hold.
   * - R5
     - A fabric reset during a stall leaves about 17 held elements per shift, which drain into the
       cleared FIFOs as stale words.
     - high
     - ``bcast_abort`` travels through the same three stages as the stall and clears every element
       valid bit. Inbound credits are cleared, and the FIFOs' core sides stay in reset until the
       abort has passed the writers.
     - Run ``fab_reset`` (fabric reset while streaming and during a stall, then a full sweep).
   * - R6
     - A core reset alone drops ``fab_out_tvalid`` on a blocked port without a handshake.
     - medium
     - The word on offer is completed unchanged before the FIFO is cleared (see S4).
     - Run ``core_reset`` with ``fab_out_tready`` low on one shift, and the bench's
       AXI4-Stream assertions on every port.
   * - R7
     - A converged shift underflows zeta to zero, ``den`` becomes zero and every later x and p of
       that shift is NaN.
     - high
     - A tile whose new zeta is zero, or that receives a freeze command, is frozen. It skips the
       recursion and passes pairs through unchanged (see S1).
     - Run ``converge`` (an underflowing shift and a freeze command).
   * - R8
     - The strip between a FIFO pair's macros cannot hold the pointers, synchronizers, port
       registers and hold buffers.
     - medium
     - Pointers, synchronizers and read and write registers move to a 12 um logic row under the
       band. The strip keeps the port registers and hold buffers, and ``wmask`` is tied off.
     - First placement of the top, with strip and row utilization in its run record.
   * - R9
     - A 5,800 um2 tile core at 58% leaves too little area for the datapath beside 3,000 scan
       flops.
     - medium
     - The tile is planned at about 82 x 82 um, and trial synthesis sets the final size.
     - First synthesis and placement of the tile, with the cell count and utilization in its run
       record.
   * - R10
     - The static drop over the macro band exceeds the top's share, and no top layer reaches the
       macros' M4 supply pins.
     - high
     - The drop is split 0.5% to the tile and 2.5% to the top. M5 and M6 straps run over each
       macro, M8 and M9 are denser over the band, and feed points lie under the bumps.
     - Sign-off static drop at both levels, and the project's script for the sum of the drops.
   * - R11
     - Insertion delay on ``core_clk`` came to 602 ps against 595 ps, and the tiles were not
       balanced to the top's registers.
     - medium
     - 520 ps planned with derate and driver, clock wires estimated on M5, and the tile's measured
       latency given to the top's tree builder.
     - The project's flat timing script and its insertion delay and skew script.
   * - R12
     - Smaller points: stall and abort bits held, wrong alignment of ``x'``, unscheduled ``c1``
       and ``c4``, first ``den``, port driver cell, ``fab_out_tlast`` and ``fab_in_tlast``
       counting, spine-to-tile budget, fabric skew and read-after-write rules, ``scan_en`` left
       free in the flow, reciprocal seed at the exponent limits.
     - low
     - Each is settled in the specification.
     - Runs ``arith`` (``den`` near 2\ :sup:`126` and 2\ :sup:`-126`) and ``chunks``, the
       constraints, and the integration notes.
   * - S1
     - A converging shift reaches ``c1 = 0`` while zeta is still non-zero (zeta halving from
       2\ :sup:`-124`, alpha 2\ :sup:`-3`), so ``den = 0`` and x turns to NaN.
     - high
     - A zero ``c1`` freezes the tile before any result of the recursion reaches the
       coefficients, in the RTL and in the reference model.
     - Run ``converge`` (the halving case loaded by an initial-coefficients packet).
   * - S2
     - A freeze or initial-coefficients packet right behind a sweep changes the coefficients of
       the sweep's last elements.
     - high
     - Every packet header waits for the idle condition of R1.
     - Run ``converge`` (freeze and initial-coefficients packets right behind a sweep).
   * - S3
     - After a core reset alone, the inbound pairs left of the interrupted packet are matched
       with the next sweep's residuals.
     - high
     - After a core reset alone each inbound port accepts and discards the rest of the
       interrupted packet through ``fab_in_tlast``.
     - Run ``core_reset`` (inbound port reset in mid-packet).
   * - S4
     - A core reset alone changes ``fab_out_tlast`` of a word on offer, and the FIFO's two sides
       leave reset with different pointers.
     - high
     - The word on offer is completed unchanged, then a void word with ``fab_out_tlast`` closes
       an open packet, and the FIFO's core side stays in reset until the fabric side has
       acknowledged the clear.
     - Run ``core_reset`` (blocked outbound port).
   * - S5
     - The stall holds the step scalars on their way to the tiles, so a long stall breaks the
       60-cycle bound.
     - medium
     - The whole command path, from the ingress to the tiles, is never held. Only element
       registers hold.
     - Run ``status_stall`` (scalars during a stall of more than 60 cycles).
   * - S6
     - In shift mode the case value on ``scan_en`` stops every clock at the clock gates, so the
       scan paths go untimed.
     - medium
     - The shift-mode constraints set the case value on the scan flops' enable pins and leave
       the clock gates' test enables free.
     - ``signoff run --early`` in shift mode on the placed tile and the top's floorplan, whose
       check of unconstrained endpoints finds every scan flop clocked, and later the whole
       sign-off timing in shift mode.
   * - L1
     - ``status_ready`` reaches the enable of a clock gate that synthesis inferred in the status
       unit, through the unit's load condition. The gate's clock pin is reached ahead of its
       registers, and the top missed setup by 105.5 ps at the slow corner (layout of 071e27e).
     - high
     - A skid register at the status port makes the load condition depend on registers alone,
       and the port registers and the ingress packet counter sit in modules that synthesis leaves
       out of inferred clock gating. No input port may reach a clock gate's enable.
     - ``make check-gate-enables`` on both levels' synthesized netlists, and the top's sign-off
       timing on its next layout.
   * - L2
     - The tree builder's H-tree left the top's ``core_clk`` insertion delay at 762.5 ps and its skew
       across tiles and top at 153.9 ps (limits 595 and 100 ps, layout of 071e27e). It balanced the
       register tree against the tiles and clock gates with 204 ps of buffers at its root, and joined
       registers in the channels across the tiles with leaf wires of up to 230 um.
     - high
     - The sinks hang on tap buffers in their channels, the builder builds only the trees below the
       taps, and an own trunk along the west strip, the two horizontal channels and the logic row feeds
       each tap, padded on measured arrivals. The chains are stitched again in tree order.
     - ``make check-clocks`` and sign-off's clocks check on the next layout, and the trials in the run
       record of the top's clock tree.
