Interface
=========

Yapok-MSCG is seen through one core-clock input stream (``ingress_*``), one core-clock status stream
(``status_*``), and two 64-bit AXI4-Stream ports per shift on the fabric clock (``fab_in_*`` and
``fab_out_*``). This chapter specifies what is seen at those ports, fully enough to verify the block
from them. The number of shifts is ``NUM_SHIFTS`` (12), set in ``mscg_pkg``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 8 24 10 8 12 38

   * - Edge
     - Port
     - Width
     - Dir.
     - Clock
     - Function
   * - west
     - ``core_clk``
     - 1
     - in
     -
     - Functional clock, 1.0 GHz
   * - west
     - ``core_rst_n``
     - 1
     - in
     - async
     - Core reset, active low, shared with the kernel engine
   * - west
     - ``ingress_data``
     - 32
     - in
     - core_clk
     - Packet word from the kernel engine
   * - west
     - ``ingress_valid``
     - 1
     - in
     - core_clk
     - Word valid
   * - west
     - ``ingress_ready``
     - 1
     - out
     - core_clk
     - Word accepted when high with ``ingress_valid``
   * - west
     - ``status_data``
     - 32
     - out
     - core_clk
     - Status packet word
   * - west
     - ``status_valid``
     - 1
     - out
     - core_clk
     - Status word valid
   * - west
     - ``status_ready``
     - 1
     - in
     - core_clk
     - Status word accepted
   * - west
     - ``scan_en``
     - 1
     - in
     - shift
     - Scan shift enable, also the clock gates' test enable
   * - west
     - ``scan_mode``
     - 1
     - in
     - static
     - Test mode: the reset synchronizers pass the reset ports through
   * - west
     - ``scan_in``, ``scan_out``
     - 28 each
     - in, out
     - shift
     - Scan chains (see Scan)
   * - north
     - ``fab_clk``
     - 1
     - in
     -
     - Fabric clock, 1.1 GHz, asynchronous to ``core_clk``
   * - north
     - ``fab_rst_n``
     - 1
     - in
     - async
     - Fabric reset, active low, shared with the fabric port
   * - north
     - ``fab_in_tdata``
     - 64 x 12
     - in
     - fab_clk
     - Inbound (x, p) pair of each shift
   * - north
     - ``fab_in_tvalid``, ``fab_in_tlast``
     - 12 each
     - in
     - fab_clk
     - Inbound valid and end of chunk
   * - north
     - ``fab_in_tready``
     - 12
     - out
     - fab_clk
     - Inbound ready
   * - north
     - ``fab_out_tdata``
     - 64 x 12
     - out
     - fab_clk
     - Updated (x, p) pair of each shift
   * - north
     - ``fab_out_tvalid``, ``fab_out_tlast``
     - 12 each
     - out
     - fab_clk
     - Outbound valid and end of chunk
   * - north
     - ``fab_out_tready``
     - 12
     - in
     - fab_clk
     - Outbound ready

Bits ``[64*s+63:64*s]`` of a fabric data bus and bit ``s`` of its control buses belong to shift
``s``. Within a word, x is in bits 31:0 and p in bits 63:32.

Arithmetic
----------

All values are IEEE 754 binary32, rounded to nearest even, with these rules.

* A subnormal input is taken as zero of the same sign.
* A fused multiply-add ``fma(a, b, c)`` forms ``a*b + c`` exactly and rounds once to 24 significant
  bits as if the exponent range were unbounded. A rounded magnitude below 2\ :sup:`-126` gives zero
  with the sign of the exact result. A rounded magnitude of 2\ :sup:`128` or more gives infinity.
* An exact zero sum is +0 when the product and the addend have opposite signs, and otherwise takes
  their common sign.
* ``0 * inf`` and ``inf - inf`` are invalid. Any NaN input or invalid operation gives the quiet NaN
  ``0x7FC00000``, which is the only NaN the block produces.
* A multiply ``mul(a, b)`` is ``fma(a, b, -0)``, so it equals a rounded product in every case.

