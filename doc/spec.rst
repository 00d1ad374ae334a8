IMPOST-KVA specification
========================

IMPOST-KVA is the decode-attention engine of an HBM base die. One engine serves eight
pseudo-channels of the stack. It is built as a top level (``kva_top``) that holds eight identical
hardened partitions (``kva_part``), one for each pseudo-channel, in ASAP7 at 1.0 GHz. Each
partition streams its own slice of the key and value cache, scores every cached token against the
query, turns the scores into base-2 softmax weights and accumulates weighted values. The top
broadcasts the query, merges the eight partial results of each head and returns BF16 results.

This document is the specification. What is seen at the ports and registers is given again, with
the rules that verification needs, in the interface description (document *IMPOST-KVA interface*).

Decode step
-----------

A decode step works on one query of 16 heads of 128 FP8 (E4M3) elements. You write the
configuration registers, then send the 256 words of the query on the query port. The register
contents in the cycle in which the first query word is accepted apply to the whole step, so a
register write during a step applies to the next one.

Each partition then processes the 16 heads in order. For every head it reads ``len`` cached tokens
from its pseudo-channel, where ``len`` is the partition's own ``LEN`` register (0 to 65,536, the same
for every head of the step). The tokens of a head are cut into tiles of 256. The last tile of a head
holds ``len - 256 * (ntiles - 1)`` tokens, with ``ntiles = ceil(len / 256)``.

Each tile takes two passes through the multiply lanes.

============  ================================  =====================================================
pass          read beats                        result
============  ================================  =====================================================
key           ``4 n`` (4 beats a token)         ``n`` scores, written to the tile buffer
convert       none                              256 FP8 weights and the tile's weight sum
value         ``128 * max(2, ceil(n / 32))``    128 tile sums, added into the partial-output buffer
============  ================================  =====================================================

Here ``n`` is the number of tokens in the tile. A whole tile therefore costs 2,048 beats, which at
one beat a cycle is 8 cycles for each token-head with 32 lanes.

The passes of all tiles of a step (tile 0 to ``T - 1`` in head order, ``T = 16 * ntiles``) are issued
in this order::

    K(0) K(1) V(0) K(2) V(1) ... K(T-1) V(T-2) V(T-1)

so the key pass of tile ``i + 1`` runs before the value pass of tile ``i`` and the conversion of
tile ``i`` runs during that key pass. The lanes idle only at the start and at the end of a step.

After the last value pass of a head, the partition sends the head's record (its exponent, weight
sum and 128 partial outputs) to the top. The top waits for the record of that head from all eight
partitions, merges them and sends 32 result words of four BF16 values each.

Successive steps do not overlap inside a partition's read requests. The key passes of step ``s + 1``
are issued after the last value pass of step ``s``, and only once the query and configuration of
step ``s + 1`` have been loaded.

Memory layout
-------------

Keys and values are addressed in beats of 256 bits. Byte ``i`` of a beat is ``rd_data[8i+7:8i]``.
A partition reads from beat address ``KBASE`` for keys and ``VBASE`` for values (23 bits each,
wrapping modulo 2^23). Tiles are laid out whole, 1,024 beats each, even when the last one is
partial.

========  ==================================================================  ======================
data      beat address                                                        byte ``i`` of the beat
========  ==================================================================  ======================
key       ``KBASE + (h * ntiles + j) * 1024 + 4 t + b``                       element ``32 b + i``
value     ``VBASE + (h * ntiles + j) * 1024 + 8 e + g``                       token ``32 g + i``
========  ==================================================================  ======================

``h`` is the head, ``j`` the tile within the head, ``t`` the token within the tile (0 to 255), ``b``
the key beat of a token (0 to 3), ``e`` the element (0 to 127) and ``g`` the token group of a value
beat (0 to 7). Values are stored transposed, so a value beat holds one element of 32 tokens.

