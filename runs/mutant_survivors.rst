Surviving mutants of the FMA and the recursion
==============================================

The sign-off runs of layout 071e27e left four mutants of the tile's draw of 30 and one of its
control draw alive, and two of the top's draw of 30. All seven lie in the FMA units or the
reciprocal seed. Each was traced from the mutated netlist of its run to the exact bit that it
changes, and the mutated logic was then simulated against the unmutated ``mscg_fma`` on generated
operands.

Leading-digit anticipator of the top
------------------------------------

Mutant 5 of the top drops the term ``generate_bit[35] & ~zero_below[35]`` of the anticipator's
indicator in tile 2's second FMA unit, where ``transfer[36]`` is set. The count then changes when
the sum's leading digit sits near bit 35 of the adder, which takes a cancellation of about twelve
places. In that unit only the recursion's first operation, ``c2 = fma(sigma, alpha_k, 1)``, has
operands that the ports set directly.

About 100,000 operand pairs with ``sigma * alpha_k = -(1 + d)`` were simulated, with ``|d|`` from
2\ :sup:`-17` to 2\ :sup:`-8` and either sign. The mutant changed ``c2`` in 25% to 37% of the cases with ``d``
positive and between 2\ :sup:`-13` and 2\ :sup:`-11`, and in none of the others. None of the 40,133
vectors of ``tests/cases/fma_vectors.txt`` reaches it. ``tests/gen_fma_vectors.c -c`` now writes 16
such pairs with their ``c2`` from the host ``fmaf`` to ``tests/cases/cancel_vectors.txt``, and 7 of
them change ``c2`` under the mutant. The ``arith`` run loads each pair into all 12 shifts, checks the
file's ``c2`` against the model's FMA, and checks the status packets and a sweep against the model.
On the mutated netlist of the top's last sign-off run, the ``arith`` run fails with mutant 5 (33 errors, the first at status
round 7, shift 2) and passes without it.

Survivors that depend on a leading one at bit 75
------------------------------------------------

The round stage takes the leading one at bit 75, 74 or 73 of the normalized magnitude. Three tile
survivors act only where it lands at 75:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mutant
     - Change
     - Condition for a different result
   * - tile 2
     - ``normalized[75] & normalized[50]`` stuck at 0 in the sticky bit of the second unit
     - leading one at 75 with a round tie decided by bit 50
   * - tile 18
     - count bit 0 of tree node 120 stuck at 1 in the third unit's anticipator
     - leading indicator at bit 60 and leading one at 75, which the longer count moves to 76
   * - tile 25
     - overflow limit 254 instead of 255 for ``exponent + 2`` in the first unit
     - leading one at 75 and a rounding carry to 2\ :sup:`128`

About 1.2 million operand triples were simulated: random bit patterns, the committed vector file,
products with a zero addend, cancellations of 8 to 20 places, addends 11 to 15 places above the
product, and sums that are exact powers of two. The leading one never landed at bit 75, and none of
the three mutants changed a result. The equivalence proofs below show that no operands reach them.

Survivors that cannot reach an output in the tile
-------------------------------------------------

Tile mutant 12 and top mutant 20 let a NaN divisor take the seed of an infinite one, which is zero.
The seed is used only as the second and third operand of ``e0 = fma(-den, y0, 1)`` and
``y1 = fma(e0, y0, y0)``, and with a NaN ``den`` the first operand of both is NaN, so both return the
canonical NaN whatever the seed is.

Tile mutant 99 (100 in the rerun) keeps loading the rank-1 ``shift_out`` flag of the second unit
while its enable is low. The flag only selects the aligned addend and its sticky bit, and both are
zero for a zero addend significand. The enable is low only during a stall outside a recursion, when
the unit takes ``t = beta_s * p`` with a zero addend, and the recursion's own operations leave the
pipeline before the recursion ends.

The proofs below show that neither mutant changes a tile output while the tile gets commands as
the top sends them, and a proof on the top shows that every tile gets its commands that way.

Equivalence proofs
------------------

