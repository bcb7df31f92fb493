Reset crossings on the RTL
==========================

``make check-reset-cones`` reads the RTL of ``design.json`` with ``read_slang`` and the flow's
frontend options, tiles included, and flattens it. From each reset port it follows the assertion
through combinational logic and through the asynchronous reset of a flop to its output, but not
through a flop's data path. Every register reached is assigned to ``core_clk`` or ``fab_clk`` by
tracing its clock pin back through the clock gates to a clock port. A clock gate counts as a
register of its clock on its enable, and a FIFO macro on each input by the clock that samples it in
its Liberty view. The check fails when a register of the other clock takes the assertion, unless it
is the first flop of an ``mscg_sync`` on its data input. It also fails when the clock of a register
reached cannot be traced to a clock port, when a reset reaches no register, when a reset port is
missing from the top and when yosys fails. CI runs it on one thread in the check lane.

Cause
-----

At a4fa932 the fabric sides took the core reset from ``u_core_reset_fab_sync``, an
``mscg_reset_sync`` in ``fab_clk`` whose flops clear asynchronously on ``core_rst_n``. Its output
could fall at any point of the ``fab_clk`` cycle and was used as data (``core_hold``) by the
fabric-side state machines of all 24 FIFOs. At 9b15922 ``u_core_reset_fab_sync`` is an
``mscg_sync`` in ``fab_clk`` whose input is the core domain's synchronized reset, as the
specification's Resets section requires.

Both were checked with the check of cdf0c01, once in its own tree and once in a worktree of the same
commit with ``rtl/`` taken from a4fa932. The run on the old RTL ends as follows (columns cut, 74
offender lines shortened to 3):

.. code-block:: text

   reset core_rst_n, own clock core_clk
     domain      registers  data  enable  sync reset  async reset ... synchronizer  offending
     core_clk         1027   366     346        1022            2 ...            0          0
     fab_clk            74    73      12           0            2 ...            0         74
     offender   fab_clk    u_core_reset_fab_sync.meta_n (async reset)
     offender   fab_clk    u_core_reset_fab_sync.sync_n (async reset, data)
     offender   fab_clk    u_fifo_in_0.fabric_state (data)
   FAIL: core_rst_n 74 registers of another clock

The 74 offenders are the 2 flops of the synchronizer and, in each of the 12 shifts, ``fabric_state``,
``fabric_ack``, ``fab_in_tready`` and ``discard`` of the inbound FIFO and ``fabric_state`` and
``fabric_ack`` of the outbound FIFO. The FIFOs of shifts 10 and 11 are listed under ``g_shift_10``
and ``g_shift_11``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL of a4fa932
     - RTL of 9b15922
   * - ``core_rst_n``, ``core_clk`` registers reached
     - 1,027
     - 991
   * - ``core_rst_n``, ``fab_clk`` registers reached
     - 74, all offending
     - 1, the first flop of ``u_core_reset_fab_sync``
   * - ``fab_rst_n``, ``fab_clk`` registers reached
     - 294
     - 306
   * - ``fab_rst_n``, ``core_clk`` registers reached
     - 1, the first flop of ``u_sync_fabric_reset``
     - 1, the same
   * - verdict
     - FAIL
     - PASS
   * - time of ``make check-reset-cones``, beside a place-and-route run
     - 113 s
     - 103 s

Registers are counted as yosys flop cells after ``opt_dff``, which splits a register by its enable
and reset, so a count is neither a number of bits nor of RTL variables.

The check was also run on cdf0c01 with damaged inputs, none of them committed. Each failed.

.. list-table::
   :header-rows: 1

   * - Input
     - Last line
   * - clock of ``u_core_reset_fab_sync`` changed to ``fab_clk ^ scan_en``
     - ``FAIL: core_rst_n 1 register with no clock port``
   * - semicolon removed in ``mscg_sync``
     - ``FAIL: yosys ended with status 1``, after slang's ``expected ';'``
   * - ``design.json`` naming ``fab_reset_n`` as a reset
     - ``FAIL: yapok_mscg has no input port fab_reset_n``
   * - ``design.json`` naming ``scan_in`` as a reset
     - ``FAIL: scan_in reaches no register``
   * - yosys missing from ``PATH``
     - ``FAIL: yosys not found``

Not checked
-----------

The check is structural. It follows every input of a multiplexer, including the ``scan_mode``
bypass of the reset synchronizers, so it covers shift mode as well, but it evaluates no logic value.
A reset state that a register of one clock carries into logic of the other is not followed, since
the check stops at data paths, and is left to the sign-off's crossing check. The whole CI script
was not run with the new step. The step was run alone through ``make``.
