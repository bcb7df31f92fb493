Release note 1.0
================

Release 1.0 of Yapok-MSCG is commit 01ae4a1 (``01ae4a1db6520f360bbfdc8eff9012821a37de42``): the
RTL, constraints and flow from which ``make signoff`` built both levels, ``mscg_tile`` and
``yapok_mscg``, from a clean clone to GDS and sign-off. Its views are those of that run, written by
``make handoff`` into ``build/handoff``. The integration notes give the figures and views that a
chip needs.

Status
------

Both levels give ``SIGNOFF PASS`` under the machine's ``signoff`` command, in the release run and
again under ``signoff run --release`` on the same build. The release is not clean: the project's own
check ``make check-flat-slew``, written after the run, fails on its layout, with 269 pins inside the
tiles over the 320 ps transition limit at the slow corner (see Open items). Sign-off does not judge
those pins, because the tile's timing view sets no limit on its inputs.

Tools
-----

.. list-table::
   :header-rows: 1

   * - Tool
     - Version
     - Use
   * - ``signoff``
     - 1.6d
     - sign-off of both levels
   * - OpenROAD
     - 26Q2
     - placement, clock tree, routing, extraction, timing views
   * - OpenROAD-flow-scripts
     - as installed in ``/opt/orfs/flow``, ASAP7 platform
     - flow of both levels
   * - OpenSTA
     - 3.1.0
     - flat timing, clock figures, transition check of both levels
   * - Yosys
     - 0.69+post, with ``read_slang``
     - synthesis, formal models
   * - KLayout
     - 0.30.8
     - GDS merge, layout picture
   * - Verilator
     - 5.046
     - benches, scan shift of the netlists
   * - Icarus Verilog
     - 13.0
     - reset simulation of the netlists
   * - SymbiYosys
     - 0.68
     - mutant and rule proofs

What was run
------------

* ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 01ae4a1, with an empty build folder,
  nothing copied in and eight threads, from 06:55 to 11:51 UTC on 2026-12-24 (status 0). The stages
  and their wall times are in ``runs/release_1_0.rst``. Sign-off gave
  ``SIGNOFF PASS mscg_tile: 26 passed`` and ``SIGNOFF PASS yapok_mscg: 29 passed``, and the run wrote
  ``runs/signoff.csv``. Its own checks passed: ``check-scan-tile``, ``check-scan-top``,
  ``check-reset``, ``check-layout-tile``, ``check-layout-top``, ``check-drop``, ``check-clocks``,
  ``check-flat`` and ``check-gate-enables``, and ``make handoff`` wrote the hand-off folder.
* ``signoff run --release`` on each level of the same build, from 14:33 UTC on 2026-12-24, each with
  its own output folder, with the same figures as the release run: ``SIGNOFF PASS mscg_tile: 28
  passed`` (20 min 24 s on four threads) and ``SIGNOFF PASS yapok_mscg: 30 passed`` (41 min 34 s on
  eight threads). Not applicable on both: frozen, antenna, rebuilt and faults, and on the tile
  also macros and levels.
* ``make check-flat-slew`` on the release run's sign-off netlists and parasitics: fail, 269 pins
  over 320 ps at the slow corner and 199 at the fast corner.
* ``make clock-figures`` on the release run's sign-off outputs, with the scripts of commit 1922eec,
  for the insertion delay at the typical and fast corners in the integration notes.
* ``make layout-picture`` on the release run's GDS, which wrote ``runs/top_route.png``.
* ``make prove-mutants`` at commit 9db3aa7, whose RTL is the release's (522 s): the tile's
  surviving mutants 2, 18, 25, 12 and 100 are equivalent, 12 and 100 under the top's rules, which
  are proven on ``yapok_mscg``.
* CI, ``bash .ci/run``: 13 of 13 steps on clean clones of later commits at six threads, d747189
  in 21 min 8 s and af436ed in 22 min 37 s, each beside a layout run on eight threads. The release
  commit's RTL, constraints and CI steps are theirs.

What was not run
----------------

* No LVS with a device deck: ASAP7 has none here, and sign-off traced the GDS's metal and vias to
  the cells' pins. The flow's own ``make lvs`` does not run as installed.
* No antenna check: the kit has no antenna rules.
* No timing or power of the ``fakeregfile_128x64`` macro beyond its typical-only model, which the
  kit supplies as a placeholder with an empty layout. Every figure that rests on it is an estimate.
* No drop analysis from the chip's bumps: the top's drop was computed with every M9 strap held at
  the supply.
* No silicon, and no chip-level integration.

Open items
----------

* Slew inside the tiles at inputs driven by the top. ``make check-flat-slew`` finds 269 pins over
  320 ps at the slow corner and 199 at the fast corner, the worst 1,186 ps at
  ``u_tile_9/hold2326/A`` on ``bcast_valid``, on the broadcast nets from the spine to a column of
  four tiles. The tile's timing view sets no transition limit on its input pins, so neither the
  top's repair nor sign-off sees them. Commit 31915dc gives the view a 300 ps limit on every data
  input; it is not part of this release, and the first top built with it has been routed but
  not signed off (``runs/top_route_5.rst``).
* Setup margin at the top is 2.7 ps at the slow corner, on ``fab_out_tready``. The release flow
  repaired the port registers without the setup uncertainty on their clock pins; commit 8f16f9f
  mends that and is not part of this release.
* The equivalence proofs of tile mutants 12 and 100 start from zeros, not from every state that a
  reset leaves (``runs/mutant_survivors.rst``).
* ``core_clk`` insertion delay is 562.5 ps at the slow corner, under the 595 ps limit and over the
  plan's 520 ps.