``make prove-mutants`` runs the Yosys scripts and SymbiYosys tasks of each survivor in
``build/formal/mutant_N``. The mutation is not committed. ``tests/formal/mutant_patch.py`` finds the
survivor's row of the run's ``mutants.csv`` by its change text, checks its source line, and writes
a mutated copy of ``rtl/`` with the patch ``mutant_N.patch`` beside it. The row is found by text
because a rerun can number the control draw differently. The shift-flag survivor is 99 in the
draw of layout 071e27e and in the draw of commit cfe9d35, and 100 in the rerun, and it keeps the name
100 here. The unmutated ``rtl/`` is the gold side. Every script first shows with ``sat -falsify``
that the mutated module alone (``mscg_fma_round``, ``mscg_lza_predictor`` or ``mscg_recip_seed``)
differs from the original, so a patch that changes nothing cannot pass. The target also runs two
mutants of the same draw that the benches catch, and stops unless each of their proofs fails with a
counterexample. Mutant 0 (sign of the product in the t unit) goes through the FMA proofs, and mutant
1 (``select_t_c_stage`` stuck at 0) through the recursion and tile proofs. A proof that ends
undecided or times out stops the target.

All 33 rank registers of ``mscg_fma`` load on ``enable`` and have no reset, and the scripts assert
this before they use it. A rank therefore only ever holds a value that the logic ahead of it formed
from the rank before, so the unit's result is either the four-stage function of one operand triple
or a value reached from the start of zeros within three enabled edges. Mutants 2, 18 and 25 are
proven on both with free operands and enable, so they hold for every unit. The filled pipeline is
proven with the ranks mapped to wires (``tests/formal/transparent.v``), and the start with
``sat -seq 4 -set-init-zero`` on the sequential miter.

Mutant 12 takes two proofs. The first shows that the two seeds differ only for a NaN divisor, and
that the filled unit returns ``7FC00000`` whenever its first operand is a NaN, for any second and
third operand. The second (``tests/formal/recursion_12.sv``) joins an unmutated and a mutated
``mscg_recursion``, each with its own seed table, and proves by k-induction of depth 44 that every
output of the two is equal in every cycle, except the t unit's second and third operands, which
differ only when its first operand is a NaN. The element terms that ``mscg_update`` ORs into the
operands are free inputs, shared by both copies, and an OR keeps a NaN a NaN. The t unit is kept as
four enabled ranks that carry only whether the first operand was a NaN, and its result is the
canonical NaN when it was, else a free value that both copies share. The x and p units get equal
operands, so their results are free values too. The t unit's enable is a free held enable ORed with
``recursion_active``, as ``mscg_hold`` forms it. The rest of the tile is the same logic in both
copies and sees the same inputs, so it is replaced by free inputs that both copies share.

The second proof assumes that ``start`` comes only with ``command_valid`` and never while
``running`` is set. The top provides this, since a header is accepted only when the spine reports
every tile idle, and the spine counts a recursion as pending from its start command to the tile's
ready pulse. The proof on the top below shows that ``mscg_ingress`` and ``mscg_spine`` keep this
rule. With only the first half of the assumption, a bounded run of the same miter finds
overlapping recursions that give the t unit different second and third operands beside a first
operand that is not a NaN, at step 14. At the tile's ports, where sign-off proves with free
inputs, the mutant therefore stays a survivor.

Mutant 100 takes two more proofs, which close the case that the induction under an assumed zero
addend leaves open. The first (``tests/formal/miter_shift_out.sv``) joins an unmutated and a mutated ``mscg_fma`` with free
operands and enable, and marks an operation that stood in rank 1 over a held edge with a nonzero
addend exponent (``tests/formal/shift_out_taint.sv``). It proves by k-induction of depth 5, with no
assumption, that the two results are equal unless the operation in the result rank is marked. The
second (``tests/formal/tile_units.sv``) joins two copies of ``mscg_tile`` with the FMA units cut out.
Both copies take the same free results of the x and p units, and the same free result of the t
unit except when the same marker, driven by the tile's t operands and enable, marks the result rank.
The mutated copy then takes another free value. The miter compares every output, every register,
and the operands and enables of the three units, and proves them equal by k-induction of depth 20.
The six clock gates of ``mscg_update`` become enables of the registers that they clock, which is
their function with ``scan_en`` at 0. The proof assumes the tile's own rule that a command or
recursion never meets an element, and that no ``start`` comes while ``running`` is set, both of
which the proof on the top below shows. It asserts that one recursion runs at a time, that the
unit and element enables agree, and that no element stands in the rank of a marked operation.
Without the ``start`` rule the miter finds a difference at step 10, with overlapping recursions, a
stall and a marked operation that a ``den`` issue takes. The case left open before, a ``start`` while ``frozen``
followed by a stall, lies within the inputs of the tile proof, which sets no condition on
``frozen`` or the stall. Its ``c2`` can leave the mutated unit with another result, and the proof
shows that no output or register of the tile takes it.

