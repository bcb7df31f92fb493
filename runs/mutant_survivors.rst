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

The proofs below settle mutant 12 only in part, since the routing of the seed in the recursion is
read and not proven, and leave one case of mutant 100 open.

Equivalence proofs
------------------

``make prove-mutants`` runs one Yosys script or SymbiYosys task per survivor in
``build/formal/mutant_N``. The mutation is not committed. ``tests/formal/mutant_patch.py`` reads
the survivor's row of the run's ``mutants.csv``, checks its change text and source line, and writes
a mutated copy of ``rtl/`` with the patch ``mutant_N.patch`` beside it. The unmutated ``rtl/`` is the
gold side. Every script first shows with ``sat -falsify`` that the mutated module alone
(``mscg_fma_round``, ``mscg_lza_predictor`` or ``mscg_recip_seed``) differs from the original, so a
patch that changes nothing cannot pass. The target also runs mutant 0 of the same draw, which the
benches catch, and stops unless its proof fails.

All 33 rank registers of ``mscg_fma`` load on ``enable`` and have no reset, and the scripts assert
this before they use it. A rank therefore only ever holds a value that the logic ahead of it formed
from the rank before, so the unit's result is either the four-stage function of one operand triple
or a value reached from the start of zeros within three enabled edges. Mutants 2, 18 and 25 are
proven on both with free operands and enable, so they hold for every unit. The filled pipeline is
proven with the ranks mapped to wires (``tests/formal/transparent.v``), and the start with
``sat -seq 4 -set-init-zero`` on the sequential miter.

Mutant 12 is split in two. The first proof shows that the two seeds differ only for a NaN divisor,
and that the filled unit returns ``7FC00000`` whenever its first operand is a NaN, for any second
and third operand. The rest was read from ``mscg_recursion`` and is not machine-checked. The seed
drives only ``stage``, which is loaded at ``LOAD_SEED`` together with ``minus_den`` from the same
``result_t`` and is overwritten at ``ISSUE_E1``. In between it is selected only for the issues of
``e0`` (first operand ``minus_den``) and ``y1`` (first operand ``result_t``, which is ``e0``). A
NaN divisor makes both first operands NaN, and the unit's enable is forced on during a recursion.

Mutant 100 is proven by 1-induction on a miter of two units (``tests/formal/miter_100.sv``) under
the assumption that the operation taken in the last enabled cycle before the enable falls has a
zero addend exponent. The miter also asserts the invariants that make the induction close: all
ranks equal except ``r1_shift_out``, which differs only while held over a zero
``r1_addend_significand``. Without the assumption the induction fails. The tile meets the
assumption in every case but one. ``unit_enable`` is low only outside a recursion, where
``t_operand_c`` is zero or ``FP_MINUS_ZERO``. A recursion's last issue to the unit has
``FP_MINUS_ZERO`` as addend and is followed by cycles with a zero addend, and the early end at
``CHECK_C1`` comes in the cycle of the issue with ``FP_MINUS_ZERO``. A ``start`` while ``frozen``
takes ``c2 = fma(sigma, alpha_k, 1)`` with ``FP_ONE`` as addend and runs no recursion, so a stall
can drop the enable in the next cycle. Under the mutant that operation can then take the
``shift_out`` flag of the held cycle's operands, which changes its ``result_t`` when the original
shifts the addend out. No proof was made that this result never reaches an output, so mutant 100
stays a survivor for this case.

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
     - routing of ``stage`` in ``mscg_recursion``, read and not proven
     - equivalent under that assumption
   * - 100
     - ``mscg_fma`` miter, 1-induction with yices
     - zero addend before the enable falls
     - equivalent except after a frozen ``start``
   * - 0 (caught)
     - as 2
     - none
     - not equivalent, as required

The run of ``make prove-mutants`` on the draw of layout 071e27e took 68 s and printed these lines
(the first ``FAIL`` of each survivor is its module-alone check):

.. code-block:: text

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
   SBY  9:24:38 [mutant_100] engine_0.induction: ##   0:00:25  Temporal induction successful.
   SBY  9:24:38 [mutant_100] summary: successful proof by k-induction.
   SBY  9:24:38 [mutant_100] DONE (PASS, rc=0)

The sign-off command was not rerun, so its counts below are unchanged. Its own proof step still
reports these mutants as survivors, because it works on the whole tile.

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