The reciprocal seed of ``d`` is taken from a 128-entry table indexed by the fraction bits 22:16 of
``d``. For a normal ``d`` with biased exponent ``e``, the seed has the sign of ``d``, the biased
exponent ``253 - e`` and the fraction ``{T[i], 15'b0}``, where
``T[i] = floor(512 / (1 + (2i + 1)/256) + 0.5) - 256``. Where ``253 - e`` would be below 1, the seed
is 2\ :sup:`-126` with the sign of ``d``. A zero ``d`` gives infinity and an infinite ``d`` gives zero,
each with the sign of ``d``, and a NaN gives NaN.

Coefficients and recursion
--------------------------

Each shift holds the values below. A core reset sets the initial values and clears ``sigma``.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Value
     - Initial
     - Meaning
   * - ``sigma``
     - 0
     - Shift of the system (A + sigma) x = b
   * - ``zeta``
     - 1.0
     - Current zeta of the shift, used for p
   * - ``zeta_prev``
     - 1.0
     - Zeta of the previous iteration
   * - ``alpha_prev``
     - 1.0
     - Step scalar alpha of the previous iteration
   * - ``beta_prev``
     - 0.0
     - Step scalar beta of the previous iteration
   * - ``alpha_s``
     - 0.0
     - Shifted alpha, used for x
   * - ``beta_s``
     - 0.0
     - Shifted beta, used for p
   * - frozen
     - 0
     - The shift has converged or was frozen by command

A step-scalar packet (``alpha_k``, ``beta_k``) starts the recursion in every shift that is not frozen.
The operations below are carried out in this order, so every result is fixed bit for bit.

.. code-block:: text

   c1   = mul(zeta_prev, alpha_prev)          frozen, and nothing changes, if c1 is zero
   c2   = fma(sigma, alpha_k, 1.0)
   c3   = mul(alpha_k, beta_prev)
   c4   = fma(zeta, -1.0, zeta_prev)
   c5   = mul(c1, c2)
   den  = fma(c3, c4, c5)
   y0   = seed(den)
   e0   = fma(-den, y0, 1.0)
   y1   = fma(y0, e0, y0)
   e1   = fma(-den, y1, 1.0)
   y2   = fma(y1, e1, y1)
   q    = mul(c1, y2)
   q2   = mul(q, q)
   zeta_new  = mul(zeta, q)
   alpha_new = mul(alpha_k, q)
   beta_new  = mul(beta_k, q2)

The results are then written together: ``zeta_prev`` takes ``zeta``, ``zeta`` takes ``zeta_new``,
``alpha_prev`` and ``beta_prev`` take ``alpha_k`` and ``beta_k``, and ``alpha_s`` and ``beta_s`` take
``alpha_new`` and ``beta_new``. A shift whose ``zeta_new`` is zero is frozen after this write. A
frozen shift skips later recursions and reports its held zeta.

For each element of a sweep, a shift that is not frozen computes the updated pair from the residual
``r`` and the inbound pair (``x``, ``p``).

.. code-block:: text

   x' = fma(alpha_s, p, x)
   t  = mul(beta_s, p)
   p' = fma(zeta, r, t)

A frozen shift returns each pair unchanged.

Ingress packets
---------------

``ingress_data`` carries packets on a valid/ready handshake. A word is transferred on a rising edge of
``core_clk`` where ``ingress_valid`` and ``ingress_ready`` are both 1. The sender keeps the word stable
while it is offered and not accepted. Each packet is a header word followed by its payload.

.. list-table:: Header word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:28
     - Packet type
   * - 27:24
     - Shift index, where the type addresses one shift
   * - 23:16
     - Reserved, sent as 0 and ignored
   * - 15:0
     - Payload length in words, not counting the header

.. list-table:: Packet types
   :header-rows: 1
   :widths: 8 14 16 62

   * - Type
     - Name
     - Shift index
     - Payload
   * - 0x1
     - shift value
     - addressed
     - 1 word: ``sigma``
   * - 0x2
     - chunk length
     - ignored
     - 1 word: chunk length N in bits 15:0, where 0 is taken as 1. Bits 31:16 are ignored.
   * - 0x3
     - initial coefficients
     - addressed
     - 0 words for the initial values, or 6 words: ``zeta``, ``zeta_prev``, ``alpha_prev``,
       ``beta_prev``, ``alpha_s``, ``beta_s``. Either form clears the frozen state and keeps
       ``sigma``. The six words are stored, and a frozen shift reports its zeta, as sent. The
       arithmetic reads a subnormal as zero.
   * - 0x4
     - step scalars
     - ignored
     - 2 words: ``alpha_k``, ``beta_k``, for every shift
   * - 0x5
     - residual
     - ignored
     - L words: the residual elements of one sweep, in element order. A packet of 0 words is an
       empty sweep and sets the residual-length flag.
   * - 0x6
     - freeze
     - addressed
     - 0 words: the addressed shift is frozen

A packet of another type, with a shift index of ``NUM_SHIFTS`` or more on a type that addresses one
shift, or with a payload length that its type does not allow, is accepted and discarded, and the
bad-packet flag is set.

A header is accepted only when the block is idle: the skid buffer is empty, no element lies between
the spine and the output of any tile's FMA units, every tile has finished its recursion, the status
buffer is empty, and no fabric reset or its abort is in progress. Its payload then follows at up to
one word per cycle. So ``ingress_ready`` is low from the cycle after a packet's last word until the
block is idle again. Because of this rule, a packet that changes a tile's state never overlaps a
sweep, and the step scalars always find empty FMA units.

A residual packet of L words gives L elements. If L differs from the chunk length, the
residual-length flag is set, and the fabric streams, which are counted with the chunk length, are no
longer aligned with the residual.

The chunk length resets to 1. A new chunk length takes effect at the next chunk boundary of each fabric
port.

Status packets
--------------

Every step-scalar packet produces one status packet per shift, in shift order, each of two words.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Word
     - Bits
     - Field
   * - 0
     - 31:28
     - 0x8
   * - 0
     - 27:24
     - Shift index
   * - 0
     - 23:8
     - 0
   * - 0
     - 0
     - Frozen after this recursion
   * - 0
     - 1
     - A residual packet's length differed from the chunk length
   * - 0
     - 2
     - ``fab_in_tlast`` of this shift was missing or early
   * - 0
     - 3
     - A fabric reset alone was applied, which aborts any sweep in progress. After a core reset and
       a fabric reset that overlap, this flag may or may not be set.
   * - 0
     - 4
     - A bad packet was discarded (see Ingress packets)
   * - 0
     - 7:5
     - 0
   * - 1
     - 31:0
     - ``zeta`` of the shift after this recursion

Each flag is set when its event is seen and cleared once it has been sent in a status round. A core
reset clears every flag. A fabric reset keeps them, except that a tlast event still on its way to
``core_clk`` may be lost with it. Flags 1, 3 and 4 are reported in every shift's packet of the round.
An event seen while a round is being sent is reported once, in that round or the next.

The first status word is presented no more than 60 ``core_clk`` cycles after the handshake of the
step-scalar packet's last word, whatever the stall or the fabric does. ``status_valid`` stays high with
the word unchanged until ``status_ready`` accepts it. The status buffer holds 24 words, one round.
Inside the block ``status_ready`` reaches only the registers of the status port, and never the enable
of a clock gate.

Fabric streams
--------------

Each fabric port follows the AXI4-Stream rules. A transfer happens on a rising edge of ``fab_clk``
where ``tvalid`` and ``tready`` are both 1. ``tvalid`` never falls, and ``tdata`` and ``tlast`` never
change, while a word is offered and not accepted, except while ``fab_rst_n`` resets the port, when
``tvalid`` is 0.

The inbound port of shift ``s`` takes the pairs of the current sweep in element order. ``fab_in_tlast``
is expected on the N-th word of each chunk, where N is the chunk length taken at the start of the
chunk. A missing or early ``fab_in_tlast`` sets the shift's tlast flag, the word is still used, and the
count restarts after a word with ``fab_in_tlast`` or after N words, whichever comes first.

The outbound port of shift ``s`` sends the updated pairs in element order, with ``fab_out_tlast`` on
the N-th word of each chunk. An outbound chunk takes the chunk length in force when the port reads
its first word from the FIFO.

The block raises a global stall when any outbound FIFO has fewer than 16 free entries. A stall is not
visible at the ports except as ``fab_in_tready`` and ``ingress_ready`` going low once the buffers
fill. No element is lost or repeated.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own clock
domain. Every other register is reset synchronously, so the clocks must run during a reset. While the
logic behind a port is in reset, the port accepts nothing.

The fabric sides see a core reset through a two-flop synchronizer in ``fab_clk``. The table counts
``fab_clk`` edges from the first rising edge after ``core_rst_n`` falls, with one cycle of
synchronizer phase. A simulation, which has no metastability, sees each of these events one edge
earlier.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Core reset alone
     - Fabric reset alone
   * - ``ingress_ready``
     - 0 during the reset. It rises 5 ``core_clk`` cycles after the release (3 with ``scan_mode``
       at 1), before the FIFO clears end, and with a held outbound port long before its word on
       offer and its void word leave. No element is issued until every FIFO's clear has ended, so
       nothing is lost.
     - No header is accepted from 4 ``core_clk`` cycles after ``fab_rst_n`` falls until, at the
       latest, 3 ``fab_clk`` plus 9 ``core_clk`` cycles after it rises. The rest of a residual
       packet in progress is still accepted.
   * - ``status_valid``
     - 0 during the reset
     - unchanged
   * - shift values, chunk length, coefficients, frozen state
     - cleared to their initial values
     - kept
   * - sweep in progress
     - lost
     - aborted: the rest of the residual packet is accepted and discarded, and the next status
       packets carry the aborted flag. A residual packet whose header is accepted in the first 4
       ``core_clk`` cycles after ``fab_rst_n`` falls is discarded whole.
   * - FIFOs
     - cleared on both sides
     - cleared on both sides
   * - ``fab_in_tready``
     - 0 from the fourth ``fab_clk`` edge after ``core_rst_n`` falls until the FIFO is cleared, then
       the rest of an interrupted inbound packet is accepted and discarded up to and including its
       ``fab_in_tlast`` word. A packet is interrupted when a word of it has been accepted, or when
       its first word is on offer and not accepted when the core reset reaches the port, whether
       the port is open or already closed for a fabric reset's clear. The discarded words set no
       tlast flag.
     - 0 during the reset and until the FIFO is cleared
   * - ``fab_out_tvalid``
     - up to the fourth ``fab_clk`` edge after ``core_rst_n`` falls the port can still take new
       words of the old sweep, one per edge. After that a word on offer stays on offer unchanged
       until accepted. An open packet is then closed by one void word (``tdata`` 0,
       ``fab_out_tlast`` 1), after which the FIFO is cleared
     - 0 during the reset

After a core reset the kernel engine reconfigures the block before it starts a new sweep, and the
fabric starts no new inbound packet until then. A void word ends a packet shorter than the chunk
length, and the fabric discards it.

Every inbound FIFO leaves its clear through the same handshake, started by one clear request, so in
simulation, where no synchronizer is metastable, every ``fab_in_tready`` rises again on the same
``fab_clk`` edge after a reset. In silicon each of the three crossings of the handshake can resolve
one cycle late, so the ports can reopen a few cycles apart.

Each reset must be held low for at least 16 cycles of ``core_clk`` and 16 cycles of ``fab_clk``. Both
resets may be applied together, in any order and overlap.

Scan
----

The block has 28 scan chains, each in one clock domain. Chain ``2t + c`` is chain ``c`` of tile ``t``.
Chains 24 and 25 hold the top's ``core_clk`` registers and chains 26 and 27 its ``fab_clk`` registers.
In shift mode both clocks run at 10 ns and ``scan_en`` and ``scan_mode`` are 1. In functional mode both
are 0.