The rules that both tile proofs assume are proven on ``yapok_mscg`` by
``tests/formal/top_rules.sv``. It instantiates the top and forms the assumed expressions by
hierarchical reference to the same nets of each of the 12 tile instances, ``u_tile_0`` to
``g_shift_11.u_tile_11``. From ``tests/formal/tile_units.sv`` these are
``!(recursion_active && element_busy)`` and ``!(start && u_recursion.running)`` on the tile's own
nets, and from ``tests/formal/recursion_12.sv`` it is ``!start || (command_valid && !running)`` on
the ports and the ``running`` register of the tile's ``u_recursion``. ``tests/formal/top_rules.sby``
asserts all three in every cycle from the first edge of the power-up reset on. Before that edge a
tile holds whatever it powered up with, and the tile proofs start from zeros instead, where the
three expressions hold.

This leaves one gap open. The base case of the tile proofs starts every register from zero, the
data registers without a reset among them, while after a real reset those registers hold whatever
they powered up with. The proofs therefore show equivalence from a zero start only, not from every
state that a reset leaves.

The proof keeps the unmodified RTL of the ingress, the spine, the 12 tiles, the core sides of the
12 inbound FIFOs and the pair channel registers. Everything else is replaced by free inputs, which
can take every value that the real logic gives and more. These are the results of the
36 FMA units, the read words of the inbound macros, the outputs of the status unit (``status_empty``
among them) and of the 12 outbound FIFOs (so the stall and their clear flags come at any time), and
every ``fab_clk`` register, so that nothing is assumed about the relation of the two clocks. The
registers behind clock gates hold data that no check reads, and the script stops if one of them
is left. Every port of the top is free, ``scan_en``, ``scan_mode``, ``fab_rst_n`` and the fabric
streams included, except that ``core_rst_n`` is low in the first cycle. The Resets section of the
interface chapter asks for 16 cycles, so one cycle is the weaker assumption, and later resets may
come at any time and for any length.

The proof is a k-induction of depth 10 with yices. It also asserts and proves five invariants that
the induction needs:

* each tile's sequencer has exactly one phase bit set while it runs and none otherwise, and the
  spine holds the recursion as pending while it runs
* the stall and abort ranks of the spine, the inbound FIFO readers, the pair channels and the tiles
  agree
* a pair in an inbound FIFO reader or a pair channel register has the spine's residual at the same
  stage beside it, and a pair in a tile's port register has the residual in the register beside it
* while a command packet or a command is on its way, and while a recursion runs, no element lies
  in the skid buffer, the spine or the tiles, and a running recursion also finds the ingress closed
  with no packet open
* within a command packet, the next command code plus the words still owed is at most
  ``CMD_BETA_K + 1``, so a ``start`` is always the last word of its packet

``make prove-mutants`` runs the proof in ``build/formal/top_rules`` before the survivors' proofs,
with two controls. Each control runs the same task on a copy of ``rtl/`` in which one edited line
opens a gate, with only the three rules asserted, and the target stops unless it fails on its
rule. Without ``pending`` in the spine's idle flag, a second step-scalar header is accepted one
cycle after the recursions of the first start, and its ``start`` reaches tile 8 while that tile's
recursion still runs (``start_rules`` and ``recursion_rules``, step 18). Without ``tiles_idle`` in
the ingress's header check, an initial-coefficients header with no payload follows a one-word
residual packet, and its command reaches every tile in the same cycle as the element
(``element_rules``, step 15).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Proof
     - Assumptions
     - Outcome
   * - 2, 18, 25
     - ``mscg_fma`` miter, filled pipeline and four cycles from zeros
     - none on the operands
     - equivalent
   * - 12
     - seed miter and NaN first operand of ``mscg_fma``
     - none
     - seeds differ only for a NaN divisor, NaN result for a NaN first operand
   * - 12
     - two ``mscg_recursion`` copies, k-induction with yices
     - no ``start`` while ``running`` (rule of the top, proven on ``yapok_mscg``)
     - equivalent
   * - 100
     - ``mscg_fma`` miter, 1-induction with yices
     - zero addend before the enable falls
     - equivalent under that assumption
   * - 100
     - ``mscg_fma`` miter with marked operations, k-induction with yices
     - none on the operands or enable
     - results differ only for a marked operation
   * - 100
     - two cut ``mscg_tile`` copies, k-induction with yices
     - no command or recursion with an element, no ``start`` while ``running`` (rules of the top,
       proven on ``yapok_mscg``)
     - equivalent
   * - 12, 100
     - the tile proofs' assumptions at all 12 tiles of ``yapok_mscg``, with free FMA results, macro
       words, status unit, outbound FIFOs and ``fab_clk`` registers, k-induction with yices
     - ``core_rst_n`` low in the first cycle
     - hold in every cycle after the power-up reset
   * - 12, 100 (controls)
     - the same, on the spine without its pending recursions and on the ingress without the tiles'
       idle flag
     - as above
     - counterexample to a tile rule, as required
   * - 0 (caught)
     - as 2, and the marked ``mscg_fma`` miter
     - none
     - not equivalent, as required
   * - 1 (caught)
     - the ``mscg_recursion`` and ``mscg_tile`` miters
     - as for 12 and 100
     - not equivalent, as required

