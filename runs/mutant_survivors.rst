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
the three mutants changed a result. An equivalence proof of each mutated ``mscg_fma`` against the
original was set up as an AIGER miter, but the conversion left the registers as free inputs, and no
proof was completed. The three stay survivors, because no test can reach them and no proof settles them.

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

No formal proof was run for these two, so they stay survivors with these reasons.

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