A key pass reads beats ``t = 0 .. n-1``, ``b = 0 .. 3`` in that order. A value pass reads ``e = 0 ..
127`` and, for each element, ``g = 0 .. G-1`` with ``G = max(2, ceil(n / 32))``. Token slots of a
group at or beyond ``n`` are masked.

Numeric formats
---------------

Every rule in this section is bit-exact. The reference model in ``model/`` implements it, and the
RTL must give the same bits.

FP8 operands
~~~~~~~~~~~~

Query, key and value elements and the weights are E4M3: a sign, a 4-bit exponent ``x`` with bias 7
and a 3-bit mantissa ``f``. There are no infinities. The codes ``0x7F`` and ``0xFF`` are NaN.

Each operand is read as a significand ``sig`` and an exponent ``ee``::

    sig = (x != 0) ? 8 + f : f
    ee  = max(x, 1)
    value = (-1)^sign * sig * 2^(ee - 10)

A NaN operand is read as zero (``sig = 0``). If it lies in a slot that is not masked, the head's
NaN flag is set and reported in ``STATUS`` (document *IMPOST-KVA interface*, section Registers).

Products
~~~~~~~~

A lane multiplies two operands ``a`` and ``b``::

    sig_p  = sig_a * sig_b          (0 to 225)
    ep     = ee_a + ee_b            (2 to 30)
    sign_p = sign_a xor sign_b
    product = (-1)^sign_p * sig_p * 2^(ep - 20)

A lane whose slot is masked gives ``sig_p = 0``, whatever its bytes hold.

Beat sum
~~~~~~~~

The aligned adder tree adds the 32 products of one beat. ``emax`` is the largest ``ep`` among the
lanes with ``sig_p != 0``. If every ``sig_p`` is zero, the beat sum is zero. Otherwise each product is
aligned to ``emax`` with seven guard bits and truncated toward zero::

    term_k = (sig_p_k * 2^7) >> (emax - ep_k)        (unsigned; 0 once the shift reaches 15)
    S      = sum over k of (sign_p_k ? -term_k : term_k)
    beat sum = S * 2^(emax - 27)

``S`` is exact in 21-bit two's complement.

Fixed-point conversion
~~~~~~~~~~~~~~~~~~~~~~

A beat sum is added to a fixed-point accumulator with ``F`` fraction bits by shifting ``S`` by
``c = emax - 27 + F``. A left shift (``c >= 0``) is exact. A right shift is arithmetic and rounds
toward minus infinity. In the key pass ``F = 8``, and in the value pass ``F = 12``.

Scores
~~~~~~

The four beats of a token give its dot product ``D``, in 36-bit two's complement with 8 fraction
bits. The scaled score is::

    s = (D * SCALE) >>> 18

where ``SCALE`` is the unsigned 16-bit register value with 18 fraction bits (0 to just under 0.25)
and ``>>>`` rounds toward minus infinity. ``s`` is a 32-bit signed number with 8 fraction bits. For
standard attention ``SCALE = round(log2(e) / sqrt(128) * 2^18) = 33428``. Because every element is
at most 448 in magnitude, ``|s| < 2^23`` with 8 fraction bits, so the integer part fits in 24 bits.

Running maximum
~~~~~~~~~~~~~~~