The run of ``make prove-mutants`` on the working tree of commit b8b22b6 with the proof on the top
added, with ``FORMAL_CSV`` set to the ``mutants.csv`` of the sign-off run named below, took 522 s
and printed these lines, shortened to the folder below ``build/formal``. The proof on the top and
its two controls took the first 27 s of it. The first ``FAIL`` of each survivor's Yosys log is its
module-alone check. The controls failed at step 1 (mutant 0, rank 1 of the marked ``mscg_fma``
miter), step 17 (mutant 1, ``recursion_12``), step 18 (mutant 1, ``shift_out_tile``), step 18
(spine control) and step 15 (ingress control).

.. code-block:: text

   top_rules/top_rules_spine_control/logfile.txt:SBY  7:54:29 [top_rules_spine_control] DONE (FAIL, rc=2)
   top_rules/top_rules_spine_control/logfile.txt:SBY  7:54:29 [top_rules_spine_control] summary:   failed assertion top_rules._witness_.assert_auto_add_cc_44_add_formal_10721 at start_rules step 18
   top_rules/top_rules_ingress_control/logfile.txt:SBY  7:54:38 [top_rules_ingress_control] DONE (FAIL, rc=2)
   top_rules/top_rules_ingress_control/logfile.txt:SBY  7:54:38 [top_rules_ingress_control] summary:   failed assertion top_rules._witness_.assert_auto_add_cc_44_add_formal_10720 at element_rules step 15
   mutant_0/mutant_0.log:SAT proof finished - no model found: SUCCESS!
   mutant_0/mutant_0.log:SAT proof finished - model found: FAIL!
   mutant_12/mutant_12.log:SAT proof finished - model found: FAIL!
   mutant_12/mutant_12.log:SAT proof finished - no model found: SUCCESS!
   mutant_18/mutant_18.log:SAT proof finished - model found: FAIL!
   mutant_18/mutant_18.log:SAT proof finished - no model found: SUCCESS!
   mutant_18/mutant_18.log:SAT proof finished - no model found: SUCCESS!
   mutant_2/mutant_2.log:SAT proof finished - model found: FAIL!
   mutant_2/mutant_2.log:SAT proof finished - no model found: SUCCESS!
   mutant_2/mutant_2.log:SAT proof finished - no model found: SUCCESS!
   mutant_25/mutant_25.log:SAT proof finished - model found: FAIL!
   mutant_25/mutant_25.log:SAT proof finished - no model found: SUCCESS!
   mutant_25/mutant_25.log:SAT proof finished - no model found: SUCCESS!
   mutant_0/shift_out_unit/logfile.txt:SBY  7:54:55 [shift_out_unit] DONE (FAIL, rc=2)
   mutant_1/recursion_12/logfile.txt:SBY  7:54:58 [recursion_12] DONE (FAIL, rc=2)
   mutant_1/shift_out_tile/logfile.txt:SBY  7:56:54 [shift_out_tile] DONE (FAIL, rc=2)
   mutant_100/mutant_100/logfile.txt:SBY  7:58:50 [mutant_100] DONE (PASS, rc=0)
   mutant_100/shift_out_tile/logfile.txt:SBY  8:02:58 [shift_out_tile] DONE (PASS, rc=0)
   mutant_100/shift_out_unit/logfile.txt:SBY  8:01:05 [shift_out_unit] DONE (PASS, rc=0)
   mutant_12/recursion_12/logfile.txt:SBY  7:58:20 [recursion_12] DONE (PASS, rc=0)
   top_rules/top_rules_ingress_control/logfile.txt:SBY  7:54:38 [top_rules_ingress_control] DONE (FAIL, rc=2)
   top_rules/top_rules_proof/logfile.txt:SBY  7:54:43 [top_rules_proof] DONE (PASS, rc=0)
   top_rules/top_rules_spine_control/logfile.txt:SBY  7:54:29 [top_rules_spine_control] DONE (FAIL, rc=2)

