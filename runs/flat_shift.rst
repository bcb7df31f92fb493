Flat timing in shift mode
=========================

The four flat sessions were run with ``make check-flat FLAT_THREADS=4`` on sign-off's netlists and
parasitics of both levels, the same inputs as the flat run in the top's route record (top layout of
071e27e). Before this run the shift sessions stopped at ``check_setup`` and were not timed.

Cause
-----

In shift mode ``scan_mode`` is held at 1, so each reset synchronizer's output multiplexer passes its
reset port straight through. Three flops of the top then take their data from a reset port alone:
``chunk_started`` from ``core_rst_n``, and ``chunk_loaded`` and ``u_sync_fabric_reset/meta`` from
``fab_rst_n``. In functional mode ``scan_mode`` is held at 0 and their data comes from
the synchronizers, which are clocked. The shift constraints bound both reset ports by ``set_max_delay 909
-ignore_clock_latency`` and cut their hold, because the resets are asserted asynchronously and
released through synchronizers. The flat session reads the same constraints and times these three
paths by that bound:

.. code-block:: text

   Startpoint: fab_rst_n (input port)
   Endpoint: chunk_loaded$_DFF_P_ (rising edge-triggered flip-flop clocked by fab_clk)
   Path Group: path delay
     238.6   data arrival time
     870.6   data required time
     632.0   slack (MET)

The installed OpenSTA (3.1.0) counts an endpoint as constrained in ``check_setup`` only when a
clocked path reaches it, and a path from a port without an input delay is not clocked. Sign-off's
audit of the top alone lists the same three endpoints, together with the tiles' ``core_rst_n`` pins,
and its constrained check passes them as timed by ``set_max_delay`` alone. The names and the bypass
are the same in both sessions. The flat script stopped because it took every ``check_setup`` warning
as a failure.

Fix
---

The constraints are unchanged. The flat script now checks each endpoint that ``check_setup`` lists
as unconstrained: it passes only when every path to it is a path delay from an input port, and it
is printed with its start and slack. Any other endpoint stops the session. ``make check-flat`` also
names each session that stops, with its first error, and exits non-zero.

.. code-block:: text

   Warning: There are 3 unconstrained endpoints.
   max delay only: chunk_loaded$_DFF_P_/D from fab_rst_n, slack 632.0 ps
   max delay only: chunk_started$_DFF_P_/D from core_rst_n, slack 556.0 ps
   max delay only: u_sync_fabric_reset/meta$_DFF_P_/D from fab_rst_n, slack 510.9 ps

The check was seen to fail twice. With the ``set_max_delay`` line taken out of a copy of the clock
constraints, the slow shift session stopped with ``unconstrained endpoint`` for the same three pins
and ``constraint setup: 3 unconstrained endpoints``. With both top SPEF files missing, all four
sessions stopped, and ``make check-flat`` ended with status 2 after these lines:

.. code-block:: text

   flat slow_func: stopped with no result, FAIL
     Error: flat_timing.tcl, 1 cannot read missing/SS.spef

Results
-------

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Before
   * - slow, func
     - -106.9
     - -557.2
     - -2.1
     - -2.1
     - the same
   * - slow, shift
     - -115.4
     - -49,476.2
     - -2.1
     - -2.1
     - stopped
   * - fast, func
     - +54.5
     - 0
     - -19.0
     - -1,133.7
     - the same
   * - fast, shift
     - +201.7
     - 0
     - -19.0
     - -1,133.7
     - stopped

The slow shift session misses the reset bound. A second session on the same inputs, listing every
endpoint with negative setup slack, found 1,115, all on the bound and in five tiles (``u_tile_4``
317, ``u_tile_7`` 270, ``u_tile_5`` 250, ``u_tile_8`` 246, ``u_tile_11`` 32). The worst path runs from
``core_rst_n`` through the bypass of ``u_core_reset_sync`` and the top's reset buffers into
``u_tile_4``, where a buffer with 101 loads feeds the synchronous resets of ``u_coef``, and arrives at
1,004.7 ps against 889.2 ps required. On the top alone the bound ends at the tile's pin
(``u_tile_4/core_rst_n``, +120 ps with the view's setup time of 119.6 ps), so the miss shows only in
the flat netlist. The fast corner meets the bound by 201.7 ps.

Hold misses at the fast corner in both modes on scan inputs, by 19.0 ps on ``core_clk``
(``u_fifo_in_7/pair_data[44]/SI``) and by 9.0 ps on ``fab_clk``
(``u_fifo_out_3/fab_out_tdata[11]/SI``). ``make check-clocks`` and the tile-level sessions
(``FLAT_LEVEL=tile``) were not run again.
