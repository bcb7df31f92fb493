Flat timing of the reset and scan input ports
=============================================

``make check-flat FLAT_THREADS=4`` times both levels' final netlists and parasitics flat, from
sign-off's outputs of the third top layout (flow of ed935b7, post-route stage of eeb3907). On that
layout it failed twice, and both failures came from the constraints rather than from the layout.
The layout was not built again for this run.

Cause
-----

In shift mode ``scan_mode`` passes each reset port around its synchronizers, straight into the
synchronous resets of the top and the tiles. The shift constraints still bounded both resets by the
909 ps ``set_max_delay`` of the clock constraints and cut their hold. That bound cannot follow the
10 ns shift period, because the specification caps every ``set_max_delay`` at 0.909 ns. The flat
session saw the whole path into ``u_tile_11``, which includes a 152 ps hold buffer on the tile's reset
input, and the bound was missed:

.. code-block:: text

   g_shift_11.u_tile_11/u_coef/beta_k[2]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  889.2  968.6  -79.3 (VIOLATED)

In functional mode ``scan_en`` is held at 0 by case analysis, so no scan flop captures its scan
input. The scan input ports were still timed for setup at 1 ns, and ``scan_in[18]`` missed by 37.2 ps
into a scan input of ``u_tile_9``, behind 355 ps of the tile's own hold buffers.

Fix
---

The shift constraints now time ``core_rst_n`` and ``fab_rst_n`` as tester inputs. The bound and the
hold cut of the clock constraints are removed from them with ``unset_path_exceptions``, and each
reset gets a 4 ns input delay on both shift clocks, because the bypass takes each reset into both
domains. Setup and hold are then checked from both clocks. The hold cuts between the two clocks stay.

With hold in place, the removal check on one of the reset synchronizer flops failed at every
corner, in the flat sessions and in sign-off's timing of the top alone. The flow had never repaired
these paths, because its constraints cut hold on the resets.

.. code-block:: text

   u_core_reset_sync/sync_n$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L)  624.0  584.9  -39.1 (VIOLATED)
   fail removal/shift/SS: -0.036897 ns (at least 0), core_rst_n to u_core_reset_sync/sync_n$_DFF_PN0_/RESETN; 1 of 6 endpoints miss

In shift mode the six synchronizer flops drive only the inputs of the bypass multiplexers that
``scan_mode`` does not select (``rst_sync_n = scan_mode ? rst_n : sync_n`` in
``mscg_reset_sync``, and sign-off's equivalence check holds the netlist to that RTL). The
testbench's ``resets`` run shows the bypass as well, since it fails unless ``ingress_ready`` rises
exactly two cycles sooner after a core reset with ``scan_mode`` set. The shift constraints therefore
cut hold on the synchronizers' ``RESETN`` pins and nowhere else. Every other path from the reset
ports keeps its hold check.

The functional constraints cut setup from the ``scan_in`` ports and leave their hold timed. Because
the flow's SDC reads the functional constraints, the cut reaches the flow as well. It removes only
the setup check, so the flow still repairs hold on the shift paths. The testbench now fails any run
in which ``scan_en`` or ``scan_mode`` is not 0. The only exception is the test-mode reset at the end
of the ``resets`` run, which raises ``scan_mode`` on purpose.

Results
-------

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS before (ps)
     - Setup WNS after (ps)
     - Hold WNS before (ps)
     - Hold WNS after (ps)
     - After
   * - slow, func
     - -37.2 (TNS -1,662.7)
     - -34.4 (TNS -1,549.8)
     - +6.6
     - +6.6
     - FAIL
   * - slow, shift
     - -79.3 (TNS -8,261.1)
     - +4,755.8
     - +6.6
     - +6.6
     - pass
   * - fast, func
     - +111.8
     - +161.4
     - +2.1
     - +2.1
     - pass
   * - fast, shift
     - +200.8
     - +5,219.0
     - +2.1
     - +2.1
     - pass

Before the removal cut was added, the shift sessions met setup but missed hold by 39.1 ps (slow) and
31.6 ps (fast). The early sign-off run on the routed database passes ``constrained`` (19 of 19),
``exceptions`` (3 of 3) and ``sdc`` (23 of 23). Sign-off's timing group (``--only timing``) passes
``slack`` with 42 of 42 items. It gives setup +4.3 ps and hold +2.1 ps, the figures of the third
layout. Every run of the testbench passes on RTL, and a run in which ``scan_en`` is forced to 1 after
500 ns fails:

.. code-block:: text

   ERROR run fab_reset, time 500000, core cycle 500, fab cycle 550: scan_en is 1 in a functional run (Specification, Scan and modes)
   BENCH FAIL: 1 errors

Still failing
-------------

The slow functional session still fails on a path that the scan input path had hidden. The path
starts at the released core reset in ``u_core_reset_sync/sync_n`` and runs through the top's reset
buffers into the synchronous reset of ``u_tile_11``'s coefficient registers. It carries the tile's
152 ps hold buffer and a buffer with 101 loads. Its launch clock arrives at 575.3 ps and its capture
clock at 505.4 ps.

.. code-block:: text

   g_shift_11.u_tile_11/u_coef/beta_k[2]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1475.7 1510.1  -34.4 (VIOLATED)

This is a functional single-cycle path, and no exception applies to it. Sign-off times the top
with the tile's Liberty view, which ends the path at the tile's pin, so it does not report this
miss. Closing it needs the layout: a faster reset tree to the east tiles, or less delay on the
tile's reset input.

Not checked
-----------

No whole sign-off run was made. The exceptions now cover more endpoints: 13 exceptions on 7,967
endpoints, against 11 on 5,836 in the third layout's sign-off, with 47,378 timed endpoints against
47,406. The ``record`` check will therefore differ from ``runs/signoff.csv`` until a run with
``--record``. The flow was not run with the new functional constraints. ``make check-clocks`` and
the tile-level flat sessions were not run again.