Each ``PASS`` above is a "successful proof by k-induction" in the task's summary.

The csv of that run comes from ``signoff run signoff/mscg_tile.toml --only mutants`` on a clean
export of the tree of commit cfe9d35 with the tile proofs added, whose ``rtl/`` is unchanged since,
and that run passed in 228 s with the same survivors (2, 12, 18 and 25, and 99 of
the control draw). The counts below are those of the earlier runs and are unchanged. The command's
own proof step still reports these mutants as survivors, because it proves on the tile's ports with
free inputs, where the rules of the top do not hold.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before (layout 071e27e)
     - After
   * - ``mscg_tile``
     - all
     - 26 of 30
     - 26 of 30 (survivors 2, 12, 18, 25)
   * - ``mscg_tile``
     - control
     - 19 of 20
     - 19 of 20 (survivor 100)
   * - ``yapok_mscg``
     - all
     - 28 of 30
     - 29 of 30 (survivor 20)
   * - ``yapok_mscg``
     - control
     - 16 of 20
     - 16 of 20 (survivors 90, 93, 105, 109)

The after figures come from ``signoff run --only lock,design,bench,mutants`` on the working tree,
which also held the status and ingress port changes of the same period. Both benches passed, with
30.7 s of RTL simulation at the tile level and 38.9 s at the top, close to the 40 s that all runs
together may take. Top mutant 93 holds ``u_fma_p``'s rank-1 multiplicand register loading while the
unit is held, and that unit's first operand is zeta, which changes only while a command or the
recursion forces the enable on, so it was not pursued further here.

Survivors of the top's draw at commit ecedcb3
---------------------------------------------

The sign-off run of commit ecedcb3 (``signoff run signoff/yapok_mscg.toml --only
design,bench,coverage,mutants``, 1,505 s) passed its bars with 29 of 30 in the general draw and 16
of 20 in the control draw, where the command proved mutant 105 equivalent. Each of the five survivors
was applied by hand to a scratch copy of ``rtl/``, limited to its own instance, and the twelve runs
were repeated on it with every top-level output printed on each edge of its clock. The printed
outputs were compared with those of the unmutated RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 42 20 30

   * - Mutant
     - Change
     - Outputs changed in the twelve runs
     - Outcome
   * - 20
     - a NaN divisor takes the seed of an infinite one in tile 3
     - none
     - cannot reach an output, proven as tile mutant 12
   * - 90
     - ``macro_valid`` of outbound FIFO 4 is not cleared by ``fab_rst_n``
     - none
     - equivalent, proven
   * - 94
     - the rank-1 multiplicand of tile 3's p unit loads while the unit is held
     - none
     - cannot reach an output, by reasoning
   * - 107
     - inbound FIFO 2 goes from CLEAR to SETTLE while the clear request is still high
     - ``fab_in_tready[2]`` in ``fab_reset`` and ``resets``
     - caught by a new bench check
   * - 108
     - ``residual_valid`` of tile 9 is not cleared by the core reset
     - none
     - cannot reach an output, by reasoning

Inbound clear handshake (107)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From CLEAR with the request still high, the mutant moves to SETTLE, and SETTLE returns to CLEAR while
the request stays high. The acknowledge is the registered ``fabric_state_next == FABRIC_CLEAR``, so it
toggles on every ``fab_clk`` edge instead of staying high until the request falls. The core side still
ends its clear on a high sample, but when its synchronizer first samples a low half it ends the clear
one ``core_clk`` cycle later, and ``fab_in_tready[2]`` then rises 1 or 2 ``fab_clk`` edges after the
other eleven. In the unmutated RTL the twelve ports always rise on the same edge after a reset,
because they run the same handshake from one clear request.