Masked token slots are left out of the maximum. For tile ``j`` of a head::

    mt = (max over the tile's tokens of s + 255) >>> 8        (the ceiling, an integer)
    m' = (j == 0) ? mt : max(m, mt)
    k  = (j == 0) ? 0  : m' - m

``m`` is the head's running maximum before the tile, a 24-bit signed integer, and ``k`` is the shift
that the value pass applies to the stored sums. A tile always has at least one token, so ``mt`` is
always defined.

Weights
~~~~~~~

The conversion gives every token of the tile its weight ``w = 2^(s - m')`` as an E4M3 value. With
``d = s - (m' << 8)`` (a non-positive number with 8 fraction bits), ``q = d >>> 8`` and
``r = d & 255``, the mantissa is rounded to nearest by a table of thresholds::

    U = [23, 64, 101, 135, 165, 194, 220, 245]
    u = number of entries of U that are <= r        (0 to 8)
    if u == 8 then q = q + 1 and u = 0

The weight is ``(1 + u/8) * 2^q``. It is encoded as a normal E4M3 number (exponent ``q + 7``,
mantissa ``u``) when ``q >= -6``. Below that it is encoded as a subnormal with mantissa
``(8 + u) >> (-6 - q)``, which is zero once ``q <= -10``. Masked slots get the weight 0.

The tile's weight sum ``Wt`` is the exact sum of its 256 weights with 12 fraction bits (weights are
multiples of 2^-9, so nothing is lost).

Tile sums and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the value pass, the ``G`` beats of element ``e`` add to its tile sum ``Te`` (32-bit two's
complement, ``F = 12``). The partial-output buffer holds, for each head in progress, 128
accumulators ``A`` (32-bit two's complement), and the partition keeps the head's weight sum ``W``
(32 bits, unsigned), its guard exponent ``g`` and a guard flag ``z``.

For tile ``j`` of a head::

    if j == 0:
        g = 0
        A[e] = Te
        W    = Wt
    else:
        d  = k + z
        g  = g + z
        A[e] = (A[e] >>> d) + (Te >>> g)
        W    = (W >> d) + (Wt >> g)
    z = 1 if any |A[e]| >= 2^29 or W >= 2^29 after the tile, else 0

Shifts by 32 or more give 0 (or -1 for a negative signed value). The stored values are scaled by
``2^-(m + g)``, so the head's exponent ``x = m + g`` is what the partition sends. The guard keeps the
accumulators within 32 bits up to 65,536 tokens a head. It never changes the weights, which stay
relative to the true running maximum, and a raised guard after a head's last tile costs nothing,
because the exponent sent is the one at which the values are stored.

Merge at the top
~~~~~~~~~~~~~~~~

For each head, the top takes the records of the partitions that are not empty. With ``X`` the
largest exponent ``x_p`` among them::

    A[e] = sum over p of (A_p[e] >>> (X - x_p))       (35-bit two's complement)
    W    = sum over p of (W_p    >>  (X - x_p))       (35 bits, unsigned)

If every partition is empty for the head, its 128 results are +0.0 and the head's bit in ``EMPTY``
is set. Otherwise ``W > 0`` and each result is ``A[e] / W`` in BF16, computed as follows::

    n  = index of the most significant 1 of W
    Wn = (n >= 15) ? W >> (n - 15) : W << (15 - n)       (2^15 <= Wn < 2^16)
    R  = floor(2^32 / Wn)                                 (18 bits, at most 2^17)
    P  = |A[e]| * R                                       (52 bits)

If ``P`` is zero, the result is +0.0. ``P`` is otherwise at least 2^16, because ``R`` is. Otherwise, with ``v`` the index of the most significant 1 of
``P``, the BF16 significand is ``P[v:v-7]``, rounded to nearest even on the bits below it. A
carry out of the rounding adds one to ``v``. The result has the sign of ``A[e]`` and the unbiased
exponent ``v - n - 17``.

Error bound
~~~~~~~~~~~

Compare a result with exact arithmetic on the same FP8 inputs, where NaN codes read as zero: a
softmax with base 2 and the same scale, ``y = sum w_t v_t / sum w_t`` with ``w_t = 2^(s_t)`` and
``s_t`` the exact scaled score. Every result ``y_hw`` of a head with at least one token then
satisfies::

    |y_hw - y| <= (2^-3 + 2 eps + 16 tau) * max_t |v_t| + 2^-7 * |y| + 2^-1 * tau + 2^-5

``max_t |v_t|`` is taken over every token of the head in every partition. ``eps`` bounds the score
error of the key pass::

    eps = SCALE * 2^-18 * max over tokens of (sum over its beats of (31 * 2^(emax - 27) + 2^-8)) + 2^-8

where a beat whose products are all zero adds nothing. ``tau`` is the share of the exact softmax
mass held by tokens whose score lies more than 4 below the largest. The terms cover, in order, the
3-bit mantissa of the weights, the truncation of products in the adder tree, weights that are
subnormal or flushed to zero, the reciprocal and the BF16 rounding, and the rounding toward minus
infinity of the fixed-point shifts. For class 0 test data (section Test data of the verification
plan), ``eps`` is about 0.035. The reference model's self-test checks the bound on random and
constructed cases.

Partition
---------

Units
~~~~~

================  =====================================================================================
unit              job
================  =====================================================================================
``rd_seq``        key and value beat addresses, 5-bit tags, request valid and ready, hazard holds
``rd_in``         read-beat port register, tag check, beats dropped in reset
``part_ctrl``     step, head and tile schedule, configuration copies, beat descriptors
``lane``          FP8 by FP8 multiply with masking (32 copies)
``align_tree``    maximum exponent, alignment, adder tree, fixed-point conversion and beat accumulation
``softmax``       score scale, tile maximum, running maximum, conversion to weights, tile weight sum
``acc``           partial-output read-modify-write with rescale and guard
``po_tx``         record stream to the top
``bc_rx``         broadcast receiver for query and configuration words
================  =====================================================================================

The number of lanes is the parameter ``LANES``. A beat holds 32 elements, so ``LANES = 32`` takes a
beat every cycle. The design is built with 32 lanes.

Memories
~~~~~~~~

================  =====================  ======================================================
buffer            macro                  contents
================  =====================  ======================================================
query buffer      ``fakeram7_64x256``    16 heads, 4 words each. Word ``4h + b`` holds elements
                                         ``32b`` to ``32b + 31`` of head ``h``, element ``i`` in bits
                                         ``[8i+7:8i]``.
tile buffer       ``fakeram7_64x256``    two halves of 32 words, tile ``i`` in half ``i mod 2``.
                                         Score word ``c`` holds the scores of tokens ``8c`` to
                                         ``8c + 7``, 32 bits each. Weight word ``g`` (written over
                                         score word ``g``) holds the weights of tokens ``32g`` to
                                         ``32g + 31``, 8 bits each.
partial-output    ``fakeram7_128x64``    two halves of 64 words, head ``h`` in half ``h mod 2``. Word
buffer                                   ``c`` holds ``A[2c]`` in bits ``[31:0]`` and ``A[2c+1]`` in
                                         bits ``[63:32]``.
================  =====================  ======================================================

All three macros are single-ported, with full-word writes and a registered read that returns data
in the cycle after the access. Read data is captured in a flop with no logic in front of it. The RTL
asserts that no buffer sees more than one access in a cycle.

Port schedule
~~~~~~~~~~~~~

=================  =====================  ============================================================
buffer             user                   when
=================  =====================  ============================================================
query buffer       write                  each fourth query word, while no key pass of the partition
                                          is in flight (the top sends a query only then)
query buffer       read                   every key beat, addressed from the ``rd_in`` register
tile buffer        weight read            every value beat, addressed from the ``rd_in`` register
                                          (priority 1)
tile buffer        score write            each eighth score of a key pass, and the last partial
                                          word of a pass, in the first cycle without a weight read
                                          (priority 2)
tile buffer        conversion             the reads of score words and writes of weight words of
                                          the previous tile, in cycles that neither of the above
                                          uses (priority 3)
partial-output     accumulate             one read and one write of each word per value pass, at
                                          fixed stages after the element's last beat (priority 1)
partial-output     drain                  reads of a finished head's half, in free cycles (priority 2)
=================  =====================  ============================================================

The last score word of a key pass becomes complete a few cycles into the following value pass,
while the weight reads hold the tile buffer's port on every cycle that a value beat arrives. That
word waits in the score staging register, and is written in the first cycle without a weight read.
The conversion of its tile starts only after that write.

Hazard holds
~~~~~~~~~~~~

Read data has no back-pressure, and the datapath never stalls. Every hazard is therefore resolved
by ``rd_seq``, which issues no request for work that could not proceed when its beat arrives. The
controller returns beats in request order, so a hold at issue is a hold at arrival.

============================  ===================================================================
hold                          rule
============================  ===================================================================
query and configuration       no key request of a step before its query and configuration are
                              loaded
partial-output half           no value request of the first tile of head ``h`` before the record
                              of head ``h - 2`` has been read out of that half
conversion                    no value request of tile ``i`` before the conversion of tile ``i`` has
                              finished, unless key pass ``K(i+1)`` exists and has at least 14
                              tokens
============================  ===================================================================

The conversion rule rests on counting beats, not cycles. The conversion of tile ``i`` starts once
the last beat before ``K(i+1)`` has passed the tile buffer, and ``K(i+1)`` puts ``4 n`` beats between
that beat and the first beat of ``V(i)`` however the controller spaces them. With 14 tokens, 56
beats cover the conversion. For the last tile of a step there is no ``K(i+1)``, so its value
requests wait for the conversion itself. Gaps between requests at issue are never counted on, since
the controller can close them.

Configuration copies
~~~~~~~~~~~~~~~~~~~~

The next query can arrive while the last value passes of a step are still running, so each
partition holds two configuration copies. The new copy is loaded with the query, and the remaining
value passes of the older step go on using their own. ``part_busy`` is high while a key pass of the
newest step is still to finish, or while two steps are held. The top sends the next query only when
every ``part_busy`` is low.

Records
~~~~~~~

A partition sends one record for each head of each step, in head order. A record is a header word
and, unless the head is empty, 64 data words. ``po_last`` marks its last word.

=======  ===========  =================================================================
word     bits         contents
=======  ===========  =================================================================
header   ``[25:0]``   exponent ``x = m + g``, 26-bit two's complement
header   ``[26]``     empty (the partition had no tokens for this head)
header   ``[27]``     NaN seen in an unmasked slot of this head
header   ``[63:32]``  weight sum ``W``
data c   ``[31:0]``   ``A[2c]``
data c   ``[63:32]``  ``A[2c+1]``
=======  ===========  =================================================================

An empty record is the header alone, with ``po_last`` set and every bit other than bit 26 zero.

Partition ports
~~~~~~~~~~~~~~~

Every port is on the spine edge, in the order of this table for both columns, and is registered on
both sides of the boundary.

=================  ===  =====  ===============================================================
port               dir  width  meaning
=================  ===  =====  ===============================================================
``clk``            in   1      core clock
``rst_n``          in   1      core reset, low, already synchronized and pipelined by the top
``rd_data``        in   256    read beat
``rd_valid``       in   1      read beat valid
``rd_tag``         in   5      tag of the read beat
``req_data``       out  28     read request, ``{tag[4:0], address[22:0]}``
``req_valid``      out  1      request valid
``req_ready``      in   1      request ready (registered at the port, one cycle of skid)
``bc_data``        in   64     broadcast word
``bc_addr``        in   8      word index (query 0 to 255, configuration 0 and 1)
``bc_valid``       in   1      word valid for this partition
``bc_sel``         in   1      0 for a query word, 1 for a configuration word
``po_data``        out  64     record word
``po_last``        out  1      last word of a record
``po_valid``       out  1      record word valid
``po_ready``       in   1      record word ready (registered at the port, one cycle of skid)
``part_busy``      out  1      see section Configuration copies
``part_err``       out  1      a read beat arrived with an unexpected tag (one cycle a beat)
``scan_en``        in   1      scan shift enable
``scan_in``        in   4      scan chain inputs
``scan_out``       out  4      scan chain outputs
=================  ===  =====  ===============================================================

Configuration words, sent to each partition on its own ``bc_valid``:

========  ===========  ===========================
word      bits         contents
========  ===========  ===========================
0         ``[16:0]``   ``LEN`` of this partition
0         ``[47:32]``  ``SCALE``
1         ``[22:0]``   ``KBASE`` of this partition
1         ``[54:32]``  ``VBASE`` of this partition
========  ===========  ===========================

Query words carry the query as it arrives on ``q_data``. Word ``a`` holds elements ``8(a mod 16)``
to ``8(a mod 16) + 7`` of head ``a / 16``, element ``i`` of the word in bits ``[8i+7:8i]``.

Top level
---------

Units
~~~~~

==================  ==========================================================================
unit                job
==================  ==========================================================================
``rd_station``      read-beat registers on the south strip and the spine
``req_station``     registered skid stations for requests, south strip and spine
``bc_tx``           query input, configuration snapshot and broadcast
``bc_station``      broadcast register beside each partition, with its own configuration flags
``merge``           eight-way shift and add, reciprocal of the weight sum, BF16 results
``reg_port``        register access on ``reg_clk`` and the handshake into the ``clk`` domain
``kva_regs``        the register file, in the ``clk`` domain
==================  ==========================================================================

Stations and latency
~~~~~~~~~~~~~~~~~~~~

A read beat is registered next to its pins on the south strip (cycle 1), at a spine station beside
its partition (cycle 2) and at the partition's port register (cycle 3). The limit is 5 cycles, and
the controller times row activates against it, so no station may be added beyond it. Requests,
broadcast words, records and status take the same two stations in the other direction. No
combinational ready crosses a station, and a stream keeps one word a cycle through it.

The partition registers ``req_ready`` and ``po_ready`` at its port, so a word that it shows in a
cycle is taken when ready was high in the cycle before. The spine station facing the partition
therefore takes a word on valid and its own ready of the previous cycle, and holds one entry more
than a plain skid buffer: three entries for requests and two for records, whose rate the merge
limits anyway. The south-strip stations are plain two-entry skid buffers with a registered
ready.

Merge
~~~~~

The merge takes the header of head ``h`` from all eight partitions, works out ``X``, ``W`` and ``R``
and then takes the data words of the non-empty partitions in lockstep, one word from each in the
same cycle, so that it never stores a head. It works out one result a cycle, so it takes a data
word from each partition every second cycle and sends a result word every fourth. A head takes
about 42 cycles of header work and 128 cycles of results. When ``res_ready`` is low, the merge
stops taking data words, the partitions stop draining, and ``rd_seq`` eventually stops issuing
value requests, with no data lost.

Register file
~~~~~~~~~~~~~

The registers live once, in the ``clk`` domain. The register map is in the interface description.
The configuration reaches the partitions in the two configuration words that follow query word 255.
``bc_tx`` keeps a snapshot of ``SCALE``, ``LEN``, ``KBASE`` and ``VBASE``, loaded on ``step_start``
in the cycle after query word 0 is accepted, and the configuration words carry the snapshot. A
write whose ``clk``-side access is made in or before the cycle in which word 0 is accepted
therefore applies to that step, and a later one applies to the next step. No write waits for a
query.

Clocks, resets and modes
------------------------

===========  =======  =======  =====================================================
clock        func     shift    source
===========  =======  =======  =====================================================
``clk``      1.0 ns   10 ns    south-edge pin, H-tree to the eight partition taps
``reg_clk``  4.0 ns   10 ns    own pin, asynchronous to ``clk``, register port only
===========  =======  =======  =====================================================

Mode ``func`` is the mission mode. Mode ``shift`` holds ``scan_en`` at 1 and runs both clocks at
100 MHz. Each clock domain has its own scan chains, so no chain needs a lockup latch.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Every flop has a synchronous reset, because the kit's scan flops have no asynchronous one. A raw
reset pin is therefore never used directly. ``rst_n`` and ``reg_rst_n`` pass as data through a plain
two-stage synchronizer in their own domain, so both the assertion and the release reach the logic
as timed, synchronous signals. This avoids a metastable ``req_valid``, ``res_valid`` or ``q_ready``
when the reset falls close to a clock edge while the controller keeps running. The synchronized
core reset then goes to each partition through two pipeline flops.

=============  ======================================================================
reset          effect
=============  ======================================================================
``rst_n``      Every ``clk`` register, the register file included, returns to its reset
               value, and the step in flight is abandoned. ``q_ready``, ``res_valid``
               and every ``req_valid`` are low from the fourth rising edge of ``clk``
               after ``rst_n`` falls. A word transferred at the first three edges
               completes, and belongs to the abandoned step. Beats that arrive during
               reset are dropped at the south strip. A register access waits for the
               end of the reset (section Register port during a core reset).
``reg_rst_n``  The ``reg_clk`` side returns to idle. An access in progress is dropped
               with no acknowledge, and the ``clk`` side completes its half of the
               handshake by itself. A write in progress may or may not have been made.
               A request that is high when the register port's reset ends, raised
               before or during it, is served once. The core, its registers and any
               step in flight go on unchanged.
=============  ======================================================================

Minimum reset lengths:

=============  ===============================  ====================================================
reset          minimum low time                 reason
=============  ===============================  ====================================================
``rst_n``      320 ``clk`` cycles               the controller's longest return time (256 cycles),
                                                the synchronizer and the reset pipeline (4 cycles),
                                                and the stations (3 cycles), with margin
``reg_rst_n``  8 ``reg_clk`` cycles             the synchronizer and the handshake's own stages
=============  ===============================  ====================================================

A request that the controller accepted before the reset is returned within 256 cycles, and so
arrives while the south strip is still in reset and is dropped. No beat of an abandoned step is
therefore taken after the reset.

Register port during a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk`` side of the register port makes no access while the core reset is high, and the
``reg_clk`` side completes an access only on the ``clk`` side's acknowledge. An access that is
waiting, or that is raised, during a core reset therefore waits and is served once the core has
left reset. ``rst_n`` reaches the core reset through its two-stage synchronizer, so the ``clk`` side
makes the access at the third rising edge of ``clk`` after ``rst_n`` rises.

A core reset clears the ``clk`` side's acknowledge. An access that the ``clk`` side made just
before the reset, and whose acknowledge the reset cleared before the ``reg_clk`` side saw it, is
therefore made once more after the reset. It still gives one ``reg_ack``, and a write leaves the
written value. An access is never answered twice.

Step time
---------

With a controller that returns every beat ``L`` cycles after its request (``L >= 8``), ``req_ready``
and ``res_ready`` always high, and every partition given the same ``len``, a step takes, from the
cycle its first query word is accepted to the cycle its last result word is sent::

    T_step = C_load + B + C_conv + 2 L + C_drain

It holds when ``len`` is at least 32 and ``len mod 256`` is 0 or at least 14.

``B`` is the number of read beats of one partition in the step,
``16 * sum over the tiles of a head of (4 n + 128 max(2, ceil(n / 32)))``. ``C_load`` covers the
query and configuration broadcast and the first request, ``C_conv`` the conversion of the last tile
(of ``n`` tokens) with the lanes idle, and ``C_drain`` the last value pass's accumulation, the last
records and the merge. One ``L`` is the round trip of the step's first request. The other is the
round trip of the first request of the last tile's value pass, which waits for that tile's
conversion (section Hazard holds), and the conversion waits for the last beat of the value pass
before it. The testbench checks ``T_step`` within 16 cycles.

==========  ===============================  ==========================================================
constant    cycles                           made of
==========  ===============================  ==========================================================
C_load      265                              256 query words and 2 configuration words through the
                                             stations (259), the partition's first request (4), the
                                             request stations (2)
C_conv      9 + ceil(n / 8) + ceil(n / 32)   score words read and weight words written for the last
                                             tile, and the request stations
C_drain     195                              the value pipeline and read-modify-write, the records of
                                             the last head, and the merge of that head at one
                                             element a cycle
==========  ===============================  ==========================================================

The values were measured on the RTL with the ``step_time`` run of the testbench (300 tokens a head,
``L = 12``, 40,181 cycles) and with the partition-level bench.

Throughput
----------

In the steady state of a step with whole tiles, a partition takes 8 cycles for each token-head. The
testbench measures this on every channel from the first beat of the second key pass to the last beat
of the second-to-last value pass, over the token-heads of the passes between, and prints the worst
channel as ``FIGURE token_head_cycles``, with ``FIGURE lanes``. Their product must not exceed 256.

Size
----

The plan estimated 26,000 cells for a partition and 17,000 at the top, partitions aside, which
is about 225,000 cells for the engine. Both levels came out larger, and the counts below replace
that estimate. A count holds the standard cells, without the SRAMs, the partitions, the taps and
the filler cells, and the area in parentheses is theirs.

=============  =======  ================  ================  ================  ================
level          planned  area-only         flow synthesis    placed            final
                        mapping
=============  =======  ================  ================  ================  ================
``kva_part``   26,000   35,228            49,064            49,400            54,312
                        (4,329 um2)       (5,833 um2)       (6,220 um2)       (6,679 um2)
``kva_top``    17,000   35,342            42,559            51,135            58,850
                        (4,940 um2)       (5,769 um2)       (7,562 um2)       (8,613 um2)
engine         225,000  317,166           435,071           446,335           493,346
=============  =======  ================  ================  ================  ================

The flow's synthesis counts are those of the sign-off size check, on the netlists that the
partition's signed-off build (runs *part-place-7* to *part-eco-8*) and the top of run
*top-final-7* start from. The placed counts are those of runs *part-place-7* and *top-place-27*,
and the final counts those of runs *part-eco-8* and *top-final-7* (the router's database of run
*top-route-7*, with no top ECO). The engine's row counts eight partitions and the top. The sign-off
size check allows 1.5 times its cell setting, 78,000 cells for a partition and 51,000 at the top,
so the flow's synthesis uses 63% and 83% of those.

The area-only mapping reads the same RTL and slow Liberty as the flow's synthesis, bars the same
cells and keeps the same hierarchy. Only ABC's script differs: it maps for area (``strash``,
``dch -f``, ``map -a``) with no delay target, buffering or sizing. Both mappings give the same
flops (5,419 in a partition and 9,853 at the top), so the difference lies in the logic. Of the
13,836 cells that the flow's speed mapping adds to a partition, about 1,500 are buffers and 1,200
inverters, and the rest is faster and wider logic. Each level was mapped once, from the
project's root, on one core::

    KVA_LEVEL=kva_part KVA_OUT=build/synth_area taskset -c 13 yosys -c scripts/synth_area.tcl
    KVA_LEVEL=kva_top KVA_OUT=build/synth_area KVA_VIEWS=build/flow/kva_part/views \
        taskset -c 13 yosys -c scripts/synth_area.tcl

The partition took 1 min 40 s and the top 57 s, each under 0.5 GB. The top read the routed
partition's views of run *part-eco-2* for its black boxes, which have the same pins as the placed
partition's views that the flow reads.

From synthesis to the final database a partition grows by 11% (the tree, hold and slew repair),
and the top by 38%: placement adds the bus repeaters and the repair's buffers, and the final
database of run *top-final-7* holds 5,401 hold buffers. An earlier area-only mapping gave 27,091 and 28,577
cells (document *IMPOST-KVA runs*, section Cell counts at synthesis). Its command was not
recorded, and it is not known how it differed from this one.

Lanes
~~~~~

In the area-only mapping the 32 lanes take 4,576 cells (526 um2) and the aligned adder tree 9,020
cells (1,082 um2), 39% of a partition's cells. At 16 lanes a beat would take two cycles, and 16
cycles a token-head still gives the 256 lane-cycles of the throughput goal. Halving the lanes and
the tree would save about 6,800 cells and 800 um2. The read port would then need a FIFO of about
23 beats of 262 bits for the longest round trip, about 6,000 flops, which at the 0.29 um2 of a
``DFFHQNx1`` take about 1,750 um2 before any of their multiplexers. ``LANES`` therefore stays at
32. No 16-lane build was synthesized.