The Resets section of the interface chapter now states this rule, with the note that metastability
can set the ports apart in silicon. The bench's ``fab_clk`` monitor counts edges from the first edge
that sees both resets high, and fails a run unless every port rises on the edge on which the first
one rises. It adds one vector comparison per edge. On the scratch copy with the mutant,
``fab_reset`` failed after its first fabric reset alone, and ``resets`` failed too:

.. code-block:: text

   ERROR run fab_reset, time 342000, core cycle 342, fab cycle 377: fab_in_tready ffb on fab_clk edge 12 after the release, every inbound port must reopen on the same edge (Interface, Resets)
   ERROR run resets, time 579000, core cycle 578, fab cycle 637: fab_in_tready ffb on fab_clk edge 11 after the release, every inbound port must reopen on the same edge (Interface, Resets)

Without the mutant, every run passed and printed the edges on which the ports reopened, for example:

.. code-block:: text

   run core_reset: the inbound ports reopened together after 5 resets, on fab_clk edge 11 to 12 after the release
   run fab_reset: the inbound ports reopened together after 4 resets, on fab_clk edge 11 to 12 after the release
   run resets: the inbound ports reopened together after 129 resets, on fab_clk edge 10 to 12 after the release

Outbound word flag (90)
~~~~~~~~~~~~~~~~~~~~~~~

``macro_valid`` is cleared by ``!fab_rst_n || !running``. The first edge of a fabric reset also puts
the state in PARKED, so ``running`` is low from that edge on, and it stays low for at least two
more edges, since the state returns to RUN only through CLEAR. Without the reset term, the flag can
therefore stay set for one cycle only, and in that cycle it reaches ``read_issue``, its own next
value, ``skid_valid`` and ``fab_out_tvalid`` only through terms that ``running`` or the reset
gates.

``tests/formal/fifo_out_90.sby`` proves this on two copies of ``mscg_fifo_out`` with free inputs.
The macro is cut out, so its read word is a free input that both copies share and its read pins are
compared. The core side is cut off, so its request, clear flag and write pointer are shared free
inputs as well, and the fabric side runs on ``fab_clk`` alone. Every ``fab_clk`` register is
compared except the mutated flag, which is compared as ``macro_valid & running``
(``tests/formal/fifo_out_probe.sv``). The fabric side reaches the core side only through
``read_gray`` and the acknowledge, two of the compared registers, so both core sides see the same
inputs. The k-induction of depth 16 with yices passes in under a second. As a control, caught
mutant 91 of the same draw (the hold term of the same flag stuck at 0) must fail the task, and it
fails at step 8. ``tests/formal/mutant_patch.py`` takes both from the top's ``mutants.csv``
(``FORMAL_TOP_CSV``) under the names ``top_90`` and ``top_91``.

Rank-1 multiplicand of the p unit (94)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The results above list the same change as mutant 93 of an earlier draw. The p unit's first operand
is ``zeta`` in every operation, element or recursion, so the mutated register differs from the
unmutated one only after ``zeta`` has changed over an edge on which the unit was held. The unit is
held only during a stall outside a recursion, because ``recursion_active`` forces its enable.
``zeta`` changes only on a command, at the end of a recursion and on a core reset. The top proof
above shows that no command and no recursion meets an element in a tile, and a core reset clears
every valid bit. An element therefore never stands in rank 1 with another ``zeta`` than the one it
was issued with, and a recursion's operations never stand there over a held edge. Only a result that
belongs to no element and no recursion step can change. Such a result reaches ``vout_data`` and the
outbound FIFO's write register, but no macro write, because the write enable needs a valid bit, and
it reaches no coefficient, because ``commit_update`` takes the result only at the recursion's own
step. This is reasoning, not a proof. The marked-operation proofs of tile mutant 100 would cover it
with a marker for a held edge on which the first operand changed, and that has not been done.

Residual valid bit of tile 9 (108)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the core reset term, ``residual_valid`` takes ``bcast_valid`` on the first reset edge if
the tile is not held, and keeps its value if it is. On that edge the hold registers are set to load,
and the spine clears ``bcast_valid``, so the second reset edge clears the bit in both designs. The
reset synchronizer clears its flops asynchronously and needs two edges to release, so the tiles see
at least two reset edges in functional mode. Between the two edges the bit reaches only
``issue_valid``, which ``pair_valid`` holds at 0 from the first edge, and ``element_busy``, which
only the reset ``stat_busy`` register of the recursion takes. With ``scan_mode`` at 1 the
synchronizer is bypassed, and a reset port low across one edge only would let ``stat_busy`` rise
for one cycle after the reset. The Resets section of the interface chapter requires 16 cycles in
every mode, so under the specification the mutant cannot reach an output. This is reasoning, not a
proof.

Reciprocal seed (20)
~~~~~~~~~~~~~~~~~~~~

Top mutant 20 makes the change of tile mutant 12 in tile 3, so the two proofs of mutant 12 above
apply to it. ``rtl/mscg_recursion.sv``, ``rtl/mscg_recip_seed.sv`` and the rest of the tile are
unchanged since those proofs were run. The top has changed since, in the inbound FIFO's clear and
reset handling and in the fabric sides' reset synchronizer, and the top proof keeps the core sides
of the inbound FIFOs, so ``make prove-mutants`` was run again on this RTL.

``signoff run signoff/mscg_tile.toml --only mutants`` on this tree passed in 621 s with the tile's
survivors unchanged (2, 12, 18 and 25, and 99 of the control draw, with mutant 9 proved equivalent by
the command). With its ``mutants.csv`` as ``FORMAL_CSV`` and the top's below as ``FORMAL_TOP_CSV``,
``make prove-mutants`` took 688 s on the tree of this change and ended without an error. The proof
on the top passed in 5 s, and its controls failed at step 18 (spine) and step 15 (ingress). Both
proofs of mutant 12 passed, and the caught mutants 0 and 1 failed at steps 1, 17 and 18, as before,
so the argument still holds for top mutant 20. The same run holds the task of mutant 90, which
passed, and its control 91, which failed at step 8. These are its last lines, shortened to the
folder below ``build/formal``.

.. code-block:: text

   mutant_0/shift_out_unit/logfile.txt:SBY 13:25:46 [shift_out_unit] DONE (FAIL, rc=2)
   mutant_1/recursion_12/logfile.txt:SBY 13:25:49 [recursion_12] DONE (FAIL, rc=2)
   mutant_1/shift_out_tile/logfile.txt:SBY 13:28:17 [shift_out_tile] DONE (FAIL, rc=2)
   mutant_100/mutant_100/logfile.txt:SBY 13:30:27 [mutant_100] DONE (PASS, rc=0)
   mutant_100/shift_out_tile/logfile.txt:SBY 13:36:27 [shift_out_tile] DONE (PASS, rc=0)
   mutant_100/shift_out_unit/logfile.txt:SBY 13:33:09 [shift_out_unit] DONE (PASS, rc=0)
   mutant_12/recursion_12/logfile.txt:SBY 13:29:54 [recursion_12] DONE (PASS, rc=0)
   mutant_top_90/fifo_out_90/logfile.txt:SBY 13:36:29 [fifo_out_90] DONE (PASS, rc=0)
   mutant_top_91/fifo_out_90/logfile.txt:SBY 13:36:28 [fifo_out_90] DONE (FAIL, rc=2)
   top_rules/top_rules_ingress_control/logfile.txt:SBY 13:25:27 [top_rules_ingress_control] DONE (FAIL, rc=2)
   top_rules/top_rules_proof/logfile.txt:SBY 13:25:33 [top_rules_proof] DONE (PASS, rc=0)
   top_rules/top_rules_spine_control/logfile.txt:SBY 13:25:17 [top_rules_spine_control] DONE (FAIL, rc=2)

Results of this draw
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/yapok_mscg.toml --only design,bench,coverage,mutants -j 2`` on the bench of
commit 211e23a passed, its four checks taking 1,595 s. The twelve runs passed, coverage stayed at
99.6% of lines and 99.5% of branches, and mutant 107 was caught by ``fab_reset`` with the error line
shown above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit ecedcb3
     - With the new check
   * - general draw
     - 29 of 30 (survivor 20)
     - 29 of 30 (survivor 20)
   * - control draw
     - 16 of 20, 105 equivalent (survivors 90, 94, 107, 108)
     - 18 of 20, 105 equivalent (survivors 90, 94)
   * - ``rtl_simulation_s``
     - 38.9 s
     - 28.3 s

The new control draw no longer holds mutant 108 of tile 9. Numbers 108 and 109 now name the former
109 and 110, and 110 is a new mutant (``u_tile_6.u_fma_x.enable`` stuck at 0 for ``r2_sum``), all
three caught. The reasoning above on the former 108 still stands. The simulation time depends on the
load of the machine. The twelve runs of a scratch build with and without the check, run one after
the other twice, took 27.0 to 29.2 s of user time either way, so the check adds no measurable time.

Mutants 94 and 108 remain open as proofs, since they rest on reasoning only. The check of the inbound
ports has not been run on the gate-level netlists, which the sign-off's gate-level runs will do. The
command still reports 20, 90 and 94 as survivors, because its own proof does not decide them.

Draw of the RTL of 8d6727b
~~~~~~~~~~~~~~~~~~~~~~~~~~

8d6727b adds ``!core_reset_fab_n`` to the condition that opens an inbound packet. The draw takes
its mutants from each expression's own text, so the new expression brought two new mutants into
the control draw and moved others to new numbers.
``signoff run signoff/yapok_mscg.toml --only lock,design,bench,coverage,mutants -j 4`` on 53f40db
(the RTL of 8d6727b with its bench test) passed all five checks, the mutant check in 804 s:

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 211e23a
     - Commit 53f40db
   * - general draw
     - 29 of 30 (survivor 20)
     - 29 of 30 (survivor 20)
   * - control draw
     - 18 of 20, 105 equivalent (survivors 90, 94)
     - 18 of 20, 107 equivalent (survivors 90, 95)

The two mutants of the new expression are caught by ``fab_reset``: 93 (``!core_reset_fab_n``
inverted in inbound FIFO 4, which opens a packet at every word on offer outside a reset) and 100
(``run_exit || !core_reset_fab_n`` stuck at 1 in inbound FIFO 0). Survivor 95 is the former 94 (the
rank-1 multiplicand of tile 3's p unit), and 107, which the command proves equivalent, is the
former 105. The former 108 (tile 9's residual valid bit) is no longer in the draw, and the former
107 (the inbound clear handshake) is now 109, still caught by ``fab_reset``.

``make prove-mutants``, with this run's ``mutants.csv`` as ``FORMAL_TOP_CSV`` and that of the tile's
sign-off at 7892c9a as ``FORMAL_CSV``, ended without an error in 12 min 33 s. The proof on the top,
which keeps the core sides of the inbound FIFOs and leaves every ``fab_clk`` register free, passed,
and its two controls failed; the proofs of tile mutants 12 and 100 and of top mutant 90 passed, and
the controls 0, 1 and 91 failed, as before:

.. code-block:: text

   SBY 20:04:03 [top_rules_spine_control] DONE (FAIL, rc=2)
   SBY 20:04:16 [top_rules_ingress_control] DONE (FAIL, rc=2)
   SBY 20:04:23 [top_rules_proof] DONE (PASS, rc=0)
   SBY 20:09:17 [recursion_12] DONE (PASS, rc=0)
   SBY 20:09:54 [mutant_100] DONE (PASS, rc=0)
   SBY 20:13:03 [shift_out_unit] DONE (PASS, rc=0)
   SBY 20:16:17 [shift_out_tile] DONE (PASS, rc=0)
   SBY 20:16:19 [fifo_out_90] DONE (PASS, rc=0)

Survivor 95 still rests on the reasoning given above for the former 94, not on a proof.

Draw of the seventh layout's last top sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's fourth sign-off of the seventh layout (:doc:`top_route_7`, flow of 7fd84a8, RTL of
8d6727b as in the draw above) caught 29 of 30 and 17 of 20 in control, with 107 proved equivalent
by the command, and listed four survivors: 20, 90 and 95 as above, and 110, ``'!core_rst_n' stuck
at 0 in '!core_rst_n || abort_clear', in the logic of u_tile_9.u_update.residual_valid``. Every
run of the bench passed with it. It is the change of the former 108 (tile 9's residual valid bit
kept through a core reset), and the reasoning given above for 108 applies to it unchanged: under
the 16-cycle reset of the interface chapter it cannot reach an output. This is reasoning, not a
proof. The third sign-off, on the same RTL and benches, listed only 20, 90 and 95; its
``mutants.csv`` was not kept, so whether 110 was in that draw is not known. Both draws pass the
control bar of 70%.

``make prove-mutants`` at 7ebef62, with the fourth sign-off's ``mutants.csv`` as ``FORMAL_TOP_CSV``
(where 90 and 91 are the mutants of the proof and its control, as before) and the tile's sign-off
at 63f5b61 as ``FORMAL_CSV``, ended without an error in 13 min 13 s: the top's rules proof and the
proofs of tile mutants 12 and 100 and top mutant 90 passed, and the controls 0, 1 and 91 and the two
rule controls failed.
